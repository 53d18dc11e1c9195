r12: the clock plan, banks on their own buffers, chains along the tree
======================================================================

Commit ``478f08d``'s design (RTL ``42de184``) from synthesis in the variant
``r12``, eight threads: synthesis, floorplan and placement as committed,
then the clock-tree stage with the changes below, judged at the tree stage
before global routing. The trials ran from r12's placement in scratch
sessions of four threads that build the tree and stop before repair. The
tree stage of the flow was then run in full as ``r13`` (the same stage with
the tap buffers renamed, see below).

Cause
-----

Run r10's tree stage inserted 11,650 hold buffers, and the flow of commit
``478f08d`` run again on r12's placement (a scratch variant) inserted
11,871 and still left hold 31.1 ps short (RSZ-0064). We classed each
buffer by the pin that it finally drives::

    HOLD before repair: 5535 scan endpoints under 5 ps, worst -104.823730
    HOLD before repair: 820 bank endpoints under 5 ps, worst -47.529812
    HOLD before repair: 351 functional endpoints under 5 ps, worst -59.355938
    HOLD clock-tree stage: 8187 buffers on scan paths
    HOLD clock-tree stage: 829 buffers on bank paths
    HOLD clock-tree stage: 2855 buffers on functional paths

Two causes account for most of them:

- The chains were stitched by location after global placement, so a chain
  crossed leaf groups at almost every other hop, and the hops between groups
  whose paths split high in the tree missed hold at FF by up to 105 ps.
- The banks were hung on the nearest leaf net after the tree, and so were
  clocked with or after their request registers; the SRAM's 50 ps input hold
  then needed buffers on 820 bank inputs.

A third showed in the first tree stage of r12 (stopped in its setup repair
after 460 passes): the builder puts the 316 clock gates on a tree of their
own and clocks them about 200 ps ahead of the registers, by the gate's delay
and the two buffer levels behind it, which every enable path loses. The
front-end window gate's enable stayed 154 ps short::

    460* | 0 | 349 | 85 | 0 | 30 | +0.0% | -154.171 | -54464.5 | ... | u_frontend.u_window_gate.u_icg/ENA

Fix
---

- ``flow/pre_cts.tcl``: the 316 clock gates become ``ICGx5_ASAP7_75t_L``
  before the tree is built (enable slack -100.8 to -56.2 ps at the tree,
  trials c and e).
- ``flow/config.mk``: leaf groups of up to 40 registers within 50 um
  (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).
- ``flow/bank_clocks.tcl``: each bank's clock pin gets a ``BUFx4`` beside
  it, fed by a ``BUFx6f`` at a tap on the gates' tree that climbs until the
  bank's inputs meet hold at FF by 12 ps. The reconnection to leaf nets is
  gone.
- ``flow/scan_order.tcl``: the chains are stitched again along the built
  tree, leaf group by leaf group with siblings in turn, before the repair.
  Each ``scan_out`` buffer moves next to its chain's last flop.
- ``flow/hold_classes.tcl``: hold misses before the repair and hold buffers
  after it, by class, in the stage log.

Trials
------

Each trial built a tree from r12's placement and counted the endpoints under
the 5 ps hold margin at both corners, first with the chains by location, then
after the bank buffers and the tree order. Setup is the worst slack at the
tree before any repair.

=====  ===========================  ==========  =========  ======  ======  ==========
trial  change                       setup ps    scan       bank    funct.  note
=====  ===========================  ==========  =========  ======  ======  ==========
c      stock tree, ICGx1            -134.4      5,512/46   0/0     348/675 taps on trunks
a      ICGx5                        -134.4      5,233/33   0/0     584/538 taps on trunks
b      ICGx5, tree on root only     -369.0      5,446/973  0/0     2,589   rejected
e      ICGx5, taps on gates' tree   -134.4      5,233/41   0/0     584/1,632
d      e, leaf groups of 40         -124.6      5,156/35   0/140   432/1,316
f      banks left on the clock net  -134.4      6,147      802     514     rejected
g      d, tap buffers               -124.6      5,156/36   0/0     432/526 kept
=====  ===========================  ==========  =========  ======  ======  ==========

