-- Esinor-DSA channel pipeline, cycle by cycle: window insert with the dependency rule,
-- tag compare and metadata macro read, tile-state resolve with the pending-state overlay,
-- overlay drain, the wait queue of lookups that cannot resolve yet, the miss table with
-- victim drain, write-back and fill, the in-flight table, and the pick.
--
-- Every firing of "cycle" is one clock edge. Its parameters are what the environment does
-- in that cycle (a request arrives or not, one AXI burst completes or not), which eligible
-- entry the picker grants, and whether an idle macro cycle drains an overlay word. The
-- drain is left free so that words can stay pending as long as any traffic keeps them.

-- One set and one way, so every miss evicts. Tiles 0 and 1 share word 0 of line 0, tile 3
-- has word 1, and tile 2 sits in line 1 at the same word and bit as tile 0, so a word
-- drained into the wrong line shows. All tiles share one in-flight bucket.
const
  REQUESTS: 3;
  TILES: 4;
  SLOTS: 2;
  WORDS: 2;
  LINES: 2;
  OVERLAY: 3;
  ROOM: 2;
  MISSES: 2;
  TRANSFERS: 5;
  CLEAR_VALUE: REQUESTS + 1;

type
  request_t: 0..REQUESTS - 1;
  request_or_none_t: 0..REQUESTS;
  count_t: 0..REQUESTS;
  tile_t: 0..TILES - 1;
  slot_t: 0..SLOTS - 1;
  word_index_t: 0..WORDS - 1;
  line_t: 0..LINES - 1;
  overlay_t: 0..OVERLAY - 1;
  miss_t: 0..MISSES - 1;
  transfer_t: 0..TRANSFERS - 1;
  transfer_or_none_t: 0..TRANSFERS;
  value_t: 0..CLEAR_VALUE;

  op_t: enum { OP_READ, OP_WRITE, OP_CLEAR, OP_NONE };
  state_t: enum { TILE_EXPANDED, TILE_CLEAR, TILE_COMPRESSED };
  access_t: enum { QUAD_READ, CLEAR_ANSWER, QUAD_WRITE, EXPANSION };
  phase_t: enum { WAITING, READY, READING, DONE };
  kind_t: enum { READ_BURST, FILL_BURST, WRITE_BURST, WRITEBACK_BURST };

  word_t: array [slot_t] of state_t;
  row_t: array [word_index_t] of word_t;

  entry_t: record
    phase: phase_t;
    op: op_t;
    tile: tile_t;
    access: access_t;
    expect_state: state_t;
    expect_value: value_t;
  end;

  stage_t: record
    valid: boolean;
    entry: request_t;
    macro_word: word_t;
  end;

  overlay_rec_t: record
    valid: boolean;
    line: line_t;
    index: word_index_t;
    word: word_t;
  end;

  miss_rec_t: record
    used: boolean;
    fill: boolean;
    issued: boolean;
    arrived: boolean;
    line: line_t;
    data: row_t;
  end;

  transfer_rec_t: record
    valid: boolean;
    kind: kind_t;
    entry: request_t;
    tile: tile_t;
    value: value_t;
    miss: miss_t;
    line: line_t;
    row: row_t;
  end;

var
  arrived: count_t;
  entries: array [request_t] of entry_t;

  lookup: stage_t;
  resolving: stage_t;
  queue: array [request_t] of request_t;
  queued: count_t;
  replayed_last: boolean;

  tag_valid: boolean;
  tag_line: line_t;
  tag_dirty: boolean;
  victim: boolean;
  victim_read: boolean;
  macro: row_t;
  overlay: array [overlay_t] of overlay_rec_t;
  misses: array [miss_t] of miss_rec_t;

  reads_out: count_t;
  writes_out: count_t;
  transfers: array [transfer_t] of transfer_rec_t;

  memory_state: array [tile_t] of state_t;
  memory_data: array [tile_t] of value_t;
  reference_state: array [tile_t] of state_t;
  reference_data: array [tile_t] of value_t;

-- Placement

function line_of(tile: tile_t): line_t;
begin
  return tile = 2 ? 1 : 0;
end;

function word_of(tile: tile_t): word_index_t;
begin
  return tile = 3 ? 1 : 0;
end;

function slot_of(tile: tile_t): slot_t;
begin
  return tile = 1 ? 1 : 0;
end;

