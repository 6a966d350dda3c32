// Four-state power-up of esinor_top: no control output or status bit is unknown once reset has acted
module reset_x_tb;

  localparam int CLK_HALF_LOW_PS = 416;
  localparam int CLK_HALF_HIGH_PS = 417;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_PHASE_PS = 3100;
  localparam int POWER_UP_RESET_PS = 80000;
  localparam int ALONE_RESET_PS = 30000;
  localparam int IDLE_CYCLES = 400;

  // Reset arrival at the ports (interface specification, section Resets)
  localparam int CORE_ENTRY_CLK = 5;
  localparam int RING_ENTRY_RING = 3;
  localparam int RING_ENTRY_CLK = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Intake
  logic dt_req0_valid = 1'b0;
  logic dt_req1_valid = 1'b0;
  logic [223:0] dt_req0_data = '0;
  logic [223:0] dt_req1_data = '0;
  logic dt_req0_ready;
  logic dt_req1_ready;

  // AXI and read return, channels 0 to 3
  logic [0:0] axi0_awid, axi1_awid, axi2_awid, axi3_awid;
  logic [39:0] axi0_awaddr, axi1_awaddr, axi2_awaddr, axi3_awaddr;
  logic [7:0] axi0_awlen, axi1_awlen, axi2_awlen, axi3_awlen;
  logic [2:0] axi0_awsize, axi1_awsize, axi2_awsize, axi3_awsize;
  logic [1:0] axi0_awburst, axi1_awburst, axi2_awburst, axi3_awburst;
  logic axi0_awvalid, axi1_awvalid, axi2_awvalid, axi3_awvalid;
  logic axi0_awready = 1'b1, axi1_awready = 1'b1, axi2_awready = 1'b1, axi3_awready = 1'b1;
  logic [255:0] axi0_wdata, axi1_wdata, axi2_wdata, axi3_wdata;
  logic [31:0] axi0_wstrb, axi1_wstrb, axi2_wstrb, axi3_wstrb;
  logic axi0_wlast, axi1_wlast, axi2_wlast, axi3_wlast;
  logic axi0_wvalid, axi1_wvalid, axi2_wvalid, axi3_wvalid;
  logic axi0_wready = 1'b1, axi1_wready = 1'b1, axi2_wready = 1'b1, axi3_wready = 1'b1;
  logic [0:0] axi0_bid = '0, axi1_bid = '0, axi2_bid = '0, axi3_bid = '0;
  logic [1:0] axi0_bresp = '0, axi1_bresp = '0, axi2_bresp = '0, axi3_bresp = '0;
  logic axi0_bvalid = 1'b0, axi1_bvalid = 1'b0, axi2_bvalid = 1'b0, axi3_bvalid = 1'b0;
  logic axi0_bready, axi1_bready, axi2_bready, axi3_bready;
  logic [26:0] axi0_arid, axi1_arid, axi2_arid, axi3_arid;
  logic [39:0] axi0_araddr, axi1_araddr, axi2_araddr, axi3_araddr;
  logic [7:0] axi0_arlen, axi1_arlen, axi2_arlen, axi3_arlen;
  logic [2:0] axi0_arsize, axi1_arsize, axi2_arsize, axi3_arsize;
  logic [1:0] axi0_arburst, axi1_arburst, axi2_arburst, axi3_arburst;
  logic axi0_arvalid, axi1_arvalid, axi2_arvalid, axi3_arvalid;
  logic axi0_arready = 1'b1, axi1_arready = 1'b1, axi2_arready = 1'b1, axi3_arready = 1'b1;
  logic [26:0] axi0_rid = '0, axi1_rid = '0, axi2_rid = '0, axi3_rid = '0;
  logic [255:0] axi0_rdata = '0, axi1_rdata = '0, axi2_rdata = '0, axi3_rdata = '0;
  logic [1:0] axi0_rresp = '0, axi1_rresp = '0, axi2_rresp = '0, axi3_rresp = '0;
  logic axi0_rlast = 1'b0, axi1_rlast = 1'b0, axi2_rlast = 1'b0, axi3_rlast = 1'b0;
  logic axi0_rvalid = 1'b0, axi1_rvalid = 1'b0, axi2_rvalid = 1'b0, axi3_rvalid = 1'b0;
  logic axi0_rready, axi1_rready, axi2_rready, axi3_rready;
  logic rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
  logic [15:0] rsp0_id, rsp1_id, rsp2_id, rsp3_id;
  logic rsp0_plane, rsp1_plane, rsp2_plane, rsp3_plane;
  logic [1:0] rsp0_status, rsp1_status, rsp2_status, rsp3_status;
  logic [127:0] rsp0_data, rsp1_data, rsp2_data, rsp3_data;

  // Ring
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;

  // Scan, held in functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_out;

  esinor_top dut (.*);

  // Clocks
  // The core clock alternates 416 and 417 ps half periods to give exactly 833 ps. The ring
  // clock starts off phase, so its edges drift against clk.
  always begin
    #CLK_HALF_LOW_PS clk = 1'b1;
    #CLK_HALF_HIGH_PS clk = 1'b0;
  end

  initial begin
    #RING_PHASE_PS;
    forever #RING_HALF_PS ring_clk = ~ring_clk;
  end

  // Reset arrival
  // The core checks start CORE_ENTRY_CLK clk edges after rst_n falls, and the ring checks
  // RING_ENTRY_RING ring_clk edges and RING_ENTRY_CLK clk edges after either reset falls.
  int core_edges = 0;
  int ring_edges = 0;
  int ring_core_edges = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && core_edges < CORE_ENTRY_CLK) core_edges <= core_edges + 1;
    if ((!rst_n || !ring_rst_n) && ring_core_edges < RING_ENTRY_CLK) ring_core_edges <= ring_core_edges + 1;
  end

  always @(posedge ring_clk) begin
    if ((!rst_n || !ring_rst_n) && ring_edges < RING_ENTRY_RING) ring_edges <= ring_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges >= CORE_ENTRY_CLK) core_armed <= 1'b1;
    if (ring_edges >= RING_ENTRY_RING && ring_core_edges >= RING_ENTRY_CLK) ring_armed <= 1'b1;
  end

  // Unknown values
  // Each signal is reported once, at its first unknown sample.
  int unknown_count = 0;
  int samples = 0;
  bit reported [string];

  function automatic void check(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("reset_x: %s is unknown (%b) at %0t ps", name, value[7:0], $time);
      end
    end
  endfunction

  // Top ports, core domain
  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      check("dt_req0_ready", dt_req0_ready);
      check("dt_req1_ready", dt_req1_ready);
      check("axi0_awvalid", axi0_awvalid);
      check("axi1_awvalid", axi1_awvalid);
      check("axi2_awvalid", axi2_awvalid);
      check("axi3_awvalid", axi3_awvalid);
      check("axi0_wvalid", axi0_wvalid);
      check("axi1_wvalid", axi1_wvalid);
      check("axi2_wvalid", axi2_wvalid);
      check("axi3_wvalid", axi3_wvalid);
      check("axi0_arvalid", axi0_arvalid);
      check("axi1_arvalid", axi1_arvalid);
      check("axi2_arvalid", axi2_arvalid);
      check("axi3_arvalid", axi3_arvalid);
      check("axi0_bready", axi0_bready);
      check("axi1_bready", axi1_bready);
      check("axi2_bready", axi2_bready);
      check("axi3_bready", axi3_bready);
      check("axi0_rready", axi0_rready);
      check("axi1_rready", axi1_rready);
      check("axi2_rready", axi2_rready);
      check("axi3_rready", axi3_rready);
      check("axi0_wlast", axi0_wlast);
      check("axi1_wlast", axi1_wlast);
      check("axi2_wlast", axi2_wlast);
      check("axi3_wlast", axi3_wlast);
      check("rsp0_valid", rsp0_valid);
      check("rsp1_valid", rsp1_valid);
      check("rsp2_valid", rsp2_valid);
      check("rsp3_valid", rsp3_valid);
      check("scan_out", scan_out);
    end
  end

  // Top ports, ring domain
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      samples++;
      check("ring_in_ready", ring_in_ready);
      check("ring_out_valid", ring_out_valid);
    end
  end

  // Partition ports and the top's own control, through the hierarchy
  always @(negedge clk) begin
    if (core_armed) begin
      check("u_swizzler.dt_req0_ready", dut.u_swizzler.dt_req0_ready);
      check("u_swizzler.dt_req1_ready", dut.u_swizzler.dt_req1_ready);
      check("u_swizzler.plane_valid", dut.u_swizzler.plane_valid);
      check("u_swizzler.cfg_in_ready", dut.u_swizzler.cfg_in_ready);
      check("u_swizzler.cfg_out_valid", dut.u_swizzler.cfg_out_valid);
      check("u_swizzler.scan_out", dut.u_swizzler.scan_out);
      check("u_crossbar.stop", dut.u_crossbar.stop);
      check("u_crossbar.req_valid", dut.u_crossbar.req_valid);
      check("u_crossbar.credits", dut.u_crossbar.credits);
      check("u_regs.cfg_in_ready", dut.u_regs.cfg_in_ready);
      check("u_regs.cfg_out_valid", dut.u_regs.cfg_out_valid);
      check("u_ring_cdc.core_out_valid", dut.u_ring_cdc.core_out_valid);
      check("u_ring_cdc.core_in_ready", dut.u_ring_cdc.core_in_ready);
      check_channel("u_channel0", dut.u_channel0.credit_return, dut.u_channel0.axi_awvalid, dut.u_channel0.axi_wvalid,
                    dut.u_channel0.axi_wlast, dut.u_channel0.axi_arvalid, dut.u_channel0.axi_bready,
                    dut.u_channel0.axi_rready, dut.u_channel0.rsp_valid, dut.u_channel0.cfg_in_ready,
                    dut.u_channel0.cfg_out_valid, dut.u_channel0.scan_out);
      check_channel("u_channel1", dut.u_channel1.credit_return, dut.u_channel1.axi_awvalid, dut.u_channel1.axi_wvalid,
                    dut.u_channel1.axi_wlast, dut.u_channel1.axi_arvalid, dut.u_channel1.axi_bready,
                    dut.u_channel1.axi_rready, dut.u_channel1.rsp_valid, dut.u_channel1.cfg_in_ready,
                    dut.u_channel1.cfg_out_valid, dut.u_channel1.scan_out);
      check_channel("u_channel2", dut.u_channel2.credit_return, dut.u_channel2.axi_awvalid, dut.u_channel2.axi_wvalid,
                    dut.u_channel2.axi_wlast, dut.u_channel2.axi_arvalid, dut.u_channel2.axi_bready,
                    dut.u_channel2.axi_rready, dut.u_channel2.rsp_valid, dut.u_channel2.cfg_in_ready,
                    dut.u_channel2.cfg_out_valid, dut.u_channel2.scan_out);
      check_channel("u_channel3", dut.u_channel3.credit_return, dut.u_channel3.axi_awvalid, dut.u_channel3.axi_wvalid,
                    dut.u_channel3.axi_wlast, dut.u_channel3.axi_arvalid, dut.u_channel3.axi_bready,
                    dut.u_channel3.axi_rready, dut.u_channel3.rsp_valid, dut.u_channel3.cfg_in_ready,
                    dut.u_channel3.cfg_out_valid, dut.u_channel3.scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      check("u_ring_cdc.ring_in_ready", dut.u_ring_cdc.ring_in_ready);
      check("u_ring_cdc.ring_out_valid", dut.u_ring_cdc.ring_out_valid);
    end
  end

  function automatic void check_channel(string name, logic [1:0] credit_return, logic awvalid, logic wvalid,
                                        logic wlast, logic arvalid, logic bready, logic rready, logic rsp_valid,
                                        logic cfg_in_ready, logic cfg_out_valid,
                                        logic [esinor_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out);
    check({name, ".credit_return"}, credit_return);
    check({name, ".axi_awvalid"}, awvalid);
    check({name, ".axi_wvalid"}, wvalid);
    check({name, ".axi_wlast"}, wlast);
    check({name, ".axi_arvalid"}, arvalid);
    check({name, ".axi_bready"}, bready);
    check({name, ".axi_rready"}, rready);
    check({name, ".rsp_valid"}, rsp_valid);
    check({name, ".cfg_in_ready"}, cfg_in_ready);
    check({name, ".cfg_out_valid"}, cfg_out_valid);
    check({name, ".scan_out"}, scan_out);
  endfunction

  // META_CONTROL of every channel through the ring
  // FILL_ERROR is a status flop behind no port, so its read must be known and zero after
  // each reset that clears it.
  int read_faults = 0;

  task automatic read_meta_control(string phase);
    for (int node = 1; node <= 4; node++) begin
      logic [47:0] expected;
      int waited;
      expected = {3'b010, 3'(node), 10'h020, 32'h0};
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {3'b000, 3'(node), 10'h020, 32'h0};
      do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
      ring_in_valid <= 1'b0;
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < 100) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_out_valid !== 1'b1 || ring_out_data !== expected) begin
        read_faults++;
        $error("reset_x: %s: META_CONTROL of node %0d answers %b with valid %b, expected %h", phase, node,
               ring_out_data, ring_out_valid, expected);
      end
      @(posedge ring_clk);
    end
  endtask

  // Leaving reset
  // The design must come out of each reset, or a stuck design with known outputs would pass.
  task automatic idle_and_expect_ready(string phase);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (dt_req0_ready !== 1'b1 || dt_req1_ready !== 1'b1)
      $error("reset_x: %s: dt_req0_ready %b dt_req1_ready %b after %0d idle cycles", phase, dt_req0_ready,
             dt_req1_ready, IDLE_CYCLES);
    if (ring_in_ready !== 1'b1)
      $error("reset_x: %s: ring_in_ready %b after %0d idle cycles", phase, ring_in_ready, IDLE_CYCLES);
    if (axi0_bready !== 1'b1 || axi1_rready !== 1'b1 || axi2_bready !== 1'b1 || axi3_rready !== 1'b1)
      $error("reset_x: %s: bready/rready not high after %0d idle cycles", phase, IDLE_CYCLES);
    $display("reset_x: %s done at %0t ps", phase, $time);
  endtask

  // Sequence
  // Power-up holds both resets low together for exactly the specified minimum. Then each reset
  // alone gets its minimum length, at a time off both clock edges.
  initial begin
    #POWER_UP_RESET_PS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle_and_expect_ready("power-up, both resets 80 ns");
    read_meta_control("power-up");

    #123;
    rst_n = 1'b0;
    #ALONE_RESET_PS;
    rst_n = 1'b1;
    idle_and_expect_ready("rst_n alone 30 ns");
    read_meta_control("rst_n alone");

    #2345;
    ring_rst_n = 1'b0;
    #ALONE_RESET_PS;
    ring_rst_n = 1'b1;
    idle_and_expect_ready("ring_rst_n alone 30 ns");

    if (!core_armed || !ring_armed || samples == 0) $error("reset_x: the checks never armed");
    $display("reset_x: %0d samples, %0d unknown values, %0d wrong register reads", samples, unknown_count, read_faults);
    if (unknown_count == 0 && read_faults == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "reset_x: watchdog");
  end

endmodule
