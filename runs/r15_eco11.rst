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
add blockages. The third route was running when the work was stopped, so
release 1.1 has no ECO database yet, and its checks, frozen figures and
sign-off runs were not run.
