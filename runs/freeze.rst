RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` since commit 4c1e897, the first
and only RTL of the whole block. Scan insertion, the clock tree, routing and
the first sign-off run called for no RTL change: their misses lie in the
clock tree and in routing (the route and sign-off records), not in the
logic. Coverage is 100% of lines and 99.5% of branches (``signoff run
--only coverage``), and equivalence of the clock tree's netlist with the
synthesized one and with the RTL was proved (``--only equiv,rtl`` on
4_cts.odb). From here on, an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the bench.

.. list-table::
   :header-rows: 1

   * - item
     - value at freeze
   * - LANES
     - 8
   * - synthesized cells
     - 53,323 (53,305 standard cells and 18 macros), 50,074 without
       buffers and ties
   * - cells in the routed layout
     - @@FINAL_CELLS@@
   * - core
     - 321.678 x 80.460 um, 25,882 um2
   * - die
     - 323.838 x 82.620 um, 26,755 um2 (a 1.08 um margin)
   * - utilization that sized the core
     - 52% of the core for the synthesized cells at their scan twins' area
       (8,447.5 um2) and the macros (5,009.3 um2)

The outline comes from ``flow/scripts/outline.tcl`` (4:1, 52%) on the
synthesized netlist of this RTL and stays fixed from here on.
