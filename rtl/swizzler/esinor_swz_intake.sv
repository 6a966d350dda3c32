// Intake register of one lane, with a one-entry skid
module esinor_swz_intake (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            stop,

  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [esinor_pkg::QUAD_REQ_W-1:0] req_data,

  output logic                            intake_valid,
  output logic [esinor_pkg::QUAD_REQ_W-1:0] intake_data
);

  logic                              ready_q;
  logic                              accept;
  logic                              skid_valid_q;
  logic [esinor_pkg::QUAD_REQ_W-1:0] skid_data_q;
  logic                              intake_valid_q;
  logic [esinor_pkg::QUAD_REQ_W-1:0] intake_data_q;

  // Ready is stop delayed by one cycle, so a request can still arrive in the
  // first cycle of a stall. It waits in the skid and moves on in the first
  // cycle after the stall, when ready is still low.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~stop;
    end
  end

  assign req_ready = ready_q;
  assign accept = req_valid & ready_q;

  // Skid entry
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid_q <= 1'b0;
    end else if (stop) begin
      skid_valid_q <= skid_valid_q | accept;
    end else begin
      skid_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stop && accept) begin
      skid_data_q <= req_data;
    end
  end

  // Intake register, pipeline edge 0
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      intake_valid_q <= 1'b0;
    end else if (!stop) begin
      intake_valid_q <= skid_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      intake_data_q <= skid_valid_q ? skid_data_q : req_data;
    end
  end

  assign intake_valid = intake_valid_q;
  assign intake_data = intake_data_q;

endmodule
