Verification
============

The block is verified against a bit-exact reference model. The model
(``model/ccp_model.py``) implements :doc:`ccp` and :doc:`interface` on
integers, stores every word in 22 simulated banks through the specified maps,
and remembers which sample wrote each lane, so a map error or a read of stale
luma stops it. ``model/gen_cases.py`` generates the bench's vectors into
``tests/cases/``, and ``model/selftest.py`` compares the fixed-point solver with
a floating-point least-squares solution of the same regularized system.

The top-level bench (``tb/ccp_tb.sv`` with ``tb/ccp_tb_monitor.sv``) was
written from the specification, not from the RTL. It drives the unit,
descriptor and return streams independently, returns each block's chroma a few
cycles after its last prediction, compares every ``pred_`` beat with the
model's, and measures the throughput figure at the ports.

Bench runs
----------

=============================  ==============================================================
run                            what it shows
=============================  ==============================================================
``test=workload``              16 blocks of 16 x 16 over four units (the third unit wraps the
                               luma ring); prints every block's figure, ``FIGURE
                               block_cycles`` and ``FIGURE stat_macs``; fails over the scaled
                               limit; reads words across the ring wrap through the window
``test=throttle``              the same vectors with the unit source at one beat in five;
                               every block held to the limit
``test=models``                every model, filter, group mode and size, picture edges
``test=degenerate``            flat luma, empty and one-sample groups, no reference, zero
                               gradients, predictions clipped at 0 and 1023, normalization
                               shifts, all seven kinds of invalid descriptor, ERROR W1C
``test=edges``                 above-right references in the next unit with the descriptor
                               stream stalled for long stretches
``test=edges +luma=late``      the next unit's luma held back; predictions must not change
``test=edges +above=slow``     the above margins of every unit after the first sent one row of
                               eight beats at a time, 1,200 cycles apart, so a block whose
                               above-right reference lies in that unit waits through the gaps
                               while the rows already sent meet other traffic in the crossbar
``test=backpressure +seed=N``  random gaps on all four streams, background register reads
                               (seeds 1 and 2)
``test=registers``             register map, four-phase handshake, HOLD, STATUS, a window
                               word in each of the 22 banks, a request held across reset
``test=merge``                 window writes at 0 to 15 cycles after a partial-word return
``test=reset``                 resets during a transfer, an apply (three edges low, then the
                               minimum of two), a prediction stall and a statistics pass;
                               handshakes low from the second edge after ``rst_n`` falls to
                               the second edge after it rises; restart with a beat in the
                               first cycle after reset
``test=reset`` (release 1.1)   as above, with ERROR read as three bits after each reset;
                               RESERVED set before a reset reads 0 after it; a descriptor
                               with bit 63 high accepted at the last edge before
                               ``desc_ready`` falls leaves RESERVED 0 after the reset, and one
                               with bit 20 high accepted at the first edge with
                               ``desc_ready`` high after it sets RESERVED
``test=reserved``              release 1.1: RESERVED set by each of bits 20 to 63 alone, and
                               not by a descriptor of defined fields (valid, or with bits
                               19:0 all high); a write of 1 to ERROR on the edge at which a
                               descriptor sets RESERVED, DESCRIPTOR or both leaves them set;
                               the ``reserved`` case with one descriptor released at a time,
                               ERROR compared after each and RESERVED kept by writes of 0 and
                               3 and cleared by 4; the same blocks again without their
                               reserved bits, against the same predictions
=============================  ==============================================================

Release 1.1 adds ERROR bit 2 (RESERVED). Its bench is this bench with the
changes of ``eco/reserved_bench.patch``, applied with the RTL patch to a copy
(``make eco11-copy``). Every ERROR check there reads bits 2:0, the model
reports RESERVED, and ``model/gen_cases.py`` writes the ``reserved`` case,
whose generator also checks that the model gives the same predictions for the
case's descriptors without their reserved bits. Sign-off takes at most twelve
bench runs, so in release 1.1 ``test=registers`` goes on with the stimulus of
``test=merge`` and the separate merge run is dropped.

Release 1.2 adds two tests, whose bench changes are ``eco/1.2/bench.patch``
(``make eco12-copy``). Both go on at the end of a run, so the twelve runs stay:

