// Queue that faces an AXI channel whose ready comes from outside the channel
//
// The slots form a ring. A push writes the slot at the write pointer, which never holds a
// waiting entry while the producer keeps to the count, so the consumer's ready takes no part in
// loading the slots. The ready only advances the one-hot read pointer and the count: a port's
// ready then drives a few flops instead of the load selects of every slot. The head is the
// slot at the read pointer, through a one-hot AND-OR selection from flops.
//
// The ports behave as those of esinor_chan_queue, cycle for cycle: a push is at the head one
// cycle later, the head holds the last entry taken while the queue is empty, and a push into
// a full queue is lost, so the producer must check count.

module esinor_chan_port_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  // Low bits of every slot that take the reset, for a control output carried in the payload
  parameter int RESET_W = 0
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop_ready,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] slot_q [DEPTH];
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] write_q;
  logic [COUNT_W-1:0] count_q;
  logic valid_q;
  logic pop;
  logic [COUNT_W-1:0] level;

  assign pop = valid_q & pop_ready;
  assign level = pop ? count_q - COUNT_W'(1) : count_q;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_q <= DEPTH'(1);
      write_q <= DEPTH'(1);
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      // When the queue runs empty the read pointer stays on the slot just taken, so the
      // payload holds the last entry until a push, whose slot then becomes the head.
      if (push && level == '0) begin
        read_q <= write_q;
      end else if (pop && level != '0) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      count_q <= push ? level + COUNT_W'(1) : level;
      valid_q <= (level != '0) | push;
    end
  end

  // Slots: only the push and the write pointer load them. The low RESET_W bits of each slot
  // clear on reset, so that such a bit at the head is known before the first push.
  localparam logic [WIDTH-1:0] RESET_MASK = (WIDTH'(1) << RESET_W) - WIDTH'(1);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!rst_sync_n) begin
        slot_q[k] <= slot_q[k] & ~RESET_MASK;
      end else if (push && write_q[k]) begin
        slot_q[k] <= push_data;
      end
    end
  end

  // Head: one-hot selection by the read pointer
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | ({WIDTH{read_q[k]}} & slot_q[k]);
    end
  end

  assign head_valid = valid_q;
  assign count = count_q;

endmodule
