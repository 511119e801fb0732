Route 6: clock edits for port skew and clock slew, repair stage in the flow
===========================================================================

This run takes the block through ``make flow-final`` of commit 21ac436 on
14 threads. Synthesis, floorplan and placement are route_5's (the same
scripts; the placed database came out the same, with the same leaf nets).
Two things changed: ``flow/scripts/clock_balance.tcl`` edits the clock tree
after it is built, and the repair stage on extracted parasitics runs again
inside ``flow-final``, with the database written before extraction and with
margins for its own second route.

Clock edits after the tree
--------------------------

route_5's sign-off missed the clock rules at three places
(runs/route_5.rst). ``clock_balance.tcl`` runs in the tree stage after the
register files join the register tree and before the scan chains are
stitched again by leaf, so that the new leaves take part in the order and
in hold repair.

- The core reset synchronizer sits at rst_n's pin beside the clock root,
  on the earliest leaf of the register tree; route_5 clocked its second
  stage 62 ps before the port registers' mean at SS. Its two flops now
  take their clock through two BUFx2 cells beside them. The flow times the
  paths from rst_n with ``-ignore_clock_latency``, and the recovery paths
  that the synchronizer launches had 730 ps to spare.
- The done_tile and done_valid registers sit in the south-west corner on
  the last of 14 leaf buffers of one level-2 net, behind about 100 um of
  loaded wire; route_5 clocked them 51 ps after the mean at FF. Their leaf
  buffer now has a level-2 buffer of its own beside the shared one and
  stands halfway between the two.
- u_core_alive's two pclk flops, moved with the reset synchronizers to
  rst_n's pin, sat 123 um from their leaf buffer (71.7 ps of clock slew at
  TT in route_5). Any group of register or clock-gate clock pins more than
  60 um from its leaf driver now gets a BUFx4 beside it: four groups in
  this placement (u_core_alive's flops, two configuration registers and
  the configuration request synchronizer on one register-tree leaf, and
  the fragment-mask address clock gate).

The edits were tried first on route_5's tree-stage database with placement
parasitics (target clock delay at the capture pin, SS):

.. list-table::
   :header-rows: 1

   * - register
     - route_5 tree stage
     - with the edits
   * - u_core_reset.second_q
     - 312.1 ps
     - 348.8 ps
   * - u_scoreboard.done_valid_q
     - 420.3 ps
     - 353.3 ps
   * - u_packer.blend_valid
     - 405.0 ps
     - 396.8 ps
   * - u_packer.out_q[571] (unchanged leaf)
     - 331.4 ps
     - 331.4 ps
   * - clock slew at u_core_alive.first_q, SS
     - 112.5 ps
     - 17.4 ps

In route_6 itself the tree stage inserted 6,802 hold buffers (route_5
6,774) and its report, on placement parasitics, read setup +1.1 ps and
hold +2.9 ps at the flow's margin (route_5 -6.6 and +2.9 ps).

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_5
     - route_6
   * - overflow
     - 48 (M6 25, M4 13, M2 9, M5 1)
     - 47 (M6 28, M2 10, M4 9)
   * - setup before the stage's repair (the stage's SDC)
     - -63.6 ps
     - -255.3 ps
   * - setup after the stage's repair (the stage's SDC)
     - +0.2 ps
     - -5.9 ps, 3 endpoints (allocate clock-gate enables)
   * - setup with the SDC read again on global-route parasitics
     - -2.0 ps
     - -24.0 ps (u_core_reset.second_q to the blend_valid port)
   * - capture clock delay at SS, global-route parasitics:
       done_valid_q, core reset second stage, blend_valid
     - 392.4, 309.6, 386.3 ps
     - 374.4, 347.1, 378.0 ps
   * - stage time
     - about 17.5 min
     - 26.1 min

The later synchronizer clock costs the paths from the core reset to the
output ports: core_rst_n reaches blend_valid and shade_ready through a
NOR2x1 whose output ramp is 183 ps at SS, and those paths, with the output
budget, read -24.0 and -19.3 ps. They are left to the repair stage, which
repairs to 20 ps of setup on extracted parasitics.

The flow's detailed route
-------------------------

The flow's detailed route of the global routes above ended after its
rounds with 8 markers (route_5: 2). Before the repair stage replaced it,
that routed database went through the finish stage in a copy of the run
folder and through ``signoff run signoff/cottonwood_fms.toml --only
clocks,slack,routing,electrical -j 3`` (a partial run, in a second
checkout of commit 21ac436, lock beside it):

