CCP interface
=============

The block has five interfaces and a scan port, all on the one clock ``clk``.
Every interface except the register port is a valid/ready stream: a beat
transfers at a rising edge where both valid and ready are high. A sender keeps
valid and its data stable until the beat transfers. Every input is registered
at the boundary, and every ready and valid that the block drives is a flop
output, so there is no combinational path from one port to another.

On ``desc_``, ``unit_`` and ``ret_`` the pins are sampled into a boundary
register, and the unit behind it takes a beat from there one cycle after its
transfer. Behind the boundary register the descriptor queue holds two
descriptors, the unit writer three beats and the return writer two beats.
Each ready counts the beat held in the boundary register, and while it is
high it counts the beat offered as taken, so no valid reaches a ready and no
pattern of valid and ready loses a beat or takes one twice. A source that
holds back a beat while ready is high can therefore see ready fall for one
cycle when only one beat of room is left. The return writer's ready does not
count the beat that its packer takes in the same cycle, so ``ret_`` takes at
most two beats in any four cycles.

Ports
-----

=============  ===  =====  =====  ====================================================
port           dir  width  edge   function
=============  ===  =====  =====  ====================================================
clk            in   1      south  core clock, 943 ps (10 ns in scan shift)
rst_n          in   1      south  synchronous reset, active low
unit_data      in   80     west   eight luma or chroma samples of a unit transfer
unit_valid     in   1      west
unit_ready     out  1      west
desc_data      in   64     north  block descriptor from the parser
desc_valid     in   1      north
desc_ready     out  1      north
reg_req        in   1      north  register request, four-phase handshake
reg_we         in   1      north  1 for a write
reg_addr       in   12     north  word address
reg_wdata      in   32     north
reg_ack        out  1      north
reg_rdata      out  32     north  read data, valid while reg_ack is high
ret_data       in   40     east   four reconstructed chroma samples
ret_valid      in   1      east
ret_ready      out  1      east
pred_data      out  24     east   two predicted chroma samples and flags
pred_valid     out  1      east
pred_ready     in   1      east
scan_en        in   1      south  scan shift enable, 0 in functional mode
scan_in        in   16     south  scan chain inputs
scan_out       out  16     south  scan chain outputs
=============  ===  =====  =====  ====================================================

Samples are 10-bit unsigned. In every multi-sample field, sample ``i`` occupies
bits ``10i+9 .. 10i``.

Unit transfer (``unit_``)
-------------------------

A unit is 656 beats of eight samples each, sent in this order:

=========  ================================ ==========  =====
part       rows                             beats/row   beats
=========  ================================ ==========  =====
luma       12 rows above the unit, top one  8           96
           first (rows -12 .. -1)
Cb         6 rows above the unit (-6 .. -1)  4           24
Cr         6 rows above the unit (-6 .. -1)  4           24
luma       64 unit rows (0 .. 63)           8           512
=========  ================================ ==========  =====

Within a row the beats run from left to right, and sample ``i`` of beat ``j``
is column ``8j + i`` of the unit (luma 0 .. 63, chroma 0 .. 31). Above rows
that lie outside the picture carry any value; the descriptors mark them
unavailable. Units are numbered from reset in the order they arrive.

The block holds at most the current unit and the next one. ``unit_ready``
stays low at the start of unit ``u + 2`` until every block of unit ``u`` has
finished. A source must send a unit's transfer, in particular its above
margins, without waiting for ``desc_`` or ``pred_``: a block at the top edge
of a unit whose above-right reference lies in the next unit waits for that
unit's above margins, and meanwhile holds the descriptor queue.

Descriptor (``desc_``)
----------------------

One beat per block, in decode order. Blocks of a unit follow that unit's
blocks of the previous unit, and the last block of a unit is flagged.

=======  =========== =====================================================
bits     field       meaning
=======  =========== =====================================================
2:0      x0          block column in the unit, in chroma samples / 4
5:3      y0          block row in the unit, in chroma samples / 4
7:6      log2w       log2(width) - 2, width 4 .. 32
9:8      log2h       log2(height) - 2, height 4 .. 32
11:10    model       0 linear, 1 convolutional with neighbours,
                     2 convolutional with gradients and positions, 3 invalid
12       groups      0 one group, 1 two groups split at the mean luma
14:13    filter      gradient pair: 0 (H, V), 1 (D, A), 2 (H, D), 3 (A, V)
15       above       above reference available
16       left        left reference available
17       above_right above-right reference available
18       below_left  below-left reference available
19       last        last block of its unit
63:20    reserved    any bit high sets ERROR.RESERVED (from release 1.1
                     on), otherwise ignored
=======  =========== =====================================================

The validity rules and the meaning of each field are in :doc:`ccp`. A
descriptor is accepted when the two-entry queue has room, as described for
the boundary registers above, and blocks start in order.

Chroma return (``ret_``)
------------------------

The residual adder returns the reconstructed chroma of every block, in the
order of the blocks: the Cb block in raster order, then the Cr block, four
samples a beat. Sample ``i`` of a beat is column ``x + i`` of the row, where the
beats of a row start at ``x0`` and advance by four. A block of width 4 takes one
beat a row. ``ret_ready`` is high only while a block whose first prediction has
been sent still awaits its return. Samples outside the unit (from an invalid
descriptor) are accepted and discarded.

Prediction (``pred_``)
----------------------

=======  =========  ===========================================================
bits     field      meaning
=======  =========  ===========================================================
9:0      sample0    prediction at an even column ``x``
19:10    sample1    prediction at column ``x + 1``
20       component  0 Cb, 1 Cr
21       last       last beat of this component of the block
23:22    tag        low two bits of the block's number, counted from 0 at reset
=======  =========  ===========================================================

