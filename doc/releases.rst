==================================================
Kelpfish-BHS beam-hopping subband switch: releases
==================================================

1 Releases
==========

The block is released as two hardened levels, the partition ``bhs_port``,
placed four times, and the top ``bhs_top``. A release is either a new layout
of both levels built from the RTL or a change on the routed databases of the
release before it. Every release is built from a clean checkout of its tag
with ``make signoff``, ``make release`` and ``make views``, with the lock
folder beside the checkout, and each release run has its record in
``runs/``. The releases are listed below.

=======  ==========  ===========  ============================================  ==========
Release  Tag         Commit       Built as                                      ``ID``
=======  ==========  ===========  ============================================  ==========
3.4      ``v3.4``    ``085955f``  new layout of the top from the mended hop     0x4B480002
                                  sequencer, partition as in 3.3
3.3.1    ``v3.3.1``  ``68262db``  the layout of 3.3, signed off with the top's  0x4B480002
                                  locked testbench as it now stands
3.3      ``v3.3``    ``434c0f8``  new layout of both levels from the mended     0x4B480002
                                  RTL, reset and realignment faults
3.2      ``v3.2``    ``d81ca2b``  new layout of both levels from the 3.0 RTL,   0x4B480002
                                  partition clock tree laid by level
3.1      ``v3.1``    ``1731f64``  new layout of both levels from the 3.0 RTL,   0x4B480002
                                  clock structure changed
3.0      ``v3.0``    ``f7eb2db``  new base of both levels, power changes in     0x4B480002
                                  the RTL
2.1      ``v2.1``    ``a08022e``  metal-only change on the routed 2.0 base      0x4B480002
2.0      ``v2.0``    ``4636e0b``  new base of both levels with spare cells,     0x4B480001
                                  function of 1.1
1.1      ``v1.1``    ``7566b2b``  functional ECO on the routed 1.0 databases    0x4B480001
1.0      ``v1.0``    ``57ef7b5``  first layout of both levels                   0x4B480001
=======  ==========  ===========  ============================================  ==========

2 Release 3.4
=============

Release 3.4 is a new layout of the top from an RTL that mends one fault of
the hop sequencer of 3.3 and 3.3.1, with the flow, floorplan, pins and clock
structure of 3.3. The partition's RTL is unchanged, and its layout is rebuilt
byte for byte as in 3.3. The release commit is ``085955f``, tag ``v3.4``.
The fault, its test, the mend and the release run are recorded in
``runs/release-3.4.rst``, and the figures of this section come from the
release run.

2.1 Changes
-----------

The ports, pins, register map (``ID`` 0x4B480002), latency, throughput,
scan structure, outline, floorplan, power grid, clock structure and limits
are those of 3.3. The changes are listed below.

- A pending hop is not armed while its own ``bus_hop`` is high. Its record
  leaves at the edge after the launch, and in 3.3 and 3.3.1 a count 0 that a
  realignment brought in that cycle launched ``bus_hop`` a second time, which
  dropped a hop that had become pending at the first launch, held or newly
  strobed. Such a count 0 is now passed over like one 2 to 19 cycles after
  the launch (specification section 10).
- Test: the run ``realign_launch`` of ``tb/bhs_reset_hop_tb.sv``, which
  fails on the 3.3.1 RTL, with a monitor in every run of that bench that
  fails ``bus_hop`` in two consecutive cycles. The monitor reads a net
  inside the top and is built only for ``make bench`` and CI.
- The top is laid out again. Its worst setup path is now the register read
  data from the handshake's acknowledge to ``finish_rdata``.

2.2 Figures against release 3.3
-------------------------------

==========================================  ======================  ======================
Figure                                      Release 3.3 and 3.3.1   Release 3.4
==========================================  ======================  ======================
Top setup / hold                            +0.796 / +0.064 ns      +0.483 / +0.059 ns
Flat setup, slow / flat hold, fast          +0.202 / +0.020 ns      +0.201 / +0.028 ns
Insertion delay (goal 2.40, limit 2.5 ns)   2.431 ns                2.255 ns
Port-register skew                          117 ps                  101 ps
Top workload power                          129.73 mW               130.00 mW
Top synthesized cells, wire length          8,281, 2.019 m          8,307, 2.009 m
Top spare cells                             236, 1.50%, 363.0 um    247, 1.58%, 405.1 um
Top static IR drop, worst                   0.443%                  0.441%
Global route over capacity, top             1 track, 1 edge         19 tracks, 19 edges
==========================================  ======================  ======================

The partition's figures are those of 3.3: setup +0.278 ns, hold +0.075 ns,
20.29 mW, spares 252 (2.10%), and 6 tracks over the adjusted capacity on 5
Metal4 edges.

2.3 Closed at 3.4
-----------------

- The fault above, with a test that fails on the 3.3.1 RTL and passes now.
- Both levels give SIGNOFF PASS, 31 passed each, also at the release bars,
  and every own check passes.
- The insertion delay is under the 2.40 ns goal again.
- The kit's extra DRC rules and the strict antenna deck pass on the 3.4 top
  GDS, and the partition on a second global placement (``make
  port-seed2``) has its latest register 0.867 ns and its port registers'
  mean 0.631 ns behind ``clk`` (0.868 and 0.628 ns on the release
  placement).

2.4 Open or weaker at 3.4
-------------------------

- Where a realignment brings a count 0 1 to 19 cycles after a ``bus_hop``
  launch, a held hop whose 64 cycles have passed still waits one slot more
  for its map load. The interface allows it; the requirement's first slot
  boundary at least 64 cycles after the strobe does not. The reference
  model does not wait for the load.
- Global routing of the top ends 19 tracks over the adjusted capacity on 19
  edges of the bus strip, all with free tracks, and the router ends clean.
