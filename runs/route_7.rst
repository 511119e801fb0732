Route 7: clock edits run through, repair stage routing around kept wires
========================================================================

This run takes the block through the flow of commit 3521139 on 14
threads, from the tree stage on (synthesis, floorplan and placement are
route_6's). Two things changed against route_6: the done registers' leaf
buffer stays beside them (commit 59ffe90) and split clock gates' copies
are evened out in the repair stage; the repair stage also extracts in a
session of its own and keeps the wires of the nets it does not touch.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
     - route_7
   * - tree-stage hold buffers
     - 6,802
     - 6,778
   * - global route overflow
     - 47 (M6 28, M2 10, M4 9)
     - 47 (M6 26, M2 11, M4 10)
   * - detailed route (16 rounds, 67 min)
     - 8 markers
     - 1 marker (M6, VSS via pad at bank 2's low macro)

Sign-off of the flow's route
----------------------------

``signoff run signoff/cottonwood_fms.toml -j 5`` on the flow's route of
route_7 (the finish stage run on it in a copy of the run folder), in a
checkout of commit 3521139 with the lock beside it: SIGNOFF FAIL with 24
checks passing. The one FAIL is the pending row for LVS, which matched
nothing: LVS is clean (route_6: 2 shorts). Open:

- routing: 1 marker, M6 spacing VSS to a signal at (100.26, 50.22) um;
- slack: setup -24.2 ps at SS (8 endpoints, allocate clock-gate enables),
  hold -56.8 ps at FF (1,014 endpoints);
- clocks: port skew 57.5 ps at SS at u_packer.out_q[571]; the done
  registers' clock slew now passes (route_6: 101.7 ps);
- electrical: 60 pins over the slew limit at SS (route_6: 86).

DRC and IR pass. Own checks and ``--record`` were not run on it.

Repair stage
------------

Extracted, before repair: setup -24.2 ps, hold -56.8 ps. Repair added 34
delay cells at 25 early clock gate copies, 191 slew buffers and 4,060 hold
buffers, and reached setup +20.9 ps and hold +15.0 ps; 10,193 nets went
back to the router. The incremental route around the kept wires stopped
with DRT-1231 (a pin without access point) three times, each on a scan
flop's pin: SE twice in the first round, SI once in the third. Commits
a1b4eb5 and 3a1e09b route the scan enable and scan input nets again in
every attempt. With them the route kept 50,755 nets' wires and passed
its rounds without a stop: 51,919 violations after round 1, 2,729 after
round 3, 59 in round 15, and ended at 59. Every one of the 59
lies at x = 95 to 110 um, y = 50 to 65 um, over bank 2's low macro's
west edge, 49 of them on M6.

The finish stage ran on that route, and ``signoff run
signoff/cottonwood_fms.toml -j 5`` judged it from a checkout of commit
b547bda without the lock beside it (lock N/A): SIGNOFF FAIL, 21 passing.

.. list-table::
   :header-rows: 1

   * - check
     - flow's route
     - repair stage's route
   * - routing
     - 1 marker
     - 59 markers, 31 shorts (M6 at bank 2's low macro)
   * - LVS
     - clean
     - 15 shorts (the same wires)
   * - DRC
     - pass
     - 2 'M6 may not bend' at (100.42, 52.96) um
   * - setup SS
     - -24.2 ps, 8 endpoints
     - -110.5 ps, 45 endpoints (input ports through new hold buffers)
   * - hold FF
     - -56.8 ps, 1,014 endpoints
     - -10.4 ps, 5 endpoints
   * - port skew SS
     - 57.5 ps
     - 53.9 ps (u_packer.out_q[427], 48 of 1,760 registers)
   * - slew SS
     - 60 pins
     - 45 pins, 1 capacitance pin

The worst setup path runs from shade_color[9] through six buffers that
hold repair put on the input, the first of them (hold17475, HB4) driving
14.3 fF at 271 ps slew: the repair session timed its new nets with
placement parasitics, and in the congested corner their routes came out
longer. The markers' nets are mostly 2-pin nets from the repair and
placement stages that run 40 to 130 um east to west (for example
net5825 from x = 48.2 to 177.2 um), and scan input nets.

Bank read registers (trial to global route)
-------------------------------------------

The nets over bank 2's low macro's south-west corner are east-west nets
between the lanes 0 to 3 region and the bank group 2 and 3 (lane 3's
registers, crossbar wire-stage fan-out, and bank 2's read data to read
registers placed west of the macro). Commit eb1f5f4 moves the bank read
registers into their channel's columns after global placement, as the
plan places them. From route_7's floorplan to global route (4 threads):
tree-stage hold buffers 6,352, setup before and after global-route repair
-70.9 and +0.4 ps (route_6 -255.3 and -5.9), overflow 45, still at the
same corner. Not routed in detail.
