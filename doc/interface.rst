Cottonwood-FMS interface
========================

Cottonwood-FMS keeps the compressed 4x MSAA color of up to 16 tiles and
merges shaded fragments into it. This document says what is seen at the ports
and registers, cycle by cycle where it matters, and what happens wherever two
requests meet on one tile, word or resource. The testbench and the reference
model are written from it.

Terms
-----

A tile is 8x8 pixels with four samples each. A group is one row of a tile:
pixels x = 0..7 at row y. A pass is the eight groups of one tile, rows 0 to 7
in order. Each pixel is stored as four 32-bit value slots and a 2-bit value
index for each sample.

Ports
-----

All ports except the APB and scan ports are on ``clk``. Every output is driven
from a register, except where a reset forces it low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - depth_valid, depth_ready
     - in, out
     - 1, 1
     - clk
     - depth handshake
   * - depth_tile
     - in
     - 12
     - clk
     - tile address, read on row 0 of a pass only
   * - depth_mask
     - in
     - 32
     - clk
     - survival mask, bits 4x+3..4x for pixel x, bit 4x+s for sample s
   * - shade_valid, shade_ready
     - in, out
     - 1, 1
     - clk
     - shader export handshake
   * - shade_color
     - in
     - 256
     - clk
     - bits 32x+31..32x: color of pixel x
   * - shade_coverage
     - in
     - 32
     - clk
     - bits 4x+3..4x: coverage of pixel x
   * - blend_valid, blend_ready
     - out, in
     - 1, 1
     - clk
     - blend handshake
   * - blend_values
     - out
     - 1024
     - clk
     - bits 128x+32k+31..128x+32k: value slot k of pixel x
   * - blend_fmask
     - out
     - 64
     - clk
     - bits 8x+2s+1..8x+2s: value index of sample s of pixel x
   * - done_valid
     - in
     - 1
     - clk
     - blend-done strobe, one cycle per done, no ready
   * - done_tile
     - in
     - 12
     - clk
     - tile address of the done
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1..0 ignored
   * - apb_pwdata, apb_prdata
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - pclk
     - APB response
   * - scan_en, test_mode
     - in
     - 1, 1
     - static
     - both 0 in operation
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - shift clock
     - scan chains 0 to 7

Handshakes follow the usual valid/ready rule. A transfer takes place at a
rising edge of ``clk`` where valid and ready are both high. A sender holds
valid and its data steady until the transfer. The block never lowers
``blend_valid`` or changes ``blend_values`` and ``blend_fmask`` before the
transfer. A ready may rise or fall in any cycle and never waits for valid, so
a sender or receiver on the other side may wait for the block's valid or
ready before raising its own.

Streams
-------

The depth unit sends passes. Each pass is eight depth groups in row order,
and ``depth_tile`` of the first group names the tile. The same tile may be
sent again in later passes, before or after earlier passes of it have been
merged.

The shader sends shaded groups. The n-th shaded group since reset is joined
with the n-th depth group since reset, so it belongs to that group's tile and
row. The shader may run behind the depth unit by up to 16 passes. It may also
send groups before their depth groups: the shade input buffer holds two, and
``shade_ready`` is low while it is full.

For every joined group the block sends one merged group to the blend unit, in
the order in which the depth groups arrived.

The blend unit sends one done for every pass, with the pass's tile address,
after it has taken that pass's last group. A done has no ready and is always
taken.

Pixel merge
-----------

For pixel x of a joined group, with stored value slots V0..V3, stored indices
I0..I3, color C and coverage bits:

1. The effective coverage is ``shade_coverage[4x+3:4x] & depth_mask[4x+3:4x]``.
2. Each sample s takes C if its effective coverage bit is set, and
   V[I[s]] otherwise.
3. The four sample values are compacted in sample order. Sample 0's value
   goes to slot 0. Each later sample reuses the slot of the first earlier
   sample with an equal 32-bit value, or takes the next free slot.
4. Slots that no sample uses are written as zero.

The result is sent on ``blend_values`` and ``blend_fmask`` and written back as
the pixel's new stored state. The compaction is canonical, so a pixel whose
samples have the same values always has the same stored state, whatever
their history.

A row that has never been written since its tile was allocated (a fresh row)
reads as V0 = the tile's clear value, V1..V3 = 0 and every index 0.

