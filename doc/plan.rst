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

The block is one flat level, ``cottonwood_fms``, in ASAP7 at 1.0 GHz. A flat
run to GDS takes about an hour and a half on 14 threads (route_5 in the run
records), over half of it in detailed routing, before the repair stage on
extracted parasitics adds a second detailed route (route_6), and a hardened
partition would add abstracts, budgets and a split IR budget without saving
much of that.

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
repair needed about half the buffers once the gated trees were local (cts_4
and cts_5 in the run records).

The tree is built from BUFx16f cells below a BUFx24 root. BUFx24 throughout
cost about 13% more clock power for the same skew, and BUFx12 left long
leaf wires too slow. Hold is repaired twice: at the tree stage on placement
parasitics with 10 ps of margin, and in the repair stage on the extracted
routed database with 14 ps, which is the largest gap that we measured
between that stage's estimate and sign-off (10 ps) with 4 ps to spare.
Both repairs may use the kit's HB delay cells, so one cell takes the place
of a string of buffers. Most hold cells sit where the ports' minimum input
delay of 0 or the macros' 50 ps hold requires delay, and where the branches
of two clock gates differ in arrival (cts_3 in the run records). Delaying
the early branches to match the late ones cost more hold cells than it
saved, because it lengthens the clock path that launch and capture do not
share.

The repair stage brings the outlying groups of ``clk`` registers into a
window of 330 to 400 ps at SS, on the extracted parasitics of the routed
database and before its hold repair. A group is the registers below one
clock gate, or below one leaf buffer where no gate is. A group above the
window has its clock input moved one level up the tree, ahead of the buffer
that drives it, when that keeps it inside; a group below it gets BUFx2
cells ahead of its clock input. Only a few groups lie outside, and those
traced sit behind one or two buffers more or fewer than their
neighbours, so the edit is small: 8 clock inputs moved and 14 delay cells
in release 1.3. The figures
check fails when the registers' spread at SS exceeds 91.9 ps, the figure
stated for it since release 1.1, while the 60 ps that the block's size
should allow stays open.

Configuration crosses from ``pclk`` to ``clk`` by a request/acknowledge
handshake with held data, and core status crosses back the same way. Each
handshake signal passes a two-flop synchronizer, and the held data is sampled
only after the synchronized request, so it is stable for at least two
destination cycles before use. The APB side's request and acknowledge are
gated by its synchronized reset and by the core-alive flag, whose flops
clear asynchronously, so both fall as soon as ``presetn`` falls: the core,
whose reset can end about 6.5 ns after it falls, never takes a request or an
acknowledge from an APB side in reset, where a synchronous clear would wait
for the next ``pclk`` edge. The APB side's copy of the configuration-needed
level has no reset, since ``pclk`` runs during the APB reset, so
STATUS.CORE_READY never reads a cleared copy.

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
signal wiring. Signals stay on M2 to M7. The bottom edge of every macro is
snapped to the M4 track pitch, so that the macro pins lie on tracks.

Cell flavours: LVT for flops, clock buffers and logic, SLVT only where repair
needs it (at most 25% of cells), RVT where leakage recovery allows.

Macro placement
~~~~~~~~~~~~~~~

The macros are placed by a script that finds each one by its instance name
and computes its place from the regions above. Every macro stands against
the top of the core, and its x position is snapped to the placement site.
A bank's low half is the western macro of its pair, mirrored so that its
pins face the channel, and its high half faces back across it. The
fragment-mask macro stands in the middle of the centre region, and the
survival-mask macro at the east end of the west strip with its pins
towards the ingress.

.. begin generated: macro placement

This table is generated by ``make plan-tables``
(``flow/scripts/plan_tables.tcl``) from the placed database (3_place.odb) of
release_1_3, commit 0cdd86b, and rewritten with each layout run rather than
edited by hand. Positions are the lower-left corners of the placed macros.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - store
     - half
     - x (um)
     - y (um)
     - orientation
     - pins face
   * - ``u_ingress.u_survival_ram.u_macro``
     - fakeregfile_64x64
     - survival-mask queue
     - 
     - 9.666
     - 53.520
     - R0
     - west
   * - ``u_store.g_bank[0].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 0
     - low
     - 22.032
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[0].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 0
     - high
     - 40.392
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[1].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 1
     - low
     - 50.922
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[1].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 1
     - high
     - 69.282
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[2].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 2
     - low
     - 99.360
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[2].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 2
     - high
     - 117.720
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[3].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 3
     - low
     - 128.250
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[3].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 3
     - high
     - 146.610
     - 47.904
     - R0
     - west
   * - ``u_store.u_fmask_ram.u_macro``
     - fakeregfile_128x64
     - fragment mask
     - 
     - 162.972
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[4].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 4
     - low
     - 179.334
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[4].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 4
     - high
     - 197.694
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[5].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 5
     - low
     - 208.170
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[5].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 5
     - high
     - 226.530
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[6].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 6
     - low
     - 256.662
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[6].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 6
     - high
     - 275.022
     - 47.904
     - R0
     - west
   * - ``u_store.g_bank[7].u_ram_lo.u_macro``
     - fakeregfile_128x64
     - bank 7
     - low
     - 285.498
     - 47.904
     - MY
     - east
   * - ``u_store.g_bank[7].u_ram_hi.u_macro``
     - fakeregfile_128x64
     - bank 7
     - high
     - 303.858
     - 47.904
     - R0
     - west

