-- Ring stop pipeline model

const
  -- Broken variant to check, 0 for the design as specified. 1 drops the
  -- hold between the directions, 2 the bank's same-set hold, 3 writes the
  -- tag copy that the table names, 4 leaves queued writes out of the
  -- same-set hold, 5 issues without a free ack entry, 6 drops the
  -- directory's same-set hold, 7 lets core 1 wait for the acks to leave.
  FAULT: 0;

  FLITS: 3;
  QUEUE_DEPTH: 2;
  TRACK: 2;
  UNIT_DEPTH: 2;
  WRITE_DEPTH: 2;
  CORE_DEPTH: 1;
  DONE_DEPTH: 1;

  -- Pipeline slots for stages 7 to 10
  STAGES: 4;
  LAST: STAGES - 1;

type
  Dir: scalarset(2);
  Tag: 0..1;
  Set: 0..2;
  Way: 0..1;
  Copy: 0..1;
  Bit: 0..1;
  Core: 0..1;
  Op: enum { FILL, UPDATE, INVAL };
  Stamp: 0..FLITS;
  EntryIndex: 0..TRACK-1;
  Stage: 0..LAST;

  -- Bank bit, half bit and tag bit of the line. Lines of half 0 fall in
  -- bank set 0, and lines of half 1 in bank set 1 or 2 by their tag bit.
  -- The directory set is the tag bit.
  Flit: record
    op: Op;
    bank: Bit;
    half: Bit;
    tag: Tag;
    local: boolean;
    core: Core;
    stamp: Stamp;
    dir: Dir;
    entry: EntryIndex;
  end;

  Input: record
    busy: boolean;
    flit: Flit;
  end;

  Cell: record
    written: boolean;
    tag: Tag;
  end;

  Row: array [Way] of Cell;

  BankSlot: record
    busy: boolean;
    flit: Flit;
    writes: boolean;
    way: Way;
    install: boolean;
    row: Row;
    valid_clear: boolean;
  end;

  WriteEntry: record
    set: Set;
    way: Way;
    value: Stamp;
    dir: Dir;
    entry: EntryIndex;
  end;

  DirEntry: record
    valid: boolean;
    other_bank: Bit;
    sharer: array [Core] of boolean;
  end;

  DirSlot: record
    busy: boolean;
    flit: Flit;
    target: array [Core] of boolean;
    writes: boolean;
    next: DirEntry;
  end;

  Done: record
    pending: array [Core] of boolean;
    dir: Dir;
    entry: EntryIndex;
  end;

  TrackEntry: record
    busy: boolean;
    bank_done: boolean;
    dir_done: boolean;
  end;

var
  -- Ring inputs of this cycle
  input: array [Dir] of Input;

  -- Local queues and issue
  queue: array [Dir] of array [0..QUEUE_DEPTH-1] of Flit;
  queue_count: array [Dir] of 0..QUEUE_DEPTH;
  pointer: Dir;
  tracker: array [Dir] of array [EntryIndex] of TrackEntry;

  -- Bank 0
  bank_queue: array [0..UNIT_DEPTH-1] of Flit;
  bank_queue_count: 0..UNIT_DEPTH;
  bank_stage: array [Stage] of BankSlot;
  write_queue: array [0..WRITE_DEPTH-1] of WriteEntry;
  write_count: 0..WRITE_DEPTH;
  line_valid: array [Set] of array [Way] of boolean;
  replace: array [Set] of Way;
  live: array [Set] of Copy;
  tags: array [Copy] of array [Set] of Row;
  data: array [Set] of array [Way] of Stamp;

  -- Directory half 0
  dir_queue: array [0..UNIT_DEPTH-1] of Flit;
  dir_queue_count: 0..UNIT_DEPTH;
  dir_stage: array [Stage] of DirSlot;
  directory: array [Tag] of DirEntry;
  done_queue: array [0..DONE_DEPTH-1] of Done;
  done_count: 0..DONE_DEPTH;
  core_count: array [Core] of 0..CORE_DEPTH;

  -- Reference state in processing order
  latest: array [Set] of Row;
  ref_valid: array [Set] of array [Way] of boolean;
  ref_replace: array [Set] of Way;
  ref_tag: array [Set] of array [Way] of Tag;
  ref_data: array [Set] of array [Way] of Stamp;
  ref_directory: array [Tag] of DirEntry;

  sent: 0..FLITS;
  stamp: Stamp;

