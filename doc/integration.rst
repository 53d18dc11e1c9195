Integration notes
=================

The chip receives ``ccp`` as one hardened block and places one instance in
each of its two decoder pipes. The outline is 199.8 um square. It was fixed
at RTL freeze together with the pins, and neither changes from here on. The
signal pins are on M4 (west and east edges) and M5 (north and south edges),
and the supply pins ``VDD`` and ``VSS`` are M9 straps. The ports and their
budgets are given in :doc:`interface`, the floorplan and clocking in
:doc:`ccp`.

Three releases of the block have views, each written by ``make views`` from
the database that sign-off passed, with its own extraction:

=======  ==============  =========  ============  ======================
release  database        sign-off   flow commit   views
=======  ==============  =========  ============  ======================
1.0      ``base_eco``    run r15    ``4f5f1c5``   ``build/views/1.0/``
1.1      ``base_eco11``  run r17    ``8711a78``   ``build/views/1.1/``
2.0      ``fast_fix``    run r22    ``45ec343``   ``build/views/2.0/``
=======  ==============  =========  ============  ======================

Release 2.0 is the 1.12 GHz grade: release 1.1's function, outline, pins and
floorplan, placed, clocked and routed anew at 892 ps
(:doc:`../runs/r19_fast_first`, :doc:`../runs/r22_fast_fix`). Its views read
the grade's constraints, which ``make fast-design`` writes into
``build/fast/`` as release 1.1's with only the period changed, so run ``make
fast-design`` before ``make views VIEW_RELEASE=2.0``. ``make views
VIEW_RELEASE=2.0 -j 3 NUM_CORES=4`` on ``fast_fix`` (from commit ``d739492``
with this paragraph uncommitted) wrote the 24 views in 914 s. The timing
reports give a worst setup slack in the functional mode of 10.0 ps at SS,
122.5 ps at TT and 178.1 ps at FF, and a worst hold slack of 12.6, 9.2 and
1.1 ps; in shift 6,656.4, 6,759.3 and 6,806.1 ps setup, hold as in the
functional mode; each equals sign-off's on run r22 to the report's 0.1 ps.
The static drop report (activity 0.2 on every net) gives 2.67% on ``VDD``
and 2.92% on ``VSS`` (release 1.1's views: 1.83% and 2.23%), each worst at
the solver's clock buffers in the south-west corner (at x 17 um, y 21 um)
instead of bank 18; sign-off's workload figures of run r22, 1.16% and 1.41%,
are the measure against the specification's 3%. The pins, outline and
orientation are frozen to release 1.1's by sign-off's frozen check (run
r22); the views of 1.0 and 1.1 were not in this build to compare files with.

Release 1.1 adds the RESERVED bit of ERROR by a functional ECO on the
release 1.0 database (:doc:`../runs/r15_rebuild` for release 1.0,
:doc:`../runs/r15_eco11` for the ECO and run r17). The outline, the pins,
``ccp.lef`` and ``ccp_pins.txt`` are the same in both, and so are the
constraints, because no patch of ``eco/`` touches ``constraints/``.
``make views`` writes release 1.1's views unless ``VIEW_RELEASE`` names
1.0 (see Hand-off views), and the figures on this page are release 1.1's,
from its views, unless a line names another release or run.

The timing reports of release 1.1 give a worst setup slack in the
functional mode of 4.5 ps at SS, 174.2 ps at TT and 234.7 ps at FF, and a
worst hold slack of 10.8, 3.8 and 1.1 ps, each equal to sign-off's on run
r17. Release 1.0's views gave 4.5, 174.0 and 234.2 ps, and 16.6, 8.9 and
0.6 ps. The static drop report gives 1.83% on ``VDD`` and 2.23% on ``VSS``
in both releases, both at bank 18.

Pins
----

``ccp_pins.txt`` lists every signal pin: name, direction, edge, layer, the
centre of its shape and the shape's size in um, in the form that
``place_pin`` takes (``-location {x y} -pin_size {dx dy}``). The edges run
clockwise from the north, and the pins along each edge from west to east or
from south to north. Coordinates are those of the block in R0, with the
origin at its lower left corner.

=========  =====  =====  ====  ==========================
interface  edge   layer  pins  span along the edge (um)
=========  =====  =====  ====  ==========================
``desc_``  north  M5     66    29.2 to 91.6
``reg_``   north  M5     79    95.7 to 170.6
``pred_``  east   M4     26    66.2 to 90.2
``ret_``   east   M4     42    94.2 to 133.6
``clk``    south  M5     1     99.9
``rst_n``  south  M5     1     101.9
``scan_``  south  M5     33    4.4 to 195.4
``unit_``  west   M4     82    61.0 to 138.8
=========  =====  =====  ====  ==========================

The pins of one interface stand 0.96 um apart, except where an M5 pin steps
aside to keep clear of an M5 supply strap. Each pin is a 0.5 um stub reaching
in from the die edge, 24 nm wide, on a routing track of its layer (offset
12 nm, pitch 48 nm from the block's origin). ``desc_data[63:20]`` are
reserved. In release 1.0 nothing reads them, so they have pins but no
timing arcs. In release 1.1 they set the RESERVED flag, which is
registered with the other descriptor boundary registers, so they are timed
like every other input and have arcs in the Liberty models.

The 330 signal pins of the table and ``VDD`` and ``VSS`` are the 332 pins
of ``ccp.lef``. The LEF blocks every layer from M1 to M9 over the whole
outline, so the chip routes nothing across the block and reaches each pin
from outside the die on the pin's own layer.

Supply pins and grid
--------------------

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 straps every
10.8 um, and M8 (horizontal) and M9 (vertical) straps of 1.6 um every
10.8 um. The M9 straps are the supply pins: 18 ``VDD`` straps from x = 4.55
to 189.75 um and 19 ``VSS`` straps from x = 2.55 to 198.55 um, each running
from y = 1.34 to 198.46 um. Over the banks, M5 straps every 1.08 um take the
current down to each bank's M4 supply pins.

The chip feeds the block from above, on the Pad layer through V9 vias onto
the M9 straps, and must reach every strap of both nets. The block's static
drop is counted from the M9 straps, so whatever the chip's own grid and bumps
lose on the way to them adds to it.

Port timing
-----------

Every port is registered at the boundary (see :doc:`interface`). The
constraints give each interface an outside delay in both directions, the
time that the chip may spend between a pipe register and the block's pin.
It counts from the clock edge as it reaches the block's flops, at their mean
arrival, which is the reference that sign-off judges the budgets from.

=========  ===========  ====================  ====================
interface  budget (ps)  inputs, setup / hold  outputs, setup / hold
=========  ===========  ====================  ====================
``unit_``  380          203.3 / 11.2          352.9 / 64.3
``desc_``  420          179.8 / 2.9           258.4 / 91.8
``reg_``   510          97.3 / 1.7            101.9 / 58.2
``ret_``   470          77.9 / 16.4           246.8 / 78.3
``pred_``  470          108.0 / 18.1          264.6 / 47.2
``rst_n``  510          60.9 / 51.2
``scan_``  3,000        6,626.8 / 1.1         6,728.6 / 52.6
=========  ===========  ====================  ====================

The table gives the slack inside the block with each budget spent outside,
setup at the slow corner and hold at the fast one, in ps, from the timing
reports of release 1.1 (run r17). The scan ports are timed in the shift
mode, and in the functional mode they keep the reset pin's 510 ps. The
outside hold budget is 0 for every port. The block meets hold on its inputs
with data that changes right at the clock edge, and the chip's path from an
output pin to its register must cover that register's hold time on its own.

Release 1.0's reports (run r15) differ by 0.3 to 0.6 ps in most entries.
The constraints chose another register at the same mean arrival as the
budgets' reference, and its early and late arrivals differ from the old
one's by 0.3 to 0.5 ps. Three entries changed with the ECO, as sessions on
both databases at SS and FF showed:

- ``desc_`` input hold, 8.8 ps in release 1.0: the worst path now runs from
  a reserved bit to the new flag (``desc_data[60]`` to
  ``u_sequencer.boundary_reserved``, 2.9 ps), while release 1.0's worst
  path (``desc_data[2]`` to ``u_sequencer.arriving_block[28]``) has 9.1 ps.
- ``desc_`` input setup, 177.6 ps in release 1.0: on that path
  (``desc_data[5]`` to ``u_sequencer.arriving_block[31]``) the clock of
  the capturing flop arrives 1.9 ps later and its setup time is 1.3 ps
  shorter, so it has 180.4 ps, and the worst is now ``desc_valid`` at
  179.8 ps.
- ``reg_`` output hold, 68.4 ps in release 1.0: the ECO took a load off
  the inverter between the ``reg_rdata[2]`` register and its output buffer
  (11.7 fF down to 1.9 fF), so that path is 23 ps faster and its slack went
  from 82.2 to 58.2 ps, the worst of the interface.

The Liberty models carry the same boundary as arcs on the ``clk`` pin: setup
and hold for each input, and clock-to-output for each output over loads of
1.44 to 92.16 fF. These arcs contain the block's tree, with its 5% derates
(10% on the banks) and without a driving cell, so the chip adds the cell
that drives each pin. Some arcs of release 1.1's models (the larger of
rise and fall, and for the tree paths the smaller of the minimum and the
larger of the maximum):

==============================================  ======  =======  ======
arc (ps)                                        slow    typical  fast
==============================================  ======  =======  ======
``pred_data[17]``, clock-to-output at 1.44 fF   464.2   342.1    271.6
``scan_out[8]``, clock-to-output at 1.44 fF     466.7   354.1    291.1
``scan_en``, setup                              401.6   312.8    270.4
``clk``, ``min_clock_tree_path``                208.0   160.9    131.9
``clk``, ``max_clock_tree_path``                426.0   309.2    244.7
==============================================  ======  =======  ======

Release 1.0's models (runs r14_eco and r15 alike) give these five arcs
within 0.6 ps, but the ECO moved others, so the chip times each release
with its own models. At SS the clock-to-output of ``reg_rdata[2]`` fell
from 537.2 to 474.1 ps at 1.44 fF (the lighter inverter load above), that
of ``reg_rdata[16]``, ``[17]`` and ``[22]`` by 5 to 13 ps, the setup and
hold arcs of some ``reg_addr`` and ``desc_data[19:0]`` bits moved by up to
4.3 ps, and ``desc_data[63:20]`` have arcs only in release 1.1.

Clock insertion and latency
---------------------------

The clock enters at the south centre and reaches the flops and the banks
through the block's own tree. The banks are clocked ahead of the flops that
drive their inputs, because the SRAM input hold needs that lead at the fast
corner (see :doc:`ccp`, Clock tree). The timing reports give the insertion
from the ``clk`` pin at each corner, early and late with the derates:

========  ================  ================  ================  ================
corner    flops, early min  flops, mean       flops, late max   banks, early min
          (ps)              arrival (ps)      (ps)              and late max (ps)
========  ================  ================  ================  ================
slow      334.8             402.6             477.5             259.7, 351.3
typical   244.3             293.6             347.2             188.9, 252.4
fast      193.3             232.1             273.8             147.5, 196.6
========  ================  ================  ================  ================

The table is release 1.1's, whose 16,572 flops are release 1.0's 16,570
and the two that the ECO added. Release 1.0 had a late maximum 0.1 to
0.3 ps lower and, at FF, an early minimum at the banks of 146.9 ps. The
mean arrival at the flops (midway between early and late, averaged over all
flops) is the reference of every port budget. The chip must therefore clock
each block's ``clk`` pin that much earlier than the pipe registers that
talk to it. The insertion scales with the corner (402.6 ps at
SS is 1.73 times 232.1 ps at FF), while the wire delay in the chip's own tree
does not, so the chip checks the balance at SS and at FF.

Note that the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk`` are not the flops' arrivals of the reports (208.0 and 426.0 ps at
SS, against flops from 334.8 to 477.5 ps and a mean of 402.6 ps). A chip
tree that is balanced to them, as a tree builder does when it reads a
macro's insertion from its Liberty, clocks the block off the budgets'
reference, so the chip takes the mean arrival from the timing report
instead. In chip timing the block then needs no
latency of its own, whether it is read as the Liberty model or as
``ccp.v`` with its SPEF, because both contain the tree.

