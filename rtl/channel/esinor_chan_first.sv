// Lowest set bit of a vector, one-hot, through a log-depth prefix OR

module esinor_chan_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign first = request & ~(prefix[LEVELS] << 1);

endmodule
