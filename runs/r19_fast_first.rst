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
alone on the machine) started on this database at 16:28.
