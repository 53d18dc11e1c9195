r24: releases 1.2 and 2.1 placed and routed anew
=================================================

Release 1.2's two mends (:doc:`r23_release12_rtl`) were to go into the
signed-off databases as functional ECOs. On the grade's global-route
database, with every release cell held, the copied cones missed 892 ps by
276.2 ps after sizing and buffering, and a refinement that registered the
merge read's request in the crossbar still missed by 268.4 ps, bound by
release gates that the round holds at size (r23). Release 1.0's timing has
51 ps more, which does not cover that. So both releases are new runs of the
release flow on the patched copy: ``base12`` at 943 ps (release 1.2) and
``fast12`` at 892 ps (release 2.1), with the outline, pins, floorplan, power
grid, clock structure, settings and thread counts of releases 1.0 and 2.0
(``flow/base12.mk`` and ``flow/fast12.mk`` change only the sources and, for
the grade, the constraints). Each is followed by the release's repair round
(``flow/eco.tcl``) and, for the grade, the grade's second round
(``flow/fast_fix.tcl``).

Commands::

    make release12-base     # stages synth to final and eco of VARIANT=base12
    make release12-fast     # the same of VARIANT=fast12, then stage fix

Synthesis and placement
-----------------------

Both variants synthesize to 94,047 cells (releases 1.0 and 2.0: 93,932 and
94,780). The change removes the unit writer's 240-flop copy of the previous
unit's last samples and adds 31 flops. The early run on ``base12``'s placed
database (``signoff run signoff/ccp12.toml --early``) passed lock,
placement, exceptions, constrained and sdc, with 68,062 timed endpoints
(release 1.1: 68,914).

Clock tree and global route
---------------------------

Both variants met their clock at the clock tree and at global routing, on
wires estimated from placement and then from the global route, after the
flow's own repair (setup margin 10 ps, hold margin 5 ps), and global
routing left no overflow:

===============================  ============  ============  ============================
figure                           base12        fast12        releases 1.0 (r15), 2.0 (r19)
===============================  ============  ============  ============================
clock, ps                        943           892           943, 892
setup after the tree's repair    +10.06 ps     +10.05 ps
setup after global route repair  +10.13 ps     +10.07 ps
hold after global route repair   +5.02 ps      +5.04 ps
hold buffers, tree / route       1,005 / 92    795 / 75
overflow                         0             0             0, 0
M2 / M7 usage                    53.4% / 5.6%  53.6% / 5.2%  54.5% / 4.5%, 54.0% / 3.8%
wirelength, global route         1,059,995 um  1,060,235 um
===============================  ============  ============  ============================

The worst endpoint after the global route's repair was ``u_solver``'s
``digit_two[12]`` in ``base12`` and lane 0's ``partial_sum[21]`` in
``fast12``.

Stage times:

==========  ==========  ==========  ==========
stage       base12      fast12      threads
==========  ==========  ==========  ==========
synth       438 s       441 s       8
floorplan   118 s       119 s       8
place       733 s       827 s       8
cts         609 s       1,195 s     8
grt         1,014 s     1,921 s     8
==========  ==========  ==========  ==========

The two variants ran side by side on the 15 cores until ``base12``'s route
started, whose twelve threads then shared the machine with ``fast12``'s
global route.

Detailed route of base12
------------------------

``base12``'s route (twelve threads, alone on the machine but for CI runs
and a ``--only rtl`` sign-off run on its placed netlist, which passed) ended
with no marker after eight passes, in 18,899 s with a peak of 42.2 GB. The
markers after each pass, against run r19's::

    base12  31,837   4,149   2,954   107   12    1    1    0
    r19     30,123   3,752   2,633    42    5    5    0

Repair round
------------

The release's repair round (stage ``eco``, ``flow/eco.tcl``) read
``base12``'s final database on its own extraction at::

    ECO: 82 slew and 0 capacitance violations
    worst slack max -41.15
    worst slack min -6.08
    tns max -412.13

