const
  FIFO_DEPTH: 2;                -- root credits and tile FIFO entries per core
  CORE_BUFFER: 2;               -- flit slots at each core
  TILES: 3;                     -- layer tiles the root drains
  PACKETS: 2;                   -- packets per layer tile
  RESETS: 1;                    -- resets of the broadcaster alone
  TREE_SLOTS: 4;
  LINK_SLOTS: 4;
  GHOST_SLOTS: 6;

  -- RULES OF THE PLAN
  -- Each is true in the checked model, and setting one false must give a
  -- counterexample.
  CORE_DROPS_CREDITS: true;     -- a core drops unsent credits when link_ready falls
  READY_WAITS: true;            -- link_ready rises only after the credit round trip
  TREE_VALID_RESET: true;       -- the tree valid bits are reset

type
  core_t: 0..1;
  mask_t: 0..3;
  packet_t: 0..TILES * PACKETS - 1;
  tile_t: 0..TILES;
  index_t: 0..PACKETS - 1;
  credit_t: 0..FIFO_DEPTH;
  link_credit_t: 0..CORE_BUFFER + 2;
  buffer_t: 0..CORE_BUFFER;
  pending_t: 0..2 * CORE_BUFFER;
  kind_t: enum { FLIT, FALL, RISE };

  tree_entry_t: record
    packet: packet_t;
    mask: mask_t;
  end;

  link_entry_t: record
    kind: kind_t;
    packet: packet_t;           -- FLIT only
  end;

  core_state_t: record
    link: array [0..LINK_SLOTS - 1] of link_entry_t;
    link_count: 0..LINK_SLOTS;
    buffer: buffer_t;
    pending: pending_t;         -- freed slots not yet returned
    wire: pending_t;            -- credit pulses on their way to the tile
    seen_ready: boolean;
    partial: boolean;           -- inside a layer tile
    ghost: array [0..GHOST_SLOTS - 1] of packet_t;
    ghost_count: 0..GHOST_SLOTS;
  end;

  port_state_t: record
    fifo: array [0..FIFO_DEPTH - 1] of packet_t;
    fifo_count: 0..FIFO_DEPTH;
    aligner: packet_t;          -- flit waiting for a link credit
    aligner_full: boolean;
    link_credits: link_credit_t;
    ready: boolean;
    frees: credit_t;            -- pkt_free pulses on their way to the root
  end;

var
  -- ROOT
  credits: array [core_t] of credit_t;
  tile: tile_t;
  index: index_t;
  mask: mask_t;
  draining: boolean;
  resets: 0..RESETS;

  -- TREE
  tree: array [0..TREE_SLOTS - 1] of tree_entry_t;
  tree_count: 0..TREE_SLOTS;

  -- TILE AND CORES
  port: array [core_t] of port_state_t;
  core: array [core_t] of core_state_t;

-- FUNCTIONS

function addressed(m: mask_t; c: core_t): boolean;
begin
  return ((m >> c) & 1) = 1;
end;

function packet_index(p: packet_t): index_t;
begin
  return p % PACKETS;
end;

function fall_on_link(c: core_t): boolean;
begin
  for i := 0 to LINK_SLOTS - 1 do
    if i < core[c].link_count then
      if core[c].link[i].kind = FALL then
        return true;
      end;
    end;
  end;
  return false;
end;

function flits_on_link(c: core_t): 0..LINK_SLOTS;
var
  count: 0..LINK_SLOTS;
begin
  count := 0;
  for i := 0 to LINK_SLOTS - 1 do
    if i < core[c].link_count then
      if core[c].link[i].kind = FLIT then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function packets_in_tree(c: core_t): 0..TREE_SLOTS;
var
  count: 0..TREE_SLOTS;
begin
  count := 0;
  for i := 0 to TREE_SLOTS - 1 do
    if i < tree_count then
      if addressed(tree[i].mask, c) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function can_issue(): boolean;
begin
  if !draining then
    return false;
  end;
  for c: core_t do
    if addressed(mask, c) & credits[c] = 0 then
      return false;
    end;
  end;
  return true;
end;

procedure push_link(c: core_t; kind: kind_t; p: packet_t);
begin
  assert core[c].link_count < LINK_SLOTS "link channel overflow";
  core[c].link[core[c].link_count].kind := kind;
  if kind = FLIT then
    core[c].link[core[c].link_count].packet := p;
  end;
  core[c].link_count := core[c].link_count + 1;
