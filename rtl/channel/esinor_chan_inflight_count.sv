// Outstanding-access counts of one kind, one per in-flight bucket
//
// At most one count goes up and one goes down in a cycle, so both share a read-modify-write
// path instead of a counter per bucket. The busy vector and the event of a count falling
// to zero are kept in flops for the window.
module esinor_chan_inflight_count #(
  parameter int BUCKETS = 64,
  parameter int BUCKET_W = $clog2(BUCKETS),
  parameter int COUNT_W = 8
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic up,
  input  logic [BUCKET_W-1:0] up_bucket,
  input  logic down,
  input  logic [BUCKET_W-1:0] down_bucket,
  output logic [BUCKETS-1:0] busy,
  output logic fall_valid,
  output logic [BUCKET_W-1:0] fall_bucket
);

  logic [COUNT_W-1:0] count_q [BUCKETS];
  logic [BUCKETS-1:0] busy_q;
  logic same;
  logic raise;
  logic lower;
  logic [COUNT_W-1:0] raised;
  logic [COUNT_W-1:0] lowered;

  // An up and a down on the same bucket cancel
  assign same = up & down & (up_bucket == down_bucket);
  assign raise = up & ~same;
  assign lower = down & ~same;
  assign raised = count_q[up_bucket] + COUNT_W'(1);
  assign lowered = count_q[down_bucket] - COUNT_W'(1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (!rst_sync_n) begin
        count_q[b] <= '0;
        busy_q[b] <= 1'b0;
      end else if (raise && up_bucket == BUCKET_W'(b)) begin
        count_q[b] <= raised;
        busy_q[b] <= 1'b1;
      end else if (lower && down_bucket == BUCKET_W'(b)) begin
        count_q[b] <= lowered;
        busy_q[b] <= lowered != '0;
      end
    end
  end

  assign busy = busy_q;

  // Fall to zero
  logic fall_valid_q;
  logic [BUCKET_W-1:0] fall_bucket_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fall_valid_q <= 1'b0;
    end else begin
      fall_valid_q <= lower & (lowered == '0);
    end
  end

  always_ff @(posedge clk) begin
    fall_bucket_q <= down_bucket;
  end

  assign fall_valid = fall_valid_q;
  assign fall_bucket = fall_bucket_q;

endmodule
