===========================================================
Kelpfish-BHS beam-hopping subband switch: integration notes
===========================================================

1 Block
=======

Kelpfish-BHS is a hard block placed between the channelizer to its north and
the combiner to its south, with the link PHY ``u_phy`` at its east edge facing
the chip's link bumps. It holds four instances of the partition ``bhs_port``,
twelve SRAMs of the kit and the PHY as a black box. Every route, on chip or
through the PHY, has the same latency L = 287 cycles at TAPS = 5 (279 at
TAPS = 3), measured at the block pins and at the PHY macro pins. The ports,
registers and access outcomes are given in the interface document.

Release 2.0 is a new base of the block. It has the function of release 1.1,
whose FIR output rounds ties to even (specification 8 and 16), and both
levels are built again from the RTL on the outline, pins, supplies and
power grid of release 1.0, with spare cells for later metal-only changes
(section 8). Its GDS, netlists, SPEF and Liberty timing are new.

Release 2.1 is a metal-only change of both levels on the routed 2.0
databases. It adds the sticky status bits ``PORT_STATUS[9]`` (PHY receive
lock lost) and partition ``STATUS[1]`` (FIR output saturated) and a new
``ID`` value, all built from the spare cells of 2.0. Its GDS, netlists and
SPEF are new, but every cell, the base layers, the pins, the outline and the
clock tree of both levels stay as in 2.0. No change of pins or abstract
was therefore expected at the chip, and timing views whose values follow
the new wires. The 2.1 build takes 18 spare cells in each partition and 15
at the top. It redraws Metal2 to Metal5 and Via1
to Via4 in the partition, and TopVia1 and TopMetal1 at the top as well,
while Metal1 and every layer below it, and TopVia2 and TopMetal2, are
unchanged (``make -f scripts/checks.mk checks-metal-eco``, mask layer
comparison). The release run of 2.1 shows the following
(``runs/release-2.1.rst``, ``make views-compare``):

- Pins and abstracts: both LEF abstracts equal those of 2.0 byte for byte.
- Timing views: every view of both levels has the same pins and arcs as in
  2.0. In the partition only ``cfg_rdata[1]``, which now carries
  ``STATUS[1]``, moved by more than 5 ps, by at most 0.079 ns.
- APB setup: at the top the setup requirement of every ``apb_paddr``,
  ``apb_pstrb`` and ``apb_pwrite`` pin to ``pclk`` grew by up to 0.34 ns
  at the slow corner (0.19 ns typical, 0.13 ns fast), since these pins now
  also reach the ``PORT_STATUS`` clear. The largest is 2.51 ns, against
  the 10 ns that the APB input delay of section 2 leaves.
- Hold and outputs: hold requirements moved by at most 0.031 ns, all of
  them less. The clock-to-output of ``scan_out[1]`` fell by 0.074 ns at
  the typical corner, and the other outputs moved by at most 0.020 ns in
  delay.

A chip that timed the 2.0 views with the budgets of section 2 therefore
needs no change, but its timing should be run again on the 2.1 views.

Release 3.0 is a new base of both levels with the function of release 2.1,
built again from the RTL to lower the workload power. The FIR delay line,
the PHY transmit delay and the north delays are held in gated words, and
the receive FIFO entries are gated (specification 3, 5 and 8). Nothing
that the chip or its software can see changes: pins and their order, the
outline, the supplies, the register map and ``ID``, the latency and the
scan chains' ports and procedure stay. Its GDS, netlists, SPEF and timing
views are new. The workload power falls from 160.58 mW to 128.06 mW for
the block, PHY included, and from 26.45 mW to 19.75 mW for each partition
(specification 14.1). The release run of 3.0 shows the following
(``runs/release-3.0.rst``, ``make views-compare``, which compares the 3.0
views with those of 2.1 kept in ``views/release-2.1``):

- Pins and abstracts: both LEF abstracts have the size, pins, pin shapes
  and obstructions of 2.1, line for line. The pins' antenna figures differ
  (1,502 lines in the partition and 2,143 at the top), since they follow
  the new wiring inside each level. The top's own antenna check, which
  reads the partition's figures, passes.
