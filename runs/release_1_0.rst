Release 1.0
===========

Release 1.0 is commit 9ff29a3. We cloned it into a fresh folder beside the
specification's lock, with ``build/`` a link to an empty cache folder, and
ran ``make signoff FLOW_THREADS=14`` with an empty ``HOME``. The run took
1 h 58 min of wall time, from synthesis to the verdict, and ended with

::

    SIGNOFF PASS cottonwood_fms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The five checks that do not apply: the
configuration freezes nothing, the kit has no antenna rules, no view is
rebuilt, the block is flat (one level), and no fault is listed.

Flow
----

Synthesis, floorplan and placement came out bit for bit as in route_8
(same netlist and same databases through ``3_place.odb``). The tree
stage's database differs from route_8's: the macro clock buffers are
numbered in the order of the macros' database handles, which follows
memory addresses, so the same buffers got other names. After that the
figures differ slightly.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - 7,806 hold buffers
   * - global route
     - overflow 0, 707,208 um
   * - flow's detailed route
     - 0 violations after 7 rounds (24,115 after the first), 28 min
   * - repair stage, before
     - setup -6.9 ps, hold -7.1 ps (extracted)
   * - repair stage, after
     - 9 delay cells at clock gate copies, 4,052 hold buffers, 7,321
       nets to route again; setup +20.1 ps, hold +15.0 ps (estimated)
   * - repair stage's route
     - 0 violations after 5 rounds, first attempt, 18 min

Sign-off
--------

Every check passed. The figures of this run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, structure, crossings
     - pass
   * - bench (RTL and both netlists), gate-level simulation
     - pass (16 and 24 items)
   * - equivalence
     - pass, with scan_en = 0 and test_mode = 0
   * - coverage
     - lines 100% (390 of 390), branches 99.5% (189 of 190)
   * - mutants
     - 28 of 30 caught (93.3%), control 19 of 20 (95%)
   * - setup, func, SS
     - +26.2 ps (shade_valid to the shade skid's spare clock-gate enable)
   * - hold, func and shift, FF
     - +9.3 ps (u_crossbar.back_q[2][121] to g_lane[1]'s stored_q[121])
   * - recovery and removal
     - +65.9 ps and +40.9 ps (worst corners)
   * - port skew, clk
     - 35.2 ps at SS, 26.9 ps at FF (limit 50), 0 of 1,760 registers over
   * - clock slew, TT
     - 42.9 ps (limit 60)
   * - slew, capacitance
     - 0 pins over; worst slew 261 ps at SS (limit 320)
   * - routing
     - 0 violations, 0 shorts, 0 of 71,453 nets open
   * - DRC
     - deck clean (markers of the 17 rules that stock blocks also break
       are not judged)
   * - LVS
     - 0 shorts, 0 of 71,455 nets open
   * - static IR drop
     - VDD 2.32%, VSS 2.37% (limit 3%), at the survival macro
   * - power
     - 206.3 mW (workload activity)
   * - record
     - all 22 figures within their tolerance of ``runs/signoff.csv``
       (route_8's)

Own checks
----------

``make own-checks`` and ``make views`` ran inside the same ``make
signoff`` on the final database.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass on the RTL and the final netlist (3,987 clk and 392 pclk
       cycles, no control output unknown)
   * - scan flush
     - pass, 8 chains (1,978 or 1,979 flops on clk, 109 on pclk), every bit
       returned
   * - figures
     - pass: utilization 61.5%, SLVT 1.01% (716 of 70,929 cells); clk at
       the registers 334.9 to 444.7 ps at SS, 175.2 to 231.8 ps at FF;
       SRAM clock pins 335.6 to 369.3 ps at SS
   * - bad inputs
     - each check failed on its damaged input
   * - views and their check
     - built and passed

The port timing, clock arrival and supply tables of the integration notes
and the bank and pin tables of the plan were written from this run's views
and placed database (``make doc-tables TABLES_RUN=release_1_0
TABLES_COMMIT=9ff29a3``). ``routed.png`` is this run's final database.

Not part of the release
-----------------------

- The order of the macro clock buffers depends on memory addresses, as
  noted above. The commit after the release sorts the macros by name. It
  has not been through a full run.
- ``duplicates`` over ``flow/`` found one pair, the clock buffer
  insertion of the tree and repair stages, which commit 5c45b69 folded into
  one procedure before the release. Over ``scripts/`` it found the two
  testbenches' instances of the block, whose ports are tied differently,
  and kept them.
- The DRC deck ran on 60 of the die's 297 windows, as the command draws
  them. The other windows were not run.
