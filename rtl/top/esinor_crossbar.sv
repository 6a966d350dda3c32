// 4x4 crossbar into the per-channel credit FIFOs, and the stop rule
module esinor_crossbar (
  input  logic       clk,
  input  logic       rst_sync_n,

  input  logic [3:0] plane_valid,
  input  logic [7:0] plane_channel,
  input  logic [1:0][esinor_pkg::DEPTH_REQ_W-1:0] plane_depth_data,
  input  logic [1:0][esinor_pkg::STENCIL_REQ_W-1:0] plane_stencil_data,
  output logic       stop,

  output logic [3:0] req_valid,
  output logic [3:0][esinor_pkg::PLANE_REQ_W-1:0] req_data,
  input  logic [3:0][1:0] credit_return,
  output logic [3:0][7:0] credits
);

  import esinor_pkg::*;

  logic [3:0][PLANE_REQ_W-1:0] plane_access;
  logic [3:0][3:0]             write_valid;
  logic [3:0]                  room_low_next;
  logic                        stop_q;

  // Full records, lane 0 depth and stencil, then lane 1
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign plane_access[2 * lane] = depth_to_plane(plane_depth_data[lane]);
    assign plane_access[2 * lane + 1] = stencil_to_plane(plane_stencil_data[lane]);
  end

  // Access i goes to the FIFO of its channel; the FIFO keeps index order
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int access = 0; access < 4; access++) begin
        write_valid[channel][access] = plane_valid[access] & ~stop_q & (plane_channel[2 * access +: 2] == 2'(channel));
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_queue
    esinor_credit_fifo u_queue (
      .clk           (clk),
      .rst_sync_n    (rst_sync_n),
      .write_valid   (write_valid[channel]),
      .write_data    (plane_access),
      .room_low_next (room_low_next[channel]),
      .req_valid     (req_valid[channel]),
      .req_data      (req_data[channel]),
      .credit_return (credit_return[channel]),
      .credits       (credits[channel])
    );
  end

  // Stop is decided from the FIFOs' state after this cycle's writes, so
  // while it is low every FIFO has room for the four accesses of the next
  // cycle. The swizzler holds its output register while stop is high.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stop_q <= 1'b0;
    end else begin
      stop_q <= |room_low_next;
    end
  end

  assign stop = stop_q;

endmodule
