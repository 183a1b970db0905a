Top mutant survivors
====================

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

Mutant 107 changes the pins and is now caught by a new bench run. Mutant
19 is proved equivalent at the pins of ``bhs_top``. Mutant 31 is proved
equivalent at the outputs of ``bhs_fir`` under an input assumption that is
argued from the RTL and not proved, so it stays a survivor of the draw with
that proof.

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
