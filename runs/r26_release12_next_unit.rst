r26: release 1.2, the waits for the next unit's above rows
==========================================================

A third change to release 1.2 after r25. A block whose above-right
reference lies in the next unit waited for that unit's chroma above rows
before its classification, although the pass reads luma only. The change
goes into ``base12``'s repaired database in the same functional round as
the flat-apply wait.

Cause
-----

The sequencer let such a block be classified only once the unit writer had
written the last Cr above row of the next unit (``next_above_complete``).
The next unit can start only once every block of the unit before the block's
own has finished, so its above rows are written while the blocks to the left
of the measured block are applied and returned. Its luma above rows take a
beat a cycle (96 beats). Its chroma above rows stop at every shared word for
the merge read, which waits behind every other requester of its bank, and
the return writer writes the left blocks' returns to the same banks. The
case of design review row V3 as the bench now runs it: a 32 x 32 block with
reference ends unit 2, unit 3 holds an 8 x 32 block without reference at
(0,0) and the measured 16 x 16 two-group block at (8,0) with every
reference. At 9 MACs it took 2,759 cycles, 336 over the same block in the
other two word phases. With the mend 109 of them remain, the statistics
pass's wait for the Cr above rows, so those rows were written about 110
cycles after the 8 x 32 block's last return, and the whole classification
came after them, inside the figure. Only the word phase ``u mod 3 = 0``
misses. Its next unit has ``u mod 3 = 1``, whose rows hold 24 shared words
instead of 12, and in the other two phases the figure is the one after a
small flat block (r25).

Mend
----

``eco/1.2/next_unit/next_unit_rtl.patch``: the unit writer raises a second
flag, ``next_luma_above_complete``, once the last word of the next unit's
luma above rows is granted, registered as the chroma flag is. The sequencer
classifies such a block on the luma flag. Its statistics pass, which reads
the chroma above-right samples, is issued only while the next unit is
complete or its chroma flag is up (``stats_ready``). The change adds seven
registers: four in the unit writer, and three bits of the current block's
unit number, which the statistics wait reads and which synthesis had
dropped as unread.

Test
----

The bench's case ``next_unit`` (``eco/1.2/next_unit/bench.patch``, with its
generator in ``model/gen_cases.py``) runs the case in units 3 to 13, in each
word phase, after an 8 x 32 block without reference and after an 8 x 32
invalid descriptor, and holds each figure to 2,600 x 9 / N. It runs last in
``test=predecessors`` and so in sign-off's ``test=throttle``, and ``make
eco12-bench-macs`` now builds the bench at 9 and at 11 MACs. Figures in
cycles, equal to ``BLOCK_CYCLES`` throughout (the same after the invalid
descriptor):

=====================  ======  ======  ======  ======  ======  ======
word phase of unit u   before                  after
---------------------  ----------------------  ----------------------
                       N = 6   N = 9   N = 11  N = 6   N = 9   N = 11
=====================  ======  ======  ======  ======  ======  ======
u mod 3 = 0            3,599   2,759   2,339   3,372   2,532   2,112
u mod 3 = 1            3,272   2,432   2,012   3,272   2,432   2,012
u mod 3 = 2            3,263   2,423   2,003   3,263   2,423   2,003
limit                  3,900   2,600   2,127   3,900   2,600   2,127
=====================  ======  ======  ======  ======  ======  ======

Before the mend the runs at 9 and 11 fail::

    BENCH FAIL next_unit at cycle 46440: next_unit: block 4 unit 3 (u mod 3 = 0) takes 2759 cycles
    after an 8x32 block without reference, over the limit of 2600 at 9 MACs; block 19 unit 9
    (u mod 3 = 0) takes 2759 cycles after an 8x32 invalid descriptor, over the limit of 2600 at 9 MACs

With it ``make eco12-bench-macs`` passes at 9 and 11 (7.5 minutes, both
builds side by side), every older case with its r25 figures, and ``signoff
run signoff/ccp12.toml --only lock,design,bench,coverage,mutants`` passed
all five (the bench's twelve runs included; the mutants' survivors are the
three that the verification plan lists).

