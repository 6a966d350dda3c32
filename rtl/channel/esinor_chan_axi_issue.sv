// AXI AR and AW issue with metadata priority

module esinor_chan_axi_issue #(
  parameter int BUCKET_W = 6
) (
  input  logic clk,
  input  logic rst_sync_n,

  // granted entry
  input  logic pick_read,
  input  logic pick_write,
  input  logic pick_expand,
  input  logic [39:2] pick_addr,
  input  logic [15:0] pick_id,
  input  logic pick_plane,
  input  logic [BUCKET_W-1:0] pick_bucket,

  // metadata fills and write-backs
  input  logic meta_ar_valid,
  output logic meta_ar_ready,
  input  logic [39:0] meta_ar_addr,
  input  logic [25:0] meta_ar_index,
  input  logic meta_aw_valid,
  output logic meta_aw_ready,
  input  logic [39:0] meta_aw_addr,

  // room
  input  logic write_queue_room,
  output logic ar_room,
  output logic aw_room,
  output logic idle,

  // AXI address channels
  output logic [26:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [0:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready
);

  import esinor_pkg::*;

  localparam int AR_W = 27 + 40 + 8 + 3 + 2;
  localparam int AW_W = 1 + 40 + 8 + 3 + 2;

  // Read address
  logic [2:0] pick_lane;
  logic [26:0] pick_arid;
  logic [2:0] pick_size;
  logic ar_push;
  logic [AR_W-1:0] ar_data;
  logic [1:0] ar_count;

  assign pick_lane = pick_plane ? pick_addr[4:2] : {pick_addr[4], 2'b00};
  assign pick_arid = {pick_bucket, pick_lane, pick_plane, pick_id, 1'b0};
  assign pick_size = pick_plane ? 3'd2 : 3'd4;

  assign meta_ar_ready = ar_room;
  assign ar_push = (meta_ar_valid & ar_room) | pick_read;

  always_comb begin
    if (meta_ar_valid) begin
      ar_data = {meta_ar_index, 1'b1, meta_ar_addr, 8'd1, 3'd5, BURST_WRAP};
    end else begin
      ar_data = {pick_arid, pick_addr, 2'b00, 8'd0, pick_size, BURST_INCR};
    end
  end

  esinor_chan_port_queue #(
    .WIDTH(AR_W),
    .DEPTH(2)
  ) u_ar_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(ar_push),
    .push_data(ar_data),
    .head_valid(axi_arvalid),
    .head_data({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .pop_ready(axi_arready),
    .count(ar_count)
  );

  assign ar_room = ar_count != 2'd2;

  // Write address
  logic aw_push;
  logic [AW_W-1:0] aw_data;
  logic [1:0] aw_count;
  logic [39:0] expand_addr;
  logic [7:0] expand_len;

  assign expand_addr = pick_plane ? {pick_addr[39:6], 6'd0} : {pick_addr[39:8], 8'd0};
  assign expand_len = pick_plane ? 8'd1 : 8'd7;

  assign meta_aw_ready = aw_room & write_queue_room;
  assign aw_push = (meta_aw_valid & meta_aw_ready) | pick_write | pick_expand;

  always_comb begin
    if (meta_aw_valid) begin
      aw_data = {AWID_META, meta_aw_addr, 8'd1, 3'd5, BURST_INCR};
    end else if (pick_expand) begin
      aw_data = {AWID_QUAD, expand_addr, expand_len, 3'd5, BURST_INCR};
    end else begin
      aw_data = {AWID_QUAD, pick_addr, 2'b00, 8'd0, pick_size, BURST_INCR};
    end
  end

  esinor_chan_port_queue #(
    .WIDTH(AW_W),
    .DEPTH(2)
  ) u_aw_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(aw_push),
    .push_data(aw_data),
    .head_valid(axi_awvalid),
    .head_data({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .pop_ready(axi_awready),
    .count(aw_count)
  );

  assign aw_room = aw_count != 2'd2;
  assign idle = (ar_count == 2'd0) & (aw_count == 2'd0);

endmodule
