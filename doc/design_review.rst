Design review
=============

The plan was reviewed against the requirements before design work began, and
reviewed again later by reading it alone. Each reviewer worked concrete cases
through the plan (bank maps, budgets, resets, handshakes) and reported only
faults with a failing case. Every fault below changed the plan or the
specification, and each row names the test or run that covers it. The bench
runs are those of ``tb/ccp_tb.sv`` (``+test=NAME``); "flow" means the
placement and timing runs recorded in ``runs/``.

First review
------------

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                         test or run
===  =====================================================  ========  =========================================================  ====================================
R1   A luma bank skew on the ring column puts two words of  serious   The skew follows the image word column ``g`` (mod 8); the   ``workload`` (four units, the third
     one six-row read in one bank where the read crosses              address follows the ring column ``g mod 51``.               wraps the ring); bank-distinctness
     the ring's wrap (6 x 51 is 2 mod 16), from the third                                                                         assertion in the bench
     unit after reset on.
R2   With ``ceil(33/N)`` cycles a sample, ``STAT_MACS`` of  serious   ``STAT_MACS`` takes 6, 7, 9 or 11; the solver budget is    ``workload`` with the goal on
     10 and 12 miss the scaled throughput limit (2,466                500 cycles. The specification tabulates each value. 8      ``block_cycles * stat_macs / 9``
     against 2,340 and 2,046 against 1,950 cycles).                   takes as many cycles as 7 with one more MAC and is not
                                                                      offered.
R3   Flat luma gives a zero LDL pivot, and a block without  serious   Regularization by the count, a relative pivot threshold    ``degenerate``
     reference divides 0 by 0, so model and RTL disagree.             that zeroes the coefficient, empty group takes the other
                                                                      group's model, no reference predicts 512.
R4   Counted from the left neighbour, a left-hand block of  moderate  The figure counts from the predecessor in decode order,    ``workload`` prints every block's
     a z-ordered unit reads at least three block times.               which is the left neighbour of right-hand blocks.           figure
R5   Above margins after the unit rows make a unit's        moderate  Above margins of luma, Cb and Cr come first on ``unit_``.   ``throttle``
     second block wait about 700 cycles for its
     above-right reference at one beat in five.
R6   A gated register misses the synchronous reset while    moderate  Reset ORed into every gate's enable; valid, last and        ``reset``; four-state run from all X
     its gate is closed, so stale lane flags send old                 buffer-state flags on the free clock.
     samples after reset.
R7   With the south row in R0 and MY, ``rd_out`` faces the  moderate  South row MX and R180, so every ``rd_out`` faces the       per-bank return slack report;
     die edge and the farthest return grows to 144 um.                centre band.                                                global-route overflow (flow)
R8   A window write to a word granted while the return      minor     A window access to a word with a merge in flight waits      ``merge``
     writer's read-modify-write of it is in flight is                 until the merge is written.
     acknowledged and then overwritten.
R9   North port registers cannot sit within 40 um of pins   minor     The north port registers sit in the channels of the north   floorplan check; port budgets at
     that lie 42 um above the centre band.                            bank row.                                                   sign-off
===  =====================================================  ========  =========================================================  ====================================

Second review
-------------

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                         test or run
===  =====================================================  ========  =========================================================  ====================================
S1   A corner sample's east or south neighbour reads luma   serious   Every luma tap is clamped into the luma rectangle of the    ``models`` and ``edges``; the same
     of the next unit's rows or below the unit, which may             sample's own region, so the result depends on defined       vectors with the next unit early
     be stale or unstored, so the prediction depends on               picture data only.                                          and late (``throttle``)
     when the next unit arrives.
S2   A block waiting for the next unit's above margin       serious   The interface requires a source to send a unit's transfer  ``edges`` with ``desc_`` stalled
     holds the descriptor queue; a parser that sends the              without waiting for ``desc_`` or ``pred_``.
     next unit only after more descriptors deadlocks.