==========================  ==============================================================
test                        what it shows
==========================  ==============================================================
``test=shared_words``       at the end of ``test=registers``: the ``shared_words`` case,
                            four units and five blocks with 204 window accesses between
                            them. Window writes before and after each unit to the words
                            that units 0 and 1, and 1 and 2, share in all six rows of Cb
                            and Cr (lane phases 2 and 1), and to words of phase 0. Each
                            word is read back whole against the model's store after every
                            unit, and blocks that read the written lanes are compared
                            with the model's predictions from them. A window write swept
                            from 8 cycles before to 15 after the unit writer's read of one
                            shared word must never be lost
``test=predecessors``       at the end of ``test=throttle``: a 16 x 16 block of two groups
                            (420 reference samples) after a block with reference, a
                            16 x 16 and a 32 x 32 block without reference and an invalid
                            descriptor; none may take longer than after the block with
                            reference. Then the stated case of the fault (a 32 x 32 block
                            without reference first after reset), held to the Throughput
                            table's total for the build's ``STAT_MACS``, and the same
                            block after 4 x 4, 8 x 8 and 16 x 16 blocks without reference,
                            held to the limit and printed. ``BLOCK_CYCLES`` must equal the
                            figure at the ports throughout. Last the ``flat_small`` case:
                            the same block after a block with reference, after a 4 x 4
                            block without reference and a 4 x 4 invalid descriptor that
                            each follow a block with reference, after a 4 x 4 block
                            without reference behind a 4 x 4 block with reference, after
                            4 x 8, 8 x 4 and 8 x 8 blocks without reference and after two
                            4 x 4 ones; each held to the limit and printed beside the
                            figure after the block with reference. Then the ``next_unit``
                            case: a 16 x 16 block at (8,0) with every reference, whose
                            above-right reference lies partly in the next unit, after an
                            8 x 32 block without reference and after an 8 x 32 invalid
                            descriptor, in each word phase ``u mod 3``, while the next
                            unit's transfer waits for a 32 x 32 block with reference of
                            the unit before; each held to the limit
==========================  ==============================================================

The throughput limit is tightest at 11 MACs, and sign-off runs the bench at
the released 6 only. ``make eco12-bench-macs`` (``scripts/bench_macs.sh``,
also in CI) builds the bench with Verilator on copies of release 1.2's RTL
with ``STAT_MACS`` set to 9 and to 11 and runs ``test=predecessors`` on each,
which holds the ``flat_sizes``, ``flat_small`` and ``next_unit`` blocks to
2,600 and 2,127 cycles. The ``flat_small``
case and the sequencer's wait for the classification are the patches of
``eco/1.2/flat_apply/`` (``make eco12-flat-copy``). Without the wait, at 11
MACs, six of its seven small predecessors put the block over the limit
(2,133 to 2,177 cycles, run r25); with it every one gives 2,003 or 2,012.
The ``next_unit`` case and the waits for the next unit's luma and chroma
above rows are the patches of ``eco/1.2/next_unit/``. Without them the
blocks in units of ``u mod 3 = 0`` take 2,759 cycles at 9 MACs and 2,339 at
11 (run r26), and release 1.1's RTL gives 2,603 and 2,183; with them 2,532
and 2,112. Either wait taken out of the RTL fails ``test=edges
+above=slow`` on a prediction (run r26).

Every existing case is generated byte-identical by the patched generator. On
release 1.1's RTL with this bench (run r23), ``test=registers`` reads 60
words wrong and 967 prediction beats wrong, and ``test=throttle`` fails with
3,476 cycles after each block without reference against 3,260 after the block
with reference, and 3,476 for the stated case against a total of 3,306. With
both RTL patches every one of the twelve runs passes, with 3,303 cycles for
the stated case, and ``signoff run signoff/ccp12.toml --only
coverage,mutants`` covered 100% of lines and 99.6% of branches and caught 29
of 30 mutants and 18 of 20 in control, the three survivors being those listed
below. A copy without the window's claim loses 6 window writes in
the sweep. A copy without the unit writer's half of the interlock passes the
bench, because the window's priority over the merge read covers for it; only
the proof below shows that half.

