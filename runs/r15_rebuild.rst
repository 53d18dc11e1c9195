r15: release 1.0 rebuilt from a clean checkout by content
==========================================================

Run r15 rebuilds the released block from a clean clone of commit
``4f5f1c5``, whose flow, constraints and RTL are those of release 1.0
(commit ``761843c``); it changes only the Makefile, which now runs the
stages of ``make signoff`` by content (``make stage-STAGE``, see
:doc:`../doc/integration`, Stages by content). The clone lies in a folder
of its own under ``/var/cache``, with an empty ``build/``, and each stage
was started by ``make stage-STAGE`` in order, as ``make signoff`` does.

Stages
------

Each stage's time and peak memory as the stage rule logged them
(``build/ccp/stamps/base/times.log``), with the machine shared with other
work at lower priority:

=========  =======  ========  ===========
stage      threads  elapsed   peak memory
=========  =======  ========  ===========
synth      8        244 s     0.9 GB
floorplan  8        68 s      1.2 GB
place      8        527 s     2.1 GB
cts        8        767 s     2.7 GB
grt        8        738 s     4.0 GB
route      12       9,942 s   41.5 GB
final      8        365 s     4.1 GB
eco        8        1,201 s   18.9 GB
checks     4        740 s     2.4 GB
=========  =======  ========  ===========

Synthesis to global route took 39 minutes.

Comparison with run r14
-----------------------

Every figure that run r14 recorded up to global routing came out again::

    93932 2.06E+04 cells
    Chip area for top module '\ccp': 20608.940540
    HOLD before repair: 36 scan endpoints under 5 ps, worst -59.027615
    HOLD before repair: 526 functional endpoints under 5 ps, worst -53.189732
    HOLD clock-tree stage: 48 buffers on scan paths
    HOLD clock-tree stage: 0 buffers on bank paths
    HOLD clock-tree stage: 822 buffers on functional paths
    worst slack max 10.04
    [INFO GRT-0018] Total wirelength: 1037945 um
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0009] Clock clk slack -0.318

The global router's congestion report, with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523088        285077           54.50%             0 /  0 /  0
    M3              849563        433548           51.03%             0 /  0 /  0
    M4              853664        293649           34.40%             0 /  0 /  0
    M5              973027        268831           27.63%             0 /  0 /  0
    M6              738792        156700           21.21%             0 /  0 /  0
    M7              793753         35419            4.46%             0 /  0 /  0
    Total          4731887       1473224           31.13%             0 /  0 /  0

The databases of run r14 and of release 1.0 were not kept, and their
records hold no digest of them, so the comparison with the release rests
on these figures and, once the rebuild reaches sign-off, on the ``record``
check against ``runs/signoff.csv``. From this run on, each stage's database
has a digest (``scripts/db_digest.py``: one SHA-256 for each of outline,
rows, pins, cells, nets, wires, special wires and blockages, over listings
sorted by name), kept in ``runs/digests/r15/``, so that a later rebuild can
be held to this one object by object with ``make digests
compare-digests DIGEST_REFERENCE=runs/digests/r15``. The comparison failed,
as it must, on a copy of a placed database with one cell moved by a site
(``make digests-fail``).

Detailed route
--------------

The router (``make stage-route``, twelve threads) was started at 21:38 with
the rest of the machine's work at a lower priority and a 24 GB swap file as
a guard against running out of memory at its peak. It took r14's path pass
for pass and ended clean::

    [INFO DRT-0199]   Number of violations = 31736.
    [INFO DRT-0199]   Number of violations = 4703.
    [INFO DRT-0199]   Number of violations = 2885.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 846303 um.
    Total number of vias = 1101131.
    Elapsed time: 2:45:21[h:]min:sec. CPU time: user 89578.27 sys 1359.49 (916%). Peak memory: 41452980KB.

The same seven passes took 4 h 17 min in run r14, with other runs beside
the router for part of its first pass. The whole stage, fill included,
took 9,942 s.

ECO round
---------

``make stage-eco`` ran the release's repair round on the rebuilt final
database and made the same changes as in run r14_eco, line for line::

    ECO: 23 slew and 0 capacitance violations
    ECO: scan_in[3] gets port_buffer_scan_in_3
    ECO: slew pin place19178/A: 46 of the 92 loads of net19178 move behind eco_slew_0
    ECO: 0 hold buffers
    ECO: 62 cells changed, listed in 6_0_eco_changes.txt
    ECO: 203 nets lost their wires to flavour swaps and get them back
    ECO ROUTE: 4 nets to route, 98266 held, 29438 of them near the changed nets with 667493 shapes copied as special wires
    ECO ROUTE: rule check of route 2: 0 markers on changed nets, 168 between held wires alone
    ECO ROUTE: route 2 has no marker on a changed net in the patched database

