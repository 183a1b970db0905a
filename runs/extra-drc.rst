extra-drc
=========

The sign-off command's DRC of the top runs the kit's main rules only, as a
release does for a level of over 10,000 cells. The kit's extra rules run in
a configuration of their own, ``signoff/bhs_top_drc.toml``, with the same
locked limits, ``extra_rules = true`` and a patience of 8 (``make
extra-drc``, ``--only drc`` at 4 threads, its own output folder). The
command splits the deck into the main rules (front end, back end, wells)
and six parts of the extra rules, and runs them side by side.

Release 3.2
-----------

The kit's extra rules (``make extra-drc``, 4 threads) ran on the top GDS of
the release run, a clean checkout of commit d81ca2b (SHA-256 begins
``2fdbe09a``), beside the rest of that run. The drc check passed after
8,278 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8278 s
           note: black boxes, not checked inside: bhs_port (passed in build/bhs_port/signoff/report.json)
           note: density was not checked

The raw report of part ``extra5`` holds four M4.d markers (minimum
Metal4 area, 0.144 um2), one on the top's Metal4 stub at each partition's
``map_entry[1]`` pin, cut at the partition's black-box edge to 0.133 um2.
The command does not count them. Merged with the pin's own metal the
polygon holds 0.145 um2, which ``make -f scripts/checks.mk
check-metal-area`` reads on the whole hierarchy.

Release 3.0
-----------

The kit's extra rules ran with ``signoff/bhs_top_drc.toml`` (``--only
drc`` at 4 threads) on the top of the 3.0 build of commit f7eb2db, whose
DEFs and netlists the release build repeats byte for byte. The machine
ran the release build beside it. A first start stopped at once, because
the partition's report was being written again, and is not counted. The
run passed after 7,144 s with no marker in any part:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7144 s
           note: density was not checked

Release 2.1
-----------

The kit's extra rules ran on the metal-only top of the release 2.1 build, a
clean checkout of the release commit a08022e built with ``make signoff``
(``runs/release-2.1.rst``). The configuration is
``signoff/bhs_top_metal_eco_drc.toml`` of commit a60c385, copied into that
checkout: the 2.1 top's files, the same locked limits, ``extra_rules =
true`` and a patience of 8, run with ``--only drc`` at 4 threads. The
machine ran other work beside it.