``make eco12-interlock`` proves the interlock with SymbiYosys by k-induction
on the copy's ``ccp_regs`` and ``ccp_unit_writer`` with an abstract crossbar
(``eco/1.2/interlock_check.sv``: grants only to requests, a read returned three
cycles after its grant). The window is never in its request state while a
merge is in flight, no window grant falls between a merge's read grant and
the grant of its merged write, and the two are never granted together. ``make
eco12-interlock-fails`` removes either half of the interlock from a copy, and
a bounded run of 125 steps then fails at step 111 in both (run r23).

The write on the setting edge is found, not assumed. For each offset of -4 to
4 edges between the first edge that samples ``reg_req`` and the descriptor's
transfer, a read of ERROR and then a write of 1 meet the descriptor, each
after a reset of its own. A read on the setting edge returns the bit as it
was, so the write must leave the bits set exactly at the offsets where the
read found them clear, and the first of these is the setting edge. RESERVED
and DESCRIPTOR are both set by the acceptance, so the run also requires the
same offset for both. ADDRESS is set only by a register access, which cannot
meet a write of ERROR, so for that bit the run checks that a write of 1 to
the other two bits on their setting edge leaves it set.

On the patched copy every one of the twelve runs passed in ``signoff run
signoff/ccp_eco.toml --only design,bench,coverage,mutants``, with 100% of
2,093 lines and 795 of 798 branches covered (the three branches listed
below) and 29 of 30 and 18 of 20 mutants caught (the three survivors listed
below; the draw put no mutant into the new logic). Fourteen mutants of our
own in the new logic (bits 20 and 63 left out of the reduction, the flag
without the boundary valid, stuck at either value or taken a cycle early,
bit 2 without its reset or reset to 1, its clear ignored, taken from bit 1
or ordered after the set, its read stuck at 0, set by an invalid descriptor,
and not held), made by hand in scratch copies that are not kept, each failed
``test=reserved``. On the release RTL
``test=reserved`` and ``test=reset`` fail at their first read of RESERVED,
and every other run passes.

The monitor checks on every run that no ready, ``pred_valid`` or ``reg_ack`` is
high while the block is in reset, that ``pred_data`` is stable under a stall,
and the register handshake.

Mutants and coverage
--------------------

``signoff`` draws the mutants and measures coverage. Three mutants survive,
and no stimulus that the specification allows reaches them. We list them as
known weaknesses of the bench rather than change the design:

==========================================  ==========================================================
mutant                                      why no legal stimulus shows it
==========================================  ==========================================================
``ccp_classifier``: ``divide_start``        a spurious division after reset fills a threshold set that
resets to 1                                 every classification clears before it is read
``ccp_return_writer``: ``gnt`` stuck at 1   the return writer is never denied a bank. It writes only
in ``head_granted``                         chroma unit rows, which the front end never reads, and a
                                            statistics pass starts only once every earlier block's
                                            return is written and ends before its own block's first
                                            prediction opens ``ret_``. The unit writer and the
                                            window rank below it
``ccp_return_writer``: ``kept_rows``        the geometry it reloads changes only after the previous
reloaded every cycle                        block's return is complete, when it is no longer read
==========================================  ==========================================================

A copy of the RTL that counts the return writer's requests agrees: over all
bench runs none of about 41,600 requests was refused.

Two mutants of this draw are caught only by stimulus aimed at them. The reset of ``sample_valid``
in the apply lanes shows only after a reset of exactly two edges during an
apply, when the sample stage still holds the last beat from before the reset,
so the reset run also resets one apply that way. The inverted
``hold_last_above`` in the unit writer marks the next unit's above margins as
written as soon as any of their words is parked behind a denied grant, so a
block with its above-right reference in that unit starts too early. It shows
only while the rest of those margins is held back, which the
``test=edges +above=slow`` run does.

Three branches are not covered, for the same reason: the sequencer's stall of
a statistics command behind a busy front end (the next block is classified
only while the current block is idle or solving), the clamp of the resident
unit count above two, and the negative saturation of ``sat32`` in the solver,
which the regularization keeps out of reach for every statistics that 804
ten-bit samples can give.

Own checks
----------

These cover what ``signoff`` does not measure. Each was shown to fail once on
a damaged input, kept as a ``-fails`` target beside it in
``scripts/checks.mk``.

=================  ==========================================================  ===============================
target             check                                                       shown to fail on
=================  ==========================================================  ===============================
``xstate``         Icarus four-state run from all X: no control output, and    ``reg_ack`` without its reset
                   no ``pred_data`` while valid, is unknown after reset
