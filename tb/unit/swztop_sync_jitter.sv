// Synchronizer model for unit tests: a one-bit input that changes may reach the first stage a cycle late
module esinor_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // A late capture stands for a first stage that went metastable and settled to the old value.
  // It is drawn only for one-bit synchronizers. Several bits of a Gray pointer may change
  // between two samples of a slow clock, and only the last of them can be caught mid-change.
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;
  logic late_q = 1'b0;

  always @(posedge clk) begin
    if (WIDTH == 1 && data_in !== meta_q && !late_q && $urandom_range(1, 0) == 1) begin
      late_q <= 1'b1;
    end else begin
      meta_q <= data_in;
      late_q <= 1'b0;
    end
    sync_q <= meta_q;
  end

  assign data_out = sync_q;

endmodule