function line_image(line: line_t): row_t;
var row: row_t;
begin
  for w: word_index_t do
    for s: slot_t do
      row[w][s] := TILE_EXPANDED;
    end;
  end;
  for t: tile_t do
    if line_of(t) = line then row[word_of(t)][slot_of(t)] := memory_state[t]; end;
  end;
  return row;
end;

-- Queries

function overlay_index(line: line_t; index: word_index_t): overlay_t;
begin
  for o: overlay_t do
    if overlay[o].valid & overlay[o].line = line & overlay[o].index = index then return o; end;
  end;
  error "overlay_index called for a word without an entry";
end;

function overlay_has(line: line_t; index: word_index_t): boolean;
begin
  return exists o: overlay_t do overlay[o].valid & overlay[o].line = line & overlay[o].index = index end;
end;

function overlay_has_line(line: line_t): boolean;
begin
  return exists o: overlay_t do overlay[o].valid & overlay[o].line = line end;
end;

function overlay_free(): 0..OVERLAY;
var count: 0..OVERLAY;
begin
  count := 0;
  for o: overlay_t do
    if !overlay[o].valid then count := count + 1; end;
  end;
  return count;
end;

function line_resident(line: line_t): boolean;
begin
  return tag_valid & tag_line = line & !victim;
end;

function fill_pending(line: line_t): boolean;
begin
  return exists m: miss_t do misses[m].used & misses[m].fill & misses[m].line = line end;
end;

function writeback_pending(line: line_t): boolean;
begin
  return exists m: miss_t do misses[m].used & !misses[m].fill & misses[m].line = line end;
end;

function free_misses(): 0..MISSES;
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

function installable(m: miss_t): boolean;
begin
  return misses[m].used & misses[m].fill & misses[m].arrived & victim
       & (!tag_valid | !tag_dirty | victim_read);
end;

-- Port work that goes before lookups: installing a fill, draining the victim's word,
-- reading the victim for its write-back, and an urgent drain when the overlay is short
function port_work(): boolean;
begin
  return (exists m: miss_t do installable(m) end)
       | (victim & tag_valid & tag_dirty & !victim_read)
       | overlay_free() < ROOM;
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

function same_id(a: transfer_t; b: transfer_t): boolean;
begin
  return transfers[a].kind = transfers[b].kind
       & (transfers[a].kind = WRITE_BURST | transfers[a].kind = WRITEBACK_BURST);
end;

function completes(t: transfer_t): boolean;
begin
  return transfers[t].valid
       & !(exists o: transfer_t do o < t & transfers[o].valid & same_id(o, t) end);
end;

function conflicts(older: request_t; younger: request_t): boolean;
begin
  return entries[older].tile = entries[younger].tile
       & (entries[older].op != OP_READ | entries[younger].op != OP_READ);
end;

function eligible(e: request_t): boolean;
begin
  return e < arrived & entries[e].phase = READY
       & !(exists o: request_t do
             o < e & (entries[o].phase = WAITING | entries[o].phase = READY) & conflicts(o, e)
           end)
       & (entries[e].access = QUAD_READ -> writes_out = 0)
       & ((entries[e].access = QUAD_WRITE | entries[e].access = EXPANSION) -> reads_out = 0);
end;

function all_done(): boolean;
begin
  return arrived = REQUESTS
       & (forall e: request_t do entries[e].phase = DONE end)
       & transfer_count() = 0
       & queued = 0 & !lookup.valid & !resolving.valid
       & (forall m: miss_t do !misses[m].used end);
end;

-- Actions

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

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure push_queue(e: request_t);
begin
  queue[queued] := e;
  queued := queued + 1;
end;

procedure pop_queue();
begin
  for i: request_t do
    if i + 1 < queued then queue[i] := queue[i + 1]; end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

procedure free_miss(m: miss_t);
begin
  undefine misses[m];
  misses[m].used := false;
end;

