-- Hit-object store: one bank's pipeline, cycle by cycle

const
  ROWS : 2;
  GEN_VALUES : 2;
  WRITE_DEPTH : 2;
  READ_DEPTH : 2;
  XBAR_DEPTH : 1;
  MAX_UPDATES : 2;
  WORDS : 2;

  -- 0 is revision A0, 1 is B0
  REVISION : 1;
  -- 1 checks that a queued write waits at most WAIT_BOUND cycles
  CHECK_WAIT : 1;
  WAIT_BOUND : 3;

type
  Slot : 0..ROWS-1;
  Gen : 0..GEN_VALUES-1;
  Seq : 0..MAX_UPDATES;
  Word : 0..WORDS-1;
  Mask : 1..3;
  Wait : 0..7;
  Channel : 0..1;

  SlotState : enum { FREE, ALLOCATED, RELEASING };
  RequestKind : enum { GATHER, RELEASE, STALE_GATHER };
  CommitKind : enum { NO_COMMIT, ALLOCATE, UPDATE };

  Request : record
    valid : boolean;
    slot : Slot;
    gen : Gen;
    release : boolean;
    floor : Seq;
  end;

  Commit : record
    kind : CommitKind;
    slot : Slot;
    gen : Gen;
    mask : Mask;
    seq : Seq;
  end;

  WriteEntry : record
    slot : Slot;
    allocate : boolean;
    mask : Mask;
    gen : Gen;
    seq : Seq;
  end;

  ReadEntry : record
    slot : Slot;
    stale : boolean;
    gen : Gen;
    release : boolean;
    floor : Seq;
  end;

  -- Each word holds the number of the last update that wrote it.
  HitRecord : record
    owner : Gen;
    word : array [Word] of Seq;
  end;

  Offer : record
    valid : boolean;
    slot : Slot;
    gen : Gen;
  end;

var
  -- port registers
  request_port : array [Channel] of Request;
  commit_flight : Commit;
  commit_port : Commit;

  -- tag state and offer
  slot_state : array [Slot] of SlotState;
  gen : array [Slot] of Gen;
  offer : Offer;
  offer_copy : Offer;
  offer_used : boolean;

  -- queues and arbiter
  read_queue : array [0..READ_DEPTH-1] of ReadEntry;
  read_count : 0..READ_DEPTH;
  write_queue : array [0..WRITE_DEPTH-1] of WriteEntry;
  write_count : 0..WRITE_DEPTH;
  merge_pending : boolean;
  merge : WriteEntry;
  lost : 0..3;
  write_issued : boolean;
  write_wait : Wait;
  sram : array [Slot] of HitRecord;

  -- credits, with the return register between bank and front end
  write_credit : 0..WRITE_DEPTH;
  write_return : 0..2;
  read_credit : 0..READ_DEPTH;
  read_return : 0..1;
  channel_credit : 0..XBAR_DEPTH;
  xbar_count : 0..XBAR_DEPTH;

  -- what the neighbours know
  current_gen : array [Slot] of Gen;
  handed : array [Slot] of boolean;
  next_seq : array [Slot] of Seq;
  history : array [Slot] of array [1..MAX_UPDATES] of Mask;
  arrived_last : Commit;
  completed : array [Slot] of Seq;

-- Data check: the record after updates 1..k of its owner, for some k

function prefix_length(s : Slot; r : HitRecord) : 0..MAX_UPDATES+1;
var expect : array [Word] of Seq;
var match : boolean;
begin
  for w : Word do expect[w] := 0; end;
  for k : 0..MAX_UPDATES do
    if k <= next_seq[s] then
      if k > 0 then
        for w : Word do
          if ((history[s][k] >> w) & 1) = 1 then
            expect[w] := k;
          end;
        end;
      end;
      match := true;
      for w : Word do
        if r.word[w] != expect[w] then match := false; end;
      end;
      if match then return k; end;
    end;
  end;
  return MAX_UPDATES + 1;
end;

function write_pending(s : Slot) : boolean;
begin
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].slot = s then return true; end;
    end;
  end;
  if merge_pending then
    if merge.slot = s then return true; end;
  end;
  return false;
end;

procedure refill_offer();
begin
  undefine offer;
  offer.valid := false;
  for s : Slot do
    if !offer.valid & slot_state[s] = FREE then
      offer.valid := true;
      offer.slot := s;
      offer.gen := gen[s];
    end;
  end;
end;

procedure push_read(entry : ReadEntry);
begin
  assert read_count < READ_DEPTH "read queue overflow";
  read_queue[read_count] := entry;
  read_count := read_count + 1;
end;

procedure push_write(entry : WriteEntry);
begin
  assert write_count < WRITE_DEPTH "write queue overflow";
  write_queue[write_count] := entry;
  write_count := write_count + 1;
end;

-- Generation check, channel 0 then channel 1 then the commit

