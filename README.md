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
the outline below. Run r08 took it through global routing with hold met at
both corners and setup 0.4 ps short, and through two passes of the detailed
router (5,036 markers left). Run r09 is r08's global route with the router
stopped after its first pass, taken to a GDS and through the full `signoff
run`, so that every remaining fault is on record (see the status below).
Run r10 is the whole flow again from synthesis with padded cells and each
MAC kept as a module, up to global routing. Run r13 (commit `4608f20`) adds
the clock plan: clock gates as `ICGx5`, each bank on a buffer of its own
that leads its request registers at FF, and the scan chains ordered along
the built tree. Its tree stage needed 870 hold buffers where the flow of
`478f08d` needed 11,871 on the same placement, met setup there, and reached
global routing 0.3 ps short with no overflow; the router's first pass took
32 minutes (31,736 markers), and its later passes are ROUTE_STATUS. The picture is the placement of run r06: banks blue, registers
coloured by unit, other cells grey.

## Targets

Each figure names the run that gave it; the runs are recorded in
[runs/](runs/README.rst). Run r06 is commit `42de184` (the frozen RTL), r07
commit `bcef089` (the same RTL on the current power grid), r08 commit
`2336375` (r07's clock-tree database with the routing hook), r10 commit
`f909331` (padding and kept MACs, from synthesis), r12 and r13 commit
`4608f20` (the clock plan, r13 from r12's placement), r05 commit `4fc859d` on
the r04 netlist. Bench, coverage and mutant figures are from `signoff run`
on the bench of commit `c528da4` with the frozen RTL, repeated in run r09.
Run r09 is r08's global-route database routed with one router pass, taken to
a GDS and through the full `signoff run` by the flow of commit `c582ff0`.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | -14.2 ps WNS in func, 5 of 34,080 endpoints, on a route with the router's first pass only (global route: -0.4 ps r08, -13.9 ps r10, -0.3 ps r13) | r09 `signoff run` |
| hold at FF, 10 ps | no violation | +2.7 ps worst, met in both modes at SS, TT and FF | r09 `signoff run` |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,264 at 6 MACs, 2,176 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate); at most 104,000 synthesized | 93,932 cells at `STAT_MACS` = 6 with each MAC a module (90,064 flat, r06); the planned size is corrected to about 94,000 ([doc/ccp.rst](doc/ccp.rst), Size); 104,065 cells placed at global route | r10 and r12 synthesis, r13 global route |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | r06 |
| bank access latency, equal for every bank | at most 4 cycles | 3 cycles from request to operand register for all 48 pairs of requester and bank (front end, statistics, return writer, register window) | `make bank-latency` on r12's synthesized netlist (the window reads only: r09's final netlist) |
| SLVT share | at most 35% of cells | 9.2% of 113,313 cells on the final database (10.9% placed, r06) | r09, `make slvt-share` |
| utilization at the start | 56% | 55.9% of a 197.10 um square core | r06, `make check-floorplan` |
| outline aspect | within 1.25 | 1.00, die 199.80 um square | r06, `make check-floorplan` |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signals, no overflow at global route (M2 54.5% of its derated capacity, M7 4.3%) | r13 global route |
| static IR drop | at most 3% per rail | 1.10% on VDD, 1.42% on VSS with 2 mW per bank | r09 `signoff run` |
| DRC and LVS | clean | 17 rules fail on 80 of 400 windows; 1,466 shorts, no open (router's first pass only) | r09 `signoff run` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run`, r09 and CI |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run`, r09 |

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement in its own variant, a check of the placed design
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database and the floorplan
check with its failing case. The sign-off half and the flow half run side
by side (7 and 8 threads; `make ci NUM_CORES=4 CI_SIGNOFF_JOBS=3` on a busy
machine), and each log is printed when both end. A clean checkout of commit
`4608f20` took 9 min 15 s at four and three threads, beside the router;
synthesis is most of the flow half and the mutants most of the other.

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
[doc/ccp.rst](doc/ccp.rst), RTL freeze). The full `signoff run` on run r09
ended SIGNOFF FAIL: 21 checks pass (gatesim, equiv, crossings, power, IR
drop, hold in every mode and corner among them); routing, drc, lvs
(shorts), slack (setup -14.2 ps), clocks (slew) and electrical (slew, scan
port buffers) fail, and rtl is open. Each failing item has a row in
`signoff/pending`. These items are open:

- No run has a clean detailed route yet. Run r08's router took 1 h 37 min
  for its first pass and 2 h 29 min for its second at eight threads. Run
  r13, with 13% fewer cells (870 hold buffers at the tree stage against
  11,650 in r10) and no tile of 5 um over 90% cells, took 32 min for its
  first pass and left 31,736 markers, most of them M2 end-of-line keep-outs
  and the first pass's rechecks. The router keeps no checkpoint, and run
  on the saved first pass it stopped after 7 minutes with DRT-1231 (8 pins
  left without an access point), so it cannot route in steps here.
  ROUTE_STATUS_LONG
- The clock plan ([doc/ccp.rst](doc/ccp.rst), Clock tree) is measured at
  the tree stage of r12 and r13 ([runs/r12_clock_plan.rst](runs/r12_clock_plan.rst)):
  register insertion 429 to 504 ps at SS and 243 to 287 ps at FF, bank lead
  49 to 83 ps at FF with bank input hold +11.3 ps or more, 48 hold buffers
  on scan hops and none on bank inputs, all 16 chains flushed. These are
  placement estimates; the extracted figures come with the route.
- Run r09's setup miss (-14.2 ps on the solver's digit path) and the
  statistics unit's accumulate path that stopped r12's tree stage at
  -16.4 ps are met at the tree stage of r13, where repair may now size scan
  flops; global routing ended 0.3 ps short of the clock, inside the repair's
  10 ps margin. Sign-off's figure awaits the route.
- The 16 scan outputs had no port buffer in run r09 (sign-off's
  `port_buffers`). Each now has a buffer of its own, placed next to its
  chain's last flop after the tree; run r13 has them, and has not reached a
  sign-off run.
- Run r09's clock slew (84.8 ps against 60 on 11 clock pins at TT) was on
  bank 10's address registers, whose leaf also carried a bank's clock pin;
  the banks now have buffers of their own. That and the data slew (12 pins
  over 0.32 ns at SS) are to be read again on a clean route.
- `signoff run --only rtl` failed on r08's flat netlist (4,618 of 17,102
  registers not proved). Each MAC is now synthesized as a module of its own,
  and `signoff/ccp_retimed.toml` (generated by `scripts/retimed_list.py`)
  lists the 223 registers that synthesis merges or removes. With both the
  check passed on the synthesized netlist that r10 to r13 start from, taken
  as final; 2,581 of its 51,577 compare points rest on 20,000 random cycles
  rather than a proof (see [doc/verification.rst](doc/verification.rst),
  Netlists). No routed netlist of that synthesis has been checked.
- `make eco` keeps the wiring: setup by flavour swaps, hold by delay
  buffers at the endpoints, and only the changed nets routed again. It has
  been run up to the repair on r08's global-route database, not yet on a
  routed one.
- The size is about 1.8 times the estimate of 52,000 cells at the smallest
  allowed `STAT_MACS`; the planned size is corrected to about 94,000
  synthesized cells (see [doc/ccp.rst](doc/ccp.rst), Size), under the
  specification's ceiling of 104,000.
- Three mutants survive that no stimulus allowed by the specification reaches
  (listed in [doc/verification.rst](doc/verification.rst)).
- The hand-off views (`make views`) were written from run r09's final
  database, whose route is the router's first pass only, so none is a view
  to hand off yet.
