-- ============================================================================
-- bank_pipeline.m : one bank pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The model is checked at several sizes, each made by replacing the first
-- five constants below.
const
  ROW_COUNT        : 2;
  BRANCH_COUNT     : 2;
  SEQUENCE_COUNT   : 2;
  WORK_LIMIT       : 3;
  OPEN_DEPTH       : 1;
  RETRY_LIMIT      : 1;
  COALESCER_DEPTH  : 2;
  FIFO_DEPTH       : 3;
  STAGE_COUNT      : 5;
  STALL_LIMIT      : 5;

-- Rows are numbered, not symmetric, because the low bit of the row selects
-- the macro set as at 4 banks.
type
  Row       : 0..ROW_COUNT - 1;
  MacroSet  : 0..1;
  Branch    : scalarset(BRANCH_COUNT);
  Sequence  : scalarset(SEQUENCE_COUNT);
  Retry     : 0..RETRY_LIMIT;
  Stage     : 0..STAGE_COUNT - 1;
  Mask      : array[Branch] of boolean;

  Context : record
    sequence : Sequence;
    retry    : Retry;
  end;

  RowState : record
    pending : Mask;
    nack    : Mask;
    context : Context;
  end;

  Kind      : enum { OPEN, UPDATE, SCAN };
  ReplyKind : enum { COMPLETION, NACK_STATUS, REQUEST_ERROR };

  Reply : record
    kind     : ReplyKind;
    row      : Row;
    sequence : Sequence;
    retry    : Retry;
    nacked   : boolean;
  end;

  Replicate : record
    row      : Row;
    sequence : Sequence;
    mask     : Mask;
  end;

  OpenEntry : record
    row      : Row;
    sequence : Sequence;
    mask     : Mask;
  end;

  CoalescerEntry : record
    row      : Row;
    sequence : Sequence;
    ack      : Mask;
    nack     : Mask;
  end;

  Outcome : record
    row          : RowState;
    hasReply     : boolean;
    reply        : Reply;
    hasReplicate : boolean;
    replicate    : Replicate;
  end;

  Operation : record
    kind          : Kind;
    row           : Row;
    sequence      : Sequence;
    ack           : Mask;
    nack          : Mask;
    expired       : boolean;
    readPending   : Mask;
    readNack      : Mask;
    readContext   : Context;
    wasOpen       : boolean;
    pending       : Mask;
    nackRow       : Mask;
    context       : Context;
    writesContext : boolean;
    hasReply      : boolean;
    reply         : Reply;
    hasReplicate  : boolean;
    replicate     : Replicate;
    expect        : Outcome;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory          : array[Row] of RowState;
  busy            : array[Stage] of boolean;
  stage           : array[Stage] of Operation;

  openQueue       : array[0..OPEN_DEPTH - 1] of OpenEntry;
  openCount       : 0..OPEN_DEPTH;
  coalescer       : array[0..COALESCER_DEPTH - 1] of CoalescerEntry;
  coalescerCount  : 0..COALESCER_DEPTH;
  scanHeld        : boolean;
  scanRow         : Row;
  scanExpired     : boolean;

  fifoCount       : 0..FIFO_DEPTH;
  replicateFull   : boolean;
  stall           : 0..STALL_LIMIT;

  -- reference state, applied in issue order
  reference       : array[Row] of RowState;
  owed            : array[Row] of boolean;

-- ----------------------------------------------------------------------------
-- Masks
-- ----------------------------------------------------------------------------

function isZero(m: Mask): boolean;
begin
  return forall b: Branch do !m[b] end;
end;

function sameMask(a: Mask; b: Mask): boolean;
begin
  return forall x: Branch do a[x] = b[x] end;
end;

function clearMask(): Mask;
var m: Mask;
begin
  for b: Branch do m[b] := false; end;
  return m;
end;

function setOf(r: Row): MacroSet;
begin
  return r % 2;
end;

function sameReply(a: Reply; b: Reply): boolean;
begin
  if a.kind != b.kind | a.row != b.row | a.sequence != b.sequence then
    return false;
  end;
  if a.kind = REQUEST_ERROR then
    return true;
  end;
  return a.retry = b.retry & a.nacked = b.nacked;
end;

-- ----------------------------------------------------------------------------
-- Reference operation
-- ----------------------------------------------------------------------------

