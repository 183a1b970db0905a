===========
release-3.4
===========

Release 3.4 is commit ``085955f`` (tag ``v3.4``). It mends one fault of the
hop sequencer of releases 3.3 and 3.3.1, and lays out the top again. The
partition's RTL, constraints and flow are unchanged.

1 Fault
=======

With port 1's slot start one pin cycle after port 0's, ``SLOT_REF`` written
with 1 just after a port 1 slot start at pin cycle Y, and port 0's next slot
start at P = Y + 255, a hop strobed at P - 86 is pending and launched with
the count-0 word of P at ``clk`` edge X = P + 5. At X + 1 the count realigns
on port 1's slot start and count 0 is launched again. A second strobe at
P - 2 is held, and after X it must become pending and apply whole at the
count 0 of X + 257. On the 3.3.1 RTL (``e785a6c``):

- ``bus_hop`` was launched at X and again at X + 1;
- ``HOP_STATUS`` read 0 from about X + 13: no hop pending or held, and
  ``IGNORED_COUNT`` unchanged;
- the held hop's dwell never applied, and the dwell pointer, which moved at
  the held strobe's acceptance, skipped it.

The same held strobes 63 to 1 cycles before P and a strobe at P itself (q = 0
in the launch cycle) were lost. Strobes at P + 1 and P + 3 were kept, and a
lone hop was launched twice with no change at the outputs.

Cause: the bus launches ``hop_armed & launch_zero``, and ``hop_armed``
(pending, its 64 cycles passed and its map loaded) stayed high in the cycle
after the launch, because the pending record leaves only at the next edge,
when the sequencer sees the launched ``bus_hop`` as ``slot_hop``. A count 0
in that cycle launched ``bus_hop`` again. At the following edge that second
``slot_hop`` cleared whatever had become pending at the first: the held hop
promoted there, or a strobe accepted there.

2 Test
======

The run ``realign_launch`` of ``tb/bhs_reset_hop_tb.sv`` (commit
``79a926b``, with ``f16a995``) sets port 1 one cycle behind port 0, fills
bank 1 with eight dwells that differ in every entry, sets ``DWELL_COUNT`` to
8 and lets one hop apply before each case, from a core reset. It then
writes ``SLOT_REF`` with 1 just after a port 1 slot start and strobes at
P - 86. The cases are listed below.

==================================  ==================================================
Second strobe                       Expected
==================================  ==================================================
P - 63, - 40, - 20, - 2, - 1, P     pending after X, applied whole at X + 257 on all
                                    five destinations with the next dwell, not ignored
P + 1, P + 3                        the same
P - 64                              same target as the hop of X: ignored and counted
none (lone hop)                     one launch at X
==================================  ==================================================

Each case also reads ``HOP_STATUS``, one destination's map between the
launches and ``DWELL_INDEX`` after X + 257. With ``HOP_PROBE`` defined
(``make bench`` and the CI step), a monitor in every run of the bench fails
``bus_hop`` high in two consecutive cycles, and each case compares the list
of ``bus_hop`` edges with X, or X and X + 257. The sign-off command's runs of
the bench leave the probe out, since a bench there must not reach inside the
design, and the mutants are built from a flattened netlist without that
net.

==============================  ==============  ==============
RTL                             With probe      Without probe
==============================  ==============  ==============
3.3.1 (``e785a6c``)             56 errors       36 errors
3.4 (``d6ccad0``)               pass            pass
==============================  ==============  ==============

The counts are equal in both simulators. On the mended RTL,
``make bench`` passes all 33 runs (the top's 12 and the reset and
realignment bench's 4 in both simulators, and the partition's bench). On the 3.3.1 RTL every case showed
``bus_hop`` at X and X + 1, and the six held cases before and at P lost
their hop (8 errors each with the probe: the monitor, ``HOP_STATUS``, five
map reads and the launch list). The cases at P + 1, P + 3, P - 64 and the lone
hop failed only on the second launch, which the registers do not show. The
other three runs of the bench pass on both RTLs.

3 Mend
======

``hop_armed`` is gated with ``~slot_hop`` in ``rtl/bhs_hop_ctrl.sv`` (commit
``d6ccad0``). The gate puts ``slot_hop``, the bus's own launch register, on
the path back to that register; the top's worst setup path lies elsewhere
(section 4), so this one has more slack. The record's late drop reached the
bus only through ``hop_armed``: the map load already waits for
``~slot_hop``, and the acceptance of new strobes and the promotion of the
held hop already read the record as it stands after the launch. A count 0
that a realignment brings 1 to 19 cycles after a launch is now passed over
by the hop that became pending there, since its map load ends only in time
for a launch 20 or more cycles after (specification section 10).

4 Layout
========

The top was laid out again with ``make top`` at 8 threads, with the flow,
floorplan, pins and clock structure of 3.3. Synthesis gives 8,307 cells
(8,281 at 3.3). The partition's flow rebuilt its stages, and its DEF,
netlist and database equal those of the 3.3.1 release run byte for byte.

The top's global routing ends 19 tracks over the adjusted capacity on 19
horizontal edges of the bus strip near x = 2,930 to 2,945 um, y = 800 to
830 um, just above the middle of ``u_port2``'s north edge, each one track
over and all with free tracks (1 track on one edge
at 3.3). The detailed router ends with no violation, and the routing check
of the sign-off passes.