A block sends ``W * H / 2`` Cb beats in raster order, then as many Cr beats.
A block has finished once its last ``pred_`` beat is accepted.

Register port (``reg_``)
------------------------

The register port uses a four-phase handshake. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until ``reg_ack`` is high. The block performs the access once, then raises
``reg_ack`` (with ``reg_rdata`` for a read) and holds it until ``reg_req``
falls. It then lowers ``reg_ack``, and the requester may start the next access
only after it has seen ``reg_ack`` low. ``reg_ack`` is low during reset, and a
request that is held across the end of reset is performed once after it.
Because request and acknowledge are levels, neither a pulse nor a repeated
access can occur.

Registers
~~~~~~~~~

===========  ============  ====  =========================================================
address      name          type  content
===========  ============  ====  =========================================================
0x000        ID            RO    31:8 0x434350, 7:0 STAT_MACS
0x001        CONTROL       RW    0 HOLD: no new block starts while set (reset 0)
0x002        STATUS        RO    0 BUSY (a block is queued or not yet finished),
                                 2:1 queued descriptors (accepted and not yet
                                 started, where the cycle at which a block
                                 starts is free), 4:3 units resident (from the
                                 write of a unit's last beat into the banks until
                                 its last block has finished), 5 a return is
                                 awaited
0x003        BLOCK_CYCLES  RO    the throughput figure of the last finished block
                                 (reset 0)
0x004        BLOCK_COUNT   RO    blocks finished since reset
0x005        ERROR         W1C   0 DESCRIPTOR (invalid descriptor),
                                 1 ADDRESS (unmapped address or bank select over 21),
                                 2 RESERVED (descriptor with any of bits 63:20 high,
                                 from release 1.1 on)
0x006        BANK_SELECT   RW    4:0 bank of the window (reset 0)
0x100-0x1FF  WINDOW        RW    word ``addr - 0x100`` of the selected bank
===========  ============  ====  =========================================================

Bits that the table does not list read 0 and ignore writes. An unmapped
address reads 0, ignores a write and sets ERROR.ADDRESS. So does a
window access while BANK_SELECT is over 21. BLOCK_CYCLES counts from the edge at
which the last ``ret_`` beat of the previous block was accepted (for the first
block after reset, from the acceptance of its descriptor) to the edge at which
its last ``pred_`` beat was accepted.

Every ERROR bit resets to 0 and is cleared by a write of 1 to it. A write of 0
leaves it as it is. ERROR.DESCRIPTOR and, from release 1.1 on, ERROR.RESERVED
are set at the edge after the one at which the descriptor transfers on
``desc_``. Apart from this bit, a descriptor with reserved bits high is
processed exactly as if they were 0, and it also sets DESCRIPTOR when it is
invalid. A descriptor that transfers before a reset sets no bit after it.

Window accesses go through the crossbar below every requester but the unit
writer's merge reads (from release 1.2 on), so they wait while the front end,
the statistics array or the writers use that bank. A
window read returns the whole 32-bit word. From release 1.2 on, a window write
to the lanes of a chroma above-row word that belong to another unit is kept
when a unit is written, because the unit writer merges the words that it
shares with a neighbouring unit (:doc:`ccp`, Memory maps).

Shared resources and ordering
-----------------------------

============================================  ==============================================
requests that meet                            outcome
============================================  ==============================================
window write and return-writer merge on one   the window access waits for a merge in
chroma word                                   flight, so no word is torn; a ``ret_`` beat
                                              accepted before the window's ``reg_ack``
                                              merges before or after the window write (the
                                              order is free), and one accepted after it
                                              merges after it
window access and unit-writer merge on one    from release 1.2 on, no word is torn: a
chroma above-row word                         window access that finds a merge in flight
                                              (on any bank) waits until the merged word is
                                              written and lands after it, and a merge that
                                              would start while a window access waits for
                                              its grant waits and reads the word after it.
                                              Which of the two comes first is free
window access and unit-writer write of a      order is free; a later access sees
whole chroma above-row word                   whichever was granted last
window access and unit-writer write on one    order is free; a later access sees whichever
luma word                                     was granted last
window access and block traffic on one bank   block traffic first; the window access waits
two descriptors for one unit position         both are processed in order; the later return
                                              overwrites the earlier one
descriptor arriving while HOLD is set         accepted into the queue; it starts after HOLD
                                              is cleared
write of 1 to ERROR at the edge at which an   the bit stays set (every ERROR bit), and the
event sets one of its bits                    write clears only the bits that no event sets
                                              at that edge
============================================  ==============================================

Reset
-----

``rst_n`` resets the whole block; there is one clock domain and one reset.
It must be low for at least two edges. From the second edge after it falls,
``unit_ready``, ``desc_ready``, ``ret_ready``, ``pred_valid`` and ``reg_ack`` are
low, and they stay low until the second edge after it rises. A reset discards
every queued descriptor, every partial unit, the units resident, awaited
returns and the block counter, and sets every register to its reset value. The
SRAM contents are not cleared, but no block reads a word that was not written
after the reset. After reset the sources start again with unit 0 and the
first block. Unit 0 has no stored left neighbour, so its blocks at ``x0 = 0``
must not mark the left reference available.

Scan
----

With ``scan_en`` high the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz. The chains are inserted after synthesis and
stitched by placement; every flop of the block is on a chain, and a chain
inverts the data at each flop. ``scan_en`` also opens every clock gate. In
functional mode ``scan_en`` is 0 and ``scan_out`` carries chain data that the
system ignores.
