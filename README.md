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

The block is **signed off**: the full `signoff run signoff/ccp.toml` on
run r14_eco ended SIGNOFF PASS (28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record), and `signoff/pending` is empty.
The RTL is frozen at commit `42de184` with the outline below. Run r14 (the
flow of commit `4608f20`, rebuilt from a clean checkout of `6062b28`)
routed clean, and run r14_eco is its final database after the ECO round,
`make eco VARIANT=r14` at commit `2e64fae`: 60 cells swapped to a faster
flavour for setup and slew, a port buffer on `scan_in[3]`, one net split
for slew, the four changed nets routed again with every other wire held and
checked in the whole database. The picture is r14_eco's routed layout, M2
(blue), M3 (green) and M4 (orange), with the 22 banks at the top and bottom
edges, drawn from its GDS by `klayout -zz -r
scripts/layout_routed_picture.py`.

**Release 1.0** is commit `761843c`: database r14_eco (`make eco
VARIANT=r14` at commit `2e64fae`), the full sign-off run of commit
`3a4bfc1` (SIGNOFF PASS, 28 passed, `--record`), and `signoff run
signoff/ccp.toml -D variant=r14_eco --release` on the same database and
configuration (SIGNOFF PASS, 29 passed, nothing open;
[runs/r14_eco.rst](runs/r14_eco.rst), Release run). An earlier release
run on the same database failed `rtl` (see Status).

**Release 1.1** adds bit 2 of ERROR, RESERVED, set by a descriptor with any
of bits 63:20 high ([doc/interface.rst](doc/interface.rst), Registers). It is
a functional ECO on release 1.0's database: the RTL and bench changes are
patches in `eco/` that `make eco11-copy` applies to a copy in `build/eco11/`,
`make eco11-synth` synthesizes the copy, and `make eco11` copies the changed
cones into the routed release database, removes what they leave dead,
stitches the two new flops into the scan chains, routes the changed nets
with every other wire held, and repairs timing, slew and hold on the new
database's own extraction. Its sign-off configuration is
[signoff/ccp_eco.toml](signoff/ccp_eco.toml), with a frozen table on the
release database and its own targets ([doc/ccp.rst](doc/ccp.rst), Release
1.1 ECO). Its database is `base_eco11` of run r17 (commit `8711a78`, on run
r15's rebuilt release database, which is byte for byte the one r15 signed
off), and the full `signoff run signoff/ccp_eco.toml --record` on it ended
SIGNOFF PASS (28 passed; [runs/r15_eco11.rst](runs/r15_eco11.rst), Sign-off
of release 1.1). The routes met three faults, each fixed at its cause: a new
gate whose pin lay under two held M2 wires, the two new scan flops placed
under held M2 wires that their own M2 pins met, and blockages on M2 that
closed pin access; and routing every changed net again each time brought
corner spacings at new places, so release 1.1's routes now take again only
the nets that a marker names. **Release 1.1 is signed off**: the flow of
commit `8711a78`, database `base_eco11` of run r17, and `signoff run
signoff/ccp_eco.toml --release` on the same database and configuration,
alone on the machine, ended SIGNOFF PASS (29 passed, `record` 17 of 17
against the `ccp_eco` rows of `runs/signoff.csv`, `rtl` 7 of 7). Release
1.0 stays commit `761843c` with database r14_eco, rebuilt byte for byte by
run r15's ECO stage.

| target (release 1.1) | bound | measured | run |
|---|---|---|---|
| setup at SS, func | 0 ps | +4.53 ps (TT +174.2, FF +234.7; shift +6,626.8 at SS) | r17 `signoff run --record` |
| hold, both modes | 0 ps | +1.1 ps at FF, +3.8 at TT, +10.8 at SS (new input path `desc_data[60]` and `[58]` to `boundary_reserved` at TT and SS) | r17 `signoff run --record` |
| cells added | 59 to 105 | 88 | r17 `frozen` |
| cells removed | at most 10 | 8 | r17 `frozen` |
| cells moved | 0 | 0 | r17 `frozen` |
| nets rerouted | at most 247 | 181 | r17 `frozen` |
| scan chains | 1,035 or 1,036 each | 16 chains of 1,035 and 1,036, 16,572 flops, all flush | r17 `make stage-eco11checks` |
| IR drop, power | 3% a rail | 1.17% VDD, 1.34% VSS; 132.29 mW at TT | r17 `signoff run --record` |
| SLVT share | at most 35% | 10.7% of 98,023 cells | r17 `make slvt-share` |
| throughput | at most 2,600 scaled | 2,176 scaled (3,264 at 6 MACs) | r17 bench `test=workload` |

## Targets

Run r15 rebuilt release 1.0 from a clean checkout by the stages of `make
signoff` and signed it off again (SIGNOFF PASS, 28 passed, with `record`
holding every figure of `runs/signoff.csv`); every figure below came out
equal ([runs/r15_rebuild.rst](runs/r15_rebuild.rst)).

