Cottonwood-FMS integration notes
================================

One instance of Cottonwood-FMS sits in each of the 32 render backends,
between the depth unit on its north edge and the blend unit on its south
edge, with the shader export arriving from the west and the APB from the
east. These notes give the rules that the neighbours must follow and what the
block delivers at its boundary.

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

Resets
------

The core reset ``rst_n`` drops every pass and group in flight, and the block
takes the next depth and shaded groups as row 0 of a new pass. The interfaces
carry no row number, so the depth unit, the shader export and the blend unit
must restart their streams at a pass boundary together with it, and the blend
unit must forget the dones that it still owes. A core reset must last at
least 4 clk cycles, and an APB reset at least 3 pclk cycles.

After either reset the APB side sends the configuration to the core again.
The readies stay low until the core has it, which takes about six pclk cycles
after the later of the two resets ends. An APB reset alone returns
CLEAR_VALUE to 0 and sends that value to the core in mid-traffic, so software
must write CLEAR_VALUE again before it relies on a different clear color.

Software
--------

To change the clear color, write CLEAR_VALUE and wait for STATUS.CONFIG_BUSY
to read 0. Tiles allocated after that use the new value for every row, and
tiles already held keep theirs. Reads of ERROR and OCCUPANCY while the core is
in reset complete with ``apb_pslverr``.

Physical boundary
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - timing budget outside the block
   * - north, west part
     - depth_*
     - 400 ps
   * - north, centre
     - clk, rst_n
     -
   * - west
     - shade_*
     - 550 ps
   * - south
     - blend_*, done_* at the west end
     - 400 ps, done 450 ps
   * - east
     - pclk, presetn, apb_*, scan_*, test_mode
     - 5 ns on pclk, 5 ns in scan shift

Supplies enter on the M9 straps. M8 and M9 carry power only, and signals use
M2 to M7. The SRAM timing and IR figures rest on abstract macro models and
are estimates.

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
faster. The Liberty carries the SDC's 5% derate, so a top must not derate
the block's arcs again.