-- Applies one operation to the reference rows in issue order and keeps the
-- outcome with the operation.
procedure applyReference(var op: Operation);
var
  state   : RowState;
  outcome : Outcome;
  open    : boolean;
begin
  state := reference[op.row];
  open := !isZero(state.pending);
  undefine outcome;
  outcome.hasReply := false;
  outcome.hasReplicate := false;

  switch op.kind
  case OPEN:
    if open | isZero(op.ack) then
      outcome.hasReply := true;
      outcome.reply.kind := (open ? REQUEST_ERROR : COMPLETION);
      outcome.reply.row := op.row;
      outcome.reply.sequence := op.sequence;
      outcome.reply.retry := 0;
      outcome.reply.nacked := false;
    else
      state.pending := op.ack;
      state.nack := clearMask();
      state.context.sequence := op.sequence;
      state.context.retry := 0;
    end;

  case UPDATE:
    -- a record dropped here while its own open still waits was overtaken
    if !(open & state.context.sequence = op.sequence) then
      assert !(exists i: 0..OPEN_DEPTH - 1 do
                 i < openCount & openQueue[i].row = op.row & openQueue[i].sequence = op.sequence
               end) "record issued ahead of its own open";
    end;
    if open & state.context.sequence = op.sequence then
      for b: Branch do
        state.pending[b] := state.pending[b] & !op.ack[b];
        state.nack[b] := (state.nack[b] | op.nack[b]) & state.pending[b];
      end;
      if isZero(state.pending) then
        outcome.hasReply := true;
        outcome.reply.kind := COMPLETION;
        outcome.reply.row := op.row;
        outcome.reply.sequence := state.context.sequence;
        outcome.reply.retry := state.context.retry;
        outcome.reply.nacked := false;
      end;
    end;

  case SCAN:
    if open & op.expired then
      if state.context.retry < RETRY_LIMIT then
        outcome.hasReplicate := true;
        outcome.replicate.row := op.row;
        outcome.replicate.sequence := state.context.sequence;
        outcome.replicate.mask := state.pending;
        state.nack := clearMask();
        state.context.retry := state.context.retry + 1;
      else
        outcome.hasReply := true;
        outcome.reply.kind := NACK_STATUS;
        outcome.reply.row := op.row;
        outcome.reply.sequence := state.context.sequence;
        outcome.reply.retry := state.context.retry;
        outcome.reply.nacked := !isZero(state.nack);
        state.pending := clearMask();
        state.nack := clearMask();
      end;
    end;
  end;

  -- the context word of a closed row is never read
  if isZero(state.pending) then
    undefine state.context;
  end;
  reference[op.row] := state;
  outcome.row := state;
  op.expect := outcome;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

function inFlight(): 0..STAGE_COUNT;
var n: 0..STAGE_COUNT;
begin
  n := 0;
  for s: Stage do
    if busy[s] then n := n + 1; end;
  end;
  return n;
end;

-- Both slots behind a scanner operation stay empty.
function slotFree(): boolean;
begin
  return !(busy[0] & stage[0].kind = SCAN)
       & !(busy[1] & stage[1].kind = SCAN);
end;

-- The slot two behind an open takes only an operation on the other macro
-- set, and an update only when no open of its row is queued.
function reliefSlot(): boolean;
begin
  return busy[1] & stage[1].kind = OPEN;
end;

function mayTake(r: Row): boolean;
begin
  return !reliefSlot() | setOf(r) != setOf(stage[1].row);
end;

function openQueued(r: Row): boolean;
begin
  return exists i: 0..OPEN_DEPTH - 1 do i < openCount & openQueue[i].row = r end;
end;

function copiesQueued(r: Row): boolean;
begin
  return exists i: 0..OPEN_DEPTH - 1 do
           i < openCount & openQueue[i].row = r & !isZero(openQueue[i].mask)
         end;
end;

-- Every operation can raise a reply, so every one reserves an entry.
function replyRoom(): boolean;
begin
  return fifoCount + inFlight() + 1 <= FIFO_DEPTH;
end;

