# ccp: chroma cross-component prediction block

`ccp` predicts the Cb and Cr samples of a chroma block from the co-located
reconstructed luma of a video decoder. For each block it fits one or two
models by fixed-point LDL least squares over the block's reference samples
and applies them in two lanes. It is one flat hardened block on ASAP7 with
one clock of 943 ps (1.06 GHz) at SS, 0.63 V and 100 C with 5% OCV, a
199.80 um square die (r06), 98,023 placed cells (r17) and 22
`fakeram7_256x32` banks behind a crossbar. The test chip places one copy in
each of its two decoder pipes.

![routed layout](runs/layout_routed.png)

The picture is the routed GDS of release 1.1 (database `base_eco11` of run
r17), M2 blue, M3 green and M4 orange, with the banks at the top and bottom
edges, drawn by KLayout (`scripts/layout_routed_picture.py`).

Releases 1.0, 1.1 and 2.0 are signed off; releases 1.2 and 2.1 are in
progress. Release 2.0 is the 1.12 GHz
grade (892 ps): the same function, outline and pins as release 1.1, placed
and routed anew (runs r19 and r22).

## Targets and results

Each figure names its run. Run r15 rebuilt release 1.0 and gave r14_eco's
figures again ([runs/r15_rebuild.rst](runs/r15_rebuild.rst)), run r17
is release 1.1 ([runs/r15_eco11.rst](runs/r15_eco11.rst)), and run r22 is
release 2.0 ([runs/r22_fast_fix.rst](runs/r22_fast_fix.rst), commit
`f3337fb`; r19 is its implementation,
[runs/r19_fast_first.rst](runs/r19_fast_first.rst)). Slack is taken
with 5% OCV and 30 ps of setup and 10 ps of hold uncertainty. The bank
model `fakeram7_256x32` has only a typical view, which the slow and fast
corners both use, so the slacks and the bank access latency, which rest on
its arcs, are estimates, and their rows say so.