Project checks
--------------

``make stage-checks`` (``make checks`` on the ECO's database) passed, with
run r14_eco's figures::

    XSTATE PASS four-state run
    PASS scan flush: 16 of 16 chains
    PASS bank latency: 3 cycles from RQ to the operand register for all 48 requester and bank pairs, limit 4, the specification's 3
    PASS return slack: every bank has a path, worst bank 8 at 653.6 ps
    PASS slvt share: 10.7% of 97943 cells, limit 35%
    registers  16570 clock pins, insertion min 386.2 mean 430.2 max 477.2 ps, skew 91.0 ps      (SS)
    registers  16570 clock pins, insertion min 221.7 mean 247.5 max 273.7 ps, skew 52.0 ps      (FF)
    bank lead min 54.2 ps (bank 20), max 85.8 ps (bank 3)                                       (FF)
    PASS clock report: every register and bank clock pin measured

Sign-off
--------

``signoff run signoff/ccp.toml -D variant=base_eco -j 8 --out
build/signoff/ccp`` on the rebuilt ECO database (00:52 to 01:30, beside the
project checks and the release 1.1 round) ended SIGNOFF PASS, and its
``record`` check held every recorded figure of release 1.0 to
``runs/signoff.csv``, which was not written again::

    PASS  slack        36 of 36 items passed, 446 s
    PASS  clocks       10 of 10 items passed, 1153 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  routing      6 of 6 items passed, 1458 s
    PASS  rtl          7 of 7 items passed, 2019 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no specification lock beside it, so ``lock`` had nothing to
compare there; the same commit's ``signoff run signoff/ccp.toml --only
lock`` in the working checkout passed. Every figure of the run equals run
r14_eco's:

======================  =========================  =========================
figure                  r14_eco                    r15
======================  =========================  =========================
setup, func, SS         +4.53 ps                   +4.53 ps
setup, func, TT and FF  +174.0 and +234.2 ps       +174.0 and +234.2 ps
hold, SS, TT and FF     +16.6, +8.9 and +0.6 ps    +16.6, +8.9 and +0.6 ps
timed endpoints         68,906                     68,906
placed cells            97,943                     97,943
wire length             846,317 um                 846,316.8 um
power at TT             132.28 mW                  132.28 mW
IR drop, worst rail     1.34%                      1.34%
routing and DRC faults  0 and 0                    0 and 0
======================  =========================  =========================

The worst setup path at SS ends in a statistics accumulator, and the worst
hold path at FF is a scan input into the front end's window::

    Startpoint: u_stats.plain_addend[252]$_DFF_P_
    Endpoint: u_stats.g_plain[7].g_group[0].entry_value[35]$_SDFF_PP0_
                                            1.2527   data required time
                                           -1.2482   data arrival time
                                            0.0045   slack (MET)

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_frontend.g_slot[5].stored[44]$_DFF_P_
         1   11.3582    0.0357    0.0301    0.2634 v hold22394/Y (BUFx2_ASAP7_75t_R)
                                            0.2702   data required time
                                           -0.2709   data arrival time
                                            0.0006   slack (MET)

The rtl check, run by itself
----------------------------

``rtl`` failed on the released netlist in two of six full runs of release
1.0 (:doc:`r14_eco`: 3,188 and 3,189 registers, with 324 RTL registers
without a partner) and passed in the others and in r15's. The folders of
the failing runs were not kept, so only passing runs could be compared.
Each run below is ``signoff run signoff/ccp.toml --only rtl -j 8`` with
its own ``--out``:

=======================  =======================================  ========  ===========
netlist                  beside it                                time      result
=======================  =======================================  ========  ===========
placed stand-in, 1 run   little                                   718 s     7 of 7
placed stand-in, 3 runs  each other, side by side                 to 778 s  7 of 7 each
r15's signed-off ECO DB  ECO stage, views (make -j 3), 1.1 round  614 s     7 of 7
r15's signed-off ECO DB  a second rtl run and a 1.1 round         689 s     7 of 7
r15's signed-off ECO DB  the run above and a 1.1 round            698 s     7 of 7
r15's signed-off ECO DB  a second signoff run (lock, design,      695 s     7 of 7
                         bench, coverage, mutants), a 1.1 round
=======================  =======================================  ========  ===========

