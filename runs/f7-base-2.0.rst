f7-base-2.0
===========

Both levels of release 2.0 were built from the RTL of release 1.1 on the
release 1.0 outline, with the spare cells of specification 13.2 placed after
global placement. Every run went from synthesis to the GDS at 8 threads,
the post-route repair included. A partition run took about a minute and a
top run about five. The figures of the flow's own post-route report are
given as before/after the repair.

Partition spares
----------------

The first run (``f7-port-a``) placed one cluster for each of a 3 x 3 grid
of tiles and two for each logic group: 9 clusters and 162 cells. The
farthest register lay 293 um from a cluster, over the 250 um then planned,
in the partition's corners and beside the SRAM stack. A reach rule then
added a cluster at any register left out of reach (``f7-port-b``), which
took 13 clusters and 234 cells, 2.1% of the partition's other standard
cells. A model of the placement over tile sizes and reaches showed 12
clusters at a 280 um reach, which ``f7-port-c`` placed (216 cells). Its
global route ended without overflow and the flow's report read +0.172 ns
of setup and +0.060 ns of hold.

=============================  ==============  ==============  ==============
Figure                         f7-port-a       f7-port-b       f7-port-c
=============================  ==============  ==============  ==============
Tiles, reach                   3 x 3, none     3 x 3, 250 um   3 x 3, 280 um
Clusters, cells                9, 162          13, 234         12, 216
Farthest register (um)         293             222             239
Setup, hold, flow (ns)         +0.223, +0.093  --              +0.172, +0.060
Global route overflow          0               --              0
=============================  ==============  ==============  ==============

The whole sign-off run of ``f7-port-c`` passed 30 checks and failed only
the record, whose figures were those of release 1.1 (setup +0.190 ns, hold
+0.047 ns, 26.26 mW).

Top spares and the column beside the dwell SRAM
-----------------------------------------------

The first top run (``f7-top-a``) used a 10 x 2 grid and a 400 um reach: 20
clusters and 360 cells, 2.4% of the top's cells, too many. Its global route
ended 2 tracks over capacity on two gcell edges at (792, 720) to (828, 734)
um, the north-east corner of the upper dwell SRAM. That corner is the
mouth of the 48 um column between the SRAM and the first partition, the
west region's only way to the north strip below TopMetal1, and release 1.0
had overflowed there too (11 tracks).

The second run (``f7-top-b``) moved to an 8 x 1 grid with a 450 um reach
(16 clusters, 288 cells) and gave Metal2 its whole capacity in the column.
Overflow rose to 54 tracks on 24 edges, all in the column and at its two
mouths (y = 612 and 720 to 799 um), with one cluster placed at the
column's north mouth. The cause was the logic that the placer had put into
the column, not the capacity, so the third run (``f7-top-c``) dropped the
capacity change and put a soft placement blockage over the column instead
(``flow/scripts/top_macros.tcl``). Its global route ended without overflow,
and the incremental routes after repair left no congestion report.

=============================  ==============  ==============  ==============
Figure                         f7-top-a        f7-top-b        f7-top-c
=============================  ==============  ==============  ==============
Tiles, reach                   10 x 2, 400 um  8 x 1, 450 um   8 x 1, 450 um
Clusters, cells                20, 360         16, 288         16, 288
Column                         as in 1.0       Metal2 whole    soft blockage
Global route overflow          2 tracks        54 tracks       0
Setup, hold, flow (ns)         +0.690, +0.059  --              +0.309, +0.082
=============================  ==============  ==============  ==============

The congestion reports are written only for a route that ends with
overflow, and a report left from an earlier run read as a new one, so
both levels now remove them before global routing
(``flow/scripts/congestion_reports.tcl``).

Rework after the spare review
-----------------------------

The review of the spare plan (``doc/design_review.rst`` section 5) found
that the reach ignored the clock: 192 registers of the top lay over 450 um
from a cluster with a register on their own clock, the farthest 802 um.
The reach now holds for each clock, a tile's cluster takes the clock of
most of its registers, and a cluster's second register takes another clock
that drives a tenth of the registers within its reach. The FIR output stage
and the APB read data became logic groups of their own, and multiplexer and
buffer inputs are tied high, so that both constants keep free loads.

With a 3 x 3 grid the FIR output group added two clusters and the
partition came to 14 clusters, 2.2%. A 3 x 2 grid with the group margin at
100 um gave 11. That layout (``f7-port-d``) ended global routing 2 tracks
over at (432, 533) to (454, 540) um, where a grid cluster stood in the gap
that carries the 184 north nets beside the SRAM stack. Clusters now keep out
of that gap (``SPARE_KEEPOUT_UM``), and ``f7-port-e`` routed without
overflow. At the top, the per-clock reach alone took 19 clusters; with a
second clock for the second register, 15 to 17 clusters cover every
register (``f7-top-d``).

=============================  ==============  ==============  ==============
Figure                         f7-port-d       f7-port-e       f7-top-d
=============================  ==============  ==============  ==============
Clusters, cells                11, 198         12, 216         15, 270
Share of other standard cells  1.8%            1.93%           1.83%
Farthest register, own clock   246 um          236 um          384 um
Global route overflow          2 tracks        0               0
Setup, hold, flow (ns)         +0.185, +0.099  +0.191, +0.080  +0.562, +0.084
=============================  ==============  ==============  ==============

The whole sign-off run of ``f7-top-d`` passed 29 checks and failed the
record, whose figures were those of release 1.0, and the crossings:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 90 s
           fail reset/rst_n: presetn to spare_c14_sdfrbpq_1: stage 1 of 2 (spare_c14_sdfrbpq_1)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_out[10]

The second register of a cluster in the west region took ``pclk`` from the
nearest ``pclk`` register whose reset was driven by logic, which was the
first stage of the APB reset synchronizer, reset straight from ``presetn``.
The spare register then formed a second reset synchronizer that fed the
scan chain. A spare register now takes the reset that most registers of
its clock share, and the spare check, which had accepted the reset of any
register of the clock, holds it to that reset and failed on this layout.
