-- Tile scoreboard pipeline, one rule firing per clk edge

const
  SLOTS: 2;
  TILES: 3;
  ROWS: 2;                -- both rows of a pass share one survival-queue word
  ENTRIES: 2;             -- pass FIFO and survival-queue depth, in passes
  COUNT_MAX: 2;           -- pending-pass count at which a hit waits
  SEQS: 8;
  LAG_MAX: 5;
  DONES: 4;

  -- CLEAR_VALUE never steers control, so the progress run leaves its
  -- changes out and the safety run leaves out the progress property
  CLEAR_CHANGES: true;
  CHECK_PROGRESS: true;

  -- proposed changes, false gives the specification as written
  HOLD_FOR_WAITING_PASS: true;
  WRITE_WAITS_FOR_REREAD: true;

  -- checker tests, 0 is the design
  MUTANT: 0;

type
  Slot: 0..SLOTS-1;
  Tile: scalarset(TILES);
  Row: 0..ROWS-1;
  Rows: 0..ROWS;
  Entry: 0..ENTRIES-1;
  Entries: 0..ENTRIES;
  Seq: 0..SEQS-1;
  Lag: 0..LAG_MAX;
  Count: 0..COUNT_MAX;
  RefCount: 0..COUNT_MAX+2;
  ClearValue: 0..1;
  Buffered: 0..2;
  DoneCount: 0..DONES;

  -- Stored row contents stand for the merge chain behind them. A merged
  -- row names its tile and the pass that wrote it, counted back from the
  -- tile's latest accepted pass, so the state does not grow with time.
  Value: record
    fresh: boolean;
    clearValue: ClearValue;
    tile: Tile;
    lag: Lag;
  end;

  Group: record
    row: Row;
    tile: Tile;
    seq: Seq;
  end;

  SlotState: record
    valid: boolean;
    tag: Tile;
    count: Count;
    clearValue: ClearValue;
    fresh: array [Row] of boolean;
    pending: array [Row] of boolean;
  end;

  PassEntry: record
    valid: boolean;
    slot: Slot;
    seq: Seq;
    written: Rows;
    joined: Rows;
  end;

  Stage: record
    valid: boolean;
    slot: Slot;
    row: Row;
    entry: Entry;
    seq: Seq;
    fresh: boolean;
    clearValue: ClearValue;
  end;

  Address: record
    valid: boolean;
    slot: Slot;
    row: Row;
    entry: Entry;
  end;

  Output: record
    valid: boolean;
    seq: Seq;
    row: Row;
    tile: Tile;
  end;

  QueueWrite: record
    valid: boolean;
    entry: Entry;
    row: Row;
    seq: Seq;
  end;

  Block: record
    -- input buffers
    depthBuffer: array [0..1] of Group;
    depthCount: Buffered;
    depthReady: boolean;
    shadeCount: Buffered;
    shadeReady: boolean;

    -- scoreboard
    slots: array [Slot] of SlotState;
    clearValue: ClearValue;
    doneValid: boolean;
    doneTile: Tile;
    doneError: boolean;

    -- pass FIFO and survival-mask queue
    passes: array [Entry] of PassEntry;
    passTail: Entry;
    passCount: Entries;
    joinEntry: Entry;
    queue: array [Entry] of array [Row] of Seq;
    queueHeld: Address;
    queueOut: array [Row] of Seq;
    queueOutBad: boolean;

    -- read loop and write-back
    s1: Stage;
    s2: Stage;
    s3: Stage;
    s4: Stage;
    store: array [Slot] of array [Row] of Value;
    bankHeld: Address;
    bankOut: Value;
    bankOutBad: boolean;

    -- output packer
    out: Output;
    skid: Output;
    full: boolean;
  end;

  Neighbours: record
    depthRow: Row;
    depthTile: Tile;
    depthSeq: Seq;
    nextSeq: Seq;
    dones: array [0..DONES-1] of Tile;
    doneCount: DoneCount;
    expectSeq: Seq;
    expectRow: Row;
  end;

  ReferencePass: record
    valid: boolean;
    tile: Tile;
    lag: Lag;
    fresh: boolean;
    clearValue: ClearValue;
  end;

  Reference: record
    count: array [Tile] of RefCount;
    passes: array [Seq] of ReferencePass;
  end;

  DepthInput: record
    valid: boolean;
    tile: Tile;
  end;

