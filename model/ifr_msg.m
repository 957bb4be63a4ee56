-- Ring stop message model

const
  -- Broken variant to check, 0 for the design as specified. 1 drops the
  -- hold between the directions, 2 completes the directory on queueing,
  -- 3 matches acks on txn alone, 4 puts acks in their own slot alone,
  -- 5 sends nothing for a local update, 6 installs nothing for a local
  -- unicast fill, 7 lets directory completions leave out of order.
  FAULT: 0;

  FLITS: 3;
  QUEUE_DEPTH: 2;
  UNIT_DEPTH: 2;
  CORE_DEPTH: 2;
  SLOT_DEPTH: 4;
  TXNS: 1;

type
  Dir: scalarset(2);
  Src: scalarset(2);
  Core: scalarset(2);
  Line: scalarset(2);
  Txn: 0..TXNS-1;
  Op: enum { FILL, UPDATE, INVAL };
  Stamp: 0..FLITS;
  Byte: 0..1;

  Flit: record
    op: Op;
    bcast: boolean;
    line: Line;
    src: Src;
    txn: Txn;
    local: boolean;
    core: Core;
    stamp: Stamp;
    dir: Dir;
  end;

  Data: array [Byte] of Stamp;

  Entry: record
    busy: boolean;
    src: Src;
    txn: Txn;
    bank_done: boolean;
    dir_done: boolean;
  end;

  Done: record
    pending: array [Core] of boolean;
    acked: boolean;
    dir: Dir;
  end;

  Slot: record
    src: Src;
    txn: Txn;
  end;

  Broadcast: record
    out: boolean;
    line: Line;
    stamp: Stamp;
    required: boolean;
  end;

var
  -- Local queues, one per ring direction
  queue: array [Dir] of array [0..QUEUE_DEPTH-1] of Flit;
  queue_count: array [Dir] of 0..QUEUE_DEPTH;

  -- Issued flits waiting in the bank and the directory half
  bank_fifo: array [0..UNIT_DEPTH-1] of Flit;
  bank_count: 0..UNIT_DEPTH;
  dir_fifo: array [0..UNIT_DEPTH-1] of Flit;
  dir_count: 0..UNIT_DEPTH;

  -- Directory completions waiting on core acceptance
  done_fifo: array [0..UNIT_DEPTH-1] of Done;
  done_count: 0..UNIT_DEPTH;

  -- Core port queues, each entry a line address
  core_fifo: array [Core] of array [0..CORE_DEPTH-1] of Line;
  core_count: array [Core] of 0..CORE_DEPTH;

  -- Ack tracker, one entry per direction
  tracker: array [Dir] of Entry;

  -- Own ack slots on their way to this stop
  slots: array [Dir] of array [0..SLOT_DEPTH-1] of Slot;
  slot_count: array [Dir] of 0..SLOT_DEPTH;

  -- Bank lines and the reference bank in arrival order
  bank_valid: array [Line] of boolean;
  bank_data: array [Line] of Data;
  ref_valid: array [Line] of boolean;
  ref_data: array [Line] of Data;

  -- Directory set of one way
  dir_valid: boolean;
  dir_line: Line;
  dir_sharer: array [Core] of boolean;

  -- Core copies and the arrival stamp of the fill that gave each
  holds: array [Core] of array [Line] of boolean;
  held_since: array [Core] of array [Line] of Stamp;

  -- Sources and their outstanding broadcasts
  bcast: array [Src] of array [Txn] of Broadcast;
  sent: Stamp;

-- Queue order

-- Both lines fall in one bank set and one directory set, so every older
-- flit in the other queue holds the head.
function OlderWaiting(d: Dir): boolean;
begin
  return exists o: Dir do
    o != d & exists i: 0..QUEUE_DEPTH-1 do
      i < queue_count[o] & queue[o][i].stamp < queue[d][0].stamp
    end
  end;
end;

function OlderUnprocessed(f: Flit): boolean;
begin
  return exists o: Dir do
    exists i: 0..QUEUE_DEPTH-1 do
      i < queue_count[o] & queue[o][i].stamp < f.stamp
    end
  end;
end;

function Quiescent(): boolean;
begin
  return bank_count = 0 & dir_count = 0 & done_count = 0
    & (forall d: Dir do
         queue_count[d] = 0 & slot_count[d] = 0 & !tracker[d].busy
       end)
    & (forall c: Core do core_count[c] = 0 end)
    & (forall s: Src do forall t: Txn do !bcast[s][t].out end end);
