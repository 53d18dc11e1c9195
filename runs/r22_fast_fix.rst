r22: the 1.12 GHz grade, second ECO round and sign-off
======================================================

Run r19's sign-off (:doc:`r19_fast_first`) met timing at 892 ps in every
mode and corner and failed two checks: one pin over its capacitance limit
and a clock slew of 61.1 ps at TT, against sign-off's 60 ps on ASAP7, on
five flops. r22 is a second scripted ECO round on r19's ECO database
(``fast_eco``), written as the variant ``fast_fix`` by ``flow/fast_fix.tcl``
(stage ``fix`` of ``make signoff`` for the grade, commit ``45ec343``), and
the sign-off of its result.

Diagnosis
---------

Both misses were read on r19's database with sign-off's own parasitics and
libraries (a session of its own, not committed):

- ``_098774_`` (AOI21x1, SLVT) at (86, 187) um drives one load,
  ``u_regs.reg_rdata[24]$_DFFE_PP_/D`` at (147, 178) um: 61 um of wire,
  23.21 fF of wire and 0.60 fF of pin, 23.76 / 23.81 / 23.89 fF at SS / TT
  / FF against the cell's limit of 23.04 fF. The path through it has +275.6
  ps of setup and +131.9 ps of hold at TT, so the net needs drive, not
  speed.
- ``clknet_leaf_6_u_apply.coefficient_clk``: its buffer (BUFx12, LVT) at
  (149, 62) um drives 40 flops in two groups, 21 at y 78 to 85 um and 19 at
  y 37 to 47 um, 40 um apart. The buffer's own output slew is 33.5 ps at TT
  and the wire takes the far pins to 61.1 ps. The flow builds leaves up to
  50 um across (``CTS_CLUSTER_DIAMETER``), and this one sits at the limit.

The first round (``flow/eco.tcl``) repairs slew, setup and hold at the
slow and fast corners; it counts capacitance violations without repairing
them and does not time the typical corner. Its log counts no capacitance
violation, before or after its rounds, on its own extraction of its source
(the net's wire was taken off by a flavour swap on its flop and restored
unchanged). The second round's survey below, with the same extraction of
the first round's result, reads 23.89 fF at FF, within 0.01 fF of
sign-off's. Why the first round's count missed the pin was not looked
into; the r19 record and its pending row, which said that the round's own
extraction saw no violation there, repeat that count. The second round's
own check is seen to fail on that database (below).

The round
---------