- Top control mutant 104 survives, unanswered.
- ``ID`` reads 0x4B480002 as in 3.3 and 3.3.1.

3 Releases 3.3 and 3.3.1
========================

Release 3.3 is a new layout of both levels from an RTL that mends four
functional faults of 3.2 at resets and slot realignment, with the flow,
floorplan, pins and clock structure of 3.2. Its release commit is
``434c0f8``. The faults, their tests and the mend are recorded in
``runs/resets-3.3.rst``, whose section 5 holds the figures of the working
build of that commit.

3.1 Changes
-----------

The ports, pins, register map (``ID`` 0x4B480002), latency, throughput,
scan structure, outline, floorplan, power grid and limits are those of 3.2.
The changes are listed below.

- A register read cut by a core reset returns the value read before the
  reset where its acknowledge was already crossing to ``pclk``, or ends with
  ``apb_pslverr``: the handshake's read data and error have no reset.
- A hop is armed 64 cycles after its strobe with its map loaded, and applies
  whole at the first count-0 launch while armed, so a realigned count never
  brings it early (specification section 10).
- The APB side's access state and both of its synchronizers reset
  synchronously, and the request sets only while the APB reset is high.
- The SRAM pins and the registers that decide them change only at clock
  edges: enables clear synchronously, addresses and data have no reset.
- Tests: the bench ``tb/bhs_reset_hop_tb.sv`` (extra bench of the top's
  sign-off, a CI step) and the reset crossing check, both failing on the
  3.2 RTL. The top's locked bench is unchanged, and its ``load_reset`` run,
  which expects the old hop rule, stands in ``tb/pending``.

3.2 Closed at 3.3
-----------------

The items below were closed on the working build of ``434c0f8``.

- The four faults, each with a test or check that fails on the 3.2 RTL and
  passes now.
- The partition gives SIGNOFF PASS (30 passed; 31 in the release run of a
  clean checkout, ``runs/release-3.3.rst``) and every own check passes, the
  access hold proof again among them.

3.3 Open or weaker at 3.3
-------------------------

The items below are open.

- The top gives SIGNOFF OPEN: the locked ``load_reset`` run fails on the
  mended hop rule, and coverage, mutants and netlist simulation do not run
  while it fails. Without that run they pass on a copy of the project
  (``runs/resets-3.3.rst`` section 5), with control survivor 104 unanswered.
- Insertion delay 2.431 ns, within the 2.5 ns limit and over the 2.40 ns goal
  of 3.2, at the top's PHY transmit ring.
- Global routing ends 6 tracks over the adjusted capacity on 5 partition
  edges and 1 track on one top edge, all with free tracks.
- The kit's extra DRC rules were not run on the 3.3 top. The strict antenna
  deck passes on its release GDS.

3.4 Release 3.3.1
-----------------

Release 3.3.1, commit ``68262db``, is the RTL, constraints, flow and layout
of 3.3 with the top's locked testbench ``tb/bhs_tb.sv`` as the lock now
holds it and an empty ``tb/pending``. Its release run
(``runs/release-3.3.1.rst``) rebuilt DEFs and netlists of both levels equal
to those of ``434c0f8`` byte for byte and gives SIGNOFF PASS on both levels,
31 passed each, also at the release bars, with every own check passing. The
top's bench passes all 12 runs, coverage is 100% of lines and 99.4% of
branches, mutants are caught at 93.3% (survivors 20 and 28, answered by the
own proofs) and 95.0% in control logic (survivor 104 unanswered), and the
netlist simulation passes 24 of 24. The open items of 3.3 other than the
top's verdict stand. A fault of both releases was found later: a count 0
that a realignment brought in the cycle after a ``bus_hop`` launch launched
``bus_hop`` again, and a held hop was then lost. Release 3.4 mends it
(section 2).

4 Release 3.2
=============

Release 3.2 is a new layout of both levels from the RTL of release 3.0, in
which the partition's clock tree is laid by level from its placement, and
the top's balance, spare mix and die input offset are revised. Its release
commit is ``d81ca2b``, tag ``v3.2``. The release run of a clean checkout of
that commit is recorded in ``runs/release-3.2.rst``, and the clock work is
``runs/clock-3.2.rst``. The figures of this section come from the working
build of the same sources: ``signoff run --record`` on both levels, the own
checks of ``scripts/checks.mk`` and the partition flow's clock figures.

4.1 Changes
-----------

The RTL, testbench, limits, floorplan, power grid, pins, outline and
abstract shapes are those of 3.1, and ``ID`` reads 0x4B480002. The changes
are listed below.

- The partition's tree is laid before clock tree synthesis by
  ``flow/scripts/bhs_port_clock_tree.tcl``, and the tree builder keeps it.
  Every register is four stages behind the ``clk`` pin. A root row of
  ``sg13g2_buf_16`` stands at the pin with four loads each, and
  ``sg13g2_buf_8`` leaves end the tree. The bank gates (110 registers, two
  levels below them) hang on the root row and the coefficient gates (12
  registers, one level) one level lower. Each gate stands a third of the
  way from its registers' centre towards the pin, with its own
  ``sg13g2_buf_8`` loads beside it. The upper nets take the ``clock_tree``
  rule, twice the spacing, on Metal4 and Metal5.
- The top's balance caps each group at the release's insertion goal of
  2.40 ns less the 0.15 ns estimate margin, 2.25 ns on its estimate, and
  stops if the cap is not above the target it aims at.
- The top's clusters that only the reach rule places take a 7-cell spare
  mix (``SPARE_REACH_MIX``, specification 13.2).
- The top flow's minimum input delay on die inputs is 0.13 ns in place of
  0.16 ns, taken from the 3.1 flat run at the fast corner.