-- Address fields

function BankSet(f: Flit): Set;
begin
  if f.half = 0 then
    return 0;
  end;
  return 1 + f.tag;
end;

function SameBankSet(a: Flit; b: Flit): boolean;
begin
  return a.bank = b.bank & BankSet(a) = BankSet(b);
end;

function SameDirSet(a: Flit; b: Flit): boolean;
begin
  return a.half = b.half & a.tag = b.tag;
end;

function UsesBank(f: Flit): boolean;
begin
  return f.bank = 0;
end;

function UsesHalf(f: Flit): boolean;
begin
  return f.half = 0;
end;

function RowsEqual(a: Row; b: Row): boolean;
begin
  return forall w: Way do
    a[w].written = b[w].written & (a[w].written -> a[w].tag = b[w].tag)
  end;
end;

function EntriesEqual(a: DirEntry; b: DirEntry): boolean;
begin
  return a.valid = b.valid
    & (a.valid -> a.other_bank = b.other_bank
                  & forall c: Core do a.sharer[c] = b.sharer[c] end);
end;

-- Issue rule

function Held(d: Dir): boolean;
begin
  if FAULT = 1 then
    return false;
  end;
  return exists o: Dir do
    o != d & exists i: 0..QUEUE_DEPTH-1 do
      i < queue_count[o]
      & queue[o][i].stamp < queue[d][0].stamp
      & (SameBankSet(queue[o][i], queue[d][0])
         | SameDirSet(queue[o][i], queue[d][0]))
    end
  end;
end;

function FreeEntry(d: Dir): boolean;
begin
  return exists e: EntryIndex do !tracker[d][e].busy end;
end;

function Eligible(d: Dir): boolean;
begin
  return queue_count[d] > 0
    & !Held(d)
    & (FAULT = 5 | FreeEntry(d))
    & (UsesBank(queue[d][0]) -> bank_queue_count < UNIT_DEPTH)
    & (UsesHalf(queue[d][0]) -> dir_queue_count < UNIT_DEPTH);
end;

function Apart(a: Flit; b: Flit): boolean;
begin
  return a.bank != b.bank & a.half != b.half;
end;

-- Completion

procedure Complete(d: Dir; e: EntryIndex; bank: boolean);
begin
  assert tracker[d][e].busy "completion for a free tracker entry";
  if bank then
    assert !tracker[d][e].bank_done "bank completion given twice";
    tracker[d][e].bank_done := true;
  else
    assert !tracker[d][e].dir_done "directory completion given twice";
    tracker[d][e].dir_done := true;
  end;
end;

-- Order check

-- Look for an older flit to the same set that the unit has yet to read,
-- in the inputs, the local queues or behind it in the unit's own queue.
function OlderUpstream(f: Flit; bank: boolean): boolean;
begin
  if bank & exists i: 0..UNIT_DEPTH-1 do
       i < bank_queue_count & bank_queue[i].stamp < f.stamp
       & SameBankSet(bank_queue[i], f)
     end then
    return true;
  end;
  if !bank & exists i: 0..UNIT_DEPTH-1 do
       i < dir_queue_count & dir_queue[i].stamp < f.stamp
       & SameDirSet(dir_queue[i], f)
     end then
    return true;
  end;
  return exists d: Dir do
    (input[d].busy & input[d].flit.stamp < f.stamp
     & (bank -> SameBankSet(input[d].flit, f))
     & (!bank -> SameDirSet(input[d].flit, f)))
    | exists i: 0..QUEUE_DEPTH-1 do
        i < queue_count[d] & queue[d][i].stamp < f.stamp
        & (bank -> SameBankSet(queue[d][i], f))
        & (!bank -> SameDirSet(queue[d][i], f))
      end
  end;
end;

-- Bank lookup at stage 6

