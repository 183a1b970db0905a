===========
release-3.2
===========

Release 3.2 was made from a clean checkout of commit ``d81ca2b`` (tag
``v3.2``) with an empty build folder and the lock folder beside the
checkout, at 8 threads. ``make signoff`` built both levels from ``rtl/``,
ran a whole sign-off run of each, the top on the partition's passing
report, and then every own check. ``make release`` ran the release bars of
both levels side by side, ``make views`` built the hand-off views and
``make views-compare`` compared them with those of release 3.1. The kit's
extra DRC rules (``make extra-drc``) and the strict antenna deck (``make
antenna-strict``) ran on the top GDS of the same checkout. Before the tag,
``.ci/run`` passed on a fresh clone of the commit with an empty ``HOME``.

1 Results
---------

The table below gives the outcome of each step.

====================  =========================================================
Step                  Result
====================  =========================================================
``.ci/run``           ``11 passed, 0 failed``, exit 0, 21 minutes
``bhs_port``          SIGNOFF PASS, 31 passed, record within 2%, lock run
``bhs_top``           SIGNOFF PASS, 31 passed, record within 2%, lock run
Own checks            all pass, the clock check among them (insertion 2.259 ns)
``make signoff``      exit 0, 66 minutes
``make release``      exit 0, 16 minutes: SIGNOFF PASS at the release bars, both levels
``make views``        exit 0, 2 minutes
``views-compare``     exit 0, under a minute; report identical to the working build's
``make extra-drc``    SIGNOFF PASS of the drc check, 3 of 3 items, 8,278 s at 4 threads
``antenna-strict``    PASS, 0 markers, exit 0, 12 minutes
====================  =========================================================

The DEFs and netlists of both levels equal those of the working build of
the same commit byte for byte (``bhs_port`` ``6_final.def`` 68ce26a7,
``bhs_top`` ``6_final.def`` 5a4de5d6), so the figures of
``runs/clock-3.2.rst``, the README and the integration notes are those of
the release. The top GDS that the extra rules and the strict deck read has
the SHA-256 sum beginning 2fdbe09a.

2 Figures
---------

The main figures of the release build are listed below.

=========================================  ==================================
Figure                                     Release 3.2
=========================================  ==================================
Insertion delay (goal 2.40, limit 2.5 ns)  2.259 ns at ``u_phy_tx.g_word[9].value[20]``
Port-register skew (at most 300 ps)        141 ps
Flat setup, slow                           +0.042 ns
Flat hold, slow / fast                     +0.117 / +0.019 ns
``bhs_port`` setup / hold                  +0.269 / +0.078 ns, 20.21 mW
``bhs_top`` setup / hold                   +0.642 / +0.046 ns, 129.23 mW
Router violations                          0 at both levels
Global route overflow                      top 0; partition 8 tracks over the
                                           adjusted capacity on 6 Metal4
                                           edges, all with free tracks (open)
=========================================  ==================================

3 Views comparison
------------------

``make views-compare`` finds the size, pins, shapes and obstructions of
both abstracts equal to those of 3.1, 1,407 and 2,016 antenna lines
changed, and every timing view with the pins and arcs of 3.1. The shifts
arc by arc are listed in ``build/views/shifts_3.1``, and the integration
notes give the figures.

4 Not run or open
-----------------

The kit's extra rules judge the top with the partitions and SRAMs as
black boxes, and density was not checked. Their raw report of part
``extra5`` holds four M4.d markers, one on the top's Metal4 stub at each
partition's ``map_entry[1]`` pin, cut at the black-box edge; the command
does not count them. Merged over the whole hierarchy each of these
polygons holds 0.145 um2 against the rule's 0.144 um2, which the new own
check ``check-metal-area`` reads (0 of 18,881 polygons under the limit),
so the margin there is small. The partition's global routing ends 8
tracks over the adjusted capacity on 6 Metal4 edges, all with free
tracks, and its spare cells are 2.09% of its other cells (README).The other open items are listed in the README.
