Runs
====

Every run that reached a stage or decided something. Slack is setup at the
slow corner with the specification's derates and 30 ps of uncertainty; "ideal"
means ideal clocks and wires estimated from placement. Area is the
synthesized cell area including the 22 banks (7,725 um2).

=====  ========  ======================  ==========  ===========  ======  ========  ========  ==========  =====================================
run    commit    stage reached           WNS ps      TNS ps       hold    overflow  DRC       area um2    record
=====  ========  ======================  ==========  ===========  ======  ========  ========  ==========  =====================================
r01    18de102   model self-test         n/a         n/a          n/a     n/a       n/a       n/a         :doc:`r01_solver_precision`
r02    c95724c   synthesis, 9 MACs       not timed   not timed    n/a     n/a       n/a       20,742      :doc:`r02_first_synthesis`
r03    080a1c9   detailed placement      -314.9      -8,968       ideal   0.39%     n/a       20,559      :doc:`r03_first_placement`
r04    f8a466a   detailed placement      -124.1      -24,910      ideal   0.28%     n/a       20,501      :doc:`r04_port_paths_fixed`
r05    4fc859d   detailed route, 1 pass  -84.3       -43,369      -81.6   0         41,373    23,930      :doc:`r05_trial_clock_tree`
r06    42de184   clock tree              9.3         0            -94.1   0.15%     n/a       20,357      :doc:`r06_rtl_freeze`
r07    bcef089   global route            0.9         0            -91.1   0         n/a       20,357      :doc:`r07_power_grid`
r08    2336375   detailed route, pass 2  -0.4        n/a          +7.4    0         5,036     20,357      :doc:`r08_routed`
r09    2336375   GDS, full sign-off      -14.2       -31.9        +2.7    0         30,696    20,357      :doc:`r09_first_full_pass`
r10    f909331   global route            -13.9       n/a          +4.7    0         n/a       20,609      :doc:`r10_padding`
r12    4608f20   global route            -18.6       n/a          +5.0    0         n/a       20,609      :doc:`r12_clock_plan`
r13    4608f20   detailed route, pass 1  -0.3        n/a          +5.0    0         31,736    20,609      :doc:`r12_clock_plan`
r14    6062b28   GDS, full sign-off      -32.8       -367         +0.6    0         0         20,609      :doc:`r14_route`
r14e   2e64fae   ECO, SIGNOFF PASS       +4.5        0            +0.6    0         0         20,609      :doc:`r14_eco`
r15    1e81fbe   rebuild, SIGNOFF PASS   +4.5        0            +0.6    0         0         20,609      :doc:`r15_rebuild`
r15b   19e695c   ECO 1.1, route faults   n/a         n/a          n/a     n/a       2         20,609      :doc:`r15_eco11`
r15c   c129275   ECO 1.0 again, equal    +4.5        0            +0.6    0         0         20,609      :doc:`r15_rebuild`
r16    f4fb105   ECO 1.1, stopped route  n/a         n/a          n/a     n/a       5         n/a         :doc:`r15_eco11`
r17    8711a78   ECO 1.1, SIGNOFF PASS   +4.5        0            +1.1    0         0         n/a         :doc:`r15_eco11`, :doc:`r17_paths`
r18    66f45ed   r17 timed at 892 ps     -46.5       -13,059      +1.1    n/a       n/a       20,698      :doc:`r18_fast_picture`
r19    41303ae   ECO, sign-off 2 fails   +10.0       0            +1.1    0         0         20,698      :doc:`r19_fast_first`
r20    66f45ed   placement, ABC delay    -137.6      -23,276      ideal   n/a       n/a       21,970      :doc:`r20_synth_probe`
r21    0bf50df   global route            +5.6        0            +5.0    0         n/a       20,698      :doc:`r21_fast_gates`
r22    45ec343   ECO 2.0, SIGNOFF PASS   +10.0       0            +1.1    0         0         20,698      :doc:`r22_fast_fix`
r23    7db409e   1.2 RTL and bench       n/a         n/a          n/a     n/a       n/a       n/a         :doc:`r23_release12_rtl`
r24a   b44aca3   1.2 new run, route      +10.1       0            +5.0    0         0         20,588      :doc:`r24_release12_run`
r24b   b44aca3   2.1 new run, grt        +10.1       0            +5.0    0         n/a       20,588      :doc:`r24_release12_run`
r25a   56f0b1d   1.2 flat-apply bench    n/a         n/a          n/a     n/a       n/a       n/a         :doc:`r25_release12_flat`
r25b   56f0b1d   1.2 repair round        +11.4       0            +0.8    n/a       0         20,588      :doc:`r25_release12_flat`
r26    dc19906   1.2 next-unit bench     n/a         n/a          n/a     n/a       n/a       n/a         :doc:`r26_release12_next_unit`
r27    1316d78   1.2 sign-off FAIL       -181.2      -6,523       met     n/a       1         n/a         :doc:`r27_release12_signoff`
=====  ========  ======================  ==========  ===========  ======  ========  ========  ==========  =====================================

