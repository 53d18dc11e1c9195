r03: first placement
====================

Commit ``080a1c9``, ``STAT_MACS`` = 6, flow variant ``base`` (8 threads):
synthesis, floorplan, power grid, scan swap and stitch, global and detailed
placement with the flow's repair.

Synthesis gave 94,853 cells, 20,559 um2 with the banks. At 56% this sets the
core at 197.10 x 197.10 um (die 198.99 um square). The floorplan check
(``make check-floorplan``) read::

    PASS utilization: 56.2% of the 38848 um2 core (21843 um2 of cells and banks), target 56%
    PASS bank_rows: two rows of 11, flush with the core edges, orientations as planned
    PASS read_data_side: every bank's rd_out faces the centre band
    PASS channels: 12 channels of 17.52 to 17.52 um
    PASS scan_chains: 16 chains hold all 15461 scan flops
    PASS scan_balance: chain lengths 966 to 967 flops

Global placement ended with 0.39% of its tiles overflowed. Timing at the slow
corner, ideal clocks, wires estimated from placement::

    worst slack max -314.90
    tns max -8968.37
    u_sequencer.block_count[31]/D   -314.90
    u_return_writer.ret_ready/D     -165.14
    u_return_writer.return_awaited/D -71.91
    u_apply.g_lane[1].u_lane.partial_sum[21]/D  -38.17

The worst path starts at ``pred_ready`` (470 ps outside), forms the lane's
block-done event, and then ripples through the 32-bit increment of
BLOCK_COUNT (22 levels of OR gates). The second class starts at ``ret_valid``
and runs through the 10-bit decrement of the return writer's beat count into
``ret_ready``. Both are late port inputs driving counters, so they are RTL
faults, not placement faults. The lanes' partial sums and the return writer's
beat buffer are within 45 ps and are left to repair for now.

Fix (commit ``f8a466a``): the lanes register their first-beat and done events
before the sequencer counts them, and the return writer forms its next ready,
count and beat-remaining values for both outcomes of a beat and lets
``ret_valid`` only select between them. The bench passes unchanged
(block_cycles 3,263).

Other figures of this run: SLVT 13.6% of 93,811 cells (``make slvt-share``);
worst setup slack on the return path per bank 588 to 636 ps with ideal clocks
(``make return-slack``); ``signoff run --early`` on ``3_place.odb``: lock,
placement, exceptions, constrained and sdc all pass.
