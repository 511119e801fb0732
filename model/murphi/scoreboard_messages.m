-- Tile scoreboard as message handlers, each unit stepping on its own

const
  SLOTS: 2;
  TILES: 3;
  ROWS: 2;
  ENTRIES: 3;             -- pass FIFO depth, in passes
  COUNT_MAX: 3;           -- pending-pass count at which a hit waits
  DEPTH_BUFFER: 2;        -- depth input, groups
  SHADE_BUFFER: 2;        -- shade input, groups
  IN_FLIGHT: 3;            -- merges read and not yet written back, more than a pass
  PACKER: 2;              -- output register and skid entry
  SEQS: 8;
  LAG_MAX: 5;
  DONES: 6;

  -- proposed change, false gives the specification as written
  HOLD_FOR_WAITING_PASS: true;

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
  DepthIndex: 0..DEPTH_BUFFER-1;
  DepthCount: 0..DEPTH_BUFFER;
  ShadeCount: 0..SHADE_BUFFER;
  FlightIndex: 0..IN_FLIGHT-1;
  FlightCount: 0..IN_FLIGHT;
  PackerIndex: 0..PACKER-1;
  PackerCount: 0..PACKER;
  DoneIndex: 0..DONES-1;
  DoneCount: 0..DONES;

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
    slot: Slot;
    seq: Seq;
    written: Rows;
    joined: Rows;
  end;

  Merge: record
    slot: Slot;
    row: Row;
    seq: Seq;
  end;

  Output: record
    seq: Seq;
    row: Row;
    tile: Tile;
  end;

  ReferencePass: record
    valid: boolean;
    tile: Tile;
    lag: Lag;
    fresh: boolean;
    clearValue: ClearValue;
  end;

var
  -- block
  depthBuffer: array [DepthIndex] of Group;
  depthCount: DepthCount;
  shadeCount: ShadeCount;
  slots: array [Slot] of SlotState;
  clearValue: ClearValue;
  passes: array [Entry] of PassEntry;
  passCount: Entries;
  inFlight: array [FlightIndex] of Merge;
  flightCount: FlightCount;
  store: array [Slot] of array [Row] of Value;
  packer: array [PackerIndex] of Output;
  packerCount: PackerCount;

  -- neighbours
  depthRow: Row;
  depthTile: Tile;
  depthSeq: Seq;
  nextSeq: Seq;
  blendReady: boolean;
  expectSeq: Seq;
  expectRow: Row;
  dones: array [DoneIndex] of Tile;
  doneCount: DoneCount;

  -- reference
  refCount: array [Tile] of RefCount;
  refPasses: array [Seq] of ReferencePass;


function HeldSlot(t: Tile): boolean;
begin
  return exists s: Slot do slots[s].valid & slots[s].tag = t end;
end;

function SlotCount(t: Tile): RefCount;
var n: RefCount;
begin
  n := 0;
  for s: Slot do
    if slots[s].valid & slots[s].tag = t then
      n := slots[s].count;
    endif;
  end;
  return n;
end;

-- first groups of tile t in the depth input
function Waiting(t: Tile): DepthCount;
var n: DepthCount;
begin
  n := 0;
  for i: DepthIndex do
    if i < depthCount then
      if depthBuffer[i].row = 0 & depthBuffer[i].tile = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure FreeSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].valid := false;
  for y: Row do
    slots[s].pending[y] := false;
    undefine store[s][y];
  end;
end;

-- A new pass of tile t moves every older merge of t one step back
procedure Age(t: Tile);
begin
  for q: Seq do
    if refPasses[q].valid & refPasses[q].tile = t then
      assert refPasses[q].lag < LAG_MAX - 1 "model limit: LAG_MAX too small";
      refPasses[q].lag := refPasses[q].lag + 1;
    endif;
  end;
  for s: Slot do
    for y: Row do
      if !isundefined(store[s][y].fresh) then
        if store[s][y].tile = t & store[s][y].lag < LAG_MAX then
          store[s][y].lag := store[s][y].lag + 1;
        endif;
      endif;
    end;
  end;
end;

