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

==========  ==========  ==========  ==========
stage       base12      fast12      threads
==========  ==========  ==========  ==========
synth       438 s       441 s       8
floorplan   118 s       119 s       8
place       733 s       827 s       8
==========  ==========  ==========  ==========

The two variants ran side by side on the 15 cores.