end;

procedure pop_link(c: core_t);
begin
  for i := 0 to LINK_SLOTS - 2 do
    if i + 1 < core[c].link_count then
      core[c].link[i] := core[c].link[i + 1];
    end;
  end;
  core[c].link_count := core[c].link_count - 1;
  undefine core[c].link[core[c].link_count];
end;

procedure push_ghost(c: core_t; p: packet_t);
begin
  assert core[c].ghost_count < GHOST_SLOTS "ghost queue overflow";
  core[c].ghost[core[c].ghost_count] := p;
  core[c].ghost_count := core[c].ghost_count + 1;
end;

procedure pop_ghost(c: core_t);
begin
  for i := 0 to GHOST_SLOTS - 2 do
    if i + 1 < core[c].ghost_count then
      core[c].ghost[i] := core[c].ghost[i + 1];
    end;
  end;
  core[c].ghost_count := core[c].ghost_count - 1;
  undefine core[c].ghost[core[c].ghost_count];
end;

procedure pop_tree();
begin
  for i := 0 to TREE_SLOTS - 2 do
    if i + 1 < tree_count then
      tree[i] := tree[i + 1];
    end;
  end;
  tree_count := tree_count - 1;
  undefine tree[tree_count];
end;

procedure pop_fifo(c: core_t);
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < port[c].fifo_count then
      port[c].fifo[i] := port[c].fifo[i + 1];
    end;
  end;
  port[c].fifo_count := port[c].fifo_count - 1;
  undefine port[c].fifo[port[c].fifo_count];
end;

-- START

startstate "reset released"
begin
  undefine tree;
  undefine port;
  undefine core;
  for c: core_t do
    credits[c] := FIFO_DEPTH;
    port[c].fifo_count := 0;
    port[c].aligner_full := false;
    port[c].link_credits := 0;
    port[c].ready := false;
    port[c].frees := 0;
    core[c].link_count := 0;
    core[c].buffer := 0;
    core[c].pending := 0;
    core[c].wire := 0;
    core[c].seen_ready := false;
    core[c].partial := false;
    core[c].ghost_count := 0;
  end;
  tile := 0;
  index := 0;
  undefine mask;
  draining := false;
  resets := 0;
  tree_count := 0;
end;

-- ROOT

-- The mask is chosen freely when a set starts to drain, which covers every
-- order of mask writes against the capture.
ruleset m: mask_t do
  rule "root starts a drain"
    !draining & tile < TILES
  ==>
  begin
    if m = 0 then
      tile := tile + 1;
    else
      draining := true;
      index := 0;
      mask := m;
    end;
  end;
end;

rule "root issues a packet"
  can_issue()
==>
begin
  assert tree_count < TREE_SLOTS "tree overflow";
  tree[tree_count].packet := tile * PACKETS + index;
  tree[tree_count].mask := mask;
  tree_count := tree_count + 1;
  for c: core_t do
    if addressed(mask, c) then
      credits[c] := credits[c] - 1;
      push_ghost(c, tile * PACKETS + index);
    end;
  end;
  if index = PACKETS - 1 then
    draining := false;
    undefine mask;
    index := 0;
    tile := tile + 1;
  else
    index := index + 1;
  end;
end;

ruleset c: core_t do
  rule "free pulse reaches the root"
    port[c].frees > 0
  ==>
  begin
    assert credits[c] < FIFO_DEPTH "free pulse with no credit outstanding";
    port[c].frees := port[c].frees - 1;
    credits[c] := credits[c] + 1;
  end;
end;

-- TREE AND TILE

rule "tree delivers a packet"
  tree_count > 0
==>
begin
  for c: core_t do
    if addressed(tree[0].mask, c) then
      assert port[c].fifo_count < FIFO_DEPTH "packet FIFO overflow";
      port[c].fifo[port[c].fifo_count] := tree[0].packet;
      port[c].fifo_count := port[c].fifo_count + 1;
    end;
  end;
  pop_tree();
end;

