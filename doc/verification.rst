Cottonwood-FMS verification
===========================

The testbench drives ``cottonwood_fms`` at its ports only. A transaction-level
model, written from the interface specification, predicts every merged group
and every APB response, and the bench compares them as they leave the block.
The macro simulation models report each access they see, so that the bench
can also follow the tile store's word addresses and measure the read loop at
every bank. Nothing in the bench names a signal inside the design, except the
read-loop probe under "Read loop", which only the project's own RTL run
compiles.

Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the errors
before it. ``signoff`` builds the bench with Verilator and runs it once for
each entry of the bench's plusargs, with ``+period_ns=1`` added last.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/cottonwood_fms_tb.sv``
     - bench top: clocks, resets, drivers, the model, the checks and the runs
   * - ``tb/fms_macro_events.sv``
     - package ``fms_macro_events``, the queue of macro accesses and the
       read-data window switch
   * - ``sim/fakeregfile_128x64.v``, ``sim/fakeregfile_64x64.v``
     - macro simulation models with the LEF's pins, which report to the
       package
   * - ``model/fms_model.py``
     - Python reference model: pixel merge, bank map, slots, tile store
   * - ``model/gen_cases.py``
     - writes ``tests/cases/merge_vectors.hex`` and checks it
   * - ``tests/cases/merge_vectors.hex``
     - 512 pixel merge vectors, read by the ``latency`` run
   * - ``tests/cases/read_loop_extra_stage.patch``
     - the RTL with one more register on the read return path, for
       ``make read-loop-bad``

How the bench predicts
----------------------

The model is fed by what the ports show, not by what the bench meant to
send. At each rising edge of ``clk`` it takes, in this order, the merged
group that the blend unit takes, the depth and shaded groups transferred at
that edge, and the done sampled at it. The depth group's row is its count
since the last core reset modulo 8, and the n-th shaded group belongs to
the n-th depth group.

The first group of a pass is matched against the tiles the model holds. A
hit adds one to the tile's count. A miss creates a new tile instance with
fresh rows and gives it the lowest free slot, or marks it waiting when all
16 are held. A done then subtracts one, and a count of zero releases the
slot. Because the acceptance comes before the done of the same edge, a done
sampled with or after a first group keeps the tile held, and one sampled a
cycle earlier releases it, as the specification's table "Where requests
meet" requires at the ports.

The stored color is kept per tile instance and row, not per slot. When the
blend unit takes a group, the model merges the group's shaded pixels into
the stored row (or into the clear value for a fresh row), compares the
result with ``blend_values`` and ``blend_fmask`` and keeps it as the new
stored row. Merges therefore happen in the order of the depth groups, as
the block must deliver them.

The core copy of CLEAR_VALUE changes some cycles after an APB write or a
presetn, so the model keeps every value the copy may have held. A tile
records the oldest value it may use when its first group is accepted. Its
first fresh row that depends on the clear value picks the value that
matches, and later tiles may not use an older one. The window closes when
STATUS.CONFIG_BUSY reads 0 in an access that started after the change, or
when a core reset ends, after which the core reloads the APB value.

Macro accesses
~~~~~~~~~~~~~~

Each macro model registers itself with its ``%m`` path, which tells the
bench its role: value bank ``b`` low and high (``g_bank[b].u_ram_lo`` and
``u_ram_hi``), the fragment mask (``u_fmask_ram``) and the survival queue
(``u_survival_ram``). A read that samples the same address as the previous
edge is a re-read and is not matched.

For the value banks and the fragment mask, the bench checks that every new
read is of word ``8*slot + y`` of the next joined group, in order. A fresh
row may be skipped, because the block need not read it. Every write must be
to the word of the next merged group, in order. The first access of a tile
instance tells the bench its slot, which must be the lowest free slot
unless a release came within four cycles of the allocation or the tile had
to wait for a slot. A read of a word in the edge that writes it is an
error, and the model returns the inverted old word, so that a design that
used the result would also fail the data check. Accesses from a core reset
until six cycles after it are not judged.

Checks
------

