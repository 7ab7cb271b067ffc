const
  SET_PACKETS: 4;               -- smallest set with an early window of three reads
  SKID_DEPTH: 4;                -- three reads in flight plus one
  EARLY_READS: 4;               -- value reads still to issue when act_ready may rise early
  TAGS: 4;
  FULL_RATE_GROUPS: 4;          -- shortest tile that runs at one group a cycle
  BACKLOG_INPUT: false;         -- the backlog flag is an input (make model-bound)

  -- RULES OF THE PLAN
  -- Each is true in the checked model, and setting one false must give a
  -- counterexample.
  READ_AHEAD_LIMIT: true;       -- reads only while the skid buffer can take them all
  GATE_FOLLOWS_ACCESS: true;    -- a set clock gate opens for every access on its macros
  FIRST_WORD_HANDED: true;      -- the packer hands the first bitmap word over at FULL
  POINTER_AT_CLOSE: true;       -- the fill pointer toggles with the closing group, not at FULL
  RELEASE_AT_ADDRESS: true;     -- a set turns EMPTY at its last read address, not at its macro edge
  CLAIM: true;                  -- a first group is taken only for an unclaimed set
  HOLD: true;                   -- a first packet waits at the packer input until its set is EMPTY
  READY_LOW_IN_HOLD: true;      -- act_ready is registered low for every hold cycle
  STATE_AT_FIRST_WRITE: true;   -- a set leaves EMPTY at its first packer write, not at the take
  TAG_AT_FIRST_WRITE: true;     -- the tag starts at the first packer write, not at the take
  COUNT_AT_FIRST_WRITE: true;   -- the count starts at the first packer write, not at the take
  BIST_NEEDS_UNCLAIMED: true;   -- BIST is granted only with both sets unclaimed
  BIST_NEEDS_READY_LOW: true;   -- BIST is granted only while act_ready is low
  TAKE_BESIDE_TAIL: true;       -- the aligner takes a packet that completes no flit beside a tail flit
  ONLY_SPARSE_BESIDE_TAIL: true; -- a dense or last packet waits for the cycle after the tail flit
  IDLE_AFTER_TAIL: true;        -- the reader idles after a tail-marked tile if the next first packet waits
  IDLE_ONLY_IF_WAITING: true;   -- and only then, not after every tail-marked tile
  IDLE_FROM_HANDOFF: true;      -- the idle rule reads a hand-off in the cycle of the last read

  -- CHOICES THAT BOTH PASS
  EARLY_AFTER_START: true;      -- the early rule also asks for a drain that has started

type
  set_t: 0..1;
  slot_t: 0..SET_PACKETS - 1;
  count_t: 0..SET_PACKETS;
  tag_t: 0..TAGS - 1;
  state_t: enum { EMPTY, FILLING, FULL, DRAINING };

  -- Packets as the aligner sees them. BLOCKING completes a flit by itself (a
  -- dense first packet, or the packet of a one-group tile) and TAIL is the
  -- last packet of a tail-marked tile.
  kind_t: enum { NONE, PLAIN, BLOCKING, TAIL };

  group_t: record
    tile: tag_t;                -- tile number, kept for the checks
    index: slot_t;
    closing: boolean;
    set: set_t;
  end;

  word_t: record
    tile: tag_t;
    index: slot_t;
    last: boolean;
  end;

  address_t: record
    set: set_t;
    slot: slot_t;
    last: boolean;              -- last read of the set
    tag: tag_t;
    kind: kind_t;
  end;

