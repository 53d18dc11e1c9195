History outside the runs
========================

Figures that belong to no single run of the table.

CI time
-------

``make ci`` runs the sign-off half and the flow half side by side. The flow
half is the longer one, and synthesis is over a third of it. Commit
``a7256f3`` made two changes to it: the three checks of the placed design
run beside the early run, and CI's placement leaves out the wirelength
improvement pass. Clean clones with an empty ``HOME``, at three threads for
each half, took:

=========================  ===================================  ======
clone                      machine load                         time
=========================  ===================================  ======
without the two changes    about 5                              731 s
without the two changes    15                                   915 s
with the two changes       15                                   843 s
commit ``c129275``         beside a release 1.1 round           720 s
commit ``d739492``         beside the grade's views, 3 threads  768 s
commit ``5204ed8``         beside the router, 12 threads        1,318 s
commit ``95bde0d``         beside the router, 12 threads        1,475 s
commit ``07e47bd``         beside the router, 12 threads        1,257 s
commit ``56f0b1d``         beside a repair round, 8 threads     1,179 s
commit ``a3f14b6``         beside a functional round, 4 threads 1,193 s
commit ``dc19906``         beside a functional round, 4 threads 1,564 s
commit ``2d79a83``         beside a functional round, 8 threads 1,355 s
commit ``3da39fa``         beside a functional round, 8 threads 1,118 s
commit ``f5d8328``         beside a database read, 1 thread    1,116 s
commit ``2ca1af6``         beside a functional round, 8 threads 1,163 s
commit ``14bcc23``         beside a functional round, 8 threads 1,184 s
commit ``6a0eee8``         beside a functional round, 8 threads 1,063 s
commit ``0033bf6``         beside a functional round, 8 threads 1,534 s
=========================  ===================================  ======

Commit ``95bde0d`` placed release 1.2 (variant ``ci12``) and failed on
``port_registered``; ``07e47bd`` places release 1.0's RTL again and runs
coverage and mutants on release 1.2 (runs/r24_release12_run.rst).

Commit ``56f0b1d`` adds release 1.2's throughput cases at 11 MACs
(``make eco12-bench-macs``, a Verilator build of its own) to the sign-off
half, and still passed in a clean clone with an empty ``HOME``.

Commit ``dc19906`` builds the bench at 9 and at 11 MACs, side by side, for
release 1.2's throughput cases. In its clean clone the sign-off half's
``mutants`` run of release 1.2 took 897 s at three jobs.