The two instances
-----------------

Both instances are the same block with the same views. For flat timing of
the chip, ``ccp.v`` is read once and each instance gets the corner's SPEF
by ``read_spef -path INSTANCE``.

- Each instance is placed with its origin on a multiple of 48 nm in x and
  y, so that its M4 and M5 pins fall on the chip's tracks. The outline is
  an odd number of half tracks wide, so an instance mirrored about the y
  axis (``MY``) also keeps its pins on the tracks. It then has ``unit_`` on
  the east edge and ``ret_`` and ``pred_`` on the west edge.
- No cell or wire of the chip may lie over the outline on M1 to M9, apart
  from the V9 vias onto the supply straps, and every pin is reached from
  outside the die on its own layer. The west and east
  interfaces need about 80 um and 70 um of edge, the north ones about
  140 um, and the south pins spread over the whole edge.
- The chip feeds every M9 strap of each instance from above (see Supply
  pins and grid).
- The ``clk`` pin of each instance is balanced against the registers of its
  own pipe, to the mean arrival of the table above. The two pipes may
  differ, but no path joins the two instances.
- The outline, the pins and the supply straps stay as they are at RTL
  freeze, so a chip floorplan made from ``ccp.lef`` and ``ccp_pins.txt``
  holds for every later database.

Static drop
-----------

