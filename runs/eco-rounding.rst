eco-rounding
============

Release 1.1 changes the FIR output from rounding ties up to rounding ties
to even (specification 8 and 16). Release 1.0 is frozen, so the change is a
functional ECO on its routed partition: ``eco/rounding.patch`` is applied to
a copy of the sources, the patched RTL is synthesized, and the changed
register cones are copied into the released routed database by
``flow/eco/eco_functional.tcl``. The top keeps its released database and
changes only through the partition's GDS and views. The figures below come
from the ECO stage as committed at ``9099982``, run in a working build, and
the release build of ``7566b2b`` gave the same (``runs/release-1.1.rst``).
From release 2.0 on, the patch and ``make eco-src`` are gone and ``make eco``
takes the base, patches and sources as make variables (``eco/README.rst``),
with which ``runs/eco-stage-regression.rst`` builds this ECO again.

Change and cone
---------------

Release 1.0 kept only accumulator bits 9 and up, since
``(acc + 512) >>> 10`` needs no lower bit. A tie needs ``acc[8:0] = 0``, and
keeping the nine lower bits would have added 18 registers with their sum
logic. The patched RTL instead registers one flag per lane beside the
accumulator, ``acc_low_zero_i`` and ``acc_low_zero_q`` (``sum[8:0] == 0``),
and the output stage takes one step back where a tie has an even lower
neighbour.

``flow/eco/eco_cone.py`` compares the data cones of the FIR's output
registers in the frozen and the new synthesis and lists only those that
differ, with the new registers' cones:

.. code-block:: text

   registers matched   30
   registers changed   24        u_fir.out_data[23:0]
   registers added     2         u_fir.acc_low_zero_i, u_fir.acc_low_zero_q
   new cone cells      344
   new cone inputs     109
   old cone cells      101  (frozen synthesis)
   new cone nets       346

The four registers of the output subband and slot start keep their cones.
Before the run this gave the estimate of 346 cells added, about 100
removed and about 600 nets routed again (new nets, cone inputs, the inputs
of the removed cells, and the clock and reset nets of the two flags).

ECO stage
---------

The stage reads the released ``6_final.odb`` and, in one run, creates
the new cells and nets, moves the changed registers' ``D`` pins to the new
cones, removes every cell whose outputs no longer drive anything, places
the new cells at the mean of their connections and legalizes them with
every other cell locked, hangs the two flags on the clock and reset nets of
the nearest FIR register, puts each flag as a scan register into the chain
of its nearest scan register, just in front of it, destroys the wires of every net that gained or
lost a pin, and runs incremental global routing, detailed routing, fill
and a check of antennas. The flow's own finish stage then writes the final
database, netlist, SPEF and GDS, and the partition's timing views are
written in a run of their own for each corner. The chains keep their order, and the
partition's second chain grows from 1,086 to 1,088 flops. The stage's
record, ``5_eco_functional.txt``:

.. code-block:: text

   before  setup 0.188 ns  hold 0.108 ns
   estimate: 346 cells added, 101 removed in the frozen synthesis
   CLK of u_fir.acc_low_zero_i$_DFF_PN0_ from u_fir.high_q\[30\]$_DFF_PN0_ (clknet_leaf_91_clk)
   RESET_B of u_fir.acc_low_zero_i$_DFF_PN0_ from u_fir.high_i\[8\]$_DFF_PN0_ (net1918)
   CLK of u_fir.acc_low_zero_q$_DFF_PN0_ from u_fir.acc_sb\[1\]$_DFF_PN0_ (clknet_leaf_190_clk)
   RESET_B of u_fir.acc_low_zero_q$_DFF_PN0_ from u_fir.high_q\[5\]$_DFF_PN0_ (net1383)
   scan: u_fir.acc_low_zero_i$_DFF_PN0_ in front of u_fir.high_q\[30\]$_DFF_PN0_, from u_fir.high_q\[49\]
   scan: u_fir.acc_low_zero_q$_DFF_PN0_ in front of u_fir.high_i\[2\]$_DFF_PN0_, from u_fir.high_q\[5\]
   after   setup 0.146 ns  hold 0.108 ns
   added    346 cells
   removed  102 cells
   resized  0 cells
   moved    0 cells
   rerouted 571 nets

The removed cells are the 101 gates of the old cones and one repair buffer
(``fanout1032``) that drove only them. Detailed routing ended with 0
violations and no antenna repair was needed. The incremental global route
prints no overflow figure, so the table of runs leaves that column empty
for the partition.

The first version of the stage took the clock and reset of the nearest
accumulator register alone. Sign-off then failed electrical, because two
leaf buffers had reached nine loads:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_161_clk/X 9 (at most 8), clkbuf_leaf_185_clk/X 9 (at most 8)

The stage now passes over a clock or reset net that is already at the SDC's
fanout limit of 8 and looks among all FIR data registers.

The flag on ``clknet_leaf_190_clk`` made that leaf's net 20 fF heavier
once routed (27.8 to 47.9 fF), so the output registers on it see their
clock 29 ps later and clock to output 18 ps slower. That is why the
partition's worst setup path, ``u_fir.out_data[24]`` to its port, lost
46 ps (0.244 to 0.198 ns). It still meets its budget.