- Timing views: every view of both levels has the same pins and arcs as in
  2.1, and most tables moved. At the slow corner the partition's
  ``cfg_rdata`` clock-to-output grew by up to 0.63 ns and its input
  constraints by up to 0.46 ns. At the top the north input constraints
  (``in3_data`` the most) grew by up to 0.89 ns, the output data
  clock-to-output by up to 0.58 ns and the APB address constraints by up
  to 0.69 ns, while ``apb_prdata`` became up to 0.46 ns faster. The scan
  pins moved by up to about 1.3 ns, against the 40 ns shift period.
- Budgets: both levels meet the port budgets of section 2 in their
  sign-off timing, and flat timing across both levels meets every
  partition budget.

The chip's timing should be run again on the 3.0 views, and its power
budget can take the lower figures.

Release 3.1 is a new layout of both levels from the 3.0 RTL that closes
the clock insertion delay (specification 11.1 and 11.2): insertion
2.439 ns against 2.581 ns, port-register skew 114 ps. Function, pins and
their order, the outline, supplies, register map, ``ID``, latency and scan
ports and procedure stay. Its GDS, netlists, SPEF and timing views are
new. The working build's views compared with those of 3.0 kept in
``views/release-3.0`` (``make views-compare``, every table's shift listed
in ``build/views/shifts_3.0``) show the following:

- Abstracts: size, pins, pin shapes and obstructions equal those of 3.0
  line for line; the pins' antenna figures differ (1,546 lines in the
  partition and 2,042 at the top).
- Clock pins: the partition's ``clk`` pin capacitance fell from 0.0590 to
  0.0486 pF (slow view) and from 0.0613 to 0.0498 pF (fast view); the
  top's ``clk`` stays at 0.020 to 0.022 pF. The partition's clock tree
  path grew by 0.04 ns (slow, max and min) and 0.02 ns (fast, max).
- Partition arcs: every view has the same pins and arcs; 892 to 943 of
  1,010 tables moved by more than 5 ps, the most ``cfg_rdata``
  clock-to-output (up to 0.38 ns at the slow corner) and the ``rst_n``
  setup constraint (0.30 ns less).
- Top arcs: every view has the same pins and arcs; 1,684 to 1,736 of 1,990
  tables moved. The die input constraints moved most, from the hold
  delay that the flow now adds on every die input: the setup requirement
  of ``in2_data[5]`` grew by up to 1.38 ns to 0.88 ns and that of
  ``scan_in[8]`` by up to 1.23 ns (slow corner), with hold requirements
  smaller by as much; ``scan_out[1]`` became up to 0.87 ns faster. The
  fast-corner minimum clock-to-output of ``out*_data`` fell from 1.308 to
  1.268 ns (slow corner: 2.862 to 2.712 ns), and the largest stays at
  1.49 ns.
- Budgets: both levels meet their port budgets in their sign-off timing,
  and flat timing across both levels meets every partition budget.

The chip's timing should be run again on the 3.1 views, with the die
input and ``out*_data`` arcs above read against the chip's own margins.

Release 3.2 is a new layout of both levels from the 3.0 RTL in which the
partition's clock tree is laid by level from its placement (specification
11.3): every register of the partition sits four stages behind its ``clk``
pin, and the top's balance follows the partition's earlier port registers.
The insertion delay falls from 2.439 to 2.259 ns. Function, pins and their
order, the outline, supplies, register map, ``ID``, latency and scan ports
and procedure stay. Its GDS, netlists, SPEF and timing views are new. The
working build's views compared with those of 3.1 kept in
``views/release-3.1`` (``make views-compare``, every table's shift listed
in ``build/views/shifts_3.1``) show the following:

- Abstracts: size, pins, pin shapes and obstructions equal those of 3.1
  line for line; the pins' antenna figures differ (1,407 lines in the
  partition and 2,016 at the top).
- Clock pins: the partition's ``clk`` pin capacitance grew from 0.0486 to
  0.0732 pF (slow view) and from 0.0498 to 0.0828 pF (fast view), since
  the pin now drives a row of ``sg13g2_buf_16``. The top's ``clk`` stays
  at 0.020 to 0.022 pF. The partition's clock tree path
  (``max_clock_tree_path``, rising, smallest input transition) fell from
  0.995 to 0.736 ns at the slow corner and from 0.430 to 0.331 ns at the
  fast corner, and every entry of its tree path tables fell by 0.24 to
  0.29 ns (slow) and 0.09 to 0.11 ns (fast).