.. list-table::
   :header-rows: 1

   * - check
     - route_5, flow's route
     - route_6, flow's route
   * - port skew, clk, SS
     - 62.0 ps (u_core_reset's second stage, 1 register over)
     - 55.8 ps (u_packer.out_q[571] at 324.5 ps against a mean of
       380.4 ps; 163 of 1,760 port registers over)
   * - port skew, clk, TT and FF
     - 53.4 ps and 50.9 ps (done_valid, 9 registers over at FF)
     - 45.4 ps and 39.4 ps, pass
   * - clock slew at TT
     - 71.7 ps (u_core_alive, 2 pins)
     - 101.7 ps (u_scoreboard.done_valid_q and the done_tile registers,
       13 pins); u_core_alive passes
   * - setup at SS
     - -27.0 ps, 8 endpoints
     - -7.7 ps, 4 endpoints (allocate clock-gate enables)
   * - hold at FF
     - -48.4 ps, 676 endpoints
     - -58.5 ps, 767 endpoints
   * - pins over the 320 ps slew limit at SS
     - 47
     - 86 (worst 580 ps at a lane 4 colour register's input)
   * - routing (sign-off's router check)
     - 2 markers
     - 8 markers in 7 items and 3 shorts (M2, M3, M6), all within
       x = 99.3 to 100.3 um and y = 47.8 to 50.2 um, the south-west corner
       of bank 2's low macro

The synchronizer and the done registers now lie within the port rule at
every corner. Two things were not foreseen:

- Moving the done registers' leaf buffer halfway to its driver left its 14
  flops at the end of a 50 um leaf wire. The tree-stage trial had measured
  arrival only; its clock slew there, read afterwards on the same trial,
  went from 36 to 91 ps at SS. Commit 59ffe90 keeps the leaf buffer beside
  its flops and keeps only the level-2 branch of its own: on route_5's
  tree-stage database that gives 372 ps of capture clock delay at SS
  (420 ps before) and 26 ps of clock slew. That change has not been run
  through the flow.
- With the synchronizer and the done registers moved towards the mean,
  the port rule at SS now binds on the packer's output registers on the
  early leaves of the packer's gated tree (out_q[571] 56 ps before the
  mean). The port registers of clk spread over more than 100 ps at SS,
  since the tree builder balances them with every other register, not
  among themselves; putting each interface's port registers on one branch
  of the tree, as the closure plan asks, is still to be built.

Where the port registers of clk lie at SS on that database (an own
script reading the routed database and its SPEF with the flow's SDC;
1,753 registers on paths from and to the clk ports, arrival at the clock
pin against their mean of 395.7 ps):

.. list-table::
   :header-rows: 1

   * - clock branch
     - registers
     - routed, SS
     - tree stage, placement parasitics (branch mean)
   * - packer output gate, copy 3
     - 163
     - -44.8 to -40.7 ps
     - 397.2 ps
   * - shade skid head and spare gates
     - 576
     - -14.1 to -2.3 ps
     - 392.8 and 392.2 ps
   * - packer output gate, copies 4 and 5
     - 353
     - -3.9 to +9.0 ps
     - 418.3 and 427.5 ps
   * - packer output gate and copy 1
     - 401
     - +7.3 to +13.1 ps
     - 395.2 and 387.7 ps
   * - ungated register tree (done, ready and valid registers)
     - 21
     - +12.9 to +37.2 ps
     -
   * - packer output gate, copy 2
     - 147
     - +36.1 to +43.0 ps
     - 415.3 ps

The copies of the packer's output clock gate (one for every 50 um of its
registers' span, ``cts_pre.tcl``) differ by 88 ps once routed, and their
order differs from the tree stage's estimate: copy 3 was in the middle
there and is the earliest routed. Balancing them at the tree stage would
therefore not hold; the repair stage, which reads extracted parasitics,
is where the copies can be evened out (a delay at the early copies'
outputs before its incremental route). Not built yet.

The repair stage inside the flow
--------------------------------

The repair stage (``route_eco.tcl``, then ``route_eco_drt.tcl`` in a
session of its own) ran on route_6's routed database with margins of
20 ps for setup and 15 ps for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - route_5's stage (margins 0 and 10 ps)
     - route_6's stage (margins 20 and 15 ps)
   * - extracted, before repair: setup at SS, hold at FF
     - -27.0 ps, -48.4 ps
     - -7.8 ps, -58.5 ps
   * - after repair, before the second route
     - +0.9 ps, +10.0 ps
     - +20.8 ps, +5.2 ps (hold short of its margin)
   * - hold buffers; slew buffers
     - 2,050; 177
     - 2,049; 194
   * - nets sent back to the router
     - 5,065
     - 8,719 (4,699 cells added, resized or moved; the legalizer moved
       one cell 40.2 um)
   * - second route
     - 15 markers after 16 rounds
     - 85 markers after 11 rounds (M6: 42 shorts, 16 spacing, 15
       end-of-line keep-out, 3 end-of-line; M3 and M4: 6; V5: 3), 34
       after round 12 (M6: 18 shorts, 12 spacing; M4: 1; V5 and V6: 3);
       stopped in round 13

The incremental global route ended with congestion. In rounds 9 to 11 the
second route worked on one region at a time (CPU time equal to elapsed
time) at 13 to 17 minutes a round and stood at 85 markers after round 11;
the sign-off below was started on the flow's route then. Round 12, a
stubborn-tiles round of 3 minutes, brought it to 34 markers, and the
route was stopped in round 13, before the time available ran out; it had
not converged to zero. Nothing of it went into the sign-off below.

More nets went back to the router than in route_5's stage (8,719 against
5,065), although setup repair resized only 12 cells. A second trial of the stage's first session on the same routed
database, with the flow's setup margin, 15 ps of hold margin and the gate
copies evened out (below), reached setup +4.1 ps and hold +15.0 ps on
extracted parasitics and still sent 8,604 nets back to the router. Its
hold repair reported 1,938 buffers, which were 4,362 HB4 cells in the
database, and 18 delay cells went to early gate copies. Why route_5's
stage sent only 5,065 nets back is not known; its database was not kept.
``route_eco.tcl`` keeps the margins of 20 and 15 ps.

Sign-off
--------

``signoff run signoff/cottonwood_fms.toml --record -j 10`` ran on the
flow's route of route_6 (the finish stage run in a copy of the run folder
on the routed database before the repair stage), in a checkout of commit
21ac436 with the lock beside it. Its figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - route_5, flow's route
     - route_6, flow's route
   * - verdict
     - SIGNOFF FAIL (drc: its pending row matched nothing), 21 pass
     - SIGNOFF OPEN, 23 pass; open: routing, lvs, slack, clocks,
       electrical
   * - setup at SS
     - -27.0 ps, 8 endpoints
     - -7.7 ps, 4 endpoints (TNS -13.9 ps)
   * - hold at FF
     - -48.4 ps, 676 endpoints
     - -58.5 ps, 767 endpoints
   * - port skew, clk
     - 62.0 ps at SS, 50.6 ps at FF
     - 55.8 ps at SS; TT and FF pass
   * - clock slew at TT
     - 71.7 ps
     - 101.7 ps (done registers)
   * - pins over the slew limit at SS
     - 47
     - 86
   * - routing (sign-off's router check)
     - 2 markers
     - 8 markers, 3 shorts, at bank 2's low macro's south-west corner
   * - DRC deck
     - pass
     - pass
   * - LVS shorts
     - 1
     - 2
   * - IR drop
     - pass
     - pass

Own checks (``make own-checks`` in the same checkout: four-state, scan
flush, figures, and each on its bad input) passed. ``make figures``:
67,224 cells, utilization 60.7%, SLVT 1.27% (851 cells), register clock
arrivals 333.4 to 521.7 ps at SS and 172.6 to 285.4 ps at FF, SRAM clock
pins 331.5 to 385.4 ps at SS, pclk registers 205.1 to 274.1 ps at SS. The
hand-off views were not built from this database. ``routed.png`` shows
it, with the router's 8 markers in red at bank 2's low macro.

Changes after the run, not yet run through the whole flow
---------------------------------------------------------

- The done registers' leaf buffer stays beside its flops (commit 59ffe90).
  The tree stage of the committed flow, run again from route_6's placed
  database (``make cts`` alone, 8 threads), gave the done registers 427.8
  ps of arrival and 25.6 ps of clock slew at SS with placement parasitics,
  against 409.2 and 91.2 ps in route_6's tree stage; the synchronizer and
  u_core_alive were unchanged (402.2 ps, 12.3 ps of slew; 17.3 ps of
  slew). Global route and the rest were not run.
- The repair stage evens out the copies of each split clock gate on
  extracted parasitics before it repairs: every copy whose registers
  arrive more than 20 ps before its gate's mean gets a BUFx2 at its output
  for each 25 ps, at most three. Tried on route_6's flow-route database
  with its SPEF, it added 18 cells at 11 copies and moved the packer's
  output copy 3 from 352.9 to 380.5 ps (the new nets without parasitics).
  The second trial of the stage's first session above ran it in place,
  with the same 18 cells; the second route and sign-off have not followed.

What is open after route_6
--------------------------

- Routing and LVS at the south-west corner of bank 2's low macro
  (x = 99.3 to 100.3 um, y = 47.8 to 50.2 um), where the channel between
  banks 1 and 2 meets the macro and the wires over the macro come down
  from M6 to the logic below: every run since route_3 has had its
  overflow and its last markers there. The repair stage's second route
  makes it worse. Causes to read next: the macro grid's M6 via pads over
  the macro's edge, and the channel's mouth under the macro's corner.
- Hold (-58.5 ps) and setup (-7.7 ps) close only through the repair stage,
  whose second route has to finish clean first.
- Port skew at SS from the split gate copies (the balancing above), and
  the done registers' clock slew (commit 59ffe90).
- Slew: 86 pins at SS after the flow's route; the repair stage repairs
  them.
