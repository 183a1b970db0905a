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

Release 2.0 is the current release. It is a new base of both levels with
the function of release 1.1 (the FIR output rounds ties to even), built
again from the RTL on the outline, floorplan, pins, power grid and clock
structure of release 1.0, under the same locked limits. Both levels now
hold clusters of spare cells, so that the next change can be made in the
metal layers alone (specification 13.2).

Both levels give SIGNOFF PASS in whole runs of the sign-off command, the
top on its partition's report. Global routing ends without overflow at
both levels before detailed routing. Flat timing across both levels closes
at the slow and fast corners and meets every partition port budget, and
every project check passes, the spare cell check and the mutant proofs
among them. No item is open in `signoff/pending`. The kit's extra DRC
rules, which the sign-off command leaves out at over 10,000 cells, passed
on the top's GDS in a run of their own of 139 minutes (`make extra-drc`,
`runs/extra-drc.rst`), and a stricter copy of the kit's antenna deck found
no marker there (`runs/antenna-strict.rst`).

The rounding cone is now synthesized and repaired with the rest of the
partition. The worst flat setup path is now the FIR's accumulator
(`u_fir.low_i[21]` to `u_fir.acc_i[25]`), at +0.064 ns against +0.138 ns
in release 1.1 (the rounding cone) and +0.363 ns in release 1.0. The
partition's own sign-off reads +0.377 ns on the same path (+0.186 ns on
its worst, a port path). Flat timing reads the partition with the top's
clock trunk ahead of its tree and with the flow's own extraction of each
level, not the sign-off's, and the 0.31 ns between the two readings was
not analysed further.

Open, or weaker than a check shows:

- Mutants 19 and 31 of the top survive the sign-off draw. Each is proved
  equivalent at the outputs of its unit as the rest of the top reads them,
  the dwell memory by k-induction and the FIR by signal correspondence
  with PDR, and each proof rests on one input assumption that is argued
  from the RTL, not proved (`runs/mutant-proofs.rst`,
  `make -f scripts/checks.mk mutant-proofs`). Mutant 107 is now caught by
  the run `test=load_reset`. Mutant 17 of the partition is caught only by
  the partition's own testbench, which the sign-off command does not count
  at a release.
- No stage maps a functional change onto the spare cells yet. The
  functional ECO stage (`eco/README.rst`) places new cells, and
  specification 13.2 gives the steps of a metal-only change (design review
  section 5, case 6).
- The spare reach is measured straight, across the SRAMs, and the slack
  after a change drawn from a cluster was estimated in the review, not
  routed.
- The sign-off command's RTL comparison of the partition rests on random
  simulation for 115 of its 6,871 compare points, all middle bits of the
  FIR's products. The equivalence tool proves the placed partition equal to the
  RTL in CI.
- The `VDDA` drop is scaled from the sign-off run, which loads the PHY with
  12 mA, to its 40 mA. Figures that rest on the PHY's views are estimates.
- Metal density is left to chip integration.

The block is smaller than the requirements' estimate of about 81,000
cells: about 11,190 standard cells a partition and 14,880 at the top, fill,
decap and antenna diodes apart, about 59,650 in all, and 1,134 spare cells
besides (216 a partition, 270 at the top). The FIR tap count `TAPS` stays
at 5, because TAPS = 7 gives a route latency of 295 cycles against the
limit of 288 (specification 1).

The table below gives the targets against the measured results of release
2.0. Figures come from the release run of `runs/release-2.0.rst`, a `make
signoff`, `make release` and `make views` of a clean checkout of commit
`4636e0b` (tag `v2.0`), and from the runs it names.

