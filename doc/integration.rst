Cottonwood-FMS integration notes
================================

One instance of Cottonwood-FMS sits in each of the 32 render backends,
between the depth unit on its north edge and the blend unit on its south
edge, with the shader export arriving from the west and the APB from the
east. These notes give the rules that the neighbours must follow and what the
block delivers at its boundary. The ports and registers themselves are
specified in the interface document.

Stream rules
------------

- The depth unit sends whole passes, eight groups in row order. Only the
  first group's ``depth_tile`` is read.
- The shader sends exactly one shaded group for each depth group, in the same
  order. It may lag by up to 16 passes.
- The blend unit returns exactly one done for every pass, after it has taken
  the pass's last group. A done that names a tile the block does not hold is
  dropped and counted in ERROR.DONE_ERROR.
- Any receiver may wait for the block's valid before raising its ready, and
  any sender may wait for the block's ready. The block never waits for a
  neighbour's valid before raising its own ready, except in reset and until
  its configuration is loaded.

Keeping a tile resident
-----------------------

A slot is released when its last pending pass has its done. A later pass of
the same tile then starts from the clear value in a new slot, and the earlier
color is gone, because no port can reload a tile. The blend port carries no
coverage, so the blend unit cannot tell clear samples from real ones.

The render backend must therefore withhold the done of a tile's last pending
pass until the next pass of that tile has been accepted on the depth port,
whenever that pass must merge into the stored color. A done sampled in the
same cycle as that pass's first group, or later, keeps the tile. With this
rule the merged colors do not depend on the blend unit's latency. At most 16
tiles can be held, so a backend that keeps more tiles open than that stalls
its own depth stream.

Reset and configuration
-----------------------

Both resets are active low and assert asynchronously, but the logic behind
them clears on clock edges, so ``clk`` and ``pclk`` must run while they are
low. Bring-up is:

1. Hold ``rst_n`` low for at least 4 clk cycles and ``presetn`` low for at
   least 3 pclk cycles, with both clocks running.
2. Release both. The APB side then sends the configuration to the core, and
   ``depth_ready`` and ``shade_ready`` stay low until the core has it, which
   takes at most 4 pclk cycles and 2 clk cycles after the later of the two
   resets ends. STATUS.CORE_READY reads 1 at most 8 pclk cycles after it.
3. If tiles must clear to a value other than 0, write CLEAR_VALUE and wait
   for STATUS.CONFIG_BUSY to read 0 before the first pass is sent. Tiles
   allocated after that use the new value for every row, and tiles already
   held keep theirs.
4. Start the depth, shader and blend streams, each at a pass boundary.

A core reset alone drops every pass and group in flight, and the block takes
the next depth and shaded groups as row 0 of a new pass. The interfaces carry
no row number, so the depth unit, the shader export and the blend unit must
restart their streams at a pass boundary together with it, and the blend
unit must forget the dones that it still owes. Dones sampled during the core
reset are ignored. The core asks for its configuration again after the reset,
so software need not rewrite it.

An APB reset alone returns CLEAR_VALUE to 0 and sends that value to the core
in mid-traffic, so software must write CLEAR_VALUE again before it relies on
a different clear color. Which accesses to ERROR and OCCUPANCY around a
core reset complete with ``apb_pslverr`` is given in the interface
specification, "Where requests meet".

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to it.
``pclk`` may stop between APB accesses while no reset is low. The core then
keeps running, but it reloads its configuration after a core reset, and the
status registers follow the core, only while ``pclk`` runs. The
specification's budgets at the block's edge are:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget outside the block
   * - north, west part
     - depth_*
     - 400 ps, input and output
   * - north, centre
     - clk, rst_n
     -
   * - west
     - shade_*
     - 550 ps, input and output
   * - south
     - blend_*, done_* at the west end
     - 400 ps, done 450 ps
   * - east
     - pclk, presetn, apb_*, scan_*, test_mode
     - 5 ns on pclk, 5 ns in scan shift

