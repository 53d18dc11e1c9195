r10: padded cells and kept MACs, to global routing
==================================================

Commit ``f909331`` (RTL ``42de184``), the whole flow from synthesis in the
variant ``r10`` (``make cts VARIANT=r10``, then the flow's ``do-5_1_grt``),
eight threads, beside the router of run r09. Stopped after global routing,
for the router to start a session.

Cause
-----

The router's first pass over run r08's global route left 30,696 markers
(16,538 on M2) and took 1 h 37 min; its second took 2 h 29 min and left
5,036, at a peak of 44 GB. A count of cell area in tiles of 5 um
(``openroad -python`` on the saved databases, banks left out) shows where
the cells crowd:

=============================  ===========  ===========  ===========
database of r08's chain        median       99th pct.    tiles >= 80% / 90%
=============================  ===========  ===========  ===========
placement (``3_place``)        0.556        0.705        2 / 1
clock tree (``4_cts``)         0.600        0.915        72 / 19
global route (``5_1_grt``)     0.607        0.948        111 / 40
=============================  ===========  ===========  ===========

The placer leaves no tile fuller than about 70%; the hold and repair
buffers of the clock-tree stage (about 20,000 cells) are then legalized into
the gaps next to their endpoints, and fill some tiles to 90% and more.
Abutted cells there leave M2 no room between their pins, which is where the
end-of-line keep-out and spacing markers of the first pass lie.

Separately, the ``rtl`` check could not prove 4,618 registers of r08's
netlist (see ``doc/verification.rst``, Netlists): flat synthesis had merged
the equal selects of the six MACs.

Fix
---

- ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1: a site of padding on each
  side of every cell, in global placement and in every legalization after
  it (the flow's own, and those of ``flow/pre_route.tcl`` and
  ``flow/eco.tcl``, which now set the same padding).
- ``SYNTH_KEEP_MODULES`` keeps each MAC a module of its own (93,932 cells
  against 90,064 flat).
- ``signoff/ccp_retimed.toml`` lists the 223 RTL registers that synthesis
  merged or removed (``scripts/retimed_list.py``).

Trial
-----

The padding alone was first tried from r08's floorplan (flat netlist, the
5 ps hold margin; a scratch variant), through global routing:

=============================  ===========  ===========  ===========
figure                         r08          padded       r10
=============================  ===========  ===========  ===========
cells at global route          119,415      114,449      117,942
tiles >= 80% / 90%             111 / 40     18 / 1       23 / 1
99th percentile                0.948        0.813        0.833
hold buffers, clock tree       17,226       13,153       11,650
setup after clock tree ps      +10.0        +9.4         -3.1
M2 demand                      250,972      283,149      291,194
M3 demand                      366,203      410,929      422,090
global-route overflow          0            0            0
wirelength um                  912,778      975,021      1,029,177
setup WNS after repair ps      -0.4         +9.0         -13.9
global-route stage             27 min 53 s  24 min 13 s  38 min 35 s
=============================  ===========  ===========  ===========

r08's clock tree used the 20 ps hold margin, the other two 5 ps. The
padded placement spreads the cells further, so wire and M2 demand rise
(7% and 13% in the trial), while no tile but one passes 90%.

r10 itself
----------

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |     411 |      255 |      1 |    49 |    +0.1% |   -1.694 | ...
    [INFO RSZ-0032] Inserted 11650 hold buffers.
    worst slack max -3.10
    worst slack min 1.95
    [INFO RSZ-0032] Inserted 2185 hold buffers.
    worst slack min 4.72
    worst slack max -10.80
    M2              523145        291194           55.66%             0 /  0 /  0
    M3              849563        422090           49.68%             0 /  0 /  0
    M7              793753         26616            3.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1029177 um
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 294 hold buffers.
    [INFO FLW-0009] Clock clk slack -13.944

The clock-tree stage's setup repair stopped 1.7 ps short (RSZ-0062, three
endpoints in the statistics unit's plain entries), and its hold buffers
took that to -3.1 ps. The second hold pass before global routing added
2,185 buffers (619 in the trial, 657 in r08) and the global-route repair
ended 13.9 ps short of setup at the slow corner. The trial, from the flat
netlist, ended 9.0 ps over; the MACs kept as modules and the resulting
placement are the difference, which was not traced further in this run.