- The partition flow sizes the ``cfg_rdata`` outputs for 0.12 pF. With the
  0.02 pF of the sign-off constraints the first 3.2 layout left an
  ``sg13g2_buf_1`` on ``cfg_rdata[14]`` of ``u_port1``, and flat timing read
  1.069 ns inside the partition against the 1.0 ns budget.
- New targets: ``make port-seed2`` builds the partition on a second global
  placement (seed 2) with its own extraction, ``eco-route-bad`` exercises
  the post-route stage's stop on a missing net among the bad-input checks,
  ``port-tree-segments`` reports the partition's tree by kind of register
  (with a bad-input twin), and ``make views-compare`` compares with the 3.1
  views kept in ``views/release-3.1``.

4.2 Figures against release 3.1
-------------------------------

The main figures of both releases are compared below. The partition's
latest register and port-register mean are the flow's figures behind its
``clk`` pin, at the top's 0.05 ns pin edge.

======================================================  ====================  ==============================
Figure                                                  Release 3.1           Release 3.2
======================================================  ====================  ==============================
Insertion delay (goal 2.40 ns, limit 2.5 ns)            2.439 ns              2.259 ns
Partition latest register (at most 1.00 ns on two       1.108 ns              0.850 ns, 0.872 ns on the
placements, within 0.04 ns)                                                   second placement
Partition port registers' mean (at most 0.87 ns)        1.022 ns              0.626 ns
Port-register skew across both levels (at most 300 ps)  114 ps                141 ps
Flat setup, slow / flat hold, fast                      +0.086 ns / +0.015    +0.042 ns / +0.019 ns
                                                        ns
Level setup, partition / top                            +0.313 / +0.630 ns    +0.269 / +0.642 ns
Level hold, partition / top                             +0.040 / +0.061 ns    +0.078 / +0.046 ns
Shift hold, fast, into / out of bank words              +0.082 / +0.106 ns    +0.079 / +0.079 ns
Shift hold, fast, into / out of coefficient words       +0.093 / +0.125 ns    +0.088 / +0.107 ns
Workload power, partition / top                         19.68 / 127.71 mW     20.21 / 129.23 mW
Partition clock network power                           3.31 mW               3.79 mW
Spare cells, partition / top                            234, 1.90% / 342,     252, 2.09% / 222, 1.47%
                                                        2.25%
Sign-off                                                PASS both levels,     PASS both levels (30 passed
                                                        every own check       each), every own check passes
                                                        passes
======================================================  ====================  ==============================

4.3 Closed at 3.2
-----------------

The items below were closed on the working build of commit ``d81ca2b``.

- Sign-off: both levels give SIGNOFF PASS, 30 checks passed each in
  ``--record`` runs, where the record check does not apply. Every own
  check passes (scan shift through every chain, the shift-cut check, the
  four-state simulation, flat timing with every partition budget,
  utilization 53.9% (54.6% with spares), the clock check, ``VDDA``
  current, the spare check). The router ends without violations at both
  levels, and the top's global routing without overflow.
- Clocks: the insertion delay falls by 0.180 ns to 2.259 ns, now at the
  top's ``u_phy_tx.g_word[9].value[20]``, with the partitions' latest
  register at 2.223 ns. The partition meets its goals on both placements,
  0.850 and 0.872 ns (0.023 ns apart), each more than 0.08 ns below the
  1.108 ns baseline. Its bank gates are reached at 0.144 to 0.169 ns
  (budget 0.45 ns) and its coefficient gates at 0.301 to 0.330 ns (budget
  0.65 ns) on the kit's Liberty. The top's balance aims at 1.950 ns under
  its cap of 2.25 ns, and no group is capped.
- Shift hold at the fast corner is positive into and out of every gated
  group, and the partition's hold in all modes rises from +0.040 to
  +0.078 ns. Flat hold from the top into the partitions is +0.126 ns
  (fast) and +0.505 ns (slow).
- Top spare cells: 222 in 16 clusters, 6 of them reach clusters of 7
  cells, 1.47% of the top's 15,063 other cells, with the farthest register
  403.3 um from a cluster against 450 um.
- The release run of a clean checkout of ``d81ca2b`` gives SIGNOFF PASS on
  both levels (31 passed each) and at the release bars, and the kit's extra
  DRC rules (8,278 s) and the strict antenna deck pass on its top GDS
  (``runs/release-3.2.rst``).
- The post-route stage's stop on a net missing from the database is seen
  to fail (``make eco-route-bad``), and the CI placement step that failed
  at 3.1's tag runs with the functional constraints since ``32c55b6``.
- Views: the abstracts keep the size, pins, shapes and obstructions of
  3.1, and every timing arc is compared with 3.1 (``make views-compare``,
  integration notes section 1).

4.4 Open or weaker at 3.2
-------------------------

The items below stay open or weaker at 3.2.

- Partition spare cells: 252 in 14 clusters (6 tile, 2 group and 6 reach
  clusters, against 5 reach clusters in 3.1), 2.09% of the partition's
  12,058 other cells, over the plan's 2%. The spare check prints the share
  and passes. The reduced reach mix would give the partition 186 cells
  (8 x 18 + 6 x 7), 1.54%, in a later layout.
- Gated and ungated registers match only in part. The bank words arrive
  0.19 ns (slow) and 0.07 ns (fast) after the port registers' mean, and
  the coefficient words 0.10 and 0.04 ns, the same sign as in 3.1. The
  flow's hold margin of 0.1 ns on every path gives paths out of gated
  words at least 0.06 ns more.
- The partition's clock network takes 0.48 mW more than in 3.1 (3.79 mW
  in 365 cells against 449, mostly ``sg13g2_buf_16``), while the top's own
  clock cells take 0.47 mW less (5.93 mW).
