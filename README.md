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

<img src="doc/images/bhs_top_routed.png" width="700" alt="Routed top level of release 3.3.1, working build of commit 434c0f8">

The picture shows the routed top of release 3.3.1, whose layout is that of 3.3
(working build of commit `434c0f8`), with the four partitions in a row under
the bus strip and the PHY in the north-east. The
[specification](doc/specification.rst) holds the design with its floorplan and
clocking, the [interface](doc/interface.rst) the ports and registers, the
[integration notes](doc/integration.rst) what chip integration needs, the
[design review](doc/design_review.rst) its findings, and
[releases](doc/releases.rst) what each release changed and measured.

## Status of release 3.3.1

Release 3.3.1 (tag `v3.3.1`, commit `68262db`) is the layout of release 3.3
(commit `434c0f8`) signed off with the top's locked testbench as it now
stands. Its RTL (`ID` 0x4B480002), constraints and flow are those of 3.3,
and the release run of a clean checkout of `68262db`
([runs/release-3.3.1.rst](runs/release-3.3.1.rst)) rebuilt DEFs and
netlists equal to those of `434c0f8` byte for byte. It gives SIGNOFF PASS on
both levels (31 passed each, and at the release bars), every own check
passes, and `tb/pending` is empty. Release 3.3 mends four faults at resets
and slot realignment ([run record](runs/resets-3.3.rst)): a register read cut
by a core reset returned 0 without an error, a hop pending when the slot
count realigned swapped early with a partial or lost map, and an APB or core
reset just before an edge could start a mixed register access or a mixed
SRAM write.

Closed at 3.3.1:

- Both levels are signed off: the top's bench (12 runs), coverage, mutants
  and netlist simulation pass on the locked testbench.
- Each fault has a test that fails on the 3.2 RTL (`c6a7ffe`) and passes now:
  the runs `cut_reads`, `realign` and `reset_realign` of the bench
  `tb/bhs_reset_hop_tb.sv` (28, 14 and 12 errors on `c6a7ffe`), and the reset
  crossing check `make -f scripts/checks.mk check-reset-crossing` (168
  violations on `c6a7ffe`, none now, two listed exceptions for the read
  address of the slot buffer bank that is not written). Both run in CI.
- A hop is armed 64 cycles after its strobe with its map loaded, so it
  applies whole at the first slot boundary at least 64 cycles after the
  strobe, also where the count realigns (specification section 10).
- The handshake's read data and error have no reset, the APB side's access
  state resets synchronously, and every SRAM pin and the registers that
  decide it change only at clock edges (specification section 11). The
  crossing entries and constraints of the held fields and results state
  reasons that hold in either reset.
- The access hold proof behind mutant 20 (19 in 3.2) is proved with a
  lemma, in functional mode.

Open or weaker at 3.3.1:

- A count 0 that a realignment brings in the cycle after a `bus_hop` launch
  launches `bus_hop` again, and a held hop is then lost, neither applied nor
  counted (specification section 10). It was seen in a simulation outside the
  repository with port 1's slot start 1 cycle after port 0's; no bench of the
  repository has that case, and the RTL is unchanged.
- Top mutant 104 (`u_hop_ctrl.map_load` never reset) survives and no test or
  proof answers it. The survivors 20 and 28 of the top and 107 of the
  partition are answered by the own proofs
  ([mutant proofs](runs/mutant-proofs.rst)).
- The clock insertion delay is 2.431 ns, within the 2.5 ns limit but over
  the 2.40 ns goal of 3.2 (2.259 ns), at the top's PHY transmit ring, whose
  gate group spreads 0.28 ns under its gates in this placement.
- The partition's 252 spare cells are 2.10% of its other cells, over the
  plan's 2%, while the spare check passes. Global routing ends 6 tracks over
  the adjusted capacity on 5 edges in the partition and 1 track on one
  edge at the top, all with free tracks; both routers end clean.
