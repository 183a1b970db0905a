Flat timing against the partition sign-off
==========================================

On the release 2.0 base the FIR accumulator path of every partition
(``u_fir.low_i[21]`` to ``u_fir.acc_i[25]``, slow corner setup) read
+0.064 ns in flat timing and +0.377 ns in the partition's own sign-off.
Both readings were taken again on that path from full reports
(``report_checks -path_delay max -format full_clock_expanded -fields {slew
cap input_pins net fanout}``, slow corner). The timer here knows the field
``net`` and not ``nets``, so the net names stand on lines of their own in
the reports. Flat timing was then corrected to read each level's sign-off
parasitics at each corner and run again at both corners. The runs are
listed below. Every flat run reads the release netlists of both levels and
``constraints/bhs_top_func.sdc``, and every partition run reads
``constraints/bhs_port_func.sdc`` the way the sign-off command does
(clocks propagated, on-chip variation).

=============  ======================================================  ============
Run            Design, parasitics and standard cell Liberty            Path slack
=============  ======================================================  ============
ft-check       flat, flow SPEF of both levels, kit Liberty             +0.064 ns
               (``make -f scripts/checks.mk check-flat-timing``)
ft-path-a      flat, flow SPEF, kit Liberty                            +0.0637 ns
ft-path-b      flat, sign-off SPEF, kit Liberty                        +0.0725 ns
ft-path-c      flat, sign-off SPEF, platform Liberty                   +0.3769 ns
ft-path-d      flat, flow SPEF, platform Liberty                       +0.3626 ns
ft-port-a      partition, sign-off database and SPEF, platform         +0.3769 ns
               Liberty (the sign-off run)
ft-port-b      partition, sign-off SPEF, kit Liberty                   +0.0724 ns
ft-port-c      partition, flow SPEF, kit Liberty                       +0.0636 ns
ft-port-d      partition, sign-off SPEF, kit Liberty with its pin      +0.3768 ns
               capacitance ranges taken out
ft-fixed       flat timing with the corrected script                   +0.072 ns
ft-cone        flat, sign-off SPEF, kit Liberty, worst paths of the    +0.0725 ns
               rounding cone and the accumulator at both corners
ft-clock       ``scripts/clock_report.tcl`` on the sign-off SPEF       --
=============  ======================================================  ============

The flow SPEF is ``6_final.spef`` of each level, one nominal extraction.
The sign-off SPEF is the sign-off command's own extraction in
``build/LEVEL/signoff/parasitics``, written for each corner (capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one). The kit
Liberty is the one in the kit's ``libs.ref/sg13g2_stdcell/lib`` (revision
0.1.4), which the project's checks read. The platform Liberty is the flow
platform's copy in ``platforms/ihp-sg13g2/lib`` (revision 0.1.3), which
the flow and the sign-off command read. ``ft-check`` gave results files
equal to those of the release run, and ``ft-port-a`` gave the sign-off's
own figure (0.376860 ns in its ``sta.tsv``). The copy of the Liberty in
``ft-port-d`` was made for this comparison only and was not kept.

Breakdown of the 0.31 ns
------------------------

The slack of the path is 7.14 ns less the uncertainty, the setup time, the
data path and the clock penalty (launch latency less capture latency less
the reconvergence credit). The parts of both readings are listed below,
with the difference as it moves the slack from the flat reading to the
partition's.

==================================================  ===========  ===========  ===========
Part (ns)                                           ft-path-a    ft-port-a    Difference
==================================================  ===========  ===========  ===========
Launch clock latency at ``low_i[21]/CLK``, late     2.1992       0.8725
Capture clock latency at ``acc_i[25]/CLK``, early   1.8481       0.7260
Reconvergence credit (CRPR)                         0.2030       0.0236
Clock penalty                                       0.1481       0.1229       +0.0252
Data path, clock pin to ``acc_i[25]/D``             6.3715       6.0857       +0.2858
Library setup time                                  0.3467       0.3445       +0.0022
Setup uncertainty                                   0.210        0.210        0
Derates, cells and nets                             0.95, 1.05   0.95, 1.05   0
Input and output delays                             none         none         0
Slack                                               +0.0637      +0.3769      +0.3132
==================================================  ===========  ===========  ===========

Taken one cause at a time, the same difference splits as below. The first
step changes only the parasitics, the second only the Liberty and the last
only the level (flat in the top against the partition alone under its own
SDC).