procedure BankRead(f: Flit);
var
  set: Set;
  row: Row;
  slot: BankSlot;
  hit: boolean;
  way: Way;
begin
  set := BankSet(f);
  row := tags[live[set]][set];

  if OlderUpstream(f, true) then
    error "bank set processed out of arrival order";
  end;

  -- Check that the read sees every earlier change of the set
  for w: Way do
    if line_valid[set][w] != ref_valid[set][w] then
      error "bank read a stale valid bit";
    end;
    if line_valid[set][w] then
      if !row[w].written | row[w].tag != ref_tag[set][w] then
        error "bank read a stale tag";
      end;
      if data[set][w] != ref_data[set][w] then
        error "bank read stale data";
      end;
    end;
  end;
  if replace[set] != ref_replace[set] then
    error "bank read a stale replacement bit";
  end;

  -- Look the line up
  hit := false;
  for w: Way do
    if line_valid[set][w] & row[w].tag = f.tag then
      hit := true;
      way := w;
    end;
  end;

  slot.busy := true;
  slot.flit := f;
  slot.row := row;
  slot.writes := false;
  slot.install := false;
  slot.valid_clear := false;
  switch f.op
  case FILL:
    if !hit then
      if !line_valid[set][0] then
        way := 0;
      elsif !line_valid[set][1] then
        way := 1;
      else
        way := replace[set];
      end;
      slot.install := true;
      slot.row[way].written := true;
      slot.row[way].tag := f.tag;
    end;
    slot.writes := true;
    slot.way := way;
  case UPDATE:
    if hit then
      slot.writes := true;
      slot.way := way;
    end;
  case INVAL:
    if hit then
      slot.valid_clear := true;
      slot.way := way;
    end;
  end;

  -- Apply the flit to the reference
  if slot.writes then
    ref_valid[set][slot.way] := true;
    ref_tag[set][slot.way] := f.tag;
    ref_data[set][slot.way] := f.stamp;
    if f.op = FILL then
      ref_replace[set] := 1 - slot.way;
    end;
  end;
  if slot.valid_clear then
    ref_valid[set][slot.way] := false;
  end;

  bank_stage[0] := slot;
end;

-- Directory lookup at stage 6

procedure DirRead(f: Flit);
var
  set: Tag;
  old: DirEntry;
  slot: DirSlot;
  hit: boolean;
begin
  set := f.tag;
  old := directory[set];

  if OlderUpstream(f, false) then
    error "directory set processed out of arrival order";
  end;

  if !EntriesEqual(old, ref_directory[set]) then
    error "directory read a stale entry";
  end;

  hit := old.valid & old.other_bank = f.bank;
  slot.busy := true;
  slot.flit := f;
  slot.writes := false;
  slot.next := old;
  for c: Core do
    slot.target[c] := false;
  end;

  if f.op = INVAL then
    if hit then
      for c: Core do
        slot.target[c] := old.sharer[c];
        slot.next.sharer[c] := false;
      end;
      slot.next.valid := false;
      slot.writes := true;
    end;
  elsif f.op = FILL & f.local then
    if hit then
      slot.next.sharer[f.core] := true;
    else
      -- Invalidate the victim's sharers
      cover "directory victim" old.valid;
      if old.valid then
        for c: Core do
          slot.target[c] := old.sharer[c];
        end;
      end;
      slot.next.valid := true;
      slot.next.other_bank := f.bank;
      for c: Core do
        slot.next.sharer[c] := c = f.core;
      end;
    end;
    slot.writes := true;
  elsif hit then
    for c: Core do
      slot.target[c] := old.sharer[c];
    end;
  end;

  if !slot.next.valid then
    undefine slot.next.other_bank;
    undefine slot.next.sharer;
  end;
  ref_directory[set] := slot.next;

  dir_stage[0] := slot;
end;

-- Round

function Quiescent(): boolean;
begin
  return bank_queue_count = 0 & write_count = 0 & dir_queue_count = 0
    & done_count = 0
    & (forall s: Stage do !bank_stage[s].busy & !dir_stage[s].busy end)
    & (forall c: Core do core_count[c] = 0 end)
    & (forall d: Dir do
         !input[d].busy & queue_count[d] = 0
         & forall e: EntryIndex do !tracker[d][e].busy end
       end);