``ccp_ir.rpt`` gives the block's static drop at the typical corner
(0.70 V), in the functional mode, with every net switching at 0.2 of the
clock and each bank at its own power plus the specification's 2 mW. Each
net is fed over all of its M9 straps. On release 1.1 (run r17) the
analysis counted 185 mW (110.2 mW in the banks), and the worst drop was
12.8 mV (1.83%) on ``VDD`` and 15.6 mV (2.23%) on ``VSS``, both at bank 18
in the north-east, the same as on release 1.0 (runs r14_eco and r15).
Sign-off's own figure, with the workload's activity (132.3 mW on run r17),
was 1.17% on ``VDD`` (at a bank clock buffer) and 1.34% on ``VSS`` (at
bank 18) on runs r14 and r17. The report's activity of 0.2 on every net
draws more current than the workload, hence its larger drop.

The specification holds each rail to 3% of the supply, and in the chip the
drops of the levels add. The block's share of the chip's budget is its own
worst drop, so the chip's grid and bumps must keep the drop at the M9
straps within the chip's budget less that share, on each rail.

Hand-off views
--------------

``make views`` writes the views of one release, chosen by ``VIEW_RELEASE``
(``1.1`` unless given, the newest release that sign-off passed). It reads
that release's database (``6_final.odb`` and ``6_final.gds`` of
``build/ccp/results/asap7/ccp/base_eco`` for ``1.0`` and of ``base_eco11``
for ``1.1``) and writes into ``build/views/$(VIEW_RELEASE)/``, or into the
folder that ``VIEWS`` names::

    make views                    # release 1.1, into build/views/1.1/
    make views VIEW_RELEASE=1.0   # release 1.0, into build/views/1.0/
    make views VIEW_RELEASE=2.0   # release 2.0, into build/views/2.0/

