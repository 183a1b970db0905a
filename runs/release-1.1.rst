release-1.1
===========

Release 1.1 was made from a clean checkout of commit ``7566b2b`` with an
empty build folder. ``make signoff`` rebuilt release 1.0 at both levels from
the RTL to the GDS at 8 threads, applied the ECO of ``eco/`` to a copy of
the sources and to the routed partition (``runs/eco-rounding.rst``), ran a
whole sign-off run of all four levels, each top on its partition's
passing report, and then every own check on both builds. It took 47
minutes. ``make release`` then ran the release bars on both ECO levels,
and ``make views`` built the hand-off views from the ECO build.

The ECO build is the same as the one on which the kit's extra DRC rules
ran (``runs/extra-drc.rst``): its DEFs and netlists are equal byte for
byte, and KLayout's layout comparison finds the two top GDS files equal
in geometry and hierarchy. They differ only in their time stamps.

make signoff
------------

All four sign-off runs passed, and the record check found every main
figure within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bhs_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 38 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 43 s
   SIGNOFF PASS bhs_port_eco: 32 passed; not applicable: rebuilt, levels
   figures: ... cell_area_um2=2.3052e+05 power_mw=26.925 setup_slack_ns=0.19833 hold_slack_ns=0.031626
   PASS  frozen       22 of 22 items passed, 87 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bhs_top_eco: 32 passed; not applicable: rebuilt, faults
   figures: ... power_mw=161.94 setup_slack_ns=0.62972 hold_slack_ns=0.078113

The own checks passed on both builds:

.. code-block:: text

                               release 1.0                      release 1.1
   SCAN SHIFT PASS             chains of 1,085 and 1,086        chains of 1,085 and 1,088
   SHIFT CUT PASS
   FOUR STATE PASS
   FLAT TIMING PASS            setup slow +0.363, hold fast     setup slow +0.138, hold fast
                               +0.066 ns                        +0.067 ns
   PARTITION UTILIZATION PASS  52.4% (placed)                   52.4% (the same placement)
   CLOCK REPORT PASS           insertion 2.361 ns, skew 0.161   insertion 2.361 ns, skew 0.160
   VDDA CURRENT PASS
   TARGETS PASS

make release
------------

Both ECO levels passed the release bars, in 12 minutes. At a release the
DRC of each level leaves out the kit's extra rules, since each holds more
than 10,000 cells, and the top's extra rules ran in a run of their own
(``runs/extra-drc.rst``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 38 s
   PASS  drc          3 of 3 items passed, 172 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 46 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port_eco: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       22 of 22 items passed, 91 s
   PASS  drc          3 of 3 items passed, 487 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top_eco: 32 passed; not applicable: rebuilt, faults

make views
----------

``make views`` built the hand-off views of the ECO build in 2 minutes, each
with its check, and the integration reports. ``make integration-doc`` then
refreshed the generated tables of ``doc/integration.rst`` from it.

.. code-block:: text

   GDS CHECK PASS              4 instances of bhs_port, 12 SRAMs, the PHY a black box
   ABSTRACT CHECK PASS         4,761.6 x 948.78 um, 349 ports, VDD, VSS and VDDA on TopMetal2
   timing model PASS           349 pins, slow, typical and fast, one session a corner
   integration reports PASS    VDD 0.419% of 3.0%, VDDA 0.0267% of 2.0%, 2 VDDA wires