end;

-- Inputs

-- Lines of bank 0 and half 0 take every kind of flit. Lines of bank 0 in
-- half 1 take updates alone, which read the data macros and may miss, and
-- lines of half 0 in bank 1 take invalidates and local fills.
function Offered(op: Op; bank: Bit; half: Bit; local: boolean): boolean;
begin
  if bank = 0 & half = 0 then
    return local -> op = FILL;
  end;
  if bank = 0 & half = 1 then
    return op = UPDATE & !local;
  end;
  if bank = 1 & half = 0 then
    return op = INVAL & !local | op = FILL & local;
  end;
  return false;
end;

ruleset d: Dir; op: Op; bank: Bit; half: Bit; t: Tag; local: boolean; c: Core do
  rule "flit arrives"
    !input[d].busy & sent < FLITS
    & queue_count[d] < QUEUE_DEPTH
    & Offered(op, bank, half, local)
    & (!local -> c = 0)
  ==>
  begin
    input[d].busy := true;
    input[d].flit.op := op;
    input[d].flit.bank := bank;
    input[d].flit.half := half;
    input[d].flit.tag := t;
    input[d].flit.local := local;
    if local then
      input[d].flit.core := c;
    end;
    input[d].flit.stamp := stamp + 1;
    input[d].flit.dir := d;
    sent := sent + 1;
  end;
end;

-- Clock edge

