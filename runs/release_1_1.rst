Release 1.1
===========

Release 1.1 takes back area and power from the clock tree and the hold
repair of release 1.0 (commit 9ff29a3), with the RTL still at 4c1e897 and
the outline and every limit as locked. Its commit is 368dc27. We cloned
it into a fresh folder beside the specification's lock, with ``build/`` a
link to an empty cache folder, and ran ``make signoff FLOW_THREADS=14``
with an empty ``HOME``. The run took 2 h 4 min of wall time, from synthesis
to the verdict, while the twin run and a CI run shared the machine for
part of it, and ended with

::

    SIGNOFF PASS cottonwood_fms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The five checks that do not apply are those
of release 1.0: the configuration freezes nothing, the kit has no antenna
rules, no view is rebuilt, the block is flat, and no fault is listed.

What changed
------------

Three changes, chosen at the tree stage and at global route (cts_3):

- the tree is built from BUFx16f below a BUFx24 root, in place of BUFx24
  throughout (``CTS_ARGS`` in the flow's configuration), which took the
  tree stage's estimate of clock power at SS from 19.0 to 16.5 mW and its
  hold cells from 3,746 to 3,417;
- the tree stage's hold repair may use the kit's HB delay cells, so one
  cell replaces a string of BUFx2: on release 1.0's tree they took the
  tree stage from 7,806 cells to 3,746;
- the repair stage's hold margin is set from the measured gap between its
  estimate and sign-off, and 4 ps more: 14 ps in place of 15.

The first clean run, on commit 4eda7a3 with a repair margin of 10 ps (the
gap of 5.7 ps measured on release 1.0), passed every check but two. Hold
missed by 0.04 ps at one endpoint::

    hold/func/FF  -3.9e-05 ns (at least 0), u_store.fmask_read_data[38]$_DFF_P_/QN
                  to u_crossbar.fmask_back_q[38]$_DFF_P_/D; 1 of 29578 endpoints miss

and the record, whose cell area, wire length and power had moved by more
than 2% from route_8's figures. The repair stage had estimated +10.0 ps
there. The capture clock passes the two delay cells that the stage puts at
the crossbar return gate's second copy (``eco_balance_gate_copies``), whose
wires it estimates from placement, so the gap on this run was 10 ps. The
margin became 14 ps (commit ae88232), and the first run's placement,
routing and power figures were recorded (``signoff run --record``, commit
368dc27), since the change moves them by far less than 2%.

In the release run the repair stage put 1,561 hold cells on the
endpoints within 14 ps and sent 3,265 nets back to the router. Its first
route stopped with DRT-1231 (a pin without access point) at
``u_packer.spare_q[699]/D``, and the second attempt, without the wires of
that cell's and its neighbours' nets, routed clean. The first run's repair
route had finished at its first attempt.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first run (4eda7a3)
     - release 1.1
   * - cells on the final database
     - 70,929
     - 62,980
     - 64,040
   * - hold cells, tree stage
     - 7,806 BUFx2
     - 3,417
     - 3,417
   * - hold cells, repair stage
     - 4,052 HB4
     - 501
     - 1,561
   * - nets routed again by the repair stage
     - 7,321
     - 1,216
     - 3,265
   * - register clock arrival at SS
     - 334.9 to 444.7 ps (109.9)
     - 318.8 to 410.3 ps (91.5)
     - 318.2 to 410.1 ps (91.9)
   * - register clock arrival at FF
     - 175.2 to 231.8 ps (56.6)
     - 157.2 to 211.8 ps (54.5)
     - 156.9 to 212.0 ps (55.1)
   * - port skew, clk at SS
     - 35.2 ps
     - 35.0 ps
     - 34.2 ps
   * - clock slew, TT
     - 42.9 ps
     - 37.8 ps
     - 37.7 ps
   * - setup slack, SS
     - +26.2 ps
     - +31.4 ps
     - +32.2 ps
   * - hold slack, FF
     - +9.3 ps
     - -0.04 ps
     - +10.8 ps
   * - wire length (sign-off)
     - 606,480 um
     - 579,170 um
     - 581,365 um
   * - utilization
     - 61.5%
     - 58.8%
     - 59.2%
   * - workload power
     - 206.3 mW
     - 201.0 mW
     - 201.1
   * - clock network
     - 28.0 mW
     - 24.4 mW
     - 24.4 mW
   * - registers
     - 21.2 mW
     - 21.1 mW
     - 21.1 mW
   * - combinational logic
     - 12.9 mW
     - 11.2 mW
     - 11.3 mW
   * - macros
     - 144.2 mW
     - 144.2 mW
     - 144.2 mW

Power is sign-off's, on the workload's activity at TT. The register files'
power is the 2.5 mW of each macro's abstract model, so it does not move.

Where the hold cells go
-----------------------

``make flow-hold-census`` on the release's build. Its tree stage is the
first run's. Skew is the capture clock's late arrival less the launch
clock's early arrival at FF, with placement parasitics, so the repair
stage's figures are estimates for cells that the router had not yet seen.
The first run's repair stage, with 10 ps of margin, put 501 cells on the
same classes (355 other, 85 bank read registers, 47 scan shift).

.. list-table::
   :header-rows: 1

   * - class
     - tree stage
     - mean skew
     - repair stage
     - mean skew
   * - other: lane to lane (545 in the repair stage), packer, ingress
     - 1,318
     - 48.0 ps
     - 998
     - 40.2 ps
   * - write data and addresses into the macros
     - 695
     - 16.1 ps
     - 31
     - 23.6 ps
   * - scan shift across leaves
     - 459
     - 41.0 ps
     - 200
     - 34.3 ps
   * - port inputs
     - 416
     - 37.2 ps
     - 10
     -
   * - bank read registers to the crossbar's wire stage
     - 384
     - 55.7 ps
     - 235
     - 37.3 ps
   * - crossbar return to the lanes
     - 143
     - 69.5 ps
     - 34
     - 45.2 ps
   * - scan shift within one leaf
     - 2
     -
     - 53
     - 32.7 ps

The register arrival spread at SS is 91.5 ps on the first run, above the
60 ps that the block's size should allow. It sits between the branches of
different clock gates. cts_3 records three attempts to close it: delay
chains that bring each gate's registers to the latest gate (the gate means
then spread over 22 ps, but the hold cells rose, because the chains
lengthen the unshared clock path and its OCV derate), the tree builder's
-balance_levels (no change), and smaller tree buffers (BUFx16f, which the
release keeps, took the spread from 90.8 to 89.5 ps at the tree stage and
from 109.9 to 91.5 ps at sign-off).

