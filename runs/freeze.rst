RTL freeze
==========

The RTL is frozen at commit 4c1e897 (LANES = 8), the last commit that
changed ``rtl/``. Later RTL changes need a reason from a report, a review
or a failing test.

The two full sign-off runs (route_2 on commit 05923ac, route_3 on commit
7920fc8) called for no RTL change. Their misses are in routing, hold,
slew, port skew and the reset ports, and each has a cause in the
floorplan, the supply grid, the clock tree or the constraints
(``route_2.rst``, ``route_3.rst``). The setup misses that route_1 showed at
the scoreboard's clock gates (-196.6 ps on global-route parasitics) came
from an unrepaired register output, not from logic depth: with repair
after global route, setup at that stage is +0.23 ps (route_3), and
sign-off's setup misses are all on paths from rst_n.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - LANES
     - 8
   * - cells, synthesized (``synth_1.rst``; sign-off ``size`` counts 53,305)
     - 53,323 (50,074 without buffers and ties)
   * - cells, final (route_3, ``make figures``)
     - 73,254
   * - die
     - 323.838 x 82.620 um, 26,755.5 um2
   * - core
     - 321.678 x 80.460 um, 25,882.2 um2
   * - utilization of the synthesized cells with scan flops and the macros
     - 52% (8,447.5 + 5,009.3 um2 over the core)

The outline follows from the synthesized area at 52% and a 4:1 core, as
``flow/scripts/outline.tcl`` computes it, and stays fixed from here on. The
specification's limits file has no outline entry yet, so it is recorded
here and in the README.
