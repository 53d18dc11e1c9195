r21: the 1.12 GHz grade, gated branches balanced
================================================

The second attempt changed the clock plan, the lever that the picture at
892 ps named after the repair (:doc:`r18_fast_picture`). It started from
r19's placement (the same ``3_place.odb``) and ran the tree and global
route with two changes, given on the flow's command line (variant
``fast_b``, not yet a stage of ``make signoff``):

* The tree's buffers are SLVT (``CTS_BUF_LIST = BUFx12_ASAP7_75t_SL``), to
  shorten the insertion on which 5% OCV is paid.
* ``flow/gate_balance.tcl``, ahead of ``flow/post_cts.tcl``, delays each
  gated group that the tree clocks earlier than the free-running
  registers' mean at SS by a chain of ``BUFx4`` at its gate's clock pin, one
  buffer a round until the group is within 8 ps of the mean.

On placement parasitics the free-running registers' mean was 396.9 ps at
SS, and the 316 gated groups lay from -48.5 to +18.7 ps of it, 147 early
and 20 late by more than 8 ps. Three rounds put 164 buffers ahead of 157
gates and left the groups from -7.9 to +18.7 ps, none early and 102 late.

======================================  ==================  ==================
figure                                  r19                 r21
======================================  ==================  ==================
setup after the tree and repair         +10.0 ps            +9.6 ps
hold after the tree                     +4.87 ps            +4.55 ps
hold buffers after the tree (log)       52 scan, 910 func.  57 scan, 903 func.
setup at global route, before repair    -62.7 ps            -26.9 ps
setup at global route, after repair     +10.0 ps            +9.4 ps
setup at global route, flow's report    +7.0 ps             +5.6 ps
hold buffers at global route (count)    1,619               1,609
SLVT share at global route              12.0%               13.8%
overflow, wire length                   0, 1,015,996 um     0, 1,012,217 um
======================================  ==================  ==================

On global-route parasitics the balanced tree started its repair 35.8 ps
better than r19 (TNS -2,756 against -3,340 ps), but both repairs stop once
the 10 ps margin is met, and the flow's last report, after the hold
repair, gave r19 the better figure and r21 1.8 points more SLVT. r19's
database was already on the router when r21's global route ended, so r19
went on to the detailed route, and r21 stays at global route. The groups that stay late were not pulled earlier: only a
delay can be added at a gate, and the late groups launch the free-to-gated
paths no more often than the early ones capture them. Whether the shorter
SLVT insertion returns OCV after the route was not measured, because the
router runs alone and only one database could be routed in this session.