| target | bound | release 1.0 | release 1.1 | release 2.0, 1.12 GHz |
|---|---|---|---|---|
| setup, func, SS (estimate: typical-only `fakeram7_256x32`) | 943 ps, no violation | +4.53 ps on 68,906 endpoints (r14_eco) | +4.53 ps on 68,914 endpoints (r17) | +10.03 ps at 892 ps on 68,914 endpoints (r22) |
| setup, func, TT and FF (estimate: typical-only `fakeram7_256x32`) | no violation | +174.0 and +234.2 ps (r14_eco) | +174.2 and +234.7 ps (r17) | +122.5 and +178.1 ps (r22) |
| setup, shift at 100 MHz, SS (estimate: typical-only `fakeram7_256x32`) | no violation | +6,627.2 ps (r15) | +6,626.8 ps (r17) | +6,656.4 ps (r22) |
| hold, both modes, FF, TT and SS (estimate: typical-only `fakeram7_256x32`) | no violation | +0.6, +8.9 and +16.6 ps (r14_eco) | +1.1, +3.8 and +10.8 ps (r17) | +1.1, +9.2 and +12.6 ps (r22) |
| worst slew, SS | 320 ps (sign-off) | 315.2 ps (r15) | 315.2 ps (r17) | 318.5 ps; clock pins at TT 54.6 ps, limit 60 (r22) |
| throughput, 16 x 16 pair, scaled to 9 MACs | at most 2,600 cycles | 2,176 (3,264 at 6 MACs, r14_eco) | 2,176 (3,264 at 6 MACs, r17) | 2,176 (3,264 at 6 MACs, r22) |
| synthesized cells | about 52,000 (estimate), at most 104,000 | 93,910 (r14_eco) | 94,758 (r17) | 94,758 (r22) |
| placed cells | | 97,943 (r14_eco) | 98,023 (r17) | 99,038 (r22) |
| memories | 22 of 256 x 32 | 22 `fakeram7_256x32` (r06) | unchanged (r17) | 22, at release 1.1's places (r22) |
| die | 39,919 to 39,921 um2, aspect within 1.25 | 39,920 um2, 199.80 um square (r06, r14_eco) | 39,920 um2 (r17) | 39,920 um2 (r22) |
| utilization | 56% at the start | 55.9% at the start (r06), 58.91% placed (r15) | 58.93% placed (r17) | 59.24% placed (r22) |
| bank access latency, equal for every bank (estimate: typical-only `fakeram7_256x32`) | at most 4 cycles | 3 cycles for all 48 requester and bank pairs (r14_eco, r15) | 3 cycles for all 48 pairs (r17) | 3 cycles for all 48 pairs at 892 ps (r22) |
| SLVT share | at most 35% of cells | 10.7% of 97,943 (r14_eco) | 10.7% of 98,023 (r17) | 12.1% of 99,038 (r22) |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7, no overflow at global route, M2 at 54.50% and M7 at 4.46% (r15) | routing check passed (r17) | M2 to M7, no overflow at global route, M2 at 54.0% and M7 at 3.8% (r19); routing check passed (r22) |
| static IR drop | at most 3% per rail | 1.17% on VDD, 1.34% on VSS (r14_eco) | 1.17% and 1.34% (r17) | 1.16% on VDD, 1.41% on VSS (r22) |
| power at TT, workload | not limited | 132.28 mW (r14_eco) | 132.29 mW (r17) | 137.27 mW at 892 ps (r22) |
| routing, DRC and LVS | clean | 0 rule violations, shorts or opens, LVS and DRC passed (r14_eco). DRC runs 80 of the 400 windows and leaves 44,703 markers in 17 rules that stock blocks break unjudged (r14). | passed (r17) | passed (r22) |
| scan chains | 16, all flush | 16 flush, 16,570 flops (r15) | 16 flush, 16,572 flops (r17) | 16 flush, 16,572 flops (r22) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (r14_eco) | passed (r17) | 100% of lines, 99.6% of branches (r22) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (r14_eco) | passed (r17) | 29 of 30, 18 of 20 (r22) |
| ECO bounds of release 1.1 | cells added 59 to 105, removed at most 10, moved 0, nets rerouted at most 247 | | 88 added, 8 removed, 0 moved, 181 nets (r17) | n/a |

## Releases

- **1.0** is commit `761843c` with database r14_eco, which is run r14's
  route (a clean checkout of `6062b28`, RTL frozen at `42de184`) after
  `make eco VARIANT=r14` at commit `2e64fae` (60 cells swapped to a faster
  flavour, a port buffer on `scan_in[3]`, one net split for slew). The full
  run with `--record` and the `--release` run ended SIGNOFF PASS (28 and 29
  passed). Run r15 rebuilt it as `base_eco` from a clean checkout and signed
  it off again. The r14_eco database was not kept, so the two are held
  equal by their figures, not object by object.
- **1.1** adds bit 2 of ERROR (RESERVED), set by a descriptor with any of
  bits 63:20 high, as a functional ECO on r15's `base_eco` with the RTL and
  bench changes as patches in `eco/`. It is the flow of commit `8711a78`,
  database `base_eco11` of run r17, records in commit `8a15030`. `signoff
  run signoff/ccp_eco.toml` ended SIGNOFF PASS with `--record` (28 passed)
  and `--release` (29 passed). Its hand-off views are described in
  [doc/integration.rst](doc/integration.rst), and the paths that bound it
  are printed in full in [runs/r17_paths.rst](runs/r17_paths.rst).
- **2.0**, the 1.12 GHz grade (`signoff/ccp_fast.toml`, flow variant
  `fast`), is release 1.1's function at 892 ps, placed, clocked and routed
  anew inside release 1.1's outline, pins and floorplan (run r19), with
  release 1.0's ECO round and a second round of its own
  (`flow/fast_fix.tcl`: a buffer on one net over its capacitance limit and
  two clock leaves split for slew at TT). It is the flow of commit
  `45ec343`, database `fast_fix` of run r22, records in commit `f3337fb`
  and after. `signoff run signoff/ccp_fast.toml` ended SIGNOFF PASS with
  `--record` (29 passed) and `--release` (30 passed)
  ([runs/r22_fast_fix.rst](runs/r22_fast_fix.rst)). Release 1.1 timed at
  892 ps had failed by 46.5 ps
  ([runs/r18_fast_picture.rst](runs/r18_fast_picture.rst)).

