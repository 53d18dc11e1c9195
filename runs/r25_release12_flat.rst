r25: release 1.2, the flat-apply wait and the reserved pins' OR tree
====================================================================

Two changes to release 1.2 after r24: a second mend of the classification
fault, and a rebuild of the reserved descriptor pins' OR tree in the repair
round. Both go into the new runs' databases, so ``base12`` and ``fast12``
keep their routes.

Flat-apply wait
---------------

After a block without reference of less than 16 x 16 samples, or a small
invalid block, release 1.2's RTL still let part of the next block's
classification count in its figure. A flat block is applied by the lanes
alone, so it sent its predictions and took its return within a few dozen
cycles while the next block's pass (about 216 cycles) was still running. At
11 MACs the figure after a 4 x 4 such block missed the limit of 2,127.

The mend (``eco/1.2/flat_apply/flat_apply_rtl.patch``) issues a block's
apply only while the front end is free and no classification is being
issued in the same cycle. For a block with reference nothing changes, since
no classification is issued while it waits for its apply. A flat block now
waits for the next block's pass, and its return starts the next figure with
the pass done. If the next block's unit is not there yet, nothing is issued
for it, and the flat block is applied at once.

The bench's new case ``flat_small`` (``eco/1.2/flat_apply/bench.patch``)
measures the 16 x 16 two-group block with every reference after eight kinds
of predecessor, each ending its return on a whole word, and holds each
figure to 2,600 x 9 / N. It runs at the end of ``test=throttle`` and
``test=predecessors``. ``scripts/bench_macs.sh`` builds the bench with
Verilator on a copy of the RTL with ``STAT_MACS`` edited. Figures in cycles
(release 1.2's RTL before the wait at 11, with it at 11, 9, 7 and 6):

==============================================  ======  ======  ======  ======  ======
predecessor of the measured block               before  N = 11  N = 9   N = 7   N = 6
==============================================  ======  ======  ======  ======  ======
16 x 16 with reference                          2,000   2,000   2,420   2,840   3,260
4 x 4 without reference, after one with         2,173   2,012   2,432   2,852   3,272
4 x 4 invalid, after a block with reference     2,177   2,012   2,432   2,852   3,272
4 x 4 without, after a 4 x 4 with reference     2,153   2,012   2,432   2,852   3,272
4 x 8 without reference                         2,133   2,012   2,432   2,852   3,272
8 x 4 without reference                         2,168   2,003   2,423   2,843   3,263
two 4 x 4 without reference                     2,136   2,012   2,432   2,852   3,272
8 x 8 without reference                         2,124   2,003   2,423   2,843   3,263
limit, 2,600 x 9 / N                            2,127   2,127   2,600   3,342   3,900
==============================================  ======  ======  ======  ======  ======

Before the wait the run fails::

    BENCH FAIL flat_small at cycle 28887: block 5 takes 2173 cycles after a 4x4 block without
    reference after a 16x32 block with reference, over the limit at 11 MACs; ...

and names six blocks. With the wait every run passes, at 6 all twelve of
sign-off's runs included (18.9 s together). ``make eco12-bench-macs`` at 11
(``test=predecessors``) also passes the older cases: 2,012, 2,003 and 2,000
after 4 x 4, 8 x 8 and 16 x 16 blocks without reference (``flat_sizes``),
where release 1.2's RTL had 2,173, 2,124 and 2,000 (r23). The figure after
a small flat block stays 3 to 12 cycles over the figure after a block with
reference. That was not looked into further, since the limit is met.

The change as a functional round
--------------------------------

The new runs' netlists are synthesized from ``build/eco12``, without the
wait. The wait goes into each repaired database as a functional round, by
the machinery of release 1.1's round (``scripts/eco11_flow.mk``) on the
copy ``build/eco12_flat``. A trial of the round (``make eco11-check``) on
``base12``'s final database compared the two netlists by function:

::

    ECO11 CONES: 6 kept modules equal to the release's
    ECO11 CONES: 12927 registers in the release netlist's top, 12927 in the patched one; new: none; dropped: none
    ECO11 CONES: 144 gates to copy, 59 endpoints to move
    ECO11: 223 cells added: 0 registers, 223 gates, buffers and ties
    ECO11: 142 cells removed

The 59 endpoints are the sequencer's apply registers (``apply_busy``,
``apply_flat``, ``apply_desc``, ``apply_stamp`` and the like), whose enable
is the apply command.

