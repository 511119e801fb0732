Global route 1: horizontal overflow around the bank groups
===========================================================

The placed database of place_3 was routed globally once, on M2 to M7 with
the platform's 25% derating (``make -f flow/flow.mk flow-groute``). FastRoute
ran all 50 overflow iterations in 51 min and ended with congestion:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523422        324502           62.00%            17 /  3 / 8427
    M4              581245        367192           63.17%            25 /  3 / 21645
    M6              483624        226607           46.86%            32 /  1 / 46917
    M7              474329         68859           14.52%             4 /  6 / 1515
    Total          3402401       1807646           53.13%            83 / 41 / 82839

Of the overflow, 95% is horizontal. Summed over 20 um slices of the
congestion report, it lies at the bank groups and nowhere else: 36,600 at
x = 40 to 80 um (banks 0-1), 16,600 at 120 to 160 um (banks 2-3), 17,400 at
180 to 220 um (banks 4-5) and 12,200 at 280 to 300 um (banks 6-7), spread
evenly over the height. With global-route parasitics the slow-corner WNS was
-202.0 ps and TNS -14.5 ns.

Over the macros only M6 runs east-west. Nets whose guides cross the middle
of each bank column above the south band (``groute_columns.txt``), against
the 1,050 M6 tracks of a 67.2 um column before derating:

.. list-table::
   :header-rows: 1

   * - bank column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - M6 nets across
     - 1,011
     - 1,190
     - 1,078
     - 684
     - 734
     - 1,042
     - 934
     - 201

The same count on M4 (202, 341 and 193 nets at columns 0 to 2) comes from
gcells along the macro edges, since the macros block M4. The blend pins lie
at 3.41 per um along the south edge (the floorplan check's
``south_pins_per_um``), as the plan expects.

The plan expected at most about 585 wires at the busiest cut (one bank's bus
and the joined groups beyond it). The drivers of the nets across bank
columns 0 and 1 show why it is twice that: placement buffers (211 and 285),
unnamed logic gates (197 and 264), lane 0 to 2 registers (247 and 191), the
crossbar (81 and 160), the packer (71 and 59) and the ingress (74 and 71).
The placer spreads each lane's logic to both sides of the bank groups,
because the west strip and the band under the macros have room, so local
lane wiring crosses the groups that the plan meant only buses to cross, and
the design-review finding R6 stays open.

Next step, not yet tried: guide the lanes, the crossbar halves and the
packer into their regions between the groups (region constraints for
g_lane[0..3] and g_lane[4..7]), and measure again at global route. Lowering
the derating of M6 over the macros, where no pin needs access, would also
help but only hides part of the demand. Detailed routing, DRC and the M4/M6
use from routed wires have not been run.