- The partition's global routing ends 8 tracks over the adjusted capacity
  on 6 Metal4 gcell edges, every one with free tracks (3.1: none), where
  0 was asked for. The router then ends without violations and sign-off
  DRC passes. The tightest area is that of 3.1, at the west edge beside
  the SRAM stack (119% of what detailed routing can fill). Two trials on
  the same placement left 2 tracks: without the tree's spacing rule, and
  with Metal3 allowed to the upper tree nets (``runs/clock-3.2.rst``).
- Hold buffers sit on the ``cfg_rdata`` outputs, because the ``cfg``
  registers are clocked before the mean of all registers at the fast
  corner.
- The top's synthesis reads the new partition timing view, so its netlist
  maps 8,190 cells against 8,129, proved equal by the sign-off equivalence
  check.
- Standing from earlier releases: the dwell mutant 19 holds only for core
  reset pulses longer than one ``pclk`` period, the sign-off command's
  platform Liberty is optimistic on the FIR paths, mutant 17 is caught
  only by the partition's own testbench, the unit miters hold the test
  enable at 0, and metal density is left to chip integration.

5 Release 3.1
=============

Release 3.1 is a new layout of both levels from the RTL of release 3.0, and
closes the clock insertion delay that 3.0 missed. Its release commit is
``1731f64``, tag ``v3.1``. The release run of a clean checkout of that commit
is ``runs/release-3.1.rst``, and the clock work is ``runs/clock-3.1.rst``.

5.1 Changes
-----------

Only the clock structure and what follows from it changed:

- The top's trunk has a root buffer for each half of the trunk and one for
  the east gate groups. The strip, end and gate group lines start at buffers
  of their own beside the root and branch buffers, so every line on the way
  to a partition pin drives that way alone. The partition taps are
  ``sg13g2_buf_16``, and the feed from the pin to the root has one repeater.
  The trunk's rule keeps twice the layers' spacing at their own width,
  because the sign-off extraction reads every wire at its layer's default
  width.
- The top's balance aims every group at the mean arrival of the partition's
  port registers, read on the partition's sign-off extraction
  (``bhs_port_clock.txt`` beside its views), and pads no group's latest
  register past 2.35 ns on its estimate.
- The partition flow times scan shift with ``scan_en`` free, and its setup
  repair aims 0.3 ns further for the platform Liberty's optimism on the FIR
  paths. Every die input gets 0.16 ns of flow-only minimum input delay. The
  post-route stage reroutes the nets that the router leaves with a violation.

5.2 Figures against release 3.0
-------------------------------

The main figures of both releases are compared below.

======================================================  ====================  ==============================
Figure                                                  Release 3.0           Release 3.1
======================================================  ====================  ==============================
Insertion delay, specification 11.2 (at most 2.5 ns)    2.581 ns              2.439 ns
Port-register skew across both levels (at most 300 ps)  116 ps                114 ps
Flat setup, slow / flat hold, fast                      +0.067 ns / +0.001    +0.086 ns / +0.015 ns
                                                        ns
Partition hold in shift mode, fast                      +0.041 ns             +0.040 ns
Workload power, partition / top                         19.75 / 128.06 mW     19.68 / 127.71 mW
Sign-off                                                PASS both levels,     PASS both levels, every own
                                                        clock check fails     check passes,
                                                                              ``signoff/pending`` empty
======================================================  ====================  ==============================

5.3 Closed at 3.1
-----------------

The items below were closed on the build of commit ``1731f64``, whose DEFs
and netlists the release run of the same commit repeats.

- Sign-off: both levels give SIGNOFF PASS with the lock check run, at the
  release bars too. Every own check passes (scan shift through every chain,
  the shift-cut check, the four-state simulation, flat timing with every
  partition budget, utilization 54.0% (54.6% with spares), the clock check,
  ``VDDA`` current, floorplan targets, the spare check, the unit proofs, the
  mutant proofs and their assumptions), so ``make signoff`` exits 0. Global
  routing ends without overflow and the router without violations at both
  levels.
- Clocks: the trunk reaches the partition pins 0.15 ns earlier (1.31 to
  1.33 ns), and the insertion delay falls by 0.142 ns, more than the 0.08 ns
  that two placements moved release 1.0. The latest registers are the
  partitions' gated coefficient words (2.439 ns), and the top's latest is
  2.422 ns.
- Views: the abstracts keep the size, pins, shapes and obstructions of 3.0,
  and every timing arc is compared with 3.0 (``make views-compare``,
  integration notes).
- The design review records the five cases of the clock insertion review
  with their covering runs (design review, section 8).
- Strict antenna deck: no marker on the 3.1 top (``runs/antenna-strict.rst``).

5.4 Open or weaker at 3.1
-------------------------

The items below stay open or weaker at 3.1.

- The kit's extra DRC rules were not run on the 3.1 top (7,144 s on 3.0).
  The sign-off command's DRC passes on both levels.
- Top spare cells: 342 in 19 clusters, 2.25% of the top's other cells, over
  the plan's 1 to 2% (3.0: 1.97%). The reach rule placed 9 clusters on this
  placement. The spare check passes.
- The partition's own tree moves with its placement. Its latest register lay
  0.98 ns behind its pin in one trial and 1.11 ns in the release, so the
  61 ps left to the 2.5 ns limit is less than that spread. The trunk's
  0.148 ns gain does not move with it.
- The sign-off extraction reads routed wires at the layers' default width
  whatever their rule. The trunk is drawn at that width now, so the figure
  and the silicon agree, and no width is left to gain there.
- The top's synthesis reads the partition's timing view, so its netlist maps
  a few cells otherwise than 3.0 (8,129 against 8,126 cells), proved equal
  by the sign-off equivalence and RTL checks.
- The top's clock network takes 0.41 mW more than in 3.0 (5.89 mW).
- The post-route reroute of violating nets was exercised on the top (two
  nets, cleared), and its stop on a net that the database lacks was not seen
  to fail.
