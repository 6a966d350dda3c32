// Asynchronous FIFO with Gray-coded pointers
//
// The write side owns the storage and a Gray write pointer, the read side a
// Gray read pointer, and each side sees the other's pointer through a
// two-flop synchronizer. Each side has two reset controls. While its active
// input is low its port is idle (write_ready or read_valid low) and its
// pointer holds. Its clear input zeroes the pointer, and must only be raised
// while the other side is idle too, because a pointer that jumps back looks
// like a burst of new entries to a side that still runs.
module esinor_async_fifo #(
  parameter int WIDTH = 48,
  parameter int ADDR_W = 2
) (
  input  logic             write_clk,
  input  logic             write_active,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_active,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] write_binary_q;
  logic [ADDR_W:0] write_gray_q;
  logic [ADDR_W:0] write_binary_next;
  logic [ADDR_W:0] read_gray_synced;
  logic            full;
  logic            push;

  logic [ADDR_W:0] read_binary_q;
  logic [ADDR_W:0] read_gray_q;
  logic [ADDR_W:0] read_binary_next;
  logic [ADDR_W:0] write_gray_synced;
  logic            empty;
  logic            pop;

  // Write side
  assign full = (write_gray_q == {~read_gray_synced[ADDR_W:ADDR_W-1], read_gray_synced[ADDR_W-2:0]});
  assign write_ready = write_active & ~full;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary_q + {{ADDR_W{1'b0}}, push};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary_q[ADDR_W-1:0]] <= write_data;
    end
  end

  esinor_sync #(.WIDTH(ADDR_W + 1)) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray_q),
    .data_out (read_gray_synced)
  );

  // Read side
  assign empty = (read_gray_q == write_gray_synced);
  assign read_valid = read_active & ~empty;
  assign pop = read_valid & read_ready;
  assign read_binary_next = read_binary_q + {{ADDR_W{1'b0}}, pop};
  assign read_data = storage[read_binary_q[ADDR_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  esinor_sync #(.WIDTH(ADDR_W + 1)) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray_q),
    .data_out (write_gray_synced)
  );

endmodule