The budgets count from the mean clock arrival at the block's registers, not
from its clock pin. The registers see the clock the block's insertion delay
after the pin, so the top must balance its clock tree to the block's
registers. The Liberty views carry that delay as clock tree path arcs on
``clk`` and ``pclk`` for the top's clock tree, and every other arc counts
from the pin. Measured from the pin, the inputs therefore need a long hold
time and the outputs show a long clock to output, and both are absorbed by
the insertion delay once the top is balanced.

For example, in release 1.2 ``shade_valid`` has a setup time of -2 ps at
the slow corner and the mean arrival of ``clk`` at the ``shade_*`` port
registers is 330 ps. With the top balanced, the shader's data may reach
the pin up to 1,000 - 330 + 2 = 672 ps after the shader's own clock edge,
which covers its 550 ps budget. Its hold time of 149 ps at the pin is met
as soon as the data changes no earlier than 330 - 149 = 181 ps before that
edge, and a register changes its output only after its edge.

Each view is timed with the functional constraints on the extracted
parasitics and carries the constraints' 5% derate, so a top must not derate
the block's arcs again.

.. begin generated: port timing

These tables are generated by ``make port-tables``
(``flow/scripts/port_tables.tcl``) from the hand-off views of release_1_3
(commit 0cdd86b), and rewritten with the views rather than edited by hand.
Setup and hold are the worst over a bus's bits and both edges, counted from
the rising edge at the ``clk`` or ``pclk`` pin. No port path starts or ends
at a register file.

.. list-table::
   :header-rows: 1

   * - input
     - clock
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``depth_mask[31:0]``
     - clk
     - 19
     - 189
     - -34
     - 139
   * - ``depth_tile[11:0]``
     - clk
     - -5
     - 160
     - -44
     - 126
   * - ``depth_valid``
     - clk
     - 88
     - 106
     - 13
     - 109
   * - ``shade_color[255:0]``
     - clk
     - 40
     - 190
     - -26
     - 142
   * - ``shade_coverage[31:0]``
     - clk
     - -18
     - 187
     - -53
     - 139
   * - ``shade_valid``
     - clk
     - -1
     - 148
     - -26
     - 131
   * - ``blend_ready``
     - clk
     - 187
     - 147
     - 113
     - 110
   * - ``done_tile[11:0]``
     - clk
     - -93
     - 167
     - -90
     - 122
   * - ``done_valid``
     - clk
     - -61
     - 129
     - -73
     - 103
   * - ``apb_paddr[11:2]``
     - pclk
     - 344
     - 53
     - 172
     - 55
   * - ``apb_psel``
     - pclk
     - 302
     - 36
     - 150
     - 46
   * - ``apb_pwdata[31:0]``
     - pclk
     - 98
     - 35
     - 25
     - 42
   * - ``apb_pwrite``
     - pclk
     - 175
     - 73
     - 89
     - 65
   * - ``rst_n``
     - clk
     - -265
     - 
     - -170
     - 
   * - ``rst_n``
     - pclk
     - -149
     - 
     - -118
     - 
   * - ``presetn``
     - pclk
     - -104
     - 
     - -84
     - 
   * - ``scan_in[6:0]``
     - clk
     - -68
     - 223
     - -39
     - 143
   * - ``scan_in[7]``
     - pclk
     - -9
     - 47
     - -27
     - 51

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - load (fF)
     - clock to output, slow
     - clock to output, fast
   * - ``depth_ready``
     - clk
     - 5
     - 626 to 635
     - 373 to 376
   * - ``shade_ready``
     - clk
     - 5
     - 626 to 636
     - 374 to 376
   * - ``blend_fmask`` (40 bits)
     - clk
     - 5
     - 401 to 506
     - 248 to 299
   * - ``blend_valid``
     - clk
     - 5
     - 777 to 779
     - 452 to 455
   * - ``blend_values[1023:0]``
     - clk
     - 5
     - 398 to 529
     - 247 to 308
   * - ``apb_prdata[31:0]``
     - pclk
     - 5
     - 263 to 314
     - 162 to 184
   * - ``apb_pready``
     - pclk
     - 5
     - 400 to 404
     - 234 to 236
   * - ``apb_pslverr``
     - pclk
     - 5
     - 265 to 270
     - 166 to 166
   * - ``scan_out[6:0]``
     - clk
     - 5
     - 403 to 626
     - 249 to 404
   * - ``scan_out[7]``
     - pclk
     - 5
     - 306 to 311
     - 185 to 185