ruleset c: core_t do
  rule "aligner takes an entry"
    port[c].fifo_count > 0 & !port[c].aligner_full
  ==>
  begin
    port[c].aligner := port[c].fifo[0];
    port[c].aligner_full := true;
    pop_fifo(c);
    port[c].frees := port[c].frees + 1;
  end;

  rule "port sends a flit"
    port[c].aligner_full & port[c].ready & port[c].link_credits > 0
  ==>
  begin
    port[c].link_credits := port[c].link_credits - 1;
    push_link(c, FLIT, port[c].aligner);
    undefine port[c].aligner;
    port[c].aligner_full := false;
  end;

  rule "link_ready rises"
    !port[c].ready
    & (!READY_WAITS | (core[c].wire = 0 & !fall_on_link(c)))
  ==>
  begin
    port[c].ready := true;
    push_link(c, RISE, 0);
  end;

  rule "credit pulse reaches the port"
    core[c].wire > 0
  ==>
  begin
    core[c].wire := core[c].wire - 1;
    if port[c].ready then
      assert port[c].link_credits < CORE_BUFFER "link credits beyond the core buffer";
      port[c].link_credits := port[c].link_credits + 1;
    end;
  end;
end;

-- CORES

ruleset c: core_t do
  rule "core takes a link message"
    core[c].link_count > 0
  ==>
  begin
    switch core[c].link[0].kind
    case FLIT:
      assert core[c].seen_ready "flit while link_ready is low";
      assert core[c].buffer < CORE_BUFFER "core buffer overflow";
      assert core[c].ghost_count > 0 "flit that was never issued";
      assert core[c].link[0].packet = core[c].ghost[0] "flit lost, repeated or out of order";
      assert core[c].partial | packet_index(core[c].link[0].packet) = 0 "layer tile without its start";
      pop_ghost(c);
      core[c].buffer := core[c].buffer + 1;
      core[c].partial := packet_index(core[c].link[0].packet) != PACKETS - 1;
    case FALL:
      assert core[c].seen_ready "link_ready fell twice";
      core[c].seen_ready := false;
      core[c].buffer := 0;
      core[c].partial := false;
      if CORE_DROPS_CREDITS then
        core[c].pending := 0;
      end;
    case RISE:
      assert !core[c].seen_ready "link_ready rose twice";
      core[c].seen_ready := true;
      assert core[c].pending + CORE_BUFFER <= 2 * CORE_BUFFER "pending credits beyond range";
      core[c].pending := core[c].pending + CORE_BUFFER;
    end;
    pop_link(c);
  end;

  rule "core frees a slot"
    core[c].buffer > 0
  ==>
  begin
    core[c].buffer := core[c].buffer - 1;
    core[c].pending := core[c].pending + 1;
  end;

  rule "core sends a credit pulse"
    core[c].pending > 0
  ==>
  begin
    core[c].pending := core[c].pending - 1;
    core[c].wire := core[c].wire + 1;
  end;
end;

-- RESET OF THE BROADCASTER ALONE

rule "broadcaster reset"
  resets < RESETS
==>
begin
  resets := resets + 1;

  if draining then
    tile := tile + 1;
  end;
  draining := false;
  index := 0;
  undefine mask;
  for c: core_t do
    credits[c] := FIFO_DEPTH;
  end;

  if TREE_VALID_RESET then
    tree_count := 0;
    undefine tree;
  end;

  for c: core_t do
    port[c].fifo_count := 0;
    undefine port[c].fifo;
    port[c].aligner_full := false;
    undefine port[c].aligner;
    port[c].link_credits := 0;
    port[c].frees := 0;
    if port[c].ready then
      push_link(c, FALL, 0);
    end;
    port[c].ready := false;

    -- Only flits already on the link can still reach the core.
    core[c].ghost_count := 0;
    undefine core[c].ghost;
    for i := 0 to LINK_SLOTS - 1 do
      if i < core[c].link_count then
        if core[c].link[i].kind = FLIT then
          push_ghost(c, core[c].link[i].packet);
        end;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "root credits cover the FIFO"
  forall c: core_t do
    credits[c] + packets_in_tree(c) + port[c].fifo_count + port[c].frees = FIFO_DEPTH
  end;

invariant "no flit without a credit"
  forall c: core_t do
    port[c].ready & core[c].seen_ready
    ->
    port[c].link_credits + flits_on_link(c) + core[c].buffer + core[c].pending + core[c].wire
    = CORE_BUFFER
  end;

liveness "every packet reaches its cores"
  tile = TILES & !draining & tree_count = 0
  & forall c: core_t do
      port[c].fifo_count = 0 & !port[c].aligner_full & core[c].ghost_count = 0
    end;