- The CI placement step (``port-place``) fails at the tagged commit. It
  timed the placed partition with the layout flow's constraints, whose free
  scan enable leaves every scan input unconstrained. Commit ``32c55b6``
  times it with the functional constraints, as sign-off does.
- Standing from earlier releases: the dwell mutant 19 holds only for core
  reset pulses longer than one ``pclk`` period, the sign-off command's
  platform Liberty is optimistic on the FIR paths (now covered by the
  partition's setup margin), mutant 17 is caught only by the partition's own
  testbench, the unit miters hold the test enable at 0, the spare reach is
  measured straight across the SRAMs, and metal density is left to chip
  integration.

6 Release 3.0
=============

Release 3.0 is a power recovery release on a new base of both levels, built
from RTL with the function of release 2.1. Its release commit is
``f7eb2db``, tag ``v3.0``. It is not signed off in full, because the
project's clock check fails. The clock insertion delay on the sign-off
extraction is 2.581 ns against the specification's 2.5 ns, so ``make
signoff`` exits 2. The miss stood in ``signoff/pending`` as
``clock_insertion``, with its figure and cause, until release 3.1 closed it
(commit ``80faff1`` removed the row).

6.1 Changes
-----------

``rtl/`` holds the 2.1 change in place, and then the power changes below.
Nothing that the chip or its software can see changes: ports, pins and their
order, the outline, the partition's abstract, the register map (``ID`` reads
0x4B480002), the route latency of 287 cycles, throughput, scan structure,
modes and the locked limits stay. The testbench of 2.1 is locked, so the
workload that sets the power activity is that of 2.1. The corner, clocks,
uncertainty, derates and power settings of both sign-off configurations (the
PHY's fixed 14.4 mW included) are those of 2.1.

The changes follow a breakdown of release 2.1's power written before any RTL
change (``runs/power-3.0.rst``):

- The FIR delay line behind its input register is held in eight banks chosen
  by a free-running phase counter, each bank behind one clock gate and
  clocked once in eight cycles, with an 8:1 select at each tap.
- The PHY transmit delay is a ring of 20 gated words, and each north port's
  three delays a ring of three words behind the ungated pin register.
- Each receive FIFO entry sits behind a clock gate on ``rx_clk``.
- The top's clock gates get a tap of their own for each unit, fed ahead of
  the trunk's branches, and are balanced like any other group.

Each restructured unit is proved equal to its 2.1 unit at its ports by a
miter with every input free but the test enable (``make -f
scripts/checks.mk unit-proofs``), and each miter fails on one planted
difference.

6.2 Power
---------

The power figures below are the sign-off command's, on the workload run of
the locked testbench (``runs/power-3.0.rst``).

=================================================  ===========  ================  ==================
Level                                              Release 2.1  Target            Release 3.0
=================================================  ===========  ================  ==================
``bhs_port``                                       26.45 mW     at most 22.5 mW   19.75 mW (-25.4%)
``bhs_top``, four partitions and the PHY included  160.58 mW    at most 140.0 mW  128.06 mW (-20.3%)
``bhs_top`` own cells (derived)                    40.37 mW     at most 35.6 mW   34.68 mW
=================================================  ===========  ================  ==================

6.3 Closed at 3.0
-----------------

The items below were closed on the build of commit ``f7eb2db``, whose DEFs
and netlists the release run of the same commit repeats byte for byte
(``runs/release-3.0.rst``).

- Sign-off: both levels give SIGNOFF PASS in whole runs, with the power
  goals met and the lock check run. Global routing ends without overflow at
  both levels.
- Function: the locked 2.1 testbench passes on the RTL and, in the sign-off
  gate-level runs, on the synthesized and final netlists of both levels.
  Coverage is 100% of lines and branches in the partition and 100% and
  99.4% at the top. Mutants caught: 96.7% and 95.0% in the partition, 93.3%
  and 100% at the top. The survivors are the FIR phase counter without reset
  (105, partition), the dwell read enable (19, top) and the saturation
  compare bit (27, top). Each is proved equivalent at its unit's outputs
  (``make -f scripts/checks.mk mutant-proofs``), 19 under its stated
  reset-width assumption.
- Unit proofs: the banked FIR, the transmit ring, the north rings and the
  gated receive FIFO are each proved equal to their 2.1 units, and each
  miter fails on one planted difference.
- Timing: flat timing across both levels closes at both corners on the
  kit's Liberty, with every partition budget met. Flat setup is +0.067 ns
  (slow, on the FIR tap select into the pre-add) and flat hold +0.001 ns
  (fast).
- Clocks: the hop table words behind their gate read 2.469 ns on the
  sign-off extraction (2.562 ns on the 2.0 layout), and the port-register
  skew is 116 ps (limit 300 ps).
- Own checks: scan shift through every chain of both levels, the four-state
  simulation, flat timing, floorplan targets, utilization (54.0% of the
  core on the function's cells, 54.6% with spares, at most 55%), the spare
  check with the spares placed again, ``VDDA`` current density, the unit
  proofs, the mutant proofs and their assumptions.
- Release run: ``make signoff``, ``make release`` and ``make views`` from a
  clean checkout of ``f7eb2db``. Both levels give SIGNOFF PASS at the release
  bars, and every own check but the clock check passes.
- Kit's extra DRC rules (7,144 s) and strict antenna deck (657 s): no marker
  on the 3.0 top (``runs/extra-drc.rst``, ``runs/antenna-strict.rst``).
- Release 2.1 extras: the kit's extra DRC rules and the strict antenna deck
  pass on the 2.1 top rebuilt from ``a08022e``.

6.4 Open or weaker at 3.0
-------------------------

The items below stayed open or weaker at 3.0.

- Clock insertion: 2.581 ns on the sign-off extraction against the planned
  2.5 ns, so the project's clock check fails and ``make signoff`` reports
  it. The partition's tree builder balances the whole partition to the FIR's
  gated banks, whose timing view path grew from 0.764 to 0.962 ns, and the
  top's groups follow. Three changes inside the partition and a lower aim at
  the top read later on the sign-off extraction and were dropped
  (``runs/power-3.0.rst`` section 4).
- Flat hold margin: +0.001 ns at the fast corner, from a scan input into a
  spare register.
- The unit miters hold the test enable at 0, so shift mode rests on the scan
  shift simulation and the equivalence check. No new test was added for the
  banks and rings, whose mutants all fall but 105, which is proved.
- The receive FIFO gating saved 0.90 mW against 2.2 mW estimated, because
  the entries still see their data change in every ``rx_clk`` cycle.
- Standing from earlier releases: the dwell mutant 19 holds only for core
  reset pulses longer than one ``pclk`` period (a stated usage requirement),
  the sign-off command's older platform Liberty is optimistic on the FIR
  paths, mutant 17 is caught only by the partition's own testbench, the
  spare reach is measured straight across the SRAMs, and metal density is
  left to chip integration.

6.5 Targets and figures
-----------------------

The table below gives the targets against the figures of release 3.0, from
the release run of commit ``f7eb2db`` (``runs/release-3.0.rst``), whose DEFs
and netlists equal those of the working build that ``runs/power-3.0.rst``
and ``runs/signoff.csv`` record. The release run's sign-off runs had the
lock folder beside the checkout, so the lock check ran and each level counts
31 passed checks.

==========================================  ====================  ==========================  ============================
Target                                      Limit or goal         Partition ``bhs_port``      Top ``bhs_top``
==========================================  ====================  ==========================  ============================
Sign-off verdict                            SIGNOFF PASS          PASS, 31 passed             PASS, 31 passed; clock check
                                                                                              fails, so not signed off in
                                                                                              full
Power, workload (goal)                      22.5 mW, 140.0 mW     19.75 mW                    128.06 mW
Clock period, slow corner                   7.14 ns               met, setup +0.166 ns        met, setup +0.421 ns
Hold, all corners and modes                 >= 0 ns               +0.041 ns                   +0.047 ns
Flat timing, both levels, budgets           >= 0 ns,              setup +0.067 ns slow        hold +0.001 ns fast, budgets
                                            specification 6                                   met
Throughput, latency, spread                 1000, <= 288, 0       1000, 287, 0                1000, 287, 0
Coverage, lines and branches                90%                   100%, 100%                  100%, 99.4%
Mutants caught, all and control             85%, 70%              96.7%, 95.0% (105 proved)   93.3% (19, 27 proved), 100%
Unit proofs against 2.1                     proved, planted       FIR                         transmit, north, receive
                                            fails                                             FIFO
Global route overflow, router violations    0                     0, 0                        0, 0
Static IR drop, worst rail                  1.0%, 2.0%            0.090%                      0.439%
Clock insertion delay, sign-off extraction  2.5 ns                                            2.581 ns, open
Port-register skew                          300 ps                                            116 ps
Partition utilization, placed               at most 55%           54.0% function cells,
                                                                  54.6% with spares
Spare cells                                 1 to 2% of standard   234 in 13 clusters, 1.95%,  306 in 17 clusters, 1.97%,
                                            cells                 reach 235.3 um of 280       reach 389.4 um of 450
Outline                                     4.75 to 5.25:1, at    825.12 x 748.44 um          4,761.6 x 948.78 um,
                                            most 4,550,000 um2                                4,517,711 um2
Standard cells, spares apart                                      12,020 and 234 spares       15,544 and 306 spares
==========================================  ====================  ==========================  ============================

7 Release 2.1
=============

Release 2.1 is tagged ``v2.1`` at commit ``a08022e``. It adds two sticky
status bits, partition ``STATUS[1]`` (FIR output saturated) and top
``PORT_STATUS[9]`` (PHY receive lock lost), and the ``ID`` value 0x4B480002.
They are made as a metal-only change of both levels, built from the spare
cells of 2.0 (at that commit ``eco/release-2.1.patch``, ``make metal-eco``,
``eco/README.rst`` section 5). ``rtl/`` stays the 2.0 RTL. Every cell keeps
its master and place. Only Metal2 to Metal5 with their vias are redrawn, and
TopVia1 and TopMetal1 as well at the top.

Its ``make signoff`` builds the 2.0 base from that commit's ``rtl/`` and
applies the metal-only change. The kit's extra DRC rules and the strict
antenna deck passed on the 2.1 top of that build (``runs/extra-drc.rst``,
``runs/antenna-strict.rst``).

7.1 Closed at 2.1
-----------------

The items below were closed in the release run of ``a08022e``
(``runs/release-2.1.rst``).

- Release run: ``make signoff``, ``make release`` and ``make views`` ran
  from a clean checkout with the lock beside it (65, 14 and 2.5 minutes).
  The lock check ran in every sign-off run.
- Rebuilt base: the 2.0 base rebuilt from ``rtl/`` equals a clean build of
  tag ``v2.0``. The DEFs and netlists are equal byte for byte, and no GDS
  layer differs.
- Sign-off: all four configurations give SIGNOFF PASS in whole runs and at
  the release bars. These are ``bhs_port`` and ``bhs_top`` (the 2.0 base, 31
  passed each), and ``bhs_port_metal_eco`` and ``bhs_top_metal_eco`` (32
  each). The metal-only configurations include the frozen check of base
  layers, ports, pins, pin order, outline and clock tree against the 2.0
  DEF, and the change's own goals.
- Mapping: the mapper cuts each changed register at base nets found by their
  function and proves the cut. It maps the new logic onto 18 spares in the
  partition and 15 at the top. The equivalence tool proves the mapped and
  the routed netlists of both levels equal to the patched RTL's synthesis.
  The saturation bit is made from four existing part nets and five spare
  gates, so it stays in 2.1.
- Route: the stage touched 37 nets in the partition and 32 at the top, and
  rerouted 39 and 72. No cell was added, removed, moved or resized. There
  was no overflow, no router violation and no antenna, and no grid-only
  shape changed.
- Own checks: every project check passes on 2.1 (``checks-metal-eco``).
  These are scan shift through every chain, with the used spare registers
  in them, the four-state simulation of the patched sources, flat timing at
  both corners with every partition budget met (setup +0.072 ns slow, hold
  +0.027 ns fast), clocks, floorplan targets, the spare check with the used
  lists, and the mask layer comparison.
- Directed tests: the new runs ``test=saturation`` and ``test=lock_lost``
  fail on the 2.0 RTL and pass on the patched RTL, in both simulators and in
  the sign-off bench, coverage and mutant checks of the patched copy.
- Views: the hand-off views come from the 2.1 layouts. Both LEF abstracts
  equal those of 2.0, and every timing view has the same pins and arcs. At
  the top the APB address, strobe and write setup requirements grew by up to
  0.34 ns (slow corner), and the largest is 2.51 ns of the 10 ns budget
  (``make views-compare``, integration notes section 1).
- Flat timing analysis: the flat reading of the FIR accumulator path
  (+0.064 ns in 2.0) was analysed against the partition's sign-off
  (+0.377 ns). The 0.31 ns between them is the pin capacitance ranges of the
  kit's Liberty, which the sign-off's older copy lacks, so the flat reading
  models the chip. Flat timing now reads the sign-off extraction of each
  level at each corner (``runs/flat-timing-2.0.rst``).
- Mutant proofs: the assumption of the FIR mutant proof (31) is proved at
  the logic that drives it, and the new mutant 26 of 2.1 is proved
  equivalent (``runs/mutant-proofs.rst``).

7.2 Open or weaker at 2.1
-------------------------

The items below stayed open or weaker at 2.1. Those still standing are
repeated for 3.0 in section 6.4.

- Dwell mutant 19: the assumption of its proof is false for a core reset
  pulse shorter than one ``pclk`` period. Such a pulse can make the access
  handshake acknowledge one request twice, and the next dwell access then
  ends at once with an error, but is still executed. The assumption holds
  where every core reset pulse contains a ``pclk`` rise. The specification
  and the integration notes now ask for that pulse width. The RTL is
  unchanged, so the limitation stands.
- Router neighbours: the router moved 40 neighbour nets at the top, four
  clock trunk and tree nets among them, and the goal allows 48.
- Slew: the route stage counts a slew only 0.05 ns beyond the flow's 0.8 ns
  margin. The top's tapped decode net ends 0.005 ns over that margin, and
  the cells' own limit holds.
- Sign-off Liberty: the sign-off command times with the flow platform's
  older cell Liberty, which is 0.30 ns optimistic on the FIR accumulator
  path. Flat timing, with the kit's Liberty, closes at +0.072 ns. The clock
  report on the sign-off extraction reads 2.562 ns of insertion against
  2.5 ns, while the check reads the flow's extraction (2.414 ns).
- The kit's extra DRC rules and the strict antenna deck were run on the 2.1
  top of a clean build of ``a08022e`` after the release and found no marker
  (8,116 s and 628 s).
- Mutant 17 of the partition is caught only by the partition's own
  testbench.
- The spare reach is measured straight, across the SRAMs.
- Metal density is left to chip integration.

7.3 Figures
-----------

The table below gives the figures of release 2.1 from the release run of
commit ``a08022e`` (``runs/release-2.1.rst`` and ``runs/signoff.csv``), and
the metal-only change's own figures. Its targets are those of the 2.0 table
in section 8.1, whose other figures 2.1 keeps.

========================================  ================  ==========================  ==========================
Figure                                    Limit or goal     Partition ``bhs_port``      Top ``bhs_top``
========================================  ================  ==========================  ==========================
Sign-off verdict                          SIGNOFF PASS      PASS, 32 passed             PASS, 32 passed
Setup, hold                               >= 0 ns           +0.186 ns, +0.031 ns        +0.412 ns, +0.067 ns
Flat timing, both levels                  >= 0 ns           setup +0.072 ns slow        hold +0.027 ns fast
Rounding cone, flat, slow and fast setup  >= 0 ns           +0.876 ns (2.0: +0.989),
                                                            +4.439 ns (2.0: +4.476)
Clock insertion, port-register skew       2.5 ns, 300 ps                                2.414 ns, 238 ps
Power, workload                                             26.45 mW                    160.58 mW
Static IR drop, worst rail                1.0% / 2.0%       0.102%                      0.469%
Cells added, removed, moved, resized      0                 0                           0
Nets rerouted                             at most 42 and    39 (37 touched, 2           72 (32 touched, 40
                                          80                neighbours)                 neighbours)
Spares used                                                 18 of 216, in 5 clusters    15 of 270, in 3 clusters
Mask layers redrawn                       metal and via     Metal2 to Metal5, Via1 to   the same and TopVia1,
                                          only              Via4                        TopMetal1
LEF abstract, timing view arcs            as in 2.0         equal, equal                equal, equal
Mutants caught, all and control           85%, 70%          100%, 100%                  93.3% (19 and 26 survive),
                                                                                        100%
========================================  ================  ==========================  ==========================

7.4 Spares used
---------------

The pictures show the spare clusters (blue), the spares that 2.1 takes
(orange) and the base cells whose pins it rewires (green), in the partition
first and at the top below it (``make spare-pictures`` at commit
``a08022e``).

.. image:: images/bhs_port_spares_2.1.png
   :width: 50%

.. image:: images/bhs_top_spares_2.1.png
   :width: 100%

8 Release 2.0
=============

Release 2.0 is a new base of both levels with the function of release 1.1
(the FIR output rounds ties to even), built again from the RTL on the
outline, floorplan, pins, power grid and clock structure of release 1.0,
under the same locked limits. Its release commit is ``4636e0b``, tag
``v2.0``. Both levels now hold clusters of spare cells, so that the next
change can be made in the metal layers alone (specification 13.2).

Both levels give SIGNOFF PASS in whole runs of the sign-off command, the top
on its partition's report. Global routing ends without overflow at both
levels before detailed routing. Flat timing across both levels closes at the
slow and fast corners and meets every partition port budget, and every
project check passes, the spare cell check and the mutant proofs among
them. No item was open in ``signoff/pending``. The kit's extra DRC rules,
which the sign-off command leaves out at over 10,000 cells, passed on the
top's GDS in a run of their own of 139 minutes (``make extra-drc``,
``runs/extra-drc.rst``), and a stricter copy of the kit's antenna deck found
no marker there (``runs/antenna-strict.rst``).

At 2.0 the worst flat setup path was the FIR accumulator (+0.064 ns on the
flow's extraction, +0.072 ns on the sign-off's). The open items of 2.0 that
still stood at 2.1 are listed in section 7.2.

The block is smaller than the requirements' estimate of about 81,000 cells:
about 11,190 standard cells a partition and 14,880 at the top, fill, decap
and antenna diodes apart, about 59,650 in all, and 1,134 spare cells besides
(216 a partition, 270 at the top). The FIR tap count ``TAPS`` stays at 5,
because TAPS = 7 gives a route latency of 295 cycles against the limit of
288 (specification 1).

8.1 Targets and figures
-----------------------

The table below gives the targets against the measured results of release
2.0. Figures come from the release run of ``runs/release-2.0.rst``, a ``make
signoff``, ``make release`` and ``make views`` of a clean checkout of commit
``4636e0b`` (tag ``v2.0``), and from the runs it names.

=========================================================  ==================  ======================  ========================  ====================
Target                                                     Limit               Partition ``bhs_port``  Top ``bhs_top``           Run
=========================================================  ==================  ======================  ========================  ====================
Clock period, slow corner                                  7.14 ns             met, setup +0.186 ns    met, setup +0.412 ns      release
Hold, slow and fast corners, both modes                    >= 0 ns             +0.031 ns               +0.066 ns                 release
Flat timing, both levels                                   >= 0 ns             setup +0.064 ns slow    hold +0.048 ns fast       release
Partition port budgets, flat                               specification 6     met                     met                       release
Throughput (``FIGURE throughput_permille``)                1000                1000                    1000                      bench, test=workload
Route latency (``FIGURE latency_cycles``)                  <= 288 cycles       287                     287                       bench, test=workload
Latency spread over 25 routes                              0 cycles            0                       0                         bench, test=workload
Ties to even, each parity, sign, limit and off-tie parity  every bin seen      pass                    pass                      bench, test=ties
Coverage, lines and branches                               90%                 100% / 100%             100% / 99.3%              release
Mutants caught, all and control draws                      85%, 70%            30 of 30, 20 of 20      28 of 30, 20 of 20        release
Surviving mutants of the top                               test or proof                               19 and 31 proved          mutant proofs
                                                                                                       equivalent at their
                                                                                                       units' outputs, under
                                                                                                       stated assumptions
Tie-rule faults caught                                     3 of 3              3                                                 release
Global route overflow                                      0                   0                       0                         release
Router violations, DRC, LVS                                0                   0, pass, pass           0, pass, pass             release
Kit's extra DRC rules, strict antenna deck                 0                                           0 (862 rules), 0 markers  extra-drc,
                                                                                                                                 antenna-strict
Static IR drop, VDD                                        1.0% partition,     0.085%                  0.315%, sum 0.400%        release
                                                           2.0% top, 3%
                                                           summed
Static IR drop, VSS                                        1.0% / 2.0%         0.102%                  0.469%                    release
Static IR drop, VDDA (estimate)                            2.0%                                        0.027% at 40 mA           release, integration
                                                                                                                                 notes
Clock insertion delay, slow                                2.5 ns              0.87 ns                 2.414 ns                  release
Port-register skew                                         300 ps              73 ps                   237 ps                    release
Partition utilization, placed                              52% +/- 1           52.6% function cells,                             release
                                                                               53.1% with spares
Spare cells, count and area                                1 to 2% of          216 cells in 12         270 cells in 15           release
                                                           standard cells      clusters, 3,309 um2,    clusters, 4,137 um2,
                                                                               1.93%                   1.81%
Spare mix per cluster                                      specification 13.2  2 scan registers, 12    same                      release
                                                                               gates, 4 tie cells
Spare reach, worst register on its own clock               280 um partition,   236.2 um                382.0 um                  release
                                                           450 um top
Outline                                                    4.75 to 5.25:1, at  825.12 x 748.44 um      4,761.6 x 948.78 um,      release
                                                           most 4,550,000 um2                          5.02:1, 4,517,711 um2
Channels between partitions                                at most 30 um                               29.76 um                  release
Power, workload                                                                26.5 mW                 160.6 mW                  release
Standard cells, spares apart                               estimate 17,000 /   11,191 and 216 spares   14,882 and 270 spares     release
                                                           13,000
=========================================================  ==================  ======================  ========================  ====================

9 Releases 1.1 and 1.0
======================

Release 1.1 (``7566b2b``) is release 1.0 with a functional ECO that makes
the FIR output round ties to even. It measured setup +0.198 ns and
+0.630 ns, flat setup +0.138 ns, 26.9 mW and 162 mW, and 11,508 and 15,667
cells with antenna diodes. Release 1.0 (``57ef7b5``) measured flat setup
+0.363 ns. Their full tables are in ``runs/release-1.1.rst`` and
``runs/release-1.0.rst``.