var
  dut: Block;
  env: Neighbours;
  ref: Reference;


function HeldSlot(t: Tile): boolean;
begin
  return exists s: Slot do dut.slots[s].valid & dut.slots[s].tag = t end;
end;

function SlotCount(t: Tile): RefCount;
var n: RefCount;
begin
  n := 0;
  for s: Slot do
    if dut.slots[s].valid & dut.slots[s].tag = t then
      n := dut.slots[s].count;
    endif;
  end;
  return n;
end;

-- first groups of tile t in the depth input buffer
function Waiting(t: Tile): Buffered;
var n: Buffered;
begin
  n := 0;
  for i: 0..1 do
    if i < dut.depthCount then
      if dut.depthBuffer[i].row = 0 & dut.depthBuffer[i].tile = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure ClearStage(var st: Stage);
begin
  undefine st;
  st.valid := false;
end;

procedure ClearAddress(var a: Address);
begin
  undefine a;
  a.valid := false;
end;

procedure ClearOutput(var o: Output);
begin
  undefine o;
  o.valid := false;
end;

procedure FreeSlot(s: Slot);
begin
  undefine dut.slots[s];
  dut.slots[s].valid := false;
  for y: Row do
    dut.slots[s].pending[y] := false;
    undefine dut.store[s][y];
  end;
end;

procedure AgeValue(var v: Value; t: Tile);
begin
  if !isundefined(v.fresh) then
    if !v.fresh & v.tile = t & v.lag < LAG_MAX then
      v.lag := v.lag + 1;
    endif;
  endif;
end;

-- A new pass of tile t moves every older merge of t one step back
procedure Age(t: Tile);
begin
  for q: Seq do
    if ref.passes[q].valid & ref.passes[q].tile = t then
      assert ref.passes[q].lag < LAG_MAX - 1 "model limit: LAG_MAX too small";
      ref.passes[q].lag := ref.passes[q].lag + 1;
    endif;
  end;
  for s: Slot do
    for y: Row do
      AgeValue(dut.store[s][y], t);
    end;
  end;
  AgeValue(dut.bankOut, t);
end;

-- The merge base seen by the lanes must be what the reference expects
procedure CheckBase(st: Stage; data: Value; bad: boolean; clearNow: ClearValue);
var p: ReferencePass;
begin
  p := ref.passes[st.seq];
  assert p.valid "merge of a pass the reference does not know";
  if p.fresh then
    assert st.fresh "data: first pass since allocation merged into stored color";
    if MUTANT = 6 then
      assert clearNow = p.clearValue "data: fresh row with the wrong clear value";
    else
      assert st.clearValue = p.clearValue "data: fresh row with the wrong clear value";
    endif;
  else
    assert !st.fresh "data: pass merged into the clear value, stored color lost";
    assert !bad "data: row read at the edge of its own write";
    assert !isundefined(data.fresh) "data: row read before it was ever written";
    assert data.tile = p.tile "ownership: row of another tile merged";
    assert data.lag = p.lag + 1 "data: row read before the previous pass of its tile was written";
  endif;
end;

procedure ShiftSeq(var q: Seq; k: Seq);
begin
  if !isundefined(q) then
    q := (q + SEQS - k) % SEQS;
  endif;
end;