.. list-table::
   :header-rows: 1

   * - output
     - check
     - when
   * - ``blend_values``, ``blend_fmask``
     - equal to the model's merged group; also to the case file in the
       ``latency`` run
     - every transfer
   * - ``blend_values``, ``blend_fmask``, ``blend_valid``
     - unchanged while valid and not ready
     - every cycle after such a cycle
   * - ``blend_valid``
     - low when no joined group is outstanding; low in core reset
     - every cycle
   * - ``depth_ready``, ``shade_ready``, ``blend_valid``
     - low in core reset, and 0.1 clock after ``rst_n`` falls
     - every cycle of ``rst_n`` low
   * - ``depth_ready``, ``shade_ready``
     - not high within three clocks of the core reset's release, since the
       core must first load its configuration
     - after every core reset
   * - ``apb_pready``
     - low in APB reset and 0.1 ns after ``presetn`` falls; high in the
       first access cycle unless a presetn edge came within six pclk cycles
     - every pclk edge, every access
   * - ``apb_pslverr``
     - set for an address with no register, and for ERROR and OCCUPANCY in
       a core reset that began at least four pclk cycles earlier; clear for
       every other access while the core runs
     - every access
   * - ``apb_prdata``
     - CLEAR_VALUE as last written; STATUS reserved bits 0, CORE_READY set
       while the core runs, clear in a long core reset and not set before
       the readies have risen after the last core reset, CONFIG_BUSY set
       in the access right after a CLEAR_VALUE write and clear once it has
       read clear with no CLEAR_VALUE or ERROR write and no reset since;
       ERROR and OCCUPANCY equal to the model once 250 ns have passed since
       a change
     - every read
   * - ``apb_prdata``
     - unchanged except at the ``pclk`` edge that ends a setup phase, since
       the specification drives it from a register that loads there; an
       APB reset, the six ``pclk`` cycles after it and an access that
       spans it are left out
     - every ``pclk`` edge
   * - macro ports
     - word addresses, order, slot choice and same-edge collisions, as
       above
     - every access
   * - macro reads
     - in two back-to-back passes of one tile, every row of the second pass
       is read the same number of cycles after the write-back of its own
       row, in every slot, because a row waits only for the previous merge
       of that row (interface specification, "Tile slots")
     - ``hazards`` run, each slot

