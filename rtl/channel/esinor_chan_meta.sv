// Channel metadata cache. Every lookup either resolves in order through the
// tag compare, the macro read of its way and the resolve stage, or waits in a
// queue in insert order, together with every later lookup of the same set.
// Tile-state changes go into the overlay, which the resolve stage searches, so
// a lookup right behind another one sees its change. The overlay drains, and
// the miss table reads victims and installs fills, in cycles that lookups
// leave free.
module esinor_chan_meta #(
  parameter int WINDOW_DEPTH = esinor_pkg::WINDOW_DEPTH,
  localparam int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [1:0] channel_index,

  input  logic lookup_valid,
  input  logic [ENTRY_W-1:0] lookup_entry,
  input  logic [1:0] lookup_op,
  input  logic [39:6] lookup_line,
  input  logic [7:0] lookup_tile,

  output logic resolve_valid,
  output logic [ENTRY_W-1:0] resolve_entry,
  output logic [1:0] resolve_state,

  output logic meta_ar_valid,
  input  logic meta_ar_ready,
  output logic [39:0] meta_ar_addr,
  output logic [25:0] meta_ar_index,
  input  logic meta_r_valid,
  input  logic [25:0] meta_r_index,
  input  logic [255:0] meta_r_data,
  input  logic [1:0] meta_r_resp,
  input  logic meta_r_last,
  output logic meta_aw_valid,
  input  logic meta_aw_ready,
  output logic [39:0] meta_aw_addr,
  output logic meta_w_valid,
  input  logic meta_w_ready,
  output logic [255:0] meta_w_data,
  output logic meta_w_last,
  input  logic meta_b_valid,
  input  logic [1:0] meta_b_resp,

  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [47:0] cfg_out_data,

  output logic [16*32-1:0] depth_clear,
  output logic [16*8-1:0] stencil_clear,
  input  logic core_idle,
  input  logic [ENTRY_W:0] window_count,
  input  logic [15:0] write_error_count
);

  import esinor_pkg::*;

  localparam int MISS_ENTRIES = 4;
  localparam int OVERLAY_ENTRIES = 8;
  localparam int RECORD_W = ENTRY_W + 2 + 27 + 5 + 8 + 1;
  localparam int SET_COUNT_W = $clog2(WINDOW_DEPTH + 1);

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [1:0] op;
    logic [26:0] tag;
    logic [4:0] set;
    logic [7:0] tile;
    logic missed;
  } record_t;

  // Line bits [7:6] repeat the channel index. A fill is installed as
  // returned and only flagged in META_CONTROL, and write errors are counted
  // by the core, so the write response code is not used here.
  logic unused_inputs;
  assign unused_inputs = ^{lookup_line[7:6], meta_b_resp, candidate.missed};

  // Fill error: any metadata fill beat that is not OKAY
  logic fill_error;

  assign fill_error = meta_r_valid & (meta_r_resp != 2'b00);

  // Flush control
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_QUIESCE,
    FLUSH_WALK,
    FLUSH_WAIT,
    FLUSH_FINISH
  } flush_t;

  flush_t flush_q;
  logic [5:0] walk_slot_q;
  logic block;
  logic flush_start;
  logic flush_busy;

  assign block = (flush_q == FLUSH_QUIESCE) | (flush_q == FLUSH_WALK) | (flush_q == FLUSH_WAIT);
  assign flush_busy = flush_q != FLUSH_IDLE;

  // Wait queue
  logic [1:0] incoming_hit;
  record_t incoming;
  record_t head;
  logic [RECORD_W-1:0] head_bits;
  logic head_valid;
  logic queue_empty;
  logic push;
  logic pop;

  assign incoming.entry = lookup_entry;
  assign incoming.op = lookup_op;
  assign incoming.tag = lookup_line[39:13];
  assign incoming.set = lookup_line[12:8];
  assign incoming.tile = lookup_tile;
  assign incoming.missed = ~|incoming_hit;

  esinor_chan_meta_queue #(
    .DEPTH(WINDOW_DEPTH),
    .WIDTH(RECORD_W)
  ) u_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .incoming_valid(lookup_valid),
    .incoming_data(incoming),
    .push(push),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_bits),
    .empty(queue_empty)
  );

  assign head = record_t'(head_bits);

  // Queued lookups per set. The counts follow a push or pop one cycle
  // late, and a push of the last cycle counts as queued meanwhile.
  logic [SET_COUNT_W-1:0] set_count_q [32];
  logic [31:0] set_queued;
  logic push_q;
  logic pop_q;
  logic [4:0] push_set_q;
  logic [4:0] pop_set_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      push_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      push_q <= push;
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    push_set_q <= incoming.set;
    pop_set_q <= head.set;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int s = 0; s < 32; s++) begin
        set_count_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 32; s++) begin
        if ((push_q & (push_set_q == 5'(s))) & ~(pop_q & (pop_set_q == 5'(s)))) begin
          set_count_q[s] <= set_count_q[s] + 1'b1;
        end else if (~(push_q & (push_set_q == 5'(s))) & (pop_q & (pop_set_q == 5'(s)))) begin
          set_count_q[s] <= set_count_q[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      set_queued[s] = (set_count_q[s] != '0) | (push_q & (push_set_q == 5'(s)));
    end
  end

  // The head replays after a pop, or after an event that may unblock it,
  // but a new lookup of a set with nothing queued goes first. A head that
  // replayed ahead of it and failed again would leave the new lookup queued
  // behind a miss. The head takes the tag stage anyway after yielding for
  // HEAD_WAIT_LIMIT cycles in a row, so a steady stream of new lookups cannot
  // hold it up for ever. A head that arrives in an empty queue has just been
  // tried as a new lookup, so it waits for a cycle without a new lookup or for
  // an event of its kind.
  localparam int HEAD_WAIT_LIMIT = 63;

  logic head_blocked_q;
  logic head_idle_only_q;
  logic head_ready;
  logic incoming_queued;
  logic head_first;
  logic [5:0] head_wait_q;
  logic replay;
  record_t candidate;
  logic candidate_valid;

  assign incoming_queued = set_queued[incoming.set];
  assign head_first = head_wait_q == 6'(HEAD_WAIT_LIMIT);
  assign head_ready = head_valid & ~block & ~head_blocked_q & ~(head_idle_only_q & lookup_valid);
  assign replay = head_ready & (~lookup_valid | incoming_queued | head_first);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_wait_q <= '0;
    end else if (head_ready & ~replay) begin
      head_wait_q <= head_wait_q + 1'b1;
    end else begin
      head_wait_q <= '0;
    end
  end
  assign candidate = replay ? head : incoming;
  assign candidate_valid = replay | lookup_valid;

  // Tags
  logic [1:0] hit;
  logic [1:0] head_hit;
  logic victim_ok;
  logic victim_way;
  logic probe_valid;
  logic probe_dirty;
  logic [26:0] probe_tag;
  logic walking;

  logic touch_q;
  logic [4:0] touch_set_q;
  logic touch_way_q;
  logic alloc_pending_q;
  logic [26:0] alloc_tag_q;
  logic [4:0] alloc_set_q;
  logic alloc_way_q;
  logic alloc_beat_q;
  logic evict_valid;
  logic evict_reserve;
  logic [4:0] evict_set;
  logic evict_way;

  logic install_valid;
  logic [4:0] install_set;
  logic install_way;
  logic [26:0] install_tag;
  logic release_valid;
  logic [4:0] release_set;
  logic release_way;

  // Resolve stage registers
  logic stage_valid_q;
  logic [ENTRY_W-1:0] stage_entry_q;
  logic [1:0] stage_op_q;
  logic stage_way_q;
  logic [4:0] stage_set_q;
  logic [2:0] stage_word_q;
  logic [4:0] stage_slot_q;
  logic changed;

  esinor_chan_meta_tags u_tags (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .incoming_set(incoming.set),
    .incoming_tag(incoming.tag),
    .incoming_hit(incoming_hit),
    .head_set(head.set),
    .head_tag(head.tag),
    .head_hit(head_hit),
    .victim_set(candidate.set),
    .victim_ok(victim_ok),
    .victim_way(victim_way),
    .touch_valid(touch_q),
    .touch_set(touch_set_q),
    .touch_way(touch_way_q),
    .mark_valid(changed),
    .mark_set(stage_set_q),
    .mark_way(stage_way_q),
    .probe_set(walking ? walk_slot_q[5:1] : alloc_set_q),
    .probe_way(walking ? walk_slot_q[0] : alloc_way_q),
    .probe_valid(probe_valid),
    .probe_dirty(probe_dirty),
    .probe_tag(probe_tag),
    .evict_valid(evict_valid),
    .evict_reserve(evict_reserve),
    .evict_set(evict_set),
    .evict_way(evict_way),
    .install_valid(install_valid),
    .install_set(install_set),
    .install_way(install_way),
    .install_tag(install_tag),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_way(release_way)
  );

  // Both sources are compared in parallel, so the select stays off the
  // path from the tags to the macro address.
  assign hit = replay ? head_hit : incoming_hit;

  // Overlay
  logic overlay_hit;
  logic [63:0] overlay_data;
  logic [63:0] next_word;
  logic overlay_room;
  logic force_valid;
  logic [5:0] force_key;
  logic force_pending;
  logic [1:0] drain_ready;
  logic [15:0] drain_row;
  logic [127:0] drain_data;
  logic [1:0] drain_grant;

  esinor_chan_meta_overlay #(
    .ENTRIES(OVERLAY_ENTRIES)
  ) u_overlay (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .search_key({stage_way_q, stage_set_q, stage_word_q}),
    .search_hit(overlay_hit),
    .search_data(overlay_data),
    .update_valid(changed),
    .update_data(next_word),
    .room(overlay_room),
    .force_valid(force_valid),
    .force_key(force_key),
    .force_pending(force_pending),
    .drain_ready(drain_ready),
    .drain_row(drain_row),
    .drain_data(drain_data),
    .drain_grant(drain_grant)
  );

  // Miss table
  logic miss_free;
  logic miss_idle;
  logic alloc_valid;
  logic alloc_fill;
  logic [26:0] alloc_tag;
  logic [4:0] alloc_set;
  logic alloc_way;
  logic alloc_beat;
  logic alloc_writeback;
  logic [26:0] alloc_victim_tag;
  logic fill_pending;
  logic claim_valid;
  logic claim_way;
  logic claim_drain;
  logic claim_write;
  logic [7:0] claim_row;
  logic [63:0] claim_data;
  logic [127:0] macro_read_data;
  logic miss_freed;
  logic miss_work_last;

  esinor_chan_meta_miss #(
    .ENTRIES(MISS_ENTRIES)
  ) u_miss (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .channel_index(channel_index),
    .free_valid(miss_free),
    .idle(miss_idle),
    .alloc_valid(alloc_valid),
    .alloc_fill(alloc_fill),
    .alloc_tag(alloc_tag),
    .alloc_set(alloc_set),
    .alloc_way(alloc_way),
    .alloc_beat(alloc_beat),
    .alloc_writeback(alloc_writeback),
    .alloc_victim_tag(alloc_victim_tag),
    .search_tag(candidate.tag),
    .search_set(candidate.set),
    .search_pending(fill_pending),
    .claim_valid(claim_valid),
    .claim_grant(claim_grant),
    .claim_way(claim_way),
    .claim_drain(claim_drain),
    .claim_write(claim_write),
    .claim_row(claim_row),
    .claim_data(claim_data),
    .force_key(force_key),
    .force_pending(force_pending),
    .macro_read_data(macro_read_data),
    .install_valid(install_valid),
    .install_set(install_set),
    .install_way(install_way),
    .install_tag(install_tag),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_way(release_way),
    .work_last(miss_work_last),
    .freed(miss_freed),
    .meta_ar_valid(meta_ar_valid),
    .meta_ar_ready(meta_ar_ready),
    .meta_ar_addr(meta_ar_addr),
    .meta_ar_index(meta_ar_index),
    .meta_r_valid(meta_r_valid),
    .meta_r_index(meta_r_index),
    .meta_r_data(meta_r_data),
    .meta_r_last(meta_r_last),
    .meta_aw_valid(meta_aw_valid),
    .meta_aw_ready(meta_aw_ready),
    .meta_aw_addr(meta_aw_addr),
    .meta_w_valid(meta_w_valid),
    .meta_w_ready(meta_w_ready),
    .meta_w_data(meta_w_data),
    .meta_w_last(meta_w_last),
    .meta_b_valid(meta_b_valid)
  );

  assign force_valid = claim_valid & claim_drain;

  // Macro ports. A lookup that resolves takes its way ahead of miss-table
  // work. Otherwise a hit that finds its way busy with a write-back read or an
  // install would wait in the queue behind the very miss that caused the work.
  // An overlay that is nearly full, and miss-table work that has been refused
  // the way for CLAIM_WAIT_LIMIT cycles in a row, still go before lookups.
  localparam int CLAIM_WAIT_LIMIT = 63;

  logic [1:0] claimed;
  logic [1:0] claim_first;
  logic [1:0] urgent;
  logic [1:0] port_taken;
  logic [1:0] lookup_port;
  logic claim_grant;
  logic claim_forced;
  logic [5:0] claim_wait_q;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      claimed[w] = claim_valid & (claim_way == 1'(w));
      claim_first[w] = claimed[w] & claim_forced;
    end
    urgent[0] = ~overlay_room & drain_ready[0] & ~claimed[0];
    urgent[1] = ~overlay_room & drain_ready[1] & ~claimed[1] & ~urgent[0];
    port_taken = claim_first | urgent;
  end

  assign claim_forced = claim_wait_q == 6'(CLAIM_WAIT_LIMIT);
  assign claim_grant = |(claimed & ~lookup_port);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      claim_wait_q <= '0;
    end else if (~claim_valid | claim_grant) begin
      claim_wait_q <= '0;
    end else begin
      claim_wait_q <= claim_wait_q + 1'b1;
    end
  end

  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [7:0] ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [1:0] work_enable;
  logic [1:0] work_write;
  logic [1:0] work_drain;
  logic [7:0] work_address [2];

  // Miss-table and overlay work on each way is chosen first, and a lookup
  // that gets the way overrides it in a last select, so the tag compare
  // reaches only that select. The write data ignores lookups altogether,
  // because a lookup never writes.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      work_enable[w] = 1'b0;
      work_write[w] = 1'b0;
      work_drain[w] = 1'b0;
      work_address[w] = drain_row[8*w +: 8];
      ram_write_data[w] = drain_data[64*w +: 64];
      if (claimed[w] & claim_drain) begin
        work_enable[w] = drain_ready[w];
        work_write[w] = 1'b1;
        work_drain[w] = drain_ready[w];
      end else if (claimed[w]) begin
        work_enable[w] = 1'b1;
        work_write[w] = claim_write;
        work_address[w] = claim_row;
        ram_write_data[w] = claim_data;
      end else if (drain_ready[w]) begin
        work_enable[w] = 1'b1;
        work_write[w] = 1'b1;
        work_drain[w] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ram_enable[w] = lookup_port[w] | work_enable[w];
      ram_write[w] = ~lookup_port[w] & work_write[w];
      ram_address[w] = lookup_port[w] ? {candidate.set, candidate.tile[7:5]} : work_address[w];
      drain_grant[w] = ~lookup_port[w] & work_drain[w];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    esinor_meta_ram u_ram (
      .clk(clk),
      .enable(ram_enable[w]),
      .write(ram_write[w]),
      .address(ram_address[w]),
      .write_data(ram_write_data[w]),
      .read_data(macro_read_data[64*w +: 64])
    );
  end

  // Tag stage decision
  logic candidate_hit;
  logic hit_way;
  logic set_free;
  logic may_proceed;
  logic issue;

  assign candidate_hit = |hit;
  assign hit_way = hit[1];
  assign set_free = replay | ~incoming_queued;
  assign may_proceed = candidate_valid & ~block & set_free;
  assign issue = may_proceed & candidate_hit & ~port_taken[hit_way] & ((candidate.op == ACC_READ) | overlay_room);

  // Per way, so the port select does not wait for the way mux of the hit
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      lookup_port[w] = may_proceed & hit[w] & ~port_taken[w] & ((candidate.op == ACC_READ) | overlay_room);
    end
  end

  // Recency follows a hit one cycle late. A miss in the set on the next
  // cycle may then pick the way just hit, which is safe because the
  // write-back decision waits for that hit's state change.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= candidate.set;
    touch_way_q <= hit_way;
  end

  // The same decision for the head alone, so the head's own bookkeeping
  // does not wait for the new lookup's compare.
  logic head_issue;

  assign head_issue = |head_hit & ~port_taken[head_hit[1]] & ((head.op == ACC_READ) | overlay_room);

  assign pop = replay & head_issue;
  assign push = lookup_valid & (replay | ~issue);

  // Allocation takes effect one cycle after the miss. The set stays
  // queued meanwhile, so no lookup sees its tags before the eviction. The
  // victim line is read in that cycle, after the lookup in the resolve stage
  // has marked any change it made to it.
  logic lookup_alloc;
  logic walk_alloc;
  logic walk_drop;

  assign lookup_alloc = may_proceed & ~candidate_hit & ~fill_pending & miss_free & victim_ok & ~alloc_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_pending_q <= 1'b0;
    end else begin
      alloc_pending_q <= lookup_alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_q <= candidate.tag;
    alloc_set_q <= candidate.set;
    alloc_way_q <= victim_way;
    alloc_beat_q <= candidate.tile[7];
  end

  always_comb begin
    alloc_valid = alloc_pending_q | walk_alloc;
    alloc_fill = ~walk_alloc;
    alloc_tag = walk_alloc ? probe_tag : alloc_tag_q;
    alloc_set = walk_alloc ? walk_slot_q[5:1] : alloc_set_q;
    alloc_way = walk_alloc ? walk_slot_q[0] : alloc_way_q;
    alloc_beat = alloc_beat_q;
    alloc_writeback = walk_alloc | (probe_valid & probe_dirty);
    alloc_victim_tag = probe_tag;
    evict_valid = alloc_valid | walk_drop;
    evict_reserve = ~walk_drop;
    evict_set = walk_drop ? walk_slot_q[5:1] : alloc_set;
    evict_way = walk_drop ? walk_slot_q[0] : alloc_way;
  end

  // Head retry. A failed head waits for an event of its kind, unless one
  // happens in the very cycle it fails.
  logic head_missed_q;
  logic [1:0] port_taken_q;
  logic miss_event;
  logic hit_event;
  logic head_event;
  logic flush_release;

  assign flush_release = (flush_q == FLUSH_WAIT) & miss_idle;
  // The events are taken before the way is granted, which keeps the tag
  // compare off this path. An early event costs at most one more replay.
  assign miss_event = miss_work_last | miss_freed | alloc_pending_q | flush_release;
  assign hit_event = |drain_ready | (port_taken != port_taken_q) | flush_release;
  assign head_event = |head_hit ? hit_event : miss_event;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_blocked_q <= 1'b0;
      head_idle_only_q <= 1'b0;
      head_missed_q <= 1'b0;
      port_taken_q <= '0;
    end else begin
      port_taken_q <= port_taken;
      if (pop) begin
        head_blocked_q <= 1'b0;
        head_idle_only_q <= 1'b0;
      end else if (~head_valid & ~pop_q) begin
        head_blocked_q <= 1'b0;
        head_idle_only_q <= 1'b1;
      end else if (replay & ~head_issue) begin
        head_blocked_q <= ~head_event;
        head_idle_only_q <= 1'b0;
        head_missed_q <= ~|head_hit;
      end else begin
        if (head_missed_q ? miss_event : hit_event) begin
          head_blocked_q <= 1'b0;
        end
        if (head.missed ? miss_event : hit_event) begin
          head_idle_only_q <= 1'b0;
        end
      end
    end
  end

  // Resolve stage
  logic [63:0] stored_word;
  logic [63:0] word;
  logic [1:0] state;
  logic [1:0] next_state;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry_q <= candidate.entry;
    stage_op_q <= candidate.op;
    stage_way_q <= hit_way;
    stage_set_q <= candidate.set;
    stage_word_q <= candidate.tile[7:5];
    stage_slot_q <= candidate.tile[4:0];
  end

  assign stored_word = stage_way_q ? macro_read_data[127:64] : macro_read_data[63:0];
  assign word = overlay_hit ? overlay_data : stored_word;
  assign state = word[2*stage_slot_q +: 2];

  always_comb begin
    case (stage_op_q)
      ACC_WRITE: next_state = TILE_EXPANDED;
      ACC_CLEAR: next_state = TILE_CLEAR;
      default: next_state = state;
    endcase
  end

  assign changed = stage_valid_q & (next_state != state);

  always_comb begin
    next_word = word;
    for (int s = 0; s < 32; s++) begin
      if (stage_slot_q == 5'(s)) begin
        next_word[2*s +: 2] = next_state;
      end
    end
  end

  logic resolve_valid_q;
  logic [ENTRY_W-1:0] resolve_entry_q;
  logic [1:0] resolve_state_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= stage_valid_q;
    end
  end

  // A reserved state 3 behaves as compressed and is reported as such.
  always_ff @(posedge clk) begin
    resolve_entry_q <= stage_entry_q;
    resolve_state_q <= (state == 2'd3) ? TILE_COMPRESSED : state;
  end

  assign resolve_valid = resolve_valid_q;
  assign resolve_entry = resolve_entry_q;
  assign resolve_state = resolve_state_q;

  // Flush: quiesce, write back and drop every line, wait for the responses
  assign walking = flush_q == FLUSH_WALK;

  always_comb begin
    walk_alloc = 1'b0;
    walk_drop = 1'b0;
    if (walking & probe_valid) begin
      walk_drop = ~probe_dirty;
      walk_alloc = probe_dirty & miss_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_q <= FLUSH_IDLE;
      walk_slot_q <= '0;
    end else begin
      case (flush_q)
        FLUSH_IDLE: begin
          walk_slot_q <= '0;
          if (flush_start) begin
            flush_q <= FLUSH_QUIESCE;
          end
        end
        FLUSH_QUIESCE: begin
          if (~stage_valid_q & ~alloc_pending_q & miss_idle) begin
            flush_q <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (~probe_valid | walk_drop | walk_alloc) begin
            walk_slot_q <= walk_slot_q + 1'b1;
            if (walk_slot_q == 6'd63) begin
              flush_q <= FLUSH_WAIT;
            end
          end
        end
        FLUSH_WAIT: begin
          if (flush_release) begin
            flush_q <= FLUSH_FINISH;
          end
        end
        default: begin
          if (core_idle & queue_empty & ~stage_valid_q & miss_idle) begin
            flush_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Register node
  esinor_chan_regs #(
    .COUNT_W(ENTRY_W + 1)
  ) u_regs (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .channel_index(channel_index),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .fill_error(fill_error),
    .window_count(window_count),
    .write_error_count(write_error_count)
  );

endmodule
