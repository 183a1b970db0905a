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

2 Choice
--------

The structure is chosen from the 3.1 tables of section 1. Wire is 0.036
to 0.062 ns of a whole path, and every cell stage costs 0.115 to
0.221 ns, so the arrival follows the number of cell stages. The plan's
candidates were taken as follows.

- Root buffer at the pin, taken. A row of ``sg13g2_buf_16`` stands just
  inside the pin in place of ``clkbuf_0_clk`` (``sg13g2_buf_8``, 416 um
  inside), so it is not an added stage, and the pin's own net shrinks to
  about 50 um.
- Fixed upper tree drawn by script with the tree builder below it,
  replaced by a whole tree laid by the script. The tree builder's levels
  were the cost: it finds its own number of levels, six or seven cell
  stages from the pin at 0.115 to 0.221 ns each, and it put a ``buf_2``
  at the head of a bank's gated tree and ``buf_4`` leaves under the
  latest ungated registers. Below a fixed upper tree it would still lay
  those levels. The script lays every level from the placement down to
  the leaves, and the tree builder keeps the tree as laid (``CTS_ARGS`` in
  ``flow/bhs_port/config.mk``).
- Gates hung where their own levels below reach the leaves and placed by
  script, taken. A bank gate needs two levels below it and hangs on the
  root row, and a coefficient gate needs one and hangs one level lower.
  The trials of section 3 moved each gate a third of the way from its
  registers' centre towards the pin.
- Registers of one gated word kept together by placement, not taken. The
  wire of a whole path was 0.036 to 0.062 ns and at most 0.025 ns on one
  stage, and the gated nets were not the slow part: below the latest bank
  gate the ``buf_2`` and the ``buf_8`` take 0.202 and 0.221 ns on 168 and
  518 um. Keeping a word together could only shorten wires that cost a
  few hundredths of a nanosecond, while the cost lies in the cell stages,
  so the FIR's placement is left to its data paths.

With the root row and the gates hung by level, every register sits four
cell stages behind the pin, against six for the ungated registers and the
banks and seven for the coefficient words in 3.1. The table below gives
the expected gain of each segment of the path, at about 0.15 ns a stage.

======================================  ===========  ===========  ==================================
Segment                                 Stages, 3.1  Stages, 3.2  Expected gain
======================================  ===========  ===========  ==================================
first buffer                            1            1            none (pin net 416 to about 50 um)
ungated, levels above the leaf          4            2            about 0.30 ns
ungated, leaf                           1            1            none
bank, levels ahead of the gate          1            0            about 0.15 ns
bank, gate                              1            1            none
bank, levels below the gate             3            2            about 0.15 ns
coefficient, levels ahead of the gate   3            1            about 0.30 ns
coefficient, gate                       1            1            none
coefficient, levels below the gate      2            1            about 0.15 ns
======================================  ===========  ===========  ==================================

In all about 0.30 ns is expected on every ungated register and bank word
and about 0.45 ns on every coefficient word. On the reading of section 1
that puts the port registers' mean near 0.74 ns, the latest bank word
near 0.82 ns and the latest coefficient word near 0.67 ns.

3 Trials
--------

Every trial is the partition flow of release 3.1 with the hook
``flow/scripts/bhs_port_clock_tree.tcl`` as ``PRE_CTS_TCL`` and the tree
builder set to keep that tree, built at 8 threads from the synthesized
netlist of the 3.0 RTL, in a copy of the repository of its own. Each was extracted by the sign-off command
(``signoff run signoff/bhs_port.toml --only parasitics``) and read with
``make -f scripts/checks.mk port-tree-segments`` at the slow corner (kit
Liberty, 0.05 ns pin edge), and again with the fast libraries and the
fast SPEF. These are trial builds. Their figures are not those of the
release build.

