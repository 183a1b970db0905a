f6-outline
==========

Both levels were rebuilt on the 5.02:1 outline of specification 13, with
the partition's SRAM pair stacked in its north-west corner and the top's
clock on the trunk of specification 11.1. Every run went from synthesis to
the GDS at 8 threads, the post-route repair stage included. A partition run
took about a minute and a top run about four.

Partition at 825.12 x 748.44 um
-------------------------------

The first stacked layout (``f6-port-a``) placed and routed cleanly. Global
routing ended with one track over capacity on one gcell edge, which the
router cleared with no violation, and the placed partition has 52.3% utilization by the
project's count. Its whole sign-off run failed DRC on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 560 s
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
           (different net) is 1.8 um' at (213.44, 558.27) in bhs_port

The lower SRAM is mirrored, so its north edge (557.26 um) lies 1.6 um past
a row boundary, and a flipped tie cell in the row above put its n-well
within 1.8 um of the SRAM's. No halo applies to the fixed SRAMs. The row
above that edge was kept empty (``f6-port-b``), and the marker moved to the
SRAM's east corner (421.32, 558.27), where a fill cell stood just past the
blockage. With the empty row reaching 4 um past the corners
(``f6-port-c``), DRC passed. The same runs moved the synthesis to the RTL
reader's names for array registers, which removed the FIR's retimed entry.

=============================  ==============  ==============  ==============
Figure                         f6-port-a       f6-port-b       f6-port-c
=============================  ==============  ==============  ==============
Setup, sign-off (ns)           +0.195          +0.232          +0.244
Hold, sign-off (ns)            +0.042          +0.069          +0.032
DRC markers                    1 (NW.b1)       1 (NW.b1)       0
Cell area, sign-off (um2)      225,080         226,280         227,914
Utilization, own count         52.3%           52.3%           52.4%
=============================  ==============  ==============  ==============

The sign-off run of ``f6-port-c`` was made with ``--record`` and gave
SIGNOFF PASS, 29 checks passed, at commit ``d4f43f8``.

Top at 4,761.6 x 948.78 um
--------------------------

The first top run on the new outline (``f6-top-a``) used the stock tree.
Global routing left two tracks over capacity, which the router cleared
with no violation, and flat timing closed setup but missed hold
at the fast corner by 0.021 ns, on ``scan_in[8]`` into a register behind
the hop sequencer's clock gate, whose clock came 0.17 ns after the mean
arrival. The flow itself read +0.048 ns of hold there.

The second run (``f6-top-b``) put the clock on the trunk. The post-route
repair found hold at -0.033 ns and added 106 cells. The third
(``f6-top-c``, on the final partition) read +0.011 ns at the routed
database, which the repair's threshold of zero let pass, and flat hold
came out at +0.001 ns. The repair now starts a round below 0.05 ns at
the top (``f6-top-d``): it added 81 buffers, resized 28 cells and rerouted
212 nets with no violation.

=============================  ==============  ==============  ==============
Figure                         f6-top-a        f6-top-c        f6-top-d
=============================  ==============  ==============  ==============
Clock                          stock tree      trunk           trunk
Repair round at routing        none            none            81 added
Flow hold after repair (ns)    +0.069          +0.011          +0.077
Flat setup, slow (ns)          not recorded    met             +0.363
Flat hold, fast (ns)           -0.021          +0.001          +0.042
Insertion delay, slow (ns)     2.470           2.399           2.399
Port-register skew (ns)        0.201           0.197           0.197
=============================  ==============  ==============  ==============

A second placement of ``f6-top-d`` with another seed of the global placer
gave an insertion delay of 2.320 ns and a port-register skew of 0.130 ns,
0.079 ns from the first. The sign-off run of ``f6-top-d`` on the partition's
passing report was made with ``--record`` and gave SIGNOFF PASS, 30 checks
passed, at commit ``ea6e3f0``:

.. code-block:: text

   figures: ... die_area_um2=4.5177e+06 cell_area_um2=3.0993e+05
   wire_length_um=1.8673e+06 power_mw=161.27 period_ns=7.14
   setup_slack_ns=0.59174 hold_slack_ns=0.045167
   SIGNOFF PASS bhs_top: 30 passed

The top netlist of ``f6-top-a`` to ``f6-top-d`` had been synthesized
against the timing view of the first stacked partition, because the top's
synthesis was not remade when that view changed. The dependency was added,
and the release rebuild from a clean checkout, on the final partition,
gave setup +0.630 ns, hold +0.078 ns, flat hold +0.066 ns at the fast
corner and an insertion delay of 2.361 ns (``runs/release-1.0.rst``).

Pictures
--------

The pictures below show the partition placed and routed and the top
placed and routed, from ``f6-port-c`` and the release rebuild.

.. image:: ../doc/images/bhs_port_placed.png
.. image:: ../doc/images/bhs_port_routed.png
.. image:: ../doc/images/bhs_top_placed.png
.. image:: ../doc/images/bhs_top_routed.png

Not checked here
----------------

The sign-off command's DRC at the top runs without the kit's extra rules.
Those were run once on the final GDS, as ``extra-drc`` records. Metal
density is left to chip integration.