``scan-flush``     a pattern through each of the 16 chains on the netlist,     a scan flop's SE tied low
                   inverted once per flop
``bank-latency``   netlist simulation: reads of every bank by each requester,  a bank with one extra output
                   timed from the bank's RQ register to the requester's        register
                   operand register, one count for all and at most four,
                   with the slow-corner delays of a routed database
``return-slack``   worst setup slack from each bank's ``rd_out`` to its RT     a 200 ps clock
                   registers at the slow corner, with the positions of the
                   bank and of that register
``slvt-share``     SLVT cells as a share of standard cells, at most 35%        a netlist with 4 of 7 SLVT cells
``clock-report``   utilization, insertion delay and skew by our definitions    a database without a tree
``eco-netlist``    an ECO variant's netlist is its source's up to flavour      a copy with two input nets of
                   and drive strength and added buffers (not in ``make         one cell exchanged; an AND2
                   checks``; run with ``VARIANT=X_eco``)                       made an OR2 (functional rounds)
``eco11_wires``    every net with two or more pins of a functional round's     the repaired database of run
                   databases has a wire (``flow/eco11_wires.py``, run by the   r27, 872 nets without a wire
                   round itself)
=================  ==========================================================  ===============================

``make checks`` on the final database of run r09 (its GDS has the
router's first pass only; the parasitics are the flow's own extraction,
``6_final.spef``) passed every check: all 16 chains flush; every bank's
window read arrives 3 cycles after its request (the latency check then
timed the register window only); return slack 479.2 to 585.5 ps
over the 22 banks at the slow corner; SLVT 9.2% of 113,313 cells;
utilization 62.2% of the core (cells and taps 16,455 um2, banks 7,725 um2);
register clock insertion 348.5 to 447.4 ps (skew 98.9 ps over 16,428
clock pins), bank clock insertion 414.4 to 480.7 ps, the banks 37.7 ps
later than the registers on average.

``make checks VARIANT=r14_eco`` on the signed-off final database of the
ECO round (commit ``3a4bfc1``, 15:02 to 15:27, three threads) passed every
check: 16 of 16 chains flush; 3 cycles from RQ to the operand
register for all 48 pairs with the slow corner's routed delays; return
slack worst at bank 8, 653.6 ps; SLVT 10.7% of 97,943 cells; register
insertion 386.2 to 477.2 ps at SS (skew 91.0 ps) and 221.7 to 273.7 ps at
FF (skew 52.0 ps), the banks leading their request registers by 54.2 to
85.8 ps at FF. ``make eco-netlist VARIANT=r14_eco`` passed (97,963 cells
and 332 ports equal to r14's after the two added buffers are taken out and
60 swapped cells are compared without their flavour).

The ECO round's wire copy (``flow/eco_route.py``) compares each copied
wire's op stream with its source's, objects by name, and writes no database
if one differs. ``openroad -python -exit tests/flow/eco_copy_fails.py
DATABASE`` copies one routed net into a second reading of the same
database twice: as it is, which passes, and with the encoder's first point
moved by one database unit, which must fail. On run r14's final database
it printed::

    true copy of _000001_: passed
    ECO ROUTE: FAIL the copy of _000001_ differs from its source
    copy with the point (192753, 80613) moved by one unit: failed, as it must
    PASS

A restore of a net without a wire in the source also failed, as it must
(``ECO ROUTE: FAIL net scan_in[3] has no wire to restore``, no database
written).

The 1.12 GHz grade's second ECO round (``flow/fast_fix.tcl``, run r22)
ends with a check of its own result in a session of its own: it extracts
the routed database, times it at SS, TT and FF, and fails the stage on a
negative setup or hold slack, a pin over its capacitance or slew limit, or
a register clock pin over 60 ps at TT (report_slews on each of the 16,594
clock pins). ``make fast-fix-check-fails`` runs the same check on the
round's source, the first round's database, where it must fail: it failed
on capacitance at ``_098774_/Y`` (23.888 fF at FF, limit 23.04) and on clock
slew at the five pins that sign-off had named (61.119 ps at worst), and
passed on the round's result.

The four-state run uses a behavioural ``fakeram7_256x32`` of our own in
``tests/sim/``, because the kit's model ORs each write into the old word. The
kit's Verilog cell models are read in place.