var
  -- SETS
  state: array [set_t] of state_t;
  count: array [set_t] of count_t;
  set_tag: array [set_t] of tag_t;
  sram: array [set_t] of array [slot_t] of word_t;
  claimed: array [set_t] of boolean;
  handed: array [set_t] of boolean;      -- first bitmap word held by the reader
  dense: array [set_t] of boolean;       -- the tile's first packet is dense
  fill_ptr: set_t;
  drain_ptr: set_t;
  tag_count: tag_t;

  -- INGRESS AND PACKER
  act_ready: boolean;
  fill_count: slot_t;
  dropping: boolean;
  next_tile: tag_t;
  ingress_valid: boolean;
  ingress: group_t;
  compact_valid: boolean;
  compact: group_t;
  pack_valid: boolean;          -- packer input
  pack: group_t;
  write_valid: boolean;
  write_set: set_t;
  write_word: word_t;

  -- READER
  reading: boolean;
  read_set: set_t;
  read_slot: slot_t;
  idle_cycles: 0..2;            -- switch idle cycles still to come
  tail_idle: boolean;           -- the next of them was asked for by a tail mark
  drain_stopped: boolean;       -- the root has stopped the reader in this drain
  prefetch_valid: boolean;
  prefetch_set: set_t;
  address_valid: boolean;
  address: address_t;
  expected_index: slot_t;

  -- READ STAGES AND ROOT
  output_valid: boolean;        -- SRAM output, the cycle after the macro edge
  data_valid: boolean;
  skid_count: 0..SKID_DEPTH;
  root_valid: boolean;

  -- ALIGNER
  flush_pending: boolean;       -- a tail flit goes out in this cycle

  -- CONTROL
  enable: boolean;
  bist_active: boolean;

  -- RATE
  full_rate: boolean;           -- a group offered in every cycle, nothing stopped
  running: boolean;             -- act_ready has been high
  rate_groups: count_t;         -- groups of the last tile while full_rate holds

-- FUNCTIONS

function gate_open(held: state_t; bist: boolean): boolean;
begin
  return GATE_FOLLOWS_ACCESS | held = FILLING | held = DRAINING | bist;
end;

function tail_mark_due(): boolean;
begin
  if !reading then
    return false;
  end;
  return count[read_set] > 1 & read_slot = count[read_set] - 1;
end;

function last_read_due(): boolean;
begin
  return reading & read_slot = count[read_set] - 1;
end;

function first_packet_held(): boolean;
begin
  if !pack_valid | pack.index != 0 | !HOLD then
    return false;
  end;
  if STATE_AT_FIRST_WRITE then
    return state[pack.set] != EMPTY;
  end;
  return reading & read_set = pack.set;
end;

procedure clear_set(s: set_t);
begin
  state[s] := EMPTY;
  count[s] := 0;
  dense[s] := false;
  undefine set_tag[s];
  undefine sram[s];
end;

-- Tile numbers and tags count from the tile that the reader reads, so that
-- states which differ only by the number of tiles read are one state.
function earlier(t: tag_t): tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

procedure shift_group(var g: group_t);
begin
  if !isundefined(g.tile) then
    g.tile := earlier(g.tile);
  end;
end;

procedure next_tile_read();
begin
  for s: set_t do
    if !isundefined(set_tag[s]) then
      set_tag[s] := earlier(set_tag[s]);
    end;
    for i: slot_t do
      if !isundefined(sram[s][i].tile) then
        sram[s][i].tile := earlier(sram[s][i].tile);
      end;
    end;
  end;
  tag_count := earlier(tag_count);
  next_tile := earlier(next_tile);
  shift_group(ingress);
  shift_group(compact);
  shift_group(pack);
  if !isundefined(write_word.tile) then
    write_word.tile := earlier(write_word.tile);
  end;
end;

-- START

startstate "reset released"
begin
  undefine sram;
  undefine set_tag;
  for s: set_t do
    state[s] := EMPTY;
    count[s] := 0;
    claimed[s] := false;
    handed[s] := false;
    dense[s] := false;
  end;
  fill_ptr := 0;
  drain_ptr := 0;
  tag_count := 0;
  act_ready := false;
  fill_count := 0;
  dropping := false;
  next_tile := 0;
  ingress_valid := false;
  undefine ingress;
  compact_valid := false;
  undefine compact;
  pack_valid := false;
  undefine pack;
  write_valid := false;
  undefine write_set;
  undefine write_word;
  reading := false;
  undefine read_set;
  undefine read_slot;
  idle_cycles := 0;
  tail_idle := false;
  drain_stopped := false;
  prefetch_valid := false;
  undefine prefetch_set;
  address_valid := false;
  undefine address;
  expected_index := 0;
  output_valid := false;
  data_valid := false;
  skid_count := 0;
  root_valid := false;
  flush_pending := false;
  enable := false;
  bist_active := false;
  full_rate := true;
  running := false;
  rate_groups := 0;
