// Plane generator: channel and bank swizzle, metadata line and the output register
module esinor_swz_plane #(
  parameter bit STENCIL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         stop,

  input  logic         access_valid,
  input  logic [39:0]  linear,
  input  logic [31:0]  meta_sum,
  input  logic [7:0]   tile_slot,
  input  logic [15:0]  chan_mask,
  input  logic [15:0]  bank_mask,
  input  logic [(STENCIL ? 32 : 128)-1:0] data,
  input  logic [3:0]   mask,
  input  logic [3:0]   surface,
  input  logic [15:0]  id,
  input  logic [1:0]   op,

  output logic         plane_valid,
  output logic [1:0]   plane_channel,
  output logic [(STENCIL ? esinor_pkg::STENCIL_REQ_W : esinor_pkg::DEPTH_REQ_W)-1:0] plane_data
);

  import esinor_pkg::*;

  // Depth carries four 32-bit pixels, stencil four bytes
  localparam int DATA_W = STENCIL ? 32 : 128;
  localparam int ALIGN_W = STENCIL ? 2 : 4;

  logic [39:0]         physical;
  logic [1:0]          channel;
  logic [3:0]          bank;

  // Bits that the format fixes for this plane (alignment, unused data, the
  // plane flag) are tied in the crossbar and take no flop or port here.
  logic                valid_q;
  logic [39:ALIGN_W]   address_q;
  logic [31:0]         meta_sum_q;
  logic [7:0]          tile_slot_q;
  logic [DATA_W-1:0]   data_q;
  logic [3:0]          mask_q;
  logic [3:0]          surface_q;
  logic [15:0]         id_q;
  logic [1:0]          op_q;

  // Channel and bank swizzle
  always_comb begin
    channel = linear[9:8];
    for (int k = 0; k < 8; k++) begin
      channel = channel ^ (linear[16 + 2 * k +: 2] & chan_mask[2 * k +: 2]);
    end
    bank = linear[16:13];
    for (int k = 0; k < 4; k++) begin
      bank = bank ^ (linear[17 + 4 * k +: 4] & bank_mask[4 * k +: 4]);
    end
    physical = linear;
    physical[9:8] = channel;
    physical[16:13] = bank;
  end

  // Pipeline edge 4
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
    end else if (!stop) begin
      valid_q <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      address_q <= physical[39:ALIGN_W];
      meta_sum_q <= meta_sum;
      tile_slot_q <= tile_slot;
      data_q <= data;
      mask_q <= mask;
      surface_q <= surface;
      id_q <= id;
      op_q <= op;
    end
  end

  // The metadata line takes the channel at byte address bits [7:6]
  if (STENCIL) begin : g_stencil
    stencil_req_t request;

    always_comb begin
      request.meta_line = {meta_sum_q, address_q[9:8]};
      request.tile_slot = tile_slot_q;
      request.data = data_q;
      request.mask = mask_q;
      request.addr = address_q;
      request.surface = surface_q;
      request.id = id_q;
      request.op = op_q;
    end

    assign plane_data = request;
  end else begin : g_depth
    depth_req_t request;

    always_comb begin
      request.meta_line = {meta_sum_q, address_q[9:8]};
      request.tile_slot = tile_slot_q;
      request.data = data_q;
      request.mask = mask_q;
      request.addr = address_q;
      request.surface = surface_q;
      request.id = id_q;
      request.op = op_q;
    end

    assign plane_data = request;
  end

  assign plane_valid = valid_q;
  assign plane_channel = address_q[9:8];

endmodule
