r15_eco11: the release 1.1 round on the rebuilt release database
================================================================

The functional ECO of release 1.1 (ERROR.RESERVED) ran on run r15's ECO
database, which is release 1.0 rebuilt and signed off again
(:doc:`r15_rebuild`). ``make stage-eco11synth`` synthesized the patched
copy (298 s), and ``make stage-eco11`` ran the functional round of
``flow/eco11.tcl`` at commit ``1e81fbe``, four threads.

Functional round
----------------

The round found exactly the registers that the patch changes, rebuilt the
synthesized OR reduction as a balanced tree, and met every check that it
makes before routing::

    ECO11 CONES: 6 kept modules equal to the release's
    ECO11 CONES: the OR tree of 44 leaves into eco11_net_17 rebuilt from 5 levels to 3, 13 gates replaced by 12
    ECO11 CONES: 13138 registers in the release netlist's top, 13140 in the patched one; new: u_regs.error\[2\]$_SDFFE_PP0P_ u_sequencer.boundary_reserved$_DFF_P_; dropped: none
    ECO11 CONES: changed endpoint register u_regs.reg_rdata\[2\]$_DFFE_PP_ D
    ECO11: 87 cells added: 2 registers, 85 gates, buffers and ties
    ECO11: 8 cells removed: _097926_ _097925_ _097910_ _097909_ _097903_ _097908_ _097902_ _097907_
    ECO11: no input reaches an output through logic alone; the 44 newly read pins reach no register of the release
    ECO11: chain lengths before: 1036 1035 1036 1036 1036 1035 1035 1036 1036 1036 1036 1035 1036 1036 1035 1035
    ECO11: chain lengths after: 1036 1036 1036 1036 1036 1036 1035 1036 1036 1036 1036 1035 1036 1036 1035 1035

``error[2]`` joined chain 1 at a hop inside its leaf group, and
``boundary_reserved`` chain 5 at the nearest hop outside it, since the
shared leaf's hops all lie in chain 1 (see :doc:`../doc/ccp`, Release 1.1
ECO). Both hang on ``clknet_leaf_45_clk_regs``, the leaf of 13 of the 20
descriptor boundary registers and of one of the two other ERROR bits. Their
clock arrival against the mean of the 257 port registers, limit 47.2 ps::

    corner   new flops   port registers' mean   difference
    SS       398.8 ps    400.2 ps               -1.4 ps
    TT       289.7 ps    291.9 ps               -2.2 ps
    FF       227.6 ps    230.6 ps               -3.1 ps

The counts lie within the ECO's own targets (87 cells added of at most 105,
8 removed of at most 10, 168 nets to route of at most 247, no release cell
moved).

First route
-----------

The 168 changed nets were routed with every other wire held (98,181 held,
24,297 of them near the changed nets, 643,699 shapes), and the router ended
with one violation, which stopped the round::

    violation type: Short
            srcs: net:eco11_net_7 net:net19594
            bbox = (79.1590, 174.5280) - (79.1960, 174.5460) on Layer M2
    ECO ROUTE: 1 router violations, 0 changed nets without a wire
    ECO ROUTE: FAIL 1 router violations in .../6_0_eco_route_drc_1.rpt

The route script turned only the rule checker's markers into blockages,
and took any violation that the router itself reported as the end of the
round. It now reads the router's report in the same way: a marker on a
changed net becomes a blockage, widened by 24 nm, and the changed nets are
routed again (commit ``19e695c``). A router marker between held wires alone
still stops the round.

Second round
------------

The round was run again with that change. The functional part repeated the
first round's lists and figures line for line. The router's short became a
blockage, and the second route moved the fault by a few tens of nanometres
on the same net, with one marker against the new blockage itself::

    ECO ROUTE: router's markers of route 1: 1 on changed nets, 0 between held wires alone
    ECO ROUTE:   Short on M2 at (79159, 174528, 79196, 174546) between net:eco11_net_7 net:net19594
    ECO ROUTE: 1 blockages added; the changed nets are routed again
    ECO ROUTE: router's markers of route 2: 2 on changed nets, 0 between held wires alone
    ECO ROUTE:   Short on M2 at (79123, 174564, 79160, 174582) between net:eco11_net_7 net:net14718
    ECO ROUTE:   Short on M2 at (79135, 174564, 79160, 174570) between obstruction: net:eco11_net_7
    ECO ROUTE: 2 blockages added; the changed nets are routed again