procedure check_request(r : Request);
var entry : ReadEntry;
var valid : boolean;
begin
  if r.valid then
    valid := slot_state[r.slot] = ALLOCATED & gen[r.slot] = r.gen;
    if r.gen = current_gen[r.slot] & handed[r.slot] then
      assert valid "valid handle checked as stale";
    end;
    undefine entry;
    entry.slot := r.slot;
    entry.stale := !valid;
    entry.gen := r.gen;
    entry.release := valid & r.release;
    if valid then
      entry.floor := r.floor;
    end;
    if valid & r.release then
      gen[r.slot] := (gen[r.slot] + 1) % GEN_VALUES;
      slot_state[r.slot] := RELEASING;
      handed[r.slot] := false;
    end;
    push_read(entry);
  end;
end;

procedure check_commit(c : Commit);
var entry : WriteEntry;
begin
  undefine entry;
  switch c.kind
  case ALLOCATE:
    assert slot_state[c.slot] = FREE & gen[c.slot] = c.gen "allocate into a slot that is not free";
    slot_state[c.slot] := ALLOCATED;
    entry.slot := c.slot;
    entry.allocate := true;
    entry.mask := 3;
    entry.gen := c.gen;
    push_write(entry);
    refill_offer();
  case UPDATE:
    if slot_state[c.slot] = ALLOCATED & gen[c.slot] = c.gen then
      entry.slot := c.slot;
      entry.allocate := false;
      entry.mask := c.mask;
      entry.gen := c.gen;
      entry.seq := c.seq;
      push_write(entry);
    else
      write_return := write_return + 1;
    end;
  else
  end;
end;

-- SRAM writes

procedure apply_write(w : WriteEntry);
begin
  if w.allocate then
    sram[w.slot].owner := w.gen;
    for i : Word do sram[w.slot].word[i] := 0; end;
  else
    assert sram[w.slot].owner = w.gen "update applied to another record";
    assert prefix_length(w.slot, sram[w.slot]) = w.seq - 1 "update applied out of transfer order";
    for i : Word do
      if ((w.mask >> i) & 1) = 1 then
        sram[w.slot].word[i] := w.seq;
      end;
    end;
  end;
end;

procedure pop_write();
begin
  for i : 0..WRITE_DEPTH-1 do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i+1];
    end;
  end;
  undefine write_queue[write_count-1];
  write_count := write_count - 1;
end;

procedure pop_read();
begin
  for i : 0..READ_DEPTH-1 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i+1];
    end;
  end;
  undefine read_queue[read_count-1];
  read_count := read_count - 1;
end;

-- Arbiter and SRAM port, edge 4

procedure arbitrate();
var read_ready : boolean;
var write_first : boolean;
begin
  write_issued := false;
  if merge_pending then
    -- second cycle of a read-modify-write holds the SRAM
    apply_write(merge);
    merge_pending := false;
    undefine merge;
    write_issued := true;
    return;
  end;

  read_ready := read_count > 0 & channel_credit > 0;
  if read_ready then
    read_ready := !write_pending(read_queue[0].slot);
  end;
  write_first := write_count > 0 & REVISION = 1 & lost = 3;

  if read_ready & !write_first then
    alias r : read_queue[0] do
      if !r.stale then
        assert slot_state[r.slot] != FREE "freed slot read as valid";
        assert sram[r.slot].owner = r.gen "gather returned another record";
        assert prefix_length(r.slot, sram[r.slot]) <= MAX_UPDATES "gather returned a mix of updates";
        assert prefix_length(r.slot, sram[r.slot]) >= r.floor "gather missed a completed update";
      end;
      if r.release then
        slot_state[r.slot] := FREE;
        if !offer.valid then
          refill_offer();
        end;
      end;
    end;
    pop_read();
    read_return := 1;
    channel_credit := channel_credit - 1;
    xbar_count := xbar_count + 1;
    if REVISION = 1 & write_count > 0 & lost < 3 then
      lost := lost + 1;
    end;
  elsif write_count > 0 then
    alias w : write_queue[0] do
      if w.mask = 3 then
        apply_write(w);
      else
        merge_pending := true;
        merge := w;
      end;
    end;
    pop_write();
    write_return := write_return + 1;
    lost := 0;
    write_issued := true;
  end;
end;

-- Reset

startstate "reset"
begin
  undefine request_port;
  undefine commit_flight;
  undefine commit_port;
  undefine read_queue;
  undefine write_queue;
  undefine merge;
  undefine sram;
  undefine history;
  undefine arrived_last;
  undefine offer_copy;

  for c : Channel do request_port[c].valid := false; end;
  commit_flight.kind := NO_COMMIT;
  commit_port.kind := NO_COMMIT;
  arrived_last.kind := NO_COMMIT;

  for s : Slot do
    slot_state[s] := FREE;
    gen[s] := 0;
    current_gen[s] := 0;
    handed[s] := false;
    next_seq[s] := 0;
    completed[s] := 0;
  end;
  refill_offer();
  offer_copy.valid := false;
  offer_used := false;

  read_count := 0;
  write_count := 0;
  merge_pending := false;
  lost := 0;
  write_wait := 0;
  write_issued := false;
  write_credit := WRITE_DEPTH;
  write_return := 0;
  read_credit := READ_DEPTH;
  read_return := 0;
  channel_credit := XBAR_DEPTH;
  xbar_count := 0;
