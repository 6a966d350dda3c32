// Swizzler register node: surface descriptors and the DROPPED counter
module esinor_swz_regs (
  input  logic              clk,
  input  logic              rst_sync_n,

  input  logic              cfg_in_valid,
  output logic              cfg_in_ready,
  input  logic [47:0]       cfg_in_data,
  output logic              cfg_out_valid,
  input  logic              cfg_out_ready,
  output logic [47:0]       cfg_out_data,

  input  logic [1:0]        drop_count,

  output logic [15:0][31:0] depth_base,
  output logic [15:0][33:0] stencil_base,
  output logic [15:0][31:0] depth_meta_base,
  output logic [15:0][31:0] stencil_meta_base,
  output logic [15:0][15:0] pitch,
  output logic [15:0]       tiling,
  output logic [15:0][15:0] chan_mask,
  output logic [15:0][15:0] bank_mask
);

  import esinor_pkg::*;

  localparam logic [9:0] DROPPED_ADDRESS = 10'h200;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  logic [15:0][23:0] depth_base_lo_q;
  logic [15:0][25:0] stencil_base_lo_q;
  logic [15:0][23:0] depth_meta_lo_q;
  logic [15:0][23:0] stencil_meta_lo_q;
  logic [15:0][31:0] base_hi_q;
  logic [15:0][16:0] layout_q;
  logic [15:0][31:0] swizzle_q;
  logic [15:0]       dropped_q;

  logic              descriptor_space;
  logic              dropped_space;
  logic [3:0]        surface;
  logic [2:0]        field;
  logic [16:0]       dropped_sum;
  logic [15:0]       dropped_base;

  esinor_ring_node u_node (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .node_id           (NODE_SWIZZLER),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // Address decode
  assign surface = access_address[6:3];
  assign field = access_address[2:0];
  assign descriptor_space = (access_address[9:7] == 3'd0) & (field != 3'd7);
  assign dropped_space = (access_address == DROPPED_ADDRESS);
  assign access_error = ~descriptor_space & ~dropped_space;

  always_comb begin
    access_read_data = '0;
    if (dropped_space) begin
      access_read_data[15:0] = dropped_q;
    end else begin
      case (field)
        3'd0: access_read_data[31:8] = depth_base_lo_q[surface];
        3'd1: access_read_data[31:6] = stencil_base_lo_q[surface];
        3'd2: access_read_data[31:8] = depth_meta_lo_q[surface];
        3'd3: access_read_data[31:8] = stencil_meta_lo_q[surface];
        3'd4: access_read_data = base_hi_q[surface];
        3'd5: access_read_data[16:0] = layout_q[surface];
        3'd6: access_read_data = swizzle_q[surface];
        default: access_read_data = '0;
      endcase
    end
  end

  // Descriptor table
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      depth_base_lo_q <= '0;
      stencil_base_lo_q <= '0;
      depth_meta_lo_q <= '0;
      stencil_meta_lo_q <= '0;
      base_hi_q <= '0;
      layout_q <= '0;
      swizzle_q <= '0;
    end else if (access_valid && access_write && descriptor_space) begin
      case (field)
        3'd0: depth_base_lo_q[surface] <= access_write_data[31:8];
        3'd1: stencil_base_lo_q[surface] <= access_write_data[31:6];
        3'd2: depth_meta_lo_q[surface] <= access_write_data[31:8];
        3'd3: stencil_meta_lo_q[surface] <= access_write_data[31:8];
        3'd4: base_hi_q[surface] <= access_write_data;
        3'd5: layout_q[surface] <= access_write_data[16:0];
        default: swizzle_q[surface] <= access_write_data;
      endcase
    end
  end

  // Dropped requests, saturating; a clearing write still counts this cycle's drops
  assign dropped_base = (access_valid && access_write && dropped_space) ? 16'd0 : dropped_q;
  assign dropped_sum = {1'b0, dropped_base} + {15'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dropped_q <= '0;
    end else if (dropped_sum[16]) begin
      dropped_q <= 16'hffff;
    end else begin
      dropped_q <= dropped_sum[15:0];
    end
  end

  // Descriptor fields
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      depth_base[s] = {base_hi_q[s][7:0], depth_base_lo_q[s]};
      stencil_base[s] = {base_hi_q[s][15:8], stencil_base_lo_q[s]};
      depth_meta_base[s] = {base_hi_q[s][23:16], depth_meta_lo_q[s]};
      stencil_meta_base[s] = {base_hi_q[s][31:24], stencil_meta_lo_q[s]};
      pitch[s] = layout_q[s][15:0];
      tiling[s] = layout_q[s][16];
      chan_mask[s] = swizzle_q[s][15:0];
      bank_mask[s] = swizzle_q[s][31:16];
    end
  end

endmodule
