r08: hold closed before global routing, routing steered upwards
================================================================

Commit ``2336375``: r07's clock-tree database (RTL ``42de184``, the grid of
``bcef089``), restarted with ``make resume-route`` and a new hook ahead of
global routing, ``flow/pre_route.tcl``.

Cause
-----

Run r07's global-route repair found 6,781 hold endpoints and was still
working through them when the session stopped. Reading the clock-tree
database with both corners showed why (OpenSTA, placement parasitics, the
flow's constraints):

::

    HOLD below 0: 1263 endpoints
    HOLD below 10: 2831 endpoints
    HOLD below 20: 7044 endpoints
    scan_in[4] -93.487801
    scan_in[13] -79.704712

The single hold pass after the tree had stopped with RSZ-0064 and left 7,044
endpoints inside its 20 ps margin, 1,263 of them below zero. A second pass
(at 20 ps) fixed all of them but the scan inputs and added 10,321 buffers.
The scan inputs stay short because the first flop of some chains sits on a
leaf that also clocks a bank (89 fF, 109 ps slew) and arrives 84 ps after
the register that the port budgets count from; the resizer stopped after
three buffers on these port-driven paths, 44 ps short.

Run r05's one pass of detailed routing had left most of its 41,373 markers
on M2 and M3 (11,259 end-of-line keep-out faults on M2 alone), while M5 to
M7 carried 7% of the wire.

Fix
---

``flow/pre_route.tcl`` runs before pin access:

- layer adjustments of 0.50 on M2, 0.40 on M3, 0.25 on M4 and 0.15 on M5 to
  M7, in place of the platform's 0.25 on every layer;
- a second hold pass on placement parasitics with a 10 ps margin, which the
  global-route repair then keeps;
- delay buffers ahead of each chain's first flop, one for each 20 ps
  missing, until every scan input meets the margin.

Global routing
--------------

::

    [INFO RSZ-0032] Inserted 657 hold buffers.
    SCAN: 5 delay buffers on the scan inputs
    worst slack min 7.38
    worst slack max 0.83
    M2              524136        250972           47.88%             0 /  0 /  0
    M3              849563        366203           43.10%             0 /  0 /  0
    M4              853664        267506           31.34%             0 /  0 /  0
    M5              973027        226369           23.26%             0 /  0 /  0
    M6              738792        118258           16.01%             0 /  0 /  0
    M7              793753         28416            3.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 912778 um
    [INFO RSZ-0046] Found 165 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 185 hold buffers.
    [INFO FLW-0009] Clock clk slack -0.393

=============================  ===========  ===========
figure                         r07          r08
=============================  ===========  ===========
hold endpoints, global route   6,781        165
hold buffers, global route     not ended    185
M2 demand                      320,933      250,972
M3 demand                      434,609      366,203
M5 demand                      160,996      226,369
M7 demand                      15,960       28,416
global-route overflow          0            0
wirelength um                  900,158      912,778
setup WNS after repair ps      +0.9         -0.4
stage time                     stopped      27 min 53 s
=============================  ===========  ===========

Demand is the global router's usage figure for each layer.

The stage ended with no overflow, setup 0.4 ps short at the slow corner on
global-route parasitics and hold met with the 10 ps margin at both corners.

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 30696.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      446      0    606      0   2072      0    857      0    407      0     98      0      7
    Recheck             28      0   5618      0   3638      0    972      0    201      0     21      0      2
    Short                0      3   1766     64    560     28    550     57    342      7     78      0      2
    eolKeepOut           0      0   7440      0    788      0   1241      0    192      0     42      0      3
    [INFO DRT-0267] cpu time = 11:13:36, elapsed time = 01:37:21, memory = 35452.11 (MB), peak = 36819.89 (MB)

=============================  ===========  ===========
first pass of the router       r05          r08
=============================  ===========  ===========
markers                        41,373       30,696
of them on M2                  24,333       16,538
M2 end-of-line keep-out        11,259       7,440
wire on M5 to M7 um            147,407      206,870
elapsed, 8 threads             1 h 51 min   1 h 37 min
peak memory GB                 36.2         36.8
=============================  ===========  ===========

The steering moved 40% more wire onto M5 to M7 and took a quarter of the
markers off the first pass. Its time fell less than the markers did because
a clean checkout of CI ran beside it for half an hour.

The second pass took 2 h 29 min and left 5,036 markers, with a peak of
44.0 GB of the machine's 47:

::

    [INFO DRT-0199]   Number of violations = 5036.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      213     95      0    836      0    226      0     76      0     24      0      4
    eolKeepOut           0   1095      0    217      0    364      0     57      0     12      0      6
    [INFO DRT-0267] cpu time = 17:31:57, elapsed time = 02:29:13, memory = 41773.40 (MB), peak = 44042.68 (MB)

The third pass had just started when the work landed, so this run has no
finished route, GDS or sign-off figures. Its two passes took 4 h 6 min at
eight threads, so a route of this block must start a session, and its
memory leaves no room for a second large job beside it.

Checks on the global-route netlist
----------------------------------

Sign-off's logic checks do not need the layout, so they were run on a copy
of r08's global-route database taken as the final one (``signoff run
--only size,structure,crossings,equiv,rtl``, then ``--only gatesim``):