Every trial has the structure of section 2: root row of
``sg13g2_buf_16`` at the pin (stage 1), loads clustered by recursive
bisection in x or y up to the fanout limit of 8, levels built bottom-up
(ungated registers, ``sg13g2_buf_8`` leaves at stage 4, ``sg13g2_buf_16``
at stages 3 and 2, root row). Each gate gets its own levels below it,
the one directly under the gate of ``sg13g2_buf_8`` placed beside the
gate, and is hung so that its registers are at stage 4 too: bank gates
(110 registers, two levels) on the root row at stage 2, coefficient gates
(12 registers, one level) driven by stage-2 buffers at stage 3. The
partition has 32 gates (8 bank, 24 coefficient), 1,036 ungated registers
and the two SRAMs' clock pins.

3.1 Runs
~~~~~~~~

The first table gives each trial's change with the worst setup and hold
slack of the post-route stage (the flow's own extraction) and the
partition flow's clock figures (platform Liberty, 0.05 ns pin edge),
which are the figures that the release goals are read on. In both
tables a ".." marks a figure that was not read.

=====  ========================================================  ===========  ===============
Trial  Change                                                    Setup, hold  Flow figures,
                                                                 (ns)         port mean,
                                                                              latest (ns)
=====  ========================================================  ===========  ===============
3.1    the release, stock tree                                   ..           1.022, 1.108
p1     root row fanout 8, each gate at its registers' centre     0.237,       0.702, 0.953
       with ``buf_8`` loads beside it                            0.097
p2     root row fanout 4 (p7 repeated p2 and gave the same       0.256,       0.655, 0.868
       figures)                                                  0.094
p3     p2 with ``sg13g2_buf_4`` under the gates                  0.223,       0.657, 0.975
                                                                 0.085
p4     p2 with ``buf_8`` at ungated stage 3                      0.204,       0.674, 0.865
                                                                 0.083
p5     p2 with ungated stages 2, 3 and 4 ``buf_8``, ``buf_8``,   0.112,       0.732, 0.947
       ``buf_4``, to match the ungated registers to the banks    0.093
p6     p2 with ungated stages 2, 3 and 4 ``buf_16``, ``buf_8``,  0.163,       0.687, 0.876
       ``buf_4``                                                 0.111
p8     p2 on a second placement                                  0.200,       0.703, 0.944
       (``GLOBAL_PLACEMENT_ARGS=-random_seed 2``)                0.091
p9     p2 with each gate 0.33 of the way from its registers'     0.216,       0.623, 0.876
       centre towards the pin                                    0.102
p10    p9 on the second placement                                0.188,       0.634, 0.874
                                                                 0.091
q1     p9 with a pull of exactly one third, the committed        0.213,       0.623, 0.890
       script (``c7b7937``)                                      0.092
q2     q1 on the second placement                                0.189,       0.631, 0.877
                                                                 0.094
=====  ========================================================  ===========  ===============

The second table gives the report's figures in ns: the mean and latest
late arrival behind the ``clk`` pin by kind of register at the slow
corner, the port and bank figures at the fast corner, and the worst
fast-corner shift hold into or out of a gated group.

=====  =====  ========  ============  ============  =====  ============  ==========
Trial  Port   Internal  Bank mean,    Coefficient   Fast   Fast bank     Shift hold
       mean   mean      latest        mean, latest  port   mean, latest
                                                    mean
=====  =====  ========  ============  ============  =====  ============  ==========
3.1    1.036  1.040     1.076, 1.115  1.095, 1.122  ..     ..            +0.082
p1     0.713  0.763     0.860, 0.972  0.866, 0.949  ..     ..            +0.071
p2     0.664  0.685     0.845, 0.884  0.771, 0.859  0.323  0.387, 0.419  +0.061
p3     0.666  0.693     0.911, 0.989  0.745, 0.846  ..     ..            +0.059
p4     0.684  0.716     0.847, 0.881  0.760, 0.834  0.326  0.388, 0.415  +0.076
p5     0.741  0.785     0.854, 0.894  0.796, 0.925  0.342  0.394, 0.426  +0.066
p6     0.695  0.735     0.840, 0.886  0.769, 0.847  0.329  0.384, 0.422  +0.059
p8     0.713  0.724     0.853, 0.960  0.785, 0.917  0.356  0.389, 0.464  +0.033
p9     0.632  0.693     0.823, 0.892  0.758, 0.880  0.307  0.376, 0.427  +0.062
p10    0.643  0.687     0.811, 0.890  0.770, 0.878  0.314  0.369, 0.424  +0.061
q1     0.633  0.697     0.822, 0.906  0.763, 0.877  0.307  0.376, 0.433  +0.044
q2     0.640  0.680     0.812, 0.893  0.767, 0.867  0.311  0.368, 0.425  +0.067
=====  =====  ========  ============  ============  =====  ============  ==========

3.2 Causes and fixes
~~~~~~~~~~~~~~~~~~~~

In p1 one root buffer drove 1,346 um of wire to 7 loads. The far loads
got 0.109 to 0.112 ns of wire in and a slow slew, so the next stage took
0.24 to 0.30 ns. With four loads for each root buffer (p2) the latest
register came 0.09 ns earlier.

The clock gate (``sg13g2_slgcp_1``, single strength) is slow on a long
or heavy net. In the first build of p1 each gate drove two ``buf_16`` at
their cluster centres and its output took 0.55 ns in the placement
estimate, so p1 as run has ``buf_8`` loads beside the gate, where the
gate takes 0.25 to 0.30 ns. With ``buf_4`` loads (p3) the gate is faster
but the ``buf_4`` on the 550 um gated net is slower, and the banks came
0.1 ns later. Dropped.

On the second placement (p8) the root net to a bank gate read 0.094 ns of
wire in against 0.062 ns, and on that slew the gate took 0.296 against
0.263 ns. The latest register moved by 0.076 ns between the placements,
over the 0.04 ns goal. Pulling each gate a third of the way from its
registers' centre towards the pin shortens its root net, and the
``buf_8`` loads beside it carry the rest of the way. p9 and p10 read
0.876 and 0.874 ns, and q1 and q2 0.890 and 0.877 ns, 0.013 ns apart.
q1 differs from p9 in the pull alone (exactly one third against 0.33)
and reads 0.014 ns later, so differences of that size between trials are
not read as effects. q1 is the committed script.

p4 moved the ungated registers 0.02 ns later at the cost of 0.05 ns of
setup slack and left the banks where they were. It was not kept.

3.3 Gated words against ungated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The match that the plan asks for, gated branches arriving with the
ungated leaves at both corners, is met only in part. In q1 the banks'
mean arrives about 0.19 ns after the port registers' mean at the slow
corner and 0.07 ns after it at the fast corner, and the coefficient
words' mean 0.13 and 0.06 ns after it. The order is that of 3.1 (gated after ungated), so shift paths
out of gated words keep a hold margin: the worst is +0.044 ns in q1 at
the fast corner on the sign-off extraction (3.1: +0.082 ns), on a path
from one bank word to another (``u_fir.bank_sos[12]`` to
``u_fir.bank_sos[15]``), which counts both into and out of the group.

Two trials tried to close the gap by slowing the ungated branches to
the banks. p5 (``buf_8``, ``buf_8``, ``buf_4`` at stages 2 to 4) raised
the port registers' mean to 0.732 ns and moved the latest register to an
SRAM ``A_CLK`` pin behind a ``buf_4`` leaf (0.947 ns). p6 (``buf_16``,
``buf_8``, ``buf_4``) raised the mean to 0.687 ns. On the report the
banks' distance from the port registers' mean fell from 0.18 ns (p2) to
0.11 ns (p5) and 0.15 ns (p6), but both trials cost 0.05 to 0.14 ns of
the flow's setup slack, and p5 made the latest register later, so both
were dropped.

3.4 Segment tables
~~~~~~~~~~~~~~~~~~

The tables below are copied from the slow-corner reports of q1 and q2.
They were made with the following commands, where ``TRIAL`` is the
trial's partition build folder and ``RESULTS`` its flow results
(``$TRIAL/orfs/results/ihp-sg13g2/bhs_port/base``); q2 adds
``GLOBAL_PLACEMENT_ARGS="-random_seed 2"`` to the first. The second
command runs the sign-off command's extraction before the flow's clock
figures. ::

    make -f tools/flow.mk finish BUILD=$TRIAL NUM_CORES=8
    make -f tools/flow.mk clock-figures BUILD=$TRIAL
    make -f scripts/checks.mk port-tree-segments CHECKS_OUT=$TRIAL/segments \
        PORT_NETLIST=$RESULTS/6_final.v PORT_DEF=$RESULTS/6_final.def \
        PORT_CLOCK_SPEF=$TRIAL/extraction/parasitics/slow_1p08V_125C.spef \
        PORT_FAST_SPEF=$TRIAL/extraction/parasitics/fast_1p32V_m40C.spef

The fast-corner reports add ``SLOW_LIBS='$(FAST_LIBS)'`` to the last
command and give it the fast SPEF as ``PORT_CLOCK_SPEF``.

The latest register of both placements is a bank word behind
``u_fir.g_bank[0]``. The gate hangs on ``clk_tree_root_2``, whose net
runs 992 um (q1) and 829 um (q2), reads 0.059 and 0.049 ns of wire in
and takes 0.267 and 0.260 ns, and the ``buf_8`` beside it drives 632 and
719 um in 0.220 and 0.221 ns. Those two cells, 0.48 ns together, are
why the latest bank word ends about 0.09 ns later than section 2
expected.

Latest register behind a FIR bank gate, q1: ``u_fir.bank_iq[683]$_DFF_PN0_/CLK``

============  =========================================  =========  ============  =========  =============  =============  ==========================================  ============
Segment       Instance                                   Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                      Arrival (ns)
============  =========================================  =========  ============  =========  =============  =============  ==========================================  ============
0 pin         ``clk``                                    port       0.000         0.000      0.050          51             Metal3 30, Metal2 21                        0.000
1 tree        ``clk_tree_root_2``                        buf_16     0.002         0.130      0.075          992            Metal4 585, Metal5 407                      0.132
2 gate        ``u_fir.g_bank[0].u_gate.u_gate``          slgcp_1    0.059         0.267      0.141          16             Metal3 9, Metal2 8                          0.459
3 gated tree  ``clk_u_fir_g_bank_0_u_gate_u_gate_l1_1``  buf_8      0.001         0.220      0.132          632            Metal5 336, Metal4 291, Metal3 3, Metal2 1  0.680
4 leaf        ``clk_u_fir_g_bank_0_u_gate_u_gate_l0_9``  buf_8      0.035         0.188      0.062          189            Metal4 105, Metal3 59, Metal2 25            0.902
5 register    ``u_fir.bank_iq[683]$_DFF_PN0_``           sdfrbpq_1  0.004         0.000      0.062          ..             ..                                          0.906
============  =========================================  =========  ============  =========  =============  =============  ==========================================  ============

Latest register behind a FIR bank gate, q2: ``u_fir.bank_iq[721]$_DFF_PN0_/CLK``

============  =========================================  =========  ============  =========  =============  =============  ================================  ============
Segment       Instance                                   Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                            Arrival (ns)
============  =========================================  =========  ============  =========  =============  =============  ================================  ============
0 pin         ``clk``                                    port       0.000         0.000      0.050          53             Metal3 35, Metal2 19              0.000
1 tree        ``clk_tree_root_2``                        buf_16     0.001         0.131      0.069          829            Metal4 443, Metal5 384, Metal3 2  0.132
2 gate        ``u_fir.g_bank[0].u_gate.u_gate``          slgcp_1    0.049         0.260      0.142          21             Metal2 14, Metal3 7               0.442
3 gated tree  ``clk_u_fir_g_bank_0_u_gate_u_gate_l1_0``  buf_8      0.001         0.221      0.134          719            Metal4 401, Metal5 316, Metal3 1  0.664
4 leaf        ``clk_u_fir_g_bank_0_u_gate_u_gate_l0_0``  buf_8      0.037         0.189      0.062          192            Metal3 90, Metal2 67, Metal4 34   0.890
5 register    ``u_fir.bank_iq[721]$_DFF_PN0_``           sdfrbpq_1  0.003         0.000      0.062          ..             ..                                0.893
============  =========================================  =========  ============  =========  =============  =============  ================================  ============

The latest ungated and coefficient registers of q1 share the root buffer
and the stage-2 ``buf_16`` (``clk_tree_s2_0``), which drives 1,226 um in
0.209 ns. The coefficient gate behind it takes 0.260 ns, and the latest
coefficient word ends at 0.877 ns, about 0.2 ns later than section 2
expected.

Latest ungated port register, q1: ``u_fir.out_data[0]$_DFF_PN0_/CLK``

==========  ===============================  =========  ============  =========  =============  =============  =========================================  ============
Segment     Instance                         Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                                     Arrival (ns)
==========  ===============================  =========  ============  =========  =============  =============  =========================================  ============
0 pin       ``clk``                          port       0.000         0.000      0.050          51             Metal3 30, Metal2 21                       0.000
1 tree      ``clk_tree_root_2``              buf_16     0.002         0.130      0.075          992            Metal4 585, Metal5 407                     0.132
2 tree      ``clk_tree_s2_0``                buf_16     0.062         0.209      0.118          1226           Metal4 648, Metal5 576, Metal2 1           0.403
3 tree      ``clk_tree_s3_0``                buf_16     0.031         0.188      0.079          694            Metal4 357, Metal5 335                     0.622
4 leaf      ``clk_tree_s4_0``                buf_8      0.016         0.149      0.050          146            Metal4 106, Metal5 33, Metal3 3, Metal2 3  0.787
5 register  ``u_fir.out_data[0]$_DFF_PN0_``  sdfrbpq_1  0.003         0.000      0.051          ..             ..                                         0.790
==========  ===============================  =========  ============  =========  =============  =============  =========================================  ============

Latest register behind a coefficient word gate, q1: ``u_fir.g_coef[2].value[2]$_DFF_PN0_/CLK``

==========  =========================================  =========  ============  =========  =============  =============  ================================  ============
Segment     Instance                                   Cell       Wire in (ns)  Cell (ns)  Slew out (ns)  Wire out (um)  Layers                            Arrival (ns)
==========  =========================================  =========  ============  =========  =============  =============  ================================  ============
0 pin       ``clk``                                    port       0.000         0.000      0.050          51             Metal3 30, Metal2 21              0.000
1 tree      ``clk_tree_root_2``                        buf_16     0.002         0.130      0.075          992            Metal4 585, Metal5 407            0.132
2 tree      ``clk_tree_s2_0``                          buf_16     0.062         0.209      0.118          1226           Metal4 648, Metal5 576, Metal2 1  0.403
3 gate      ``u_fir.g_coef[2].u_gate.u_gate``          slgcp_1    0.023         0.260      0.138          13             Metal3 10, Metal2 3               0.685
4 leaf      ``clk_u_fir_g_coef_2_u_gate_u_gate_l0_0``  buf_8      0.001         0.182      0.062          277            Metal4 187, Metal5 89, Metal3 2   0.868
5 register  ``u_fir.g_coef[2].value[2]$_DFF_PN0_``     sdfrbpq_1  0.009         0.000      0.064          ..             ..                                0.877
==========  =========================================  =========  ============  =========  =============  =============  ================================  ============

3.5 Not checked
~~~~~~~~~~~~~~~

The trials read the partition alone. The top was not built on them, so
the insertion delay, the port-register skew and flat timing are not
read, and no trial ran the partition's full sign-off. The fast corner
was not read for p1 and p3.
