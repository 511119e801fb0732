Global route 2: the macro row
=============================

After groute_1 the 18 macros were moved from stacked bank columns into one
row against the north edge, each bank's two macros facing a shared 10 um
channel (the plan, Floorplan). The same RTL and placement settings were
placed again (place_4: setup +25.3 ps at SS with ideal clocks, hold -15.9 ps
before the tree, 54% of the core) and routed globally with
``make -f flow/flow.mk flow-groute``, which now stops FastRoute after five
rounds of overflow removal, enough to compare floorplans in ten minutes.
The clock nets are not yet built at this point, so each gated clock still
routes as one net of up to 1,089 pins.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - M6 and M7 derating
     - rounds
     - overflow (M2 / M4 / M6)
     - time
   * - groute_1
     - stacked columns
     - 25%
     - 50
     - 82,839 (8,427 / 21,645 / 46,917)
     - 51 min
   * - groute_2
     - macro row
     - 25%
     - 5
     - 6,377 (1,654 / 2,484 / 2,198)
     - 9 min
   * - groute_3
     - macro row
     - 10%
     - 5
     - 1,420 (212 / 457 / 750)
     - 9 min

In groute_2, 3,813 of the 6,377 overflow lay in gcells of capacity 6,
which is M6 over a macro, and almost all of it over bank 2's low macro and
bank 5's high macro (x = 100 to 120 um and 220 to 240 um). These are the
macros between a lane region and its neighbouring bank's pin channel, so
the crossbar wiring runs straight over them. A region adjustment over the
macros did not help, since FastRoute applies it on top of the layer's own
derating (M6 capacity fell from 483,727 to 457,908). Neither M6 nor M7
carries a cell pin, so the global router now keeps 10% of them back instead
of 25% (``flow/scripts/grt_pre.tcl``, read by the flow's global route only,
so that placement keeps the stock figures).

Nets across the middle of each bank's low macro in groute_3
(``groute_columns.txt`` of the run), with the tracks of each layer:

.. list-table::
   :header-rows: 1

   * - bank
     - M6 over the macro (525)
     - M2 under (1,300)
     - M4 under (975)
     - M6 under (731)
   * - 1
     - 340
     - 640
     - 698
     - 589
   * - 2
     - 458
     - 762
     - 783
     - 645
   * - 5
     - 174
     - 495
     - 568
     - 423

The busiest cut (bank 2) carries about 2,000 nets, where the plan's review
estimated 1,160. The routed figures come from the flow's own global route
after the clock tree (30 rounds), in the route record.