Runs that repeat
----------------

The first run was made twice from an empty build on commit 4eda7a3 at 14
threads, the second with ``make flow-final`` only. ``make flow-digest``
lists a digest of each stage's database:

::

    stage database             both runs
    1_synth.odb                2a9492efe240108e
    2_1_floorplan.odb          3f1c0ab556165f21
    2_2_floorplan_macro.odb    a0e5b4370a853cb2
    2_3_floorplan_tapcell.odb  33a888b6b2bf1863
    2_4_floorplan_pdn.odb      dfc4cc1b79d872ac
    2_floorplan.odb            dfc4cc1b79d872ac
    3_1_place_gp_skip_io.odb   dfc4cc1b79d872ac
    3_2_place_iop.odb          dfc4cc1b79d872ac
    3_3_place_gp.odb           fe2759de8fb6b7f8
    3_4_place_resized.odb      737ad87d6b2af517
    3_5_place_dp.odb           d0e826ca02a59988
    3_place.odb                d0e826ca02a59988
    4_1_cts.odb                abf93f142fc7c5c8
    4_cts.odb                  abf93f142fc7c5c8
    5_1_grt.odb                16f7c9305a5b0c9f
    5_2_route.odb              c562c2d973e257ae
    5_3_fillcell.odb           31a82f3937df4641
    5_4_eco.odb                c1e15ae950027e3c
    5_4_eco_grt.odb            241fa9e333b96894
    5_route.odb                c1e15ae950027e3c
    6_1_fill.odb               c1e15ae950027e3c
    6_final.odb                83de849cf062c16c
    6_final.def                9d790e8b112c1a0a
    6_final.v                  8fd5d0ec8410b973
    6_final.spef               d1924aa826cefcce
    6_final.gds                511844b1509afb81

