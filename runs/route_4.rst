Route 4: repair on extracted parasitics and a second route
==========================================================

route_3 was signed off with hold at -88.7 ps on 2,061 endpoints at FF,
although the tree stage had repaired hold on placement parasitics. This run
finds where those 95 ps came from, adds a repair stage on the routed
database, times the reset ports in the flow and moves the reset
synchronizers to their pins.

Clock arrivals after routing
----------------------------

We timed every register clock pin of ``clk`` at FF (fast libraries only,
one session each) on route_3's tree-stage database with the tree's own
estimate, and on its final database with sign-off's FF extraction. The
shift of each arrival from the first to the second:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean shift
     - range
   * - lanes 0 to 3
     - 2,908
     - +21.6 to +34.3 ps
     - +12.5 to +54.0 ps
   * - lanes 4 to 7
     - 2,908
     - +9.0 to +29.2 ps
     - -0.7 to +74.7 ps
   * - packer
     - 2,130
     - +32.4 ps
     - +6.3 to +50.1 ps
   * - crossbar
     - 2,164
     - +24.9 ps
     - -10.0 to +42.0 ps
   * - scoreboard
     - 1,075
     - +19.4 ps
     - -10.7 to +55.4 ps
   * - all 13,871
     -
     - +24.9 ps (standard deviation 14.4 ps)
     - -10.7 to +74.7 ps

Registers on one leaf net moved together (0.6 ps apart on average), so the
shift comes from the levels above the leaves. A path through lane 5's gate 8
shows it: the tree's root delay buffer went from 31 to 41 ps as its load
went from 29 to 53 fF, the gate's feeding leaf buffer from 27 to 55 ps, and
the last level from 23 to 47 ps at nearly the same load. The tree was built
and repaired with clock wires at M5's 19 ohm/um. Route_3's 1,285 extracted
clock nets (26.6 mm of wire) come to 61 ohm/um and 0.185 fF/um, because
72% of their wire lies on M2 and M3: global route holds only the non-leaf
clock nets to the clock layers (M4 to M7), and the leaf nets take the
signal layers like any other net.

A tree built on the measured 61 ohm/um (an attempt of this run, stopped in
the tree stage) was worse: hold after the tree started at -216 ps on
11,510 endpoints, and repair had inserted 9,300 buffers and reached only
-182 ps when it was stopped. The tree stage keeps M5's figure, and hold is
repaired again once the wires are known.

Changes
-------

- ``flow/scripts/route_eco.tcl`` (stage ``flow-eco``): the routed database is extracted,
  read for both corners, repaired for slew, setup and hold with the flow's
  margins, placed with only new and resized cells free, and routed again
  from an empty wiring (global route, then detailed route). route_3's
  repair stage kept the routed nets and routed only the touched ones,
  and its router counted 3.7 million violations and crashed.
- ``flow/sdc/cottonwood_fms.sdc``: in the flow, the resets are no longer
  held by case analysis. The bypass mux of each reset synchronizer has its
  arc from the reset side disabled, and nothing else, so the flow times
  the same reset paths as func mode (ending at those mux pins, at the
  synchronizers' reset pins and at the shared AND gate).
- ``flow/scripts/reset_place.tcl``: the synchronizers, the gates between
  port and synchronizer and the bypass muxes are moved to their port's
  pin, rst_n's at the north edge beside the fragment-mask macro. It runs
  after the reset input buffers are inserted and again in the repair stage.
- ``flow/scripts/drt_pre.tcl``: the detailed router gets 16 rounds, since
  route_3's still cleared a fifth to a third of its markers in each of
  rounds 4 to 6, at under three minutes a round.

This database starts from route_3's routed database (commit 7920fc8's
stages up to detailed route) and passes through the repair stage with the
scripts above.

Repair stage
------------