Example: stored V = {A, B, 0, 0}, I = {0, 0, 1, 1}, color C, effective
coverage 0b0101 (samples 0 and 2). The samples become C, A, C, B, so the
result is V = {C, A, B, 0}, I = {0, 1, 0, 2}. With coverage 0b1111 it is
V = {C, 0, 0, 0}, I = {0, 0, 0, 0}. With coverage 0 the stored state comes
out unchanged.

Tile slots
----------

The block holds up to 16 tiles, one in each slot. A slot holds a 12-bit tile
address, a count of passes that are pending on it, a fresh bit and a
write-pending bit for each row, and the clear value that it was allocated
with.

When the first group of a pass reaches the head of the depth input, its tile
address is compared with the 16 held tiles in one cycle. Only a first group
can wait at the head, so a first group reaches it in the cycle after its
transfer at the depth port. The hit or allocation below takes effect in that
cycle even when the pass must then wait for room in the survival-mask queue,
so a waiting pass already holds its slot.

- A hit adds one to that slot's pending-pass count.
- A miss allocates the lowest-numbered free slot with a count of one, sets
  its eight fresh bits and takes the current core copy of CLEAR_VALUE as the
  slot's clear value.
- A miss with all 16 slots held waits, and ``depth_ready`` falls when the
  input buffer fills, until a slot is released.
- A hit on a slot whose count is already 31 waits until a done lowers it.

A done is compared with the held tiles in the cycle after it is sampled.

- A done for a held tile subtracts one from its count.
- A done for a tile that holds no slot is dropped and sets ERROR.DONE_ERROR.
- A stray done (one that the blend unit owes for no pass) counts against a
  pass of its tile that was accepted before it was matched, so it can release
  that pass's slot early. The blend unit must not send one.

The count is updated once per cycle with both changes, and the slot is
released when the result is zero. A slot released in a cycle can be allocated
from the next cycle on.

Rows of a slot are read in the order their shaded groups are joined. Row y of
a slot is not read again until the previous merge of row y of that slot has
been written back, which the row's write-pending bit tracks. Rows of other
slots, and other rows of the same slot, are not held. A row's fresh bit is
cleared when the row is read.

A value slot or a fragment-mask word is therefore never read in the cycle in
which it is written, and the block does not depend on what the macro returns
in that case. The same holds for the survival-mask queue, whose output is
captured at the edge after every read, stopped or not, and held in a register
while the pipeline is stopped. It is never re-read, because two rows share a
word and the depth side may be writing the other row while the pipeline is
stopped. A queue entry is freed when its row-7 mask has been captured.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two passes of one tile, the second sent before the first is merged
     - the second hits the same slot and merges into the first pass's result,
       row by row, whatever the shader's lag
   * - a done and the first group of a new pass of the same tile, the done
       sampled in the same cycle as the group's transfer at the depth port or
       later, even while the pass waits for queue room
     - the slot stays held and the pass merges into the stored color
   * - the same done sampled one cycle or more before the group is accepted,
       with no other pass pending
     - the slot is released first, and the pass starts from the clear value
       in a new slot
   * - a done for a tile that is not held, or a second done too many
     - dropped, ERROR.DONE_ERROR set
   * - a new tile with all 16 slots held
     - the depth stream waits until a done releases a slot
   * - 16 passes queued that have not been joined
     - the depth stream waits until row 7 of the oldest pass has been joined
       and its survival mask read
   * - a read and a write of one word of a value bank or the fragment mask
     - never at one edge, the read of a row waits for its pending write
   * - a read and a write of one word of the survival-mask queue
     - never at one edge, the join waits one cycle
   * - CLEAR_VALUE written during traffic
     - a tile allocated in or after the cycle in which the core copy changes
       uses the new value for all its fresh rows, earlier tiles keep theirs
   * - an APB access to ERROR or OCCUPANCY whose setup phase ends while
       ``rst_n`` is low, or at one of the first two ``pclk`` edges after
       ``rst_n`` rises (for an access that the APB reset holds, at the third
       ``pclk`` edge after ``presetn`` rises), also after a reset that falls
       and rises between two ``pclk`` edges
     - completes with ``apb_pslverr`` high, a write is dropped
   * - an APB access to an address with no register
     - completes with ``apb_pslverr`` high

Because a done can release a tile, the colors that a pass merges into depend
on the order of the done and the pass's first group at the ports. The render
backend must therefore return the done of a tile's last pending pass only
after the next pass of that tile has been accepted, when that pass is meant to
merge into the stored color. The integration notes give the rule.

