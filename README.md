# Kelpfish-BHS beam-hopping subband switch

Kelpfish-BHS switches subband samples between five input ports and five output
ports of a small-satellite payload processor, in IHP SG13G2 at 140 MHz. Four
input ports come from the channelizer on the north edge and the fifth from the
sister chip through the link PHY macro on the east edge. Each output picks, for
each of its eight subbands, any input port and subband, buffers one frame slot
in a ping-pong SRAM pair and equalizes it with a 5-tap symmetric FIR (the PHY
output is unfiltered). A beam hop, read from the dwell schedule, changes the
route map of all five outputs at the same slot. The block has two levels: four
instances of one hardened partition `bhs_port` and the top `bhs_top` with the
PHY macro `u_phy` and twelve SRAMs.

![Routed top level](doc/images/bhs_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review record in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Release 1.1 is the current release. It changes one thing against release
1.0: the FIR output rounds ties to even instead of up (specification 8 and
16), delivered as a functional ECO on the routed partition of 1.0
(`eco/`, `runs/eco-rounding.rst`). The 1.0 sources, flow scripts and
databases stay as released, and `make signoff` rebuilds them before it
applies the ECO.

All four sign-off configurations give SIGNOFF PASS in whole runs of the
sign-off command: `bhs_port` and `bhs_top` (release 1.0), and
`bhs_port_eco` and `bhs_top_eco` (release 1.1), each top on its partition's
report. The ECO levels hold their frozen tables: no cell of the released
partition moved or changed size, its ports, pins, outline and clock tree
stayed (the two new tie flags apart), and the top's netlist, placement and
wires are those of release 1.0. Flat timing across both levels closes at
the slow and fast corners on the ECO build and meets every partition port
budget, and the project's own checks pass on both builds. No item is open
in `signoff/pending`.

Weaker than a check shows, or not checked:

- The kit's extra DRC rules, which the sign-off command leaves out at a
  release of over 10,000 cells, passed on the top of the ECO build in a
  run of their own of 107 minutes (`make extra-drc`, `runs/extra-drc.rst`).
  Its layout of the partition black boxes drops via pads and shows eight
  markers inside the partitions, which it does not count. Clips of the
  real GDS are clean there.
- The tie test counts fractions one bit above a tie without the parity of
  the kept value, so only its stimulus makes sure that both parities occur.
- The ECO's new output cone is now the partition's longest internal path:
  flat timing reads +0.138 ns at the slow corner, against +0.363 ns in
  release 1.0. Its cells keep the sizes that synthesis chose.
- Three mutants of the top survive the sign-off draw. Mutant 19 holds the
  read enable of a dwell SRAM high, which in the kit's model only passes
  the write data of an APB write to that bank's read port. Every read word
  is taken by the access that read it, so no pin changes. Mutant 107 leaves
  `map_load` without reset, so a reset met during a map load is followed by
  eight loads of zero entries into the pending maps, and every hop loads
  all eight entries before its swap. Mutant 31 (new in the draw of 1.1)
  leaves the FIR's guard flags without reset. After a reset the
  coefficients return to pass-through and the delay line to zero, so a
  stale flag mutes only a zero sample. None of the three changes a pin.
- Mutant 17 of the partition (`pending` not reset) is caught only by the
  partition's own testbench, which the sign-off command does not count at
  a release. The sign-off draw of the partition reached no mutant of the
  tie rule, so three tie-rule mutants stand as sign-off faults of
  `bhs_port_eco`, each caught by the bench.
- The sign-off command's RTL comparison of the partition rests on random
  simulation for 118 to 120 compare points, all middle bits of the FIR's
  products, which synthesis builds in radix-4 digits. The equivalence tool
  proves the routed partitions of both releases equal to their RTL,
  products included. The tie flags are registers that the released RTL did
  not have, so the ECO's frozen clock tree excepts them as new sinks.
- Partition utilization is a placement target, and the ECO does not place
  the design again. The released placement gives 52.4%, and the ECO's
  cells would put it at 52.8%.
- Global routing of release 1.0 ends with one to four tracks over capacity
  at each level, which the router clears with no violation.
- The `VDDA` drop is scaled from the sign-off run, which loads the PHY with
  12 mA, to its 40 mA. Figures that rest on the PHY's views are estimates,
  since those views are written from the mixed-signal team's figures.
- Metal density is left to chip integration, and the stricter antenna deck
  was not run.

The block is smaller than the requirements' estimate of about 81,000
cells: about 11,500 placed cells a partition and 15,700 at the top, about
61,700 in all. The FIR tap count `TAPS` stays at 5, because TAPS = 7 gives a
route latency of 295 cycles against the limit of 288 (specification 1).

The table below gives the targets against the measured results of
release 1.1. Figures come from the release run of `runs/release-1.1.rst`,
a `make signoff`, `make release` and `make views` of a clean checkout at
commit `7566b2b`, and from the runs it names.

| Target | Limit | Partition `bhs_port_eco` | Top `bhs_top_eco` | Run |
|---|---|---|---|---|
| Clock period, slow corner | 7.14 ns | met, setup +0.198 ns | met, setup +0.630 ns | release |
| Hold, slow and fast corners, both modes | >= 0 ns | +0.032 ns | +0.078 ns | release |
| Flat timing, both levels | >= 0 ns | setup +0.138 ns slow | hold +0.067 ns fast | release |
| Partition port budgets, flat | specification 6 | met | met | release |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | bench, test=workload |
| Route latency (`FIGURE latency_cycles`) | <= 288 cycles | 287 | 287 | bench, test=workload |
| Latency spread over 25 routes | 0 cycles | 0 | 0 | bench, test=workload |
| Ties to even, each parity, sign and limit | every class seen | pass | pass | bench, test=ties |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 99.3% | release |
| Mutants caught, all and control draws | 26 of 30, 14 of 20 | 30, 20 | 28, 19 | release |
| Tie-rule faults caught | 3 of 3 | 3 | | release |
| ECO: cells moved, resized | 0 | 0, 0 | 0, 0 | release |
| ECO: cells added, removed, nets routed again | estimate 350, 120, 620 at the partition, 0 at the top | 346, 102, 595 | 0, 0, 0 | release |
| Router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | release |
| Static IR drop, VDD | 1.0% partition, 2.0% top, 3% summed | 0.104% | 0.315%, sum 0.419% | release |
| Static IR drop, VSS | 1.0% / 2.0% | 0.098% | 0.472% | release |
| Static IR drop, VDDA (estimate) | 2.0% | | 0.027% at 40 mA | release, integration notes |
| VDDA current density (estimate) | 16 mA/um on TopMetal2 | | 2 mA/um, 20 mA in each 10 um strap | release |
| Clock insertion delay, slow | 2.5 ns | 0.92 ns | 2.361 ns | release |
| Port-register skew | 300 ps | 71 ps | 160 ps | release |
| Partition utilization, placed | 52% +/- 1 | 52.4% placed in 1.0, 52.8% with the ECO's cells | | release, eco-rounding |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 5.02:1, 4,517,711 um2 | release |
| Channels between partitions | at most 30 um | | 29.76 um | release |
| Power, workload | | 26.9 mW | 162 mW | release |
| Cells with scan and tree, fill apart | estimate 17,000 / 13,000 | 11,508 | 15,667 | release |

## Release

The releases and the runs that signed them off are listed below.

| Release | Commit | Runs |
|---|---|---|
| 1.1 (tag `v1.1`) | `7566b2b` | `make signoff`, `make release` and `make views` from a clean checkout, four levels SIGNOFF PASS (`runs/release-1.1.rst`) |
| 1.0 (tag `v1.0`) | `57ef7b5` | `make signoff` and `make release` from a clean checkout, both levels SIGNOFF PASS (`runs/release-1.0.rst`) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model checks, a parse of the documents, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
partition flow through global placement with its floorplan check and an
equivalence proof of its netlist, the early sign-off of both levels, and
for release 1.1 the patch applied to a copy of the sources, the patched
model's checks, a regeneration of its vectors and the sign-off command's
lock, design and bench checks of `bhs_port_eco`. It
ends with a line such as `13 passed, 0 failed`. Other entry points:

| Command | What it does |
|---|---|
| `make bench` | every testbench run in the simulator, four-state and two-state |
| `make port` | the partition from RTL to GDS and its views |
| `make top` | the top level from RTL to GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the signed-off levels of release 1.1, with their checks and the integration reports |
| `make integration-doc` | copies the generated tables and drop map of the last views run into `doc/` |
| `make eco` | the functional ECO of the patches in `eco/` on the routed build, its views, the top's GDS and the equivalence proof (`eco/README.rst`); it stops at once while `eco/` holds no patch |
| `make signoff` | release 1.0 rebuilt, the ECO applied, all four levels signed off, then the project's own checks on both builds |
| `make release` | the sign-off command's release bars on both levels of release 1.1, after `make signoff` |
| `make extra-drc` | the kit's extra DRC rules on the top of release 1.1, in a sign-off run of their own |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in `tools/README.rst`, together with OpenROAD-flow-scripts, the
IHP SG13G2 kit and Python 3 with pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and the partition, and the PHY simulation model |
| `model/` | Python reference model and the vector generator |
| `tests/` | model checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generation and layout scripts |
| `views/` | PHY abstract and timing views, with their generator |
| `eco/` | the release 1.1 patch, its generated vectors and its tie-rule faults |
| `signoff/` | sign-off configurations of both releases, locked limits and open items |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool invocations, synthesis scripts and versions |
