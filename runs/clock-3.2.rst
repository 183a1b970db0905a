=========
clock-3.2
=========

Release 3.2 gives the partition a designed clock structure in place of
the tree builder's stock result. Its first step reads the partition's own
tree on the release 3.1 layout, register kind by register kind, so that
the stage budget of the new tree starts from measured levels. Every
figure below is the late clock arrival behind the partition's ``clk`` pin,
read on the partition alone with its sign-off extraction
(``slow_1p08V_125C.spef``), the functional constraints
(``constraints/bhs_port_func.sdc``, with their 5% OCV derate), propagated
clocks and the kit's slow Liberty, as ``scripts/checks.mk`` lists it.

1 Release 3.1 partition tree
----------------------------

The figures come from the working build of release 3.1, commit
``1731f64``. The 3.1 release run found its DEFs and netlists byte-equal
to that build (``runs/release-3.1.rst``). They were made with::

    make -f scripts/checks.mk port-tree-segments CHECKS_OUT=build/checks_seg
    make -f scripts/checks.mk port-tree-segments-bad CHECKS_OUT=build/checks_seg

The first target runs ``scripts/port_tree_segments.tcl`` (slow corner),
``scripts/bank_shift_hold.tcl`` with ``SHIFT_GROUPS=gates`` (shift mode,
``constraints/bhs_port_shift.sdc``, ``fast_1p32V_m40C.spef`` and the fast
libraries) and ``scripts/port_tree_segments.py``, which adds each driven
net's routed wire from the partition's ``6_final.def``. The second fails,
as it must, on a gate pattern that names no gate
(``no clock gate matches u_fir.no_such_bank*``) and on a cut stage list.

1.1 Reading
~~~~~~~~~~~

The registers fall into four kinds. Port registers are those behind a
data input or ahead of a data output, as the partition flow's clock
figures count them (``flow/scripts/bhs_port_clock_figures.tcl``). A gated
register is put in the group of the clock gate on its clock path, found
on that path (an ``sg13g2_slgcp_1`` whose output reaches the register's
clock pin), and the groups are named by the gate's RTL word: FIR bank
gates (``u_fir.g_bank[*]``, 8) and coefficient word gates
(``u_fir.g_coef[*]``, 24). The partition has no other gate. The 26 spare
registers count as ungated internal registers, and the SRAM clock pins
are left out.

The clock pin is given the edge that the top delivers, a 0.05 ns
transition (``PORT_PIN_SLEW``), in place of the constraints' driving cell,
as the partition flow's clock figures read it. With the driving cell
(``sg13g2_buf_4``) the pin's own 416 um net reads a 0.105 ns slew and
0.075 ns of wire, and every register reads about 0.095 ns later (latest
1.217 ns, port-register mean 1.131 ns).

The 1.108 ns baseline of the release 3.2 targets is the latest register
behind the partition's ``clk`` pin as the partition flow reads it (its
clock figures at a 0.05 ns pin transition), and the flat clock check reads
the same 1.108 ns (2.439 less 1.331 ns at ``u_port0``). It comes from the
partition flow with the 0.3 ns setup margin (``SETUP_SLACK_MARGIN`` in
``flow/bhs_port/config.mk``), which release 3.2 keeps. The flow's figures
time with the platform's copy of the slow Liberty and read 1.108 ns latest
and 1.022 ns port-register mean. This report times with the kit's Liberty
and reads 0.014 ns later at every register (1.122 and 1.036 ns). Run
with the platform's copy, it repeats the flow's figures to the picosecond.
Targets of release 3.2 are compared with like readings only.

The table below gives each kind with its number of cell stages from the
pin, its gates' own arrival at their ``CLK`` pin and the level at which
they hang, and the worst fast-corner shift hold into and out of each
gated group.

===========  =========  ======  ========  =====  ======  =====  ============  ==========  ===============  =================
Kind         Registers  Stages  Earliest  Mean   Latest  Gates  Gate arrival  Gate level  Shift hold into  Shift hold out of
===========  =========  ======  ========  =====  ======  =====  ============  ==========  ===============  =================
port         200        6       0.989     1.036  1.080   ..     ..            ..          ..               ..
internal     836        6       0.988     1.040  1.085   ..     ..            ..          ..               ..
bank         880        6       1.055     1.076  1.115   8      0.346-0.359   3           +0.082           +0.106
coefficient  288        7       1.062     1.095  1.122   24     0.601-0.637   5           +0.093           +0.125
===========  =========  ======  ========  =====  ======  =====  ============  ==========  ===============  =================