S3   An undefined register handshake loses a one-cycle      moderate  Four-phase handshake: fields held until ``reg_ack``,        ``registers``
     request at the end of reset, or repeats an access                ``reg_ack`` held until ``reg_req`` falls.
     whose request is still high when ``reg_ack`` is seen.
S4   Readies reset by the single reset flop stay high for   moderate  Two reset flops: handshake flops take the first, the rest  ``reset`` (handshakes sampled at
     the first cycle of internal reset, so a beat is                  the second, one cycle later.                               reset entry and exit)
     accepted and then discarded.
===  =====================================================  ========  =========================================================  ====================================

Found while writing the specification
-------------------------------------

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                         test or run
===  =====================================================  ========  =========================================================  ====================================
P1   The classification pass of block n + 1 runs during     moderate  The classifier keeps two threshold sets, the current       ``workload`` (classification of the
     block n's solver phase and would overwrite the                   block's and the next block's.                               next block overlaps every solve)
     threshold that block n's apply still uses.
P2   The first unit after reset has no stored left          minor     Its blocks at ``x0 = 0`` must not mark the left reference  ``reset`` (restart at unit 0)
     neighbour, yet a restarted source could mark the left            available; the clamp rule then keeps every tap inside
     reference available.                                             written data.
===  =====================================================  ========  =========================================================  ====================================

Found in the implementation runs
--------------------------------

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                         test or run
===  =====================================================  ========  =========================================================  ====================================
I1   Each bank draws its current through one or two core    major     M7 straps every 10.8 um, and a bank grid of M5 straps      r06 drop estimate (5.3% and 5.8%),
     M5 straps, and M6 reaches M8 only every 21.6 um, so              every 1.08 um tied to the bank's M4 rails and to M6.       r07 estimate (1.8% and 2.2%)
     with 2 mW per bank added the static drop at the
     banks exceeds 3%.
I2   Handshake valids and ``pred_ready`` passed four or     minor     Boundary registers on ``desc_``, ``unit_`` and ``ret_``;   ``make check-floorplan``
     five gates before their first register, so the port              ``pred_ready`` only opens the output register.             (``port_registered``, r06 and r07)
     was not registered at the boundary.
I3   A scan hop's own hold margin at FF is about 15 ps      moderate  None in the design: the flow buffers the hops that miss.   r05 (16,729 hold buffers),
     (``SDFHx1`` clock-to-QN about 30 ps, SI hold under               With a 20 ps repair margin nearly every hop was            r07 (17,226 at 20 ps), clock-tree
     5 ps at sharp edges, 10 ps of uncertainty). Hops                 buffered, so the flow's margin is now 5 ps.                trial at 5 ps (12,677, worst
     between flops on different branches of the tree lose                                                                        +2.7 ps)
     more than that to skew and to the 5% derate on the
     clock paths that the two flops do not share.
I4   The first flop of some scan chains hangs on a leaf     moderate  Delay buffers ahead of each chain's first flop, one for    r08 global route (worst scan input
     buffer that also clocks a bank, and its clock arrives            each 20 ps missing, added before global routing;           hold slack +15.7 ps)
     up to 90 ps after the register that the scan-in                  the resizer stops on these port-driven paths.
     budget counts from, so ``scan_in`` misses hold.
I5   The clock-tree stage's hold and repair buffers are     moderate  A site of padding on each side of every cell in global     r10 global route (23 tiles over
     legalized next to their endpoints: after global                  placement and in every legalization after it.              80%, 1 over 90%); the router's
     routing 111 tiles of 5 um are over 80% cells and 40                                                                         first pass on it is still to run
     over 90%, and the router's first pass leaves 30,696
     markers, 16,538 of them on M2.
                                                                                                                                 r14 route: 31,736 markers after the
                                                                                                                                 first pass, none after the seventh
I6   Flat synthesis merges the equal accumulate selects     minor     Each MAC is kept as a module in synthesis; the registers   ``signoff run --only rtl`` on the
     of the six MACs, and the ``rtl`` check then cannot               that synthesis merges or removes are listed for the        synthesized netlist of commit
     prove 4,618 registers equal to the RTL.                          check (``signoff/ccp_retimed.toml``).                      ``f909331`` (pass); routed netlist
                                                                                                                                 still to run
                                                                                                                                 r14 sign-off run: passes on the
                                                                                                                                 routed netlist
