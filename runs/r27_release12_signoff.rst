r27: release 1.2, the first sign-off run of the functional round
==================================================================

The functional round of ``base12_flat`` (the flat-apply and next-unit
patches on ``base12_eco``) run to its end, its checks, and the first
``signoff run`` of release 1.2. The sign-off failed, and its failures led to
three faults of the round's scripts, which are mended here. A second run of
the round with the mends was started; its result is not in this record.

The round
---------

``make release12-base`` at commit ``1316d78`` (stages ``synth`` to ``eco``
of ``base12`` and ``eco11synth`` unchanged, not run again). Stage
``eco11``, eight threads: 7,282 s, peak 27.0 GB (``times.log`` of the
stamps).

- Functional round: 559 cells added (7 registers), 307 removed, as in r26.
  Pin access for all new cells after 25 legalizations, as in r26's third
  try. Its first route (891 nets, eight passes) ended with 6 markers on
  changed nets; the six held signal nets there were released, the second
  route left one marker (a blockage), and the third none.
- Repair round (``flow/eco.tcl``): before it, 203 slew and 2 capacitance
  violations, worst setup -712.70 ps; after the flavour round (32 cells to
  a faster flavour, 2 sized up by the resizer's ``vt_swap`` sequence:
  ``eco11_cell_16`` AND3x1 to AND3x2, ``eco11_cell_156`` AO21x1 to AO21x2)
  40 slew violations and +11.44 ps; after the patch round (2 slew buffers,
  10 hold buffers) 0 slew violations and hold +0.65 ps, "new nets without
  parasitics". Its route of 29 nets was clean at the third route.

The sign-off run
----------------

``signoff run signoff/ccp12.toml --record -j 14 --out build/signoff/ccp12``
on that database, with the checks of this record uncommitted in the
working tree (they touch no input of the layout). SIGNOFF FAIL:

=============  ======================================================================
check          result
=============  ======================================================================
others         passed: lock, placement, size, structure, grid, bench, design, macros,
               crossings, frozen, coverage, corners, mutants, power, ir
parasitics     872 of 98,119 loaded nets have no or partial parasitics, at SS, TT, FF
electrical     slew: 202 pins over 320 ps at SS, worst ``eco11_cell_105/A2`` 723.7 ps;
               capacitance: ``eco11_cell_16/Y`` 114.3 fF at SS (limit 92.16)
slack          setup, func, SS: -181.2 ps, ``u_unit_writer.next_luma_above_complete``
               to ``u_sequencer.fe_cmd_base[4]``; 72 of 33,968 endpoints, -6.523 ns in all
lvs            opens: 872 of 98,121 nets open
equiv          1 of 16,366 registers' next state differs from the synthesized netlist:
               ``u_unit_writer.stage_last_luma_above``
gatesim        2 of 24 runs fail: test=throttle (``next_unit`` takes 4,111 cycles at 6
               MACs, limit 3,900), test=edges +luma=late (watchdog, no transfer for
               60,000 cycles)
drc            1 marker of M3.S.6 (corner-to-corner spacing) at (142.44, 188.52) um,
               in 80 of the 400 windows
=============  ======================================================================

Three faults of the round
-------------------------

**The changed nets had no wires.** ``flow/eco11_wires.py`` (new) on the
round's databases: 885 of its nets with two or more pins have no wire in the
functional round's ``6_0_eco11.odb``, and 872 in the repaired
``6_final.odb``; ``base12_eco``'s database has a wire on all 97,854. The
round's routes run with ``ECO_ROUTE_HOLD_CLEAN=1``: a route after the first
takes only the nets that a marker names and holds the others with their
wires. The first route, capped at eight passes since r26, ended with the
router's own violations; ``flow/eco_route.py`` then writes no database of
the route and reads the router's markers, so the wires of its clean nets
were never copied, and the next routes held those nets without wires. The
rule checks look only around the routed nets, and found nothing. The repair
round timed those nets without wires, hence its +11.44 ps.

Mend: ``flow/eco11_route.py`` writes the route's database even when the
router ends with violations and ends it with status 0, so the parent copies
every routed wire and its own rule check of the patched database takes the
markers, as after a clean route. ``flow/eco_route.py`` stays as the other
rounds ran it. ``scripts/eco11_flow.mk`` runs ``flow/eco11_wires.py`` on the
functional round's and the repair round's databases, and stops the stage on
a net without a wire. On this run's ``6_final.odb`` it printed::

    FAIL eco wires: 872 of 98119 nets with two or more pins have no wire in build/ccp/results/asap7/ccp/base12_flat/6_final.odb: _000071_ _000397_ _000436_ _000438_ _000659_ _000660_ _000698_ _000715_ _000796_ _000905_ ...