procedure ShiftSeq(var q: Seq; k: Seq);
begin
  if !isundefined(q) then
    q := (q + SEQS - k) % SEQS;
  endif;
end;

-- Renumber passes so that the oldest one not yet taken by the blend unit
-- is 0, and flip clear values so that the core copy is 0
procedure Canonical();
var k: Seq; old: array [Seq] of ReferencePass;
begin
  k := expectSeq;
  if k != 0 then
    for i: DepthIndex do
      ShiftSeq(depthBuffer[i].seq, k);
    end;
    for e: Entry do
      ShiftSeq(passes[e].seq, k);
    end;
    for i: FlightIndex do
      ShiftSeq(inFlight[i].seq, k);
    end;
    for i: PackerIndex do
      ShiftSeq(packer[i].seq, k);
    end;
    ShiftSeq(depthSeq, k);
    ShiftSeq(nextSeq, k);
    ShiftSeq(expectSeq, k);
    old := refPasses;
    for q: Seq do
      refPasses[(q + SEQS - k) % SEQS] := old[q];
    end;
  endif;

  if clearValue = 1 then
    clearValue := 0;
    for s: Slot do
      if slots[s].valid then
        slots[s].clearValue := 1 - slots[s].clearValue;
      endif;
    end;
    for q: Seq do
      if refPasses[q].valid & !isundefined(refPasses[q].clearValue) then
        refPasses[q].clearValue := 1 - refPasses[q].clearValue;
      endif;
    end;
  endif;
end;


startstate "reset"
begin
  undefine depthBuffer;
  depthCount := 0;
  shadeCount := 0;
  for s: Slot do
    FreeSlot(s);
  end;
  clearValue := 0;
  undefine passes;
  passCount := 0;
  undefine inFlight;
  flightCount := 0;
  undefine packer;
  packerCount := 0;

  depthRow := 0;
  undefine depthTile;
  undefine depthSeq;
  nextSeq := 0;
  blendReady := false;
  expectSeq := 0;
  expectRow := 0;
  undefine dones;
  doneCount := 0;

  for t: Tile do
    refCount[t] := 0;
  end;
  for q: Seq do
    undefine refPasses[q];
    refPasses[q].valid := false;
  end;
end;


-- depth unit

ruleset t: Tile do
  rule "depth: first group of a pass of t"
    depthRow = 0 & depthCount < DEPTH_BUFFER
  ==>
  begin
    assert !refPasses[nextSeq].valid "model limit: SEQS too small";
    assert refCount[t] < COUNT_MAX + 2 "model limit: reference count";
    Age(t);
    refPasses[nextSeq].valid := true;
    refPasses[nextSeq].tile := t;
    refPasses[nextSeq].lag := 0;
    refPasses[nextSeq].fresh := refCount[t] = 0;
    undefine refPasses[nextSeq].clearValue;
    refCount[t] := refCount[t] + 1;

    depthBuffer[depthCount].row := 0;
    depthBuffer[depthCount].tile := t;
    depthBuffer[depthCount].seq := nextSeq;
    depthCount := depthCount + 1;

    depthTile := t;
    depthSeq := nextSeq;
    nextSeq := (nextSeq + 1) % SEQS;
    depthRow := 1 % ROWS;
  end;
end;

rule "depth: next group of the pass"
  depthRow != 0 & depthCount < DEPTH_BUFFER
==>
begin
  depthBuffer[depthCount].row := depthRow;
  undefine depthBuffer[depthCount].tile;
  depthBuffer[depthCount].seq := depthSeq;
  depthCount := depthCount + 1;
  if depthRow = ROWS - 1 then
    depthRow := 0;
    undefine depthTile;
    undefine depthSeq;
  else
    depthRow := depthRow + 1;
  endif;
end;


-- shader

rule "shade: group"
  shadeCount < SHADE_BUFFER
==>
begin
  shadeCount := shadeCount + 1;
end;


-- scoreboard: depth head, tag match on the first group

rule "scoreboard: depth group"
  depthCount > 0
==>
var
  head: Group;
  hit: boolean;
  hitSlot: Slot;
  freeFound: boolean;
  freeSlot: Slot;
  accept: boolean;
  tail: Entry;
