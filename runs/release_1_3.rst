Release 1.3
===========

Release 1.3 is the RTL of release 1.2, with the reset fix, taken through a
layout run whose repair stage brings the outlying groups of ``clk``
registers into a window of clock arrivals (commit 0fcb15a), and whose
figures check fails when the registers' spread at SS exceeds 91.9 ps
(commit 0cdd86b). Its commit is 0cdd86b. We cloned it into a fresh folder
beside the specification's lock, with ``build/`` a link to an empty cache
folder, and ran ``make signoff FLOW_THREADS=14`` with an empty ``HOME``.
The run took 1 h 53 min of wall time, from synthesis to the verdict, and ended
with

::

    SIGNOFF PASS cottonwood_fms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tb/pending``, the specification's locked list, holds no row. The five
checks that do not apply are those of the earlier releases. No ECO was
used, so no ECO script or patch belongs to the release.

Why the spread grew
-------------------

Release 1.2 was a new layout run, and its registers' clock arrivals at SS
spread from 316.0 to 421.7 ps (105.7 ps), against 91.9 ps in release 1.1.
Read on release 1.2's final database, grouped by the clock gate above each
register, or by its leaf buffer where no gate is, a few groups make both
ends:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - at SS
     - cause
   * - ``u_store.u_fmask_address_gate``
     - 7
     - 421.7 ps
     - behind ``fms_clock_split_0``, a BUFx4 that the tree stage's leaf
       split (``clock_balance.tcl``) put ahead of far sinks, 35 ps
   * - lane 0's gate 6, copy 1
     - 68
     - 415.5 to 419.8 ps
     - two buffers of the tree builder ahead of the gate, 65 ps
   * - lane 6's gate 6
     - 72
     - 407.8 to 415.0 ps
     - two buffers of the tree builder ahead of the gate
   * - the crossbar's return gate, copy 1, and bank 1's data gate
     - 156 and 128
     - 402.0 to 411.1 ps
     - behind the leaf buffer ``clkbuf_leaf_10_clk``
   * - lanes 6 and 7's gate 2
     - 36 each
     - 316.0 to 318.6 ps
     - lane 6's: one buffer ahead of the gate, where lane 0's gate 2 has
       two (lane 7's was not traced)
   * - ungated leaves 32, 26 and 25
     - 10, 6, 18
     - 320.6 to 326.1 ps
     - not traced

The tree stage's estimate put the same groups at the ends (320.8 to 433.9
ps), but moved single groups by up to 26 ps against the routed, extracted
figure, so the groups are judged in the repair stage on the extracted
parasitics that it already reads.

The register window
-------------------

``eco_register_window`` runs in the repair stage after the gate copies are
evened out and before slew, setup and hold repair. On release 1.2's
routed database, which this run repeats up to the repair stage, it found
the registers at 314.6 to 420.2 ps, and

- moved 8 clock inputs one level up the tree, each ahead of the buffer
  that drove it (30.7 to 36.4 ps earlier at the clock input; 64.5 ps for
  ``fms_clock_split_2``, whose one register is ``u_config``'s request
  synchronizer);
- put 14 BUFx2 cells ahead of 10 early groups, one for each 10 ps short.

What the routed and extracted database shows for some of them:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - ``u_store.u_fmask_address_gate``
     - 421.6 to 421.7 ps
     - 390.7 to 390.8 ps
   * - lane 0's gate 6, copy 1
     - 415.5 to 419.8 ps
     - 397.7 to 402.0 ps
   * - lane 6's gate 6
     - 407.8 to 415.0 ps
     - 377.2 to 384.5 ps
   * - the crossbar's return gate, copy 1
     - 402.0 to 411.1 ps
     - 370.1 to 379.4 ps
   * - bank 1's data gate
     - 402.3 to 410.3 ps
     - 378.4 to 386.5 ps
   * - lane 6's gate 2 (2 cells)
     - 316.0 to 317.4 ps
     - 356.8 to 358.2 ps
   * - ungated leaf 32 (2 cells)
     - 320.6 to 321.2 ps
     - 359.6 to 360.3 ps
   * - the packer's output gate (1 cell)
     - 330.8 to 336.5 ps
     - 356.1 to 361.8 ps

A BUFx2 ahead of a clock input added about 20 ps once routed, twice what
the window assumed from the cells that ``eco_balance_gate_copies`` put at
gate outputs in release 1.2, so the early groups ended near 357 ps rather
than near 330. They stay inside the window.

The figures check
-----------------

``make figures`` now fails when the ``clk`` registers' arrival spread at SS
exceeds ``FIGURES_REGISTER_SPREAD_PS`` (91.9 ps, in ``scripts/checks.mk``).

- On release 1.2's final database it failed:
  ``FAIL: clk register clock arrival at SS spreads over 105.7 ps (316.0 to
  421.7), above 91.9 ps``.
- On this run's final database it passed, at 77.5 ps (326.8 to 404.2 ps).
- ``make checks-bad`` puts ten BUFx2 cells ahead of one lane register's
  clock pin in its bad copy, and the check must name the spread there
  (244.7 ps on a trial database of the window).

Checks of the reset fix
-----------------------

The RTL is release 1.2's. In this run:

- the bench's ``reset_sweep`` run passed, with the other 15 runs (sign-off
  ``bench``, 16 of 16), and so did the gate-level bench on both netlists
  (``gatesim``, 24 of 24);
- the four-state check passed at all four ``pclk`` offsets (first edge at
  5.3, 6.7, 9.3 and 12.9 ns), on the RTL as Yosys elaborates it and on this
  run's final netlist;
- ``make checks-bad`` passed: the ungated request passes at 5.3 ns and
  fails at 6.7 ns, as it must, and every other check failed on its bad
  input, the figures check on both planted faults;
- crossings passed, 7 of 7.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - note
   * - synthesis to global route
     - 17 min
     - every database up to ``5_3_fillcell.odb`` has the digest of release
       1.2's (``flow/scripts/digest.sh``)
   * - the flow's detailed route
     - 27 min
     -
   * - repair stage
     - 39 min
     - the window, then 1,367 hold cells; 1,417 cells added and 2,905 nets
       sent back to the router (release 1.2: 1,254 and 2,575). Its first
       route stopped with DRT-1231 at
       ``g_lane[6].u_lane.g_delay[3].color_q[11]/D``, as in release 1.2,
       and the second attempt routed clean
   * - finish stage
     - 4 min
     -
   * - own checks, views, sign-off
     - 26 min
     - four-state, scan flush (8 chains, up to 1,979 flops), figures and
       every check on its bad input passed; the views and their check
       passed

The trial run of the window, the repair stage, finish and sign-off on a
copy of release 1.2's results from ``5_3_fillcell.odb``, gave the same
digest as this run at every stage, so its figures are this run's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - register clock arrival at SS
     - 316.0 to 421.7 ps (105.7)
     - 326.8 to 404.2 ps (77.5)
   * - register clock arrival at FF
     - 160.1 to 216.1 ps (55.9)
     - 163.6 to 208.2 ps (44.6)
   * - SRAM clock arrival at SS
     - 311.9 to 364.3 ps
     - 310.4 to 363.1 ps
   * - port skew, clk at SS
     - 33.7 ps
     - 36.4 ps (limit 50)
   * - clock slew, TT
     - 46.9 ps
     - 40.5 ps (limit 60)
   * - setup slack, SS
     - +19.4 ps
     - +18.6 ps, ``shade_color[97]`` to the shade input register
   * - hold slack, FF
     - +9.0 ps
     - +2.2 ps, see below
   * - cells on the final database
     - 64,061
     - 64,222
   * - hold cells, tree stage + repair stage
     - 3,775 + 1,218
     - 3,775 + 1,367
   * - wire length (sign-off)
     - 580,999 um
     - 581,368 um
   * - utilization
     - 59.1%
     - 59.2%
   * - workload power
     - 200.6 mW
     - 200.6 mW
   * - clock network
     - 23.8 mW
     - 23.8 mW
   * - IR drop, VDD / VSS
     - 2.31% / 2.36%
     - 2.31% / 2.36%
   * - worst slew, SS
     - 259 ps
     - 269 ps (limit 320)

The record check passed against ``runs/signoff.csv`` as it stands, so the
record was not written again.

Hold
----

Sign-off's hold slack fell from +9.0 to +2.2 ps, at
``u_scoreboard.fresh_q[10][2]`` to ``u_store.g_bank[1].data_q[1]/SI``,
a scan shift path into bank 1's data gate, whose clock input the window
moved. The repair stage repairs hold to 14 ps on its own timing, but a
moved clock input has no wire there: its net keeps the extracted
parasitics of its other pins, and the new pin gets none
(``report_parasitic_annotation`` counted 24 partly annotated drivers after
the gate copies and the window, against none before). In a session that
repeated the stage's start, the stage put bank 1's data gate's clock
input at 256.2 ps, where the routed database has 270.6 ps, 46 um of
wire after ``delaybuf_37_clk``, so the capture clock looked 14 ps earlier
than it is. Estimating those nets with
``est::estimate_parasitic_net`` stopped with a segmentation fault in
``computeAverageCutResistance``, in a session that had read a SPEF and not
estimated parasitics before. The gap between the stage and sign-off on
hold is thus 11.8 ps, above the 10 ps on which the stage's 14 ps margin
rests, and stays open.

Where the hold cells go
-----------------------

``make flow-hold-census`` on the build of the trial run, whose databases
are this run's. The tree stage is release 1.2's, unchanged. Skew is the
capture clock's late arrival less the launch clock's early arrival at FF,
with placement parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - repair stage, release 1.2
     - repair stage, release 1.3
     - mean skew, release 1.3
   * - other: lane to lane, packer, ingress
     - 523 (lane to lane 301)
     - 611 (lane to lane 390)
     - 40.9 ps
   * - bank read registers to the crossbar's wire stage
     - 199
     - 254
     - 25.8 ps
   * - scan shift across leaves
     - 194
     - 215
     - 32.8 ps
   * - write data and addresses into the macros
     - 116
     - 112
     - 15.4 ps
   * - port inputs
     - 69
     - 69
     - 31.1 ps
   * - crossbar return to the lanes
     - 63
     - 52
     - 52.8 ps
   * - scan shift within one leaf
     - 54
     - 54
     - 31.9 ps

The 149 more cells sit mostly between the lane groups and at the bank
read registers, whose clocks the window moved earlier.
