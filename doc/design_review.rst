=======================================================
Kelpfish-BHS beam-hopping subband switch: design review
=======================================================

1 First review
==============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding is a failing
case worked through the plan. The findings, their fixes and the test or run
that covers each are listed below. Runs named ``test=`` are runs of the
top-level testbench.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   The latency left out the FIR centre tap. With the      high      The centre tap is counted and the PHY transmit    ``test=workload`` (latency and
    pass-through set a filtered sample left 16 cycles                path has the FIR's delay. TAPS is limited to 3    spread over 25 routes),
    late (292 cycles, over 288), and the PHY route                   and 5. The second review changed the budget to    ``test=hops``
    differed by 16 cycles.                                           L = 287 (case 2 below).
2   Unrouted entries took part in the lookup, so an        medium    Only entries with source port 0 to 4 take part    ``test=maps``
    unrouted subband 0 made a routed subband 1 with the              in the lookup and the collision check.
    same source subband lose and stay muted.
3   Muting lived in the partition FIR, so the PHY output   medium    Muting moved to the slot buffer read, which       ``test=maps``, ``test=hops``
    repeated stale slots for unrouted subbands and was               both levels share.
    never muted for collisions or the guard time.
4   Two chips can both receive the PHY stream in step      medium    The stream must be in step at the pins, the       ``test=phy_rx``
    only if the system aligns their slot timing, and an              chip mutes port 4 and flags it otherwise, and
    offset absorbed on chip breaks the equal latency.                the condition is in the integration notes
                                                                     (case 4 below).
5   Shifting through a reset synchronizer reset its own    high      ``bhs_reset_sync`` passes its reset pin through   scan shift simulation
    domain, so no chain could shift.                                 while ``test_mode`` is high.
6   An APB reset during a core-register write cleared the  high      The held address and data have no reset, the      ``test=resets``
    held address and data while the request still fired,             request clears only on acknowledge, and
    writing 0 to register 0 or a mix of bits.                        ``apb_pready`` stays low until the old
                                                                     handshake ends.
7   A strobe during a pending hop was dropped, so with     medium    One further strobe is held, and only a strobe     ``test=hops``
    strobes one slot apart half the hops were lost when              whose target already holds a hop is ignored and
    the strobe fell 193 to 255 cycles into a slot.                   counted.
8   The port budgets across the partition edge summed to   high      Budgets count from the mean clock arrival and     flat timing, port-register
    6.9 ns of 6.93 ns, and the output budget ignored the             leave at least 1.2 ns. Port-register skew is      skew and insertion-delay check
    clock insertion delay.                                           held to 300 ps, insertion delay to 2.5 ns.
9   223 partition pins did not fit a 100 um gap on         medium    Map entries go one a cycle (184 pins), on Metal2  floorplan check
    Metal2 alone (208 tracks).                                       and Metal4 at one pin a track.
10  The regions added to 5,230 um on a 5,000 um die, and   medium    The die is about 5,100 x 980 um with the strip    floorplan check
    the north strip overlapped the end regions.                      between the end regions, fixed at RTL freeze
                                                                     from 52% partition utilization.
==  =====================================================  ========  ================================================  ==============================

The budget reviewer also found these to hold: the SRAM read at the slow
corner with the data registered at the pins, SRAM hold with delay cells on
the write pins, two-stage 13 x 12 multiplies at 7.14 ns, PHY transmit hold
with about 0.3 ns of padding, the PHY receive window, the IR-drop split and
the ``VDDA`` strap width.

2 Second review
===============

The second review worked through the fixed plan with its latency, hop and
reset rules set to the cycle. Its four cases are listed below.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   At a hop the FIR filtered the last old samples with    high      Every sample carries an epoch bit that toggles    ``test=hops``,
    zeroed new ones and lost them, and a guard mute at               at a reroute, and a tap of another epoch than     ``test=vectors``
    the filter input leaked later samples into the                   the centre reads zero. The guard mute is applied
    guarded outputs through the newer taps.                          at the FIR output, aligned with the centre tap.
2   The PHY receive path cannot meet D_in = 4, since the   high      Only the phase is absorbed, D_in = 5 and          ``test=phy_rx``,
    FIFO write pointer needs two synchronizer stages                 L = 287 on every route.                           ``test=workload``
    after the write at n + 2 + p.
3   A register write cut off by a core reset was           high      The core flushes after every core reset, and the  ``test=resets``
    executed after the reset, because its request                    request flop is cleared only while both resets
    survived in the APB domain.                                      are asserted.
4   Both link directions are in step only when the link    medium    The condition is specified in the integration     ``test=phy_rx`` (whole-cycle
    delay d satisfies L + d = 0 mod 128.                             notes, d = 97 cycles mod 128 for L = 287.         offsets flagged)
==  =====================================================  ========  ================================================  ==============================

Case 4 is a system condition and cannot be tested on one chip. The testbench
checks only that a stream out of step by whole cycles is flagged and never
used.

3 Floorplan review
==================

The floorplan of section 13 of the specification was redesigned for an
outline of about 5:1, with the partition's SRAM pair stacked. Before layout
it was reviewed against the requirements and that section alone, with
concrete cases worked through it. Its seven cases are listed below.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   A stand-in abstract used to derive the top's figures   high      The top is built only on the partition's own      top floorplan figures
    put each pair of north pins on one Metal2 shape and              abstract from its routed layout, from which the   regenerated from the routed
    had no obstructions or supply pins.                              top's floorplan script takes pins, size and       partition's abstract, top
                                                                     feed points.                                      DRC and LVS
2   A routing blockage over the PHY on every layer would   medium    The blockage covers the signal layers, Metal1     top grid check and LVS
    cut the TopMetal2 straps that reach its VDD pins.                to TopMetal1. TopMetal2 carries supply only.
3   The section did not share the IR-drop limit between    medium    The section names the split of section 14,        sign-off ``ir`` at both
    the top and a partition fed from its feed points.                2.0% top and 1.0% partition.                      levels
4   The 62.66 um SRAM channel held 10 whole rows inside    low       The lower SRAM moved to y = 438.48 um, a          partition floorplan check,
    the two 10 um halos, not the 11 stated.                          66.44 um channel. The layout showed that no       sign-off ``drc``
                                                                     halo applies to the fixed SRAMs. The row above
                                                                     the lower SRAM is kept empty (NW.b1), and the
                                                                     channel holds 16 rows.
5   The bump rule gave 24 VSS bumps, not 20, and the PHY   low       The columns are named, x = 200 to 4,200 um.       sign-off ``ir`` at the top
    region has no VSS column within 400 um.                          The east region's drop is read from the
                                                                     sign-off IR-drop map.
6   ``port_gap_x`` in the top's figures matched no         low       It is the centre of the partition's bus pins,     top floorplan figures
    figure of the section.                                           taken from the routed abstract.
7   Derivation lines disagreed with the regions: die       low       The lines were rewritten from the regions,        documents check
    height, margin in y, aspect sensitivity and the logic            halos included.
    areas beside the halos.
==  =====================================================  ========  ================================================  ==============================

The review found the rest to hold: the partition and die areas, utilization
of 51.9%, the aspect ratio of 5.02:1, channels of 29.76 to 30 um, the site
and row snapping of every macro and partition, the MX orientation of the
lower SRAM (the kit's LEF allows X symmetry), routing of both SRAM pin edges
through the channel (about 150 tracks each on Metal3 and Metal5 for 90 to 152
nets), the 184 north pins at a 0.96 um step with 0.76 um between them, the
bus drop from the north strip, ``out_data`` through the south channel, the
feed points on straps of their own net, the PHY keep-out and the slow-corner
margin of the SRAM read. It could not check the IR-drop magnitudes, which
need the layout's currents, or the clock insertion delay to the east
partition, which section 11 gives from the built tree.

4 Rounding change review
========================

The rounding change of release 1.1 (specification 8 and 16), its patch and
its ECO record were reviewed before the release run, with the tie rule, the
registered tie flag, reset, the guard mute and the saturation limits worked
through the RTL, the model and the testbench. Its two cases are listed
below.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   The two tie flags that the ECO adds were plain         medium    The ECO stage places them as scan registers and   scan shift check, which now
    registers outside the scan chains, against full                  stitches each into the chain of its nearest scan  fails on any partition
    scan in specification 12.                                        register, in front of it.                         register outside a chain
2   The vectors of release 1.1 lie in ``eco/cases``, not   low       None. The patch and the files generated from it   ``make eco-vectors-check``
    in ``tests/cases``.                                              are kept together in ``eco/``, and the 1.0
                                                                     vectors stay in ``tests/cases``.
==  =====================================================  ========  ================================================  ==============================

The review found these to hold: the RTL's
``((acc + 512) >>> 10) - tie_down`` equals the specification's
``(acc + 511 + acc[10]) >>> 10`` over every sum the filter can reach
(-20,961,280 to 20,971,520), the flag is registered in the accumulator's
stage, its reset value cannot change an output, the model, the
testbench's own reference and the RTL agree on every class of the table in
section 8, and the tie test catches flags that drop a bit, inverted
parity, swapped lanes, a late flag and a step taken after saturation.

Release 2.0 folds the rounding change into ``rtl/``, so its vectors now lie
in ``tests/cases`` and case 2 is closed (``make vectors-check``).

5 Spare cell review
===================

The spare plan of release 2.0 (specification 13.2), its placement script
and its check were reviewed on a routed build of both levels by working
likely metal-only changes through them: a register and a few gates at the
point of a partition farthest from a cluster, a new bit in the top's APB
read path, a changed clock-gate enable and a changed reset value at each
level. Slacks after a change are estimates from the routed netlist and
parasitics with the spare gates added and each detour loaded at
0.173 fF/um. The nine cases are listed below.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   The reach ignored the clock. At the top 133 of 554     high      The reach holds for each clock. A tile's cluster  spare check, per clock, on
    receive registers and 59 of 2,414 core registers                 takes the clock of most of its registers, and a   the placed and final layouts
    lay over 450 um from a cluster on their own clock,               cluster's second register takes another clock
    the farthest 802 um. A two-gate change at                        that drives a tenth of the registers within its
    ``u_bus.bus_data[103]`` closed with the receive                  reach.
    cluster's gates at 211 um but missed by 0.43 ns
    from the nearest core cluster at 481 um.
2   29 of the 31 FIR output registers had one cluster      medium    The FIR output stage (``u_fir.out_data``) is a    spare check, logic group
    within reach. Two gates from the second, 338 um                  logic group of its own, with two clusters beside  ``fir_output``
    away, left 0.21 ns at ``u_fir.out_data[1]``.                     it.
3   A new read bit at ``u_regs.finish_rdata[5]`` drawn     medium    The read data (``u_regs.finish_rdata``) is a      spare check, logic group
    from a cluster 197 um away went from 0.61 ns to                  logic group of its own, so that two clusters      ``read_data``
    -0.23 ns of slack.                                               stand at the end of the read multiplexer.
4   The check passed spare registers moved to the raw      medium    Each spare register must be on a free-running     ``check-spares-bad`` (gated
    reset pin, to ``test_mode`` as scan enable, and to a             clock of the design, through buffers only, with   clock, ``test_mode`` enable,
    gated clock.                                                     the reset of that clock's registers and           tied reset)
                                                                     ``scan_en``.
5   After a correct metal-only change the check failed,    medium    Used spares are listed in                         spare check with
    since it knew no used spare.                                     ``flow/*/spares_used.txt``. The check leaves      ``--used``
                                                                     them out of its tie and load rules and still
                                                                     holds their placement.
6   No flow maps a change onto the spares, and the         medium    Specification 13.2 gives the steps: clear the     open: no stage maps a change
    don't-touch marks refuse a rewire (ODB-0370,                     don't-touch marks of the cells and tie nets that  onto the spares yet
    ODB-0372).                                                       are rewired, list the cells, route only the
                                                                     touched nets. The stage itself is not written.
7   Both tie-low cells drove 8 loads in every cluster,     low       Multiplexer and buffer inputs are tied high, so   spare check, at least 2 free
    so no constant 0 was free.                                       each cluster keeps 2 free loads of constant 1     loads of each constant
                                                                     and 4 of constant 0.
8   The reason given for the top's 450 um reach did not    low       The text now says that the reach covers the       documents
    hold in the end regions, where the farthest                      north strip and that the end regions rely on the
    registers lay 540 to 753 um from their tile's                    reach rule.
    centroid.
9   The reach is measured across the SRAMs, so             low       None. The specification states how the reach is   specification 13.2
    ``u_route.wr_data[4]`` in the SRAM channel counts                measured, and the channel's registers have over
    195 um from a cluster that is 414 um away by a                   5 ns of slack.
    route around the SRAM.
==  =====================================================  ========  ================================================  ==============================

The review found these to hold: a register and 24 gates within 256 um of
the partition's farthest register (``u_route.wr_data[1]``, 5.95 ns of
slack), the APB read data with two ``pclk`` clusters 6 to 94 um from
``prdata``, an extra term on the enable of ``u_hop_ctrl.u_entry_gate``
(3.87 ns to 3.21 ns, the test enable left on ``scan_en``), a reset value of
1 for ``u_regs.slot_ref[0]`` with two inverters 10 to 20 um away (2.82 ns)
and for a FIR coefficient bit in all eight subbands with 9 inverters from
two clusters (4.87 ns), and the clock, reset and scan enable of every
spare register. Hold, the fast corner and shift-mode timing of a changed
spare were not estimated.

6 Metal-only change review
==========================

The metal-only change of release 2.1 was reviewed against the spare plan of
specification 13.2 before any mapping was written. The review was given the
three register changes and their rules, the patched RTL and the routed 2.0
databases of both levels. Nets for the cut were found by simulating the 2.0
netlists against the functions of the patched RTL. Each level's change was
then made as a trial on a copy of its routed database: spare cells were
rewired, only the touched nets were routed again by incremental global and
detailed routing, and the result was extracted and timed at both corners,
alone and flat with the other level. Base and trial were extracted the same
way, so their slacks compare with each other, though not exactly with the
flow's own figures (6.5). The nine cases are listed below.

==  =====================================================  ========  ================================================  ==============================
#   Failing case                                           Severity  Fix                                               Covered by
==  =====================================================  ========  ================================================  ==============================
1   Remapped from the accumulator bits alone, the two      high      The change is cut at base nets. No net equals     equivalence of the mapped
    lanes' decisions take 46 to 49 two-input gates (23 a             either lane's decision, but each lane has two     netlist to the patched RTL's
    lane), against 22 logic gates and 2 buffers in the               nets that are low on an unmuted high saturation   synthesis, sign-off ``equiv``
    FIR output clusters spare_c06 and spare_c07. Rule 3              and two that are high on a guard or a low
    of the functional ECO stage draws all 16                         saturation, so the decision takes a nand2, an
    ``cfg_rdata`` cones (441 cells) into the change for              inverter, a nor2 and an a21oi on ``acc_guard``.
    the one bit whose function changes, and the stage                The metal-only stage finds nets by their
    stops in any case, since resynthesis resized four                function over the cone's leaves, ignores drive
    ``u_fir.pre_coef`` registers.                                    strength and does not apply rule 3.
2   The registered decision keeps the set path out of the  medium    The decision register stays in spare_c07. The     flat timing of 2.1 at both
    rounding cone, which loses only the load of the taps,            sticky and its clear go beside the ``STATUS``     corners, rounding cone before
    0.10 ns (flat, slow corner, 1.00 to 0.90 ns). The                decode in spare_c03, so one wire of 653 um,       and after
    three gates after the taps take 0.40 ns, which an                driven by spare_c07_buf_0, crosses the
    unregistered set path would have added. The FIR                  partition. The sticky keeps 3.62 ns of flat
    output clusters stand 657 to 710 um from the                     slack.
    ``STATUS`` decode and ``cfg_rdata[1]``, not 600 um,
    and a sticky beside the decision needs two wires
    across the partition (758 and 674 um routed).
3   Bit 1 can join the read multiplexer only at the        low       Accepted. The term is an o21ai whose third input  flat timing of 2.1
    ``cfg_rdata[1]`` D pin, since no ``STATUS`` term                 is the old D inverted by a spare xnor2.
    exists for it. That pin is driven late by a nand4,
    which now also runs to spare_c03, so the register
    loses 0.50 ns (flat, slow corner, 1.89 to 1.39 ns).
4   A receive reset alone does not exist. ``rx_rst_n`` is  low       Bit 9 reports losses of lock between core         directed test: loss of lock in
    made from ``rst_n`` by ``u_rx_reset``, and                       resets. Only spare registers on ``clk`` and the   mid-traffic, core reset while
    ``u_phy_rx.locked`` is a core register on the core               core reset are used, never the receive-clock      locked, APB reset alone
    reset, as are ``PORT_STATUS`` and both registers of              spares, whose reset comes from ``u_rx_reset``.
    spare_c01. A core reset clears ``locked``,
    ``lock_seen`` and ``lock_lost`` together, so it
    cannot produce a fall.
5   A rerouted-net goal of the touched nets alone fails.   medium    The goal is the touched nets, tie nets included,  sign-off ``frozen`` figure
    The partition trials routed 35 nets for 33 touched               plus the neighbours that the stage's own route    ``nets_rerouted``, the stage
    and 38 for 37, with a reset buffer net among the                 reports and a margin of a few nets. The stage     record
    neighbours. A first top cut, with new wires of 367 to            record lists each neighbour with its change of
    1,014 um, routed 153 nets for 30 touched, 7 of them              length, and a cut whose route moves a clock net
    clock nets and one neighbour 673 um longer. The final            is changed.
    top cut routed 30 for 30.
6   At the top, a read term at the ``finish_rdata[9]`` D   high      The term is cut where bit 9 of ``HOP_STATUS``     flat timing of 2.1, directed
    pin, with the access strobe taken from the nand3                 enters the multiplexer, at the a22oi              read of ``PORT_STATUS``
    ``_05815_`` at (342, 488 um) and the gates in                    ``_10138_``. Its data pin takes a mux2 of
    spare_c01, failed by 2.20 ns at the slow corner (top             ``ignored_count[9]`` and ``lock_lost``, selected
    alone). The nand3 then drove 114 fF and took 1.28 ns,            by the ``HOP_STATUS`` match, and its select pin
    and ``cfg_sel[3]``, ``finish_rdata[10]`` and                     an a21oi that adds the ``PORT_STATUS`` read.
    ``finish_rdata[14]`` failed too, by up to 0.51 ns.               ``finish_rdata[9]`` keeps 1.07 ns (1.10 ns in
                                                                     2.0, flat).
7   The top's clusters stand far from the logic they       medium    Both registers come from spare_c01 (776, 751      flat timing of 2.1, spare
    serve. The core side of ``u_regs`` spans 438 to 1,260            um), 27 um from the lock net and 65 um from the   check on a later base
    um in x, while the group clusters spare_c08 and                  ``PORT_STATUS`` write decode, and the read term
    spare_c09 sit at the APB end (186, 430 um) with one              from spare_c00. The slack left is recorded. In a
    ``clk`` register each. The read-data rule was met by             later base, a group's cluster counts only where
    spare_c00 and spare_c01 within the 822 x 359 um box              it stands within reach of each register of the
    of the read-data registers grown by 100 um, yet the              group.
    bit 9 gate is 304 to 384 um from every cluster, and
    the taps that reach it cost ``finish_rdata[8]`` 0.42
    ns and ``PORT_STATUS`` 0.62 ns of flat slack.
8   The ID change has its cut. Net ``_04399_`` and its     low       One tap goes on ``_04399_``, which drives two     sign-off ``electrical``,
    buffered copy ``net7027`` are high on an aligned ID              loads.                                            directed ID read
    read taken up in the setup phase, so ``prdata[1]``
    takes the old D or that net and ``prdata[0]`` the old
    D and not that net, four gates of spare_c08 44 to 79
    um away. Taken twice from ``net7027``, that net
    reaches the fanout limit of 8.
9   Each cluster holds one a21oi and one o21ai, the kinds  low       An xnor2 with one input left on its cluster's     spare check with ``--used``
    that a sticky and a read term need, and spare_c03 ran            tie-low serves as an inverter, a mux2 with A1
    out of nand2 and inverters in the partition trial.               tied low as an AND with one inverted input, and
                                                                     one nand2 comes from spare_c05 (72 um). The
                                                                     spare check accepts a used cell that keeps a
                                                                     tied input.
==  =====================================================  ========  ================================================  ==============================

The review found these to hold: every net that the partition change taps
passes within 78 um of spare_c07 or spare_c03, the ID nets lie within 79 um of
spare_c08, every tapped net stays within the fanout limit of 8, no slew,
capacitance or fanout violator appears at either level, and the 653 um wire
reaches its a21oi with a slew of 0.125 ns. Hold is met at the fast corner
without spare buffers, with at least 0.29 ns at every new register input in
flat timing, and the worst flat hold of both levels is unchanged. The used
spare registers keep their clock, reset, scan enable and place in the chains,
and the worst shift-mode hold moves by 1 ps at most. The sticky bit is set at
the edge after the one that loads the saturated word into ``out_data``, so a
``STATUS`` read taken up one cycle after the word is at ``out_data`` returns
it. This holds wherever the sticky is placed, since every new path is a
full-cycle path. The bit 9 clear reads the held write data under the existing
crossing bound of 7.14 ns with 1.57 ns to spare. The routes stayed on Metal2
to Metal5 in the partition and Metal2 to TopMetal1 at the top, no cell moved,
and the router's own antenna check found nothing. The trial netlists matched
the patched RTL in simulation of every changed register input (numbers in
6.2).

6.1 Cut points
--------------

The gate count of case 1 comes from the decision of the patched RTL with the
accumulator bits, ``acc_low_zero`` and ``acc_guard`` as its only inputs,
mapped by synthesis onto two-input gates with several optimization scripts,
and once onto the clusters' own kinds. The counts are given below.

===========================================  ===============  ========================================
Logic                                        Two-input gates  Mapped onto the spare kinds
===========================================  ===============  ========================================
Saturation of one lane                       23               23
Both lanes, guard and OR                     46 to 49         46 (20 nand2, 14 nor2, 6 a21oi,
                                                              5 inverters, 1 o21ai)
Held by spare_c06 and spare_c07              22, 2 buffers    4 nand2, 4 nor2, 4 inverters, 2 each
                                                              of mux2, xor2, xnor2, a21oi, o21ai
===========================================  ===============  ========================================

The rounding cone is the only logic that reads the accumulator. It was
simulated over all 2^20 values of each lane's leaves (``acc[26:9]``,
``acc_low_zero`` and ``acc_guard``), and every net was compared with the
decision of the lane, its high and low parts, and those parts with and without
the guard. The configuration and read-back cones were simulated on 32,768
random patterns with the ``STATUS``, ``PORT_STATUS``, ``HOP_STATUS`` and ID
addresses weighted, and pairs of nets were searched where no single net
matched. The nets used are listed below with the nearest cluster to their
driver. Distances are Manhattan, from the driver's origin to the mean origin
of the cluster's cells.

=======  ==========================  ==============================================  ==================
Level    Nets                        Function                                        Nearest cluster
=======  ==========================  ==============================================  ==================
port     ``_00904_``, ``_00910_``    low on a high saturation of I, guard low        spare_c07, 73 um
port     ``_00976_``, ``_00992_``    low on a high saturation of Q, guard low        spare_c07, 40 um
port     ``_00901_``, ``_00908_``    guard, or a low saturation of I                 spare_c07, 76 um
port     ``_00973_``, ``net243``     guard, or a low saturation of Q                 spare_c07, 36 um
port     ``_06398_``                 ``cfg_addr`` is ``STATUS`` (0x21)               spare_c03, 8 um
port     ``_00219_``                 ``cfg_sel`` and ``cfg_write``                   spare_c03, 66 um
port     ``_06399_``                 inverse of ``cfg_sel`` and not ``cfg_write``    spare_c03, 68 um
top      ``net6171``                 ``u_phy_rx.locked``, load at (802, 760 um)      spare_c01, 27 um
top      ``net6499``                 ``PORT_STATUS`` write                           spare_c01, 65 um
top      ``net3061``                 buffered ``exec_wdata[9]``                      passes spare_c01
top      ``_04550_``, ``_04557_``    inverse of the ``HOP_STATUS`` and               spare_c01, 213 um
                                     ``PORT_STATUS`` matches
top      ``_04590_``                 inverse of the core read select                 spare_c01, 263 um
top      ``_04399_``, ``net7027``    aligned ID read taken up in the setup phase     spare_c08, 44 um
=======  ==========================  ==============================================  ==================

No net equals either lane's decision, a ``STATUS`` write without its data
bit, a ``STATUS`` or ``PORT_STATUS`` read, or the ID address alone. The
closest existing net to the new clear is the nand3 output ``_07243_``, which
is the bit 0 clear, so the bit 1 clear takes three gates.

The functional ECO stage's cone step was run on the patched RTL against the
2.0 synthesis. Resynthesis resized ``u_fir.pre_coef[2]``, ``[14]``, ``[26]``
and ``[31]`` from ``dfrbpq_1`` to ``dfrbpq_2``, and the step stopped there.
With that check set aside, only ``cfg_rdata[1]`` changed in function, and
rule 3 took all 16 ``cfg_rdata`` cones, 441 cells in the new synthesis
against 448 in the base, or 522 cells with the cones of the two new
registers. In the new synthesis, the decision register shares 75 of its 77
cone cells with the rounding cone, which agrees with the two gates a lane
needs from the nets above. The top was not compared, since the stage reads
no function for the partition's outputs.

6.2 Trial change and timing
---------------------------

In the partition the decision is an a21oi of the guard, a nor2 of the two low
nets and an inverted nand2 of the two high nets, in spare_c07. The sticky
(spare_c03_sdfrbpq_0) is set by the decision register through
spare_c07_buf_0 and cleared by a nand2 of the inverted ``STATUS`` write and
``cap_cfg_wdata[1]``. Its read term is an o21ai at the ``cfg_rdata[1]`` D pin.
A second trial kept the sticky in spare_c07 as planned, with the clear and the
read crossing through spare_c03_buf_0 and spare_c06_buf_0. At the top,
``lock_seen`` and ``lock_lost`` are the two registers of spare_c01, the fall
is a mux2 of ``lock_seen`` with A1 tied low and the lock net as select, and
the clear is a nand2 of ``net6499`` and ``net3061``. The read term rewires two
pins of ``_10138_`` to a mux2 and an a21oi of spare_c00, and the ID takes two
nor2 and two inverters of spare_c08.

The partition's flat slacks before and after are given below, with the top
of 2.0 on the flow's parasitics around it. Setup is at the slow corner and
hold at the fast corner.

=================================  ============  ============  ============  ============
Endpoint                           Setup 2.0     Setup 2.1     Hold 2.0      Hold 2.1
=================================  ============  ============  ============  ============
Whole design                       0.062 ns      0.062 ns      0.048 ns      0.048 ns
Rounding cone (``out_data``)       1.002 ns      0.897 ns      0.171 ns      0.171 ns
``cfg_rdata[1]``                   1.892 ns      1.392 ns
Decision register                                1.209 ns                    0.290 ns
Sticky register                                  3.619 ns                    0.290 ns
=================================  ============  ============  ============  ============

On the flow's own parasitics the rounding cone reads 0.996 ns at the slow
corner and 4.425 ns at the fast corner in 2.0, with 0.173 ns of hold on the
output registers, in each of the four partitions. In the partition alone
the decision path reaches the tapped net ``_00992_`` at 5.436 ns and the
register at 5.840 ns, so the three gates take 0.40 ns, and the rounding cone
goes from 1.294 to 1.192 ns with the sticky beside the ``STATUS`` decode and
to 1.198 ns with it beside the decision. The second layout also takes 11 ps
from the ``out_data[23]`` port path of the partition (0.200 to 0.189 ns),
which the first leaves as it was. The crossing wire of the first layout is
653 um (508 um on Metal4, 142 um on Metal5) and 79 fF, and its buf_4 takes
0.225 ns. The two wires of the second are 758 and 674 um.

The top's flat slacks are given below, worst of the clock and crossing
groups, with the partitions of 2.0.

=================================  ============  ============  ============  ============
Endpoint                           Setup 2.0     Setup 2.1     Hold 2.0      Hold 2.1
=================================  ============  ============  ============  ============
Whole design                       0.062 ns      0.062 ns      0.014 ns      0.014 ns
``finish_rdata[8]``                1.579 ns      1.159 ns      0.549 ns      0.549 ns
``finish_rdata[9]``                1.104 ns      1.069 ns      0.287 ns      0.333 ns
``port_status[0]``                 3.339 ns      2.715 ns      0.258 ns      0.260 ns
``prdata[0]``                      5.732 ns      5.358 ns      0.264 ns      0.355 ns
``prdata[1]``                      6.051 ns      5.736 ns      0.266 ns      0.354 ns
``lock_seen`` (spare_c01)                        4.862 ns                    0.480 ns
``lock_lost`` (spare_c01)                        1.570 ns                    0.302 ns
=================================  ============  ============  ============  ============

The first top cut took the inverted access strobe from ``_00426_``, the
read-write decode from ``_00430_`` and the old D of ``finish_rdata[9]``, and
routed them to spare_c01. Timed on the top alone at the slow corner, it read
-2.204 ns at ``finish_rdata[9]`` and a total of -3.504 ns, where the base
reads +0.703 ns worst. A second cut took the ``PORT_STATUS`` match from
``net5797``, an inv_1 that then drove 330 um more, and left
``finish_rdata[8]`` 0.708 ns (top alone) against 2.184 ns in the base. The
final cut selects by the ``HOP_STATUS`` match instead.

The trial netlists were simulated against the patched RTL's functions. In the
partition, 65,536 patterns weighted toward the saturation limits gave 25,251
saturating decisions, 2,101 clears and 4,157 ``STATUS`` reads. At the top,
32,768 patterns gave 8,184 falls of the lock bit, 470 clears of bit 9, 975
``PORT_STATUS`` reads and 207 ID reads. No value differed. This is not a
proof.

6.3 Routing
-----------

The nets routed again by each trial are listed below, against the release
1.1 functional ECO. A net counts as rerouted when any of its wires differs
from the base.

==============================================  ===============  =========  ==========
Change                                          Touched (tie,    Rerouted   Neighbours
                                                new)
==============================================  ===============  =========  ==========
Partition, sticky beside the ``STATUS`` decode  33 (8, 13)       35         2
Partition, sticky beside the decision           37 (11, 14)      38         1
Top, first cut                                  30 (5, 13)       153        123
Top, final cut                                  30 (7, 10)       30         0
Release 1.1, functional ECO                     571              595        24
==============================================  ===============  =========  ==========

The partition's neighbours were ``_00220_`` and the reset net ``net1594``.
The first top cut took the held write data straight from ``hold_wdata[9]``,
which grew from 92 to 1,014 um. The router then moved seven clock nets, the
longest by 78 um, and lengthened one neighbour by 673 um. Its detailed route
took 19 iterations to clear up to 319 violations, where the final cut took
two.

6.4 Spare cells used
--------------------

The cells that the final trials take are listed below.

=========  ================================================================  =====
Level      Cells                                                             Count
=========  ================================================================  =====
port       spare_c07: sdfrbpq_0, nand2_0, nor2_0, inv_0, a21oi_0, buf_0      15
           spare_c03: sdfrbpq_0, nand2_0, nand2_1, inv_0, inv_1, a21oi_0,
           xnor2_0, o21ai_0
           spare_c05: nand2_0
top        spare_c01: sdfrbpq_0, sdfrbpq_1, mux2_0, nand2_0, a21oi_0, inv_0  12
           spare_c00: mux2_0, a21oi_0
           spare_c08: nor2_0, nor2_1, inv_0, inv_1
=========  ================================================================  =====

6.5 Not checked
---------------

The sign-off command was not run on the trial databases, so DRC, LVS, the
kit's antenna deck, IR drop and the equivalence proof are open. Timing used
one extraction of base and trial made for this review, not the flow's or the
sign-off's. With the top extracted this way, the worst flat hold of 2.0 reads
0.014 ns where the flow's parasitics give 0.048 ns, so only the differences in
6.2 carry over. The top alone was timed on the partition's 2.0 views, and the
flat runs changed one level at a time.

6.6 Outcome in the stage
------------------------

The metal-only stage (``flow/eco/metal_map.py`` and
``flow/eco/metal_route.tcl``) was written after this review and answers its
cases as listed below. Where the stage's choice differs from the trial
above, the stage's is the one built.

====  =========================================================================
Case  Answer in the stage
====  =========================================================================
1     The cut is found by the function of each changed pin over base nets, and
      no whole-vector rule applies. The decision takes 5 spare gates of
      spare_c07 on the four part nets and ``acc_guard``.
2     The sticky and its clear go beside the ``STATUS`` decode in spare_c03.
      The decision register's output crosses the partition through
      spare_c06_buf_0, placed beside the source, as a full-cycle path.
3     The read term enters at input D of the last gate of ``cfg_rdata[1]``
      (``_13586_``), chosen by the stage for the earliest support. Its five
      gates come from spare_c05, spare_c03 and spare_c09, the last an
      inverter 251 um away.
4     Both lock registers are the clocked spares of spare_c01 on the core
      reset, picked by their clock and reset function.
5     The rerouted-net goals are the touched nets plus a margin: 36 + 6 in
      the partition and 32 + 48 at the top, where the router moved 40
      neighbours.
6     A first stage run cut the read term at the ``finish_rdata[9]`` D pin and
      missed setup by 0.58 ns. The stage now lets a change enter the
      register's cone at a gate input and scores the cut by the logic levels
      of its support, and the term enters at input B of ``_10139_``. Setup at
      the top stays at 0.527 ns on the flow's parasitics.
7     The read term's gates lie in spare_c01, 284 to 303 um from its gate.
8     The ID takes spare_c08 and spare_c09, 62 to 101 um from ``prdata``.
9     An inverter may be a nand2 or a nor2 with both inputs joined where no
      inverter is left within reach.
====  =========================================================================

7 Power recovery review
=======================

A reviewer with no part in the power changes of release 3.0 was given the
requirements, the specification, section 14 of the plan, the 2.1 RTL and
power breakdown (``runs/power-3.0.rst``) and the chosen changes P1 (FIR
phase banks), T1 (PHY transmit ring), T2 (gated receive FIFO entries), T3
(north delay rings) and F1 (gate taps of the top's trunk). It worked them
through the function, the budgets, timing, scan and the clock plan. Its
one experiment was a reduced-width miter of the FIR delay line, run as a
bounded check to depth 56 with every input free. Cases 1 to 4 were set for
the review.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - Case
     - Finding and failing case
     - Severity
     - Answer in 3.0
     - Covering run
   * - 1
     - The insertion delay on the sign-off extraction of the 2.0 layout reads
       2.562 ns at ``u_hop_ctrl.entries[200]``, over the planned 2.5 ns.
       The gated group's mean was 2.097 ns against a target of 1.948 ns with
       no pad, because the balance only pads early groups. The balance still
       aims at mean arrivals on placement parasitics, which read about
       0.15 ns early against the extraction.
     - medium
     - Each unit's gates get their own tap, fed ahead of the branches, and
       are padded like any other group (F1). The hop table words now read
       2.469 ns at the latest, and no gated group of the top is among the
       latest. The insertion stays over 2.5 ns (case 5).
     - ``check-clocks`` on the sign-off extraction, which now lists the
       latest register groups
   * - 2
     - The FIR's 8:1 selects take about 5,400 to 9,900 um2 against about
       2,600 um2 left in the 51% to 53% band, beside the accumulator path.
       The 55% limit holds only on the function-cell count.
     - medium
     - The partition utilization is held to at most 55% on the function
       cells, with the spares stated beside it. Synthesis adds 7,100 um2, and
       placement gives 54.0% (54.6% with spares). Global routing ends without
       overflow, with Metal2 and Metal3 of the partition 24% and 25% used.
     - ``check-utilization``, global route report
   * - 3
     - Banks chosen by the subband field differ from the 2.1 line at the
       third step after a ``SLOT_REF`` change with the field free. Banks
       chosen by the phase counter equal it to depth 56. The counter's reset
       value does not matter, since every bank is read 8 cycles after its
       last write.
     - medium
     - The phase counter chooses the banks. The unit miter proves the banked
       FIR equal to the 2.1 FIR unbounded, and the mutant that drops the
       phase reset (105) is proved equivalent.
     - ``unit-proofs``, ``mutant-proofs``
   * - 4
     - The estimate rule leaves out the data-pin energy of ring words, whose
       input toggles in every cycle, about 2 mW in all, and counts the north
       pin registers among those that T3 gates. The top's own saving is then
       5.2 to 6.5 mW against the 4.8 mW needed, with a thin margin.
     - medium
     - T2 was added beside T1 and T3 before the RTL, and the measured figures
       stand in ``runs/power-3.0.rst``. The partition's saving alone, four
       times over, carries the top's target.
     - sign-off ``power`` of both levels
   * - 5
     - The FIR's gated banks become the partition's latest clock sinks, and
       the tree builder balances the rest of the partition's tree to them.
       The timing view's clock tree path feeds the top's balance target, so
       insertion and port-register skew move toward their limits.
     - high
     - Confirmed: the view's path at the lowest slew rose from 0.764 to
       0.962 ns. A gate tap of its own inside the partition and one tap
       per eight gates were tried and read later on the sign-off
       extraction, and per-word gates made the tree longer. The insertion
       delay stays over 2.5 ns and is listed as open.
     - ``check-clocks``, ``runs/power-3.0.rst`` section 4
   * - 6
     - Hold from ungated registers into gated words (stage 0 into bank word
       1, the muted word into the transmit ring, capture into the entries,
       pin register into the north ring) needs buffers that no area
       estimate holds.
     - medium
     - Hold is repaired by the flow and met at both levels and flat at the
       fast corner (+0.001 ns). The area is part of the measured
       utilization.
     - sign-off ``slack``, flat timing
   * - 7
     - One gate per index across the four north ports drives 112 words
       spread over about 2,750 um, whose subtree becomes a late sink.
     - medium
     - The shared gate stays. Its words read 2.577 ns on the sign-off
       extraction, with the other top groups, and their hold is met.
     - ``check-clocks``
   * - 8
     - The 2.1 transmit stages were spread across the die. A ring has one
       write net and a 20:1 read, and spread again it makes cross-die paths.
     - medium
     - The ring is placed by the flow without a region. Setup and hold of
       the ring paths are met at both corners.
     - sign-off ``slack``, flat timing
   * - 9
     - ``tx_data`` stays ungated. Later launch from the ring words helps hold,
       and the setup path of about 3.5 ns holds.
     - low
     - Holds.
     - flat timing, PHY arcs
   * - 10
     - The receive FIFO gates see ``clk`` in shift mode through
       ``bhs_clock_mux`` and are opened by ``scan_en``. An entry changes at
       the same ``rx_clk`` edge as in 2.1, later by the gate's delay, and
       is still read about two cycles after it is written.
     - low
     - Holds. The sign-off crossing check accepts the entries as before.
     - sign-off ``crossings``, locked receive tests
   * - 11
     - The miters hold the test enable at 0, so they leave out shift mode and
       the gate cell's latch, and a single-clock miter says nothing of the
       receive crossing.
     - medium
     - The receive FIFO miter runs with both clocks and both resets free.
       The gate is the kit's latch model in every miter. Shift mode is left
       to the scan shift simulation and the equivalence check.
     - ``unit-proofs``, scan shift, sign-off ``equiv``
   * - 12
     - A centre-flag or epoch mutant in the new logic shows only at hop and
       guard edges, which the locked bench skips around short slots.
     - medium
     - Every bank and ring mutant drawn is caught but one, the phase
       counter without reset (105), which is proved equivalent. No new test
       file was added, so such mutants rest on the unit miters alone.
     - sign-off ``mutants``
   * - 13
     - An asynchronous reset clears gated registers without an edge, and
       removal at the banks is tighter at the fast corner.
     - low
     - Holds. Removal is met at both corners.
     - sign-off ``slack``
   * - 14
     - Every bank word keeps its epoch bit, and the epoch comes through the
       same select as its data.
     - low
     - Holds.
     - unit miter
   * - 15
     - Chains pass through gated words, which are open in shift, and about
       ten registers are added.
     - low
     - Holds.
     - scan shift simulation

8 Clock insertion review
========================

Release 3.1 closes the clock insertion delay that 3.0 left open. The
plan's review of that change set five cases, each recorded below with the
run or test that covers it and the answer of the 3.1 build (commit
``1731f64``, ``runs/clock-3.1.rst``, ``runs/release-3.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - Case
     - Finding and failing case
     - Severity
     - Answer in 3.1
     - Covering run
   * - 1
     - A gate tap apart from the main tree puts the bank words about
       0.09 ns (fast) off their scan neighbours against +0.041 ns of
       partition hold, and the partition flow times functional mode only,
       so no flow stage repairs a shift path.
     - high
     - No gate tap was built: the segment tables showed the bank gates
       already on the tree's second level, and the fix went to the top's
       trunk. The partition flow now reads
       ``constraints/bhs_port_flow.sdc``, with ``scan_en`` free, so hold
       repair sees shift paths at the fast corner. The bank words' scan
       paths hold by +0.082 ns into and +0.106 ns out of a bank word at
       the fast corner (3.0: +0.099 ns), the partition's shift-mode hold at
       the fast corner is +0.040 ns, and every chain shifts in the scan
       simulation.
     - sign-off ``slack`` (hold/shift/fast), ``bank-shift-hold``,
       ``check-scan-port``
   * - 2
     - Flat hold on die inputs counts from the mean of both levels' port
       registers (3.0: +0.001 ns on a ``scan_in`` path), and the flow's
       0.15 ns offset covers ``in*_data`` and ``hop_strobe`` only.
     - high
     - Every die input, ``scan_in`` and the APB inputs included, gets
       0.16 ns of flow-only minimum input delay, taken from the 3.0 flat
       run: the worst die input read 0.046 ns worse flat than in the top's
       own sign-off run, 0.010 ns of it from the flat reference register
       (``scripts/flat_timing/input_offset.tcl``). Flat hold at the fast
       corner is +0.015 ns, on an SRAM input; no die input is among the
       worst paths.
     - ``check-flat-timing``
   * - 3
     - The top's balance pads group means to the partition's latest
       register, a gated bank, read from views written on the flow's
       extraction.
     - medium
     - The balance aims every group at the mean late arrival of the
       partition's port registers, which the partition flow reads on its
       sign-off extraction (``bhs_port_clock.txt``), and pads no group's
       latest register past 2.5 ns less 0.15 ns, the largest error of the
       balance's estimate seen at a group. The top's latest register is
       2.422 ns and the partitions' 2.439 ns; port-register skew is
       114 ps.
     - ``check-clocks``
   * - 4
     - The figure was not defined: the check reads late arrival with the
       5% derate, the extraction moved the 2.0 layout by 0.15 ns, and two
       placements moved 1.0 by 0.08 ns, about the size of the 3.0 miss.
     - medium
     - Specification section 11.2 defines the figure as the check reads
       it, derate kept. The fix gains 0.142 ns (2.581 to 2.439 ns), all of
       it on the trunk to the partition pins (0.148 ns). The partition's
       own tree moved by 0.13 ns between two placements in the trials,
       which the record states.
     - ``check-clocks``, ``runs/clock-3.1.rst`` section 4
   * - 5
     - A tree change moves every ``clk`` arc of both timing views, not
       only the clock pin's capacitance and tree path.
     - low
     - Both levels' views are compared with those of 3.0 arc by arc, and
       the integration notes give the shifts, the fast-corner minimum
       clock-to-output of ``out*_data`` among them.
     - ``make views-compare``, ``doc/integration.rst``

Found while the change was made, and stated in ``runs/clock-3.1.rst``:

- The sign-off extraction reads every routed wire at its layer's default
  width whatever the net's rule. The trunk's rule now keeps the layers'
  width and twice their spacing, so that the flow's own extraction and
  hold repair read the trunk as sign-off does.
- The flow times the partition with the platform's Liberty, which reads
  the FIR's long paths up to 0.30 ns faster than the kit's Liberty of flat
  timing; the partition's setup repair now aims 0.3 ns further.

9 Designed partition clock tree review
======================================

Release 3.2 replaces the partition's stock clock tree by a designed one
and balances the top against it. The plan's review of that change set
eight cases, each recorded below with the run or test that covers it and
the answer of the 3.2 working build, made from the sources of commit
``d81ca2b`` (``runs/clock-3.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - Case
     - Finding and failing case
     - Severity
     - Answer in 3.2
     - Covering run
   * - 1
     - The bank gates, not the coefficient words, set the partition's
       latest register. A bank gate clocks 110 registers and needs two
       buffer levels below it, about 0.51 ns, so it must hang at most
       about 0.49 ns behind the pin, and an added root buffer costs
       0.13 ns more.
     - medium
     - The root row of ``sg13g2_buf_16`` takes the place of the first
       buffer, and every register is four stages behind the pin. The bank
       gates hang on the root row and are reached at 0.144 to 0.169 ns
       (budget 0.45 ns), the coefficient gates at 0.301 to 0.330 ns
       (budget 0.65 ns). The banks still hold the latest register,
       0.865 ns on the report. Shift hold at the fast corner is +0.079 ns
       into and out of a bank word.
     - ``port-tree-segments`` on 3.1 and 3.2, both corners
   * - 2
     - One run at 1.00 ns proves nothing against a stock tree that gave
       0.98 and 1.11 ns on two placements.
     - medium
     - The partition is built on a second global placement seed with
       every other setting of the release. Its latest register reads
       0.872 ns against 0.850 ns on the release placement (flow figures),
       0.023 ns apart against the 0.04 ns goal.
     - ``make port-seed2``, ``port-tree-segments`` on both placements
   * - 3
     - The top balance's cap (2.25 ns on its estimate) and its aim at the
       partition's port-register mean hold together only with that mean
       at most 0.87 ns behind a pin reached at 1.31 ns (3.1: at least
       0.973 ns). A group stopped a pad short launches early into the
       partitions, whose worst flat hold paths from the top were
       +0.091 ns slow and +0.128 ns fast.
     - high
     - The port registers' mean is 0.626 ns (flow figures), so the
       target is 1.950 ns on the estimate and the cap, the release's
       insertion goal of 2.40 ns less 0.15 ns, stands 0.30 ns above it.
       No group was held at the cap, and the balance stops if the cap is
       not above the target. Flat hold from the top into the partitions
       is +0.505 ns slow and +0.126 ns fast, and the skew 141 ps. The
       flat mean moved 0.124 ns earlier at the fast corner, and the top
       flow's die input offset was recomputed from the 3.1 flat run to
       0.13 ns, 0.11 ns of it margin.
     - ``check-clocks``, ``check-flat-timing``, the balance's log
   * - 4
     - Top spares at 1 to 2% cannot hold with the reach rule and 18-cell
       clusters: 2% of 15,222 cells is at most 304, and the reach rule
       added 9 clusters to 10 in 3.1.
     - low
     - Clusters that the reach rule alone places at the top take a
       7-cell mix (specification 13.2). The top holds 222 spare cells in
       16 clusters, 6 of them reach clusters, 1.47% of 15,063 other
       cells, with every register within its reach. The partition's
       reach clusters keep the full mix, which puts its share at 2.09%,
       an open item.
     - spare check on both levels
   * - 5
     - The top's netlist moves with the partition's timing view, so it
       is proved again and both views are compared arc by arc.
     - low
     - The top's synthesis maps 8,190 cells against 8,129, proved equal
       by the sign-off equivalence check. Both levels' abstracts equal
       those of 3.1 in size, pins, shapes and obstructions, apart from
       antenna lines, and the timing views keep the same pins and arcs.
     - sign-off ``equiv``, ``make views-compare``
   * - 6
     - Matching gated words to their ungated neighbours removes the
       offset that gave +0.106 ns of fast-corner shift hold out of a bank
       word. Gated branches are cell delay and ungated leaves wire, so a
       slow-corner match is off at the fast corner, and the flow read
       shift hold 0.06 ns better than sign-off.
     - medium
     - The match is partial. The banks arrive 0.19 ns (slow) and 0.07 ns
       (fast) after the port registers' mean, the coefficient words 0.10
       and 0.04 ns, gated after ungated as in 3.1. Two trials that slowed
       the ungated branches cost setup slack and were dropped. The flow's
       hold margin of 0.1 ns gives paths out of gated words at least
       0.06 ns extra. Shift hold at the fast corner is +0.079 and
       +0.079 ns into and out of bank words and +0.088 and +0.107 ns for
       coefficient words, and the partition's shift-mode hold +0.078 ns.
     - ``port-tree-segments`` at the fast corner, sign-off ``slack``
       (hold/shift/fast)
   * - 7
     - The 0.13 ns spread compares two different partition flows, and
       2.439 to 2.40 ns is less than the 0.08 ns gain counted as beyond
       placement noise.
     - medium
     - The 1.108 ns baseline includes the 0.3 ns setup margin, which 3.2
       keeps. The latest register gains 0.259 ns on the release
       placement and 0.236 ns on the second, and the insertion delay
       falls from 2.439 to 2.259 ns.
     - ``make port-seed2``, ``check-clocks``
   * - 8
     - Three different, well-founded attempts come before a goal miss is
       recorded.
     - low
     - The goals were met with the first structure family after eleven
       trials (twelve builds, p7 repeating p2), listed in
       ``runs/clock-3.2.rst`` section 3. No goal miss was recorded, so no
       record of three structures was needed.
     - ``runs/clock-3.2.rst`` sections 3 and 4