- The kit's extra DRC rules were not run on the 3.3 top, and `make port-seed2`
  was not run again. The strict antenna deck passes on the release top GDS
  (0 markers).
- Standing from earlier releases: the access hold proof needs core reset
  pulses with `pclk` running, the sign-off Liberty is optimistic on FIR paths,
  the partition's mutant 17 is caught only by its own testbench, unit miters
  hold the test enable at 0, and metal density is left to the chip.

Each target below has its run in the release run of `68262db`: the sign-off
runs of `make signoff`, the own checks of `scripts/checks.mk` and the
partition flow's clock figures. The timing, power and size figures equal
those of the [sign-off record](runs/signoff.csv) of the same layout.

| Target | Limit or goal | Partition `bhs_port` | Top `bhs_top` | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | sign-off |
| Own checks | all pass | all pass | all pass | own checks |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | sign-off, test=workload |
| Route latency (`FIGURE latency_cycles`), spread | <= 288, 0 cycles | 287, 0 | 287, 0 | sign-off, test=workload |
| Clock period, slow corner | 7.14 ns | met, setup +0.278 ns | met, setup +0.796 ns | sign-off |
| Hold, all corners and modes | >= 0 ns | +0.075 ns | +0.064 ns | sign-off |
| Flat timing, budgets of specification 6 | >= 0 ns | setup +0.202 ns slow | hold +0.020 ns fast, budgets met | own checks |
| Clock insertion delay, specification 11.2 | 2.40 ns goal, 2.5 ns limit | | 2.431 ns, goal missed | own checks |
| Port-register skew | 300 ps | | 117 ps | own checks |
| Partition latest register behind `clk` | 1.00 ns | 0.868 ns | | flow |
| Partition port registers' mean behind `clk` | 0.87 ns | 0.628 ns | | flow |
| Power, workload (goal) | 22.5 mW, 140.0 mW | 20.29 mW | 129.73 mW | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.4% | sign-off |
| Mutants caught, all and control | 85%, 70% | 100% (96.7% by the own bench alone), 95.0% (survivor 107) | 93.3% (survivors 20, 28), 95.0% (survivor 104) | sign-off |
| Netlist simulation | all runs pass | 22 of 22 | 24 of 24 | sign-off |
| Static IR drop, VDD and VSS, worst | 1.0% / 2.0%, 3% summed | 0.159% | 0.443% | sign-off |
| Global route overflow, router violations | 0 | 6 tracks on 5 Metal4 edges, open; 0 | 1 track on 1 edge, open; 0 | flow |
| Partition utilization, placed | at most 55% | 53.8%, 54.4% with spares | | own checks |
| Spare cells, reach | 1 to 2% of standard cells, 280 um, 450 um | 252 in 14 clusters, 2.10%, open; 234.8 um | 236 in 18 clusters, 1.50%; 363.0 um | own checks |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 4,517,711 um2 | sign-off |
| Reset crossings | none | none | none, 2 listed exceptions | own checks |

## Releases

Every release is built from a clean checkout of its tag (`git checkout TAG`)
with `make signoff`, `make release` and `make views`, in that order, with the
lock folder beside the checkout. The releases are listed below.