Release 1.1's RTL under the same bench (``test=next_unit`` on a copy with
release 1.1's ``rtl/``) gives 2,603 and 2,605 cycles at 9 MACs in the phase
``u mod 3 = 0``, 2,575 in phase 2, and 2,183, 2,185 and 2,155 at 11, so the
wait was a fault of release 1.1 too, which release 1.2's merges lengthened.

The phase-0 block still waits for the chroma rows after its predecessor's
return: 112 cycles over the other phases, 15 cycles inside the limit at 11
MACs. That margin is the smallest of every case run here.

Each wait has a run that fails without it. In copies of the RTL with the
statistics wait taken out (``stats_ready`` ignored) or with the
classification ignoring the luma flag, ``test=edges +above=slow``, one of
sign-off's twelve runs, fails on a prediction (``block 5 beat 0: expected
4779ec, got 4731db`` and ``got 4771eb``), while ``test=edges`` and ``test=edges
+luma=late`` pass. The above rows there come eight beats at a time, 1,200
cycles apart, so a pass that starts before its rows are written reads stale
samples.

Other left neighbours (probe)
-----------------------------

The bench holds the stated split only. A probe outside the repository ran
the measured block after other left neighbours, at 9 and 11 MACs, in each
word phase, before and after the mend, on a copy of the bench whose
``flat_first`` case only prints each measured block's figure, loaded with
scratch vectors from the same generator. Worst phase shown (u mod
3 = 0 in every row), figures at 11 MACs:

=====================================================  ======  ======
left of the measured block                             before  after
=====================================================  ======  ======
8 x 32 without reference, block at (8,0)               2,339   2,112
8 x 32 with reference (above only)                     2,157   2,007
two 8 x 16 without reference                           2,245   2,007
8 x 16 without reference, then 8 x 16 invalid          2,245   2,007
four 8 x 8 without reference                           2,224   2,007
8 x 16, 8 x 8 and four 4 x 4 without reference         2,028   2,028
two 4 x 32 without reference                           2,028   2,028
4 x 32 without reference, block at (4,0)               2,321   2,094
16 x 32 without reference, block at (16,0)             2,049   2,004
8 x 32 and 4 x 32 without reference, block at (12,0)   2,012   2,012
=====================================================  ======  ======

After the mend every probe passed at 9 (at most 2,532) and 11 (at most
2,112). Before it, six of these missed 2,127 at 11, one after a block with
reference. A 16 x 16 block at (4,0) comes from no legal split of a 32 x 32
unit, and it was run only as a probe of a short left neighbour.

Functional round
----------------

The round (``make release12-base``, stage ``eco11`` of variant
``base12_flat`` on ``base12_eco``) compared the netlists by function:

::

    ECO11 CONES: 12927 registers in the release netlist's top, 12934 in the patched one; new:
      u_sequencer.current_block\[23\]..\[25\] u_unit_writer.hold_last_luma_above
      u_unit_writer.luma_above_written u_unit_writer.next_luma_above_complete
      u_unit_writer.stage_last_luma_above; dropped: none
    ECO11 CONES: 362 gates to copy, 108 endpoints to move
    ECO11: 559 cells added: 7 registers, 552 gates, buffers and ties
    ECO11: 307 cells removed

The first two tries stopped before routing. ``flow/eco11.tcl`` found no
register of the kind of ``hold_last_luma_above`` to take a clock leaf from
(FLW-1110): it looked only at a bus's other bits and at the boundary
registers of the ports in a new register's cone, which served release 1.1's
two flops. A new register that has neither now takes the leaf of the
registers that its cone reads. Then three of the seven scan flops still met
held M2 after five legalizations (FLW-1123); the limit is now 40, and the
third try found pin access for all 559 new cells after 25.