Hold is not judged before the clock tree. The r05 to r07 figures are the
flow's own after the clock tree and its repair, at both corners with wires
estimated from placement, and for r07 after global routing with its
parasitics; r06 and r07 placed at -10.6 and -8.8 ps WNS with ideal clocks.
For r08 the setup figure is the flow's at global routing after its repair,
and hold the worst after the second hold pass on placement parasitics (the
global-route repair then met its 10 ps margin at both corners). Its DRC
figure is the router's marker count after the second pass (30,696 after the
first); the third pass was running when the work landed.
For r09 the slack figures are sign-off's on its extraction (setup at SS,
hold the worst of every corner, at FF), and its DRC figure the router's
marker count after the one pass that the run allowed; ``signoff.csv`` holds
the figures that ``signoff run --record`` wrote from it.
For r10 the setup figure is the flow's at global routing after its repair,
and hold the worst after the second hold pass on placement parasitics; its
area is that of the synthesized netlist with each MAC kept as a module.
r12 ran the clock-plan scripts as first written (tap buffers named like their
nets, scan flops not sized by repair), fixed in commit ``4608f20`` and run
again as r13 from r12's placement; both figures are the flow's at global
routing after its repair. r13's DRC figure is the router's marker count
after its first pass, which ``make route-start ROUTE_PASSES=1`` ran.
r14 builds r13 again from a clean checkout and routes it in full; its slack
figures are sign-off's (setup at SS, hold the worst of every corner, at FF),
its DRC figure the router's count after its last pass.
r14e is run r14_eco, r14's final database after ``make eco VARIANT=r14``
at commit ``2e64fae`` (run once on the saved patch database of the round
of ``c772948``, and once start to end, which wrote the same database); its
slack figures are sign-off's, its DRC figure the routing check's count
(0 violations, 0 shorts, 0 opens) in the run that ended SIGNOFF PASS, and
``signoff.csv`` holds the figures that ``signoff run --record`` wrote from
that run.
r15 rebuilds release 1.0 from a clean clone by the stages of ``make
signoff`` (synthesis to final at commit ``4f5f1c5``, the ECO round and the
checks at ``1e81fbe``, the same flow); its figures are those of its
sign-off run on the ECO's database, equal to r14e's.
r15c is release 1.0's ECO round run again after the route script's last
change (in a clone holding r15's base-variant results); its database is
byte for byte r15's, so its figures are r15's.
r16 is the fifth release 1.1 round (runs r15_eco11, Fifth round); it
stopped after five routes, and its DRC figure is the router's markers on
changed nets in the fifth.
r17 is the sixth release 1.1 round (runs r15_eco11, Sixth round); its
functional part routed clean (its DRC figure is the rule check's markers on
changed nets after route 3), its repair round wrote the ECO database, the project checks passed on it,
and its slack figures are sign-off's in the runs with --record and
--release, both SIGNOFF PASS (release 1.1).
r15b is the release 1.1 round on r15's ECO database (runs r15_eco11); it
stopped in its routing step, and its DRC figure is the router's markers on
the changed nets after its second route.
The r06 overflow is that of global placement, the r07 one of global routing. Its area is that of the database after the tree, with the scan
flops and 16,729 hold buffers, and its DRC figure is the router's marker count
after its first pass, when the run was stopped. ``layout_routed.png`` is
release 1.1's routed GDS (database ``base_eco11`` of r17; M2 blue, M3 green,
M4 orange, the banks in their own layers), drawn by ``klayout -zz -r
scripts/layout_routed_picture.py -rd gds=... -rd png=... -rd size=480``. ``layout_place.png`` is the placement of r06 (banks blue;
registers coloured by unit: solver purple, statistics green, front end
orange, apply red, crossbar cyan, return writer pink, unit writer brown; other
cells grey), drawn by ``openroad -python scripts/layout_picture.py``.

r18 is release 1.1's routed database timed at 892 ps with sign-off's
parasitics of r17; its hold figure is r17's, since the period does not
enter a hold check. r19 and r21 are the first and second implementations
of the 1.12 GHz grade; r19's figures are those of its sign-off run on the
ECO database (27 passed, electrical and clocks failed), r21's the flow's
at global route (setup after the hold repair, hold the hold repair's last
figure), and r21 ran
from r19's placement with its tree built anew. r20 is a synthesis probe,
judged at placement with ideal clocks and not taken further.
r22 is the grade's second ECO round on r19's ECO database and the sign-off
of its result (``--record`` and ``--release``); its figures are sign-off's.
r23 is release 1.2's RTL and bench with the netlist comparison and a first
functional round on a stand-in; nothing of it is placed.
r27 is release 1.2's functional round and its first sign-off run, which
failed; its slack and DRC figures are sign-off's on a database in which 872
nets had no wire.
r24a and r24b are releases 1.2 (``base12``, 943 ps) and 2.1 (``fast12``,
892 ps) placed and routed anew on release 1.2's patched copy; the slack
figures are the flow's at global routing after its repair, and r24a's DRC
figure is the router's marker count after its last pass.

Figures that belong to no single run, such as CI times, are in
:doc:`history`.