Each figure names the run that gave it; the runs are recorded in
[runs/](runs/README.rst). Run r06 is commit `42de184` (the frozen RTL), r07
commit `bcef089` (the same RTL on the current power grid), r08 commit
`2336375` (r07's clock-tree database with the routing hook), r10 commit
`f909331` (padding and kept MACs, from synthesis), r12 and r13 commit
`4608f20` (the clock plan, r13 from r12's placement), r05 commit `4fc859d` on
the r04 netlist. Run r14 is a clean checkout of commit `6062b28` (the flow
of `4608f20`) taken from synthesis to GDS. Run r14_eco is r14's final
database after `make eco` of commit `2e64fae`, with `make checks` and the
full `signoff run --record` on it (commit `3a4bfc1`, SIGNOFF PASS); its
bench, coverage and mutant figures repeat those of the bench of commit
`c528da4` with the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV, 30 ps | 943 ps | +4.5 ps WNS in func at SS, no endpoint failing of 68,906 timed; +174.0 ps at TT, +234.2 ps at FF (r14 before the ECO: -32.8 ps at SS on 35 endpoints) | r14_eco `signoff run` |
| hold at FF, 10 ps | no violation | +0.6 ps worst at FF (+8.9 ps at TT, +16.6 ps at SS), met in both modes | r14_eco `signoff run` |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 3,264 at 6 MACs, 2,176 scaled | bench `test=workload` |
| size | about 52,000 cells (estimate); at most 104,000 synthesized | 93,932 cells at `STAT_MACS` = 6 with each MAC a module (90,064 flat, r06); the planned size is corrected to about 94,000 ([doc/ccp.rst](doc/ccp.rst), Size); 97,943 standard cells placed in the final database | r10 and r12 synthesis, r14_eco |
| memories | 22 x 256 x 32 | 22 `fakeram7_256x32` | r06 |
| bank access latency, equal for every bank | at most 4 cycles | 3 cycles from request to operand register for all 48 pairs of requester and bank (front end, statistics, return writer, register window), with the slow corner's routed delays | r14_eco, `make bank-latency` on the final database |
| SLVT share | at most 35% of cells | 10.7% of 97,943 cells on the final database | r14_eco, `make slvt-share` |
| utilization at the start | 56% | 55.9% of a 197.10 um square core | r06, `make check-floorplan` |
| outline aspect | within 1.25 | 1.00, die 199.80 um square | r06, `make check-floorplan` |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signals, no overflow at global route (M2 54.5% of its derated capacity, M7 4.3%), routed with no router violation | r14 global and detailed route |
| static IR drop | at most 3% per rail | 1.17% on VDD, 1.34% on VSS | r14_eco `signoff run` |
| DRC and LVS | clean | routing check: 0 rule violations, 0 shorts, 0 of 98,270 signal nets open; sign-off's DRC passes on its 80 sampled windows (44,703 markers in 17 rules that stock blocks break are not judged); LVS passes | r14_eco `signoff run` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run`, r14_eco and CI |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run`, r14_eco |

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement in its own variant, a check of the placed design
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database and the floorplan
check with its failing case. The sign-off half and the flow half run side
by side (7 and 8 threads; `make ci NUM_CORES=4 CI_SIGNOFF_JOBS=3` on a busy
machine). Once the design is placed, the three checks of the placed design
run beside the early run, and every log is printed when all have ended. The
flow half is the longer one, and synthesis is over a third of it. Clean
clones with an empty `HOME` at three and three threads took 731 s at a load
of about 5 before two changes (the checks beside the early run, and CI's
placement without the wirelength improvement pass), and 915 s against 843 s
before and after them at a load of 15; a clean clone of `c129275` took
720 s at three and three threads beside a release 1.1 round.

`make signoff` runs the whole path from a clean checkout: the flow to GDS,
the ECO round, `make checks` and `signoff run signoff/ccp.toml` on the ECO's
database. Each of its stages runs only when its inputs' content differs from
the stamp that its last completed run left, so a new checkout with `build/`
restored goes on at the first stage whose inputs changed, and a stage cut
off by a stop runs again from its start. The thread count of every stage is
fixed. The router runs at twelve and took 2 h 46 min in run r15 (4 h 17
min in run r14) with a peak of 41.5 GB, so a session that routes runs
little beside it. Stage times and
memory are in [doc/integration.rst](doc/integration.rst), Stages by content.
Run r15 ([runs/r15_rebuild.rst](runs/r15_rebuild.rst)) is the rebuild of
release 1.0 by these stages from a clean checkout.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(the flow stage by stage, results in `build/ccp/`), `make stage-cts` and
the like (one stage on the saved database of the stage before, when its
inputs changed), `make digests` and `make compare-digests` (a digest of each
stage's database, held to a recorded run's), `make views` (the hand-off views in `build/views/`), `make
eco` (a round of repair on the routed block), `make checks` (the
project's own checks in [doc/verification.rst](doc/verification.rst)),
`make eco-netlist VARIANT=X_eco` (the ECO's netlist against its source), and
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
([runs/r14_route.rst](runs/r14_route.rst)); its sign-off run failed setup
at SS (-32.8 ps on 35 endpoints), data slew (18 pins at SS) and one port
buffer. Run r14_eco is the ECO round on it
([runs/r14_eco.rst](runs/r14_eco.rst)), and its full `signoff run` ended
SIGNOFF PASS with `signoff/pending` empty: setup +4.5 ps at SS (TT +174.0,
FF +234.2), hold +0.6 ps worst (at FF) in both modes, every slew and port
buffer, routing (0 violations, shorts or opens), DRC on 80 sampled
windows, LVS, IR drop (1.17% and 1.34%), gatesim 24 of 24, equiv, `rtl` 7
of 7, clocks, mutants 29 of 30 and 18 of 20. These points stand with it:

- The ECO round routes only its changed nets, in a scratch design where
  every other wire is held as a special wire: handed the whole routed
  block, the router stood at 37.6 GB after a fifth of its first pass. In
  the scratch design the router keeps the spacing to held wires but not
  the convex-corner spacing on M3 (four faults at sign-off in attempts 4
  and 5), so the round checks each route in the whole database with the
  router's own checker and routes again with a blockage at each marker;
  the second route was clean.
- The extractor rewrites every wire of the database that it reads and drops
  the router's patches; the ECO round extracts in a session of its own.
- `rtl` failed on the ECO round's netlist in one sign-off run (attempt 4,
  3,188 of 17,069 registers, with the machine loaded by a second sign-off
  run, the views and the checks) and passed on the same netlist in every
  run since; the cause of the difference was not found. `make eco-netlist`
  shows the netlist to be r14's up to 60 flavour swaps and the two added
  buffers. The first release run failed `rtl` the same way (3,189
  registers) an hour after the full run had passed it, and the second
  passed it: the check's outcome on this netlist has differed between runs
  (two failures in six full runs).
- Run r15 passed `rtl` (7 of 7) on the rebuilt netlist beside other work,
  and eight runs of `signoff run --only rtl` passed with the same
  `points.txt` line for line as r15's full run: four on a placed stand-in
  at different loads, and four on a copy of r15's signed-off ECO database
  (614 to 698 s each), one beside the ECO stage, the views and a round of
  release 1.1, two side by side beside a release 1.1 round, and one beside
  a second `signoff run` (lock, design, bench, coverage and mutants). No
  run reproduced the failures above, so what decides them is not found,
  and the load alone is not shown to decide it. Both failures came in full
  runs that shared the machine with other jobs, so sign-off runs alone on
  the machine from here on. Keeping the flops' names through synthesis
  (`signoff help logic`, equiv and rtl) is written down for the next
  implementation and not applied to release 1.0, whose netlist it would
  change. The item stands in `signoff/pending` as a project row.
- `make signoff` has been run stage by stage (`make stage-NAME` in its
  order) from a clean clone, not as one command: run r15 ran synthesis to
  the final stage at commit `4f5f1c5` and the ECO round, the checks and
  sign-off at `1e81fbe`, with the same flow. The released database was not
  kept, so the rebuild is held to it by its figures, not object by object;
  the digests of r15's databases are kept in `runs/digests/r15/`. The ECO
  route script changed after r15's ECO round (a router marker on a changed
  net now becomes a blockage, as a rule check's does), and `make
  stage-eco` ran release 1.0's ECO round again at commits `79d70e1` and
  `c129275`: each time its `6_final.odb` is byte for byte the one that r15
  signed off, its digests equal r15's (at `79d70e1` those of every stage's
  database), and its GDS differs only in the stream's 240 writing dates,
  which the GDS digest now leaves out
  ([runs/r15_rebuild.rst](runs/r15_rebuild.rst)). At `8711a78`, the route
  script's last change (a step that only release 1.1's rounds set), the
  stage ran once more in the build clone: byte for byte equal again, and
  all ten digests equal r15's.
- The clock plan ([doc/ccp.rst](doc/ccp.rst), Clock tree) on the extracted
  database of r14_eco, as on r14: register insertion 386 to 477 ps at SS
  (skew 91 ps), banks leading their request registers by 54 to 86 ps at FF
  with input hold +21.4 ps or more; 870 hold buffers at the tree stage (48
  on scan hops, none on bank inputs) against 11,871 in the flow of
  `478f08d`; all 16 chains flush on the ECO database.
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
- Sign-off's DRC runs the deck on 80 of the die's 400 windows, and leaves
  44,703 markers in 17 rules that stock blocks break too unjudged; the
  remaining windows were not run.
- The hand-off views were written again from run r15's signed-off ECO
  database, one corner a session, with the clock gates read as sign-off
  reads them: the shift-mode reports now time all 16,570 flops, and every
  worst slack of the views equals sign-off's (see
  [doc/integration.rst](doc/integration.rst)).
