// Shifting queue whose head slot drives the outputs straight from flops
//
// The consumer's ready only steers the slot multiplexers and the count. The producer must
// check count, because a push into a full queue is lost. The AXI channels, whose ready comes
// from outside the channel, use esinor_chan_port_queue instead, where the ready loads no slot.

module esinor_chan_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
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
  logic [COUNT_W-1:0] count_q;
  logic valid_q;
  logic pop;
  logic [COUNT_W-1:0] level;
  logic [COUNT_W-1:0] count_next;

  // The push comes late from the picker, so it only selects between two ready counts.
  assign pop = valid_q & pop_ready;
  assign level = pop ? count_q - COUNT_W'(1) : count_q;
  assign count_next = push ? level + COUNT_W'(1) : level;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= (level != '0) | push;
    end
  end

  // Slots
  // Each slot forms its next value for both outcomes of the pop, and the consumer's ready
  // picks one at the end. The first free slot takes push_data in every cycle, pushed or
  // not, so the late push only reaches the count.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [WIDTH-1:0] shifted;
      logic [WIDTH-1:0] kept;
      if (k == DEPTH - 1 || count_q == COUNT_W'(k + 1)) begin
        shifted = push_data;
      end else begin
        shifted = slot_q[(k < DEPTH - 1) ? k + 1 : k];
      end
      kept = (count_q == COUNT_W'(k)) ? push_data : slot_q[k];
      slot_q[k] <= pop ? shifted : kept;
    end
  end

  assign head_valid = valid_q;
  assign head_data = slot_q[0];
  assign count = count_q;

endmodule
