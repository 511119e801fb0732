Route 5: scan chains stitched by leaf, incremental repair stage
================================================================

This run rebuilds the block from the committed files on a new machine (the
build cache was empty) and takes it through the full flow with two
changes: the scan chains are stitched again by clock leaf once the tree is
built, and the repair stage on the routed database re-routes only the nets
that it touched. Synthesis, floorplan and placement are those of commit
2bad790's scripts; the tree stage and everything after it are those of
this record's commit.

Scan paths and the tree stage's hold buffers
--------------------------------------------

The same placed database went through the tree stage twice: once with the
chains as placement stitched them (cts_8, the scripts of commit 2bad790,
stopped after global route), and once with the chains stitched again by
leaf (route_5).

At cts_8's tree stage, hold repair inserted 14,094 buffers and still left
-37.5 ps at a scoreboard scan input (RSZ-0064). Counted by what each hold
buffer drives, 4,522 fed a scan input directly and 5,399 fed another hold
buffer, against 696 on functional D pins and about 3,500 on gate inputs.
The chains, stitched by location after global placement, passed from leaf
to leaf of the gated tree at nearly every step, and neighbouring leaves
there differ by tens of ps at FF.

``flow/scripts/scan_restitch.tcl`` now runs in the tree stage, before
repair. It orders the 13,848 scan flops of clk by the leaf net on their
clock pin (1,358 leaf nets), the leaves in a serpentine through 10 um
columns by the centre of their flops and the flops of a leaf in a
serpentine of 2 um columns, and cuts them into chains 0 to 6 of 1,978 or
1,979 flops, as before; chain 7 keeps the 109 pclk flops (15 leaf nets).
The chains now change leaf 1,371 times.

.. list-table::
   :header-rows: 1

   * - figure
     - cts_8 (chains by place)
     - route_5 (chains by leaf)
   * - hold endpoints after the tree (placement parasitics, FF)
     - 8,253
     - 3,564
   * - hold buffers inserted
     - 14,094
     - 6,774
   * - hold after repair
     - -37.5 ps (RSZ-0064)
     - +10.0 ps (the flow's margin)
   * - global route overflow
     - 279 (M6 185, M4 60, M2 34)
     - 48 (M6 25, M4 13, M2 9, M5 1)
   * - setup at global route (SS, global-route parasitics)
     - -3.5 ps, TNS -10.9 ps
     - -2.0 ps, TNS -2.7 ps
   * - global route wire length, routed nets
     - 967,007 um, 73,655
     - 925,388 um, 67,347

``route_5_congestion.png`` marks the overflowing global-route cells of
route_5: a few at the west edge of bank 2's low macro, none at bank 5,
where route_3's picture (``route_3_congestion.png``) had a wall through
the block's height at both.

Nets across the overflow columns
--------------------------------

``make flow-crossings FLOW_ODB=5_1_grt.odb`` (``flow/scripts/crossings.tcl``)
counts the nets whose global routes cross the middle of bank 2's low macro
(x = 103.5 um), over the macro row, where M6 is the only east-west layer,
and under it. Over the macro M6 has about 525 tracks, under it (47.9 um)
M2, M4 and M6 have about 1,300, 975 and 730 (the design plan, Floorplan).

.. list-table::
   :header-rows: 1

   * - nets across x = 103.5 um
     - cts_8
     - route_5
   * - over the row, M6
     - 439
     - 389
   * - under the row, M2
     - 788
     - 738
   * - under the row, M4
     - 822
     - 763
   * - under the row, M6
     - 675
     - 655

By source (route_5; over M6, under M2, M4, M6): nets among unnamed logic
cells 682 (105, 249, 200, 171); into the lanes 316 (17, 96, 92, 144) and
out of them 288 (6, 116, 146, 43); scan links alone 215 (36, 32, 56, 103;
cts_8 110); into the packer's skid register 159 (0, 48, 76, 41); into the
crossbar's write register 140 (57, 12, 28, 55); out of the crossbar's
return register 136 (44, 29, 44, 22); hold buffers 64 (cts_8 225); the
banks' macros 60 out and 41 in, mostly over the row; clock 55. At bank 5's
high macro (x = 230.8 um) route_5 counts 292, 709, 723 and 588 (cts_8 379,
786, 790 and 646).

The lanes' traffic to the far banks of their half and to the packer is
the largest named share, and the crossbar's registers put about 100 of
their wires on M6 over bank 2's low macro. The scan links that cross
doubled with the order by leaf, since consecutive leaves of a 10 um column
can lie apart; they are short nets, and the overflow still fell with the
hold buffers they no longer need.

Detailed route
--------------

The flow's detailed route of route_5 (16 rounds on 14 threads, 51 min,
29.2 GB at its peak) went from 37,955 markers after the first round to
7,152, 5,815, 535 and 110 after rounds 2 to 5, and ended with 2 after
round 16. route_3 had left 417 after its six rounds, and route_4's second
route 134 after 16.