| Target | Limit | Partition `bhs_port` | Top `bhs_top` | Run |
|---|---|---|---|---|
| Clock period, slow corner | 7.14 ns | met, setup +0.186 ns | met, setup +0.412 ns | release |
| Hold, slow and fast corners, both modes | >= 0 ns | +0.031 ns | +0.066 ns | release |
| Flat timing, both levels | >= 0 ns | setup +0.064 ns slow | hold +0.048 ns fast | release |
| Partition port budgets, flat | specification 6 | met | met | release |
| Throughput (`FIGURE throughput_permille`) | 1000 | 1000 | 1000 | bench, test=workload |
| Route latency (`FIGURE latency_cycles`) | <= 288 cycles | 287 | 287 | bench, test=workload |
| Latency spread over 25 routes | 0 cycles | 0 | 0 | bench, test=workload |
| Ties to even, each parity, sign, limit and off-tie parity | every bin seen | pass | pass | bench, test=ties |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 99.3% | release |
| Mutants caught, all and control draws | 85%, 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | release |
| Surviving mutants of the top | test or proof | | 19 and 31 proved equivalent at their units' outputs, under stated assumptions | mutant proofs |
| Tie-rule faults caught | 3 of 3 | 3 | | release |
| Global route overflow | 0 | 0 | 0 | release |
| Router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | release |
| Kit's extra DRC rules, strict antenna deck | 0 | | 0 (862 rules), 0 markers | extra-drc, antenna-strict |
| Static IR drop, VDD | 1.0% partition, 2.0% top, 3% summed | 0.085% | 0.315%, sum 0.400% | release |
| Static IR drop, VSS | 1.0% / 2.0% | 0.102% | 0.469% | release |
| Static IR drop, VDDA (estimate) | 2.0% | | 0.027% at 40 mA | release, integration notes |
| Clock insertion delay, slow | 2.5 ns | 0.87 ns | 2.414 ns | release |
| Port-register skew | 300 ps | 73 ps | 237 ps | release |
| Partition utilization, placed | 52% +/- 1 | 52.6% function cells, 53.1% with spares | | release |
| Spare cells, count and area | 1 to 2% of standard cells | 216 cells in 12 clusters, 3,309 um2, 1.93% | 270 cells in 15 clusters, 4,137 um2, 1.81% | release |
| Spare mix per cluster | specification 13.2 | 2 scan registers, 12 gates, 4 tie cells | same | release |
| Spare reach, worst register on its own clock | 280 um partition, 450 um top | 236.2 um | 382.0 um | release |
| Outline | 4.75 to 5.25:1, at most 4,550,000 um2 | 825.12 x 748.44 um | 4,761.6 x 948.78 um, 5.02:1, 4,517,711 um2 | release |
| Channels between partitions | at most 30 um | | 29.76 um | release |
| Power, workload | | 26.5 mW | 160.6 mW | release |
| Standard cells, spares apart | estimate 17,000 / 13,000 | 11,191 and 216 spares | 14,882 and 270 spares | release |

Release 1.1 (`7566b2b`) measured setup +0.198 ns and +0.630 ns, flat setup
+0.138 ns, 26.9 mW and 162 mW, and 11,508 and 15,667 cells with antenna
diodes; release 1.0 (`57ef7b5`) flat setup +0.363 ns. Their full tables
are in `runs/release-1.1.rst` and `runs/release-1.0.rst`.

## Releases

The releases and the runs that signed them off are listed below. Each
release is built from a clean checkout of its commit, `git checkout TAG`,
with `make signoff`, `make release` and `make views`, in that order.

| Release | Commit | Runs |
|---|---|---|
| 2.0 (tag `v2.0`) | `4636e0b` | `make signoff`, `make release` and `make views` from a clean checkout, both levels SIGNOFF PASS (`runs/release-2.0.rst`) |
| 1.1 (tag `v1.1`) | `7566b2b` | as above, with release 1.0 rebuilt and its ECO applied, four levels SIGNOFF PASS (`runs/release-1.1.rst`) |
| 1.0 (tag `v1.0`) | `57ef7b5` | `make signoff` and `make release`, both levels SIGNOFF PASS (`runs/release-1.0.rst`) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model checks, a parse of the documents, a comparison
of the committed vectors with a fresh run of their generator, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels,
the partition flow through global placement with its floorplan and spare
cell checks and an equivalence proof of its netlist, and the early
sign-off of both levels. It ends with a line such as `10 passed, 0 failed`.
Other entry points:

| Command | What it does |
|---|---|
| `make bench` | every testbench run in the simulator, four-state and two-state |
| `make port` | the partition from RTL to GDS and its views |
| `make top` | the top level from RTL to GDS |
| `make signoff` | both levels rebuilt and signed off, then the project's own checks |
| `make release` | the sign-off command's release bars on both levels, after `make signoff` |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, spare cell lists) of the signed-off levels, with their checks and the integration reports |
| `make integration-doc` | copies the generated tables and drop map of the last views run into `doc/` |
| `make extra-drc` | the kit's extra DRC rules on the top, in a sign-off run of their own |
| `make antenna-strict` | the kit's antenna deck with diffusion counted layer by layer, on the top's GDS |
| `make eco` | the functional ECO of the patches in `eco/` on the routed build, its views, the top's GDS and the equivalence proof (`eco/README.rst`); it stops at once while `eco/` holds no patch |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in `tools/README.rst`, together with OpenROAD-flow-scripts,
KLayout, Yosys with SymbiYosys for the mutant proofs, the IHP SG13G2 kit and
Python 3 with pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and the partition, the PHY simulation model, and the tie-rule faults |
| `model/` | Python reference model and the vector generator |
| `tests/` | model checks; `tests/cases/` holds generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generation, layout and spare cell scripts, and the functional ECO stage |
| `views/` | PHY abstract and timing views, with their generator |
| `eco/` | patches of a functional change, none at this release, and how the ECO stage applies them |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks, mutant proofs and the CI script |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool invocations, synthesis scripts and versions |
