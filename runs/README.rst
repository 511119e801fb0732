Cottonwood-FMS run records
==========================

Each row is a run that decided something, with its record beside this file.
Timing is at the slow corner with 5% OCV and 30 ps of setup uncertainty, from
the flow's own SDC, with ideal clocks and placement parasitics (global-route
parasitics for the routed row, propagated clocks for the clock tree). Hold is the worst at the fast corner before
any hold repair. The register files have a typical view only, so every
figure through them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synth_1
     - synthesis
     -
     -
     -
     -
     - not run
     - 12,337.6 um2 (Liberty, macros included)
   * - place_1
     - global placement, gate failed (shift SDC)
     - -93,547 ps
     - not recorded
     - not recorded
     -
     - not run
     - not recorded
   * - place_2
     - detailed placement, gate failed (supply pins)
     - -4,662.6 ps
     - -13.7 us
     - not recorded
     -
     - not run
     - not recorded
   * - place_3
     - detailed placement, gate and check passed
     - +28.9 ps
     - 0
     - -15.0 ps
     -
     - not run
     - 13,988 um2, 54%
   * - groute_1
     - global route of place_3
     - -202.0 ps
     - -14.5 ns
     -
     - 82,839
     - not run
     - 13,988 um2, 54%

   * - cts_1
     - clock tree of place_3 (trial, outside CI)
     - -26.7 ps
     - -158 ps
     - -165.2 ps
     -
     - not run
     - not recorded

Areas are the cells, taps and macros on the core of 321.68 x 80.46 um.

The placed design of place_3 is shown in ``placed.png``: macros in dark red
with their pin edge in yellow, scan flops in blue, logic in grey, buffers in
green, clock gates in orange, tap columns in black, ports as black marks on
the die edge. It is drawn by ``make -f flow/flow.mk flow-picture``.

The global route of place_3 is recorded in ``groute_1.rst``. Nothing here
has been run through clock tree synthesis, detailed routing or sign-off.