Repair stage
------------

The first session (``route_eco.tcl``) extracted the routed database and
timed it at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - extracted, before repair
     - after repair (placement parasitics on new nets)
   * - setup at SS
     - -27.0 ps, TNS -110 ps
     - +0.9 ps
   * - hold at FF
     - -48.4 ps, TNS -13.1 ns
     - +10.0 ps (the flow's margin)
   * - pins over the 320 ps slew limit
     - 47 (worst 578 ps, at a packer skid register's input)
     - see the sign-off figures below

Repair resized 67 cells and added 177 buffers for slew, resized cells for
setup on 8 endpoints, and added 2,050 hold buffers (the kit's HB cells
allowed) for 2,277 endpoints; route_3's database had needed 9,378 for
4,003 endpoints in route_4. Global route then completed 5,065 nets around
the kept ones.

The second session first kept every other net's wires and routed only the
5,065. The router reported broken connectivity on 4,372 of the kept nets
("checkConnectivity break") and stopped with a segmentation fault in its
first round, as route_3's first repair attempt had (3.7 million markers
and a crash). The session now removes every signal wire and routes from
the global routes of the first session, which keeps the repaired nets'
routes as repair estimated them, in a session of its own like the flow's
detailed route (route_4 had routed globally from scratch and in detail in
the repair session itself).

The second route, from the kept global routes, took 16 rounds on 14
threads (about 1 h 27 min) and ended with 15 markers of its own, all on M6
over bank 2's low macro (x = 99.4 to 105.7 um). Extracted, the repaired
database timed at setup -14.5 ps (TNS -67 ps) and hold -3.1 ps at FF.

Sign-off
--------

Both databases went through the finish stage (``make flow-final``'s last
step) and ``signoff run signoff/cottonwood_fms.toml --record``, on 8 and 11
threads. The run without the repair stage was made on a clean clone of
commit 431c438 (no lock beside it, so its lock check was not applicable),
with the finish stage run on the routed database directly; its figures are
in ``signoff.csv``. The run with the repair stage was made in the working
checkout of the same commit, lock passing.

.. list-table::
   :header-rows: 1

   * - check
     - route_4
     - route_5, flow's route
     - route_5, repair stage
   * - verdict
     - SIGNOFF OPEN, 22 pass
     - SIGNOFF FAIL (drc: its pending row matched nothing), 21 pass
     - SIGNOFF OPEN
   * - setup at SS
     - -229.8 ps, 58 endpoints
     - -27.0 ps, 8 endpoints
     - -14.5 ps, 10 endpoints
   * - hold at FF
     - -48.1 ps, 783 endpoints
     - -48.4 ps, 676 endpoints
     - -3.1 ps, 1 endpoint
   * - pins over the 320 ps slew limit at SS
     - 274
     - 47 (worst 578 ps)
     - 13 (worst 364 ps)
   * - port skew, clk
     - 77.6 ps at SS
     - 62.0 ps at SS (u_core_reset's second stage), 50.6 ps at FF
       (done_valid)
     - 61.6 ps at SS, 50.9 ps at FF
   * - clock slew at TT
     - 210.6 ps
     - 71.7 ps (u_core_alive)
     - 71.7 ps
   * - routing (sign-off's router check)
     - 44,418 markers
     - 2 (an M6 short and an M6 spacing at bank 2's low macro)
     - 12,713 corner-spacing markers on M2 to M6 across the block, and
       end-of-line and spacing markers besides (19 of 23 items fail)
   * - DRC deck
     - 21,970 markers
     - pass (60 of the die's 297 windows, the command's draw)
     - 19,464 markers (V1.M2.EN.2 17,053, M3.S.6 2,065, M2.S.6 332) and
       6 database wires missing from the GDS
   * - LVS shorts
     - 26
     - 1
     - 4
   * - IR drop
     - pass
     - pass
     - pass

Own checks (``make own-checks``: four-state, scan flush with the chains of
``scan_chains.txt`` as the tree stage wrote them, figures, and checks-bad)
passed on both final databases. ``make figures`` on the one without the
repair stage: 67,237 cells, utilization 60.7%, SLVT 1.04% (697 cells),
register clock arrivals 330.9 to 495.8 ps at SS and 171.7 to 267.7 ps at FF,
SRAM clock pins 331.9 to 375.2 ps at SS. ``make views`` built the views from the
repair stage's database and their check passed; they were not rebuilt from
the other.

The repair stage again stored wires that break the deck's M2, M3 and V1
rules over the whole block, although its router counted 15 markers, while
the flow's own detailed route of the same placement stored clean wires.
The two routers' logs match message for message (the same default vias,
the same marker counts round by round), so the difference lies after the
route. The stage extracts parasitics for its report and writes the
database afterwards, in the same session, as route_4's did; the flow
extracts only in its final report. A check on route_5's clean routed
database (``5_3_fillcell.odb``) loaded it, wrote its DEF, ran
``extract_parasitics`` and wrote the DEF again: the wire encoding of the
signal nets fell from 8,749,091 to 3,823,232 entries, the DEF from
2,007,284 to 613,528 lines and its patch rectangles (the router's
minimum-area and via-enclosure patches) from 125,376 to 1,551. Extraction
rewrites every wire in place, and the written database loses the patches,
which is the cause of the block-wide minimum-area, corner-spacing and V1
enclosure markers in route_4 and here. ``route_eco_drt.tcl`` now writes
the database before it extracts. That change has not yet been run through
a route and sign-off, so the stage stays out of ``flow-final``, and
``make flow-eco`` runs it alone. An experiment that routed in a session
with no extraction was stopped before its end.

What is open after route_5
--------------------------

- Routing and LVS: one M6 short and one M6 spacing at the west edge of
  bank 2's low macro, where global route still overflows by 48, on M6
  over the macro (the census above).
- Hold: -48.4 ps at FF without the repair stage, which met it to -3.1 ps;
  the stage goes back into ``flow-final`` once a run with the database
  written before extraction signs off clean wires. The worst path is a scan
  link from lane 4 to lane 2, a step between leaves that the order by leaf
  put across the block; the chains' leaf order should keep such steps
  short.
- Setup: -27.0 ps at the scoreboard's allocate clock-gate enables.
- Port skew: the core reset synchronizer's second stage, moved to rst_n's
  pin beside the clock root, is clocked 62 ps before the mean of the port
  registers; the done_tile registers sit on a leaf of the ungated register
  tree 51 ps after it at FF. At the tree stage (placement parasitics) the
  done leaf was 99 ps after the mean: its level-2 buffer drives 14 leaves
  across the west half (46 fF), and the leaf buffer's own input wire gives
  it 158 ps. Moving the late port registers to leaves near the mean
  (tried at the tree stage, not kept) found only one such leaf of that
  tree, 224 um away.
- Clock slew: u_core_alive's two flops on pclk, moved to rst_n's pin.
- Slew: 47 pins after the flow's route.