-- AXI completion of one burst; memory performs it as its response returns
procedure complete(t: transfer_t);
var e: request_t;
var m: miss_t;
begin
  switch transfers[t].kind
  case READ_BURST:
    e := transfers[t].entry;
    if entries[e].phase != READING | reads_out = 0 then
      error "R for a read that the channel does not expect";
    end;
    assert memory_data[transfers[t].tile] = entries[e].expect_value "read returned data out of per-pixel order";
    entries[e].phase := DONE;
    reads_out := reads_out - 1;
  case WRITE_BURST:
    if writes_out = 0 then error "B for a write that the channel does not expect"; end;
    memory_data[transfers[t].tile] := transfers[t].value;
    writes_out := writes_out - 1;
  case FILL_BURST:
    m := transfers[t].miss;
    if !(misses[m].used & misses[m].fill & misses[m].issued & !misses[m].arrived) then
      error "fill data that the channel does not expect";
    end;
    misses[m].data := line_image(misses[m].line);
    misses[m].arrived := true;
  case WRITEBACK_BURST:
    m := transfers[t].miss;
    if !(misses[m].used & !misses[m].fill) then
      error "write-back B that the channel does not expect";
    end;
    for tile: tile_t do
      if line_of(tile) = transfers[t].line then
        memory_state[tile] := transfers[t].row[word_of(tile)][slot_of(tile)];
      end;
    end;
    free_miss(m);
  end;
  retire(t);
end;

-- Resolve: the overlay is searched in the resolve cycle, so the lookup right behind an
-- entry that changed the word sees the change (this is the bypass)
procedure resolve(e: request_t; macro_word: word_t; var changed: boolean; var changed_line: line_t;
                  var changed_index: word_index_t);
var word: word_t;
var seen: state_t;
var next: state_t;
var line: line_t;
var index: word_index_t;
var placed: boolean;
begin
  line := line_of(entries[e].tile);
  index := word_of(entries[e].tile);
  if tag_line != line | !tag_valid then
    error "resolve of a line that is not in the cache";
  end;
  word := overlay_has(line, index) ? overlay[overlay_index(line, index)].word : macro_word;
  seen := word[slot_of(entries[e].tile)];
  assert seen = entries[e].expect_state "resolve saw a tile state that the in-order reference does not give";
  next := seen;
  switch entries[e].op
  case OP_READ:
    entries[e].access := seen = TILE_CLEAR ? CLEAR_ANSWER : QUAD_READ;
  case OP_WRITE:
    entries[e].access := seen = TILE_CLEAR ? EXPANSION : QUAD_WRITE;
    next := TILE_EXPANDED;
  case OP_CLEAR:
    next := TILE_CLEAR;
  end;
  entries[e].phase := entries[e].op = OP_CLEAR ? DONE : READY;
  changed := next != seen;
  changed_line := line;
  changed_index := index;
  if changed then
    if victim & victim_read then
      error "state change accepted for a victim line after its write-back read";
    end;
    word[slot_of(entries[e].tile)] := next;
    tag_dirty := true;
    if overlay_has(line, index) then
      overlay[overlay_index(line, index)].word := word;
    else
      placed := false;
      for o: overlay_t do
        if !placed & !overlay[o].valid then
          overlay[o].valid := true;
          overlay[o].line := line;
          overlay[o].index := index;
          overlay[o].word := word;
          placed := true;
        end;
      end;
      if !placed then error "overlay full at resolve"; end;
    end;
  end;
end;

-- Start

-- Tile 0 starts in any state, tiles 1 and 2 expanded or clear, tile 3 expanded
ruleset s0: state_t; clear1: boolean; clear2: boolean do
startstate "tile states in memory"
  arrived := 0;
  for e: request_t do
    undefine entries[e];
    undefine queue[e];
  end;
  clear_stage(lookup);
  clear_stage(resolving);
  queued := 0;
  replayed_last := false;
  tag_valid := false;
  undefine tag_line;
  tag_dirty := false;
  victim := false;
  victim_read := false;
  undefine macro;
  for o: overlay_t do
    undefine overlay[o];
    overlay[o].valid := false;
  end;
  for m: miss_t do
    free_miss(m);
  end;
  reads_out := 0;
  writes_out := 0;
  for t: transfer_t do
    undefine transfers[t];
    transfers[t].valid := false;
  end;
  memory_state[0] := s0;
  memory_state[1] := clear1 ? TILE_CLEAR : TILE_EXPANDED;
  memory_state[2] := clear2 ? TILE_CLEAR : TILE_EXPANDED;
  memory_state[3] := TILE_EXPANDED;
  for t: tile_t do
    memory_data[t] := 0;
    reference_data[t] := 0;
  end;
  reference_state := memory_state;
end;
end;

-- One clock cycle