- Partition arcs: every view has the same pins and arcs; 912 to 940 of
  1,010 tables moved by more than 5 ps. Since the partition's registers
  are clocked earlier, its input setup constraints grew by 0.23 to
  0.47 ns and its hold constraints fell by 0.35 to 0.50 ns at the slow
  corner, and its clock-to-output fell, ``cfg_rdata`` the most (up to
  0.65 ns, ``cfg_rdata[2]``) and ``out_data`` by 0.26 to 0.40 ns.
- Top arcs: every view has the same pins and arcs; 1,775 to 1,842 of
  1,990 tables moved. The die input constraints moved most, in both
  directions, with the hold delay on each die input laid again for the
  flow's smaller offset of 0.13 ns: at the slow corner the setup
  requirement of ``scan_in[1]`` grew by up to 1.63 ns to 1.43 ns, with
  its hold requirement smaller by as much, that of ``in2_data[5]`` fell
  by up to 1.28 ns and that of ``in2_data[15]`` grew by up to 1.12 ns.
  The ``out*_data`` clock-to-output fell by 0.33 to 0.71 ns (slow
  corner). The fast-corner minimum clock-to-output of ``out*_data`` fell
  from 1.268 to 1.124 ns (``out2_data[13]``; slow corner: 2.712 to
  2.338 ns), against a minimum output delay of 0.
- Budgets: both levels meet their port budgets in their sign-off timing,
  and flat timing across both levels meets every partition budget
  (``cfg_rdata`` at most 0.724 ns inside the partition against 1.0 ns).

The chip's timing should be run again on the 3.2 views, with the die
input and ``out*_data`` arcs above read against the chip's own margins.

Release 3.4 is a new layout of the top from an RTL whose hop sequencer no
longer launches ``bus_hop`` a second time where the slot count realigns in
the cycle after a launch (specification section 10). The partition's RTL
and layout are those of 3.3, and its LEF and timing views equal those of
3.3.1 byte for byte. Pins and their order, the outline, supplies, register
map, ``ID``, latency and scan ports and procedure stay. The top's GDS,
netlist, SPEF and timing views are new. Compared with the top's views of
the 3.3.1 release run, they show the following:

- Abstract: size, pins, pin shapes and obstructions are equal line for
  line; 1,922 antenna lines differ.
- Arcs: every view has the same 349 pins and 691 arcs; 1,542 of 1,990
  tables moved by more than 5 ps at the slow corner. The largest moves are
  on ``rst_n`` (setup requirement up by 2.11 ns to 3.06 ns at the slow
  corner) and on single die inputs of the new placement, such as
  ``in3_data[24]`` (setup down by 2.02 ns, hold requirement up by 1.85 ns
  to 1.68 ns) and ``in2_data[1]`` (setup down by 1.53 ns).

The chip's timing should be run again on the 3.4 views of the top, with
the ``rst_n`` and die input arcs read against the chip's own margins.

Software tells the releases apart by ``ID``, whose value in each release is
listed below. Releases 1.0, 1.1 and 2.0 cannot be told apart this way, nor
can 2.1, 3.0, 3.1 and 3.2, which have the same function, nor 3.3, 3.3.1 and
3.4, whose hop sequencers differ where the slot count realigns.

=========  ============
Release    ``ID``
=========  ============
1.0        0x4B480001
1.1        0x4B480001
2.0        0x4B480001
2.1        0x4B480002
3.0        0x4B480002
3.1        0x4B480002
3.2        0x4B480002
3.3        0x4B480002
3.3.1      0x4B480002
3.4        0x4B480002
=========  ============

The tables marked as generated in these notes (outline, pins, supplies,
PHY placement, all report figures and the drop map) are written by
``scripts/integration_reports.py`` from the final run and refreshed with
``make views integration-doc``. These tables, and not any figure typed
elsewhere, give the block as built. They now come from the 3.4 release run
of both levels (``runs/release-3.4.rst``), and the figures of releases 3.3,
3.2, 3.1, 3.0, 2.1 and 2.0 stand in ``runs/resets-3.3.rst``,
``runs/release-3.2.rst``, ``runs/release-3.1.rst``,
``runs/release-3.0.rst``, ``runs/release-2.1.rst`` and
``runs/release-2.0.rst``.

