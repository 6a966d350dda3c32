// Smoke test of the whole top: reset, ring access, a write and a read back, latency of a metadata hit
module swztop_top_tb;

  import esinor_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic dt_req0_valid = 1'b0;
  logic dt_req0_ready;
  logic [223:0] dt_req0_data = '0;
  logic dt_req1_valid = 1'b0;
  logic dt_req1_ready;
  logic [223:0] dt_req1_data = '0;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;
  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_out;

  // AXI and rsp of the four channels
  logic [3:0] awvalid, awready, wvalid, wready, wlast, bvalid, bready, arvalid, arready, rvalid, rready, rlast;
  logic [3:0][0:0] awid, bid;
  logic [3:0][39:0] awaddr, araddr;
  logic [3:0][7:0] awlen, arlen;
  logic [3:0][2:0] awsize, arsize;
  logic [3:0][1:0] awburst, arburst, bresp, rresp;
  logic [3:0][255:0] wdata, rdata;
  logic [3:0][31:0] wstrb;
  logic [3:0][26:0] arid, rid;
  logic [3:0] rsp_valid, rsp_plane;
  logic [3:0][15:0] rsp_id;
  logic [3:0][1:0] rsp_status;
  logic [3:0][127:0] rsp_data;

  int errors = 0;
  int cycle = 0;

  always #417 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;
  always @(posedge clk) cycle++;

  esinor_top dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .dt_req0_valid (dt_req0_valid), .dt_req0_ready (dt_req0_ready), .dt_req0_data (dt_req0_data),
    .dt_req1_valid (dt_req1_valid), .dt_req1_ready (dt_req1_ready), .dt_req1_data (dt_req1_data),
    .axi0_awid (awid[0]), .axi0_awaddr (awaddr[0]), .axi0_awlen (awlen[0]), .axi0_awsize (awsize[0]), .axi0_awburst (awburst[0]), .axi0_awvalid (awvalid[0]), .axi0_awready (awready[0]),
    .axi0_wdata (wdata[0]), .axi0_wstrb (wstrb[0]), .axi0_wlast (wlast[0]), .axi0_wvalid (wvalid[0]), .axi0_wready (wready[0]),
    .axi0_bid (bid[0]), .axi0_bresp (bresp[0]), .axi0_bvalid (bvalid[0]), .axi0_bready (bready[0]),
    .axi0_arid (arid[0]), .axi0_araddr (araddr[0]), .axi0_arlen (arlen[0]), .axi0_arsize (arsize[0]), .axi0_arburst (arburst[0]), .axi0_arvalid (arvalid[0]), .axi0_arready (arready[0]),
    .axi0_rid (rid[0]), .axi0_rdata (rdata[0]), .axi0_rresp (rresp[0]), .axi0_rlast (rlast[0]), .axi0_rvalid (rvalid[0]), .axi0_rready (rready[0]),
    .rsp0_valid (rsp_valid[0]), .rsp0_id (rsp_id[0]), .rsp0_plane (rsp_plane[0]), .rsp0_status (rsp_status[0]), .rsp0_data (rsp_data[0]),
    .axi1_awid (awid[1]), .axi1_awaddr (awaddr[1]), .axi1_awlen (awlen[1]), .axi1_awsize (awsize[1]), .axi1_awburst (awburst[1]), .axi1_awvalid (awvalid[1]), .axi1_awready (awready[1]),
    .axi1_wdata (wdata[1]), .axi1_wstrb (wstrb[1]), .axi1_wlast (wlast[1]), .axi1_wvalid (wvalid[1]), .axi1_wready (wready[1]),
    .axi1_bid (bid[1]), .axi1_bresp (bresp[1]), .axi1_bvalid (bvalid[1]), .axi1_bready (bready[1]),
    .axi1_arid (arid[1]), .axi1_araddr (araddr[1]), .axi1_arlen (arlen[1]), .axi1_arsize (arsize[1]), .axi1_arburst (arburst[1]), .axi1_arvalid (arvalid[1]), .axi1_arready (arready[1]),
    .axi1_rid (rid[1]), .axi1_rdata (rdata[1]), .axi1_rresp (rresp[1]), .axi1_rlast (rlast[1]), .axi1_rvalid (rvalid[1]), .axi1_rready (rready[1]),
    .rsp1_valid (rsp_valid[1]), .rsp1_id (rsp_id[1]), .rsp1_plane (rsp_plane[1]), .rsp1_status (rsp_status[1]), .rsp1_data (rsp_data[1]),
    .axi2_awid (awid[2]), .axi2_awaddr (awaddr[2]), .axi2_awlen (awlen[2]), .axi2_awsize (awsize[2]), .axi2_awburst (awburst[2]), .axi2_awvalid (awvalid[2]), .axi2_awready (awready[2]),
    .axi2_wdata (wdata[2]), .axi2_wstrb (wstrb[2]), .axi2_wlast (wlast[2]), .axi2_wvalid (wvalid[2]), .axi2_wready (wready[2]),
    .axi2_bid (bid[2]), .axi2_bresp (bresp[2]), .axi2_bvalid (bvalid[2]), .axi2_bready (bready[2]),
    .axi2_arid (arid[2]), .axi2_araddr (araddr[2]), .axi2_arlen (arlen[2]), .axi2_arsize (arsize[2]), .axi2_arburst (arburst[2]), .axi2_arvalid (arvalid[2]), .axi2_arready (arready[2]),
    .axi2_rid (rid[2]), .axi2_rdata (rdata[2]), .axi2_rresp (rresp[2]), .axi2_rlast (rlast[2]), .axi2_rvalid (rvalid[2]), .axi2_rready (rready[2]),
    .rsp2_valid (rsp_valid[2]), .rsp2_id (rsp_id[2]), .rsp2_plane (rsp_plane[2]), .rsp2_status (rsp_status[2]), .rsp2_data (rsp_data[2]),
    .axi3_awid (awid[3]), .axi3_awaddr (awaddr[3]), .axi3_awlen (awlen[3]), .axi3_awsize (awsize[3]), .axi3_awburst (awburst[3]), .axi3_awvalid (awvalid[3]), .axi3_awready (awready[3]),
    .axi3_wdata (wdata[3]), .axi3_wstrb (wstrb[3]), .axi3_wlast (wlast[3]), .axi3_wvalid (wvalid[3]), .axi3_wready (wready[3]),
    .axi3_bid (bid[3]), .axi3_bresp (bresp[3]), .axi3_bvalid (bvalid[3]), .axi3_bready (bready[3]),
    .axi3_arid (arid[3]), .axi3_araddr (araddr[3]), .axi3_arlen (arlen[3]), .axi3_arsize (arsize[3]), .axi3_arburst (arburst[3]), .axi3_arvalid (arvalid[3]), .axi3_arready (arready[3]),
    .axi3_rid (rid[3]), .axi3_rdata (rdata[3]), .axi3_rresp (rresp[3]), .axi3_rlast (rlast[3]), .axi3_rvalid (rvalid[3]), .axi3_rready (rready[3]),
    .rsp3_valid (rsp_valid[3]), .rsp3_id (rsp_id[3]), .rsp3_plane (rsp_plane[3]), .rsp3_status (rsp_status[3]), .rsp3_data (rsp_data[3]),
    .ring_in_valid (ring_in_valid), .ring_in_ready (ring_in_ready), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_ready (ring_out_ready), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // Memory of 32-byte words behind each channel: always ready, answers in order after 20 cycles
  logic [255:0] memory [logic [34:0]];

  for (genvar channel = 0; channel < 4; channel++) begin : g_memory
    typedef struct { logic [39:0] address; logic [7:0] length; logic [26:0] id; logic [1:0] burst; int due; int beat; } read_t;
    read_t reads [$];
    int writes_open = 0;
    int b_due [$];
    logic [39:0] write_address [$];
    int beat = 0;

    assign awready[channel] = 1'b1;
    assign wready[channel] = 1'b1;
    assign arready[channel] = 1'b1;

    always @(posedge clk) begin
      if (!rst_n) begin
        rvalid[channel] <= 1'b0;
        bvalid[channel] <= 1'b0;
        beat = 0;
      end else begin
        if (arvalid[channel] && arready[channel]) begin
          reads.push_back('{araddr[channel], arlen[channel], arid[channel], arburst[channel], cycle + 20, 0});
        end
        if (awvalid[channel] && awready[channel]) begin
          write_address.push_back(awaddr[channel]);
        end
        if (wvalid[channel] && wready[channel]) begin
          logic [34:0] word;
          logic [255:0] old;
          word = (write_address[0] >> 5) + beat;
          old = memory.exists(word) ? memory[word] : '0;
          for (int byte_index = 0; byte_index < 32; byte_index++) begin
            if (wstrb[channel][byte_index]) old[8 * byte_index +: 8] = wdata[channel][8 * byte_index +: 8];
          end
          memory[word] = old;
          beat++;
          if (wlast[channel]) begin
            void'(write_address.pop_front());
            beat = 0;
            b_due.push_back(cycle + 20);
          end
        end
        if (bvalid[channel] && bready[channel]) bvalid[channel] <= 1'b0;
        if ((!bvalid[channel] || bready[channel]) && b_due.size() != 0 && b_due[0] <= cycle) begin
          void'(b_due.pop_front());
          bvalid[channel] <= 1'b1;
          bid[channel] <= 1'b0;
          bresp[channel] <= 2'b00;
        end
        if (rvalid[channel] && rready[channel] && rlast[channel]) rvalid[channel] <= 1'b0;
        if ((!rvalid[channel] || rready[channel]) && reads.size() != 0 && reads[0].due <= cycle) begin
          logic [34:0] word;
          // A two-beat WRAP burst returns the other half of its 64 bytes second
          word = reads[0].address >> 5;
          if (reads[0].burst == BURST_WRAP) word[0] = word[0] ^ reads[0].beat[0];
          else word = word + 35'(reads[0].beat);
          reads[0].beat++;
          rvalid[channel] <= 1'b1;
          rid[channel] <= reads[0].id;
          rresp[channel] <= 2'b00;
          rdata[channel] <= memory.exists(word) ? memory[word] : '0;
          rlast[channel] <= (reads[0].length == 8'd0);
          if (reads[0].length == 8'd0) void'(reads.pop_front());
          else reads[0].length = reads[0].length - 8'd1;
        end
      end
    end
  end

  // Ring access from the ring_clk side
  task automatic ring_access(input logic write, input logic [2:0] node, input logic [9:0] address,
                             input logic [31:0] data, output ring_packet_t response);
    ring_packet_t request;
    request = '{error: 1'b0, response: 1'b0, write: write, node: node, address: address, data: data};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    while (!ring_in_ready) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!ring_out_valid) @(negedge ring_clk);
    response = ring_packet_t'(ring_out_data);
    @(negedge ring_clk);
  endtask

  task automatic expect_ring(input logic write, input logic [2:0] node, input logic [9:0] address,
                             input logic [31:0] data, input logic [31:0] expect_data);
    ring_packet_t response;
    ring_access(write, node, address, data, response);
    if (!response.response || response.error || response.data !== expect_data) begin
      $error("ring node %0d address %h: %h, expected data %h", node, address, response, expect_data);
      errors++;
    end
  endtask

  // One request on lane 0
  task automatic send(input logic [3:0] op, input logic [15:0] id, input logic [15:0] quad_x,
                      input logic [15:0] quad_y, input logic [127:0] depth, input logic [31:0] stencil);
    quad_req_t request;
    request.id = id;
    request.op = op;
    request.surface = 4'd1;
    request.quad_x = quad_x;
    request.quad_y = quad_y;
    request.depth_mask = 4'hf;
    request.stencil_mask = 4'hf;
    request.depth = depth;
    request.stencil = stencil;
    @(negedge clk);
    dt_req0_valid = 1'b1;
    dt_req0_data = request;
    while (!dt_req0_ready) @(negedge clk);
    @(negedge clk);
    dt_req0_valid = 1'b0;
  endtask

  // Read returns
  logic [127:0] returned [2];
  int returns = 0;

  always @(negedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (rsp_valid[channel] && rsp_id[channel] == 16'h0002) begin
        returned[rsp_plane[channel]] = rsp_data[channel];
        returns++;
        if (rsp_status[channel] != RSP_MEMORY) begin
          $error("read status %0d", rsp_status[channel]);
          errors++;
        end
      end
    end
  end

  // Ports are idle during reset
  always @(negedge clk) begin
    if (!rst_n && (dt_req0_ready || dt_req1_ready || |arvalid || |awvalid || |wvalid) && cycle > 8) begin
      $error("port active in reset");
      errors++;
    end
  end

  int accept_cycle;
  int latency;

  initial begin
    #80000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!ring_in_ready) @(negedge ring_clk);

    // Surface 1: depth at 0x10_0000_0000, stencil at 0x20_0000_0000, metadata at 0x30_0000_0000 and 0x40_0000_0000
    expect_ring(1'b1, NODE_SWIZZLER, 10'd8, 32'h0, 32'h0);
    expect_ring(1'b1, NODE_SWIZZLER, 10'd12, 32'h40302010, 32'h40302010);
    expect_ring(1'b1, NODE_SWIZZLER, 10'd13, 32'd4, 32'd4);
    expect_ring(1'b0, NODE_SWIZZLER, 10'd12, 32'h0, 32'h40302010);
    expect_ring(1'b0, NODE_TOP, 10'd0, 32'h0, {4{8'(WINDOW_DEPTH)}});

    // Write a quad, then read it back
    send(OP_WRITE, 16'h0001, 16'd1, 16'd2, 128'h44444444_33333333_22222222_11111111, 32'hdd_cc_bb_aa);
    repeat (200) @(negedge clk);
    send(OP_READ, 16'h0002, 16'd1, 16'd2, '0, '0);
    repeat (200) @(negedge clk);
    if (returns != 2 || returned[0] !== 128'h44444444_33333333_22222222_11111111 || returned[1] !== 128'hdd_cc_bb_aa) begin
      $error("read back %0d returns: %h %h", returns, returned[0], returned[1]);
      errors++;
    end

    // Latency of a metadata hit with an empty window
    @(negedge clk);
    dt_req0_valid = 1'b1;
    dt_req0_data[19:16] = OP_READ;
    dt_req0_data[15:0] = 16'h0003;
    while (!dt_req0_ready) @(negedge clk);
    accept_cycle = cycle;
    @(negedge clk);
    dt_req0_valid = 1'b0;
    while (!(|arvalid)) @(negedge clk);
    latency = cycle - accept_cycle;
    $display("accept to ARVALID: %0d cycles", latency);
    if (latency > 12) begin
      $error("latency %0d over 12", latency);
      errors++;
    end
    expect_ring(1'b0, NODE_TOP, 10'd0, 32'h0, {4{8'(WINDOW_DEPTH)}});

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #50_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
