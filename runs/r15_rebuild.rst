r15: release 1.0 rebuilt from a clean checkout by content
==========================================================

Run r15 rebuilds the released block from a clean clone of commit
``4f5f1c5``, whose flow, constraints and RTL are those of release 1.0
(commit ``761843c``); it changes only the Makefile, which now runs the
stages of ``make signoff`` by content (``make stage-STAGE``, see
:doc:`../doc/integration`, Stages by content). The clone lies in a folder
of its own under ``/var/cache``, with an empty ``build/``, and each stage
was started by ``make stage-STAGE`` in order, as ``make signoff`` does.

Stages
------

Each stage's time and peak memory as the stage rule logged them
(``build/ccp/stamps/base/times.log``), with the machine shared with other
work at lower priority:

=========  =======  ========  ===========
stage      threads  elapsed   peak memory
=========  =======  ========  ===========
synth      8        244 s     0.9 GB
floorplan  8        68 s      1.2 GB
place      8        527 s     2.1 GB
cts        8        767 s     2.7 GB
grt        8        738 s     4.0 GB
=========  =======  ========  ===========

Synthesis to global route took 39 minutes.

Comparison with run r14
-----------------------

Every figure that run r14 recorded up to global routing came out again::

    93932 2.06E+04 cells
    Chip area for top module '\ccp': 20608.940540
    HOLD before repair: 36 scan endpoints under 5 ps, worst -59.027615
    HOLD before repair: 526 functional endpoints under 5 ps, worst -53.189732
    HOLD clock-tree stage: 48 buffers on scan paths
    HOLD clock-tree stage: 0 buffers on bank paths
    HOLD clock-tree stage: 822 buffers on functional paths
    worst slack max 10.04
    [INFO GRT-0018] Total wirelength: 1037945 um
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0009] Clock clk slack -0.318

The databases of run r14 and of release 1.0 were not kept, and their
records hold no digest of them, so the comparison with the release rests
on these figures and, once the rebuild reaches sign-off, on the ``record``
check against ``runs/signoff.csv``. From this run on, each stage's database
has a digest (``scripts/db_digest.py``: one SHA-256 for each of outline,
rows, pins, cells, nets, wires, special wires and blockages, over listings
sorted by name), kept in ``runs/digests/r15/``, so that a later rebuild can
be held to this one object by object with ``make digests
compare-digests DIGEST_REFERENCE=runs/digests/r15``. The comparison failed,
as it must, on a copy of a placed database with one cell moved by a site
(``make digests-fail``).

Detailed route
--------------

The router was started at 21:38 at twelve threads, with the rest of the
machine's work at a lower priority and a 24 GB swap file as a guard
against running out of memory at its peak.

The rtl check
-------------

On release 1.0's netlist ``rtl`` failed in two of six full runs (3,188 and
3,189 registers, 324 RTL registers without a partner against 223 in the
passing runs), each time with the machine loaded by other runs, and passed
in the others (runs/r14_eco.rst). The released database was not on this
machine, so the check was run on a stand-in: the placed database of this
run (scan flops stitched, no tree) under the name of a variant of its own,
``signoff run signoff/ccp.toml --only rtl -D variant=rtlprobe``, each run
with its own ``--out``. It ran once with the machine lightly loaded (the
flow's tree stage beside it) and three times side by side at three jobs
each, beside the flow and other work::

    PASS  rtl          7 of 7 items passed, 718 s
    PASS  rtl          7 of 7 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  rtl          7 of 7 items passed, 778 s
          note: not a full proof: 2577 of 51577 compare points rest on 20000 random cycles

The four ``points.txt`` are equal line for line (2,800 lines), so on this
netlist the check gave one result whatever the load. The failure was not
reproduced, and what decides it on the released netlist is not yet known.
The check's proofs are run by ABC with a conflict limit, not a time limit
(its command line in the run's folder), so the next runs are on the
rebuilt release netlist itself, alone and beside a load, each with its own
``--out``, comparing ``points.txt`` and the pairing notes.

A firmer pairing needs flops that keep their RTL names through synthesis
(the register names split per bit and kept ahead of the flop mapping), so
that the check pairs them by name rather than by search. That changes the
netlist and so the database; it belongs to the next implementation and is
not applied to release 1.0 or to the release 1.1 ECO, which is built on it.

Not run yet
-----------

Final stage, ECO round, project checks and the sign-off run of the
rebuilt database.