===  =====================================================  ========  =========================================================  ====================================

Closure plan review
-------------------

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                         test or run
===  =====================================================  ========  =========================================================  ====================================
C1   A bank lead set at SS shrinks at FF, since buffer      serious   Each bank's clock pin has a ``BUFx4`` beside it, fed by a  ``make clock-report`` at SS and FF
     delay falls about 1.8 times while the wire to the                ``BUFx6f`` at a tap on the clock gates' tree that climbs   (bank lead and input hold per
     bank's 25 fF clock pin does not. The SRAM input hold             until the bank's inputs meet hold at FF by 12 ps; the      bank), the tree stage's hold
     needs a lead of about 45 ps at FF, short of which up             lead is derived at FF in the specification (Clock tree).   buffers by class (r12: none on bank
     to 924 SRAM input pins fail and take 900 to 2,800                                                                           inputs, against 829 in the flow of
     hold buffers.                                                                                                               ``478f08d``), hold at FF in the
                                                                                                                                 sign-off run
                                                                                                                                 r14 extracted: lead 54 to 86 ps and
                                                                                                                                 input hold +21.4 ps or more at FF;
                                                                                                                                 hold met in the sign-off run
                                                                                                                                 r14_eco (after the ECO round, which
                                                                                                                                 left the tree alone): lead and input
                                                                                                                                 hold as r14; hold met at FF in the
                                                                                                                                 sign-off run, +0.6 ps worst
C2   16,428 register clock pins against 16 chains of        none      None needed: the chains hold every scan flop.              ``make scan-flush`` through every
     about 850 flops would leave flops unscanned.                                                                                chain on the final netlist
C3   Ordering the chains by leaf group leaves hops between  moderate  The chains follow a depth-first walk of the built tree,    hold misses and hold buffers by class
     branches that split near the root, and out of gated              siblings in turn; the hops that still miss get hold        at the tree stage (r12: 36 scan
     groups, which fail at FF even at zero skew through               buffers from the repair, counted in the stage log.         hops under the margin and 47 hold
     OCV on the unshared insertion.                                                                                              buffers on scan paths, against
                                                                                                                                 5,535 and 8,187); scan flush and
                                                                                                                                 shift-mode hold at FF in the
                                                                                                                                 sign-off run
                                                                                                                                 r14: 48 scan buffers at the tree,
                                                                                                                                 16 of 16 chains flush on the final
                                                                                                                                 database, shift-mode hold met at FF
                                                                                                                                 in the sign-off run
                                                                                                                                 r14_eco: 16 of 16 chains flush on the
                                                                                                                                 ECO database; shift-mode hold met at
                                                                                                                                 FF; ``scan_in[3]`` has its port buffer
===  =====================================================  ========  =========================================================  ====================================

Release 1.1 ECO plan review
---------------------------

The plan of the release 1.1 ECO (the specification, Release 1.1 ECO) was
reviewed in the same way, with the requirements, the interface and the
release's records. A run marked "not run" or "not yet run" is still to be
made.

===  =====================================================  ========  =========================================================  ====================================
id   failing case                                           severity  fix                                                        test or run
===  =====================================================  ========  =========================================================  ====================================
E1   The chains hold 1,035 or 1,036 flops and the           serious   The reserved bits are reduced to one flag before they are  the round's own chain count (run r17:
     floorplan check allows a spread of one, so a new flop            registered, so the ECO adds two flops (the flag and ERROR  chains 1 and 5 go from 1,035 to
     stitched into its nearest chain can give 1,037                   bit 2), each stitched into a chain of 1,035 at a hop       1,036, spread 1); ``make scan-flush``
     against 1,035. Registering all 44 reserved pins would            inside its own leaf group.                                 on the ECO database (run r17): 16 of
     add 45 flops near the north pins, which cannot all                                                                          16 chains, 16,572 flops
     join their nearest chain.