- **1.2** and **2.1** (in progress) mend three RTL faults that releases 1.1
  and 2.0 carry: the unit writer wrote the chroma above-row words that two
  units share without a read, so window writes to the neighbour's lanes were
  lost; after a block without reference the next block's classification
  counted in its figure (3,476 cycles at 6 MACs against 3,260 after a block
  with reference); and a block whose above-right reference lies in the next
  unit was classified only once that unit's chroma above rows were written,
  which release 1.2's merges lengthen (2,759 cycles against the limit of
  2,600 at 9 MACs after an 8 x 32 block to its left, with release 1.2's
  first patches, run r26). The RTL and bench changes are patches in
  `eco/1.2/` (`make eco12-copy`, run r23), `eco/1.2/flat_apply/` (a block
  without reference is applied once the next block's classification has
  ended, run r25) and `eco/1.2/next_unit/` (the classification waits for the
  next unit's luma above rows and the statistics pass for its chroma above
  rows, run r26); `make eco12-flat-copy` applies them all. Copied into
  release 2.0's database as a functional ECO, the first patches missed 892
  ps by 268 ps or more on placement estimates (run r23), so both releases
  are placed and routed anew by the release flow on `build/eco12` inside
  release 1.1's outline, pins and floorplan (`make release12-base` and
  `release12-fast`, variants `base12` and `fast12`, run r24). The repair
  round rebuilds the reserved pins' OR tree, and the later patches go into
  the repaired database as a functional round with its own repair (variants
  `base12_flat` and `fast12_flat`, configurations `signoff/ccp12.toml` and
  `signoff/ccp_fast12.toml`, runs r25 to r27). The first functional ECO's
  scripts (`flow/functional_eco*`, `scripts/eco12_flow.mk`) run at commit
  `bef3cde` and are not part of the build or CI.

## Open items

- Releases 1.2 and 2.1 are not signed off. Release 1.2's functional round
  (`base12_flat`) ran to its end, and its first `signoff run` failed
  (run [r27](runs/r27_release12_signoff.rst)): 872 changed nets had no wire,
  a new register was clocked from a gated leaf (equivalence and two
  gate-level runs failed), the new logic's fanout missed setup by 181.2 ps
  with 202 pins over the slew limit, and one M3 corner-spacing marker. The
  first two are faults of the round's scripts, mended in
  `flow/eco11_route.py`, `flow/eco11.tcl` and a check of every net's wire
  (`flow/eco11_wires.py`). The round now also puts the loads of a new net
  with more than 16 of them behind buffers (`ECO11_MAX_FANOUT`), and release
  1.2 ends with release 2.0's second round (`flow/fast_fix.tcl`, variant
  `base12_fix`) for 14 clock pins over 60 ps at TT. The round was started
  again with these; its result is open.
  Release 2.1's detailed route (`fast12`) must be run again, alone (runs
  [r24](runs/r24_release12_run.rst), [r25](runs/r25_release12_flat.rst),
  [r26](runs/r26_release12_next_unit.rst) and
  [r27](runs/r27_release12_signoff.rst)).
- Release 1.2's bank-latency bench times a merge read of the unit writer at
  its capture edge and cannot tell a late bank's word from an equal word that
  the bank's previous read left: with bank 18 late, 7 of the unit writer's
  10 reads of it were still timed (run r27).
- After the next-unit mend, a 16 x 16 block at (8,0) whose above-right
  reference lies in the next unit, after an 8 x 32 block to its left in the
  word phase `u mod 3 = 0`, takes 2,112 cycles at 11 MACs against the limit
  of 2,127 (run r26): its statistics pass still waits for the next unit's
  chroma above rows after its predecessor's return. It is the smallest
  margin of any case run.
