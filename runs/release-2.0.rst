release-2.0
===========

Release 2.0 was made from a clean checkout of the commit tagged ``v2.0``
(``4636e0b``) with an empty build folder. ``make signoff`` built both levels
from the RTL to the GDS at 8 threads, with the spare cells of specification
13.2, ran a whole sign-off run of each level, the top on the partition's
passing report, and then every own check. It took 30 minutes. ``make
release`` then ran the release bars on both levels, and ``make views``
built the hand-off views.

The release build is the same as the one on which the strict antenna deck
and the kit's extra DRC rules ran (``runs/antenna-strict.rst``,
``runs/extra-drc.rst``). Its DEFs and netlists are equal byte for byte, and
KLayout's layout comparison finds the two top GDS files equal. They differ
only in their time stamps.

make signoff
------------

Both sign-off runs passed, and the record check found every main figure
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bhs_port: 30 passed; not applicable: lock, frozen, rebuilt, levels
   figures: ... cell_area_um2=2.303e+05 power_mw=26.457 setup_slack_ns=0.18607 hold_slack_ns=0.03069
   PASS  mutants      2 of 2 items passed          all 30 of 30, control 20 of 20
   PASS  faults       3 of 3 items passed          the three tie-rule faults
   SIGNOFF PASS bhs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: ... cell_area_um2=3.1831e+05 power_mw=160.59 setup_slack_ns=0.41161 hold_slack_ns=0.066431
   PASS  mutants      2 of 2 items passed          all 28 of 30 (survivors 19 and 31), control 20 of 20
   PASS  levels       1 of 1 items passed

The checkout had no lock folder beside it while these two runs started, so
the lock check did not apply. The release runs below had it, and CI checks
it on every landing.

Global routing ended without overflow at both levels. The partition's
first route closed in its extra rounds and the top's in its own, and the
top's incremental routes after repair, which started from 104 and 16
tracks over, ended with no congestion report.

The own checks passed:

.. code-block:: text

   SCAN SHIFT PASS             partition chains of 1,098 and 1,099, top 1,494, 1,493 and 96
   SHIFT CUT PASS
   FOUR STATE PASS
   FLAT TIMING PASS            setup slow +0.064 ns, hold fast +0.048 ns, every budget met
   PARTITION UTILIZATION PASS  52.6% (function cells), 53.1% with spares
   CLOCK REPORT PASS           insertion 2.414 ns, port-register skew 0.237 ns
   VDDA CURRENT PASS
   TARGETS PASS
   spare cells PASS            partition 12 clusters, 216 cells, farthest register 236.2 um of 280
   spare cells PASS            top 15 clusters, 270 cells, farthest register 382.0 um of 450
   MUTANT PROOFS PASS          mutant 19 by k-induction, mutant 31 by scorr and PDR

The worst flat setup path is the FIR's accumulator in every partition,
``u_fir.low_i[21]`` to ``u_fir.acc_i[25]``, at +0.064 ns. Release 1.1 had
+0.138 ns on its ECO's rounding cone and release 1.0 +0.363 ns. The
partition's own sign-off reads +0.377 ns on the same path, and +0.186 ns
on its worst, a port path. Flat timing reads the partition with the top's
clock trunk ahead of its tree and with the flow's own extraction of each
level rather than the sign-off's. The 0.31 ns between the two readings of
the accumulator path was not analysed further.

make release
------------

Both levels passed the release bars in 14 minutes, the lock check
included. At a release the DRC of each level leaves out the kit's extra
rules, since each holds more than 10,000 cells. The partition's run of
``make signoff`` included them, and the top's run in a run of their own
(``runs/extra-drc.rst``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 272 s
   PASS  faults       3 of 3 items passed, 45 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults

make views
----------

``make views`` built the hand-off views in 3 minutes, each with its check,
and the integration reports. The spare cell lists of both levels are among
the views. The reports' tables equal those generated from the build of the
sign-off runs above, so ``doc/generated`` was refreshed from this run:

.. code-block:: text

   integration reports      PASS  build/views/reports, VDD 0.400% of 3.0%, VDDA 0.0267% of 2.0%, 2 VDDA wires

Not run at this release
-----------------------

Metal density is left to chip integration. No stage maps a change onto
the spare cells yet, so the spares were checked by their own check and by
the review of ``doc/design_review.rst`` section 5, not by a metal-only
change. The lock did not apply to the two runs of ``make signoff``, as
noted above.

