const
  SET_PACKETS: 2;
  SKID_DEPTH: 4;                -- three reads in flight plus one
  TAGS: 8;

  -- RULES OF THE PLAN
  -- Each is true in the checked model, and setting one false must give a
  -- counterexample.
  READ_AHEAD_LIMIT: true;       -- reads only while the skid buffer can take them all
  FULL_AFTER_WRITE: true;       -- a set is FULL once its last write is done
  READY_FROM_NEXT: true;        -- act_ready is registered from next-state values
  GATE_FOLLOWS_ACCESS: true;    -- a set clock gate opens for every access on its macros
  START_NEEDS_EMPTY: true;      -- the first group of a tile waits for an EMPTY set

  -- CHOICES THAT BOTH PASS
  POINTER_AT_CLOSE: true;       -- the fill pointer toggles with the closing group, not at FULL
  RELEASE_AT_ADDRESS: true;     -- a set turns EMPTY at its last read address, not after that read's macro edge

type
  set_t: 0..1;
  slot_t: 0..SET_PACKETS - 1;
  count_t: 0..SET_PACKETS;
  tag_t: 0..TAGS - 1;
  state_t: enum { EMPTY, FILLING, FULL, DRAINING };

  packet_t: record
    tag: tag_t;
    index: slot_t;
    last: boolean;
  end;

  address_t: record
    set: set_t;
    slot: slot_t;
    last: boolean;              -- last read of the set
  end;

var
  -- SETS
  state: array [set_t] of state_t;
  count: array [set_t] of count_t;
  sram: array [set_t] of array [slot_t] of packet_t;
  fill_ptr: set_t;              -- STATUS view, drives act_ready
  drain_ptr: set_t;

  -- INGRESS AND PACKER
  act_ready: boolean;
  target: set_t;                -- set of the next group taken
  fill_count: slot_t;
  dropping: boolean;
  in_tag: tag_t;
  pack_valid: boolean;          -- compactor and packer stage
  pack_set: set_t;
  pack_packet: packet_t;
  write_valid: boolean;
  write_set: set_t;
  write_packet: packet_t;

  -- READER
  reading: boolean;
  read_set: set_t;
  read_slot: slot_t;
  prefetched: boolean;          -- first bitmap word of the next set is held
  prefetch_valid: boolean;
  prefetch_set: set_t;
  address_valid: boolean;
  address: address_t;
  output_valid: boolean;        -- SRAM output, the cycle after the macro edge
  output: packet_t;
  data_valid: boolean;
  data: packet_t;

  -- ROOT
  skid: array [0..SKID_DEPTH - 1] of packet_t;
  skid_count: 0..SKID_DEPTH;
  root_valid: boolean;
  root_packet: packet_t;
  expected_tag: tag_t;
  expected_index: slot_t;

  -- CONTROL
  enable: boolean;
  bist_active: boolean;

-- FUNCTIONS

function set_takes_group(s: state_t; groups: slot_t): boolean;
begin
  if groups > 0 | !START_NEEDS_EMPTY then
    return s = EMPTY | s = FILLING;
  end;
  return s = EMPTY;
end;

function gate_open(s: set_t; held: state_t; bist: boolean): boolean;
begin
  return GATE_FOLLOWS_ACCESS | held = FILLING | held = DRAINING | bist
         | (prefetch_valid & prefetch_set = s);
end;

procedure clear_set(s: set_t);
begin
  state[s] := EMPTY;
  count[s] := 0;
  undefine sram[s];
end;

procedure push_skid(p: packet_t);
begin
  assert skid_count < SKID_DEPTH "skid buffer overflow";
  skid[skid_count] := p;
  skid_count := skid_count + 1;
end;

procedure pop_skid();
begin
  for i := 0 to SKID_DEPTH - 2 do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- START

startstate "reset released"
begin
  undefine sram;
  undefine skid;
  for s: set_t do
    state[s] := EMPTY;
    count[s] := 0;
  end;
  fill_ptr := 0;
  drain_ptr := 0;
  act_ready := false;
  target := 0;
  fill_count := 0;
  dropping := false;
  in_tag := 0;
  pack_valid := false;
  undefine pack_set;
  undefine pack_packet;
  write_valid := false;
  undefine write_set;
  undefine write_packet;
  reading := false;
  undefine read_set;
  undefine read_slot;
  prefetched := false;
  prefetch_valid := false;
  undefine prefetch_set;
  address_valid := false;
  undefine address;
  output_valid := false;
  undefine output;
  data_valid := false;
  undefine data;
  skid_count := 0;
  root_valid := false;
  undefine root_packet;
  expected_tag := 0;
  expected_index := 0;
  enable := false;
  bist_active := false;
