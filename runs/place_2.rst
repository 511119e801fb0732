Placement 2: supply pins of repair buffers and the static test controls
=======================================================================

The second run reached detailed placement, and the CI gate failed on it:

::

    FAIL: supply pin wire6321/VDD is not connected
    FAIL: supply pin load_slew6320/VDD is not connected
    FAIL: 2148 more supply pins are not connected

repair_design in the resize step and the detailed placer add buffers after
the power grid was built, and ORFS connects their supplies only later. The
hooks POST_RESIZE_TCL and POST_DETAIL_PLACE_TCL now run ``global_connect``
(``flow/scripts/supplies.tcl``), and the gate passed on the next run.

The worst paths were scan_en to the SE pins (-2,791 ps through a chain of 30
slew buffers) and test_mode to apb_pready. Both ports are static, and each
mode holds them by case analysis. A false path from them in the flow SDC left
14,074 SE pins unconstrained, which the gate rejected:

::

    FAIL: cottonwood_fms.sdc check_setup: Warning: There are 14074 unconstrained endpoints.

The flow SDC now bounds their fanout with ``set_max_delay 10000`` (one shift
cycle) instead. The shift paths through SI stay timed at the core clock, so
they get hold repair.

.. list-table::
   :header-rows: 1

   * - SDC in the flow
     - WNS (slow)
     - TNS
     - gate
   * - test controls at 1 ns
     - -4,662.6 ps
     - -13.7 us
     - failed (supply pins)
   * - false path from scan_en and test_mode
     - not recorded
     -
     - failed (unconstrained SE pins)
   * - 10 ns bound on scan_en and test_mode
     - +9.1 ps
     - 0
     - passed
