-- Hit-object store: commit, gather and slot reuse as messages, one bank

const
  SUB_BANKS : 2;
  ROWS : 1;
  SLOTS : 2;
  GEN_VALUES : 4;
  TRUE_GEN_VALUES : 8;
  SORT_LANES : 2;
  ALLOCATE_DEPTH : 1;
  UPDATE_DEPTH : 2;
  SORT_DEPTH : 1;
  BANK_INPUT_DEPTH : 2;
  WRITE_DEPTH : 1;
  READ_DEPTH : 1;
  CHANNELS : 1;
  XBAR_DEPTH : 1;
  MAX_UPDATES : 2;

  -- Operations between transfer and their last effect, summed over the
  -- neighbours. The run does not finish in five minutes without this limit.
  MAX_IN_FLIGHT : 3;

  -- Rule variants, 1 as specified and 0 to show the fault
  ALLOCATE_TAKES_CREDIT : 1;
  STALE_UPDATE_RETURNS_CREDIT : 1;
  HANDLE_AGE_LIMITED : 1;

type
  SubBank : 0..SUB_BANKS-1;
  Slot : 0..SLOTS-1;
  Gen : 0..TRUE_GEN_VALUES-1;
  Seq : 0..MAX_UPDATES;
  SortLane : 0..SORT_LANES-1;
  Channel : 0..CHANNELS-1;

  SlotState : enum { FREE, ALLOCATED, RELEASING };
  ItemKind : enum { ALLOCATE, UPDATE, REQUEST };

  -- The generation is kept one bit wider than the hardware compares, so
  -- that a handle taken as valid after a wrap can be told apart.
  Update : record
    slot : Slot;
    gen : Gen;
    seq : Seq;
  end;

  Request : record
    slot : Slot;
    gen : Gen;
    release : boolean;
    floor : Seq;
  end;

  BankItem : record
    kind : ItemKind;
    slot : Slot;
    gen : Gen;
    seq : Seq;
    release : boolean;
    floor : Seq;
  end;

  WriteEntry : record
    slot : Slot;
    allocate : boolean;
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

  HitRecord : record
    written : boolean;
    owner : Gen;
    version : Seq;
  end;

  Gathered : record
    slot : Slot;
    stale : boolean;
    gen : Gen;
    floor : Seq;
    data : HitRecord;
  end;


  Offer : record
    valid : boolean;
    slot : Slot;
    gen : Gen;
  end;

  OfferCopy : record
    valid : boolean;
    slot : Slot;
    gen : Gen;
    used : boolean;
  end;

var
  -- traversal unit and commit front end
  allocate_count : 0..ALLOCATE_DEPTH;
  update_buffer : array [0..UPDATE_DEPTH-1] of Update;
  update_count : 0..UPDATE_DEPTH;
  offer_copy : array [SubBank] of OfferCopy;
  write_credit : array [SubBank] of 0..WRITE_DEPTH;

  -- sort unit and request front end
  sort_buffer : array [SortLane] of array [0..SORT_DEPTH-1] of Request;
  sort_count : array [SortLane] of 0..SORT_DEPTH;
  read_credit : array [SubBank] of 0..READ_DEPTH;

  -- bank
  bank_input : array [0..BANK_INPUT_DEPTH-1] of BankItem;
  bank_input_count : 0..BANK_INPUT_DEPTH;
  slot_state : array [Slot] of SlotState;
  offer : array [SubBank] of Offer;
  write_queue : array [SubBank] of array [0..WRITE_DEPTH-1] of WriteEntry;
  write_count : array [SubBank] of 0..WRITE_DEPTH;
  read_queue : array [SubBank] of array [0..READ_DEPTH-1] of ReadEntry;
  read_count : array [SubBank] of 0..READ_DEPTH;
  sram : array [Slot] of HitRecord;
  channel_credit : array [Channel] of 0..XBAR_DEPTH;

  -- crossbar input buffers
  xbar : array [Channel] of array [0..XBAR_DEPTH-1] of Gathered;
  xbar_count : array [Channel] of 0..XBAR_DEPTH;

  -- what the neighbours know
  known : array [Slot] of boolean;
  current_gen : array [Slot] of Gen;
  handed : array [Slot] of boolean;
  release_sent : array [Slot] of boolean;
  next_seq : array [Slot] of Seq;
  seen_seq : array [Slot] of Seq;
  in_flight : 0..MAX_IN_FLIGHT;