Ordering the chains along the tree took the scan hops under the margin from
about 5,200 to 33-46 in every trial. The bank taps of trials c to e hung up
to nine banks' wires on one trunk net, which made half of the tree arrive
late and doubled the functional misses; a buffer at the tap (trial g) kept
them at 526. Left on the clock net during the tree (trial f), the banks were
clocked after their registers and 802 bank inputs missed hold. Built on the
root net only (trial b), the gates' own nets got no tree and the registers
behind them arrived up to 300 ps late.

The tree stage
--------------

::

    CTS: 316 clock gates set to ICGx5_ASAP7_75t_L
    Scan: 16570 flops in 1193 leaf groups, 16 chains, 1191 hops between groups, 0 unused nets removed
    HOLD before repair: 36 scan endpoints under 5 ps, worst -59.027615
    HOLD before repair: 0 bank endpoints under 5 ps, worst
    HOLD before repair: 526 functional endpoints under 5 ps, worst -53.189732
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 863 hold buffers.
    HOLD clock-tree stage: 47 buffers on scan paths
    HOLD clock-tree stage: 0 buffers on bank paths
    HOLD clock-tree stage: 816 buffers on functional paths
    worst slack max -16.38
    worst slack min 4.70

============================  ==================  ==================
figure, tree stage            478f08d's flow      r12
============================  ==================  ==================
hold misses under 5 ps        6,706               562
hold buffers                  11,871              863
  on scan hops                8,187               47
  on bank inputs              829                 0
  on functional paths         2,855               816
hold after repair             -31.1 ps            +4.7 ps
setup after repair            not run             -16.4 ps (1 endpoint)
clock buffers                 4,684 (trial c)     3,306
stage time                    not run             10 min 48 s
============================  ==================  ==================

The one setup miss is ``u_stats.g_plain[7].g_group[0].entry_value[35]``, in
the statistics unit's plain entries, where run r10's tree stage also stopped.

Clock report
------------

``make clock-report`` on r12's tree database, wires estimated from the
placement with clock wires on M5 as the flow estimates them:

==========================  ==================  ==================
clock pins                  SS ps               FF ps
==========================  ==================  ==================
registers, insertion        443.7 to 513.2      243.2 to 286.8
registers, skew             69.5                43.6
free-running, skew          47.8                24.9
gated, skew                 69.5                43.6
banks, insertion            360.4 to 414.8      184.4 to 217.5
bank lead over requests     64.0 to 125.6       49.1 to 83.3
bank input hold             not reported        +11.3 to +41.1
==========================  ==================  ==================

Without the M5 clock wire estimate the report read the platform's
51 ohm/um clock wires, and the same database showed leads of 27.5 to
78.7 ps and bank input hold down to -20.8 ps at FF. The report now makes
the same estimate as the flow; the extracted figures after routing decide.

r13: flops sized in the repair
------------------------------

The setup miss of the tree stage is on an accumulate path of the statistics
unit's plain entries: ``u_stats.plain_addend[254]`` drives five loads with
``SDFHx1`` (103.8 ps clock-to-QN at SS into 7.2 fF), then a ripple of eight
``MAJx2`` and a chain of ORs, into a register whose gate's group the tree
clocks 65 ps before the launching register. The repair could size neither
flop, because the scan flops are on the list of cells that synthesis must
not map to, and the flow applies that list to every repair.
``flow/post_cts.tcl`` and ``flow/eco.tcl`` now take ``SDFH*`` off the list
for their repairs (``SDFHx2`` to ``x4`` share the pins of ``SDFHx1``).

``r13`` ran the tree stage again from r12's placement, with that change and
the tap buffers renamed::

    [INFO RSZ-0051] Resized 444 instances: 73 up, 0 up match, 0 down, 371 VT
    HOLD clock-tree stage: 48 buffers on scan paths
    HOLD clock-tree stage: 0 buffers on bank paths
    HOLD clock-tree stage: 822 buffers on functional paths
    worst slack max 10.04
    worst slack min 4.76

Setup now meets the 10 ps margin at the tree stage, with 870 hold buffers.
The flow's own log of this stage was lost: a first ``r13`` start, stopped
by hand, left its tool running, which wrote into the same log and moved the
stage's log file away, so the stage ended with an error after writing
``4_1_cts.odb``. The database was copied to ``4_cts.odb`` by hand, as the
flow would have, and the figures above are from the stage's output.

Return slack
------------