===========================================  =====================  ========  ========  ========  ========
Step                                         Runs                   Clock     Data      Setup     Slack
===========================================  =====================  ========  ========  ========  ========
Extraction, flow SPEF to sign-off SPEF       ft-path-a, ft-path-b   -0.0082   +0.0167   +0.0003   +0.0088
Liberty, kit to platform                     ft-path-b, ft-path-c   +0.0334   +0.2691   +0.0019   +0.3044
Level, flat in the top to partition alone    ft-path-c, ft-port-a   0         0         0         0
Sum                                                                 +0.0252   +0.2858   +0.0022   +0.3132
===========================================  =====================  ========  ========  ========  ========

Nothing is left over. Taken in the other order (Liberty first on the flow
SPEF, ``ft-path-d``) the Liberty gives +0.2990 ns and the extraction
+0.0143 ns, so the split between those two moves by 0.005 ns with the
order. Of the Liberty's +0.3044 ns, +0.3043 ns comes from the pin
capacitance ranges (``ft-port-b`` against ``ft-port-d``) and 0.0001 ns
from the rest of the new characterization. In the kit Liberty each input
pin carries ``rise_capacitance_range`` and ``fall_capacitance_range``
around the nominal value (``sg13g2_a21o_1`` pin A1 falls with 2.25 to
2.83 fF against 2.51 fF), and the timer loads a late path with the upper
value and an early path with the lower one. In the platform copy both ends
of every range equal the nominal value. Every stage of the data path is 3
to 8% slower in the flat reading for that reason alone, for example:

.. code-block:: text

   ft-path-c  2    0.0090    0.1905    0.2310    3.6312 ^ u_port0/_08237_/Y (sg13g2_o21ai_1)
   ft-path-b  2    0.0101    0.2054    0.2460    3.7317 ^ u_port0/_08237_/Y (sg13g2_o21ai_1)

The clock path was compared on ``ft-path-c`` and ``ft-port-a``, which read
the same Liberty and parasitics. The flat run takes the clock through the
trunk into the partition's pin and counts the partition's tree once. The
partition's sign-off starts it at the ``clk`` port with no source latency,
a ``sg13g2_buf_4`` driving cell and propagated clocks. Neither SDC sets
``set_clock_latency``, and the flat run reads no partition SDC. The parts
are listed below.

=========================================================  ===============  ===============
Clock part (ns)                                            ft-path-c        ft-port-a
=========================================================  ===============  ===============
Arrival at ``clkbuf_0_clk/A``, launch late                 1.4592           0.0352
Arrival at ``clkbuf_0_clk/A``, capture early               1.3203           0.0319
Late less early up to there (trunk derates)                0.1389           0.0033
Common tree to ``clkbuf_2_0_0_clk/Y``, late less early     0.0196           0.0203
Reconvergence credit                                       0.1585           0.0236
Launch branch, ``clkbuf_2_0_0_clk`` to ``low_i[21]``       0.6251           0.6251
Capture branch, ``clkbuf_2_0_0_clk`` to ``acc_i[25]``      0.5022           0.5022
Clock penalty                                              0.1229           0.1229
=========================================================  ===============  ===============

The trunk's latency of 1.46 ns and its derate spread of 0.139 ns are taken
back in full by the reconvergence credit, because the common path runs to
``u_port0/clkbuf_2_0_0_clk`` inside the partition. The slew at the
partition's clock pin is 0.049 ns from the tap buffer in the flat run and
0.064 ns from the driving cell in the partition run. It changes the
common tree by 0.0075 ns late, which the credit also takes back. The
trunk is modelled correctly, the derates are applied once, and no latency
is counted twice.

Which reading holds for the chip
--------------------------------

The flat reading models the design as it will be built. It has the real
trunk ahead of the partition with its common path credited, and it times
the cells with the kit's own Liberty, whose late loads include the upper
end of each pin's capacitance range. The partition's sign-off reads the
flow platform's older copy, in which those ranges collapse to the nominal
capacitance, so its +0.377 ns is optimistic by 0.304 ns on this path. The
sign-off command and its Liberty are not changed here.

The same holds for the rounding cone that the saturation tap of release
2.1 will load. The cone's worst paths are listed below at both corners.
The margin of the new tap must be taken from the flat column, not from the
partition's sign-off, which reads 0.292 ns more setup slack there.

==============================================  =======================  ===============  ===============
Path                                            Check                    Flat (ft-cone)   Partition
                                                                                          sign-off
