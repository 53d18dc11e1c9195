Integration notes
=================

The chip receives ``ccp`` as one hardened block, placed once in each decoder
pipe. Its outline is 199.8 um square, with the signal pins on M4 (west and
east edges) and M5 (north and south edges) and the supply pins ``VDD`` and
``VSS`` on M9 straps. The ports and their budgets are given in
:doc:`interface`, the floorplan and clocking in :doc:`ccp`.

Hand-off views
--------------

``make views`` writes the views from the final database of the flow
(``build/ccp/results/asap7/ccp/$(VARIANT)/6_final.odb``, variant ``base``
unless ``VARIANT`` names another) into ``build/views/``. Each file is a make
target of its own, so one view can be rebuilt alone, for example ``make
build/views/ccp_fast.lib``. ``VIEW_ODB`` names another database of the same
design. Every view except the GDS comes from an OpenROAD session of its own,
with its log in ``build/ccp/logs/asap7/ccp/$(VARIANT)/view_*.log``.

=================== ==============================  ===========================================
file                script                          content
=================== ==============================  ===========================================
``ccp.gds``         (copy)                          the flow's ``6_final.gds``, in which the
                                                    banks are empty cells, because the kit
                                                    has no layout for them
``ccp.lef``         ``scripts/view_lef.tcl``        abstract: pins, and every occupied layer
                                                    blocked over the whole outline
``ccp.v``           ``scripts/view_netlist.tcl``    netlist without taps, fillers and decaps
``ccp_pg.v``        ``scripts/view_netlist.tcl``    netlist with ``VDD`` and ``VSS`` on every
                                                    cell, all cells kept, for comparison with
                                                    the layout
``ccp_slow.spef``   ``scripts/view_spef.tcl``       extracted parasitics, slow corner
``ccp_fast.spef``   ``scripts/view_spef.tcl``       extracted parasitics, fast corner
``ccp_slow.lib``    ``scripts/view_liberty.tcl``    timing model at SS, 0.63 V, 100 C
``ccp_fast.lib``    ``scripts/view_liberty.tcl``    timing model at FF
``ccp_func_*.sdc``  ``scripts/view_sdc.tcl``        functional mode at the slow and the fast
                                                    corner, written by ``write_sdc``
``ccp_shift_*.sdc`` ``scripts/view_sdc.tcl``        scan shift mode at both corners
=================== ==============================  ===========================================

Parasitics
~~~~~~~~~~

Both SPEF files are extracted by OpenRCX with the platform's rules, each in
its own session. The rules hold one process corner, so the two files carry
the same wire parasitics. An unrouted database fails the SPEF target, because
the extractor finds no wires.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in a session that
loads only its own corner's libraries and its own SPEF. With both corners in
one session, the fast model would take the slow corner's clock-to-output and
hide hold misses at the top. The clocks are propagated and their source
latency is set to 0, so the arcs contain the block's own tree.

The models are written from ``constraints/ccp_views.sdc``. It reads the
flow's constraints (``constraints/ccp_flow.sdc``) with ``set_driving_cell``
skipped, because ``write_timing_model`` would otherwise count the BUFx2
driver of the clock port into every arc, and the top then counts its own
driver a second time. On the trial clock-tree database the driver added
58 ps to the slow model's clock-to-output of ``pred_data[0]`` (582.5 against
524.8 ps at 1.44 fF) and 40 ps to the hold arc of ``reg_wdata[0]``. The fast
model gave 318.4 ps for the same arc. The flow's constraints leave ``scan_en`` free, so the
models carry the arcs of both modes, scan ports included. The arcs contain the
block's 5% derates (10% on the banks, which have only a typical view).

The bank model ``fakeram7_256x32`` has only a typical view, and both models
use it, so every figure that rests on a bank's arcs is an estimate.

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

ECO on the routed block
-----------------------

``make eco`` makes one round of timing repair on ``6_final.odb`` of
``VARIANT`` and writes it as ``6_1_fill.odb`` with its ``6_1_fill.sdc`` in
the variant ``$(VARIANT)_eco``. The flow's own final report and GDS steps
(``do-6_report do-gds``) then run on it, so the variant holds a
``6_final.odb``, ``6_final.gds`` and ``6_final.spef`` like any other, and
``make views VARIANT=base_eco`` writes its views. ``flow/eco.tcl`` makes the
round in one session:

- It reads both corners' libraries and the database, and extracts the wires
  (or takes the SPEF files named by ``ECO_SLOW_SPEF`` and ``ECO_FAST_SPEF``,
  such as sign-off's own).
- It reads the SPEF for each corner, the flow's constraints with the tree
  built, and the SPEF once more. The port budgets count from the register
  nearest the mean clock arrival, and a load that the SDC sets is timed
  wrongly until the parasitics are read again.
- It removes the fillers and keeps every wire. Setup is repaired by flavour
  swaps only, which keep each cell's footprint and pins. Each hold endpoint
  within the flow's 5 ps margin gets BUFx2 delay buffers (``eco_hold_N``)
  just ahead of its pin, one for each 20 ps missing.
- It legalizes with every unchanged cell locked, removes the wires of the
  nets whose pins changed or moved, routes those nets from the saved guides
  (incremental global routing, then detailed routing of the block), and puts
  the fillers and supply connections back.

The resizer's own hold repair is not used on the routed block, because it
builds its trees from the detailed wiring and stops on nets whose wire it
cannot map onto their pins (RSZ-0074). An earlier form of the round removed
every wire and routed the whole block again, which costs about three hours
at this size. On a small routed block of the same kit, routing only the
changed nets of that form failed detailed routing (DRT-0206, on nets away
from any change), so the incremental route is still to be shown on ``ccp``;
the router's message then names the nets whose wires must also be removed.

The run uses eight threads whatever ``NUM_CORES`` is, so that a second run
on the same database routes alike. ``make eco-check`` runs ``flow/eco.tcl``
up to the repair and reports the slack before and after it without writing a
database; on a database without detailed wires it times on placement
estimates. The ECO variant has no sign-off configuration of its own yet.

Restarting a stage
------------------

The flow's targets follow file dates, and a fresh checkout gives every file a
new date, so ``make cts`` there starts again from synthesis. ``make
resume-STAGE`` (``floorplan``, ``place``, ``cts``, ``route`` or ``final``)
runs one stage on the saved database of the stage before it, through the
flow's ``do-`` targets, and runs no earlier stage. It records the SHA-256 of
the stage's inputs (the previous stage's database and SDC, the stage's own
scripts, ``flow/config.mk`` and the tool version) in
``build/ccp/stamps/$(VARIANT)/STAGE.sha256``. A later ``resume-STAGE`` with
the same inputs, whose output still exists, does not run again, and
``FORCE=1`` runs it regardless. ``make`` (``all``) still builds everything from the
committed files.

What has been run
-----------------

- ``make views`` on the final database of run r09 (router's first pass
  only): all twelve views were written, each from a session of its own, the
  SPEFs from that database's wires. They show that the targets run on a
  final database; with its shorts and DRC markers none of them is a view
  to hand off. Earlier, on the trial run's placed and clock-tree databases,
  the SPEF target failed as it must on a database without routed wires.
- ``make eco-check`` on the global-route database of run r08 (placement
  estimates): setup +16.9 ps and hold +5.4 ps before the round, so neither
  repair had anything to do. The round's routing half has not been run on
  ``ccp``.
- ``make resume-floorplan`` on a copy of the trial's synthesized database. Its
  ``2_floorplan.odb`` was identical to the trial's, and a second call with
  the files touched but unchanged did not run the stage.

