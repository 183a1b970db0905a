f5-port-equiv
=============

The sign-off RTL comparison of the partition excepted every FIR register
(``[[retimed]]`` on ``u_fir.*``). Taken out, the comparison failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 249 s
           fail registers: 105 of 1997 registers' next states differ from the RTL: u_fir.line_epoch[0], ...
           note: 204 registers of the RTL have no partner: u_fir.high_q[19], ...
           note: 204 registers of the final netlist have no partner: u_fir.high_i[0][0], ...

Synthesis merged no FIR register and renamed none but by their index. It
named the bits of unpacked arrays by element (``line_epoch[0]`` for x[0]),
while the comparison's RTL reader numbers them over the whole array with
element 0 on top (``line_epoch[32]`` for x[0]). Array registers of a width
of one bit then paired with the wrong stage and differed, and the wider
ones had no partner. The only FIR bits that synthesis leaves out are
``acc_i[8:0]`` and ``acc_q[8:0]``, below the rounding point and never
read, which the comparison accepts.

Synthesis now numbers array bits as that reader does, and the exception is
removed. The partition was rebuilt from synthesis to the GDS at 4 threads
(setup +0.17 ns at the flow's finish, no router violations) and checked
with ``--only lock,design,bench,size,equiv,rtl``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 5 s
   PASS  bench        11 of 11 items passed, 28 s
   PASS  rtl          7 of 7 items passed, 100 s
           note: not a full proof: 120 of 6865 compare points rest on 20000 random cycles (u_fir.high_i[10], u_fir.high_i[11], u_fir.high_i[12] and 117 more)

The 120 points are all product bits of the multiplier stage
(``low_i``, ``low_q``, ``high_i``, ``high_q``, the middle bits of each
product). Synthesis builds the 13 x 6 products in radix-4 digits and the
reference holds rows of AND gates, and the comparison's proof gives up on
their middle bits. The equivalence tool proves the placed netlist and the
routed netlist equal to the RTL, registers and products included:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The figures before and after the change are listed below.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Synthesized cells               9,294        9,229
Synthesized area, SRAMs in      273,570 um2  273,308 um2
Placed cells with scan          10,725       10,662
Placed cell area with scan      217,543 um2  217,414 um2
Placed utilization              52.54%       52.51%
RTL comparison, random points   117          120
``[[retimed]]`` entries         1            0
==============================  ===========  ===========

A full proof in the sign-off comparison would need products of at most
13 x 5 bits. Splitting each coefficient into three 4-bit digits does that,
but costs 78 registers and 7,480 um2 of synthesized area, so it was not
done. The lock check was not applicable in this build, and coverage,
mutants and the layout checks of the sign-off command were not run.
