r09: one router pass, to GDS and the full sign-off run
======================================================

Run r08's global-route database (commit ``2336375``, RTL ``42de184``, flat
synthesis, 20 ps hold margin at the tree), routed by the detailed route
and final stages of commit ``c582ff0`` (which change nothing that those
stages read) at eight threads with ``DETAILED_ROUTE_END_ITERATION=0`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, then ``make
resume-final`` and ``signoff run signoff/ccp.toml`` in full. The router was
stopped after its first pass on purpose: r08 showed that two passes take
4 h 6 min, and this run is there to put every remaining fault of the block
on record, however dirty, within one session.

Detailed routing
----------------

::

    detailed_route ... -droute_end_iter 0 -verbose 1 -drc_report_iter_step 5
    [INFO DRT-0199]   Number of violations = 30696.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      446      0    606      0   2072      0    857      0    407      0     98      0      7
    Recheck             28      0   5618      0   3638      0    972      0    201      0     21      0      2
    Short                0      3   1766     64    560     28    550     57    342      7     78      0      2
    eolKeepOut           0      0   7440      0    788      0   1241      0    192      0     42      0      3
    [INFO DRT-0267] cpu time = 12:21:00, elapsed time = 01:45:41, memory = 35716.68 (MB), peak = 38399.13 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 124252 filler instances.

The pass gave the same 30,696 markers as r08's first pass, as a repeat at
the same thread count should. It took 1 h 46 min (r08: 1 h 37 min) with
the clock-tree and global-route stages of run r10 and a CI checkout beside
it. A first attempt with ``DETAILED_ROUTE_END_ITERATION=1`` went on into
the router's second pass (the count is the last pass's index, not the
number of passes; a run on the flow's small example design showed that 0
gives one pass) and was stopped.

Where the markers lie
---------------------

The router's report (``5_route_drc.rpt``, 30,216 markers with a place)
was binned into the same 5 um tiles as the cell-area count of
``runs/r10_padding.rst``, on this database:

=============================  ===========  ===========  ===========
cell area in the tile          tiles        markers      per tile
=============================  ===========  ===========  ===========
under 50%                      386          1,500        3.9
50 to 60%                      223          5,780        25.9
60 to 70%                      350          8,621        24.6
70 to 80%                      197          6,589        33.4
80 to 90%                      71           3,283        46.2
90% and over                   40           3,762        94.0
=============================  ===========  ===========  ===========

681 markers lie on bank tiles. 2,519 name a supply net (1,355 VDD, 1,164
VSS), the M1 and M2 rails beside the pins. The markers per tile double from
the 60% tiles to the 80% ones and double again above 90%, so the crowded
tiles hold a quarter of the markers on a tenth of the tiles; the rest are
spread over the ordinary ones. Run r10's padding takes the crowded tiles out
(23 over 80% and one over 90% at its global route); it does not take the 25
markers a tile of the ordinary ones away, which the router's later passes
must clear.

Final stage and views
---------------------

``make resume-final`` (fill, the flow's extraction and report, GDS) took
about 12 minutes. ``make checks`` passed every project check on the final
database (figures in ``doc/verification.rst``, Own checks), and ``make
views`` wrote all twelve hand-off views from it. Both are views of a
layout with the router's first pass only, and stand for the flow's steps,
not for a hand-off.

Sign-off
--------

``signoff run signoff/ccp.toml --record -j 8`` on the final database and
GDS (57 min):

::

    PASS  size, placement, design, structure, grid, bench, crossings, coverage,
          equiv, macros, parasitics, corners, power, exceptions, constrained,
          sdc, gatesim, ir, mutants, goals, lock
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1466 shorts: ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 12 pins over; worst place13591/A 0.3476 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.014237 ns (at least 0), u_solver.op[25]$_DFFE_PP_/QN to
                 u_solver.digit_two[12]$_DFF_P_/D; 5 of 34080 endpoints miss, by 0.03185 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 84.786 ps (at most 60), u_xbar.g_bank[10].u_xbar_bank.bank_addr[5]$_DFF_P_/CLK;
                 11 of 16428 pins over
    FAIL  drc          3 of 20 items passed
            note: the deck ran on 80 of the die's 400 windows
            note: 46850 markers lie in 19 rules that stock blocks break too, and are not judged
    FAIL  routing      4 of 42 items passed
    OPEN  rtl          5 of 6 items passed
    figures: ... power_mw=135.76 period_ns=0.943 setup_slack_ns=-0.014237 hold_slack_ns=0.002656 ...
    SIGNOFF FAIL ccp (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: rtl

=============================  ==============================================
figure                         r09
=============================  ==============================================
setup, func, SS                -14.2 ps, 5 of 34,080 endpoints, 31.9 ps in all
setup, shift, SS               +6.61 ns
hold, worst of both modes      +2.7 ps at FF, +10.4 ps at TT, +18.4 ps at SS
port skew, func, SS            45.7 ps (limit 47.2), none of 288 port registers over
power, workload, TT            135.8 mW (100% of 389,254 pins annotated)
static drop                    VDD 1.10%, VSS 1.42% (limit 3%)
LVS                            1,466 shorts, no open, 332 ports labelled
DRC                            17 rules fail on 80 of 400 windows
routing rules                  38 of 42 items fail (7,371 M2 end-of-line keep-outs)
=============================  ==============================================

What each failure says:

- routing, drc and lvs shorts are the router's unfinished work: the same
  end-of-line, spacing and short faults that it counted after its first
  pass. They say nothing new about the design; run r10's padding is aimed at
  their cause.
- slack: the five setup misses are on the solver's digit path at -14 ps.
  The flow's last figure for this database was -0.4 ps at global routing;
  wires that the first pass left detoured and shorted take part of the
  difference, and the path is to be read again on a clean route.
- clocks and electrical slew: 11 clock pins (bank 10's address registers)
  and 12 data pins over their limits, not traced in this run.
- electrical port_buffers is a real fault of the flow: the 16 scan outputs
  had no port buffer behind them (the RTL ties them low), so the
  stitching hung each port on its chain's last flop, whose output also
  drives logic. ``flow/scan_stitch.tcl`` now puts a buffer of its own at
  such a pin (commit ``b65034a``); a first form of it called a method that
  the database's port has not and stopped placement (commit ``e21d728``).
- rtl is the flat netlist of r08's synthesis; the flow now keeps the MACs,
  and the check passed on that synthesis (``doc/verification.rst``).

Hold passes at every corner and mode, by 2.7 ps at FF (bank 8's write
enable); the drop is under half its limit with 2 mW per bank; the power
check passes. ``runs/signoff.csv`` holds the figures that ``--record`` wrote;
they are those of this dirty route and are to be written again by the
first clean run.