Any other value of ``VIEW_RELEASE`` stops make before it runs anything.
Each file is a make target of its own, so one view can be rebuilt alone, for
example ``make build/views/1.1/ccp_fast.lib``. ``VIEW_ODB`` and ``VIEW_GDS``
name a copy of the release's database, or another database of the same
design. Every view except the GDS comes from an OpenROAD session of its own,
with its log in ``build/ccp/logs/asap7/ccp/base_eco11/view_*.log`` for
release 1.1 (``base_eco`` for 1.0). Where ``VARIANT`` is given, the logs go
under that variant instead, so that the views of a copy keep their logs
apart. A missing input or a session that fails fails the target, and a view
that a failed session left half written is deleted.

========================  ==============================  ===========================================
file                      script                          content
========================  ==============================  ===========================================
``ccp.gds``               (copy)                          the flow's ``6_final.gds``, in which the
                                                          banks are empty cells, because the kit
                                                          has no layout for them
``ccp.lef``               ``scripts/view_lef.tcl``        abstract: pins, and every occupied layer
                                                          blocked over the whole outline
``ccp_pins.txt``          ``scripts/view_pins.tcl``       signal pins by edge, with layer, centre
                                                          and size
``ccp.v``                 ``scripts/view_netlist.tcl``    netlist without taps, fillers and decaps
``ccp_pg.v``              ``scripts/view_netlist.tcl``    netlist with ``VDD`` and ``VSS`` on every
                                                          cell, all cells kept, for comparison with
                                                          the layout
``ccp_CORNER.spef``       ``scripts/view_spef.tcl``       extracted parasitics, one file a corner
``ccp_CORNER.lib``        ``scripts/view_liberty.tcl``    timing model
``ccp_MODE_CORNER.sdc``   ``scripts/view_sdc.tcl``        constraints of ``func`` and ``shift``,
                                                          written by ``write_sdc``
``ccp_timing_MODE_``      ``scripts/view_timing.tcl``     worst setup and hold paths, port slack by
``CORNER.rpt``                                            interface, clock insertion
``ccp_ir.rpt``            ``scripts/view_ir.tcl``         power and static drop on ``VDD`` and
                                                          ``VSS`` at the typical corner
========================  ==============================  ===========================================

``CORNER`` is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V) or
``fast`` (FF, 0.77 V). The cell libraries of each corner are those of the
platform (its TT lists for the typical corner) with the bank model, and the
clock gates' arcs are read as described under Reports. The sessions of the
timing views and reports share ``scripts/view_session.tcl``, which loads one
corner, the database and the parasitics.

Parasitics
~~~~~~~~~~