Every port register is ungated (200 of 200). The bank group's shift hold
repeats the figures of ``make -f scripts/checks.mk bank-shift-hold``
(+0.082 and +0.106 ns), since the registers behind the bank gates are
exactly the ``u_fir.bank_*`` words. The worst paths of each group are
listed below.

Worst shift hold paths of each gated group, fast corner, shift mode.

===========  =========  ==========  =======================================  ==========================================
Group        Direction  Slack (ns)  Start                                    End
===========  =========  ==========  =======================================  ==========================================
bank         into       +0.082      ``u_fir.pre_sb[0]$_DFF_PN0_``            ``u_fir.bank_epoch[20]$_DFF_PN0_/SCD``
bank         out of     +0.106      ``u_fir.bank_sb[18]$_DFF_PN0_``          ``u_fir.bank_sb[31]$_DFF_PN0_/SCD``
coefficient  into       +0.093      ``u_fir.pre_coef[4]$_DFF_PN0_``          ``u_fir.g_coef[9].value[8]$_DFF_PN0_/SCD``
coefficient  out of     +0.125      ``u_fir.g_coef[11].value[8]$_DFF_PN0_``  ``u_fir.g_coef[5].value[4]$_DFF_PN0_/SCD``
===========  =========  ==========  =======================================  ==========================================

1.2 Where the time goes
~~~~~~~~~~~~~~~~~~~~~~~

Wire delay is small on every path: 0.036 to 0.062 ns in all from the pin
to the register, at most 0.025 ns on one stage. The rest, 0.94 to
1.08 ns, is cell delay, 0.115 to 0.221 ns a level, so the arrival follows
the number of levels and the load each cell drives. The long nets show as
cell delay and slew of their driver: the first buffer (``buf_8``) drives
400 um to the second level in 0.167 ns, ``clkbuf_1_0_0_clk``
(``buf_16``) drives 1,125 um in 0.171 ns, and the fourth-level ``buf_8``
drive 468 to 778 um in 0.156 to 0.166 ns with 0.103 to 0.115 ns slews.
The slowest stages are weak cells and the cells they feed. The ``buf_4``
leaves of the latest ungated registers take 0.188 and 0.197 ns, and the
``buf_2`` at the head of the latest bank group takes 0.202 ns and leaves
a 0.142 ns slew, on which the next ``buf_8``, driving 518 um, takes
0.221 ns.

Ungated registers sit six levels behind the pin (0.99 to 1.09 ns). The
bank gates hang at the third level, 0.346 to 0.359 ns behind the pin,
below the first buffer and one second-level ``buf_16``. The gate takes
0.15 to 0.20 ns, and three buffer levels below it reach the 110
registers of its bank, so a bank register is also six cells from the pin
and reads 1.055 to 1.115 ns. The coefficient gates hang at the fifth
level, 0.601 to 0.637 ns behind the pin. The gate takes 0.14 to 0.16 ns
and two buffer levels follow, seven cells in all, 1.062 to 1.122 ns. The
latest register of the partition is a coefficient word
(``g_coef[5].value[0]``, 1.122 ns) and the bank words follow within
0.007 ns.

1.3 Segment tables
~~~~~~~~~~~~~~~~~~

Each table gives the late clock path to one register, one cell a row,
numbered by its level from the pin. Wire in is the wire delay into the
cell's input, and slew out, wire out and the layers belong to the net
that the cell drives. A level is named by its place in the path (tree, gate,
gated tree, leaf), not by the tree builder's instance names.

Latest ungated port register: ``u_capture.cap_bus_data[6]$_DFF_PN0_/CLK``

