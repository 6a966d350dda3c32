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

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (flush_start) flush_starts++;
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
    if (flush_starts != 1) fail("an unmapped write started a flush");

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
