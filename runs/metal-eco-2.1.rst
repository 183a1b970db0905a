Metal-only change of release 2.1
================================

Release 2.1 adds the sticky bits ``STATUS[1]`` (FIR output saturated) in
the partition and ``PORT_STATUS[9]`` (PHY receive lock lost) at the top,
and reads ``ID`` as 0x4B480002. The change is ``eco/release-2.1.patch``,
built by ``make metal-eco`` (``tools/metal_eco.mk``) on the routed 2.0 base
of both levels from the spare cells of 2.0. The figures below come from
the build of commit ``0400800`` at 8 threads. Its layouts are those of
``6d41e7f``, which changed only the testbench. The base DEFs equal those of
release 2.0 (partition ``38fe4f8d3d390c36``, top ``155d391327209fca``, the
first 16 digits of their SHA-256).

1 Cut and mapping
-----------------

The mapper compared the patched synthesis with the routed base and found
two added registers and one changed pin in the partition, and two added
registers and three changed pins at the top. Each was cut at base nets
that its new function depends on, and the cut was proven equal to the
patched synthesis by ABC's ``cec`` before any spare was taken.

==========================  ===============================  ==============================================  =====
Register                    Entry                            Cut nets of the base                            Gates
==========================  ===============================  ==============================================  =====
``u_fir.out_saturated``     spare_c07_sdfrbpq_1              ``acc_guard`` and four part nets of the two     5
                                                             lanes' decisions
``u_cfg.saturated_sticky``  spare_c03_sdfrbpq_1              decision register (through spare_c06_buf_0),    5
                                                             ``STATUS`` decode, write, ``cfg_wdata[1]``,
                                                             own output
``u_cfg.cfg_rdata[1]``      input D of ``_13586_``           the input's old net, two decodes, the sticky    5
``u_regs.lock_seen``        spare_c01_sdfrbpq_1              ``u_phy_rx.locked`` (buffered copy)             0
``u_regs.lock_lost``        spare_c01_sdfrbpq_0              both lock registers, lock net, write decode,    4
                                                             held ``exec_wdata[9]``
``u_regs.finish_rdata[9]``  input B of ``_10139_``           the input's old net, two decodes, lock_lost     3
``u_regs.prdata[0]``        input A1 of ``_09792_``          the input's old net, ID read decode             3
``u_regs.prdata[1]``        D pin                            old D, ID read decode                           3
==========================  ===============================  ==============================================  =====

The two lanes' saturation decisions were not remapped from the
accumulator bits. The base holds four nets from which five spare gates
make the decision with the guard, so the saturation bit stays in 2.1.

The spares taken are listed below by cluster and kind. The partition takes
18 of its 216 spares and the top 15 of its 270.

=========  =======  ================================================================
Level      Cluster  Cells
=========  =======  ================================================================
bhs_port   c03      sdfrbpq 1, inv 2, nand2 2, nor2 1, o21ai 1
bhs_port   c05      inv 2, o21ai 1
bhs_port   c06      buf_4 1
bhs_port   c07      sdfrbpq 1, inv 2, nor2 2, o21ai 1
bhs_port   c09      inv 1
bhs_top    c01      sdfrbpq 2, inv 2, nand2 2, nor2 1, o21ai 1, a21oi 1
bhs_top    c08      inv 2, nand2 1
bhs_top    c09      inv 2, nand2 1
=========  =======  ================================================================

The mapped netlist of each level was proven equal to the patched
synthesis by the equivalence tool from a reset, with registers paired by
function, before routing, and the routed netlist again after it. A mapped
partition with its last changed pin left on the old net fails that proof
(``make -f tools/metal_eco.mk proof-bad``), and a reach of 20 um stops the
mapper with ``no free spare register lies within 20 um of every pin of
u_cfg.saturated_sticky`` (``map-bad``).

2 Route
-------

The route stage destroyed the wires of the touched nets and routed them
again. Its records (``6_metal_route.txt``) give the figures below, on the
flow's own parasitics.

