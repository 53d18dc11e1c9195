r23: release 1.2, RTL and bench of the two mends
=================================================

Two faults of the RTL that releases 1.1 and 2.0 carry: the unit writer wrote
the chroma above-row words that a unit shares with a neighbour whole, without
a read, and after a block without reference the next block's classification
counted in its figure (:doc:`../doc/ccp`, Release 1.2). r23 covers the RTL and
bench patches in ``eco/1.2/``, the comparison of their synthesized netlists
with the grade's release netlist, a first functional round on a stand-in
database, and the rebuild of the grade's database on a new machine. Nothing
of release 1.2 is placed yet.

Tests on release 1.1's RTL
--------------------------

The bench of ``eco/1.2/bench.patch`` on release 1.1's RTL (Verilator, the
sign-off compile line, three jobs):

::

    shared words: 204 window accesses, 60 words read back wrong, 967 prediction beats wrong
    BENCH FAIL shared_words at cycle 15016: 60 above-row words read back and 967 prediction beats differ from the model
    block 1 figure 3476 after a 32x32 block without reference, the first after reset, is over the throughput table's total of 3306 at 6 MACs

``test=registers`` and ``test=throttle`` fail, and the other ten runs pass.
The first of the 60 words is the stated case: Cb row -6 word 10 (bank 17,
window address 0x1CA) reads 00066d93 after unit 0 where the model has
3bb66d93, the lane of unit 1 cleared.

A first mend of the sequencer alone, which let the next block classify while
a block without reference waits for its apply, passed the comparison with a
block after a reference but left the stated case at 3,476 cycles: the
block's unit arrives while the apply pass of the 32 x 32 block already holds
the front end. The mend taken applies such blocks in the lanes alone.

Figures of the fault's block (16 x 16, two groups, 420 reference samples),
cycles, on the patched copy at 6 MACs and on scratch copies with
``STAT_MACS`` edited:

=====================================  ======  ======  ======
predecessor                            N = 6   N = 9   N = 11
=====================================  ======  ======  ======
with reference                         3,260   2,420   2,000
16 x 16 without reference              3,260   2,420   2,000
32 x 32 without reference, first       3,303   2,463   2,043
8 x 8 without reference                3,384   2,544   2,124
4 x 4 without reference                3,433   2,593   2,173
release 1.1, after any of these        3,476   2,636   2,216
Throughput table total                 3,306   2,466   2,046
limit, 2,600 x 9 / N                   3,900   2,600   2,127
=====================================  ======  ======  ======

At 7 MACs (a scratch copy, ``test=predecessors`` alone) the block took
2,840 cycles after a block with reference, 2,883 in the stated case and
3,013 after a 4 x 4 block without reference, against a total of 2,886 and a
limit of 3,342.

After a block without reference smaller than 16 x 16 the next
classification is covered only by that block's apply and return. At 11 MACs
the 4 x 4 case misses the limit by 46 cycles. The bench holds the stated case
to the table's total and the small cases to the limit, at the build's
``STAT_MACS``.

Patched copy
------------