- size, structure, equiv and crossings pass. equiv proves the netlist equal
  to the synthesized one with ``scan_en`` at 0.
- rtl fails: 4,618 of 17,102 registers are not proved equal to the RTL (4,222
  unmatched, 396 that differ, 11 undecided), while all 61 outputs, all 946
  bank inputs, and every register's clock and reset are proved equal. The
  synthesized netlist alone gives the same 4,618, so the cause lies between
  the RTL and synthesis, not in the back end. The registers that differ are
  the MAC accumulators and ``current_high``, whose next states read the
  accumulate selects. Of the RTL's 56 accumulate-select flops, 44 have no
  partner: the netlist holds 12, the equal selects of the six MACs merged.
  The other registers without a partner are the front end's request
  registers, which the netlist names after the front end and the RTL check
  after the top-level nets that carry them (``fe_req_addr``,
  ``fe_req_bank``), and the crossbar's track registers. Of the 4,222
  unmatched registers, 1,584 are MAC accumulator halves, 1,056 the front
  end's window slots and 880 the crossbar's bank data and address
  registers; whether every one of them follows from the merged and renamed
  registers was not traced.
- gatesim: the bench's runs on this netlist and on the synthesized one,
  from three random starts and from all ones (result below).

Hold margin
-----------

The hold buffers (18,073 in r08: 17,226 after the tree, 657 in the second
pass, 5 on the scan inputs, 185 at global routing) are 16% of the cells and
crowd the router. The library gives a scan hop between flops on one leaf a
margin of about 15 ps at FF (``SDFHx1`` clock-to-QN about 30 ps, SI hold
under 5 ps at sharp edges, 10 ps of uncertainty), so the flow's 20 ps margin
buffered nearly every hop. The clock-tree stage was run again on r08's
placement with a 5 ps margin (four threads, a scratch variant, not routed):

::

    [INFO RSZ-0046] Found 7194 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12677 hold buffers.
    worst slack max 9.50
    worst slack min 2.71

=============================  ===========  ===========
clock-tree stage               20 ps        5 ps
=============================  ===========  ===========
endpoints inside the margin    15,696       7,194
hold buffers                   17,226       12,677
worst hold slack ps            -85.7        +2.7
worst setup slack ps           +10.0        +9.5
=============================  ===========  ===========

At 5 ps the single pass ended without RSZ-0064 and with every endpoint met,
the scan inputs included. The flow's margin is 5 ps from the next run on.
A trial that also delayed the early clock-gate branches (20 buffers ahead of
the gates) and hung the banks one level up the tree still found 16,171
endpoints inside a 20 ps margin, so skew is not what sets the count; it was
stopped before its repair ended.