==================================  ==================  ==================
Figure                              bhs_port            bhs_top
==================================  ==================  ==================
Touched nets, tie nets included     37 (16 new)         32 (13 new)
Rerouted nets                       39                  72
Neighbours moved by the router      2, one clock leaf   40, four clock
                                                        trunk and tree nets
Overflow, DRC, antenna              0, 0, 0             0, 0, 0
Setup, before and after             +0.191, +0.191 ns   +0.527, +0.527 ns
Hold, before and after              +0.080, +0.080 ns   +0.080, +0.080 ns
Cells added, removed, moved, sized  0                   0
Grid-only shapes changed            0 of 2,112          0 of 1,593
Run time of the stage               2 s                 4 s
==================================  ==================  ==================

A first top run cut the read term of ``finish_rdata[9]`` at its D pin. The
late read multiplexer then went to spare_c01, 300 um away, and back, and
the stage stopped on setup (-0.582 ns) and on the slew of the tapped net.
The mapper now lets a change enter a gate input of the register's cone and
scores each cut by the logic levels of its support, and the term enters at
input B of the last gate. The stage counts a slew only beyond 0.05 ns over
the flow's 0.8 ns margin, because the routed base already holds pins
0.04 ns over it, and the top's tapped decode net ``_04557_`` ends 0.01 ns
over that margin.

3 Mask layers
-------------

The GDS of each level was compared with that of 2.0 layer by layer
(``scripts/gds_layer_diff.py``). The layers whose drawing changed are
listed below, with the area of their difference.

==========  ==========  ==========
Layer       bhs_port    bhs_top
==========  ==========  ==========
Metal2      37.4 um2    330.7 um2
Via1        0.8 um2     4.3 um2
Via2        3.7 um2     20.9 um2
Metal3      172.1 um2   1,015.7 um2
Via3        0.8 um2     7.5 um2
Metal4      249.2 um2   1,335.0 um2
Via4        0.2 um2     7.2 um2
Metal5      63.5 um2    1,154.0 um2
TopVia1                 44.1 um2
TopMetal1               2,352.4 um2
==========  ==========  ==========

Metal1, the base layers, the pins and the grid-only layers (TopVia1 and
TopMetal1 in the partition, TopVia2 and TopMetal2 at the top) are
unchanged. The top's figures include its four partitions.

4 Timing before and after
-------------------------

Flat timing of both levels on the sign-off parasitics gives the slacks
below (``make -f scripts/checks.mk flat-paths``, path lists
``scripts/flat_timing/paths_2.0.txt`` and ``paths_2.1.txt``), worst of the
four partitions. Setup is at the slow corner and hold at the fast corner.

==========================================  ============  ============  ============  ============
Path                                        Setup 2.0     Setup 2.1     Hold 2.0      Hold 2.1
==========================================  ============  ============  ============  ============
Whole design (flat timing check)            +0.072 ns     +0.072 ns     +0.026 ns     +0.027 ns
Rounding cone, ``acc`` to ``out_data``      +0.989 ns     +0.876 ns     +0.170 ns     +0.170 ns
Rounding cone, fast corner setup            +4.476 ns     +4.439 ns
FIR accumulator                             +0.073 ns     +0.072 ns     +0.465 ns     +0.465 ns
Saturation decision register                              +0.784 ns                   +0.278 ns
Sticky register                                           +3.526 ns                   +0.279 ns
``cfg_rdata[1]``                            +1.731 ns     +1.705 ns     +0.291 ns     +0.290 ns
``finish_rdata[9]``                         +0.908 ns     +0.826 ns     +0.282 ns     +0.282 ns
``prdata[0]``, ``prdata[1]``                +5.698 ns     +5.700 ns     +0.257 ns     +0.258 ns
``lock_seen``, ``lock_lost``                              +1.859 ns                   +0.270 ns
==========================================  ============  ============  ============  ============

The taps cost the rounding cone 0.11 ns at the slow corner, as the review
estimated (design review section 6). Each level's own sign-off gives the
figures below.