.. include:: generated/outline.inc

2 Pins and edges
================

The pins are placed by edge as in the generated table of section 1. The
north and south sample ports lie above and below their partitions, west to
east in index order, and the link pins and ``VDDA`` leave the PHY's east face
straight to the block edge. The block assumes the drive, load and delays
below at its pins.

===========================  ===================================================
Pins                         Condition
===========================  ===================================================
every input                  driven by ``sg13g2_buf_4`` or stronger
every output                 at most 20 fF
``in*_data``, ``out*_data``  3.2 ns input and output delay to ``clk``
``hop_strobe``               3.9 ns input delay to ``clk``
``apb_*``                    10 ns input and output delay to ``pclk``
``scan_*``                   10 ns input and output delay in shift mode
``link_*``                   analog, no timing, routed only to their bumps
===========================  ===================================================

3 Supplies and bump plan
========================

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the whole block,
and the chip lands its supply bumps on them. TopMetal2 carries no signal
inside the block. ``VDDA`` (1.2 V) enters only at its two east-edge pins and
must come from bumps of its own, separate from the digital grid, within a
2.0% static drop at the PHY's 40 mA. The straps and the feed points that the
IR-drop analysis assumes are generated from the final run.

.. include:: generated/supply.inc

The feed points are a plan of the block's own. They hold only while the
chip's bumps stand on the same straps at the same pitch or closer, and the
drop of the chip's bump and redistribution network adds to the figures of
section 10.1.

4 PHY macro
===========

``u_phy`` is a black box in every view. The chip must keep its cells 20 um
away from the macro and must route no signal over it on any layer. Inside
the block this is held by a placement blockage and by the macro's abstract,
as generated below. Where the east face lies closer than 20 um to the block
edge, the rest of the keep-out falls outside the block and is the chip's.

.. include:: generated/phy.inc

The block carries the PHY's abstract (``views/bhs_phy.lef``), its Liberty for
the slow, typical and fast corners (``views/bhs_phy_*.lib``) and its
simulation model (``tb/bhs_phy_model.sv``). The LEF and Liberty files are
generated by ``views/gen_phy_views.py`` from the figures in the table above,
and its pin loads and output drive (about a ``sg13g2_buf_4``) are the
project's estimate. Every result at the PHY is therefore an estimate until
the mixed-signal team delivers its own views: the top and flat timing of the
transmit and receive paths, the ``VDD`` and ``VDDA`` drops, the ``VDDA``
current density, the power, and the timing arcs of ``clk`` and the link pins
in the block's Liberty, which say so in their header.

5 Clocks and resets
===================

The block needs the clocks below. ``rx_clk`` comes from the PHY and must be
frequency-locked to ``clk``, so the PHY's reference must be that of ``clk``.
Its phase is free.

==========  ==========  =========================================================
Clock       Period      Requirement
==========  ==========  =========================================================
``clk``     7.14 ns     core clock, also drives ``u_phy/tx_clk`` inside the block
``pclk``    20 ns       APB clock, asynchronous to ``clk``, may stop between
                        transfers while ``rst_n`` is high
``rx_clk``  7.14 ns     from ``u_phy``, frequency-locked to ``clk``, any phase
shift       40 ns       ``clk`` and ``pclk`` in scan shift, ``scan_en`` and
                        ``test_mode`` high
==========  ==========  =========================================================

The clock insertion delay from ``clk`` to the registers is part of the
block's Liberty (``min_clock_tree_path`` and ``max_clock_tree_path``), so the
chip's tree must treat the ``clk`` pin as a sink with that latency. The same
holds for ``pclk``.