Every marker lies on one new net at one place, about 79.15 um and 174.55 um,
where the held wires of two release nets pass on M2. Blockages only push
the short along, so the cause is most likely the pin access of the new cell
on that net in a crowded spot, and the next round should place that cell
(or keep its neighbourhood free) so that its pin can be reached, rather than
add blockages. The third route was stopped unfinished with the session.

Third round: pin access before the route
----------------------------------------

The new cell on ``eco11_net_7`` is ``eco11_cell_6`` (OA21x2), which the
legalization had put at 78.948, 174.420 um. Its pin B is an M1 shape of
59 by 65 nm, and the two M2 tracks that cross it (y = 174.537 and
174.573 um) carry held wires of ``net19594`` and ``net14718`` right across
the pin. A VIA12 on the pin needs its M2 plate on one of those tracks, so
no route can reach the pin without a short, and a blockage only moves the
short along the held wires.

The round now checks each new cell after legalization (commit
``083e0a6``). ``flow/eco_m2_shapes.py`` writes the held M2 shapes around
the new cells from the source database (wires, via plates and patches);
a pin passes when some VIA12 place on it, centred on an M2 track, keeps
its M2 plate the M2 spacing clear of every held shape of another net. A
cell with a pin that fails gets a placement blockage over its site and is
legalized again with every other cell locked. On the saved patch database
of the second round the check failed exactly one pin, ``eco11_cell_6/B``,
and a trial legalization with the blockage moved the cell by 0.3 um to the
row below, where all four pins passed.

The third round then ran (``make stage-eco11`` at commit ``083e0a6``).
The legalization moved ``eco11_cell_6`` twice and to 79.33, 174.15 um; the
first route of the 168 nets ended with no router violation, and the rule
check in the whole database found 23 markers on changed nets: 16 corner
spacings on M2 and M3 between a changed and a held net (the fault that
release 1.0's round met, :doc:`r14_eco`), five M2 end-of-line and spacing
markers of ``net19397`` alone at the pin ``_091497_/A1``, and two M2 shorts
at the new flops' SE pins::

    Short on M2 at (72103, 183366, 72401, 183384) between net:u_xbar.g_bank[0].u_xbar_bank.request_addr[1] net:net20064
    Short on M2 at (84613, 171936, 84911, 171954) between net:net20074 net:net20020

The scan flop SDFHx1 has an M2 bar in its SE pin (and an M2
obstruction), and the legalization had put both new flops under held M2
wires of other nets on that track, where no route can help. The route
with the 23 markers as blockages ran to 53 iterations with 3 to 11
violations and was stopped.

Fourth round: the cells' own M2
-------------------------------

The check now also takes each new cell's own M2 shapes, pins and
obstructions, and moves a cell whose M2 comes within the M2 spacing of a
held M2 shape of another net (commit ``20dca89``). On the third round's
patch database it flagged both flops and nothing else among the new cells
and the release's ERROR flops. In the fourth round (``make stage-eco11`` at
``20dca89``) the legalizations read::

    ECO11: pin access, legalization 1: u_regs.error\[2\]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) at 84.402 171.720 um: SE against net20020
    ECO11: pin access, legalization 1: u_sequencer.boundary_reserved$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 71.172 183.330 um: SE against u_xbar.g_bank[0].u_xbar_bank.request_addr[1]
    ECO11: pin access, legalization 1: eco11_cell_6 (OA21x2_ASAP7_75t_R) at 78.948 174.420 um: B
    ECO11: pin access, legalization 2: u_regs.error\[2\]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) at 84.402 171.450 um: obstruction against u_stats.g_mac[0].u_mac/_2335_
    ECO11: pin access, legalization 2: eco11_cell_6 (OA21x2_ASAP7_75t_R) at 79.326 174.420 um: B
    ECO11: pin access: every signal pin of the 87 new cells has a free VIA12 place, and no cell's own M2 meets a held M2 shape, after legalization 3

