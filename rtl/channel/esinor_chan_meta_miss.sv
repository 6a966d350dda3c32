// Metadata miss table: line fills, write-backs and the macro work they need.
// An entry is taken for every missing line and for every dirty line that the
// flush writes out. A dirty victim is first drained from the overlay, read out
// of its macro into the entry's line buffer and sent as a two-beat INCR burst.
// Macro work steps only in cycles when claim_grant shows that it has the way.
// The fill then goes out as a WRAP burst once no write-back of the same line
// waits for its B, lands in the same buffer and is written into the reserved way.
module esinor_chan_meta_miss #(
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [1:0] channel_index,

  // allocation
  output logic free_valid,
  output logic idle,
  input  logic alloc_valid,
  input  logic alloc_fill,
  input  logic [26:0] alloc_tag,
  input  logic [4:0] alloc_set,
  input  logic alloc_way,
  input  logic alloc_beat,
  input  logic alloc_writeback,
  input  logic [26:0] alloc_victim_tag,

  // pending fill search
  input  logic [26:0] search_tag,
  input  logic [4:0] search_set,
  output logic search_pending,

  // macro work
  output logic claim_valid,
  input  logic claim_grant,
  output logic claim_way,
  output logic claim_drain,
  output logic claim_write,
  output logic [7:0] claim_row,
  output logic [63:0] claim_data,
  output logic [5:0] force_key,
  input  logic force_pending,
  input  logic [127:0] macro_read_data,

  // tag updates
  output logic install_valid,
  output logic [4:0] install_set,
  output logic install_way,
  output logic [26:0] install_tag,
  output logic release_valid,
  output logic [4:0] release_set,
  output logic release_way,
  output logic work_last,
  output logic freed,

  // AXI side, through the channel core
  output logic meta_ar_valid,
  input  logic meta_ar_ready,
  output logic [39:0] meta_ar_addr,
  output logic [25:0] meta_ar_index,
  input  logic meta_r_valid,
  input  logic [25:0] meta_r_index,
  input  logic [255:0] meta_r_data,
  input  logic meta_r_last,
  output logic meta_aw_valid,
  input  logic meta_aw_ready,
  output logic [39:0] meta_aw_addr,
  output logic meta_w_valid,
  input  logic meta_w_ready,
  output logic [255:0] meta_w_data,
  output logic meta_w_last,
  input  logic meta_b_valid
);

  localparam int INDEX_W = $clog2(ENTRIES);

  typedef enum logic [3:0] {
    PHASE_FREE,
    PHASE_DRAIN,
    PHASE_READ,
    PHASE_ADDRESS,
    PHASE_DATA,
    PHASE_FETCH,
    PHASE_RETURN,
    PHASE_INSTALL,
    PHASE_DONE
  } phase_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ADDRESS,
    PORT_BEAT0,
    PORT_BEAT1
  } port_t;

  // Entries
  phase_t phase_q [ENTRIES];
  logic [ENTRIES-1:0] fill_q;
  logic [26:0] tag_q [ENTRIES];
  logic [4:0] set_q [ENTRIES];
  logic [ENTRIES-1:0] way_q;
  logic [ENTRIES-1:0] beat_q;
  logic [26:0] victim_tag_q [ENTRIES];
  logic [ENTRIES-1:0] b_pending_q;
  logic [ENTRIES-1:0] second_beat_q;
  logic [ENTRIES-1:0] wait_q [ENTRIES];
  logic [511:0] buffer_q [ENTRIES];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] writing_back;
  logic [ENTRIES-1:0] fill_pending;
  logic [ENTRIES-1:0] macro_work;
  logic [ENTRIES-1:0] address_ready;
  logic [ENTRIES-1:0] fetch_ready;
  logic [ENTRIES-1:0] same_victim;
  logic [INDEX_W-1:0] alloc_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = phase_q[e] == PHASE_FREE;
      writing_back[e] = (phase_q[e] == PHASE_DRAIN) | (phase_q[e] == PHASE_READ) |
                        (phase_q[e] == PHASE_ADDRESS) | (phase_q[e] == PHASE_DATA) | b_pending_q[e];
      fill_pending[e] = fill_q[e] & (phase_q[e] != PHASE_FREE) & (phase_q[e] != PHASE_DONE);
      macro_work[e] = (phase_q[e] == PHASE_DRAIN) | (phase_q[e] == PHASE_READ) | (phase_q[e] == PHASE_INSTALL);
      address_ready[e] = phase_q[e] == PHASE_ADDRESS;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fetch_ready[e] = (phase_q[e] == PHASE_FETCH) & ~|(wait_q[e] & writing_back);
      same_victim[e] = writing_back[e] & (victim_tag_q[e] == alloc_tag) & (set_q[e] == alloc_set);
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        alloc_index = INDEX_W'(e);
      end
    end
  end

  assign free_valid = |free;
  assign idle = &free;

  always_comb begin
    search_pending = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_pending[e] & (tag_q[e] == search_tag) & (set_q[e] == search_set)) begin
        search_pending = 1'b1;
      end
    end
  end

  // Macro work, one entry at a time
  logic work_active_q;
  logic [INDEX_W-1:0] work_entry_q;
  logic [2:0] work_word_q;
  logic [INDEX_W-1:0] work_next;
  logic work_start;
  phase_t work_phase;
  logic capture_valid_q;
  logic [INDEX_W-1:0] capture_entry_q;
  logic [2:0] capture_word_q;
  logic capture_way_q;

  always_comb begin
    work_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (macro_work[e]) begin
        work_next = INDEX_W'(e);
      end
    end
  end

  assign work_start = ~work_active_q & |macro_work;
  assign work_phase = phase_q[work_entry_q];

  assign claim_valid = work_active_q;
  assign claim_way = way_q[work_entry_q];
  assign claim_drain = work_phase == PHASE_DRAIN;
  assign claim_write = work_phase == PHASE_INSTALL;
  assign claim_row = {set_q[work_entry_q], work_word_q};
  assign claim_data = buffer_q[work_entry_q][64*work_word_q +: 64];
  assign force_key = {way_q[work_entry_q], set_q[work_entry_q]};

  assign install_valid = work_active_q & claim_grant & (work_phase == PHASE_INSTALL) & (work_word_q == 3'd7);
  assign install_set = set_q[work_entry_q];
  assign install_way = way_q[work_entry_q];
  assign install_tag = tag_q[work_entry_q];

  assign release_valid = work_active_q & claim_grant & (work_phase == PHASE_READ) & (work_word_q == 3'd7) & ~fill_q[work_entry_q];
  assign release_set = set_q[work_entry_q];

  // Last word of a read or an install, whether or not the way is granted
  assign work_last = work_active_q & ((work_phase == PHASE_READ) | (work_phase == PHASE_INSTALL)) & (work_word_q == 3'd7);
  assign release_way = way_q[work_entry_q];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      work_active_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= work_active_q & claim_grant & (work_phase == PHASE_READ);
      if (work_start) begin
        work_active_q <= 1'b1;
      end else if (work_active_q & claim_grant) begin
        if ((work_phase == PHASE_READ | work_phase == PHASE_INSTALL) & (work_word_q == 3'd7)) begin
          work_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (work_start) begin
      work_entry_q <= work_next;
      work_word_q <= '0;
    end else if (work_active_q & claim_grant & (work_phase != PHASE_DRAIN)) begin
      work_word_q <= work_word_q + 1'b1;
    end
    capture_entry_q <= work_entry_q;
    capture_word_q <= work_word_q;
    capture_way_q <= way_q[work_entry_q];
  end

  // Write-back port: address, then two beats
  port_t port_q;
  logic [INDEX_W-1:0] port_entry_q;
  logic [INDEX_W-1:0] port_next;
  logic aw_valid_q;
  logic [2*ENTRIES-1:0] beat_select_q;
  logic [255:0] beat_data;
  logic port_start;

  always_comb begin
    port_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (address_ready[e]) begin
        port_next = INDEX_W'(e);
      end
    end
  end

  assign port_start = (port_q == PORT_IDLE) & |address_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_q <= PORT_IDLE;
      aw_valid_q <= 1'b0;
    end else begin
      case (port_q)
        PORT_IDLE: begin
          if (port_start) begin
            port_q <= PORT_ADDRESS;
            aw_valid_q <= 1'b1;
          end
        end
        PORT_ADDRESS: begin
          if (meta_aw_ready) begin
            port_q <= PORT_BEAT0;
            aw_valid_q <= 1'b0;
          end
        end
        PORT_BEAT0: begin
          if (meta_w_ready) begin
            port_q <= PORT_BEAT1;
          end
        end
        default: begin
          if (meta_w_ready) begin
            port_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_start) begin
      port_entry_q <= port_next;
    end
  end

  // One-hot beat select, so the 256-bit data mux has no decode in front
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_select_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((port_q == PORT_ADDRESS) & meta_aw_ready) begin
          beat_select_q[2*e] <= port_entry_q == INDEX_W'(e);
        end
        if ((port_q == PORT_BEAT0) & meta_w_ready) begin
          beat_select_q[2*e] <= 1'b0;
          beat_select_q[2*e+1] <= port_entry_q == INDEX_W'(e);
        end
        if ((port_q == PORT_BEAT1) & meta_w_ready) begin
          beat_select_q[2*e+1] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      beat_data = beat_data | ({256{beat_select_q[2*e]}} & buffer_q[e][255:0]) |
                  ({256{beat_select_q[2*e+1]}} & buffer_q[e][511:256]);
    end
  end

  assign meta_aw_valid = aw_valid_q;
  assign meta_aw_addr = {victim_tag_q[port_entry_q], set_q[port_entry_q], channel_index, 6'b0};
  assign meta_w_valid = (port_q == PORT_BEAT0) | (port_q == PORT_BEAT1);
  assign meta_w_last = port_q == PORT_BEAT1;
  assign meta_w_data = beat_data;

  // Write responses come back in address order, because every write-back uses one ID
  logic [INDEX_W-1:0] b_order_q [ENTRIES];
  logic [INDEX_W-1:0] b_head_q;
  logic [INDEX_W-1:0] b_tail_q;
  logic b_push;

  assign b_push = (port_q == PORT_ADDRESS) & meta_aw_ready;

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_order_q[b_tail_q] <= port_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_head_q <= '0;
      b_tail_q <= '0;
    end else begin
      if (b_push) begin
        b_tail_q <= b_tail_q + 1'b1;
      end
      if (meta_b_valid) begin
        b_head_q <= b_head_q + 1'b1;
      end
    end
  end

  // Fill requests
  logic ar_valid_q;
  logic [INDEX_W-1:0] ar_entry_q;
  logic [INDEX_W-1:0] fetch_next;
  logic fetch_start;

  always_comb begin
    fetch_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fetch_ready[e]) begin
        fetch_next = INDEX_W'(e);
      end
    end
  end

  assign fetch_start = ~ar_valid_q & |fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q <= 1'b0;
    end else if (fetch_start) begin
      ar_valid_q <= 1'b1;
    end else if (meta_ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      ar_entry_q <= fetch_next;
    end
  end

  // The wanted tile's beat goes first, so the burst wraps to the other half.
  assign meta_ar_valid = ar_valid_q;
  assign meta_ar_addr = {tag_q[ar_entry_q], set_q[ar_entry_q], channel_index, beat_q[ar_entry_q], 5'b0};
  assign meta_ar_index = 26'(ar_entry_q);

  // Fill data
  logic [INDEX_W-1:0] r_entry;
  logic r_half;

  logic unused_index;

  assign unused_index = ^meta_r_index[25:INDEX_W];
  assign r_entry = meta_r_index[INDEX_W-1:0];
  assign r_half = beat_q[r_entry] ^ second_beat_q[r_entry];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (meta_r_valid & (r_entry == INDEX_W'(e))) begin
        if (r_half) begin
          buffer_q[e][511:256] <= meta_r_data;
        end else begin
          buffer_q[e][255:0] <= meta_r_data;
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (capture_valid_q & (capture_entry_q == INDEX_W'(e)) & (capture_word_q == 3'(w))) begin
          buffer_q[e][64*w +: 64] <= macro_read_data[64*capture_way_q +: 64];
        end
      end
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      fill_q[alloc_index] <= alloc_fill;
      tag_q[alloc_index] <= alloc_tag;
      set_q[alloc_index] <= alloc_set;
      way_q[alloc_index] <= alloc_way;
      beat_q[alloc_index] <= alloc_beat;
      victim_tag_q[alloc_index] <= alloc_victim_tag;
      wait_q[alloc_index] <= same_victim;
    end
  end

  // Entry phases
  logic [ENTRIES-1:0] freeing;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freeing[e] = (phase_q[e] == PHASE_DONE) & ~b_pending_q[e];
    end
  end

  assign freed = |freeing;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        phase_q[e] <= PHASE_FREE;
      end
      b_pending_q <= '0;
      second_beat_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid & (alloc_index == INDEX_W'(e))) begin
          second_beat_q[e] <= 1'b0;
          phase_q[e] <= alloc_writeback ? PHASE_DRAIN : PHASE_FETCH;
        end

        if (freeing[e]) begin
          phase_q[e] <= PHASE_FREE;
        end

        if (work_active_q & (work_entry_q == INDEX_W'(e))) begin
          if ((phase_q[e] == PHASE_DRAIN) & ~force_pending) begin
            phase_q[e] <= PHASE_READ;
          end
          if ((phase_q[e] == PHASE_READ) & claim_grant & (work_word_q == 3'd7)) begin
            phase_q[e] <= PHASE_ADDRESS;
          end
          if ((phase_q[e] == PHASE_INSTALL) & claim_grant & (work_word_q == 3'd7)) begin
            phase_q[e] <= PHASE_DONE;
          end
        end

        if (port_start & (port_next == INDEX_W'(e))) begin
          phase_q[e] <= PHASE_DATA;
        end
        if ((port_q == PORT_BEAT1) & meta_w_ready & (port_entry_q == INDEX_W'(e))) begin
          phase_q[e] <= fill_q[e] ? PHASE_FETCH : PHASE_DONE;
        end

        if (fetch_start & (fetch_next == INDEX_W'(e))) begin
          phase_q[e] <= PHASE_RETURN;
        end
        if (meta_r_valid & (r_entry == INDEX_W'(e))) begin
          second_beat_q[e] <= 1'b1;
          if (meta_r_last) begin
            phase_q[e] <= PHASE_INSTALL;
          end
        end

        if (b_push & (port_entry_q == INDEX_W'(e))) begin
          b_pending_q[e] <= 1'b1;
        end
        if (meta_b_valid & (b_order_q[b_head_q] == INDEX_W'(e))) begin
          b_pending_q[e] <= 1'b0;
        end
      end
    end
  end

endmodule
