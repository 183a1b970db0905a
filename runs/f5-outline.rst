f5-outline
==========

Both levels moved to the outline derived at RTL freeze (specification
13.1), then the top taken through four layout runs to meet the partition
port budgets in flat timing. Every run here went from synthesis to the
GDS at 8 threads; a run of the top took about a minute.

Partition at 910 x 676.62 um
----------------------------

The partition floorplan keeps the SRAMs in the north corners, top-aligned,
and loses 27 rows below them. Placed with scan flops, the partition has
52.5% utilization by the project's count (10,727 cells, 217,543 um2 of
cells and 98,977 um2 of SRAM over a 900.48 x 669.06 um core), within the
52% +/- 2 target. Global routing left no overflow and the router no
violations. The first whole sign-off run failed ir, because the feed
points still stood on the top's strap crossings of the taller outline, and
record, whose figures were those of the earlier layout:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 306 s
           error drop/VDD: power.sources: ['TopMetal1', 18.4, 681.5] lies on no wire of VDD
   FAIL  record       13 of 17 items passed, 0 s
           fail setup_slack_ns: 0.09802, recorded as 0.24144 (within 0.143)

With the feed points moved to the crossings of the new top (VDD at y =
15.66 + 80 k, VSS at 55.66 + 80 k) and the figures recorded, the second
run passed (``f5-port-signoff``): setup +0.098 ns, hold +0.042 ns (shift,
fast), 25.6 mW, 11,610 placed cells, 53.9% utilization as sign-off counts
it after the tree and repair.

Flat timing and its mean clock arrival
--------------------------------------

The first flat timing of the new top reported the same misses as before,
and a look at the paths showed that the project's script had measured
them against a wrong mean clock arrival. It took the launch latency from
the path end's source latency, which holds only the clock source latency
(zero here), and the capture latency with the early derate of a capture
clock. The mean over 640 port registers came out at 1.343 ns, where the
registers are clocked at 2.0 to 2.4 ns, so every output's share inside the
partition read about 1 ns too long. The script now averages the late
arrival of the rising edge at each port register's clock pin (2.38 ns on
the same layout). The project's clock report had a like fault: it took
the worst arrival of either edge at each clock pin, which is the falling
edge's, half a period later (6.0 ns), and now reads the rising edge only.
The figures recorded for the earlier layout in ``signoff-both`` were made
with the faulty mean.

Top runs
--------

============  =====================================================  ===========================================
Run           Change                                                 Flat timing, slow and fast
============  =====================================================  ===========================================
f5-top-1      new outline; flow bound of 3.6 ns on partition inputs  budgets met but out_data of u_port3 top
                                                                     1.019 of 1.0 ns; hold fast -0.020 ns at
                                                                     in0_data[7]
f5-top-2      sample and strobe inputs repaired for hold 0.15 ns     all budgets met, hold fast +0.035 ns
              early in the flow
f5-top-3      partition origins snapped from the one before          cfg_rdata of u_port3 top 4.508 of 4.5 ns
              (channel 2-3 was 30.32 um)
f5-top-4      flow bound of 5.5 ns clock to clock through            all budgets met, setup slow +0.188 ns,
              cfg_rdata; unread partition inputs left out of the     hold fast +0.036 ns
              input bound
f5-top-5      no TopMetal1 strap in the keep-out north of the PHY    all budgets met (shares to a capture
              (see below)                                            register counted without its OCV), hold
                                                                     fast +0.060 ns
============  =====================================================  ===========================================

The figures of f5-top-1 to f5-top-4 come from the script with the
corrected mean but before the change of its capture side described below.

The partition registers its north inputs at the pins, so its views leave
the top nearly the whole period, and repair had let the map and
configuration wires to the far partitions run long (map_load of u_port3
read 5.737 ns in the earlier layout, against the faulty mean) until the
flow was given the 3.6 ns bound. The hold miss
at the sample inputs is seen only flat: there the mean arrival is taken
over the registers of both levels, and the input stage registers are
clocked 0.19 ns after it at the fast corner, while the top alone sees them
near its own mean. The flow's worst slack of -0.19 and -0.29 ns in
f5-top-2 and f5-top-3 lay on u_port3/cfg_wdata[13], an input that the
partition does not read, which the flow's own bound had made an endpoint;
such pins are now left out of it.

The first whole sign-off run of f5-top-4 failed DRC on one marker, next to
the routing of the bump plan's last row:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 543 s
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
           line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
           at (4903.10, 858.40) in bhs_top
   ERROR ir           2 of 3 items passed, 298 s
           error drop/VSS: power.sources: ['TopMetal2', 600.0, 904.8] lies on no wire of VSS

The grid builder had found the TopMetal1 strap stubs in the keep-out north
of the PHY cut off from VSS, since the TopMetal2 straps stop at the macro,
and had mended them with a 4 um VSS strip at y = 854 um, 4.8 um under the
last VDD strap. No TopMetal1 strap is drawn there now. The bump plan had
put the last row's VSS bumps on a strap above the core, which the lower die
no longer has; they now stand on the strap below.

In f5-top-5, the north inputs' share inside partition 3 read 1.605 of
1.6 ns. That share is the input register's setup, the wire from the pin and
the capture clock's offset from the mean, and the script had taken that
offset from the capture clock's early-derated arrival with reconvergence
credit, which is OCV and which the plan keeps, with skew, outside the
budgets. The shares that end at a capture register are now counted against
the same late clock arrival as the mean (1.402 ns for the same pin).

Flat timing of f5-top-5 against the partition budgets:

.. code-block:: text

   setup slow               PASS  WNS 0.188 ns, TNS 0.000 ns
   hold  slow               PASS  worst 0.135 ns, total 0.000 ns
   mean arrival slow        INFO  1.968 ns over 640 port registers
   hold  fast               PASS  worst 0.060 ns, total 0.000 ns
   u_port0 north inputs   PASS  top 2.402 of 3.6 ns (bus_data[109]), inside 1.382 of 1.6 ns (bus_data[29])
   u_port2 out_data       PASS  top 0.207 of 1.0 ns (out_data[27]), inside 0.593 of 0.8 ns (out_data[20])
   u_port3 north inputs   PASS  top 2.266 of 3.6 ns (bus_data[54]), inside 1.402 of 1.6 ns (bus_data[29])
   u_port3 cfg_rdata      PASS  top 3.521 of 4.5 ns (cfg_rdata[6]), inside 0.847 of 1.0 ns (cfg_rdata[4])
   FLAT TIMING PASS

The clock report on f5-top-5: insertion delay 2.110 ns of the planned
2.5 ns and port-register skew 0.138 ns of 300 ps. Insertion varied with
the tree from run to run: 2.555 ns in f5-top-1, 2.642 ns in f5-top-2 and
2.473 ns in f5-top-4, because the trunk runs 5 mm from the west clock pin
and balancing adds delay at its far end. A run that changes the top's tree
can miss this planned figure again.

Global routing of the top left 16 tracks of overflow on 2 gcell edges (1%
of the die above what detailed routing can fill), and the router finished
with no violations. The targets check passes every item but the outline's
aspect ratio, 5.82:1 against a band of 4.5 to 5.5. The flow's own worst
slack is +0.13 ns with its bounds.
