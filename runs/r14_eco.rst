r14_eco: the ECO round on run r14's routed block
================================================

Run r14 routed clean and failed sign-off on three items (setup at SS,
-32.8 ps on 35 endpoints; data slew on 18 pins; ``scan_in[3]`` without a
port buffer; see :doc:`r14_route`). This run is the ECO stage,
``make eco VARIANT=r14`` (``flow/eco.tcl`` and ``flow/eco_route.py``), on
r14's ``6_final.odb``, written as the variant ``r14_eco``. It took four
attempts, each stopped or judged for a cause that it showed; the fourth is
the database that was signed off (or not; see the last section).

The ECO session times the routed block on its own extraction. Before any
change it read the same figures as sign-off's run on r14::

    ECO: 23 slew and 0 capacitance violations
    worst slack max -32.82
    worst slack min 0.77
    tns max -366.99

(sign-off: -32.8 ps, TNS -0.367 ns, hold +0.6 ps at FF; it counted 18 slew
pins at SS, the session 23 over both corners).

Attempt 1: repair and the router on the whole block
---------------------------------------------------

The round as written in session 6 plus port buffers, ``repair_design`` and
sizing: one port buffer (``scan_in[3]``), 15 buffers on 12 nets for slew,
53 cells resized (48 flavour swaps, 5 larger drives), 11 hold buffers;
setup +4.53 ps and hold +5.09 ps before routing (the new nets timed
without wires). 223 nets lost their wires, and ``detailed_route`` was run
on the block with every other wire in place. The router re-routes every
tile in its first pass with the old wiring loaded::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:06, memory = 22516.55 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:13:46, memory = 37606.33 (MB).

At eight threads it was at 37.6 GB after a fifth of the pass, with 3 GB of
the machine's 47 GB left, and was stopped. r14's own first pass (twelve
threads, no wiring loaded) stood at 21.7 GB at the same point and peaked at
37.1 GB. An ECO that hands the whole block to the router does not fit this
machine, and would have taken longer than the pass of r14 (45 min).

Attempt 2: flavour swaps only
-----------------------------

A flavour keeps a cell's footprint and pin shapes, so a round of flavour
swaps needs no router. The round swapped 60 cells (12 for slew, each pin's
driver or, where the driver was SLVT already, the cells driving it; 48 by
the resizer's ``vt_swap`` for setup) and the session read setup +4.53 ps,
hold +0.77 ps and one slew pin over its limit (``place19178/A``, 336 ps,
on the 92-load net of the BUFx10 ``place19179``). ``signoff run --only
timing`` on its database (variant ``r14_ecof``) showed why a flavour round
alone cannot stand::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 204 of 98224 loaded nets have no or partial parasitics
          (unrouted or open?): _000067_, _000818_, _000925_, _000933_, _002142_ and 199 more

The resizer takes the wires off every net of a cell whose flavour it
swaps: the 204 nets are the nets of the 60 swapped cells, and each has no
wire in the database. The same run passed setup and slew, but on those 204
nets without wires, so neither figure counts. It also showed that the first
attempt's swaps had no wires either.

Attempt 3: the patch route
--------------------------

``flow/eco_route.py`` restores and routes nets without the router seeing the
whole block:

- A net that kept its pins but lost its wire to a swap gets the wire of
  the source database back, copied op by op and compared with its source op
  by op (202 nets here: two of the 204 change pins in the patch round).
- A net whose pins changed is routed in a scratch design read from the
  patched database's DEF, in which every other net is special, with the
  wires that reach within 10 um of the changed net's pins copied as special
  wires. Its wire is copied back into the patched database and compared op
  by op; the route must end with no router violation and stay inside the
  windows whose wires it saw.

On a trial, ``scan_in[3]``'s 148 um net with its wire removed from r14's
database routed again in 2 min 41 s at six threads, peak 3.5 GB, 17 router
markers after the first pass and none after the second (20,831 held nets
near it, 446,601 shapes copied as special wires). From the database
itself, rather than its DEF, the router's write-back stopped in a
segmentation fault in ``dbITerm::setAccessPoint``.

The session's slew for ``place19178/A`` stayed at 336 ps after its driver's
swap with the extraction read again, so the third attempt gave the driver
larger drives: BUFx12, BUFx16f and BUFx24 left it at 324 ps. It was stopped
before its route: the wire, not the drive, sets that slew.

Attempt 4
---------

The patch round buffers nets still over their slew limit with
``repair_design`` (limit less 5%) instead of larger drives. Figures of the
run follow.
