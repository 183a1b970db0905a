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

Both levels give SIGNOFF PASS in whole runs of the sign-off command on the
outline fixed at RTL freeze, the partition `bhs_port` first and the top
`bhs_top` on its report. Flat timing across both levels closes at the slow
and fast corners with extracted parasitics and meets every partition port
budget, and the project's own checks pass. The outline is 5.02:1: 825.12 x
748.44 um partitions, each with its SRAM pair stacked, at 52.4% placed
utilization, in a 4,761.6 x 948.78 um die (specification 13). The top's
core clock runs on a designed trunk along the north strip (specification
11.1). No item is open in `signoff/pending`.

Weaknesses that no check fails on:

- Two mutants of the top survive the sign-off draw. Mutant 19 holds the
  read enable of a dwell SRAM high, which in the kit's model only passes
  the write data of an APB write to that bank's read port. Every read word
  is taken by the access that read it, so no pin changes, and the
  testbench may not watch the SRAM pins. Mutant 107 leaves `map_load`
  without reset, so a reset met during a map load is followed by eight
  loads of zero entries into the pending maps. Every hop loads all eight
  entries before its swap, so no pin changes either.
- Mutant 17 of the partition (`pending` not reset) is caught only by the
  partition's own testbench, which the sign-off command does not count at
  a release. The top's testbench reaches the pending maps only through
  hops, which load them first.
- The sign-off command's RTL comparison of the partition rests on random
  simulation for 119 to 120 of 6,865 compare points, all middle bits of the FIR's
  13 x 6 products (`u_fir.low_i`, `high_i` and their Q twins), which
  synthesis builds in radix-4 digits. The equivalence tool proves the
  placed and the routed partition equal to the RTL, products included
  (`runs/f5-port-equiv.rst`).
- Global routing ends with one to four tracks over capacity at each level,
  which the router clears with no violation.
- The `VDDA` drop is scaled from the sign-off run, which loads the PHY with
  12 mA, to its 40 mA. Figures that rest on the PHY's views are estimates,
  since those views are written from the mixed-signal team's figures.
- Metal density is left to chip integration. The kit's extra DRC rules,
  which sign-off leaves out at both levels as at a release, remain
  unchecked: a run of them on the final top GDS had not finished after
  2.5 hours and was stopped (`runs/extra-drc.rst`). That run is not part
  of `make signoff`.

The block is smaller than the requirements' estimate of about 81,000
cells: about 11,300 placed cells a partition and 15,700 at the top, about
61,000 in all. The FIR tap count `TAPS` stays at 5, because TAPS = 7 gives a
route latency of 295 cycles against the limit of 288 (specification 1).

The table below gives the targets against the measured results. Figures
come from the release run of `runs/release-1.0.rst`, a `make signoff` of a
clean checkout at commit `57ef7b5`, and from the runs it names.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Clock period, slow corner | 7.14 ns | met, setup +0.244 ns | met, setup +0.630 ns | release |
| Hold, slow and fast corners, both modes | >= 0 ns | +0.032 ns | +0.078 ns | release |
| Flat timing, both levels | >= 0 ns | setup +0.363 ns slow | hold +0.066 ns fast | release |
| Partition port budgets, flat | specification 6 | met | met | release |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | bench, test=workload |
| Route latency (`FIGURE latency_cycles`) | <= 288 cycles | 287 | 287 | bench, test=workload |
| Latency spread over 25 routes | 0 cycles | 0 | 0 | bench, test=workload |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 99.3% | release |
| Mutants caught, all and control draws | 26 of 30, 14 of 20 | 30, 20 | 29, 19 | release |
| Router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | release |
| Static IR drop, VDD | 1.0% partition, 2.0% top, 3% summed | 0.104% | 0.315%, sum 0.419% | release |
| Static IR drop, VSS | 1.0% / 2.0% | 0.098% | 0.471% | release |
| Static IR drop, VDDA (estimate) | 2.0% | | 0.027% at 40 mA | release, integration notes |
| VDDA current density (estimate) | 16 mA/um on TopMetal2 | | 2 mA/um, 20 mA in each 10 um strap | release |
| Clock insertion delay, slow | 2.5 ns | 0.92 ns | 2.361 ns (2.320 to 2.399 ns on other layouts of the outline) | release, f6-top-d |
| Port-register skew | 300 ps | 72 ps | 161 ps | release |
| Skew between the four partition clock pins | reported | | 40 ps after the tree, 41 ps at their earliest port registers, routed | release |
| Partition utilization, placed | 52% +/- 1 | 52.4% | | release |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 5.02:1, 4,517,711 um2 | release |
| Channels between partitions | at most 30 um | | 29.76 um | release |
| Power, workload | | 26.8 mW | 162 mW | release |
| Cells with scan and tree, fill apart | estimate 17,000 / 13,000 | 11,264 | 15,667 | release |

## Release

| Release | Commit | Runs |
|---|---|---|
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
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of signed-off levels, with their checks and the integration reports |
| `make integration-doc` | copies the generated tables and drop map of the last views run into `doc/` |
| `make signoff` | both levels rebuilt and signed off, then the project's own checks |
| `make release` | the sign-off command's release bars on both levels, after `make signoff` |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool invocations, synthesis scripts and versions |
