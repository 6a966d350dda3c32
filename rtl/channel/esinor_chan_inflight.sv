// In-flight table of issued quad accesses
//
// Each bucket counts the reads and the writes that were issued and have not been answered.
// A read leaves its bucket when its R beat arrives, because the bucket travels in ARID.
// Writes all share one AWID, so their B responses come back in AW order and a queue of
// buckets tells which count each B decrements.
module esinor_chan_inflight #(
  parameter int BUCKETS = 64,
  parameter int BUCKET_W = $clog2(BUCKETS),
  parameter int READS_MAX = 255,
  parameter int WRITES_MAX = 128
) (
  input  logic clk,
  input  logic rst_sync_n,

  // issue, one cycle after the pick
  input  logic issue_valid,
  input  logic issue_write,
  input  logic [BUCKET_W-1:0] issue_bucket,

  // completion
  input  logic read_done,
  input  logic [BUCKET_W-1:0] read_done_bucket,
  input  logic write_done,

  // bucket status
  output logic [BUCKETS-1:0] busy_read,
  output logic [BUCKETS-1:0] busy_write,
  output logic read_zero_valid,
  output logic [BUCKET_W-1:0] read_zero_bucket,
  output logic write_zero_valid,
  output logic [BUCKET_W-1:0] write_zero_bucket,

  // room for one more issue
  output logic read_room,
  output logic write_room,
  output logic idle
);

  localparam int COUNT_W = $clog2(READS_MAX + 1);
  localparam int ORDER_W = $clog2(WRITES_MAX);

  // Bucket of each write, in AW order
  logic [BUCKET_W-1:0] order_q [WRITES_MAX];
  logic [ORDER_W-1:0] order_head_q;
  logic [ORDER_W-1:0] order_tail_q;
  logic [ORDER_W:0] writes_q;
  logic write_push;
  logic [BUCKET_W-1:0] write_done_bucket;

  assign write_push = issue_valid & issue_write;

  // The B's bucket is read from the queue and applied one cycle later, so a write leaves
  // its bucket one cycle after its B instead of in the same one.
  logic write_done_q;
  logic [BUCKET_W-1:0] write_done_bucket_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_done_q <= 1'b0;
    end else begin
      write_done_q <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    write_done_bucket_q <= order_q[order_head_q];
  end

  assign write_done_bucket = write_done_bucket_q;

  always_ff @(posedge clk) begin
    if (write_push) begin
      order_q[order_tail_q] <= issue_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
      writes_q <= '0;
    end else begin
      order_tail_q <= order_tail_q + ORDER_W'(write_push);
      order_head_q <= order_head_q + ORDER_W'(write_done);
      writes_q <= writes_q + (ORDER_W + 1)'(write_push) - (ORDER_W + 1)'(write_done);
    end
  end

  // Outstanding reads
  logic read_push;
  logic [COUNT_W-1:0] reads_q;

  assign read_push = issue_valid & ~issue_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reads_q <= '0;
    end else begin
      reads_q <= reads_q + COUNT_W'(read_push) - COUNT_W'(read_done);
    end
  end

  // The picker sees these one cycle before the last issue is counted, so one slot is kept.
  assign read_room = reads_q < COUNT_W'(READS_MAX - 1);
  assign write_room = writes_q < (ORDER_W + 1)'(WRITES_MAX - 1);
  assign idle = (reads_q == '0) & (writes_q == '0) & ~write_done_q;

  // Bucket counts
  esinor_chan_inflight_count #(
    .BUCKETS(BUCKETS),
    .COUNT_W(COUNT_W)
  ) u_read_count (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .up(read_push),
    .up_bucket(issue_bucket),
    .down(read_done),
    .down_bucket(read_done_bucket),
    .busy(busy_read),
    .fall_valid(read_zero_valid),
    .fall_bucket(read_zero_bucket)
  );

  esinor_chan_inflight_count #(
    .BUCKETS(BUCKETS),
    .COUNT_W(COUNT_W)
  ) u_write_count (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .up(write_push),
    .up_bucket(issue_bucket),
    .down(write_done_q),
    .down_bucket(write_done_bucket),
    .busy(busy_write),
    .fall_valid(write_zero_valid),
    .fall_bucket(write_zero_bucket)
  );

endmodule