-- Renumber passes so that the oldest one not yet taken by the blend unit
-- is 0, and flip clear values so that the core copy is 0. Neither choice
-- is visible to the block, and both keep the state space small.
procedure Canonical();
var k: Seq; passes: array [Seq] of ReferencePass;
begin
  k := env.expectSeq;
  if k != 0 then
    for i: 0..1 do
      ShiftSeq(dut.depthBuffer[i].seq, k);
    end;
    for e: Entry do
      ShiftSeq(dut.passes[e].seq, k);
      for y: Row do
        ShiftSeq(dut.queue[e][y], k);
      end;
    end;
    for y: Row do
      ShiftSeq(dut.queueOut[y], k);
    end;
    ShiftSeq(dut.s1.seq, k);
    ShiftSeq(dut.s2.seq, k);
    ShiftSeq(dut.s3.seq, k);
    ShiftSeq(dut.s4.seq, k);
    ShiftSeq(dut.out.seq, k);
    ShiftSeq(dut.skid.seq, k);
    ShiftSeq(env.depthSeq, k);
    ShiftSeq(env.nextSeq, k);
    ShiftSeq(env.expectSeq, k);
    passes := ref.passes;
    for q: Seq do
      ref.passes[(q + SEQS - k) % SEQS] := passes[q];
    end;
  endif;

  if dut.clearValue = 1 then
    dut.clearValue := 0;
    for s: Slot do
      if dut.slots[s].valid then
        dut.slots[s].clearValue := 1 - dut.slots[s].clearValue;
      endif;
    end;
    if dut.s1.valid & dut.s1.fresh then
      dut.s1.clearValue := 1 - dut.s1.clearValue;
    endif;
    if dut.s2.valid & dut.s2.fresh then
      dut.s2.clearValue := 1 - dut.s2.clearValue;
    endif;
    for q: Seq do
      if ref.passes[q].valid & !isundefined(ref.passes[q].clearValue) then
        ref.passes[q].clearValue := 1 - ref.passes[q].clearValue;
      endif;
    end;
  endif;
end;

procedure Clock(depthIn: DepthInput; shadeIn: boolean; blendReady: boolean;
                doneIn: boolean; toggleClear: boolean);
var
  d: Block;
  enable: boolean;
  take: boolean;
  arrive: boolean;
  group: Output;
  decrement: array [Slot] of boolean;
  increment: array [Slot] of boolean;
  next: RefCount;
  head: Group;
  popDepth: boolean;
  hit: boolean;
  hitSlot: Slot;
  freeFound: boolean;
  freeSlot: Slot;
  accept: boolean;
  tailEntry: Entry;
  queueWrite: QueueWrite;
  join: boolean;
  joinPass: PassEntry;
  joinRow: Row;
  queueAddress: Address;
  bankAddress: Address;
  freeEntry: boolean;
  newGroup: Group;
  oldRefCount: RefCount;
  doneTileIn: Tile;
  oldest: Entry;