-- Slot fields

function sub_bank_of(s : Slot) : SubBank;
begin
  return s / ROWS;
end;

function hardware_match(a : Gen; b : Gen) : boolean;
begin
  return a % GEN_VALUES = b % GEN_VALUES;
end;

-- Every generation of a slot is kept relative to the slot's own, which is
-- therefore always 0. A release moves the others back by one instead of
-- moving the slot's forward, so that states differing only by a constant
-- offset compare equal.
function young(g : Gen) : boolean;
begin
  return (TRUE_GEN_VALUES - g) % TRUE_GEN_VALUES < GEN_VALUES;
end;

function older(g : Gen) : Gen;
begin
  return (g + TRUE_GEN_VALUES - 1) % TRUE_GEN_VALUES;
end;

-- Offers

procedure refill_offer(b : SubBank);
begin
  undefine offer[b];
  offer[b].valid := false;
  for s : Slot do
    if sub_bank_of(s) = b & !offer[b].valid & slot_state[s] = FREE then
      offer[b].valid := true;
      offer[b].slot := s;
      offer[b].gen := 0;
    end;
  end;
end;

procedure release_slot(s : Slot);
begin
  current_gen[s] := older(current_gen[s]);
  for b : SubBank do
    if offer_copy[b].valid then
      if offer_copy[b].slot = s then
        offer_copy[b].gen := older(offer_copy[b].gen);
      end;
    end;
  end;
  for i : 0..UPDATE_DEPTH-1 do
    if i < update_count then
      if update_buffer[i].slot = s then
        update_buffer[i].gen := older(update_buffer[i].gen);
      end;
    end;
  end;
  for l : SortLane do
    for i : 0..SORT_DEPTH-1 do
      if i < sort_count[l] then
        if sort_buffer[l][i].slot = s then
          sort_buffer[l][i].gen := older(sort_buffer[l][i].gen);
        end;
      end;
    end;
  end;
  for i : 0..BANK_INPUT_DEPTH-1 do
    if i < bank_input_count then
      if bank_input[i].slot = s then
        bank_input[i].gen := older(bank_input[i].gen);
      end;
    end;
  end;
  for b : SubBank do
    for i : 0..WRITE_DEPTH-1 do
      if i < write_count[b] then
        if write_queue[b][i].slot = s then
          write_queue[b][i].gen := older(write_queue[b][i].gen);
        end;
      end;
    end;
    for i : 0..READ_DEPTH-1 do
      if i < read_count[b] then
        if read_queue[b][i].slot = s then
          read_queue[b][i].gen := older(read_queue[b][i].gen);
        end;
      end;
    end;
  end;
  for c : Channel do
    for i : 0..XBAR_DEPTH-1 do
      if i < xbar_count[c] then
        if xbar[c][i].slot = s then
          xbar[c][i].gen := older(xbar[c][i].gen);
          if !xbar[c][i].stale then
            xbar[c][i].data.owner := older(xbar[c][i].data.owner);
          end;
        end;
      end;
    end;
  end;
  if sram[s].written then
    sram[s].owner := older(sram[s].owner);
  end;
end;

-- Bank input queue

procedure push_bank_input(item : BankItem);
begin
  assert bank_input_count < BANK_INPUT_DEPTH "bank input overflow";
  bank_input[bank_input_count] := item;
  bank_input_count := bank_input_count + 1;
end;

procedure pop_bank_input();
begin
  for i : 0..BANK_INPUT_DEPTH-1 do
    if i + 1 < bank_input_count then
      bank_input[i] := bank_input[i+1];
    end;
  end;
  undefine bank_input[bank_input_count-1];
  bank_input_count := bank_input_count - 1;
end;

procedure push_write(b : SubBank; entry : WriteEntry);
begin
  assert write_count[b] < WRITE_DEPTH "write queue overflow";
  write_queue[b][write_count[b]] := entry;
  write_count[b] := write_count[b] + 1;
end;

procedure push_read(b : SubBank; entry : ReadEntry);
begin
  assert read_count[b] < READ_DEPTH "read queue overflow";
  read_queue[b][read_count[b]] := entry;
  read_count[b] := read_count[b] + 1;
end;

