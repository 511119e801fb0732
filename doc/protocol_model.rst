Tile scoreboard protocol models
===============================

The tile scoreboard keeps order and ownership between three streams. A depth
pass hits or allocates a slot at its first group. Shaded groups are joined
with their depth groups in order, and a row of a slot is read only after the
previous write of that row has landed. A blend done lowers its slot's
pending-pass count, and the slot is released when the count is zero after
the cycle's increment and decrement. We checked this protocol with two
Murphi models before the scoreboard RTL was written, at the smallest size at
which requests collide. The models, and the script that compiles and runs
them with rumur, are in ``model/murphi``. ``make model`` runs them outside
CI.

Both models found the same fault in the done rule, and the pipeline model
found a second one in the survival-mask queue. Both are faults of the
specification as written (see the interface specification, sections "Tile
slots", "Where requests meet" and "Back-pressure"). Each has a proposed
change, which the models carry as a constant and check. With both changes
in place, every check passes.

Models
------

The **message model** (``scoreboard_messages.m``) treats the depth head, the
join, the write-back, the blend unit and the done as separate steps that
may happen in any order and after any delay. A message that the receiving
state does not expect is an error, for example a write-back to a row with
no write pending, a done for a tile that holds no slot, or a read of a slot
held by another tile. Three in-flight merges are allowed, more than the two
rows of a pass, so that a row can be read again before its last write has
landed. The survival mask is read at the join, so a pass FIFO entry leaves
with the join of its last row.

The **pipeline model** (``scoreboard_pipeline.m``) fires one rule per
``clk`` edge. The neighbours choose their inputs in each cycle, and every
table of the scoreboard is a register of the model. It has only the stalls
and bypasses that the specification states.

.. list-table:: Pipeline model, per clk edge
   :header-rows: 1

   * - edge
     - stage
     - what happens
   * - input
     - depth and shade buffers, two entries each
     - ``depth_ready`` and ``shade_ready`` are registered, high while at
       most one entry will be full after the edge
   * - head
     - tag match or mask write
     - a first group hits or allocates the lowest free slot, takes the core
       copy of CLEAR_VALUE and pushes the pass FIFO, and a later group
       writes its half of the survival-queue word
   * - done
     - done register
     - a done is sampled, compared in the next cycle, and its decrement
       meets that cycle's increment in one count update
   * - join
     - join to S1
     - sets write-pending, reads and clears the fresh bit, samples the
       survival-queue word
   * - 1
     - S1 to S2
     - captures the survival mask, frees the FIFO entry after the last row,
       samples the value-bank and fragment-mask word
   * - 2
     - S2 to S3
     - captures the bank word, where the merge base is checked
   * - 3
     - S3 to S4
     - merge
   * - 4
     - S4 to packer
     - write-back lands, write-pending clears, the group enters the packer
   * - packer
     - output register, skid entry, registered full flag
     - the lane pipeline moves in every cycle in which the full flag is low

While the pipeline is stopped, every macro re-reads the address that it last
sampled, so its output still belongs to the row in the stage after it. The
read-to-write distance of three edges is shorter than the block's, but like
the block's it is longer than a pass, and that is what lets the same row of
the next pass collide with a write in flight.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - block
     - message model
     - pipeline model
   * - slots
     - 16
     - 2
     - 2
   * - tile addresses
     - 4,096
     - 3
     - 3
   * - rows a pass
     - 8
     - 2
     - 2 (one survival-queue word)
   * - pass FIFO and survival queue, passes
     - 16
     - 3
     - 2
   * - pending-pass count at which a hit waits
     - 31
     - 3
     - 2
   * - depth and shade input buffers
     - 2 each
     - 2 each
     - 2 each
   * - passes taken but not yet done
     - unbounded
     - 6
     - 4

Checks
------

Merge data is abstract. A stored row names its tile and the pass that last
wrote it, counted back from the tile's latest accepted pass, and a fresh row
holds only its clear value (0 or 1). A reference counts passes and dones at
the ports, so it decides for every pass, when its first group is accepted,
whether it merges into the stored color or starts from the clear value.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a tile holds at most one slot; every read and write-back is to a slot
       held by the pass's own tile; the slot's count equals the reference's
       count less the first groups still waiting in the depth input; a
       waiting pass that merges into stored color finds its tile held; no
       slot is allocated with a write pending
   * - data
     - every merge base equals the result of the previous accepted pass of
       the tile, or the clear value captured at allocation for the first
       pass since allocation; no word is used that was read at the edge of
       a write to it, was never written, or belongs to another group
   * - order
     - depth rows reach the FIFO in order; the blend unit receives groups
       in depth order
   * - deadlock
     - from every reachable state, a state in which everything has drained
       and every slot is free can be reached when the neighbours cooperate
       (a rumur ``liveness`` property); the blend unit raises ready only
       while valid is high
   * - model limits
     - asserted, so that a model that grows too small for its own counters
       fails instead of passing

The blend unit's ready changes no state of the block while valid is low, so
a receiver that waits for valid loses no behaviour and is the only one
modelled.

Results
-------

``model/murphi/run.sh`` (``make model``) builds every run in
``build/murphi/`` with ``rumur --threads 2 --deadlock-detection stuck`` and
``cc -std=c11 -O2 -mcx16``, stops any run after 300 s and counts that as a
failure. The pipeline model runs twice because one run of it takes 304 s.
CLEAR_VALUE never steers control, so the progress run leaves out changes of
CLEAR_VALUE, which loses no deadlock, and the safety run leaves out the
progress property.

.. list-table:: Runs with the proposed changes, 2 threads
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``messages``
     - 1,738,746
     - 71 s
     - no error, progress holds
   * - ``pipeline_safety``
     - 1,031,180
     - 107 s
     - no error
   * - ``pipeline_progress``
     - 263,520
     - 44 s
     - no error, progress holds

The whole script took 6 min 13 s. ``run.sh`` followed by run names runs only
those runs. Runs that must fail use one thread, so
their traces repeat from run to run. The script writes each trace's input
events, one line per cycle, to ``build/murphi/NAME.events``.

Counterexamples
---------------

Done meets a pass waiting at the tag match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table in "Where requests meet" says that a done sampled in the same
cycle as a first group is accepted, or later, leaves the slot held. The
scoreboard counts the pass at the tag match, though, which is at the head of
the depth input buffer. A first group accepted at the port can wait there
for a full pass FIFO. If a done for its tile then brings the count to zero,
the slot is released, and the pass allocates a new slot and merges into the
clear value. The stored color of every earlier pass is lost.

The message model found it in 15 steps: a pass of tile A goes through, the
next first group of A is accepted and not yet tag-matched, and A's done
releases the slot. The pipeline trace shows the concrete stall (A and B are
tile addresses).

.. list-table:: pipeline_done_as_written (inputs are sampled at the end of the cycle)
   :header-rows: 1

   * - cycle
     - inputs
     - inside, after the edge
   * - 0
     - depth row 0 of A
     -
   * - 1
     - shade
     - A allocates slot 0
   * - 2
     - depth row 1
     - row 0 of A joined
   * - 3
     - depth row 0 of B, shade
     -
   * - 4
     -
     - B allocates slot 1, row 1 of A joined
   * - 5
     -
     - FIFO entry of A freed
   * - 6
     -
     - row 0 of A in the packer, ``blend_valid`` high
   * - 7
     - depth row 1
     -
   * - 8
     - depth row 0 of B, ``blend_ready``
     - row 0 of A taken
   * - 9
     - depth row 1, ``blend_ready``
     - row 1 of A taken, second pass of B hits slot 1, FIFO full with two
       passes of B and no shaded groups
   * - 10
     - depth row 0 of A, done (A)
     - done sampled in the cycle A's first group is accepted
   * - 11
     -
     - A's first group waits for the FIFO, the done brings slot 0 to zero,
       slot 0 released

Proposed change: a slot whose count reaches zero is not released while a
first group of its tile waits in the depth input buffer. That group hits
the slot when it reaches the tag match. The buffer holds two groups and a
pass has eight, so at most one first group waits there, and the change costs
two 12-bit compares in the done stage. The table's wording then holds with
"accepted" meaning the transfer at the depth port. The models carry the
change as ``HOLD_FOR_WAITING_PASS``. The specification's section "Tile
slots" needs the rule and the section "Where requests meet" needs the
definition of accepted.

Directed test (bench, full size):

1. Cycles 0 to 7 carry a depth pass of tile 0x010, shaded groups follow one
   cycle behind, and ``blend_ready`` is high. The done for that pass is
   held back.
2. The depth unit then sends 16 passes of tile 0x020 with no shaded groups,
   which fills the pass FIFO.
3. The depth unit sends the first group of a new pass of 0x010. In the cycle
   in which it is accepted, ``done_valid`` is high with ``done_tile`` =
   0x010. A second run sends the done 1, 2 and 8 cycles later, and a third
   one cycle before the acceptance.
4. The shader then sends the 136 remaining groups, with ``blend_ready`` high
   and the dones returned after each pass.

The second pass of 0x010 must merge into the first pass's color in the
first and second runs, and start from CLEAR_VALUE in the third. As the
specification is written, the first two runs start from CLEAR_VALUE.

The RTL closes the hole another way. The tag match of a first group takes
effect in the first cycle at the head even when the pass must then wait for
queue room, and only a first group can wait at the head, so every first group
is matched in the cycle after its port transfer. The interface specification
now states that rule, and the models' ``HOLD_FOR_WAITING_PASS`` is a second,
equivalent way to keep the table's promise. The models were not rerun with the
RTL's rule.

Re-read of the survival queue meets a mask write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 2k and 2k+1 of a pass share a survival-queue word. The join of row 2k
can read that word before the depth side has written row 2k+1 into it, and
"the join waits one cycle" keeps the two off the same edge. If the pipeline
stops right after the join, the queue re-reads the word at every stopped
edge, and the depth side, which does not stop, writes row 2k+1 into it at
one of them. The macro's output at that edge is undefined (the simulation
model inverts it), and row 2k is merged with that survival mask when the
pipeline moves on at the next edge.