The status registers follow the core at most 10 pclk cycles after a
change, so a read within 250 ns of a change accepts any value the model
held in that time.
After a presetn alone, the APB copies of ERROR and OCCUPANCY may hold their
reset values until the core reports a change, and the bench accepts that.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
     - simulated
     - wall time
   * - ``+test=workload``
     - 420 passes of non-conflicting tiles (a tile returns no sooner than
       four passes later), every neighbour always ready, random colors and
       coverage; throughput figure and the activity for power
     - 3.5 us
     - 0.09 s
   * - ``+test=latency``
     - the 512 vectors of the case file, two fresh tiles (clear value 0 and
       0x3F800000) and six tiles whose stored states are built by four
       passes first; read loop at every lane and bank pair
     - 0.9 us
     - 0.02 s
   * - ``+test=stalls``
     - blend_ready low for 1, 2 and 5 cycles at every row position of a
       pass (R1); random drops with repeated tiles; a receiver that raises
       ready only after valid; the survival-queue re-read against a mask
       write (depth every 2 to 4 cycles, shader lag 0 to 3, ready one cycle
       in each period at every phase); a long stop with repeated tiles and
       16 passes queued, which must all be taken, and no more than four
       groups beyond them
     - 7 us
     - 0.08 s
   * - ``+test=hazards``
     - two passes of one tile with the shader lag swept from 0 to 40 cycles
       (R2), each in another slot; random lag and gaps on two tiles; a
       shader pause of 1 to 12 cycles before each row of a pass with the
       tile's next pass right behind, and of 4, 8 and 12 cycles in every
       slot, each slot first with two passes back to back; random shader
       pauses of up to 20 cycles; 12 back-to-back passes of one tile
     - 27 us
     - 0.54 s
   * - ``+test=scoreboard``
     - a done while the next pass waits for shade data, then a new tile
       (R3); a tile's last done from four cycles before to four cycles
       after its next first group; a done while that first group waits
       behind a full pass queue, at 0, 1, 2 and 8 cycles after and one
       before; a done in the cycle of a tag hit; 17 tiles without dones;
       31 passes pending in each of the 16 slots in turn; done errors and
       their clearing; random traffic with late dones
     - 18 us
     - 0.35 s
   * - ``+test=hazard_check``
     - 16 tiles fill the slots and slot 5 is freed, then 48 passes at full
       rate: even passes hit the least-hit slot, with a done for their own
       tile sampled with their first group; odd passes are new tiles, with a
       done that releases the most-hit other tile in the same cycle;
       hazard-check figure
     - 0.8 us
     - 0.02 s
   * - ``+test=core_reset``
     - rst_n alone at each row of a pass with new passes presented through
       the reset (R4), a done sampled in reset; rst_n with blend_ready low
       and the pipeline full; a 4 ns rst_n between two pclk edges; minimum
       rst_n at random points; a long rst_n with APB accesses to the core
       registers
     - 3 us
     - 0.06 s
   * - ``+test=config``
     - CLEAR_VALUE, then each reset alone and both together, read back and
       a new tile (R5); CLEAR_VALUE written while fresh passes are issued;
       presetn alone in traffic; unmapped addresses, writes to read-only
       registers, back-to-back accesses; presetn in the middle of an
       access; an access in the first cycle after each reset
     - 3 us
     - 0.06 s
   * - ``+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5``
     - from a random start state: a CLEAR_VALUE write, then rst_n, presetn
       or both at minimum length (4 clk, 3 pclk), started every 2, 3 or 4
       clock cycles over the 60 cycles of the transfer; then both resets at
       minimum length falling together 0.23 to 3 ns after a ``pclk`` edge
       while a transfer is in flight, with a pass as soon as the readies
       rise whose fresh rows must clear to 0; then resets in every third
       cycle of a status transfer (a done error and a release)
     - 30 us
     - 0.37 s
   * - ``+test=random +seed=1``
     - 240 passes on 24 tiles, random gaps, blend drops, done delays and
       background APB traffic
     - 4 us
     - 0.08 s
   * - ``+test=random +seed=2``
     - as seed 1 with heavier gaps and a receiver that waits for valid
     - 4 us
     - 0.06 s
   * - ``+test=random +seed=3``
     - as seed 1 on four tiles, with a random shader lag
     - 4 us
     - 0.09 s

A directed case that needs a given slot first fills all 16 slots with
filler tiles whose dones are held back, then sends the done of the filler
in that slot, so that the next new tile takes it. The write-pending bit of a
row only matters when the rows before it in the next pass are not held
themselves, which is why the hazard cases pause the shader inside a pass.
A pause of 12 cycles outlasts the write-back, so the row before the pause
has been written when the next row is issued. A write-pending bit set by
the wrong row would then wait for a write that never comes, and the run
hangs.

Every run has a watchdog at 2 ms of simulated time, fails when a merged
group is outstanding for 4,000 cycles while the blend unit is ready, and
fails when a wait for the block to drain exceeds its limit. Resets start
before the first clock edge, so no check runs on the random start state.
The times are the wall times that Verilator prints for each RTL run under
``signoff``, about 1.8 s for all runs together (a run on commit 46c3322,
beside a layout run). On the synthesized and the final netlist every run
also passes, from three random starts and from all ones
(the ``gatesim`` check, about 2 minutes on 6 threads).

Figures
-------

Throughput
~~~~~~~~~~

The ``workload`` run records the cycle of every merged group the blend unit
takes. Leaving out the first and last 64 groups, it divides the groups in
between by the cycles they span, which is pixels per cycle over the eight
lanes, and prints ``FIGURE throughput_pixels_per_lane_cycle``. It also
prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, the
window in which the pipeline is full, for the power analysis.

Read loop
~~~~~~~~~

The specification counts the loop from the lane request register to the
lane capture, both included. Two kinds of run measure it, and each prints
``FIGURE read_latency_max_cycles`` and ``FIGURE read_latency_min_cycles``
over the 32 lane and bank pairs.

.. list-table::
   :header-rows: 1

   * - run
     - part of the loop observed
     - used by
   * - ``make read-loop``: RTL, ``latency`` test, built with
       ``MEASURE_READ_LOOP``
     - the whole loop, from the lane request register through the read at
       each bank to the lane capture
     - the project's own check, outside ``signoff``
   * - the bench as ``signoff`` builds it: RTL, synthesized and final
       netlists
     - the bank side only (read pins and read data window); the other
       stages are taken from the plan
     - the ``bench`` and ``gatesim`` checks and the read-loop goals