end;

-- One clock cycle. The inputs are what the front end sends to the bank's
-- ports this cycle and whether the crossbar frees its buffer entry.

ruleset request_slot : Slot; request_kind : RequestKind; lane_count : 0..2;
        release_lane : Channel; commit_kind : CommitKind; commit_slot : Slot;
        commit_mask : Mask; drain : boolean do
  rule "cycle"
    (lane_count = 0 -> request_slot = 0 & request_kind = GATHER)
    & (request_kind != RELEASE -> release_lane = 0)
    & (lane_count = 1 -> release_lane = 0)
    & (lane_count > 0 -> read_credit >= lane_count)
    & (lane_count > 0 -> handed[request_slot])
    & commit_mask != 2
    & (commit_kind = NO_COMMIT -> commit_slot = 0 & commit_mask = 3)
    & (commit_kind = ALLOCATE -> commit_slot = 0 & commit_mask = 3
                                 & offer_copy.valid & !offer_used & write_credit > 0)
    & (commit_kind = UPDATE -> write_credit > 0 & handed[commit_slot]
                               & next_seq[commit_slot] < MAX_UPDATES)
    & (drain -> xbar_count > 0)
  ==>
  var next_request : array [Channel] of Request;
  var next_commit : Commit;
  begin
    -- completions seen two cycles before a request reaches the port
    if arrived_last.kind = UPDATE then
      if arrived_last.gen = current_gen[arrived_last.slot] then
        completed[arrived_last.slot] := arrived_last.seq;
      end;
    end;

    -- front end: requests enter the port registers
    undefine next_request;
    for c : Channel do
      next_request[c].valid := c < lane_count;
      if c < lane_count then
        next_request[c].slot := request_slot;
        next_request[c].release := request_kind = RELEASE & c = release_lane;
        next_request[c].floor := completed[request_slot];
        if request_kind = STALE_GATHER then
          next_request[c].gen := (current_gen[request_slot] + GEN_VALUES - 1) % GEN_VALUES;
        else
          next_request[c].gen := current_gen[request_slot];
        end;
      end;
    end;
    read_credit := read_credit - lane_count;

    -- front end: a commit leaves its buffer
    undefine next_commit;
    next_commit.kind := commit_kind;
    if commit_kind = ALLOCATE then
      next_commit.slot := offer_copy.slot;
      next_commit.gen := offer_copy.gen;
      next_commit.mask := 3;
      offer_used := true;
      write_credit := write_credit - 1;
    elsif commit_kind = UPDATE then
      next_commit.slot := commit_slot;
      next_commit.gen := current_gen[commit_slot];
      next_commit.mask := commit_mask;
      next_seq[commit_slot] := next_seq[commit_slot] + 1;
      next_commit.seq := next_seq[commit_slot];
      history[commit_slot][next_seq[commit_slot]] := commit_mask;
      write_credit := write_credit - 1;
    end;

    -- crossbar
    if drain then
      xbar_count := xbar_count - 1;
      channel_credit := channel_credit + 1;
    end;

    -- bank edge 4: arbiter, with the queues as they were
    arbitrate();

    -- bank edge 3: generation check of last cycle's port registers
    check_request(request_port[0]);
    check_request(request_port[1]);
    check_commit(commit_port);

    -- wait of the head write
    if write_issued | write_count = 0 then
      write_wait := 0;
    elsif write_wait < 7 then
      write_wait := write_wait + 1;
    end;

    arrived_last := commit_port;

    -- credit and offer registers toward the front end
    write_credit := write_credit + write_return;
    write_return := 0;
    read_credit := read_credit + read_return;
    read_return := 0;
    if offer_copy.valid != offer.valid
       | (offer.valid & (offer_copy.slot != offer.slot | offer_copy.gen != offer.gen)) then
      offer_used := false;
    end;
    offer_copy := offer;

    -- port registers, edge 2, and the handle response
    request_port := next_request;
    commit_port := commit_flight;
    if commit_port.kind = ALLOCATE then
      assert !handed[commit_port.slot] "slot handed to two allocates";
      handed[commit_port.slot] := true;
      current_gen[commit_port.slot] := commit_port.gen;
      next_seq[commit_port.slot] := 0;
      completed[commit_port.slot] := 0;
      undefine history[commit_port.slot];
    end;
    commit_flight := next_commit;
  end;
end;

invariant "write credits conserved"
  write_credit + write_return + write_count
  + (commit_flight.kind = NO_COMMIT ? 0 : 1)
  + (commit_port.kind = NO_COMMIT ? 0 : 1) = WRITE_DEPTH;

invariant "head write waits a bounded time"
  CHECK_WAIT = 0 | write_wait <= WAIT_BOUND;
