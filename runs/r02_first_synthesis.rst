r02: first synthesis and the MAC count
======================================

The first complete RTL (commit ``c95724c`` with the then current statistics
array) was synthesized by the flow at the slow corner with ``STAT_MACS`` = 9::

    95541  2.07E+04 cells
    Chip area for module '\ccp': 20742.1

The specification estimates about 52,000 cells. Synthesis of each unit on its
own (Yosys with the flow's ABC speed script, ASAP7 SS) gave the split below;
these counts come from separate runs and add up only roughly to the flow's
figure.

======================= ========  ==========  =====================================
unit                    cells     plan        main contents
======================= ========  ==========  =====================================
front end               12,930    8,000       1,056-bit window, downsampling, terms
classifier              2,167     1,000       two threshold sets, divider
sequencer               2,305     2,000
apply, two lanes        18,577    7,000       12 products of 20 x 14 bits a cycle
solver with reciprocals 21,100    10,000      4,697 flops, 32 x 32 multiplier
statistics, N = 9       23,900    14,000      3,024 accumulator bits, 9 MACs
crossbar                11,161    6,000       1,650 RQ/RT flops, 16:1 lane selection
unit writer             3,249     1,500
return writer           1,690     1,500
register port           330       1,000
======================= ========  ==========  =====================================

The statistics array at 6, 7 and 11 MACs came to about 16,200, 17,300 and
22,200 cells (plain ABC). Every allowed value leaves the block well above the
estimate, so ``STAT_MACS`` = 6 comes nearest. Its throughput limit is
2,600 x 9 / 6 = 3,900 cycles; the workload measured 3,263 (bench
``test=workload``, commit ``b505ef5``), 2,175 when scaled to nine MACs. No
function was removed to reach a size.

The plan's unit budgets were low mostly where the specification fixes the
storage: the accumulators (2 groups x 42 sums x 36 bits), the solver's two
groups of matrix and vector storage, and the lanes' twelve full-precision
products a cycle.
