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

<img src="doc/images/bhs_top_routed.png" width="700" alt="Routed top level of release 3.2, build of commit d81ca2b">

The picture shows the routed top of release 3.2 (commit `d81ca2b`), with the
four partitions in a row under the bus strip and the PHY in the north-east. The
[specification](doc/specification.rst) holds the design with its floorplan and
clocking, the [interface](doc/interface.rst) the ports and registers, the
[integration notes](doc/integration.rst) what chip integration needs, the
[design review](doc/design_review.rst) its findings, and
[releases](doc/releases.rst) what each release changed and measured.

## Status of release 3.2

Release 3.2 (tag `v3.2`, commit `d81ca2b`) is the current release, a new layout
of both levels on the 3.0 RTL (`ID` 0x4B480002) whose partition clock tree is
laid by level from its placement ([clock record](runs/clock-3.2.rst)). The
release run of a clean checkout of that commit
([runs/release-3.2.rst](runs/release-3.2.rst)) gives SIGNOFF PASS on both
levels (31 passed each, lock run, at the release bars too), every own check
passes and `make signoff` exits 0. The kit's extra DRC rules and the strict
antenna deck pass on its top GDS, and `signoff/pending` is empty.

Closed at 3.2:

- The clock insertion delay is 2.259 ns against the 2.40 ns goal and the 2.5 ns
  limit (3.1: 2.439 ns). The partition's latest register is 0.850 ns behind its
  `clk` pin on the release placement and 0.872 ns on a second one (flow
  figures), and its port registers' mean is 0.626 ns.
- The top holds 222 spare cells, 1.47% of its other cells, reach rule kept. The
  post-route stage's stop on a net missing from the database is seen to fail,
  and the CI placement step that failed at 3.1's tag is mended in `32c55b6`.

Open or weaker at 3.2:

- The partition's 252 spare cells are 2.09% of its other cells, over the plan's
  2%, while the spare check passes. Gated and ungated registers match only in
  part (banks 0.19 ns after the port mean, slow corner).
- The partition's global routing ends 8 tracks over the adjusted capacity
  on 6 Metal4 edges, all with free tracks (3.1: none); the router ends clean.
- The partition's clock network takes 0.48 mW more than in 3.1 (3.79 mW), and
  hold buffers sit on the `cfg_rdata` outputs.
- Standing from earlier releases: dwell mutant 19 holds only for core reset
  pulses longer than one `pclk` period, the sign-off Liberty is optimistic on
  FIR paths, mutant 17 is caught only by the partition's testbench, unit miters
  hold the test enable at 0, and metal density is left to the chip.

Each target below has its run on the working build of `d81ca2b`: the
[sign-off](runs/signoff.csv) runs (`signoff run --record`), the own checks or
the partition flow's clock figures (a second placement by `make port-seed2`).

| Target | Limit or goal | Partition `bhs_port` | Top `bhs_top` | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | release |
| Own checks | all pass | all pass | all pass | own checks |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | sign-off, test=workload |
| Route latency (`FIGURE latency_cycles`), spread | <= 288, 0 cycles | 287, 0 | 287, 0 | sign-off, test=workload |
| Clock period, slow corner | 7.14 ns | met, setup +0.269 ns | met, setup +0.642 ns | sign-off |
| Hold, all corners and modes | >= 0 ns | +0.078 ns | +0.046 ns | sign-off |
| Flat timing, budgets of specification 6 | >= 0 ns | setup +0.042 ns slow | hold +0.019 ns fast, budgets met | own checks |
| Clock insertion delay, specification 11.2 | 2.40 ns goal, 2.5 ns limit | | 2.259 ns | own checks |
| Port-register skew | 300 ps | | 141 ps | own checks |
| Partition latest register behind `clk`, two placements | 1.00 ns, within 0.04 ns | 0.850 and 0.872 ns | | flow, `port-seed2` |
| Partition port registers' mean behind `clk` | 0.87 ns | 0.626 ns | | flow |
| Power, workload (goal) | 22.5 mW, 140.0 mW | 20.21 mW | 129.23 mW | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.4% | sign-off |
| Mutants caught, all and control | 85%, 70% | 100%, 95.0% | 93.3% (19 and 27 proved), 100% | sign-off, own checks |
| Static IR drop, VDD and VSS | 1.0% / 2.0%, 3% summed | 0.137%, 0.099% | 0.303%, 0.441%; VDD sum 0.440% | sign-off |
| Static IR drop, VDDA at 40 mA (estimate) | 2.0% | | 0.027% | sign-off |
| Global route overflow, router violations | 0 | 8 tracks on 6 Metal4 edges, open; 0 | 0, 0 | flow |
| Partition utilization, placed | at most 55% | 53.9%, 54.6% with spares | | own checks |
| Spare cells, reach | 1 to 2% of standard cells, 280 um, 450 um | 252 in 14 clusters, 2.09%, open; 234.0 um | 222 in 16 clusters, 1.47%; 403.3 um | own checks |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 4,517,711 um2 | sign-off |
| Standard cells, spares apart | estimate 17,000, 13,000 | 12,058 | 15,063 | own checks |
| Kit's extra DRC rules, strict antenna deck | 0 | | PASS, 0 markers | release |

## Releases

Every release is built from a clean checkout of its tag (`git checkout TAG`)
with `make signoff`, `make release` and `make views`, in that order, with the
lock folder beside the checkout. The releases are listed below.

| Release | Tag | Commit | What `make signoff` builds | State |
|---|---|---|---|---|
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
unit equivalence proofs against release 2.1, the partition flow through global
placement with its floorplan and spare cell checks and an equivalence proof of
its netlist, and the early sign-off of both levels. It ends with a line such
as `11 passed, 0 failed`. Other entry points:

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

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst), together with
OpenROAD-flow-scripts, KLayout, Yosys with SymbiYosys for the mutant proofs,
the IHP SG13G2 kit and Python 3 with pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and the partition, the PHY simulation model, and the tie-rule faults |
| `model/` | Python reference model and the vector generator |
| `tests/` | model checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generation, layout and spare cell scripts, and the functional and metal-only ECO stages |
| `views/` | PHY abstract and timing views with their generator, and the hand-off views of releases 2.1, 3.0 and 3.1 (`make views-compare` reads 3.1's) |
| `eco/` | how the functional and metal-only stages apply a patch; no patch is pending |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks, unit and mutant proofs (`scripts/formal`, with the 2.1 units in `release_2.1`) and the CI script |
| `doc/` | specification, interface, integration notes, design review and releases |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool invocations, synthesis scripts and versions |
