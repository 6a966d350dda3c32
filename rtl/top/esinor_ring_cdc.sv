// Ring clock-domain crossing, one asynchronous FIFO each way
module esinor_ring_cdc (
  input  logic        clk,
  input  logic        core_active,
  input  logic        core_clear,
  input  logic        ring_clk,
  input  logic        ring_active,
  input  logic        ring_clear,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  output logic        core_out_valid,
  input  logic        core_out_ready,
  output logic [47:0] core_out_data,
  input  logic        core_in_valid,
  output logic        core_in_ready,
  input  logic [47:0] core_in_data
);

  logic return_ready;

  esinor_async_fifo #(.WIDTH(48), .ADDR_W(2)) u_inbound (
    .write_clk        (ring_clk),
    .write_active     (ring_active),
    .write_clear      (ring_clear),
    .write_valid      (ring_in_valid),
    .write_ready      (ring_in_ready),
    .write_data       (ring_in_data),
    .read_clk         (clk),
    .read_active      (core_active),
    .read_clear       (core_clear),
    .read_valid       (core_out_valid),
    .read_ready       (core_out_ready),
    .read_data        (core_out_data)
  );

  // While the core side is idle, packets still returning from the
  // partitions are taken and dropped, so none is left to leave after the
  // reset.
  assign core_in_ready = ~core_active | return_ready;

  esinor_async_fifo #(.WIDTH(48), .ADDR_W(2)) u_outbound (
    .write_clk        (clk),
    .write_active     (core_active),
    .write_clear      (core_clear),
    .write_valid      (core_in_valid),
    .write_ready      (return_ready),
    .write_data       (core_in_data),
    .read_clk         (ring_clk),
    .read_active      (ring_active),
    .read_clear       (ring_clear),
    .read_valid       (ring_out_valid),
    .read_ready       (ring_out_ready),
    .read_data        (ring_out_data)
  );

endmodule
