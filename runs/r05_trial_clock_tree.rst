r05: clock tree and routing of the r04 placement
================================================

We took the placement of r04 (commit ``f8a466a``) on through the clock tree,
global routing and detailed routing as the variant ``trial``, to learn what
the later stages cost before the RTL was frozen. The flow was that of commit
``4fc859d``. The post-tree repair was the flow's own, with the constraints
read again once the tree was built. Global routing ran without its
incremental repair (``SKIP_INCREMENTAL_REPAIR=1``), to save time on a netlist
that was going to change.

Clock tree
----------

The tree builder put the 248 clock gates on a tree of their own and the 5,841
free registers on another, then built a small tree behind each gate::

    [INFO CTS-0098] Clock net "clk"         Sinks 248   Path depth 4 - 4
    [INFO CTS-0098] Clock net "clk_regs"    Sinks 6365  Path depth 6 - 7

Arrivals of the rising edge at the slow corner, measured on ``4_cts.odb``
with wires estimated from placement (an OpenROAD session that walks each
gate's output tree):

==================  =======  ===========  ===========  ===========
clock pins          count    min ps       mean ps      max ps
==================  =======  ===========  ===========  ===========
free registers      5,841    390.8        425.3        455.8
gated registers     9,622    386.9        424.4        468.8
clock gates         248      242.8        326.3        379.8
==================  =======  ===========  ===========  ===========

Gated and free registers are balanced to within 1 ps on the mean, and all
registers lie within 82 ps. The gates themselves are clocked about 100 ps
ahead of the registers, which shortens the enable paths into them by that
much. ``-balance_levels`` gave the same arrivals in a separate trial of the
tree alone and was not kept.

Repair after the tree
---------------------

::

    final |  0 |  2952 | 125 | 18 | 46 | +0.1% | -83.297 | -45028.3 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 14899 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16729 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -84.31
    worst slack min -81.56
    tns max -43368.54

Setup after the tree was -84.3 ps WNS and -43,369 ps TNS, the lanes' first
stage again at the top. Hold needed 16,729 buffers (5.3% of the area) at the
flow's 20 ps margin. Almost all of them sit on scan hops. We counted the hold
misses at the fast corner with no margin on a tree built without repair:
3,085 flop-to-flop scan hops miss, by 4 ps at the median, whether or not the
two flops share a leaf buffer, because the clock-to-output of ``SDFHx1`` at
the fast corner is shorter than its scan input's hold time plus the 10 ps of
uncertainty. Reordering the chains by leaf buffer would not remove them.

Two classes were left after the flow's repair, at the fast corner:

* the banks' inputs (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``), up to
  34 ps short of the SRAM's 50 ps hold time. Their setup slack at the slow
  corner is above 540 ps, so buffers fit there.
* the first flop of each chain in ``shift``, 52 ps short, because the scan
  inputs have no minimum delay beyond the port budget while the chain's first
  flop is clocked about 50 ps after the registers' mean arrival.

Both are left to the scripted ECO after routing.

Routing
-------

Global routing on M2 to M7 ended with no overflow (26% of the derated
resources used, 951 mm of wire; M2 43%, M3 42%, M4 27%, M5 19%, M6 13%,
M7 2%). The detailed router's first pass took 1 h 51 min at eight threads
(13 h 27 min of processor time) and held up to 36 GB. It left 41,373
markers, most of them on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2066      0    526      0    273      0     25
    Metal Spacing      404      0    989      0   2733      0    776      0    379
    Recheck             36      0   6380      0   4254      0    998      0    130
    Short                0      2   3639    153   1151     34    566     45    213
    eolKeepOut           0      0  11259      0   1735      0   1327      0    144
    Total wire length = 759684 um.
    Total number of vias = 1269281.

The second pass ran at about ten minutes for each tenth of the die, so the
router would have needed well over two more hours. We stopped it at 16:45,
after 20% of the second pass, because it could not end in time to be judged,
and because the netlist it routed had been replaced by the frozen RTL. The
markers on M2 are end-of-line and short faults between cell pins and the
first wires above them, which point at pin access in dense rows rather than
at a lack of tracks, since global routing found room everywhere.

======================  ===========  ===========
figure                  r04 placed   r05 tree
======================  ===========  ===========
WNS ps, slow corner     -124.1       -84.3
TNS ps, slow corner     -24,910      -43,369
hold buffers            none         16,729
overflow                0.28%        0 (global route)
router markers          n/a          41,373 after the first pass
======================  ===========  ===========

Not judged in this run: extracted timing, DRC, IR drop and the sign-off
checks, which need the routed database. The run told us that detailed
routing of the block needs about three hours at eight threads and 36 GB, so
it must start early in a working session.