The new leaf rule follows a cone through all of its logic. For
``luma_above_written``, whose cone reads the crossbar's grants, the registers
it reaches are mostly the statistics array's, so the flop hangs on a leaf of
the statistics MACs and joins chain 15 between two of their flops, 111 um
from the nearer. Its clock arrives 16.7 ps before the mean of all registers
at the fast corner (limit 47.2 ps). The repair round judges the hop's hold
and the clock's skew; the leaf is not the nearest one.

That try routed the 891 changed nets at four threads, with the router's
own limit of 64 passes. The first two passes took 20 minutes each (863 and
88 markers), and from the fourth pass to the eleventh 9 markers stayed, at
up to nine minutes a pass, so it was stopped after an hour. The functional
round of release 1.2 now runs at eight threads, and each of its routes stops
after eight passes (``flow/eco11_route.py``, ``ECO11_ROUTE_PASSES``), so that
the markers left go to the next route as blockages or released nets. The
repair round's routes keep the router's limit. The first try of the cap
reached the router's own process only on the first level: the route runs in
a process that ``flow/eco_route.py`` starts by name, and that process ran
64 passes. The wrapper now starts that process through itself.

With the cap the first route took the same 863, 88 and 43 markers in its
first passes and ended with 9 M2 shorts, of which seven went by releasing
the held signal nets. Two buffers of the round (``eco11_qn_buffer_183`` and
``_188``) stayed in shorts against the front end's slot clocks
(``clknet_3_5__leaf_u_frontend.g_slot[5].slot_clk`` and others) through
seven routes, and then against the blockages that each route had added, so
the round was stopped before its eighth.

A first guess, that those clock wires are on a non-default rule of twice the
spacing which the pin-access check did not count, was wrong: a read of the
database shows no rule on them. The check was run once with such nets'
shapes widened (483 nets in the window), the two buffers kept their sites,
and the change was taken back. Around ``eco11_qn_buffer_188`` (19.872 to
20.142 um, 116.910 to 117.180 um) two slot clocks run on M2 across the whole
cell at y = 116.946 and 117.126 um, and held M3 wires cover four of the
eight M3 tracks over the cell at the heights of the free M2 tracks between
them. The check's VIA12 place exists, and so do free M3 tracks over the
cell. Counted on the round's patched database, with the changed nets' own
shapes also counted as held (a little stricter than the check), each pin of
the two buffers has four M2 tracks with a free VIA12 place, while of the 559
new cells 88 have a pin with one or none, so the number of places does not
single them out either.

The router's own pin access (``pin_access`` on that database, then each
pin's preferred access point) gives the cause. The Y pin of both buffers has
one point, at (153, 45) in the master's coordinates: at (20.025, 116.955) um
for ``_188``, on the track of the slot clock ``g_slot[15]``, and at
(23.589, 121.185) um for ``_183`` (MX), on the track of ``g_slot[9]``, where
its first marker lay. The router enters the pin only there, whatever free
places the pin has. A check of every new pin's preferred point against the
held M2 flags 241 of the 559 new cells, but the route released the held
signal nets at all of them but these two. Counted only against nets that
the route may not release (clock and supply nets, and nets on a non-default
rule), it flags 25 cells, both buffers among them. The functional round of
release 1.2 now runs this check after each legalization
(``ECO11_ACCESS_POINTS=1``), so a flagged cell is moved like one without a
free place. Its first run took 25 legalizations again, 49 of the 115 moves
for an access point; the two buffers moved one row up, to (23.44, 121.23)
and (19.87, 117.18) um, and the route of the 891 nets started at 13:35. Its
first six passes left 887, 93, 44, 13, 8 and 8 markers (14:04); the rest of
the round is not in this record. The router's own
access points for the two pins and a picture of the spot are the next
things to read.

Restarting with an edit of ``flow/eco_route.py``, which was then taken back,
started ``base12``'s stage ``eco`` again: its stamp and its extraction file
``6_0_eco.spef`` were removed before it was stopped, a minute in. The
databases of ``base12_eco`` kept their dates (01:02 to 04:00 of r25's run).
The stamp was written again by hand from the stage's present inputs, the
committed files that r25's run used, so the three-hour repair round of
``base12`` was not run again. A clean checkout runs it in full.
