r14: the clock plan from a clean checkout, routed in full
=========================================================

Run r13's full route ended with its machine, so r14 builds the block again
from a clean checkout of commit ``6062b28`` (the flow of ``4608f20``) with
``make cts VARIANT=r14``, the flow's global-route step, ``make route-start``
and ``make route-finish``. Synthesis, placement, the tree and the global
route ran at eight threads, the router at twelve.

Repeat of r13
-------------

Every stage up to global routing gave r13's figures again::

    93932 2.06E+04 cells
    HOLD before repair: 36 scan endpoints under 5 ps, worst -59.027615
    HOLD before repair: 526 functional endpoints under 5 ps, worst -53.189732
    HOLD clock-tree stage: 48 buffers on scan paths
    HOLD clock-tree stage: 0 buffers on bank paths
    HOLD clock-tree stage: 822 buffers on functional paths
    worst slack max 10.04
    [INFO GRT-0018] Total wirelength: 1037945 um
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0009] Clock clk slack -0.318

The router's first pass at twelve threads also left r13's 31,736 markers,
so the router's result does not depend on the thread count here. The pass
took 45 minutes against r13's 32 at eight threads, with a CI checkout
beside it for 22 of them, and peaked at 37.1 GB of the 47 GB.

Detailed route
--------------

The router ended clean after seven passes, in 4 h 17 min at twelve
threads, with a peak of 42.8 GB::

    [INFO DRT-0199]   Number of violations = 31736.
    [INFO DRT-0199]   Number of violations = 4703.
    [INFO DRT-0199]   Number of violations = 2885.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 4:17:16[h:]min:sec. CPU time: user 146987.49 sys 1120.12 (959%). Peak memory: 42818028KB.

====  =====================  ==========  ========  ==========
pass  kind                   markers     minutes   peak GB
====  =====================  ==========  ========  ==========
0     initial                31,736      45.0      37.1
1     optimization           4,703       71.0      41.8
2     optimization           2,885       45.7      41.8
3     optimization           99          28.5      41.8
4     guides tiles           8           24.5      41.8
5     guides tiles           8           5.7       41.8
6     stubborn tiles         0           34.6      41.8
====  =====================  ==========  ========  ==========

The eight markers that held through passes 4 and 5 were on M3 (seven
spacing, one short), and the stubborn-tile pass cleared them. The first
three passes are three quarters of the time. Track assignment and pin
access before them took about 6 minutes. The stock antenna loop after the
router is off (``SKIP_ANTENNA_REPAIR_POST_DRT``), because the technology
LEF carries no antenna rule and the kit no diode cell.

The route took most of a session, with the peak at 42.8 GB of the
machine's 47. A route that must share a session with other work can now
be cut into steps (``make route-start ROUTE_PASSES=4``, then ``make
route-step``, which handles the pin-access stop of run r13 by removing the
wires of the nets named and routing again). That path has not been run.

Final stage and project checks
------------------------------

``make resume-final VARIANT=r14`` (extraction, the flow's report, GDS) took
10 minutes. The flow's own drop analysis, with its stock activity (475 mW),
reads 31% on ``VDD`` and 37% on ``VSS`` at one point each with an average of
2%, which is not sign-off's figure (see Sign-off below). ``make checks
VARIANT=r14`` then passed every project check on ``6_final.odb``::

    XSTATE PASS four-state run
    PASS scan flush: 16 of 16 chains
    PASS bank latency: 3 cycles from RQ to the operand register for all 48 requester and bank pairs, limit 4, the specification's 3
    PASS return slack: every bank has a path, worst bank 8 at 653.6 ps
    PASS slvt share: 10.7% of 97941 cells, limit 35%
    PASS clock report: every register and bank clock pin measured

The bank-latency run took the slow corner's delays from an SDF of the
routed database with its extracted parasitics (operand registers change
401 to 501 ps after the clock edge, output ports 506 to 659 ps, strobe at
800 ps). The clock report on the extracted database:

=============================  ================  ================
figure                         SS                FF
=============================  ================  ================
register insertion ps          386.2 to 477.2    221.7 to 273.7
register skew ps               91.0              52.0
free / gated skew ps           31.3 / 91.0       26.5 / 52.0
bank insertion ps              292.1 to 351.3    165.5 to 196.6
bank lead over its registers   80.6 to 134.5     54.2 to 85.8
bank input hold slack ps       75.4 or more      21.4 or more
=============================  ================  ================

The register skew is wider than the tree stage's estimate (75.0 ps at SS,
43.6 at FF), all of it on the gated branches. The free-running branches
hold 31 ps. Every bank leads its request registers at FF by more than the
45 ps that the SRAM input hold needs, and its inputs meet hold with 21 ps
or more.

