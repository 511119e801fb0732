First synthesis
===============

The full RTL was synthesized flat with ORFS and Yosys at the WC corner, with
LVT as the only flavour (SLVT is kept out of synthesis for repair), the stock
adder map off, ``-noabc`` for the coarse passes, the ABC speed script at
1000 ps, and DFFHQx4 on the don't-use list so that every flop has a scan twin
(``make -f flow/flow.mk flow-synth``, 37 s in Yosys).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 53,323
   * - logic cells (no buffers or ties)
     - 50,074
   * - flops (DFFHQNx1, 16 of them DFFASRHQNx1 in synchronizers)
     - 13,973
   * - clock gates (ICGx1 in fms_clock_gate)
     - 117
   * - area (Liberty, macros included)
     - 12,337.6 um2
   * - standard-cell area (LEF footprints)
     - 7,430.1 um2
   * - the same with every flop at its scan twin's area
     - 8,447.5 um2
   * - macro area
     - 5,009.3 um2

The very first synthesis, of an earlier state of the same RTL, gave 53,065
cells and 12,320.5 um2. Both lie close to the specification's 50,000 cells,
so LANES stays at 8.

From the scan-adjusted cell area and the macros, ``flow/scripts/outline.tcl``
computes the core at 52% and 4:1: 321.68 x 80.46 um (plan estimate: about
320 x 80 um). The macro columns take 67.2 um of the height, which leaves a
band of 13.22 um along the south edge.

Not checked here: equivalence of the netlist with the RTL (signoff's
``equiv`` and ``rtl`` checks have not been run).
