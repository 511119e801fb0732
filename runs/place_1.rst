Placement 1: free test controls and the reset bypass
=====================================================

The first run through global placement used a flow SDC in which scan_en,
test_mode and both reset ports were free. The CI gate passed with the flow
and func SDCs and failed with the shift SDC:

::

    FAIL: shift.sdc check_setup: Warning: There are 25349 unconstrained endpoints.

With test_mode held at 1, OpenSTA passes no clock edge through an ICG whose
SE is 1, so every register behind a clock gate is unclocked in that mode.
Sign-off times them on its own, so the gate now runs ``check_setup`` for the
flow and func SDCs only, and reads the shift SDC for unmatched objects.

The timing of the globally placed database was dominated by two effects:

::

    u_config.u_config_request_sync.first_q$_DFF_PN0_/RESETN  ...  (from test_mode)
    apb_pready (output)   -4000.0  703.3  -4703.3 (VIOLATED)

The test-mode reset bypass in fms_reset_sync puts each reset port, and
test_mode, on combinational paths to the readies and on the synchronous reset
of every flop. With a 5 ns output budget on apb_pready and the 1 ns bound on
the reset ports, such a path cannot be met, and it does not exist in either
mode: in func test_mode is 0, and in shift both resets are held inactive. The
SDC now holds both resets at 1 by case analysis in shift and in the flow.

.. list-table::
   :header-rows: 1

   * - database
     - WNS (slow)
     - cause
   * - 3_3_place_gp, before
     - -93,547 ps
     - scan_en fanout not yet buffered (stitched after global placement)
   * - 3_place, after the reset fix
     - -4,662.6 ps
     - test_mode to apb_pready at the core clock