The SPEF files are extracted by OpenRCX with the platform's rules, each in
its own session. The rules hold one process corner, so the three files carry
the same wire parasitics. An unrouted database fails the SPEF target, because
the extractor finds no wires.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in a session that
loads only its own corner's libraries and its own SPEF. With two corners in
one session, the fast model would take the slow corner's clock-to-output and
hide hold misses at the top. The clocks are propagated and their source
latency is set to 0, so the arcs contain the block's own tree. The SPEF is
read before the constraints, because the constraints choose the register
that the port budgets count from by its clock arrival, and once more after
them, because a load that the constraints set is timed wrongly until then.

The models are written from ``constraints/ccp_views.sdc``. It reads the
flow's constraints (``constraints/ccp_flow.sdc``) with ``set_driving_cell``
skipped, because ``write_timing_model`` would otherwise count the BUFx2
driver of the clock port into every arc, and the top then counts its own
driver a second time. On the trial clock-tree database the driver added
58 ps to the slow model's clock-to-output of ``pred_data[0]`` (582.5 against
524.8 ps at 1.44 fF) and 40 ps to the hold arc of ``reg_wdata[0]``. The
flow's constraints leave ``scan_en`` free, so the models carry the arcs of
both modes, scan ports included.

The bank model ``fakeram7_256x32`` has only a typical view, and every model
uses it, so every figure that rests on a bank's arcs is an estimate.

Constraints
~~~~~~~~~~~