``flow/fast_fix.tcl`` extracts its source with the platform's rules in a
session of its own (``flow/eco_extract.tcl``, as the first round does), and
a survey session lists every driver pin at or over 95% of its capacitance
limit at SS, FF or TT and every register clock pin over 55 ps at TT (5 ps
under sign-off's limit). On ``fast_eco`` its extraction read the failing
pins as sign-off did (``_098774_/Y`` 23.888 fF at FF, the worst clock pin
61.119 ps), and the survey found one capacitance pin and 22 clock pins on
two leaves:

===========================================================  ================================================
cell added                                                   reason
===========================================================  ================================================
``fix_cap_0…`` BUFx6f, SLVT, at (116.7, 182.0) um            ``_098774_/Y`` 23.888 fF at FF of 23.04; its one
                                                             load moves behind it, halfway along the net
``fix_clock_0`` BUFx12, LVT, at (142.0, 41.3) um             ``clknet_leaf_6_u_apply.coefficient_clk``, worst
                                                             61.119 ps: the 19 flops on the worst pin's side
``fix_clock_1`` BUFx12, LVT, at (146.1, 75.1) um             ``clknet_leaf_6_u_apply.g_lane[1].u_lane.digit_clk``,
                                                             worst 57.7 ps: 18 of its 38 flops
===========================================================  ================================================

Each clock leaf is cut by the line through its buffer square to the worst
pin; the flops beyond it get a copy of the leaf buffer at their centre,
driven by the net that drives the leaf buffer, so that their clock arrival
changes by the lighter load only, not by a buffer stage. The three cells
were legalized with every other cell locked (largest move 1.4 um), and the
eight nets whose pins changed (the capacitance net and its new half, the
two leaves, their two new nets and the two parent nets, which gained a
load) lost their wires and were routed by ``flow/eco_route.py`` with every
other wire held. The first route left two M3 corner-spacing markers on
``fix_clock_1_net``; both became blockages and the second route had no
marker on a changed net (93 between held wires alone, as in r19).

The round then extracts its result and times it at SS, FF and TT in a
session of its own, and fails the stage on a negative slack, a pin over a
capacitance or slew limit, or a clock pin over 60 ps at TT:

====================  ============  ============
own extraction        setup (ps)    hold (ps)
====================  ============  ============
SS                    +10.03        +12.57
TT                    +123.27       +9.22
FF                    +178.39       +1.09
====================  ============  ============

No pin at or over 95% of its capacitance limit, no clock pin over 55 ps at
TT (16,594 timed), no slew violation: FIX CHECK PASS. The stage took
1,697 s at eight threads with a peak of 8.2 GB, most of it in the three
extractions and the report and GDS steps.

``make fast-fix-check-fails`` runs the same check on the round's source,
r19's database, where it must fail: it failed (FLW-0023) on capacitance at
``_098774_/Y`` and on clock slew at the same five pins that sign-off named
(61.119, 60.595, 60.363, 60.309 and 60.103 ps).

Sign-off
--------

``signoff run signoff/ccp_fast.toml --record -j 8 --out
build/signoff/ccp_fast`` on ``fast_fix`` (commit ``259190a``, the grade's
pending rows removed first), alone on the machine, 2,298 s: SIGNOFF PASS,
29 passed, antenna, rebuilt, levels, faults and record not applicable::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS ccp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start of the same run, before the pending rows were removed,
passed electrical but failed it on the row that no longer had a miss
("nothing fails under the pending row ccp_fast:electrical: remove the
row"), and was stopped after 10 minutes.

The worst capacitance is now ``_098755_/Y`` at 20.47 / 20.52 / 20.59 fF at
SS / TT / FF (limit 23.04), and the worst clock pin at TT
``u_xbar.g_bank[6].u_xbar_bank.bank_wdata[19]$_DFF_P_/CLK`` at 54.57 ps (0
of 16,572 over 60). Setup at SS moved by +0.001 ps, hold at TT by -0.9 ps
(+10.1 to +9.2), the other slacks not at all; wire length fell by 37 um.
``runs/signoff.csv`` holds the run's figures (commit ``f3337fb``).

``signoff run signoff/ccp_fast.toml --release -j 8 --out
build/signoff/ccp_fast_release`` from commit ``f3337fb`` (only this record
and the specification's clock-tree paragraph uncommitted), alone on the
machine, 2,112 s: SIGNOFF PASS, 30 passed (record 17 of 17 within 2% of
the figures just recorded), antenna, rebuilt, levels and faults not
applicable.

``make fast-checks`` on ``fast_fix`` after both runs (695 s) passed every
check: scan flush of all 16 chains (1,035 and 1,036 flops), bank latency of
3 cycles for all 48 requester and bank pairs on the slow corner's routed
delays (operand registers change 371 to 559 ps after the edge, strobe at
750 ps), return slack with the worst bank (15) at +553.2 ps, SLVT share
12.1% of 99,038 cells, the clock report at SS and FF, the four-state run,
and the floorplan held to release 1.1's (22 banks, 570 straps, 37 supply pin
shapes).

Against release 1.1
-------------------

Release 1.1 is run r17 (``base_eco11``, 943 ps); the grade is r22
(``fast_fix``, 892 ps). Every figure is sign-off's unless the row says
otherwise.

=====================================  ==========================  ==========================
figure                                 release 1.1 (r17)           release 2.0 (r22)
=====================================  ==========================  ==========================
period                                 943 ps                      892 ps
setup, func, SS / TT / FF              +4.53 / +174.2 / +234.7 ps  +10.03 / +122.5 / +178.1 ps
hold, func, SS / TT / FF               +10.8 / +3.8 / +1.1 ps      +12.6 / +9.2 / +1.1 ps
setup, shift, SS / TT / FF             +6,626.8 / +6,741.2 /       +6,656.4 / +6,759.3 /
                                       +6,801.7 ps                 +6,806.1 ps
hold, shift, SS / TT / FF              as func                     as func
worst data slew, SS (limit 320 ps)     315.2 ps                    318.5 ps
clock slew, TT (limit 60 ps)           passed                      54.6 ps
IR drop, VDD / VSS                     1.17% / 1.34%               1.16% / 1.41%
power at TT, workload                  132.29 mW                   137.27 mW
logic cells and flops                  94,197                      95,365
hold buffers, scan / functional        98 / 1,669, 3 on both       102 / 1,519
clock tree buffers and inverters       1,740                       1,736
clock gates                            316                         316
SLVT share (make checks, fast-checks)  10.7% of 98,023             12.1% of 99,038
placed cells                           98,023                      99,038
utilization                            58.93%                      59.24%
wire length                            847,560 um                  822,890 um
router, time and peak                  r15: 9,942 s, 41.5 GB       r19: 7,419 s, 42.2 GB
ECO rounds, time and peak              r15c and r17 (see records)  r19 2,576 s, 20.9 GB; r22
                                                                   1,697 s, 8.2 GB
=====================================  ==========================  ==========================

The cell classes were counted on each final database by name and net (a
session of its own, not committed): hold buffers are the cells named
``hold*`` or ``eco_hold*``, by the pins that their chain ends on; clock tree
cells are buffers and inverters that drive a clock net; the rest, banks and
physical cells aside, are logic and flops. Their sums are sign-off's placed
cells. Release 1.0's final database (``base_eco``) has 1,769 hold buffers,
97 scan and 1,669 functional, 3 on both; 870 of them (48 scan, 822
functional) were added after the clock tree, and run r19 compares the
counts stage by stage.

Picture
-------

.. image:: layout_routed_fast.png

The routed GDS of ``fast_fix``, M2 blue, M3 green and M4 orange, the banks
at the top and bottom edges at release 1.1's places, drawn by ``klayout -zz
-r scripts/layout_routed_picture.py -rd gds=... -rd png=... -rd size=480``.

Releases 1.0 and 1.1 from the same checkout
-------------------------------------------

Both release configurations were run again in full, without ``--record``,
so that their ``record`` check holds them to ``runs/signoff.csv``, each
alone on the machine after the grade's runs, on the signed-off databases
(``base_eco`` of run r15, checksum equal to the kept copy of r15's
``6_final.odb``, and ``base_eco11`` of run r17):

- ``signoff run signoff/ccp.toml -D variant=base_eco -j 8 --out
  build/signoff/ccp`` from commit ``f3337fb`` with this record's documents
  uncommitted, 2,138 s: SIGNOFF PASS, 29 passed, record 17 of 17 (setup
  +4.53 ps, hold +0.62 ps, 132.28 mW).
- ``signoff run signoff/ccp_eco.toml -D variant=base_eco11 -j 8 --out
  build/signoff/ccp_eco`` from commit ``4198ffe``, 2,215 s: SIGNOFF PASS,
  30 passed, record 17 of 17 (setup +4.53 ps, hold +1.14 ps, 132.29 mW).
