# ccp: chroma cross-component prediction block

`ccp` predicts the Cb and Cr samples of a chroma block from the co-located
reconstructed luma of a video decoder. For each block it reads a reference
area, derives up to seven model terms per sample, splits the samples into one
or two groups at their mean luma, accumulates per-group statistics, solves a
fixed-point LDL least-squares system per group and applies the models in two
lanes. It is one flat hardened block on ASAP7 with 22 `fakeram7_256x32` banks
behind a crossbar, for a clock of 943 ps at the slow corner with OCV. The test
chip places one copy in each of its two decoder pipes.

![routed layout](runs/layout_routed.png)

The block is **not signed off**. The RTL is frozen at commit `42de184` with
the outline below. Run r14 (the flow of commit `4608f20`, rebuilt from a
clean checkout of `6062b28`) is the first clean route: the router ended
with no violation after seven passes in 4 h 17 min, and the full `signoff
run` on its GDS passed routing, DRC, LVS, hold, clock slew, IR drop,
gate-level simulation, equivalence and the `rtl` check. What fails is setup
at SS (-32.8 ps on 35 solver endpoints), data slew on 18 pins and one scan
input without a port buffer; each has a row in `signoff/pending`. The picture is r14's routed layout,
M2 (blue), M3 (green) and M4 (orange), with the 22 banks at the top and
bottom edges, drawn from its GDS by `klayout -zz -r
scripts/layout_routed_picture.py`.

## Targets

Each figure names the run that gave it; the runs are recorded in
[runs/](runs/README.rst). Run r06 is commit `42de184` (the frozen RTL), r07
commit `bcef089` (the same RTL on the current power grid), r08 commit
`2336375` (r07's clock-tree database with the routing hook), r10 commit
`f909331` (padding and kept MACs, from synthesis), r12 and r13 commit
`4608f20` (the clock plan, r13 from r12's placement), r05 commit `4fc859d` on
the r04 netlist. Run r14 is a clean checkout of commit `6062b28` (the flow
of `4608f20`) taken from synthesis to GDS, with the project's checks of
commit `80129e0` and the full `signoff run --record` on its final database;
its bench, coverage and mutant figures repeat those of the bench of commit
`c528da4` with the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | -32.8 ps WNS in func, 35 of 34,376 endpoints (solver load registers), 0.367 ns TNS; +174 ps at TT, +234 ps at FF | r14 `signoff run` |
| hold at FF, 10 ps | no violation | +0.6 ps worst at FF (+8.9 ps at TT, +13.0 ps at SS), met in both modes | r14 `signoff run` |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,264 at 6 MACs, 2,176 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate); at most 104,000 synthesized | 93,932 cells at `STAT_MACS` = 6 with each MAC a module (90,064 flat, r06); the planned size is corrected to about 94,000 ([doc/ccp.rst](doc/ccp.rst), Size); 104,065 cells placed at global route | r10 and r12 synthesis, r13 global route |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | r06 |
| bank access latency, equal for every bank | at most 4 cycles | 3 cycles from request to operand register for all 48 pairs of requester and bank (front end, statistics, return writer, register window), with the slow corner's routed delays | r14, `make bank-latency` on the final database |
| SLVT share | at most 35% of cells | 10.7% of 97,941 cells on the final database | r14, `make slvt-share` |
| utilization at the start | 56% | 55.9% of a 197.10 um square core | r06, `make check-floorplan` |
| outline aspect | within 1.25 | 1.00, die 199.80 um square | r06, `make check-floorplan` |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signals, no overflow at global route (M2 54.5% of its derated capacity, M7 4.3%), routed with no violation | r14 global and detailed route |
| static IR drop | at most 3% per rail | 1.17% on VDD, 1.34% on VSS | r14 `signoff run` |
| DRC and LVS | clean | no router violation; sign-off's DRC passes on its 80 sampled windows (44,703 markers in 17 rules that stock blocks break are not judged) and LVS passes (no short, no open) | r14 `signoff run` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run`, r14 and CI |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run`, r14 |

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
`4608f20` took 9 min 15 s at four and three threads, beside the router, and
one of `b31c9c7` 25 min at two and two threads beside a full sign-off run
and the hand-off views; synthesis is most of the flow half and the mutants
most of the other.

`make signoff` runs the whole path from a clean checkout: the flow to GDS,
the ECO round, `make checks` and `signoff run signoff/ccp.toml` on the ECO's
database. It has not been run as one command; run r14 ran its stages one by
one up to the final database, without the ECO.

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
[doc/ccp.rst](doc/ccp.rst), RTL freeze). Run r14 is the first clean route
([runs/r14_route.rst](runs/r14_route.rst)). The full `signoff run` on it
ended SIGNOFF FAIL: routing, drc, lvs, clocks (slew), rtl, IR drop, power,
gatesim, equiv, crossings, structure and hold in every mode and corner pass;
slack (setup) and electrical (data slew, one scan port buffer) fail,
each with a row in `signoff/pending`. The run's verdict was SIGNOFF FAIL
because five rows of run r09 in that list (routing, drc, lvs shorts, clock
slew, rtl) had nothing left to fail under them; they are removed, which
leaves the two open classes. These items are open:

- Setup at SS misses by 32.8 ps on 35 endpoints, the solver's load
  registers. The worst path ends in an RVT `AO221x1` that drives 14 fF of
  routed wire (164 ps slew). The tree stage had met setup with 10 ps of
  margin and global routing ended 0.3 ps short, so the detailed route cost
  about 33 ps here. `make eco` (flavour swaps and hold buffers on the routed
  database, the changed nets routed again) has not yet been run on r14.
- Data slew: 18 pins over 0.32 ns at SS (worst 0.362 ns), 1 at TT and 6 at
  FF, traced to two `INVx1` drivers of 65 um and 90 um nets, a `BUFx10`
  with 92 loads and the enables of nine statistics clock gates. The ECO
  round does not yet resize for slew.
- `scan_in[3]` reaches its chain's first flop with no buffer between (the
  other scan inputs happen to pass through hold buffers). The scan ports are
  made after the flow buffers the ports, so the scan inputs need buffers of
  their own, as the scan outputs have.
- `rtl` passes on r14's routed netlist, with each MAC kept and the retimed
  list; 2,577 of its 51,577 compare points rest on 20,000 random cycles
  rather than a proof.
- The clock plan ([doc/ccp.rst](doc/ccp.rst), Clock tree) on the extracted
  database of r14: register insertion 386 to 477 ps at SS (skew 91 ps) and
  222 to 274 ps at FF (skew 52 ps), banks leading their request registers
  by 54 to 86 ps at FF with input hold +21.4 ps or more; 870 hold buffers
  at the tree stage (48 on scan hops, none on bank inputs) against 11,871
  in the flow of `478f08d`; all 16 chains flush.
- The router took 4 h 17 min at twelve threads with a peak of 42.8 GB, most
  of a session. The router keeps no checkpoint; `make route-step` continues
  a saved route after a few passes of `make route-start`, and has not been
  run yet.
- The size is about 1.8 times the estimate of 52,000 cells at the smallest
  allowed `STAT_MACS`; the planned size is corrected to about 94,000
  synthesized cells (see [doc/ccp.rst](doc/ccp.rst), Size), under the
  specification's ceiling of 104,000.
- Three mutants survive that no stimulus allowed by the specification reaches
  (listed in [doc/verification.rst](doc/verification.rst)).
- The hand-off views (`make views`) were written from r14's final database
  (see [doc/integration.rst](doc/integration.rst)); they are views of a
  block that is not signed off. No release has been made.
