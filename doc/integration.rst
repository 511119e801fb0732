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