24 of the 64 bits of ``blend_fmask``, 2 of the 12 bits of ``apb_paddr``,
``apb_penable``, ``scan_en``, and ``test_mode`` carry no arcs in the
functional views.

.. end generated: port timing

Ports without arcs are constant or unread in functional mode. In release
1.0 they are bits 0, 1 and 3 of each pixel's fragment mask, which the
compaction always leaves at 0, the APB byte offset and ``apb_penable``,
which the APB side does not need, and the test controls, which are held by
case analysis.

The registers behind each interface and their clock arrival are listed
below. Sign-off holds every port register within 5% of the clock period of
its clock's mean at each corner (50 ps on ``clk``), and the last column is
the figure it judges.

.. begin generated: clock arrival

This table is generated by ``make port-tables``
(``flow/scripts/port_tables.tcl``) from the hand-off views of release_1_3
(commit 0cdd86b), and rewritten with the views rather than edited by hand.
Register arrivals are the earliest with the early derate, the mean of each
register's early and late midpoint, and the latest with the late derate. The
last column gives the register furthest from its clock's mean, slow / fast.

.. list-table::
   :header-rows: 1

   * - sinks
     - clock
     - registers
     - slow, earliest
     - slow, mean
     - slow, latest
     - fast, earliest
     - fast, mean
     - fast, latest
     - furthest from the mean
   * - ``clk`` pin, Liberty clock tree path
     - ``clk``
     - 
     - 244
     - 
     - 365
     - 153
     - 
     - 233
     - 
   * - ``pclk`` pin, Liberty clock tree path
     - ``pclk``
     - 
     - 130
     - 
     - 247
     - 90
     - 
     - 174
     - 
   * - every ``clk`` register
     - ``clk``
     - 13854
     - 280
     - 337
     - 404
     - 171
     - 209
     - 252
     - 
   * - every ``pclk`` register
     - ``pclk``
     - 119
     - 163
     - 182
     - 282
     - 100
     - 112
     - 186
     - 
   * - ``depth_*`` port registers
     - ``clk``
     - 92
     - 306
     - 336
     - 386
     - 191
     - 210
     - 249
     - +23 / +21
   * - ``shade_*`` port registers
     - ``clk``
     - 580
     - 293
     - 328
     - 386
     - 185
     - 208
     - 249
     - +23 / +22
   * - ``blend_*`` port registers
     - ``clk``
     - 1067
     - 288
     - 337
     - 386
     - 182
     - 208
     - 236
     - +23 / -11
   * - ``done_*`` port registers
     - ``clk``
     - 13
     - 325
     - 351
     - 376
     - 201
     - 217
     - 233
     - +15 / +9
   * - ``apb_*`` port registers
     - ``pclk``
     - 69
     - 163
     - 180
     - 227
     - 101
     - 111
     - 139
     - +31 / +18

.. end generated: clock arrival

Physical boundary
-----------------

The pins sit on the edge that faces each neighbour, on M5 and M7 on the
north and south edges and on M4 and M6 on the west and east edges, each on
a routing track. Their order along each edge is given in the design plan,
section Pins. Supplies enter on the M9 straps, which are the
block's supply pins. M8 and M9 carry power only, and signals use M2 to M7.

.. begin generated: supply and pins

