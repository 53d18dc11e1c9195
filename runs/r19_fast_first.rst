r19: the 1.12 GHz grade, first implementation
=============================================

The first implementation of the grade ran release 1.0's flow and
floorplan, unchanged, on release 1.1's patched sources at 892 ps: the
stages of ``make signoff`` with ``VARIANT=fast`` (``flow/fast.mk``,
``scripts/fast.mk``, commit ``66f45ed``), each stage at its pinned thread
count. Its aim was to see how far the release's flow, repairing against
892 ps instead of 943, takes the design before the clock plan is touched
(:doc:`r18_fast_picture`).

Synthesis
---------

ABC ran with ``-D 892``, and its netlist is release 1.1's at 943 ps: every
line equals ``base_eco11``'s ``1_2_yosys.v`` but the source paths of its
attributes (94,780 cells, 20,698.2 um2, 16,572 flops, 316 clock gates).
The speed script's mapping does not read the period here.

The flops keep their names from the flow's synthesis, with a suffix of the
cell type (``u_frontend.g_slot[0].stored[0]$_DFF_P_``). A scratch synthesis
with the suffix taken off (a synthesis hook, not committed) and ``signoff
run --only rtl`` on each synthesized database gave the same pairing as
release 1.1's run r17, line for line:

==================================  ==========  =========  ===============  ======
netlist                             unmatched   undecided  only in the RTL  points
==================================  ==========  =========  ===============  ======
release 1.1, r17, final netlist     2,566       11         223              51,583
grade, stock names                  2,566       17         223              51,583
grade, bare names                   2,566       9          223              51,583
bare names, every register kept     2,590       8          186 (+49)        51,761
==================================  ==========  =========  ===============  ======

Every one of the 2,566 unmatched registers is a flop of the netlist under
its RTL name, so names are not what leaves them to the random cycles, and
the grade keeps the flow's synthesis. Keeping every register paired 86 more
RTL bits but left 49 bits in the netlist alone, because the check's own
reading of the RTL merges equal registers too.

Placement and clock tree
------------------------

The floorplan is the release's, and ``make check-floorplan-release`` passes
on the grade's floorplan and global-route databases (22 banks, 570 straps,
30 groups of 114,018 grid shapes and 37 supply pin shapes equal to release
1.1's). Timing-driven global placement at 892 ps, before any repair, gave
-104.5 ps with ideal clocks and 493 failing endpoints on placement
parasitics.

The tree stage repaired setup for 928 s: from the first pass it held at
-25.4 ps for some 400 moves on a front-end slot and then on the apply
unit's coefficient gate, whose clock pin arrives 244 ps before the
registers that drive its enable, and it ended at +10.0 ps (the 10 ps
margin met) with a TNS of 0. Hold after the tree: +4.87 ps. The stage took
1,291 s.

Global route
------------

No overflow (M2 54.0%, M3 51.1%, M7 3.8%, 1,015,996 um). On global-route
parasitics the setup repair started at -62.7 ps on 741 endpoints and met
its 10 ps margin (+10.0 ps) after 1,079 s, and after the hold repair the
flow's report gave +7.0 ps. Release 1.0 stood at -0.3 ps at the same stage (run
r15) and came out at -32.8 ps at sign-off before its ECO round (r14).

======================================  ==================  ==================
figure                                  release 1.0 (r15)   grade (r19)
======================================  ==================  ==================
period                                  943 ps              892 ps
setup at global route, flow's report    -0.3 ps             +7.0 ps
hold buffers after the tree (log)       48 scan, 822 func.  52 scan, 910 func.
hold buffers at global route (count)    97 scan, 1,669      101 scan, 1,518
                                        func., 3 both       func.
SLVT share at global route              not counted         12.0% of 99,029
wire length at global route             1,037,945 um        1,015,996 um
======================================  ==================  ==================

The counts at global route are every cell named ``hold*`` in the database,
by the pins that its chain ends on (scan input, bank, or other), counted
the same way on both databases.

Detailed route
--------------

``make stage-route VARIANT=fast`` (twelve threads, 64 passes at most,
alone on the machine) routed the global-route database in 7,419 s with a
peak of 42.2 GB. The router's markers after each pass: 30,123, 3,752,
2,633, 42, 5, 5 and 0 (release 1.0 in r15: 31,736 after the first pass,
9,942 s). ``make stage-final`` then took 357 s.