ruleset op: op_t; tile: tile_t; pick: request_or_none_t; done: transfer_or_none_t; drain: boolean do
rule "cycle"
  (op = OP_NONE -> tile = 0)
  & (op != OP_NONE -> arrived < REQUESTS)
  & (pick = REQUESTS -> !(exists e: request_t do eligible(e) end))
  & (pick < REQUESTS -> eligible(pick))
  & (done < TRANSFERS -> completes(done))
  & (drain -> exists o: overlay_t do overlay[o].valid end)
  & !all_done()
==>
var port_busy: boolean;
var changed: boolean;
var changed_line: line_t;
var changed_index: word_index_t;
var head_replays: boolean;
var admitted: boolean;
var new_lookup: stage_t;
var next_resolving: stage_t;
var m: miss_t;
var transfer: transfer_rec_t;
var n: request_t;
var drained: boolean;
var o_free: overlay_t;
var overlay_start: array [overlay_t] of overlay_rec_t;
var room: boolean;
begin
  clear_stage(next_resolving);
  overlay_start := overlay;
  port_busy := port_work();
  room := overlay_free() >= ROOM;
  changed := false;
  undefine changed_line;
  undefine changed_index;

  -- pick, from the entries resolved in earlier cycles
  if pick < REQUESTS then
    undefine transfer;
    transfer.entry := pick;
    transfer.tile := entries[pick].tile;
    switch entries[pick].access
    case CLEAR_ANSWER:
      assert entries[pick].expect_value = CLEAR_VALUE "clear answer for a read that expects memory data";
      entries[pick].phase := DONE;
    case QUAD_READ:
      transfer.kind := READ_BURST;
      reads_out := reads_out + 1;
      entries[pick].phase := READING;
      send(transfer);
    case QUAD_WRITE, EXPANSION:
      transfer.kind := WRITE_BURST;
      transfer.value := pick + 1;
      writes_out := writes_out + 1;
      entries[pick].phase := DONE;
      send(transfer);
    end;
  end;

  -- resolve stage
  if resolving.valid then
    resolve(resolving.entry, resolving.macro_word, changed, changed_line, changed_index);
  end;

  -- tag compare: the queue head replays first, at most every other cycle
  head_replays := queued > 0 & !replayed_last & !port_busy & room
                & line_resident(line_of(entries[queue[0]].tile));
  admitted := false;
  if head_replays then
    next_resolving.valid := true;
    next_resolving.entry := queue[0];
    next_resolving.macro_word := macro[word_of(entries[queue[0]].tile)];
    pop_queue();
    if lookup.valid then push_queue(lookup.entry); end;
  elsif lookup.valid then
    admitted := queued = 0 & !port_busy & room
              & line_resident(line_of(entries[lookup.entry].tile));
    if admitted then
      next_resolving.valid := true;
      next_resolving.entry := lookup.entry;
      next_resolving.macro_word := macro[word_of(entries[lookup.entry].tile)];
    else
      push_queue(lookup.entry);
    end;
  end;
  replayed_last := head_replays;

  -- macro port: a lookup read, else the most urgent other work, else maybe a drain
  drained := false;
  if !next_resolving.valid then
    m := 0;
    if exists i: miss_t do installable(i) end then
      for i: miss_t do
        if installable(i) then m := i; end;
      end;
      if tag_valid & overlay_has_line(tag_line) then
        error "fill installed over a line with pending overlay words";
      end;
      macro := misses[m].data;
      tag_line := misses[m].line;
      tag_valid := true;
      tag_dirty := false;
      victim := false;
      victim_read := false;
      free_miss(m);
    elsif victim & tag_valid & tag_dirty & !victim_read & overlay_has_line(tag_line) then
      for o: overlay_t do
        if !drained & overlay_start[o].valid & overlay_start[o].line = tag_line then
          macro[overlay_start[o].index] := overlay_start[o].word;
          if !(changed & changed_line = tag_line & changed_index = overlay_start[o].index) then
            o_free := overlay_index(tag_line, overlay_start[o].index);
            undefine overlay[o_free];
            overlay[o_free].valid := false;
          end;
          drained := true;
        end;
      end;
    elsif victim & tag_valid & tag_dirty & !victim_read then
      undefine transfer;
      transfer.kind := WRITEBACK_BURST;
      transfer.line := tag_line;
      transfer.row := macro;
      m := first_free_miss();
      misses[m].used := true;
      misses[m].fill := false;
      misses[m].issued := true;
      misses[m].arrived := false;
      misses[m].line := tag_line;
      transfer.miss := m;
      send(transfer);
      victim_read := true;
    elsif drain | !room then
      for o: overlay_t do
        if !drained & overlay_start[o].valid then
          if overlay_start[o].line != tag_line | !tag_valid then
            error "overlay word of a line that is no longer in the macro";
          end;
          macro[overlay_start[o].index] := overlay_start[o].word;
          if !(changed & changed_line = overlay_start[o].line & changed_index = overlay_start[o].index) then
            undefine overlay[o];
            overlay[o].valid := false;
          end;
          drained := true;
        end;
      end;
    end;
  end;

  -- miss: the queue head whose line is missing starts a fill, with the resident line as
  -- victim. The victim is chosen only when no lookup of it is between tag compare and
  -- resolve, because such a lookup could still make a clean victim dirty.
  if queued > 0 & !fill_pending(line_of(entries[queue[0]].tile))
     & !line_resident(line_of(entries[queue[0]].tile))
     & !victim
     & !(tag_valid & resolving.valid & line_of(entries[resolving.entry].tile) = tag_line)
     & !(tag_valid & next_resolving.valid & line_of(entries[next_resolving.entry].tile) = tag_line)
     & free_misses() >= (tag_valid & tag_dirty ? 2 : 1) then
    m := first_free_miss();
    misses[m].used := true;
    misses[m].fill := true;
    misses[m].issued := false;
    misses[m].arrived := false;
    misses[m].line := line_of(entries[queue[0]].tile);
    undefine misses[m].data;
    victim := true;
    victim_read := false;
  end;

  -- a fill's AR waits for the B of a write-back of the same line
  for i: miss_t do
    if misses[i].used & misses[i].fill & !misses[i].issued & !writeback_pending(misses[i].line) then
      undefine transfer;
      transfer.kind := FILL_BURST;
      transfer.miss := i;
      transfer.line := misses[i].line;
      send(transfer);
      misses[i].issued := true;
    end;
  end;

  -- AXI completion
  if done < TRANSFERS then
    complete(done);
  end;

  -- input register: the request of this cycle is inserted into the window
  if op != OP_NONE then
    n := arrived;
    entries[n].phase := WAITING;
    entries[n].op := op;
    entries[n].tile := tile;
    undefine entries[n].access;
    entries[n].expect_state := reference_state[tile];
    undefine entries[n].expect_value;
    switch op
    case OP_READ:
      entries[n].expect_value := reference_state[tile] = TILE_CLEAR ? CLEAR_VALUE : reference_data[tile];
    case OP_WRITE:
      reference_data[tile] := n + 1;
      reference_state[tile] := TILE_EXPANDED;
    case OP_CLEAR:
      reference_state[tile] := TILE_CLEAR;
    end;
    arrived := arrived + 1;
    new_lookup.valid := true;
    new_lookup.entry := n;
    undefine new_lookup.macro_word;
  else
    clear_stage(new_lookup);
  end;

  lookup := new_lookup;
  resolving := next_resolving;