The sign-off record of the working build of ``b078d22`` (commit
``085955f``, ``signoff run --record``) gives setup +0.483 ns and hold
+0.059 ns at the top. The worst setup path runs from the handshake's
acknowledge ``u_regs.u_handshake.ack`` through the register read
multiplexer to ``u_regs.finish_rdata[13]``, along long wires in this
placement.

The partition gives SIGNOFF PASS, 31 passed, with the figures of 3.3.

5 Release run
=============

The release run took a clean clone of ``085955f`` with the lock folder
beside it and an empty build folder. It ran ``make signoff``,
``make release``, ``make views`` and ``make views-compare`` in that order,
at 8 threads.

=======================  ====  ========  =====================================================
Step                     Exit  Time      Result
=======================  ====  ========  =====================================================
``make signoff``         0     49 min    ``bhs_port`` SIGNOFF PASS, 31 passed; ``bhs_top``
                                         SIGNOFF PASS, 31 passed; every own check passes
``make release``         0     15 min    both levels SIGNOFF PASS at the release bars, 31
                                         passed each
``make views``           0     2 min     views and integration reports PASS
``make views-compare``   2     1 s       stops at the partition's slow Liberty, as at 3.3
=======================  ====  ========  =====================================================

The rebuilt DEFs and netlists of both levels equal those of the working
build of ``b078d22`` byte for byte, and ``strmcmp`` finds the two top GDS
equal. The partition's DEF, netlist, LEF and Liberty views equal those of
the 3.3.1 release run. ``make views-compare`` fails on the ``rst_n`` setup
and hold tables of the partition's Liberty, for the reason given in
``runs/release-3.3.rst``. Compared by hand with the top's views of the 3.3.1
release run (``scripts/views/compare_liberty.py``), the top's three
libraries keep their 349 pins and 691 arcs; the moves are listed in the
integration notes, section 1. The integration tables were refreshed from
this run (``make integration-doc``).

The own checks of the release run give, among others:

- flat timing: setup +0.201 ns at the slow corner, hold +0.028 ns at the
  fast corner, every partition budget met;
- clock: insertion delay 2.255 ns (goal 2.40 ns, limit 2.5 ns), port-register
  skew 101 ps;
- spares: top 247 cells in 18 clusters, 1.58%, farthest register 405.1 um;
  partition 252 cells, 2.10%, 234.8 um;
- utilization of the placed partition 53.8% (54.4% with spares), Metal4
  area 0 of 18,027 polygons under 0.144 um2, reset crossings none (two
  listed exceptions), unit proofs, mutant proofs and their assumptions.

6 The top's function checks
===========================

=============  =================================================================
Check          Result in the release run
=============  =================================================================
bench          16 of 16 items: the 12 runs of the locked bench, the instance,
               both clock periods and the reset share
coverage       100% of lines (966 of 966), 99.4% of branches (350 of 352),
               with the 4 runs of the reset and realignment bench as extra
               bench, each ``BENCH PASS``
mutants        all: 93.3%, 28 of 30 caught; control: 95.0%, 19 of 20 caught,
               1 set aside by rule
gatesim        24 of 24: the 12 runs on the synthesized and on the final
               netlist, from four initial states each
=============  =================================================================

An excerpt of the top's ``make signoff`` output:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 234 s
   PASS  gatesim      24 of 24 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 294 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 542 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/bhs_hop_ctrl.sv:305: u_hop_ctrl.map_load is never reset
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults

The survivors are those of 3.3.1: 20 and 28, answered by the own mutant
proofs (``runs/mutant-proofs.rst``), and 104, which no test or proof
answers (``runs/release-3.3.1.rst`` section 3). The sign-off's runs of the
reset and realignment bench are built without ``HOP_PROBE``, so the mutants
meet ``realign_launch`` through the registers only.

7 Extra DRC rules, strict antenna deck and second placement
===========================================================

``make extra-drc`` (4 threads) on the top GDS of the working build, which
equals the release run's, passes after 6,624 s; the raw report's four
``M4.d`` markers lie inside the partitions' footprints (``runs/extra-drc.rst``).
``make antenna-strict`` on the same GDS gives ``antenna (strict) PASS 0
markers``.

``make port-seed2`` at ``dcd43c9`` builds the partition on a second global
placement with every other setting of the release. Its flow clock figures
(0.05 ns pin slew) against the release placement's are listed below.

===================================  =================  =================
Figure                               Release placement  Second placement
===================================  =================  =================
latest register                      0.868 ns           0.867 ns
port registers' mean                 0.628 ns           0.631 ns
post-route stage setup, hold (flow)  0.224, 0.085 ns    0.263, 0.091 ns
===================================  =================  =================

Both stay under the 1.00 ns and 0.87 ns goals and within 0.04 ns of each
other.

8 Not checked
=============

- ``HOP_STATUS`` reads the records as they stand, so a read sampled in the
  cycle after a launch still shows the launched hop pending, and a held
  hop still held. The interface gives no cycle for that, and no test reads it.
- ``realign_launch`` covers one realignment distance, one cycle. Other
  distances (2 to 40, 50, 64, 100, 150, 200 and 255 cycles) were simulated
  once on the 3.3.1 RTL outside the repository, when the load rule of
  specification section 10 was written, and no bench of the repository has
  them; the ``realign`` run keeps port 1 100 cycles behind.