and on ``base12_eco``'s::

    PASS eco wires: all 97854 nets with two or more pins have a wire in build/ccp/results/asap7/ccp/base12_eco/6_final.odb

**A new register on a gated clock.** ``u_unit_writer.stage_last_luma_above``
was clocked from ``clknet_3_6__leaf_u_stats.g_entry[1].entry_clock``, a leaf
behind the statistics queue's clock gate: r26's leaf rule takes the leaf of
most of the registers that a new register's cone reads, and counted gated
leaves too. The register then loads only while that gate is open, which is
the equivalence failure and, through the luma flag, the two gate-level
failures. Mend (``flow/eco11.tcl``, CLOCK LEAVES): a leaf counts only where
its buffers lead back to the clock port, and each new register must be
clocked by the clock port in the resynthesized netlist (FLW-1125, FLW-1126).

**Unbuffered fanout of the new logic.** The round copies the synthesized
gates of the changed cones, and synthesis leaves fanout to the flow's
repair. The worst path runs through ``eco11_cell_17`` (OR3x1, 40 loads,
360 ps of slew), ``eco11_cell_16`` (AND3x2, 86 loads, 114.3 fF, 655 ps) and
``eco11_cell_156`` (AO21x2, 73 loads, 410 ps). The repair round saw those
nets without wires. Whether it buffers them enough once they have wires is
for the second run to show; nothing else was changed for it.

The DRC marker lies inside the box of the repair round's route of
``eco11_net_16`` (4.6 to 176.6 um by 138.3 to 197.9 um). Not analysed
further, since every changed net is routed again.

Checks
------

``make release12-base-checks`` on the same database: ``xstate`` passed,
``scan-flush`` passed (16 of 16 chains, 1,022 and 1,023 flops), and
``bank-latency`` failed::

    FAIL bank latency: 0 reads lost, 0 pairs with another count, 2 without a timed read, 2 map errors, first count 3, limit 4 (return writer 18, return writer 21)

The bench knew four requesters; release 1.2's unit writer reads the chroma
above rows (banks 17, 18, 20 and 21) for its merges, and those reads were
taken as the return writer's. Release 1.2 now has its own bench
(``eco/1.2/latency/latency_bench.patch``, made by ``scripts/latency12.mk``
outside the release's copy, whose content the round's stamp holds) with a
fifth requester, the unit writer: a chroma read whose bank and address are
those of word 0 of the unit writer's hold register while its merge request
is up. The operand register is that word, in the lanes that the merge keeps
(lane 2, and lane 1 after a single carried sample, where a flush ends a
row; the carried lanes where a row starts), at the edge at which
``merge_held`` or ``merge_staged`` rises. A first version took any edge at
which the hold word showed the lanes, and timed 1 to 3 cycles, since the
hold register loads at every edge while empty. ``scripts/latency_probes.py``
probes those registers with ``LATENCY_UNIT_MERGE=1``. With it (slow-corner
delays of this database)::

    unit writer        17       8       8       0       0         2         3
    unit writer        18      10      10       0       0         2         3
    unit writer        20       8       8       0       0         2         3
    unit writer        21      10      10       0       0         2         3
    PASS bank latency: 3 cycles from RQ to the operand register for all 52 requester and bank pairs, limit 4, the specification's 3

``make release12-base-latency-fails`` runs it with bank 18's SRAM a cycle
late and must see the statistics' and the unit writer's reads of bank 18
lost. On the same netlist and delays::

    statistics         18     210       0      12     198         -         -  no timed read in 7900 edges  read data never reached the operand register
    unit writer        18      10       7       0       3         -         3  read data never reached the operand register
    bank-latency failed on the netlist with a late bank 18, as it must

Seven of the unit writer's ten reads of the late bank were still timed at 3
cycles: the word that the late bank gave was the one that its previous read
of the same address had left, and for the unit writer the bench cannot tell
the two apart, since it times the capture edge and compares lanes only (it
has no column of equal values for this requester). A late bank is still
found by the reads whose word differs, as here; a bank whose every merge
read repeats the word before it would not be.

``return-slack`` passed (worst bank 7, 639.4 ps), ``slvt-share`` passed
(13.1% of 97,806 cells), ``clock-report`` passed, and
``scripts/check_floorplan.tcl`` passed 13 of 13 rules, ``port_registered``
among them; the floorplan comparison with the release passed. These figures
come from a database with 872 nets without wires and are not the release's.