==============================================  =======================  ===============  ===============
``acc_i[10]`` to ``out_data[1]``                setup, slow              +0.989           +1.281
``acc_sb[2]`` to ``out_data[26]``               hold, fast               +0.170           +0.177
``low_i[21]`` to ``acc_i[25]``                  setup, slow              +0.072           +0.377
==============================================  =======================  ===============  ===============

The four partitions read alike to within 0.001 ns.

Fix
---

The one part of the flat model that was wrong is its parasitics. It read
each level's flow SPEF, one nominal extraction, at both corners, where the
sign-off extracts each level with its own rules and via resistances at
each corner (maximum capacitance slow, minimum fast). At the fast corner
that made hold optimistic. ``scripts/flat_timing/flat_timing.py`` now
times each corner on the sign-off's extraction of each level at that
corner. It finds ``signoff/parasitics/slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef`` in the level's build folder above the flow SPEF
that it is given, checks that the file holds that level, names the file
it uses, and fails when none is there. Its arguments, its results files
and the lines that the integration reports read are unchanged. The changes
are a table of the sign-off corner names (lines 17 and 18), the search
(lines 48 to 66), the choice of the parasitics for each corner ahead of
the timer runs (lines 126 to 144) and the two SPEF variables handed to
each run (lines 154 and 155). ``load_flat.tcl`` and ``flat_timing.tcl``
are unchanged, so ``scripts/clock_report.tcl`` reads its SPEF as before.

The results of the check before and after the change are listed below.
The budget rows give the largest share of any partition.

==============================================  ===============  ===============
Figure                                          ft-check         ft-fixed
==============================================  ===============  ===============
Setup, slow (ns)                                +0.064           +0.072
Hold, slow (ns)                                 +0.115           +0.132
Setup, fast (ns)                                +2.264           +2.150
Hold, fast (ns)                                 +0.048           +0.026
Mean port register arrival, slow (ns)           2.142            2.275
North inputs, top of 3.6 ns, inside of 1.6 ns   2.207, 0.666     2.349, 0.701
``out_data``, top of 1.0 ns, inside of 0.8 ns   0.392, 0.560     0.394, 0.572
``cfg_rdata``, top of 4.5 ns, inside of 1.0 ns  3.655, 0.931     4.035, 0.945
Result                                          PASS             PASS
==============================================  ===============  ===============

The worst setup path is still the accumulator in every partition. The
worst hold path at the fast corner is now in the top
(``u_regs.slot_ref[0]`` to ``u_regs.finish_rdata[4]``, +0.026 ns), where
the top's own sign-off reads +0.066 ns at worst. Every partition budget
is met, the closest being ``cfg_rdata`` inside ``u_port2`` at 0.945 of
1.0 ns.

.. code-block:: text

   setup slow               PASS  WNS 0.072 ns, TNS 0.000 ns
   hold  fast               PASS  worst 0.026 ns, total 0.000 ns
   FLAT TIMING PASS

The bad input of ``check-flat-timing-bad`` still fails as it must (``no
SPEF for bhs_top``). A flow SPEF with no sign-off extraction above it
fails with ``no sign-off SPEF of bhs_port``. The estimated mode before
routing gives the same output as before the change.

Open and unchecked
------------------

The clock report (``check-clocks``) still reads the flow SPEF, since
``scripts/clock_report.tcl`` and ``scripts/checks.mk`` lie outside this
change. On the sign-off's slow extraction (run ``ft-clock``) it fails:
the insertion delay is 2.562 ns against the planned 2.5 ns, at
``u_hop_ctrl.entries[200]``, where the flow SPEF gives 2.414 ns. The port
registers stay within 0.261 ns of their mean (limit 0.300 ns). This needs
a decision before the clock report is moved to the same parasitics.

Both sign-off runs, and the partition's timing views that the top's
sign-off reads, rest on the platform Liberty without capacitance ranges,
so every sign-off setup and hold figure of both levels is optimistic
against the kit's Liberty by an amount that was measured here only on the
paths above. The views are also written from the flow SPEF.

The flat check takes the sign-off parasitics that it finds in the build
folder and does not prove that they were extracted from the same layout
as the flow's netlist. On this build the sign-off's layouts equal the
flow's ``6_final.def`` but for their header and row order, and ``make
signoff`` extracts both levels again before the own checks run. The
estimated mode reads a mean port register arrival of about 218 ns on the
placed layouts of this build, before and after the change, which was not
looked into.