function pickOperation(var op: Operation): boolean;
begin
  undefine op;
  if !slotFree() | !replyRoom() then
    return false;
  end;

  if openCount > 0 & mayTake(openQueue[0].row) then
    op.kind := OPEN;
    op.row := openQueue[0].row;
    op.sequence := openQueue[0].sequence;
    op.ack := openQueue[0].mask;
    for i := 0 to OPEN_DEPTH - 1 do
      if i < OPEN_DEPTH - 1 then
        openQueue[i] := openQueue[i + 1];
      end;
    end;
    undefine openQueue[OPEN_DEPTH - 1];
    openCount := openCount - 1;
    return true;
  end;

  if scanHeld & mayTake(scanRow) then
    op.kind := SCAN;
    op.row := scanRow;
    op.expired := scanExpired;
    scanHeld := false;
    undefine scanRow;
    undefine scanExpired;
    return true;
  end;

  if coalescerCount > 0 & mayTake(coalescer[0].row)
     & !(reliefSlot() & openQueued(coalescer[0].row)) then
    op.kind := UPDATE;
    op.row := coalescer[0].row;
    op.sequence := coalescer[0].sequence;
    op.ack := coalescer[0].ack;
    op.nack := coalescer[0].nack;
    for i := 0 to COALESCER_DEPTH - 1 do
      if i < COALESCER_DEPTH - 1 then
        coalescer[i] := coalescer[i + 1];
      end;
    end;
    undefine coalescer[COALESCER_DEPTH - 1];
    coalescerCount := coalescerCount - 1;
    return true;
  end;

  return false;
end;

-- ----------------------------------------------------------------------------
-- Stage logic
-- ----------------------------------------------------------------------------

-- S2: bypass select, zero detect, sequence check and merge
procedure stageTwo(var op: Operation; s3busy: boolean; s3: Operation;
                   s4busy: boolean; s4: Operation);
var
  pending : Mask;
  nack    : Mask;
  context : Context;
begin
  if s3busy & s3.row = op.row then
    pending := s3.pending;
    nack := s3.nackRow;
  elsif s4busy & s4.row = op.row then
    pending := s4.pending;
    nack := s4.nackRow;
  else
    pending := op.readPending;
    nack := op.readNack;
  end;

  if s3busy & s3.row = op.row & s3.kind = OPEN & s3.writesContext then
    context := s3.context;
  else
    context := op.readContext;
  end;

  op.wasOpen := !isZero(pending);
  op.writesContext := false;
  op.context := context;

  switch op.kind
  case OPEN:
    if !op.wasOpen & !isZero(op.ack) then
      pending := op.ack;
      nack := clearMask();
      op.context.sequence := op.sequence;
      op.context.retry := 0;
      op.writesContext := true;
    end;

  case UPDATE:
    if op.wasOpen & context.sequence = op.sequence then
      for b: Branch do
        pending[b] := pending[b] & !op.ack[b];
        nack[b] := (nack[b] | op.nack[b]) & pending[b];
      end;
    end;

  case SCAN:
  end;

  op.pending := pending;
  op.nackRow := nack;
  -- drop what later stages never read
  if !op.writesContext & !(op.kind = UPDATE & op.wasOpen & op.context.sequence = op.sequence)
     & !(op.kind = SCAN & op.wasOpen & op.expired) then
    undefine op.context;
  end;
  if op.kind != OPEN then
    undefine op.sequence;
  end;
  if op.kind = UPDATE then
    undefine op.ack;
  end;
  undefine op.nack;
  undefine op.readPending;
  undefine op.readNack;
  undefine op.readContext;
end;

-- S3: write, zero detect of the written row and the decisions
procedure stageThree(var op: Operation);
var reply: Reply;
begin
  undefine reply;
  op.hasReply := false;
  op.hasReplicate := false;

  switch op.kind
  case OPEN:
    reply.row := op.row;
    reply.sequence := op.sequence;
    reply.retry := 0;
    reply.nacked := false;
    op.hasReply := true;
    if op.wasOpen then
      reply.kind := REQUEST_ERROR;
    elsif isZero(op.ack) then
      reply.kind := COMPLETION;
    else
      op.hasReply := false;
    end;

  case UPDATE:
    if op.wasOpen & isZero(op.pending) then
      reply.kind := COMPLETION;
      reply.row := op.row;
      reply.sequence := op.context.sequence;
      reply.retry := op.context.retry;
      reply.nacked := false;
      op.hasReply := true;
    end;

  case SCAN:
    if op.wasOpen & op.expired then
      op.writesContext := true;
      if op.context.retry < RETRY_LIMIT then
        op.hasReplicate := true;
        op.replicate.row := op.row;
        op.replicate.sequence := op.context.sequence;
        op.replicate.mask := op.pending;
        op.nackRow := clearMask();
        op.context.retry := op.context.retry + 1;
      else
        reply.kind := NACK_STATUS;
        reply.row := op.row;
        reply.sequence := op.context.sequence;
        reply.retry := op.context.retry;
        reply.nacked := !isZero(op.nackRow);
        op.hasReply := true;
        op.pending := clearMask();
        op.nackRow := clearMask();
      end;
    end;
  end;

  if op.hasReply then
    op.reply := reply;
  else
    undefine op.reply;
  end;
  if !op.hasReplicate then
    undefine op.replicate;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- The init sweep has cleared every pending and NACK row. Context data is
