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

<img src="doc/images/bhs_top_routed.png" width="700" alt="Routed top level of release 3.4, working build of commit b078d22">

The picture shows the routed top of release 3.4 (working build of commit
`b078d22`, whose layout the release run of `085955f` rebuilt), with the four
partitions in a row under the bus strip and the PHY in the north-east. The
[specification](doc/specification.rst) holds the design with its floorplan and
clocking, the [interface](doc/interface.rst) the ports and registers, the
[integration notes](doc/integration.rst) what chip integration needs, the
[design review](doc/design_review.rst) its findings, and
[releases](doc/releases.rst) what each release changed and measured.

## Status of release 3.4

Release 3.4 (tag `v3.4`, commit `085955f`) mends one fault of the hop
sequencer of releases 3.3 and 3.3.1. A pending hop stayed armed in the cycle
after its `bus_hop` launch, so a count 0 that a realignment brought in that
cycle launched `bus_hop` again, and the second launch dropped a hop that had
become pending at the first, held or newly strobed: it was neither applied
nor counted, and its dwell was skipped. The top is laid out again from the
mended RTL (`ID` still 0x4B480002) with the flow, floorplan, pins and clock
structure of 3.3, and the partition is rebuilt byte for byte as in 3.3. The
release run of a clean checkout of `085955f`
([runs/release-3.4.rst](runs/release-3.4.rst)) gives SIGNOFF PASS on both
levels (31 passed each, and at the release bars), every own check passes,
and `tb/pending` is empty.

Closed at 3.4:

- A hop is no longer armed while its own `bus_hop` is high, so `bus_hop` is
  launched once for each hop, and a count 0 that a realignment brings 1 to
  19 cycles after a launch is passed over (specification section 10). The run
  `realign_launch` of `tb/bhs_reset_hop_tb.sv` fails on the RTL of 3.3.1
  (`e785a6c`, 56 errors in both simulators) and passes now; it is a CI step
  and part of the top's sign-off.
- Both levels are signed off: the top's locked bench (12 runs), coverage and
  mutants with the reset and realignment bench (4 runs) as extra bench, and
  netlist simulation.
- The clock insertion delay is 2.255 ns, under the 2.40 ns goal of 3.2
  (2.431 ns at 3.3).
- The kit's extra DRC rules (`make extra-drc`, 6,624 s) and the strict
  antenna deck (0 markers) pass on the 3.4 top GDS.
- The partition on a second global placement (`make port-seed2` at
  `dcd43c9`) has its latest register 0.867 ns and its port registers' mean
  0.631 ns behind `clk`, against 0.868 and 0.628 ns on the release
  placement.
- Release 3.3's mends stand: a read cut by a core reset, a hop pending at a
  realignment, and resets just before an edge
  ([run record](runs/resets-3.3.rst)), each with its test or check.

Open or weaker at 3.4:

- A held hop waits for its map load, which ends in time for a count-0
  launch 20 or more cycles after the `bus_hop` launch before it. Where a
  realignment brings a count 0 1 to 19 cycles after that launch and at least
  64 cycles after the held strobe, the hop takes the count 0 one slot later.
  The interface allows this ("with its map loaded"); the requirement's first
  slot boundary at least 64 cycles after the strobe does not.
- The reference model (`model/`) applies a hop at the first slot start at
  least 64 cycles after its strobe and does not wait for the map load, so it
  differs from the RTL in the case above. Its checks realign the count only
  with one hop pending, where the two agree.
- The `bus_hop` monitor of the reset and realignment bench reads a net
  inside the top, so it is built only for `make bench` and CI (`HOP_PROBE`).
  The sign-off runs of that bench, its mutants among them, check the hops
  through the registers alone, which do not show the second launch of a
  lone hop.
- Top mutant 104 (`u_hop_ctrl.map_load` never reset) survives and no test or
  proof answers it. The survivors 20 and 28 of the top and 107 of the
  partition are answered by the own proofs
  ([mutant proofs](runs/mutant-proofs.rst)).
