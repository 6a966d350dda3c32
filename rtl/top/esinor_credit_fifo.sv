// Credit FIFO of one channel, with its credit counter and edge register
//
// The crossbar writes up to four plane accesses a cycle, in intake order,
// into four interleaved banks of two rows: the k-th write of a cycle goes to
// slot write_pointer + k. The head moves to the edge register while the
// channel has a credit. A credit is spent per request sent and comes back
// through credit_return when the channel releases a window entry.
module esinor_credit_fifo (
  input  logic       clk,
  input  logic       rst_sync_n,

  input  logic [3:0] write_valid,
  input  logic [3:0][esinor_pkg::PLANE_REQ_W-1:0] write_data,
  output logic       room_low_next,

  output logic       req_valid,
  output logic [esinor_pkg::PLANE_REQ_W-1:0] req_data,
  input  logic [1:0] credit_return,
  output logic [7:0] credits
);

  import esinor_pkg::*;

  localparam int DEPTH = 8;
  localparam int CREDIT_W = $clog2(WINDOW_DEPTH + 1);

  // Room kept free for one more cycle of accesses, at most four to one channel
  localparam int ROOM_NEEDED = 4;

  logic [PLANE_REQ_W-1:0] storage [2][4];

  logic [2:0]            write_pointer_q;
  logic [2:0]            read_pointer_q;
  logic [3:0]            count_q;
  logic [CREDIT_W-1:0]   credit_q;

  logic [3:0][1:0]       write_offset;
  logic [2:0]            write_total;
  logic [3:0]            bank_enable;
  logic [3:0]            bank_row;
  logic [3:0][PLANE_REQ_W-1:0] bank_data;
  logic                  pop;
  logic [3:0]            count_next;

  // Position of each write among this cycle's writes
  always_comb begin
    write_offset[0] = 2'd0;
    write_offset[1] = {1'b0, write_valid[0]};
    write_offset[2] = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
    write_offset[3] = write_offset[2] + {1'b0, write_valid[2]};
    write_total = {1'b0, write_offset[3]} + {2'b00, write_valid[3]};
  end

  // Bank b takes the write whose offset is (b - write_pointer) mod 4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] turn;
      turn = 2'(bank) - write_pointer_q[1:0];
      bank_enable[bank] = (write_total > {1'b0, turn});
      bank_row[bank] = write_pointer_q[2] ^ (2'(bank) < write_pointer_q[1:0]);
      bank_data[bank] = '0;
      for (int source = 0; source < 4; source++) begin
        if (write_valid[source] && (write_offset[source] == turn)) begin
          bank_data[bank] = bank_data[bank] | write_data[source];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_enable[bank]) begin
        storage[bank_row[bank]][bank] <= bank_data[bank];
      end
    end
  end

  // Head to the edge register
  assign pop = (count_q != 4'd0) & (credit_q != '0);
  assign count_next = count_q + {1'b0, write_total} - {3'd0, pop};
  assign room_low_next = (count_next > 4'(DEPTH - ROOM_NEEDED));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      credit_q <= CREDIT_W'(WINDOW_DEPTH);
      req_valid <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + write_total;
      read_pointer_q <= read_pointer_q + {2'b00, pop};
      count_q <= count_next;
      credit_q <= credit_q + CREDIT_W'(credit_return) - CREDIT_W'(pop);
      req_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      req_data <= storage[read_pointer_q[2]][read_pointer_q[1:0]];
    end
  end

  assign credits = 8'(credit_q);

endmodule