-- left undefined, as the macro is after reset.
startstate
begin
  for r: Row do
    memory[r].pending := clearMask();
    memory[r].nack := clearMask();
    undefine memory[r].context;
    reference[r] := memory[r];
    owed[r] := false;
  end;
  for s: Stage do
    busy[s] := false;
    undefine stage[s];
  end;
  undefine openQueue;
  openCount := 0;
  undefine coalescer;
  coalescerCount := 0;
  scanHeld := false;
  undefine scanRow;
  undefine scanExpired;
  fifoCount := 0;
  replicateFull := false;
  stall := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  next      : array[Stage] of Operation;
  nextBusy  : array[Stage] of boolean;
  issued    : Operation;
  write     : RowState;
  expect    : Outcome;
  waiting   : boolean;
begin
  undefine next;

  -- S4 retire
  if busy[4] then
    if stage[4].hasReply then
      assert fifoCount < FIFO_DEPTH "completion FIFO overflow";
      fifoCount := fifoCount + 1;
    end;
    if stage[4].hasReplicate then
      assert !replicateFull "re-replication buffer overflow";
      replicateFull := true;
    end;
  end;

  -- S3 to S4, after the S1 read of the old row
  nextBusy[4] := busy[3];
  if busy[1] then
    next[2] := stage[1];
    next[2].readPending := memory[stage[1].row].pending;
    next[2].readNack := memory[stage[1].row].nack;
    next[2].readContext := memory[stage[1].row].context;
  end;

  if busy[3] then
    next[4] := stage[3];
    stageThree(next[4]);
    if next[4].writesContext then
      assert !(busy[1] & setOf(stage[1].row) = setOf(stage[3].row)
               & (stage[1].kind = UPDATE | stage[1].kind = SCAN)) "context data port written and read in one cycle";
    end;

    write := memory[stage[3].row];
    write.pending := next[4].pending;
    write.nack := next[4].nackRow;
    if next[4].writesContext then
      write.context := next[4].context;
    end;
    if isZero(write.pending) then
      undefine write.context;
    end;
    memory[stage[3].row] := write;

    -- data and decisions against the reference
    expect := next[4].expect;
    assert sameMask(write.pending, expect.row.pending) "pending row differs from reference";
    assert sameMask(write.nack, expect.row.nack) "NACK row differs from reference";
    if !isZero(write.pending) then
      assert write.context.sequence = expect.row.context.sequence "context sequence differs from reference";
      assert write.context.retry = expect.row.context.retry "retry count differs from reference";
    end;
    assert next[4].hasReply = expect.hasReply "reply raised or missed against reference";
    if expect.hasReply then
      assert sameReply(next[4].reply, expect.reply) "reply differs from reference";
    end;
    assert next[4].hasReplicate = expect.hasReplicate "re-replication raised or missed against reference";
    if expect.hasReplicate then
      assert next[4].replicate.sequence = expect.replicate.sequence
           & sameMask(next[4].replicate.mask, expect.replicate.mask) "re-replication differs from reference";
    end;

    -- ownership of replies
    if next[4].kind = OPEN & next[4].writesContext then
      assert !owed[stage[3].row] "open of a row that still owes a reply";
      owed[stage[3].row] := true;
    end;
    if next[4].hasReply & next[4].reply.kind != REQUEST_ERROR & next[4].kind != OPEN then
      assert owed[stage[3].row] "second close of one context";
      owed[stage[3].row] := false;
    end;

    -- S4 keeps only what the bypass and the FIFO need
    undefine next[4].sequence;
    undefine next[4].ack;
    undefine next[4].expired;
    undefine next[4].wasOpen;
    undefine next[4].context;
    undefine next[4].writesContext;
    undefine next[4].reply;
    undefine next[4].replicate;
    undefine next[4].expect;
  end;

  -- S2 to S3
  nextBusy[3] := busy[2];
  if busy[2] then
    next[3] := stage[2];
    stageTwo(next[3], busy[3], stage[3], busy[4], stage[4]);
  end;

  -- S1 to S2, S0 to S1
  nextBusy[2] := busy[1];
  nextBusy[1] := busy[0];
  if busy[0] then
    next[1] := stage[0];
  end;

  -- arbiter into S0
  waiting := openCount > 0 | scanHeld | coalescerCount > 0;
  nextBusy[0] := pickOperation(issued);
  if nextBusy[0] then
    applyReference(issued);
    next[0] := issued;
  end;

  -- An input may wait for the pipeline to drain, but with no reply and no
  -- re-replication held it must issue within STALL_LIMIT cycles.
  if waiting & !nextBusy[0] & fifoCount = 0 & !replicateFull then
    assert stall < STALL_LIMIT "input waits with nothing held at the outputs";
    stall := stall + 1;
  else
    stall := 0;
  end;

  busy := nextBusy;
  stage := next;