end;
end;

rule "idle"
  all_done()
==>
begin
end;

-- Ownership

invariant "overlay words belong to the line in the macro"
  forall o: overlay_t do
    overlay[o].valid -> (tag_valid & overlay[o].line = tag_line)
  end;

invariant "a line is cached or being filled, never both"
  forall line: line_t do
    line_resident(line) -> !fill_pending(line)
  end;

invariant "a line being written back is not fetched"
  forall line: line_t do
    writeback_pending(line)
      -> !(exists t: transfer_t do
             transfers[t].valid & transfers[t].kind = FILL_BURST & transfers[t].line = line
           end)
  end;

-- Data: when idle, the tile states (macro and overlay, else memory) and the memory data
-- agree with the in-order reference

invariant "tile state and memory image agree when idle"
  all_done()
  -> forall tile: tile_t do
       ((tag_valid & tag_line = line_of(tile))
          ? (overlay_has(line_of(tile), word_of(tile))
               ? overlay[overlay_index(line_of(tile), word_of(tile))].word[slot_of(tile)]
               : macro[word_of(tile)][slot_of(tile)])
          : memory_state[tile]) = reference_state[tile]
       & (reference_state[tile] != TILE_CLEAR -> memory_data[tile] = reference_data[tile])
     end;

-- Deadlock: every request completes

liveness "every request completes"
  all_done();
