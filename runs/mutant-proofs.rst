Top mutant survivors
====================

Release 3.0
-----------

The draws of release 3.0 (the sign-off runs of ``runs/power-3.0.rst``)
leave three survivors, listed below. The delay line of 2.1 is gone, and
with it mutant 31 and the proofs of its assumption (``port_quiet`` and
``load_quiet``), which are retired. The saturation compare mutant is
numbered 27 in the 3.0 draw.

=====  =======  ==========================  ====================================================
No.    Level    Place                       Change
=====  =======  ==========================  ====================================================
105    port     ``bhs_fir.sv:185``          the FIR bank phase counter loses its reset
19     top      ``bhs_sram_256x64.sv:18``   ``A_REN`` of dwell bank 1 stuck at 1
27     top      ``bhs_fir.sv:396``          one bit of the low saturation compare stuck at 0
=====  =======  ==========================  ====================================================

Mutant 105 is proved equivalent by the unit miter of the banked FIR against
the 2.1 FIR, with the mutated copy in place of the banked FIR
(``scripts/formal/fir_phase.py``), ABC ``scorr`` and ``pdr``, unbounded.
Every bank is cleared by the reset, and each tap reads its bank eight
cycles after that bank's last write, so the phase at which the counter
starts does not show at any output. Mutants 19 and 27 keep the proofs of
release 2.1 below, run on the 3.0 RTL, and the access hold assumption of 19
was proved again on the whole 3.0 top (``make -f scripts/checks.mk
mutant-proofs mutant-assumptions``, both PASS).

Release 2.0 and 2.1
-------------------

The sign-off mutant draw of the top (``signoff run signoff/bhs_top.toml
--only mutants -j 4``) caught every drawn mutant but three, which it lists
as survivors. The numbers below are those of the draw of the current
sources, and they match the earlier draw.

====  ==========================  =====================================================
No.   Place                       Change
====  ==========================  =====================================================
19    ``bhs_sram_256x64.sv:18``   ``A_REN`` of ``u_dwell_mem.g_bank[1].u_sram.u_sram``
                                  stuck at 1
31    ``bhs_fir.sv:147``          ``u_port0.u_fir.line_guard`` loses its reset, one
                                  flop only (tap 3, found by tracing the mutated
                                  netlist), which still clocks during a reset
107   ``bhs_hop_ctrl.sv:269``     ``u_hop_ctrl.map_load`` loses its reset
====  ==========================  =====================================================

Mutant 107 changes the pins and is now caught by a new bench run. Mutants
19 and 31 are proved equivalent at the outputs of their units under one
input assumption each. Section 6 proves the assumption of mutant 31 at the
logic that drives it. The assumption of mutant 19 is false for a core reset
pulse shorter than a ``pclk`` period, and holds only where every core
reset holds a ``pclk`` rise, so mutant 19 stays a survivor with that
condition stated.

1 Mutant 107
============

A core reset that falls during a map load leaves ``map_load`` high in the
mutant, and the load runs on for its eight cycles after the release with
the sequencer's entry buffer at zero, so every destination's pending map
becomes entry 0 (port 0, subband 0) in every place. A later hop overwrites
all eight entries before its swap in normal running, which is why the
claim held for the existing runs. After a reset, however, the slot count
runs free until the reference port's first slot start (specification 4),
and a strobe right after the release targets that slot start. Where it
comes within a few cycles, the hop swaps in the pending maps before its own
load reaches them. The design then swaps in the reset maps, all unrouted,
and the mutant swaps in the zero entries, which route port 0 subband 0 to
output subband 0 of all five destinations.

The run ``+test=load_reset`` (task ``run_load_reset`` in ``tb/bhs_tb.sv``)
cuts a map load with a core reset at 10 to 26 cycles after its strobe in
steps of 2, releases the reset 6 cycles before a reference slot start and
strobes one cycle after the release. The bench's own output checks expect
muted outputs after every release, and the run also reads ``PHY_MAP[0]``
after each cut and all maps at the end. It passes on the RTL in sign-off's
bench, and on the mutated netlist of the draw it fails with 553 errors,
among them:

.. code-block:: text

   ERROR cycle 2079: output 0 I/Q before any route: 0xdb4530
   ERROR cycle 2140: PHY_MAP[0] after a load cut 14 cycles after its strobe (0x0040): expected 0x38, seen 0x0
   ERROR cycle 2653: PHY_MAP[0] after a load cut 16 cycles after its strobe (0x0040): expected 0x38, seen 0x0
   BENCH FAIL 553 errors

The cuts at 14, 16, 18 and 20 cycles fall within the load, as expected from
the sequencer's pipeline. The run takes 0.2 s of the bench's 40 s.

2 Mutant 19
===========

The proof is a miter of ``bhs_dwell_mem`` against a copy in which bank 1's
``ren`` is tied high (``scripts/formal/dwell_miter.sv``). Both copies get
the same inputs, start in reset, and run under k-induction. The SRAMs are
modelled by ``scripts/formal/sram_256x64_oracle.sv``, which keeps the kit
model's port A behaviour at the clock edge: a masked write, the written
word returned where ``A_REN`` is high during the write, a read, and the
output held otherwise. The array is replaced by an oracle word for each
bank, shared by both designs. That is sound because the miter also proves
that the pin registers of both designs agree in every cycle, so both see
the same write history and read addresses. BIST pins and ``A_DLY`` are tied
off by the wrapper and are not modelled.

The unit's outputs are compared as the top reads them. The sequencer's
entry buffer loads ``seq_data`` only with ``seq_valid``, and the register
file takes ``reg_rdata`` only where ``reg_done`` ends an access whose
``exec_write`` (``reg_write``) is low. ``seq_valid``, ``reg_done`` and
``reg_err`` are compared in every cycle, ``seq_data`` with ``seq_valid``
and ``reg_rdata`` with ``reg_done`` and a low ``reg_write``. One input
assumption is made: ``reg_write`` keeps its value from the grant of a
register access until its completion, as the access handshake holds
``exec_write`` from the start of an access until its acknowledge. The
other inputs are free. The proof therefore shows that the rest of the top
sees the same values from ``u_dwell_mem`` in both designs, so every pin of
``bhs_top`` is the same. The asynchronous reset is taken as synchronous,
which loses nothing here, because every register of the unit is reset and
the SRAMs do nothing while ``A_MEN`` is low.

3 Mutant 31
===========

The mutated flop holds a stale guard flag only through a reset without a
clock edge inside it, a pulse in test mode, since at any edge during a
reset it loads tap 2, which is reset. The flag then reaches the centre tap
13 edges after the release and mutes one output word. In the design that
word is zero anyway, provided the FIR input is zero for those 13 edges,
because the delay line is reset and the taps then hold only reset or new
zero words.

The miter ``scripts/formal/fir_miter.sv`` compares ``bhs_fir`` with a copy
whose tap 3 is a flop of its own without reset (``scripts/formal/fir_guard.py``).
It is built with ``clk2fflogic -nopeepopt``, so that a reset can rise and
fall between two clock edges and the clock gates keep their latches, and
it assumes ``in_iq`` zero during a reset and for 13 edges after each
release. Every output is compared in every cycle, and helper assertions
state that all registers agree except the guard chain, and where a guard
flag differs, where it stands and that the data it meets are zero.

The proof runs in ABC on the AIGER model. Signal correspondence
(``scorr``, induction over one frame) proves every one of the 167
assertion outputs constant false, with the equalities it finds between the
two copies' registers, so ``pdr`` then closes all of them at frame 0. The
run takes 35 s on one thread. Earlier tries did not finish: k-induction in
smtbmc at depth 4 in 10 minutes, also unrolled, and ``pdr`` alone on the
full model, which was at frame 20 after about 9 minutes when it was
stopped. Without the helper assertions ``scorr`` leaves the outputs open,
and ``pdr`` had not closed them in a run of 14 minutes, so the helpers are
part of the proof.

Two steps of the model are new, and neither loses a behaviour:

