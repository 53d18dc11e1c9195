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

The block is **not signed off**. The RTL is frozen at commit `42de184` with
the outline below. Its placement (runs r06 and r07) is within 11 ps of the
clock with ideal clocks and meets setup after the clock tree. Run r08 took it
through global routing with hold met at both corners and setup 0.4 ps short,
and through two passes of the detailed router; a finished route and the full
`signoff run` are the next work. Run r05 took the previous netlist through
the clock tree and one pass of the detailed router to find the costs of the
later stages. The picture is the placement of run r06: banks blue,
registers coloured by unit, other cells grey.

## Targets

Each figure names the run that gave it; the runs are recorded in
[runs/](runs/README.rst). Run r06 is commit `42de184` (the frozen RTL), r07
commit `bcef089` (the same RTL on the current power grid), r08 commit
`2336375` (r07's clock-tree database with the routing hook), r05 commit
`4fc859d` on the r04 netlist. Bench, coverage and mutant figures
are from `signoff run` on the bench of commit `c528da4` with the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | -0.4 ps WNS at global route after the flow's repair (+10.0 ps after the tree, -8.8 ps placed with ideal clocks, r07); open until routed and extracted | r08 global route |
| hold at FF, 10 ps | no violation | +10.0 ps worst at both corners at global route after the flow's repair (its margin 10 ps); open until routed and extracted | r08 global route |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,264 at 6 MACs, 2,176 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate) | 90,064 cells at `STAT_MACS` = 6 (open, see below) | r06 synthesis |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | r06 |
| bank access latency, equal for every bank | at most 4 cycles | 3 for all 22 banks | `make bank-latency` on the synthesized netlist of r06 |
| SLVT share | at most 35% of cells | 10.9% of 87,949 cells placed; 9.5% of 108,760 after the tree | r06 placement, r07 clock tree, `make slvt-share` |
| utilization at the start | 56% | 55.9% of a 197.10 um square core | r06, `make check-floorplan` |
| outline aspect | within 1.25 | 1.00, die 199.80 um square | r06, `make check-floorplan` |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signals, no overflow at global route (M2 47.9% of its derated capacity, M7 3.6%) | r08 global route |
| static IR drop | at most 3% per rail | estimate 1.8% on VDD, 2.2% on VSS with the current grid (5.3% and 5.8% with the first, r06); sign-off's figure needs the routed block | r07 clock-tree database, OpenROAD estimate |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff --only mutants` |

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement in its own variant, a check of the placed design
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database and the floorplan
check with its failing case. It took 26 minutes on a clean checkout, over the
20-minute aim (commit `44a8cbe`; 31 minutes at four threads on commit
`0bcd9c8`, beside the router); synthesis and the mutants are most of it.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(the flow stage by stage, results in `build/ccp/`), `make resume-cts` and
the like (one stage on the saved database of the stage before, when its
inputs changed), `make views` (the hand-off views in `build/views/`), `make
eco` (a round of timing repair on the routed block), `make checks` (the
project's own checks in [doc/verification.rst](doc/verification.rst)), and
`python3 model/gen_cases.py` (regenerates the bench vectors in `tests/cases/`).
Views, ECO and restarts are described in
[doc/integration.rst](doc/integration.rst).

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
- [doc/integration.rst](doc/integration.rst): hand-off views and how they
  are rebuilt, the ECO round and stage restarts.

## Status

RTL, specification, model and bench are complete at full size, and every
bench run passes on the RTL. The RTL is frozen at `42de184` (see
[doc/ccp.rst](doc/ccp.rst), RTL freeze). These items are open; the
unfinished route, the `rtl` check and the size have rows in
`signoff/pending`:

- No run has finished detailed routing, so there is no GDS, extracted timing,
  IR drop, DRC, LVS or full `signoff run` yet. Run r08 met hold at global
  routing after a second hold pass and delay buffers on the scan inputs, and
  steered global routing off M2 and M3; the router's first pass then took
  1 h 37 min at eight threads and left 30,696 markers (41,373 in r05), its
  second 2 h 29 min (peak 44 GB) and left 5,036. Its third pass was running
  when this work landed, and the router needs the start of a session (see
  [runs/r08_routed.rst](runs/r08_routed.rst)).
  The flow's hold margin is now 5 ps instead of 20, which in a trial of the
  clock-tree stage cut its hold buffers from 17,226 to 12,677 with every
  endpoint met; the next run starts there.
- `signoff run --only rtl` fails on r08's global-route netlist and on the
  synthesized netlist alone: 4,618 of 17,102 registers are not proved equal
  to the RTL, while every output, bank input, clock and reset is. The MAC
  accumulate selects that synthesis merged and the front end's request
  registers have no partner in the netlist. `gatesim` passes every bench
  run on both netlists.
- `make eco` now keeps the wiring: setup by flavour swaps, hold by delay
  buffers at the endpoints, and only the changed nets routed again. It has
  been run up to the repair on r08's global-route database, not yet on a
  routed one.
- The size is about 1.7 times the estimate of 52,000 cells at the smallest
  allowed `STAT_MACS` (see [doc/ccp.rst](doc/ccp.rst), Size). The locked
  `cells` limit states 104,000, twice the specification's estimate, so the
  size check there does not hold the block to the specification.
- Three mutants survive that no stimulus allowed by the specification reaches
  (listed in [doc/verification.rst](doc/verification.rst)).
- The hand-off views (`make views`) have been made only from the clock-tree
  database of run r05, since there is no final database yet.
