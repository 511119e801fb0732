Route 2: lane gaps blocked, repair after global route
=====================================================

In route_1 the global route overflowed over bank 2's low macro and bank 5's
high macro, the macros beside each lane region. The placer had filled the
lane regions up to the north edge, and that logic reached the bank channels
across the macros' backs, where M6 is the only east-west layer. For this
run the lane regions carry a placement blockage over the height of the
macro row, with their rows cut so that no tap or end cap lands there
(``flow/scripts/macros.tcl``). The floorplan check now fails on a database
without the blockages (``make -f flow/flow.mk check-floorplan-bad``).

Global route
------------

The first global route of the new tree (ten rounds of overflow removal, the
same layer settings as route_1) left 1,041 overflow, against 2,929:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              528352        266043           50.35%             2 /  0 / 96
    M4              586424        334753           57.08%             2 /  0 / 174
    M6              637172        295844           46.43%             5 /  0 / 769
    Total          3711810       1399626           37.71%            10 /  1 / 1041

.. list-table::
   :header-rows: 1

   * - overflow by place
     - route_1
     - route_2
   * - x = 80 to 100 um (bank 1's high macro, lane region 0-3)
     - 376
     - 255
   * - x = 100 to 120 um (bank 2's low macro and channel)
     - 1,739
     - 627
   * - x = 220 to 240 um (bank 5's high macro, lane region 4-7)
     - 638
     - 135

``route_2_congestion.png`` marks the overflowing global-route cells in red
on the tree's placement (``make -f flow/flow.mk flow-picture
FLOW_MARKERS=...``). What is left is no longer the lane logic climbing into
the macro row. It is a wall one global-route cell wide through the middle
of bank 2's low macro, from the north edge to the south edge, with one or
two wires too many in each cell. A 30-round global route of the same tree
(groute_4, ``make -f flow/flow.mk flow-groute``) counted the nets whose
guides cross that line:

.. list-table::
   :header-rows: 1

   * - cut through
     - over the macros, M6 (525 tracks)
     - under them, M2 / M4 / M6 (1,300 / 975 / 731 tracks)
   * - bank 1's low macro
     - 277
     - 666 / 721 / 552
   * - bank 2's low macro
     - 459
     - 844 / 931 / 732
   * - bank 3's low macro
     - 132
     - 559 / 610 / 331
   * - bank 5's low macro
     - 201
     - 628 / 660 / 357

About 2,970 nets cross bank 2, where the plan counted on about 600 for the
crossbar. The lanes of the west half are spread from x = 25 to 155 um rather
than gathered between their bank groups, and the west strip's ingress and
scoreboard reach the east half through the same cut. At 30 rounds the
overflow was 835, so more rounds alone do not clear it.

Repair after global route
-------------------------

On global-route parasitics, repair_design fixed 93 slew misses and setup
repair took the worst slack from -15.7 ps to +0.18 ps (38 endpoints, 108
cells resized). Hold repair at this stage went on past 2,000 passes without
gaining (TNS stuck near -3.9 ns while area kept rising) in two trials, and
neither ``-max_passes`` nor ``-max_iterations`` ended it, so the flow now
repairs setup only here. Hold stands as the tree left it: -56.0 ps, TNS
-35.0 ns on global-route parasitics.

Detailed route and final figures
--------------------------------

TritonRoute ran six rounds on 14 threads (45 min), with 29 GB at its peak:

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
   * - route_1
     - 51,572
     - 14,112
     - 12,606
     - 5,664
     - 4,621
     - 4,185
     - 3,838
   * - route_2
     - 46,380
     - 11,865
     - 11,136
     - 3,587
     - 2,670
     - 2,146
     - 1,919

``routed.png`` shows the final database with the 1,919 markers of
``5_route_drc.rpt`` in red. The flow's final report (extracted parasitics,
one SPEF read for both corners) gives setup -35.1 ps (TNS -350 ps) and hold
-60.7 ps (TNS -36.3 ns), at 77,698 instances and 62.0% of the core.

A repair on the routed database (a global route first, then an incremental
one around setup and hold repair, only new and resized cells moved, the
wires of touched nets removed) was tried on route_1's global route up to the
detailed route. Without the first global route it stopped with GRT-0228 (an
edge usage of 65,535), and with ``-start_incremental`` lacking
``-allow_congestion`` it stopped with GRT-0232. With both it ran, adding
6,769 cells and leaving 13,655 nets to route again, and hold TNS fell from
-29.4 ns to -5.6 ns with the worst at -86 ps. Its detailed route has not
been run, so it is not part of the flow yet.
