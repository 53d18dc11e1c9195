# ccp: chroma cross-component prediction block

`ccp` predicts the Cb and Cr samples of a chroma block from the co-located
reconstructed luma of a video decoder. For each block it reads a reference
area, derives up to seven model terms per sample, splits the samples into one
or two groups at their mean luma, accumulates per-group statistics, solves a
fixed-point LDL least-squares system per group and applies the models in two
lanes. It is one flat hardened block on ASAP7 with 22 `fakeram7_256x32` banks
behind a crossbar, for a clock of 943 ps at the slow corner with OCV. The test
chip places one copy in each of its two decoder pipes.

![placed layout](runs/layout_place.png)

The block is **not signed off**. The trial netlist has been taken through
global and detailed placement; clock tree, routing and the full `signoff run`
are the next work (see Status).

## Targets

Figures are from commit `COMMIT` unless a run says otherwise; each run is
recorded in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | PLACE_WNS | r03 placement |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,263 at 6 MACs, 2,175 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate) | 94,853 cells at `STAT_MACS` = 6 | r02 synthesis |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | floorplan |
| bank access latency, equal for every bank | at most 4 cycles | 3 for all 22 banks | `make bank-latency`, synthesized netlist |
| SLVT share | at most 35% of cells | SLVT_SHARE | `make slvt-share`, placed |
| utilization at the start | 56% | UTIL | floorplan |
| outline aspect | within 1.25 | 1.00 | floorplan |
| signal layers | M1 to M7, M8 and M9 power only | set in the flow, not yet routed | flow settings |
| static IR drop | at most 3% per rail | not run yet | |
| hold at FF | no violation | not run yet (needs the clock tree) | |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff --only mutants` |

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement in its own variant, a check of the placed design
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database and the floorplan
check with its failing case.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(the flow stage by stage, results in `build/ccp/`), `make checks` (the
project's own checks in [doc/verification.rst](doc/verification.rst)), and
`python3 model/gen_cases.py` (regenerates the bench vectors in `tests/cases/`).

Tools that the project needs, all on the machine: `signoff` (the sign-off
command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, Python 3 and
KLayout.

## Documents

- [doc/ccp.rst](doc/ccp.rst): the specification, with arithmetic, memory maps,
  pipeline, throughput budget, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, transfers, registers,
  ordering and reset.
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run that covers each.
- [doc/verification.rst](doc/verification.rst): model, bench, mutants,
  coverage and the project's own checks.

## Status

STATUS_TEXT
