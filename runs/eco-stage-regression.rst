eco-stage-regression
====================

The functional ECO stage of release 1.1 named its change in make: the FIR's
output registers as the ones to compare, and four FIR register groups as
the source of clock and reset for new registers. For release 2.0 the stage
takes the base, the patches and the sources as make variables and finds
the changed cones by comparing the two syntheses alone (``eco/README.rst``).
To check it, release 1.1 was built again from release 1.0 with the new
stage, and every result was compared with the release 1.1 build of commit
``7566b2b``.

1 Run
-----

The inputs were the sources of release 1.0 (commit ``57ef7b5``), the patch
``eco/rounding.patch`` of commit ``7566b2b``, and copies of the 1.0
partition and top builds from that release build. The stage ran at 8
threads, as release 1.1 did, and took one minute:

.. code-block:: text

   make eco ECO_SOURCES=SRC10 ECO_PATCHES=rounding.patch \
            ECO_BASE=BASE/bhs_port ECO_TOP_BASE=BASE/bhs_top ECO_OUT=OUT

A second call with the same inputs made no synthesis or layout step again.
The copy of the sources, the cone comparison and the equivalence proof run
at every call.

2 Finding the cones without a register list
-------------------------------------------

A first version compared the structure of every register's cone and found
669 registers changed, in ``u_route``, ``u_buffer`` and ``u_cfg`` as well
as the FIR. The resynthesis had mapped that logic anew, for example a
comparison of ``u_route.pending`` with ``u_route.active_map`` built from
``a22oi`` gates in place of an ``xor2``, so structure alone cannot tell a
change. Random simulation of the cones then found only two registers
changed in function, ``u_fir.out_data[0]`` and ``u_fir.out_data[12]``. The
tie step of the new rounding subtracts the one that rounding up has just
added, so only the lowest bit of each lane changes, and no tie reaches a
saturation limit. The other 22 output bits of the two lanes have a new
structure that reads the new tie flags, but the same function.

The stage therefore takes a cone of new structure from the new synthesis
where another bit of its RTL vector changed in function, so that the
rounding and saturation logic shared along ``out_data`` is copied once. The
658 other cones of new structure were proven equal to the base's by ABC's
combinational equivalence check in about one second. The cone list then
reads:

.. code-block:: text

   registers compared  2197
   registers changed   24
   registers added     2
   registers removed   0
   function changed    2  (the others lie on the same vectors)
   proven equal        658  (new structure, same function)
   new cone cells      344
   new cone inputs     109
   old cone cells      101  (frozen synthesis)
   new cone nets       346
   function changed in u_fir.out_data[0]$_DFF_PN0_ D
   function changed in u_fir.out_data[12]$_DFF_PN0_ D

The new registers now take clock and reset from the nearest of the 1,883
base registers that share ``clk`` and ``rst_n`` with them in the new
synthesis, where release 1.1 listed four FIR groups. The nearest registers
with room on their nets are the same, so the connections are the same:

.. code-block:: text

   CLK of u_fir.acc_low_zero_i$_DFF_PN0_ from u_fir.high_q\[30\]$_DFF_PN0_ (clknet_leaf_91_clk)
   CLK of u_fir.acc_low_zero_q$_DFF_PN0_ from u_fir.acc_sb\[1\]$_DFF_PN0_ (clknet_leaf_190_clk)
   scan: u_fir.acc_low_zero_q$_DFF_PN0_ in front of u_fir.high_i\[2\]$_DFF_PN0_, from u_fir.high_q\[5\]

3 Comparison with release 1.1
-----------------------------

The table compares the regression build with the release 1.1 build. Files
marked identical are equal byte for byte.

=======================================  ======================  ======================
Result                                   Release 1.1             Regression
=======================================  ======================  ======================
Netlist of the patched RTL               \-                      identical
Registers changed, added                 24, 2                   24, 2 (same names)
New cone cells, inputs, nets             344, 109, 346           344, 109, 346
Old cone cells                           101                     101
Cone inputs, cells and registers         \-                      identical
(``cone.tcl``)
ECO record (``5_eco_functional.txt``)    \-                      identical
Cells added, removed, resized, moved     346, 102, 0, 0          346, 102, 0, 0
Nets routed again                        571                     571
Setup and hold slack after the ECO       +0.146, +0.108 ns       +0.146, +0.108 ns
Partition DEF, netlist, SDC, SPEF        \-                      identical
Partition LEF and Liberty, 3 corners     \-                      identical
Top DEF, netlist, SDC, SPEF, record      \-                      identical
Partition and top GDS                    \-                      same layout, other
                                                                 time stamps
Equivalence of the routed partition      EQUIVALENT (exit 0)     EQUIVALENT (exit 0)
=======================================  ======================  ======================

The differences are these:

* The cone list counts all 2,197 registers, clock gates and SRAMs that
  both syntheses have, where release 1.1 matched 30 by name and listed the
  four unchanged ones. It adds the lines on removed registers, function,
  proof and clock sources. ``cone.tcl`` counts 2,173 unchanged registers
  in place of 4 and adds the groups of clock and reset sources and the list
  of removed registers.
* The GDS files differ only in their library and cell dates. KLayout's
  layout comparison finds them equal, and a record-by-record reading finds
  no other record type that differs.

4 Shared pieces of the partition flow
-------------------------------------

The routed slack procedure now lies once in ``flow/scripts/routed_slack.tcl``
for the ECO stage and the post-route repair, and the per-corner view recipe
once in ``tools/partition_views.mk`` for the partition flow and the ECO
stage. The post-route repair was run again on copies of the 1.0 partition
and top databases: ``5_4_eco.odb``, its SPEF and its report came out equal
byte for byte at both levels (86 cells added and 27 resized at the top, no
change in the partition). The views recipe gives the same commands, with
the corner loop now printed on one line. A changed script of the flow
starts the partition flow again from its netlist database at the next
``make port``, so the next full build of release 2.0 rebuilds all stages.

5 Checks seen to fail
---------------------

The stage's own checks were run once on bad inputs:

* ``make eco`` with no patch in ``eco/`` stopped before any step,
  ``No ECO patch: eco/ holds no *.patch and ECO_PATCHES is empty``.
* The cone step on two equal netlists stopped with ``the two syntheses
  have the same register cones``.
* On a new netlist in which ``u_fir.high_q[30]`` was clocked from a clock
  gate, it stopped with ``CLK of u_fir.high_q[30]$_DFF_PN0_ has a new clock
  or reset source``.
* The proof of ``u_fir.out_data[0]`` against its release 1.0 cone gave a
  counterexample. With a single random pattern in place of 4,096, the
  simulation missed both changed bits, the proof named one of them, and the
  cone list and ``cone.tcl`` came out the same.

6 Not checked
-------------

* No sign-off run was made on the regression build. Its DEF and netlists
  equal those of the release 1.1 build, which passed.
* The stage has not run on the release 2.0 base, since no change for it
  exists yet.
* The vector rule reads the vector from the register's instance name, as
  the partition's synthesis writes it. A synthesis that names registers
  otherwise would take fewer cones whole.
* A cone of new structure that the proof cannot decide within its limits
  (600 s, 1,000,000 conflicts) stops the stage. Products of the FIR were
  among the 658 proven cones here, but a change that restructures them
  further may not be proven.
* The stage places new cells and does not use the spare cells of release
  2.0, so it cannot yet make a metal-only change.
