Global route 1: the bank columns are full on M6
===============================================

We routed the placed database of place_3 globally once, for congestion only
(``make flow-groute``, ``flow/scripts/groute.tcl``, 8 threads, 51 minutes).
FastRoute ended with overflow on every layer, most of it on M6 and M4:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523422        324502           62.00%            17 /  3 / 8427
    M4              581245        367192           63.17%            25 /  3 / 21645
    M6              483624        226607           46.86%            32 /  1 / 46917
    Total          3402401       1807646           53.13%            83 / 41 / 82839
    [WARNING GRT-0115] Global routing finished with congestion.

The script also counts the nets whose guides cross the middle of each bank
column above the south band, where the macros leave only M6 for east-west
wires:

.. list-table::
   :header-rows: 1

   * - bank column
     - M6 nets across
     - M6 tracks
     - M4 nets across (south band)
   * - 0
     - 1,011
     - 1,050
     - 202
   * - 1
     - 1,190
     - 1,050
     - 341
   * - 2
     - 1,078
     - 1,050
     - 193
   * - 3
     - 684
     - 1,050
     - 12
   * - 4
     - 734
     - 1,050
     - 20
   * - 5
     - 1,042
     - 1,050
     - 153
   * - 6
     - 934
     - 1,050
     - 126
   * - 7
     - 201
     - 1,050
     - 0

The plan expected at most about 585 wires across a column (one bank's bus
and the joined groups for the lanes beyond it), about half the tracks. The
measured crossing is up to twice that, and with the stock 25% derating of
M6 no column except 7 fits. So design-review finding R6 is not yet shown
fixed. The blend pins lie at 3.40 per um along the south edge (the
floorplan check's figure ``south_pins_per_um``), which answers finding R8.

Setup on global-route parasitics fell from +28.9 ps to -202.0 ps (TNS
-14.5 ns), which follows the detours around the full columns.

We have not yet split the crossing nets by kind. The candidates are the
shade data (288 bits entering at the west edge for every lane), the write
data of the far banks of each half, the scan chains, which the stitch script
runs through 5 um columns across the whole width, and the wide fan-out of
the pipeline stop. The next run counts the crossing nets by their driver's
module before any change to the floorplan or the RTL. Detailed routing was
not started.