==========  =======================================  =========  ============  =========  =============  =============  ========================================  ============
Segment     Instance                                 Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                    Arrival (ns)
==========  =======================================  =========  ============  =========  =============  =============  ========================================  ============
0 pin       ``clk``                                  port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2           0.000
1 tree      ``clkbuf_0_clk``                         buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10         0.173
2 tree      ``clkbuf_1_0_0_clk``                     buf_16     0.006         0.171      0.082          1125           Metal5 607, Metal4 516, Metal2 2          0.350
3 tree      ``clkbuf_3_2_0_clk``                     buf_2      0.022         0.154      0.050          8              Metal3 8                                  0.525
4 tree      ``clkbuf_4_2__f_clk``                    buf_8      0.001         0.166      0.109          778            Metal5 593, Metal4 184                    0.692
5 tree      ``clkbuf_5_11__f_clk``                   buf_8      0.015         0.174      0.065          197            Metal4 114, Metal5 83                     0.881
6 leaf      ``clkbuf_leaf_89_clk``                   buf_4      0.008         0.188      0.079          110            Metal4 83, Metal5 22, Metal2 4, Metal3 1  1.077
7 register  ``u_capture.cap_bus_data[6]$_DFF_PN0_``  sdfrbpq_1  0.004         0.000      0.079          ..             ..                                        1.080
==========  =======================================  =========  ============  =========  =============  =============  ========================================  ============

Earliest ungated port register: ``u_fir.out_data[11]$_DFF_PN0_/CLK``

==========  ================================  =========  ============  =========  =============  =============  =================================  ============
Segment     Instance                          Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                             Arrival (ns)
==========  ================================  =========  ============  =========  =============  =============  =================================  ============
0 pin       ``clk``                           port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2    0.000
1 tree      ``clkbuf_0_clk``                  buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10  0.173
2 tree      ``clkbuf_1_0_0_clk``              buf_16     0.006         0.171      0.082          1125           Metal5 607, Metal4 516, Metal2 2   0.350
3 tree      ``clkbuf_3_0_0_clk``              buf_16     0.022         0.135      0.029          41             Metal4 34, Metal5 7                0.506
4 tree      ``clkbuf_4_0_0_clk``              buf_8      0.002         0.156      0.103          557            Metal5 301, Metal4 255, Metal3 1   0.664
5 tree      ``clkbuf_5_2__f_clk``             buf_8      0.009         0.171      0.065          224            Metal4 113, Metal5 111             0.844
6 leaf      ``clkbuf_leaf_27_clk``            buf_8      0.006         0.137      0.048          85             Metal3 44, Metal2 42               0.987
7 register  ``u_fir.out_data[11]$_DFF_PN0_``  sdfrbpq_1  0.002         0.000      0.048          ..             ..                                 0.989
==========  ================================  =========  ============  =========  =============  =============  =================================  ============

Latest ungated internal register: ``u_route.active_map[0]$_DFF_PN0_/CLK``

==========  ===================================  =========  ============  =========  =============  =============  =================================  ============
Segment     Instance                             Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                             Arrival (ns)
==========  ===================================  =========  ============  =========  =============  =============  =================================  ============
0 pin       ``clk``                              port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2    0.000
1 tree      ``clkbuf_0_clk``                     buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10  0.173
2 tree      ``clkbuf_1_0_0_clk``                 buf_16     0.006         0.171      0.082          1125           Metal5 607, Metal4 516, Metal2 2   0.350
3 tree      ``clkbuf_3_1_0_clk``                 buf_8      0.025         0.139      0.032          9              Metal3 9                           0.513
4 tree      ``clkbuf_4_1_0_clk``                 buf_8      0.001         0.166      0.115          468            Metal4 235, Metal5 232             0.680
5 tree      ``clkbuf_5_8__f_clk``                buf_8      0.010         0.189      0.083          260            Metal5 172, Metal4 87              0.878
6 leaf      ``clkbuf_leaf_69_clk``               buf_4      0.008         0.197      0.076          71             Metal3 36, Metal2 35               1.084
7 register  ``u_route.active_map[0]$_DFF_PN0_``  sdfrbpq_1  0.001         0.000      0.076          ..             ..                                 1.085
==========  ===================================  =========  ============  =========  =============  =============  =================================  ============

Earliest ungated internal register: ``spare_c06_sdfrbpq_0/CLK``