.. end generated: macro placement

Pins
~~~~

Each interface sits on the edge that faces its neighbour, and its pins are
spread evenly over their stretch of the edge in a fixed order. Neighbouring
pins alternate between two layers (M5 and M7 on the north and south edges,
M4 and M6 on the west and east edges), and each pin is snapped to a track
of its layer. The pins are 0.4 um long and lie on the die edge.

- North: the depth unit's pins at the north-west, west of the survival-mask
  macro, with ``clk`` and ``rst_n`` in the gaps either side of the
  fragment-mask macro.
- South: the blend done at the west end, then the blend handshake and the
  blend data pixel by pixel from west to east (each pixel's 128 value bits,
  then its 8 fragment-mask bits), over the whole width of the core.
- West: the shader handshake, then the shaded data pixel by pixel from north
  to south (each pixel's 32 color bits, then its 4 coverage bits).
- East: the APB from the north, then the scan and test pins.

The tables list the pins in order along each edge. A row is one stretch of
a bus with consecutive bits, or a group of single ports.

.. begin generated: pin order

These tables are generated by ``make plan-tables``
(``flow/scripts/plan_tables.tcl``) from the placed database (3_place.odb) of
release_1_3, commit 0cdd86b, and rewritten with each layout run rather than
edited by hand. Positions are pin centres along the edge, x from the west
end and y from the south end of the die, and the pitch is the mean spacing
of a row's pins.

North edge, 48 pins:

.. list-table::
   :header-rows: 1

   * - ports
     - layers
     - first x (um)
     - last x (um)
     - count
     - pitch (um)
   * - ``depth_valid``, ``depth_ready``
     - M5, M7
     - 2.124
     - 2.256
     - 2
     - 0.132
   * - ``depth_tile[0..11]``
     - M5, M7
     - 2.364
     - 3.728
     - 12
     - 0.124
   * - ``depth_mask[0..31]``
     - M5, M7
     - 3.852
     - 7.632
     - 32
     - 0.122
   * - ``clk``
     - M7
     - 158.992
     - 158.992
     - 1
     - 
   * - ``rst_n``
     - M5
     - 175.356
     - 175.356
     - 1
     - 

South edge, 1103 pins:

.. list-table::
   :header-rows: 1

   * - ports
     - layers
     - first x (um)
     - last x (um)
     - count
     - pitch (um)
   * - ``done_valid``
     - M5
     - 1.740
     - 1.740
     - 1
     - 
   * - ``done_tile[0..11]``
     - M5, M7
     - 2.000
     - 5.196
     - 12
     - 0.291
   * - ``blend_valid``, ``blend_ready``
     - M5, M7
     - 5.520
     - 5.772
     - 2
     - 0.252
   * - ``blend_values[0..127]``
     - M5, M7
     - 6.096
     - 43.020
     - 128
     - 0.291
   * - ``blend_fmask[0..7]``
     - M5, M7
     - 43.280
     - 45.324
     - 8
     - 0.292
   * - ``blend_values[128..255]``
     - M5, M7
     - 45.648
     - 82.572
     - 128
     - 0.291
   * - ``blend_fmask[8..15]``
     - M5, M7
     - 82.832
     - 84.876
     - 8
     - 0.292
   * - ``blend_values[256..383]``
     - M5, M7
     - 85.136
     - 122.076
     - 128
     - 0.291
   * - ``blend_fmask[16..23]``
     - M5, M7
     - 122.384
     - 124.428
     - 8
     - 0.292
   * - ``blend_values[384..511]``
     - M5, M7
     - 124.688
     - 161.628
     - 128
     - 0.291
   * - ``blend_fmask[24..31]``
     - M5, M7
     - 161.936
     - 163.932
     - 8
     - 0.285
   * - ``blend_values[512..639]``
     - M5, M7
     - 164.240
     - 201.180
     - 128
     - 0.291
   * - ``blend_fmask[32..39]``
     - M5, M7
     - 201.488
     - 203.484
     - 8
     - 0.285
   * - ``blend_values[640..767]``
     - M5, M7
     - 203.792
     - 240.684
     - 128
     - 0.290
   * - ``blend_fmask[40..47]``
     - M5, M7
     - 240.976
     - 243.036
     - 8
     - 0.294
   * - ``blend_values[768..895]``
     - M5, M7
     - 243.344
     - 280.236
     - 128
     - 0.290
   * - ``blend_fmask[48..55]``
     - M5, M7
     - 280.528
     - 282.588
     - 8
     - 0.294
   * - ``blend_values[896..1023]``
     - M5, M7
     - 282.832
     - 319.788
     - 128
     - 0.291
   * - ``blend_fmask[56..63]``
     - M5, M7
     - 320.080
     - 322.092
     - 8
     - 0.287

West edge, 290 pins:

.. list-table::
   :header-rows: 1

   * - ports
     - layers
     - first y (um)
     - last y (um)
     - count
     - pitch (um)
   * - ``shade_valid``, ``shade_ready``
     - M4, M6
     - 80.892
     - 80.656
     - 2
     - 0.236
   * - ``shade_color[0..31]``
     - M4, M6
     - 80.364
     - 71.888
     - 32
     - 0.273
   * - ``shade_coverage[0..3]``
     - M4, M6
     - 71.580
     - 70.736
     - 4
     - 0.281
   * - ``shade_color[32..63]``
     - M4, M6
     - 70.476
     - 61.968
     - 32
     - 0.274
   * - ``shade_coverage[4..7]``
     - M4, M6
     - 61.740
     - 60.880
     - 4
     - 0.287
   * - ``shade_color[64..95]``
     - M4, M6
     - 60.636
     - 52.112
     - 32
     - 0.275
   * - ``shade_coverage[8..11]``
     - M4, M6
     - 51.852
     - 51.024
     - 4
     - 0.276
   * - ``shade_color[96..127]``
     - M4, M6
     - 50.748
     - 42.256
     - 32
     - 0.274
   * - ``shade_coverage[12..15]``
     - M4, M6
     - 42.012
     - 41.168
     - 4
     - 0.281
   * - ``shade_color[128..159]``
     - M4, M6
     - 40.908
     - 32.400
     - 32
     - 0.274
   * - ``shade_coverage[16..19]``
     - M4, M6
     - 32.124
     - 31.312
     - 4
     - 0.271
   * - ``shade_color[160..191]``
     - M4, M6
     - 31.020
     - 22.544
     - 32
     - 0.273
   * - ``shade_coverage[20..23]``
     - M4, M6
     - 22.284
     - 21.456
     - 4
     - 0.276
   * - ``shade_color[192..223]``
     - M4, M6
     - 21.180
     - 12.688
     - 32
     - 0.274
   * - ``shade_coverage[24..27]``
     - M4, M6
     - 12.396
     - 11.600
     - 4
     - 0.265
   * - ``shade_color[224..255]``
     - M4, M6
     - 11.292
     - 2.832
     - 32
     - 0.273
   * - ``shade_coverage[28..31]``
     - M4, M6
     - 2.556
     - 1.744
     - 4
     - 0.271

East edge, 101 pins:

.. list-table::
   :header-rows: 1

   * - ports
     - layers
     - first y (um)
     - last y (um)
     - count
     - pitch (um)
   * - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - M4, M6
     - 80.652
     - 77.484
     - 5
     - 0.792
   * - ``apb_paddr[0..11]``
     - M4, M6
     - 76.688
     - 68.076
     - 12
     - 0.783
   * - ``apb_pwdata[0..31]``
     - M4, M6
     - 67.280
     - 42.876
     - 32
     - 0.787
   * - ``apb_prdata[0..31]``
     - M4, M6
     - 42.128
     - 17.724
     - 32
     - 0.787
   * - ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``test_mode``
     - M4, M6
     - 16.912
     - 14.556
     - 4
     - 0.785
   * - ``scan_in[0..7]``
     - M4, M6
     - 13.776
     - 8.268
     - 8
     - 0.787
   * - ``scan_out[0..7]``
     - M4, M6
     - 7.504
     - 1.980
     - 8
     - 0.789

.. end generated: pin order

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
     - 8,447.5 um2
     - synthesized cells with scan flops at RTL freeze (about 8,500 estimated
       before synthesis)
   * - core area
     - 25,882.2 um2
     - (8,447.5 + 5,009.3) / 0.52, fixed at RTL freeze
   * - core height and width
     - 80.460 x 321.678 um
     - 4:1, height = sqrt(area / 4), on the row and site grid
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
