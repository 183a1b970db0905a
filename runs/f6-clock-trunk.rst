f6-clock-trunk
==============

The top's core clock was built by the tree builder from the west ``clk``
pin with its stock settings. Its insertion delay moved from 2.11 to
2.64 ns between layouts, because the builder buffered a 5 mm trunk of its
own on the lower layers afresh each time. The clock is now carried by a
fixed trunk along the north strip (specification 11.1), and the tree
builder works only below its taps. Every run here started from the placed
database of ``f5-top-5`` at 4 threads, and a second placement was drawn
with ``GLOBAL_PLACEMENT_ARGS="-random_seed 7"`` to measure how much the
clock moves between layouts of the same outline.

Cause
-----

With the stock tree the four partition clock pins were reached at
different depths, and a second placement of the same netlist gave a
different trunk. The flat clock report on the routed layouts read:

.. code-block:: text

   stock, seed 1   insertion delay  PASS  2.110 ns of 2.5 ns at u_hop_ctrl.entries[200]$_DFF_PP0_/CLK
   stock, seed 7   insertion delay  PASS  2.465 ns of 2.5 ns at u_phy_route.slot_position[3]$_DFF_PP0_/CLK

At global route the stock tree of seed 1 already read 2.453 ns, against
2.162 ns after the tree, so the figure also moved between stages.

Fix
---

``flow/scripts/top_clock_trunk.tcl`` (the CTS stage's PRE hook) lays
21 buffers from the pin to a root between the two middle partitions and
out to two branch points, gives each partition clock pin a tap of its own
and puts the remaining sinks on eight group taps. It appends the tap nets
and the nets behind the clock gates to ``CTS_ARGS`` as ``-clk_nets``.
``flow/scripts/top_clock_balance.tcl`` (called by the POST hook before
repair) then pads the early groups to the partitions' clock arrival:

.. code-block:: text

   Partition clock u_port0/clk    pin 1.218 ns, with its own tree 1.940 ns
   Clock tap clk_tap_port1           491 registers, mean 1.516 ns, 3 pad buffers, now 1.920 ns (target 1.946)
   Clock tap clk_tap_west_gates      282 registers, mean 2.008 ns, 0 pad buffers, now 2.008 ns (target 1.946)
   Partition clock pins: 1.204 1.190 1.216 1.230 ns, 0.040 ns apart

A first version left the clock gates on the leaves of their group's
tree, which put the gated registers 0.7 ns after the rest of the west
region (2.685 ns). A second version gave only the end regions' gates a
tap, and on the seed 7 placement a configuration gate landed in the strip
and clocked ``u_regs.cfg_port[1]`` at 2.683 ns. Gates now take a gate tap
wherever they stand.

Results
-------

The figures below come from ``make -f scripts/checks.mk check-clocks``
(flat, slow corner, extracted parasitics) on each routed layout. The
spread of the partition clock pins is taken at their first loads inside
the partitions, and slacks are the flow's own after the post-tree repair.

===================================  ============  ============  ============  ============
Figure                               Stock, 1      Stock, 7      Trunk, 1      Trunk, 7
===================================  ============  ============  ============  ============
Insertion delay, slow (ns)           2.110         2.465         2.286         2.308
Port register skew (ns)              0.138         0.190         0.132         0.143
Partition clock pins, spread (ns)    0.049         0.099         0.056         0.021
Clock buffers, all clocks            602           833           582           584
Setup slack after the tree (ns)      +0.49         +0.55         +0.57         +0.49
Hold slack after the tree (ns)       +0.10         +0.10         +0.10         +0.10
===================================  ============  ============  ============  ============

Between the two placements the insertion delay now moves by 0.022 ns,
against 0.355 ns with the stock tree. The same figures on the seed 1
layout before routing, with placement and global route estimates, were
2.095 and 2.238 ns (port register skew 0.142 and 0.137 ns), against 2.162
and 2.453 ns (0.122 and 0.224 ns) stock.

Weaknesses and what was not run
-------------------------------

The insertion delay is 0.18 ns later than the stock tree's best layout.
Each trunk stage costs 0.2 to 0.28 ns at the slow corner, and the clock
travels about 4.5 mm from the west pin to a partition pin. The latest
registers are those behind the hop sequencer's clock gate, about 0.07 ns
after the mean, because gated groups are never made earlier by the
padding. The trunk's Metal5 runs step up and down the strip between bus
wires rather than running straight.

No sign-off run was made on these layouts, so the clock slew at
typical, the electrical checks and hold at the fast corner with extracted
parasitics are unchecked here. Flat timing (``check-flat-timing``) was
not run either.