==========  =======================  =========  ============  =========  =============  =============  =================================  ============
Segment     Instance                 Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                             Arrival (ns)
==========  =======================  =========  ============  =========  =============  =============  =================================  ============
0 pin       ``clk``                  port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2    0.000
1 tree      ``clkbuf_0_clk``         buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10  0.173
2 tree      ``clkbuf_1_0_0_clk``     buf_16     0.006         0.171      0.082          1125           Metal5 607, Metal4 516, Metal2 2   0.350
3 tree      ``clkbuf_3_0_0_clk``     buf_16     0.022         0.135      0.029          41             Metal4 34, Metal5 7                0.506
4 tree      ``clkbuf_4_0_0_clk``     buf_8      0.002         0.156      0.103          557            Metal5 301, Metal4 255, Metal3 1   0.664
5 tree      ``clkbuf_5_2__f_clk``    buf_8      0.009         0.171      0.065          224            Metal4 113, Metal5 111             0.844
6 leaf      ``clkbuf_leaf_27_clk``   buf_8      0.006         0.137      0.048          85             Metal3 44, Metal2 42               0.987
7 register  ``spare_c06_sdfrbpq_0``  sdfrbpq_1  0.001         0.000      0.048          ..             ..                                 0.988
==========  =======================  =========  ============  =========  =============  =============  =================================  ============

Latest register behind a FIR bank gate: ``u_fir.bank_iq[516]$_DFF_PN0_/CLK``

============  =================================  =========  ============  =========  =============  =============  =================================  ============
Segment       Instance                           Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                             Arrival (ns)
============  =================================  =========  ============  =========  =============  =============  =================================  ============
0 pin         ``clk``                            port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2    0.000
1 tree        ``clkbuf_0_clk``                   buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10  0.173
2 tree        ``clkbuf_leaf_0_clk``              buf_16     0.020         0.150      0.042          83             Metal4 38, Metal3 35, Metal2 9     0.344
3 gate        ``u_fir.g_bank[2].u_gate.u_gate``  slgcp_1    0.003         0.147      0.048          10             Metal3 7, Metal2 3                 0.494
4 gated tree  ``clkbuf_0__00148_``               buf_2      0.000         0.202      0.142          168            Metal5 150, Metal4 17, Metal3 2    0.696
5 gated tree  ``clkbuf_2_0__f__00148_``          buf_8      0.005         0.221      0.116          518            Metal5 320, Metal4 197, Metal3 1   0.923
6 leaf        ``clkbuf_leaf_4__00148_``          buf_8      0.019         0.169      0.053          149            Metal5 91, Metal4 57               1.110
7 register    ``u_fir.bank_iq[516]$_DFF_PN0_``   sdfrbpq_1  0.005         0.000      0.054          ..             ..                                 1.115
============  =================================  =========  ============  =========  =============  =============  =================================  ============

Earliest register behind a FIR bank gate: ``u_fir.bank_iq[340]$_DFF_PN0_/CLK``

============  =================================  =========  ============  =========  =============  =============  ==========================================  ============
Segment       Instance                           Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                      Arrival (ns)
============  =================================  =========  ============  =========  =============  =============  ==========================================  ============
0 pin         ``clk``                            port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2             0.000
1 tree        ``clkbuf_0_clk``                   buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10           0.173
2 tree        ``clkbuf_leaf_1_clk``              buf_16     0.007         0.161      0.064          754            Metal5 541, Metal4 208, Metal3 3, Metal2 2  0.341
3 gate        ``u_fir.g_bank[4].u_gate.u_gate``  slgcp_1    0.018         0.202      0.096          28             Metal3 22, Metal2 6                         0.562
4 gated tree  ``clkbuf_0__00150_``               buf_8      0.001         0.188      0.093          460            Metal5 291, Metal4 170                      0.751
5 gated tree  ``clkbuf_2_2__f__00150_``          buf_8      0.008         0.158      0.054          168            Metal5 129, Metal4 38                       0.917
6 leaf        ``clkbuf_leaf_7__00150_``          buf_8      0.005         0.133      0.050          145            Metal4 87, Metal5 54, Metal2 4              1.054
7 register    ``u_fir.bank_iq[340]$_DFF_PN0_``   sdfrbpq_1  0.001         0.000      0.050          ..             ..                                          1.055
============  =================================  =========  ============  =========  =============  =============  ==========================================  ============