The four runs on the signed-off database used a copy of it (variant
``rtlprobe_eco``: r15's ``6_final.odb`` and GDS, the synthesized netlist of
the base variant, which equals the ECO variant's) and wrote a
``points.txt`` equal line for line to that of r15's full run (2,577 of
51,577 compare points on 20,000 random cycles, 37 registers behind the
retimed list never changed); the stand-in runs equalled each other. No
run reproduced a failure, so neither the netlist nor the load alone is
shown to decide the outcome. What the failing full runs shared is that
other jobs ran beside them (a second sign-off run, the views, the checks,
a CI checkout); the full runs are made alone on the machine from here on.
Keeping the flops' names through synthesis (``signoff help logic``, equiv
and rtl) is left for the next implementation. It is not applied to release
1.0, whose netlist it would change.

The ECO round again, with the changed route script
--------------------------------------------------

The route script of commit ``19e695c`` (a router marker on a changed net
becomes a blockage, as a rule check's marker does) is an input of the ECO
stage, so the next ``make signoff`` runs release 1.0's ECO round again.
``make stage-eco`` ran it in the same clone at commit ``79d70e1`` (eight
threads, 1,012 s, peak 18.9 GB) on r15's final database. Its route lines
are those of r15's round: 203 wires restored, 4 nets routed with 98,266
held (29,438 near them, 667,493 shapes), no router violation in either
route, the rule check's 4 M3 corner-spacing markers of route 1 turned into
blockages and none left after route 2.

The new ``6_final.odb`` of the ECO variant is byte for byte the one that
r15 signed off (``cmp`` against a copy kept from r15). ``make digests
VARIANT=base`` and ``make compare-digests DIGEST_REFERENCE=runs/digests/r15``
found every section of every database equal (``1_synth`` to ``6_final`` of
the base variant and ``6_final`` of the ECO variant). The GDS of the ECO
variant was written again and differs from r15's in 1,440 bytes, all of
them in the dates of the stream's BGNLIB and BGNSTR records (240 dates of
six fields), which the stream writer sets to the time of writing; the file
size is the same. The GDS digest now leaves those dates out
(``scripts/gds_digest.py``; ``make gds-digest-fail`` shows that it ignores
a copy with other dates and finds one with one coordinate changed), and
r15's two GDS digests were written again with it from r15's own files,
whose plain SHA-256 the digest files name. With that digest both GDS equal
r15's.

The route script changed once more in the release 1.1 work (commit
``c129275``: a rule-check marker becomes a blockage only if the checker
finds it again in a box of its own). ``make stage-eco`` ran the round again
at that commit in a fresh clone holding r15's base-variant results (eight
threads, 1,316 s beside a release 1.1 round and a CI run, peak 18.9 GB).
The rule check of route 1 found its 4 markers again in their own boxes
(``ECO ROUTE: 4 of 4 markers on changed nets found again in a box of their
own``), route 2 had none, and the new ``6_final.odb`` is again byte for
byte r15's, with the digests of its final database and of both GDS equal
to r15's (the base variant's databases there are r15's own files). The
script changed again at ``8711a78`` with a step that only release 1.1's
rounds set. ``make stage-eco`` at that commit, in the first clone (eight
threads, 1,106 s, peak 18.9 GB, beside a release 1.1 round and a CI run),
found its 4 markers again, routed clean in route 2, and wrote a
``6_final.odb`` byte for byte r15's; ``make compare-digests
DIGEST_REFERENCE=runs/digests/r15`` passed all ten digests.

Hand-off views of the signed-off database
-----------------------------------------

``make views`` (``make -j 3``, two threads a session, 585 s, beside the
ECO stage above) wrote all 24 views from a copy of r15's signed-off ECO
database, with the sessions reading the clock gates as sign-off does
(:doc:`../doc/integration`, Reports). Each timing view and report is
written in a session with one corner loaded. The functional-mode reports
give the sign-off slacks (setup +4.5, +174.0 and +234.2 ps at SS, TT and
FF; hold +16.6, +8.9 and +0.6 ps). The shift-mode reports now time every
flop (16,570 registers in the clock insertion table), and their worst
slacks equal sign-off's: setup +6,627.2 ps at SS, hold +16.6 ps at SS and
+0.6 ps at FF (the views of r14_eco, which left 10,142 gated flops
untimed, gave hold +20.8 and +0.8 ps). The static drop report gives 1.83%
on VDD and 2.23% on VSS, at bank 18, as before::

    scan            17       6627.2         16.6       16       6728.2         96.8
    registers   16570      334.8      375.0      430.2      477.2      142.4

Verdict
-------

``make signoff``'s stages rebuilt release 1.0 from a clean checkout with
every stage's figures equal to the release's, and sign-off passed on the
result with its recorded figures held. The comparison with the released
database itself, cell for cell and wire for wire, could not be made,
because that database was not kept and its records hold no digest. The
digests of this run's databases are now kept for the next rebuild.