and the flops stand at 84.40, 172.26 um (``error[2]``) and 71.17, 183.06 um
(``boundary_reserved``), on the same leaf nets, with the same clock
arrivals as before (within 1.4 to 3.1 ps before the port registers' mean).
The first route ended with no router violation, and the rule check found
the same 16 corner spacings plus two more on M3 at new nets, and the five
markers of ``net19397``, but no short. They became 23 blockages for the
second route, which kept 3 M2 spacing violations from its 10th to its 25th
iteration and was stopped.

The five markers of ``net19397`` name no second net. They lie at a VIA12
beside a VIA23 on the net's own M2 at the pin ``_091497_/A1``, and the
rule check found them only in the box of another net (``net15510``, 9 by
24 um); in that same box it found the same pattern on the held
``net15107``, a wire of the signed-off release. ``drt::check_drc`` on the
same database in a box of 1.1 by 1 um and of 4 by 4 um around the place,
and in the box around ``net19397`` itself, found none of them, while a
corner-spacing marker between two nets was found in a small box as in the
large one. A blockage on the net's own access at that pin is what the
second route could not route around. The route script now looks for each
marker on a changed net again in a box of its own (its bbox widened by
2 um) and makes a blockage only of those found again; the others are
printed and left to sign-off's routing check (commit ``c129275``). On the
fourth round's check database this kept the 18 corner spacings and set
aside the five markers of ``net19397``.


Fifth round: held nets released on M2
-------------------------------------

With the five markers of ``net19397`` set aside, the 18 corner spacings of
route 1 became blockages (commit ``c129275``), and the second route kept 3
M2 spacing violations from its 6th to its 31st iteration; it was stopped.
Five of the blockages lay on M2, the layer on which the new wires reach
their pins. The route script now takes a marker on M2 between a changed net
and a held signal net as a reason to route the held net again with the
changed nets (its wire is taken off, and the router then judges the spacing
between the two itself), and keeps blockages for the other layers, where
release 1.0's round used them (its four markers were on M3, so its round
is unchanged: :doc:`r15_rebuild`). A held net on a non-default rule is not
released.

The fifth round (``make stage-eco11`` at commit ``f4fb105``) repeated the
fourth round's placement and first route, then::

    ECO ROUTE: rule check of route 1: 18 markers on changed nets, 184 between held wires alone
    ECO ROUTE: 13 blockages added, 5 held nets released (_039219_ _004097_ _039171_ _035332_ net19362); the changed nets are routed again
    ECO ROUTE: rule check of route 2: 7 markers on changed nets, 189 between held wires alone
    ECO ROUTE: 5 blockages added, 2 held nets released (_039794_ net15171); the changed nets are routed again
    ECO ROUTE: rule check of route 3: 5 markers on changed nets, 189 between held wires alone
    ECO ROUTE: 4 blockages added, 1 held nets released (_039112_); the changed nets are routed again

    ECO ROUTE: rule check of route 4: 4 markers on changed nets, 189 between held wires alone
    ECO ROUTE: 2 blockages added, 2 held nets released (net15116 _000040_); the changed nets are routed again
    ECO ROUTE: router's markers of route 5: 5 on changed nets, 0 between held wires alone
    ECO ROUTE:   Short on M2 at (106852, 184590, 106853, 184608) between net:net15116 net:net18450
    ECO ROUTE: FAIL markers on changed nets after 5 routes: 5

Routes 1 to 4 ended with no router violation, and every marker that the
rule check left after them is a corner spacing between a routed and a held
wire, at a new place each time: the router in the scratch design keeps the
spacing to the held wires but not their corner spacing, and the released
nets, some of them long, bring new places where it can miss it. The fifth
route left a short and four end-of-line markers of its own between the
released ``net15116`` and the held ``net18450`` on M2, and the round
stopped there (five routes at most).

Each route so far took every changed net again, so each one met the
corner-spacing fault at new places. For release 1.1's rounds the route
script now takes again, after the first route, only the nets that a marker
names and the released ones, and holds the changed nets whose route was
clean with their wires, like any other wire; with a handful of nets a
route, eight routes are allowed (``ECO_ROUTE_HOLD_CLEAN=1`` and
``ECO_ROUTE_ATTEMPTS=8``, set by ``scripts/eco11_flow.mk`` for both of its
rounds; commit ``8711a78``). Release 1.0's round keeps routing every
changed net each time, five routes at most, as it was signed off. A trial
of the new step on the fourth round's check database, with the markers of
one check box of its first route (before the second look), gave seven nets
for the next route: the five changed nets that the markers name and the two
held nets that its M2 markers release.

Sixth round: only the faulty nets routed again
----------------------------------------------