OR tree of the reserved pins
----------------------------

``scripts/check_floorplan.tcl`` failed ``port_registered`` on both new runs
(r24): synthesis reduces the 44 reserved pins ``desc_data[63:20]`` to
``boundary_reserved`` in OR4 and OR5 gates up to five levels deep, and 12
pins lay past the third level. The repair round of releases 1.2 and 2.1
(``ECO_PORT_OR_TREES=1``) now rebuilds such a tree balanced before its
repair (``flow/port_or_trees.tcl``). A tree qualifies only if every leaf is
an input port behind buffers and it is deeper than its leaf count needs at
five inputs a gate. On ``base12``::

    ECO: the OR tree of 44 port leaves into _017552_ (root _134285_) rebuilt from 5 levels to 3: 14 cells removed, 12 OR gates added
    ECO: 4084 OR trees, 147 deeper than they need with leaves that are no ports, left as they are

The 14 cells are 13 OR gates and a hold buffer between two of them. Tried
first on a scratch copy of ``base12``'s final database, the check then passed
``port_registered``. The check of releases 1.2 and 2.1 now reads the
released database, not the placed one, which still has synthesis's tree.

Two faults of the repair round showed on the way. A slew reading on an input
port's own net, which ends at the port buffer that the round puts at the
pin, stopped the round (FLW-0004), and it is now left to the route. And the
rebuilt tree's gates were locked with the release's cells during
legalization, since they were older than the round's list of masters
(DPL-0033, "site aligned check failed (12)"). A cell that the round adds is
now never locked.

Repair round of ``base12``
--------------------------

==========================================  ====================
figure                                      ``base12_eco``
==========================================  ====================
before repair, setup / hold / TNS           -41.15 / -6.08 / -412 ps
slew violations before / after flavours     82 / 21
after the flavour round, setup              +11.51 ps
after the patch round, hold                 +0.50 ps (new nets without parasitics)
port buffers, slew splits, hold buffers     7, 3, 17
cells changed                               134
nets routed with every other wire held      100, then 103
routes of the changed nets                  4 (rule-check markers: 9, 1, 0)
after the round, setup / hold               +11.40 / +0.80 ps
stage time, peak memory                     11,355 s, 29.7 GB
==========================================  ====================

The figures after the round are those that the flat-apply round read at its
start, on its own extraction of ``base12_eco`` (platform rules, not
sign-off's). The first route ended with three M2 shorts between hold buffers
and held nets, whose nets were released and routed again. The rule check of
the second and third routes found M3 corner spacing at nine and one changed
nets (port buffers of ``scan_in`` among them), which became blockages, and
the fourth route was clean.

``scripts/check_floorplan.tcl`` on ``base12_eco``'s final database passed 13
of 13 rules, ``port_registered`` among them. It had never read a routed
database: its ``routing_layers`` rule called a wire method that this
OpenROAD lacks and stopped with an error. It now reads each wire's layers op
by op, and the damaged copy of ``make check-floorplan-fails`` carries a
signal wire on M8, which it must report (``FAIL routing_layers:
unit_data[1] is routed on M8``).

The first two routes of the changed nets ran beside the grade's detailed
route (``fast12``, 12 threads, 31 GB) with up to 17 GB in swap, and took
about an hour each. The rule check that follows a route
(``flow/eco_route_check.tcl``) then reached 29 GB, and the kernel's
out-of-memory killer ended the grade's route after 2 h 8 min (pass 1 of
its optimization). A repair round and a detailed route of this block do not
fit side by side in 48 GB; the grade's route is to be run alone.