end;

-- ----------------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------------

-- The environment offers a new input only while the bank holds fewer than
-- WORK_LIMIT inputs and operations in all.
function work(): 0..20;
begin
  return openCount + coalescerCount + (scanHeld ? 1 : 0) + inFlight();
end;

-- Mask choice 0 is empty, 1 holds one branch, 2 holds both.
ruleset row: Row; sequence: Sequence; branch: Branch; choice: 0..2 do
  rule "open arrives"
    openCount < OPEN_DEPTH & work() < WORK_LIMIT
  ==>
  var entry: OpenEntry;
  begin
    entry.row := row;
    entry.sequence := sequence;
    for b: Branch do
      entry.mask[b] := choice = 2 | (choice = 1 & b = branch);
    end;
    openQueue[openCount] := entry;
    openCount := openCount + 1;
  end;
end;

-- Records come only for rows that the reference holds open or that have an
-- open queued, as a branch answers only a copy that it was sent, and the
-- copies go out when the open is accepted. A record can still reach a
-- closed row.
ruleset row: Row; sequence: Sequence; branch: Branch; isNack: boolean do
  rule "record arrives"
    (!isZero(reference[row].pending) | copiesQueued(row))
    & (work() < WORK_LIMIT & coalescerCount < COALESCER_DEPTH
       | exists i: 0..COALESCER_DEPTH - 1 do
           i < coalescerCount & coalescer[i].row = row & coalescer[i].sequence = sequence
         end)
  ==>
  var
    slot  : 0..COALESCER_DEPTH;
    entry : CoalescerEntry;
  begin
    slot := coalescerCount;
    for i := 0 to COALESCER_DEPTH - 1 do
      if i < coalescerCount then
        if coalescer[i].row = row & coalescer[i].sequence = sequence then
          slot := i;
        end;
      end;
    end;

    if slot = coalescerCount then
      entry.row := row;
      entry.sequence := sequence;
      entry.ack := clearMask();
      entry.nack := clearMask();
      coalescerCount := coalescerCount + 1;
    else
      entry := coalescer[slot];
    end;

    -- an ACK clears the branch's NACK bit and a NACK never sets it over an ACK
    if isNack then
      entry.nack[branch] := !entry.ack[branch];
    else
      entry.ack[branch] := true;
      entry.nack[branch] := false;
    end;
    coalescer[slot] := entry;
  end;
end;

ruleset row: Row; expired: boolean do
  rule "scanner step"
    !scanHeld & !replicateFull & work() < WORK_LIMIT
    & !(exists s: Stage do busy[s] & stage[s].kind = SCAN end)
  ==>
  begin
    scanHeld := true;
    scanRow := row;
    scanExpired := expired;
  end;
end;

-- ----------------------------------------------------------------------------
-- Outputs
-- ----------------------------------------------------------------------------

rule "reply taken"
  fifoCount > 0
==>
begin
  fifoCount := fifoCount - 1;
end;

rule "re-replication taken"
  replicateFull
==>
begin
  replicateFull := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
