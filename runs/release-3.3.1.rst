=============
release-3.3.1
=============

Release 3.3.1 is commit ``68262db`` (tag ``v3.3.1``). It holds the RTL,
constraints, flow and layout inputs of release 3.3 (``434c0f8``). Only the
top's locked testbench ``tb/bhs_tb.sv`` differs: it is the copy the lock now
holds. The four rows of ``tb/pending`` that the old copy made necessary are
gone, and the list is empty.

1 Why 3.3 was not signed off at the top
=======================================

Release 3.3 gave SIGNOFF OPEN at the top. The locked ``load_reset`` run
strobed 5 cycles before the first reference slot start after a core reset,
and expected the hop at that start with the maps the reset left: all
unrouted, ``PHY_MAP[0]`` 0x38. That is the lost dwell of the hop rule that
3.3 mends. The requirements give a hop the first slot boundary at least 64
cycles after its strobe. On the 3.3 RTL the run failed with 1,447 errors.
Coverage, mutants and netlist simulation do not run while one run fails, so
the run and those three checks stood in ``tb/pending``. The same checks
passed on a project copy without that run (``runs/resets-3.3.rst``
section 5).

The lock's mended copy changes four things:

- Its hop predictor applies a hop at the first count-0 launch at least 64
  cycles after the strobe, also where the count realigns in between.
- It takes a strobe that is high across a core reset release.
- It mutes the outputs after a core reset only until the first hop after
  it.
- ``load_reset`` expects the strobe 5 cycles before that slot start to apply
  one slot later, with the whole map of dwell 0 of bank 0. The run first
  writes known dwells into bank 0.

The copy was taken unchanged (``signoff lock``: LOCK PASS, 14 files, 0
pending rows off the locked list). Before the release run,
``make -f tools/sim.mk all`` on the working tree passed every run:

- the 12 runs of the top's bench, in both simulators;
- the three runs of ``tb/bhs_reset_hop_tb.sv``, in both simulators;
- the partition bench, in the project's simulator.

2 Release run
=============

The release run took a clean clone of ``68262db`` with the lock folder
beside it and an empty build folder. It ran ``make signoff``,
``make release``, ``make views`` and ``make views-compare`` in that order,
at 8 threads.

=======================  ====  ========  =====================================================
Step                     Exit  Time      Result
=======================  ====  ========  =====================================================
``make signoff``         0     56 min    ``bhs_port`` SIGNOFF PASS, 31 passed; ``bhs_top``
                                         SIGNOFF PASS, 31 passed; every own check passes
``make release``         0     15 min    both levels SIGNOFF PASS at the release bars, 31
                                         passed each
``make views``           0     2 min     views and integration reports PASS
``make views-compare``   2     1 s       stops at the partition's slow Liberty, as at 3.3
=======================  ====  ========  =====================================================

The rebuilt DEFs and netlists of both levels are byte for byte those of
the 3.3 working build. ``strmcmp`` finds the two levels' GDS equal; the
files differ only in their time stamps. The views equal those of the 3.3
release run, except for:

- the time stamps in the GDS and SPEF;
- the commit named in the report headers;
- the sign-off verdict that ``checks/signoff_top.txt`` reads, now PASS.

The timing, power and size figures therefore are those of 3.3:

- setup +0.278 ns in the partition and +0.796 ns at the top;
- hold +0.075 ns in the partition and +0.064 ns at the top;
- power 20.29 mW in the partition and 129.73 mW at the top;
- flat setup +0.202 ns (slow) and flat hold +0.020 ns (fast);
- insertion delay 2.431 ns and port-register skew 117 ps.

The ``record`` check holds them to ``runs/signoff.csv`` and passes.
``make views-compare`` fails on the new ``rst_n`` setup and hold tables of
the partition's Liberty, for the reason given in ``runs/release-3.3.rst``.

3 The top's function checks
===========================

=============  =================================================================
Check          Result in the release run
=============  =================================================================
bench          16 of 16 items: the 12 runs, ``load_reset`` among them, the
               instance, both clock periods and the reset share
coverage       100% of lines (966 of 966), 99.4% of branches (350 of 352; the
               ``else`` branches of ``rtl/bhs_apb_regs.sv`` lines 324 and 429)
mutants        all: 93.3%, 28 of 30 caught, 1 proved equivalent by the
               command; control: 95.0%, 19 of 20 caught, 1 set aside by rule
gatesim        24 of 24: the 12 runs on the synthesized and on the final
               netlist, from four initial states each
=============  =================================================================

An excerpt of the top's ``make signoff`` output:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 372 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 656 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/bhs_hop_ctrl.sv:303: u_hop_ctrl.map_load is never reset
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults

The survivors are:

- 20, ``A_REN`` of dwell bank 1 stuck at 1;
- 28, one bit of the low saturation compare stuck at 0;
- 104, ``u_hop_ctrl.map_load`` never reset, in the control draw.

The own mutant proofs answer 20 and 28 as 19 and 27 of 3.2
(``runs/mutant-proofs.rst``; ``MUTANT PROOFS PASS`` and
``MUTANT ASSUMPTIONS PASS`` in this run).

Survivor 104 is not answered by a test or a proof. In the mutant, a core
reset during a map load leaves ``map_load`` high. The load then runs on for
up to 8 cycles after the release and writes zero entries into every
destination's pending map. What follows was argued from the RTL and not
checked:

- A hop accepted after the release starts its own load once ``map_load``
  is low, so at most about 8 cycles after the release.
- That load rewrites all eight entries about 20 cycles later, long before
  the hop's 64 cycles run out. The last entry of the cut load may mark the
  hop ready early, but it is armed only when the 64 cycles have run out.
- So the zero entries are overwritten before any swap.
- What changes is when the first dwell read after the release runs, later
  by up to 8 cycles. An APB access to a dwell bank at that time may
  therefore wait a different number of cycles, and the interface leaves
  that number unspecified.

4 Open
======

The open items of release 3.3 stand, except the top's verdict (README).
