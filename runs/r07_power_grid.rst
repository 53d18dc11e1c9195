r07: the frozen RTL on the stronger power grid
==============================================

Commit ``bcef089``: the RTL of ``42de184`` with the grid that r06's drop
estimate asked for (M7 straps every 10.8 um, M5 straps every 1.08 um over the
banks, tied to M6). The flow restarted from the synthesized netlist of r06
(``make resume-floorplan``, then ``resume-place`` and ``resume-cts``).

Placement
---------

::

    [INFO GPL-0042] Number of overflowed tiles: 486 (0.40%)
    worst slack max -8.82
    tns max -123.51

The placer's congestion estimate rose from 0.15% to 0.40% of its tiles with
the denser straps. Setup with ideal clocks is 8.8 ps short, on the same
unit-writer control path as in r06. ``make check-floorplan`` passes every
rule (utilization 55.9%, farthest port register 40.3 um from its pin).

Clock tree
----------

::

    [INFO RSZ-0032] Inserted 17226 hold buffers.
    worst slack max 10.01
    worst slack min -85.66
    tns max 0.00

Setup meets the flow's 10 ps margin after the tree. The hold miss left is the
path from ``scan_in`` to the first flop of a chain, as in r05 and r06.

=====================  ===========  ===========
figure                 r06          r07
=====================  ===========  ===========
placed WNS ps          -10.6        -8.8
placed TNS ps          -298         -124
GPL overflowed tiles   0.15%        0.40%
WNS after tree ps      +9.3         +10.0
hold buffers           12,015       17,226
worst hold ps          -94.1        -85.7
WNS at global route    not run      +0.9
=====================  ===========  ===========

Checks on the clock-tree database
---------------------------------

======================  ==========================================================
check                   result
======================  ==========================================================
``clock-report``        registers 399.2 to 523.8 ps (mean 456.5, skew 124.6 ps),
                        banks 46.5 ps after the registers on the mean;
                        utilization 61.1% with the hold buffers
``return-slack``        444.4 to 569.2 ps over the 22 banks
``slvt-share``          9.5% of 108,760 cells, hold buffers included
static drop estimate    12.4 mV (1.8%) on VDD, 15.1 mV (2.2%) on VSS
======================  ==========================================================

The drop estimate is the one of r06 (OpenROAD's analysis, every net at an
activity of 0.2, the typical corner, wires estimated from placement, 5 mW
for each bank), now on the grid as the flow built it; it agrees with the
rebuilt grid of r06's trial (12.3 and 15.0 mV).

Global routing
--------------

::

    M2   790472   320933   40.60%   0 / 0 / 0
    M3  1109651   434609   39.17%   0 / 0 / 0
    M5   869118   160996   18.52%   0 / 0 / 0
    M7   691701    15960    2.31%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 900158 um
    final | 0 | 119 | 114 | 0 | 17 | +0.0% | 0.915 | -38460.6 | 0.0 | 2 | ...
    [INFO RSZ-0046] Found 6781 endpoints with hold violations.

Global routing found no overflow on any layer with the denser straps. With
global-route parasitics, setup started 21.4 ps short on 391 endpoints, and
the flow's repair brought it to +0.9 ps with no failing endpoint (short of its
own 10 ps margin). Hold then missed on 6,781 endpoints, by up to 91.1 ps at
the chain inputs, and the hold repair was still running when the session
ended, so no ``5_1_grt.odb`` was written. Detailed routing was not started:
it takes about three hours at eight threads (run r05) and could not end in
this session. The restart point is r07's ``4_cts.odb``.