``rst_n`` resets the core and receive domains, and ``presetn`` the APB domain
alone. Both may be asserted at any time and in any order, asynchronously, and
are released through synchronizers inside the block. Each low pulse of
``rst_n`` must last longer than one ``pclk`` period (20 ns) with ``pclk``
running, so that the APB side sees every core reset. A shorter pulse during a
dwell access can make the access handshake acknowledge one request twice, and
the next dwell access then ends at once with ``apb_pslverr`` while the core
still executes it (``runs/mutant-proofs.rst`` section 6.1). After ``rst_n`` is
released, software must poll ``CORE_STATE`` until bit 0 reads 0 before it
reaches a core register. It then writes the dwell schedule and routes by a
first hop, because every output is muted until then. The PHY receive path
reports lock in ``PORT_STATUS[8]`` once the sister chip's stream is in step,
and from release 2.1 ``PORT_STATUS[9]`` holds any later loss of lock until
software clears it. In shift mode ``test_mode`` feeds ``clk`` to the receive
domain and passes the reset pins straight through the synchronizers. From
release 3.3 the partition's ``rst_n`` pin also has setup and hold checks on
its falling edge against ``clk``, which the top meets from its own
synchronizer, and the top's views have no new arc. The registers with a
synchronous reset (specification section 11) then clear only at clock edges
inside a reset pulse, so a test pattern that relies on them resets with the
clock running.

6 Slot timing between the chips
===============================

The payload uses two of these chips, and each chip's PHY carries one
direction of the fifth port. The receive path absorbs only the phase of
``rx_clk``, so the sister chip's stream must arrive in step with the local
north ports, whole cycles included. A stream out of step never locks, mutes
port 4 and sets ``PORT_STATUS[5]``.

Let the local slot start at the north pins of chip A fall at cycle t_A mod
256 and that of chip B at t_B. Let d be the link delay in cycles, from the
edge that launches a word at one chip's ``tx_data`` pins to the cycle in which
that word must be at the other chip's ``rx_data`` pins to be in step, PHY
serialization and channel included. Chip A's PHY route delivers the output
slot start at its ``tx_data`` pins at t_A + L, so chip B needs
t_B = t_A + L + d (mod 256), and the other direction needs
t_A = t_B + L + d (mod 256). Adding the two gives 2(L + d) = 0 (mod 256),
so the link delay must be d = -L mod 128 cycles.

For L = 287 (specification section 3) this gives d = 97 cycles mod 128, and
d = 105 for TAPS = 3. With d = 225 mod 256 the two chips run their slots in
phase. With d = 97 mod 256 they run half a slot (128 cycles) apart, and one
strobe then meets different slot positions in the two chips, so hops that
must meet on both chips need the in-phase case or separately timed strobes.

7 Scan chains
=============

The block has eleven scan chains on its west pins. Chains 2d and 2d + 1
belong to partition d, chains 8 and 9 to the top's core and receive
domains, and chain 10 to the APB domain. The chains are stitched by
location after placement, so their lengths follow the layout, and they
hold the spare registers of section 8. The lengths below were printed by
the scan shift check on the final netlists of release 3.0.

============  ===========  ===================================
Chains        Flops each   Domain
============  ===========  ===================================
0, 2, 4, 6    1,102        partitions 0 to 3
1, 3, 5, 7    1,102        partitions 0 to 3
8             1,501        top core, west part
9             1,500        top core, east part, receive domain
10            95           APB
============  ===========  ===================================

The shift procedure is listed below.

======  ===========================================================================
Step    Action
======  ===========================================================================
1       hold ``test_mode`` and ``scan_en`` high and ``rst_n`` and ``presetn`` high
2       run ``clk`` and ``pclk`` at 40 ns (25 MHz), rising together
3       drive ``scan_in[10:0]`` and read ``scan_out[10:0]`` on each rising edge
======  ===========================================================================

While ``test_mode`` is high, the receive domain shifts on ``clk`` and the
reset synchronizers pass their pins straight through, so shifting never
resets a domain. Chain 9 enters and leaves the receive domain through
lockup latches. The shift timing is signed off with
``constraints/bhs_top_shift.sdc`` and ``constraints/bhs_port_shift.sdc``. A
shift simulation through every chain of the routed netlists is run by
``make -f scripts/checks.mk check-scan-port check-scan-top``. No ATPG
patterns are delivered.

8 Spare cells
=============

Both levels hold clusters of spare cells for metal-only changes
(specification 13.2). Each cluster has two scan registers, twelve gates
(NAND2, NOR2, inverters, a 2:1 multiplexer, XOR2, XNOR2, AOI21, OAI21 and a
buffer) and four tie cells. The inputs of the gates are tied and their
outputs are open. The spare registers are clocked, reset and in the scan
chains from the start, so the chain lengths of section 7 count them. The
clusters of each level are listed below.