| Release | Tag | Commit | What `make signoff` builds | State |
|---|---|---|---|---|
| 3.3.1 | `v3.3.1` | `68262db` | both levels from `rtl/`, the RTL and layout of 3.3, with the top's locked testbench as it now stands | signed off, both levels PASS at sign-off and release bars, every own check ([record](runs/release-3.3.1.rst)) |
| 3.3 | `v3.3` | `434c0f8` | both levels from `rtl/`, the mended RTL | partition PASS at sign-off and release bars; top SIGNOFF OPEN with four items in `tb/pending` and FAIL at the release bars, so not signed off; every own check passes ([record](runs/release-3.3.rst)) |
| 3.2 | `v3.2` | `d81ca2b` | both levels from `rtl/`, the 3.0 RTL | signed off, both levels PASS, every own check, extra DRC rules and strict antenna deck clean ([record](runs/release-3.2.rst)); CI passed on the commit before the tag |
| 3.1 | `v3.1` | `1731f64` | both levels from `rtl/`, the 3.0 RTL | signed off, both levels PASS, every own check ([record](runs/release-3.1.rst)). The commit's own CI placement step (`port-place`) fails, since it times the placed partition with the layout flow's constraints, whose free scan enable leaves every scan input unconstrained. Commit `32c55b6` mends it |
| 3.0 | `v3.0` | `f7eb2db` | both levels from `rtl/` | both levels PASS, the clock check fails, so not signed off in full ([record](runs/release-3.0.rst)) |
| 2.1 | `v2.1` | `a08022e` | the 2.0 base from `rtl/`, then the metal-only change of `eco/` | signed off, four configurations PASS ([record](runs/release-2.1.rst)) |
| 2.0 | `v2.0` | `4636e0b` | both levels from `rtl/` | signed off, both levels PASS ([record](runs/release-2.0.rst)) |
| 1.1 | `v1.1` | `7566b2b` | release 1.0, then its functional ECO | signed off, four configurations PASS ([record](runs/release-1.1.rst)) |
| 1.0 | `v1.0` | `57ef7b5` | both levels from `rtl/` | signed off, both levels PASS ([record](runs/release-1.0.rst)) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model checks, a parse of the documents, a comparison of
the committed vectors with a fresh run of their generator, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
unit equivalence proofs against release 2.1, the reset crossing check, the
reset and realignment bench in both simulators, the partition flow through
global placement with its floorplan and spare cell checks and an equivalence
proof of its netlist, and the early sign-off of both levels. It ends with a
line such as `13 passed, 0 failed`. Other entry points:

| Command | What it does |
|---|---|
| `make bench` | every testbench run in the simulator, four-state and two-state |
| `make port` | the partition from RTL to GDS and its views |
| `make top` | the top level from RTL to GDS |
| `make signoff` | both levels built, signed off, then the project's own checks |
| `make release` | the sign-off command's release bars on both levels side by side, after `make signoff` |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, spare cell lists) of the signed-off levels, with their checks and the integration reports |
| `make views-compare` | the views against those of release 3.1 kept in `views/release-3.1`, after `make views` |
| `make integration-doc` | copies the generated tables and drop map of the last views run into `doc/` |
| `make extra-drc` | the kit's extra DRC rules on the top, in a sign-off run of their own |
| `make antenna-strict` | the kit's antenna deck with diffusion counted layer by layer, on the top's GDS |
| `make eco` | the functional ECO of the patches in `eco/` on the routed build, its views, the top's GDS and the equivalence proof (`eco/README.rst`); it stops at once while `eco/` holds no patch |

Release 3.3.1 has the new layout of 3.3 and uses no ECO stage. The functional
ECO stage and the metal-only stage stay in the tree, outside `make signoff`
and CI, and run as they were built at `v1.1` (`7566b2b`) and `v2.1`
(`a08022e`).

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst), together with
OpenROAD-flow-scripts, KLayout, Yosys with SymbiYosys for the mutant proofs,
the IHP SG13G2 kit and Python 3 with pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and the partition (locked), the reset and realignment bench, the PHY simulation model, the tie-rule faults and the open items (`tb/pending`) |
| `model/` | Python reference model and the vector generator |
| `tests/` | model checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generation, layout and spare cell scripts, and the functional and metal-only ECO stages |
| `views/` | PHY abstract and timing views with their generator, and the hand-off views of releases 2.1, 3.0 and 3.1 (`make views-compare` reads 3.1's) |
| `eco/` | how the functional and metal-only stages apply a patch; no patch is pending |
| `signoff/` | sign-off configurations and locked limits, those of the 160 MHz grade included |
| `scripts/` | the project's own checks, unit and mutant proofs (`scripts/formal`, with the 2.1 units in `release_2.1`) and the CI script |
| `doc/` | specification, interface, integration notes, design review and releases |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool invocations, synthesis scripts and versions |