The stage ran on 14 threads for 2 h 26 min, of which the second detailed
route took 1 h 50 min (the last rounds each end on one worker at bank 2's
hot spot).

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair (placement parasitics on new nets)
     - after the second route (extracted)
   * - setup at SS
     - -37.9 ps, TNS -268 ps
     - -10.2 ps, TNS -12 ps
     - -229.8 ps, TNS -5.6 ns
   * - hold at FF
     - -88.7 ps, TNS -36.6 ns
     - +10.0 ps
     - -48.1 ps, TNS -6.5 ns
   * - reset paths (flow's report)
     - not timed in the flow before
     - not known (moved cells' nets unextracted)
     - +38.7 ps at the worst bypass mux pin
   * - global route overflow
     - 342 (route_3)
     -
     - 444 (M6 295, M4 92, M2 56)
   * - router markers
     - 417 after 6 rounds (route_3)
     -
     - 134 after 16 rounds

Repair resized 110 cells and added 221 buffers for slew, and 9,378 hold
buffers for 4,003 endpoints. The same stage run earlier on the same
database with route_3's own SDC (resets still held, no cells moved)
added 4,366 hold buffers for 4,006 endpoints, and was stopped before its
route. The difference was not looked into.

The second route did not keep what repair had reached. Hold came back to
-48 ps, worst in lane 5 and at the scoreboard's done valid: routed from
scratch around nine thousand more cells and with more overflow, the wires
took other ways than in route_3, so the parasitics that repair had used no
longer held. Setup fell to -230 ps, and sign-off names the cause: the worst
paths now start at the core reset synchronizer's second stage, which this
run moved to rst_n's pin in the middle of the north edge, and run through
its bypass mux and the reset fan-out to the scoreboard's allocate gates in
the west strip and to shade_ready on the west edge (-133 ps). Only the
gates on the port side need to sit at the pin. The synchronizer's output
has to start its fan-out nearer the middle of its loads, or the stage
after it must be duplicated per region.

The reset paths that sign-off failed in route_3 (-61.8 ps to the core
alive bypass mux, -35.6 ps recovery) now meet in the flow's own report,
with the synchronizers beside rst_n's pin.

Sign-off
--------

``signoff run signoff/cottonwood_fms.toml -j 12 --record`` on this
database (scripts of commit 1080317) ended SIGNOFF OPEN, with 22 checks
passing and routing, DRC, LVS, slack, clocks and electrical open:

.. list-table::
   :header-rows: 1

   * - check
     - route_3
     - route_4
   * - setup at SS
     - -61.8 ps (15 endpoints, all from rst_n)
     - -229.8 ps (58 endpoints, from the core reset synchronizer)
   * - hold at FF
     - -88.7 ps, 2,061 endpoints
     - -48.1 ps, 783 endpoints
   * - reset paths from rst_n
     - -61.8 ps setup, -35.6 ps recovery
     - met
   * - port skew, clk
     - 58 ps (16 registers)
     - 77.6 ps at SS (15 registers, the scoreboard's done_tile)
   * - clock slew
     - 56.5 ps (pass)
     - 210.6 ps at TT on 19 pins (u_core_alive, now fed from far away)
   * - slew over 320 ps at SS
     - 93 pins
     - 274 pins
   * - routing (sign-off's router check)
     - 150 shorts
     - 44,418 markers: 23,938 minimum area and 17,974 corner spacing on
       M2 to M5 across the block, 52 shorts
   * - DRC deck
     - 9 markers
     - 19,153 V1-by-M2 enclosure, 2,426 M3 and 391 M2 corner spacing, and
       10 database wires missing from the GDS
   * - LVS shorts
     - 62
     - 26
   * - IR drop
     - 2.32% / 2.37% (pass)
     - pass

The router's own last round reported 134 markers (``routed.png``, all at
x = 90 to 110 um), while sign-off's router check counts 44,418 on the
stored wires. The minimum-area and corner-spacing markers spread over the
whole block, so they come from how the second route's wires were stored,
not from congestion. The DEF that the finish stage wrote holds one eighth
of route_3's wire lines, and the GDS stream joined short path segments.
The cause was not found in this run. With that, the stage is left out of
``flow-final``: ``make signoff`` routes once, as in route_3, and
``make flow-eco`` runs the stage alone.

Own checks on this database (``make own-checks``): four-state, scan flush,
figures and checks-bad passed. The hand-off views were not rebuilt from it.
