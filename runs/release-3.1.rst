===========
release-3.1
===========

Release 3.1 was made from a clean checkout of commit ``1731f64`` (tag
``v3.1``) with an empty build folder and the lock folder beside the
checkout, at 8 threads. ``make signoff`` built both levels from ``rtl/``,
ran a whole sign-off run of each, the top on the partition's passing
report, and then every own check. ``make release`` ran the release bars of
both levels side by side, ``make views`` built the hand-off views and
``make views-compare`` compared them with those of release 3.0.

1 Results
---------

The table below gives the outcome of each step.

===================  =========================================================
Step                 Result
===================  =========================================================
``bhs_port``         SIGNOFF PASS, 31 passed, record within 2%, lock run
``bhs_top``          SIGNOFF PASS, 31 passed, record within 2%, lock run
Own checks           all pass, the clock check among them (insertion 2.439 ns)
``make signoff``     exit 0, 54 minutes
``make release``     exit 0, 13 minutes: SIGNOFF PASS at the release bars, both levels
``make views``       exit 0, 2 minutes
``views-compare``    exit 0; report identical to the working build's
===================  =========================================================

The DEFs and netlists of both levels equal those of the working build of
the same commit byte for byte (``bhs_port`` ``6_final.def`` 70b0576c,
``bhs_top`` ``6_final.def`` 0c8e61e1), and so do the partition's clock
figures, so the figures of ``runs/clock-3.1.rst`` and the README are those
of the release.

2 Figures
---------

=========================================  ==================================
Figure                                     Release 3.1
=========================================  ==================================
Insertion delay (at most 2.5 ns)           2.439 ns at ``u_port0`` ``g_coef[5]``
Port-register skew (at most 300 ps)        114 ps
Flat setup, slow / fast                    +0.086 / +2.195 ns
Flat hold, slow / fast                     +0.091 / +0.015 ns
``bhs_port`` setup / hold                  +0.313 / +0.040 ns, 19.68 mW
``bhs_top`` setup / hold                   +0.630 / +0.061 ns, 127.71 mW
Global route overflow, router violations   0, 0 at both levels
=========================================  ==================================

3 Views comparison
------------------

``make views-compare`` finds the size, pins, shapes and obstructions of
both abstracts equal to those of 3.0, 1,546 and 2,042 antenna lines
changed, and every timing view with the pins and arcs of 3.0. The shifts
arc by arc are listed in ``build/views/shifts_3.0``, and the integration
notes give the figures.

4 Not run or open
-----------------

The strict antenna deck passed on the top GDS of the working build of this
commit, whose layout the release build repeats (``runs/antenna-strict.rst``).
The kit's extra DRC rules were not run on the 3.1 top: they took 7,144 s on
3.0, and the machine time went to the release run. The sign-off command's own DRC and antenna checks pass
on both levels. The other open items are listed in the README.
