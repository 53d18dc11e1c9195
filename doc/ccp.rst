CCP specification
=================

The block ``ccp`` predicts the Cb and Cr samples of a chroma block from the
co-located reconstructed luma. For every block it reads a reference area around
the block, derives up to six luma terms per sample, optionally splits the
reference samples into two groups at their mean luma, accumulates per-group
statistics, solves a least-squares system per group by a fixed-point LDL
factorization, and applies the resulting models to the block in two lanes.
Video is 4:2:0 with 10-bit samples. The block runs on one clock ``clk`` at
943 ps and holds 22 single-port SRAMs of 256 x 32 bits.

This document is the specification of the block: its arithmetic, its memory
maps, its pipeline and schedule, its floorplan and clocking. The ports and the
registers are specified in :doc:`interface`. The reference model in
``model/`` implements this document bit for bit.

Block processing
----------------

A block passes through these steps:

#. Its descriptor is accepted on ``desc_`` and queued. The queue holds two
   descriptors.
#. The block waits until the luma of its unit is resident, and, when its
   above-right reference lies in the next unit, until the next unit's luma
   above rows are written.
#. Classification pass. The front end scans the reference area and the
   classifier forms the sum and the count of the centre luma term. This pass
   reads luma only, so it may overlap the previous block's solver phase.
   From release 1.2 on, after a block without reference or an invalid block
   it may also run while that block waits for its predecessor's return and
   while its predictions are sent.
#. The block waits until every earlier block has returned all of its chroma on
   ``ret_`` and the return writer has written it. This is the serial
   dependence on the previous block, and it is not hidden.
#. Statistics pass. The front end produces the terms of every reference
   sample, the classifier assigns its group, and the statistics array reads
   its Cb and Cr and accumulates into the group. A block whose above-right
   reference lies in the next unit starts this pass only once that unit's
   chroma above rows are written too.
#. The solver factors each group's matrix and solves for the Cb and Cr
   coefficients of each group.
#. Apply. The front end produces the terms of two block samples per cycle, the
   classifier assigns their groups, and the two lanes form the clipped
   predictions. The Cb block is sent first, then the Cr block. From release
   1.2 on, a block without reference and an invalid block take no front-end
   pass: the lanes count the ``W * H / 2`` pairs of each component themselves
   and send 512 for every sample. An apply starts only once the previous block
   has finished, so the blocks' predictions never interleave.

Geometry
--------

A unit is 64 x 64 luma samples and 32 x 32 chroma samples. Units arrive on
``unit_`` in decode order, and the block counts them from reset (unit 0, 1,
...). A chroma block has width ``W`` and height ``H`` from {4, 8, 16, 32} and
its origin ``(x0, y0)`` in chroma samples inside its unit, both multiples of
four, with ``x0 + W <= 32`` and ``y0 + H <= 32``. Chroma sample ``(x, y)`` of a
unit is co-located with luma samples ``(2x .. 2x+1, 2y .. 2y+1)`` of the same
unit. Coordinates may be negative (left of or above the unit) or 32 and more
(the next unit).

Reference regions
~~~~~~~~~~~~~~~~~

The descriptor carries four availability flags: above (A), left (L),
above-right (AR) and below-left (BL). The reference area is the union of these
regions, each a rectangle in chroma samples:

================  =======================  ======================  ==============
region            columns                  rows                    present when
================  =======================  ======================  ==============
above-left        x0-6 .. x0-1             y0-6 .. y0-1            A and L
above             x0 .. x0+W-1             y0-6 .. y0-1            A
above-right       x0+W .. x0+2W-1          y0-6 .. y0-1            A and AR
left              x0-6 .. x0-1             y0 .. y0+H-1            L
below-left        x0-6 .. x0-1             y0+H .. y0+2H-1         L and BL
================  =======================  ======================  ==============

A 16 x 16 block with every flag set has 36 + 96 + 96 + 96 + 96 = 420 reference
samples; a 32 x 32 block has at most 804. Every region width is even, so the
front end can always take two samples of one region per cycle.

A descriptor is invalid when its model field is 3, when ``x0 + W > 32`` or
``y0 + H > 32``, when AR is set without A or BL without L, when BL is set and
``y0 + 2H > 32``, or when AR is set, ``x0 + 2W > 32`` and ``y0 > 0``. An
invalid descriptor sets ERROR.DESCRIPTOR and the block is predicted as a block
without reference (all samples 512). Its return is still expected, and
returned samples that fall outside the unit are discarded.

From release 1.1 on, a descriptor with any of bits 63:20 high also sets
ERROR.RESERVED. The check reads the OR of the 44 reserved bits, which the
boundary register samples with the rest of the descriptor. Nothing else
depends on these bits, so the block, its validity and its prediction are those
of the same descriptor with bits 63:20 at 0.

Luma taps and padding
~~~~~~~~~~~~~~~~~~~~~