begin
  d := dut;
  for s: Slot do
    decrement[s] := false;
    increment[s] := false;
  end;

  -- packer stop
  enable := !d.full;

  -- port side of the done
  if doneIn then
    doneTileIn := env.dones[0];
    for i: 0..DONES-2 do
      if i + 1 < env.doneCount then
        env.dones[i] := env.dones[i+1];
      else
        undefine env.dones[i];
      endif;
    end;
    undefine env.dones[DONES-1];
    env.doneCount := env.doneCount - 1;
  endif;

  if depthIn.valid & env.depthRow = 0 then
    oldRefCount := ref.count[depthIn.tile];
  endif;
  if doneIn then
    assert ref.count[doneTileIn] > 0 "neighbour: done for a pass never sent";
    ref.count[doneTileIn] := ref.count[doneTileIn] - 1;
  endif;

  -- done compare, one cycle after sampling
  if d.doneValid then
    hit := false;
    for s: Slot do
      if d.slots[s].valid & d.slots[s].tag = d.doneTile then
        decrement[s] := true;
        hit := true;
      endif;
    end;
    if !hit then
      dut.doneError := true;
      error "ownership: done for a tile that holds no slot";
    endif;
  endif;
  dut.doneValid := doneIn;
  if doneIn then
    dut.doneTile := doneTileIn;
  else
    undefine dut.doneTile;
  endif;

  -- depth head: tag match or mask write
  popDepth := false;
  queueWrite.valid := false;
  if d.depthCount > 0 then
    head := d.depthBuffer[0];
    if head.row = 0 then
      tailEntry := d.passTail;
      hit := false;
      freeFound := false;
      for s: Slot do
        if d.slots[s].valid & d.slots[s].tag = head.tile then
          hit := true;
          hitSlot := s;
        endif;
        if !d.slots[s].valid & !freeFound then
          freeFound := true;
          freeSlot := s;
        endif;
      end;
      if hit then
        accept := d.slots[hitSlot].count < COUNT_MAX;
      else
        accept := freeFound;
      endif;
      accept := accept & d.passCount < ENTRIES;
    else
      tailEntry := (d.passTail + ENTRIES - 1) % ENTRIES;
      assert d.passes[tailEntry].valid & d.passes[tailEntry].seq = head.seq
        "order: depth group without its pass";
      assert d.passes[tailEntry].written = head.row "order: depth rows out of order";
      accept := true;
    endif;
    if WRITE_WAITS_FOR_REREAD & !enable & d.queueHeld.valid & d.queueHeld.entry = tailEntry then
      accept := false;
    endif;

    if accept then
      popDepth := true;
      queueWrite.valid := true;
      queueWrite.entry := tailEntry;
      queueWrite.row := head.row;
      queueWrite.seq := head.seq;
      if head.row = 0 then
        if hit then
          increment[hitSlot] := true;
        else
          hitSlot := freeSlot;
          increment[freeSlot] := true;
          for y: Row do
            assert !d.slots[freeSlot].pending[y] "ownership: slot released with a write pending";
            dut.slots[freeSlot].fresh[y] := true;
          end;
          dut.slots[freeSlot].valid := true;
          dut.slots[freeSlot].tag := head.tile;
          dut.slots[freeSlot].count := 0;
          dut.slots[freeSlot].clearValue := d.clearValue;
        endif;
        if ref.passes[head.seq].fresh then
          ref.passes[head.seq].clearValue := d.clearValue;
        endif;
        dut.passes[tailEntry].valid := true;
        dut.passes[tailEntry].slot := hitSlot;
        dut.passes[tailEntry].seq := head.seq;
        dut.passes[tailEntry].written := 1;
        dut.passes[tailEntry].joined := 0;
        dut.passTail := (d.passTail + 1) % ENTRIES;
      else
        dut.passes[tailEntry].written := d.passes[tailEntry].written + 1;
      endif;
    endif;
  endif;

  -- pending-pass counts, one update per cycle
  for s: Slot do
    if increment[s] | decrement[s] then
      if increment[s] & !d.slots[s].valid then
        next := 1;
      else
        next := d.slots[s].count;
        if increment[s] then
          next := next + 1;
        endif;
        if decrement[s] then
          assert next > 0 "ownership: done on a slot with no pending pass";
          next := next - 1;
        endif;
      endif;
      if MUTANT = 1 & decrement[s] & d.slots[s].count = 1 then
        next := 0;
      endif;
      if next = 0 & !(HOLD_FOR_WAITING_PASS & Waiting(d.slots[s].tag) > 0) then
        FreeSlot(s);
      else
        dut.slots[s].count := next;
      endif;
    endif;
  end;

  -- output packer
  take := d.out.valid & blendReady;
  arrive := enable & d.s4.valid;
  if arrive then
    group.valid := true;
    group.seq := d.s4.seq;
    group.row := d.s4.row;
    group.tile := ref.passes[d.s4.seq].tile;
  else
    ClearOutput(group);
  endif;
  assert d.out.valid | !d.skid.valid "packer: skid entry without an output entry";
  if take | !d.out.valid then
    if d.skid.valid then
      dut.out := d.skid;
      dut.skid := group;
    else
      dut.out := group;
      ClearOutput(dut.skid);
    endif;
  elsif arrive then
    assert !d.skid.valid "packer: group lost, both entries full";
    dut.skid := group;
  endif;
  if MUTANT = 5 then
    dut.full := d.out.valid & d.skid.valid;
  else
    dut.full := dut.out.valid & dut.skid.valid;
  endif;

  -- blend unit
  if take then
    assert d.out.seq = env.expectSeq & d.out.row = env.expectRow "order: group out of depth order";
    if d.out.row = ROWS - 1 then
      env.expectRow := 0;
      env.expectSeq := (env.expectSeq + 1) % SEQS;
      assert env.doneCount < DONES "model limit: DONES too small";
      env.dones[env.doneCount] := d.out.tile;
      env.doneCount := env.doneCount + 1;
    else
      env.expectRow := env.expectRow + 1;
    endif;
  endif;

  -- write-back
  if arrive then
    assert d.slots[d.s4.slot].valid & d.slots[d.s4.slot].tag = ref.passes[d.s4.seq].tile
      "ownership: write-back into a slot of another tile";
    assert d.slots[d.s4.slot].pending[d.s4.row] "write-back with no write pending";
    dut.store[d.s4.slot][d.s4.row].fresh := false;
    undefine dut.store[d.s4.slot][d.s4.row].clearValue;
    dut.store[d.s4.slot][d.s4.row].tile := ref.passes[d.s4.seq].tile;
    dut.store[d.s4.slot][d.s4.row].lag := ref.passes[d.s4.seq].lag;
    dut.slots[d.s4.slot].pending[d.s4.row] := false;
    if d.s4.row = ROWS - 1 then
      undefine ref.passes[d.s4.seq];
      ref.passes[d.s4.seq].valid := false;
    endif;
  endif;

  -- join
  joinPass := d.passes[d.joinEntry];
  join := enable & d.shadeCount > 0 & joinPass.valid;
  if join then
    join := joinPass.joined < ROWS & joinPass.written > joinPass.joined;
  endif;
  if join then
    joinRow := joinPass.joined;
    if MUTANT != 2 then
      join := !d.slots[joinPass.slot].pending[joinRow];
    endif;
    join := join & !(queueWrite.valid & queueWrite.entry = d.joinEntry);
  endif;
  if join then
    assert d.slots[joinPass.slot].valid & d.slots[joinPass.slot].tag = ref.passes[joinPass.seq].tile
      "ownership: row read from a slot of another tile";
    assert !(arrive & d.s4.slot = joinPass.slot & d.s4.row = joinRow)
      "write-pending set and cleared at one edge";
    dut.slots[joinPass.slot].fresh[joinRow] := false;
    dut.slots[joinPass.slot].pending[joinRow] := true;
    dut.passes[d.joinEntry].joined := joinRow + 1;
    if joinRow = ROWS - 1 then
      dut.joinEntry := (d.joinEntry + 1) % ENTRIES;
    endif;
  endif;

  -- survival-mask queue macro
  if join then
    queueAddress.valid := true;
    queueAddress.entry := d.joinEntry;
    undefine queueAddress.slot;
    undefine queueAddress.row;
  elsif !enable then
    queueAddress := d.queueHeld;
  else
    ClearAddress(queueAddress);
  endif;
  dut.queueHeld := queueAddress;
  if queueAddress.valid then
    dut.queueOut := d.queue[queueAddress.entry];
    dut.queueOutBad := queueWrite.valid & queueWrite.entry = queueAddress.entry;
  else
    undefine dut.queueOut;
    dut.queueOutBad := false;
  endif;
  if queueWrite.valid then
    dut.queue[queueWrite.entry][queueWrite.row] := queueWrite.seq;
  endif;

  -- value banks and fragment-mask macro
  if (enable | MUTANT = 3) & d.s1.valid then
    bankAddress.valid := true;
    bankAddress.slot := d.s1.slot;
    bankAddress.row := d.s1.row;
    undefine bankAddress.entry;
  elsif enable | MUTANT = 3 then
    ClearAddress(bankAddress);
  else
    bankAddress := d.bankHeld;
  endif;
  dut.bankHeld := bankAddress;
  if bankAddress.valid then
    dut.bankOut := d.store[bankAddress.slot][bankAddress.row];
    dut.bankOutBad := arrive & d.s4.slot = bankAddress.slot & d.s4.row = bankAddress.row;
  else
    undefine dut.bankOut;
    dut.bankOutBad := false;
  endif;

  -- lane pipeline
  if enable then
    dut.s4 := d.s3;
    dut.s3 := d.s2;
    if d.s2.valid then
      CheckBase(d.s2, d.bankOut, d.bankOutBad, d.clearValue);
      undefine dut.s3.entry;
      undefine dut.s3.fresh;
      undefine dut.s3.clearValue;
    endif;
    dut.s2 := d.s1;
    freeEntry := false;
    if d.s1.valid then
      assert !d.queueOutBad "data: survival mask read at the edge of a write to its word";
      assert !isundefined(d.queueOut[d.s1.row]) & d.queueOut[d.s1.row] = d.s1.seq
        "data: survival mask of another group";
      freeEntry := d.s1.row = ROWS - 1 & MUTANT != 4;
    endif;
    if join & joinRow = ROWS - 1 & MUTANT = 4 then
      freeEntry := true;
    endif;
    if freeEntry then
      oldest := (d.passTail + ENTRIES - d.passCount) % ENTRIES;
      undefine dut.passes[oldest];
      dut.passes[oldest].valid := false;
      undefine dut.queue[oldest];
    endif;
    if join then
      dut.s1.valid := true;
      dut.s1.slot := joinPass.slot;
      dut.s1.row := joinRow;
      dut.s1.entry := d.joinEntry;
      dut.s1.seq := joinPass.seq;
      dut.s1.fresh := d.slots[joinPass.slot].fresh[joinRow];
      if d.slots[joinPass.slot].fresh[joinRow] then
        dut.s1.clearValue := d.slots[joinPass.slot].clearValue;
      else
        undefine dut.s1.clearValue;
      endif;
    else
      ClearStage(dut.s1);
    endif;
  else
    freeEntry := false;
  endif;
  if popDepth then
    if head.row = 0 then
      dut.passCount := d.passCount + 1;
    endif;
  endif;
  if freeEntry then
    dut.passCount := dut.passCount - 1;
  endif;

  -- depth port and reference, after the pipeline has used this cycle's values
  if depthIn.valid then
    newGroup.row := env.depthRow;
    if env.depthRow = 0 then
      assert !ref.passes[env.nextSeq].valid "model limit: SEQS too small";
      newGroup.tile := depthIn.tile;
      newGroup.seq := env.nextSeq;
      Age(depthIn.tile);
      ref.passes[env.nextSeq].valid := true;
      ref.passes[env.nextSeq].tile := depthIn.tile;
      ref.passes[env.nextSeq].lag := 0;
      ref.passes[env.nextSeq].fresh := oldRefCount = 0;
      undefine ref.passes[env.nextSeq].clearValue;
      assert oldRefCount < COUNT_MAX + 2 "model limit: reference count";
      ref.count[depthIn.tile] := ref.count[depthIn.tile] + 1;
      env.depthTile := depthIn.tile;
      env.depthSeq := env.nextSeq;
      env.nextSeq := (env.nextSeq + 1) % SEQS;
    else
      undefine newGroup.tile;
      newGroup.seq := env.depthSeq;
    endif;
    if env.depthRow = ROWS - 1 then
      env.depthRow := 0;
      undefine env.depthTile;
      undefine env.depthSeq;
    else
      env.depthRow := env.depthRow + 1;
    endif;
  endif;

  -- depth input buffer
  if popDepth then
    dut.depthBuffer[0] := d.depthBuffer[1];
    undefine dut.depthBuffer[1];
    dut.depthCount := d.depthCount - 1;
  endif;
  if depthIn.valid then
    dut.depthBuffer[dut.depthCount] := newGroup;
    dut.depthCount := dut.depthCount + 1;
  endif;
  dut.depthReady := dut.depthCount <= 1;

  -- shade input buffer
  dut.shadeCount := d.shadeCount + (shadeIn ? 1 : 0) - (join ? 1 : 0);
  dut.shadeReady := dut.shadeCount <= 1;

  -- CLEAR_VALUE core copy
  if toggleClear then
    dut.clearValue := 1 - d.clearValue;
  endif;

  Canonical();