The new output cone is now the longest path inside the partition. Flat
timing across both levels (``scripts/flat_timing``) reads +0.138 ns at the
slow corner, from ``u_fir.acc_i[9]`` through the rounding, the tie step
and the saturation to ``u_fir.out_data[1]``, in each of the four
partitions. Release 1.0 read +0.363 ns there. The cone's cells keep the
sizes that synthesis chose and no repair was run on them, so that no cell
of the released layout changes.

Sign-off and proofs
-------------------

``signoff/bhs_port_eco.toml`` includes the partition's locked limits, keeps
ports, pins, pin order, outline and clock tree frozen against the released
``6_final.def`` (the two flags excepted as new sinks), and sets the ECO
targets on the frozen figures. ``signoff/bhs_top_eco.toml`` includes the
top's locked limits and keeps its whole database: netlist, placement, base
layers and every wire layer. The top's database is read and written out
again by ``flow/eco/eco_top.tcl``, and its GDS is merged with the ECO
partition. A first version copied the released files, and the frozen
check refused to compare a file with itself (``error run: frozen.start is
the final layout itself``).

.. code-block:: text

   bhs_port_eco  PASS  frozen  6 of 6 items passed
                 PASS  goals   cells_moved 0 (at most 0), cells_resized 0 (at most 0),
                               cells_added 346 (at most 350), cells_removed 102 (at most 120),
                               nets_rerouted 595 (at most 620)
                 PASS  faults  3 of 3 items passed
                 SIGNOFF PASS bhs_port_eco: 31 passed
   bhs_top_eco   PASS  frozen  22 of 22 items passed
                 PASS  goals   8 of 8 items passed, all ECO figures 0
                 SIGNOFF PASS bhs_top_eco: 31 passed

The sign-off command counts 595 nets rerouted against the stage's own 571:
the router also moved wires of 24 neighbouring nets that the stage did
not touch.

A second version left the two flags as plain registers. A review against
specification 12, which asks for full scan, found them outside the chains
(the scan shift check then listed 2 flops without scan), so the stage now
places them as scan registers and stitches them. The partition's scan
check now fails on any register outside its chains.

The sign-off command's equivalence check compares the ECO netlist with the
patched RTL's synthesis (equiv) and with the patched RTL (rtl). As in
release 1.0, rtl rests on random cycles for 118 of 6,871 compare points,
all middle bits of the FIR's products. The equivalence tool proves the
routed ECO partition equal to the patched RTL, products included
(``make -f tools/eco.mk equivalence``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Tests
-----

The patched testbench adds ``+test=ties``: coefficients written over APB,
samples through the north ports and the link receive path, one hop, and a
check at the output ports of ties of each parity and sign and at both
saturation limits. It fails unless each class is seen. The release 1.0
RTL, and the released 1.0 partition netlist at gate level, both fail it at
the same first line:

.. code-block:: text

   ERROR cycle 2591: out0_data of cycle 2591 (centre 2304, subband 0): expected 0x8bfe401, seen 0x8bff401

Three mutants of the tie rule stand as sign-off faults of
``bhs_port_eco`` (``eco/faults``): every tie rounded down, every tie
rounded up as in 1.0, and a tie flag built from eight of the nine lower
bits. The bench catches each (faults, 3 of 3). The sign-off mutant draw of
the partition reached no mutant of the tie rule itself.

Before and after
----------------

The table compares the release 1.0 sign-off runs with the ECO build's.

=============================  ==============  ==============  =============  =============
Figure                         Partition 1.0   Partition 1.1   Top 1.0        Top 1.1
=============================  ==============  ==============  =============  =============
Placed cells                   11,264          11,508          15,667         15,667
Cells added, removed           \-              346, 102        \-             0, 0
Nets routed again              \-              595             \-             0
Setup slack, slow              +0.244 ns       +0.198 ns       +0.630 ns      +0.630 ns
Hold slack                     +0.032 ns       +0.032 ns       +0.078 ns      +0.078 ns
Flat timing, slow setup        +0.363 ns       +0.138 ns
Flat timing, fast hold         +0.066 ns       +0.067 ns
Power, workload                26.82 mW        26.93 mW        161.5 mW       162.0 mW
Static IR drop, VDD            0.104%          0.104%          0.315%         0.315%
Static IR drop, VSS            0.098%          0.098%          0.471%         0.472%
Standard-cell area             227,914 um2     230,516 um2
=============================  ==============  ==============  =============  =============

Not checked or weaker than before
---------------------------------

* Partition utilization is a placement target and the ECO does not place
  the design again. The released placement gives 52.4%. The ECO cells add
  2,602 um2, which would put it at 52.8%. The final layout reads 54.5%
  against 54.1% in release 1.0, tree and repair cells included.
* The tie test counts fractions one bit above a tie without the parity of
  the kept value. Its stimulus gives both parities, but a change to the
  stimulus could lose one of them without the test noticing. Some
  single-bit mutants of the flag were caught by four errors only.
* A new top mutant survives the sign-off draw: 31, ``line_guard`` without
  reset. After a reset the coefficients return to pass-through and the
  delay line's samples to zero, so a stale guard flag mutes a zero sample
  only, and no pin changes.
