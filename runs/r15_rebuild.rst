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

Not run yet
-----------

Final stage, ECO round, project checks and the sign-off run of the
rebuilt database.
