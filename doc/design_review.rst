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