The mode files are written by ``write_sdc`` from the committed constraints
(``constraints/ccp_func.sdc`` and ``constraints/ccp_shift.sdc``, each with
``constraints/ccp_ports.sdc``). The committed files count the port budgets
from the register nearest the mean clock arrival, which a procedure of the
sign-off command finds on the built tree at each corner. Each written file
comes from a session of one corner, with that corner's SPEF read before the
constraints, and names the chosen register's clock pin as ``-reference_pin``.
It needs nothing outside itself, and it gives the same timing as the
committed file read in the same way. Note that the choice depends on the
parasitics: read before the SPEF, the committed file picks another register,
and on the trial clock-tree database the worst hold slack at the slow corner
then moved by 12 ps (a chain's first flop behind ``scan_in``).

Reports
~~~~~~~

Each timing report comes from a session of one mode and one corner with the
committed constraints, read as for the mode files. It gives the worst setup
and the worst hold path in full, the worst slack from the inputs and to the
outputs of each interface, and the clock insertion at the flops and at the
banks, with the register that the port budgets count from. The reports
judge nothing, since sign-off judges timing.

In the shift mode ``scan_en`` holds the test enable (SE) of every clock gate
at 1. Each ICG cell of the platform has, beside its plain CLK to GCLK arc, a
falling arc under the condition ``ENA + !ENA * SE``, which SE at 1 makes
always true, and OpenSTA then disables the plain arc (``report_edges`` gives
it as disabled by constant). That arc is the only one with a rising edge, so
with the platform's libraries as they are, every gated flop is left without
a clock (10,142 of the 16,570 flops on run r14_eco).
``scripts/view_session.tcl`` therefore reads each library that holds clock
gates from a temporary copy without that condition, as sign-off's timing
sessions read them, and stops (FLW-0941) when a gate in it lacks the
condition. The constraints stay as committed, and in the functional mode the
same arcs are timed either way. A flop that no clock reaches is still listed
under the insertion table. A chip session that times the block flat in the
shift mode needs the same copy of the libraries.

The IR report comes from a session at the typical corner, the corner of
sign-off's power check, in the functional mode. M8 and M9 get the extraction
rules' resistance from ``flow/final_report.tcl``, because the platform gives
them none and the analysis stops without it (PSM-0021). It lists the power
by group, the summary of ``analyze_power_grid`` for each net, and the worst
cell pin and the worst bank pin with their places.

Trying the scripts before the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VIEW_PLACEMENT_ESTIMATE=1`` lets the Liberty, SDC, timing and IR targets
run on a database without detailed wires, on wires estimated from placement
(clock wires on M5, as the flow's tree stage estimates them). Every session
then prints ``VIEW PLACEMENT ESTIMATE`` and the reports say so in their
heading. It is only for trying the scripts: ``make views`` refuses it, and
the SPEF targets extract in any case. For example, on a copy of a clock-tree
database::

    make VARIANT=viewtest VIEWS=build/views_test VIEW_ODB=build/views_test/4_cts.odb \
        VIEW_PLACEMENT_ESTIMATE=1 build/views_test/ccp_timing_func_slow.rpt

ECO on the routed block
-----------------------

``make eco`` makes one round of repair on ``6_final.odb`` of ``VARIANT``
and writes it as ``6_1_fill.odb`` with its ``6_1_fill.sdc`` in the variant
``$(VARIANT)_eco``. The flow's own final report and GDS steps (``do-6_report
do-gds``) then run on it, so the variant holds a ``6_final.odb``,
``6_final.gds`` and ``6_final.spef`` like any other. ``base_eco`` is
release 1.0's database, whose views ``make views VIEW_RELEASE=1.0`` writes.
The round is ``flow/eco.tcl`` and ``flow/eco_route.py``:

- The session reads both corners' libraries and the database, and takes
  the SPEF files named by ``ECO_SLOW_SPEF`` and ``ECO_FAST_SPEF`` or, without
  them, the extraction that ``flow/eco_extract.tcl`` writes in a session of
  its own (the extractor rewrites every wire of the database that it reads
  and drops the router's patches, so the round's own database is never
  extracted). It reads the SPEF for each corner, the flow's
  constraints with the tree built, and the SPEF once more (the port budgets
  count from the register nearest the mean clock arrival, and a load that
  the SDC sets is timed wrongly until the parasitics are read again).
- Flavour round. The driver of each pin over its slew limit takes the
  fastest flavour of its own cell, or, where it has it already, the cells
  that drive it do; then the resizer's ``vt_swap`` repairs setup to the
  flow's 10 ps margin. A flavour keeps the footprint and the pin shapes, so
  no cell moves and no wire changes. The ``vt_swap`` sequence can also size
  a cell up: in release 1.2's functional round two new gates went from x1 to
  x2 (run r27). Such a cell is placed again with the new cells, its nets are
  routed again, and the netlist comparison takes cells up to flavour and
  drive strength.
- Patch round. An input port that drives logic with no buffer or delay
  cell between gets a BUFx2 at its pin (``port_buffer_*``); a pin still over
  its slew limit has the far half of its net's loads moved behind a new
  BUFx6f at their centre (``eco_slew_N``); a hold endpoint under zero gets
  BUFx2 delay buffers ahead of it (``eco_hold_N``). The new and changed
  cells are legalized with every other cell locked, and the fillers are put
  back around them.
- Wires. The nets whose pins changed or moved lose their wires. The
  resizer takes the wires off every net of a cell whose flavour it swaps;
  those nets get their wires back from the source database unchanged.
  ``flow/eco_route.py`` does both: it copies the restored wires op by op
  and routes the changed nets in a scratch design, read from the patched
  database's DEF, in which every other net is special and the wires within
  10 um of the changed nets are copied in as special wires, so that the
  router sees them as fixed shapes and routes only the changed nets. The
  routed wires are copied back into the patched database. There the
  router's rule checker (``flow/eco_route_check.tcl``) looks at a box 2 um
  round each routed net, with every net an ordinary net again; a marker on
  a changed net becomes a blockage 24 nm round the marker in the next
  scratch route, each route in a process of its own, five routes at most.
  Every copy's op stream is compared with its source's, each route must
  end with no router violation and stay inside the windows whose wires it
  saw, the last check must find no marker on a changed net, and the
  database is written only if all of that holds.
- The cells changed, with their reason, are listed in
  ``reports/.../6_0_eco_changes.txt``; the nets routed and restored in
  ``6_0_eco_patch_nets.txt`` and ``6_0_eco_restore_nets.txt`` beside the
  database.

Handing the whole routed block to the router does not fit the machine: the
router re-routes every tile with the old wiring loaded, and at eight threads
it stood at 37.6 GB of 47 after a fifth of its first pass (run r14_eco, ``runs/r14_eco.rst``).
From the database rather than its DEF, the scratch route stopped in the
router's write-back (a segmentation fault in ``dbITerm::setAccessPoint``).
The resizer's own ``repair_design`` stopped on the nets of swapped cells
(RSZ-0074), hence the manual split for slew. The round's new nets are not
timed by the session (they have no parasitics until the block is extracted
again); sign-off judges them. The router keeps its spacing to the held
special wires but not the corner spacing: its route of run r14_eco ended
with no router violation, and sign-off found four convex-corner faults on
M3 between the routed nets and held wires. The rule check in the patched
database finds the same four, and the second route, with a blockage at
each, has none (``runs/r14_eco.rst``, attempt 6). A second route in the
same session as the first ignored the blockages and routed as before,
hence a process a route.

The run uses eight threads whatever ``NUM_CORES`` is, so that a second run
on the same database routes alike. ``make eco-check`` runs ``flow/eco.tcl``
up to the patch round's report without writing a database.
``tests/flow/eco_copy_fails.py`` shows the wire copy's comparison passing on
a true copy and failing on a copy with one point moved by one database unit.

Stages by content
-----------------

The flow's targets follow file dates, and a fresh checkout gives every file a
new date, so ``make cts`` there starts again from synthesis. ``make
stage-STAGE`` runs one stage on the saved database of the stage before it,
through the flow's ``do-`` targets, and runs no earlier stage. The stages
are ``synth``, ``floorplan``, ``place``, ``cts``, ``grt`` (global route),
``route`` (detailed route and fill), ``final`` (extraction, report and GDS),
``eco`` (the repair round of ``make eco``) and ``checks`` (``make checks`` on
the ECO's database). A stage records the SHA-256 of its inputs in
``build/ccp/stamps/$(VARIANT)/STAGE.sha256``: the database and SDC of the
stage before it, that stage's stamp, its own scripts, ``flow/config.mk``,
the flow's scripts and platform settings, the tool versions, and its steps
and thread count. It runs only when its output is missing or that record
differs from the stamp of its last completed run, and ``FORCE=1`` runs it
regardless. A stage removes its stamp when it starts, so a stage cut off by
a stop runs again from its start, and a change upstream runs every stage
after it again because each stamp holds the one before it.

``make signoff`` runs the stages in order and then ``signoff run`` on the
ECO's database, so a new checkout with ``build/`` restored goes on at the
first stage whose inputs changed. ``make resume-STAGE`` is the same as
``make stage-STAGE``. ``make`` (``all``) still builds everything from the
committed files by the flow's own targets. Each stage's elapsed time and
peak memory are appended to ``build/ccp/stamps/$(VARIANT)/times.log``.

The thread count of each stage is fixed in the Makefile, so that a rebuild
repeats the released database. It is eight for every stage but the router,
which runs at twelve as in run r14, and four for the project's checks. The
router's result did not depend on the count in runs r13 and r14 (the same
31,736 markers after its first pass at eight and at twelve threads).

Expected time and peak memory of each stage on the 15-core, 47 GB machine,
from ``times.log`` of run r15 (a clean checkout of commit ``4f5f1c5``, whose
flow is that of release 1.0), with the machine's other work at a lower
priority while the router ran:

=========  =======  ==============  ===========  ======================
stage      threads  elapsed         peak memory  run
=========  =======  ==============  ===========  ======================
synth      8        4 min           0.9 GB       r15
floorplan  8        1 min           1.2 GB       r15
place      8        9 min           2.1 GB       r15
cts        8        13 min          2.7 GB       r15
grt        8        12 min          4.0 GB       r15
route      12       2 h 46 min      41.5 GB      r15 (4 h 17 min in r14)
final      8        6 min           4.1 GB       r15
eco        8        20 min          18.9 GB      r15 (35 min in r14_eco)
checks     4        12 min          2.4 GB       r15
=========  =======  ==============  ===========  ======================

The router needs the machine to itself: its peak leaves about 4 GB for
everything else, so a session that routes runs only light work beside it.
``signoff run`` on the ECO's database takes about an hour at eight jobs.

What has been run
-----------------

- ``make views`` on the final database of run r09 (router's first pass
  only): the twelve views of the slow and fast corners were written, each
  from a session of its own, the SPEFs from that database's wires. Their
  Liberty models read the constraints before the SPEF. They show that the
  targets run on a final database; with its shorts and DRC markers none of
  them is a view to hand off.
- Every view target except the GDS and the SPEFs, on a copy of run r14's
  clock-tree database (``4_cts.odb``, no detailed wires) with
  ``VIEW_PLACEMENT_ESTIMATE=1``, two sessions at a time at two threads
  (about 25 minutes in all). The
  LEF and the pin table both hold the 330 signal pins, the same as on the
  same run's floorplan database. The Liberty models have the ``clk`` pin
  and the arcs of 285 ports, all but the 44 reserved descriptor bits, and
  every value of the typical model lies between the slow and the fast one.
  Worst setup slack in the functional mode was 10.0, 121.1 and 146.1 ps at
  SS, TT and FF, and worst hold 10.8, 9.3 and 4.2 ps.
- The failing cases on that database: the SPEF target stopped with FLW-0930,
  as it must without routed wires, so the Liberty target did not run without
  the estimate; ``make views VIEW_PLACEMENT_ESTIMATE=1`` refused to run; the
  pin table failed on a copy with one pin removed (FLW-0951) and on one with
  a pin moved off the edge (FLW-0950); the timing report failed on a copy
  with the ``clk`` port cut from its tree (FLW-0940), and the half-written
  report was deleted.
- ``make views VARIANT=r14`` on run r14's routed final database: all 24
  views; setup and hold in the reports equal to sign-off's on that run.
- ``make views VARIANT=r14_eco`` (``make -j 3``, two threads a session,
  beside the release run, 14:25 to 14:44) on the signed-off database of
  run r14_eco: all 24 views, from which the figures on this page came until
  run r15's views below. ``ccp.gds`` is
  byte-equal to the variant's ``6_final.gds``; the LEF holds 332 pins (the
  330 signal pins of ``ccp_pins.txt`` and the two supplies). The worst
  setup and hold slack of each functional-mode report equals sign-off's for
  the same corner. The shift-mode reports differ from sign-off's (setup at
  SS 6,639.7 against 6,627.2 ps, hold 20.8 against 16.6 ps at SS and 0.8
  against 0.6 ps at FF), because they were written with the platform's
  libraries as they are and left the 10,142 gated flops untimed. The views
  of run r14_eco were not written again; the views of run r15 below,
  with the same functional figures, replace them.