E2   A new boundary flop on the nearest north leaf can be   moderate  The flag is clocked from the leaf net of the descriptor    the round's clock report (run r17:
     clocked up to about 90 ps after the registers that               boundary registers and ERROR bit 2 from that of the other  -1.4, -2.2 and -3.1 ps from the port
     the port budgets count from, where the clocks check              ERROR bits. Their arrival is checked against the mean at   registers' mean at SS, TT and FF,
     allows 47 ps (5% of the period) from the mean and the            every corner before routing.                               limit 47.2); clocks and hold at FF
     worst port register was already at 45.7 ps. It would                                                                        in the sign-off run (r17): pass
     also need delay buffers on every new input for hold
     at FF.
E3   The ECO netlist comparison passes only buffers and     moderate  The round writes the cells it adds and removes and the     ``make eco11-netlist`` on r17's
     flavour swaps, so the first added gate, flop or                  scan pins it rewires, and the comparison takes them out.   database passes: every cell, the
     rewired scan input fails it.                                     It must still pass on release 1.0 and fail on its damaged  patch's gates among them, on the
                                                                      copy.                                                      functional round's nets (98,044
                                                                                                                                 cells), then 87 added, 8 removed and
                                                                                                                                 4 rewired scan pins against release
                                                                                                                                 1.0. ``make eco11-netlist-fails``: a
                                                                                                                                 patch gate's inputs exchanged fail
                                                                                                                                 the first comparison (the release
                                                                                                                                 comparison alone takes added cells
                                                                                                                                 by type and passes it), a release
                                                                                                                                 gate's fail both. Release 1.0:
                                                                                                                                 ``eco-netlist`` passes,
                                                                                                                                 ``eco-netlist-fails`` fails its copy
                                                                                                                                 (r17 record)
E4   A write of 1 to ERROR at the edge at which a           moderate  The ordering table of the interface gives the outcome:     ``test=reserved`` on the patched
     descriptor sets RESERVED keeps the bit set in the                the bit stays set, for every ERROR bit. The bench reads    copy: the write of 1 on the setting
     RTL, but no document gave the outcome, and the bench             all three bits.                                            edge leaves RESERVED and DESCRIPTOR
     masked ERROR to bits 1:0, so a patch that let the                                                                           set (offset 0 of a sweep of -4 to
     clear win would lose the event and still pass.                                                                              4); fails on the release RTL
E5   An ECO configuration that only includes the locked     minor     The ECO configuration includes the limits and the retimed  ``signoff run signoff/ccp_eco.toml
     limits times one mode, misses the list of retimed                list, repeats the release configuration's modes, macro,    --only lock,design`` and ``--only
     registers and cannot drop the allowance for the                  scan, port and power entries and patience, and leaves out  bench`` pass on the patched copy;
     unread reserved pins, since an included file cannot              the allowance.                                             the full run (run r17) passed,
     be overridden.                                                                                                              with slack 36 of 36 in func and
                                                                                                                                 shift at three corners
E6   The four-state run of ``make checks`` reads the        minor     The four-state run is made inside the patched copy, on     ``make eco11-xstate`` passes (0
     release RTL by default and never sees the patch.                 its RTL, testbench and cases (``make eco11-xstate``).      unknown in 3,999 samples); ``make
                                                                                                                                 eco11-xstate-fails`` fails on the
                                                                                                                                 copy without the reset of
                                                                                                                                 ``reg_ack``, as it must. The run
                                                                                                                                 also reads ERROR after reset, and
                                                                                                                                 failed on a copy without bit 2's
                                                                                                                                 reset
E7   A descriptor with reserved bits that transfers at the  minor     The reset run reads bit 2, with such a descriptor at the   ``test=reset`` on the patched copy
     last edge before the ready falls in reset sets the               last edge before reset and another at the first edge at    reads bit 2 and passes both edge
     flag one edge later, and the reset run masked bit 2,             which ``desc_ready`` is high after it.                     cases; fails on the release RTL
     so its reset value was never checked.