end;


startstate "reset"
begin
  undefine dut;
  dut.depthCount := 0;
  dut.depthReady := true;
  dut.shadeCount := 0;
  dut.shadeReady := true;
  for s: Slot do
    FreeSlot(s);
  end;
  dut.clearValue := 0;
  dut.doneValid := false;
  dut.doneError := false;
  for e: Entry do
    dut.passes[e].valid := false;
  end;
  dut.passTail := 0;
  dut.passCount := 0;
  dut.joinEntry := 0;
  ClearAddress(dut.queueHeld);
  dut.queueOutBad := false;
  ClearStage(dut.s1);
  ClearStage(dut.s2);
  ClearStage(dut.s3);
  ClearStage(dut.s4);
  ClearAddress(dut.bankHeld);
  dut.bankOutBad := false;
  ClearOutput(dut.out);
  ClearOutput(dut.skid);
  dut.full := false;

  undefine env;
  env.depthRow := 0;
  env.nextSeq := 0;
  env.doneCount := 0;
  env.expectSeq := 0;
  env.expectRow := 0;

  undefine ref;
  for t: Tile do
    ref.count[t] := 0;
  end;
  for q: Seq do
    ref.passes[q].valid := false;
  end;
end;


-- One edge. The neighbours pick their inputs freely within the handshake
-- rules. The blend unit raises ready only with valid, which costs nothing
-- since ready without valid changes no state, and it is the receiver that
-- the back-pressure rules must not deadlock.
ruleset t: Tile; shade: boolean; ready: boolean; done: boolean; toggle: boolean do
  rule "edge, depth unit sends the first group of a pass"
    env.depthRow = 0 & dut.depthReady
    & (!shade | dut.shadeReady)
    & (!ready | dut.out.valid)
    & (!done | env.doneCount > 0)
    & (!toggle | CLEAR_CHANGES)
  ==>
  var depthIn: DepthInput;
  begin
    depthIn.valid := true;
    depthIn.tile := t;
    Clock(depthIn, shade, ready, done, toggle);
  end;
