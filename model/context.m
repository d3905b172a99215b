-- ============================================================================
-- context.m : messages of one context ID and its reuse
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BRANCH_COUNT    : 2;
  SEQUENCE_COUNT  : 2;
  RETRY_LIMIT     : 1;
  CLIENT_COUNT    : 2;
  COPY_SLOTS      : 4;
  RECORD_SLOTS    : 4;
  REPLY_DEPTH     : 2;

  -- A client opens only with a sequence that no copy or record in flight
  -- still carries and that no other open of the ID holds. Set to false to
  -- see the cases that this rule excludes.
  STRICT_REUSE    : true;

type
  Branch    : scalarset(BRANCH_COUNT);
  Sequence  : scalarset(SEQUENCE_COUNT);
  Client    : scalarset(CLIENT_COUNT);
  Retry     : 0..RETRY_LIMIT;
  Mask      : array[Branch] of boolean;

  ClientState : enum { IDLE, SENT, ACCEPTED, REJECTED };
  ReplyKind   : enum { COMPLETION, NACK_STATUS, REQUEST_ERROR };

  Count     : 0..COPY_SLOTS;

  Request : record
    client   : Client;
    sequence : Sequence;
    mask     : Mask;
  end;

  Reply : record
    kind     : ReplyKind;
    client   : Client;
    sequence : Sequence;
    retry    : Retry;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- context row
  pending       : Mask;
  nackRow       : Mask;
  sequence      : Sequence;
  retry         : Retry;
  owner         : Client;

  -- clients and their copies still to send
  client        : array[Client] of ClientState;
  clientSeq     : array[Client] of Sequence;
  toCopy        : array[Client] of Mask;

  -- channels
  request       : array[0..CLIENT_COUNT - 1] of Request;
  requestCount  : 0..CLIENT_COUNT;
  -- Copies and records in flight are unordered, so each is kept as a count
  -- per value. The last index is a ghost, true while the message belongs
  -- to the context that holds the ID.
  copies        : array[Branch] of array[Sequence] of array[boolean] of Count;
  records       : array[Branch] of array[Sequence] of array[boolean] of array[boolean] of Count;
  replies       : array[0..REPLY_DEPTH - 1] of Reply;
  replyCount    : 0..REPLY_DEPTH;

  -- ghost
  acked         : Mask;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function isZero(m: Mask): boolean;
begin
  return forall b: Branch do !m[b] end;
end;

function clearMask(): Mask;
var m: Mask;
begin
  for b: Branch do m[b] := false; end;
  return m;
end;

function isOpen(): boolean;
begin
  return !isZero(pending);
end;

function sequenceInFlight(s: Sequence): boolean;
begin
  return exists b: Branch do exists g: boolean do
           copies[b][s][g] > 0
           | exists n: boolean do records[b][s][n][g] > 0 end
         end end;
end;

function copyCount(): 0..20;
var n: 0..20;
begin
  n := 0;
  for b: Branch do for s: Sequence do for g: boolean do
    n := n + copies[b][s][g];
  end; end; end;
  return n;
end;

function recordCount(): 0..40;
var n: 0..40;
begin
  n := 0;
  for b: Branch do for s: Sequence do for k: boolean do for g: boolean do
    n := n + records[b][s][k][g];
  end; end; end; end;
  return n;
end;

procedure sendReply(kind: ReplyKind; c: Client; s: Sequence; r: Retry);
begin
  assert replyCount < REPLY_DEPTH "reply channel overflow";
  replies[replyCount].kind := kind;
  replies[replyCount].client := c;
  replies[replyCount].sequence := s;
  replies[replyCount].retry := r;
  replyCount := replyCount + 1;
end;

procedure closeRow();
begin
  pending := clearMask();
  nackRow := clearMask();
  undefine sequence;
  undefine retry;
  undefine owner;
  undefine acked;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  pending := clearMask();
  nackRow := clearMask();
  undefine sequence;
  undefine retry;
  undefine owner;
  for c: Client do
    client[c] := IDLE;
    undefine clientSeq[c];
    toCopy[c] := clearMask();
  end;
  undefine request;
  requestCount := 0;
  for b: Branch do for q: Sequence do for g: boolean do
    copies[b][q][g] := 0;
    for k: boolean do records[b][q][k][g] := 0; end;
  end; end; end;
  undefine replies;
  replyCount := 0;
  undefine acked;
end;

-- ----------------------------------------------------------------------------
-- Clients
-- ----------------------------------------------------------------------------

-- Mask choice 0 is empty, 1 holds one branch, 2 holds both.
ruleset c: Client; s: Sequence; branch: Branch; choice: 0..2 do
  rule "client sends open"
    client[c] = IDLE
    & (!STRICT_REUSE | !sequenceInFlight(s)
                       & forall o: Client do client[o] = IDLE | clientSeq[o] != s end)
  ==>
  begin
    request[requestCount].client := c;
    request[requestCount].sequence := s;
    for b: Branch do
      request[requestCount].mask[b] := choice = 2 | (choice = 1 & b = branch);
    end;
    requestCount := requestCount + 1;
    client[c] := SENT;
    clientSeq[c] := s;
  end;