==========================  ============  ============  ============  ============
Figure                      bhs_port 2.0  bhs_port 2.1  bhs_top 2.0   bhs_top 2.1
==========================  ============  ============  ============  ============
Setup, worst                +0.186 ns     +0.186 ns     +0.412 ns     +0.412 ns
Hold, worst                 +0.031 ns     +0.031 ns     +0.066 ns     +0.067 ns
Power, workload             26.457 mW     26.452 mW     160.592 mW    160.582 mW
IR drop, worst rail         0.1025%       0.1023%       0.4692%       0.4692%
Wire length                 490,465 um    492,532 um    1,929,561 um  1,932,659 um
==========================  ============  ============  ============  ============

5 Sign-off
----------

The first whole sign-off of the top's metal-only configuration failed its
gate-level simulation of the new run ``test=saturation`` on two random
start states (seed 2 on the synthesized netlist, seed 3 on the routed
one). The testbench found the saturation bit undecided after the first
core reset, because the random power-up contents of the output registers
showed words at the limit in cycles 0 to 8, and it counted a word at the
reset's own edge as a set that survives the reset. The reset clears the
decision register and the sticky bit at once, so the bench now counts a
set at that edge as wiped. The read still has to return 0 there. With
that fix both configurations were signed off again in whole runs on the
sources of commit ``6d41e7f``.

========================  ==============  ======================================
Configuration             Verdict         Checks
========================  ==============  ======================================
``bhs_port``              SIGNOFF PASS    31 passed, 2.0 base, run of section 6
``bhs_top``               SIGNOFF PASS    31 passed, 2.0 base, run of section 6
``bhs_port_metal_eco``    SIGNOFF PASS    32 passed
``bhs_top_metal_eco``     SIGNOFF PASS    32 passed, gate-level simulation 24
                                          of 24
========================  ==============  ======================================

6 Clean checkout
----------------

``make signoff`` was run from a clean checkout of commit ``28931a6`` with
an empty build folder and the lock folder beside the checkout, at 8
threads. The checkout was fast-forwarded to ``0400800`` during the run,
before the metal-only sign-offs, to take their rows of
``runs/signoff.csv``; the commits in between change no input of the flow,
the stage or the RTL. The rebuilt 2.0 base equals release 2.0, and the
metal-only layouts equal those of the working build, as the first 16
digits of the SHA-256 of each file show.

==============================================  ==================  ==================
File                                            bhs_port            bhs_top
==============================================  ==================  ==================
2.0 base, ``6_final.def``                       38fe4f8d3d390c36    155d391327209fca
2.0 base, ``6_final.v``                         94b15a6303c35dad    8a4a586734d71ee9
2.1, ``6_final.def``                            4c7ec52bbeb1c22b    52d7f405368b4a0f
2.1, ``6_final.v``                              e4221371f8669297    a99a04073e52acb1
==============================================  ==================  ==================

The sign-off command's lock check ran and passed in each of the four
runs. ``bhs_port``, ``bhs_top`` and ``bhs_port_metal_eco`` gave SIGNOFF
PASS (31, 31 and 32 checks), and ``bhs_top_metal_eco`` failed its
gate-level simulation as in section 5 (31 checks passed), which stopped
``make signoff`` before the project's checks. The run took 43 minutes.

7 Release bars in the working build
-----------------------------------

``make release`` in the working build gave SIGNOFF PASS at the release bars
for ``bhs_port`` (31 checks), ``bhs_port_metal_eco`` (32) and
``bhs_top_metal_eco`` (32). ``bhs_top`` failed there on DRC
(``metal1_pin_Offgrid``, 4,096 markers, the first at (3798.24, 706.44) um
inside a partition), LVS and levels (its partition's sign-off report judged
an earlier stream of the partition GDS) and record (power 54.8 mW against
160.6 mW, with the partitions unjudged). The working build's partition
report is older than this run's rebuild of the 2.0 GDS, and the clean
checkout of section 6 signed the 2.0 top off in whole runs. The failure was
not analysed further in the working build. The release run of 2.1 from a
clean checkout (``runs/release-2.1.rst``) passed the release bars of all
four configurations, the 2.0 top's included, so the working build's
failure came from its stale partition report.