- Every register but the mutant's tap 3 starts at zero, which ``scorr``
  needs to pair the copies. Every flop with a reset is reset in the first
  step, which the miter assumes, so its start value is never seen. A gate
  latch holds its start value only while the clock is high, so it gives no
  rising gated clock. Tap 3 keeps a free start value.
- The coefficient select reads ``x`` beyond the end of the bank once it
  is mapped to gates, which the AIGER export refuses, so those bits are
  free inputs. ``line_sb`` has three bits, so the select never leaves the
  bank.

The task ``short`` of ``scripts/formal/fir_guard.sby`` gives the input
only 12 quiet edges and runs without the helper assertions. It fails at
``out_data`` in step 43: a reset falls at a clock edge, so tap 3 keeps the
flag of tap 2, and 17 edges after the release the mutant mutes a word that
the design drives. So the model reaches the stale flag, and the 13 quiet
edges are needed. ``mutant-proofs`` runs both tasks.

What is proved: from a reset in the first step, with ``in_iq`` zero during
every reset and for 13 edges after each release and all other inputs
free, ``out_data`` and ``coef_bank`` of ``bhs_fir`` are the same in both
designs in every step, for any order of clock and reset edges. The input
assumption is argued from the RTL (the slot buffer mutes every word until
a map load, a swap and two slot starts have passed the route, and the
first map load leaves the sequencer 14 edges after a release), and is not
proved. Mutant 31 is therefore equivalent at the FIR's outputs under that
assumption, and not shown equivalent at the pins of ``bhs_top``.

4 Results
=========

The table below lists each mutant with what was done and the outcome.

=====  =====================================  ===============  ==============  ========  =========
No.    Proof or test                          Engine           Depth           Time      Result
=====  =====================================  ===============  ==============  ========  =========
107    bench run ``load_reset``, RTL          Verilator        57 us of sim.   0.2 s     pass
107    same run, mutated netlist              Verilator        57 us of sim.   0.2 s     caught
19     ``bhs_dwell_mem`` miter, unbounded     smtbmc, Yices    k-induction 6   1 s       proved
31     ``bhs_fir`` miter, unbounded           ABC scorr, pdr   scorr 1 frame   35 s      proved
31     same, 12 quiet edges, outputs only     ABC scorr, bmc3  BMC 50          46 s      fails, as
                                                                                          it must
7      bad input, dwell miter, outputs only   smtbmc, Yices    BMC 12          1 s       fails, as
                                                                                          it must
=====  =====================================  ===============  ==============  ========  =========

The bad input is mutant 7 of the draw, caught there as a hang of the dwell
run, which never flags a register read in the dwell pipeline. The same
miter fails on it at ``out_reg_done`` in step 4. It runs without the
helper assertions, so that the counterexample is one at the unit's
outputs.

5 Commands
==========

The proofs and the bad input run from the repository's root, and the bench
run through sign-off's bench check:

.. code-block:: text

   make -f scripts/checks.mk mutant-proofs
   make -f scripts/checks.mk mutant-proofs-bad
   signoff run signoff/bhs_top.toml --only bench -j 3 --out <folder>
   signoff run signoff/bhs_top.toml --only mutants -j 4 --out <folder>

``mutant-proofs`` takes about 90 s and is one of the ``checks`` that
``make signoff`` runs. The mutant draw of the release run counts the new
bench run (``runs/release-2.0.rst``).

6 Input assumptions
===================

Each proof above rests on one assumption about an input of its unit. Both
are now checked as properties of the logic that drives that input, in the
RTL of its level with every other pin free. The models are built with
``clk2fflogic`` as in the FIR proof, so clocks and resets are free signals
and any order of their edges is covered. The outputs of the slot SRAMs, the
PHY macro and the receive clock mux are cut to values that are free in
every step (``scripts/formal/kit_ports.sv``), and the dwell SRAMs keep
their pins with a free array (``sram_256x64_oracle.sv``). Synchronizers are
ideal registers, and metastability is not modelled.

6.1 Write flag of a dwell access
--------------------------------

