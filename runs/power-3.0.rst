=========
power-3.0
=========

Release 3.0 lowers the workload power of both levels on a new base built
from RTL. The figures below are the sign-off command's power check on the
testbench's workload run, at the typical corner, from the routed netlist
with its extracted parasitics. The corner, the activity run, the clocks,
the uncertainty, the derates and the power settings of both sign-off
configurations (the PHY's fixed 14.4 mW among them) are those of release
2.1 and are not changed by this release.

1 Release 2.1 breakdown
-----------------------

The breakdown was written before any RTL change. It comes from the release
run of the 2.1 release commit a08022e (``runs/release-2.1.rst``), from the
``--release`` reports of ``bhs_port_metal_eco`` and ``bhs_top_metal_eco``
and their ``power/instances.tsv``.

1.1 By group
~~~~~~~~~~~~

The groups are the sign-off command's own. Leakage is part of each group
and is shown once more on its own row. The top's macro group holds the
four partitions (each at its own sign-off figure), the PHY's fixed figure
and the top's SRAMs.

=======================  ==========  ==========
Group                    bhs_port    bhs_top
=======================  ==========  ==========
Clock network            4.883 mW    6.056 mW
Registers                14.383 mW   20.274 mW
Combinational logic      2.291 mW    9.015 mW
SRAM macros              4.895 mW    5.027 mW
Partitions               ..          105.810 mW
PHY (fixed)              ..          14.400 mW
Total                    26.452 mW   160.582 mW
Leakage (in the above)   0.003 mW    0.005 mW
=======================  ==========  ==========

The top's own cells therefore give 160.582 - 4 x 26.452 - 14.4 = 40.37 mW,
which confirms the 40.4 mW of the plan's arithmetic. With the partitions
at 22.5 mW the top's own cells must reach 35.6 mW for the 140.0 mW target.
Each milliwatt saved in the partition counts four times at the top.

1.2 Registers by unit
~~~~~~~~~~~~~~~~~~~~~

Register power can be given by unit, because register names keep their
hierarchy. Combinational cells and clock buffers are named by the flow
and are given only as groups. The table lists the units and register
groups above 0.4 mW.

==============================  =========  =========  ============
Unit and registers              Registers  Power      Per register
==============================  =========  =========  ============
bhs_port: ``u_fir`` in all      1,621      10.556 mW  6.5 uW
  delay line (``line_*``)       910        7.229 mW   7.9 uW
  multiply and pre-add          342        2.629 mW   7.7 uW
  coefficient bank (gated)      288        0.032 mW   0.1 uW
bhs_port: ``u_route``           247        1.437 mW   5.8 uW
bhs_port: ``u_capture``         156        1.364 mW   8.7 uW
bhs_port: ``u_buffer``          126        0.733 mW   5.8 uW
bhs_top: ``u_phy_tx.delay``     560        4.592 mW   8.2 uW
bhs_top: ``u_in_stage`` delays  448        4.329 mW   9.7 uW
bhs_top: ``u_phy_rx.entry``     512        2.580 mW   5.0 uW
bhs_top: ``u_bus``              152        1.597 mW   10.5 uW
bhs_top: ``u_dwell_mem``        283        1.562 mW   5.5 uW
bhs_top: ``u_phy_route``        231        1.440 mW   6.2 uW
bhs_top: ``u_phy_capture``      135        1.270 mW   9.4 uW
==============================  =========  =========  ============

A register clocked in every cycle costs about 5 uW with its data held and
8 to 10 uW with random data, against the plan's 5 uW. A register behind a
closed clock gate costs 0.1 uW. The delay lines are the largest share:
each word is shifted in every cycle, although it is read once in eight
cycles (the FIR) or once at the end of the line (the PHY transmit delay and
the north delay). The receive FIFO entries hold their data for 16 cycles,
so they cost the clock alone.

2 Chosen changes
----------------

Each change below keeps the function at the unit's ports, which a formal
miter against the 2.1 unit shows. The estimates take 8 uW for a register
clocked in every cycle with random data, its power divided by N where the
register is clocked once in N cycles, about 1.7 uW of clock network for
each sink moved behind a gate, and 2 to 4 uW for a select output that
changes in every cycle.

=====  ==========  ===================================================  ==========  =============  ==========================================
Name   Level       Change                                               Power       Area           Timing
=====  ==========  ===================================================  ==========  =============  ==========================================
P1     bhs_port    FIR delay line as eight phase banks, each behind     -5.5 mW     +6,000 to      8:1 select ahead of the pre-add register
                   one clock gate and clocked once in eight cycles,     (-4.5 to    +9,900 um2     (about 4.3 ns of 7.14 ns at the slow
                   with an 8:1 select at each tap                       -6.5)                      corner); the accumulator path unchanged
T1     bhs_top     PHY transmit delay as a ring of 20 gated words,      -3.6 mW     +5,500 um2     20:1 select into the ungated ``tx_data``
                   one written and read in each cycle
T2     bhs_top     Receive FIFO entries each behind a clock gate on     -2.2 mW     -4,000 um2     gate enable from the write pointer on
                   ``rx_clk``, opened by the write pointer                          (hold muxes    ``rx_clk``
                                                                                    removed)
T3     bhs_top     North delay D_in as a three-word ring a port         -1.6 mW     +1,500 um2     3:1 select ahead of the bus launch
                   behind the ungated pin register                                                 register
F1     bhs_top     Clock balance counts each gate's delay and feeds     small       small          closes the late gated groups
                   gate taps ahead of the pads
=====  ==========  ===================================================  ==========  =============  ==========================================

P1 alone reaches the partition's target, at about 20.95 mW against 22.5 mW.
At the top, the partitions then give 4 x 20.95 = 83.8 mW, the PHY 14.4 mW
and the top's own cells about 40.4 - 3.6 - 2.2 - 1.6 = 33.0 mW, so about
131 mW against 140.0 mW. With the partitions at the 22.5 mW target, T1 to
T3 still bring the top's own cells below the 35.6 mW that the plan
derives. Of the plan's candidates, the route maps and slot records
(``u_route``, ``u_phy_route``, about 0.5 mW a destination) are held back,
because the other changes reach both targets with margin.

P1 is placed in the partition's FIR region, where the utilization rises
from 52.6% to about 53.6% to 54.2% of the core on the function's cells.
The outline stays, so the utilization is a result and may reach 55%.

3 Results
---------

The figures of release 3.0 come from whole sign-off runs of the working
build of commit f7eb2db (``signoff run --record``, ``runs/signoff.csv``),
with the same workload, corner and power settings as release 2.1. Both
levels give SIGNOFF PASS, with the power goals of at most 22.5 mW and
140.0 mW met. The release run of the same commit is recorded in
``runs/release-3.0.rst``.

3.1 Power by group
~~~~~~~~~~~~~~~~~~

The table below gives each level's power by the sign-off command's groups,
before and after. The top's own cells are its total less four partitions
and the PHY's fixed 14.4 mW.

=======================  ==========  ==========  ==========  ==========
Group                    Port 2.1    Port 3.0    Top 2.1     Top 3.0
=======================  ==========  ==========  ==========  ==========
Clock network            4.883 mW    3.432 mW    6.056 mW    5.475 mW
Registers                14.383 mW   8.712 mW    20.274 mW   14.512 mW
Combinational logic      2.291 mW    2.708 mW    9.015 mW    9.663 mW
SRAM macros              4.895 mW    4.894 mW    5.027 mW    5.027 mW
Partitions               ..          ..          105.810 mW  78.983 mW
PHY (fixed)              ..          ..          14.400 mW   14.400 mW
Total                    26.452 mW   19.746 mW   160.582 mW  128.060 mW
Target                   ..          22.5 mW     ..          140.0 mW
Top's own cells          ..          ..          40.372 mW   34.677 mW
Leakage (in the above)   0.003 mW    0.003 mW    0.005 mW    0.005 mW
=======================  ==========  ==========  ==========  ==========

The partition is 25.4% lower and the top 20.3% lower. The top's own cells
reach 34.68 mW against the 35.6 mW that the plan derives for partitions at
22.5 mW.

3.2 Each change
~~~~~~~~~~~~~~~

The measured saving of each change is the power of its unit's registers and
clock gates before and after, from ``power/instances.tsv``. Combinational
cells and clock buffers carry names of the flow, so the selects and the
tree below the gates are seen only in the groups of section 3.1.

======  ==================================  ==========  ==========  ==========  ==========
Change  Unit registers and gates            2.1         3.0         Measured    Estimate
======  ==================================  ==========  ==========  ==========  ==========
P1      ``u_fir`` line, banks, phase        7.229 mW    1.616 mW    -5.61 mW    -5.5 mW
T1      ``u_phy_tx``                        4.857 mW    1.579 mW    -3.28 mW    -3.6 mW
T2      ``u_phy_rx`` entries and gates      2.580 mW    1.683 mW    -0.90 mW    -2.2 mW
T3      ``u_in_stage``                      4.329 mW    2.920 mW    -1.41 mW    -1.6 mW
======  ==================================  ==========  ==========  ==========  ==========

At the partition the clock network fell by a further 1.45 mW, as the banks'
leaves moved behind their gates, and the selects added 0.42 mW of
combinational power. T2 saved less than estimated because a gated entry
still takes the data pin energy of the capture register's word, which
changes in every ``rx_clk`` cycle, as the design review's case 4 foresaw.

3.3 Cells, area and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sets the other figures of both releases side by side. The
2.1 figures are those of its release run, the sign-off extraction's clock
figures those of the 2.0 layout, whose clock tree 2.1 keeps.

=================================  ==================  ==================  ==================  ==================
Figure                             Port 2.1            Port 3.0            Top 2.1             Top 3.0
=================================  ==================  ==================  ==================  ==================
Synthesized cells                  9,262               9,890               8,469               8,126
Placed cells                       11,573              12,420              16,015              16,714
Cell area (sign-off)               230,304 um2         241,326 um2         318,313 um2         333,258 um2
Utilization, function cells        52.6%               54.0%               ..                  ..
Utilization, with spares           53.1%               54.6%               ..                  ..
Setup, level                       +0.186 ns           +0.166 ns           +0.412 ns           +0.421 ns
Hold, level                        +0.031 ns           +0.041 ns           +0.067 ns           +0.047 ns
Flat setup, slow                   +0.072 ns           ..                  ..                  +0.067 ns
Flat hold, fast                    +0.027 ns           ..                  ..                  +0.001 ns
Insertion delay, slow (2.5 ns)     ..                  ..                  2.562 ns            2.581 ns
Port-register skew (300 ps)        ..                  ..                  261 ps              116 ps
Static IR drop, worst rail         0.102%              0.090%              0.469%              0.439%
=================================  ==================  ==================  ==================  ==================

The flat worst setup path moved from the FIR accumulator to the new tap
select, from ``u_fir.phase[1]`` through the bank select and the pre-add to
``u_fir.pre_q[24]`` (+0.067 ns). The worst flat hold path is a scan input
into a spare register (+0.001 ns at the fast corner).

4 Clock insertion
-----------------

The top's trunk now gives every unit's clock gates a tap of their own, fed
ahead of the branches and padded like any other group. The hop table words
read 2.469 ns at the latest, against 2.562 ns on the 2.0 layout, and no
gated group of the top is among the latest. The insertion delay is still
2.581 ns against the planned 2.5 ns, at top registers that the balance
aims at the partitions' arrival. The partition's tree builder balances its
whole tree to the FIR's gated banks, which made the partition's clock tree
path at the lowest slew 0.962 ns against 0.764 ns in release 2.1, and the
top's groups follow it. Three changes inside the partition were tried and
dropped. Each read later on the sign-off extraction:

==========================================  ====================  =========
Trial                                       View tree path        Insertion
==========================================  ====================  =========
none (the release)                          0.962 ns              2.581 ns
one gate for each word of a bank            0.990 ns              ..
gate tap of its own, fed from the pin       0.875 ns              2.627 ns
one gate tap for every eight gates          0.752 ns              2.798 ns
==========================================  ====================  =========

The tap trials loaded the partition's clock pin with their wires, which
the top's pin tap then drove more slowly. An aim 0.15 ns below the
partitions' arrival at the top gave 2.686 ns. The insertion delay therefore
stays open.