Bank latency
~~~~~~~~~~~~

``make bank-latency`` simulates a netlist of the block in Icarus with the
kit's cell models, read as RVT, and our SRAM model, with the clock at 943 ps.
Each bank first gets a word of its own through the register window and reads
it back. Then the workload case drives ``unit_``, ``desc_`` and ``ret_`` with
its descriptors and beat counts, and each block's chroma goes back from its
first prediction on. The samples are pseudo-random
rather than the case's, so that a word read can be told apart from what its
operand register held before.

The testbench reads every bank's RQ register (enable, write enable, address
and write data), keeps a copy of every word written, and follows each read
from its RQ edge to the first edge at which the requester's operand register
takes the word. It finds the registers by name, as synthesis keeps them:

================  ==============  =================================  ================================
requester         banks           a read is the requester's when     operand register, value compared
================  ==============  =================================  ================================
front end         0 to 15         it reads luma outside a window     ``g_slot[].stored``, the centre
                                  access                             sums of rows 2 and 3
statistics        16 to 21        the entry at ``request_position``  that entry's ``entry_chroma``, the
                                  asked for that bank and address    sample at its word lane
return writer     16, 17, 19, 20  it is any other chroma read        ``merge_data``, the word merged
                                                                     under ``merge_mask``
register window   0 to 21         a window read is under way         ``reg_rdata``, the word
================  ==============  =================================  ================================

The return writer merges only into unit rows, which lie in banks 16, 17, 19
and 20. Banks 18 and 21 hold above rows only, and the check lists them as
never read by it. The return writer reaches banks 17 and 20 only with rows
18 to 31 of a block, which the workload's third block returns, so the run
takes about 7,800 cycles (ten minutes on the synthesized netlist beside a flow
run). It ends once every requester has a checked read of each of its banks.

The check prints a line for each requester and bank: its reads, the reads
timed, those whose operand register held an equal value already (not timed),
the reads lost, and the cycles from RQ to RT and from RQ to the operand
register. It then prints a line for each bank, with the cycles from RQ to RT
and from RQ to the operand register over all of the bank's requesters, and
the times after the rising edge at the ``clk`` port at which the bank's RQ
registers, SRAM output and RT registers changed. It passes when every
requester has timed reads of each of its banks, no read is lost, every timed
read took the same number of cycles, at most four, and no register that the
testbench reads, and no output port, changes at or after the strobe at which
it reads them. A front-end read is timed in the banks of its rows 2 and 3
only. Their centre sum adds an even bank and the odd bank after it, so a
late bank also fails the reads of its partner.

Without an SDF the run is zero-delay. It takes the variant's latest netlist
(``1_2_yosys.v``, or ``6_final.v`` once there is one), and the testbench
drives its inputs and reads the registers at the falling edge of the clock.

When the checked database (``CHECK_ODB``) is ``5_route.odb`` or
``6_final.odb``, the run takes its delays at the slow corner.
``scripts/write_sdf.tcl`` reads the database with the SS libraries and the
functional constraints, propagates the clocks, reads the flow's SPEF beside
the database or extracts the routed wires with OpenRCX and the platform's
rules, and writes an SDF (``build/checks/latency_sdf/ccp.sdf``) and a netlist
of the same database beside it. ``LATENCY_SDF`` names another SDF. A
database without routes is refused unless ``LATENCY_SDF_ESTIMATE=1`` is
given, which takes the placement estimate and serves only to try the delay
run before there is a route. The testbench then drives its inputs and reads
the registers 800 ps after each rising edge at the ``clk`` port
(``LATENCY_STROBE``), after the last register has changed.

Icarus 13 cannot take that SDF as written. We tried each kind of entry on
small netlists and on the placed netlist of run r14:

=====================  ==========================================================
SDF entry              Icarus 13
=====================  ==========================================================
IOPATH                 annotated on the specify paths of the kit's models with
                       ``-gspecify``, the flops' ``posedge CLK`` paths included
values                 read in the models' unit (ns) whatever TIMESCALE says,
                       and rounded to the models' 10 ps
COND                   the writer's expressions are a syntax error that ends
                       the annotation, and Icarus has no conditional delays
TIMINGCHECK            not supported, and the kit's ``$setuphold`` turns into
                       plain copies of D and CLK
