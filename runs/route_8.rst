Route 8: scan chains in placement order, global route without overflow
=====================================================================

This run takes the block through ``make flow-final FLOW_THREADS=14`` on
commit d1c66b0, from placement on (synthesis and floorplan are route_7's,
whose inputs are unchanged), 2 h from placement to the finished database.
Two changes go through a full run for the first time: the bank read
registers moved into their channel's columns (commit eb1f5f4) and the scan
chains ordered as the plan orders them (commit d025d7b).

Diagnosis: the scan chains crossed the block
--------------------------------------------

route_7's markers and its global-route overflow sat at bank 2's low
macro's west edge. A census of route_7's global route counted the nets
whose pins lie on both sides of x = 100 um: 2,339, of which 727 had a scan
input pin. Their mean width was 48.8 um, where a chain stitched by place
should step a few microns between neighbours. Measured over the whole
block, route_7's 13,957 scan input connections ran 182,904 um, and 1,039
of them were longer than 40 um, up to 244 um.

Both serpentine procedures (``scan_stitch.tcl`` after global placement and
``scan_restitch.tcl`` after the tree) sorted their keys with two ``lsort``
calls, the column first and the place along it second. ``lsort`` is
stable, so the second sort became the first key. The flops were ordered
by height (those of odd columns first, top down, then the others bottom
up), and each chain ran back and forth across its whole slice of the
block. Commit d025d7b
swaps the two sorts. Re-ordering route_7's own tree-stage chains with the
corrected procedure on its global-route database (same flops, same
leaves, nothing else changed) gave 47,746 um and 30 connections over
40 um.

Commit d1c66b0 adds the guard to the floorplan check: the mean step
between neighbours in each chain at most 6 um. On this run's global
placement the chains' mean steps are 1.80 to 2.32 um. On the bank register
trial's placement, stitched before the fix, they are 9.9 to 16.0 um and the
check fails; the damaged database of ``check-floorplan-bad`` moves every
other flop of chain 5 across the block, and the check reports it.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
   * - scan input wire length (global route)
     - 182,904 um, 1,039 over 40 um
     - 46,735 um, 26 over 40 um
   * - tree-stage hold buffers
     - 6,778
     - 7,806
   * - nets across x = 100 um (global route)
     - 2,339 (727 with a scan input)
     - 1,746 (439)
   * - global route wire length, usage
     - 925,380 um, 36.5%
     - 707,208 um, 27.4%
   * - global route overflow
     - 47 (M6 26, M2 11, M4 10)
     - 0
   * - setup at global route, before and after repair
     - not recorded
     - -11.5 and +2.8 ps
   * - flow's detailed route
     - 1 marker after 16 rounds, 67 min
     - 0 after 7 rounds, 35 min

The tree stage adds 1,028 more hold buffers than route_7: the long scan
hops had delayed the scan inputs, and short ones between leaves of
different clock gates now need that delay from buffers. Neighbours on one
leaf need none.

Sign-off of the flow's route
----------------------------

``signoff run signoff/cottonwood_fms.toml -j 3`` on the flow's route (the
finish stage run on it in a copy of the run folder), from a checkout of
commit d1c66b0 with the lock beside it: SIGNOFF FAIL with 24 checks
passing. The pending rows for routing and clocks matched nothing, so both
FAIL: routing is clean, and port skew is 39.5 ps at SS against 50
(u_ingress.u_shade_skid.spare_q[64]). DRC, LVS and IR pass. Open:

- slack: setup -3.5 ps at SS on 1 endpoint (an allocate clock-gate
  enable), hold -7.0 ps at FF on 52 endpoints (-94 ps in all);
- electrical: 40 pins over the 320 ps slew limit at SS, worst 340 ps
  (44 at FF, worst 360 ps).

Wire length 591,210 um, cell area 10,352 um2 (route_6: 787,700 um and
10,573 um2).

Repair stage
------------

Before repair, on the extracted flow's route: setup -3.5 ps, hold -7.0 ps.
Repair added 9 delay cells at early clock-gate copies, 20 slew buffers and
4,021 hold buffers (3,577 endpoints under the 15 ps hold margin), resized
76 cells, and reached setup +23.4 ps and hold +15.0 ps; 7,318 nets went
back to the router. The first incremental route stopped with DRT-1231 at
the end of its third round (g_lane[2].u_lane.sample_q[51]/D). The second
attempt kept 51,482 nets' wires, took 12,606 more off around that cell and
the scan nets, and ended with 0 violations after 8 rounds, 22 min:
24,588, 1,548, 899, 28, 3, 3, 2, 0.

A trial of the repair session alone, with 5 ps of setup and 5 ps of hold
margin in place of 20 and 15, on the same flow's route: 154 cells added,
318 nets to route again, and setup +5.1 ps, hold +5.0 ps before routing.
It was not routed.

Sign-off of the repair stage's route
------------------------------------

``signoff run signoff/cottonwood_fms.toml -j 8 --record`` on the finished
database of ``make flow-final``, from the checkout of commit d1c66b0 with
the lock beside it: SIGNOFF FAIL with 24 checks passing, where the only
failures were the four pending rows (routing, slack, clocks, electrical),
under which nothing failed any more. Commit 9ff29a3 removes them.

.. list-table::
   :header-rows: 1

   * - check
     - flow's route
     - repair stage's route
   * - routing
     - 0 markers
     - 0 markers, 0 shorts, 0 opens
   * - DRC, LVS
     - clean
     - clean
   * - setup SS (func)
     - -3.5 ps, 1 endpoint
     - +23.6 ps (blend_ready to a packer clock-gate enable)
   * - hold FF (func and shift)
     - -7.0 ps, 52 endpoints
     - +10.8 ps
   * - port skew SS, FF
     - 39.5, 29.8 ps
     - 35.0, 27.4 ps (limit 50)
   * - clock slew TT
     - pass
     - 42.3 ps (limit 60)
   * - slew SS, FF
     - 40 and 44 pins over
     - 0 pins over; worst 258 and 247 ps
   * - capacitance
     - pass
     - 0 pins over
   * - static IR drop
     - pass
     - VDD 2.32%, VSS 2.37% (limit 3%), at the survival macro
   * - wire length, cell area
     - 591,210 um, 10,352 um2
     - 606,525 um, 10,767 um2

The own checks, the views and ``make signoff`` from a clean checkout
were not run on this database; the release run does that on commit
9ff29a3 (``release_1_0.rst``), whose final database is the one shown in
``routed.png``.
