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
   * - place_4
     - detailed placement on the macro row, gate and check passed
     - +25.3 ps
     - 0
     - -15.9 ps
     -
     - not run
     - 13,981 um2, 54%
   * - groute_2
     - global route of place_4, five rounds
     -
     -
     -
     - 6,377
     - not run
     - 13,981 um2, 54%
   * - groute_3
     - the same with M6 and M7 derated by 10%
     -
     -
     -
     - 1,420
     - not run
     - 13,981 um2, 54%
   * - cts_2, cts_3
     - clock tree of place_4, stopped (register-file clock leaves)
     -
     -
     - -154 ps, -4.9 ns
     -
     - not run
     -
   * - cts_4
     - clock tree of place_4 with 22,033 hold buffers
     - -21.0 ps
     - -21.0 ps
     - -44.4 ps
     - 4,510 after 3 rounds
     - not run
     - 16,425 um2, 63.5%
   * - cts_5
     - clock tree of place_4, gates split by place
     - -0.5 ps
     - -0.5 ps
     - +6.4 ps
     -
     - not run
     - 15,997 um2, 61.8%
   * - cts_6
     - cts_5 with slew repaired before timing
     - -0.2 ps
     - -0.2 ps
     - +6.4 ps
     -
     - not run
     - 16,013 um2, 61.9%
   * - route_1
     - global route of cts_6 (overflow allowed), detailed route through
       round 11 of 12
     - -196.6 ps (global route)
     - -12.6 ns (global route)
     - -83.2 ps (global route)
     - 2,929
     - 2,893 router markers after round 11
     - 16,013 um2, 61.9% before routing
   * - place_5
     - detailed placement with the lane gaps blocked over the macro row,
       gate and check passed
     - +24.5 ps
     - 0
     - -15.2 ps
     -
     - not run
     - 53.9%
   * - cts_7
     - clock tree of place_5 (7,235 hold buffers)
     - -15.2 ps
     - -37.7 ps
     - -12.3 ps
     -
     - not run
     - not recorded
   * - groute_4
     - global route of cts_7, 30 rounds (diagnostic)
     - -211.5 ps
     - -256 ps
     -
     - 835
     - not run
     -
   * - route_2
     - global route of cts_7 with setup repair, detailed route of six
       rounds, final database and GDS
     - -35.1 ps (extracted)
     - -350 ps (extracted)
     - -60.7 ps (extracted, no hold repair after the tree)
     - 1,041
     - 1,919 router markers after round 6
     - 62.0%
   * - route_3
     - supply grid with short M6 pads, wider lane regions, reset input
       buffers; global route with setup repair, six rounds of detailed
       route, final database and GDS
     - -37.9 ps (extracted)
     - -237 ps (extracted)
     - -88.7 ps (extracted, no hold repair after the tree)
     - 342
     - 417 router markers after round 6
     - 62%
   * - route_4
     - route_3's routed database through the repair stage (extraction,
       repair, second global and detailed route of 16 rounds), final
       database and GDS
     - -229.8 ps (extracted)
     - -5.6 ns (extracted)
     - -48.1 ps (extracted, after repair and the second route)
     - 444
     - 134 router markers after round 16, 44,418 in sign-off's check
     - 64.5%
   * - cts_8
     - clock tree and global route of this session's placement with the
       chains as placement stitched them (14,094 hold buffers), stopped
       before detailed route
     - -3.5 ps (global route)
     - -10.9 ps (global route)
     - -37.5 ps (after the tree's repair)
     - 279
     - not run
     - not recorded
   * - route_5
     - chains stitched again by clock leaf (6,774 hold buffers), global
       route with setup repair, 16 rounds of detailed route, final
       database and GDS
     - -27.0 ps (sign-off)
     - -110 ps (sign-off)
     - -48.4 ps (sign-off, no hold repair after the tree)
     - 48
     - 2 router markers after round 16, 2 in sign-off's check; deck clean
     - see ``make figures``
   * - route_5, repair stage
     - route_5's routed database through the repair stage (extraction,
       repair, incremental global route, second detailed route of 16
       rounds), final database and GDS
     - -14.5 ps (sign-off)
     - -75 ps (sign-off)
     - -3.1 ps (sign-off, 1 endpoint)
     - 48 before the stage
     - 15 router markers after round 16, 12,713 corner-spacing markers
       in sign-off's check
     - not recorded
   * - route_6
     - clock edits after the tree (reset synchronizer delayed, done
       registers' own branch, far leaf sinks split), 16 rounds of detailed
       route, final database and GDS (the flow's route, before the repair
       stage)
     - -7.7 ps (sign-off)
     - -13.9 ps (sign-off)
     - -58.5 ps (sign-off, no hold repair after the tree)
     - 47
     - 8 router markers after round 16, 8 in sign-off's check; deck clean
     - 10,572.6 um2 of cells, 60.7%
   * - route_6, repair stage
     - route_6's routed database through the repair stage with margins of
       20 ps (setup) and 15 ps (hold)
     - +20.8 ps (extracted, before the second route)
     -
     - +5.2 ps (extracted, before the second route)
     - not reported (the incremental route ended with congestion)
     - 85 router markers after round 11 of 16, 34 after round 12;
       stopped in round 13
     - not recorded
   * - route_7
     - done registers' leaf buffer beside them, flow's route of commit
       3521139 signed off (LVS clean); repair stage routing around kept
       wires, not finished
     - -24.2 ps (sign-off)
     - not recorded
     - -56.8 ps (sign-off, no hold repair after the tree)
     - 47
     - 1 router marker
     - not recorded
   * - route_7, repair stage
     - route_7's routed database through the repair stage, its route
       around the kept wires finished
     - -110.5 ps (sign-off)
     - not recorded
     - -10.4 ps (sign-off)
     - not reported
     - 59 router markers, 31 shorts; deck: 2 markers
     - 11,105 um2 of cells
   * - route_8
     - scan chains in placement order (commit d025d7b), bank read
       registers in their channels; flow's route of commit d1c66b0
     - -3.5 ps (sign-off)
     - not recorded
     - -7.0 ps (sign-off, no hold repair after the tree)
     - 0
     - 0 router markers after 7 rounds; deck clean
     - 10,352 um2 of cells
   * - route_8, repair stage
     - make flow-final on commit d1c66b0: the repair stage and its route
       around the kept wires; every check of sign-off passes
     - +23.6 ps (sign-off)
     - 0
     - +10.8 ps (sign-off)
     - not reported
     - 0 router markers; deck clean
     - 10,766.8 um2 of cells
   * - release_1_0
     - make signoff on commit 9ff29a3 from a clean checkout, 14 threads:
       SIGNOFF PASS
     - +26.2 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 0
     - 0 router markers; deck clean
     - 10,771 um2 of cells, 61.5%
   * - cts_3, x3
     - release 1.0's placement, tree stage with HB delay cells for hold,
       and global route
     - +3.7 ps
     - 0
     - -3.2 ps (3,746 hold cells at the tree stage)
     - 0
     - not run
     - 10,301.9 um2 of cells
   * - cts_3, c4
     - as x3 with a tree of BUFx16f below a BUFx24 root (commit 4eda7a3),
       and global route
     - +3.9 ps
     - 0
     - -1.7 ps (3,417 hold cells at the tree stage)
     - 0
     - not run
     - 10,151.6 um2 of cells
   * - release_1_1, first run
     - make signoff on commit 4eda7a3 from a clean checkout, 14 threads:
       FAIL (hold -0.04 ps at one endpoint, record); its make flow-final
       twin gave the same databases
     - +31.4 ps (sign-off)
     - 0
     - -0.04 ps (sign-off)
     - 0
     - 0 router markers; deck clean
     - 10,070 um2 of cells, 58.8%
   * - release_1_1
     - make signoff on commit 368dc27 from a clean checkout, 14 threads:
       SIGNOFF PASS
     - +32.2 ps (sign-off)
     - 0
     - +10.8 ps (sign-off)
     - 0
     - 0 router markers; deck clean
     - 10,178 um2 of cells, 59.2%
   * - release_1_2
     - make signoff on commit 10ec962 (the RTL with the reset fix) from a
       clean checkout, 14 threads: SIGNOFF PASS
     - +19.4 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 0
     - 0 router markers; deck clean
     - 10,157 um2 of cells, 59.1%
   * - release_1_3
     - make signoff on commit 0cdd86b (the register window in the repair
       stage) from a clean checkout, 14 threads: SIGNOFF PASS
     - +18.6 ps (sign-off)
     - 0
     - +2.2 ps (sign-off)
     - 0
     - 0 router markers; deck clean
     - 10,309 um2 of cells, 59.2%

Areas are the cells, taps and macros on the core of 321.68 x 80.46 um.

The placed design of place_3 is shown in ``placed.png``: macros in dark red
with their pin edge in yellow, scan flops in blue, logic in grey, buffers in
green, clock gates in orange, tap columns in black, ports as black marks on
the die edge. It is drawn by ``make -f flow/flow.mk flow-picture``.

The global routes of place_3 and place_4 are recorded in ``groute_1.rst``
and ``groute_2.rst``, the clock trees in ``cts_1.rst`` and ``cts_2.rst``.
From cts_1 on, hold is at the fast corner after repair, with placement
parasitics and clock wires at M5's resistance. The first route is recorded
in ``route_1.rst``, the second, with the lane gaps blocked, in
``route_2.rst``, and the third, with the revised supply grid, in
``route_3.rst`` with its three global-route variants. The RTL freeze is
recorded in ``freeze.rst``. ``route_4.rst`` records where route_3's hold
misses came from, a tree built on the extracted clock wire resistance
(stopped at the tree stage) and the repair stage on the routed database.
``route_5.rst`` records the chains stitched by leaf and the crossing census,
``route_6.rst`` the clock edits after the tree and the repair stage's run
inside the flow, ``route_7.rst`` the flow's route with LVS clean and the
repair stage's route around kept wires, ``route_8.rst`` the scan chains
put in placement order, which took the global route's overflow to 0 and
let every check of sign-off pass after the repair stage.
``release_1_0.rst`` records release 1.0's run. ``cts_3.rst`` counts the hold
cells by path and records the tree-stage trials that followed, and
``release_1_1.rst`` the two runs of release 1.1 and their twin, and
``release_1_2.rst`` the run of release 1.2, the new layout after the reset
fix, and ``release_1_3.rst`` the run of release 1.3, with the register
window of the repair stage. ``routed.png`` is release 1.3's final
database, drawn by the same target.