INTERCONNECT           needs ``-ginterconnect``, and took about 8 s for each
                       load of a net with 6,766 loads
IOPATH to a bus bit    a syntax error (the SRAM's ``rd_out[5]``)
escaped instance name  split at each dot, so the instance is not found
=====================  ==========================================================

Its search for an instance also runs over the whole top level. The first 8%
of the IOPATH entries of the placed netlist took 4.5 minutes, so all of them
would take about 55 minutes.
The SDF is therefore not annotated. ``scripts/latency_probes.py`` writes its
delays into the netlist instead. Every cell output drives its net through a
continuous assignment with a rise and a fall delay: the largest arc into
that pin (the slow value of each, conditional arcs and the bits of a bus
included), plus the wire delay of the net to its farthest load. This keeps
the clock insertion of every register and bank, the clock-to-output of every
flop and of the SRAM, and every data path, at 1 ps. It leaves out:

- the differences between the arcs from the inputs of a cell, because the
  slowest is used for all of them
- the differences between the loads of a net
- the wires from the input ports
- the OCV derates, and the SRAM's 10% for its typical-only view (its read arc
  is the view's 218 ps)
- every setup, hold and width check

A flop takes its D input at the instant its clock edge arrives. A late path
therefore shows only once its data arrives after that edge, as a read one
cycle late, and a hold race only once the data changes before the edge
arrives. Setup and hold margins are left to ``return-slack`` and to the STA
of sign-off.

Run r12's synthesized netlist (``make bank-latency VARIANT=r12``) passed
with 3 cycles from RQ to the operand register and 2 from RQ to RT for all 48
pairs of requester and bank, over 7,808 cycles with 6 descriptors and 3
blocks predicted:

================  ==============  ====================  ========  ========
requester         banks           timed reads per bank  RQ to RT  RQ to OP
================  ==============  ====================  ========  ========
front end         0 to 15         271 to 283            2         3
statistics        16 to 21        210 to 288            2         3
return writer     16, 17, 19, 20  50, 14, 50, 2         2         3
register window   0 to 21         1                     2         3
================  ==============  ====================  ========  ========

With bank 7's SRAM output a cycle late (``make bank-latency-fails``), every
front-end read of banks 6 and 7 and the window read of bank 7 was lost
before the operand register, and the check failed. Bank 6's RT still loaded
in 2 cycles, which shows that it failed only as bank 7's partner.

Run r14's synthesized netlist gave the same figures at zero delay, in 10
minutes, and with bank 7 late it failed in the same way.

The delay run has been tried on run r14's tree database (``4_cts.odb``,
copied, with ``LATENCY_SDF_ESTIMATE=1``), so its wire delays are placement
estimates and its clock tree is the built one. Writing the SDF and the
netlist took about a minute. The 490,767 IOPATH entries (302,517 of them
conditional) gave the delays of 95,857 cell outputs. The 637,218 timing checks
and the wires of 209 input ports were left out. The wire delays of one net
differed by up to 69.3 ps between its loads, and by over 5 ps on 3,223 of
95,913 nets. The run passed with 3 cycles from RQ to the operand register
and 2 from RQ to RT for all 48 pairs, with the same timed reads as the
zero-delay run, in 12 minutes. The delays moved every change off the clock
edge (ps after the rising edge at the ``clk`` port, over the 22 banks):

=====================  ==========
changed                ps
=====================  ==========
RQ registers           424 to 545
SRAM outputs           468 to 549
RT registers           413 to 577
operand registers      415 to 493
output ports           522 to 683
=====================  ==========

Every change came before the 800 ps strobe. A run of 300 cycles with the
strobe at 300 ps reported an output port changing at 683 ps, after the
strobe, and failed.

With bank 7's SRAM output a cycle late, the delay run failed as the
zero-delay run does (567 reads lost, on front end 6 and 7 and register
window 7). In a copy of the SDF with bank 7's read arc set to 1,200 ps,
longer than the clock period, that bank's SRAM output never settled, because
the delays are inertial and the output changes every cycle. No read of bank
7 reached its RT register, and the run failed on the same reads.

On run r14's routed database (``make checks VARIANT=r14``, parasitics
from the flow's extraction, ``6_final.spef``) the delay run passed with 3
cycles from RQ to the operand register and 2 from RQ to RT for all 48
pairs, with the same timed reads. The changes came at these times (ps after
the rising edge at the ``clk`` port, over the 22 banks):