.. include:: generated/spares.inc

The partition's spares lie in the one layout that all four instances
share, so a metal-only change to them changes every partition. A change
that must differ between the partitions belongs to the top. The hand-off
views list every spare cell of each level with its place in that level's
coordinates, its state (spare or used), and a register's clock and reset
(``spares/bhs_top_spares.txt``, ``spares/bhs_port_spares.txt``). The
spares add leakage and the clock load of their registers, which the power
figures of the sign-off runs include.

9 Hand-off views
================

``make views`` writes the views below from the routed and signed-off
levels (``make signoff`` builds and signs them off), checks each view, and
writes the reports of section 10. It reruns no flow stage, and it fails
when the sign-off run did not read the database in hand.

.. include:: generated/views.inc

The views and their sources are listed below.

=========  ====================================================================
View       Source and notes
=========  ====================================================================
GDS        the flow's merged layout of the top with the partitions and the
           kit's SRAMs, ``u_phy`` an empty cell
LEF        the router's abstract of the routed top, every layer from Metal1 to
           TopMetal1 obstructed over the outline, TopMetal2 obstructed except
           on the supply pins
Liberty    the top at each corner in a router session of its own, from the
           routed database, the sign-off run's parasitics of that corner and
           ``bhs_top_func.sdc`` without its ``set_driving_cell`` lines. The
           partition's models are those that the top was signed off with.
Verilog    the final routed netlists of the top and of the partition
SPEF       the sign-off run's extraction of each level (the kit's extraction
           rules, max RC at the slow corner), one file a corner
SDC        ``func`` and ``shift`` constraints of both levels, as signed off
=========  ====================================================================

The timing models describe the functional mode. The writer leaves out path
exceptions with ``-through`` or ``-to``, which can only make the models
tighter than the block. The SDC files use ``at_mean_arrival`` of the sign-off
command's helper (loaded through ``SIGNOFF_SDC_TCL``) to count port delays
from the mean clock arrival at the port registers. A chip-level run without
that helper must replace it by its own clock latency.

10 Integration reports
======================

The figures below come from the sign-off runs of both levels and from the
project's own checks, as generated by ``make views``. The run that made them
is recorded in ``runs/integration-reports.rst``.

10.1 Static IR drop
-------------------

.. include:: generated/ir.inc

.. image:: images/bhs_top_ir_vdd.png
   :width: 100%

10.2 VDDA current density
-------------------------

.. include:: generated/density.inc

10.3 Partition budgets
----------------------

.. include:: generated/budgets.inc

10.4 Flat timing
----------------

.. include:: generated/timing.inc

11 Checks left to chip integration
==================================

The block is signed off alone, so the checks below belong to the chip.

=================================  ==========================================================
Check                              Reason
=================================  ==========================================================
metal density after fill           left to chip integration, neither level is filled or checked
chip-level DRC                     the block's DRC ran the kit's main and extra rules, the
                                   top's with each partition as a black box
chip-level antenna                 the chip's wires to the block pins are checked only there,
                                   while the block's GDS passed the kit's deck and a stricter copy
LVS with the PHY's own layout      ``u_phy`` is an empty cell in the block's GDS
timing with the PHY's own views    the PHY's arcs are estimates (section 4)
``VDDA`` from its own bumps        the block only brings ``VDDA`` to its east edge
bump and redistribution drop       adds to the block's drop of section 10.1
keep-out east of the PHY           the part of the 20 um that lies outside the block
link delay d = -L mod 128          a system condition (section 6)
=================================  ==========================================================

12 Open items
=============

The items below are open at hand-off.

=====================================  ================================================================
Item                                   State
=====================================  ================================================================
PHY views                              estimates from the mixed-signal team's figures
``VDDA`` drop                          the sign-off run loads ``VDDA`` with the PHY's one power figure
                                       (12 mA), so the report scales its drop to 40 mA, which a
                                       resistive grid allows
flat timing parasitics                 the flow's own extraction of each level, one file for both
                                       corners, while the views carry the sign-off extraction
partition timing models                written from the flow's own extraction, as the top was built
timing models of the shift mode        not written, shift timing is in the SDC only
scan chain lengths                     follow the layout, typed from the scan shift check, not generated
=====================================  ================================================================
