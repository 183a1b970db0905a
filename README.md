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
and fast corners and meets every partition port budget. The RTL is frozen
(specification section 13.1), and the layouts use the outline derived
there: 910 x 676.62 um partitions at 52.5% placed utilization in a
5,102.4 x 876.96 um die.

Open items, each in `signoff/pending` with its figure:

- The outline's aspect ratio is 5.82:1, against about 5:1. The partitions
  came out at about 11,600 placed cells, not the planned 17,000, so 52%
  utilization gives a lower outline, while the width is fixed by the SRAMs
  and the end regions.
- The locked size limits are twice the cell counts that the requirements
  estimate, and the locked limits carry no die area target. Each level's
  configuration holds its outline by a die area goal.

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
  a release, and `make bench` does not run it. The top's testbench
  reaches the pending maps only through hops, which load them first.
- The top's core clock now runs on a fixed trunk (specification 11.1).
  Its insertion delay is 2.286 ns and 2.308 ns on two placements, where
  the stock tree gave 2.110 and 2.465 ns, but no sign-off run has been
  made on it yet (`runs/f6-clock-trunk.rst`). The table below still
  holds the stock tree's figures.
- The sign-off command's RTL comparison of the partition rests on random
  simulation for 120 of 6,865 compare points, all middle bits of the FIR's
  13 x 6 products (`u_fir.low_i`, `high_i` and their Q twins), which
  synthesis builds in radix-4 digits. The equivalence tool proves the
  placed and the routed partition equal to the RTL, products included
  (`runs/f5-port-equiv.rst`).

The table below gives the targets against the measured results. Figures
come from the runs named in `runs/`, made at commit `e4731c2`, and figures
that rest on the PHY's views are estimates, since those views are written
from the mixed-signal team's figures.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Clock period, slow corner | 7.14 ns | met, setup +0.098 ns | met, setup +0.307 ns | f5-port-signoff, f5-top-signoff |
| Hold, slow and fast corners, both modes | >= 0 ns | +0.042 ns | +0.053 ns | f5-port-signoff, f5-top-signoff |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | bench, test=workload |
| Route latency (`FIGURE latency_cycles`) | <= 288 cycles | 287 | 287 | bench, test=workload |
| Latency spread over 25 routes | 0 cycles | 0 | 0 | bench, test=workload |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 99.3% | signoff coverage |
| Mutants caught, all and control draws | 26 of 30, 14 of 20 | 30, 20 (29, 20 without the partition's own testbench) | 29, 19 | signoff mutants, commit `77f7f39` |
| Router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | f5-port-signoff, f5-top-signoff |
| Static IR drop | 1.0% / 2.0% | pass | pass | f5-port-signoff, f5-top-signoff |
| Power, workload | | 25.6 mW | 158 mW | f5-port-signoff, f5-top-signoff |
| Flat timing, both levels | >= 0 ns | setup +0.188 ns slow | hold +0.060 ns fast | f5-top-5 |
| Partition port budgets, flat | plan section 6 | met | met | f5-top-5 |
| Port-register skew | 300 ps | 69 ps | 138 ps | f5-port-signoff, f5-top-5 |
| Clock insertion delay | 2.5 ns planned | 0.84 ns | 2.110 ns | f5-port-signoff, f5-top-5 |
| Partition utilization, placed | 52% | 52.5% | | f5-port-outline |
| Outline | about 5:1 | 910 x 676.62 um | 5,102.4 x 876.96 um, 5.82:1 (open) | specification 13.1 |
| Cells with scan, fill apart | planned 17,000 / 13,000 | 11,610 | 15,713 | f5-port-signoff, f5-top-signoff |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model checks, a parse of the documents, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
partition flow through global placement with its floorplan check and an
equivalence proof of its netlist, and the early sign-off of both levels. It
ends with a line such as `9 passed, 0 failed`. Other entry points:

| Command | What it does |
|---|---|
| `make bench` | every testbench run in the simulator, four-state and two-state |
| `make port` | the partition from RTL to GDS and its views |
| `make top` | the top level from RTL to GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of signed-off levels, with their checks and the integration reports |
| `make integration-doc` | copies the generated tables and drop map of the last views run into `doc/` |
| `make signoff` | both levels rebuilt and signed off, then the project's own checks |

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
