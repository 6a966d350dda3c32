--- a/tb/esinor_tb.sv
+++ b/tb/esinor_tb.sv
@@ -609,6 +609,19 @@
     end
   endtask
 
+  // META_CONTROL of every channel, whole words in turn: FILL_ERROR from the image, flush idle
+  task automatic check_meta_control(string when);
+    for (int c = 0; c < 4; c++) begin
+      bit [31:0] expected;
+      expected = {30'h0, fill_error[c], 1'b0};
+      ring_push_meta_control(c);
+      wait_ring();
+      if (ring_last_response[31:0] !== expected)
+        bench_fail($sformatf("channel %0d: META_CONTROL reads %h %s, expected %h (FILL_ERROR %0d)",
+                             c, ring_last_response[31:0], when, expected, fill_error[c]));
+    end
+  endtask
+
   // Registers that must read back at rest
   task automatic check_idle_registers();
     ring_push(0, NODE_TOP, 10'h0, 0);
@@ -2507,9 +2520,94 @@
     bench_note($sformatf("DROPPED reads %h after %0d more reserved-op requests", value, count));
   endtask
 
-  // Swizzler registers: the descriptor table, then DROPPED up to its saturation and past it
+  // One metadata fill of each channel answered with an error on one beat, one channel at a
+  // time. Tiles of the line start clear, so a read that waits on the fill is answered from
+  // the states that it installed, and a write expands its tile and leaves the line dirty, so
+  // that a flush would show as a write-back.
+  task automatic error_fills(int tag, int round);
+    for (int c = 0; c < 4; c++) begin
+      bit [1:0] response;
+      int beat;
+      string name;
+      bit [31:0] quad;
+      response = (c + round) % 2 ? 2'b11 : 2'b10;
+      beat = (c / 2 + round) % 2;
+      name = response == 2'b11 ? "DECERR" : "SLVERR";
+      quad = line_quad(tag, 8 * round + c, 0, c);
+      preset_quad_lines(1, quad[15:0], quad[31:16], TILE_CLEAR);
+      fill_response[c][beat] = response;
+      push(0, line_request(OP_READ, tag, 8 * round + c, 0, c));
+      push(1, line_request(OP_WRITE, tag, 8 * round + c, 1, c));
+      wait_drain();
+      if (fill_response[c][beat] != 2'b00 || !fill_error[c])
+        bench_fail($sformatf("bench: channel %0d fetched no metadata line to answer with %s", c, name));
+      check_meta_control($sformatf("after a fill with %s on beat %0d", name, beat));
+    end
+  endtask
+
+  // FILL_ERROR: reads 0 after fills answered OKAY and quad reads answered SLVERR, is set by
+  // a fill beat answered SLVERR or DECERR, holds through writes without bit 1 and through a
+  // flush, and is cleared by a write of bit 1 alone, which starts no flush, and by a core
+  // reset
+  task automatic fill_errors();
+    int writebacks;
+    configure_line_surface();
+    set_memory(20, 60, 0);
+    check_meta_control("after fills answered OKAY");
+
+    // Quad reads answered SLVERR leave the bit alone
+    read_error_percent = 100;
+    for (int c = 0; c < 4; c++) begin
+      preset_line(47, c, c);
+      push(c % 2, line_request(OP_READ, 47, c, 0, c));
+    end
+    wait_drain();
+    read_error_percent = 0;
+    check_meta_control("after quad reads answered SLVERR");
+
+    error_fills(48, 0);
+    for (int c = 0; c < 4; c++) begin
+      ring_push(1, 3'(1 + c), 10'h20, 32'h0);
+      ring_push(1, 3'(1 + c), 10'h20, 32'hffff_fffc);
+    end
+    wait_ring();
+    check_meta_control("after writes without bit 1");
+
+    // Each clear is read back at once, while a flush that it started would still be busy
+    writebacks = writeback_count;
+    for (int c = 0; c < 4; c++) begin
+      ring_push(1, 3'(1 + c), 10'h20, 32'h2);
+      ring_push_meta_control(c);
+      wait_ring();
+      if (ring_last_response[31:0] !== 32'h0)
+        bench_fail($sformatf("channel %0d: META_CONTROL reads %h right after a write of bit 1 alone, expected 00000000",
+                             c, ring_last_response[31:0]));
+      check_meta_control($sformatf("after channel %0d's FILL_ERROR was cleared", c));
+    end
+    wait_cycles(200);
+    wait_drain();
+    if (writeback_count != writebacks)
+      bench_fail($sformatf("writes of META_CONTROL bit 1 alone wrote back %0d metadata lines", writeback_count - writebacks));
+
+    // A fresh set, kept by a flush that writes back both dirty lines of every channel
+    error_fills(49, 1);
+    flush_metadata();
+    wait_drain();
+    if (writeback_count - writebacks != 8)
+      bench_fail($sformatf("the flush wrote back %0d metadata lines, expected 8", writeback_count - writebacks));
+    check_meta_control("after a flush");
+
+    bench_note("reset: core reset alone with FILL_ERROR set in every channel");
+    assert_reset(1, 0, CORE_RESET_MIN_NS);
+    wait_drain();
+    check_meta_control("after a core reset");
+  endtask
+
+  // Swizzler registers: the descriptor table, then DROPPED up to its saturation and past it.
+  // Channel registers: FILL_ERROR of META_CONTROL.
   task automatic test_registers();
     ring_out_stall_percent = 10;
+    check_meta_control("after power-up");
     descriptor_passes();
 
     ring_push(1, NODE_SWIZZLER, 10'h200, random32());
@@ -2526,6 +2624,9 @@
     set_memory(20, 60, 10);
     random_traffic(200, 2);
     finish_traffic();
+
+    fill_errors();
+    finish_traffic();
   endtask
 
   // Run
@@ -2574,8 +2675,8 @@
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
 
-    bench_note($sformatf("%0d rsp (%0d clear answers), %0d expansions, %0d fills, %0d write-backs, %0d read errors, %0d ring answers",
-                         rsp_count, clear_rsp_count, expansion_count, fill_count, writeback_count, read_error_count, ring_responses));
+    bench_note($sformatf("%0d rsp (%0d clear answers), %0d expansions, %0d fills (%0d beats not OKAY), %0d write-backs, %0d read errors, %0d ring answers",
+                         rsp_count, clear_rsp_count, expansion_count, fill_count, fill_error_count, writeback_count, read_error_count, ring_responses));
     if (fail_count == 0)
       $display("BENCH PASS");
     else
--- a/tb/esinor_tb_memory.sv
+++ b/tb/esinor_tb_memory.sv
@@ -221,6 +221,12 @@
             line_fills[araddr[39:6]] = 0;
           line_fills[araddr[39:6]]++;
         end
+
+        // The next fill takes the responses that the test set for it
+        if (!t.quad) begin
+          t.fill_response = fill_response[CHANNEL];
+          fill_response[CHANNEL] = '{default: 2'b00};
+        end
         t.due = cycle + longint'(latency()) + longint'(read_extra_latency);
         reads.push_back(t);
         if (!stop_checking)
@@ -289,8 +295,12 @@
         rvalid <= 1;
         rid <= read_current.id;
         rdata <= read_image[read_beat];
-        rresp <= read_current.error ? 2'b10 : 2'b00;
+        rresp <= read_current.quad ? (read_current.error ? 2'b10 : 2'b00) : read_current.fill_response[read_beat];
         rlast <= read_beat == int'(read_current.len);
+        if (!read_current.quad && read_current.fill_response[read_beat] != 2'b00) begin
+          fill_error[CHANNEL] = 1;
+          fill_error_count++;
+        end
       end else begin
         rvalid <= 0;
         rlast <= 0;
--- a/tb/esinor_tb_pkg.sv
+++ b/tb/esinor_tb_pkg.sv
@@ -49,6 +49,7 @@
   bit [31:0] depth_clear [4][16] = '{default: '{default: 0}};
   bit [7:0] stencil_clear [4][16] = '{default: '{default: 0}};
   bit [31:0] write_errors [4] = '{default: 0};
+  bit fill_error [4] = '{default: 0};
 
   // Address generation
 
@@ -133,6 +134,7 @@
   int expansion_count = 0;
   int writeback_count = 0;
   int fill_count = 0;
+  int fill_error_count = 0;
   int read_error_count = 0;
 
   // Wait of one watched access, and how many younger accesses passed it
@@ -162,6 +164,7 @@
     bit [31:0] strobe [$];
     longint due;
     bit error;
+    bit [1:0] fill_response [2];
     bit quad;
     bit [40:0] tile;
   endclass
@@ -182,6 +185,9 @@
   int write_error_percent = 0;
   int memory_busy [4] = '{default: 0};
 
+  // Responses of the two beats of the next metadata fill of each channel, OKAY once taken
+  bit [1:0] fill_response [4][2] = '{default: '{default: 2'b00}};
+
   // Intake queues, one per lane
 
   quad_req_t lane_queue [2][$];
@@ -348,6 +354,8 @@
       end
       foreach (write_errors[c])
         write_errors[c] = 0;
+      foreach (fill_error[c])
+        fill_error[c] = 0;
     endfunction
 
     static function automatic bit [31:0] tile_index(descriptor_t d, bit [15:0] quad_x, bit [15:0] quad_y);
@@ -992,6 +1000,9 @@
         end else if (address == 10'h20) begin
           mapped = 1;
           exact = 0;
+          if (write && data[1])
+            fill_error[c] = 0;
+          value = {30'h0, fill_error[c], 1'b0};
         end else if (address == 10'h22) begin
           mapped = 1;
           value = write_errors[c];
@@ -1016,8 +1027,9 @@
         transfer.expected = ring_packet(0, 1, 1, node, address, data);
       else
         transfer.expected = ring_packet(0, 1, 0, node, address, value);
+      // Flush busy follows the channel's own progress, so only META_CONTROL bit 0 is left out
       if (!exact && !write)
-        transfer.compare = {16'hffff, 32'h0000_0000};
+        transfer.compare = {16'hffff, 32'hffff_fffe};
       return transfer;
     endfunction
 
@@ -1025,6 +1037,14 @@
       ring_send_queue.push_back(ring_transfer(write, node, address, data));
     endfunction
 
+    // A read of META_CONTROL that must answer in full, with the flush idle
+    static function automatic void ring_push_meta_control(int channel);
+      ring_transfer_t transfer;
+      transfer = ring_transfer(0, 3'(1 + channel), 10'h20, 0);
+      transfer.compare = '1;
+      ring_send_queue.push_back(transfer);
+    endfunction
+
     static function automatic void ring_check(bit [47:0] packet);
       ring_transfer_t transfer;
       ring_last_response = packet;
@@ -1490,6 +1510,10 @@
     bench_ops::ring_push(write, node, address, data);
   endfunction
 
+  function automatic void ring_push_meta_control(int channel);
+    bench_ops::ring_push_meta_control(channel);
+  endfunction
+
   function automatic void ring_check(bit [47:0] packet);
     bench_ops::ring_check(packet);
   endfunction
--- /dev/null
+++ b/tb/reset_x/reset_x_tb.sv
@@ -0,0 +1,319 @@
+// Four-state power-up of esinor_top: no control output or status bit is unknown once reset has acted
+module reset_x_tb;
+
+  localparam int CLK_HALF_LOW_PS = 416;
+  localparam int CLK_HALF_HIGH_PS = 417;
+  localparam int RING_HALF_PS = 5000;
+  localparam int RING_PHASE_PS = 3100;
+  localparam int POWER_UP_RESET_PS = 80000;
+  localparam int ALONE_RESET_PS = 30000;
+  localparam int IDLE_CYCLES = 400;
+
+  // Reset arrival at the ports (interface specification, section Resets)
+  localparam int CORE_ENTRY_CLK = 5;
+  localparam int RING_ENTRY_RING = 3;
+  localparam int RING_ENTRY_CLK = 4;
+
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+
+  // Intake
+  logic dt_req0_valid = 1'b0;
+  logic dt_req1_valid = 1'b0;
+  logic [223:0] dt_req0_data = '0;
+  logic [223:0] dt_req1_data = '0;
+  logic dt_req0_ready;
+  logic dt_req1_ready;
+
+  // AXI and read return, channels 0 to 3
+  logic [0:0] axi0_awid, axi1_awid, axi2_awid, axi3_awid;
+  logic [39:0] axi0_awaddr, axi1_awaddr, axi2_awaddr, axi3_awaddr;
+  logic [7:0] axi0_awlen, axi1_awlen, axi2_awlen, axi3_awlen;
+  logic [2:0] axi0_awsize, axi1_awsize, axi2_awsize, axi3_awsize;
+  logic [1:0] axi0_awburst, axi1_awburst, axi2_awburst, axi3_awburst;
+  logic axi0_awvalid, axi1_awvalid, axi2_awvalid, axi3_awvalid;
+  logic axi0_awready = 1'b1, axi1_awready = 1'b1, axi2_awready = 1'b1, axi3_awready = 1'b1;
+  logic [255:0] axi0_wdata, axi1_wdata, axi2_wdata, axi3_wdata;
+  logic [31:0] axi0_wstrb, axi1_wstrb, axi2_wstrb, axi3_wstrb;
+  logic axi0_wlast, axi1_wlast, axi2_wlast, axi3_wlast;
+  logic axi0_wvalid, axi1_wvalid, axi2_wvalid, axi3_wvalid;
+  logic axi0_wready = 1'b1, axi1_wready = 1'b1, axi2_wready = 1'b1, axi3_wready = 1'b1;
+  logic [0:0] axi0_bid = '0, axi1_bid = '0, axi2_bid = '0, axi3_bid = '0;
+  logic [1:0] axi0_bresp = '0, axi1_bresp = '0, axi2_bresp = '0, axi3_bresp = '0;
+  logic axi0_bvalid = 1'b0, axi1_bvalid = 1'b0, axi2_bvalid = 1'b0, axi3_bvalid = 1'b0;
+  logic axi0_bready, axi1_bready, axi2_bready, axi3_bready;
+  logic [26:0] axi0_arid, axi1_arid, axi2_arid, axi3_arid;
+  logic [39:0] axi0_araddr, axi1_araddr, axi2_araddr, axi3_araddr;
+  logic [7:0] axi0_arlen, axi1_arlen, axi2_arlen, axi3_arlen;
+  logic [2:0] axi0_arsize, axi1_arsize, axi2_arsize, axi3_arsize;
+  logic [1:0] axi0_arburst, axi1_arburst, axi2_arburst, axi3_arburst;
+  logic axi0_arvalid, axi1_arvalid, axi2_arvalid, axi3_arvalid;
+  logic axi0_arready = 1'b1, axi1_arready = 1'b1, axi2_arready = 1'b1, axi3_arready = 1'b1;
+  logic [26:0] axi0_rid = '0, axi1_rid = '0, axi2_rid = '0, axi3_rid = '0;
+  logic [255:0] axi0_rdata = '0, axi1_rdata = '0, axi2_rdata = '0, axi3_rdata = '0;
+  logic [1:0] axi0_rresp = '0, axi1_rresp = '0, axi2_rresp = '0, axi3_rresp = '0;
+  logic axi0_rlast = 1'b0, axi1_rlast = 1'b0, axi2_rlast = 1'b0, axi3_rlast = 1'b0;
+  logic axi0_rvalid = 1'b0, axi1_rvalid = 1'b0, axi2_rvalid = 1'b0, axi3_rvalid = 1'b0;
+  logic axi0_rready, axi1_rready, axi2_rready, axi3_rready;
+  logic rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
+  logic [15:0] rsp0_id, rsp1_id, rsp2_id, rsp3_id;
+  logic rsp0_plane, rsp1_plane, rsp2_plane, rsp3_plane;
+  logic [1:0] rsp0_status, rsp1_status, rsp2_status, rsp3_status;
+  logic [127:0] rsp0_data, rsp1_data, rsp2_data, rsp3_data;
+
+  // Ring
+  logic ring_in_valid = 1'b0;
+  logic [47:0] ring_in_data = '0;
+  logic ring_in_ready;
+  logic ring_out_valid;
+  logic ring_out_ready = 1'b1;
+  logic [47:0] ring_out_data;
+
+  // Scan, held in functional mode
+  logic scan_en = 1'b0;
+  logic test_mode = 1'b0;
+  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_in = '0;
+  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_out;
+
+  esinor_top dut (.*);
+
+  // Clocks
+  // The core clock alternates 416 and 417 ps half periods to give exactly 833 ps. The ring
+  // clock starts off phase, so its edges drift against clk.
+  always begin
+    #CLK_HALF_LOW_PS clk = 1'b1;
+    #CLK_HALF_HIGH_PS clk = 1'b0;
+  end
+
+  initial begin
+    #RING_PHASE_PS;
+    forever #RING_HALF_PS ring_clk = ~ring_clk;
+  end
+
+  // Reset arrival
+  // The core checks start CORE_ENTRY_CLK clk edges after rst_n falls, and the ring checks
+  // RING_ENTRY_RING ring_clk edges and RING_ENTRY_CLK clk edges after either reset falls.
+  int core_edges = 0;
+  int ring_edges = 0;
+  int ring_core_edges = 0;
+  logic core_armed = 1'b0;
+  logic ring_armed = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n && core_edges < CORE_ENTRY_CLK) core_edges <= core_edges + 1;
+    if ((!rst_n || !ring_rst_n) && ring_core_edges < RING_ENTRY_CLK) ring_core_edges <= ring_core_edges + 1;
+  end
+
+  always @(posedge ring_clk) begin
+    if ((!rst_n || !ring_rst_n) && ring_edges < RING_ENTRY_RING) ring_edges <= ring_edges + 1;
+  end
+
+  always @(negedge clk) begin
+    if (core_edges >= CORE_ENTRY_CLK) core_armed <= 1'b1;
+    if (ring_edges >= RING_ENTRY_RING && ring_core_edges >= RING_ENTRY_CLK) ring_armed <= 1'b1;
+  end
+
+  // Unknown values
+  // Each signal is reported once, at its first unknown sample.
+  int unknown_count = 0;
+  int samples = 0;
+  bit reported [string];
+
+  function automatic void check(string name, logic [127:0] value);
+    if ($isunknown(value)) begin
+      unknown_count++;
+      if (!reported.exists(name)) begin
+        reported[name] = 1'b1;
+        $error("reset_x: %s is unknown (%b) at %0t ps", name, value[7:0], $time);
+      end
+    end
+  endfunction
+
+  // Top ports, core domain
+  always @(negedge clk) begin
+    if (core_armed) begin
+      samples++;
+      check("dt_req0_ready", dt_req0_ready);
+      check("dt_req1_ready", dt_req1_ready);
+      check("axi0_awvalid", axi0_awvalid);
+      check("axi1_awvalid", axi1_awvalid);
+      check("axi2_awvalid", axi2_awvalid);
+      check("axi3_awvalid", axi3_awvalid);
+      check("axi0_wvalid", axi0_wvalid);
+      check("axi1_wvalid", axi1_wvalid);
+      check("axi2_wvalid", axi2_wvalid);
+      check("axi3_wvalid", axi3_wvalid);
+      check("axi0_arvalid", axi0_arvalid);
+      check("axi1_arvalid", axi1_arvalid);
+      check("axi2_arvalid", axi2_arvalid);
+      check("axi3_arvalid", axi3_arvalid);
+      check("axi0_bready", axi0_bready);
+      check("axi1_bready", axi1_bready);
+      check("axi2_bready", axi2_bready);
+      check("axi3_bready", axi3_bready);
+      check("axi0_rready", axi0_rready);
+      check("axi1_rready", axi1_rready);
+      check("axi2_rready", axi2_rready);
+      check("axi3_rready", axi3_rready);
+      check("axi0_wlast", axi0_wlast);
+      check("axi1_wlast", axi1_wlast);
+      check("axi2_wlast", axi2_wlast);
+      check("axi3_wlast", axi3_wlast);
+      check("rsp0_valid", rsp0_valid);
+      check("rsp1_valid", rsp1_valid);
+      check("rsp2_valid", rsp2_valid);
+      check("rsp3_valid", rsp3_valid);
+      check("scan_out", scan_out);
+    end
+  end
+
+  // Top ports, ring domain
+  always @(negedge ring_clk) begin
+    if (ring_armed) begin
+      samples++;
+      check("ring_in_ready", ring_in_ready);
+      check("ring_out_valid", ring_out_valid);
+    end
+  end
+
+  // Partition ports and the top's own control, through the hierarchy
+  always @(negedge clk) begin
+    if (core_armed) begin
+      check("u_swizzler.dt_req0_ready", dut.u_swizzler.dt_req0_ready);
+      check("u_swizzler.dt_req1_ready", dut.u_swizzler.dt_req1_ready);
+      check("u_swizzler.plane_valid", dut.u_swizzler.plane_valid);
+      check("u_swizzler.cfg_in_ready", dut.u_swizzler.cfg_in_ready);
+      check("u_swizzler.cfg_out_valid", dut.u_swizzler.cfg_out_valid);
+      check("u_swizzler.scan_out", dut.u_swizzler.scan_out);
+      check("u_crossbar.stop", dut.u_crossbar.stop);
+      check("u_crossbar.req_valid", dut.u_crossbar.req_valid);
+      check("u_crossbar.credits", dut.u_crossbar.credits);
+      check("u_regs.cfg_in_ready", dut.u_regs.cfg_in_ready);
+      check("u_regs.cfg_out_valid", dut.u_regs.cfg_out_valid);
+      check("u_ring_cdc.core_out_valid", dut.u_ring_cdc.core_out_valid);
+      check("u_ring_cdc.core_in_ready", dut.u_ring_cdc.core_in_ready);
+      check_channel("u_channel0", dut.u_channel0.credit_return, dut.u_channel0.axi_awvalid, dut.u_channel0.axi_wvalid,
+                    dut.u_channel0.axi_wlast, dut.u_channel0.axi_arvalid, dut.u_channel0.axi_bready,
+                    dut.u_channel0.axi_rready, dut.u_channel0.rsp_valid, dut.u_channel0.cfg_in_ready,
+                    dut.u_channel0.cfg_out_valid, dut.u_channel0.scan_out);
+      check_channel("u_channel1", dut.u_channel1.credit_return, dut.u_channel1.axi_awvalid, dut.u_channel1.axi_wvalid,
+                    dut.u_channel1.axi_wlast, dut.u_channel1.axi_arvalid, dut.u_channel1.axi_bready,
+                    dut.u_channel1.axi_rready, dut.u_channel1.rsp_valid, dut.u_channel1.cfg_in_ready,
+                    dut.u_channel1.cfg_out_valid, dut.u_channel1.scan_out);
+      check_channel("u_channel2", dut.u_channel2.credit_return, dut.u_channel2.axi_awvalid, dut.u_channel2.axi_wvalid,
+                    dut.u_channel2.axi_wlast, dut.u_channel2.axi_arvalid, dut.u_channel2.axi_bready,
+                    dut.u_channel2.axi_rready, dut.u_channel2.rsp_valid, dut.u_channel2.cfg_in_ready,
+                    dut.u_channel2.cfg_out_valid, dut.u_channel2.scan_out);
+      check_channel("u_channel3", dut.u_channel3.credit_return, dut.u_channel3.axi_awvalid, dut.u_channel3.axi_wvalid,
+                    dut.u_channel3.axi_wlast, dut.u_channel3.axi_arvalid, dut.u_channel3.axi_bready,
+                    dut.u_channel3.axi_rready, dut.u_channel3.rsp_valid, dut.u_channel3.cfg_in_ready,
+                    dut.u_channel3.cfg_out_valid, dut.u_channel3.scan_out);
+    end
+  end
+
+  always @(negedge ring_clk) begin
+    if (ring_armed) begin
+      check("u_ring_cdc.ring_in_ready", dut.u_ring_cdc.ring_in_ready);
+      check("u_ring_cdc.ring_out_valid", dut.u_ring_cdc.ring_out_valid);
+    end
+  end
+
+  function automatic void check_channel(string name, logic [1:0] credit_return, logic awvalid, logic wvalid,
+                                        logic wlast, logic arvalid, logic bready, logic rready, logic rsp_valid,
+                                        logic cfg_in_ready, logic cfg_out_valid,
+                                        logic [esinor_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out);
+    check({name, ".credit_return"}, credit_return);
+    check({name, ".axi_awvalid"}, awvalid);
+    check({name, ".axi_wvalid"}, wvalid);
+    check({name, ".axi_wlast"}, wlast);
+    check({name, ".axi_arvalid"}, arvalid);
+    check({name, ".axi_bready"}, bready);
+    check({name, ".axi_rready"}, rready);
+    check({name, ".rsp_valid"}, rsp_valid);
+    check({name, ".cfg_in_ready"}, cfg_in_ready);
+    check({name, ".cfg_out_valid"}, cfg_out_valid);
+    check({name, ".scan_out"}, scan_out);
+  endfunction
+
+  // META_CONTROL of every channel through the ring
+  // FILL_ERROR is a status flop behind no port, so its read must be known and zero after
+  // each reset that clears it.
+  int read_faults = 0;
+
+  task automatic read_meta_control(string phase);
+    for (int node = 1; node <= 4; node++) begin
+      logic [47:0] expected;
+      int waited;
+      expected = {3'b010, 3'(node), 10'h020, 32'h0};
+      @(posedge ring_clk);
+      ring_in_valid <= 1'b1;
+      ring_in_data <= {3'b000, 3'(node), 10'h020, 32'h0};
+      do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
+      ring_in_valid <= 1'b0;
+      waited = 0;
+      while (ring_out_valid !== 1'b1 && waited < 100) begin
+        @(posedge ring_clk);
+        waited++;
+      end
+      if (ring_out_valid !== 1'b1 || ring_out_data !== expected) begin
+        read_faults++;
+        $error("reset_x: %s: META_CONTROL of node %0d answers %b with valid %b, expected %h", phase, node,
+               ring_out_data, ring_out_valid, expected);
+      end
+      @(posedge ring_clk);
+    end
+  endtask
+
+  // Leaving reset
+  // The design must come out of each reset, or a stuck design with known outputs would pass.
+  task automatic idle_and_expect_ready(string phase);
+    repeat (IDLE_CYCLES) @(posedge clk);
+    if (dt_req0_ready !== 1'b1 || dt_req1_ready !== 1'b1)
+      $error("reset_x: %s: dt_req0_ready %b dt_req1_ready %b after %0d idle cycles", phase, dt_req0_ready,
+             dt_req1_ready, IDLE_CYCLES);
+    if (ring_in_ready !== 1'b1)
+      $error("reset_x: %s: ring_in_ready %b after %0d idle cycles", phase, ring_in_ready, IDLE_CYCLES);
+    if (axi0_bready !== 1'b1 || axi1_rready !== 1'b1 || axi2_bready !== 1'b1 || axi3_rready !== 1'b1)
+      $error("reset_x: %s: bready/rready not high after %0d idle cycles", phase, IDLE_CYCLES);
+    $display("reset_x: %s done at %0t ps", phase, $time);
+  endtask
+
+  // Sequence
+  // Power-up holds both resets low together for exactly the specified minimum. Then each reset
+  // alone gets its minimum length, at a time off both clock edges.
+  initial begin
+    #POWER_UP_RESET_PS;
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    idle_and_expect_ready("power-up, both resets 80 ns");
+    read_meta_control("power-up");
+
+    #123;
+    rst_n = 1'b0;
+    #ALONE_RESET_PS;
+    rst_n = 1'b1;
+    idle_and_expect_ready("rst_n alone 30 ns");
+    read_meta_control("rst_n alone");
+
+    #2345;
+    ring_rst_n = 1'b0;
+    #ALONE_RESET_PS;
+    ring_rst_n = 1'b1;
+    idle_and_expect_ready("ring_rst_n alone 30 ns");
+
+    if (!core_armed || !ring_armed || samples == 0) $error("reset_x: the checks never armed");
+    $display("reset_x: %0d samples, %0d unknown values, %0d wrong register reads", samples, unknown_count, read_faults);
+    if (unknown_count == 0 && read_faults == 0) $display("RESET-X PASS");
+    else $display("RESET-X FAIL");
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #2000000;
+    $fatal(1, "reset_x: watchdog");
+  end
+
+endmodule
--- a/tb/unit/chanmeta_regs_tb.sv
+++ b/tb/unit/chanmeta_regs_tb.sv
@@ -22,6 +22,7 @@
   logic [16*8-1:0] stencil_clear;
   logic flush_start;
   logic flush_busy = 1'b0;
+  logic fill_error;
   logic [COUNT_W-1:0] window_count = '0;
   logic [15:0] write_error_count = '0;
 
@@ -41,6 +42,7 @@
     .stencil_clear(stencil_clear),
     .flush_start(flush_start),
     .flush_busy(flush_busy),
+    .fill_error(fill_error),
     .window_count(window_count),
     .write_error_count(write_error_count)
   );
@@ -55,9 +57,23 @@
     $display("FAIL %s", message);
   endfunction
 
+  // Edges are numbered by the value that edge_count holds before them. A fill error is held,
+  // sampled at edge set_edge alone, or given with each flush start.
+  int edge_count = 0;
+  int flush_edge = -1;
+  int set_edge = -1;
+  logic fill_error_held = 1'b0;
+  logic fill_error_with_flush = 1'b0;
+
+  assign fill_error = fill_error_held | (edge_count == set_edge) | (fill_error_with_flush & flush_start);
+
   always @(posedge clk) begin
+    edge_count <= edge_count + 1;
     if (rst_sync_n) begin
-      if (flush_start) flush_starts++;
+      if (flush_start) begin
+        flush_starts++;
+        flush_edge = edge_count;
+      end
       if (cfg_out_valid && cfg_out_ready) responses.push_back(cfg_out_data);
       cfg_out_ready <= stall_output ? ($urandom_range(2) == 0) : 1'b1;
     end
@@ -102,6 +118,21 @@
   logic [31:0] depth_values [16];
   logic [7:0] stencil_values [16];
 
+  // META_CONTROL write with a fill error offset edges after the edge that presents it, or
+  // none for a negative offset. A set edge in the past never matches again, so it is left.
+  int write_edge;
+
+  task automatic control_write(input logic [31:0] data, input int offset, input string what);
+    write_edge = edge_count;
+    set_edge = offset < 0 ? -1 : write_edge + offset;
+    access(1'b1, 10'h020, data, 1'b0, data, what);
+  endtask
+
+  task automatic fill_error_once();
+    set_edge = edge_count + 2;
+    repeat (4) @(posedge clk);
+  endtask
+
   initial begin
     repeat (4) @(posedge clk);
     rst_sync_n <= 1'b1;
@@ -143,6 +174,56 @@
     flush_busy = 1'b0;
     access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "meta control idle");
 
+    // Fill error set alone, kept by writes without bit 1 and by a flush start
+    fill_error_once();
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error set");
+    flush_busy = 1'b1;
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h3, "fill error and busy");
+    flush_busy = 1'b0;
+    control_write(32'h0, -1, "meta control write 0 with fill error");
+    control_write(32'hffff_fffc, -1, "meta control write of bits 31 to 2");
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error after writes without bit 1");
+    if (flush_starts != 1) fail($sformatf("%0d flush starts after writes without bit 0, expected 1", flush_starts));
+    control_write(32'h1, -1, "meta control write 1 with fill error");
+    if (flush_starts != 2) fail($sformatf("%0d flush starts, expected 2", flush_starts));
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error after a flush start");
+
+    // Cleared alone by bit 1, with no flush start
+    control_write(32'h2, -1, "meta control write 2");
+    if (flush_starts != 2) fail("a write of bit 1 alone started a flush");
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error cleared");
+
+    // Set in the cycle of a clearing write: the write of bits 0 and 1 places the edge
+    fill_error_with_flush = 1'b1;
+    control_write(32'h3, -1, "meta control write 3 with fill error");
+    fill_error_with_flush = 1'b0;
+    if (flush_starts != 3) fail($sformatf("%0d flush starts, expected 3", flush_starts));
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error set with the clearing write of bits 0 and 1");
+    begin
+      int offset;
+      offset = flush_edge - write_edge;
+      if (offset < 1 || offset > 20) fail($sformatf("flush start %0d edges after the write was presented", offset));
+
+      // Set one edge before the write of bits 0 and 1, in its edge, and one edge after
+      for (int delta = -1; delta <= 1; delta++) begin
+        control_write(32'h3, offset + delta, $sformatf("meta control write 3, fill error at edge %0d", offset + delta));
+        if (flush_edge != write_edge + offset) fail($sformatf("flush start moved to edge %0d", flush_edge - write_edge));
+        access(1'b0, 10'h020, 32'h0, 1'b0, delta < 0 ? 32'h0 : 32'h2,
+               $sformatf("fill error set %0d edges from a write of bits 0 and 1", delta));
+        control_write(32'h2, -1, "meta control write 2");
+      end
+
+      // Bit 1 alone: set one edge before the write, in its edge, and one edge after
+      for (int delta = -1; delta <= 1; delta++) begin
+        control_write(32'h2, offset + delta, $sformatf("meta control write 2, fill error at edge %0d", offset + delta));
+        access(1'b0, 10'h020, 32'h0, 1'b0, delta < 0 ? 32'h0 : 32'h2,
+               $sformatf("fill error set %0d edges from a write of bit 1", delta));
+        control_write(32'h2, -1, "meta control write 2");
+      end
+    end
+    if (flush_starts != 6) fail($sformatf("%0d flush starts after writes of bit 1, expected 6", flush_starts));
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error cleared again");
+
     // Write errors follow the core's running count and saturate
     write_error_count = 16'd5;
     @(posedge clk);
@@ -179,7 +260,7 @@
     access(1'b1, 10'h024, 32'hffff, 1'b1, 32'h0, "write of 0x024");
     access(1'b0, 10'h3ff, 32'h0, 1'b1, 32'h0, "read of 0x3ff");
     access(1'b1, 10'h030, 32'h9, 1'b1, 32'h0, "write of 0x030");
-    if (flush_starts != 1) fail("an unmapped write started a flush");
+    if (flush_starts != 6) fail("an unmapped write started a flush");
 
     // Packets for other nodes and responses pass unchanged
     for (int node = 0; node < 8; node++) begin
@@ -197,6 +278,18 @@
     end
     access(1'b0, 10'h000, 32'h0, 1'b0, depth_values[0], "depth clear unchanged by passing packets");
 
+    // Reset clears the fill error, also while a fill error is still asserted
+    fill_error_once();
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h2, "fill error before reset");
+    fill_error_held = 1'b1;
+    rst_sync_n <= 1'b0;
+    repeat (3) @(posedge clk);
+    fill_error_held = 1'b0;
+    @(posedge clk);
+    rst_sync_n <= 1'b1;
+    repeat (2) @(posedge clk);
+    access(1'b0, 10'h020, 32'h0, 1'b0, 32'h0, "fill error after reset");
+
     repeat (4) @(posedge clk);
     if (responses.size() != 0) fail("extra packets on the ring");
     if (errors == 0) begin
--- a/tb/unit/chanmeta_run.sh
+++ b/tb/unit/chanmeta_run.sh
@@ -1,8 +1,9 @@
 #!/bin/bash
 # Builds and runs the metadata cache and register node unit tests in Verilator.
+# UNIT_BUILD may name another output folder, as an absolute path.
 set -u
 cd "$(dirname "$0")/../.."
-out=build/chanmeta/unit
+out=${UNIT_BUILD:-build/chanmeta/unit}
 mkdir -p "$out"
 status=0
 
