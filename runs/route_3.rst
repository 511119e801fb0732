Route 3: supply grid with short M6 pads, wider lane regions
==========================================================

route_2's global route overflowed in a wall one global-route cell wide
through bank 2's low macro, and its detailed route left 1,919 markers
there. The overflowing cells are the ones that hold a pair of M5 supply
straps, whose stacked vias take M4 and M6 tracks. Two findings decided
this run:

- Every M5-to-M8 stack carried cuts over the full 1.6 um of the M8 strap,
  so each left an M6 pad 1.54 um tall, every 2.7 um along each strap. Under
  the bank groups six such bands closed 9.2 um of the 46.8 um of M6 height
  that the crossbar uses. Global route does not count those pads (its M6
  capacity changed by 0.7% with them gone), so the detailed router met
  less room than the global route had planned for.
- Signoff's IR drop of route_2 (8.7%) was highest in the channels of the
  macro row, 16 um from the nearest VDD M8 strap, and the M9 straps 43.2 um
  apart fed each M8 strap over 21.6 um.

Changes
-------

- ``flow/scripts/pdn.tcl``: the M5-to-M8 stacks have six rows of cuts (a
  pad of 0.44 um), M8 straps come every 9.72 um, M9 every 21.6 um.
- ``flow/scripts/regions.tcl``: each lane region is 29% of the width beside
  the macros (21.7 um, was 17.2), the west and east strips 28% and 14%.
- ``flow/scripts/reset_buffers.tcl``: rst_n and presetn get an input buffer
  each, since buffer_ports skips ports under case analysis.
- ``flow/config.mk``: ``SLEW_MARGIN = 20``.
- ``flow/scripts/cts_pre.tcl``: clock gates are split in groups at most
  50 um wide, where equal counts had left seven scoreboard registers over
  130 um on one leaf (clock slew 199 ps in route_2).

Three variants went to global route from the same synthesis
(``make -f flow/flow.mk flow-grt``, 7 threads each):

.. list-table::
   :header-rows: 1

   * - variant
     - clock gate copies
     - hold buffers after the tree
     - hold after the tree
     - global overflow
   * - route_2
     - 90
     - 7,235
     - -13.1 ps
     - 1,041 (M6 769)
   * - A: grid, reset buffers, slew margin, gate split
     - 61
     - 12,298
     - -39.6 ps
     - 444 (M6 331)
   * - B: A and wider lane regions
     - 60
     - 13,765
     - -45.8 ps
     - 342 (M6 226)
   * - C: B with route_2's gate split
     - 93
     - 14,090
     - -27.7 ps
     - 467 (M6 341)

B went on. Its overflow still lies at x = 98 to 104 um (250 of 289
reported cells) and x = 220 to 235 um. Hold after the tree is worse in all
three variants than in route_2, with nearly the same count of violating
endpoints (7,366 against 7,545) but deeper misses. The cause was not
found in this run.

Global and detailed route
-------------------------

Setup repair on global-route parasitics ended at +0.23 ps, after 478
buffers from slew repair. The detailed router (six rounds, 14 threads,
about 40 min) converged much further than in route_2:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - route_2
     - 46,380
     - 11,865
     - 11,136
     - 3,587
     - 2,670
     - 2,146
     - 1,919
   * - route_3
     - 43,104
     - 9,969
     - 9,295
     - 1,509
     - 787
     - 533
     - 417

Of the 417 markers, 395 lie at x = 90 to 110 um, mostly along the west
edge of bank 2's low macro where it meets the lane region
(``routed.png``, markers in red), and 21 at x = 230 um.
``route_3_congestion.png`` marks the overflowing global-route cells.
On extracted parasitics, with each corner reading the SPEF, the routed
database has setup -37.9 ps (TNS -237 ps) and hold -88.7 ps (TNS
-37.1 ns), at 62% of the core.

Repair on the routed database
-----------------------------

A repair stage after routing (extraction, a full then an incremental
global route, slew, setup and hold repair with only new and resized cells
moved, wires of touched nets removed, detailed route) was run on this
database. Slew repair added 223 buffers and hold repair 2,351 (it stopped
with RSZ-0064 at -54.2 ps). 15,263 nets lost their wires. The detailed
router then counted 3.7 million violations in its first round and stopped
with a segmentation fault after ``checkConnectivity break, net
blend_values[752]``. The stage was taken out of the flow, and the database
above is the one signed off.

Sign-off
--------

``signoff run signoff/cottonwood_fms.toml -j 12 --record`` on commit
7920fc8 ended SIGNOFF FAIL, with 21 checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - route_2
     - route_3
   * - routing (shorts)
     - 698
     - 150
   * - DRC deck markers
     - 247
     - 9
   * - LVS shorts
     - 178
     - 62
   * - IR drop VDD / VSS
     - 8.7% / 4.5%
     - 2.32% / 2.37% (pass)
   * - clock slew
     - 199 ps
     - 56.5 ps (pass)
   * - port skew, clk
     - 100 ps
     - 58 ps (16 registers)
   * - slew over 320 ps at SS
     - 636 pins
     - 93 pins
   * - reset input buffers
     - missing
     - pass
   * - setup at SS
     - -55.2 ps
     - -61.8 ps (15 endpoints, all from rst_n)
   * - hold at FF
     - -62.1 ps, 1,952 endpoints
     - -88.7 ps, 2,061 endpoints

IR drop passing made the pending row for it an error of its own ("nothing
fails under the pending row"), so the row is removed. The setup misses
come from rst_n, whose paths the flow never times: the flow's SDC holds
rst_n and presetn by case analysis, to hide the test-mode reset bypass.