.. list-table:: pipeline_reread_as_written
   :header-rows: 1

   * - cycle
     - inputs
     - inside, after the edge
   * - 0
     - depth row 0 of A
     -
   * - 1
     - shade
     - A allocates slot 0
   * - 2
     - depth row 1
     - row 0 of A joined
   * - 3
     - depth row 0 of A, shade
     -
   * - 4
     -
     - second pass of A hits slot 0, row 1 of the first pass joined
   * - 6
     -
     - row 0 of the first pass written back and in the packer
   * - 7
     - shade
     -
   * - 8
     - depth row 1
     - row 0 of the second pass joined, its survival word sampled; row 1 of
       the first pass fills the skid entry, full flag set
   * - 9
     - depth row 0 of A, ``blend_ready``
     - pipeline stopped, the queue re-reads the word while row 1's mask is
       written into it
   * - 10
     -
     - pipeline moves, row 0 captures the corrupted mask

Proposed change: while the pipeline is stopped, a depth-side write to the
survival queue waits when its word is the one that the queue re-reads. It
delays a depth group only while the pipeline is stopped, so it costs no
throughput while ``blend_ready`` is high. The models carry it as ``WRITE_WAITS_FOR_REREAD``, and the
specification's row "a read and a write of one word of the survival-mask
queue" needs it. A queue whose read enable falls while the pipeline is
stopped would also avoid the collision, but only with a macro that holds
its output, and the value banks and fragment mask would then work
differently.

