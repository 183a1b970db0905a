release-3.0
===========

Release 3.0 was made from a clean checkout of commit ``f7eb2db`` (tag
``v3.0``) with an empty build folder and the lock folder beside the
checkout, at 8 threads. ``make signoff`` built both levels from ``rtl/``,
ran a whole sign-off run of each, the top on the partition's passing
report, and then every own check (65 minutes). ``make release`` ran the
release bars of both levels side by side (15 minutes), and ``make views``
built the hand-off views (2 minutes).

1 Results
---------

The table below gives the outcome of each step.

===================  =========================================================
Step                 Result
===================  =========================================================
``bhs_port``         SIGNOFF PASS, 31 passed, record within 2%, lock run
``bhs_top``          SIGNOFF PASS, 31 passed, record within 2%, lock run
Release bars         SIGNOFF PASS at both levels
Own checks           all pass but the clock check (insertion 2.581 ns of 2.5 ns)
``make signoff``     exit 2, from the clock check alone
``make views``       PASS
``views-compare``    failed at this commit on the byte comparison of the LEF
===================  =========================================================

The DEFs and netlists of both levels equal those of the working build of
the same commit byte for byte (``bhs_port`` ``6_final.def`` 9c694c1a,
``bhs_top`` ``6_final.def`` ffa8ba9d), so the figures of
``runs/power-3.0.rst`` are those of the release.

2 Views comparison
------------------

At ``f7eb2db`` ``make views-compare`` compared the abstracts byte for byte
and stopped at the pins' antenna figures, which follow the new wiring.
Commit ``75eb4f9`` compares the abstracts without those figures, counts
them apart, and fails on a moved pin shape. Run on the views of the
working build, which equal these, it finds the size, pins, shapes and
obstructions of both abstracts equal to 2.1's, 1,502 and 2,143 antenna
lines changed, and every timing view with the pins and arcs of 2.1. The
integration notes give the figures.

3 Not run or open
-----------------

The clock insertion delay stays over its planned value
(``runs/power-3.0.rst`` section 4). The kit's extra DRC rules and the
strict antenna deck ran on the top GDS of the working build of this
commit, whose layout the release build repeats (``runs/extra-drc.rst``,
``runs/antenna-strict.rst``).