end;

-- Bank table

procedure ApplyBank(var valid: boolean; var data: Data; f: Flit);
begin
  switch f.op
  case FILL:
    valid := true;
    for b: Byte do
      data[b] := f.stamp;
    end;
  case UPDATE:
    if valid then
      data[0] := f.stamp;
    end;
  case INVAL:
    valid := false;
    undefine data;
  end;
end;

-- Directory table

function DirHit(f: Flit): boolean;
begin
  return dir_valid & dir_line = f.line;
end;

function InstallSkipped(f: Flit): boolean;
begin
  return FAULT = 6 & !f.bcast;
end;

function Targets(f: Flit; c: Core): boolean;
begin
  if f.op = FILL & f.local then
    return !InstallSkipped(f) & !DirHit(f) & dir_valid & dir_sharer[c];
  end;
  if FAULT = 5 & f.op = UPDATE & f.local then
    return false;
  end;
  return DirHit(f) & dir_sharer[c];
end;

function TargetLine(f: Flit): Line;
begin
  if f.op = FILL & f.local then
    return dir_line;
  end;
  return f.line;
end;

-- Completion and acks

function Finished(i: 0..UNIT_DEPTH-1): boolean;
begin
  return forall c: Core do !done_fifo[i].pending[c] end;
end;

procedure RetireDone();
var
  i: 0..UNIT_DEPTH;
begin
  i := 0;
  while i < done_count do
    if Finished(i) & (i = 0 | FAULT = 7) then
      if done_fifo[i].acked then
        assert tracker[done_fifo[i].dir].busy "directory completion without a tracker entry";
        assert !tracker[done_fifo[i].dir].dir_done "directory completion given twice";
        tracker[done_fifo[i].dir].dir_done := true;
      end;
      for j: 0..UNIT_DEPTH-2 do
        if j >= i & j + 1 < done_count then
          done_fifo[j] := done_fifo[j+1];
        end;
      end;
      done_count := done_count - 1;
      undefine done_fifo[done_count];
    else
      i := i + 1;
    end;
  end;
end;

function Ready(d: Dir): boolean;
begin
  return tracker[d].busy & tracker[d].bank_done & tracker[d].dir_done;
end;

procedure AckLeaves(s: Src; t: Txn);
var
  line: Line;
  stamp: Stamp;
begin
  if !bcast[s][t].out then
    error "ack for a broadcast that is not outstanding";
  end;

  -- Check that every older copy has gone
  line := bcast[s][t].line;
  stamp := bcast[s][t].stamp;
  if bcast[s][t].required then
    for c: Core do
      if holds[c][line] & held_since[c][line] < stamp then
        error "ack left while a core still holds the line";
      end;
    end;
  end;

  undefine bcast[s][t];
  bcast[s][t].out := false;
end;

procedure FreeEntry(d: Dir);
begin
  undefine tracker[d];
  tracker[d].busy := false;
end;

-- Sources

procedure Send(d: Dir; var f: Flit);
begin
  sent := sent + 1;
  f.stamp := sent;
  f.dir := d;
  queue[d][queue_count[d]] := f;
  queue_count[d] := queue_count[d] + 1;
  ApplyBank(ref_valid[f.line], ref_data[f.line], f);

  -- Launch the own slot behind a broadcast
  if f.bcast then
    assert slot_count[d] < SLOT_DEPTH "model slot queue too small";
    slots[d][slot_count[d]].src := f.src;
    slots[d][slot_count[d]].txn := f.txn;
    slot_count[d] := slot_count[d] + 1;
    bcast[f.src][f.txn].out := true;
    bcast[f.src][f.txn].line := f.line;
    bcast[f.src][f.txn].stamp := sent;
    bcast[f.src][f.txn].required := f.op != FILL | !f.local;
  end;
end;

ruleset s: Src; d: Dir; l: Line; op: Op; t: Txn do
  rule "send remote broadcast"
    sent < FLITS & queue_count[d] < QUEUE_DEPTH & !bcast[s][t].out
  ==>
  var
    f: Flit;
  begin
    f.op := op;
    f.bcast := true;
    f.src := s;
    f.line := l;
    f.txn := t;
    f.local := false;
    Send(d, f);
  end;
end;

ruleset s: Src; d: Dir; l: Line; c: Core; op: Op; t: Txn do
  rule "send local broadcast"
    op != INVAL & sent < FLITS & queue_count[d] < QUEUE_DEPTH
    & !bcast[s][t].out
  ==>
  var
    f: Flit;
  begin
    f.op := op;
    f.bcast := true;
    f.src := s;
    f.line := l;
    f.txn := t;
    f.local := true;
    f.core := c;
    Send(d, f);
  end;
