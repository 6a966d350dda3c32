// Metadata cache tags and line flags, 32 sets of two ways
module esinor_chan_meta_tags (
  input  logic clk,
  input  logic rst_sync_n,

  // compare of the new lookup and of the queue head, and victim choice
  input  logic [4:0] incoming_set,
  input  logic [26:0] incoming_tag,
  output logic [1:0] incoming_hit,
  input  logic [4:0] head_set,
  input  logic [26:0] head_tag,
  output logic [1:0] head_hit,
  input  logic [4:0] victim_set,
  output logic victim_ok,
  output logic victim_way,

  // recency
  input  logic touch_valid,
  input  logic [4:0] touch_set,
  input  logic touch_way,

  // tile state changed
  input  logic mark_valid,
  input  logic [4:0] mark_set,
  input  logic mark_way,

  // victim line when its eviction takes effect, or the slot of the flush walk
  input  logic [4:0] probe_set,
  input  logic probe_way,
  output logic probe_valid,
  output logic probe_dirty,
  output logic [26:0] probe_tag,

  // line leaves the cache
  input  logic evict_valid,
  input  logic evict_reserve,
  input  logic [4:0] evict_set,
  input  logic evict_way,

  // fill written into the macro
  input  logic install_valid,
  input  logic [4:0] install_set,
  input  logic install_way,
  input  logic [26:0] install_tag,

  // write-back read done, no fill follows
  input  logic release_valid,
  input  logic [4:0] release_set,
  input  logic release_way
);

  // Slot index is {set, way}
  logic [26:0] tag_q [64];
  logic [63:0] valid_q;
  logic [63:0] dirty_q;
  logic [63:0] reserved_q;
  logic [31:0] replace_q;

  logic replace_way;
  logic [5:0] probe_slot;

  // Compare
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      incoming_hit[w] = valid_q[{incoming_set, 1'(w)}] & (tag_q[{incoming_set, 1'(w)}] == incoming_tag);
      head_hit[w] = valid_q[{head_set, 1'(w)}] & (tag_q[{head_set, 1'(w)}] == head_tag);
    end
  end

  // Victim: an empty way first, then the least recently used one
  assign replace_way = replace_q[victim_set];

  always_comb begin
    victim_ok = 1'b1;
    if (~reserved_q[{victim_set, 1'b0}] & ~valid_q[{victim_set, 1'b0}]) begin
      victim_way = 1'b0;
    end else if (~reserved_q[{victim_set, 1'b1}] & ~valid_q[{victim_set, 1'b1}]) begin
      victim_way = 1'b1;
    end else if (~reserved_q[{victim_set, replace_way}]) begin
      victim_way = replace_way;
    end else begin
      victim_way = ~replace_way;
      victim_ok = ~reserved_q[{victim_set, ~replace_way}];
    end
  end

  assign probe_slot = {probe_set, probe_way};
  assign probe_valid = valid_q[probe_slot];
  assign probe_dirty = dirty_q[probe_slot];
  assign probe_tag = tag_q[probe_slot];

  // Updates
  always_ff @(posedge clk) begin
    if (install_valid) begin
      tag_q[{install_set, install_way}] <= install_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      dirty_q[{mark_set, mark_way}] <= 1'b1;
    end
    if (install_valid) begin
      dirty_q[{install_set, install_way}] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
      reserved_q <= '0;
      replace_q <= '0;
    end else begin
      if (evict_valid) begin
        valid_q[{evict_set, evict_way}] <= 1'b0;
        reserved_q[{evict_set, evict_way}] <= evict_reserve;
      end
      if (install_valid) begin
        valid_q[{install_set, install_way}] <= 1'b1;
        reserved_q[{install_set, install_way}] <= 1'b0;
        replace_q[install_set] <= ~install_way;
      end
      if (release_valid) begin
        reserved_q[{release_set, release_way}] <= 1'b0;
      end
      if (touch_valid) begin
        replace_q[touch_set] <= ~touch_way;
      end
    end
  end

endmodule