- ``make views`` (``make -j 3``, two threads a session, 585 s, beside the
  release's ECO stage) on a copy of run r15's signed-off ECO database
  (``VIEW_ODB`` and ``VIEW_GDS`` naming the copy): all 24 views, each
  timing view and report in a session with one corner loaded. The
  functional-mode slacks equal sign-off's, and the shift-mode reports time
  all 16,570 flops, with worst slacks equal to sign-off's (setup
  +6,627.2 ps at SS, hold +16.6 ps at SS and +0.6 ps at FF). Release
  1.0's figures on this page come from these views.
- ``make views -j 3 NUM_CORES=2`` (release 1.1 by default, 721 s) in a
  clone of the repository with ``VIEW_RELEASE`` added, on copies of
  ``base_eco11``'s ``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``
  from run r17, whose checksums equal those that sign-off recorded. All 24
  views were written with no warning in any session log. ``ccp.gds`` is
  byte-equal to the variant's ``6_final.gds``, ``ccp.lef`` and
  ``ccp_pins.txt`` are byte-equal to release 1.0's, and the three SPEF
  files equal the flow's ``6_final.spef`` of the variant but for the date
  line. The worst setup and hold slack of all twelve timing reports equals
  sign-off's on run r17 to 0.1 ps, on the same endpoints, and the reports
  time all 16,572 flops in both modes. Release 1.1's figures on this page
  come from these views, and the differences from release 1.0 that are
  traced under Port timing come from sessions of ``view_session.tcl`` on
  both databases.