With the three patches every run of the bench passes, and ``signoff run
signoff/ccp_eco12.toml --only lock,design,bench -j 3`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 68 s
    figures: bench_block_cycles=3264 bench_stat_macs=6

``--only coverage,mutants -j 3`` on the same copy passed: 100% of lines and
99.6% of branches, 29 of 30 mutants caught and 18 of 20 in control, the
survivors being the release's three (classifier reset constant, return
writer's ``gnt`` and ``block_push`` stuck at 1). The workload's largest figure
stays 3,264 cycles. The window sweep over the
unit writer's merge loses no write. ``make eco12-interlock`` proved the claim
(k-induction, depth 12), and ``make eco12-interlock-fails`` failed at step 111
of 125 on each copy without a half of it.

Netlist against the release
---------------------------

The first mend of the shared words put its read on the unit writer's write
lane and its window interlock into the window's request. Both enter every
bank's arbiter, so every bank's request logic became a new function of the
registers. ``flow/eco11_cones.py`` on the patched copy synthesized at 892 ps
against the grade's release netlist:

=======================================  ============  ===============  =========  =============
patches                                  gates copied  endpoints moved  new flops  removed flops
=======================================  ============  ===============  =========  =============
first mend of both faults                3,937         1,242            77         287
shared words redone, both faults         1,303         325              31         244
classification alone                     470           138              14         4
=======================================  ============  ===============  =========  =============

The first mend's endpoints were 704 ``bank_wdata``, 176 ``bank_addr`` and
44 enables over all 22 banks. The mend taken reads through a requester of its
own below the window, merges ahead of the write stage and claims the window
with a flop of its own, so only ``bank_addr`` and ``bank_ce`` of the six
chroma banks move there, and the rest lies in the unit writer (the stall of
its packer, 34 registers, and the merged word, 60), the register port (3) and
the crossbar's read tracking (12). 30 of the first plan's new flops were
``req_wdata`` renamed for the polarity of its enable, which the round pairs
with the release's.

First functional round, on a stand-in
-------------------------------------

``flow/functional_eco.tcl`` (release 1.1's round extended to removed
registers, many new flops and chains cut again to equal length) ran on a copy
of the grade's global-route database, without detailed wires, with the first
plan (four threads, 14 min 51 s, 4.0 GB): 5,888 cells added (47 flops, 579
buffers on release registers that feed new gates, 1,321 repair buffers), 5,694
removed (257 flops), no release cell moved, chains of 1,035 and 1,036 flops
closed over the removed flops (chain 1 at 936, chain 5 at 887) and cut again
to 1,022 and 1,023, 160 scan pins rewired, 7,271 nets to route. On placement
estimates setup was -2,043 ps before the new nets were repaired and -1,220 ps
after. ``repair_timing`` on the new cells alone reached -650 ps in the 15
minutes it was given.

With the mend taken (``make eco12-fast-check
ECO12_FAST_SOURCE=`` a copy of the grade's ``5_1_grt.odb``, four threads, 823
s) the round added 1,922 cells and removed 2,009, rewired 133 scan inputs and
left 3,149 nets to route. The new flops' clock arrivals lay within 4 ps of
their leaves' means at all three corners. On placement estimates:

::

    FUNCTIONAL ECO: timing of .../5_1_grt.odb before the change, on placement estimates
    worst slack max -7.28
    worst slack min 4.39
    ...
    worst slack max -474.55
    worst slack min -0.23

The worst endpoints, read on the round's database at the slow corner with
ideal clocks (a session of its own, not committed):

::

    u_apply.flat_left[8]$_DFFE_PP_/D                       806.9 1278.2 -471.2 (VIOLATED)
    u_xbar.g_bank[18].u_xbar_bank.bank_addr[5]$_DFF_P_/D    824.7 1191.2 -366.5 (VIOLATED)
    u_unit_writer.above_row[1]$_SDFFE_PP0P_/D              838.7 1204.3 -365.6 (VIOLATED)

The first is the lanes' new pair counter of a block without reference: 13
copied gates, x1 and x2 in RVT, on nets of 12 to 18 fF, as the patched
synthesis mapped them, placed where their pins pull them and buffered but
not sized. The next are the merge read's address term in a chroma bank and
the packer's stall.

The same round with ``FUNCTIONAL_ECO_REPAIR_TIMING=1`` (``repair_timing``
sizing and buffering the new cells, every release cell held; 2,587 s):

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -463.206 |   -36483.7 |   -55518.2 |    336 | u_apply.flat_left\[8\]$_DFFE_PP_/
    1500* |       0 |     103 |      165 |      0 |     0 |    +0.1% | -365.611 |   -27648.6 |   -32736.8 |    336 | u_xbar.g_bank\[18\].u_xbar_bank.b
    final |       0 |     472 |      165 |      0 |    12 |    +0.1% | -271.867 |   -17158.9 |   -25097.8 |    211 | u_xbar.g_bank\[18\].u_xbar_bank.b
    worst slack max -276.20

After legalization the round stood at -276.2 ps with 211 endpoints failing,
led by the merge read's address into bank 18: the address leaves the unit
writer's hold register at the west end and reaches the chroma banks' request
registers at the east end through the new OR term in the same cycle. Sizing
the copied cones with the release held does not close the round at 892 ps.
A register on the merge request near the chroma banks, one cycle more a
merge, is the next change to judge, with the pair counter's cone. The route
and flow/eco.tcl's repair round were not run.

That change was then tried in a scratch copy of the patches, not committed:
the merge request held in a crossbar register until its grant (sent a cycle
early where the hold register already names the word, so the stated case
took 3,304 cycles against 3,306), a flop holding the pair counter's zero a
pair ahead, and the packer's stall and the read's return taken from flops.
Every bench run passed and the proof held. Against the release netlist it
copied 1,444 gates and moved 344 endpoints, with 48 new flops. The same
stand-in round with repair ended at -249.2 ps after sizing and -268.4 ps
after legalization, with 289 endpoints failing. The counter and the stall
met timing, and the worst path now runs from the front end's request
register through the unit writer's grant to ``stage_free``, through two
release gates (``_100899_``, NAND2x1 with 22 loads, and ``_101317_``, INVx1
with 28) that now drive mostly copied cells and that the round holds at
their size (slews of 233 to 320 ps). The round also places a new flop from
the registers of its cone, so the crossbar's request register went to the
unit writer's end of the die. Neither RTL alone closes the round: the
release gates whose loads change must be sized by the round, and new flops
placed by their loads. The change was not adopted.

Rebuild on a new machine
------------------------

The build folder was empty. The grade's flow ran again from synthesis with
the release's thread counts, beside release 1.0's flow up to global route
and beside this work, so the times are not the release's:

=====  ========  ========  =====================================================
stage  grade     1.0       note
=====  ========  ========  =====================================================
synth  483 s     479 s
place  922 s     869 s
cts    2,278 s   1,442 s
grt    2,351 s   1,225 s
route  16,735 s            41.3 GB; markers 30,123, 3,752, 2,633, 42, 5, 5, 0
final  568 s
=====  ========  ========  =====================================================

The router's markers after each pass equal run r19's. The first ECO round
(stage ``eco``) started after it; the grade's database ``fast_fix`` needs it
and stage ``fix``.

Release 1.0's route waits for the grade's, since the router needs over 40 GB
and the machine has 47.

What was not run
----------------

No placement, route, timing or sign-off of release 1.2 or 2.1; the whole
bench at 7, 9 and 11 MACs.
