Cottonwood-FMS design plan
==========================

Cottonwood-FMS is the multisample fragment-mask synchronizer of a render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles, and merges each shaded group into
it. For every pixel it ANDs the depth unit's survival mask into the shaded
coverage, writes the new color into the surviving samples, removes duplicate
values, compacts the value list and rewrites the sample indices. The merged
row goes to the blend unit and back into the tile store. The ports, registers
and the merge rule are specified in the interface document; this plan gives
the structure, the floorplan, the clocking and the budgets behind them.

The block is one flat level, ``cottonwood_fms``, in ASAP7 at 1.0 GHz. At about
50,000 cells a flat run to GDS takes under two hours on eight threads, so a
hardened partition would add abstracts, budgets and a split IR budget without
saving run time.

Data flow
---------

A tile is 8x8 pixels, and every interface moves one row of it (a group) per
transfer. A pass is the eight groups of one tile. The depth unit sends passes,
the shader sends shaded groups in the same order, and the n-th shaded group is
joined with the n-th depth group. Each joined group reads the stored state of
its eight pixels, merges and writes it back, and leaves towards the blend unit
in arrival order.

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - ingress
     - registered skid buffers on the depth and shade inputs, the
       survival-mask queue, pass and group counters, the join
   * - tile scoreboard
     - 16 slots with tag, pending-pass count, fresh and write-pending bits
       per row and the clear value; one-cycle tag match; allocation and
       release
   * - pixel lanes 0-7
     - coverage AND, per-sample select, compare, compaction, index rewrite
   * - crossbar
     - two 4x4 halves, read side and write side, each with one wire stage
   * - output packer
     - 1,088-bit output register and one skid entry along the south edge
   * - APB and configuration
     - APB slave on ``pclk``, configuration and status handshakes

Tile store and bank map
-----------------------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - word
     - content
   * - value bank b (b = 0..7)
     - 2 x fakeregfile_128x64 side by side
     - 8*slot + y
     - the four values of one pixel, 128 bits
   * - fragment mask
     - 1 x fakeregfile_128x64
     - 8*slot + y
     - 8 pixels x 8 bits (four 2-bit indices)
   * - survival-mask queue
     - 1 x fakeregfile_64x64
     - 4*pass + y/2
     - two rows x 32 bits, 16 passes deep

The lanes come in two halves. The west half (lanes 0-3, banks 0-3) owns pixels
x = 0-3 of every row and the east half (lanes 4-7, banks 4-7) owns x = 4-7.
Pixel x of row y lives in bank ``4*(x/4) + (x + y) mod 4``. Row y is therefore
rotated by y over the half's four banks, and every lane reads and writes every
bank of its half during a pass. For example, pixel 1 of row 2 is in bank 3 and
pixel 5 of row 2 in bank 7. A group's eight reads share one word address,
8*slot + y, which is broadcast, so only read and write data pass through the
crossbar.

We split the crossbar because a full 8x8 one does not fit the outline. A full
rotation would put about 2,150 wires across the middle cut (8 x 128 read,
8 x 135 write) against about 2,250 derated horizontal tracks on M4 and M6.
With two halves the middle cut carries about 350 wires.

The lane count is the parameter ``LANES``, 8 as built. A lane count must
divide a half-row, so 4 (two lanes a half, two cycles a group) is the only
other setting.

Pipeline
--------

The read loop has one register per cycle. Each stage sits where its wires
need it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 1
     - lane request register (slot, row, rotation)
     - lane
   * - 2
     - wire stage out (address and read enable)
     - beside the bank group
   * - 3
     - SRAM read
     - macro
   * - 4
     - bank read register
     - beside the macro pins
   * - 5
     - wire stage back
     - beside the lanes
   * - 6
     - lane capture, after the 4:1 rotation mux
     - lane