===  =====================================================  ========  =========================================================  ====================================

Release 2.0 plan review
-----------------------

The plan of the 1.12 GHz grade (the specification's plan, Release 2.0) was
reviewed with the requirements and the proposed limits, working the grade's
budgets, modes and drop-in claim through. A run marked "not yet run" is
still to be made.

====  =====================================================  ========  =========================================================  ====================================
id    failing case                                           severity  fix                                                        test or run
====  =====================================================  ========  =========================================================  ====================================
G2.1  One locked bench at a fixed 943 ps would run the       serious   No fault: the bench reads +period_ns, which sign-off       signoff run signoff/ccp_fast.toml
      grade's workload 5.6% slow against 892 ps, so the                takes from the configuration's design file. The grade has  --only lock,design,bench: bench runs
      power check, which wants the signed-off period within            a design file of its own (make fast-design) whose clock    with +period_ns=0.892, pass (in CI);
      1%, and then the IR check would fail for one of the              is 0.892 ns, so its bench and power workload run at 892    release 1.1's bench at 943 ps passed
      two grades.                                                      ps.                                                        in r17; the grade's power item
                                                                                                                                  passed in r22 (137.3 mW, workload at
                                                                                                                                  0.892 ns)
G2.2  [frozen] holds ports, pins, pin order and outline      moderate  The project's floorplan check (make                        passes on release 1.1's database, on
      only, so a north bank moved by a channel or flipped              check-floorplan-release) compares each bank's origin and   release 1.0's floorplan to final
      from MY to R0 would pass, while the return margin and            orientation, the straps and the supply pins with release   databases, on CI's floorplan and on
      the drop rest on the bank places and the straps.                 1.1's database, kept in flow/floorplan_release11.txt. The  the grade's floorplan and
                                                                       channels are 17.52 um wide, and the check compares exact   global-route databases (r19); make
                                                                       database units, so any move fails.                         check-floorplan-release-fails fails
                                                                                                                                  copies with a bank moved 12.5 um, a
                                                                                                                                  bank flipped, a strap removed and a
                                                                                                                                  supply pin moved (in CI); passes on
                                                                                                                                  the grade's signed-off database
                                                                                                                                  (r22, make fast-checks)
G2.3  893 ps is 1.1198 GHz, so a path at +0.1 ps at 893 ps   minor     The locked period is 0.892 ns. The grade's constraints     limits 0.892 ns in the lock check;
      fails at 1.12 GHz.                                               are release 1.1's with only the period changed (make       bench at 0.892 ns; sign-off timing
                                                                       fast-design writes them), and the inside budgets become    of the grade at 892 ps passed in r22
                                                                       482, 442, 392 and 352 ps.                                  (setup +10.03 ps at SS)
====  =====================================================  ========  =========================================================  ====================================

Release 1.2
-----------

Two faults of the released RTL were found after release 1.1 (F1 and F2), and
the plan of their mend was reviewed by reading it alone against the
requirements (V1 to V9).

====  =====================================================  ========  =========================================================  ====================================
id    failing case                                           severity  fix                                                        test or run
====  =====================================================  ========  =========================================================  ====================================
F1    After reset, BANK_SELECT 17 and 0x02253D67 written to  serious   Release 1.2: every shared above-row word is written by     test=shared_words (in registers);
      0x1CA, then unit 0 sent alone: 0x1CA reads                       read-modify-write through a read requester of its own,     fails on release 1.1's RTL with 60
      0x00053D67, since the unit writer writes the word                below the window on the chroma banks; the register copy    words and 967 beats wrong (r23)
      that ends each chroma above row with the next unit's             goes.
      lanes at 0, and restores the previous unit's lanes at
      a row's start from a register copy.