Return slack on the routed database (``make return-slack``, slow corner,
the flow's extraction)::

    bank  orient  from      to  SRAM origin um   rd_out pin um    register D um    dist um    slack ps  worst endpoint
       0  R0        32  32/32   18.9,156.4       18.9,172.3       36.1,136.8          52.7       702.6  u_xbar.g_bank[0].u_xbar_bank.return_data[30]$_DFF_P_/D
       1  MY        32  32/32   27.2,156.4       35.6,167.1       37.7,146.7          22.4       716.5  u_xbar.g_bank[1].u_xbar_bank.return_data[20]$_DFF_P_/D
       2  R0        32  32/32   53.1,156.4       53.1,168.1       60.3,150.8          24.5       741.4  u_xbar.g_bank[2].u_xbar_bank.return_data[22]$_DFF_P_/D
       3  MY        32  32/32   61.5,156.4       69.8,170.7       70.8,109.2          62.5       734.2  u_xbar.g_bank[3].u_xbar_bank.return_data[27]$_DFF_P_/D
       4  R0        32  32/32   87.4,156.4       87.4,170.7       84.1,107.9          66.1       729.4  u_xbar.g_bank[4].u_xbar_bank.return_data[27]$_DFF_P_/D
       5  MY        32  32/32   95.7,156.4       104.1,166.5      81.0,98.7           90.9       735.0  u_xbar.g_bank[5].u_xbar_bank.return_data[19]$_DFF_P_/D
       6  R0        32  32/32   121.6,156.4      121.6,164.9      80.0,112.7          93.8       717.7  u_xbar.g_bank[6].u_xbar_bank.return_data[16]$_DFF_P_/D
       7  MY        32  32/32   130.0,156.4      138.3,171.3      81.7,106.0         121.9       684.6  u_xbar.g_bank[7].u_xbar_bank.return_data[28]$_DFF_P_/D
       8  MX        32  32/32   18.9,1.4         18.9,31.7        52.3,119.7         121.5       653.6  u_xbar.g_bank[8].u_xbar_bank.return_data[22]$_DFF_P_/D
       9  R180      32  32/32   27.2,1.4         35.6,31.7        36.5,116.8          86.0       657.5  u_xbar.g_bank[9].u_xbar_bank.return_data[22]$_DFF_P_/D
      10  MX        32  32/32   53.1,1.4         53.1,37.5        52.8,129.7          92.6       692.9  u_xbar.g_bank[10].u_xbar_bank.return_data[11]$_DFF_P_/D
      11  R180      32  32/32   61.5,1.4         69.8,26.9        78.4,130.8         112.4       686.2  u_xbar.g_bank[11].u_xbar_bank.return_data[31]$_DFF_P_/D
      12  MX        32  32/32   87.4,1.4         87.4,41.2        81.0,79.0           44.1       700.9  u_xbar.g_bank[12].u_xbar_bank.return_data[4]$_DFF_P_/D
      13  R180      32  32/32   95.7,1.4         104.1,33.8       78.8,92.5           84.0       694.1  u_xbar.g_bank[13].u_xbar_bank.return_data[18]$_DFF_P_/D
      14  MX        32  32/32   121.6,1.4        121.6,36.4       85.0,115.7         115.8       667.6  u_xbar.g_bank[14].u_xbar_bank.return_data[13]$_DFF_P_/D
      15  R180      32  32/32   130.0,1.4        138.3,28.5       76.9,91.1          124.0       654.7  u_xbar.g_bank[15].u_xbar_bank.return_data[28]$_DFF_P_/D
      16  R0        32  32/32   155.8,156.4      155.9,171.8      154.4,97.3          75.9       706.6  u_xbar.g_bank[16].u_xbar_bank.return_data[29]$_DFF_P_/D
      17  MY        32  32/32   164.2,156.4      172.6,166.5      172.3,98.4          68.4       731.4  u_xbar.g_bank[17].u_xbar_bank.return_data[19]$_DFF_P_/D
      18  R0        32  32/32   190.1,156.4      190.1,171.3      184.8,95.2          81.4       714.4  u_xbar.g_bank[18].u_xbar_bank.return_data[28]$_DFF_P_/D
      19  MX        32  32/32   155.8,1.4        155.9,29.1       123.5,89.5          92.8       658.8  u_xbar.g_bank[19].u_xbar_bank.return_data[27]$_DFF_P_/D
      20  R180      32  32/32   164.2,1.4        172.6,28.0       127.5,88.7         105.7       683.6  u_xbar.g_bank[20].u_xbar_bank.return_data[29]$_DFF_P_/D
      21  MX        32  32/32   190.1,1.4        190.1,31.7       189.1,87.6          56.9       718.8  u_xbar.g_bank[21].u_xbar_bank.return_data[22]$_DFF_P_/D

Sign-off
--------

``signoff run signoff/ccp.toml -D variant=r14 --record -j 8`` on the final
database and GDS, beside the project checks and the views::

    PASS  structure    7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 278 s
    FAIL  lvs          7 of 8 items passed, 649 s
            fail pending/shorts: nothing fails under the pending row ccp:lvs:shorts: remove the row
    OPEN  electrical   6 of 13 items passed, 712 s
            fail slew/func/SS: 18 pins over; worst _097350_/A1 0.3617 ns (at most 0.32), _113941_/A1 0.3574 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    OPEN  slack        35 of 36 items passed, 724 s
            fail setup/func/SS: -0.032822 ns (at least 0), u_solver.scan_selected$_SDFF_PP0_/QN to u_solver.g_load[1].placed[29]$_DFF_P_/D; 35 of 34376 endpoints miss, by 0.367 ns in all
    PASS  ir           2 of 2 items passed, 1835 s
    PASS  gatesim      24 of 24 items passed, 2111 s
    FAIL  clocks       10 of 11 items passed, 2213 s
            fail pending/slew/*: nothing fails under the pending row ccp:clocks:slew/*: remove the row
    FAIL  drc          3 of 4 items passed, 2529 s
            fail pending/*: nothing fails under the pending row ccp:drc: remove the row
    PASS  mutants      2 of 2 items passed, 2690 s
    FAIL  routing      6 of 7 items passed, 2694 s
            fail pending/*: nothing fails under the pending row ccp:routing: remove the row

The FAIL lines above are pending rows of run r09 that nothing fails under
any more (routing, DRC, LVS shorts and clock slew). Hold passes in both modes at every corner (worst +0.6 ps at FF),
and the static drop is 1.17% on ``VDD`` and 1.34% on ``VSS``. DRC ran on
80 of the die's 400 windows, and the 44,703 markers in the 17 rules that
stock blocks break are not judged.

=============================  ====================  ====================
item                           r09 (first pass)      r14 (clean route)
=============================  ====================  ====================
router markers                 30,696                0
LVS shorts                     1,466                 0
DRC rules failing (sampled)    17                    0
setup at SS, WNS / TNS ps      -14.2 / -31.9         -32.8 / -367
setup endpoints missing        5                     35
hold, worst ps                 +2.7                  +0.6
clock slew pins over 60 ps     11                    0
data slew pins over 0.32 ns    12 at SS              18 at SS
scan ports without a buffer    16 outputs            1 input
IR drop VDD / VSS              1.10% / 1.42%         1.17% / 1.34%
=============================  ====================  ====================

Setup is worse than on r09's first pass. The tree stage met setup with
10 ps of margin and global routing ended 0.3 ps short, so the detailed
route cost about 33 ps on the solver's load path, whose worst stage is an
RVT ``AO221x1`` driving 14 fF of routed wire with a 164 ps slew. The slew
pins sit on two ``INVx1`` drivers of long nets (65 um to an output port
buffer, 90 um), on a ``BUFx10`` with 92 loads and on the enables of nine
statistics clock gates. ``scan_in[3]`` reaches its chain's first flop with
no buffer, because the scan ports are made after the flow buffers the ports
and only the other 15 inputs got hold buffers from the repair.

The run ended after 63 minutes::

    FAIL  rtl          7 of 8 items passed, 3788 s
            fail pending/registers: nothing fails under the pending row ccp:rtl:registers: remove the row
            note: not a full proof: 2577 of 51577 compare points rest on 20000 random cycles
    SIGNOFF FAIL ccp (not signed off): 21 passed; failed: rtl, routing, drc, lvs, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed netlist of the synthesis with each MAC kept matches the RTL with
the retimed list. The five failed checks fail only on rows of run r09 that
nothing fails under, and those rows are removed, so the failing items left
are setup, data slew and the scan input's port buffer. ``runs/signoff.csv``
holds the figures that ``--record`` wrote from this run.

Not run
-------

- ``make eco`` on r14. Its setup half swaps flavours only, which may
  recover the 33 ps, and it resizes nothing for slew. A round with
  ``repair_design`` and upsizing, and a buffer on each scan input, is the
  next step, followed by a sign-off run on its database.
- ``make route-step`` has not run, so the recovery from DRT-1231 in
  ``flow/route_access.tcl`` has not been seen to work on this block.
- ``make bank-latency-fails`` and the other failing cases of the project
  checks were not run again on r14's routed database.
- ``make signoff`` has not been run as one command.
