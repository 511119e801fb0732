cts_3: hold cells and the clock tree after release 1.0
======================================================

Release 1.0 spent 11,858 hold buffers, 7,806 of them at the tree stage. We
counted them by the path that each string of buffers fixes (``make
flow-hold-census``, commit 5c91803) and then tried changes at the tree
stage and at global route, all from release 1.0's placed database, which
stages 1 to 3 reproduce bit for bit. Every trial ran on 4 threads (global
route on 6 to 10), and each took about 6 minutes to the tree and 10 more to
global route.

Where the tree stage's buffers go
---------------------------------

Release 1.0's tree stage, counted at FF with placement parasitics. The
skew is the capture clock's late arrival less the launch clock's early
arrival on the paths of a string.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - mean skew
   * - other: lane to lane 1,692, ingress 311 and 291 into the lanes,
       the rest in small groups
     - 2,725
     - 49.0 ps
   * - write data and addresses into the macros
     - 1,511
     - 16.5 ps
   * - port inputs (shade_color 787, depth_mask 190, shade_coverage 96)
     - 1,287
     - 39.1 ps
   * - bank read registers to the crossbar's wire stage
     - 970
     - 56.5 ps
   * - scan shift across leaves
     - 705
     - 41.0 ps
   * - crossbar return to the lanes
     - 603
     - 70.0 ps
   * - scan shift within one leaf
     - 5
     -

Almost every string was a run of BUFx2 cells, 1.5 to a string on average.
The macro inputs need 50 ps of hold, and the ports take a minimum input
delay of 0 at the registers' mean arrival, so those two classes need delay
even with no skew. The rest follows the skew between the branches of the
gated tree. Below one clock gate the registers arrive within a few ps of
each other, but the gates' means spread from 349 to 434 ps at SS.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - registers at SS
     - clock power
     - global route
   * - release 1.0: BUFx24 tree, BUFx2 for hold
     - 7,806
     - 345.8 to 436.6 ps
     - 19.0 mW
     - setup +2.8 ps, hold -6.5 ps, 707,220 um
   * - x3: HB delay cells for hold
     - 3,746
     - as release 1.0
     - 19.0 mW
     - setup +3.7 ps, hold -3.2 ps, 693,108 um
   * - x2: groups balanced by delay chains, BUFx2 for hold
     - 7,605
     - 349.4 to 452.4 ps
     - 19.4 mW
     - not run
   * - x1: groups balanced, HB cells
     - 4,069
     - 349.4 to 452.4 ps
     - 19.4 mW
     - not run
   * - c1: x3 with -balance_levels
     - 3,746
     - as release 1.0
     - 19.0 mW
     - not run
   * - c2: BUFx12 below a BUFx24 root, HB cells
     - 3,177
     - 339.2 to 467.5 ps
     - 15.6 mW
     - setup +5.9 ps, hold -33.5 ps, 688,332 um
   * - c5: c2 with the groups balanced
     - 3,641
     - 366.5 to 466.0 ps
     - 15.9 mW
     - not run
   * - c4: BUFx16f below a BUFx24 root, HB cells
     - 3,417
     - 327.4 to 416.9 ps
     - 16.5 mW
     - setup +3.9 ps, hold -1.7 ps, 689,306 um

Clock power is report_power at SS with placement parasitics and the
default input activity, so it compares trials and is not the workload's
figure. Every global route ended with no overflow.

The HB delay cells halve the count, since one cell replaces a string of
BUFx2 (x3). The balancing chains (commit a5d0b77) put each clock gate and
each ungated leaf behind BUFx2 cells, 20.7 ps a cell at SS, until its
registers met the latest group's mean. The gate means then spread from
420 to 442 ps, but the hold cells rose (4,069 against 3,746). The chains
lengthen the clock path that launch and capture do not share, and the 5%
OCV derate grows with it. The ungated registers whose leaves also drive
clock gates were left early, so the registers as a whole still spread over
103 ps. The tree builder's -balance_levels changed nothing.

Smaller tree buffers cut the insertion delay, the OCV share and the clock
power. BUFx12 left one leaf's input wire at 38 ps and 116 ps of slew in
global route, which put hold at -33.5 ps, and the split buffer of a far
sink (clock_balance.tcl) held one register at 467.5 ps. BUFx16f kept
global route's hold at -1.7 ps with 13% less clock power than release 1.0,
so commit 4eda7a3 builds the tree from BUFx16f below a BUFx24 root and
lets the tree stage's hold repair use the HB cells.

The register arrival spread at SS is the specification's figure to bring
near 60 ps. Three attempts (chains, -balance_levels, smaller buffers) left
it at 90 to 128 ps at the tree stage. It sits between the branches of
different clock gates, and the one fix that closes it, delaying the early
branches, costs more hold cells than it saves.