Directed test (bench, full size): two passes of one tile. The depth unit
sends one group every P cycles, and the shader sends each group s cycles
after its depth group. ``blend_ready`` is low until the packer is full and
then high for one cycle every P cycles at phase r. We sweep P from 2 to 4,
r from 0 to P-1 and s from 0 to 3, and check every merged group against the
reference model. As the specification is written, some settings merge an
even row with the inverted survival word.

The RTL never re-reads the survival queue. Its output is captured at the edge
after every read, stopped or not, and the captured mask waits in a register,
so a depth write to the other row of the word cannot reach it. The interface
specification states this, and the queue entry is freed at that capture.

Decisions
---------

The specification leaves these open, and the models fix them as follows.

- A first group is accepted when it transfers at the depth port. The
  reference counts passes and dones there, as the integration rule implies.
- The tag match is made at the head of the depth input buffer, one group
  per cycle, and a waiting first group holds up every group behind it. It
  waits for a full pass FIFO, for all slots held on a miss, and for a count
  at its limit on a hit, using the count before that cycle's done.
- Allocation looks only at slots that were free before the edge, so a slot
  released by a done is allocated from the next cycle on.
- The write-pending bit clears at the edge at which the write lands, and the
  join sees it clear one cycle later, with no bypass. The join waits for it
  on fresh rows too.