-- Core 0 is always ready. Core 1 and the ack slots are chosen each cycle,
-- and each choice is offered only where it can change the next state.
ruleset ready: boolean; slot_free: boolean do
  rule "clock"
    (ready -> core_count[1] > 0)
    & (slot_free -> exists d: Dir do
                      exists e: EntryIndex do
                        tracker[d][e].busy & tracker[d][e].bank_done
                        & tracker[d][e].dir_done
                      end
                    end)
  ==>
  var
    accept: array [Core] of boolean;
    release: array [Dir] of array [EntryIndex] of boolean;
    found: boolean;
    head: Flit;
    pending: boolean;
    read6: boolean;
    read_line: boolean;
    last: BankSlot;
    line_write: boolean;
    quiet: boolean;
    direct: boolean;
    drain: boolean;
    push: boolean;
    copy: Copy;
    completions: 0..3;
    written: WriteEntry;
    retire: boolean;
    leave10: boolean;
    left: boolean;
    move9: boolean;
    full: boolean;
    move: array [Stage] of boolean;
    dir_read: boolean;
    go: array [Dir] of boolean;
    both: boolean;
    f: Flit;
    e: EntryIndex;
  begin
    -- Decide the core transfers
    for c: Core do
      accept[c] := core_count[c] > 0 & (c = 0 | ready);
    end;
    if FAULT = 7 then
      accept[1] := accept[1]
        & forall d: Dir do
            forall e: EntryIndex do !tracker[d][e].busy end
          end;
    end;

    -- Pick the ack that leaves in each direction
    for d: Dir do
      found := false;
      for i: EntryIndex do
        release[d][i] := false;
        if slot_free & !found & tracker[d][i].busy
           & tracker[d][i].bank_done & tracker[d][i].dir_done then
          release[d][i] := true;
          found := true;
        end;
      end;
    end;

    -- Bank stage 6 decision
    read6 := false;
    read_line := false;
    if bank_queue_count > 0 then
      head := bank_queue[0];
      pending := false;
      for s: Stage do
        if bank_stage[s].busy then
          if BankSet(bank_stage[s].flit) = BankSet(head) then
            pending := true;
          end;
        end;
      end;
      for i: 0..WRITE_DEPTH-1 do
        if i < write_count & FAULT != 4 then
          if write_queue[i].set = BankSet(head) then
            pending := true;
          end;
        end;
      end;
      read6 := (FAULT = 2 | !pending)
        & !(head.op = UPDATE & write_count = WRITE_DEPTH);
      read_line := read6 & head.op = UPDATE;
      cover "bank head held by its set" pending;
      -- Count this cover at one write queue entry alone, because two
      -- entries cannot fill within one round.
      cover "update held by a full write queue"
        WRITE_DEPTH > 1
        | !pending & head.op = UPDATE & write_count = WRITE_DEPTH;
    end;

    -- Bank stage 10 and the data macros
    last := bank_stage[LAST];
    line_write := last.busy & last.writes;
    quiet := last.busy & !last.writes;
    direct := line_write & write_count = 0 & !read_line;
    drain := write_count > 0 & !read_line & !quiet;
    push := line_write & (write_count > 0 | read_line);
    if push & !drain & write_count = WRITE_DEPTH then
      error "bank write queue overflow";
    end;
    cover "write queued behind an update read" push & read_line;
    cover "queue drain waits for a quiet completion" quiet & write_count > 0;
    completions := 0;
    if direct | quiet then
      completions := completions + 1;
    end;
    if drain then
      completions := completions + 1;
    end;
    if completions > 1 then
      error "bank reports two completions in one cycle";
    end;

    -- Choose the tag copy to write
    if last.busy & last.install then
      -- Write copy 0 in a cycle without a tag read. Either copy is safe then.
      copy := 0;
      if read6 then
        copy := 1 - live[BankSet(head)];
      end;
      if FAULT = 3 then
        copy := live[BankSet(last.flit)];
      end;
      if read6 then
        if copy = live[BankSet(head)] then
          error "tag copy read and written in one cycle";
        end;
      end;
      cover "tag write beside a tag read" read6;
    end;

    -- Directory stage 10 and the completion queue
    retire := false;
    if done_count > 0 then
      retire := forall c: Core do !done_queue[0].pending[c] end;
    end;
    leave10 := false;
    full := false;
    if dir_stage[LAST].busy then
      if done_count = 0 then
        leave10 := true;
      elsif retire | done_count < DONE_DEPTH then
        leave10 := true;
      else
        full := true;
      end;
    end;

    -- Directory stage 9 stalls on a full core queue
    move9 := false;
    if dir_stage[2].busy then
      move9 := (!dir_stage[LAST].busy | leave10)
        & forall c: Core do
            dir_stage[2].target[c] -> core_count[c] < CORE_DEPTH
          end;
    end;
    cover "directory stage 9 held by a full core queue"
      dir_stage[2].busy & !move9 & (!dir_stage[LAST].busy | leave10);
    cover "completion queue full" full;
    move[LAST] := leave10;
    move[2] := move9;
    move[1] := dir_stage[1].busy & (!dir_stage[2].busy | move9);
    move[0] := dir_stage[0].busy & (!dir_stage[1].busy | move[1]);

    -- Directory stage 6 decision
    dir_read := false;
    if dir_queue_count > 0 & (!dir_stage[0].busy | move[0]) then
      dir_read := true;
      if FAULT != 6 then
        for s: Stage do
          if dir_stage[s].busy then
            if dir_stage[s].flit.tag = dir_queue[0].tag then
              dir_read := false;
            end;
          end;
        end;
      end;
    end;

    -- Issue up to two heads
    for d: Dir do
      go[d] := Eligible(d);
      if queue_count[d] > 0 then
        cover "head held by an older flit" Held(d);
        cover "head waits for a tracker entry" !FreeEntry(d);
      end;
    end;
    both := forall d: Dir do go[d] end;
    if both then
      for d: Dir do
        for o: Dir do
          if o != d & !Apart(queue[d][0], queue[o][0]) then
            if queue[d][0].stamp < queue[o][0].stamp then
              go[o] := false;
            elsif queue[d][0].stamp = queue[o][0].stamp & pointer = d then
              go[o] := false;
            end;
          end;
        end;
      end;
      cover "two heads issue together" forall d: Dir do go[d] end;

      -- Move the pointer only when it broke a tie
      for d: Dir do
        for o: Dir do
          if o != d & !go[o] & pointer = d
             & queue[d][0].stamp = queue[o][0].stamp then
            pointer := o;
            cover "pointer breaks a tie" true;
          end;
        end;
      end;
    end;

    -- Apply the core transfers
    for c: Core do
      if accept[c] then
        core_count[c] := core_count[c] - 1;
        found := false;
        for i: 0..DONE_DEPTH-1 do
          if !found & i < done_count then
            if done_queue[i].pending[c] then
              done_queue[i].pending[c] := false;
              found := true;
            end;
          end;
        end;
        if !found & dir_stage[LAST].busy then
          if dir_stage[LAST].target[c] then
            dir_stage[LAST].target[c] := false;
            found := true;
          end;
        end;
        assert found "invalidate accepted that no flit waits for";
      end;
    end;

    -- Release the acks
    for d: Dir do
      for i: EntryIndex do
        if release[d][i] then
          undefine tracker[d][i];
          tracker[d][i].busy := false;
        end;
      end;
    end;

    -- Retire a directory completion
    left := false;
    if retire then
      Complete(done_queue[0].dir, done_queue[0].entry, false);
      left := true;
      for i: 0..DONE_DEPTH-1 do
        if i + 1 < done_count then
          done_queue[i] := done_queue[i+1];
        end;
      end;
      done_count := done_count - 1;
      undefine done_queue[done_count];
    end;

    -- Write back the entry and queue the completion
    if leave10 then
      f := dir_stage[LAST].flit;
      if dir_stage[LAST].writes then
        directory[f.tag] := dir_stage[LAST].next;
      end;
      pending := exists c: Core do dir_stage[LAST].target[c] end;
      if !pending & !left & done_count = 0 then
        Complete(f.dir, f.entry, false);
      else
        assert done_count < DONE_DEPTH "completion queue overflow";
        for c: Core do
          done_queue[done_count].pending[c] := dir_stage[LAST].target[c];
        end;
        done_queue[done_count].dir := f.dir;
        done_queue[done_count].entry := f.entry;
        done_count := done_count + 1;
      end;
      undefine dir_stage[LAST];
      dir_stage[LAST].busy := false;
    end;

    -- Push the invalidates of stage 9
    if move9 then
      for c: Core do
        if dir_stage[2].target[c] then
          core_count[c] := core_count[c] + 1;
        end;
      end;
    end;

    -- Advance the directory stages
    for s := LAST to 1 by -1 do
      if move[s-1] then
        dir_stage[s] := dir_stage[s-1];
        undefine dir_stage[s-1];
        dir_stage[s-1].busy := false;
      end;
    end;

    if dir_read then
      f := dir_queue[0];
      for i: 0..UNIT_DEPTH-1 do
        if i + 1 < dir_queue_count then
          dir_queue[i] := dir_queue[i+1];
        end;
      end;
      dir_queue_count := dir_queue_count - 1;
      undefine dir_queue[dir_queue_count];
      DirRead(f);
    end;

    -- Apply bank stage 10
    if last.busy then
      f := last.flit;
      if last.writes then
        line_valid[BankSet(f)][last.way] := true;
        if f.op = FILL then
          replace[BankSet(f)] := 1 - last.way;
        end;
      end;
      if last.valid_clear then
        line_valid[BankSet(f)][last.way] := false;
      end;
      if last.install then
        tags[copy][BankSet(f)] := last.row;
        live[BankSet(f)] := copy;
        latest[BankSet(f)] := last.row;
      end;
    end;

    -- Write the data macros or queue the write
    if drain then
      written := write_queue[0];
      data[written.set][written.way] := written.value;
      Complete(written.dir, written.entry, true);
      for i: 0..WRITE_DEPTH-1 do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i+1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_queue[write_count];
    end;
    if direct then
      data[BankSet(last.flit)][last.way] := last.flit.stamp;
    end;
    if direct | quiet then
      Complete(last.flit.dir, last.flit.entry, true);
    end;
    if push then
      write_queue[write_count].set := BankSet(last.flit);
      write_queue[write_count].way := last.way;
      write_queue[write_count].value := last.flit.stamp;
      write_queue[write_count].dir := last.flit.dir;
      write_queue[write_count].entry := last.flit.entry;
      write_count := write_count + 1;
    end;

    -- Advance the bank stages
    for s := LAST to 1 by -1 do
      bank_stage[s] := bank_stage[s-1];
    end;
    undefine bank_stage[0];
    bank_stage[0].busy := false;

    if read6 then
      for i: 0..UNIT_DEPTH-1 do
        if i + 1 < bank_queue_count then
          bank_queue[i] := bank_queue[i+1];
        end;
      end;
      bank_queue_count := bank_queue_count - 1;
      undefine bank_queue[bank_queue_count];
      BankRead(head);
    end;

    -- Issue to the bank and the directory half
    for d: Dir do
      if go[d] then
        f := queue[d][0];
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < queue_count[d] then
            queue[d][i] := queue[d][i+1];
          end;
        end;
        queue_count[d] := queue_count[d] - 1;
        undefine queue[d][queue_count[d]];

        -- Reserve the ack entry at issue
        found := false;
        for i: EntryIndex do
          if !found & !tracker[d][i].busy then
            e := i;
            found := true;
          end;
        end;
        if !found then
          error "ack tracker overflow";
        end;
        tracker[d][e].busy := true;
        tracker[d][e].bank_done := !UsesBank(f);
        tracker[d][e].dir_done := !UsesHalf(f);
        f.entry := e;

        if UsesBank(f) then
          bank_queue[bank_queue_count] := f;
          bank_queue_count := bank_queue_count + 1;
        end;
        if UsesHalf(f) then
          dir_queue[dir_queue_count] := f;
          dir_queue_count := dir_queue_count + 1;
        end;
      end;
    end;

    -- Take the inputs into the local queues
    if exists d: Dir do input[d].busy end then
      stamp := stamp + 1;
    end;
    for d: Dir do
      if input[d].busy then
        queue[d][queue_count[d]] := input[d].flit;
        queue_count[d] := queue_count[d] + 1;
        undefine input[d];
        input[d].busy := false;
      end;
    end;
  end;