=====================  ==========
changed                ps
=====================  ==========
RQ registers           416 to 527
SRAM outputs           455 to 530
RT registers           401 to 566
operand registers      401 to 501
output ports           506 to 659
=====================  ==========

The failing case with a late bank 7 was not run again on the routed
database.

From release 1.2 on the unit writer reads the chroma above rows (banks 17,
18, 20 and 21) for the words that a unit shares with its neighbours. The
bench above takes those reads for the return writer's and fails on release
1.2's netlists with two map errors (run r27). Release 1.2's checks use a
copy of the bench with a fifth requester (``eco/1.2/latency/latency_bench.patch``,
made in ``build/latency12/`` by ``scripts/latency12.mk``, with the probes of
``LATENCY_UNIT_MERGE=1``):

================  ==============  ===================================  ==================================
requester         banks           a read is the requester's when       operand register, value compared
================  ==============  ===================================  ==================================
unit writer       17, 18, 20, 21  its bank and address are those of    word 0 of the hold register, in
                                  word 0 of the unit writer's hold     the lanes that the merge keeps, at
                                  register while ``merge_req_valid``   the edge at which ``merge_held``
                                  is up                                or ``merge_staged`` rises
================  ==============  ===================================  ==================================

The lanes kept are lane 2, and lane 1 after a single carried sample, where
a flush ends a row, and the one or two carried lanes where a row starts,
from the ``flush`` and ``carry_count`` registers at the request. The hold
register loads at every edge while it is empty, so a read is timed at its
capture edge, not at the first edge at which the lanes show the word, and
the requester has no column of equal values: a merge read whose word equals
the one that the bank's previous read of that address returned is timed even
when the bank is late. On release 1.2's first routed database (run r27) the
check passed with 3 cycles for all 52 pairs of requester and bank. With
bank 18's SRAM a cycle late (``make release12-base-latency-fails``) it
failed, with 198 of the statistics' 210 reads of bank 18 and 3 of the unit
writer's 10 lost; the unit writer's other 7 were timed at 3 cycles for the
reason above.

Return slack
~~~~~~~~~~~~

``make return-slack`` reads the variant's latest database, or the one that
``CHECK_ODB`` names, with the functional constraints and the slow-corner
libraries. For each bank it times the paths from the SRAM's 32 ``rd_out``
pins to the D pins of its 32 RT registers. It lists the bank's orientation
and origin, the ``rd_out`` pin and the register D pin of the worst path, the
Manhattan distance between the two pins, and the worst setup slack. The last
line names the worst bank and its slack. The check fails on a negative slack
or on a bank without a path.

The slacks carry the derates of the constraints (5% OCV on cells and nets,
10% on the SRAM's typical-only arcs) and the 30 ps setup uncertainty. The
first line of the report quotes the late derates as STA holds them, and says
where the parasitics come from. A placed database gets the platform's wire
estimate from the placement (``estimate_parasitics -placement``), a routed
one is extracted, and the flow's SPEF is read where there is one beside the
database. Clocks are ideal until the tree is built, so the figures of a
placed database leave out clock skew.

Run r12's placed database (``make return-slack VARIANT=r12
CHECK_ODB=build/ccp/results/asap7/ccp/r12/3_place.odb``) passed, with
parasitics estimated from placement and ideal clocks. The four farthest
banks are the four worst:

====  ======  =============  =============  ===========  ========
bank  orient  rd_out pin um  register D um  distance um  slack ps
====  ======  =============  =============  ===========  ========
8     MX      18.9, 26.9     50.8, 129.5    134.4        587.5
14    MX      121.6, 32.2    85.3, 120.6    124.7        595.4
15    R180    138.3, 28.5    77.6, 91.1     123.4        596.4
7     MY      138.3, 171.3   82.3, 106.0    121.3        598.0
1     MY      35.6, 169.2    37.2, 147.3    23.5         643.0
====  ======  =============  =============  ===========  ========

With a 200 ps clock (``make return-slack-fails``) every bank had a negative
slack, the worst bank 8 at -155.5 ps, and the check failed.

