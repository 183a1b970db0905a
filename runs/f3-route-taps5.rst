Port partition from clock tree to sign-off
==========================================

The TAPS = 5 partition ran from its placed database through the clock
tree, global and detailed routing, fill and the GDS on 4 threads, and
then through the full sign-off run. The whole flow from the netlist takes
77 s. The figures below are those of the final layout.

1 Clock tree
------------

The tree was built with leaves of at most eight sinks and a skew bound
of 150 ps, and then the constraints were read again with the tree marked
built, so that every port budget counts from the registers' mean clock
arrival. Timing and hold repair followed in the same step.

.. code-block:: text

   [INFO CTS-0901]  Latency 767.8 - 946.3 ps, skew 178.5 ps, largest slew at a register 83.5 ps
   [INFO RSZ-0040] Inserted 245 buffers.
   [INFO RSZ-0032] Inserted 63 hold buffers.

The 24 coefficient clock gates each got their own leaf buffers from the
tree builder, so no clock net was left without a tree. The reset input
``rst_n`` ends on a buffer tree of eight levels with a fanout of at most
eight, and its recovery check meets the partition's budget of 2.0 ns with
0.247 ns to spare at the slow corner, so no RTL change is needed for it.
``scan_en`` has its own buffer tree of ten levels.

2 Global route
--------------

With the stock layer adjustments (Metal2 0.65, Metal3 0.50, Metal4 and
Metal5 0.15) global routing overflowed by 595 tracks on 264 gcell edges,
all inside the pin gap between the two SRAMs. The 184 north pins take
every Metal2 and Metal4 track of the gap, and the adjustment took away
capacity that no cell there needs for pin access. A region adjustment
can only remove capacity, so the adjustments of Metal2 to Metal4 were
moved from the whole die to three regions around the gap, which keeps
its tracks whole down to 80 um below the SRAMs. The regions end short of
a gcell edge, because a first try with touching regions cut the shared
gcells twice and overflowed by 613 tracks. The gcells along the die edge
keep their capacity too, for the few configuration read nets that pass
the east SRAM there, and Metal5 keeps one adjustment for the die at 0.10.

The table below gives the global route of each try.

================================================ ======== ==============
Adjustment                                       Overflow Setup slack
================================================ ======== ==============
stock, whole die                                 595      +0.18 ns
stock, and the gap cut again                     1,239    +0.18 ns
gap uncut on all layers, touching regions        613      +0.18 ns
gap uncut on Metal2 to Metal4, 80 um deep        0        +0.18 ns
as above, after the scan buffers moved cells     17       +0.19 ns
die edge uncut too, Metal5 at 0.10               0        +0.19 ns
================================================ ======== ==============

Each input net got an antenna diode beside its pin before global
routing, since the top sees the partition through an abstract without
antenna values. 166 diodes were placed, and the router added one more.

3 Detailed route, fill and views
--------------------------------

Detailed routing ended with no violation after five iterations, and fill
cells without decap filled the rows. The GDS was streamed from the final
DEF in the flow's own folder. The LEF abstract and the three Liberty views
were written into ``build/bhs_port/views`` by the ``views`` target, each
corner in a run of its own, from an SDC without driving cells. The fast view gives
0.47 ns from the clock to ``out_data[0]`` and the slow view 1.08 ns.

4 Sign-off
----------

Two faults were found by the sign-off checks between layouts and fixed
in the next run. The scan ports are stitched after the flow buffers its
ports, so ``scan_in`` met its first register unbuffered, which failed the
port buffer rule and left 1.5 ps of shift hold at the fast corner. The
stitching now puts a held buffer on each scan port. Then the layout was
found to come from a netlist older than the RTL, because the flow takes
the copied netlist as old, and equivalence with the synthesized netlist
failed on 14 ``u_route.epoch`` registers. A changed netlist now restarts
the flow from its netlist database.

The table below gives the sign-off figures of the final layout, with
extracted parasitics and 5% OCV.

================================ ==============
Figure                           Value
================================ ==============
setup slack, func, slow          +0.241 ns
hold slack, func, fast           +0.078 ns
hold slack, shift, fast          +0.037 ns
recovery slack of ``rst_n``      +0.247 ns
clock latency, slow              0.82 ns
clock skew                       0.128 ns
port register skew               0.078 ns
router violations                0
global route overflow            0
cells, fill and taps apart       11,270
cell and SRAM area               324,162 um2
power                            26.1 mW
================================ ==============

Lock, design, size, structure, crossings, antenna, equiv, rtl, placement,
macros, grid, routing, lvs, drc, parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions, power and ir passed. The rtl
check needed the FIR's registers listed as renamed by synthesis, and 113
of its 6,955 points rest on the random runs. The first full run failed
the testbench runs maps, dwell and vectors at the RTL (494, 2 and 14
mismatches), and gatesim, coverage and mutants behind them, none of which
involves the layout. In the second full run, with the testbench changes
that were then in progress, every testbench run passed on the RTL and on
both netlists, and coverage and mutants passed. Those four checks then
failed only on open-item rows with nothing left under them, which the
testbench's removal of its list ends. Density was not checked, and the IR
drop rests on the top's TopMetal2 straps crossing the partition's
TopMetal1 supply pins at the places that the top's floorplan gives today.