These tables are generated by ``make port-tables``
(``flow/scripts/port_tables.tcl``) from the hand-off views of release_1_3
(commit 0cdd86b), and rewritten with the views rather than edited by hand.
The block is 323.838 x 82.620 um. Strap positions are centres, measured from
the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first x (um)
     - last x (um)
     - pitch (um)
     - y (um)
   * - VSS
     - M9
     - 15
     - 1.600
     - 7.080
     - 309.480
     - 21.600
     - 0.580 to 81.549
   * - VDD
     - M9
     - 15
     - 1.600
     - 10.280
     - 312.680
     - 21.600
     - 1.071 to 81.549

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - layers
     - span along the edge (um)
   * - north
     - 48
     - M5, M7
     - 2.124 to 175.356
   * - south
     - 1103
     - M5, M7
     - 1.740 to 322.092
   * - west
     - 290
     - M4, M6
     - 1.744 to 80.892
   * - east
     - 101
     - M4, M6
     - 1.980 to 80.652

.. end generated: supply and pins

IR drop
-------

The block's own static drop is measured from its M9 pins at the typical
corner, with the activity of the bench's workload run and 2.5 mW added to
each register file, as the specification assumes. The limit is the
specification's 3% per rail. The chip's drop up to those pins adds to the
block's, so the chip's own limit must be shared out between its grid and
the block, with the figure below as the block's share.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - source
   * - release 1.2, commit 10ec962
     - 2.31% (16.2 mV of 0.70 V)
     - 2.36% (16.5 mV)
     - signoff ``ir``, 201 mW in all
   * - release 1.1, commit 368dc27
     - 2.31% (16.2 mV of 0.70 V)
     - 2.37% (16.6 mV)
     - signoff ``ir``, 201 mW in all
   * - release 1.0, commit 9ff29a3
     - 2.32% (16.2 mV of 0.70 V)
     - 2.37% (16.6 mV)
     - signoff ``ir``, 206 mW in all
   * - route_3, commit 7920fc8
     - 2.32% (16.2 mV of 0.70 V)
     - 2.37% (16.6 mV)
     - signoff ``ir``, 210 mW in all

Estimates from the register-file model
--------------------------------------

The register files come with a typical Liberty view and a LEF only. The
slow and fast views of the block use that same typical view with a 10%
derate, so the following rest on it and are estimates:

- the block's IR drop, since the register files' power is the typical view's
  together with the specification's 2.5 mW;
- every timing path that starts or ends at a register file, at both corners,
  which includes the read loop and the write ports inside the block;
- the register files' clock arrival and hold margins, which the plan's clock
  scheme sets against their 50 ps hold.

The port arcs and the register arrivals in the tables above do not depend
on it when the note under the port timing says that no port path starts or
ends at a register file, as in release 1.2.

Hand-off views
--------------

``make views`` writes the block's views from the final database to
``build/views/``. Each timing view is written in an OpenROAD session with
one corner loaded, since with both loaded the fast view would carry the slow
clock-to-output and hide hold misses at the top. The Liberty is written from
the functional SDC without its ``set_driving_cell``, which would otherwise
be counted into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cottonwood_fms.gds``
     - the layout with the macros merged
   * - ``cottonwood_fms.lef``
     - abstract with the pins and obstructions, supplies on M9
   * - ``cottonwood_fms_slow.lib``, ``cottonwood_fms_fast.lib``
     - timing models at the slow and fast corners, from the extracted
       parasitics
   * - ``cottonwood_fms.v``
     - netlist without fill, tap or decap cells
   * - ``cottonwood_fms.spef``
     - parasitics extracted by the flow
   * - ``cottonwood_fms_func.sdc``, ``cottonwood_fms_shift.sdc``
     - the constraints of each mode, written out so that they need none of
       the project's scripts

``make views-check`` reads the LEF and both Liberty files back and fails if
the cell, a port or the clock pin is missing, or if the fast view is not
faster.

The generated tables in these notes are written from the views by
``make port-tables``, which times the netlist on the SPEF with the
functional SDC in one session for each corner and then reads the Liberty
and LEF views. It takes about 45 seconds with ``make -j2``. The views do not
record where they came from, so the run and commit are given on the command
line, for example ``make port-tables TABLES_RUN=release_1_0 TABLES_COMMIT=9ff29a3``.