F2    Units 0 to 2 at a beat a cycle, a 32 x 32 block        moderate  Release 1.2: such blocks are applied by the lanes without  test=predecessors (in throttle):
      without reference, then a 16 x 16 two-group block of             a front-end pass, and the next block is classified while   3,303 against the table's 3,306 for
      unit 1: 3,476 cycles at 6 MACs against 3,260 after a             they wait. They are applied only once that pass has        the stated case, fails on 1.1 (r23);
      block with reference, and 2,636 against 2,600 at 9,              ended, so behind a small such block none of it counts      test=flat_small at 11 MACs (make
      since the next block is classified only after the                (eco/1.2/flat_apply).                                      eco12-bench-macs): 2,012 against
      flat block's apply pass. After a 4 x 4 block without                                                                        2,127 after each small predecessor,
      reference or a 4 x 4 invalid one, 2,173 and 2,177                                                                           fails without the wait with six
      cycles at 11 MACs against the limit of 2,127.                                                                               figures over the limit (r25)
V1    Read literally, the window's claim and a merge read    serious   No fault in the RTL: the claim keeps the window out of     make eco12-interlock (k-induction),
      can start in one cycle, each having seen the other's             its request state in the cycle it is raised, and the       make eco12-interlock-fails (r23)
      flop down, and a window write then lands inside the              merge raises its busy flop at that edge. The
      merge.                                                           specification now says so.
V2    With the prediction port stalled after block A's       serious   No fault in the RTL: an apply starts only when the         test=backpressure and
      first beat and A's return sent in full, a following              previous block has finished (its last prediction beat      test=predecessors; not aimed at this
      block without reference could start its lanes while              accepted). The specification now states it.                case
      A's pairs are still in them.
V3    An invalid 16 x 16 block at (0,0) followed by a block  moderate  Release 1.2: the classification, which reads luma only,    test=next_unit (in throttle and
      at (16,0) whose above-right reference lies in the                waits for the next unit's luma above rows, and the         predecessors, at 9 and 11 MACs in
      next unit: its classification waits for that unit's              statistics pass for its chroma above rows                  make eco12-bench-macs): 2,532 and
      above margins, which the merges lengthen, and about              (eco/1.2/next_unit). The Throughput text states the        2,112 cycles, fails before the mend
      180 cycles count at 9 MACs. With an 8 x 32 block                 figure for sources at full rate.                           (r26); test=edges +above=slow fails
      without reference or invalid to the left of a block                                                                         with either wait taken out (r26)
      at (8,0) and u mod 3 = 0, 2,759 cycles at 9 MACs and
      2,339 at 11.
V4    The stated figures after small blocks without          moderate  They were 173 more than after a block with reference       test=flat_small prints them (r25)
      reference (3,433, 2,593, 2,173) are the table's total            (3,260). The specification no longer states figures of
      plus 127, not plus 173.                                          runs, and with the flat-apply wait the figure after a
                                                                       small such block is 3 to 12 cycles over that after a
                                                                       block with reference at 6, 7, 9 and 11 MACs.
V5    Step 3 and Throughput named different returns as the   moderate  Both now say the predecessor's return.                     none (text)
      window for the next classification.
V6    The merge row gave no acceptance boundary, no row      minor     Rows rewritten and added in the interface's ordering       test=shared_words sweep (one word,
      covered a window access against a whole-word unit-               table.                                                     one unit)
      writer write, and it was not said that every window
      access waits for any merge.
V7    Whether a queued block may be classified while HOLD    minor     Unchanged by release 1.2: a block leaves the queue, and    test=registers (HOLD)
      is set is not stated.                                            is classified, only while HOLD is clear.
V8    The merge costs (48, 109, 40 cycles) are given         minor     The text now names the case measured and says that return  r23, a probe in the predecessors
      without the traffic they assume, and 24 merges cost              traffic lengthens it; a first-word merge after a flush     case
      more than twice 12.                                              also waits for the flush's write.
V9    The size table's parts summed to 1,302 against a       minor     The table gives the two measured runs only; the limit      none (text)
      total of 1,303, and the 7-MAC limit 3,342.9 was                  reads 3,342.
      rounded up to 3,343.
====  =====================================================  ========  =========================================================  ====================================