begin
  head := depthBuffer[0];
  if head.row = 0 then
    hit := false;
    freeFound := false;
    for s: Slot do
      if slots[s].valid & slots[s].tag = head.tile then
        hit := true;
        hitSlot := s;
      endif;
      if !slots[s].valid & !freeFound then
        freeFound := true;
        freeSlot := s;
      endif;
    end;
    if hit then
      accept := slots[hitSlot].count < COUNT_MAX;
    else
      accept := freeFound;
    endif;
    accept := accept & passCount < ENTRIES;
    if accept then
      if hit then
        slots[hitSlot].count := slots[hitSlot].count + 1;
      else
        hitSlot := freeSlot;
        for y: Row do
          if !slots[freeSlot].pending[y] then
          else
            error "ownership: slot allocated with a write pending";
          endif;
          slots[freeSlot].fresh[y] := MUTANT != 2;
        end;
        slots[freeSlot].valid := true;
        slots[freeSlot].tag := head.tile;
        slots[freeSlot].count := 1;
        slots[freeSlot].clearValue := clearValue;
      endif;
      if refPasses[head.seq].fresh then
        refPasses[head.seq].clearValue := clearValue;
      endif;
      passes[passCount].slot := hitSlot;
      passes[passCount].seq := head.seq;
      passes[passCount].written := 1;
      passes[passCount].joined := 0;
      passCount := passCount + 1;
    endif;
  else
    assert passCount > 0 "order: depth group without its pass";
    tail := passCount - 1;
    assert passes[tail].seq = head.seq & passes[tail].written = head.row
      "order: depth group out of order";
    passes[tail].written := passes[tail].written + 1;
    accept := true;
  endif;

  if accept then
    for i: DepthIndex do
      if i + 1 < depthCount then
        depthBuffer[i] := depthBuffer[i+1];
      else
        undefine depthBuffer[i];
      endif;
    end;
    depthCount := depthCount - 1;
  endif;
end;


-- scoreboard: join and read issue

rule "scoreboard: join"
  shadeCount > 0 & passCount > 0 & flightCount < IN_FLIGHT
==>
var
  p: PassEntry;
  y: Row;
  r: ReferencePass;
  base: Value;
begin
  p := passes[0];
  if p.written > p.joined then
    y := p.joined;
    if MUTANT = 1 | !slots[p.slot].pending[y] then
      r := refPasses[p.seq];
      assert slots[p.slot].valid & slots[p.slot].tag = r.tile
        "ownership: row read from a slot of another tile";

      -- read: a fresh row comes from the slot's clear value
      if slots[p.slot].fresh[y] then
        base.fresh := true;
        base.clearValue := slots[p.slot].clearValue;
      else
        base := store[p.slot][y];
      endif;
      if r.fresh then
        assert !isundefined(base.fresh) & base.fresh
          "data: first pass since allocation merged into stored color";
        assert base.clearValue = r.clearValue "data: fresh row with the wrong clear value";
      else
        assert !isundefined(base.fresh) "data: row read before it was ever written";
        assert !base.fresh "data: pass merged into the clear value, stored color lost";
        assert base.tile = r.tile "ownership: row of another tile merged";
        assert base.lag = r.lag + 1 "data: row read before the previous pass of its tile was written";
      endif;

      slots[p.slot].fresh[y] := false;
      slots[p.slot].pending[y] := true;
      inFlight[flightCount].slot := p.slot;
      inFlight[flightCount].row := y;
      inFlight[flightCount].seq := p.seq;
      flightCount := flightCount + 1;
      shadeCount := shadeCount - 1;

      -- the entry leaves once its last row has read its survival mask
      if y = ROWS - 1 | (MUTANT = 3 & y = 0) then
        for e: Entry do
          if e + 1 < passCount then
            passes[e] := passes[e+1];
          else
            undefine passes[e];
          endif;
        end;
        passCount := passCount - 1;
      else
        passes[0].joined := y + 1;
      endif;
    endif;
  endif;
end;


-- lanes: merge written back and sent to the packer

rule "lanes: write-back"
  flightCount > 0 & packerCount < PACKER & (MUTANT != 4 | blendReady)
==>
var
  m: Merge;
  r: ReferencePass;
