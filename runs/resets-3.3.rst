==========
resets-3.3
==========

Release 3.3 mends four functional faults of the 3.2 RTL (commit
``c6a7ffe``): two seen in simulation, a register read cut by a core reset
and a hop pending while the slot count realigns, and two reset crossings
that a zero-delay simulation cannot show, an APB reset as a core access
starts and a core reset during an SRAM write. Each was traced to its cause
in the RTL, given a test that fails on ``c6a7ffe``, and mended at the cause
in commit ``cd5ad88``. Both levels were then laid out again from the RTL
with the 3.2 flow, floorplan and clock structure.

1 Faults and causes
-------------------

The faults are listed below with the input that shows each.

=====  ==================================  ===========================================================
Fault  Seen                                Cause
=====  ==================================  ===========================================================
1      A read cut by a core reset 85 to    The core reset cleared ``ack_rdata`` and ``ack_err``
       125 ns after its setup completes    together with ``ack``, while the acknowledge was still in
       with data 0 and no error            the pclk synchronizer and ``core_up`` still high, and the
                                           APB side took them as the result
2      A strobe 1 to 63 cycles before a    The target was counted in count-0 launches, so a count 0
       realigned slot start swaps at that  that a ``SLOT_REF`` or post-reset realignment brought
       slot, with the old, a mixed or the  early launched ``bus_hop`` at once, whether the map load
       new map                             had ended or not
3      An APB reset inside the setup       ``start``, the load enable of the held fields and the set
       window of an access start can       of ``req``, was made of registers that the APB reset
       leave a request with a mixed        clears asynchronously
       access
4      A core reset inside the setup       The dwell SRAM pins came from registers that the core reset
       window of a dwell write can write   clears asynchronously, bit by bit, and the slot buffer
       a word at a mixed address           pins from route registers of the same kind
=====  ==================================  ===========================================================

2 Tests and checks on the faulty RTL
------------------------------------

Faults 1 and 2 are tested by a bench of their own, ``tb/bhs_reset_hop_tb.sv``,
because the top's bench is locked. It is an extra bench of the top's
sign-off, a CI step and part of ``make bench`` (``make -f tools/sim.mk
extra``). Its runs fail on the RTL of ``c6a7ffe`` in both simulators, with
the first errors below.

==================  ======  ==================================================================
Run                 Errors  First error on ``c6a7ffe``
==================  ======  ==================================================================
``cut_reads``       28      ``PHY_GUARD: read cut 60.5 ns after its setup returned 0x00000000
                            without pslverr, 0x0000001a held``
``realign``         14      ``lead 5, after its hop: port 0 MAP holds 0 entries of the expected
                            map, 8 of the other``
``reset_realign``   12      lead 5 loses the dwell, lead 12 gets 5 of 8 entries
==================  ======  ==================================================================

The cut reads that failed lay 60.5 to 119 ns after the setup edge, on all
four registers of the sweep (114 reads, 1.5 ns apart). In ``realign`` leads
of 5 and 13 cycles lose the dwell or mix 4 entries of each, and leads of 20,
40 and 63 swap one slot early.

Faults 3 and 4 are held by the reset crossing check
(``scripts/reset_crossing.py``, ``make -f scripts/checks.mk
check-reset-crossing``). It reads the RTL flattened by Yosys and holds it to
three rules: the SRAM pins and the registers that decide them change only at
clock edges (R1), and an APB reset alone (R2) or a core reset alone (R3)
reaches no register that it does not clear, synchronizer first stages and
the reset nets aside. On the RTL of ``c6a7ffe`` it fails::

    RESET CROSSING FAIL  168 violations (R1 146, R2 20, R3 2), 0 unused exceptions
    R2  u_regs.u_handshake.hold_write  u_regs.core_wait         APB reset
    R2  u_regs.u_handshake.req         u_regs.core_wait         APB reset
    R3  u_regs.prdata                  u_regs.u_handshake.ack_rdata  core reset

R1 lists the dwell SRAM pin registers with their sources (sequencer request
and address, active bank, dwell request, arbiter busy) and the five slot
buffers' write registers with their stage. Without the two listed exceptions
(the read address of the slot buffer bank that is not written) the count is
183. ``check-reset-crossing-bad`` fails, as it must, on slot buffer data pins
fed from the cleared read records.

3 Mend
------

The RTL changes of ``cd5ad88`` are listed below.

=====  ============================  ===============================================================
Fault  Unit                          Change
=====  ============================  ===============================================================
1      ``bhs_cdc_handshake``         ``ack_rdata`` and ``ack_err`` have no reset and are written only
                                     with an acknowledge, the flush sets synchronously
2      ``bhs_hop_ctrl``              each record counts 64 cycles from its strobe (gap of 62 at the
                                     acceptance), and the pending hop is armed once the gap is 0 and
                                     its map load has ended; held strobes are judged from the gap
3      ``bhs_apb_regs``,             access state and both APB-side synchronizers reset synchronously
       ``bhs_sync_clear``            (new ``bhs_sync_clear``), the request sets only while the APB
                                     reset is high
4      ``bhs_dwell_mem``,            SRAM pin enables clear synchronously, address, data and mask
       ``bhs_hop_ctrl``,             have no reset, and the registers that decide them reset
       ``bhs_apb_regs``,             synchronously; the route's write stage is loaded every cycle and
       ``bhs_route``                 its bank clears from a one-cycle-late copy of the reset
