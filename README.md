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
MAC kept as a module, up to global routing; its detailed route is the next
work. The picture is the placement of run r06: banks blue, registers
coloured by unit, other cells grey.

## Targets

Each figure names the run that gave it; the runs are recorded in
[runs/](runs/README.rst). Run r06 is commit `42de184` (the frozen RTL), r07
commit `bcef089` (the same RTL on the current power grid), r08 commit
`2336375` (r07's clock-tree database with the routing hook), r10 commit
`f909331` (padding and kept MACs, from synthesis), r05 commit `4fc859d` on
the r04 netlist. Bench, coverage and mutant figures are from `signoff run`
on the bench of commit `c528da4` with the frozen RTL, repeated in run r09.
Run r09 is r08's global-route database routed with one router pass, taken to
a GDS and through the full `signoff run` by the flow of commit `c582ff0`.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | -14.2 ps WNS in func, 5 of 34,080 endpoints, on a route with the router's first pass only (global route: -0.4 ps r08, -13.9 ps r10) | r09 `signoff run` |
| hold at FF, 10 ps | no violation | +2.7 ps worst, met in both modes at SS, TT and FF | r09 `signoff run` |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,264 at 6 MACs, 2,176 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate) | 93,932 cells at `STAT_MACS` = 6 with each MAC a module (90,064 flat, r06); open, see below | r10 synthesis |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | r06 |
| bank access latency, equal for every bank | at most 4 cycles | 3 for all 22 banks | `make bank-latency` on the final netlist of r09 (and the synthesized one of r06) |
| SLVT share | at most 35% of cells | 9.2% of 113,313 cells on the final database (10.9% placed, r06) | r09, `make slvt-share` |
| utilization at the start | 56% | 55.9% of a 197.10 um square core | r06, `make check-floorplan` |
| outline aspect | within 1.25 | 1.00, die 199.80 um square | r06, `make check-floorplan` |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signals, no overflow at global route (M2 55.7% of its derated capacity, M7 3.4%) | r10 global route |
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
[doc/ccp.rst](doc/ccp.rst), RTL freeze). The full `signoff run` on run r09
ended SIGNOFF FAIL: 21 checks pass (gatesim, equiv, crossings, power, IR
drop, hold in every mode and corner among them); routing, drc, lvs
(shorts), slack (setup -14.2 ps), clocks (slew) and electrical (slew, scan
port buffers) fail, and rtl is open. Each failing item has a row in
`signoff/pending`. These items are open:

- No run has a clean detailed route yet. Run r08's router took 1 h 37 min
  at eight threads for its first pass (30,696 markers) and 2 h 29 min for
  its second (5,036, peak 44 GB), so a whole route does not fit a session
  as the block stood. Run r09 repeated r08's first pass (the same 30,696
  markers) and stopped there, so that the GDS and every sign-off check
  could be run on it (see [runs/r09_first_full_pass.rst](runs/r09_first_full_pass.rst)).
- The markers lie where the clock-tree stage's hold buffers fill tiles of
  5 um to 90% and more. Cells are now padded by one site on each side
  (`flow/config.mk`); run r10 reached global routing with no tile but one
  over 90% (40 in r08), no overflow, and setup 13.9 ps short after the
  flow's repair (see [runs/r10_padding.rst](runs/r10_padding.rst)). Its
  router has not run.
- The 16 scan outputs had no port buffer, so each hung on its chain's last
  flop beside that flop's logic loads (sign-off's `port_buffers`).
  `flow/scan_stitch.tcl` now puts a buffer at each such pin (commit
  `b65034a`); run r11, r10's floorplan placed again with it, was still
  running when this landed.
- Run r09's clock slew (84.8 ps against 60 on 11 clock pins at TT) and data
  slew (12 pins over 0.32 ns at SS) are not yet traced; they are to be read
  again on a clean route.
- `signoff run --only rtl` failed on r08's flat netlist (4,618 of 17,102
  registers not proved). Each MAC is now synthesized as a module of its own,
  and `signoff/ccp_retimed.toml` (generated by `scripts/retimed_list.py`)
  lists the 223 registers that synthesis merges or removes. With both the
  check passed on the synthesized netlist that r10 starts from, taken as
  final; 2,581 of its
  51,577 compare points rest on 20,000 random cycles rather than a proof
  (see [doc/verification.rst](doc/verification.rst), Netlists). Run r09's
  netlist is flat and still fails it.
- `make eco` keeps the wiring: setup by flavour swaps, hold by delay
  buffers at the endpoints, and only the changed nets routed again. It has
  been run up to the repair on r08's global-route database, not yet on a
  routed one.
- The size is about 1.8 times the estimate of 52,000 cells at the smallest
  allowed `STAT_MACS` (see [doc/ccp.rst](doc/ccp.rst), Size). The locked
  `cells` limit states 104,000, twice the specification's estimate, so the
  size check there does not hold the block to the specification.
- Three mutants survive that no stimulus allowed by the specification reaches
  (listed in [doc/verification.rst](doc/verification.rst)).
- The hand-off views (`make views`) were written from run r09's final
  database, whose route is the router's first pass only, so none is a view
  to hand off yet.