end;

-- Restart

procedure Reset();
begin
  undefine input;
  undefine queue;
  undefine tracker;
  undefine bank_queue;
  undefine bank_stage;
  undefine write_queue;
  undefine tags;
  undefine latest;
  undefine ref_tag;
  undefine dir_queue;
  undefine dir_stage;
  undefine directory;
  undefine ref_directory;
  undefine done_queue;

  for d: Dir do
    input[d].busy := false;
    queue_count[d] := 0;
    for e: EntryIndex do
      tracker[d][e].busy := false;
    end;
  end;
  for d: Dir do
    pointer := d;
  end;

  bank_queue_count := 0;
  write_count := 0;
  for s: Stage do
    bank_stage[s].busy := false;
    dir_stage[s].busy := false;
  end;
  for s: Set do
    replace[s] := 0;
    ref_replace[s] := 0;
    live[s] := 0;
    for w: Way do
      line_valid[s][w] := false;
      ref_valid[s][w] := false;
      data[s][w] := 0;
      ref_data[s][w] := 0;
      latest[s][w].written := false;
      for c: Copy do
        tags[c][s][w].written := false;
      end;
    end;
  end;

  dir_queue_count := 0;
  done_count := 0;
  for t: Tag do
    directory[t].valid := false;
    ref_directory[t].valid := false;
  end;
  for c: Core do
    core_count[c] := 0;
  end;

  sent := 0;
  stamp := 0;
end;

-- Check the outcome once everything has drained, then start again from
-- reset.
rule "restart"
  sent = FLITS & Quiescent()
==>
begin
  for s: Set do
    for w: Way do
      if line_valid[s][w] != ref_valid[s][w] then
        error "bank valid bit differs from the reference";
      end;
      if line_valid[s][w] then
        if data[s][w] != ref_data[s][w] then
          error "bank data differs from the reference";
        end;
        if tags[live[s]][s][w].tag != ref_tag[s][w] then
          error "bank tag differs from the reference";
        end;
      end;
    end;
  end;
  for t: Tag do
    if !EntriesEqual(directory[t], ref_directory[t]) then
      error "directory entry differs from the reference";
    end;
  end;

  Reset();
end;

startstate "reset"
begin
  Reset();
end;

-- Properties

invariant "live copy names the latest tag row"
  forall s: Set do
    RowsEqual(tags[live[s]][s], latest[s])
  end;