- Release 2.0 fails the project's `port_registered` rule
  (`scripts/check_floorplan.tcl`): 12 reserved descriptor pins reach their
  register through more than three levels of OR gates, since synthesis of
  release 1.1's RTL builds the reduction deeper and release 2.0's rounds
  keep it (run r24). Releases 1.2 and 2.1 rebuild it in their repair round
  (`flow/port_or_trees.tcl`, run r25). CI places release 1.0's RTL, which
  passes.
- `make signoff` has not been run as one command from a clean checkout.

`signoff/pending` holds these rows (release 1.2's from its first sign-off run, r27):

    ccp_rtl_outcome       release 1.0: the rtl check failed in 2 of 6 full runs on the released netlist (3,188 and 3,189 registers), both with other jobs beside them; eight --only rtl runs (four on a placed stand-in, four on r15's signed-off database, at light load, side by side and beside a second signoff run) and r15's full run passed with equal points, so the cause is not found; sign-off runs alone on the machine
    check_floorplan_port_registered  release 2.0: scripts/check_floorplan.tcl finds 12 desc_data pins (28 to 61) more than three levels of logic from their register; synthesis reduces the 44 reserved bits of release 1.1's RTL in more levels of OR gates (five in release 1.1's resynthesized netlist), which release 1.1's ECO round rebuilt in three, and the grade's run and rounds keep synthesis's tree (r24); releases 1.2 and 2.1 rebuild it in their repair round (flow/port_or_trees.tcl, r25)
    ccp12:parasitics      release 1.2, run r27: 872 of 98,119 loaded nets have no parasitics at SS, TT and FF; the functional round's route held the clean nets of its first route without their wires (mended in flow/eco11_route.py, flow/eco11_wires.py; the round runs again)
    ccp12:lvs             release 1.2, run r27: 872 of 98,121 nets open, the same nets without wires
    ccp12:electrical      release 1.2, run r27: 202 pins over the 320 ps slew limit at SS (worst eco11_cell_105/A2, 723.7 ps) and eco11_cell_16/Y at 114.3 fF against 92.16; the new logic's fanout is unbuffered, and the repair round timed it without wires
    ccp12:slack           release 1.2, run r27: setup at func/SS -181.2 ps (u_unit_writer.next_luma_above_complete to u_sequencer.fe_cmd_base[4]), 72 endpoints, -6.523 ns in all, through the same unbuffered nets
    ccp12:equiv           release 1.2, run r27: u_unit_writer.stage_last_luma_above differs from the synthesized netlist; the round clocked it from a gated leaf of the statistics queue (mended in flow/eco11.tcl; the round runs again)
    ccp12:gatesim         release 1.2, run r27: test=throttle (next_unit, 4,111 cycles at 6 MACs against 3,900) and test=edges +luma=late (watchdog) fail on the final netlist, through the same gated register
    ccp12:drc             release 1.2, run r27: 1 marker of M3.S.6 at (142.44, 188.52) um, inside the repair round's route of eco11_net_16; every changed net is routed again in the next run
    ccp12:rtl             release 1.2, run r27: 2,573 of 16,972 registers' next states differ from the RTL, u_unit_writer.stage_last_luma_above (the gated register) first; the run shared the machine with other jobs, as release 1.0's failing rtl runs did (row ccp_rtl_outcome)
    ccp12:clocks          release 1.2, run r27: 14 of 16,366 clock pins over 60 ps at TT, worst u_frontend.window_centre[97]$_DFF_P_/CLK at 68.7 ps; release 1.2 now ends with release 2.0's second round (flow/fast_fix.tcl, variant base12_fix), which splits such leaves
    ccp12:routing         release 1.2, run r27: the 872 open nets, and one M3 corner spacing between net17420 and u_stats.g_mac[3].u_mac/high_read[14] at (142.443, 188.520) um

## Building and testing

CI runs the test command:

    make ci

It makes the patched copies, then runs `signoff run signoff/ccp12.toml
--only lock,design,bench,coverage,mutants` (release 1.2) and `--only
lock,design,bench` of releases 2.1, 1.0 and 2.0, and release 1.2's
throughput cases at 9 and 11 MACs (`make eco12-bench-macs`), beside the flow through
placement of release 1.0's frozen RTL in a variant of its own, then
`signoff run --early` on the placed design beside the checks of it (constraints, macros
and supplies, the floorplan targets, the floorplan held to release 1.1's
banks, straps and supply pins, and each floorplan check on damaged copies,
which must fail).
On a busy machine use `make ci NUM_CORES=4 CI_SIGNOFF_JOBS=3`.

`make signoff` rebuilds every release from a clean checkout, stage by stage
and by content. It runs the flow to GDS, release 1.0's ECO round and the
project's checks, then release 1.1's patched copy, its synthesis, its ECO
round and checks, then the 1.12 GHz grade's own flow at 892 ps, its two ECO
rounds (stages `eco` and `fix` of `VARIANT=fast`) and checks
(`make fast-checks`), and a `signoff run` of each configuration. A stage runs
only when its inputs' content differs from the stamp of its last completed
run. The route stage runs at twelve threads and took 2 h 46 min in run r15
with a peak of 41.5 GB. The stages have been run one at a time (r15 and
r17), not yet as one command. Sign-off runs alone on the machine. A
sign-off run whose rtl check fails has its rtl folder copied to build/keep/
before any other sign-off run starts (scripts/keep_rtl.sh).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, results in `build/ccp/` |
| `make stage-NAME` | one stage of `make signoff`, when its inputs changed |
| `make eco` | release 1.0's repair round on the routed block |
| `make eco11-copy`, `eco11-synth`, `eco11` | release 1.1's patched copy, its synthesis and its ECO round |
| `make fast-design`, `stage-fix VARIANT=fast`, `fast-checks` | the 1.12 GHz grade's design file and constraints, its second ECO round, and the project's checks at 892 ps |
| `make eco12-copy`, `eco12-synth`, `fast12-synth` | the new runs' patched copy and its synthesis at 943 and 892 ps |
| `make eco12-flat-copy`, `fast12-flat-design` | release 1.2's RTL and bench with every patch of `eco/1.2/` and its folders, and its design file at 892 ps |
| `make eco12-bench-macs` | release 1.2's throughput cases with `STAT_MACS` at 9 and 11 |
| `make eco12-interlock`, `eco12-interlock-fails` | the proof of the window's claim against the unit writer's merge, and the same on copies without either half |
| `make release12-base`, `release12-fast` | releases 1.2 and 2.1 placed and routed anew, with their repair rounds, the functional round of the later patches and release 2.0's second round |
| `make release12-base-checks`, `release12-fast-checks` | the project's checks on releases 1.2 and 2.1 |
| `make release12-base-latency-fails` | release 1.2's bank-latency check with bank 18 a cycle late, which must fail |
| `make signoff12` | releases 1.2 and 2.1 from a clean checkout, their checks and a `signoff run` of each |
| `make checks` | the project's own checks ([doc/verification.rst](doc/verification.rst)) |
| `make eco-netlist VARIANT=X_eco` | an ECO's netlist against its source |
| `make digests`, `compare-digests` | a digest of each stage's database, held to a recorded run's |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of release `VIEW_RELEASE` (1.0, 1.1, 1.2, 2.0 or 2.1; 1.1 by default) under `build/views/VIEW_RELEASE/` |
| `python3 model/gen_cases.py` | the bench vectors in `tests/cases/` |

## Tools

Every tool is installed on the machine: `signoff`, the sign-off command
(only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with OpenROAD
and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Documents

- [doc/ccp.rst](doc/ccp.rst): the specification, with floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, transfers, registers, ordering and reset.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [doc/verification.rst](doc/verification.rst): model, bench, mutants, coverage and the project's own checks.
- [doc/integration.rst](doc/integration.rst): hand-off views, ECO rounds and stage restarts.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each.
