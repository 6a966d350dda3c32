// Unit testbench of the channel register node
`timescale 1ns/1ps

module chanmeta_regs_tb;

  localparam logic [1:0] CHANNEL = 2'd1;
  localparam logic [2:0] NODE = 3'd2;
  localparam int COUNT_W = 7;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #0.5 clk = ~clk;

  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [47:0] cfg_in_data = '0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [47:0] cfg_out_data;
  logic [16*32-1:0] depth_clear;
  logic [16*8-1:0] stencil_clear;
  logic flush_start;
  logic flush_busy = 1'b0;
  logic fill_error;
  logic [COUNT_W-1:0] window_count = '0;
  logic [15:0] write_error_count = '0;

  esinor_chan_regs #(
    .COUNT_W(COUNT_W)
  ) dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .channel_index(CHANNEL),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .fill_error(fill_error),
    .window_count(window_count),
    .write_error_count(write_error_count)
  );

  int errors = 0;
  int flush_starts = 0;
  bit stall_output = 1'b0;
  logic [47:0] responses [$];

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // Edges are numbered by the value that edge_count holds before them. A fill error is held,
  // sampled at edge set_edge alone, or given with each flush start.
  int edge_count = 0;
  int flush_edge = -1;
  int set_edge = -1;
  logic fill_error_held = 1'b0;
  logic fill_error_with_flush = 1'b0;

  assign fill_error = fill_error_held | (edge_count == set_edge) | (fill_error_with_flush & flush_start);

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_sync_n) begin
      if (flush_start) begin
        flush_starts++;
        flush_edge = edge_count;
      end
      if (cfg_out_valid && cfg_out_ready) responses.push_back(cfg_out_data);
      cfg_out_ready <= stall_output ? ($urandom_range(2) == 0) : 1'b1;
    end
  end

  function automatic logic [47:0] packet(input logic error, input logic response, input logic write,
                                         input logic [2:0] node, input logic [9:0] address,
                                         input logic [31:0] data);
    return {error, response, write, node, address, data};
  endfunction

  task automatic send(input logic [47:0] value);
    cfg_in_valid <= 1'b1;
    cfg_in_data <= value;
    @(posedge clk);
    while (!cfg_in_ready) @(posedge clk);
    cfg_in_valid <= 1'b0;
  endtask

  task automatic expect_packet(input logic [47:0] expected, input string what);
    int limit;
    limit = 0;
    while (responses.size() == 0 && limit < 50) begin
      @(posedge clk);
      limit++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("%s: no packet", what));
    end else begin
      logic [47:0] seen;
      seen = responses.pop_front();
      if (seen !== expected) fail($sformatf("%s: got %h, expected %h", what, seen, expected));
    end
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input logic error, input logic [31:0] answer, input string what);
    send(packet(1'b0, 1'b0, write, NODE, address, data));
    expect_packet(packet(error, 1'b1, write, NODE, address, answer), what);
  endtask

  logic [31:0] depth_values [16];
  logic [7:0] stencil_values [16];

  // META_CONTROL write with a fill error offset edges after the edge that presents it, or
  // none for a negative offset. A set edge in the past never matches again, so it is left.
  int write_edge;

  task automatic control_write(input logic [31:0] data, input int offset, input string what);
    write_edge = edge_count;
    set_edge = offset < 0 ? -1 : write_edge + offset;
    access(1'b1, 10'h020, data, 1'b0, data, what);
  endtask

  task automatic fill_error_once();
    set_edge = edge_count + 2;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Reset values
    for (int s = 0; s < 16; s++) begin
      access(1'b0, 10'(s), 32'h0, 1'b0, 32'h0, "depth clear after reset");
      access(1'b0, 10'(16 + s), 32'h0, 1'b0, 32'h0, "stencil clear after reset");
    end
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "meta control after reset");
    access(1'b0, 10'h022, 32'h0, 1'b0, 32'h0, "write errors after reset");
    access(1'b0, 10'h023, 32'h0, 1'b0, 32'h0, "occupancy after reset");

    // Clear values, written in one order and read back in another
    stall_output = 1'b1;
    for (int s = 0; s < 16; s++) begin
      depth_values[s] = $urandom();
      stencil_values[s] = 8'($urandom());
      access(1'b1, 10'(s), depth_values[s], 1'b0, depth_values[s], "depth clear write");
      access(1'b1, 10'(16 + s), {24'hA5A5A5, stencil_values[s]}, 1'b0, {24'hA5A5A5, stencil_values[s]},
             "stencil clear write");
    end
    for (int s = 15; s >= 0; s--) begin
      access(1'b0, 10'(s), 32'h0, 1'b0, depth_values[s], "depth clear read");
      access(1'b0, 10'(16 + s), 32'h0, 1'b0, {24'h0, stencil_values[s]}, "stencil clear read");
      if (depth_clear[32*s +: 32] !== depth_values[s]) fail($sformatf("depth_clear output of surface %0d", s));
      if (stencil_clear[8*s +: 8] !== stencil_values[s]) fail($sformatf("stencil_clear output of surface %0d", s));
    end
    stall_output = 1'b0;

    // Flush command and busy bit
    access(1'b1, 10'h020, 32'h0, 1'b0, 32'h0, "meta control write 0");
    if (flush_starts != 0) fail("a write of 0 started a flush");
    access(1'b1, 10'h020, 32'h3, 1'b0, 32'h3, "meta control write 1");
    if (flush_starts != 1) fail($sformatf("%0d flush starts, expected 1", flush_starts));
    flush_busy = 1'b1;
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h1, "meta control busy");
    flush_busy = 1'b0;
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "meta control idle");

    // Fill error set alone, kept by writes without bit 1 and by a flush start
    fill_error_once();
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error set");
    flush_busy = 1'b1;
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h3, "fill error and busy");
    flush_busy = 1'b0;
    control_write(32'h0, -1, "meta control write 0 with fill error");
    control_write(32'hffff_fffc, -1, "meta control write of bits 31 to 2");
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error after writes without bit 1");
    if (flush_starts != 1) fail($sformatf("%0d flush starts after writes without bit 0, expected 1", flush_starts));
    control_write(32'h1, -1, "meta control write 1 with fill error");
    if (flush_starts != 2) fail($sformatf("%0d flush starts, expected 2", flush_starts));
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error after a flush start");

    // Cleared alone by bit 1, with no flush start
    control_write(32'h2, -1, "meta control write 2");
    if (flush_starts != 2) fail("a write of bit 1 alone started a flush");
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error cleared");

    // Set in the cycle of a clearing write: the write of bits 0 and 1 places the edge
    fill_error_with_flush = 1'b1;
    control_write(32'h3, -1, "meta control write 3 with fill error");
    fill_error_with_flush = 1'b0;
    if (flush_starts != 3) fail($sformatf("%0d flush starts, expected 3", flush_starts));
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error set with the clearing write of bits 0 and 1");
    begin
      int offset;
      offset = flush_edge - write_edge;
      if (offset < 1 || offset > 20) fail($sformatf("flush start %0d edges after the write was presented", offset));

      // Set one edge before the write of bits 0 and 1, in its edge, and one edge after
      for (int delta = -1; delta <= 1; delta++) begin
        control_write(32'h3, offset + delta, $sformatf("meta control write 3, fill error at edge %0d", offset + delta));
        if (flush_edge != write_edge + offset) fail($sformatf("flush start moved to edge %0d", flush_edge - write_edge));
        access(1'b0, 10'h020, 32'h0, 1'b0, delta < 0 ? 32'h0 : 32'h2,
               $sformatf("fill error set %0d edges from a write of bits 0 and 1", delta));
        control_write(32'h2, -1, "meta control write 2");
      end

      // Bit 1 alone: set one edge before the write, in its edge, and one edge after
      for (int delta = -1; delta <= 1; delta++) begin
        control_write(32'h2, offset + delta, $sformatf("meta control write 2, fill error at edge %0d", offset + delta));
        access(1'b0, 10'h020, 32'h0, 1'b0, delta < 0 ? 32'h0 : 32'h2,
               $sformatf("fill error set %0d edges from a write of bit 1", delta));
        control_write(32'h2, -1, "meta control write 2");
      end
    end
    if (flush_starts != 6) fail($sformatf("%0d flush starts after writes of bit 1, expected 6", flush_starts));
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error cleared again");

    // Write errors follow the core's running count and saturate
    write_error_count = 16'd5;
    @(posedge clk);
    write_error_count = 16'd7;
    repeat (2) @(posedge clk);
    access(1'b0, 10'h022, 32'h0, 1'b0, 32'd7, "write errors 7");
    access(1'b1, 10'h022, 32'h1234, 1'b0, 32'h1234, "write errors clear");
    access(1'b0, 10'h022, 32'h0, 1'b0, 32'd0, "write errors cleared");
    for (int i = 0; i < 3; i++) begin
      write_error_count = write_error_count + 16'd30000;
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    access(1'b0, 10'h022, 32'h0, 1'b0, 32'hffff, "write errors saturated");
    for (int i = 0; i < 2; i++) begin
      write_error_count = write_error_count + 16'd20000;
      @(posedge clk);
    end
    access(1'b1, 10'h022, 32'h0, 1'b0, 32'h0, "write errors clear again");
    write_error_count = write_error_count + 16'd1000;
    @(posedge clk);
    write_error_count = write_error_count + 16'd100;
    repeat (2) @(posedge clk);
    access(1'b0, 10'h022, 32'h0, 1'b0, 32'd1100, "write errors across the wrap");

    // Occupancy, and a write to it changes nothing
    window_count = 7'd19;
    access(1'b0, 10'h023, 32'h0, 1'b0, 32'd19, "occupancy");
    access(1'b1, 10'h023, 32'h55, 1'b0, 32'h55, "occupancy write");
    access(1'b0, 10'h023, 32'h0, 1'b0, 32'd19, "occupancy after write");

    // Unmapped addresses
    access(1'b0, 10'h021, 32'h0, 1'b1, 32'h0, "read of 0x021");
    access(1'b1, 10'h024, 32'hffff, 1'b1, 32'h0, "write of 0x024");
    access(1'b0, 10'h3ff, 32'h0, 1'b1, 32'h0, "read of 0x3ff");
    access(1'b1, 10'h030, 32'h9, 1'b1, 32'h0, "write of 0x030");
    if (flush_starts != 6) fail("an unmapped write started a flush");

    // Packets for other nodes and responses pass unchanged
    for (int node = 0; node < 8; node++) begin
      logic [47:0] other;
      if (3'(node) == NODE) continue;
      other = packet(1'b0, 1'b0, 1'(node % 2), 3'(node), 10'h000, 32'hdead0000 + node);
      send(other);
      expect_packet(other, $sformatf("request for node %0d", node));
    end
    begin
      logic [47:0] answered;
      answered = packet(1'b1, 1'b1, 1'b1, NODE, 10'h000, 32'h12345678);
      send(answered);
      expect_packet(answered, "response for this node");
    end
    access(1'b0, 10'h000, 32'h0, 1'b0, depth_values[0], "depth clear unchanged by passing packets");

    // Reset clears the fill error, also while a fill error is still asserted
    fill_error_once();
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error before reset");
    fill_error_held = 1'b1;
    rst_sync_n <= 1'b0;
    repeat (3) @(posedge clk);
    fill_error_held = 1'b0;
    @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (2) @(posedge clk);
    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error after reset");

    repeat (4) @(posedge clk);
    if (responses.size() != 0) fail("extra packets on the ring");
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1, "TEST FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