Every luma sample that a term reads is a tap at luma coordinates ``(lx, ly)``.
A tap is clamped into the luma rectangle of the region that the sample being
computed belongs to (for a block sample, the block itself)::

    lx = min(max(lx, 2 * rx0), 2 * (rx0 + rw) - 1)
    ly = min(max(ly, 2 * ry0), 2 * (ry0 + rh) - 1)

where ``rx0, ry0, rw, rh`` are the region's chroma origin and size. The
prediction therefore depends only on luma inside the block and its available
reference regions, never on what an older unit left in the store, and never on
rows below the unit. All luma inside such a rectangle is resident when the
block starts: it lies in the current unit, in the rows above it (up to 12), in
the last 12 columns of the previous unit, or in the next unit's above margin.

Terms
-----

Let ``Y(lx, ly)`` be the clamped luma tap. The downsampled luma at chroma
``(x, y)`` is the 6-tap filter::

    ds(x, y) = (2*Y(2x, 2y)   + Y(2x-1, 2y)   + Y(2x+1, 2y)
              + 2*Y(2x, 2y+1) + Y(2x-1, 2y+1) + Y(2x+1, 2y+1) + 4) >> 3

The terms of a sample at ``(x, y)``, with the clamp rectangle of that sample's
region in force for every tap, are:

======  ===================================  =================
term    value                                range
======  ===================================  =================
C       ds(x, y)                             0 .. 1023
N       ds(x, y-1)                           0 .. 1023
S       ds(x, y+1)                           0 .. 1023
W       ds(x-1, y)                           0 .. 1023
E       ds(x+1, y)                           0 .. 1023
P       (C * C + 512) >> 10                  0 .. 1022
Gx, Gy  gradient pair chosen by the filter   -4092 .. 4092
X       x - x0                               -6 .. 63
Y       y - y0                               -6 .. 63
B       512 (bias)                           constant
======  ===================================  =================

The gradient kernels work on the 2 x 3 luma window of the sample, rows
``2y`` (top) and ``2y+1`` (bottom), columns ``2x-1, 2x, 2x+1``:

======  ===================  =====================
kernel  top row              bottom row
======  ===================  =====================
H       1, 0, -1             1, 0, -1
V       1, 2, 1              -1, -2, -1
D       2, 1, -1             1, -1, -2
A       -1, 1, 2             -2, -1, 1
======  ===================  =====================

The descriptor's filter field selects the pair ``(Gx, Gy)``: 0 gives (H, V),
1 gives (D, A), 2 gives (H, D) and 3 gives (A, V).

The model field selects the terms. The six luma slots ``T0 .. T5`` feed the
statistics array; slots that a model does not use are zero.

=====  ===========================  ==================  ==============
model  name                         T0 .. T5            solver size n
=====  ===========================  ==================  ==============
0      linear                       C, 0, 0, 0, 0, 0    2
1      convolutional, neighbours    C, N, S, E, W, P    7
2      convolutional, gradients     C, Gy, Gx, Y, X, P  7
=====  ===========================  ==================  ==============

Every term fits a 14-bit two's complement value.

Classification
--------------

The classification pass forms ``count``, the number of reference samples, and
``sum``, the sum of their C terms (at most 804 x 1023, 20 bits). With two
groups, a sample (reference or block) is in group 1 when ``C * count > sum``
and in group 0 otherwise, which is ``C > floor(sum / count)`` without a
division. With one group every sample is in group 0. A block with
``count = 0`` has no reference, and every sample of both components is
predicted as 512.

Statistics
----------

For each group ``g`` the statistics array accumulates, over the reference
samples of that group:

* ``M[i][j] = sum Ti * Tj`` for 0 <= i <= j <= 5 (21 products),
* ``Rb[i] = sum Ti * Cb`` and ``Rr[i] = sum Ti * Cr`` for 0 <= i <= 5
  (12 products),
* ``S[i] = sum Ti``, ``Sb = sum Cb``, ``Sr = sum Cr`` and ``K = sum 1`` (9 plain
  sums).

The 33 products are numbered in that order: ``M`` row by row (M00, M01, ..,
M05, M11, .., M55), then ``Rb0 .. Rb5``, then ``Rr0 .. Rr5``. With ``N`` MACs
a sample takes ``ceil(33 / N)`` cycles, and MAC ``m`` computes product
``p = c * N + m`` in cycle ``c`` of the sample, so each MAC owns a fixed set
of products and holds their accumulators for both groups. Every accumulator is
36 bits, two's complement, which holds 804 x 4092 x 4092 without overflow.
Sums are integer and independent of order.

A MAC adds each product to its accumulator in two halves of 18 bits. The
upper half is added one cycle after the lower half, with the carry
registered between them, and its old value is read only in that later
cycle. This keeps the carry chain of one cycle at 18 bits while the loop
from one sample to the next stays at three cycles, as eleven MACs need. The
sums of a pass are complete four cycles after its last product cycle.

``STAT_MACS`` may be 6, 7, 9 or 11. At 10 and 12 the throughput limit, which
scales as 2,600 x 9 / N, is missed (2,466 cycles against 2,340 and 2,046
against 1,950, by the Throughput table). At 8 a sample takes five cycles, as
at 7, so the figure is 7's 2,886 cycles, within the limit of 2,925. It adds a
MAC without a gain in cycles and is not offered.