end;

-- CLOCK

-- Inputs of the cycle: a group offered (with act_last), the density of the
-- first packet of a tile of two groups or more that the packer closes, the
-- tail mark of the tile whose last read is due and the backlog flag of the
-- next set's mask in that cycle, the root held by missing credits, the value
-- CTRL.ENABLE takes, and the synchronized BIST select. A select held high
-- while refused repeats the request, which covers every request edge. An
-- SRAM step below stands for the macro clock edge at the end of the cycle.
-- The guard leaves out inputs that change nothing in the cycle.
ruleset valid: boolean; last: boolean; dense_first: boolean; tail: boolean; backlog: boolean;
        blocked: boolean; enable_next: boolean; bist_select: boolean do
  rule "clock"
    (!valid | act_ready | full_rate) & (!last | (valid & act_ready))
    & (!dense_first | (pack_valid & pack.closing & pack.index > 0))
    & (!blocked | root_valid) & (!tail | tail_mark_due()) & (!backlog | (BACKLOG_INPUT & last_read_due()))
    & (!bist_select | bist_active | (!enable & state[0] = EMPTY & state[1] = EMPTY))
  ==>
  var
    old_state: array [set_t] of state_t;
    old_claimed: array [set_t] of boolean;
    old_enable: boolean;
    old_bist: boolean;
    old_act_ready: boolean;
    old_skid_count: 0..SKID_DEPTH;
    old_drains: array [set_t] of boolean;
    in_flight: 0..3;
    root_free: boolean;
    room: boolean;
    written_now: array [set_t] of boolean;
    released: array [set_t] of boolean;
    early: array [set_t] of boolean;
    next_set: set_t;
    hold: boolean;
    closing: boolean;
    first_ok: boolean;
    fill_done: boolean;
    other: set_t;
    waits: boolean;
  begin
    old_state := state;
    old_claimed := claimed;
    old_enable := enable;
    old_bist := bist_active;
    old_act_ready := act_ready;
    old_skid_count := skid_count;
    in_flight := (address_valid ? 1 : 0) + (output_valid ? 1 : 0) + (data_valid ? 1 : 0);
    for s: set_t do
      old_drains[s] := reading & read_set = s;
      written_now[s] := false;
      released[s] := false;
      early[s] := false;
    end;

    -- ROOT, SKID BUFFER AND READ DATA
    root_free := !root_valid | !blocked;
    if root_free then
      root_valid := false;
    end;
    if root_free & skid_count > 0 then
      root_valid := true;
      skid_count := skid_count - 1;
    end;
    if data_valid then
      if !root_valid then
        root_valid := true;
      else
        assert skid_count < SKID_DEPTH "skid buffer overflow";
        skid_count := skid_count + 1;
      end;
    end;
    data_valid := output_valid;
    output_valid := false;

    -- ALIGNER
    -- Without a root stop every packet reaches the aligner a fixed number of
    -- cycles after its macro edge, so the aligner is stepped on the packets at
    -- that edge. A packet that waits here stays a FIFO backlog at one packet a
    -- cycle, and the link returns a credit in every cycle.
    if flush_pending then
      flush_pending := false;
      if address_valid then
        assert TAKE_BESIDE_TAIL & (address.kind = PLAIN | !ONLY_SPARSE_BESIDE_TAIL)
          "a packet waits beside a tail flit";
        assert address.kind = PLAIN "two flits on the link in one cycle";
      end;
    elsif address_valid then
      flush_pending := address.kind = TAIL;
    end;

    -- PACKER WRITE
    -- Reads not yet issued at the start of the cycle reach the macros after
    -- this edge, and a read in the address register reaches them at it.
    if write_valid then
      assert !old_bist "functional write during BIST";
      assert !(reading & read_set = write_set) "write to a set before its last read reached the macros";
      assert old_state[write_set] = FILLING | (old_state[write_set] = FULL & write_word.last)
        "write to a set the packer does not own";
      assert gate_open(old_state[write_set], old_bist) "write with the set clock gate closed";
      written_now[write_set] := true;
      sram[write_set][write_word.index] := write_word;
      write_valid := false;
      undefine write_set;
      undefine write_word;
    end;

    -- SRAM READS
    -- Packets are checked in order here. The stages after the macros are
    -- first in, first out and lose nothing but by a skid buffer overflow.
    if address_valid then
      assert !old_bist "functional read during BIST";
      assert !written_now[address.set] "read and write of one set in one cycle";
      assert old_state[address.set] != FILLING "read of a set that is filling";
      assert old_state[address.set] = DRAINING | (address.last & old_state[address.set] = EMPTY)
        "read of a set that is not draining";
      assert gate_open(old_state[address.set], old_bist) "read with the set clock gate closed";
      assert !isundefined(sram[address.set][address.slot].tile) "read of an unwritten word";
      assert sram[address.set][address.slot].tile = 0 & address.slot = expected_index
        "packet lost, repeated or out of order";
      assert address.tag = 0 "packet with another tile's tag";
      assert sram[address.set][address.slot].last = address.last "last packet not at the count";
      output_valid := true;
      if address.last then
        undefine sram[address.set];
        if !RELEASE_AT_ADDRESS then
          clear_set(address.set);
        end;
        expected_index := 0;
        next_tile_read();
      else
        expected_index := expected_index + 1;
      end;
      address_valid := false;
      undefine address;
    end;
    if prefetch_valid then
      assert old_state[prefetch_set] = FULL "bitmap read of a set that is not FULL";
      assert !written_now[prefetch_set] "read and write of one set in one cycle";
      handed[prefetch_set] := true;
      prefetch_valid := false;
      undefine prefetch_set;
    end;

    -- DRAIN START AND READ ADDRESS
    -- The early rule of act_ready counts the value reads that were still to
    -- issue at the start of the cycle, so it is taken before this cycle's read.
    hold := HOLD & pack_valid & pack.index = 0
            & (STATE_AT_FIRST_WRITE ? old_state[pack.set] != EMPTY : old_drains[pack.set]);
    fill_done := pack_valid & !hold & pack.closing;
    room := !READ_AHEAD_LIMIT | old_skid_count + in_flight + 1 <= SKID_DEPTH;
    if tail_idle & !reading & room & old_enable & !old_bist & old_state[drain_ptr] = FULL
       & handed[drain_ptr] then
      assert dense[drain_ptr] | count[drain_ptr] = 1
        "a sparse first packet waits after a tail mark";
    end;
    tail_idle := false;
    if !reading & idle_cycles = 0 & room & old_enable & !old_bist & old_state[drain_ptr] = FULL
       & handed[drain_ptr] then
      reading := true;
      read_set := drain_ptr;
      read_slot := 0;
      handed[drain_ptr] := false;
      state[drain_ptr] := DRAINING;
      claimed[drain_ptr] := false;
      drain_stopped := false;
    end;
    if idle_cycles > 0 then
      idle_cycles := idle_cycles - 1;
    end;
    if reading then
      assert read_slot < count[read_set] "read beyond the packet count";
      early[read_set] := count[read_set] - read_slot <= EARLY_READS;
      if !room then
        drain_stopped := true;
      end;
    end;
    if reading & room then
      address_valid := true;
      address.set := read_set;
      address.slot := read_slot;
      address.last := read_slot = count[read_set] - 1;
      address.tag := set_tag[read_set];
      if address.last then
        address.kind := tail ? TAIL : (count[read_set] = 1 ? BLOCKING : PLAIN);
      else
        address.kind := (read_slot = 0 & dense[read_set]) ? BLOCKING : PLAIN;
      end;
      dense[read_set] := false;
      if address.last then
        released[read_set] := true;
        if RELEASE_AT_ADDRESS then
          state[read_set] := EMPTY;
          count[read_set] := 0;
          undefine set_tag[read_set];
        end;
        -- SWITCH IDLE CYCLES
        -- At full rate the next set turns FULL in this cycle, so its first
        -- packet is judged from the hand-off when there is one.
        other := 1 - read_set;
        if fill_done & pack.set = other then
          waits := pack.index = 0 | dense_first;
        else
          waits := handed[other] & (dense[other] | count[other] = 1);
        end;
        if !IDLE_FROM_HANDOFF then
          waits := !handed[other] | dense[other] | count[other] = 1;
        end;
        if !IDLE_ONLY_IF_WAITING then
          waits := true;
        end;
        if !IDLE_AFTER_TAIL then
          waits := false;
        end;
        tail_idle := tail & waits;
        idle_cycles := (tail_idle ? 1 : 0) + (backlog ? 1 : 0);
        drain_stopped := false;
        drain_ptr := 1 - drain_ptr;
        reading := false;
        undefine read_set;
        undefine read_slot;
      else
        read_slot := read_slot + 1;
      end;
    end;

    -- FIRST BITMAP WORD FROM THE MACRO
    if !FIRST_WORD_HANDED then
      next_set := reading ? 1 - drain_ptr : drain_ptr;
      if !handed[next_set] & !prefetch_valid & old_state[next_set] = FULL & !old_bist then
        prefetch_valid := true;
        prefetch_set := next_set;
      end;
    end;

    -- PACKER INPUT
    -- A tile's first packet waits here while its set is not EMPTY, and the
    -- compactor stage and the ingress register wait with it.
    if pack_valid & !hold then
      if pack.index = 0 then
        if STATE_AT_FIRST_WRITE then
          state[pack.set] := FILLING;
        end;
        if TAG_AT_FIRST_WRITE then
          set_tag[pack.set] := tag_count;
          tag_count := (tag_count + 1) % TAGS;
        end;
      end;
      count[pack.set] := pack.index + 1;
      write_valid := true;
      write_set := pack.set;
      write_word.tile := pack.tile;
      write_word.index := pack.index;
      write_word.last := pack.closing;
      if pack.closing then
        dense[pack.set] := dense_first;
        state[pack.set] := FULL;
        if FIRST_WORD_HANDED then
          assert !handed[pack.set] "first bitmap word handed over one not yet used";
          handed[pack.set] := true;
        end;
        if !POINTER_AT_CLOSE then
          fill_ptr := 1 - fill_ptr;
        end;
      end;
      pack_valid := false;
      undefine pack;
    end;
    if !hold then
      if compact_valid then
        pack := compact;
        pack_valid := true;
        compact_valid := false;
        undefine compact;
      end;
      if ingress_valid then
        compact := ingress;
        compact_valid := true;
        ingress_valid := false;
        undefine ingress;
      end;
    end;

    -- INGRESS
    if valid & act_ready then
      assert !hold "group lost or overwritten in the hold";
      if dropping then
        if last then
          dropping := false;
        end;
      else
        if fill_count = 0 then
          claimed[fill_ptr] := true;
          if !STATE_AT_FIRST_WRITE then
            state[fill_ptr] := FILLING;
          end;
          if !TAG_AT_FIRST_WRITE then
            set_tag[fill_ptr] := tag_count;
            tag_count := (tag_count + 1) % TAGS;
          end;
          if !COUNT_AT_FIRST_WRITE then
            count[fill_ptr] := 0;
          end;
        end;
        closing := last | fill_count = SET_PACKETS - 1;
        ingress_valid := true;
        ingress.tile := next_tile;
        ingress.index := fill_count;
        ingress.closing := closing;
        ingress.set := fill_ptr;
        if closing then
          -- A tile shorter than the one before it waits for the other set
          -- to drain the longer tile, so the rate holds only without one.
          if full_rate then
            if fill_count + 1 < FULL_RATE_GROUPS | fill_count + 1 < rate_groups then
              full_rate := false;
            end;
            rate_groups := fill_count + 1;
          end;
          if POINTER_AT_CLOSE then
            fill_ptr := 1 - fill_ptr;
          end;
          if !last then
            dropping := true;
          end;
          fill_count := 0;
          next_tile := (next_tile + 1) % TAGS;
        else
          fill_count := fill_count + 1;
        end;
      end;
    end;

    -- CONTROL AND BIST
    enable := enable_next;
    if bist_select & !old_bist & !old_enable & (!old_act_ready | !BIST_NEEDS_READY_LOW)
       & old_state[0] = EMPTY & old_state[1] = EMPTY
       & ((!old_claimed[0] & !old_claimed[1]) | !BIST_NEEDS_UNCLAIMED) then
      bist_active := true;
    elsif !bist_select & old_bist then
      bist_active := false;
      for s: set_t do
        clear_set(s);
        claimed[s] := false;
        handed[s] := false;
      end;
      fill_ptr := 0;
      drain_ptr := 0;
      idle_cycles := 0;
      tail_idle := false;
    end;

    -- ACT_READY REGISTER
    -- The set that the fill pointer names after this edge qualifies a first
    -- group, so a closing group taken now lets the next tile follow at once.
    first_ok := (!CLAIM | !claimed[fill_ptr])
                & (old_state[fill_ptr] = EMPTY | released[fill_ptr]
                   | early[fill_ptr]
                   | (!EARLY_AFTER_START & old_state[fill_ptr] != EMPTY
                      & count[fill_ptr] <= EARLY_READS));
    hold := first_packet_held();
    act_ready := old_enable & !old_bist & (!hold | !READY_LOW_IN_HOLD)
                 & (dropping | fill_count > 0 | first_ok);

    -- RATE
    if !valid | !enable_next | blocked | idle_cycles > 0 then
      full_rate := false;
    end;
    if !full_rate then
      undefine rate_groups;
    end;
    if act_ready then
      running := true;
    end;
  end;