Latest register behind a coefficient word gate: ``u_fir.g_coef[5].value[0]$_DFF_PN0_/CLK``

============  ======================================  =========  ============  =========  =============  =============  ==========================================  ============
Segment       Instance                                Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                      Arrival (ns)
============  ======================================  =========  ============  =========  =============  =============  ==========================================  ============
0 pin         ``clk``                                 port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2             0.000
1 tree        ``clkbuf_0_clk``                        buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10           0.173
2 tree        ``clkbuf_leaf_1_clk``                   buf_16     0.007         0.161      0.064          754            Metal5 541, Metal4 208, Metal3 3, Metal2 2  0.341
3 tree        ``clkbuf_3_6__f_clk``                   buf_8      0.017         0.132      0.040          51             Metal5 41, Metal4 9, Metal2 1               0.490
4 tree        ``clkbuf_leaf_4_clk``                   buf_8      0.003         0.121      0.047          99             Metal5 66, Metal4 30, Metal3 1, Metal2 1    0.615
5 gate        ``u_fir.g_coef[5].u_gate.u_gate``       slgcp_1    0.004         0.162      0.061          19             Metal2 10, Metal3 9                         0.780
6 gated tree  ``clkbuf_0__00155_``                    buf_4      0.001         0.193      0.089          137            Metal4 114, Metal5 22, Metal3 1             0.974
7 leaf        ``clkbuf_leaf_1__00155_``               buf_8      0.003         0.142      0.039          74             Metal4 45, Metal5 29                        1.119
8 register    ``u_fir.g_coef[5].value[0]$_DFF_PN0_``  sdfrbpq_1  0.003         0.000      0.039          ..             ..                                          1.122
============  ======================================  =========  ============  =========  =============  =============  ==========================================  ============

Earliest register behind a coefficient word gate: ``u_fir.g_coef[19].value[10]$_DFF_PN0_/CLK``

============  ========================================  =========  ============  =========  =============  =============  ==========================================  ============
Segment       Instance                                  Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                      Arrival (ns)
============  ========================================  =========  ============  =========  =============  =============  ==========================================  ============
0 pin         ``clk``                                   port       0.000         0.000      0.050          416            Metal4 396, Metal3 18, Metal2 2             0.000
1 tree        ``clkbuf_0_clk``                          buf_8      0.006         0.167      0.095          400            Metal5 219, Metal4 171, Metal3 10           0.173
2 tree        ``clkbuf_leaf_1_clk``                     buf_16     0.007         0.161      0.064          754            Metal5 541, Metal4 208, Metal3 3, Metal2 2  0.341
3 tree        ``clkbuf_3_7__f_clk``                     buf_8      0.018         0.125      0.031          9              Metal3 9                                    0.484
4 tree        ``clkbuf_leaf_6_clk``                     buf_8      0.001         0.115      0.045          49             Metal2 24, Metal3 23, Metal4 3              0.599
5 gate        ``u_fir.g_coef[19].u_gate.u_gate``        slgcp_1    0.002         0.143      0.042          3              Metal3 2                                    0.744
6 gated tree  ``clkbuf_0__00168_``                      buf_2      0.000         0.153      0.083          121            Metal4 109, Metal5 12                       0.897
7 leaf        ``clkbuf_leaf_1__00168_``                 buf_2      0.002         0.163      0.066          27             Metal2 24, Metal3 3                         1.062
8 register    ``u_fir.g_coef[19].value[10]$_DFF_PN0_``  sdfrbpq_1  0.000         0.000      0.066          ..             ..                                          1.062
============  ========================================  =========  ============  =========  =============  =============  ==========================================  ============

1.4 Not checked
~~~~~~~~~~~~~~~

The tables are of the slow corner only, and the fast corner is read for
the shift holds alone. The second placement that the release 3.2 targets ask for
does not exist for 3.1, so the 0.13 ns spread between the 3.1 trials is
not read here. The top's tree is not part of this report.
