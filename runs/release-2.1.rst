release-2.1
===========

Release 2.1 was made from a clean checkout of commit ``a08022e`` (tag
``v2.1``) with an empty build folder and the lock folder beside the
checkout, at 8 threads. ``make signoff`` rebuilt the 2.0 base of both levels
from ``rtl/``, applied the metal-only change of ``eco/release-2.1.patch``
(``make metal-eco``), ran a whole sign-off run of each of the four
configurations, each top on its partition's passing report, and then every
own check on 2.0 and on 2.1. It took 65 minutes. ``make release`` then ran
the release bars of the four configurations side by side (14 minutes), and
``make views`` built the hand-off views from the 2.1 layouts (2.5
minutes).

Rebuilt base against release 2.0
---------------------------------

A second clean checkout, of the tag ``v2.0`` (``4636e0b``), was built to
the GDS with ``make port top`` at 8 threads. The 2.0 base that ``make
signoff`` rebuilt at ``a08022e`` equals it: the DEFs and netlists are equal
byte for byte, and ``scripts/gds_layer_diff.py`` finds no layer of either
GDS changed (the GDS files differ only in their time stamps). The first 16
digits of the SHA-256 of each file are:

==============================================  ==================  ==================
File                                            bhs_port            bhs_top
==============================================  ==================  ==================
2.0 base, ``6_final.def``                       38fe4f8d3d390c36    155d391327209fca
2.0 base, ``6_final.v``                         94b15a6303c35dad    8a4a586734d71ee9
2.1, ``6_final.def``                            4c7ec52bbeb1c22b    52d7f405368b4a0f
2.1, ``6_final.v``                              e4221371f8669297    a99a04073e52acb1
==============================================  ==================  ==================

The 2.1 layouts, the edit lists, the mapped netlists and the used lists are
those of the working build recorded in ``runs/metal-eco-2.1.rst``.

make signoff
------------

The metal-only stage gave the figures below. The equivalence tool proved
the mapped and the routed netlists of both levels equal to the patched
RTL's synthesis (four proofs, each ``EQUIVALENT``).

.. code-block:: text

   metal-only ECO of bhs_port
   spares used      18
   touched nets     37 (16 new)
   rerouted nets    39 (2 beyond the touched nets)
   before               0.191        0     0.080        0       0.279     0.0393        0  0.339 ns at _08051_/A2
   after                0.191        0     0.080        0       0.279     0.0393        0  0.467 ns at spare_c05_inv_1/A
   overflow         0 global routing cells after the edits
   antennas         0 before, 0 after
   DRC              0 after detailed routing
   grid layers      TopVia1, TopMetal1, TopVia2, TopMetal2: 2112 shapes, 0 changed
   cells            0 added, 0 removed, 0 moved, 0 resized
   metal-only ECO of bhs_top
   spares used      15
   touched nets     32 (13 new)
   rerouted nets    72 (40 beyond the touched nets)
   before               0.527        0     0.080        0      -0.028     0.0197        0  0.386 ns at rebuffer6499/A
   after                0.527        0     0.080        0      -0.042     0.0197        0  0.805 ns at spare_c01_nor2_0/B
   overflow         0 global routing cells after the edits
   antennas         0 before, 0 after
   DRC              0 after detailed routing
   grid layers      TopVia2, TopMetal2: 1593 shapes, 0 changed
   cells            0 added, 0 removed, 0 moved, 0 resized

The timing columns are the flow's setup and hold slack with their failing
endpoints, slew and capacitance slack, failing limits and the worst slew on
a touched net. The top's slew slack is against the flow's 0.8 ns margin,
which the routed base already missed by 0.028 ns; the route stage counts a
slew only 0.05 ns beyond that margin (``runs/metal-eco-2.1.rst``).

All four sign-off runs passed. The lock check ran and passed in each:

.. code-block:: text

   SIGNOFF PASS bhs_port: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... cell_area_um2=2.303e+05 power_mw=26.457 setup_slack_ns=0.18607 hold_slack_ns=0.03069
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=3.1831e+05 power_mw=160.59 setup_slack_ns=0.41161 hold_slack_ns=0.066431
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 57 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 64 s
   SIGNOFF PASS bhs_port_metal_eco: 32 passed; not applicable: rebuilt, levels
   figures: ... cell_area_um2=2.303e+05 power_mw=26.452 setup_slack_ns=0.18618 hold_slack_ns=0.030699
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 98 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS bhs_top_metal_eco: 32 passed; not applicable: rebuilt, faults
   figures: ... cell_area_um2=3.1831e+05 power_mw=160.58 setup_slack_ns=0.41158 hold_slack_ns=0.066545

The own checks passed on 2.0 and on 2.1. On 2.1 (``checks-metal-eco``):