begin
  m := inFlight[0];
  r := refPasses[m.seq];
  assert slots[m.slot].valid & slots[m.slot].tag = r.tile
    "ownership: write-back into a slot of another tile";
  if !slots[m.slot].pending[m.row] then
    error "write-back with no write pending";
  endif;
  store[m.slot][m.row].fresh := false;
  undefine store[m.slot][m.row].clearValue;
  store[m.slot][m.row].tile := r.tile;
  store[m.slot][m.row].lag := r.lag;
  slots[m.slot].pending[m.row] := false;

  packer[packerCount].seq := m.seq;
  packer[packerCount].row := m.row;
  packer[packerCount].tile := r.tile;
  packerCount := packerCount + 1;

  if m.row = ROWS - 1 then
    undefine refPasses[m.seq];
    refPasses[m.seq].valid := false;
  endif;

  for i: FlightIndex do
    if i + 1 < flightCount then
      inFlight[i] := inFlight[i+1];
    else
      undefine inFlight[i];
    endif;
  end;
  flightCount := flightCount - 1;
end;


-- blend unit, which raises ready only after it sees valid

rule "blend: ready"
  !blendReady & packerCount > 0
==>
begin
  blendReady := true;
end;

rule "blend: not ready"
  blendReady
==>
begin
  blendReady := false;
end;

rule "blend: take group"
  blendReady & packerCount > 0
==>
var o: Output;
begin
  o := packer[0];
  assert o.seq = expectSeq & o.row = expectRow "order: group out of depth order";
  for i: PackerIndex do
    if i + 1 < packerCount then
      packer[i] := packer[i+1];
    else
      undefine packer[i];
    endif;
  end;
  packerCount := packerCount - 1;
  if o.row = ROWS - 1 then
    assert doneCount < DONES "model limit: DONES too small";
    dones[doneCount] := o.tile;
    doneCount := doneCount + 1;
    expectRow := 0;
    expectSeq := (expectSeq + 1) % SEQS;
    Canonical();
  else
    expectRow := expectRow + 1;
  endif;
end;

rule "blend: done"
  doneCount > 0
==>
var
  t: Tile;
  hit: boolean;
begin
  t := dones[0];
  for i: DoneIndex do
    if i + 1 < doneCount then
      dones[i] := dones[i+1];
    else
      undefine dones[i];
    endif;
  end;
  doneCount := doneCount - 1;
  assert refCount[t] > 0 "neighbour: done for a pass never sent";
  refCount[t] := refCount[t] - 1;

  hit := false;
  for s: Slot do
    if slots[s].valid & slots[s].tag = t then
      hit := true;
      if slots[s].count = 0 then
        error "ownership: done on a slot with no pending pass";
      endif;
      slots[s].count := slots[s].count - 1;
      if slots[s].count = 0 & !(HOLD_FOR_WAITING_PASS & Waiting(t) > 0) then
        FreeSlot(s);
      endif;
    endif;
  end;
  if !hit then
    error "ownership: done for a tile that holds no slot";
  endif;
end;


-- configuration

rule "apb: new CLEAR_VALUE reaches the core"
  true
==>
begin
  clearValue := 1 - clearValue;
  Canonical();
end;


invariant "ownership: a tile holds at most one slot"
  forall a: Slot do forall b: Slot do
    a = b | !slots[a].valid | !slots[b].valid | slots[a].tag != slots[b].tag
  end end;

invariant "ownership: pending-pass count matches the passes sent and done"
  forall t: Tile do
    refCount[t] = SlotCount(t) + Waiting(t)
  end;

invariant "ownership: a waiting pass that merges into stored color finds its tile held"
  forall i: DepthIndex do
    i >= depthCount | depthBuffer[i].row != 0
    | refPasses[depthBuffer[i].seq].fresh
    | HeldSlot(depthBuffer[i].tile)
  end;

liveness "deadlock: the block can always drain with cooperating neighbours"
  depthCount = 0 & shadeCount = 0 & passCount = 0 & flightCount = 0
  & packerCount = 0 & doneCount = 0 & depthRow = 0
  & forall s: Slot do !slots[s].valid end;