On run r14's routed database (``make checks VARIANT=r14``), with the flow's
extracted parasitics and the built tree, every bank meets a one-cycle return
by more than 650 ps. The farthest banks are again the worst, bank 8 the
worst of all:

====  ======  =============  =============  ===========  ========
bank  orient  rd_out pin um  register D um  distance um  slack ps
====  ======  =============  =============  ===========  ========
8     MX      18.9, 31.7     52.3, 119.7    121.5        653.6
15    R180    138.3, 28.5    76.9, 91.1     124.0        654.7
9     R180    35.6, 31.7     36.5, 116.8    86.0         657.5
19    MX      155.9, 29.1    123.5, 89.5    92.8         658.8
14    MX      121.6, 36.4    85.0, 115.7    115.8        667.6
7     MY      138.3, 171.3   81.7, 106.0    121.9        684.6
2     R0      53.1, 168.1    60.3, 150.8    24.5         741.4
====  ======  =============  =============  ===========  ========

The other 15 banks lie between 683.6 and 735.0 ps. The full table is in
``runs/r14_route.rst``.

Netlists
--------

Sign-off's netlist checks were run ahead of routing, on a copy of run r08's
global-route database taken as the final layout. ``gatesim`` passed all 24
items: every bench run on the synthesized and on that netlist, from three
random starts and from all ones (44 minutes at one job). ``equiv`` proves
that netlist equal to the synthesized one, and ``size``, ``structure`` and
``crossings`` pass. ``rtl`` failed there: every output, bank input, register
clock and reset is proved equal to the RTL, but 4,618 of 17,102 registers
were not (4,222 unmatched, 396 whose next state differs, 11 undecided), and
the flat synthesized netlist alone gives the same count.

Two causes were found by running ``signoff run --only rtl`` on synthesized
netlists taken as final (scratch variants, not routed):

- Flat synthesis merged the equal accumulate and high selects of the six
  MACs into one set of twelve flops, named after MACs 0 and 3, and every
  MAC's accumulators then differ from the RTL's. Synthesized with each MAC
  kept as a module (``SYNTH_KEEP_MODULES`` in ``flow/config.mk``, 93,932
  cells against 90,064), 2,566 of 17,172 registers were left, and the check
  noted that every difference comes through the 223 RTL registers without
  a partner. Fully hierarchical synthesis left 1,489 at 107,284 cells.
- Those 223 registers are bits that synthesis kept once for several equal
  ones or removed as constant, and the front end's request registers, which
  the check names after the top-level nets that they drive
  (``fe_req_addr``, ``fe_req_bank``). ``scripts/retimed_list.py`` turns the
  check's list into ``signoff/ccp_retimed.toml``, which ``signoff/ccp.toml``
  includes, so that what these registers feed is compared over the check's
  random cycles. With it the check passed on the MAC-kept netlist (7 of 7
  items, 1,162 s); 2,581 of its 51,577 compare points rest on 20,000 random
  cycles rather than a proof, and 44 registers behind the list never
  changed in those cycles (``u_return_writer.buffer_count[2]`` and bits 30
  and 31 of the banks' write data among them).

On run r14's routed netlist of the same synthesis the full sign-off run
passed ``rtl`` as well (63 minutes for the whole run): 2,577 of 51,577
compare points rest on 20,000 random cycles, and 37 registers behind the
list never changed in them.

On run r14_eco's netlist (r14's after the ECO round) the check failed in
one full run and passed in the next, on the same netlist. The first run
(beside a second sign-off run, the views and the checks) found 3,188 of
17,069 registers' next states different from the RTL, with 324 RTL
registers without a partner, against the 223 of the list, among them
registers that the netlist holds under the same name
(``u_sequencer.block_number[0]`` and ``[1]``). The second passed all 7
items. Run alone with ``--only rtl``, r14's netlist and a flavour-only
netlist of the round passed too (7 of 7, 22 and 23 minutes). The cause of
the first run's result was not found; ``make eco-netlist`` shows the
netlist to be r14's up to flavour and two buffers. ``rtl`` passed (7 of 7)
in the sign-off run that ended SIGNOFF PASS on the final database of the
round (commit ``3a4bfc1``), again with 2,577 of 51,577 compare points on
random cycles and 37 registers behind the list never changed.

The list is generated from the synthesized netlist of the flow as committed;
a change to synthesis or the RTL needs it generated again.
