r04: placement after the port-path fix
======================================

Commit ``f8a466a``, same flow and outline as r03. Synthesis gave 94,986
cells, 20,501 um2 with the banks. Global placement ended with 0.28% of its
tiles overflowed. Timing at the slow corner, ideal clocks, wires estimated
from placement::

    worst slack max -124.10
    tns max -24910.47
    u_apply.g_lane[1].u_lane.partial_sum[13]/D    -124.10
    u_apply.g_lane[1].u_lane.partial_sum[12]/D    -120.67
    u_apply.g_lane[1].u_lane.partial_carry[14]/D  -118.68

The counter paths from ``pred_ready`` and ``ret_valid`` are gone from the
list. What remains at the top is one class: the first stage of the lanes. It
starts at the classifier's group register (``u_classifier.ap_group``), selects
the group's coefficient, recodes it into Booth digits and reduces the seven
products in a carry-save tree of about twenty XOR levels before
``partial_sum``. The group selection and the recoding do not fit in front of
the tree in one cycle. TNS grew because these paths, each about 110 ps short,
are many (two lanes, 36 bits of sum and carry), where r03's misses were few
and deep.

=====================  ===========  ===========
figure                 r03          r04
=====================  ===========  ===========
WNS ps                 -314.9       -124.1
TNS ps                 -8,968       -24,910
worst class            port to      lane tree
                       counter
overflowed tiles       0.39%        0.28%
SLVT share             13.6%        9.1%
=====================  ===========  ===========

Next fix, not yet made: select and recode the coefficients a stage earlier,
so that the lane's first stage holds only the tree. This adds one cycle of
latency to the apply pass (256 cycles for a 16 x 16 pair are unchanged in
throughput). Not checked in this run: hold, clock tree, routing.