The sixth round ran at commit ``8711a78`` in a second clone that holds
r15's results and the ECO database of :doc:`r15_rebuild` (its eco11
synthesis, 243 s, gave a netlist equal to the first clone's). Placement,
stitching and clocks repeated the fifth round's, and its functional round
ended clean in the third route::

    ECO ROUTE: 18 of 23 markers on changed nets found again in a box of their own
    ECO ROUTE: the next route takes 18 nets and holds the 155 changed nets whose route was clean
    ECO ROUTE: 13 blockages added, 5 held nets released (_039219_ _004097_ _039171_ _035332_ net19362); the changed nets are routed again
    ECO ROUTE: 1 of 6 markers on changed nets found again in a box of their own
    ECO ROUTE: the next route takes 1 nets and holds the 172 changed nets whose route was clean
    ECO ROUTE: rule check of route 3: 0 markers on changed nets, 25 between held wires alone
    ECO ROUTE: route 3 has no marker on a changed net in the patched database
    ECO ROUTE: 5 held nets released and routed again: _039219_ _004097_ _039171_ _035332_ net19362

So 173 nets have new wires (the 168 changed nets and the five released
ones). The five single-net markers of ``net19397`` were set aside in
routes 1 and 2 as described above and are left to sign-off's routing check.

The repair round (``flow/eco.tcl`` on this database, as for release 1.0)
then timed the round's own extraction::

    ECO: timing of .../base_eco11_functional/6_0_eco11.odb before repair
    worst slack max -8.58
    worst slack min -9.35
    ECO: timing after the flavour round
    worst slack max 4.53
    ECO: 1 hold buffers
    ECO: timing after the patch round, new nets without parasitics
    worst slack max 4.53
    worst slack min 0.77
    ECO: 6 cells changed, listed in 6_0_eco_changes.txt
    ECO ROUTE: rule check of route 1: 0 markers on changed nets, 5 between held wires alone

and wrote ``base_eco11/6_final.odb`` and its GDS. The whole stage
(functional and repair rounds) took 3,066 s at four threads with a peak of
12.4 GB.

Sign-off's ``--only frozen,goals`` on that database, against the release
database as its start: ``frozen`` passed 7 of 7 (placement with the eight
removed gates excepted, the clock tree with the two new flops), with
cells_added 88 (bound 59 to 105), cells_removed 8 (bound 10), cells_moved 0
(bound 0), cells_resized 6 and nets_rerouted 181 (bound 247). ``goals``
could not judge the bench and area goals there, since ``--only`` left out
the checks that measure them.

``make stage-eco11checks`` (four threads) passed every project check on the
ECO database::

    PASS scan flush: 16 of 16 chains          (16,572 flops)
    PASS bank latency: 3 cycles from RQ to the operand register for all 48 requester and bank pairs
    PASS return slack: every bank has a path, worst bank 8 at 653.6 ps
    PASS slvt share: 10.7% of 98023 cells, limit 35%
    PASS clock report: registers 386.2 to 477.5 ps at SS, skew 91.3 ps
    PASS eco netlist: 97957 cells with signal pins and 332 ports equal to the source's, after 1 added buffers
         taken out (eco_hold_022443) and 6 cells compared without their flavour

with the four-state run of the patched copy (0 unknown in 3,999 samples).
The netlist comparison takes out the 87 listed added cells, the 8 removed
ones and the 4 rewired scan pins, as the round wrote them.

Sign-off of release 1.1
-----------------------

``signoff run signoff/ccp_eco.toml --record -j 8 --out
build/signoff/ccp_eco`` on ``base_eco11``, alone on the machine (at commit
``8711a78`` in the second clone, 1,760 s for its longest check, ``rtl``),
ended SIGNOFF PASS, and wrote the ``ccp_eco`` rows of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  frozen       7 of 7 items passed, 270 s
    PASS  clocks       10 of 10 items passed, 750 s
    PASS  routing      6 of 6 items passed, 1012 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  rtl          7 of 7 items passed, 1760 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ccp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(``lock`` has no lock beside the clone to compare; ``record`` is what the
run wrote.) The routing check found no fault on the ECO's wires, so the
five single-net markers that the route script set aside were not faults
to sign-off. Before and after, from sign-off's figures on release 1.0 (run
r15) and on release 1.1 (run r17):

=================================  ========================  ========================
figure                             release 1.0 (r15)         release 1.1 (r17)
=================================  ========================  ========================
setup, func, SS / TT / FF          +4.53 / +174.0 / +234.2   +4.53 / +174.2 / +234.7
hold, func, SS / TT / FF           +16.6 / +8.9 / +0.6       +10.8 / +3.8 / +1.1
setup, shift, SS / TT / FF         +6,627.2 / 6,741.0 /      +6,626.8 / 6,741.2 /
                                   6,801.2                   6,801.7
