Route 1: first routed database
==============================

The clock tree of cts_6 (cts_5's tree with slew and capacitance repaired
after the clock gates are split, 11,891 hold buffers, setup +0.2 ps and hold
+10.0 ps on placement parasitics) was routed with ``make -f flow/flow.mk
flow-final`` on 12 threads.

Global route
------------

FastRoute ran ten rounds of overflow removal with the overflow allowed
(``flow/scripts/grt_pre.tcl``), in 6 min 10 s:

::

    Layer      Resource    Demand    Usage (%)   Max H / Max V / Total Overflow
    M2           522802    278517       53.27%        6 /  0 /  463
    M4           586031    340925       58.18%        3 /  0 /  764
    M6           637172    310305       48.70%        7 /  0 / 1688
    Total       3703764   1434315       38.73%       17 /  3 / 2929

Three runs before this one stopped in the global route step and taught the
settings in ``grt_pre.tcl``:

- FastRoute dropped the clock roots' double-spacing rule one net at a time
  and started its rounds again for each; after 40 minutes the rules are now
  taken off beforehand.
- The incremental route after each repair ran its overflow rounds again
  (25 minutes without an end), and the incremental routes and the antenna
  repair stop on, or drop, a route with overflow. Repair now waits for the
  routed database, and the kit has no antenna rules.

On global-route parasitics, before any repair at this stage:

::

    wns max -196.57   (u_scoreboard.g_slot[6].u_allocate_gate.u_cell_part4/ENA)
    tns max -12641.32
    hold    -83.22    (g_lane[0].u_lane.result_values[101])
    clk setup skew 306.72 (count_q to an allocate gate's clock pin)

The worst setup paths all end at the scoreboard's allocate clock gates. A
clock gate sits about 250 ps earlier in the tree than the registers that
compute its enable, and these enables come from the tile-tag match, the
longest logic in the block.

Detailed route
--------------

TritonRoute ran on 12 threads with its last round set to twelve
(``flow/scripts/drt_pre.tcl``, rounds 0 to 12). Its violation count after each round:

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
     - 7
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 51,572
     - 14,112
     - 12,606
     - 5,664
     - 4,621
     - 4,185
     - 3,838
     - 3,627
     - 3,522
     - 3,363
     - 3,180
     - 2,893

Rounds took 7 to 24 minutes each, about 2 h 20 min in all through round 11,
with 23 GB of memory. Of the 4,185 markers after round 5
(``5_route_drc.rpt-5.rpt``), 1,789 are shorts and 1,279 end-of-line
keep-outs, 1,961 lie on M6, and 3,109 lie at x = 80 to 120 um and 935 at
x = 220 to 240 um. These are the two places where global route overflowed:
the lanes' wiring to the bank 2 and bank 5 pin channels runs over the macro
beside the channel (bank 2's low half, bank 5's high half), where M6 is the
only east-west layer.

The run was still in its last round when this record was written, so
nothing after detailed routing (fill, the final database, extraction, GDS)
and no full sign-off run has been seen from it.

Next steps
----------

The overflow and the router's markers come from the floorplan, not from
the router's settings. Two changes stand out: the bank pairs next to each
lane region can be turned so that a channel, not a macro, faces the lanes,
or the macros can be turned by 90 degrees into two rows along the north
edge with their pins facing south, which leaves every crossing of the macro
row to M5 and M7 over the macros. Either needs a new placement and a review
of the floorplan. The scoreboard's allocate clock gates need the enable
earlier than a clock gate near the top of the tree allows (setup -196.6 ps
on global-route parasitics), which a repair after routing or useful skew at
those gates has to recover.