The specification allows 7 cycles from lane request to lane capture, so the
loop has one cycle to spare. The same six stages serve every bank. The merge
then takes three cycles in the lane, and its result goes to the output packer
and, through the write side of the crossbar and one wire stage, to the bank
and fragment-mask write ports. A row is written back about 12 cycles after
its read, so the same row of the next pass of the same tile waits for it. The
write-pending bit of each slot and row holds that read back. Distinct tiles
never wait, which gives one group per cycle at 8 lanes.

Back-pressure and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline stops as one unit only when both entries of the output packer
are full, through the enables of its clock gates. A registered full flag,
computed from the packer's next state, drives the stop. While stopped, every
macro re-reads the address it last sampled (a held copy drives its read
address), so its output still belongs to the row in the bank read stage. We
found in review that without this the row on the macro output is lost when a
stop begins (the design-review record, finding R1).

A survival-queue entry is freed once its row-7 mask has been captured in a
register after the macro. Freeing it when the read is issued would let the
depth side overwrite a mask that a stopped macro is still re-reading.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk
     - clk
     - 1.0 ns
     - 10 ns
   * - pclk
     - pclk
     - 10 ns, asynchronous to clk
     - 10 ns

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - purpose
   * - func
     - 0
     - 0
     - operation; setup at SS, hold at FF
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz

Both resets assert asynchronously and release through a two-flop synchronizer
in their own domain. ASAP7 has no scan flop with an asynchronous reset, so
logic flops take a synchronous reset from the synchronizer and datapath flops
take none. The synchronized reset is ORed into every functional clock-gate
enable, because blend_ready may hold the pipeline's gates closed during a
reset and a synchronous reset needs a clock edge. The synchronizer output
also forces the readies and blend_valid low from the moment the reset port
falls.

The minimum core reset is 4 clk cycles. The synchronizer gives at least two
reset edges after release for any pulse, the clock gates open on the first
low phase, and the configuration handshake restarts from the core's
configuration-needed level rather than from the APB side sampling the reset.
The minimum APB reset is 3 pclk cycles, which covers its two-flop synchronizer
and the registered pready.

Clock gates (ICGx1 with its test enable on ``test_mode``), synchronizers and
SRAMs sit behind wrappers. The SRAM clock pins hang on the register tree of
``clk``, not on a macro tree of their own. Each macro gets a buffer beside
its clock pins, fed from the tree's net into an early clock gate nearby, so
that the macros are clocked somewhat ahead of the registers. The write data
then meets the macros' 50 ps hold, and the read data (about 200 ps from
clock to output) still arrives after the bank read register's hold.

Before the tree is built, a clock gate whose registers span more than 50 um
is split into copies, one for each 50 um stretch and placed at its centre.
Several gates (the crossbar's return and write registers, the packer's
output) each clock over 1,000 registers across the whole block, and one
gated tree over the block added about 200 ps of insertion delay, and with it
the clock path that registers on different branches do not share. Hold
repair needed half the buffers once the gated trees were local (run
cts_2 in the run records).

Configuration crosses from ``pclk`` to ``clk`` by a request/acknowledge
handshake with held data, and core status crosses back the same way. Each
handshake signal passes a two-flop synchronizer, and the held data is sampled
only after the synchronized request, so it is stable for at least two
destination cycles before use.

Floorplan
---------

The outline is a 4:1 rectangle with the long edges facing the depth unit
(north) and the blend unit (south). It is sized from the synthesized cell
area at 52% utilization. All 18 macros stand in one row against the north
edge. A bank's two macros face each other across a channel of 10 um that
takes their pins, and the banks of each half flank its lanes in two groups
of two banks, the pairs back to back. Under the row, a band of about 47 um
runs the whole length of the block with every routing layer free, for the
lanes, the crossbar, the output packer and the blend pins.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - content
   * - west strip
     - shade pins and skid, ingress, survival-mask macro, scoreboard;
       depth pins at the north-west, done pins at the south-west
   * - banks 0-1
     - each bank's low half mirrored (MY), pins facing its high half (R0)
   * - lanes 0-3
     - in order, output packer for pixels 0-3 below them
   * - banks 2-3
     - as banks 0-1
   * - centre
     - fragment-mask macro on the north edge, clk and rst_n pins beside it
   * - banks 4-5
     - as banks 0-1
   * - lanes 4-7
     - in order, output packer for pixels 4-7 below them
   * - banks 6-7
     - as banks 0-1
   * - east strip
     - APB, configuration, scan and test pins