end;

-- CLOCK

-- Inputs of the cycle: a group offered (and its act_last), the root held by
-- missing credits, the value CTRL.ENABLE takes, and the synchronized BIST
-- select. A select held high while refused repeats the request, which covers
-- every request edge. An SRAM step below stands for the macro clock edge at
-- the end of the cycle.
ruleset valid: boolean; last: boolean; blocked: boolean; enable_next: boolean; bist_select: boolean do
  rule "clock"
    valid | !last
  ==>
  var
    old_state: array [set_t] of state_t;
    old_fill_ptr: set_t;
    old_enable: boolean;
    old_bist: boolean;
    old_dropping: boolean;
    old_fill_count: slot_t;
    old_skid_count: 0..SKID_DEPTH;
    in_flight: 0..3;
    root_free: boolean;
    room: boolean;
    next_set: set_t;
    read_now: array [set_t] of boolean;
    closing: boolean;
  begin
    old_state := state;
    old_fill_ptr := fill_ptr;
    old_enable := enable;
    old_bist := bist_active;
    old_dropping := dropping;
    old_fill_count := fill_count;
    old_skid_count := skid_count;
    in_flight := (address_valid ? 1 : 0) + (output_valid ? 1 : 0) + (data_valid ? 1 : 0);
    for s: set_t do
      read_now[s] := false;
    end;

    -- ROOT ISSUE
    root_free := !root_valid | !blocked;
    if root_valid & !blocked then
      assert root_packet.tag = expected_tag & root_packet.index = expected_index
        "packet lost, repeated or out of order at the root";
      if root_packet.last then
        expected_tag := (expected_tag + 1) % TAGS;
        expected_index := 0;
      else
        expected_index := expected_index + 1;
      end;
      root_valid := false;
      undefine root_packet;
    end;

    -- EXTRACTION AND SKID BUFFER
    if root_free & skid_count > 0 then
      root_packet := skid[0];
      root_valid := true;
      pop_skid();
    end;
    if data_valid then
      if !root_valid then
        root_packet := data;
        root_valid := true;
      else
        push_skid(data);
      end;
      data_valid := false;
      undefine data;
    end;

    -- READ DATA REGISTER
    if output_valid then
      data := output;
      data_valid := true;
      output_valid := false;
      undefine output;
    end;

    -- SRAM READS
    if address_valid then
      assert !old_bist "functional read during BIST";
      assert old_state[address.set] != FILLING "read of a set that is filling";
      assert gate_open(address.set, old_state[address.set], old_bist) "read with the set clock gate closed";
      assert !isundefined(sram[address.set][address.slot].tag) "read of an unwritten word";
      read_now[address.set] := true;
      output := sram[address.set][address.slot];
      output_valid := true;
      if address.last then
        undefine sram[address.set];
        if !RELEASE_AT_ADDRESS then
          state[address.set] := EMPTY;
          count[address.set] := 0;
        end;
      end;
    end;
    if prefetch_valid then
      assert !old_bist "functional read during BIST";
      assert old_state[prefetch_set] = FULL "bitmap prefetch of a set that is not FULL";
      assert !read_now[prefetch_set] "two reads of one set in one cycle";
      read_now[prefetch_set] := true;
      prefetch_valid := false;
      undefine prefetch_set;
    end;
    -- READ ADDRESS AND DRAIN START
    -- A drain starts with its first read address, in the cycle after the
    -- previous set's last, so the prefetched bitmap leaves no bubble.
    address_valid := false;
    undefine address;
    room := !READ_AHEAD_LIMIT | old_skid_count + in_flight + 1 <= SKID_DEPTH;
    if !reading & room & old_enable & !old_bist & old_state[drain_ptr] = FULL & prefetched then
      reading := true;
      read_set := drain_ptr;
      read_slot := 0;
      prefetched := false;
      state[drain_ptr] := DRAINING;
    end;
    if reading & room then
      assert read_slot < count[read_set] "read beyond the packet count";
      address_valid := true;
      address.set := read_set;
      address.slot := read_slot;
      address.last := read_slot = count[read_set] - 1;
      if address.last then
        if RELEASE_AT_ADDRESS then
          state[read_set] := EMPTY;
          count[read_set] := 0;
        end;
        drain_ptr := 1 - drain_ptr;
        reading := false;
        undefine read_set;
        undefine read_slot;
      else
        read_slot := read_slot + 1;
      end;
    end;

    -- BITMAP PREFETCH
    next_set := reading ? 1 - drain_ptr : drain_ptr;
    if !prefetched & old_state[next_set] = FULL & !old_bist then
      prefetch_valid := true;
      prefetch_set := next_set;
      prefetched := true;
    end;

    -- PACKER WRITE
    if write_valid then
      assert !old_bist "functional write during BIST";
      assert old_state[write_set] = FILLING | (!FULL_AFTER_WRITE & old_state[write_set] = FULL)
        "write to a set the packer does not own";
      assert gate_open(write_set, old_state[write_set], old_bist) "write with the set clock gate closed";
      assert !read_now[write_set] "read and write of one set in one cycle";
      sram[write_set][write_packet.index] := write_packet;
      count[write_set] := write_packet.index + 1;
      if write_packet.last & FULL_AFTER_WRITE then
        state[write_set] := FULL;
        if !POINTER_AT_CLOSE then
          fill_ptr := 1 - fill_ptr;
        end;
      end;
      write_valid := false;
      undefine write_set;
      undefine write_packet;
    end;
    if pack_valid then
      write_valid := true;
      write_set := pack_set;
      write_packet := pack_packet;
      pack_valid := false;
      undefine pack_set;
      undefine pack_packet;
    end;

    -- INGRESS
    if valid & act_ready then
      if dropping then
        if last then
          dropping := false;
        end;
      else
        assert fill_count != 0 | old_state[target] = EMPTY "tile started in a set that is not EMPTY";
        assert fill_count = 0 | old_state[target] = FILLING "group taken for a set that is not filling";
        if old_state[target] = EMPTY then
          state[target] := FILLING;
        end;
        closing := last | fill_count = SET_PACKETS - 1;
        pack_valid := true;
        pack_set := target;
        pack_packet.tag := in_tag;
        pack_packet.index := fill_count;
        pack_packet.last := closing;
        if closing then
          if !FULL_AFTER_WRITE then
            state[target] := FULL;
          end;
          if POINTER_AT_CLOSE | !FULL_AFTER_WRITE then
            fill_ptr := 1 - fill_ptr;
          end;
          if !last then
            dropping := true;
          end;
          target := 1 - target;
          fill_count := 0;
          in_tag := (in_tag + 1) % TAGS;
        else
          fill_count := fill_count + 1;
        end;
      end;
    end;

    -- CONTROL AND BIST
    enable := enable_next;
    if bist_select & !old_bist & !old_enable & old_state[0] = EMPTY & old_state[1] = EMPTY then
      bist_active := true;
    elsif !bist_select & old_bist then
      bist_active := false;
      clear_set(0);
      clear_set(1);
      fill_ptr := 0;
      target := 0;
      drain_ptr := 0;
      prefetched := false;
    end;

    -- ACT_READY REGISTER
    if READY_FROM_NEXT then
      act_ready := enable & !bist_active & (dropping | set_takes_group(state[fill_ptr], fill_count));
    else
      act_ready := old_enable & !old_bist
                   & (old_dropping | set_takes_group(old_state[old_fill_ptr], old_fill_count));
    end;
  end;
end;

-- PROPERTIES

invariant "skid buffer holds every read in flight"
  skid_count + (address_valid ? 1 : 0) + (output_valid ? 1 : 0) + (data_valid ? 1 : 0) <= SKID_DEPTH
  | !READ_AHEAD_LIMIT;

invariant "one set drains at a time"
  !(state[0] = DRAINING & state[1] = DRAINING);

invariant "the packer and STATUS agree on the set that fills next"
  target = fill_ptr | !POINTER_AT_CLOSE;

liveness "every stored packet reaches the root"
  state[0] = EMPTY & state[1] = EMPTY & !pack_valid & !write_valid & !address_valid & !output_valid
  & !data_valid & skid_count = 0 & !root_valid;

cover "skid buffer full"
  skid_count = SKID_DEPTH;

cover "a drain follows the previous one without a bubble"
  output_valid & output.last & address_valid & address.slot = 0;

cover "BIST running"
  bist_active;

cover "groups dropped while both sets are held"
  dropping & state[0] != EMPTY & state[1] != EMPTY;
