// Reorder window of the channel
//
// Every credited access is inserted at once and waits here, unresolved, until the metadata
// cache returns its tile state. At insert its tile address is compared with every valid
// entry, and each older conflicting entry that has not issued yet sets a bit of the new
// entry's dependency row. The window then offers the picker every entry that is resolved,
// free of dependencies and not held back by the in-flight table, and hands the granted
// entry's fields to the AXI issue stage in the same cycle.
module esinor_chan_window #(
  parameter int WINDOW_DEPTH = esinor_pkg::WINDOW_DEPTH,
  parameter int ENTRY_W = $clog2(WINDOW_DEPTH),
  parameter int BUCKETS = 64,
  parameter int BUCKET_W = $clog2(BUCKETS)
) (
  input  logic clk,
  input  logic rst_sync_n,

  // allocation and insert
  input  logic [WINDOW_DEPTH-1:0] claim,
  output logic [WINDOW_DEPTH-1:0] entry_busy,
  input  logic ins_valid,
  input  logic [WINDOW_DEPTH-1:0] ins_onehot,
  input  esinor_pkg::plane_req_t ins_req,
  input  logic [BUCKET_W-1:0] ins_bucket,

  // tile state from the metadata cache
  input  logic resolve_valid,
  input  logic [ENTRY_W-1:0] resolve_entry,
  input  logic [1:0] resolve_state,

  // write entries leave after their last W beat
  input  logic write_release_valid,
  input  logic [ENTRY_W-1:0] write_release_entry,

  // in-flight table
  input  logic [BUCKETS-1:0] busy_read,
  input  logic [BUCKETS-1:0] busy_write,
  input  logic read_zero_valid,
  input  logic [BUCKET_W-1:0] read_zero_bucket,
  input  logic write_zero_valid,
  input  logic [BUCKET_W-1:0] write_zero_bucket,

  // room downstream
  input  logic read_ok,
  input  logic write_ok,
  input  logic answer_ok,

  // picker
  output logic [WINDOW_DEPTH-1:0] eligible,
  output logic [WINDOW_DEPTH-1:0] row_hit,
  output logic [WINDOW_DEPTH-1:0] old,
  input  logic [WINDOW_DEPTH-1:0] grant,

  // starvation hold, ordered by the picker's age matrix
  output logic [WINDOW_DEPTH-1:0] starving,
  input  logic [WINDOW_DEPTH-1:0] starving_oldest,
  output logic [WINDOW_DEPTH-1:0] hold_onehot,
  input  logic [WINDOW_DEPTH-1:0] hold_younger,

  // granted entry
  output logic pick_read,
  output logic pick_answer,
  output logic pick_write,
  output logic pick_expand,
  output logic [ENTRY_W-1:0] pick_entry,
  output logic [39:2] pick_addr,
  output logic [15:0] pick_id,
  output logic pick_plane,
  output logic [3:0] pick_mask,
  output logic [3:0] pick_surface,
  output logic [BUCKET_W-1:0] pick_bucket,

  // last memory access picked, one cycle later
  output logic last_valid,
  output logic last_write,
  output logic [BUCKET_W-1:0] last_bucket,

  // status
  output logic [1:0] credit_return,
  output logic [ENTRY_W:0] occupancy
);

  import esinor_pkg::*;

  localparam int AGE_TICK_W = 5;

  // Entry fields
  logic plane_q [WINDOW_DEPTH];
  // Address bits 39:2, numbered from 0
  logic [37:0] addr_q [WINDOW_DEPTH];
  logic [3:0] mask_q [WINDOW_DEPTH];
  logic [3:0] surface_q [WINDOW_DEPTH];
  logic [15:0] id_q [WINDOW_DEPTH];
  logic [BUCKET_W-1:0] bucket_q [WINDOW_DEPTH];
  logic [1:0] state_q [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] read_q;
  logic [WINDOW_DEPTH-1:0] write_q;

  // Entry flags
  logic [WINDOW_DEPTH-1:0] alloc_q;
  logic [WINDOW_DEPTH-1:0] valid_q;
  logic [WINDOW_DEPTH-1:0] resolved_q;
  logic [WINDOW_DEPTH-1:0] issued_q;
  logic [WINDOW_DEPTH-1:0] wait_q;
  logic [WINDOW_DEPTH-1:0] row_hit_q;
  logic [1:0] age_q [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] dep_q [WINDOW_DEPTH];

  // Resolve and release
  logic [WINDOW_DEPTH-1:0] resolve_hit;
  logic [WINDOW_DEPTH-1:0] clear_release;
  logic [WINDOW_DEPTH-1:0] write_release;
  logic [WINDOW_DEPTH-1:0] read_release;
  logic [WINDOW_DEPTH-1:0] release_all;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      resolve_hit[i] = resolve_valid & (resolve_entry == ENTRY_W'(i));
      clear_release[i] = resolve_hit[i] & ~read_q[i] & ~write_q[i];
      write_release[i] = write_release_valid & (write_release_entry == ENTRY_W'(i));
    end
  end

  // Kind of each entry
  // The resolve from the metadata cache is registered there, so the window uses it in the
  // cycle it arrives and stores it at the next edge. That keeps the pick at edge 10.
  logic [WINDOW_DEPTH-1:0] resolved_now;
  logic [WINDOW_DEPTH-1:0] is_read;
  logic [WINDOW_DEPTH-1:0] is_write;
  logic [WINDOW_DEPTH-1:0] is_answer;
  logic [WINDOW_DEPTH-1:0] is_expand;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic clear_tile;
      clear_tile = resolve_hit[i] ? (resolve_state == TILE_CLEAR) : (state_q[i] == TILE_CLEAR);
      is_read[i] = read_q[i];
      is_write[i] = write_q[i];
      is_answer[i] = is_read[i] & clear_tile;
      is_expand[i] = is_write[i] & clear_tile;
    end
  end

  assign resolved_now = resolved_q | resolve_hit;

  assign read_release = grant & is_read;
  assign release_all = clear_release | write_release | read_release;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_q <= '0;
      valid_q <= '0;
      resolved_q <= '0;
      issued_q <= '0;
    end else begin
      alloc_q <= (alloc_q | claim) & ~release_all;
      valid_q <= (valid_q | (ins_valid ? ins_onehot : '0)) & ~release_all;
      resolved_q <= (resolved_q & ~(ins_valid ? ins_onehot : '0)) | resolve_hit;
      issued_q <= (issued_q & ~(ins_valid ? ins_onehot : '0)) | grant;
    end
  end

  assign entry_busy = alloc_q;

  // Entry fields at insert, tile state at resolve
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (ins_valid && ins_onehot[i]) begin
        read_q[i] <= ins_req.op == ACC_READ;
        write_q[i] <= ins_req.op == ACC_WRITE;
        plane_q[i] <= ins_req.plane;
        addr_q[i] <= ins_req.addr[39:2];
        mask_q[i] <= ins_req.mask;
        surface_q[i] <= ins_req.surface;
        id_q[i] <= ins_req.id;
        bucket_q[i] <= ins_bucket;
      end
      if (resolve_hit[i]) begin
        state_q[i] <= resolve_state;
      end
    end
  end

  // Conflicts with the new entry
  logic [WINDOW_DEPTH-1:0] conflict;
  logic ins_reads;
  logic unused_fields;

  assign unused_fields = ^{ins_req.meta_line, ins_req.tile_slot, ins_req.data};

  assign ins_reads = ins_req.op == ACC_READ;

  always_comb begin
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      logic same_tile;
      same_tile = (addr_q[j][37:6] == ins_req.addr[39:8])
                & ((ins_req.plane == PLANE_DEPTH) | (addr_q[j][5:4] == ins_req.addr[7:6]));
      conflict[j] = valid_q[j] & ~issued_q[j] & (plane_q[j] == ins_req.plane) & same_tile
                  & ~(is_read[j] & ins_reads);
    end
  end

  // Dependency matrix
  // A column is cleared at the edge where its entry issues, or where a CLEAR resolves. The
  // new row takes the same mask, because its conflicts were found before that edge.
  logic [WINDOW_DEPTH-1:0] column_clear;
  logic [WINDOW_DEPTH-1:0] blocked;

  assign column_clear = grant | clear_release;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (ins_valid && ins_onehot[i]) begin
        dep_q[i] <= conflict & ~column_clear;
      end else begin
        dep_q[i] <= dep_q[i] & ~column_clear;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      blocked[i] = |dep_q[i];
    end
  end

  // Last memory access picked
  // The in-flight table takes its own copy, because its write order queue loads every bit
  // of the bucket. The window's copy is split again by groups of entries to keep the
  // bucket compare of the pick path off a buffer tree.
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (WINDOW_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic issue_valid_q;
  logic issue_write_q;
  logic [BUCKET_W-1:0] issue_bucket_q;
  logic last_valid_q;
  logic last_write_q;
  logic [GROUPS-1:0] group_valid_q;
  logic [GROUPS-1:0] group_write_q;
  logic [BUCKET_W-1:0] group_bucket_q [GROUPS];
  logic [3:0] last_bank_q;
  logic [39:17] last_row_q;
  logic picked;

  assign picked = pick_read | pick_write | pick_expand;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
      group_valid_q <= '0;
    end else begin
      issue_valid_q <= picked;
      last_valid_q <= picked;
      group_valid_q <= {GROUPS{picked}};
    end
  end

  always_ff @(posedge clk) begin
    issue_write_q <= pick_write | pick_expand;
    issue_bucket_q <= pick_bucket;
    last_write_q <= pick_write | pick_expand;
    last_bank_q <= pick_addr[16:13];
    last_row_q <= pick_addr[39:17];
    for (int g = 0; g < GROUPS; g++) begin
      group_write_q[g] <= pick_write | pick_expand;
      group_bucket_q[g] <= pick_bucket;
    end
  end

  assign last_valid = issue_valid_q;
  assign last_write = issue_write_q;
  assign last_bucket = issue_bucket_q;

  // In-flight wait bits
  // A bit is set by the last pick into the entry's bucket and cleared one cycle after the
  // bucket's count of the blocking kind falls to zero, so it may hold an entry one cycle
  // too long but never lets it go early.
  logic [WINDOW_DEPTH-1:0] last_match;
  logic [WINDOW_DEPTH-1:0] zero_match;
  logic [WINDOW_DEPTH-1:0] inflight_wait;
  logic ins_last_match;
  logic ins_wait;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      last_match[i] = group_valid_q[i / GROUP_SIZE] & (group_bucket_q[i / GROUP_SIZE] == bucket_q[i])
                    & (group_write_q[i / GROUP_SIZE] != is_write[i]);
      if (is_write[i]) begin
        zero_match[i] = read_zero_valid & (read_zero_bucket == bucket_q[i]);
      end else begin
        zero_match[i] = write_zero_valid & (write_zero_bucket == bucket_q[i]);
      end
    end
  end

  assign inflight_wait = wait_q | last_match;

  assign ins_last_match = last_valid_q & (group_bucket_q[0] == ins_bucket)
                        & (last_write_q != (ins_req.op == ACC_WRITE));
  assign ins_wait = ((ins_req.op == ACC_WRITE) ? busy_read[ins_bucket] : busy_write[ins_bucket])
                  | ins_last_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (ins_valid && ins_onehot[i]) begin
        wait_q[i] <= ins_wait;
      end else begin
        wait_q[i] <= (wait_q[i] & ~zero_match[i]) | last_match[i];
      end
    end
  end

  // Open-row table, refreshed one cycle after the pick
  logic [15:0] open_valid_q;
  // Row bits 39:17, numbered from 0
  logic [22:0] open_row_q [16];
  logic [3:0] ins_bank;
  logic [39:17] ins_row;
  logic ins_row_hit;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      open_valid_q <= '0;
    end else if (last_valid_q) begin
      open_valid_q[last_bank_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid_q) begin
      open_row_q[last_bank_q] <= last_row_q;
    end
  end

  assign ins_bank = ins_req.addr[16:13];
  assign ins_row = ins_req.addr[39:17];

  always_comb begin
    if (last_valid_q && last_bank_q == ins_bank) begin
      ins_row_hit = last_row_q == ins_row;
    end else begin
      ins_row_hit = open_valid_q[ins_bank] & (open_row_q[ins_bank] == ins_row);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (ins_valid && ins_onehot[i]) begin
        row_hit_q[i] <= ins_row_hit;
      end else if (last_valid_q && addr_q[i][14:11] == last_bank_q) begin
        row_hit_q[i] <= addr_q[i][37:15] == last_row_q;
      end
    end
  end

  assign row_hit = row_hit_q;

  // Entry age
  // An entry counts one tick every 32 cycles and is old at three ticks, between 65 and 96
  // cycles after its insert.
  logic [AGE_TICK_W-1:0] tick_q;
  logic tick;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick_q + AGE_TICK_W'(1);
    end
  end

  assign tick = &tick_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (ins_valid && ins_onehot[i]) begin
        age_q[i] <= 2'd0;
      end else if (tick && age_q[i] != 2'd3) begin
        age_q[i] <= age_q[i] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      old[i] = age_q[i] == 2'd3;
    end
  end

  // Starvation hold
  // The oldest entry that is old and kept waiting by the in-flight table holds younger
  // accesses of the blocking kind to its bucket until it issues, so that bucket's count can
  // drain. The picker's age matrix finds the oldest and the younger ones. Only the wait
  // flops count here, so a wait that the last pick starts joins one cycle later.
  logic [WINDOW_DEPTH-1:0] ready;
  logic hold_valid_q;
  logic [WINDOW_DEPTH-1:0] hold_onehot_q;
  logic [BUCKET_W-1:0] hold_bucket_q;
  logic hold_write_q;
  logic hold_pending;
  logic [BUCKET_W-1:0] starving_bucket;
  logic starving_write;
  logic [WINDOW_DEPTH-1:0] held;

  assign ready = valid_q & resolved_now & ~issued_q & ~blocked;
  assign starving = ready & old & wait_q & ((is_read & ~is_answer) | is_write);

  always_comb begin
    starving_bucket = '0;
    starving_write = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      starving_bucket = starving_bucket | (starving_oldest[i] ? bucket_q[i] : '0);
      starving_write = starving_write | (starving_oldest[i] & is_write[i]);
    end
  end

  assign hold_pending = |(hold_onehot_q & valid_q & ~issued_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_valid_q <= 1'b0;
    end else if (hold_valid_q) begin
      hold_valid_q <= hold_pending;
    end else begin
      hold_valid_q <= |starving;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid_q) begin
      hold_onehot_q <= starving_oldest;
      hold_bucket_q <= starving_bucket;
      hold_write_q <= ~starving_write;
    end
  end

  assign hold_onehot = hold_onehot_q;

  // The held bits follow the hold register one cycle late, which only delays a hold.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (!rst_sync_n) begin
        held[i] <= 1'b0;
      end else begin
        held[i] <= hold_valid_q & hold_younger[i] & (hold_bucket_q == bucket_q[i]) & (hold_write_q == is_write[i]);
      end
    end
  end

  // Candidates
  assign eligible = ready & ((is_answer & {WINDOW_DEPTH{answer_ok}})
                           | (is_read & ~is_answer & {WINDOW_DEPTH{read_ok}} & ~inflight_wait & ~held)
                           | (is_write & {WINDOW_DEPTH{write_ok}} & ~inflight_wait & ~held));

  // Granted entry
  always_comb begin
    pick_read = 1'b0;
    pick_answer = 1'b0;
    pick_write = 1'b0;
    pick_expand = 1'b0;
    pick_entry = '0;
    pick_addr = '0;
    pick_id = '0;
    pick_plane = 1'b0;
    pick_mask = '0;
    pick_surface = '0;
    pick_bucket = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      pick_read = pick_read | (grant[i] & is_read[i] & ~is_answer[i]);
      pick_answer = pick_answer | (grant[i] & is_answer[i]);
      pick_write = pick_write | (grant[i] & is_write[i] & ~is_expand[i]);
      pick_expand = pick_expand | (grant[i] & is_expand[i]);
      pick_entry = pick_entry | (grant[i] ? ENTRY_W'(i) : '0);
      pick_addr = pick_addr | (grant[i] ? addr_q[i] : '0);
      pick_id = pick_id | (grant[i] ? id_q[i] : '0);
      pick_plane = pick_plane | (grant[i] & plane_q[i]);
      pick_mask = pick_mask | (grant[i] ? mask_q[i] : '0);
      pick_surface = pick_surface | (grant[i] ? surface_q[i] : '0);
      pick_bucket = pick_bucket | (grant[i] ? bucket_q[i] : '0);
    end
  end

  // Credits and occupancy
  // A read leaves at its pick, late in the cycle, so it only selects between sums that
  // were formed from the other releases. An entry is counted at its insert rather than at
  // its claim, which keeps the req_valid port out of the counter.
  logic [1:0] credit_q;
  logic [ENTRY_W:0] occupancy_q;
  logic read_left;
  logic [1:0] released_early;
  logic [ENTRY_W:0] occupancy_early;

  assign read_left = |read_release;
  assign released_early = 2'(|write_release) + 2'(|clear_release);
  assign occupancy_early = occupancy_q + (ENTRY_W + 1)'(ins_valid) - (ENTRY_W + 1)'(released_early);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_q <= '0;
      occupancy_q <= '0;
    end else begin
      credit_q <= read_left ? released_early + 2'd1 : released_early;
      occupancy_q <= read_left ? occupancy_early - (ENTRY_W + 1)'(1) : occupancy_early;
    end
  end

  assign credit_return = credit_q;
  assign occupancy = occupancy_q;

endmodule
