// Swizzler partition
//
// Two intake lanes each turn a quad request into a depth-plane and a
// stencil-plane access with a physical address, a channel and a metadata
// line. The descriptor is read at edge 1, the tile index is formed over edges
// 2 and 3, and the plane accesses leave registered at edge 4. Only the fields
// that vary leave the partition, and the top's crossbar ties the rest. The
// whole pipeline holds while the top's stop is high.
module esinor_swizzler (
  input  logic clk,
  input  logic rst_sync_n,

  input  logic dt_req0_valid,
  output logic dt_req0_ready,
  input  logic [223:0] dt_req0_data,
  input  logic dt_req1_valid,
  output logic dt_req1_ready,
  input  logic [223:0] dt_req1_data,

  input  logic stop,

  output logic [3:0] plane_valid,
  output logic [4*2-1:0] plane_channel,
  output logic [2*esinor_pkg::DEPTH_REQ_W-1:0] plane_depth_data,
  output logic [2*esinor_pkg::STENCIL_REQ_W-1:0] plane_stencil_data,

  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [47:0] cfg_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [esinor_pkg::SWIZZLER_SCAN_CHAINS-1:0] scan_in,
  output logic [esinor_pkg::SWIZZLER_SCAN_CHAINS-1:0] scan_out
);

  logic [15:0][31:0] depth_base;
  logic [15:0][33:0] stencil_base;
  logic [15:0][31:0] depth_meta_base;
  logic [15:0][31:0] stencil_meta_base;
  logic [15:0][15:0] pitch;
  logic [15:0]       tiling;
  logic [15:0][15:0] chan_mask;
  logic [15:0][15:0] bank_mask;

  logic [1:0]        intake_valid;
  logic [1:0][223:0] intake_data;
  logic [1:0]        drop_reserved;

  // Register node
  esinor_swz_regs u_regs (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .drop_count        ({1'b0, drop_reserved[0]} + {1'b0, drop_reserved[1]}),
    .depth_base        (depth_base),
    .stencil_base      (stencil_base),
    .depth_meta_base   (depth_meta_base),
    .stencil_meta_base (stencil_meta_base),
    .pitch             (pitch),
    .tiling            (tiling),
    .chan_mask         (chan_mask),
    .bank_mask         (bank_mask)
  );

  // Intake
  esinor_swz_intake u_intake0 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .stop         (stop),
    .req_valid    (dt_req0_valid),
    .req_ready    (dt_req0_ready),
    .req_data     (dt_req0_data),
    .intake_valid (intake_valid[0]),
    .intake_data  (intake_data[0])
  );

  esinor_swz_intake u_intake1 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .stop         (stop),
    .req_valid    (dt_req1_valid),
    .req_ready    (dt_req1_ready),
    .req_data     (dt_req1_data),
    .intake_valid (intake_valid[1]),
    .intake_data  (intake_data[1])
  );

  // Lanes: plane index 2 * lane + plane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    esinor_swz_lane u_lane (
      .clk               (clk),
      .rst_sync_n        (rst_sync_n),
      .stop              (stop),
      .intake_valid      (intake_valid[lane]),
      .intake_data       (intake_data[lane]),
      .drop_reserved     (drop_reserved[lane]),
      .depth_base        (depth_base),
      .stencil_base      (stencil_base),
      .depth_meta_base   (depth_meta_base),
      .stencil_meta_base (stencil_meta_base),
      .pitch             (pitch),
      .tiling            (tiling),
      .chan_mask         (chan_mask),
      .bank_mask         (bank_mask),
      .plane_valid       (plane_valid[2 * lane +: 2]),
      .plane_channel     (plane_channel[4 * lane +: 4]),
      .depth_data        (plane_depth_data[esinor_pkg::DEPTH_REQ_W * lane +: esinor_pkg::DEPTH_REQ_W]),
      .stencil_data      (plane_stencil_data[esinor_pkg::STENCIL_REQ_W * lane +: esinor_pkg::STENCIL_REQ_W])
    );
  end

  // Scan is stitched after placement
  assign scan_out = '0;

endmodule
