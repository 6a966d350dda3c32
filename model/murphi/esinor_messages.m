-- Esinor-DSA channel messages: quad requests, metadata fills and write-backs, AXI4 read
-- and write channels that reorder across channels and IDs, and their completions. Each
-- write stores its own value, so a wrong read or a lost write shows as a value that the
-- in-order reference does not give.

-- Tiles 0 and 1 share metadata line 0, every other tile has a line of its own, and tiles
-- 0 and 2 share an in-flight bucket, as do 1 and 3. Only tile 0 is used in two quads.
-- make model also runs a one-way size derived from these constants (REQUESTS 3, TILES 3,
-- LINES 2, WAYS 1), where every miss evicts.
const
  REQUESTS: 2;
  TILES: 4;
  QUADS: 2;
  LINES: 3;
  WAYS: 2;
  MISSES: 2;
  BUCKETS: 2;
  TRANSFERS: 7;
  CLEAR_VALUE: REQUESTS + 1;

type
  request_t: 0..REQUESTS - 1;
  count_t: 0..REQUESTS;
  tile_t: 0..TILES - 1;
  quad_t: 0..QUADS - 1;
  line_t: 0..LINES - 1;
  way_t: 0..WAYS - 1;
  miss_t: 0..MISSES - 1;
  bucket_t: 0..BUCKETS - 1;
  transfer_t: 0..TRANSFERS - 1;
  value_t: 0..CLEAR_VALUE;

  op_t: enum { OP_READ, OP_WRITE, OP_CLEAR };
  state_t: enum { TILE_EXPANDED, TILE_CLEAR, TILE_COMPRESSED };
  access_t: enum { QUAD_READ, QUAD_WRITE, EXPANSION };
  phase_t: enum { WAITING, READY, READING, DONE };
  kind_t: enum { READ_BURST, FILL_BURST, WRITE_BURST, WRITEBACK_BURST };

  image_t: array [tile_t] of state_t;

  entry_t: record
    phase: phase_t;
    op: op_t;
    tile: tile_t;
    quad: quad_t;
    access: access_t;
    expect_state: state_t;
    expect_value: value_t;
  end;

  way_rec_t: record
    valid: boolean;
    reserved: boolean;
    line: line_t;
    dirty: boolean;
    image: image_t;
  end;

  miss_rec_t: record
    used: boolean;
    fill: boolean;
    issued: boolean;
    line: line_t;
    way: way_t;
  end;

  transfer_rec_t: record
    valid: boolean;
    kind: kind_t;
    entry: request_t;
    tile: tile_t;
    quad: quad_t;
    value: value_t;
    expansion: boolean;
    miss: miss_t;
    line: line_t;
    image: image_t;
  end;

var
  arrived: count_t;
  entries: array [request_t] of entry_t;
  ways: array [way_t] of way_rec_t;
  misses: array [miss_t] of miss_rec_t;
  reads_out: array [bucket_t] of count_t;
  writes_out: array [bucket_t] of count_t;
  transfers: array [transfer_t] of transfer_rec_t;
  flushing: boolean;
  flushed: boolean;

  memory_state: image_t;
  memory_data: array [tile_t] of array [quad_t] of value_t;
  reference_state: image_t;
  reference_data: array [tile_t] of array [quad_t] of value_t;

-- Placement

function line_of(tile: tile_t): line_t;
begin
  if tile <= 1 then return 0; end;
  return tile - 1;
end;

function bucket_of(tile: tile_t): bucket_t;
begin
  return tile % BUCKETS;
end;

function in_line(tile: tile_t; line: line_t): boolean;
begin
  return line_of(tile) = line;
end;

-- Queries