=====  ============================  ===============================================================

A first version gave the route's read position a synchronous reset too. The
locked bench's ``resets`` run then saw subbands 6 and 7 in ``out_data`` 22
and 23 edges after a core reset, where it expects zero words. The cause was
not traced further. The read position keeps its asynchronous reset under the
R1 exception, since it addresses only the bank that is read.

The proof harnesses follow the synchronous resets. The dwell miter compares
from the first edge and compares address and data only while they are
enabled. The access hold proof (mutant 19's assumption) checks its property
out of core reset and in functional mode, since test mode passes the reset
pin straight through, and it carries a lemma, that a busy dwell access still
holds its request and no acknowledge. With the lemma ``pdr`` proves it in
about a minute; without it the engine was still open after 40 minutes.

4 The locked testbench
----------------------

The locked bench's ``load_reset`` run fails on the mended RTL (1,447 errors,
first ``PHY_MAP[0] after a load cut 10 cycles after its strobe: expected
0x38, seen 0x0``). It strobes 5 cycles after a core reset release, before
the reference's first slot start, and expects that hop to apply at that slot
start with the reset maps, that is, with the dwell lost, which is fault 2.
The requirements give the first slot boundary at least 64 cycles after the
strobe. The run stands in ``tb/pending``, and with it the top's coverage,
mutant and netlist simulation checks, which do not run while one run of the
bench fails.

5 Layout and sign-off
---------------------

Both levels were laid out again with ``make port`` and ``make top`` at 8
threads, with the flow, floorplan, pins and clock structure of 3.2. The
figures below come from the working build of ``434c0f8`` (layout inputs as
at ``ab8802e``), with ``signoff run --record`` on both levels and the own
checks of ``scripts/checks.mk``.

=========================================  =======================  =======================
Figure                                     Release 3.2              Release 3.3
=========================================  =======================  =======================
Sign-off, partition / top                  PASS / PASS              PASS / OPEN (4 open)
Level setup, partition / top               +0.269 / +0.642 ns       +0.278 / +0.796 ns
Level hold, partition / top                +0.078 / +0.046 ns       +0.075 / +0.064 ns
Flat setup, slow / flat hold, fast         +0.042 / +0.019 ns       +0.202 / +0.020 ns
Insertion delay (goal 2.40, limit 2.5 ns)  2.259 ns                 2.431 ns
Port-register skew                         141 ps                   117 ps
Partition latest register / port mean      0.850 / 0.626 ns         0.868 / 0.628 ns
Workload power, partition / top            20.21 / 129.23 mW        20.29 / 129.73 mW
Wire length, partition / top               599,660 um / 1.966 m     621,690 um / 2.019 m
Spare cells, partition / top               252, 2.09% / 222, 1.47%  252, 2.10% / 236, 1.50%
Global route over capacity, partition      8 tracks, 6 edges        6 tracks, 5 edges
Global route over capacity, top            none                     1 track, 1 edge
=========================================  =======================  =======================

The partition gives SIGNOFF PASS (30 passed). The top gives SIGNOFF OPEN
(26 passed; open bench, coverage, mutants and gatesim under ``tb/pending``,
section 4). Every own check passes, among them scan shift on both levels,
the shift cut, four-state, flat timing with every partition budget, the
clock check, utilization 53.8% (54.4% with spares), the spare check, the
Metal4 area check, the unit and mutant proofs, the access hold proof and the
reset crossing check.

The insertion delay rose by 0.172 ns at the top's PHY transmit ring
(``u_phy_tx.g_word[7].value[3]``). The top's balance reads that gate group
at a mean of 2.134 ns and its latest register at 2.410 ns with no pad, so
the spread lies under the ring's own gates in this placement. It stays under
the 2.5 ns limit, and the 2.40 ns goal of 3.2 is missed. No change was tried.

The top's checks that ``load_reset`` keeps from running were run once on a
copy of the project whose ``designs/bhs_top.json`` leaves that run out and
whose ``tb/pending`` is empty, with the new bench as an extra bench and the
same build::

    signoff run signoff/bhs_top.toml --only design,bench,coverage,mutants,gatesim -j 6

It gives ``SIGNOFF PARTIAL`` with the five checks passed: bench 15 of 15,
coverage 100% of lines and 99.4% of branches, gatesim 22 of 22, mutants
93.3% of all (survivors 20, the dwell bank 1 read enable held high, and 28,
one bit of the saturation compare, which the own mutant proofs answer as 19
and 27 of 3.2) and 95.0% in control logic (survivor 104,
``u_hop_ctrl.map_load`` never reset). Survivor 104 is not answered: a hop
now swaps only once its own load has rewritten all eight pending entries, so
a load left running through a reset is not seen at the top's outputs, and
no test or proof of that was made.

6 Not checked
-------------

The reset crossing check is structural and looks one register deep. It
does not follow a mixed value further back, takes the reset nets themselves
as allowed in a register's input, so a synchronous reset on an SRAM address
would pass it, and does not cover the receive domain against the core reset
or test mode. Whether the enables that the core reset clears at their input
can only fall was argued in specification section 11, not checked. No
simulation with delays puts a reset inside a setup window. The new bench
cuts reads at one phase of ``pclk`` against ``clk``, and port 4 stays
unlocked in it, so ``PHY_MAP`` is read but PHY data is not checked.