The property ``held_write`` of ``scripts/formal/access_hold.sv`` is stated
on ``bhs_top``. While ``u_dwell_mem.reg_busy`` is high, ``dwell_write``
must equal its value at the last rising edge of ``clk`` at which
``u_dwell_mem.reg_grant`` was high. This is the assumption of the dwell
miter, with ``dwell_write`` as its ``reg_write``. The wrapper instantiates
the whole top, and the proof keeps the cone of the property, which holds
the register file with its access handshake, the dwell memory, the
sequencer and the reset synchronizers.

The property is false. A core reset shorter than one ``pclk`` period can
make the handshake acknowledge one request twice. The task ``short_reset``
runs both clocks at their specified periods (in the ratio 5 to 14), with
``test_mode`` and ``scan_en`` low and no APB reset after power-on, and
fails in step 75:

.. code-block:: text

   summary:   failed assertion access_hold.held_write at access_hold.sv:153.7-153.63 step 75

The trace runs as follows, counting rising edges of ``pclk``:

1. A dwell read A starts at edge 5, just after a core reset that the APB
   side sees, so A is answered with ``apb_pslverr`` at edge 7 and its
   request stays set. The core's flush then acknowledges A with an error.
2. At edge 7 ``rst_n`` falls again for less than one ``pclk`` period.
   The acknowledge synchronizer has already sampled the acknowledge, which
   the reset clears. ``CORE_STATE`` never shows this reset.
3. A's request is still set when the core leaves the reset, so the new
   flush acknowledges A a second time.
4. The APB side clears A's request at edge 9 on the first acknowledge,
   finds the handshake idle and starts the next dwell read B. The second
   acknowledge reaches it at edge 10 and completes B at once, with the
   error flag of the flush.
5. The core sees B's request after its flush and executes it. A register
   write C starts at edge 13, while B's dwell access is granted, and
   ``exec_write`` changes under it at edge 14.

B is thus answered with an error and still executed, which section 8 of
the interface document does not provide for. Whether mutant 19 can then be
told apart at the pins was not checked.

The task ``long_reset`` adds one assumption on the ``rst_n`` pin that the
specification does not give: every low pulse contains a rising edge of
``pclk``, so that the APB side sees every core reset. The property is then
proved by ``pdr`` in 157 s, with ``presetn``, ``test_mode``, ``scan_en``
and all data pins free:

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS

Mutant 19's input assumption therefore holds for core resets that the APB
side can see and remains an assumption for shorter pulses.

6.2 FIR input after a reset
---------------------------

The FIR miter's assumption is split at the partition's ``map_load`` pin,
and each half is proved on its own level. The two properties are listed
below.

===============  ==========  ====================================================================
Property         Level       Statement
===============  ==========  ====================================================================
``quiet_input``  bhs_port    ``u_fir.in_iq`` is zero during a reset and for the first 13 edges
                             after each release, if the ``map_load`` pin is low for the first 6
``quiet_load``   bhs_top     ``map_load`` is low during a core reset and for the first 14 edges
                             after each release of ``core_rst_n``
===============  ==========  ====================================================================

Every partition takes ``map_load`` from the net that ``quiet_load`` is
stated on, with the same reset, so the second property gives the first its
assumption with 8 edges to spare. Both count edges as the FIR miter does,
with a counter reset asynchronously, and together they give the FIR
miter's assumption. In ``port_quiet.sv`` every other pin of ``bhs_port``
is free, and in ``load_quiet.sv`` every pin of ``bhs_top`` but ``rst_n``
at the first edge.

A map load captured at edge M writes the pending map at M + 1, so the
earliest swap word is captured then and records its valid entries at
M + 2. The next slot start passes them to the read side at M + 5, and the
first unmuted word reaches the FIR input after edge M + 6. With
``map_load`` low for the first 6 edges M is at least 7, and the input is
zero through edge 13. In the sequencer a strobe at the first edge passes
the five alignment stages, is accepted at edge 6 and starts the dwell read
at edge 7. Its fourth word arrives after edge 13, so ``map_load`` first
rises at edge 14. Both bounds are exact. The task ``early`` of
``port_quiet.sby`` allows ``map_load`` after 5 edges and fails in step 25,
and the task ``late`` of ``load_quiet.sby`` asks for 15 quiet edges and
fails in step 29.