end;

-- The copies of an open go out only after the block has accepted it.
ruleset c: Client; b: Branch do
  rule "client sends copy"
    toCopy[c][b] & copyCount() < COPY_SLOTS
  ==>
  begin
    copies[b][clientSeq[c]][true] := copies[b][clientSeq[c]][true] + 1;
    toCopy[c][b] := false;
  end;
end;

rule "client takes reply"
  replyCount > 0
==>
var reply: Reply;
begin
  reply := replies[0];
  assert client[reply.client] != IDLE "reply to a client with nothing open";
  assert reply.sequence = clientSeq[reply.client] "reply carries another sequence";

  switch reply.kind
  case REQUEST_ERROR:
    assert client[reply.client] = REJECTED "request error for an accepted open";
  case COMPLETION, NACK_STATUS:
    assert client[reply.client] = ACCEPTED "close of an open that was not accepted";
  end;

  client[reply.client] := IDLE;
  undefine clientSeq[reply.client];
  toCopy[reply.client] := clearMask();

  for i := 0 to REPLY_DEPTH - 1 do
    if i < REPLY_DEPTH - 1 then
      replies[i] := replies[i + 1];
    end;
  end;
  undefine replies[REPLY_DEPTH - 1];
  replyCount := replyCount - 1;
end;

-- ----------------------------------------------------------------------------
-- Branches
-- ----------------------------------------------------------------------------

-- Answer 0 is an ACK, 1 a NACK and 2 a lost copy.
ruleset b: Branch; q: Sequence; g: boolean; answer: 0..2 do
  rule "branch answers copy"
    copies[b][q][g] > 0 & (answer = 2 | recordCount() < RECORD_SLOTS)
  ==>
  begin
    copies[b][q][g] := copies[b][q][g] - 1;
    if answer != 2 then
      records[b][q][answer = 1][g] := records[b][q][answer = 1][g] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block
-- ----------------------------------------------------------------------------

rule "block takes open"
  requestCount > 0 & replyCount < REPLY_DEPTH
==>
var open: Request;
begin
  open := request[0];
  for i := 0 to CLIENT_COUNT - 1 do
    if i < CLIENT_COUNT - 1 then
      request[i] := request[i + 1];
    end;
  end;
  undefine request[CLIENT_COUNT - 1];
  requestCount := requestCount - 1;

  if isOpen() then
    client[open.client] := REJECTED;
    sendReply(REQUEST_ERROR, open.client, open.sequence, 0);
  elsif isZero(open.mask) then
    client[open.client] := ACCEPTED;
    sendReply(COMPLETION, open.client, open.sequence, 0);
  else
    -- every message in flight now belongs to an older context
    for b: Branch do for q: Sequence do
      copies[b][q][false] := copies[b][q][false] + copies[b][q][true];
      copies[b][q][true] := 0;
      for k: boolean do
        records[b][q][k][false] := records[b][q][k][false] + records[b][q][k][true];
        records[b][q][k][true] := 0;
      end;
    end; end;
    pending := open.mask;
    nackRow := clearMask();
    sequence := open.sequence;
    retry := 0;
    owner := open.client;
    acked := clearMask();
    client[open.client] := ACCEPTED;
    toCopy[open.client] := open.mask;
  end;
end;

ruleset b: Branch; q: Sequence; nack: boolean; g: boolean do
  rule "block takes record"
    records[b][q][nack][g] > 0 & replyCount < REPLY_DEPTH
  ==>
  begin
    records[b][q][nack][g] := records[b][q][nack][g] - 1;

    if isOpen() & q = sequence then
      assert g "record applied to a later context of the ID";
      if !nack then
        acked[b] := true;
      end;
      pending[b] := pending[b] & nack;
      nackRow[b] := (nackRow[b] | nack) & pending[b];
      if isZero(pending) then
        assert isZero(toCopy[owner]) "completion before every copy was sent";
        sendReply(COMPLETION, owner, sequence, retry);
        closeRow();
      end;
    end;
  end;
end;

-- Age is not modelled, so a visit may find the context timed out at any
-- time after its copies went out. A visit that finds it young changes
-- nothing and is left out.
rule "scanner visit times out"
  isOpen() & isZero(toCopy[owner]) & replyCount < REPLY_DEPTH
  & copyCount() + BRANCH_COUNT <= COPY_SLOTS
==>
begin
  if retry < RETRY_LIMIT then
    for b: Branch do
      if pending[b] then
        copies[b][sequence][true] := copies[b][sequence][true] + 1;
      end;
    end;
    nackRow := clearMask();
    retry := retry + 1;
  else
    sendReply(NACK_STATUS, owner, sequence, retry);
    closeRow();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "open row has an accepted owner"
  isOpen() -> client[owner] = ACCEPTED;

invariant "acknowledged branches are not pending"
  isOpen() -> forall b: Branch do !(acked[b] & pending[b]) end;

invariant "NACK bits only on pending branches"
  forall b: Branch do nackRow[b] -> pending[b] end;

liveness "every open is answered"
  forall c: Client do client[c] = IDLE end;