The macros block M1 to M4, so over them only M6 runs east-west. We first
stacked each bank's macros in a column of 67.2 um, which left M6 alone for
all east-west wiring over 84% of the height at every bank group. Global
routing then overflowed there (run groute_1 in the run records): the placer
spreads each lane's logic to both sides of the groups, and up to 1,190 nets
crossed a column on 1,050 M6 tracks. With the macros in one row of 33.6 um,
a cut through a bank group finds about 525 M6 tracks over the macros and
M2, M4 and M6 in full under them (about 1,300, 975 and 730 tracks in 47 um),
three times the capacity of the stacked columns, so the placement of the
lanes no longer decides routability.

The first route of the row (route_1) still overflowed over the macro next
to each lane region, bank 2's low half and bank 5's high half. The placer
had filled the lane regions up to the north edge, and that logic reached
the bank channels across the macro's back, on M6 alone. The lane regions
now carry a placement blockage over the height of the macro row, with
their rows cut, so the lanes sit under the row and enter each channel from
its mouth, where M3, M5 and M7 run north. Global overflow then stood in a
wall one cell wide through bank 2's low macro (route_2), where the lane
logic of the west half crosses under the row. Each lane region is now 29%
of the width left beside the macros (21.7 um) and the west and east strips
are 28% and 14%, so that banks 0-1 and 6-7 stand further out from the
middle of the lanes. The two blockages take 1,460 um2 (21.7 x 33.6 um
each), 7.0% of the core outside the macros.

Power is a mesh on M8 and M9, with the M9 straps as the block's supply
pins. M5 straps (a pair every 5.4 um) reach down to the M1 and M2 followpins
and up to M8 through stacked vias at each crossing. Each such stack leaves an
M6 pad, and with the full M8 width in cuts the pads closed about a fifth of
the M6 tracks under the row. So the stacks carry six rows of cuts (a pad of
0.44 um), and the M8 straps come every 9.72 um to make up the cuts. M7
straps every 21.6 um join M8 as well, and the M9 straps stand 21.6 um apart.
The macros' supply pins are M4 bars across their width, so each macro gets
M5 straps of its own every 2.7 um, at least three of each rail across its
8.26 um of bars. M4 and M6 carry no straps, since they hold the east-west
signal wiring. Signals stay on M2 to M7. Each macro row's bottom edge is
snapped to the M4 track pitch, so that the macro pins lie on tracks.

Cell flavours: LVT for flops, clock buffers and logic, SLVT only where repair
needs it (at most 25% of cells), RVT where leakage recovery allows.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - macro area
     - 5,010 um2
     - 17 x (8.36 x 33.6) + 8.36 x 28.0
   * - cell area
     - about 8,500 um2
     - estimate with scan flops and repair, replaced by the synthesized
       figure in the run records
   * - core area
     - about 26,000 um2
     - (8,500 + 5,010) / 0.52
   * - core height and width
     - about 80 x 320 um
     - 4:1, height = sqrt(area / 4)
   * - macro row
     - 33.6 um high, 255 um of macros and channels
     - 16 bank macros in pairs of 26.72 um (two macros and a 10 um
       channel), fragment-mask and survival macros, leaving about 47 um
       along the south edge
   * - blend and done pins
     - 1,103 on the south edge, about 3.4 per um
     - 1,024 + 64 + 2 + 13 over about 320 um
   * - SRAM read
     - 218 ps clock to data, 240 ps with the 10% derate of a typical-only
       view
     - the macro's Liberty
   * - macro power
     - 45 mW
     - 18 x 2.5 mW, the specification's figure for IR drop
   * - IR drop
     - 3% per rail
     - the specification's limit

SRAM timing and IR figures rest on the macros' abstract models (a typical
Liberty view and the LEF), so every figure derived from them is an estimate.