Every line is the same in both runs. The SPEF's date line and the GDS's
library and structure dates are left out of the digest, since they carry
the time of writing. Release 1.0's databases differ from these from the
tree stage on, as its tree does.

The tree stage's database also equals that of trial c4, run on 4 threads
from release 1.0's placement, and global route equals it on 10 threads.
The release commit changes no input of the stages up to the flow's route,
so its databases up to ``5_3_fillcell.odb`` must equal the first run's:
they do, every one from ``1_synth.odb`` to ``5_3_fillcell.odb``. From the repair stage on the databases differ, as the margin does.

Sign-off
--------

Every check's verdict, and the figures of this run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, structure, crossings
     - pass
   * - bench (RTL), gate-level simulation (both netlists)
     - pass (16 and 24 items)
   * - equivalence
     - pass: 13973 of 13973 registers and 1125 of 1125 outputs proved equal to the synthesized netlist
   * - coverage
     - lines 100%, branches 99.5%
   * - mutants
     - 93.3% (28 of 30), control 95% (19 of 20)
   * - setup, func, SS
     - +32.2 ps (u_ingress.u_depth_skid.out_data[36]$_DFF_P_/QN to u_scoreboard.g_slot[10].u_allocate_gate.u_cell_part1/ENA)
   * - hold, func and shift, FF
     - +10.8 ps (u_ingress.u_shade_skid.out_data[1]$_DFF_P_/QN to u_ingress.request_color[1]$_DFF_P_/D)
   * - port skew, clk
     - 34.2 ps at SS (limit 50)
   * - clock slew, TT
     - 37.7 ps (limit 60)
   * - slew, capacitance
     - 0 pins over (worst slew 254 ps at SS)
   * - routing
     - 0 violations, 0 shorts, 0 of 64563 signal nets open
   * - DRC
     - deck clean on the 60 windows that the command samples
   * - LVS
     - 0 shorts, 0 of 64565 nets open
   * - static IR drop
     - VDD 2.31%, VSS 2.37% (limit 3%)
   * - power
     - 201.1 mW: clock network 24.4, registers 21.1, combinational 11.3, macros 144.2 (workload activity, TT)
   * - record
     - every figure within its tolerance of runs/signoff.csv

Checks and their status: lock pass, design pass, bench pass, coverage pass, mutants pass, gatesim pass, size pass, equiv pass, rtl pass, structure pass, crossings pass, frozen n/a, placement pass, macros pass, grid pass, routing pass, antenna n/a, power pass, ir pass, drc pass, lvs pass, corners pass, parasitics pass, slack pass, clocks pass, electrical pass, sdc pass, constrained pass, exceptions pass, rebuilt n/a, levels n/a, goals pass, faults n/a, record pass.

Own checks
----------

``make own-checks`` and ``make views`` ran inside the same ``make signoff``
on the final database.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass on the RTL and the final netlist
   * - scan flush
     - pass, 8 chains
   * - figures
     - pass: utilization 59.2%, SLVT 1.32% (845 of 64,040); clk at the registers 318.2 to 410.1 ps (91.9) at SS, 156.9 to 212.0 ps (55.1) at FF; SRAM clock pins 306.7 to 350.6 ps at SS
   * - bad inputs
     - each check failed on its damaged input
   * - views and their check
     - built and passed


Not part of the release
-----------------------

- The register arrival spread at SS stays above 60 ps, as above.
- The DRC deck ran on 60 of the die's 297 windows of 10 um, as the command
  samples them. The other windows were not run.
- ``duplicates`` over ``scripts/`` finds the two testbenches' instances of
  the block, whose ports are tied differently, and they are kept.
