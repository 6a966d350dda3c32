// Pending tile-state words that have not reached the metadata macros yet
module esinor_chan_meta_overlay #(
  parameter int ENTRIES = 8
) (
  input  logic clk,
  input  logic rst_sync_n,

  // resolve stage: key is {way, set, word}
  input  logic [8:0] search_key,
  output logic search_hit,
  output logic [63:0] search_data,
  input  logic update_valid,
  input  logic [63:0] update_data,
  output logic room,

  // drain into the macros, one word per way and cycle
  input  logic force_valid,
  input  logic [5:0] force_key,
  output logic force_pending,
  output logic [1:0] drain_ready,
  output logic [15:0] drain_row,
  output logic [127:0] drain_data,
  input  logic [1:0] drain_grant
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid_q;
  logic [8:0] key_q [ENTRIES];
  logic [63:0] data_q [ENTRIES];

  logic [ENTRIES-1:0] hit;
  logic [INDEX_W-1:0] hit_index;
  logic [INDEX_W-1:0] free_index;
  logic [INDEX_W-1:0] write_index;
  logic [$clog2(ENTRIES+1)-1:0] free_count;
  logic [ENTRIES-1:0] forced;
  logic [ENTRIES-1:0] drainable [2];
  logic [INDEX_W-1:0] drain_index [2];

  // Search
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = valid_q[i] & (key_q[i] == search_key);
    end
  end

  always_comb begin
    hit_index = '0;
    search_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (hit[i]) begin
        hit_index = INDEX_W'(i);
      end
      search_data = search_data | ({64{hit[i]}} & data_q[i]);
    end
  end

  assign search_hit = |hit;

  // Free entries
  always_comb begin
    free_index = '0;
    free_count = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_index = INDEX_W'(i);
        free_count = free_count + 1'b1;
      end
    end
  end

  assign room = free_count >= 2;
  assign write_index = search_hit ? hit_index : free_index;

  // Drain candidates. While a victim line is drained, its way takes only the
  // victim's words. A word may drain on the edge where the resolve rewrites
  // it, because the update keeps the entry valid and it drains again later.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      forced[i] = force_valid & valid_q[i] & (key_q[i][8:3] == force_key);
    end
  end

  assign force_pending = |forced;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        drainable[w][i] = valid_q[i] & (key_q[i][8] == 1'(w));
        if (force_valid & (force_key[5] == 1'(w))) begin
          drainable[w][i] = forced[i];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      drain_index[w] = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (drainable[w][i]) begin
          drain_index[w] = INDEX_W'(i);
        end
      end
      drain_ready[w] = |drainable[w];
      drain_row[8*w +: 8] = key_q[drain_index[w]][7:0];
      drain_data[64*w +: 64] = data_q[drain_index[w]];
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (update_valid) begin
      key_q[write_index] <= search_key;
      data_q[write_index] <= update_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (drain_grant[w]) begin
          valid_q[drain_index[w]] <= 1'b0;
        end
      end
      if (update_valid) begin
        valid_q[write_index] <= 1'b1;
      end
    end
  end

endmodule
