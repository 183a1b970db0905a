release-1.0
===========

Release 1.0 was made from a clean checkout of commit ``57ef7b5`` with an
empty build folder. ``make signoff`` rebuilt both levels from the RTL to
the GDS at 8 threads, ran a whole sign-off run of each level, the top on
the partition's passing report, and then every own check. It took 23
minutes. ``make release`` then ran the sign-off command's release bars on
both levels of the same build, in 13 minutes.

make signoff
------------

Both sign-off runs passed, and the record check found every main figure
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bhs_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... synth_cells=8480 die_area_um2=4.5177e+06 cell_area_um2=3.11e+05
   wire_length_um=1.8514e+06 power_mw=161.53 period_ns=7.14
   setup_slack_ns=0.62972 hold_slack_ns=0.078113

The own checks all passed:

.. code-block:: text

   SCAN SHIFT PASS             (partition, 2 chains of 1,085 and 1,086)
   SCAN SHIFT PASS             (top, 11 chains)
   SHIFT CUT PASS
   FOUR STATE PASS
   FLAT TIMING PASS            setup slow +0.363 ns, hold fast +0.066 ns
   PARTITION UTILIZATION PASS  52.4% against 52% +/- 1
   CLOCK REPORT PASS           insertion 2.361 ns, port-register skew 0.161 ns
   VDDA CURRENT PASS
   TARGETS PASS                outline 5.02:1, channels 29.76 um

make release
------------

Both levels passed the release bars. At a release the top's and the
partition's DRC leave out the kit's extra rules, since each level holds
more than 10,000 cells. Those rules were run once on the top's GDS
(``runs/extra-drc.rst``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 214 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 554 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off views and the integration reports of ``doc/integration.rst``
were then built from the same build with ``make views`` and ``make
integration-doc``.

Not covered
-----------

The sign-off command counts the partition's own testbench only outside a
release, so mutant 17 of the partition is caught there but not at the
release. Mutants 19 and 107 of the top survive both. Metal density is left
to chip integration.
