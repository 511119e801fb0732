Cottonwood-FMS design review record
===================================

The plan was read by reviewers who had no part in it, each looking for one
kind of failure: ordinary operation; limits, errors and mode changes; and
budgets. They worked the cases by hand. A second reading of the plan added
cases S1 to S6, and the protocol models added M1 and M2. The floorplan was
changed after the first global route (R6) and read again by a reviewer who
had only the requirements and the revised plan, which added F1 to F4. Each entry below
gives the failing case in short, its severity, the fix that the design
carries, and the test or run that covers it. The bench runs are described in
the verification plan, the models in the protocol model document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stop on blend_ready lands when the wire stage holds word 43, the
       macro output word 42 and the bank read register word 41. The macro
       samples 43 at the next edge, so word 42 is lost and row 2 merges with
       row 3's values.
     - high
     - every value and fragment-mask macro re-reads its last sampled address
       while stopped; the survival queue's output is captured at every edge
       and held
     - bench ``stalls``: blend_ready low for 1, 2 and 5 cycles at every row
       position, and random drops, against the model
   * - R2
     - A tile sent twice while the shader starts late. Pass 2 reads row 0
       before pass 1 has written it, and pass 1's merge is lost.
     - high
     - pass FIFO with slot numbers; a write-pending bit for each slot and
       row, checked when the row is issued
     - bench ``hazards``: shader lag swept from 0 to 40 cycles; the macro
       models fail a same-edge read and write of one word
   * - R3
     - Counting only sent passes, a done frees a slot while a later pass of
       its tile is queued, and the new tenant's rows are overwritten.
     - high
     - pending-pass count from the first group's tag match; release at zero
       after the cycle's increment and decrement
     - bench ``scoreboard``: a done while the next pass waits for shade
       data, then a new tile; a done in the cycle of a tag hit
   * - R4
     - A core reset alone restarts the row counters mid-pass, and a
       synchronous reset leaves the readies high for one more edge.
     - high
     - readies and blend_valid forced low by the reset synchronizer from the
       moment rst_n falls; a core reset drops every pass, and the
       neighbours restart at a pass boundary (integration rule)
     - bench ``core_reset``: rst_n alone at each row of a pass, nothing
       accepted in reset, an access in the first cycle after release
   * - R5
     - A core reset alone returns the core copy of CLEAR_VALUE to 0 while the
       APB register keeps its value.
     - medium
     - the APB side resends the whole configuration after either reset; the
       readies stay low until it is loaded
     - bench ``config``: CLEAR_VALUE, each reset alone and both, read back,
       a new tile
   * - R6
     - Eight macros in one cluster leave 279 M4 and 1,154 derated M6 tracks
       for about 1,100 wires.
     - high
     - each half's banks in two groups flanking its lanes; after groute_1
       (up to 1,190 nets across a stacked bank column on 1,050 M6 tracks,
       overflow 82,839) all macros stand in one row of 33.6 um, which leaves
       M2, M4 and M6 free in a 47 um band under them
     - run groute_2 in the run records
   * - R7
     - The locked cell figure is twice the estimate.
     - medium
     - none: the lock's figure is a ceiling, since synthesis settings alone
       move the count by half; the count is recorded against 50,000 at
       every synthesis
     - run synth_1 in the run records: 53,323 cells at 8 lanes
   * - R8
     - Clusters at both ends with macros on the south edge leave about
       165 um for 1,103 pins.
     - low
     - macro columns against the north edge leave the whole south edge for
       the blend pins
     - run place_3 and the floorplan check: 3.40 blend and done pins per um
       along the south edge
   * - S1
     - Whether a tile keeps its colors depends on whether its last done
       arrives one cycle before or after its next pass.
     - high
     - integration rule: the backend withholds a tile's last done until the
       next pass of that tile is accepted; the outcome at the ports is
       specified on both sides
     - bench ``scoreboard``: a tile's last done from four cycles before to
       four cycles after its next first group
   * - S2
     - A blend unit that waits for blend_valid before raising blend_ready
       deadlocks a pipeline that stops on blend_ready alone.
     - high
     - the pipeline stops only while both packer entries are full, from a
       registered full flag
     - bench ``stalls`` and ``random +seed=2``: a receiver that raises ready
       only after valid
   * - S3
     - A core reset with blend_ready low leaves the pipeline's flops behind
       closed clock gates unreset.
     - high
     - the synchronized reset is ORed into every functional clock-gate
       enable
     - bench ``core_reset``: rst_n with blend_ready low and the pipeline
       full
   * - S4
     - A 4 ns core reset between two pclk edges is never seen by the APB
       side, so the configuration is never resent and the readies stay low.
     - high
     - the core holds a configuration-needed level until its copy is loaded,
       and the APB side resends while it sees it; minimum reset lengths
       stated
     - bench ``core_reset`` (4 ns rst_n) and ``reset_sweep`` (minimum
       lengths in every cycle of a transfer)
   * - S5
     - A survival-queue entry freed at the read of row 7 is overwritten by a
       new pass while a stopped macro still re-reads it.
     - high
     - the entry is freed only when its row-7 mask has been captured after
       the macro
     - bench ``stalls``: a long stop with repeated tiles and 16 passes
       queued
   * - S6
     - A CLEAR_VALUE write during a fresh pass gives one tile two clear
       colors.
     - medium
     - the clear value is captured per slot at allocation and used for all
       its fresh rows; passes allocated after the core copy changes use the
       new value
     - bench ``config``: CLEAR_VALUE written while fresh passes are issued,
       presetn alone in traffic
   * - M1
     - A done meets a first group that waits for queue room before its tag
       match, and releases the slot.
     - high
     - the tag match takes effect in the first cycle at the head even when
       the pass then waits, and only a first group can wait there
     - bench ``scoreboard``: a done while the first group waits behind a
       full pass queue, 0, 1, 2 and 8 cycles after and one before; message
       model
   * - M2
     - A survival-queue re-read during a stop meets the depth write of the
       word's other row.
     - high
     - the survival queue is never re-read; its output is captured at every
       edge and held
     - bench ``stalls``: depth every 2 to 4 cycles, shader lag 0 to 3,
       blend_ready pulses at every phase; pipeline model
   * - F1
     - The plan reached the followpins through M7 and M5 straps, which both
       run north-south and never cross, so no via joins them.
     - high
     - M5 straps join M8 by stacked vias at each crossing, M7 joins M8; the
       plan now says so (the power grid script already did)
     - signoff ``grid`` and ``ir``
   * - F2
     - With uniform M5 straps at 10.8 or 12 um, 10 to 14 of the 18 macros
       miss a VDD or VSS strap across their M4 supply bars.
     - medium
     - a macro grid with M5 straps every 2.7 um over each macro, found by
       query
     - signoff ``grid`` and ``macros``
   * - F3
     - The plan gave the macro row as about 250 um, where the pairs, the
       centre and the survival macro add up to 255.1 um.
     - low
     - figure corrected in the plan
     - floorplan check (macro positions by group)
   * - F4
     - With the macros against the north edge, their M4 pins lie on track
       only for one core height in eight, since rows are 0.27 um and M4
       tracks 0.048 um.
     - low
     - the macro placement script snaps each macro's y down to the M4 pitch
     - signoff ``routing`` (pin access in detailed routing)