function cached_way(line: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then return w; end;
  end;
  error "cached_way called for a line that is not cached";
end;

function is_cached(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = line end;
end;

function fill_pending(line: line_t): boolean;
begin
  return exists m: miss_t do misses[m].used & misses[m].fill & misses[m].line = line end;
end;

function writeback_pending(line: line_t): boolean;
begin
  return exists m: miss_t do misses[m].used & !misses[m].fill & misses[m].line = line end;
end;

function lookups_waiting(line: line_t): boolean;
begin
  return exists e: request_t do
    e < arrived & entries[e].phase = WAITING & line_of(entries[e].tile) = line
  end;
end;

function free_miss_count(): 0..MISSES;
var count: 0..MISSES;
begin
  count := 0;
  for m: miss_t do
    if !misses[m].used then count := count + 1; end;
  end;
  return count;
end;

function first_free_miss(): miss_t;
begin
  for m: miss_t do
    if !misses[m].used then return m; end;
  end;
  error "miss table full";
end;

function second_free_miss(): miss_t;
var first: boolean;
begin
  first := true;
  for m: miss_t do
    if !misses[m].used then
      if first then first := false; else return m; end;
    end;
  end;
  error "miss table has no second free entry";
end;

function transfer_count(): 0..TRANSFERS;
var count: 0..TRANSFERS;
begin
  count := 0;
  for t: transfer_t do
    if transfers[t].valid then count := count + 1; end;
  end;
  return count;
end;

-- Writes with AWID 0 stay in order among themselves, as do write-backs with AWID 1.
-- Every quad read and every fill carries its own ARID, so the fabric may reorder them.
function same_id(a: transfer_t; b: transfer_t): boolean;
begin
  return transfers[a].kind = transfers[b].kind
       & (transfers[a].kind = WRITE_BURST | transfers[a].kind = WRITEBACK_BURST);
end;

function conflicts(older: request_t; younger: request_t): boolean;
begin
  return entries[older].tile = entries[younger].tile
       & (entries[older].op != OP_READ | entries[younger].op != OP_READ);
end;

function bursts_in_bucket(kind: kind_t; b: bucket_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: transfer_t do
    if transfers[t].valid & transfers[t].kind = kind & bucket_of(transfers[t].tile) = b then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_done(): boolean;
begin
  return arrived = REQUESTS
       & (forall e: request_t do entries[e].phase = DONE end)
       & transfer_count() = 0
       & (forall m: miss_t do !misses[m].used end);
end;

-- Fabric

procedure send(transfer: transfer_rec_t);
var placed: boolean;
begin
  placed := false;
  for t: transfer_t do
    if !placed & !transfers[t].valid then
      transfers[t] := transfer;
      transfers[t].valid := true;
      placed := true;
    end;
  end;
  if !placed then error "fabric model is full"; end;
end;

-- Remove one transfer and keep the rest in issue order
procedure retire(slot: transfer_t);
begin
  for t: transfer_t do
    if t >= slot & t < TRANSFERS - 1 then
      transfers[t] := transfers[t + 1];
    end;
  end;
  undefine transfers[TRANSFERS - 1];
  transfers[TRANSFERS - 1].valid := false;
end;

procedure perform(t: transfer_t);
begin
  switch transfers[t].kind
  case READ_BURST:
    transfers[t].value := memory_data[transfers[t].tile][transfers[t].quad];
  case FILL_BURST:
    for tile: tile_t do
      if in_line(tile, transfers[t].line) then
        transfers[t].image[tile] := memory_state[tile];
      end;
    end;
  case WRITE_BURST:
    if transfers[t].expansion then
      for q: quad_t do
        memory_data[transfers[t].tile][q] := CLEAR_VALUE;
      end;
    end;
    memory_data[transfers[t].tile][transfers[t].quad] := transfers[t].value;
  case WRITEBACK_BURST:
    for tile: tile_t do
      if in_line(tile, transfers[t].line) then
        memory_state[tile] := transfers[t].image[tile];
      end;
    end;
  end;
end;

procedure start_writeback(w: way_t);
var transfer: transfer_rec_t;
var m: miss_t;
begin
  m := first_free_miss();
  misses[m].used := true;
  misses[m].fill := false;
  misses[m].issued := true;
  misses[m].line := ways[w].line;
  undefine misses[m].way;
  undefine transfer;
  transfer.kind := WRITEBACK_BURST;
  transfer.miss := m;
  transfer.line := ways[w].line;
  transfer.image := ways[w].image;
  send(transfer);
end;

procedure drop_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
  ways[w].reserved := false;
end;

-- Start

-- Tile 0 starts in any state, tiles 1 and 2 expanded or clear, others expanded
ruleset s0: state_t; clear1: boolean; clear2: boolean do
startstate "tile states in memory"
  arrived := 0;
  for e: request_t do
    undefine entries[e];
  end;
  for w: way_t do
    drop_way(w);
  end;
  for m: miss_t do
    undefine misses[m];
    misses[m].used := false;
  end;
  for b: bucket_t do
    reads_out[b] := 0;
    writes_out[b] := 0;
  end;
  for t: transfer_t do
    undefine transfers[t];
    transfers[t].valid := false;
  end;
  flushing := false;
  flushed := false;
  memory_state[0] := s0;
  memory_state[1] := clear1 ? TILE_CLEAR : TILE_EXPANDED;
  memory_state[2] := clear2 ? TILE_CLEAR : TILE_EXPANDED;
  for t: tile_t do
    if t >= 3 then memory_state[t] := TILE_EXPANDED; end;
  end;
  for t: tile_t do
    for q: quad_t do
      memory_data[t][q] := 0;
      reference_data[t][q] := 0;
    end;
  end;
  reference_state := memory_state;
end;
end;

-- Intake: the in-order reference is applied as each request arrives. Every request
-- arrives before the channel acts, which loses no ordering, because a younger entry may
-- be held back as long as any schedule needs.

ruleset op: op_t; tile: tile_t; quad: quad_t do
rule "request arrives"
  arrived < REQUESTS & (quad = 0 | tile = 0)
==>
var n: request_t;
begin
  n := arrived;
  entries[n].phase := WAITING;
  entries[n].op := op;
  entries[n].tile := tile;
  entries[n].quad := quad;
  undefine entries[n].access;
  entries[n].expect_state := reference_state[tile];
  undefine entries[n].expect_value;
  switch op
  case OP_READ:
    if reference_state[tile] = TILE_CLEAR then
      entries[n].expect_value := CLEAR_VALUE;
    else
      entries[n].expect_value := reference_data[tile][quad];
    end;
  case OP_WRITE:
    if reference_state[tile] = TILE_CLEAR then
      for q: quad_t do
        reference_data[tile][q] := CLEAR_VALUE;
      end;
    end;
    reference_data[tile][quad] := n + 1;
    reference_state[tile] := TILE_EXPANDED;
  case OP_CLEAR:
    reference_state[tile] := TILE_CLEAR;
  end;
  arrived := arrived + 1;
end;
end;

-- Tile state resolve: in insert order among lookups of one line

ruleset e: request_t do
rule "resolve"
  arrived = REQUESTS & entries[e].phase = WAITING
  & is_cached(line_of(entries[e].tile))
  & !(exists o: request_t do
        o < e & entries[o].phase = WAITING & line_of(entries[o].tile) = line_of(entries[e].tile)
      end)
==>
var w: way_t;
var seen: state_t;
begin
  w := cached_way(line_of(entries[e].tile));
  seen := ways[w].image[entries[e].tile];
  assert seen = entries[e].expect_state "resolve saw a tile state that the in-order reference does not give";
  switch entries[e].op
  case OP_READ:
    if seen = TILE_CLEAR then
      assert entries[e].expect_value = CLEAR_VALUE "clear answer for a read that expects memory data";
      entries[e].phase := DONE;
      undefine entries[e].access;
    else
      entries[e].access := QUAD_READ;
      entries[e].phase := READY;
    end;
  case OP_WRITE:
    if seen = TILE_CLEAR then
      entries[e].access := EXPANSION;
    else
      entries[e].access := QUAD_WRITE;
    end;
    if seen != TILE_EXPANDED then
      ways[w].image[entries[e].tile] := TILE_EXPANDED;
      ways[w].dirty := true;
    end;
    entries[e].phase := READY;
  case OP_CLEAR:
    if seen != TILE_CLEAR then
      ways[w].image[entries[e].tile] := TILE_CLEAR;
      ways[w].dirty := true;
    end;
    entries[e].phase := DONE;
    undefine entries[e].access;
  end;
end;
end;

-- Miss: a later miss to the same line merges onto the pending fill. Any way without a
-- pending fill may be the victim, even one whose line has waiting lookups (they miss
-- again), so every replacement policy is covered. A dirty victim is written back at once.

ruleset line: line_t; w: way_t do
rule "miss starts a fill"
  arrived = REQUESTS
  & !flushing & lookups_waiting(line) & !is_cached(line) & !fill_pending(line)
  & !ways[w].reserved
  & free_miss_count() >= (ways[w].valid & ways[w].dirty ? 2 : 1)
==>
var m: miss_t;
begin
  if ways[w].valid & ways[w].dirty then
    start_writeback(w);
  end;
  drop_way(w);
  ways[w].reserved := true;
  m := first_free_miss();
  misses[m].used := true;
  misses[m].fill := true;
  misses[m].issued := false;
  misses[m].line := line;
  misses[m].way := w;
end;
end;

ruleset m: miss_t do
rule "fill issues after the write-back of its line has its B"
  misses[m].used & misses[m].fill & !misses[m].issued & !writeback_pending(misses[m].line)
==>
var transfer: transfer_rec_t;
begin
  undefine transfer;
  transfer.kind := FILL_BURST;
  transfer.miss := m;
  transfer.line := misses[m].line;
  send(transfer);
  misses[m].issued := true;
end;
end;

-- Pick: any eligible entry, since the picker's preferences change no outcome

ruleset e: request_t do
rule "pick"
  arrived = REQUESTS & entries[e].phase = READY
  & !(exists o: request_t do
        o < e & (entries[o].phase = WAITING | entries[o].phase = READY) & conflicts(o, e)
      end)
  & (entries[e].access = QUAD_READ
       -> writes_out[bucket_of(entries[e].tile)] = 0)
  & (entries[e].access != QUAD_READ
       -> reads_out[bucket_of(entries[e].tile)] = 0)
==>
var transfer: transfer_rec_t;
var b: bucket_t;
begin
  undefine transfer;
  b := bucket_of(entries[e].tile);
  transfer.entry := e;
  transfer.tile := entries[e].tile;
  transfer.quad := entries[e].quad;
  if entries[e].access = QUAD_READ then
    transfer.kind := READ_BURST;
    reads_out[b] := reads_out[b] + 1;
    entries[e].phase := READING;
  else
    transfer.kind := WRITE_BURST;
    transfer.value := e + 1;
    transfer.expansion := entries[e].access = EXPANSION;
    writes_out[b] := writes_out[b] + 1;
    entries[e].phase := DONE;
  end;
  send(transfer);
end;
end;

-- Flush: write back every dirty line and invalidate the cache

rule "flush command"
  arrived = REQUESTS & !flushing & !flushed
==>
begin
  flushing := true;
end;

ruleset w: way_t do
rule "flush a way"
  flushing & ways[w].valid & !ways[w].reserved
  & free_miss_count() >= (ways[w].dirty ? 1 : 0)
==>
begin
  if ways[w].dirty then
    start_writeback(w);
  end;
  drop_way(w);
end;
end;

rule "flush completes"
  flushing
  & (forall w: way_t do !ways[w].valid & !ways[w].reserved end)
  & (forall m: miss_t do !misses[m].used end)
==>
begin
  flushing := false;
  flushed := true;
end;

-- Memory performs a burst when its response returns, in any order except behind an older
-- burst with the same ID. The channel sees a burst only through its response, and holds
-- every conflicting access until then, so an earlier perform would show nothing new.

ruleset t: transfer_t do
rule "burst completes"
  transfers[t].valid
  & !(exists o: transfer_t do o < t & transfers[o].valid & same_id(o, t) end)
==>
var e: request_t;
var m: miss_t;
var w: way_t;
var b: bucket_t;
begin
  perform(t);
  switch transfers[t].kind
  case READ_BURST:
    e := transfers[t].entry;
    b := bucket_of(transfers[t].tile);
    if entries[e].phase != READING | reads_out[b] = 0 then
      error "R for a read that the channel does not expect";
    end;
    assert transfers[t].value = entries[e].expect_value "read returned data out of per-pixel order";
    entries[e].phase := DONE;
    reads_out[b] := reads_out[b] - 1;
  case FILL_BURST:
    m := transfers[t].miss;
    if !(misses[m].used & misses[m].fill & misses[m].issued) then
      error "fill data that the channel does not expect";
    end;
    w := misses[m].way;
    if !ways[w].reserved then
      error "fill data for a way that is not waiting for it";
    end;
    ways[w].reserved := false;
    ways[w].valid := true;
    ways[w].dirty := false;
    ways[w].line := misses[m].line;
    ways[w].image := transfers[t].image;
    undefine misses[m];
    misses[m].used := false;
  case WRITE_BURST:
    b := bucket_of(transfers[t].tile);
    if writes_out[b] = 0 then
      error "B for a write that the channel does not expect";
    end;
    writes_out[b] := writes_out[b] - 1;
  case WRITEBACK_BURST:
    m := transfers[t].miss;
    if !(misses[m].used & !misses[m].fill) then
      error "write-back B that the channel does not expect";
    end;
    undefine misses[m];
    misses[m].used := false;
  end;
  retire(t);
end;
end;

rule "idle"
  all_done()
==>
begin
end;

-- Ownership

invariant "a line is cached in one way at most"
  forall a: way_t do forall b: way_t do
    (a != b & ways[a].valid & ways[b].valid) -> ways[a].line != ways[b].line
  end end;

invariant "a line is cached or being filled, never both"
  forall line: line_t do
    is_cached(line) -> !fill_pending(line)
  end;

invariant "a line being written back is neither cached nor fetched"
  forall line: line_t do
    writeback_pending(line)
      -> (!is_cached(line)
          & !(exists t: transfer_t do
                transfers[t].valid & transfers[t].kind = FILL_BURST & transfers[t].line = line
              end))
  end;

-- Data: with nothing in flight, the tile states (cache first, then memory) and the
-- memory image agree with the in-order reference

invariant "tile state and memory image agree when idle"
  all_done()
  -> forall tile: tile_t do
       (is_cached(line_of(tile))
          ? ways[cached_way(line_of(tile))].image[tile]
          : memory_state[tile]) = reference_state[tile]
       & (reference_state[tile] != TILE_CLEAR
          -> forall q: quad_t do memory_data[tile][q] = reference_data[tile][q] end)
     end;

invariant "in-flight counts match the transfers"
  forall b: bucket_t do
    reads_out[b] = bursts_in_bucket(READ_BURST, b) & writes_out[b] = bursts_in_bucket(WRITE_BURST, b)
  end;

-- Deadlock: every request completes

liveness "every request completes"
  all_done();