Sign-off does not let its bench reach inside the design, so the whole loop
is measured only in the project's own run, and the figures that sign-off
judges come from the bank side.

Bank side
^^^^^^^^^

The bench sees the macros' pins, and the macro models report, for every
read:

.. list-table::
   :header-rows: 1

   * - event
     - observed as
     - stage
   * - address presented (edge A)
     - the last clock edge after which ``ren_in`` or ``raddr_in`` changed
       before the read
     - register driving the read pins, the wire stage out
   * - read sampled (edge E)
     - the clock edge at which ``ren_in`` is high, with the address
     - SRAM read
   * - read data used (edge E+1)
     - in every run but ``workload``, the model inverts the read data one
       clock after the read unless the macro reads again; merged groups can
       only be right if the data is captured at E+1
     - bank read register

The lane request register (edge A-1), the wire stage back (E+2) and the
lane capture (E+3) cannot be seen from outside and are inferred from the
plan's loop: the register that feeds the wire stage out, and the two
registers between the bank read register and the lane. The loop for one
read is therefore (E+3) - (A-1) + 1 = E - A + 5 cycles, with E - A
observed. The bench maps each read of value bank ``b`` in row ``y`` to
lane ``4*(b/4) + (b - y) mod 4``, keeps the minimum and maximum for each of
the 32 lane and bank pairs, fails if a pair has no read, and prints
the two figures over all of them. On the RTL every pair gives 6 cycles.

Whole loop
^^^^^^^^^^