end;

ruleset send: boolean; shade: boolean; ready: boolean; done: boolean; toggle: boolean do
  rule "edge"
    (!send | (env.depthRow != 0 & dut.depthReady))
    & (!shade | dut.shadeReady)
    & (!ready | dut.out.valid)
    & (!done | env.doneCount > 0)
    & (!toggle | CLEAR_CHANGES)
  ==>
  var depthIn: DepthInput;
  begin
    depthIn.valid := send;
    undefine depthIn.tile;
    Clock(depthIn, shade, ready, done, toggle);
  end;
end;


invariant "ownership: a tile holds at most one slot"
  forall a: Slot do forall b: Slot do
    a = b | !dut.slots[a].valid | !dut.slots[b].valid | dut.slots[a].tag != dut.slots[b].tag
  end end;

-- the reference counts at the ports, the slots at the tag match and the
-- done compare
invariant "ownership: pending-pass count matches the passes sent and done"
  forall t: Tile do
    ref.count[t] + (dut.doneValid & dut.doneTile = t ? 1 : 0)
      = SlotCount(t) + Waiting(t)
  end;

invariant "ownership: a waiting pass that merges into stored color finds its tile held"
  forall i: 0..1 do
    i >= dut.depthCount | dut.depthBuffer[i].row != 0
    | ref.passes[dut.depthBuffer[i].seq].fresh
    | HeldSlot(dut.depthBuffer[i].tile)
  end;

liveness "deadlock: the block can always drain with cooperating neighbours"
  !CHECK_PROGRESS
  | dut.depthCount = 0 & dut.shadeCount = 0 & dut.passCount = 0
  & !dut.s1.valid & !dut.s2.valid & !dut.s3.valid & !dut.s4.valid
  & !dut.out.valid & !dut.doneValid & env.doneCount = 0 & env.depthRow = 0
  & forall s: Slot do !dut.slots[s].valid end;