ECO round
---------

``make stage-eco VARIANT=fast`` ran release 1.0's round (``flow/eco.tcl``)
unchanged on the routed database, with its own extraction, in 2,576 s
(peak 20.9 GB):

=====================================  ==========  ==========  ==========
timing on the round's extraction       setup (ps)  TNS (ps)    hold (ps)
=====================================  ==========  ==========  ==========
routed database                        -30.95      -319.4      -2.27
after the flavour round                +10.01      0           -2.41
after the patch round                  +10.01      0           +1.09
=====================================  ==========  ==========  ==========

76 cells changed: 49 flavour swaps for setup and 24 for slew (to SLVT,
no wire moved), buffers at three scan inputs, one slew buffer and two hold
buffers. The 12 nets whose pins changed were routed with every other wire
held. The first route left one short on M2 against a held net, which was
released and routed again; the third route's rule check found no marker on
a changed net, and 358 markers between held wires alone, which the round
leaves to sign-off's routing check.

The routed database lost 38 ps between global route (+7.0 ps on the
flow's estimate) and the round's extraction (-30.95 ps), as release 1.0
did (-0.3 ps to -32.8 ps at sign-off, r14).

Sign-off
--------

``signoff run signoff/ccp_fast.toml --record -j 8 --out
build/signoff/ccp_fast`` on the round's database (``fast_eco``), alone on
the machine, 2,262 s: SIGNOFF FAIL, 27 passed, two checks failed::

    FAIL  electrical   7 of 13 items passed
            fail capacitance/func/SS: 1 pins over; worst _098774_/Y 23.76 fF (at most 23.04)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 61.119 ps (at most 60), u_apply.component_coefficients[99]$_DFF_P_/CLK; 5 of 16572 pins over
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed, 2247 s
    SIGNOFF FAIL ccp_fast (not signed off): 27 passed; failed: clocks, electrical

Timing at 892 ps is met in every mode and corner. The capacitance miss is
the AOI21 behind the round's slew buffer, whose load sign-off's extraction
puts 0.7 fF over the cell's limit, and the clock slew miss lies at TT only,
1.1 ps over on five registers of one leaf. Both stand in
``signoff/pending`` until a further round on this database fixes them.

=================================  ========================  ========================
figure                             release 1.1 (r17)         grade (r19)
=================================  ========================  ========================
period                             943 ps                    892 ps
setup, func, SS / TT / FF          +4.53 / +174.2 / +234.7   +10.03 / +123.1 / +178.2
hold, func, SS / TT / FF           +10.8 / +3.8 / +1.1       +12.6 / +10.1 / +1.1
setup, shift, SS / TT / FF         +6,626.8 / 6,741.2 /      +6,656.5 / 6,759.9 /
                                   6,801.7                   6,805.9
hold, shift, SS / TT / FF          +10.8 / +3.8 / +1.1       +12.6 / +10.1 / +1.1
clock slew, TT (limit 60 ps)       passed                    61.1 ps, 5 pins over
IR drop                            1.17% / 1.34%             1.41% (worst rail)
power at TT, workload              132.29 mW                 137.27 mW
SLVT share at global route         not counted               12.0% of 99,029
placed cells                       98,023                    99,035
utilization                        58.93%                    59.23%
wire length                        847,560 um                822,927 um
timed endpoints                    68,914                    68,914
router time, peak memory           r15: 9,942 s, 41.5 GB     7,419 s, 42.2 GB
=================================  ========================  ========================

``make fast-checks`` on the same database (666 s, after the sign-off
run) passed every check: scan flush of all 16 chains (1,035 and 1,036
flops), bank latency of 3 cycles for all 48 requester and bank pairs on
the slow corner's routed delays (operand registers change 371 to 559 ps
after the edge, strobe at 750 ps), return slack with the worst bank (15) at
+553.2 ps at 892 ps, SLVT share 12.1% of 99,035 cells, the clock report at
SS and FF, the four-state run of release 1.1's RTL, and the floorplan held
to release 1.1's (22 banks, 570 straps, 37 supply pin shapes). The hold
buffers of the final database and the ``--release`` run were not counted
or run.