- ``make views VIEW_RELEASE=1.2`` and ``VIEW_RELEASE=`` stopped at once
  with the message that names the releases. With ``VIEW_RELEASE=1.0`` make
  named ``base_eco``'s database and ``build/views/1.0``. A dry run
  (``make -n -B``) of the command of run r15 above gave the same 24
  commands as that run's log. The views of release 1.0 were not written
  again.
- The shift-mode timing report at SS, on a copy of the clock-tree database
  (``4_cts.odb``) of a rebuild of the release from a clean checkout, with
  ``VIEW_PLACEMENT_ESTIMATE=1``. With the platform's libraries, 6,428 flops
  had a clock and 10,142 had none, and ``check_setup`` counted 10,568
  unconstrained endpoints. With the copies, all 16,570 flops had a clock and
  ``check_setup`` found nothing. The worst shift hold slack went from 18.6
  to 10.8 ps, on a path from ``scan_in[2]`` to a flop behind
  ``u_frontend.u_output_gate``, for which the session had found no path
  before. The functional-mode report at SS was the same line for line. The
  shift report at FF (16,570 flops with a clock), the shift SDC at SS and
  the Liberty model at SS (the same as with the platform's libraries) were
  written from the copies as well. A library with one gate's condition
  altered stopped the session with FLW-0941.
- ``make eco VARIANT=r14`` (runs/r14_eco.rst): the round as described
  above, after attempts that were stopped or judged for the causes written
  there; at commit ``2e64fae`` it ran start to end (35 minutes at eight
  threads) and wrote the database that was signed off, equal cell for cell
  and wire for wire to the one of the routing step run alone.
- ``make resume-floorplan`` on a copy of the trial's synthesized database. Its
  ``2_floorplan.odb`` was identical to the trial's, and a second call with
  the files touched but unchanged did not run the stage.

Not run: a chip-level use of the views (a top that reads the LEF and the
Liberty models, or flat timing of two instances with ``read_spef -path``).

