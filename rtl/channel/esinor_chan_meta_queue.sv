// Lookups that wait to resolve, in insert order, with the two oldest in registers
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
  logic next_valid_q;
  logic pushed_q;
  logic popped_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] next_q;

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

  // Head and next registers
  // A pop is only known in the cycle after it, so the next register stands ready behind the head
  // and takes its place in that cycle. The store then refills one register a cycle, which lets
  // the queue release one lookup every cycle.
  logic advance;
  logic head_load;

  assign advance = popped_q & next_valid_q;
  assign refill = ~stored_empty & (popped_q | ~head_valid_q | ~next_valid_q);
  assign head_load = advance | (refill & (popped_q | ~head_valid_q));

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= advance ? next_q : oldest_stored;
    end
    if (refill & ~(popped_q ? ~next_valid_q : ~head_valid_q)) begin
      next_q <= oldest_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      pushed_q <= 1'b0;
      popped_q <= 1'b0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      stored_q <= '0;
    end else begin
      pushed_q <= push;
      popped_q <= pop;

      if (popped_q) begin
        head_valid_q <= next_valid_q | refill;
        next_valid_q <= next_valid_q & refill;
      end else if (~head_valid_q) begin
        head_valid_q <= refill;
      end else if (~next_valid_q) begin
        next_valid_q <= refill;
      end

      if (refill) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(STORE - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      write_pointer_q <= write_slot;
      stored_q <= stored - COUNT_W'(refill);
    end
  end

  assign head_valid = popped_q ? next_valid_q : head_valid_q;
  assign head_data = popped_q ? next_q : head_q;
  assign empty = ~head_valid & stored_empty;

endmodule