Back-pressure
-------------

``blend_ready`` may stay low for any time. The merged groups then fill the
output packer, which has an output register and one more entry. The pipeline
behind the packer stops only while both entries are full, and keeps moving
into an empty packer whatever ``blend_ready`` is. So a blend unit that waits
for ``blend_valid`` before raising ``blend_ready`` never deadlocks the block.
While the pipeline is stopped, ``shade_ready`` and then ``depth_ready`` fall
as the input buffers fill, and no group is lost or reordered.

With every neighbour ready and no tile sent twice within about 12 cycles of
itself, the block takes and delivers one group per cycle, which is one pixel
per lane per cycle at 8 lanes.

Registers
---------

APB3, 32-bit, at ``pclk``. ``apb_pready`` and ``apb_prdata`` are driven from
registers that load at the end of the setup phase, so an access completes in
its first access cycle, except after the APB reset (see Resets). Writes to
read-only registers are ignored without an error. Bits that the table does
not list read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CLEAR_VALUE
     - RW
     - 0x00000000
     - clear value of newly allocated tiles
   * - 0x004
     - STATUS
     - RO
     - 0x00000001
     - bit 0 CONFIG_BUSY: a configuration transfer to the core is pending;
       bit 1 CORE_READY: the core is out of reset and has loaded the
       configuration
   * - 0x008
     - ERROR
     - RW1C
     - 0x00000000
     - bit 0 DONE_ERROR: a done named a tile that held no slot
   * - 0x00C
     - OCCUPANCY
     - RO
     - 0x00000000
     - bits 4..0: number of slots held

STATUS is the APB side's own and never errors. ERROR and OCCUPANCY are the
core's status, copied to the APB side at most 10 pclk cycles after a
change. After ``presetn`` they may read 0 or a value from before the reset
until 12 pclk cycles after it ends. Writing 1 to DONE_ERROR clears it in the core through the next
configuration transfer.

Configuration and status crossing
---------------------------------

The APB side keeps the configuration (CLEAR_VALUE and a pending error clear)
and sends the whole of it to the core by a request/acknowledge handshake with
held data. A transfer starts when the configuration has been written, when
the core asks for it, and after the APB reset. Software that needs a new
CLEAR_VALUE to apply to the next tile writes it and waits for
STATUS.CONFIG_BUSY to read 0. CONFIG_BUSY reads 0 at most 12 pclk cycles
after the setup phase of a write, and at most 16 pclk cycles after the later
of the two resets ends, counted from the last of these.

The core raises a configuration-needed level from its reset until its copy
is loaded, and the APB side resends while it sees that level. So a core reset
of any length is followed by a fresh transfer. The core keeps ``depth_ready``
and ``shade_ready`` low until its copy is loaded.

Core status goes to the APB side by a second handshake of the same kind.

Resets
------

Both resets are active low, take effect asynchronously and are released
through a synchronizer in their own clock domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it leaves
   * - rst_n
     - 4 clk cycles
     - every tile slot, every pass and group in flight, the input buffers,
       the output packer, the core copy of the configuration and of the
       status, the core side of both handshakes
     - APB registers, memory contents (unread after reset)
   * - presetn
     - 3 pclk cycles
     - APB registers to their reset values, the APB side of both handshakes
     - everything in the core, including the core copy of CLEAR_VALUE until
       the APB side resends the reset value

From the moment ``rst_n`` falls, ``depth_ready``, ``shade_ready`` and
``blend_valid`` are low, and they stay low until the core is out of reset and
has loaded its configuration. Dones sampled during the core reset are
ignored. From the moment ``presetn`` falls, ``apb_pready`` is low, and it
stays low until the third ``pclk`` edge after ``presetn`` rises. An access
that starts before that edge, or is in progress across the reset, completes
with wait states after it, and a write takes effect then.

A core reset drops every pass in flight, and the block takes the next depth
and shaded groups as row 0 of a new pass. The neighbours must restart their
streams at a pass boundary with it (see the integration notes).

A presetn pulse alone returns CLEAR_VALUE to 0 and sends that to the core
during traffic, so tiles allocated afterwards clear to 0 until software
writes CLEAR_VALUE again.

Scan
----

``test_mode`` forces every clock gate open and bypasses the reset
synchronizers with the reset ports. ``scan_en`` selects the shift path. Chains
0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. The synchronizer flops
are not on any chain. Both pins are held at 0 in operation.
