Placement 3: chain ends on the east edge
========================================

A clean run from synthesis (``make -f flow/flow.mk ci-place`` in 11 min 44 s,
then ``flow-place`` in 6 min 15 s) met timing except for one path:

::

    g_lane[0].u_lane.result_values[120]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       1   58.1  302.9  124.2  215.7 ^ scan_out_buffer_0/Y (BUFx2_ASAP7_75t_L)
                 848.9  263.8  479.5 ^ scan_out[0] (out)
                                -9.5   slack (VIOLATED)

Chain 0 covers the westmost slice of the clk flops, and its last flop drove
scan_out[0] on the east edge through one buffer placed beside the flop. The
300 um port net was never repaired, since repair treats the wire to a port
as the port's own. The stitch script now puts a buffer at every scan port
(in and out), so the long part of each chain end is an inner net that repair
buffers, and the serpentine runs through 5 um columns from west to east, so
every chain ends on the east side of its slice.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (slow)
     - TNS
     - worst hold (fast, ideal clocks)
   * - before
     - -9.5 ps
     - -9.5 ps
     - -14.1 ps
   * - after
     - +28.9 ps
     - 0
     - -15.0 ps

After the fix the worst setup paths at the slow corner run from the core
reset synchronizer through the reset gating of the readies to shade_ready
(+28.9 ps, 550 ps budget) on the west edge, blend_valid (+63.8 ps) and depth_ready
(+106.2 ps). The worst register paths end at u_ingress.pass_slot_q and
u_scoreboard.fresh_q, behind the scoreboard's tag match (+109.5 ps). Hold is
not repaired before the clock tree, and clocks are still ideal, so the hold
figure only shows that nothing is far off.

The placer put u_core_reset in the east strip (x = 309 um), beside the
test_mode pin of its bypass mux, not beside rst_n (x = 187 um). Its output
then crosses the whole block to shade_ready. That is the first path to fix
if it gets worse with the clock tree, for example by placing the
synchronizer beside rst_n.