function write_pending(b : SubBank; s : Slot) : boolean;
begin
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count[b] then
      if write_queue[b][i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Reset

startstate "reset"
begin
  undefine allocate_count;
  undefine update_buffer;
  undefine sort_buffer;
  undefine bank_input;
  undefine write_queue;
  undefine read_queue;
  undefine xbar;
  undefine sram;
  undefine offer_copy;

  allocate_count := 0;
  update_count := 0;
  for l : SortLane do
    sort_count[l] := 0;
  end;
  bank_input_count := 0;

  for s : Slot do
    slot_state[s] := FREE;
    sram[s].written := false;
    known[s] := false;
    current_gen[s] := 0;
    handed[s] := false;
    release_sent[s] := false;
    next_seq[s] := 0;
    seen_seq[s] := 0;
  end;

  for b : SubBank do
    write_count[b] := 0;
    read_count[b] := 0;
    write_credit[b] := WRITE_DEPTH;
    read_credit[b] := READ_DEPTH;
    refill_offer(b);
    offer_copy[b].valid := false;
    offer_copy[b].used := false;
  end;

  for c : Channel do
    channel_credit[c] := XBAR_DEPTH;
    xbar_count[c] := 0;
  end;

  in_flight := 0;
end;

-- Traversal unit

rule "allocate transferred"
  allocate_count < ALLOCATE_DEPTH & in_flight < MAX_IN_FLIGHT
==>
begin
  in_flight := in_flight + 1;
  allocate_count := allocate_count + 1;
end;

ruleset s : Slot do
  rule "update transferred"
    update_count < UPDATE_DEPTH & known[s] & next_seq[s] < MAX_UPDATES
    & in_flight < MAX_IN_FLIGHT
  ==>
  begin
    in_flight := in_flight + 1;
    next_seq[s] := next_seq[s] + 1;
    update_buffer[update_count].slot := s;
    update_buffer[update_count].gen := current_gen[s];
    update_buffer[update_count].seq := next_seq[s];
    update_count := update_count + 1;
  end;
end;

-- Commit front end

ruleset b : SubBank do
  rule "offer copied"
    offer_copy[b].valid != offer[b].valid
    | (offer[b].valid & (offer_copy[b].slot != offer[b].slot
                         | !hardware_match(offer_copy[b].gen, offer[b].gen)))
  ==>
  begin
    undefine offer_copy[b];
    offer_copy[b].valid := offer[b].valid;
    offer_copy[b].used := false;
    if offer[b].valid then
      offer_copy[b].slot := offer[b].slot;
      offer_copy[b].gen := offer[b].gen;
    end;
  end;
end;

ruleset b : SubBank do
  rule "allocate sent"
    allocate_count > 0 & offer_copy[b].valid & !offer_copy[b].used
    & (ALLOCATE_TAKES_CREDIT = 0 | write_credit[b] > 0)
    & bank_input_count < BANK_INPUT_DEPTH
  ==>
  var item : BankItem;
  begin
    alias s : offer_copy[b].slot do
      allocate_count := allocate_count - 1;
      if ALLOCATE_TAKES_CREDIT = 1 then
        write_credit[b] := write_credit[b] - 1;
      end;
      offer_copy[b].used := true;

      undefine item;
      item.kind := ALLOCATE;
      item.slot := s;
      item.gen := offer_copy[b].gen;
      push_bank_input(item);

      -- The handle response appears as the record reaches the bank.
      assert !handed[s] "slot handed to two allocates";
      handed[s] := true;
      known[s] := true;
      current_gen[s] := offer_copy[b].gen;
      next_seq[s] := 0;
      seen_seq[s] := 0;
      release_sent[s] := false;
    end;
  end;
end;

rule "update sent"
  update_count > 0
  & write_credit[sub_bank_of(update_buffer[0].slot)] > 0
  & bank_input_count < BANK_INPUT_DEPTH
==>
var item : BankItem;
begin
  alias u : update_buffer[0] do
    write_credit[sub_bank_of(u.slot)] := write_credit[sub_bank_of(u.slot)] - 1;

    undefine item;
    item.kind := UPDATE;
    item.slot := u.slot;
    item.gen := u.gen;
    item.seq := u.seq;
    push_bank_input(item);

    -- Completion on the response port
    if u.gen = current_gen[u.slot] then
      seen_seq[u.slot] := u.seq;
    end;
  end;

  for i : 0..UPDATE_DEPTH-1 do
    if i + 1 < update_count then
      update_buffer[i] := update_buffer[i+1];
    end;
  end;
  undefine update_buffer[update_count-1];
  update_count := update_count - 1;
end;

-- Sort unit

ruleset l : SortLane; s : Slot; release : boolean do
  rule "request transferred"
    sort_count[l] < SORT_DEPTH & known[s]
    & in_flight < MAX_IN_FLIGHT
  ==>
  begin
    in_flight := in_flight + 1;
    alias r : sort_buffer[l][sort_count[l]] do
      r.slot := s;
      r.gen := current_gen[s];
      r.release := release;
      r.floor := seen_seq[s];
    end;
    sort_count[l] := sort_count[l] + 1;
    if release then
      release_sent[s] := true;
    end;
  end;
end;

-- Request front end

ruleset l : SortLane do
  rule "request sent"
    sort_count[l] > 0
    & read_credit[sub_bank_of(sort_buffer[l][0].slot)] > 0
    & bank_input_count < BANK_INPUT_DEPTH
  ==>
  var item : BankItem;
  begin
    alias r : sort_buffer[l][0] do
      read_credit[sub_bank_of(r.slot)] := read_credit[sub_bank_of(r.slot)] - 1;
      undefine item;
      item.kind := REQUEST;
      item.slot := r.slot;
      item.gen := r.gen;
      item.release := r.release;
      item.floor := r.floor;
      push_bank_input(item);
    end;
    for i : 0..SORT_DEPTH-1 do
      if i + 1 < sort_count[l] then
        sort_buffer[l][i] := sort_buffer[l][i+1];
      end;
    end;
    undefine sort_buffer[l][sort_count[l]-1];
    sort_count[l] := sort_count[l] - 1;
  end;
end;

-- Bank: generation check in arrival order

rule "checked"
  bank_input_count > 0
==>
var write : WriteEntry;
var read : ReadEntry;
var valid : boolean;
var truly_valid : boolean;
begin
  alias item : bank_input[0] do
  alias s : item.slot do
  alias b : sub_bank_of(item.slot) do
    undefine write;
    undefine read;
    valid := slot_state[s] = ALLOCATED & hardware_match(0, item.gen);
    truly_valid := slot_state[s] = ALLOCATED & item.gen = 0;

    switch item.kind
    case ALLOCATE:
      assert slot_state[s] = FREE "allocate into a slot that is not free";
      assert offer[b].valid & offer[b].slot = s & offer[b].gen = item.gen
        "allocate into a slot that is not offered";
      slot_state[s] := ALLOCATED;
      refill_offer(b);
      write.slot := s;
      write.allocate := true;
      write.gen := item.gen;
      push_write(b, write);

    case UPDATE:
      assert valid = truly_valid "stale update taken as valid";
      if valid then
        write.slot := s;
        write.allocate := false;
        write.gen := item.gen;
        write.seq := item.seq;
        push_write(b, write);
      else
        in_flight := in_flight - 1;
        if STALE_UPDATE_RETURNS_CREDIT = 1 then
          write_credit[b] := write_credit[b] + 1;
        end;
      end;

    case REQUEST:
      assert valid = truly_valid "stale handle taken as valid";
      if item.gen = current_gen[s] & handed[s] & !release_sent[s] then
        assert valid "valid handle checked as stale";
      end;
      read.slot := s;
      read.stale := !valid;
      read.gen := item.gen;
      read.release := valid & item.release;
      if valid then
        read.floor := item.floor;
      end;
      push_read(b, read);
      if valid & item.release then
        slot_state[s] := RELEASING;
        handed[s] := false;
        release_slot(s);
      end;
    end;

    pop_bank_input();
  end;
  end;
  end;
end;

-- Bank: SRAM port per sub-bank

ruleset b : SubBank do
  rule "write issued"
    write_count[b] > 0
  ==>
  begin
    alias w : write_queue[b][0] do
    alias r : sram[w.slot] do
      if w.allocate then
        r.written := true;
        r.owner := w.gen;
        r.version := 0;
      else
        assert r.written & r.owner = w.gen "update applied to another record";
        assert r.version + 1 = w.seq "update applied out of transfer order";
        r.version := w.seq;
      end;
    end;
      if ALLOCATE_TAKES_CREDIT = 1 | !w.allocate then
        write_credit[b] := write_credit[b] + 1;
      end;
    end;
    for i : 0..WRITE_DEPTH-1 do
      if i + 1 < write_count[b] then
        write_queue[b][i] := write_queue[b][i+1];
      end;
    end;
    undefine write_queue[b][write_count[b]-1];
    write_count[b] := write_count[b] - 1;
    in_flight := in_flight - 1;
  end;

  ruleset c : Channel do
    rule "read issued"
      read_count[b] > 0 & channel_credit[c] > 0
      & !write_pending(b, read_queue[b][0].slot)
    ==>
    var out : Gathered;
    begin
      alias r : read_queue[b][0] do
        undefine out;
        out.slot := r.slot;
        out.stale := r.stale;
        out.gen := r.gen;
        if !r.stale then
          assert slot_state[r.slot] != FREE "freed slot read as valid";
          out.floor := r.floor;
          out.data := sram[r.slot];
        end;
        if r.release then
          slot_state[r.slot] := FREE;
          if !offer[b].valid then
            refill_offer(b);
          end;
        end;
      end;
      for i : 0..READ_DEPTH-1 do
        if i + 1 < read_count[b] then
          read_queue[b][i] := read_queue[b][i+1];
        end;
      end;
      undefine read_queue[b][read_count[b]-1];
      read_count[b] := read_count[b] - 1;
      read_credit[b] := read_credit[b] + 1;

      channel_credit[c] := channel_credit[c] - 1;
      xbar[c][xbar_count[c]] := out;
      xbar_count[c] := xbar_count[c] + 1;
    end;
  end;
end;

-- Crossbar and register file

ruleset c : Channel do
  rule "gathered"
    xbar_count[c] > 0
  ==>
  begin
    alias g : xbar[c][0] do
      if !g.stale then
        assert g.data.written & g.data.owner = g.gen "gather returned another record";
        assert g.data.version >= g.floor "gather missed a completed update";
      end;
    end;
    for i : 0..XBAR_DEPTH-1 do
      if i + 1 < xbar_count[c] then
        xbar[c][i] := xbar[c][i+1];
      end;
    end;
    undefine xbar[c][xbar_count[c]-1];
    xbar_count[c] := xbar_count[c] - 1;
    channel_credit[c] := channel_credit[c] + 1;
    in_flight := in_flight - 1;
  end;

end;

-- Properties

function writes_in_flight(b : SubBank) : 0..BANK_INPUT_DEPTH+WRITE_DEPTH;
var n : 0..BANK_INPUT_DEPTH+WRITE_DEPTH;
begin
  n := write_count[b];
  for i : 0..BANK_INPUT_DEPTH-1 do
    if i < bank_input_count then
      if bank_input[i].kind != REQUEST & sub_bank_of(bank_input[i].slot) = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reads_in_flight(b : SubBank) : 0..BANK_INPUT_DEPTH+READ_DEPTH;
var n : 0..BANK_INPUT_DEPTH+READ_DEPTH;
begin
  n := read_count[b];
  for i : 0..BANK_INPUT_DEPTH-1 do
    if i < bank_input_count then
      if bank_input[i].kind = REQUEST & sub_bank_of(bank_input[i].slot) = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function all_young() : boolean;
begin
  for i : 0..UPDATE_DEPTH-1 do
    if i < update_count then
      if !young(update_buffer[i].gen) then return false; end;
    end;
  end;
  for l : SortLane do
    for i : 0..SORT_DEPTH-1 do
      if i < sort_count[l] then
        if !young(sort_buffer[l][i].gen) then return false; end;
      end;
    end;
  end;
  for i : 0..BANK_INPUT_DEPTH-1 do
    if i < bank_input_count then
      if bank_input[i].kind != ALLOCATE & !young(bank_input[i].gen) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "write credits conserved"
  ALLOCATE_TAKES_CREDIT = 0 | forall b : SubBank do
    write_credit[b] + writes_in_flight(b) = WRITE_DEPTH
  end;

invariant "read credits conserved"
  forall b : SubBank do
    read_credit[b] + reads_in_flight(b) = READ_DEPTH
  end;

invariant "channel credits conserved"
  forall c : Channel do
    channel_credit[c] + xbar_count[c] = XBAR_DEPTH
  end;

-- A handle older than the generation range is taken as valid, so the
-- neighbours must not hold one that long. The wrap run drops this.
assume "handles younger than one generation wrap"
  HANDLE_AGE_LIMITED = 0 | all_young();

