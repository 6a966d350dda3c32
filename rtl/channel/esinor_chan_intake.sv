// Channel input register and window entry allocation

module esinor_chan_intake #(
  parameter int WINDOW_DEPTH = esinor_pkg::WINDOW_DEPTH,
  parameter int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic req_valid,
  input  logic [esinor_pkg::PLANE_REQ_W-1:0] req_data,
  input  logic [WINDOW_DEPTH-1:0] entry_busy,
  output logic [WINDOW_DEPTH-1:0] claim,
  output logic in_valid,
  output esinor_pkg::plane_req_t in_req,
  output logic [ENTRY_W-1:0] in_entry,
  output logic [WINDOW_DEPTH-1:0] in_onehot
);

  logic [WINDOW_DEPTH-1:0] free_first;
  logic [ENTRY_W-1:0] free_index;
  logic valid_q;
  esinor_pkg::plane_req_t req_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [WINDOW_DEPTH-1:0] onehot_q;

  // Lowest free entry
  esinor_chan_first #(
    .WIDTH(WINDOW_DEPTH)
  ) u_free_first (
    .request(~entry_busy),
    .first(free_first)
  );

  always_comb begin
    free_index = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (free_first[i]) begin
        free_index = free_index | ENTRY_W'(i);
      end
    end
  end

  // The top sends only against credits, so a free entry exists whenever req_valid is high.
  assign claim = req_valid ? free_first : '0;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_q <= esinor_pkg::plane_req_t'(req_data);
      entry_q <= free_index;
      onehot_q <= free_first;
    end
  end

  assign in_valid = valid_q;
  assign in_req = req_q;
  assign in_entry = entry_q;
  assign in_onehot = onehot_q;

endmodule