.. code-block:: text

   SCAN SHIFT PASS             partition chains of 1,098 and 1,099, top 1,494, 1,493 and 96
   SHIFT CUT PASS
   FOUR STATE PASS             patched sources
   FLAT TIMING PASS            setup slow +0.072 ns, hold fast +0.027 ns, every budget met
   CLOCK REPORT PASS           insertion 2.414 ns, port-register skew 0.238 ns
   VDDA CURRENT PASS
   TARGETS PASS
   spare cells PASS            both levels, with the used lists
   GDS LAYER DIFF PASS         partition: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   GDS LAYER DIFF PASS         top: the same and TopVia1 TopMetal1

On 2.0 the same checks passed with the mutant proofs and their assumption
checks (``MUTANT PROOFS PASS``, ``MUTANT ASSUMPTIONS PASS``). Flat timing of
the 2.0 base now reads setup +0.072 ns slow and hold +0.026 ns fast, since
the flat script reads each level's sign-off extraction
(``runs/flat-timing-2.0.rst``); the 2.0 release read +0.064 ns and +0.048 ns
on the flow's extraction.

make release
------------

The four configurations passed the release bars side by side in 14
minutes, the lock check included. This settles the 2.0 top's failure in the
working build (``runs/metal-eco-2.1.rst`` section 7): from a clean build the
2.0 top passes its release bars on its partition's report.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 313 s
   PASS  faults       3 of 3 items passed, 82 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  faults       3 of 3 items passed, 85 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port_metal_eco: 32 passed; not applicable: rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top_metal_eco: 32 passed; not applicable: rebuilt, faults

make views
----------

``make views`` built the hand-off views of 2.1 from the metal-only layouts,
each with its check, and the integration reports:

.. code-block:: text

   integration reports      PASS  build/views/reports, VDD 0.400% of 3.0%, VDDA 0.0267% of 2.0%, 2 VDDA wires

The generated tables equal, line for line, those committed from the working
build. ``doc/generated`` was refreshed from this run, which changes only
the commit that their first line names.

Views against 2.0
-----------------

``make views-compare`` then wrote the views of the 2.0 base into a folder
of their own and compared them with the 2.1 views. It was run in the
release checkout with the ``Makefile`` and ``scripts/views/compare_liberty.py``
of the commit that adds them, which change no input of the views. Both
LEF abstracts are equal byte for byte. Every timing view has the same pins
and arcs as in 2.0:

.. code-block:: text

   == bhs_port_slow_1p08V_125C
   pins 212, arcs 420 old and 420 new, tables 1010, 12 moved by more than 5 ps
     +0.020 ns  cfg_rdata[1] from clk rising_edge rise_transition, largest entry 1.886 -> 1.886
   == bhs_port_fast_1p32V_m40C
   pins 212, arcs 420 old and 420 new, tables 1010, 8 moved by more than 5 ps
     -0.079 ns  cfg_rdata[1] from clk rising_edge cell_rise, largest entry 1.258 -> 1.258
   == bhs_top_slow_1p08V_125C
   pins 349, arcs 691 old and 691 new, tables 1990, 70 moved by more than 5 ps
     +0.342 ns  apb_paddr[2] from pclk setup_rising rise_constraint, largest entry 1.579 -> 1.921
     +0.342 ns  apb_pstrb[3] from pclk setup_rising fall_constraint, largest entry 2.169 -> 2.511
   == bhs_top_fast_1p32V_m40C
   pins 349, arcs 691 old and 691 new, tables 1990, 51 moved by more than 5 ps
     +0.126 ns  apb_paddr[2] from pclk setup_rising rise_constraint, largest entry 0.654 -> 0.780

In the partition only ``cfg_rdata[1]``, which now carries ``STATUS[1]``,
moved by more than 5 ps, by at most 0.079 ns. At the top the setup
requirement of every ``apb_paddr``, ``apb_pstrb`` and ``apb_pwrite`` pin to
``pclk`` grew by 0.32 to 0.34 ns at the slow corner (0.19 ns typical, 0.13
ns fast), since they now also reach the ``PORT_STATUS`` clear built from
spares; the largest is 2.51 ns against the 10 ns that the APB input delay
leaves. ``scan_in[2]`` moved by 0.034 ns of setup. Hold requirements moved
by at most 0.031 ns, all of them less (``scan_in[2]``, slow corner). The
clock-to-output of ``scan_out[1]`` fell by 0.074 ns at the typical corner,
and that of ``apb_prdata[5]`` rose by 0.020 ns at the slow corner; its
transition at the fast corner, a table sampled at other points, reads
0.112 ns less at one end. The comparison fails on a view with one arc renamed (``make
views-compare-bad``).

Not run at this release
-----------------------

Metal density is left to chip integration, as in 2.0. The kit's extra DRC
rules and the strict antenna deck were not run on the 2.1 top; the
sign-off DRC and antenna checks of all four configurations passed.
