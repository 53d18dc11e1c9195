r06: placement of the frozen RTL
================================

Commit ``42de184``. Run r04 and the paths that r05 read after the clock tree
asked for RTL changes in two sets of units, made side by side and merged:

* Lanes (r04: ``u_classifier.ap_group`` to ``partial_sum``, -124.1 ps, 139
  endpoints). A digit stage now registers the group's coefficient set and the
  one, two and negative controls of every Booth digit, so the product stage
  holds only the partial-product select and the carry-save tree. The clip
  moved behind the sample register.
* Port boundary (r04: ``ret_valid`` to ``u_return_writer.ret_ready``,
  -75.3 ps, and the floorplan check ``port_registered``). ``desc_``,
  ``unit_`` and ``ret_`` are sampled into boundary registers and every ready
  counts the beat held there. ``pred_ready`` only opens the output register.
* Unit writer (r04: ``u_return_writer.slot_pending`` to
  ``u_unit_writer.carry``, -51.1 ps, 366 endpoints). The return writer
  requests from its first slot's flops, and a hold register keeps the grant
  away from the unit writer's packer.
* Front end (r04: ``u_xbar.fe_track_bank`` to ``g_slot.stored``, -54.6 ps).
  Each front-end lane's bank is decoded to a one-hot select during the SRAM
  stage.
* Statistics (r04: ``pair`` to ``entry_value``, -52.5 ps). The accumulate is
  split at bit 18 with a registered carry.
* Register port (r04: ``request_addr`` to ``reg_ack``, -49.9 ps). The window
  grant is registered before the state machine reads it.

The bench passes on this commit (``signoff --only design,bench``,
``bench_block_cycles`` 3,264 at 6 MACs, 2,176 scaled to 9, limit 2,600), with
coverage of 100% of lines and 99.6% of branches and mutants at 93.3% of all
and 85% of control (``signoff --only lock,coverage,mutants``).

Synthesis and placement
-----------------------

::

    90064 2.04E+04 cells
    Chip area for module '\ccp': 20356.764860
    Design area 21891 um^2 56% utilization.
    [INFO GPL-0042] Number of overflowed tiles: 187 (0.15%)
    worst slack max -10.60
    tns max -298.15

The only class left at placement is a control path of the unit writer
(``u_frontend.request_pending`` through the bank arbiters' grant to
``u_unit_writer.req_wdata``), 56 endpoints, 10.6 ps short with ideal clocks.

=====================  ===========  ===========
figure                 r04          r06
=====================  ===========  ===========
cells                  94,986       90,064
area um2, with banks   20,501       20,357
WNS ps                 -124.1       -10.6
TNS ps                 -24,910      -298
overflowed tiles       0.28%        0.15%
SLVT share             9.1%         10.9% of 87,949
=====================  ===========  ===========

``make check-floorplan`` on the placed database passes every rule, now
including ``port_registered`` (every port within three levels of its
registers, farthest port register 43.1 um from its pin). Utilization is 55.9%
of the 197.10 um square core.

The RTL of this commit is frozen, with the outline below, which the
floorplan has used since r03:

==========  ===========  ===========  ==============
outline     width um     height um    area um2
==========  ===========  ===========  ==============
die         199.80       199.80       39,920
core        197.10       197.10       38,848
==========  ===========  ===========  ==============

Aspect 1.00. The core is what 56% utilization gives for the 21,891 um2 of
cells, scan flops, taps and banks that the placed design holds.

Clock tree
----------

The same flow then built the tree and repaired after it (both corners, wires
estimated from placement)::

    [INFO RSZ-0032] Inserted 12015 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 9.32
    worst slack min -94.14
    tns max 0.00

Setup met after the tree. The hold miss that is left is the path from
``scan_in`` to the first flop of a chain, as in r05. The project's own checks
on ``4_cts.odb`` and the synthesized netlist:

======================  ==========================================================
check                   result
======================  ==========================================================
``clock-report``        registers 398.4 to 500.7 ps (mean 445.7, skew 102.3 ps),
                        banks 465.0 to 518.4 ps, 42.5 ps after the registers on
                        the mean; utilization 61.1% with the hold buffers
``return-slack``        481.3 to 580.7 ps over the 22 banks, every bank with its
                        32 paths
``scan-flush``          PASS, 16 of 16 chains of 1,026 to 1,027 flops
``bank-latency``        PASS, 3 cycles for all 22 banks (synthesized netlist)
``xstate``              PASS
======================  ==========================================================

Power grid
----------

We estimated the static drop on ``4_cts.odb`` with OpenROAD's analysis (every
net at an activity of 0.2, the typical corner, wires estimated from
placement, the M9 straps as sources, 5 mW for each bank: about 3 mW of its
own at that activity plus the 2 mW that the specification adds)::

    Worstcase IR drop: 3.74e-02 V     (VDD)
    Worstcase IR drop: 4.06e-02 V     (VSS)

That is 5.3% and 5.8% of 0.7 V, over the 3% limit, and the worst nodes are
the banks' supply pins, the easternmost first. Each bank draws its current
through its M4 rails and the one or two core M5 straps that cross it, and
M6 reaches M8 only through M7 straps every 21.6 um. With the grid rebuilt in
the same session (the same estimate each time):

============================================  ===========  ===========
grid                                          VDD mV       VSS mV
============================================  ===========  ===========
as built (M7 every 21.6 um)                   37.1         not run
M7 every 10.8 um                              18.0         19.3
M7 every 10.8 um, bank M5 every 1.08 um       12.3         15.0
============================================  ===========  ===========

The last grid went into ``flow/pdn.tcl`` for run r07. The detailed routing of
r06 was not started, and its global routing was stopped in its hold repair,
since the grid changes the floorplan stage.
