// Channel register node: clear values, metadata flush and status
module esinor_chan_regs #(
  parameter int COUNT_W = 7
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [1:0] channel_index,

  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [47:0] cfg_out_data,

  output logic [16*32-1:0] depth_clear,
  output logic [16*8-1:0] stencil_clear,
  output logic flush_start,
  input  logic flush_busy,
  input  logic fill_error,
  input  logic [COUNT_W-1:0] window_count,
  input  logic [15:0] write_error_count
);

  localparam logic [9:0] ADDR_META_CONTROL = 10'h020;
  localparam logic [9:0] ADDR_WRITE_ERRORS = 10'h022;
  localparam logic [9:0] ADDR_OCCUPANCY = 10'h023;

  logic access_valid;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic access_error;

  // The node number is registered, so the tied index input feeds no decode.
  logic [2:0] node_id_q;

  always_ff @(posedge clk) begin
    node_id_q <= 3'd1 + {1'b0, channel_index};
  end

  esinor_ring_node u_node (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .node_id(node_id_q),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  // Decode
  logic depth_select;
  logic stencil_select;
  logic control_select;
  logic errors_select;
  logic occupancy_select;
  logic [3:0] surface;
  logic register_write;

  assign depth_select = access_address[9:4] == 6'h00;
  assign stencil_select = access_address[9:4] == 6'h01;
  assign control_select = access_address == ADDR_META_CONTROL;
  assign errors_select = access_address == ADDR_WRITE_ERRORS;
  assign occupancy_select = access_address == ADDR_OCCUPANCY;
  assign surface = access_address[3:0];
  assign access_error = ~(depth_select | stencil_select | control_select | errors_select | occupancy_select);
  assign register_write = access_valid & access_write;

  // Clear values
  logic [31:0] depth_clear_q [16];
  logic [7:0] stencil_clear_q [16];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int s = 0; s < 16; s++) begin
        depth_clear_q[s] <= '0;
        stencil_clear_q[s] <= '0;
      end
    end else if (register_write) begin
      if (depth_select) begin
        depth_clear_q[surface] <= access_write_data;
      end
      if (stencil_select) begin
        stencil_clear_q[surface] <= access_write_data[7:0];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      depth_clear[32*s +: 32] = depth_clear_q[s];
      stencil_clear[8*s +: 8] = stencil_clear_q[s];
    end
  end

  assign flush_start = register_write & control_select & access_write_data[0];

  // Fill error flag: a set in the cycle of the clearing write wins
  logic fill_error_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_error_q <= 1'b0;
    end else if (fill_error) begin
      fill_error_q <= 1'b1;
    end else if (register_write & control_select & access_write_data[1]) begin
      fill_error_q <= 1'b0;
    end
  end

  // Write errors: the core's running count is followed by its increase, so
  // a clear here never needs to reach the core.
  logic [15:0] errors_q;
  logic [15:0] error_seen_q;
  logic [15:0] error_increase;
  logic [16:0] error_sum;

  assign error_increase = write_error_count - error_seen_q;
  assign error_sum = {1'b0, errors_q} + {1'b0, error_increase};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      errors_q <= '0;
      error_seen_q <= '0;
    end else begin
      error_seen_q <= write_error_count;
      if (register_write & errors_select) begin
        errors_q <= error_increase;
      end else begin
        errors_q <= error_sum[16] ? 16'hffff : error_sum[15:0];
      end
    end
  end

  // Read data
  always_comb begin
    access_read_data = '0;
    if (depth_select) begin
      access_read_data = depth_clear_q[surface];
    end
    if (stencil_select) begin
      access_read_data[7:0] = stencil_clear_q[surface];
    end
    if (control_select) begin
      access_read_data[0] = flush_busy;
      access_read_data[1] = fill_error_q;
    end
    if (errors_select) begin
      access_read_data[15:0] = errors_q;
    end
    if (occupancy_select) begin
      access_read_data[COUNT_W-1:0] = window_count;
    end
  end

endmodule