Both properties are proved by ``pdr``, ``quiet_input`` in 8 s and
``quiet_load`` in 3 s. Mutant 31's input assumption is therefore proved
for every input of ``bhs_top`` from a power-on reset, and the FIR miter
then shows the mutant equivalent at ``out_data`` of ``u_port0``.

6.3 Further assumptions
-----------------------

The assumptions that the new proofs make beyond the RTL are listed below.

================================================  ==============  ===============================================
Assumption                                        Proofs          Reason
================================================  ==============  ===============================================
``rst_n`` low until the first ``clk`` edge        all             power-on reset
``presetn`` low until the first ``clk`` edge      ``held_write``  power-on reset
2 or more ``clk`` rises between ``pclk`` rises    ``held_write``  ``clk`` at 7.14 ns and ``pclk`` at 20 ns
                                                                  (specification 11)
Every ``rst_n`` pulse contains a ``pclk`` rise    ``held_write``  not given by the specification, and false in
                                                                  the counterexample of section 6.1
Ideal synchronizers                               ``held_write``  metastability is not modelled
================================================  ==============  ===============================================

6.4 Bad inputs and results
--------------------------

Each proof is run once on a copy of its driving unit with one line
changed, ``held_write`` with the settings of ``long_reset``. The changes and
the failures are listed below.

===============  =====================================================  ============  ======
Proof            Line changed                                           Failure       Time
===============  =====================================================  ============  ======
``held_write``   ``bhs_cdc_handshake.sv``, ``idle`` no longer waits     step 32       3 s
                 for the request to clear
``quiet_input``  ``bhs_slot_buffer.sv``, ``read_valid`` loads           step 25       3 s
                 ``slot_valid``, one slot early
``quiet_load``   ``bhs_hop_ctrl.sv``, ``ALIGN`` is 1 instead of 5       step 21       3 s
===============  =====================================================  ============  ======

The results of ``mutant-assumptions`` are listed below. Depths are in
steps of the ``clk2fflogic`` model, at least two to a clock cycle.

=================================  ===========  ==========  ========  ==================
Task                               Engine       Depth       Time      Result
=================================  ===========  ==========  ========  ==================
``access_hold`` ``short_reset``    ABC bmc3     75          146 s     fails, property
                                                                      false
``access_hold`` ``long_reset``     ABC pdr      unbounded   157 s     proved
``port_quiet`` ``prove``           ABC pdr      unbounded   8 s       proved
``port_quiet`` ``early``           ABC bmc3     25          3 s       fails, as it must
``load_quiet`` ``prove``           ABC pdr      unbounded   3 s       proved
``load_quiet`` ``late``            ABC bmc3     29          4 s       fails, as it must
=================================  ===========  ==========  ========  ==================

The run time of ``long_reset`` varies between versions of the model, and
one earlier version took 403 s. The proofs run from the repository's root:

.. code-block:: text

   make -f scripts/checks.mk mutant-assumptions
   make -f scripts/checks.mk mutant-assumptions-bad

``mutant-assumptions`` takes about 6 minutes on one thread per proof.

7 Mutant 26 of release 2.1
==========================

The draw of ``bhs_top_metal_eco`` leaves mutant 26, which holds bit 2 of
``u_fir.scaled_q`` at 0 in the low saturation decision ``scaled_q <
-2048``. The rounded value has 17 bits, and a value below -2048 is decided
by bits 11 and up alone, so the mutant changes nothing.
``scripts/formal/sat_compare_miter.sv`` compares the decision with its
mutant over every 17-bit value, and the task ``bad`` holds bit 11 at 0,
which must fail. Both run in ``make -f scripts/checks.mk mutant-proofs``.

.. code-block:: text

   SBY [sat_compare_prove] summary: successful proof by k-induction.
   SBY The following tasks failed: ['bad']