hold, shift, SS / TT / FF          +16.6 / +8.9 / +0.6       +10.8 / +3.8 / +1.1
worst slew, SS (limit 320 ps)      315.2 ps                  315.2 ps
IR drop, VDD / VSS                 1.17% / 1.34%             1.17% / 1.34%
power at TT, workload              132.28 mW                 132.29 mW
SLVT share (make slvt-share)       10.7% of 97,943           10.7% of 98,023
placed cells                       97,943                    98,023
registers                          16,570                    16,572
synthesized cells                  93,910                    94,758
cell area / utilization            14,984.9 um2 / 58.91%     14,991.9 um2 / 58.93%
timed endpoints                    68,906                    68,914
wire length                        846,317 um                847,560 um
=================================  ========================  ========================

The worst hold at SS and TT is now on the new input path, ``desc_data[58]``
and ``desc_data[60]`` to ``boundary_reserved`` (+10.8 and +3.8 ps); at FF
it stays on the release's scan input path. The frozen figures: 88 cells
added (bound 59 to 105), 8 removed (bound 10), 0 moved (bound 0), 6
resized, 181 nets rerouted (bound 247).

The release run, ``signoff run signoff/ccp_eco.toml --release -j 8 --out
build/signoff/ccp_eco_release`` on the same database and configuration,
alone on the machine, then passed every check::

    PASS  rtl          7 of 7 items passed, 2131 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Hand-off of release 1.1
-----------------------

The views of release 1.1 were written from ``base_eco11`` by ``make views
VIEW_RELEASE=1.1 -j 3 NUM_CORES=2`` in a clone holding a copy of the
database (checksums equal to those that sign-off recorded), in 721 s. Every
worst slack of the views' timing reports equals sign-off's on the same
database:

=========  ======  ====================  ====================
mode       corner  setup, views / r17    hold, views / r17
=========  ======  ====================  ====================
func       SS      +4.5 / +4.53          +10.8 / +10.77
func       TT      +174.2 / +174.20      +3.8 / +3.76
func       FF      +234.7 / +234.70      +1.1 / +1.14
shift      SS      +6,626.8 / +6,626.84  +10.8 / +10.77
shift      TT      +6,741.2 / +6,741.20  +3.8 / +3.76
shift      FF      +6,801.7 / +6,801.70  +1.1 / +1.14
=========  ======  ====================  ====================

The views' static drop report switches every net at an activity of 0.2
(185 mW) and reads 1.83% on VDD and 2.23% on VSS; sign-off's figures
(1.17% and 1.34%) come from the workload's activity (132.3 mW), as for
release 1.0. The GDS view is the variant's GDS byte for byte, and the LEF
and pin table equal release 1.0's. ``doc/integration.rst`` gives the port
table of release 1.1 and says which release and database each set of views
comes from.

The ECO's netlist comparisons ran on the signed-off databases:

* ``make eco11-netlist`` now first holds every cell of ``base_eco11``, the
  patch's gates among them, to the nets that the functional round gave it
  (``6_0_eco11.odb``), since the repair round may only swap flavours and add
  buffers, and then compares the database with release 1.0 as before.
  Both passed: 98,044 cells equal to the functional round's after one hold
  buffer taken out and 6 flavour swaps, and 97,957 cells equal to the
  release's with 87 listed cells added, 8 removed and 4 scan pins rewired.
* ``make eco11-netlist-fails`` (``scripts/eco_patch_fails.py``) damaged two
  copies of ``base_eco11``. With A1 and B of ``eco11_cell_0`` (OA21x2, a
  gate of the patch) exchanged, the comparison with the functional round
  failed (2 differences) while the comparison with the release passed, which
  it did before this change too: it takes a listed added cell by its type
  alone. With A1 and A2 of ``_072921_`` (AO221x1, a release gate) exchanged,
  both failed. The older damaged cases (a swapped release gate, shortened
  lists and a wrong scan net) failed as before.
* Release 1.0: ``make eco-netlist VARIANT=base_eco`` passed, and ``make
  eco-netlist-fails VARIANT=base_eco`` failed its damaged copy as it must.

The worst paths of release 1.1, in full, are in :doc:`r17_paths`.
