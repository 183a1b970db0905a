f5-signoff
==========

Whole sign-off runs of both levels on the outline fixed at RTL freeze,
the partition at 6 cores and the top at 8, the top on the partition's
passing report. Both configurations now hold their level to its outline
by a die area goal.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  lvs          10 of 10 items passed, 291 s
   PASS  ir           2 of 2 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 417 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bhs_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        42 of 42 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  ir           3 of 3 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  lvs          12 of 12 items passed, 456 s
   PASS  drc          3 of 3 items passed, 535 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults

The main figures of the two runs are listed below.

=============================  ==============  ===============
Figure                         bhs_port        bhs_top
=============================  ==============  ===============
Setup slack, worst (ns)        +0.098          +0.307
Hold slack, worst (ns)         +0.042          +0.053
Static IR drop, worst          0.12% (1.4 mV)  0.42% (5.0 mV)
Power, workload (mW)           25.6            158
Placed cells                   11,610          15,713
Die area (um2)                 615,724         4,474,601
Port-register skew (ps)        69              133
=============================  ==============  ===============

Before these, the partition's first run failed ir and record (see
``f5-outline``), and a run of the top made while the partition's report
was being rewritten stopped drc, lvs, power, ir and levels for want of it.
Its other figures, with the power of a run of that check alone, were
recorded for the final run.

Notes that both runs print and that no check fails on: the partition's
equivalence rests on 20,000 random cycles for 117 of 6,955 compare points
(``u_fir.low_i`` and others), both levels compare only with scan_en at 0,
and the PHY's power and timing are estimates from its views. Mutants
survive as before: 8, 17 and 21 in the partition, 12, 19 and 107 at the
top. Metal density is not checked by either run, the kit's extra DRC rules
were not run at the top (over 10,000 cells), and no antenna deck stricter
than the kit's was run on the top's GDS.