(release 1.0's route, run r14: -32.8 ps before its round). Its flavour pass
then stopped with ``can't read "flavour"``: a pin over its slew limit had a
driver, or a driver's driver, whose master carries no flavour suffix, such as
a bank, and ``flavour_of`` assumed one. The script now gives such masters no
faster flavour and leaves a bank's output net to the round's patch pass,
which splits the net's far loads behind a buffer. Where the old script did
not stop, it does exactly what it did, but the change is in every eco
stage's stamp, so the next ``make signoff`` runs the rounds of releases 1.0,
1.1 and 2.0 again.

Run again, the round repaired the database on its extraction and stopped
at its route::

    ECO: timing after the flavour round
    ECO: 21 slew and 0 capacitance violations
    worst slack max 11.51
    ECO: 7 hold buffers
    ECO: timing after the patch round, new nets without parasitics
    ECO: 3 slew and 0 capacitance violations
    worst slack min 0.50
    ECO: 111 cells changed, listed in 6_0_eco_changes.txt
    ECO: 256 nets lost their wires to flavour swaps and get them back
    ECO ROUTE: FAIL clknet_0_u_xbar.g_bank\[19\].u_xbar_bank.return_clk has a path on a non-default rule

Three of the 63 slew swaps were clock buffers (``BUFx12`` on the leaves of
a statistics entry clock and of bank 19's return clock), whose output nets
carry the clock tree's non-default rule. ``flow/eco_route.py`` copies the
wires of the nets that a swap unrouted back from the source, and refuses a
path with a non-default rule, as written for release 1.0's round, where no
clock buffer was swapped. The copy now writes such a path with the rule of
the same name in the patched database, and still checks each copy op by op
against its source. Run a third time, the round restored the 256 wires::

    ECO ROUTE: 256 wires restored from build/ccp/results/asap7/ccp/base12/6_final.odb, each equal to its source op by op
    ECO ROUTE: 37 nets to route, 97812 held, 83603 of them near the changed nets with 1917168 shapes copied as special wires

and routed the changed nets. The first route left one M2 short against a
held net, which the round released and routed with them; the second ended
with::

    ECO ROUTE: 0 router violations, 0 changed nets without a wire
    ECO ROUTE: 38 routed wires copied, each equal to its route op by op

The round's own rule check of the patched database, its report and GDS were
running at the stop, so ``base12_eco`` is not judged yet.


``fast12`` waits at global route for the router, which needs about 40 GB
and runs one at a time on this machine.

Port registers on the placed databases
--------------------------------------

``scripts/check_floorplan.tcl`` on the placed databases of both variants
passes every rule but one::

    FAIL port_registered: 12 ports with deeper logic: desc_data[28], desc_data[30], desc_data[32], desc_data[33], desc_data[34], desc_data[35], desc_data[37], desc_data[40], desc_data[58], desc_data[59], desc_data[60], desc_data[61]

The 44 reserved descriptor bits reach ``boundary_reserved`` through more
than three levels of OR gates. Release 1.1's RTL reduces them ahead of the
register, synthesis builds the reduction deeper (five levels in release 1.1's
resynthesized netlist), and release 1.1's ECO round rebuilt it in three. The
grade's run of release 2.0 took synthesis's tree, and its placed database
(``fast``) fails the rule in the same way: CI places release 1.0's frozen
RTL, so the rule had not been run on a netlist synthesized from release 1.1's
RTL. The miss stands in ``signoff/pending`` for releases 2.0, 1.2 and 2.1.
Sign-off's port budgets are a separate check and are not affected by it.
Mending it needs the reduction rebuilt in the flow or registered in the RTL,
and a new run from the floorplan on.

CI was tried with release 1.2's placement (variant ``ci12``, commit
``95bde0d``, a clean clone with an empty ``HOME`` at three threads beside
the router, 1,475 s): everything passed except this rule. CI therefore
keeps placing release 1.0's RTL, and the signoff half runs coverage and
mutants on release 1.2.