end;

-- PROPERTIES

invariant "skid buffer holds every read in flight"
  skid_count + (address_valid ? 1 : 0) + (output_valid ? 1 : 0) + (data_valid ? 1 : 0) <= SKID_DEPTH
  | !READ_AHEAD_LIMIT;

invariant "one set drains at a time"
  !(state[0] = DRAINING & state[1] = DRAINING);

invariant "a first packet waits only for a set that drains"
  !first_packet_held() | state[pack.set] = DRAINING | !STATE_AT_FIRST_WRITE;

invariant "only later groups of its own tile wait behind a first packet"
  !(first_packet_held()
    & ((compact_valid & (compact.set != pack.set | compact.index = 0))
       | (ingress_valid & (ingress.set != pack.set | ingress.index = 0))));

invariant "a first packet waits only after the root stopped the reader"
  !(pack_valid & pack.index = 0 & state[pack.set] = DRAINING & !drain_stopped);

invariant "act_ready stays high at full rate"
  !(full_rate & running & !act_ready);

liveness "every stored packet reaches the root"
  state[0] = EMPTY & state[1] = EMPTY & !ingress_valid & !compact_valid & !pack_valid
  & !write_valid & !address_valid & !output_valid & !data_valid & skid_count = 0 & !root_valid;

cover "skid buffer full"
  skid_count = SKID_DEPTH;

cover "a drain follows the previous one without a bubble"
  address_valid & address.slot = 0 & output_valid & expected_index = 0;

cover "a first group taken while its set drains"
  ingress_valid & ingress.index = 0 & state[ingress.set] = DRAINING;

cover "a first packet held at the packer input"
  pack_valid & pack.index = 0 & state[pack.set] = DRAINING;

cover "a first packet passes while the last read of its set is in the address register"
  pack_valid & pack.index = 0 & address_valid & address.last & address.set = pack.set;

cover "both sets FULL with both first bitmap words held"
  state[0] = FULL & state[1] = FULL & handed[0] & handed[1];

cover "a reader gap after a tail-marked tile"
  tail_idle;

cover "a sparse first packet taken beside a tail flit"
  flush_pending & address_valid & address.slot = 0 & address.kind = PLAIN;

cover "a dense first packet waits for the cycle after a tail flit"
  flush_pending & !address_valid & state[drain_ptr] = FULL & handed[drain_ptr] & dense[drain_ptr];

cover "two switch idle cycles"
  idle_cycles = 2 | !BACKLOG_INPUT;

cover "BIST running"
  bist_active;

cover "groups dropped while both sets are held"
  dropping & state[0] != EMPTY & state[1] != EMPTY;