end;

ruleset d: Dir; l: Line; c: Core do
  rule "send local unicast fill"
    sent < FLITS & queue_count[d] < QUEUE_DEPTH
  ==>
  var
    f: Flit;
  begin
    f.op := FILL;
    f.bcast := false;
    f.line := l;
    f.local := true;
    f.core := c;
    Send(d, f);
  end;
end;

-- Issue

ruleset d: Dir do
  rule "issue"
    queue_count[d] > 0 & bank_count < UNIT_DEPTH & dir_count < UNIT_DEPTH
    & (!queue[d][0].bcast | !tracker[d].busy)
    & (FAULT = 1 | !OlderWaiting(d))
  ==>
  var
    f: Flit;
  begin
    f := queue[d][0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count[d] then
        queue[d][i] := queue[d][i+1];
      end;
    end;
    queue_count[d] := queue_count[d] - 1;
    undefine queue[d][queue_count[d]];

    -- Reserve the ack entry
    if f.bcast then
      tracker[d].busy := true;
      tracker[d].src := f.src;
      tracker[d].txn := f.txn;
      tracker[d].bank_done := false;
      tracker[d].dir_done := false;
    end;

    bank_fifo[bank_count] := f;
    bank_count := bank_count + 1;
    dir_fifo[dir_count] := f;
    dir_count := dir_count + 1;
  end;
end;

-- Bank

rule "bank"
  bank_count > 0
==>
var
  f: Flit;
begin
  f := bank_fifo[0];
  for i: 0..UNIT_DEPTH-2 do
    if i + 1 < bank_count then
      bank_fifo[i] := bank_fifo[i+1];
    end;
  end;
  bank_count := bank_count - 1;
  undefine bank_fifo[bank_count];

  if OlderUnprocessed(f) then
    error "bank passed an older flit to its set";
  end;

  ApplyBank(bank_valid[f.line], bank_data[f.line], f);

  if f.bcast then
    assert tracker[f.dir].busy "bank completion without a tracker entry";
    assert !tracker[f.dir].bank_done "bank completion given twice";
    tracker[f.dir].bank_done := true;
  end;
end;

-- Directory

rule "directory"
  dir_count > 0 & done_count < UNIT_DEPTH
  & (forall c: Core do
       Targets(dir_fifo[0], c) -> core_count[c] < CORE_DEPTH
     end)
==>
var
  f: Flit;
  line: Line;
begin
  f := dir_fifo[0];
  if OlderUnprocessed(f) then
    error "directory passed an older flit to its set";
  end;

  -- Queue the invalidates
  done_fifo[done_count].acked := f.bcast;
  done_fifo[done_count].dir := f.dir;
  for c: Core do
    done_fifo[done_count].pending[c] := false;
    if Targets(f, c) then
      line := TargetLine(f);
      core_fifo[c][core_count[c]] := line;
      core_count[c] := core_count[c] + 1;
      done_fifo[done_count].pending[c] := FAULT != 2;
    end;
  end;
  done_count := done_count + 1;

  -- Update the entry
  if f.op = INVAL then
    if DirHit(f) then
      dir_valid := false;
      undefine dir_line;
      for c: Core do
        dir_sharer[c] := false;
      end;
    end;
  elsif f.op = FILL & f.local then
    holds[f.core][f.line] := true;
    held_since[f.core][f.line] := f.stamp;
    if !InstallSkipped(f) then
      if DirHit(f) then
        dir_sharer[f.core] := true;
      else
        cover "directory victim" dir_valid;
        dir_valid := true;
        dir_line := f.line;
        for c: Core do
          dir_sharer[c] := c = f.core;
        end;
      end;
    end;
  end;

  for i: 0..UNIT_DEPTH-2 do
    if i + 1 < dir_count then
      dir_fifo[i] := dir_fifo[i+1];
    end;
  end;
  dir_count := dir_count - 1;
  undefine dir_fifo[dir_count];

  RetireDone();
end;

-- Cores

ruleset c: Core do
  rule "core accepts"
    core_count[c] > 0
  ==>
  var
    line: Line;
    found: boolean;
  begin
    line := core_fifo[c][0];
    for i: 0..CORE_DEPTH-2 do
      if i + 1 < core_count[c] then
        core_fifo[c][i] := core_fifo[c][i+1];
      end;
    end;
    core_count[c] := core_count[c] - 1;
    undefine core_fifo[c][core_count[c]];

    holds[c][line] := false;
    undefine held_since[c][line];

    -- Clear the oldest completion that waits on this core
    found := false;
    for i: 0..UNIT_DEPTH-1 do
      if !found & i < done_count then
        if done_fifo[i].pending[c] then
          done_fifo[i].pending[c] := false;
          found := true;
        end;
      end;
    end;
    if !found & FAULT != 2 then
      error "invalidate accepted that no flit waits for";
    end;

    RetireDone();
  end;
end;

-- Ack slots

ruleset d: Dir do
  rule "own slot passes"
    slot_count[d] > 0
  ==>
  var
    slot: Slot;
  begin
    slot := slots[d][0];
    for i: 0..SLOT_DEPTH-2 do
      if i + 1 < slot_count[d] then
        slots[d][i] := slots[d][i+1];
      end;
    end;
    slot_count[d] := slot_count[d] - 1;
    undefine slots[d][slot_count[d]];

    -- Merge a ready ack into a matching slot
    if Ready(d) & tracker[d].txn = slot.txn
       & (FAULT = 3 | tracker[d].src = slot.src) then
      cover "ack in its own slot" true;
      AckLeaves(slot.src, slot.txn);
      FreeEntry(d);
    else
      cover "own slot passes before its ack" bcast[slot.src][slot.txn].out;
    end;
  end;

  -- The ring leaves empty slots often enough for late acks.
  rule "empty slot passes"
    Ready(d)
  ==>
  begin
    if FAULT != 4 then
      cover "ack in an empty slot" true;
      AckLeaves(tracker[d].src, tracker[d].txn);
      FreeEntry(d);
    end;
  end;
end;

-- Rounds

-- Start a new round of flits once everything has drained, keeping the
-- bank, directory and core state. Data of earlier rounds is renamed 0 so
-- that stamps can be reused.
rule "next round"
  sent = FLITS & Quiescent()
==>
begin
  for l: Line do
    if bank_valid[l] != ref_valid[l] then
      error "bank valid bit differs from arrival order";
    end;
    if bank_valid[l] then
      if bank_data[l] != ref_data[l] then
        error "bank data differs from arrival order";
      end;
      for b: Byte do
        bank_data[l][b] := 0;
        ref_data[l][b] := 0;
      end;
    end;
  end;

  for c: Core do
    for l: Line do
      if holds[c][l] then
        held_since[c][l] := 0;
      end;
    end;
  end;

  sent := 0;
end;

startstate "reset"
begin
  undefine queue;
  undefine bank_fifo;
  undefine dir_fifo;
  undefine done_fifo;
  undefine core_fifo;
  undefine slots;
  undefine bank_data;
  undefine ref_data;
  undefine dir_line;
  undefine held_since;
  undefine tracker;
  undefine bcast;

  for d: Dir do
    queue_count[d] := 0;
    slot_count[d] := 0;
    tracker[d].busy := false;
  end;
  bank_count := 0;
  dir_count := 0;
  done_count := 0;

  for l: Line do
    bank_valid[l] := false;
    ref_valid[l] := false;
  end;
  dir_valid := false;
  for c: Core do
    core_count[c] := 0;
    dir_sharer[c] := false;
    for l: Line do
      holds[c][l] := false;
    end;
  end;

  for s: Src do
    for t: Txn do
      bcast[s][t].out := false;
    end;
  end;
  sent := 0;
end;

-- Properties

cover "head held by an older flit"
  exists d: Dir do queue_count[d] > 0 & OlderWaiting(d) end;

cover "broadcast waits for a tracker entry"
  exists d: Dir do
    queue_count[d] > 0 & queue[d][0].bcast & tracker[d].busy
  end;

cover "directory waits on a full core queue"
  dir_count > 0
  & exists c: Core do
      Targets(dir_fifo[0], c) & core_count[c] = CORE_DEPTH
    end;

cover "ack waits on a core"
  exists i: 0..UNIT_DEPTH-1 do
    i < done_count & done_fifo[i].acked
    & exists c: Core do done_fifo[i].pending[c] end
  end;

invariant "directory records every core copy"
  forall c: Core do
    forall l: Line do
      holds[c][l] ->
        (dir_valid & dir_line = l & dir_sharer[c])
        | exists i: 0..CORE_DEPTH-1 do
            i < core_count[c] & core_fifo[c][i] = l
          end
    end
  end;
