Clock tree trial 1: register files on the register tree
========================================================

The clock tree step was tried once on place_3 (ORFS ``cts`` with the hooks
``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``, 4 min 12 s), to see the
register-file clock handling work. It is outside what CI runs.

::

    [INFO FLW-0170] 36 macro clock pins taken off before the tree
    [INFO FLW-0172] 36 macro clock pins hung on register leaves

The hooks did what they were written for, and the timing showed two faults
to fix in the clock tree step:

.. list-table::
   :header-rows: 1

   * - check (slow setup, fast hold)
     - worst
     - where
   * - setup
     - -26.7 ps (TNS -158 ps)
     - clock-gate enables, such as u_ingress.u_shade_skid.u_head_gate, whose
       gate sits at the top of its branch and loses the branch's latency
   * - hold
     - -165.2 ps
     - register-file write pins, launched from gated write clocks (about
       250 ps of latency) and captured on a leaf that also carries the
       tree's delay buffers

The leaf choice in cts_post.tcl takes the nearest leaf of the ungated clk
tree. It should take the leaf whose latency matches the gated clocks that
launch the write data, or the write-data registers should move onto the
same branch. Hold repair inserted about 2,000 buffers and stopped at
-165 ps. Nothing after the clock tree has been run.
