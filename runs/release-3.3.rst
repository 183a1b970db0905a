===========
release-3.3
===========

Release 3.3 is commit ``434c0f8`` (tag ``v3.3``). Its release run took a
clean clone of that commit with the lock folder beside it and an empty
build folder, and ran ``make signoff``, ``make release``, ``make views`` and
``make views-compare`` in that order at 8 threads. The results are listed
below.

=======================  ====  ========  =====================================================
Step                     Exit  Time      Result
=======================  ====  ========  =====================================================
``make signoff``         0     43 min    ``bhs_port`` SIGNOFF PASS, 31 passed; ``bhs_top``
                                         SIGNOFF OPEN, 27 passed, open bench, coverage, mutants
                                         and gatesim (``tb/pending``); every own check passes
``make release``         2     12 min    ``bhs_port`` PASS at the release bars; ``bhs_top`` FAIL,
                                         since nothing may be open at a release
``make views``           0     2 min     views and integration reports PASS
``make views-compare``   2     1 s       stops at the partition's slow Liberty, see below
=======================  ====  ========  =====================================================

The DEFs and netlists of both levels equal those of the working build
(``runs/resets-3.3.rst`` section 5) byte for byte, so the working build's
figures are those of the release.

The top does not pass the release bars for the reason of
``runs/resets-3.3.rst`` section 4: the locked bench's ``load_reset`` run
expects the old hop rule, and the three checks that need every run to pass
do not run. The release is therefore not signed off at the top.

``make views-compare`` compares the views with those of release 3.1. The
LEF abstracts of both levels keep their size, pins, shapes and obstructions
(antenna lines differ, 1,489 and 1,964). The partition's Liberty fails the
comparison::

    table fall_constraint of rst_n from clk (hold_rising) is in one view only
    table fall_constraint of rst_n from clk (setup_rising) is in one view only
    LIBERTY COMPARE FAIL

The partition's ``rst_n`` now also clears registers synchronously (the slot
buffer write enable and the registers that decide the SRAM pins), so its
falling edge has setup and hold checks against ``clk``. The top drives that
pin from its own reset synchronizer, and the top's flat timing and sign-off
time it. The target stopped at that library. Run by hand on the three top
libraries, the same comparison passes (same pins and arcs, figures moved),
so the chip sees no new arc.

The kit's strict antenna deck passes on the release top GDS
(``make antenna-strict``, ``antenna (strict) PASS 0 markers``). The kit's
extra DRC rules were not run on 3.3.
