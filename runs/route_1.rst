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

@@DRT@@
