// One intake lane: reserved-op drop, descriptor read, address arithmetic and both plane generators
module esinor_swz_lane (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              stop,

  input  logic              intake_valid,
  input  logic [esinor_pkg::QUAD_REQ_W-1:0] intake_data,
  output logic              drop_reserved,

  input  logic [15:0][31:0] depth_base,
  input  logic [15:0][33:0] stencil_base,
  input  logic [15:0][31:0] depth_meta_base,
  input  logic [15:0][31:0] stencil_meta_base,
  input  logic [15:0][15:0] pitch,
  input  logic [15:0]       tiling,
  input  logic [15:0][15:0] chan_mask,
  input  logic [15:0][15:0] bank_mask,

  output logic [1:0]        plane_valid,
  output logic [1:0][1:0]   plane_channel,
  output logic [esinor_pkg::DEPTH_REQ_W-1:0] depth_data,
  output logic [esinor_pkg::STENCIL_REQ_W-1:0] stencil_data
);

  import esinor_pkg::*;

  // Fields that ride along from edge 1 to edge 3
  typedef struct packed {
    logic [15:0]  id;
    logic [1:0]   op;
    logic [3:0]   surface;
    logic [127:0] depth;
    logic [31:0]  stencil;
    logic [3:0]   depth_mask;
    logic [3:0]   stencil_mask;
    logic [3:0]   quad_in_tile;
    logic [15:0]  chan_mask;
    logic [15:0]  bank_mask;
  } carried_t;

  // Descriptor fields used up at edge 2
  typedef struct packed {
    logic [31:0] depth_base;
    logic [33:0] stencil_base;
    logic [31:0] depth_meta_base;
    logic [31:0] stencil_meta_base;
  } bases_t;

  quad_req_t   request;
  logic        reserved;
  logic [1:0]  plane_on;
  carried_t    carried;
  bases_t      bases;

  logic [1:0]  valid1_q;
  logic [1:0]  valid2_q;
  logic [1:0]  valid3_q;
  carried_t    carried1_q;
  carried_t    carried2_q;
  carried_t    carried3_q;
  bases_t      bases1_q;
  bases_t      bases2_q;
  logic [13:0] tile_x1_q;
  logic [13:0] tile_y1_q;
  logic [15:0] pitch1_q;
  logic        tiling1_q;

  logic [7:0]  tile_slot;
  logic [31:0] depth_line;
  logic [33:0] stencil_line;
  logic [31:0] depth_meta_sum;
  logic [31:0] stencil_meta_sum;

  assign request = quad_req_t'(intake_data);

  // Reserved ops are dropped and counted. A request with both masks zero is
  // dropped without counting.
  assign reserved = (request.op > OP_CLEAR);
  assign drop_reserved = intake_valid & reserved & ~stop;
  assign plane_on[0] = intake_valid & ~reserved & (request.depth_mask != 4'd0);
  assign plane_on[1] = intake_valid & ~reserved & (request.stencil_mask != 4'd0);

  // Descriptor read
  always_comb begin
    carried.id = request.id;
    carried.op = request.op[1:0];
    carried.surface = request.surface;
    carried.depth = request.depth;
    carried.stencil = request.stencil;
    carried.depth_mask = request.depth_mask;
    carried.stencil_mask = request.stencil_mask;
    carried.quad_in_tile = {request.quad_y[1], request.quad_x[1], request.quad_y[0], request.quad_x[0]};
    carried.chan_mask = chan_mask[request.surface];
    carried.bank_mask = bank_mask[request.surface];
    bases.depth_base = depth_base[request.surface];
    bases.stencil_base = stencil_base[request.surface];
    bases.depth_meta_base = depth_meta_base[request.surface];
    bases.stencil_meta_base = stencil_meta_base[request.surface];
  end

  // Edges 1 to 3
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid1_q <= 2'b00;
      valid2_q <= 2'b00;
      valid3_q <= 2'b00;
    end else if (!stop) begin
      valid1_q <= plane_on;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      carried1_q <= carried;
      carried2_q <= carried1_q;
      carried3_q <= carried2_q;
      bases1_q <= bases;
      bases2_q <= bases1_q;
      tile_x1_q <= request.quad_x[15:2];
      tile_y1_q <= request.quad_y[15:2];
      pitch1_q <= pitch[request.surface];
      tiling1_q <= tiling[request.surface];
    end
  end

  esinor_swz_address u_address (
    .clk               (clk),
    .stop              (stop),
    .tile_x            (tile_x1_q),
    .tile_y            (tile_y1_q),
    .pitch             (pitch1_q),
    .tiling            (tiling1_q),
    .depth_base        (bases2_q.depth_base),
    .stencil_base      (bases2_q.stencil_base),
    .depth_meta_base   (bases2_q.depth_meta_base),
    .stencil_meta_base (bases2_q.stencil_meta_base),
    .tile_slot         (tile_slot),
    .depth_line        (depth_line),
    .stencil_line      (stencil_line),
    .depth_meta_sum    (depth_meta_sum),
    .stencil_meta_sum  (stencil_meta_sum)
  );

  // Plane generators, edge 4
  esinor_swz_plane #(.STENCIL(1'b0)) u_depth (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .stop          (stop),
    .access_valid  (valid3_q[0]),
    .linear        ({depth_line, carried3_q.quad_in_tile, 4'b0000}),
    .meta_sum      (depth_meta_sum),
    .tile_slot     (tile_slot),
    .chan_mask     (carried3_q.chan_mask),
    .bank_mask     (carried3_q.bank_mask),
    .data          (carried3_q.depth),
    .mask          (carried3_q.depth_mask),
    .surface       (carried3_q.surface),
    .id            (carried3_q.id),
    .op            (carried3_q.op),
    .plane_valid   (plane_valid[0]),
    .plane_channel (plane_channel[0]),
    .plane_data    (depth_data)
  );

  esinor_swz_plane #(.STENCIL(1'b1)) u_stencil (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .stop          (stop),
    .access_valid  (valid3_q[1]),
    .linear        ({stencil_line, carried3_q.quad_in_tile, 2'b00}),
    .meta_sum      (stencil_meta_sum),
    .tile_slot     (tile_slot),
    .chan_mask     (carried3_q.chan_mask),
    .bank_mask     (carried3_q.bank_mask),
    .data          (carried3_q.stencil),
    .mask          (carried3_q.stencil_mask),
    .surface       (carried3_q.surface),
    .id            (carried3_q.id),
    .op            (carried3_q.op),
    .plane_valid   (plane_valid[1]),
    .plane_channel (plane_channel[1]),
    .plane_data    (stencil_data)
  );

endmodule