It passed after 8,116 s (135 minutes) and found no marker in any part:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8116 s
           note: black boxes, not checked inside: bhs_port (passed in build/bhs_port_metal_eco/signoff/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The 2.1 partition's own sign-off run covers the kit's main and extra rules
on its GDS, and passed in the same build, so the extra rules are checked on
both levels of release 2.1.

Release 2.0
-----------

The run started at 05:41 on the top GDS of the build that the sign-off
runs of ``runs/f7-base-2.0.rst`` passed, whose DEFs, netlists and geometry
the release build of ``runs/release-2.0.rst`` repeats. The machine ran the
release build beside it.

It passed after 8,320 s (139 minutes) at 4 threads. It found no marker in
any part, the eight black-box markers of release 1.1 included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8320 s
           note: black boxes, not checked inside: bhs_port (passed in build/bhs_port/signoff/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules; drc_violations = 0

The parts started 4 minutes into the run and finished as listed below.

==============  =====================  ========
Part            Finished after         Markers
==============  =====================  ========
main rules      17 to 20 m             0
extra part 1    13 m                   0
extra part 2    5 m                    0
extra part 3    11 m                   0
extra part 5    14 m                   0
extra part 0    98 m                   0
extra part 4    135 m                  0
==============  =====================  ========

The partition's own sign-off run, whose DRC covers the kit's main and extra
rules on its GDS, passed in the release build, so the kit's extra rules are
checked on both levels of release 2.0.

Release 1.1
-----------

The runs below used ``signoff/bhs_top_eco_drc.toml`` of release 1.1, on
the top of the release 1.1 ECO build.

First run, on an earlier ECO build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run started at the beginning of the ECO work, on the top GDS of
the first ECO layout. It was stopped after 95 minutes, when the ECO stage
changed (the tie flags were stitched into the scan chains) and that GDS
was no longer the final one. By then the main rules and four of the six
extra parts had finished:

==============  ==========  ========================================
Part            Time        Markers
==============  ==========  ========================================
main rules      17 to 20 m  4 of ``M2.b``
extra part 1    13 m        0
extra part 2    5 m         0
extra part 3    11 m        0
extra part 5    14 m        4 of ``M4.d``
extra part 0    over 95 m   not finished (181 rules)
extra part 4    over 95 m   not finished (latch-up rules ``LU.c``, ``LU.c1``)
==============  ==========  ========================================

Markers
~~~~~~~

The eight markers lie one of each rule in every partition, at the same
place in each: ``M2.b`` at (487.145, 739.72) um in the partition on net
``bus_data[71]``, and ``M4.d`` at (446.3, 744.7) um on net
``map_entry[2]``. Both lie inside the partition's footprint, which the
command treats as a black box whose own run passed, so it counts neither.
The release 1.0 top has the same four ``M2.b`` markers at the same places.

They are not in the layout. The command builds its layout of a black box
from the partition's merged shapes near the top's metal, and the flow's
streaming gives every routed shape a net-name property that the via cells
lack, so the merge keeps the via pads apart and drops them. Without its
Via1 pad, the partition's Metal2 wire and the router's patch on
``bus_data[71]`` stand 45 nm apart (``M2.b``), and without its Via3 and
Via4 pads the Metal4 patch on ``map_entry[2]`` has an area of 0.104 um2
(``M4.d``, at least 0.144). The kit's decks were run on 20 x 20 um clips
around the markers:

======================================  =======  =======
Clip                                    M2.b     M4.d
======================================  =======  =======
the command's black-box layout          1        1
top GDS, flattened                      0        0
partition GDS                           0        0
======================================  =======  =======

In the layout the Metal2 is one polygon with no gap and the Metal4 patch
has 0.1449 um2. No marker lies in the design, so nothing was changed.

Final run
~~~~~~~~~

The final run started at 01:20 on the top GDS of the ECO build whose
DEFs, netlists and geometry the release build of ``runs/release-1.1.rst``
repeats. It passed after 6,451 s (107.5 minutes) at 4 threads:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6451 s
           note: black boxes, not checked inside: bhs_port (passed in build/bhs_port_eco/signoff/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules; drc_violations = 0

==============  =====================  ========================================
Part            Finished after         Markers
==============  =====================  ========================================
main rules      16 to 19 m             4 of ``M2.b``, inside the partitions
extra part 1    12 m                   0
extra part 2    5 m                    0
extra part 3    10 m                   0
extra part 4    105 m                  0 (latch-up rules)
extra part 5    14 m                   4 of ``M4.d``, inside the partitions
extra part 0    83 m                   0 (181 rules)
==============  =====================  ========================================

The eight markers are the ones described above, at the same places, and
the command did not count them. The partition's own sign-off run, whose
DRC covers the kit's main and extra rules on its GDS, passed. The kit's
extra rules are therefore checked on both levels of release 1.1.

Not checked
-----------

Metal density. Chip integration runs its own DRC on the assembled chip
(integration notes, section 11). The stricter antenna deck ran on the top
of release 2.0 (``runs/antenna-strict.rst``).

Release 3.4
-----------

The kit's extra rules (``make extra-drc``, 4 threads) ran on the top GDS of
the working build of ``b078d22``, which ``strmcmp`` finds equal to the top
GDS of the 3.4 release run (clean checkout of ``085955f``). The drc check
passed after 6,624 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6624 s
           note: black boxes, not checked inside: bhs_port (passed in build/bhs_port/signoff/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The raw report of part ``extra5`` holds four ``M4.d`` markers of 0.2 x
0.52 um (0.104 um2), one in each partition's footprint at (507.26, 744.705)
um of the partition, 3.7 um under its north edge. The command does not
count markers inside a black box whose own run passed, and the partition's
own sign-off DRC passes. The merged Metal4 check of the whole hierarchy
passes in the same build (0 of 18,027 polygons under 0.144 um2). Merged
over the flattened top GDS of the release run, by a KLayout region query
around each marker that is not kept in the repository, the Metal4 polygon
at each marker holds 0.1449 um2, so the markers come from the command's
black-box layout, as in release 1.1.