``eco11-netlist`` failed on the two cells that the flavour round sized up::

    FAIL eco netlist: 2 differences
      eco11_cell_156: ('AO21x2_ASAP7_75t', ...) against ('AO21x1_ASAP7_75t', ...)

The comparison allowed a change of flavour only. A change of drive strength
keeps the function, and ``flow/eco.tcl`` legalizes a larger cell with the
new ones, so ``scripts/eco_netlist_check.py`` now compares cells up to
flavour and drive strength (AO21x1 and AO21x2 are one function) and names
the resized cells. ``scripts/eco_patch_fails.py`` adds a damaged copy with
an AND2x2 of the release made an OR2x2, which must fail. Run again::

    PASS eco netlist: 97815 cells with signal pins and 332 ports equal to the source's, after 13 added buffers taken out ...
    case release_function, patch: FAIL eco netlist: 1 differences
    case release_function, release: FAIL eco netlist: 1 differences
    PASS: the comparisons pass on the ECO database and fail on each damaged copy

Other misses of the run
-----------------------

The run ended with 10 of its checks failed. Besides those above:

- ``rtl``: 2,573 of 16,972 registers' next states differ from the RTL,
  ``u_unit_writer.stage_last_luma_above`` first, then ``u_frontend``
  registers. The run shared the machine with the functional round's second
  start and the bank-latency runs; release 1.0's rtl check failed the same
  way beside other jobs (the project's row ``ccp_rtl_outcome``). The first
  register is the gated one above.
- ``clocks``: 14 of 16,366 clock pins over 60 ps at TT, worst
  ``u_frontend.window_centre[97]$_DFF_P_/CLK`` at 68.7 ps, in both modes.
  Release 2.0 met the same limit only after its second round
  (``flow/fast_fix.tcl``, run r22), which splits such a leaf.
- ``routing``: the same 872 open nets, and the M3 corner spacing between
  ``net17420`` and ``u_stats.g_mac[3].u_mac/high_read[14]``.

The second run
--------------

For it, besides the three mends:

- The round puts the loads of a new net with more than 16 of them behind
  buffers (``ECO11_MAX_FANOUT=16``, ``flow/eco11.tcl``, FANOUT): the loads
  are split in halves across the longer side of their box until each group
  has at most 16, and each group hangs on a BUFx4f at its centre.
- Release 1.2 ends with release 2.0's second round, ``flow/fast_fix.tcl``,
  as stage ``fix`` of ``VARIANT=base12`` (variant ``base12_fix``, which
  ``signoff/ccp12.toml`` now names), for the clock pins over 60 ps at TT.
- The round's settings moved from ``scripts/release12.mk`` into
  ``scripts/eco12_round.mk``, which stage ``eco11``'s stamp now holds in
  place of the former, so that a change of the release's rules does not run
  the round again.

``make release12-base`` with these started at 18:06. The round put 26
BUFx4f on five nets (``eco11_net_156``, 73 loads, and ``eco11_net_16``, 86,
on eight each; ``eco11_net_17``, 40, and ``eco11_net_3``, 38, on four;
``eco11_net_2``, 27, on two) and found pin access for all 585 new cells after
25 legalizations. Its first route of 916 nets ended after eight passes with
six of the router's violations; with the first mend, all 916 wires were
copied into the patched database, as they must be. The rule check that
follows then checks a box around each routed net, about ten seconds a box
(114 boxes in the first 22 minutes), so 916 boxes would have taken two and a
half hours, and the run was stopped. ``flow/eco11_route.py`` now runs a check
of more than 50 boxes on the part of each 40 um tile that the boxes cover,
and hands its markers to the parent as the first box's report.

``make release12-base`` started again at 19:31. Its first route of the 916
nets ended at 20:49 with the router's six violations, and all 916 wires were
copied. The tiled rule check of the patched database (19 tiles, 20:50 to
21:01) found 112 markers on changed nets and 798 between held wires alone;
the check of each marker in a box of its own (21:01 to 21:17, about 8.5 s a
marker) found 95 of them again: 67 M3 corner spacings, 22 M2 corner
spacings and 6 M2 shorts. The router in the scratch design, where the held
wires are special wires, keeps no corner spacing to them
(``flow/eco_route_check.tcl``), so these are seen only on the patched
database; in the first run they had no wires to be seen. The second route
takes 105 nets (the marked ones and 26 released held nets) with 69
blockages, and holds the 837 changed nets whose route was clean. The rest
of the run, the fix stage, the checks and the sign-off run are for the next
record.