- Global routing of the new top ends 19 tracks over the adjusted capacity on
  19 edges in the bus strip (1 track on one edge at 3.3), and 6 tracks on 5
  edges in the partition, all with free tracks; both routers end clean.
- The partition's 252 spare cells are 2.10% of its other cells, over the
  plan's 2%, while the spare check passes.
- `ID` reads 0x4B480002 as in 3.3 and 3.3.1, so software cannot tell 3.4
  from them.
- Standing from earlier releases: the access hold proof needs core reset
  pulses with `pclk` running, the sign-off Liberty is optimistic on FIR paths,
  the partition's mutant 17 is caught only by its own testbench, unit miters
  hold the test enable at 0, and metal density is left to the chip.

Each target below has its run in the release run of `085955f`: the sign-off
runs of `make signoff`, the own checks of `scripts/checks.mk` and the
partition flow's clock figures. The timing, power and size figures equal
those of the [sign-off record](runs/signoff.csv) of the same layout.

| Target | Limit or goal | Partition `bhs_port` | Top `bhs_top` | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | sign-off |
| Own checks | all pass | all pass | all pass | own checks |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | sign-off, test=workload |
| Route latency (`FIGURE latency_cycles`), spread | <= 288, 0 cycles | 287, 0 | 287, 0 | sign-off, test=workload |
| Clock period, slow corner | 7.14 ns | met, setup +0.278 ns | met, setup +0.483 ns | sign-off |
| Hold, all corners and modes | >= 0 ns | +0.075 ns | +0.059 ns | sign-off |
| Flat timing, budgets of specification 6 | >= 0 ns | setup +0.201 ns slow | hold +0.028 ns fast, budgets met | own checks |
| Clock insertion delay, specification 11.2 | 2.40 ns goal, 2.5 ns limit | | 2.255 ns | own checks |
| Port-register skew | 300 ps | | 101 ps | own checks |
| Partition latest register behind `clk` | 1.00 ns | 0.868 ns | | flow |
| Partition port registers' mean behind `clk` | 0.87 ns | 0.628 ns | | flow |
| Power, workload (goal) | 22.5 mW, 140.0 mW | 20.29 mW | 130.00 mW | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.4% | sign-off |
| Mutants caught, all and control | 85%, 70% | 100% (96.7% by the own bench alone), 95.0% (survivor 107) | 93.3% (survivors 20, 28), 95.0% (survivor 104) | sign-off |
| Netlist simulation | all runs pass | 22 of 22 | 24 of 24 | sign-off |
| Static IR drop, VDD and VSS, worst | 1.0% / 2.0%, 3% summed | 0.159% | 0.441% | sign-off |
| Global route overflow, router violations | 0 | 6 tracks on 5 Metal4 edges, open; 0 | 19 tracks on 19 edges, open; 0 | flow |
| Partition utilization, placed | at most 55% | 53.8%, 54.4% with spares | | own checks |
| Spare cells, reach | 1 to 2% of standard cells, 280 um, 450 um | 252 in 14 clusters, 2.10%, open; 234.8 um | 247 in 18 clusters, 1.58%; 405.1 um | own checks |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 4,517,711 um2 | sign-off |
| Reset crossings | none | none | none, 2 listed exceptions | own checks |

## Releases

Every release is built from a clean checkout of its tag (`git checkout TAG`)
with `make signoff`, `make release` and `make views`, in that order, with the
lock folder beside the checkout. The releases are listed below.

| Release | Tag | Commit | What `make signoff` builds | State |
|---|---|---|---|---|
| 3.4 | `v3.4` | `085955f` | both levels from `rtl/`, the top laid out again from the mended hop sequencer, the partition as in 3.3 | signed off, both levels PASS at sign-off and release bars, every own check ([record](runs/release-3.4.rst)) |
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

Release 3.4 is a new layout of the top, with the partition as in 3.3, and
uses no ECO stage. The functional ECO stage and the metal-only stage stay in
the tree, outside `make signoff` and CI, and run as they were built at `v1.1`
(`7566b2b`) and `v2.1` (`a08022e`).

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
