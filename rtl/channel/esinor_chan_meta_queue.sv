// Lookups that wait to resolve, in insert order, with the oldest in a register
module esinor_chan_meta_queue #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 48
) (
  input  logic clk,
  input  logic rst_sync_n,

  input  logic incoming_valid,
  input  logic [WIDTH-1:0] incoming_data,
  input  logic push,
  input  logic pop,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic empty
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [WIDTH-1:0] store_q [STORE];
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [COUNT_W-1:0] stored_q;
  logic head_valid_q;
  logic pushed_q;
  logic popped_q;
  logic [WIDTH-1:0] head_q;

  logic [POINTER_W-1:0] write_slot;
  logic [COUNT_W-1:0] stored;
  logic stored_empty;
  logic stored_full;
  logic refill;
  logic [WIDTH-1:0] oldest_stored;

  // The slot at the tail takes every incoming lookup. Push and pop arrive
  // late in the cycle, so they are registered first and the pointers and
  // the head register follow them one cycle later. The tail slot skips the
  // slot of a push that is still being counted.
  assign write_slot = pushed_q ? ((write_pointer_q == POINTER_W'(STORE - 1)) ? '0 : write_pointer_q + 1'b1) :
                      write_pointer_q;
  assign stored = stored_q + COUNT_W'(pushed_q);
  assign stored_empty = stored == '0;
  assign stored_full = stored == COUNT_W'(STORE);

  always_ff @(posedge clk) begin
    if (incoming_valid & ~stored_full) begin
      store_q[write_slot] <= incoming_data;
    end
  end

  always_comb begin
    oldest_stored = '0;
    for (int i = 0; i < STORE; i++) begin
      oldest_stored = oldest_stored | ({WIDTH{read_pointer_q == POINTER_W'(i)}} & store_q[i]);
    end
  end

  assign refill = (~head_valid_q | popped_q) & ~stored_empty;

  always_ff @(posedge clk) begin
    if (refill) begin
      head_q <= oldest_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid_q <= 1'b0;
      pushed_q <= 1'b0;
      popped_q <= 1'b0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      stored_q <= '0;
    end else begin
      pushed_q <= push;
      popped_q <= pop;

      if (refill) begin
        head_valid_q <= 1'b1;
      end else if (popped_q) begin
        head_valid_q <= 1'b0;
      end

      if (refill) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(STORE - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      write_pointer_q <= write_slot;
      stored_q <= stored - COUNT_W'(refill);
    end
  end

  assign head_valid = head_valid_q & ~popped_q;
  assign head_data = head_q;
  assign empty = ~(head_valid_q & ~popped_q) & stored_empty;

endmodule