Solver
------

The solver works on each group separately, in the order B, T0, T1, .. (bias
first, so that the factorization removes the mean before it meets the luma
terms). For the linear model ``n = 2`` and the order is B, T0. All arithmetic
is on integers; ``>>`` is an arithmetic shift (floor), ``sat32`` clamps to
[-2^31, 2^31 - 1], ``sat20`` to [-2^19, 2^19 - 1], and ``bitlen(v)`` is the
number of bits of a non-negative ``v`` (``bitlen(0) = 0``).

Assembly. With index 0 for B and index ``i + 1`` for ``Ti``::

    A[0][0]     = K << 18
    A[0][i+1]   = S[i] << 9
    A[i+1][j+1] = M[i][j]                 (i <= j, symmetric)
    bb[0] = Sb << 9,  bb[i+1] = Rb[i]     (Cb right-hand side)
    br[0] = Sr << 9,  br[i+1] = Rr[i]     (Cr right-hand side)

Regularization. ``A[i][i] += K << 3`` for every ``i < n``.

Normalization. Let ``m`` be the largest magnitude among ``A[i][j]``
(``i <= j < n``), ``bb[i]`` and ``br[i]`` (``i < n``), and
``s = max(0, bitlen(m) - 28)``. Every one of these values is shifted right by
``s``. The results (``A'``, ``bb'``, ``br'``) fit 29 bits.

Reciprocal. For a pivot ``d >= 1`` let ``k = bitlen(d)``, the mantissa
``u = d >> (k - 16)`` when ``k >= 16`` and ``u = d << (16 - k)`` otherwise
(so 2^15 <= u < 2^16), and ``r = floor(2^32 / u)`` (18 bits, 2^16 < r <= 2^17).
Then ``(v * r) >> k`` is ``v * 2^16 / d`` to within the mantissa's precision.

Factorization, for ``i = 0 .. n-1``::

    for j = 0 .. i-1:
        E[i][j] = sat32(((A'[i][j] << 20) - sum(k < j) E[i][k] * L[j][k]) >> 20)
        L[i][j] = 0 if zero[j] else sat32(((E[i][j] * r[j]) << 4) >> k[j])
    d[i]    = sat32(((A'[i][i] << 20) - sum(k < i) E[i][k] * L[i][k]) >> 20)
    zero[i] = d[i] <= (A'[i][i] >> 12)
    k[i], r[i] from d[i] as above, when not zero[i]

``L`` is in Q20. With 16 fraction bits the rounding of ``L`` against the
large bias row cost the gradient model up to 18 LSB of prediction against a
floating-point solution of the same system; with 20 the model's self-test
reads at most 4 LSB. A pivot whose remaining energy is at most 1/4096 of its
diagonal is treated as zero: its column of ``L`` and its coefficient's share
are zero. Products are exact (32 x 32 bits) and the sums are formed on at
least 72 bits before the single shift.

Solution, for each right-hand side ``b`` (``bb'`` and ``br'``)::

    for i = 0 .. n-1:       y[i] = sat32(((b[i] << 20) - sum(k < i) L[i][k] * y[k]) >> 20)
    for i = 0 .. n-1:       w[i] = 0 if zero[i] else sat32((y[i] * r[i]) >> k[i])
    for i = n-1 .. 0:       x[i] = sat32(((w[i] << 20) - sum(k > i) L[k][i] * x[k]) >> 20)
    a[i] = sat20(x[i] >> 4)

``x`` is in Q16 and the apply coefficients ``a`` are in Q12. A group with
``K = 0`` takes the other group's coefficients. Coefficients beyond ``n`` are
zero.

Apply
-----

Each lane forms, for its sample's group ``g`` and the component being sent::

    pred = clip(0, 1023, (a[0] * 512 + a[1] * T0 + .. + a[6] * T5 + 2048) >> 12)

The sum is 36 bits. The Cb block is produced in raster order, two horizontally
adjacent samples per cycle, then the Cr block.

The lanes take a pair from the classifier's output register and pass it
through four stages, which all move on the same advance:

=======  =====================================================================
stage    work
=======  =====================================================================
digit    the group's coefficient set is selected, and the one, two and
         negative controls of every Booth digit are formed from the terms
product  the partial products are selected and reduced to a sum and a carry
sample   sum and carry are added and rounded
output   the sample is clipped into the ``pred_`` register, with a one-beat
         skid buffer beside it
=======  =====================================================================

A pair reaches ``pred_`` three edges after the lanes take it. ``pred_ready``
only opens the output register, which loads when ``pred_valid`` is low or
``pred_ready`` is high. The beat it loads comes from the skid buffer when that
holds one and from the sample stage otherwise, so it is chosen from flops. The
skid buffer takes the beat that leaves the sample stage while the output is
held, and the lanes stop one cycle later, once the skid buffer is full. The
first-beat and last-beat events that the sequencer counts are registered from
the output register.

Memory maps
-----------

Every bank is a ``fakeram7_256x32``. A word holds three 10-bit samples in bits
29:0, lane 0 in bits 9:0; bits 31:30 are written 0. The SRAM has no write mask,
so a partial word is written by read-modify-write. Banks 0 to 15 hold luma,
16 to 18 Cb and 19 to 21 Cr.

Luma ring
~~~~~~~~~

Luma is stored in a ring of 80 rows by 51 word columns. Ring row ``q`` holds
luma row ``ly = q - 16``; rows 0 to 3 are unused, 4 to 15 hold the 12 rows
above the unit, and 16 to 79 the unit's 64 rows. Each unit occupies 22 word
columns (66 sample positions) with its 64 columns at positions 2 to 65, so
positions 0 and 1 of each unit are written 0. Luma column ``lx`` of unit ``u``
(``lx`` may be -12 .. 127; ``lx < 0`` belongs to unit ``u - 1`` and
``lx >= 64`` to ``u + 1``) lies at::

    u'   = u + floor(lx / 64)
    p    = (lx mod 64) + 2                 position in the unit, 2 .. 65
    g    = 22 * u' + p div 3               image word column
    lane = p mod 3
    bank = (q + 6 * (g mod 8)) mod 16
    addr = 5 * (g mod 51) + q div 16       at most 254

The bank follows the image word column ``g`` and not the ring column
``g mod 51``: since 6 x 51 is 2 mod 16, a skew on the ring column would put two
words of one read in the same bank wherever a read crosses the wrap. With this
map six consecutive rows of two adjacent word columns lie in 12 different
banks, which is one front-end read, and three adjacent words of one row lie in
three different banks, so the unit writer keeps pace with eight samples a
beat.

The ring holds the last four word columns of the previous unit (its luma
columns 52 to 63, the left reference with its taps), the current unit and the
next unit: 4 + 22 + 22 of 51 columns. The current and the next unit alternate,
which is the double buffering of the store: the next unit is written while
the current one is read, so the transfer is hidden behind the computation, as
with the double-buffered scan-line buffers of "Development of a 3D-FFT Logic
for Car-Parrinello Calculation", sections 3.2 and 3.6. Unit
``u + 2`` can only be written once unit ``u`` is released, because its columns
wrap onto those of unit ``u``.

Chroma store
~~~~~~~~~~~~

Each component has 768 words in three banks and uses 592 of them. Chroma
column ``cx`` of unit ``u`` (``cx`` may be -6 .. 63) has the image column
``c = 32 * u + cx``; its lane is ``c mod 3``. Unit rows ``cy = 0 .. 31`` and
the six rows above the unit, ``cy = -6 .. -1``, are mapped as::

    unit rows:   a = 14 * cy + (c mod 42) div 3               0 .. 447
    above rows:  a = 448 + 24 * (cy + 6) + (c mod 72) div 3   448 .. 591
    bank = 16 + 3 * component + a div 256,  addr = a mod 256

with component 0 for Cb and 1 for Cr. The 42 columns of a unit row hold the
current unit and its six left columns (38 columns). The 72 columns of an above
row hold the six columns to the left, the unit and the next unit's 32 columns,
which are the above-right reference (70 columns). Both widths are multiples of
three, so the lane of a sample never changes with the ring position.

An above row of unit ``u`` starts at lane ``2u mod 3``. Where it starts at lane
1 or 2, its first word also holds the last one or two columns of unit
``u - 1``, and where its last word ends before lane 2, that word also holds
the first columns of unit ``u + 1``. From release 1.2 on the unit writer
writes each such word by read-modify-write: it reads the stored word and
replaces only the lanes of its own columns, so the other lanes keep what the
store held, from the neighbouring unit's transfer or from a window write. A
unit with ``u mod 3`` of 0 or 2 has 12 such words, and one with 1 has 24.

Unit transfer order
~~~~~~~~~~~~~~~~~~~

A unit arrives as 656 beats of eight samples: 12 luma rows above the unit
(rows -12 .. -1, 96 beats), six Cb rows above (24 beats), six Cr rows above
(24 beats) and the 64 luma rows of the unit (512 beats). The above margins come
first because the line memory has them ready, and because the previous unit's
above-right reference waits for them: its classification for the luma rows,
its statistics pass for the chroma rows. :doc:`interface` gives the beat
layout.

From release 1.2 on, the packer stops at each shared word of the chroma above
rows until its read returns, and a row's first shared word also waits until
the previous merged word is written. A merge read waits behind every other
requester of its bank, so the above margins take longer than a beat a cycle,
and return traffic can lengthen them further. The luma rows still take a beat
a cycle.

Crossbar and access latency
---------------------------

The operands sit in fixed banks behind a crossbar, as in the datapath of
"Design of an FFT Circuit Using a State-Machine Description Generated Directly
from C" (Design Wave Design Contest 2007), section 3, where one multiplier and
its adders reach ten RAM banks through a crossbar switch. Each bank has its own
arbiter in the crossbar. A requester presents, per lane,
a bank, an address, a write enable and data, and receives a grant in the same
cycle. Priority is fixed: front end, statistics, return writer, unit writer,
register window, and from release 1.2 on the unit writer's merge reads, which
hit only the chroma banks. A grant is final and a loser keeps its request, so
nothing is dropped and the latency of a granted access never varies.

=====  ====  ================  ====================================================
stage  edge  place             work
=====  ====  ================  ====================================================
RQ     0     crossbar centre   the grant is taken; address, data and enables registered
SRAM   1     bank              the SRAM captures the RQ register
RT     2     crossbar centre   every bank's read data is registered, with no mux
OP     3     requester         selection and unpacking into the operand register
=====  ====  ================  ====================================================

Access latency is three cycles for every bank and every requester, from the
edge that loads the request register to the edge that loads the operand
register. A front-end lane's bank is decoded to a one-hot select during the
SRAM stage, so its 16 to 1 selection in OP starts from flops. The
specification allows four; the fourth is kept in reserve for a bank-side
register, which would be added to every bank alike. The return from
the farthest bank to the RT registers is the single-cycle path that the
floorplan is built around.

Clock, reset and gating
-----------------------

There is one clock, ``clk``, at 943 ps in functional mode and 10 ns in scan
shift. ``rst_n`` is synchronous and active low. It is registered once near its
pin (the port reset) and once more (the core reset). The flops of the port
handshakes (every ready, every valid, ``reg_ack``) are reset by the port
reset, and everything else by the core reset one cycle later. So every ready
is low from the second edge after ``rst_n`` falls, while the logic behind it
still takes the beat of that edge and is then cleared, and no port accepts a
transfer while the logic behind it is in reset. After ``rst_n`` rises the
readies rise at the second edge, when the core is already out of reset.

Clock gates (``ccp_clkgate`` around ``ICGx1_ASAP7_75t_R``) cover the
statistics accumulators, the front-end window, the solver's matrix and the
lane coefficients. The core reset is ORed into every gate's enable, so gated
registers see a synchronous reset, and valid, last and buffer-state flags stay
on the free-running clock. ``scan_en`` drives every gate's test enable.

The clock enters at the south centre. The tree is built by the flow's tree
builder with LVT ``BUFx12`` buffers and clock wires estimated on M5, where
they run. The 316 clock gates are set to the LVT ``ICGx5`` before the tree
is built (the RTL instantiates ``ICGx1`` in RVT). The builder puts the gates
on a tree of their own and builds a small tree behind each gate, and it
balances the registers behind the gates against the free-running ones by
delaying the free-running tree at its root. Registers are gathered into leaf
groups of up to 40 within 50 um. Hold is repaired after the tree, again
before global routing and on its parasitics, with a 5 ps margin over the
10 ps of uncertainty. The repairs after the tree may size a scan flop up
to ``SDFHx4``, which has the pins of ``SDFHx1``, and the ECO round may swap
its flavour (seven scan flops went from LVT to SLVT in run r14_eco);
synthesis still maps to plain flops only.

Clock tree
----------

The tree is planned for hold at the fast corner, where 5% OCV on the
unshared part of two clock paths costs a tenth of that part, and for a
one-cycle return from the banks at the slow corner.

A scan hop from one ``SDFHx1`` to the next has a clock-to-QN of about 30 ps
at the fast corner (28 ps after the early derate), a scan-input hold time of
1 to 5 ps at the clock slews of the tree, and 10 ps of hold uncertainty. A
hop between two flops of one leaf group therefore meets hold by about 15 ps,
and a hop between sibling groups, whose paths split only at their leaf
buffers (about 20 ps at the fast corner, 2 ps of OCV), meets the 5 ps repair
margin when the siblings arrive within about 8 ps of each other. A hop
between branches that split near the root leaves about 250 ps unshared at
the fast corner and 25 ps of OCV, so it misses even at zero skew and is
given a hold buffer. The chains are therefore ordered along the built tree:

* After the tree is built, a depth-first walk of the clock nets lists the
  leaf groups with siblings in turn, nearest first, and each group's flops
  in a row, nearest first. The list is cut into 16 chains of 1,035 or 1,036
  flops, which go to the scan port pairs by their mean position from west to
  east. A hop leaves a leaf group only where the walk does.
* The buffer of each ``scan_out`` port moves next to its chain's last flop,
  so that the wire to the south pin hangs on the buffer and not on the
  flop's functional net.
* The remaining hops that miss hold (between groups that split higher up,
  and out of gated groups) are given hold buffers by the repair after the
  tree, and are counted in its log by class.
* Each chain's first flop gets delay buffers behind ``scan_in`` where its
  clock arrives late against the register that the port budgets count from.

The banks' clock pins are taken off the net before the tree is built. Each
bank then gets a ``BUFx4`` beside its clock pin, fed from the gates' tree by
a ``BUFx6f`` that stands at the tapped net's driver, so that the tapped net
carries one pin more and no long wire. The tap starts at the clock net of
the gate nearest the bank and climbs the tree until the bank's inputs meet
hold at the fast corner by 12 ps, which makes the bank lead its request
registers. The lead is set by the SRAM input hold at the fast corner:

=========================================  ============
SRAM input hold, fast corner               ps
=========================================  ============
SRAM hold time (typical-only view)         50
hold uncertainty                           10
OCV on the unshared clock paths            about 10
request register clock-to-Q, early         -28
tap margin                                 12
lead needed                                about 55
=========================================  ============

The same lead is about 1.8 times larger at the slow corner, because buffer
delay scales with the corner while the wire to the bank's 25 fF clock pin
does not. A lead set at the slow corner would therefore fall short at the
fast one. At the slow corner the lead comes out of the request-to-bank
setup, which has over 400 ps to spare, and adds to the return path.

The block is one flat level with no hardened partition inside, so its timing
at sign-off is already flat timing of the whole block.

At 892 ps (the 1.12 GHz grade) the spread of the gated branches costs setup,
not hold. Timed at 892 ps, release 1.1's failing paths all launch from a
later clock than they capture (run r18). The tree builder gives the
free-running registers a tree of their own and the clock gates another,
which part at the clock port, so a path from a free-running register into a
gated group gets no reconvergence credit and pays 5% OCV on both insertions
(about 59 ps on such paths, 23 to 28 ps within one tree). No failing path
runs from a gated group into a free-running register. For the grade we
therefore balance on purpose: ``flow/gate_balance.tcl`` delays each gated
group that arrives earlier than the free-running registers' mean at SS by a
chain of ``BUFx4`` at its gate's clock pin, until it is within 8 ps of the
mean, and the tree's buffers are SLVT to shorten the insertion. A group that
arrives late is left as it is, since a gate can only be delayed. The first
implementation (run r19) kept the release's tree, and the balanced tree
(run r21) has been taken to global routing only, where it started the
setup repair at -26.9 ps instead of -62.7 but ended at the same margin
(+5.6 ps after the hold repair, against r19's +7.0) with more SLVT cells
(13.8% against 12.0%). The released grade is therefore r19's
implementation with the release's tree, gated branches not balanced: the
setup that their spread costs was recovered by the flow's repair and the
ECO rounds, and timing is met at every corner (runs r19 and r22). Two of
its leaves are split by the second ECO round (``flow/fast_fix.tcl``, run
r22), whose far halves each get a sibling of the leaf buffer, to hold the
clock pins to 60 ps at the typical corner.

Throughput
----------

The figure runs from the acceptance of the last ``ret_`` beat of the block
that this block waits on (its predecessor in decode order) to the acceptance
of its own last ``pred_`` beat. For a 16 x 16 pair in two-group convolutional
mode (420 reference samples, 512 predictions):

=======================================  ======  ======  ======  ======
phase (cycles)                           N = 6   N = 7   N = 9   N = 11
=======================================  ======  ======  ======  ======
last return written, fill                30      30      30      30
statistics, 420 x ceil(33 / N)           2,520   2,100   1,680   1,260
solver, two groups                       500     500     500     500
apply, 512 samples in two lanes          256     256     256     256
total                                    3,306   2,886   2,466   2,046
limit, 2,600 x 9 / N                     3,900   3,342   2,600   2,127
=======================================  ======  ======  ======  ======

The classification pass of a block runs during the previous block's solver
phase and is not in the figure. A block without reference and an invalid
block have no solver phase. From release 1.2 on, the next block's pass then
runs while such a block waits for its predecessor's return, and the block is
applied only once the pass has ended, so its own return starts the next
figure with the pass already done, whatever its size.

A block whose above-right reference lies in the next unit is classified once
that unit's luma above rows are written, and its statistics pass waits for
the unit's chroma above rows. The next unit can start only once every block
of the unit before the block's own has finished (:doc:`interface`, Unit
transfer). At full rate its luma above rows then take about 100 cycles, well
inside the blocks to the left, but its chroma above rows meet those blocks'
returns in the crossbar, so the statistics pass can start after the
predecessor's return. The longest such wait that run r26 found, after a
single 8 x 32 block to the left in the word phase ``u mod 3 = 0``, put the
block at 2,112 cycles at 11 MACs against the limit of 2,127.

The figure holds with every source at full rate: each ``unit_`` beat offered
as soon as ``unit_ready`` allows, each ``ret_`` beat as soon as ``ret_ready``
allows, and ``pred_ready`` high. A block whose unit, or whose next unit's
above rows, arrive later waits for them, and the wait counts in its figure.

Size
----

The first synthesis of the whole block (run r02, nine MACs) gave 95,541 cells
against the estimate of about 52,000. The storage that this specification
fixes dominates: 3,024 accumulator bits in the statistics array, two groups of
matrix and vector storage in the solver, and twelve products of 20 x 14 bits a
cycle in the lanes. Every allowed ``STAT_MACS`` leaves the block above the
estimate, so it is set to 6, the value that comes nearest. At 6 the block
synthesized to 94,853 cells and 20,559 um2 with the banks (run r03). The
frozen RTL synthesizes to 90,064 cells and 20,357 um2 with the banks (run
r06), and to 93,932 cells and 20,609 um2 with each MAC kept as a module, as
the flow now synthesizes it (runs r10 and r12).

The planned size is therefore corrected from about 52,000 to about 94,000
synthesized cells at ``STAT_MACS`` = 6, and about 104,000 placed with scan,
tree and hold buffers (104,065 at global route, run r13). Nothing is padded
or cut to move it. The specification's ceiling on the synthesized count,
104,000 cells, is met.

Floorplan
---------

The outline follows from the synthesized area at 56% utilization. After the
swap to scan flops and with the taps, the frozen RTL places 21,891 um2 of
cells and banks (run r06), which at 56% needs a core of 38,800 um2.

==========  ===========  ===========  ==============
outline     width um     height um    area um2
==========  ===========  ===========  ==============
die         199.80       199.80       39,920
core        197.10       197.10       38,848
==========  ===========  ===========  ==============

The aspect is 1.00. The 1.35 um margin between die and core keeps the pins
clear of the supply straps. The outline and the pins are fixed from RTL freeze
on.

* The banks stand in two rows of eleven, flush with the north and south core
  edges: luma banks 0 to 7 and Cb banks 16 to 18 in the north row, luma banks
  8 to 15 and Cr banks 19 to 21 in the south row, chroma to the east near the
  ``ret_`` and ``pred_`` pins. Each bank is 8.36 x 42 um.
* Banks stand in back-to-back pairs, so the pins of two banks face each
  channel; the twelve channels are 17.52 um wide. The north row is placed R0
  and MY, the south row MX and R180, so every ``rd_out`` (the lowest 16 um of
  a bank) faces the centre band, which is 113 um tall.
* Pins: ``unit_`` on the west edge and ``ret_``, ``pred_`` on the east edge on
  M4; ``desc_`` and ``reg_`` on the north edge and ``clk``, ``rst_n``,
  ``scan_`` on the south edge on M5. The clock enters at the south centre.
* Power: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um,
  M8 and M9 straps at 10.8 um with the supply pins on M9. Over the banks the
  M5 straps come every 1.08 um and drop onto each bank's M4 supply pins and
  up onto M6. Signals route on M2 to M7; global routing used 2% of M7 (run
  r05), so the M7 straps cost little.
* Static drop: each bank is counted at 2 mW on top of its own figure. With
  the first grid (M7 straps every 21.6 um, M5 straps only at 5.4 um) the
  estimate on the clock-tree database of run r06 read 37.1 mV (5.3%) on VDD
  at the easternmost banks; with the grid above it read 12.3 mV (1.8%) on VDD
  and 15.0 mV (2.1%) on VSS. These estimates use OpenROAD's analysis with
  every net at an activity of 0.2, the typical corner, wires estimated from
  placement, and 5 mW for each bank; sign-off's own figure needs the routed
  block.
* Scan: every flop becomes an ``SDFHx1`` after the floorplan; 16 chains of
  1,026 to 1,027 flops (run r06) are stitched by location after global
  placement.

RTL freeze
----------

The RTL is frozen at commit ``42de184``. Runs r04 and r05 called for its last
changes (the lanes' digit stage, the boundary registers of the ports, the
front end's one-hot bank select, the split accumulate and the registered
window grant), and run r06 placed it within 10.6 ps of the clock with ideal
clocks. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and the outline above and the pin placement stay
as they are.

Release 1.1 ECO
---------------

Release 1.1 adds ERROR.RESERVED (:doc:`interface`, Registers) to the signed-off
release 1.0 block as a functional ECO. The release's RTL, bench and scripts
stay as they are, so make still rebuilds the release database. The RTL change
and its tests are patches in ``eco/``, which ``make eco11-copy`` applies in
name order to a copy of the design in ``build/eco11/``. The bench, the
four-state run (``make eco11-xstate``) and the flow's synthesis read that
copy. The round then copies the changed cones of the resynthesized netlist
into the routed release database, with every release cell locked.

The change adds two flops:

* ``boundary_reserved`` in the sequencer holds the OR of ``desc_data[63:20]``.
  It is sampled every cycle like the descriptor boundary register and is
  clocked from the same leaf net. The bits are reduced before the register,
  because 44 more flops near the north pins would unbalance the scan chains
  and need hold buffers on every new input.
* ``error[2]`` in the register port is set by ``boundary_valid &
  boundary_reserved``, is cleared like bits 0 and 1 and is clocked from their
  leaf net.

Each is stitched into a different chain of 1,035 flops. On the release's
tree both new flops hang on the same leaf net, which the descriptor boundary
registers share with an ERROR bit (the other ERROR bit's leaf has its hops
in a chain of 1,036), and the scan order keeps the hops of that leaf group
in one chain. So ``error[2]`` takes a hop inside its
leaf group in that chain, and ``boundary_reserved`` takes the nearest hop of
another chain of 1,035, outside its leaf group. That hop's hold at FF is
repaired by the round like any other. The chains then hold 1,035 or 1,036
flops, 16,572 in all (on the global-route database of run r15, whose tree is
the release's: eleven of 1,036 and five of 1,035).

Synthesis reduces the 44 reserved bits through five levels of OR gates. The
round builds the reduction again as a balanced tree of three levels over the
same bits, so that each newly read pin reaches its register through as few
gates as the other descriptor pins, and sign-off's equivalence check proves
it against the resynthesized netlist. Each release register that feeds a new
gate drives it through a buffer of its own, because the added load cost a
crossbar path 29 ps of setup when the register drove the gate directly.

The ECO has its own sign-off configuration, ``signoff/ccp_eco.toml``, with the
release's limits, modes, port budgets and scan entries, but without the
allowance for the 44 unread reserved pins. Its frozen table starts from the
release database and keeps the ports, the pins and their order, the outline,
the placement of every release cell and the clock tree, apart from the two new
sinks and the gates that the round removes. Its own targets bound the frozen
figures by the size of the change. The gate counts are those of the flow's
synthesis of the patched RTL. The reserved pins drive nothing in the release
netlist, so each of them needs a new input buffer.

==========================================================  ===========  =============
part of the change                                          cells added  nets rerouted
==========================================================  ===========  =============
input buffers of the 44 newly read pins                     44           88
OR reduction of the 44 bits, a tree of three levels         13 to 15     up to 15
the two flops, with their leaf nets, scan hops and enables  2            8
next state of ERROR bit 2 (set, clear by a write, reset)    up to 8      up to 8
read data bit 2, from ``error[2]`` to its read register     up to 10     up to 10
buffers at release registers that feed a new gate           up to 16     up to 32
release nets that feed a new gate, two a gate               0            up to 36
release nets of the removed gates, three a gate             0            up to 30
hold buffers on the new data and scan inputs                up to 10     up to 20
total                                                       59 to 105    up to 247
==========================================================  ===========  =============

The read path of bit 2 is six gates deep in the patched netlist, and the round
removes the release's gates on that path, which it replaces, so
``cells_removed`` is at most 10. Every release cell stays locked while the new
cells are placed on free sites, so ``cells_moved`` is 0. These bounds are
derived before the round has run, and the first ECO database is the first
measure of them.

Release 1.2
-----------

Release 1.2 mends three faults of the RTL that releases 1.1 and 2.0 carry,
and the 1.12 GHz grade takes the same change as release 2.1:

* The unit writer merges each chroma above-row word that a unit shares with a
  neighbour by a read-modify-write (Memory maps, Chroma store), so a window
  write to the neighbour's lanes is kept, and blocks predict from the samples
  that the window wrote.
* A block without reference or an invalid block is applied by the lanes
  alone, after the next block's classification, so that pass stays out of the
  next block's figure (Throughput).
* A block whose above-right reference lies in the next unit is classified
  once that unit's luma above rows are written, and only its statistics pass
  waits for the chroma above rows, which the merges and the return traffic
  lengthen (Block processing, Throughput).

The RTL and bench changes are patches. ``make eco12-copy`` applies those of
``eco/`` and ``eco/1.2/`` to a copy of the design in ``build/eco12/``, as
release 1.1's copy is made, and ``make eco12-flat-copy`` adds those of
``eco/1.2/flat_apply/`` (the sequencer's wait for the classification) and
``eco/1.2/next_unit/`` (the unit writer's flag for the luma above rows and
the sequencer's waits on both flags) in ``build/eco12_flat/``, which holds
release 1.2's RTL and bench.

The merge reads go through a requester of their own, below the window on the
six chroma banks, and the packer merges a shared word before its group reaches
the write stage. The write stage, the unit writer's write requests and every
other requester's grants keep their release functions, so the change stays
out of the request logic of the luma banks. The window keeps its request
logic too. A window access first raises a claim, a flop, and stays out of its
request state for that cycle. It enters the request state in a later cycle in
which no merge is in flight, from a merge's read request until its merged
write is granted, and its claim stays up until the edge after its grant. The
unit writer starts a merge only in a cycle in which the claim is down. Both
sides read only the other's flop, so a merge that starts in the cycle in
which the claim is raised holds the window out from the next cycle on. Every
window access, to any bank, waits for a merge in flight, and a window access
takes at least one cycle more than in release 1.1.

Both releases are placed and routed anew by the release flow on
``build/eco12/`` (``make release12-base`` and ``make release12-fast``:
variants ``base12`` at 943 ps and ``fast12`` at 892 ps), inside release 1.1's
outline, pins, floorplan, power grid and clock structure. The release's repair
round follows, and also rebuilds the reserved descriptor pins' OR tree in
three levels (``flow/port_or_trees.tcl``). The later patches then go into
each repaired database as a functional round with its own repair, as
release 1.1's change went into release 1.0's (``scripts/release12.mk``,
``scripts/eco12_round.mk``), and release 2.0's second round
(``flow/fast_fix.tcl``: capacitance and clock slew at the typical corner)
comes last in both. The configurations
``signoff/ccp12.toml`` and ``signoff/ccp_fast12.toml`` hold the ports, pin
shapes, pin order and outline to release 1.0's floorplan, which releases 1.1
and 2.0 kept.