- The fresh bit is read and cleared at the join, and the slot's clear value
  travels with the row from there.
- The write-back lands at the edge at which its group enters the packer. In
  the block it lands one wire stage later. The pipeline moves at the latest
  in the cycle after the group reaches the output register, which is no
  later than the edge at which the blend unit can take it, and the done is
  compared two edges after that. The write therefore still lands before the
  slot can be released.
- The write port writes once, at an edge at which the pipeline moves, and
  does not repeat its write while the pipeline is stopped.
- A read enable is held with its address while the pipeline is stopped.
- The survival queue is read at the join edge, and the mask is captured when
  the row leaves S1. The pass FIFO entry and its queue word are freed at
  that capture for the last row, and can be taken from the next cycle on.
- The full flag is registered from the packer's next state (both entries
  full after the edge).
- The blend unit returns dones in pass order, at least one cycle after it
  takes a pass's last group, after any delay. The shader may send groups
  before their depth groups, up to its input buffer.
- CLEAR_VALUE's core copy may change at any edge. A tile takes the value
  that the core copy holds in the cycle of its tag match.

Checks seen to fail
-------------------

Each check below runs on a broken variant (the ``MUTANT`` constant) and must
stop with the named error. The script fails when one of them passes.

.. list-table::
   :header-rows: 1

   * - run
     - broken variant
     - stops on
   * - ``messages_no_write_pending``
     - join ignores write-pending
     - row read before it was written
   * - ``messages_no_fresh_bits``
     - allocation leaves the fresh bits clear
     - first pass merged into stored color
   * - ``messages_early_entry_free``
     - FIFO entry freed at the join of row 0
     - depth group without its pass
   * - ``messages_valid_after_ready``
     - write-back waits for ``blend_ready``
     - deadlock (liveness)
   * - ``pipeline_done_ignores_hit``
     - a done releases at zero ignoring that cycle's hit
     - pending-pass count mismatch
   * - ``pipeline_no_write_pending``
     - join ignores write-pending
     - write-pending set and cleared at one edge
   * - ``pipeline_no_held_address``
     - SRAM address follows S1 while stopped (the failure the held address
       prevents)
     - row read before it was written
   * - ``pipeline_entry_free_at_join``
     - queue entry freed at the last row's join, before its mask is captured
     - survival mask of another group
   * - ``pipeline_late_full_flag``
     - full flag registered from the packer's present state
     - packer group lost
   * - ``pipeline_clear_at_read``
     - fresh rows take the current CLEAR_VALUE
     - fresh row with the wrong clear value

What the models leave out
-------------------------

- Resets, the APB side and the configuration and status crossings. Changes
  of CLEAR_VALUE arrive as single-cycle changes of the core copy.
- Dones that the blend unit should not send (a done for a tile that holds no
  slot, or a done too many). Those set ERROR.DONE_ERROR, and their
  interaction with the one-cycle done compare is not checked.
- The pixel merge itself. Every merge is taken to give a result that differs
  from every other merge, and the lanes, the crossbar and the bank rotation
  are one word per slot and row.
- ``LANES`` = 4 (two cycles a group) and the block's read-loop length. The
  model's loop has three edges from read to write, which is still longer than
  a pass.
- Sizes beyond those in the table. In particular, the count limit, the FIFO
  depth and the slot count are far smaller. The pipeline model's pass FIFO
  has two entries. With three, its safety run also passes (1,933,986 states
  in 222 s, progress 492,084 states in 83 s), but that leaves too little
  margin under five minutes for ``make model``.
