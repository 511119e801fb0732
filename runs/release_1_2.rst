Release 1.2
===========

Release 1.2 is a new layout run of the RTL with the reset fix of the
configuration crossing (commit 46c3322), with the flow, the outline and
every limit as in release 1.1. Its commit is 10ec962. We cloned it into a
fresh folder beside the specification's lock, with ``build/`` a link to an
empty cache folder, and ran ``make signoff FLOW_THREADS=14`` with an empty
``HOME``. The run took 2 h 13 min of wall time, from synthesis to the
verdict, with bench, mutant and probe runs sharing the machine for part of
it, and ended with

::

    SIGNOFF PASS cottonwood_fms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tb/pending``, the specification's locked list, holds no row. The five
checks that do not apply are those of the earlier releases. No ECO was
used.

The reset fix
-------------

Two faults of release 1.1's RTL after a reset of both domains:

- ``fms_apb`` cleared ``request_q``, which drives ``config_request``,
  synchronously, so ``presetn`` reached it only at the next ``pclk`` edge.
  After a 4-cycle ``rst_n`` the core's request synchronizer first samples
  about 6.5 ns after the fall, and when no ``pclk`` edge had come by then
  the core took the request from before the reset and loaded its old data.
- The ``pclk`` synchronizer of ``config_needed`` was cleared by the APB
  reset, so STATUS.CORE_READY read 1 for two ``pclk`` edges after every
  bring-up in which ``presetn`` rose last.

``config_request`` is now ``request_q`` gated by the synchronized APB
reset, and ``status_acknowledge`` is gated by the core-alive flag in the
same way; both flags clear asynchronously. The ``config_needed``
synchronizer has no reset.

What the checks showed before and after, with the specification's locked
testbench:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 RTL
     - with the fix
   * - bench ``reset_sweep`` run
     - fails, 20 errors, the first "STATUS.CORE_READY set before the core
       has loaded its configuration"; with only the second fault mended it
       still fails, "group 544 (tile 880 row 0 slot 0 fresh) pixel 0: got
       V=...b0000000b479a06a, expected V=...00000000b479a06a", the clear
       value written before the reset
     - passes, and so do the other 15 runs
   * - four-state reset, RTL as Yosys elaborates it, first ``pclk`` edge at
       5.3 / 6.7 / 9.3 / 12.9 ns
     - pass / fail / fail / fail, ``depth_ready`` and ``shade_ready``
       unknown from 14 ns (94, 98 and 86 unknown samples)
     - pass at all four
   * - four-state reset, netlist, same offsets
     - synthesized netlist of the release 1.1 RTL: pass / fail / fail /
       fail (94, 98 and 86 unknown samples)
     - synthesized netlist and the final netlist of this run: pass at all
       four
   * - mutants, four draws (default, ``--seed 2``, 3, 4), all / control
     - 28/19, 30/16, 27/19, 30/19, with the bench as locked at release 1.0
     - 28/19, 30/16, 28/20, 30/19
   * - crossings
     - passed in release 1.1, whose request was a flop output
     - on the floorplan database of 46c3322 the entries of release 1.1 left
       four crossings unlisted; with the request and acknowledge named by
       their flops, the two gates under ``gated_by`` and the gate signals
       in the ``presetn`` entry (commit 10ec962), 9 of 9 items passed there
       and 7 of 7 on the final netlist

The structure check ran with the constant-output allowance narrowed to the
24 bits of ``blend_fmask`` that its reason covers (commit a88dd9a), and
found no unlisted constant output.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - note
   * - synthesis to global route
     - 23 min
     - 53,123 cells synthesized (release 1.1: 53,305); global route
       overflow 0
   * - tree stage
     -
     - 3,775 hold cells (release 1.1: 3,417)
   * - the flow's detailed route
     - 32 min
     -
   * - repair stage
     - 45 min
     - 1,218 hold cells on the endpoints within 14 ps; 1,254 cells added
       and 2,575 nets sent back to the router (release 1.1: 1,561 and
       3,265). Its first route stopped with DRT-1231 (a pin without access
       point) at ``g_lane[6].u_lane.g_delay[3].color_q[11]/D``; the second
       attempt, without the wires of that cell's and its neighbours' nets,
       routed clean
   * - finish stage
     - 4 min
     -
   * - own checks, views, sign-off
     - 29 min
     - four-state, scan flush (8 chains, up to 1,979 flops), figures and
       every check on its bad input passed; the views and their check
       passed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells on the final database
     - 64,040
     - 64,061
   * - hold cells, tree stage + repair stage
     - 3,417 + 1,561
     - 3,775 + 1,218
   * - register clock arrival at SS
     - 318.2 to 410.1 ps (91.9)
     - 316.0 to 421.7 ps (105.7)
   * - register clock arrival at FF
     - 156.9 to 212.0 ps (55.1)
     - 160.1 to 216.1 ps (55.9)
   * - port skew, clk at SS
     - 34.2 ps
     - 33.7 ps
   * - clock slew, TT
     - 37.7 ps
     - 46.9 ps
   * - setup slack, SS
     - +32.2 ps
     - +19.4 ps, ``shade_color[97]`` to the shade input register
   * - hold slack, FF
     - +10.8 ps
     - +9.0 ps, crossbar write data to bank 7's high macro
   * - wire length (sign-off)
     - 581,365 um
     - 580,999 um
   * - utilization
     - 59.2%
     - 59.1%
   * - workload power
     - 201.1 mW
     - 200.6 mW
   * - clock network
     - 24.4 mW
     - 23.8 mW
   * - registers
     - 21.1 mW
     - 21.1 mW
   * - combinational logic
     - 11.3 mW
     - 11.4 mW
   * - IR drop, VDD / VSS
     - 2.31% / 2.37%
     - 2.31% / 2.36%

The record check passed against ``runs/signoff.csv`` as it stands (commit
368dc27's figures), every figure within 2%, so the record was not
written again.

Where the hold cells go
-----------------------

``make flow-hold-census`` on the release's build. Skew is the capture
clock's late arrival less the launch clock's early arrival at FF, with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - tree stage
     - mean skew
     - repair stage
     - mean skew
   * - other: lane to lane (301 in the repair stage), packer, ingress
     - 1,705
     - 44.7 ps
     - 523
     - 41.7 ps
   * - port inputs (``shade_color`` 483 and 57)
     - 698
     - 54.7 ps
     - 69
     - 31.1 ps
   * - scan shift across leaves
     - 457
     - 39.1 ps
     - 194
     - 32.6 ps
   * - write data and addresses into the macros
     - 377
     - 14.9 ps
     - 116
     - 13.3 ps
   * - bank read registers to the crossbar's wire stage
     - 344
     - 47.5 ps
     - 199
     - 27.8 ps
   * - crossbar return to the lanes
     - 192
     - 62.9 ps
     - 63
     - 58.8 ps
   * - scan shift within one leaf
     - 2
     -
     - 54
     - 31.8 ps

The register arrival spread at SS grew from 91.9 to 105.7 ps with the new
placement, and stays above the 60 ps that the block's size should allow;
it lies between the branches of different clock gates, as cts_3 records
for release 1.1. The tree-stage hold cells rose by 358, most of them on
``shade_color`` port inputs (483, against 416 port-input cells in all in
release 1.1). Neither was worked on in this release, which changes only
the reset of the configuration crossing.