The probe is under ```ifdef MEASURE_READ_LOOP`` in the bench, and only
``make read-loop`` defines it. The target builds the RTL, the bench, the
macro models and the kit's clock-gate model with Verilator and runs
``+test=latency``. The probe takes these events from the RTL:

.. list-table::
   :header-rows: 1

   * - event
     - signal
   * - lane request (edge R)
     - ``u_ingress.request_new_q`` set after the edge, with ``request_slot``
       and ``request_row``
   * - read at bank ``b``
     - the first edge after R at which ``u_store.g_bank[b].macro_read`` is
       high with the request's word; the data is ``macro_data`` after it
   * - lane capture at lane ``l`` (edge C)
     - the first edge after which ``g_lane[l].u_lane.stored_q`` holds that
       data
   * - stop
     - ``stop`` high before an edge

The loop is C - R + 1 cycles for the pair of lane ``l`` and the bank that
the row maps it to. When a request's data equals what the capture register
already holds, no edge shows it, and the request is passed over once a
later request of that lane is seen. A request whose loop contains a stopped
edge is left out (the ``latency`` run never stops the pipeline). Besides
the limits on the figures, the run fails when the whole loop differs from
the bank-side figure, which the netlist runs depend on.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make read-loop``
     - 6 cycles at all 32 pairs from 1,092 captures (956 passed over),
       bank side 6; BENCH PASS
   * - ``make read-loop-bad``
     - 7 cycles at all 32 pairs, bank side still 6; fails with
       "read loop measured 7 to 7 cycles, the bank side infers 6 to 6"

``make read-loop-bad`` copies the RTL to ``build/read_loop/bad`` and
applies ``tests/cases/read_loop_extra_stage.patch``, which puts one more
register between the wire stage back and the lane capture in every lane
and merges the compare and compaction stages, so that the merge keeps its
timing. Every merged group is still right, and 7 cycles is within the
specification's bound, so the only check that fails is the agreement with
the bank side. That is the design the bank-side figure alone would pass at
6. Each target takes about 30 s, nearly all of it the Verilator build.
Neither is part of ``make signoff``.

Tile hazard check
~~~~~~~~~~~~~~~~~

The ``hazard_check`` run plans its passes so that every group can move one
cycle after the one before it. Even passes hit the least-hit held slot whose
tile was last sent at least three passes earlier, so that no row waits for
its own write-back, and carry a done for their own tile, sampled in the
cycle of the first group's transfer. The slot must stay held. Odd passes
are new tiles and carry a done that releases another tile in the same
cycle. The new tile must take the slot that was free before that cycle, not
the one being released, which is then free for the next new tile.

The run records the cycle of every depth group taken and every merged group
delivered and fails if any cycle is lost between them. It checks that every
slot had a hit and that each pass read and wrote the slot of its plan.
``FIGURE hazard_check_cycles`` is the widest step between the last group of
one pass and the first group of the next at either port, which is 1 when
the tag match and the allocation take one cycle. The RTL gives 1 over 24
hits in all 16 slots, 24 new tiles and 24 releases.

Reference model and case file
-----------------------------

``model/fms_model.py`` follows the sections "Pixel merge" and "Tile slots"
of the interface specification: the merge with coverage AND survival and
first-equal compaction, the bank map and the word of a row, the slots with
lowest-free allocation, the count ceiling of 31, release at zero after the
cycle's increment and decrement, fresh rows from the slot's clear value and
done errors.

``python3 model/gen_cases.py`` writes ``tests/cases/merge_vectors.hex``.
Each line holds a kind, a stored state, a color, a coverage and a survival
mask, and the merged state. Two tiles are fresh, with clear values 0 and
0x3F800000, and six hold states of one to four values with every index
pattern, against colors equal to each stored value, to zero and new, and
coverage and survival of none, all and partial. The file begins with the
specification's example. The bench builds each stored state with up to
four passes (one for each value, covering the samples that hold it) and
checks the fifth against the file as well as against its own model.

``python3 model/gen_cases.py --check`` checks the model against the
specification's examples and regenerates the file in memory; it fails if
the committed file differs. It was seen to fail on a file with one edited
line.

Running
-------

.. code-block:: sh

   signoff run signoff/cottonwood_fms.toml --only design,bench
   python3 model/gen_cases.py --check
   make read-loop read-loop-bad

Checks seen to fail
-------------------

The bench was run against variants of the block with one fault each, from
``signoff run signoff/cottonwood_fms.toml --only lock,design,bench,mutants
-j 6`` with four draws of mutants. A mutant counts as caught when a run
fails or hangs. The first columns are the bench before the ``hazard_check``
run and the back-to-back passes in every slot were added; the last two are the locked bench as it stands, on the RTL with the
reset fix (commit 46c3322), where the ``reset_sweep`` run's CORE_READY check
catches one more mutant of the third draw and the fix removed another.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before
     - control logic, before
     - all modules
     - control logic
   * - bar
     - 26 of 30
     - 14 of 20
     - 26 of 30
     - 14 of 20
   * - default
     - 27
     - 19
     - 28
     - 19
   * - ``--seed 2``
     - 30
     - 16
     - 30
     - 16
   * - ``--seed 3``
     - 27
     - 19
     - 28
     - 20
   * - ``--seed 4``
     - 30
     - 19
     - 30
     - 19

The back-to-back passes in ``hazards`` caught the default draw's mutant
that clears slot 15's row 0 write-pending bit when row 2 lands: the next
pass read that slot 5 cycles after each write-back instead of 3. The
``apb_prdata`` check caught a variant whose read data register loads in
every cycle, and the 12-cycle pauses one whose write-pending bit for row 2
of slot 4 is set when row 3 is issued. The read-data window was also seen
to fail on a variant that drops the read enable while the pipeline is
stopped and relies on the macro holding its output.

We also ran variants of the RTL made by hand, with the assertions in the
RTL removed where they would have fired first:

.. list-table::
   :header-rows: 1

   * - variant
     - run
     - result
   * - a miss may take the slot that a done releases in the same cycle
     - ``hazard_check``
     - "pass 1 (miss of tile a41) in slot 1, expected slot 5"
   * - a miss waits a cycle after a done is sampled
     - ``hazard_check``
     - "2 cycles lost over 48 passes", and the slot errors above
   * - the tag match one cycle later, after the done
     - ``hazard_check``
     - the done of a hit releases its slot, wrong merged groups, the run
       hangs
   * - slot 3's row 0 write-pending bit also cleared by row 0 of any
       other slot
     - ``hazards``
     - "slot 3 row 0 read 1097 cycles after its write-back" and a wrong
       merged group, from the read before the write-back
   * - one more return stage (``make read-loop-bad``)
     - ``latency`` with the probe
     - "read loop measured 7 to 7 cycles, the bank side infers 6 to 6"

Survivors
~~~~~~~~~

For each survivor of the release 1.1 RTL we compared every output port in
every ``clk`` cycle, and every macro access, with the unmutated design over
all runs. What differs is listed below, and none of it is fixed by the
specification. On the RTL with the reset fix (commit 46c3322) the draws
leave the same mutants alive but two, which the locked bench's
``reset_sweep`` run now catches or which the fix removed (see the table
above); that comparison was not repeated on it.

.. list-table::
   :header-rows: 1

   * - draw
     - fault
     - why no run can fail
   * - default
     - ``fms_apb.sv`` line 176, the load condition of the OCCUPANCY copy
       inverted
     - The copy then takes the core's held status in almost every
       ``pclk`` cycle instead of once per handshake, so a new count shows
       a few cycles sooner. The specification bounds that delay only from
       above.
   * - default
     - ``fms_packer.sv`` line 83, the output register loads whenever it is
       free
     - The extra loads carry no group and change ``blend_values`` and
       ``blend_fmask`` only while ``blend_valid`` is low (seen after a core
       reset), where the specification leaves them free.
   * - default
     - ``fms_clock_gate.sv`` line 13, a core reset no longer opens clock
       gate 7 of lane 4
     - That lane stage keeps its contents through a reset that finds its
       enable low. The next group overwrites them, so they reach
       ``blend_values`` and ``blend_fmask`` only while ``blend_valid`` is
       low.
   * - ``--seed 2``
     - ``fms_config.sv`` line 79, a status transfer starts whenever the
       acknowledge is low
     - The core refreshes the status copy more often, so OCCUPANCY follows
       the core sooner, as in the first row.
   * - ``--seed 2``
     - ``fms_ingress.sv`` line 153, the request register advances without
       a valid request
     - It loads data behind a valid bit that stays low. Nothing at the
       ports or the macros changed in any run.
   * - ``--seed 2``, ``--seed 4``
     - ``fms_scoreboard.sv`` line 155, the slot match stuck at 1 in the
       clear of slot 1's row 5 write-pending bit (seed 2), the landing
       stuck at 1 in the clear of slot 15's row 4 bit (seed 4)
     - The bit is also cleared by a write of row 5 in another slot, or by
       the address left in the write register. A row other than row 0 of
       the next pass is held by the rows before it in that pass unless the
       shader pauses for three or more cycles before it, and such a pause
       puts every other write of that row number before the row is issued.
       For row 0 the early clear does show, and the back-to-back passes in
       ``hazards`` catch it in every slot (see the variants above). No
       macro access changed in any run for these two, nor in a trial with a
       core reset that leaves the address of an unfinished pass and then
       that case in slot 0.
   * - ``--seed 2``, ``--seed 3``
     - ``fms_scoreboard.sv`` line 140, the reset of the fresh bits lost or
       one of its bits set
     - A slot's fresh bits are all set when it is allocated, and a core
       reset frees every slot, so their reset value is never read.
   * - ``--seed 3``
     - ``fms_apb.sv`` line 176, the ERROR copy loads in every cycle of a
       status request
     - The core holds the status data while it requests, so the extra
       loads repeat the same value.

Open points
-----------

- In the ``signoff`` runs, and so on both netlists, the read loop's first
  stage and last two stages are inferred. Only ``make read-loop`` on the
  RTL measures them, and it is not part of ``make signoff``.
- Slot numbers are checked only where the specification fixes them. Within
  four cycles of a release, and for a tile that waited for a slot, the
  bench's model accepts any slot that is free. The ``hazard_check`` run
  checks its own plan exactly, including a release in the cycle of the
  allocation.
- In random traffic the bench holds back a done that would release a tile
  while a later first group of that tile may still wait in the depth input
  buffer. The directed cases in ``scoreboard`` test that race on purpose.
- Write data at the macros is not compared, since the split of a pixel's
  128 bits over the two macros of a bank is the design's choice. Wrong
  write data shows in the next merge of that row.
- ``blend_values`` and ``blend_fmask`` are not judged while ``blend_valid``
  is low, where the specification leaves them free.
- Scan ports are held at 0. Scan shift is checked by the project's own
  scan script, not by this bench.