``make return-slack`` on r13's global-route database (clocks propagated,
wires estimated from placement, slow corner with 5% OCV): every bank has
its path and the farthest meets a one-cycle return with room to spare.

====  ======  =============  =============  ===========  ========
bank  orient  rd_out pin um  register D um  distance um  slack ps
====  ======  =============  =============  ===========  ========
8     MX      18.9, 26.9     50.8, 129.5    134.4        643.1
19    MX      155.9, 27.5    119.9, 89.0    97.4         647.9
15    R180    138.3, 28.5    76.9, 91.1     124.0        654.3
14    MX      121.6, 32.2    84.7, 120.6    125.3        655.2
3     MY      69.8, 170.7    70.8, 109.2    62.5         737.8
====  ======  =============  =============  ===========  ========

The bank lead adds to these paths: on the placement with ideal clocks
(the verification document, Return slack) bank 8 had 587.5 ps.

r13: global route and the router's first pass
---------------------------------------------

::

    M2              523088        285077           54.50%             0 /  0 /  0
    M3              849563        433548           51.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1037945 um
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0009] Clock clk slack -0.318
    [INFO DRT-0199]   Number of violations = 31736.
    [INFO DRT-0267] cpu time = 04:03:12, elapsed time = 00:31:48, memory = 33757.55 (MB), peak = 35203.93 (MB)

=============================  ============  ============
figure                         r10           r13
=============================  ============  ============
hold buffers, tree stage       11,650        870
hold buffers, before routing   2,185         44
hold buffers, global route     294           51
cells at global route          117,942       104,065
tiles of 5 um >= 80% / 90%     23 / 1        6 / 0
M2 demand                      291,194       285,077
wirelength um                  1,029,177     1,037,945
setup after repair ps          -13.9         -0.3
global-route stage             38 min 35 s   10 min 53 s
router's first pass            not run       31 min 48 s
markers after the first pass   not run       31,736
=============================  ============  ============

The tile counts of r13 come from a new count (cell area per 5 um tile of the
core, tiles touching a bank left out) that was not run on r10's database,
which is gone; its median is 0.509 and its 99th percentile 0.769. The first
pass took a third of r09's time (1 h 46 min), yet left about as many
markers (r09: 30,696), most of them M2 end-of-line keep-outs (8,892), the
pass's rechecks (5,931 on M2) and M2 shorts (1,898), which later passes
clear.

The router keeps no checkpoint, and its passes over the whole block took
longer than a session in run r08, so we tried to route in steps:
``make route-start ROUTE_PASSES=1`` ran the first pass and saved
``5_2_route.odb``, and a second session loaded that database and ran the
router on it again. It skipped track assignment and the initial route, took
7 minutes to reach a fifth of its first pass, and then stopped::

    [ERROR DRT-1231] Pin u_solver.g_storage\[1\].g_lower\[12\].entry_value\[16\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_sequencer.current_state\[1\]$_SDFFE_PP0P_/D does not have access point
    Error: route_step.tcl, 10 DRT-1231

Eight pins had lost their access to the wires already there. Clearing
those nets' wires and running again may get past it, but every try costs a
load and part of a pass, and it was not tried. The installed router does
not go on from a saved route as it stands, so the step script was not kept,
and the route was started again from the global route with the router's
full schedule (``make route-start``, ROUTE_PASSES at its default of 64).
Its first pass again left 31,736 markers in 32 minutes, and the second had
9,657 at 80% of the block, 50 minutes later, when the machine was shut down
and the run ended with it. This flow was run again as r14
(runs/r14_route.rst), which built the same database again from a clean
checkout.

Not checked
-----------

- The scan flush on r12's tree database failed to compile: the tap buffer
  and its net had the same name (``bank_clock_tap_N``), which Verilog does
  not allow. The buffer is now ``bank_clock_tap_buffer_N``, and ``r13``
  runs the tree stage again with that name.
- Clock wires are estimated on M5. Global routing does not hold clock nets
  to M5 and above, so the extracted insertion will differ.
- The hold pass before global routing (``flow/pre_route.tcl``) runs in a
  session of its own, which estimates clock wires at the platform's
  51 ohm/um rather than on M5; some of its 44 buffers went to bank inputs
  (bank 10's ``addr_in`` and ``wd_in``) that the tree stage's estimate did
  not need. It was left as it is for r13.
- The tile count of r10 and r13 is not the same script, see above.
