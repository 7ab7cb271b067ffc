-- Set hand-off between packer and reader, and the read pipeline into the root, one rule per clock cycle.

const
  SET_PACKETS: 2;
  SKID_DEPTH: 4;                -- three reads in flight plus one
  TAGS: 8;

  -- RULES OF THE PLAN
  -- Each is true in the checked model. Setting one false gives the
  -- counterexample listed for it in the protocol model notes.
  READ_AHEAD_LIMIT: true;       -- reads only while the skid buffer can take them all
  RELEASE_AFTER_ACCESS: true;   -- a set is EMPTY once its last read has left the SRAM
  FULL_AFTER_WRITE: true;       -- a set is FULL once its last write is done
  READY_FROM_NEXT: true;        -- act_ready is registered from next-state values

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
  end;

var
  -- SETS
  state: array [set_t] of state_t;
  count: array [set_t] of count_t;
  sram: array [set_t] of array [slot_t] of packet_t;
  fill_ptr: set_t;
  drain_ptr: set_t;

  -- INGRESS AND PACKER
  act_ready: boolean;
  fill_count: slot_t;
  dropping: boolean;
  in_tag: tag_t;
  write_valid: boolean;
  write_set: set_t;
  write_packet: packet_t;

  -- READER
  reading: boolean;
  read_set: set_t;
  read_slot: slot_t;
  prefetched: boolean;          -- first bitmap word of the next set is held
  address_valid: boolean;
  address: address_t;
  access_valid: boolean;
  access: address_t;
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

-- HELPERS

function free_for_fill(s: state_t): boolean;
begin
  return s = EMPTY | s = FILLING;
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
  fill_count := 0;
  dropping := false;
  in_tag := 0;
  write_valid := false;
  undefine write_set;
  undefine write_packet;
  reading := false;
  undefine read_set;
  undefine read_slot;
  prefetched := false;
  address_valid := false;
  undefine address;
  access_valid := false;
  undefine access;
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
-- every request edge.
ruleset valid: boolean; last: boolean; blocked: boolean; enable_next: boolean; bist_select: boolean do
  rule "clock"
    valid | !last
  ==>
  var
    old_state: array [set_t] of state_t;
    old_fill_ptr: set_t;
    old_enable: boolean;
    old_bist: boolean;
    old_skid_count: 0..SKID_DEPTH;
    in_flight: 0..3;
    root_free: boolean;
    read_now: array [set_t] of boolean;
    closing: boolean;
  begin
    old_state := state;
    old_fill_ptr := fill_ptr;
    old_enable := enable;
    old_bist := bist_active;
    old_skid_count := skid_count;
    in_flight := (address_valid ? 1 : 0) + (access_valid ? 1 : 0) + (data_valid ? 1 : 0);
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

    -- SRAM ACCESS
    if access_valid then
      assert !old_bist "functional read during BIST";
      assert old_state[access.set] = DRAINING "read of a set the reader does not own";
      assert access.slot < count[access.set] "read beyond the packet count";
      assert !isundefined(sram[access.set][access.slot].tag) "read of an unwritten word";
      read_now[access.set] := true;
      data := sram[access.set][access.slot];
      data_valid := true;
      if RELEASE_AFTER_ACCESS & access.slot = count[access.set] - 1 then
        clear_set(access.set);
      end;
    end;
    access_valid := address_valid;
    if address_valid then
      access := address;
    else
      undefine access;
    end;

    -- READ ADDRESS
    address_valid := false;
    undefine address;
    if reading & (!READ_AHEAD_LIMIT | old_skid_count + in_flight + 1 <= SKID_DEPTH) then
      address_valid := true;
      address.set := read_set;
      address.slot := read_slot;
      if read_slot = count[read_set] - 1 then
        if !RELEASE_AFTER_ACCESS then
          clear_set(read_set);
        end;
        reading := false;
        undefine read_set;
        undefine read_slot;
      else
        read_slot := read_slot + 1;
      end;
    end;

    -- DRAIN START AND BITMAP PREFETCH
    -- A drain starts in the cycle of the previous set's last read address, so
    -- the next set's first address follows without a bubble.
    if !reading & old_enable & !old_bist & old_state[drain_ptr] = FULL & prefetched then
      state[drain_ptr] := DRAINING;
      reading := true;
      read_set := drain_ptr;
      read_slot := 0;
      drain_ptr := 1 - drain_ptr;
      prefetched := false;
    elsif old_state[drain_ptr] = FULL & !prefetched then
      assert !old_bist "functional read during BIST";
      assert !read_now[drain_ptr] "two reads of one set in one cycle";
      read_now[drain_ptr] := true;
      prefetched := true;
    end;

    -- PACKER WRITE
    if write_valid then
      assert !old_bist "functional write during BIST";
      assert old_state[write_set] = FILLING | (!FULL_AFTER_WRITE & old_state[write_set] = FULL)
        "write to a set the packer does not own";
      assert !read_now[write_set] "read and write of one set in one cycle";
      sram[write_set][write_packet.index] := write_packet;
      count[write_set] := write_packet.index + 1;
      if write_packet.last & FULL_AFTER_WRITE then
        state[write_set] := FULL;
      end;
      write_valid := false;
      undefine write_set;
      undefine write_packet;
    end;

    -- INGRESS
    if valid & act_ready then
      if dropping then
        if last then
          dropping := false;
        end;
      else
        assert free_for_fill(old_state[fill_ptr]) "group taken for a set that is not free";
        if old_state[fill_ptr] = EMPTY then
          state[fill_ptr] := FILLING;
        end;
        closing := last | fill_count = SET_PACKETS - 1;
        write_valid := true;
        write_set := fill_ptr;
        write_packet.tag := in_tag;
        write_packet.index := fill_count;
        write_packet.last := closing;
        if closing then
          if !FULL_AFTER_WRITE then
            state[fill_ptr] := FULL;
          end;
          if !last then
            dropping := true;
          end;
          fill_ptr := 1 - fill_ptr;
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
      drain_ptr := 0;
      prefetched := false;
    end;

    -- ACT_READY REGISTER
    if READY_FROM_NEXT then
      act_ready := enable & !bist_active & free_for_fill(state[fill_ptr]);
    else
      act_ready := old_enable & !old_bist & free_for_fill(old_state[old_fill_ptr]);
    end;
  end;
end;

-- PROPERTIES

invariant "skid buffer holds every read in flight"
  skid_count + (address_valid ? 1 : 0) + (access_valid ? 1 : 0) + (data_valid ? 1 : 0) <= SKID_DEPTH
  | !READ_AHEAD_LIMIT;

liveness "every stored packet reaches the root"
  state[0] = EMPTY & state[1] = EMPTY & !write_valid & !address_valid & !access_valid
  & !data_valid & skid_count = 0 & !root_valid;

cover "skid buffer full"
  skid_count = SKID_DEPTH;

cover "both sets held by the reader"
  state[0] = DRAINING & state[1] = DRAINING;

cover "next set read without a bubble"
  access_valid & address_valid & access.set != address.set;

cover "BIST running"
  bist_active;

cover "groups dropped after a cut"
  dropping & state[0] != EMPTY & state[1] != EMPTY;
