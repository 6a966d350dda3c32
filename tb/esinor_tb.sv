// Top-level testbench of Esinor-DSA
`timescale 1ns/1ps

module esinor_tb;

  import esinor_pkg::*;
  import esinor_tb_pkg::*;

  // Reset figures of the specification
  localparam real CORE_RESET_MIN_NS = 30.0;
  localparam real RING_RESET_MIN_NS = 30.0;
  localparam real POWER_UP_RESET_NS = 80.0;
  localparam int CORE_RESET_QUIET_CYCLES = 5;
  localparam int RING_RESET_QUIET_CYCLES = 4;
  localparam int INTAKE_READY_CYCLES = 6;
  localparam int RING_READY_CYCLES = 8;
  localparam int CORE_IDLE_MIN_CYCLES = 31;

  localparam longint WATCHDOG_CYCLES = 90000;

  // Clocks and resets

  real period_ns = 0.8333;
  real ring_period_ns = 10.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_period_ns / 4.0);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Ports

  logic dt_valid [2];
  logic dt_ready [2];
  logic [223:0] dt_data [2];
  logic [0:0] awid [4];
  logic [39:0] awaddr [4];
  logic [7:0] awlen [4];
  logic [2:0] awsize [4];
  logic [1:0] awburst [4];
  logic awvalid [4];
  logic awready [4];
  logic [255:0] wdata [4];
  logic [31:0] wstrb [4];
  logic wlast [4];
  logic wvalid [4];
  logic wready [4];
  logic [0:0] bid [4];
  logic [1:0] bresp [4];
  logic bvalid [4];
  logic bready [4];
  logic [26:0] arid [4];
  logic [39:0] araddr [4];
  logic [7:0] arlen [4];
  logic [2:0] arsize [4];
  logic [1:0] arburst [4];
  logic arvalid [4];
  logic arready [4];
  logic [26:0] rid [4];
  logic [255:0] rdata [4];
  logic [1:0] rresp [4];
  logic rlast [4];
  logic rvalid [4];
  logic rready [4];
  logic rsp_valid [4];
  logic [15:0] rsp_id [4];
  logic rsp_plane [4];
  logic [1:0] rsp_status [4];
  logic [127:0] rsp_data [4];
  logic ring_in_valid;
  logic ring_in_ready;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [47:0] ring_out_data;
  logic [esinor_pkg::SCAN_CHAINS-1:0] scan_out;

  esinor_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .dt_req0_valid(dt_valid[0]),
    .dt_req0_ready(dt_ready[0]),
    .dt_req0_data(dt_data[0]),
    .dt_req1_valid(dt_valid[1]),
    .dt_req1_ready(dt_ready[1]),
    .dt_req1_data(dt_data[1]),
    .axi0_awid(awid[0]),
    .axi0_awaddr(awaddr[0]),
    .axi0_awlen(awlen[0]),
    .axi0_awsize(awsize[0]),
    .axi0_awburst(awburst[0]),
    .axi0_awvalid(awvalid[0]),
    .axi0_awready(awready[0]),
    .axi0_wdata(wdata[0]),
    .axi0_wstrb(wstrb[0]),
    .axi0_wlast(wlast[0]),
    .axi0_wvalid(wvalid[0]),
    .axi0_wready(wready[0]),
    .axi0_bid(bid[0]),
    .axi0_bresp(bresp[0]),
    .axi0_bvalid(bvalid[0]),
    .axi0_bready(bready[0]),
    .axi0_arid(arid[0]),
    .axi0_araddr(araddr[0]),
    .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]),
    .axi0_arburst(arburst[0]),
    .axi0_arvalid(arvalid[0]),
    .axi0_arready(arready[0]),
    .axi0_rid(rid[0]),
    .axi0_rdata(rdata[0]),
    .axi0_rresp(rresp[0]),
    .axi0_rlast(rlast[0]),
    .axi0_rvalid(rvalid[0]),
    .axi0_rready(rready[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_id(rsp_id[0]),
    .rsp0_plane(rsp_plane[0]),
    .rsp0_status(rsp_status[0]),
    .rsp0_data(rsp_data[0]),
    .axi1_awid(awid[1]),
    .axi1_awaddr(awaddr[1]),
    .axi1_awlen(awlen[1]),
    .axi1_awsize(awsize[1]),
    .axi1_awburst(awburst[1]),
    .axi1_awvalid(awvalid[1]),
    .axi1_awready(awready[1]),
    .axi1_wdata(wdata[1]),
    .axi1_wstrb(wstrb[1]),
    .axi1_wlast(wlast[1]),
    .axi1_wvalid(wvalid[1]),
    .axi1_wready(wready[1]),
    .axi1_bid(bid[1]),
    .axi1_bresp(bresp[1]),
    .axi1_bvalid(bvalid[1]),
    .axi1_bready(bready[1]),
    .axi1_arid(arid[1]),
    .axi1_araddr(araddr[1]),
    .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]),
    .axi1_arburst(arburst[1]),
    .axi1_arvalid(arvalid[1]),
    .axi1_arready(arready[1]),
    .axi1_rid(rid[1]),
    .axi1_rdata(rdata[1]),
    .axi1_rresp(rresp[1]),
    .axi1_rlast(rlast[1]),
    .axi1_rvalid(rvalid[1]),
    .axi1_rready(rready[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_id(rsp_id[1]),
    .rsp1_plane(rsp_plane[1]),
    .rsp1_status(rsp_status[1]),
    .rsp1_data(rsp_data[1]),
    .axi2_awid(awid[2]),
    .axi2_awaddr(awaddr[2]),
    .axi2_awlen(awlen[2]),
    .axi2_awsize(awsize[2]),
    .axi2_awburst(awburst[2]),
    .axi2_awvalid(awvalid[2]),
    .axi2_awready(awready[2]),
    .axi2_wdata(wdata[2]),
    .axi2_wstrb(wstrb[2]),
    .axi2_wlast(wlast[2]),
    .axi2_wvalid(wvalid[2]),
    .axi2_wready(wready[2]),
    .axi2_bid(bid[2]),
    .axi2_bresp(bresp[2]),
    .axi2_bvalid(bvalid[2]),
    .axi2_bready(bready[2]),
    .axi2_arid(arid[2]),
    .axi2_araddr(araddr[2]),
    .axi2_arlen(arlen[2]),
    .axi2_arsize(arsize[2]),
    .axi2_arburst(arburst[2]),
    .axi2_arvalid(arvalid[2]),
    .axi2_arready(arready[2]),
    .axi2_rid(rid[2]),
    .axi2_rdata(rdata[2]),
    .axi2_rresp(rresp[2]),
    .axi2_rlast(rlast[2]),
    .axi2_rvalid(rvalid[2]),
    .axi2_rready(rready[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_id(rsp_id[2]),
    .rsp2_plane(rsp_plane[2]),
    .rsp2_status(rsp_status[2]),
    .rsp2_data(rsp_data[2]),
    .axi3_awid(awid[3]),
    .axi3_awaddr(awaddr[3]),
    .axi3_awlen(awlen[3]),
    .axi3_awsize(awsize[3]),
    .axi3_awburst(awburst[3]),
    .axi3_awvalid(awvalid[3]),
    .axi3_awready(awready[3]),
    .axi3_wdata(wdata[3]),
    .axi3_wstrb(wstrb[3]),
    .axi3_wlast(wlast[3]),
    .axi3_wvalid(wvalid[3]),
    .axi3_wready(wready[3]),
    .axi3_bid(bid[3]),
    .axi3_bresp(bresp[3]),
    .axi3_bvalid(bvalid[3]),
    .axi3_bready(bready[3]),
    .axi3_arid(arid[3]),
    .axi3_araddr(araddr[3]),
    .axi3_arlen(arlen[3]),
    .axi3_arsize(arsize[3]),
    .axi3_arburst(arburst[3]),
    .axi3_arvalid(arvalid[3]),
    .axi3_arready(arready[3]),
    .axi3_rid(rid[3]),
    .axi3_rdata(rdata[3]),
    .axi3_rresp(rresp[3]),
    .axi3_rlast(rlast[3]),
    .axi3_rvalid(rvalid[3]),
    .axi3_rready(rready[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_id(rsp_id[3]),
    .rsp3_plane(rsp_plane[3]),
    .rsp3_status(rsp_status[3]),
    .rsp3_data(rsp_data[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Memories and checkers

  bit started = 0;
  logic ports_active;
  logic ring_active;

  // The partitions leave reset four cycles after rst_n rises, and the ports follow
  int core_run_cycles = 0;

  always @(posedge clk)
    if (!rst_n)
      core_run_cycles <= 0;
    else if (core_run_cycles <= INTAKE_READY_CYCLES)
      core_run_cycles <= core_run_cycles + 1;

  assign ports_active = started && rst_n && core_run_cycles > INTAKE_READY_CYCLES && !stop_checking;
  assign ring_active = started && rst_n && ring_rst_n;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    esinor_tb_memory #(.CHANNEL(c)) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .awid(awid[c]),
      .awaddr(awaddr[c]),
      .awlen(awlen[c]),
      .awsize(awsize[c]),
      .awburst(awburst[c]),
      .awvalid(awvalid[c]),
      .awready(awready[c]),
      .wdata(wdata[c]),
      .wstrb(wstrb[c]),
      .wlast(wlast[c]),
      .wvalid(wvalid[c]),
      .wready(wready[c]),
      .bid(bid[c]),
      .bresp(bresp[c]),
      .bvalid(bvalid[c]),
      .bready(bready[c]),
      .arid(arid[c]),
      .araddr(araddr[c]),
      .arlen(arlen[c]),
      .arsize(arsize[c]),
      .arburst(arburst[c]),
      .arvalid(arvalid[c]),
      .arready(arready[c]),
      .rid(rid[c]),
      .rdata(rdata[c]),
      .rresp(rresp[c]),
      .rlast(rlast[c]),
      .rvalid(rvalid[c]),
      .rready(rready[c])
    );

    esinor_tb_axi_protocol #(.CHANNEL(c)) u_protocol (
      .clk(clk),
      .rst_n(rst_n),
      .active(ports_active),
      .awid(awid[c]),
      .awaddr(awaddr[c]),
      .awlen(awlen[c]),
      .awsize(awsize[c]),
      .awburst(awburst[c]),
      .awvalid(awvalid[c]),
      .awready(awready[c]),
      .wdata(wdata[c]),
      .wstrb(wstrb[c]),
      .wlast(wlast[c]),
      .wvalid(wvalid[c]),
      .wready(wready[c]),
      .bready(bready[c]),
      .arid(arid[c]),
      .araddr(araddr[c]),
      .arlen(arlen[c]),
      .arsize(arsize[c]),
      .arburst(arburst[c]),
      .arvalid(arvalid[c]),
      .arready(arready[c]),
      .rready(rready[c])
    );
  end

  esinor_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .active(ring_active),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;

  // Intake driver and monitor

  initial begin
    dt_valid[0] = 0;
    dt_valid[1] = 0;
    dt_data[0] = 0;
    dt_data[1] = 0;
  end

  // The test sequence also acts on this edge, and processes that wake on one edge run in no
  // set order. The driver waits for the inactive region, so it always sees what the
  // sequence queued on the edge.
  always @(posedge clk) begin
    #0;
    cycle <= cycle + 1;

    // Lane 0 is the older of a cycle
    for (int lane = 0; lane < 2; lane++)
      if (dt_valid[lane] && dt_ready[lane] === 1'b1) begin
        // A request accepted before the reset reaches the port is lost with the rest
        if (core_reset_cycles >= CORE_RESET_QUIET_CYCLES)
          bench_fail($sformatf("intake lane %0d accepted a request while the core is in reset", lane));
        else if (rst_n && core_reset_cycles == 0)
          reference_accept(quad_req_t'(dt_data[lane]));
        lane_busy[lane] = 0;
      end

    for (int lane = 0; lane < 2; lane++)
      if (!lane_busy[lane] && lane_queue[lane].size() > 0 && !chance(intake_gap_percent, RANDOM_INTAKE)) begin
        dt_data[lane] <= lane_queue[lane].pop_front();
        lane_busy[lane] = 1;
      end
    dt_valid[0] <= lane_busy[0];
    dt_valid[1] <= lane_busy[1];

    if (ports_active && $isunknown({dt_ready[0], dt_ready[1]}))
      bench_fail($sformatf("unknown intake ready %b %b", dt_ready[0], dt_ready[1]));
  end

  // Read returns, whose payload holds the last return while rsp_valid is low

  bit rsp_seen [4] = '{default: 0};
  logic [146:0] rsp_last [4];

  always @(posedge clk) begin
    if (!ports_active)
      rsp_seen = '{default: 0};
    else
      for (int c = 0; c < 4; c++) begin
        if (rsp_valid[c] === 1'b0 && rsp_seen[c] && {rsp_id[c], rsp_plane[c], rsp_status[c], rsp_data[c]} !== rsp_last[c])
          bench_fail($sformatf("channel %0d: rsp payload changed while rsp_valid is low", c));
        if (rsp_valid[c] === 1'b1) begin
          rsp_seen[c] = 1;
          rsp_last[c] = {rsp_id[c], rsp_plane[c], rsp_status[c], rsp_data[c]};
        end
        if ($isunknown(rsp_valid[c]))
          bench_fail($sformatf("channel %0d: unknown rsp_valid", c));
        else if (rsp_valid[c]) begin
          if ($isunknown({rsp_id[c], rsp_plane[c], rsp_status[c]}) || (rsp_status[c] != RSP_ERROR && $isunknown(rsp_data[c])))
            bench_fail($sformatf("channel %0d: unknown rsp fields id %h plane %b status %b data %h", c, rsp_id[c], rsp_plane[c], rsp_status[c], rsp_data[c]));
          else
            scoreboard_rsp(c, rsp_id[c], rsp_plane[c], rsp_status[c], rsp_data[c]);
        end
      end
  end

  // Ports idle in reset

  always @(posedge clk) begin
    if (rst_n)
      core_reset_cycles <= 0;
    else
      core_reset_cycles <= core_reset_cycles + 1;
    if (started && core_reset_cycles >= CORE_RESET_QUIET_CYCLES) begin
      if (dt_ready[0] !== 1'b0 || dt_ready[1] !== 1'b0)
        bench_fail($sformatf("intake ready %b %b while the core is in reset", dt_ready[0], dt_ready[1]));
      for (int c = 0; c < 4; c++)
        if (awvalid[c] !== 1'b0 || wvalid[c] !== 1'b0 || arvalid[c] !== 1'b0 || bready[c] !== 1'b0 || rready[c] !== 1'b0
            || rsp_valid[c] !== 1'b0)
          bench_fail($sformatf("channel %0d: awvalid %b wvalid %b arvalid %b bready %b rready %b rsp_valid %b while the core is in reset",
                               c, awvalid[c], wvalid[c], arvalid[c], bready[c], rready[c], rsp_valid[c]));
    end
  end

  // Rising edges in a core reset, and those with a valid high
  int reset_edges = 0;
  int reset_valid_edges [4] = '{default: 0};

  always @(posedge clk)
    if (rst_n === 1'b0) begin
      reset_edges++;
      for (int c = 0; c < 4; c++)
        if (awvalid[c] !== 1'b0 || wvalid[c] !== 1'b0 || arvalid[c] !== 1'b0)
          reset_valid_edges[c]++;
    end

  // Quads accepted and addresses issued over a rate window
  bit rate_window = 0;
  int window_cycles = 0;
  int window_quads = 0;
  int window_addresses [4] = '{default: 0};

  always @(posedge clk)
    if (rate_window) begin
      window_cycles++;
      for (int lane = 0; lane < 2; lane++)
        if (dt_valid[lane] === 1'b1 && dt_ready[lane] === 1'b1)
          window_quads++;
      for (int c = 0; c < 4; c++) begin
        if (arvalid[c] === 1'b1 && arready[c] === 1'b1)
          window_addresses[c]++;
        if (awvalid[c] === 1'b1 && awready[c] === 1'b1)
          window_addresses[c]++;
      end
    end

  always @(posedge ring_clk) begin
    if (rst_n && ring_rst_n)
      ring_reset_cycles <= 0;
    else
      ring_reset_cycles <= ring_reset_cycles + 1;
    if (started && ring_reset_cycles >= RING_RESET_QUIET_CYCLES)
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        bench_fail($sformatf("ring_in_ready %b ring_out_valid %b while a reset is asserted", ring_in_ready, ring_out_valid));
  end

  // Ring ports closed for the core side's minimum idle time

  // The core side of the crossing sees the later reset end through its synchronizer, at
  // least one clk period after the input rises, then stays idle for CORE_IDLE_MIN_CYCLES.
  // The ring side follows on its third ring_clk edge, at least two periods later. The rise
  // of ring_in_ready is sampled at the falling edge of ring_clk, half a period after it.
  realtime resets_end_ns;
  bit ring_ready_pending = 0;
  bit ring_ready_closed = 0;

  always @(posedge rst_n or posedge ring_rst_n)
    if (rst_n && ring_rst_n) begin
      resets_end_ns = $realtime;
      ring_ready_pending = 1;
      ring_ready_closed = 0;
    end

  always @(negedge rst_n or negedge ring_rst_n)
    ring_ready_pending = 0;

  always @(negedge ring_clk)
    if (started && ring_ready_pending) begin
      if (ring_in_ready === 1'b0)
        ring_ready_closed = 1;
      else if (ring_in_ready === 1'b1 && ring_ready_closed) begin
        real closed_ns;
        real minimum_ns;
        ring_ready_pending = 0;
        closed_ns = $realtime - ring_period_ns / 2.0 - resets_end_ns;
        minimum_ns = (CORE_IDLE_MIN_CYCLES + 1) * period_ns + 2.0 * ring_period_ns;
        if (closed_ns < minimum_ns)
          bench_fail($sformatf("ring_in_ready rose %0.2f ns after the resets ended, before the core side's minimum idle time allows (%0.2f ns)",
                               closed_ns, minimum_ns));
      end
    end

  // Watchdog

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $fatal(1, "BENCH FAIL watchdog");
    end

  // Support tasks

  function automatic string text(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int limit = 20000);
    int waited;
    waited = 0;
    while (ring_send_queue.size() > 0 || ring_in_flight.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("ring: %0d packets unsent and %0d unanswered after %0d cycles", ring_send_queue.size(), ring_in_flight.size(), limit));
        ring_send_queue.delete();
        ring_in_flight.delete();
        return;
      end
    end
  endtask

  task automatic report_outstanding();
    for (int c = 0; c < 4; c++) begin
      bench_note($sformatf("channel %0d: %0d unissued, %0d awaiting rsp, %0d writes awaiting W, %0d W beats unmatched, memory %0d",
                           c, unissued[c].size(), awaiting_rsp[c].size(), write_order[c].size(), w_beat_data[c].size(), memory_busy[c]));
      if (unissued[c].size() > 0)
        bench_note($sformatf("  oldest unissued: serial %0d id %h plane %0d write %0d addr %h accepted at %0d",
                             unissued[c][0].serial, unissued[c][0].id, unissued[c][0].plane, unissued[c][0].write,
                             unissued[c][0].addr, unissued[c][0].accept_cycle));
      if (awaiting_rsp[c].size() > 0)
        bench_note($sformatf("  oldest awaiting rsp: serial %0d id %h plane %0d memory %0d accepted at %0d",
                             awaiting_rsp[c][0].serial, awaiting_rsp[c][0].id, awaiting_rsp[c][0].plane,
                             awaiting_rsp[c][0].memory, awaiting_rsp[c][0].accept_cycle));
    end
  endtask

  task automatic wait_drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!intake_idle() || outstanding() > 0 || memory_outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  // Ports ready within the specification's figures after the resets end
  task automatic wait_intake_ready();
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (dt_ready[0] !== 1'b1 && edges < 100);
    if (edges > INTAKE_READY_CYCLES + 1)
      bench_fail($sformatf("intake ready rose %0d cycles after the reset ended, the bound is %0d", edges - 1, INTAKE_READY_CYCLES));
    if (started && dt_valid[0] !== 1'b1)
      bench_fail("no request waiting on lane 0 when intake ready rose");
    if (dt_ready[1] !== 1'b1)
      bench_fail("intake lane 1 not ready with lane 0");
  endtask

  task automatic wait_ring_ready();
    int edges;
    edges = 0;
    do begin
      @(posedge ring_clk);
      edges++;
    end while (ring_in_ready !== 1'b1 && edges < 100);
    if (ring_send_queue.size() > 0 && ring_in_valid !== 1'b1)
      bench_fail("no ring packet waiting when ring_in_ready rose");
    if (edges > RING_READY_CYCLES + 1)
      bench_fail($sformatf("ring_in_ready rose %0d ring cycles after the resets ended, the bound is %0d", edges - 1, RING_READY_CYCLES));
  endtask

  task automatic wait_ready(bit core);
    fork
      if (core)
        wait_intake_ready();
      wait_ring_ready();
    join
  endtask

  task automatic ring_read(bit [2:0] node, bit [9:0] address, output bit [31:0] value);
    ring_push(0, node, address, 0);
    wait_ring();
    value = ring_last_response[31:0];
  endtask

  // Surfaces

  task automatic configure_surface(int surface, descriptor_t d);
    program_surface(surface, d);
    wait_ring();
  endtask

  task automatic configure_clear_values(int surface);
    for (int c = 0; c < 4; c++) begin
      ring_push(1, 3'(1 + c), 10'(surface), random32());
      ring_push(1, 3'(1 + c), 10'(16 + surface), random32());
    end
    wait_ring();
  endtask

  // Metadata flush on every channel, then wait for busy to clear
  task automatic flush_metadata();
    bit [31:0] status;
    for (int c = 0; c < 4; c++)
      ring_push(1, 3'(1 + c), 10'h20, 32'h1);
    wait_ring();
    for (int c = 0; c < 4; c++) begin
      int polls;
      polls = 0;
      do begin
        ring_read(3'(1 + c), 10'h20, status);
        polls++;
      end while (status[0] && polls < 100);
      if (status[0])
        bench_fail($sformatf("channel %0d: metadata flush still busy after %0d polls", c, polls));
    end
  endtask

  // META_CONTROL of every channel, whole words in turn: FILL_ERROR from the image, flush idle
  task automatic check_meta_control(string when);
    for (int c = 0; c < 4; c++) begin
      bit [31:0] expected;
      expected = {30'h0, fill_error[c], 1'b0};
      ring_push_meta_control(c);
      wait_ring();
      if (ring_last_response[31:0] !== expected)
        bench_fail($sformatf("channel %0d: META_CONTROL reads %h %s, expected %h (FILL_ERROR %0d)",
                             c, ring_last_response[31:0], when, expected, fill_error[c]));
    end
  endtask

  // Registers that must read back at rest
  task automatic check_idle_registers();
    ring_push(0, NODE_TOP, 10'h0, 0);
    for (int c = 0; c < 4; c++) begin
      ring_push(0, 3'(1 + c), 10'h23, 0);
      ring_push(0, 3'(1 + c), 10'h22, 0);
    end
    ring_push(0, NODE_SWIZZLER, 10'h200, 0);
    wait_ring();
  endtask

  task automatic finish_traffic();
    wait_drain();
    flush_metadata();
    wait_drain();
    check_memory();
    check_idle_registers();
  endtask

  // Traffic

  task automatic random_traffic(int count, int surface_count);
    for (int i = 0; i < count; i++) begin
      int lane;
      lane = random_range(0, 1);
      push(lane, random_request(surface_count));
      if (lane_queue[0].size() + lane_queue[1].size() > 64)
        wait (lane_queue[0].size() + lane_queue[1].size() <= 32);
    end
  endtask

  // Tests

  // One read per metadata line of a window, so later traffic hits
  task automatic warm_lines(int surface, int quads_x, int quads_y);
    bit seen [bit [39:6]];
    for (int y = 0; y < quads_y; y++)
      for (int x = 0; x < quads_x; x++)
        for (int plane = 0; plane < 2; plane++) begin
          plane_address_t a;
          a = address_of(surface, plane[0], x, y);
          if (!seen.exists(a.meta[39:6])) begin
            seen[a.meta[39:6]] = 1;
            push(x % 2, make_request(OP_READ, 4'(surface), 16'(x), 16'(y), plane ? 4'h0 : 4'hf, plane ? 4'hf : 4'h0));
          end
        end
    wait_drain();
  endtask

  // Sustained workload: every cycle four plane accesses to four different channels
  task automatic test_workload();
    descriptor_t d;
    int permutation [4];
    int quads_x;
    int quads_y;
    real quads_rate;
    real issue_rate;
    quads_x = 64;
    quads_y = 32;
    d = random_descriptor(0, 64);
    configure_surface(0, d);
    configure_clear_values(0);
    set_memory(100, 120, 0);
    preset_window(0, quads_x, quads_y, TILE_EXPANDED);
    build_pool(0, quads_x, quads_y, 1);
    warm_lines(0, quads_x, quads_y);

    start_measure();
    for (int i = 0; i < 1200; i++) begin
      bit [31:0] first;
      bit [31:0] second;
      int tries;
      tries = 0;
      do begin
        permutation = '{0, 1, 2, 3};
        for (int k = 3; k > 0; k--) begin
          int j;
          int swap;
          j = random_range(0, k);
          swap = permutation[k];
          permutation[k] = permutation[j];
          permutation[j] = swap;
        end
        tries++;
      end while ((pool[permutation[0]][permutation[1]].size() == 0 || pool[permutation[2]][permutation[3]].size() == 0) && tries < 100);
      first = pool_pick(permutation[0], permutation[1]);
      second = pool_pick(permutation[2], permutation[3]);
      push(0, make_request(stream_op(0, first), 0, first[15:0], first[31:16], 4'hf, 4'hf));
      push(1, make_request(stream_op(0, second), 0, second[15:0], second[31:16], 4'hf, 4'hf));
    end
    wait_drain();
    measuring = 0;

    quads_rate = rate(measure_quads, measure_first_accept, measure_last_accept);
    issue_rate = 2.0;
    for (int c = 0; c < 4; c++) begin
      real channel_rate;
      channel_rate = rate(measure_issues[c], measure_first_issue[c], measure_last_issue[c]);
      bench_note($sformatf("channel %0d: %0d accesses issued in %0d cycles", c, measure_issues[c], measure_last_issue[c] - measure_first_issue[c] + 1));
      if (channel_rate < issue_rate)
        issue_rate = channel_rate;
    end
    bench_note($sformatf("%0d quads accepted in %0d cycles", measure_quads, measure_last_accept - measure_first_accept + 1));
    $display("FIGURE quads_per_cycle %0.3f", quads_rate);
    $display("FIGURE issue_per_cycle %0.3f", issue_rate);
    if (quads_rate < 2.0)
      bench_fail($sformatf("workload accepted %0.3f quads a cycle, the specification asks for 2", quads_rate));
    if (issue_rate < 1.0)
      bench_fail($sformatf("a channel issued %0.3f accesses a cycle, the specification asks for 1", issue_rate));
    finish_traffic();
  endtask

  // Accept to AxVALID with an empty window, a metadata hit and no contention
  task automatic test_latency();
    descriptor_t d;
    int worst;
    int w_worst;
    int samples;
    int read_worst;
    d = random_descriptor(0, 32);
    configure_surface(0, d);
    configure_clear_values(0);
    set_memory(30, 30, 0);
    preset_window(0, 16, 16, TILE_EXPANDED);
    build_pool(0, 16, 16, 0);
    warm_lines(0, 16, 16);

    worst = 0;
    w_worst = 0;
    samples = 0;
    read_worst = 0;
    for (int k = 0; k < 8; k++) begin
      bit [31:0] quad;
      int depth_channel;
      int stencil_channel;
      bit [3:0] op;
      do begin
        depth_channel = random_range(0, 3);
        stencil_channel = random_range(0, 3);
      end while (depth_channel == stencil_channel || pool[depth_channel][stencil_channel].size() == 0);
      quad = pool_pick(depth_channel, stencil_channel);
      op = k % 2 ? OP_WRITE : OP_READ;
      start_measure();
      push(k / 2 % 2, make_request(op, 0, quad[15:0], quad[31:16], k < 4 ? 4'hf : 4'h0, k < 4 || k >= 6 ? 4'hf : 4'h0));
      if (k >= 4 && k < 6)
        lane_queue[k / 2 % 2][$].depth_mask = 4'h3;
      wait_drain();
      measuring = 0;
      bench_note($sformatf("sample %0d: %s on lane %0d, accept to AxVALID %0d cycles, to WVALID %0d cycles",
                           k, text(op == OP_WRITE, "write", "read"), k / 2 % 2, latency_worst, w_latency_worst));
      if (latency_count == 0)
        bench_fail($sformatf("latency sample %0d issued nothing", k));
      samples += latency_count;
      if (latency_worst > worst)
        worst = latency_worst;
      if (w_latency_worst > w_worst)
        w_worst = w_latency_worst;
      if (op == OP_READ && latency_worst > read_worst)
        read_worst = latency_worst;
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE w_latency_cycles %0d", w_worst);
    if (worst > LATENCY_BOUND)
      bench_fail($sformatf("accept to AxVALID took %0d cycles, the bound is %0d", worst, LATENCY_BOUND));
    if (w_worst > LATENCY_BOUND)
      bench_fail($sformatf("accept to WVALID took %0d cycles, the bound is %0d", w_worst, LATENCY_BOUND));
    drained_set_latency(read_worst);
    finish_traffic();
  endtask

  // A read hit in every metadata set of every channel, after lookups of that set have queued
  // and drained, must reach ARVALID as fast as the plain hits above. A set's count of queued
  // lookups that misses a pop leaves later lookups of the set queued, which adds cycles. In
  // each set a miss is followed by reads of its line for about 50 cycles, which queue behind
  // the fill and keep arriving while the queue drains, so lookups also enter and leave the
  // queue in one cycle. Surface 1 lines of tag 5 are not cached before this.
  task automatic drained_set_latency(int hit_latency);
    configure_line_surface();
    set_memory(10, 10, 0);
    for (int c = 0; c < 4; c++)
      for (int set = 0; set < 32; set++)
        preset_line(5, set, c);

    for (int set = 0; set < 32; set++) begin
      // Queue and drain
      for (int slot = 0; slot < 24; slot++)
        for (int c = 0; c < 4; c++)
          push(c % 2, line_request(OP_READ, 5, set, slot, c));
      wait_drain();
      wait_cycles(20);

      // One hit alone in each channel
      for (int c = 0; c < 4; c++) begin
        start_measure();
        push(c % 2, line_request(OP_READ, 5, set, 40, c));
        wait_drain();
        measuring = 0;
        if (latency_count != 1)
          bench_fail($sformatf("channel %0d set %0d: the read hit after queued lookups drained gave %0d measured issues, expected 1",
                               c, set, latency_count));
        else if (latency_worst != hit_latency)
          bench_fail($sformatf("channel %0d set %0d: read hit after queued lookups of its set drained took %0d cycles from accept to ARVALID, a plain hit %0d",
                               c, set, latency_worst, hit_latency));
        wait_cycles(4);
      end
    end
  endtask

  task automatic configure_random_surfaces(int count);
    for (int s = 0; s < count; s++) begin
      program_surface(s, random_descriptor(s, random_range(4, 64)));
      for (int c = 0; c < 4; c++) begin
        ring_push(1, 3'(1 + c), 10'(s), random32());
        ring_push(1, 3'(1 + c), 10'(16 + s), random32());
      end
    end
    wait_ring();
  endtask

  // Random spread traffic against a memory that stalls and reorders
  task automatic test_random();
    configure_random_surfaces(4);
    set_memory(10, 80, 20);
    read_error_percent = 3;
    write_error_percent = 3;
    intake_gap_percent = 20;
    ring_out_stall_percent = 20;
    window_quads_x = 24;
    window_quads_y = 24;
    read_percent = 45;
    write_percent = 35;
    clear_percent = 10;
    reserved_percent = 5;

    start_measure();
    random_traffic(1500, 4);
    wait_drain();
    measuring = 0;
    $display("FIGURE random_quads_per_cycle %0.3f", rate(measure_quads, measure_first_accept, measure_last_accept));
    read_error_percent = 0;
    finish_traffic();
  endtask

  // A read or write of surface 1 beside a pair of the order run
  function automatic quad_req_t filler_request();
    bit [3:0] op;
    int x;
    int y;
    op = chance(50) ? OP_WRITE : OP_READ;
    x = random_range(0, 31);
    y = random_range(0, 31);
    return make_request(op, 1, 16'(x), 16'(y), 4'hf, 4'hf);
  endfunction

  // Same-quad pairs across lanes, in one cycle and in adjacent cycles
  task automatic test_order();
    configure_random_surfaces(2);
    set_memory(20, 120, 10);
    for (int i = 0; i < 300; i++) begin
      int x;
      int y;
      bit [3:0] first_op;
      bit [3:0] second_op;
      bit [3:0] depth_mask;
      bit [3:0] stencil_mask;
      quad_req_t first;
      quad_req_t second;
      quad_req_t filler;
      x = random_range(0, 7);
      y = random_range(0, 7);
      first_op = chance(60) ? OP_WRITE : OP_READ;
      second_op = chance(60) ? OP_READ : OP_WRITE;
      if (chance(5))
        first_op = OP_CLEAR;
      depth_mask = 4'(random_range(1, 15));
      stencil_mask = 4'(random_range(1, 15));
      first = make_request(first_op, 0, 16'(x), 16'(y), depth_mask, stencil_mask);
      depth_mask = 4'(random_range(1, 15));
      stencil_mask = 4'(random_range(1, 15));
      second = make_request(second_op, 0, 16'(x), 16'(y), depth_mask, stencil_mask);
      case (random_range(0, 3))
        0: step(first, second);
        1: begin
          filler = filler_request();
          step(first, filler);
          filler = filler_request();
          step(second, filler);
        end
        2: begin
          filler = filler_request();
          step(filler, first);
          filler = filler_request();
          step(second, filler);
        end
        default: begin
          filler = filler_request();
          step(filler, first);
          filler = filler_request();
          step(filler, second);
        end
      endcase
    end
    wait_drain();
    finish_traffic();
  endtask

  // A random quad of the tile that holds quad
  function automatic bit [31:0] quad_in_tile(bit [31:0] quad);
    bit [1:0] x;
    bit [1:0] y;
    x = 2'(random_range(0, 3));
    y = 2'(random_range(0, 3));
    return {quad[31:18], y, quad[15:2], x};
  endfunction

  // All four plane accesses of a cycle to one channel
  task automatic test_hotspot();
    descriptor_t d;
    int channel;
    real hotspot_rate;
    d = random_descriptor(0, 64);
    configure_surface(0, d);
    configure_clear_values(0);
    set_memory(40, 80, 0);
    preset_window(0, 64, 32, TILE_EXPANDED);
    build_pool(0, 64, 32, 1);
    warm_lines(0, 64, 32);

    start_measure();
    channel = 0;
    for (int i = 0; i < 400; i++) begin
      bit [31:0] first;
      bit [31:0] second;
      if (i % 50 == 0)
        do
          channel = random_range(0, 3);
        while (pool[channel][channel].size() == 0);
      first = pool_pick(channel, channel);
      second = pool_pick(channel, channel);
      push(0, make_request(stream_op(0, first), 0, first[15:0], first[31:16], 4'hf, 4'hf));
      push(1, make_request(stream_op(0, second), 0, second[15:0], second[31:16], 4'hf, 4'hf));
    end
    wait_drain();
    measuring = 0;
    hotspot_rate = rate(measure_quads, measure_first_accept, measure_last_accept);
    $display("FIGURE hotspot_quads_per_cycle %0.3f", hotspot_rate);
    if (hotspot_rate < 0.5)
      bench_fail($sformatf("all accesses to one channel gave %0.3f quads a cycle, the specification gives 0.5", hotspot_rate));

    // One tile in a stream, its planes on different channels and on one channel
    for (int same = 0; same < 2; same++) begin
      bit [31:0] quad;
      real stream_rate;
      real expected;
      int depth_channel;
      int stencil_channel;
      do begin
        depth_channel = random_range(0, 3);
        stencil_channel = same ? depth_channel : random_range(0, 3);
      end while ((same == 0 && depth_channel == stencil_channel) || pool[depth_channel][stencil_channel].size() == 0);
      quad = pool_pick(depth_channel, stencil_channel);
      start_measure();
      for (int i = 0; i < 200; i++) begin
        bit [31:0] lane_quad;
        lane_quad = quad_in_tile(quad);
        push(0, make_request(OP_READ, 0, lane_quad[15:0], lane_quad[31:16], 4'hf, 4'hf));
        lane_quad = quad_in_tile(quad);
        push(1, make_request(OP_READ, 0, lane_quad[15:0], lane_quad[31:16], 4'hf, 4'hf));
      end
      wait_drain();
      measuring = 0;
      stream_rate = rate(measure_quads, measure_first_accept, measure_last_accept);
      expected = same ? 0.5 : 1.0;
      if (same)
        $display("FIGURE tile_one_channel_quads_per_cycle %0.3f", stream_rate);
      else
        $display("FIGURE tile_two_channels_quads_per_cycle %0.3f", stream_rate);
      if (stream_rate < expected)
        bench_fail($sformatf("a one-tile stream gave %0.3f quads a cycle, the specification gives %0.1f", stream_rate, expected));
    end

    // Depth writes that all expand clear tiles of one channel
    begin
      bit [31:0] tiles [$];
      real expand_rate;
      channel = random_range(0, 3);
      for (int y = 0; y < 32 && tiles.size() < 96; y++)
        for (int x = 0; x < 64 && tiles.size() < 96; x++)
          if (address_of(0, PLANE_DEPTH, 4 * x, 4 * y).channel == 2'(channel))
            tiles.push_back({16'(4 * y), 16'(4 * x)});
      foreach (tiles[i])
        push(i % 2, make_request(OP_CLEAR, 0, tiles[i][15:0], tiles[i][31:16], 4'hf, 4'h0));
      wait_drain();
      start_measure();
      for (int i = 0; i < tiles.size(); i += 2) begin
        push(0, make_request(OP_WRITE, 0, tiles[i][15:0], tiles[i][31:16], 4'hf, 4'h0));
        push(1, make_request(OP_WRITE, 0, tiles[i + 1][15:0], tiles[i + 1][31:16], 4'hf, 4'h0));
      end
      wait_drain();
      measuring = 0;
      expand_rate = rate(measure_quads, measure_first_accept, measure_last_accept);
      $display("FIGURE expansion_quads_per_cycle %0.3f", expand_rate);
      if (expand_rate < 0.125)
        bench_fail($sformatf("expanding depth writes gave %0.3f quads a cycle on one channel, the specification gives 0.125", expand_rate));
    end
    finish_traffic();

    miss_recovery();
    finish_traffic();
  endtask

  // Rates over a window of the given length, as text
  task automatic measure_window(int cycles, output real quads_rate, output real address_rate [4], output string figures);
    window_cycles = 0;
    window_quads = 0;
    window_addresses = '{default: 0};
    rate_window = 1;
    wait_cycles(cycles);
    rate_window = 0;
    quads_rate = real'(window_quads) / real'(window_cycles);
    figures = $sformatf("%0.3f quads a cycle, addresses a cycle", quads_rate);
    for (int c = 0; c < 4; c++) begin
      address_rate[c] = real'(window_addresses[c]) / real'(window_cycles);
      figures = {figures, $sformatf(" %0.3f", address_rate[c])};
    end
    figures = {figures, $sformatf(" in channels 0 to 3 over %0d cycles", window_cycles)};
  endtask

  // Read of a random quad of a group-0 tile of surface 2 that ends in the given four bits
  function automatic quad_req_t group_stream_request(int low_bits);
    int tile;
    tile = 16 * random_range(0, 15) + low_bits;
    return make_request(OP_READ, 2, 16'(4 * (tile % 64) + random_range(0, 3)), 16'(4 * (tile / 64) + random_range(0, 3)), 4'hf, 4'hf);
  endfunction

  // Full rate after one metadata miss. Surface 2 puts the depth of tile t in channel t[1:0]
  // and its stencil in channel t[3:2], and lane 0 streams hits on tiles that end in 4
  // (channels 0 and 1) while lane 1 streams hits on tiles that end in 14 (channels 2 and 3).
  // One depth read of a tile of group 1 to 3 then misses in each channel in turn, ahead of
  // lane 0's next request, and the stream goes on. From 1,000 cycles after the miss both
  // lanes and every channel must be back at full rate.
  task automatic miss_recovery();
    localparam int STREAM_BEFORE = 1000;
    localparam int STREAM_AFTER = 3100;
    descriptor_t d;
    int round_trip;
    d.depth_base = 40'h01_4000_0000;
    d.stencil_base = 40'h02_4000_0000;
    d.depth_meta = 40'h03_4000_0000;
    d.stencil_meta = 40'h03_6000_1000;
    d.pitch = 64;
    d.tiling = 0;
    d.chan_mask = 0;
    d.bank_mask = 0;
    configure_surface(2, d);
    configure_clear_values(2);
    round_trip = random_range(1, 100);
    set_memory(round_trip, round_trip, 0);

    // Groups 0 to 3 expanded in both planes
    for (int group = 0; group < 4; group++)
      for (int c = 0; c < 4; c++) begin
        preset_line_states(d.depth_meta + 40'(256 * group + 64 * c), TILE_EXPANDED);
        preset_line_states(d.stencil_meta + 40'(256 * group + 64 * c), TILE_EXPANDED);
      end

    // Group 0 cached in every channel
    for (int c = 0; c < 4; c++) begin
      push(0, make_request(OP_READ, 2, 16'(4 * c), 0, 4'hf, 4'h0));
      wait_drain();
      push(0, make_request(OP_READ, 2, 16'(16 * c), 0, 4'h0, 4'hf));
      wait_drain();
    end

    for (int channel = 0; channel < 4; channel++) begin
      int tile;
      real quads_rate;
      real address_rate [4];
      string figures;
      bit slow;

      for (int i = 0; i < STREAM_BEFORE; i++) begin
        push(0, group_stream_request(4));
        push(1, group_stream_request(14));
      end
      tile = 256 * random_range(1, 3) + 4 * random_range(0, 63) + channel;
      push(0, make_request(OP_READ, 2, 16'(4 * (tile % 64)), 16'(4 * (tile / 64)), 4'hf, 4'h0));
      for (int i = 0; i < STREAM_AFTER; i++) begin
        push(0, group_stream_request(4));
        push(1, group_stream_request(14));
      end

      // Stream before the miss
      wait_cycles(200);
      measure_window(STREAM_BEFORE - 400, quads_rate, address_rate, figures);
      bench_note($sformatf("miss recovery, channel %0d, round trip %0d: before the miss %s", channel, round_trip, figures));
      slow = quads_rate < 1.98;
      foreach (address_rate[c])
        slow |= address_rate[c] < 0.99;
      if (slow)
        bench_fail($sformatf("bench: the hit stream ran at %s before any miss", figures));

      // From 1,000 cycles after the miss
      wait (lane_queue[0].size() <= STREAM_AFTER);
      wait_cycles(1000);
      measure_window(2000, quads_rate, address_rate, figures);
      lane_queue[0].delete();
      lane_queue[1].delete();
      bench_note($sformatf("miss recovery, channel %0d, tile %0d: from 1000 cycles after the miss %s", channel, tile, figures));
      slow = quads_rate < 1.98;
      foreach (address_rate[c])
        slow |= address_rate[c] < 0.99;
      if (slow)
        bench_fail($sformatf("after one metadata miss in channel %0d the block ran at %s, the specification asks for 2.0 quads and 1.0 address a cycle in every channel",
                             channel, figures));
      wait_drain();
    end
  endtask

  // Clear, expanded and compressed tiles
  task automatic test_tiles();
    descriptor_t d;
    int tile_x;
    int tile_y;
    configure_random_surfaces(2);
    set_memory(20, 60, 10);

    // Back-to-back writes and reads to one clear tile
    tile_x = 2;
    tile_y = 1;
    push(0, tile_request(OP_CLEAR, 0, tile_x, tile_y, 0, 4'hf, 4'hf));
    push(1, tile_request(OP_WRITE, 0, tile_x, tile_y, 0, 4'h5, 4'h3));
    push(0, tile_request(OP_READ, 0, tile_x, tile_y, 0, 4'hf, 4'hf));
    push(1, tile_request(OP_WRITE, 0, tile_x, tile_y, 1, 4'hf, 4'hf));
    push(0, tile_request(OP_READ, 0, tile_x, tile_y, 1, 4'hf, 4'hf));
    push(1, tile_request(OP_READ, 0, tile_x, tile_y, 5, 4'hf, 4'hf));
    push(0, tile_request(OP_WRITE, 0, tile_x, tile_y, 0, 4'ha, 4'hc));
    push(1, tile_request(OP_READ, 0, tile_x, tile_y, 0, 4'hf, 4'hf));
    push(0, tile_request(OP_CLEAR, 0, tile_x, tile_y, 7, 4'hf, 4'h0));
    push(1, tile_request(OP_READ, 0, tile_x, tile_y, 7, 4'hf, 4'hf));
    push(0, tile_request(OP_WRITE, 0, tile_x, tile_y, 15, 4'h1, 4'h1));
    push(1, tile_request(OP_READ, 0, tile_x, tile_y, 14, 4'hf, 4'hf));
    wait_drain();

    // Two tiles that share a state byte
    push(0, tile_request(OP_CLEAR, 0, 4, 0, 0, 4'hf, 4'hf));
    push(1, tile_request(OP_CLEAR, 0, 5, 0, 0, 4'hf, 4'hf));
    push(0, tile_request(OP_WRITE, 0, 4, 0, 3, 4'hf, 4'hf));
    push(1, tile_request(OP_WRITE, 0, 5, 0, 6, 4'hf, 4'hf));
    push(0, tile_request(OP_READ, 0, 4, 0, 2, 4'hf, 4'hf));
    push(1, tile_request(OP_READ, 0, 5, 0, 6, 4'hf, 4'hf));
    push(0, tile_request(OP_CLEAR, 0, 6, 0, 0, 4'hf, 4'hf));
    push(1, tile_request(OP_WRITE, 0, 7, 0, 9, 4'h6, 4'h9));
    push(0, tile_request(OP_WRITE, 0, 6, 0, 1, 4'hf, 4'hf));
    push(1, tile_request(OP_READ, 0, 7, 0, 1, 4'hf, 4'hf));
    wait_drain();

    // Depth and stencil of one tile in one channel keep their own states
    build_pool(0, 32, 32, 0);
    for (int c = 0; c < 4; c++)
      if (pool[c][c].size() > 0) begin
        bit [31:0] quad;
        quad = pool_pick(c, c);
        push(0, make_request(OP_CLEAR, 0, quad[15:0], quad[31:16], 4'hf, 4'hf));
        push(1, idle_request());
        push(0, make_request(OP_WRITE, 0, quad[15:0], quad[31:16], 4'hf, 4'h0));
        push(1, idle_request());
        push(0, make_request(OP_READ, 0, quad[15:0], quad[31:16], 4'h0, 4'hf));
        push(1, make_request(OP_READ, 0, quad[15:0], quad[31:16], 4'hf, 4'h0));
      end
    wait_drain();

    // Partial stencil coverage on expanded and clear tiles
    for (int m = 1; m < 16; m++) begin
      push(0, tile_request(m % 3 == 0 ? OP_CLEAR : OP_READ, 0, 8 + m % 4, 2, m, 4'h0, 4'hf));
      push(1, idle_request());
      push(0, tile_request(OP_WRITE, 0, 8 + m % 4, 2, m, 4'h0, 4'(m)));
      push(1, tile_request(OP_READ, 0, 8 + m % 4, 2, m, 4'h0, 4'hf));
    end
    wait_drain();

    // Compressed and reserved states behave alike
    for (int state = 2; state < 4; state++) begin
      preset_window(1, 64, 4 + 4 * state, 2'(state));
      push(0, tile_request(OP_READ, 1, 3, 1 + state, 0, 4'hf, 4'hf));
      push(1, tile_request(OP_READ, 1, 3, 1 + state, 9, 4'hf, 4'hf));
      push(0, tile_request(OP_WRITE, 1, 3, 1 + state, 0, 4'h9, 4'h6));
      push(1, tile_request(OP_READ, 1, 3, 1 + state, 0, 4'hf, 4'hf));
      push(0, tile_request(OP_READ, 1, 3, 1 + state, 9, 4'hf, 4'hf));
      push(1, tile_request(OP_CLEAR, 1, 3, 1 + state, 2, 4'hf, 4'hf));
      push(0, tile_request(OP_READ, 1, 3, 1 + state, 0, 4'hf, 4'hf));
      push(1, tile_request(OP_WRITE, 1, 3, 1 + state, 4, 4'hf, 4'h0));
      wait_drain();
    end

    // Changes to one state word with idle cycles between them, then changes to every word
    // of one line back to back (row-major tiles, 64 a row: tiles 32 apart are a word apart)
    d = random_descriptor(2, 64);
    d.tiling = 0;
    configure_surface(2, d);
    for (int gap = 0; gap < 4; gap++) begin
      int tile_x;
      tile_x = 2 + 4 * gap;
      push(0, tile_request(OP_CLEAR, 2, tile_x, 2, 0, 4'hf, 4'hf));
      push(1, tile_request(OP_CLEAR, 2, tile_x + 1, 2, 0, 4'hf, 4'hf));
      wait_drain();
      push(0, tile_request(OP_WRITE, 2, tile_x, 2, 5, 4'hf, 4'hf));
      wait_cycles(gap);
      push(0, tile_request(OP_WRITE, 2, tile_x + 1, 2, 10, 4'hf, 4'hf));
      wait_drain();
    end
    for (int round = 0; round < 3; round++)
      for (int word = 0; word < 8; word += 2) begin
        push(0, tile_request(round == 1 ? OP_WRITE : OP_CLEAR, 2, 32 * (word % 2) + round, 4 + word / 2, 3, 4'hf, 4'hf));
        push(1, tile_request(round == 1 ? OP_WRITE : OP_CLEAR, 2, 32 * (word % 2 + 1) % 64 + round, 4 + word / 2, 3, 4'hf, 4'hf));
      end
    wait_drain();

    // Random traffic on four tiles with many clears
    window_quads_x = 8;
    window_quads_y = 8;
    read_percent = 40;
    write_percent = 35;
    clear_percent = 25;
    random_traffic(400, 2);
    wait_drain();
    finish_traffic();
  endtask

  // Metadata misses over many lines, with dirty evictions
  task automatic test_misses();
    descriptor_t d;
    d = random_descriptor(0, 256);
    d.tiling = 0;
    configure_surface(0, d);
    configure_clear_values(0);
    set_memory(60, 200, 10);

    // Writes to clear tiles that miss and merge onto one fill
    preset_window(0, 16, 32, TILE_CLEAR);
    for (int row = 0; row < 8; row++)
      for (int i = 0; i < 4; i++) begin
        push(0, make_request(i % 2 ? OP_WRITE : OP_READ, 0, 16'(4 * i), 16'(4 * row), 4'hf, 4'hf));
        push(1, make_request(OP_WRITE, 0, 16'(4 * i + 1), 16'(4 * row + 1), 4'hf, 4'hf));
      end
    for (int row = 0; row < 8; row++)
      for (int i = 0; i < 4; i++) begin
        push(0, make_request(OP_READ, 0, 16'(4 * i), 16'(4 * row + 1), 4'hf, 4'hf));
        push(1, make_request(OP_READ, 0, 16'(4 * i + 1), 16'(4 * row), 4'hf, 4'hf));
      end
    wait_drain();

    // A storm over 80 lines of each plane
    window_quads_x = 16;
    window_quads_y = 320;
    read_percent = 40;
    write_percent = 35;
    clear_percent = 25;
    random_traffic(800, 1);
    wait_drain();

    // A fast clear of 64 cached tiles, then reads of them, at full intake rate
    set_memory(20, 40, 0);
    for (int i = 0; i < 64; i++)
      push(i % 2, make_request(OP_READ, 0, 16'(4 * (i % 4)), 16'(4 * (i / 4)), 4'hf, 4'hf));
    wait_drain();
    start_measure();
    for (int i = 0; i < 64; i += 2) begin
      push(0, make_request(OP_CLEAR, 0, 16'(4 * (i % 4)), 16'(4 * (i / 4)), 4'hf, 4'hf));
      push(1, make_request(OP_CLEAR, 0, 16'(4 * ((i + 1) % 4)), 16'(4 * ((i + 1) / 4)), 4'hf, 4'hf));
    end
    for (int i = 0; i < 128; i += 2) begin
      push(0, make_request(OP_READ, 0, 16'(4 * (i % 4) + 1), 16'(4 * (i / 8)), 4'hf, 4'hf));
      push(1, make_request(OP_READ, 0, 16'(4 * ((i + 1) % 4) + 2), 16'(4 * ((i + 1) / 8)), 4'hf, 4'hf));
    end
    wait_drain();
    measuring = 0;
    $display("FIGURE clear_then_read_quads_per_cycle %0.3f", rate(measure_quads, measure_first_accept, measure_last_accept));
    set_pairs();
    set_recency();
    victim_drain();
    victim_neighbour();
    set_rate();
    victim_refetch();
    neighbour_words();
    read_beside_drain();
    miss_passed(0, 96);
    miss_passed(1, 32);
    finish_traffic();
  endtask

  // Two lines in every set of every channel, right after a flush that wrote back dirty lines.
  // Set = M[12:8] (2 ways of 32 sets, tag M[39:13]). Two lines always fit their set, so each
  // must be fetched exactly once over two rounds of reads.
  task automatic set_pairs();
    flush_metadata();
    wait_drain();
    configure_line_surface();
    set_memory(20, 40, 0);

    // Line of tile t = 256 * (32 * tag + set) + channel
    foreach (fill_lines[c])
      fill_lines[c].delete();
    fill_watch = 1;
    for (int round = 0; round < 2; round++)
      for (int set = 0; set < 32; set++)
        for (int tag = 0; tag < 2; tag++)
          for (int c = 0; c < 4; c++) begin
            int line;
            line = 32 * tag + set;
            push(c % 2, make_request(OP_READ, 1, 16'(4 * (256 * (line % 2) + c)), 16'(4 * (line / 2)), 4'hf, 4'h0));
          end
    wait_drain();
    fill_watch = 0;

    for (int c = 0; c < 4; c++) begin
      if (fill_lines[c].size() != 64)
        bench_fail($sformatf("channel %0d: %0d of 64 lines fetched after the flush", c, fill_lines[c].size()));
      foreach (fill_lines[c][line])
        if (fill_lines[c][line] != 1)
          bench_fail($sformatf("channel %0d: line %h fetched %0d times, but no third line shares its set",
                               c, {line, 6'h0}, fill_lines[c][line]));
    end
  endtask

  // Least recently used victim. After a flush, lines A and B take both ways of every set of
  // every channel, and one of them is read again: A in even sets and B in odd sets, the other
  // way round in the second round. A third line C then misses in every set and must evict
  // the line that was not read again, so a last read of the line read again hits. Each of the
  // three lines is fetched exactly once.
  task automatic set_recency();
    for (int round = 0; round < 2; round++) begin
      int tag;
      tag = 22 + 3 * round;
      flush_metadata();
      wait_drain();
      for (int c = 0; c < 4; c++)
        for (int set = 0; set < 32; set++)
          for (int t = 0; t < 3; t++)
            preset_line(tag + t, set, c);

      foreach (fill_lines[c])
        fill_lines[c].delete();
      fill_watch = 1;
      for (int phase = 0; phase < 5; phase++) begin
        for (int set = 0; set < 32; set++)
          for (int c = 0; c < 4; c++) begin
            int again;
            int line_tag;
            again = (set + round) % 2;
            case (phase)
              0: line_tag = tag;
              1: line_tag = tag + 1;
              3: line_tag = tag + 2;
              default: line_tag = tag + again;
            endcase
            push(c % 2, line_request(OP_READ, line_tag, set, phase, c));
          end
        wait_drain();
      end
      fill_watch = 0;

      for (int c = 0; c < 4; c++) begin
        if (fill_lines[c].size() != 96)
          bench_fail($sformatf("channel %0d: %0d of 96 lines fetched in the recency round %0d", c, fill_lines[c].size(), round));
        foreach (fill_lines[c][line])
          if (fill_lines[c][line] != 1)
            bench_fail($sformatf("channel %0d: line %h fetched %0d times, though it was used after the line evicted in its set",
                                 c, {line, 6'h0}, fill_lines[c][line]));
      end
    end
  endtask

  // Surface 1 with aligned bases and no swizzle, so that tile t lies in channel t[1:0] and
  // in metadata line t[31:8], of set t[12:8]
  task automatic configure_line_surface();
    descriptor_t d;
    d.depth_base = 40'h01_c000_0000;
    d.stencil_base = 40'h02_c000_0000;
    d.depth_meta = 40'h03_5000_0000;
    d.stencil_meta = 40'h03_7000_0000;
    d.pitch = 512;
    d.tiling = 0;
    d.chan_mask = 0;
    d.bank_mask = 0;
    configure_surface(1, d);
  endtask

  // Quad of surface 1 in metadata line 32 * tag + set of a channel, at tile slot 4 * slot + channel
  function automatic bit [31:0] line_quad(int tag, int set, int slot, int channel);
    int tile;
    tile = 256 * (32 * tag + set) + 4 * slot + channel;
    return {16'(4 * (tile / 512)), 16'(4 * (tile % 512))};
  endfunction

  function automatic quad_req_t line_request(bit [3:0] op, int tag, int set, int slot, int channel);
    bit [31:0] quad;
    quad = line_quad(tag, set, slot, channel);
    return make_request(op, 1, quad[15:0], quad[31:16], 4'hf, 4'h0);
  endfunction

  // A dirty victim whose state change still waits in the overlay when its line is chosen.
  // After a flush, seven lines and the victim take one way of their sets and an eighth line
  // the other way of the victim's set. Back-to-back lookups then change a state in each of
  // the first eight, which fills the overlay to its last word, touch the eighth line, and
  // keep the first way busy around a miss that evicts the victim, so the overlay cannot
  // drain it on its own. The victim's change is the last of the eight, or the fourth or
  // sixth, so that it waits in different overlay words (the three lowest words drain before
  // the miss). The last word holds it in set 5 and again in set 21, which differs from set 5
  // in the top bit of the set alone. The write-back must hold the change, which the final
  // flush and compare of every line check.
  task automatic victim_drain();
    int sets [3] = '{5, 17, 29};
    int positions [3] = '{7, 3, 5};
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++)
      for (int round = 0; round < 3; round++)
        victim_drain_round(c, sets[round], 2 + 4 * round, positions[round]);

    // Last overlay word in set 21, from empty sets as for set 5
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++)
      victim_drain_round(c, 21, 40, 7);
  endtask

  task automatic victim_drain_round(int channel, int set, int tag, int position);
    quad_req_t stream [$];
    for (int i = 0; i < 7; i++)
      preset_line(tag, (set + 1 + i) % 32, channel);
    for (int t = 1; t < 4; t++)
      preset_line(tag + t, set, channel);

    // Lines in place
    for (int i = 0; i < 7; i++)
      push(i % 2, line_request(OP_READ, tag, (set + 1 + i) % 32, 0, channel));
    wait_drain();
    push(0, line_request(OP_READ, tag + 1, set, 0, channel));
    wait_drain();
    push(0, line_request(OP_READ, tag + 2, set, 0, channel));
    wait_drain();

    for (int i = 0; i < 7; i++) begin
      if (i == position)
        stream.push_back(line_request(OP_CLEAR, tag + 1, set, 1, channel));
      stream.push_back(line_request(OP_CLEAR, tag, (set + 1 + i) % 32, 1, channel));
    end
    if (position == 7)
      stream.push_back(line_request(OP_CLEAR, tag + 1, set, 1, channel));
    stream.push_back(line_request(OP_READ, tag + 2, set, 2, channel));
    for (int i = 0; i < 6; i++)
      stream.push_back(line_request(OP_READ, tag, (set + 1 + i) % 32, 2, channel));
    stream.push_back(line_request(OP_READ, tag + 3, set, 0, channel));
    for (int i = 0; i < 24; i++)
      stream.push_back(line_request(OP_READ, tag, (set + 1 + i % 7) % 32, 3 + i / 7, channel));
    for (int i = 0; i < stream.size(); i += 2)
      step(stream[i], stream[i + 1]);
    wait_drain();
  endtask

  // A dirty victim whose set's other way still has changes waiting in the overlay. After a
  // flush, lines V and N take both ways of one set, and a change to V makes it dirty and
  // drains. Back-to-back lookups then change three words of N, which makes V the least
  // recently used line, and a miss in the set evicts V while reads of N keep N's way busy.
  // The write-back of V must hold V's own states, and N must keep its changes, which the
  // final flush and compare of every line check.
  task automatic victim_neighbour();
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++) begin
      quad_req_t stream [$];
      for (int t = 28; t < 31; t++)
        preset_line(t, 9, c);
      push(0, line_request(OP_READ, 28, 9, 0, c));
      wait_drain();
      push(0, line_request(OP_READ, 29, 9, 0, c));
      wait_drain();
      push(0, line_request(OP_CLEAR, 28, 9, 1, c));
      wait_drain();
      wait_cycles(2 * LATENCY_BOUND);

      for (int word = 0; word < 3; word++)
        stream.push_back(line_request(OP_CLEAR, 29, 9, 8 * word + 1, c));
      stream.push_back(line_request(OP_READ, 30, 9, 0, c));
      for (int i = 0; i < 16; i++)
        stream.push_back(line_request(OP_READ, 29, 9, 2 + i % 6, c));
      for (int i = 0; i < stream.size(); i++)
        push(0, stream[i]);
      wait_drain();
    end
  endtask

  // A victim read again while its write-back waits for B. After a flush, lines V and N take
  // both ways of set 20 (bit 2 of the set is one), V is changed and then left least recently
  // used, and a read of M evicts it into the first miss-table entry. A read of V right
  // behind M misses once M is installed, and its fill must wait for the B of V's
  // write-back, which the memory holds back for 300 cycles. The read must see V's change.
  task automatic victim_refetch();
    flush_metadata();
    wait_drain();
    write_extra_latency = 300;
    for (int c = 0; c < 4; c++) begin
      for (int tag = 32; tag < 35; tag++)
        preset_line(tag, 20, c);
      push(0, line_request(OP_READ, 32, 20, 0, c));
      wait_drain();
      push(0, line_request(OP_READ, 33, 20, 0, c));
      wait_drain();
      push(0, line_request(OP_CLEAR, 32, 20, 1, c));
      push(0, line_request(OP_READ, 33, 20, 2, c));
      wait_drain();
      wait_cycles(2 * LATENCY_BOUND);

      push(0, line_request(OP_READ, 34, 20, 0, c));
      push(0, line_request(OP_READ, 32, 20, 1, c));
      wait_drain();
    end
    write_extra_latency = 0;
  endtask

  // Changes to the other way of a victim's set. After a flush, lines V and N take ways 0
  // and 1 of set 9, and V is changed and drained. Lines of sets 10 to 13 take both ways as
  // well. Five back-to-back changes to words 0 to 4 of N then fill the first five overlay
  // words, and a read of M misses and evicts V. Reads that hit way 1 in sets 10 to 13 keep
  // that way busy, so N's words are still in the overlay while V's are drained. Reads of
  // N itself would wait behind M, because they are in its set. V's write-back must carry
  // V's own words, N must keep every change (reads of the changed tiles follow), and the
  // final flush compares both lines.
  task automatic neighbour_words();
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++) begin
      quad_req_t stream [$];
      for (int tag = 35; tag < 38; tag++)
        preset_line(tag, 9, c);
      for (int set = 10; set < 14; set++)
        for (int tag = 35; tag < 37; tag++)
          preset_line(tag, set, c);
      for (int tag = 35; tag < 37; tag++) begin
        for (int set = 9; set < 14; set++)
          push(set % 2, line_request(OP_READ, tag, set, 0, c));
        wait_drain();
      end
      push(0, line_request(OP_CLEAR, 35, 9, 1, c));
      wait_drain();
      wait_cycles(2 * LATENCY_BOUND);

      for (int word = 0; word < 5; word++)
        stream.push_back(line_request(OP_CLEAR, 36, 9, 8 * word + 1, c));
      stream.push_back(line_request(OP_READ, 37, 9, 0, c));
      for (int i = 0; i < 16; i++)
        stream.push_back(line_request(OP_READ, 36, 10 + i % 4, 42 + i / 4, c));
      for (int word = 0; word < 5; word++)
        stream.push_back(line_request(OP_READ, 36, 9, 8 * word + 1, c));
      for (int i = 0; i < stream.size(); i++)
        push(i % 2, stream[i]);
      wait_drain();
    end
  endtask

  // Reads on the way that an urgent drain leaves free. After a flush, lines A0 to A7 take
  // way 0 of sets 0 to 7 and line B way 1 of set 8, and tiles in word 1 of B are cleared and
  // drained. Eight back-to-back changes to the A lines fill the overlay, so it drains way 0
  // ahead of lookups, and reads that alternate between the cleared tiles of B's word 1 and
  // the expanded tiles at the same places in word 2 go on meanwhile. Each read must return
  // its own tile's state.
  task automatic read_beside_drain();
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++) begin
      quad_req_t stream [$];
      for (int set = 0; set < 9; set++)
        preset_line(38, set, c);
      preset_line(39, 8, c);
      for (int set = 0; set < 9; set++)
        push(set % 2, line_request(OP_READ, 38, set, 0, c));
      wait_drain();
      push(0, line_request(OP_READ, 39, 8, 0, c));
      wait_drain();
      for (int j = 0; j < 4; j++)
        push(j % 2, line_request(OP_CLEAR, 39, 8, 8 + j, c));
      wait_drain();
      wait_cycles(2 * LATENCY_BOUND);

      for (int set = 0; set < 8; set++)
        stream.push_back(line_request(OP_CLEAR, 38, set, 1, c));
      for (int round = 0; round < 2; round++)
        for (int j = 0; j < 4; j++) begin
          stream.push_back(line_request(OP_READ, 39, 8, 8 + j, c));
          stream.push_back(line_request(OP_READ, 39, 8, 16 + j, c));
        end
      for (int i = 0; i < stream.size(); i += 2)
        step(stream[i], stream[i + 1]);
      wait_drain();
    end
  endtask

  // Hits keep their full rate after a set has had lookups waiting on a fill. For each set,
  // a long read stream on one cold line per channel first makes later lookups queue behind
  // the fill while the queue drains, and then a burst of hits on the same lines must issue
  // at one access a cycle on every channel. Tiles 16 * j + 4 and 16 * j + 14 of a line
  // send depth to channels 0 and 2 and stencil to channels 1 and 3.
  task automatic set_rate();
    for (int set = 0; set < 32; set++) begin
      int line;
      line = 32 * 16 + set;
      for (int tile = 4; tile < 16; tile += 10) begin
        bit [31:0] quad;
        quad = tile_quad_of(256 * line + tile, 0);
        preset_quad_lines(1, quad[15:0], quad[31:16], TILE_EXPANDED);
      end

      for (int i = 0; i < 48; i++) begin
        push(0, set_rate_request(line, i));
        push(1, set_rate_request(line, 1000 + i));
      end
      wait_drain();

      for (int c = 0; c < 4; c++) begin
        issue_ids[c].delete();
        issue_cycles[c].delete();
      end
      issue_watch = 1;
      for (int i = 48; i < 64; i++) begin
        push(0, set_rate_request(line, i));
        push(1, set_rate_request(line, 1000 + i));
      end
      wait_drain();
      issue_watch = 0;

      for (int c = 0; c < 4; c++) begin
        longint span;
        if (issue_cycles[c].size() != 16) begin
          bench_fail($sformatf("channel %0d: %0d of 16 hit reads of set %0d issued", c, issue_cycles[c].size(), set));
          continue;
        end
        span = issue_cycles[c][15] - issue_cycles[c][0] + 1;
        if (span > 16)
          bench_fail($sformatf("channel %0d: 16 hit reads of set %0d took %0d cycles after the set's lookups had waited on a fill",
                               c, set, span));
      end
    end
  endtask

  // Hits pass a miss. On each channel a read that misses is followed at full rate by reads
  // that hit lines of other sets, while the fill takes 200 extra cycles. Every hit must
  // issue ahead of the missing read, within its count and the latency bound. When dirty is
  // set, both ways of the missing line's set hold a changed state first, so the miss
  // writes back a victim before its fill. A clean miss has no miss-table event before its
  // fill returns, so its queue head does not count toward the 63 cycles of giving way, and
  // the clean case sends 96 hits, which must all pass it too.
  task automatic miss_passed(bit dirty, int hits);
    flush_metadata();
    wait_drain();
    for (int c = 0; c < 4; c++) begin
      quad_req_t cold;
      for (int set = 0; set < 8; set++)
        preset_line(17, set, c);
      for (int tag = 18; tag < 21; tag++)
        preset_line(tag, 20, c);
      for (int set = 0; set < 8; set++)
        push(set % 2, line_request(OP_READ, 17, set, 0, c));
      if (dirty) begin
        push(0, line_request(OP_CLEAR, 19, 20, 0, c));
        push(1, line_request(OP_CLEAR, 20, 20, 0, c));
      end
      wait_drain();

      issue_ids[c].delete();
      issue_cycles[c].delete();
      issue_watch = 1;
      read_extra_latency = 200;
      cold = line_request(OP_READ, 18, 20, 0, c);
      push(0, cold);
      for (int i = 0; i < hits; i++)
        push((i + 1) % 2, line_request(OP_READ, 17, i % 8, 1 + i / 8, c));
      wait_drain();
      read_extra_latency = 0;
      issue_watch = 0;

      if (issue_ids[c].size() != hits + 1)
        bench_fail($sformatf("channel %0d: %0d of %0d reads issued around a miss", c, issue_ids[c].size(), hits + 1));
      else if (issue_ids[c][hits] != cold.id)
        bench_fail($sformatf("channel %0d: %0d of %0d hits waited behind a read that missed%s", c,
                             hits - issue_ids[c].find_first_index(id) with (id == cold.id)[0], hits, text(dirty, " with a dirty victim", "")));
      else if (issue_cycles[c][hits - 1] - issue_cycles[c][0] + 1 > hits + LATENCY_BOUND)
        bench_fail($sformatf("channel %0d: %0d hits took %0d cycles to issue while a miss waited", c, hits, issue_cycles[c][hits - 1] - issue_cycles[c][0] + 1));
    end
  endtask

  // Hits behind a miss that evicts a dirty line, alone. The misses run ends with the same sequence.
  task automatic test_dirty_victim();
    configure_line_surface();
    set_memory(20, 40, 0);
    miss_passed(1, 32);
    finish_traffic();
  endtask

  // Read of quad i of tile 16 * (i % 16) + 4 (lane 0) or + 14 (i >= 1000, lane 1) of a line
  function automatic quad_req_t set_rate_request(int line, int i);
    bit [31:0] quad;
    int tile;
    tile = 256 * line + 16 * ((i % 1000) % 16) + (i >= 1000 ? 14 : 4);
    quad = tile_quad_of(tile, (i % 1000) / 16);
    return make_request(OP_READ, 1, quad[15:0], quad[31:16], 4'hf, 4'hf);
  endfunction

  // Quad q of tile t of surface 1 (row-major, 512 tiles a row)
  function automatic bit [31:0] tile_quad_of(int tile, int q);
    return {16'(4 * (tile / 512) + q / 4), 16'(4 * (tile % 512) + q % 4)};
  endfunction

  function automatic void preset_line(int tag, int set, int channel);
    bit [31:0] quad;
    quad = line_quad(tag, set, 0, channel);
    preset_quad_lines(1, quad[15:0], quad[31:16], TILE_EXPANDED);
  endfunction

  // Memory that reorders, long latency, few tiles
  task automatic test_hazards();
    configure_random_surfaces(2);
    set_memory(50, 300, 5);
    intake_gap_percent = 30;

    // A read behind a write to its quad, with the B held long: the read must wait for it
    write_extra_latency = 150;
    for (int q = 0; q < 4; q++) begin
      push(0, tile_request(OP_WRITE, 0, 6, 1, q, 4'hf, 4'hf));
      push(1, idle_request());
      push(0, tile_request(OP_READ, 0, 6, 1, q, 4'hf, 4'hf));
      push(1, idle_request());
    end
    wait_drain();
    write_extra_latency = 0;

    // A write behind a read of its quad, with R held long: the read returns the old data
    read_extra_latency = 150;
    for (int q = 0; q < 4; q++) begin
      push(0, tile_request(OP_READ, 0, 7, 1, q, 4'hf, 4'hf));
      push(1, idle_request());
      push(0, tile_request(OP_WRITE, 0, 7, 1, q, 4'hf, 4'hf));
      push(1, idle_request());
    end
    wait_drain();
    read_extra_latency = 0;

    // Expansion of a clear tile, then reads of its other quads
    for (int t = 0; t < 4; t++) begin
      push(0, tile_request(OP_CLEAR, 0, t, 0, 0, 4'hf, 4'hf));
      push(1, idle_request());
      push(0, tile_request(OP_WRITE, 0, t, 0, 0, 4'hf, 4'hf));
      push(1, idle_request());
      push(0, tile_request(OP_READ, 0, t, 0, 8, 4'hf, 4'hf));
      push(1, tile_request(OP_WRITE, 0, t, 0, 12, 4'h3, 4'h3));
      push(0, tile_request(OP_READ, 0, t, 0, 12, 4'hf, 4'hf));
      push(1, tile_request(OP_READ, 0, t, 0, 0, 4'hf, 4'hf));
    end
    wait_drain();

    window_quads_x = 8;
    window_quads_y = 8;
    read_percent = 45;
    write_percent = 45;
    clear_percent = 10;
    random_traffic(800, 2);
    wait_drain();
    bucket_starvation(0);
    bucket_starvation(1);
    two_starving();
    column_at_insert(-5, 8);
    full_window_pairs();
    finish_traffic();
  endtask

  // An access waits on its in-flight bucket while younger accesses of the other kind to
  // another tile of the same bucket keep that count above zero: a read behind writes, or a
  // write behind reads. Past the age limit those younger accesses are held, so the waiting
  // access must issue within the age limit, one memory round trip, the older entries it may
  // wait for and the pipeline. The waiting write is placed in window entry 15, behind reads
  // that arready keeps in the lower entries for a few cycles, so that the hold of a write is
  // seen from an entry in the middle of the window.
  task automatic bucket_starvation(bit write_waits);
    plane_address_t target;
    int other_x;
    int other_y;
    int round_trip;
    int bound;
    string kind;
    round_trip = 200;
    intake_gap_percent = 0;
    kind = text(write_waits, "write", "read");
    target = address_of(0, PLANE_DEPTH, 0, 0);
    other_x = -1;
    other_y = -1;
    for (int y = 0; y < 256 && other_x < 0; y += 4)
      for (int x = 4; x < 256 && other_x < 0; x += 4) begin
        plane_address_t other;
        other = address_of(0, PLANE_DEPTH, x, y);
        if (other.channel == target.channel && bucket_of(PLANE_DEPTH, other.addr) == bucket_of(PLANE_DEPTH, target.addr)
            && tile_key(PLANE_DEPTH, other.addr) != tile_key(PLANE_DEPTH, target.addr)) begin
          other_x = x;
          other_y = y;
        end
      end
    if (other_x < 0) begin
      bench_fail("bench: no second depth tile in the bucket of quad (0, 0)");
      return;
    end

    // Both metadata lines cached and both tiles expanded first, so only the bucket holds the
    // waiting access and the younger reads go to memory
    set_memory(20, 20, 0);
    push(0, make_request(OP_WRITE, 0, 0, 0, 4'hf, 4'h0));
    push(1, make_request(OP_WRITE, 0, 16'(other_x), 16'(other_y), 4'hf, 4'h0));
    wait_drain();
    set_memory(round_trip, round_trip, 0);

    watch_wait = -1;
    watch_overtaken = 0;
    watch_write = write_waits;
    for (int i = 0; i < 30; i++) begin
      push(1, make_request(write_waits ? OP_READ : OP_WRITE, 0, 16'(other_x + i % 4), 16'(other_y), 4'hf, 4'h0));
      if (i == 3) begin
        if (write_waits) begin
          while (!intake_idle())
            @(posedge clk);
          park_reads(target.channel, 0, other_x, other_y, 15);
        end
        push(0, make_request(write_waits ? OP_WRITE : OP_READ, 0, 0, 0, 4'hf, 4'h0));
        watch_id = lane_queue[0][0].id;
        watch_armed = 1;
        if (write_waits) begin
          wait_cycles(LATENCY_BOUND);
          ar_hold_low[target.channel] = 0;
        end
      end
      wait_cycles(40);
    end
    wait_drain();
    watch_armed = 0;
    watch_write = 0;
    bound = LATENCY_BOUND + 96 + round_trip + WINDOW_DEPTH;
    bench_note($sformatf("%s held by its bucket waited %0d cycles, %0d younger accesses issued first", kind, watch_wait, watch_overtaken));
    $display("FIGURE bucket_%swait_cycles %0d", text(write_waits, "write_", ""), watch_wait);
    if (watch_wait < 0)
      bench_fail($sformatf("%s held by its bucket was never issued", kind));
    else if (watch_wait > bound)
      bench_fail($sformatf("%s held by its bucket waited %0d cycles, the bound is %0d", kind, watch_wait, bound));
  endtask

  // First depth tile of surface 0 in a channel, either in the given bucket or (bucket < 0)
  // in none of the buckets set in avoid, after skipping the given number of matches
  function automatic bit [31:0] bucket_tile(int channel, int bucket, bit [63:0] avoid, int skip);
    for (int y = 0; y < 256; y += 4)
      for (int x = 0; x < 256; x += 4) begin
        plane_address_t a;
        bit [5:0] b;
        a = address_of(0, PLANE_DEPTH, x, y);
        b = bucket_of(PLANE_DEPTH, a.addr);
        if (a.channel == 2'(channel) && (bucket >= 0 ? b == 6'(bucket) : !avoid[b])) begin
          if (skip == 0)
            return {16'(y), 16'(x)};
          skip--;
        end
      end
    return '1;
  endfunction

  function automatic bit [5:0] tile_bucket(bit [31:0] quad);
    return bucket_of(PLANE_DEPTH, address_of(0, PLANE_DEPTH, quad[15:0], quad[31:16]).addr);
  endfunction

  function automatic expected_access find_unissued(int channel, bit [15:0] id, bit write);
    foreach (unissued[channel][i])
      if (unissued[channel][i].id == id && unissued[channel][i].write == write)
        return unissued[channel][i];
    return null;
  endfunction

  // Two accesses starve at once, in different buckets. A write parks while awready is low,
  // and a younger read then waits on the writes of its bucket and becomes the first to
  // starve. Reads to the write's bucket then make the older write starve as well. Writes to
  // the read's bucket and reads to the write's bucket keep coming for 1,200 cycles, but each
  // bucket must be drained in turn, so both accesses issue within two rounds of a memory
  // round trip, the window and the pipeline after awready rises.
  task automatic two_starving();
    bit [31:0] read_tile;
    bit [31:0] write_tile;
    bit [31:0] read_other;
    bit [31:0] write_other;
    int channel;
    int round_trip;
    int bound;
    longint released;
    quad_req_t held_read;
    quad_req_t held_write;
    expected_access read_item;
    expected_access write_item;
    round_trip = 200;
    intake_gap_percent = 0;

    // Tiles: the read's and another in its bucket, the write's and another in its bucket
    read_tile = 0;
    channel = address_of(0, PLANE_DEPTH, 0, 0).channel;
    read_other = bucket_tile(channel, tile_bucket(read_tile), 0, 1);
    write_tile = bucket_tile(channel, -1, 64'(1) << tile_bucket(read_tile), 0);
    write_other = bucket_tile(channel, tile_bucket(write_tile), 0, 1);
    if (read_other == '1 || write_tile == '1 || write_other == '1) begin
      bench_fail("bench: no tiles for two starving accesses");
      return;
    end

    set_memory(20, 20, 0);
    push(0, make_request(OP_WRITE, 0, read_tile[15:0], read_tile[31:16], 4'hf, 4'h0));
    push(1, make_request(OP_WRITE, 0, read_other[15:0], read_other[31:16], 4'hf, 4'h0));
    push(0, make_request(OP_WRITE, 0, write_tile[15:0], write_tile[31:16], 4'hf, 4'h0));
    push(1, make_request(OP_WRITE, 0, write_other[15:0], write_other[31:16], 4'hf, 4'h0));
    wait_drain();
    set_memory(round_trip, round_trip, 0);

    // Writes to the read's bucket fill the AW path, then the write and the read
    aw_hold_low[channel] = 1;
    for (int i = 0; i < 6; i++)
      push(0, make_request(OP_WRITE, 0, read_other[15:0] + 16'(i % 4), read_other[31:16], 4'hf, 4'h0));
    while (!intake_idle())
      @(posedge clk);
    wait_cycles(LATENCY_BOUND);
    held_write = make_request(OP_WRITE, 0, write_tile[15:0], write_tile[31:16], 4'hf, 4'h0);
    held_read = make_request(OP_READ, 0, read_tile[15:0], read_tile[31:16], 4'hf, 4'h0);
    push(0, held_write);
    push(0, held_read);
    while (!intake_idle())
      @(posedge clk);
    read_item = find_unissued(channel, held_read.id, 0);
    write_item = find_unissued(channel, held_write.id, 1);
    if (read_item == null || write_item == null) begin
      bench_fail("bench: starving accesses not found among the unissued ones");
      return;
    end
    wait_cycles(100);

    fork
      begin
        wait_cycles(160);
        aw_hold_low[channel] = 0;
        released = cycle;
      end
    join_none
    for (int i = 0; i < 60; i++) begin
      if (i % 2)
        push(1, make_request(OP_READ, 0, write_other[15:0] + 16'(i / 2 % 4), write_other[31:16], 4'hf, 4'h0));
      else
        push(1, make_request(OP_WRITE, 0, read_other[15:0] + 16'(i / 2 % 4), read_other[31:16], 4'hf, 4'h0));
      wait_cycles(20);
    end
    wait_drain();

    bound = 2 * (round_trip + WINDOW_DEPTH + LATENCY_BOUND);
    bench_note($sformatf("two starving accesses: read issued %0d and write %0d cycles after awready rose (bound %0d)",
                         read_item.issue_cycle - released, write_item.issue_cycle - released, bound));
    if (!read_item.issued || !write_item.issued)
      bench_fail("two starving accesses: one was never issued");
    else if (read_item.issue_cycle - released > bound || write_item.issue_cycle - released > bound)
      bench_fail($sformatf("two starving accesses: read issued %0d and write %0d cycles after awready rose, the bound is %0d",
                           read_item.issue_cycle - released, write_item.issue_cycle - released, bound));
  endtask

  // A new entry's dependency row must leave out an older entry that issues on the edge of
  // the insert. Entries 0 to 19 hold reads that wait on a slow write of their bucket, and
  // entries 20 to 29 reads that wait on an earlier one. A read in entry 30 waits on a third
  // write, and a write to its tile follows so that it is inserted in entry 20 near the edge
  // where the read issues. The write must issue once the read's round trip is over. The
  // insert is stepped over a few cycles around the read's issue, because the exact edge
  // depends on the pipeline.
  task automatic column_at_insert(int first_offset, int offsets);
    bit [31:0] tiles [3];
    bit [63:0] used;
    int channel;
    int round_trip;
    round_trip = 200;
    intake_gap_percent = 0;
    channel = address_of(0, PLANE_DEPTH, 0, 0).channel;
    used = 0;
    foreach (tiles[k]) begin
      tiles[k] = bucket_tile(channel, -1, used, 0);
      if (tiles[k] == '1) begin
        bench_fail("bench: no three buckets for the insert test");
        return;
      end
      used[tile_bucket(tiles[k])] = 1;
    end
    set_memory(20, 20, 0);
    foreach (tiles[k])
      push(k % 2, make_request(OP_WRITE, 0, tiles[k][15:0], tiles[k][31:16], 4'hf, 4'h0));
    wait_drain();
    set_memory(round_trip, round_trip, 0);

    for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
      quad_req_t slow [3];
      quad_req_t late;
      expected_access gate;
      expected_access late_item;
      longint start;

      // Tile 1 frees entries 20 to 29 first, tile 2 lets the read in entry 30 go, and tile 0
      // keeps entries 0 to 19 until the end
      for (int k = 0; k < 3; k++) begin
        slow[k] = make_request(OP_WRITE, 0, tiles[(k + 1) % 3][15:0], tiles[(k + 1) % 3][31:16], 4'hf, 4'h0);
        push(0, slow[k]);
        while (!intake_idle())
          @(posedge clk);
        if (k == 1)
          gate = find_unissued(channel, slow[1].id, 1);
        wait_cycles(20);
      end
      if (gate == null) begin
        bench_fail("bench: gate write of the insert test not found");
        return;
      end
      while (!gate.issued)
        @(posedge clk);
      start = gate.issue_cycle;

      for (int i = 0; i < 20; i++)
        push(i % 2, make_request(OP_READ, 0, tiles[0][15:0] + 16'(i % 4), tiles[0][31:16], 4'hf, 4'h0));
      for (int i = 20; i < 30; i++)
        push(i % 2, make_request(OP_READ, 0, tiles[1][15:0] + 16'(i % 4), tiles[1][31:16], 4'hf, 4'h0));
      push(0, make_request(OP_READ, 0, tiles[2][15:0], tiles[2][31:16], 4'hf, 4'h0));
      while (cycle < start + round_trip + offset)
        @(posedge clk);
      late = make_request(OP_WRITE, 0, tiles[2][15:0], tiles[2][31:16], 4'hf, 4'h0);
      push(0, late);
      while (!intake_idle())
        @(posedge clk);
      late_item = find_unissued(channel, late.id, 1);
      wait_drain(3 * round_trip + 200);
      if (late_item != null && !late_item.issued)
        bench_fail($sformatf("write behind a read of its tile, sent %0d cycles after the read's gate, never issued",
                             round_trip + offset));
    end
  endtask

  // Hold arready low on one channel and send it depth reads of one quad until its window
  // holds the given number of valid entries, so that the next access takes the entry of
  // that number
  task automatic park_reads(int channel, int surface, int quad_x, int quad_y, int entries);
    bit [31:0] occupancy;
    ring_transfer_t transfer;
    ar_hold_low[channel] = 1;
    occupancy = 0;
    for (int round = 0; round < 4 && occupancy != entries; round++) begin
      for (int k = occupancy; k < entries; k++)
        push(k % 2, make_request(OP_READ, 4'(surface), 16'(quad_x), 16'(quad_y), 4'hf, 4'h0));
      while (!intake_idle())
        @(posedge clk);
      wait_cycles(LATENCY_BOUND);
      transfer = ring_transfer(0, 3'(1 + channel), 10'h23, 0);
      transfer.compare = {16'hffff, 32'h0};
      ring_send_queue.push_back(transfer);
      wait_ring();
      occupancy = ring_last_response[31:0];
    end
    if (occupancy != entries)
      bench_fail($sformatf("channel %0d: window holds %0d entries with arready low, %0d wanted", channel, occupancy, entries));
  endtask

  // Same-tile pairs whose older access takes window entry 30, behind reads that a held
  // arready keeps in the lower entries. The younger access is a write that follows a CLEAR
  // or a write of its tile in the next cycle, or a write two cycles later, which is inserted
  // on the edge where the older write is picked and frees its dependency column. The younger
  // write must issue, with arready still low or once it rises.
  task automatic full_window_pairs();
    configure_line_surface();
    set_memory(20, 40, 0);
    intake_gap_percent = 0;
    for (int c = 0; c < 4; c++)
      preset_line(24, 3, c);
    for (int c = 0; c < 4; c++)
      push(c % 2, line_request(OP_READ, 24, 3, 1, c));
    wait_drain();

    for (int kind = 0; kind < 3; kind++) begin
      int c;
      bit [31:0] quad;
      c = kind;
      quad = line_quad(24, 3, 1, c);
      park_reads(c, 1, quad[15:0], quad[31:16], 30);
      case (kind)
        0: begin
          push(0, line_request(OP_CLEAR, 24, 3, 0, c));
          push(1, line_request(OP_WRITE, 24, 3, 0, c));
        end
        1: begin
          push(0, line_request(OP_WRITE, 24, 3, 0, c));
          push(1, line_request(OP_WRITE, 24, 3, 0, c));
        end
        default: begin
          push(0, line_request(OP_WRITE, 24, 3, 0, c));
          push(1, idle_request());
          push(0, idle_request());
          push(1, idle_request());
          push(0, line_request(OP_WRITE, 24, 3, 0, c));
          push(1, idle_request());
        end
      endcase
      while (!intake_idle())
        @(posedge clk);
      wait_cycles(2 * LATENCY_BOUND);
      ar_hold_low[c] = 0;
      wait_drain(4000);
    end
  endtask

  // Ready held low for long stretches on one channel at a time
  task automatic test_axi_stress();
    configure_random_surfaces(2);
    set_memory(10, 60, 30);
    window_quads_x = 16;
    window_quads_y = 16;
    read_percent = 35;
    write_percent = 45;
    clear_percent = 20;
    fork
      begin
        for (int round = 0; round < 9; round++) begin
          int c;
          int which;
          c = random_range(0, 3, RANDOM_HOLDS);
          which = round % 3;
          if (which == 0)
            aw_hold_low[c] = 1;
          else if (which == 1)
            w_hold_low[c] = 1;
          else
            ar_hold_low[c] = 1;
          wait_cycles(random_range(100, 300, RANDOM_HOLDS));
          aw_hold_low[c] = 0;
          w_hold_low[c] = 0;
          ar_hold_low[c] = 0;
          wait_cycles(random_range(20, 80, RANDOM_HOLDS));
        end
      end
      random_traffic(1000, 2);
    join
    wait_drain(40000);
    row_hit_stream();
    closed_row_order();
    open_row_table();
    finish_traffic();
  endtask

  // Closed-row reads to one channel at a time, each to its own bank and row, so that no
  // read is ever a row hit. With no row hit the picker takes the oldest eligible entry, so
  // the reads must leave in insert order, and at one a cycle once arready rises: the last
  // one within the number of waiting reads plus the latency bound. arready is held low
  // while the window fills and is let go for a few cycles in between, so that younger reads
  // take the slots freed by older ones. Every read issues well before the age limit.
  task automatic closed_row_order();
    configure_row_surface();
    set_memory(20, 20, 0);

    // Tile t = 512 * row + 32 * bank + channel, with two fresh rows in each round
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++) begin
        int first_batch;
        int let_go;
        int waiting;
        bit [15:0] expected [$];
        quad_req_t requests [$];
        longint released;
        first_batch = round == 0 ? 17 : 21;
        let_go = round == 0 ? 8 : 12;

        // Open each row in banks 0 and 8, and fetch the metadata lines
        for (int row = 8 + 2 * round; row < 10 + 2 * round; row++)
          for (int half = 0; half < 2; half++) begin
            preset_quad_lines(3, 1024 * half + 4 * c, 4 * row, TILE_EXPANDED);
            push(half, make_request(OP_READ, 3, 16'(1024 * half + 4 * c), 16'(4 * row), 4'hf, 4'h0));
          end
        wait_drain();

        for (int bank = 1; bank < 16; bank++)
          for (int row = 8 + 2 * round; row < 10 + 2 * round; row++)
            if (bank != 8)
              requests.push_back(make_request(OP_READ, 3, 16'(128 * bank + 4 * c), 16'(4 * row), 4'hf, 4'h0));

        issue_ids[c].delete();
        issue_watch = 1;
        ar_hold_low[c] = 1;
        for (int i = 0; i < requests.size(); i++) begin
          if (i == first_batch) begin
            while (!intake_idle())
              @(posedge clk);
            wait_cycles(first_batch / 2 + LATENCY_BOUND);
            ar_hold_low[c] = 0;
            wait_cycles(let_go);
            ar_hold_low[c] = 1;
          end
          // The lanes start together again after the pause, lane 0 the older
          expected.push_back(requests[i].id);
          push((i < first_batch ? i : i - first_batch) % 2, requests[i]);
        end
        while (!intake_idle())
          @(posedge clk);
        wait_cycles((requests.size() - first_batch) / 2 + LATENCY_BOUND);
        released = cycle;
        waiting = expected.size() - issue_ids[c].size();
        ar_hold_low[c] = 0;
        wait_drain();
        issue_watch = 0;

        for (int i = 0; i < issue_ids[c].size() && i < expected.size(); i++)
          if (issue_ids[c][i] != expected[i]) begin
            bench_fail($sformatf("channel %0d: closed-row read %0d left as id %h, expected id %h (insert order)",
                                 c, i, issue_ids[c][i], expected[i]));
            break;
          end
        if (issue_ids[c].size() != expected.size())
          bench_fail($sformatf("channel %0d: %0d closed-row reads issued, expected %0d", c, issue_ids[c].size(), expected.size()));
        bench_note($sformatf("channel %0d: %0d closed-row reads waiting, the last left %0d cycles after arready rose (bound %0d)",
                             c, waiting, issue_last_cycle[c] - released, waiting + LATENCY_BOUND));
        if (issue_last_cycle[c] - released > longint'(waiting + LATENCY_BOUND))
          bench_fail($sformatf("channel %0d: last of %0d closed-row reads left %0d cycles after arready rose, the bound is %0d",
                               c, waiting, issue_last_cycle[c] - released, waiting + LATENCY_BOUND));
      end
  endtask

  // Surface 3 of the closed-row and open-row cases: 512 tiles a row, channel and bank taken
  // straight from the tile number, so tile t = 512 * row + 32 * bank + channel
  task automatic configure_row_surface();
    descriptor_t d;
    d.depth_base = 40'h01_8000_0000;
    d.stencil_base = 40'h02_8000_0000;
    d.depth_meta = 40'h03_4000_0000;
    d.stencil_meta = 40'h03_6000_0000;
    d.pitch = 512;
    d.tiling = 0;
    d.chan_mask = 0;
    d.bank_mask = 0;
    configure_surface(3, d);
  endtask

  // Depth read of surface 3 to one bank and row of a channel
  function automatic quad_req_t bank_row_request(int c, int bank, int row);
    return make_request(OP_READ, 3, 16'(128 * bank + 4 * c), 16'(4 * row), 4'hf, 4'h0);
  endfunction

  // The open-row table keeps the row of every bank from picks long past. In each channel,
  // after the metadata lines are fetched, row 12 is opened in all 16 banks, one read at a time. Then, with arready low,
  // four closed-row reads of other banks fill the port's address queue and wait, and eight
  // banks get a closed-row read followed by a read of the bank's open row, inserted with no
  // pick to their bank in between. When arready rises, all eight open-row reads must issue
  // before any of the closed-row reads of those banks, and back to back. No pick refreshes
  // their row-hit bits first, so they come only from the table. The second phase tests the
  // other eight banks, whose open rows the first phase's picks have set.
  task automatic open_row_table();
    configure_row_surface();
    set_memory(20, 20, 0);
    for (int c = 0; c < 4; c++) begin
      int open_row [16];
      // Fetch the metadata lines of rows 13 and 12 first, so that every read of the case hits
      for (int half = 0; half < 2; half++)
        for (int row = 13; row >= 12; row--) begin
          preset_quad_lines(3, 1024 * half + 4 * c, 4 * row, TILE_EXPANDED);
          push(0, bank_row_request(c, 8 * half, row));
          wait_drain();
        end
      for (int bank = 0; bank < 16; bank++) begin
        push(0, bank_row_request(c, bank, 12));
        wait_drain();
        open_row[bank] = 12;
      end

      for (int phase = 0; phase < 2; phase++) begin
        quad_req_t fillers [$];
        quad_req_t closed [$];
        quad_req_t hits [$];
        bit [15:0] hit_ids [$];
        bit [15:0] closed_ids [$];
        int first_hit;
        int last_hit;
        int first_closed;

        for (int k = 0; k < 4; k++) begin
          int bank;
          bank = 2 * k + 1 - phase;
          fillers.push_back(bank_row_request(c, bank, 25 - open_row[bank]));
          open_row[bank] = 25 - open_row[bank];
        end
        for (int bank = phase; bank < 16; bank += 2) begin
          closed.push_back(bank_row_request(c, bank, 25 - open_row[bank]));
          hits.push_back(bank_row_request(c, bank, open_row[bank]));
          hit_ids.push_back(hits[$].id);
          closed_ids.push_back(closed[$].id);
          open_row[bank] = 25 - open_row[bank];
        end

        issue_ids[c].delete();
        issue_watch = 1;
        ar_hold_low[c] = 1;
        foreach (fillers[i])
          push(i % 2, fillers[i]);
        while (!intake_idle())
          @(posedge clk);
        wait_cycles(LATENCY_BOUND);
        foreach (closed[i])
          push(i % 2, closed[i]);
        while (!intake_idle())
          @(posedge clk);
        wait_cycles(LATENCY_BOUND);
        foreach (hits[i])
          push(i % 2, hits[i]);
        while (!intake_idle())
          @(posedge clk);
        wait_cycles(LATENCY_BOUND);
        ar_hold_low[c] = 0;
        wait_drain();
        issue_watch = 0;

        if (issue_ids[c].size() != fillers.size() + closed.size() + hits.size()) begin
          bench_fail($sformatf("channel %0d: %0d of %0d reads of the open-row case issued", c, issue_ids[c].size(),
                               fillers.size() + closed.size() + hits.size()));
          continue;
        end
        first_hit = issue_ids[c].size();
        last_hit = -1;
        first_closed = issue_ids[c].size();
        foreach (issue_ids[c][i]) begin
          if (hit_ids.find_first_index(id) with (id == issue_ids[c][i]).size() > 0) begin
            if (i < first_hit)
              first_hit = i;
            last_hit = i;
          end else if (closed_ids.find_first_index(id) with (id == issue_ids[c][i]).size() > 0 && i < first_closed) begin
            first_closed = i;
          end
        end
        bench_note($sformatf("channel %0d, banks %s: open-row reads issued in places %0d to %0d, the first closed-row read of those banks in place %0d",
                             c, phase ? "1, 3 .. 15" : "0, 2 .. 14", first_hit, last_hit, first_closed));
        if (first_closed < last_hit)
          bench_fail($sformatf("channel %0d: a closed-row read issued in place %0d, ahead of a younger read of its bank's open row in place %0d (open-row table)",
                               c, first_closed, last_hit));
        else if (last_hit - first_hit + 1 != hits.size())
          bench_fail($sformatf("channel %0d: the %0d reads of open rows issued over %0d places, not back to back",
                               c, hits.size(), last_hit - first_hit + 1));
      end
    end
  endtask

  // One read of the row-hit stream
  function automatic quad_req_t row_hit_request();
    int x;
    int y;
    x = 16 * random_range(0, 7);
    x += random_range(0, 3);
    y = random_range(0, 3);
    return make_request(OP_READ, 2, 16'(x), 16'(y), 4'hf, 4'h0);
  endfunction

  // A stream of open-row hits on channel 0 and one read of another row of the same bank.
  // arready is held low for 40 cycles first, so the window fills with row hits and the
  // closed-row read has to wait for the age limit. It must issue within the age limit
  // (96 cycles after insert), the older entries it may wait for (WINDOW_DEPTH) and the
  // pipeline (the latency bound), and not before the age limit's 65 cycles, while younger
  // row hits keep coming. The closed-row read is the third access of the stream, so it takes
  // window entry 2, and the four rounds start 8 cycles apart in the 32-cycle age tick.
  task automatic row_hit_stream();
    descriptor_t d;
    int bound;
    int worst;
    d = random_descriptor(2, 32);
    d.depth_base = 40'h01_0400_0000;
    d.tiling = 0;
    d.chan_mask = 0;
    d.bank_mask = 0;
    configure_surface(2, d);
    set_memory(20, 20, 0);
    preset_window(2, 128, 68, TILE_EXPANDED);

    // Row 1 of bank 0 and then row 0, so that row 0 is open when the stream starts
    push(0, make_request(OP_READ, 2, 0, 64, 4'hf, 4'h0));
    wait_drain();
    push(0, make_request(OP_READ, 2, 0, 0, 4'hf, 4'h0));
    wait_drain();

    bound = LATENCY_BOUND + 96 + WINDOW_DEPTH;
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      watch_wait = -1;
      watch_overtaken = 0;
      while (cycle % 32 != 8 * round)
        @(posedge clk);
      fork
        begin
          ar_hold_low[0] = 1;
          wait_cycles(40);
          ar_hold_low[0] = 0;
        end
      join_none
      for (int i = 0; i < 150; i++) begin
        quad_req_t lane0;
        quad_req_t lane1;
        lane0 = row_hit_request();
        lane1 = row_hit_request();
        if (i == 1) begin
          lane0 = make_request(OP_READ, 2, 16'(16 * random_range(0, 7)), 16'd64, 4'hf, 4'h0);
          watch_id = lane0.id;
          watch_armed = 1;
        end
        step(lane0, lane1);
      end
      wait_drain();
      watch_armed = 0;
      bench_note($sformatf("closed-row read waited %0d cycles, overtaken by %0d younger row hits", watch_wait, watch_overtaken));
      if (watch_wait > worst)
        worst = watch_wait;
      if (watch_wait < 0)
        bench_fail("closed-row read was never issued");
      else if (watch_overtaken == 0)
        bench_fail("no younger row hit overtook the closed-row read, so the run did not exercise the row preference");
      else if (watch_wait > bound)
        bench_fail($sformatf("closed-row read waited %0d cycles, the bound is %0d", watch_wait, bound));
      else if (watch_wait < 65)
        bench_fail($sformatf("closed-row read left after %0d cycles, ahead of younger row hits before the age limit", watch_wait));
    end
    $display("FIGURE closed_row_wait_cycles %0d", worst);
  endtask

  // Resets

  // A read that waits at the intake for the end of a reset
  function automatic quad_req_t reset_request();
    int x;
    int y;
    x = 1024 + random_range(0, 15);
    y = random_range(0, 15);
    return make_request(OP_READ, 0, 16'(x), 16'(y), 4'hf, 4'hf);
  endfunction

  // rst_n falls: everything in flight is lost, and the first access after the reset waits
  // on lane 0 once the intake is closed
  task automatic core_reset_fall();
    rst_n = 0;
    stop_checking = 1;
    reference_reset();
    lane_queue[0].delete();
    lane_queue[1].delete();
    ring_reset();
    wait_cycles(CORE_RESET_QUIET_CYCLES + 1);
    push(0, reset_request());
  endtask

  task automatic assert_reset(bit core, bit ring, real length_ns);
    bench_note($sformatf("%s low for %0.1f ns", text(core && ring, "rst_n and ring_rst_n", text(core, "rst_n", "ring_rst_n")), length_ns));
    #(period_ns * 0.3);
    if (ring)
      ring_rst_n = 0;
    ring_reset();
    if (core) begin
      core_reset_fall();
      #(length_ns - (CORE_RESET_QUIET_CYCLES + 1.3) * period_ns);
    end else
      #(length_ns);
    if (core)
      rst_n = 1;
    if (ring)
      ring_rst_n = 1;
    if (core)
      stop_checking = 0;
    wait_ready(core);
  endtask

  task automatic reset_traffic(int count);
    window_quads_x = 32;
    window_quads_y = 16;
    for (int i = 0; i < count; i++) begin
      quad_req_t request;
      request = random_request(2);
      request.quad_x += 1024;
      push(random_range(0, 1), request);
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    set_memory(20, 80, 10);
    read_percent = 50;
    write_percent = 40;
    clear_percent = 10;

    for (int round = 0; round < 3; round++) begin
      bit core;
      bit ring;
      core = round != 1;
      ring = round != 0;
      configure_random_surfaces(2);
      reset_traffic(200);
      queue_ring_checks(12);
      wait_cycles(random_range(60, 200));
      bench_note($sformatf("reset: %s in mid-traffic", text(core && ring, "both resets", text(core, "core reset alone", "ring reset alone"))));
      assert_reset(core, ring, core ? CORE_RESET_MIN_NS : RING_RESET_MIN_NS);
      queue_ring_checks(4);
      wait_ring();
      wait_drain(20000);
    end

    // Core reset alone while writes wait at every AW port, held there by awready, so that the
    // port queues must drop them
    configure_random_surfaces(2);
    for (int c = 0; c < 4; c++)
      aw_hold_low[c] = 1;
    reset_traffic(200);
    wait_cycles(random_range(60, 200));
    bench_note("reset: core reset alone with writes held at awready");
    assert_reset(1, 0, CORE_RESET_MIN_NS);
    for (int c = 0; c < 4; c++)
      aw_hold_low[c] = 0;
    queue_ring_checks(4);
    wait_ring();
    wait_drain(20000);

    // Reset in each ring cycle of a transfer between the clocks
    for (int offset = 0; offset < 12; offset++) begin
      bit core;
      bit ring;
      core = offset % 3 != 1;
      ring = offset % 3 != 0;
      wait_drain();
      ring_push(0, NODE_TOP, 10'h0, 0);
      @(posedge ring_clk);
      while (ring_in_flight.size() == 0)
        @(posedge ring_clk);
      repeat (offset)
        @(posedge ring_clk);
      assert_reset(core, ring, core ? CORE_RESET_MIN_NS : RING_RESET_MIN_NS);
      wait_drain();
      ring_read(NODE_TOP, 10'h0, value);
      queue_ring_checks(4);
      wait_ring();
    end

    // Core reset alone at the power-up length, so the crossing's handshake ends inside it
    // and the core side's minimum idle time alone decides when the ring ports open
    for (int phase = 0; phase < 4; phase++) begin
      wait_drain();
      @(posedge ring_clk);
      // A zero delay would meet the ring master in the inactive region of that edge
      if (phase > 0)
        #(phase * ring_period_ns / 4.0 + period_ns * phase / 3.0);
      queue_ring_checks(6);
      wait_cycles(random_range(20, 60));
      bench_note($sformatf("reset: core reset longer than the handshake, phase %0d", phase));
      assert_reset(1, 0, POWER_UP_RESET_NS);
      wait_drain();
      ring_read(NODE_TOP, 10'h0, value);
      queue_ring_checks(4);
      wait_ring();
    end

    // Overlapping resets, each at its minimum length, in both orders
    for (int order = 0; order < 2; order++) begin
      configure_random_surfaces(2);
      reset_traffic(100);
      queue_ring_checks(8);
      wait_cycles(random_range(40, 120));
      bench_note($sformatf("overlapping resets, %s first", text(order, "ring_rst_n", "rst_n")));
      #(period_ns * 0.3);
      if (order) begin
        ring_rst_n = 0;
        ring_reset();
        #(15.0);
        core_reset_fall();
        #(15.0);
        ring_rst_n = 1;
        #(15.0);
        rst_n = 1;
        stop_checking = 0;
        wait_ready(1);
      end else begin
        core_reset_fall();
        #(15.0);
        ring_rst_n = 0;
        ring_reset();
        #(15.0);
        rst_n = 1;
        stop_checking = 0;
        fork
          wait_intake_ready();
          begin
            #(15.0);
            ring_rst_n = 1;
            wait_ring_ready();
          end
        join
      end
      queue_ring_checks(4);
      wait_ring();
      wait_drain();
    end

    reset_with_valids(0);
    reset_with_valids(1);

    configure_random_surfaces(2);
    reset_traffic(200);
    wait_drain();
    finish_traffic();
  endtask

  // Waits until every channel shows the valids of mask ({awvalid, wvalid, arvalid}) at one edge
  task automatic wait_held(bit [2:0] mask, string what);
    int holding;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      holding = 0;
      for (int c = 0; c < 4; c++)
        if (({awvalid[c] === 1'b1, wvalid[c] === 1'b1, arvalid[c] === 1'b1} & mask) == mask)
          holding++;
    end while (holding < 4 && waited < 2000);
    if (holding < 4) begin
      bench_fail($sformatf("bench: %0d of 4 channels hold %s after %0d cycles with those readies low", holding, what, waited));
      for (int c = 0; c < 4; c++)
        bench_note($sformatf("channel %0d: awvalid %b wvalid %b arvalid %b", c, awvalid[c], wvalid[c], arvalid[c]));
    end
  endtask

  // From the rise of rst_n to the first request that the intake accepts after it, no channel
  // may raise a valid: its queues were cleared, and nothing new has come in
  task automatic watch_valids_after_reset(string when);
    int edges;
    bit accepted;
    bit [2:0] seen [4];
    seen = '{default: 3'b000};
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      accepted = (dt_valid[0] === 1'b1 && dt_ready[0] === 1'b1) || (dt_valid[1] === 1'b1 && dt_ready[1] === 1'b1);
      for (int c = 0; c < 4; c++) begin
        bit [2:0] now;
        now = {awvalid[c] !== 1'b0, wvalid[c] !== 1'b0, arvalid[c] !== 1'b0};
        if ((now & ~seen[c]) != 0)
          bench_fail($sformatf("channel %0d: awvalid %b wvalid %b arvalid %b at edge %0d after rst_n rose (%s), before any new request was accepted; the core reset left a queued address or W beat",
                               c, awvalid[c], wvalid[c], arvalid[c], edges, when));
        seen[c] |= now;
      end
    end while (!accepted && edges < 100);
    if (!accepted)
      bench_fail("bench: no request accepted within 100 cycles after rst_n rose");
  endtask

  // rst_n falls while every channel holds an AW, an AR and W beats against low readies, at a
  // random phase at least 100 ps before a rising edge, and stays low for the minimum length.
  // rst_n is ARESETn, so no valid may be high at any rising edge of the reset, the first ones
  // included. With readies_in_reset the memory raises its readies once the reset reaches the
  // channel and keeps them high, otherwise they stay low until 24 cycles after the reset. In
  // both, nothing from before the reset may reach the memory after it.
  task automatic reset_with_valids(bit readies_in_reset);
    int phase_ps;
    int saved_percent [3];
    realtime fall_ns;
    bit [2:0] held [4];
    configure_random_surfaces(2);

    // Writes held at AW and W, then reads held at AR
    for (int c = 0; c < 4; c++) begin
      aw_hold_low[c] = 1;
      w_hold_low[c] = 1;
      ar_hold_low[c] = 0;
    end
    reset_traffic(60);
    wait_held(3'b110, "an AW and a W beat");
    for (int c = 0; c < 4; c++)
      ar_hold_low[c] = 1;
    saved_percent = '{read_percent, write_percent, clear_percent};
    read_percent = 100;
    write_percent = 0;
    clear_percent = 0;
    reset_traffic(40);
    read_percent = saved_percent[0];
    write_percent = saved_percent[1];
    clear_percent = saved_percent[2];
    wait_held(3'b111, "an AW, a W beat and an AR");
    wait_cycles(random_range(0, 20));

    phase_ps = random_range(1, int'(period_ns * 1000.0) - 100);
    #(phase_ps / 1000.0);
    for (int c = 0; c < 4; c++) begin
      held[c] = {awvalid[c], wvalid[c], arvalid[c]};
      ready_in_reset[c] = readies_in_reset;
    end
    bench_note($sformatf("reset: rst_n falls %0d ps after a rising edge with every channel's AW, W and AR held, readies %s in the reset",
                         phase_ps, text(readies_in_reset, "high once it reaches the channel", "low")));
    reset_edges = 0;
    reset_valid_edges = '{default: 0};
    fall_ns = $realtime;
    core_reset_fall();
    #(fall_ns + CORE_RESET_MIN_NS - $realtime);
    rst_n = 1;
    stop_checking = 0;

    // Stale addresses would meet high readies at once
    if (readies_in_reset)
      for (int c = 0; c < 4; c++) begin
        ready_in_reset[c] = 0;
        aw_hold_low[c] = 0;
        w_hold_low[c] = 0;
        ar_hold_low[c] = 0;
      end

    for (int c = 0; c < 4; c++) begin
      bench_note($sformatf("channel %0d: awvalid %b wvalid %b arvalid %b before the fall, a valid high at %0d of %0d rising edges in reset",
                           c, held[c][2], held[c][1], held[c][0], reset_valid_edges[c], reset_edges));
      if (reset_valid_edges[c] > 0)
        bench_fail($sformatf("channel %0d: a valid was high at %0d of %0d rising clk edges while rst_n was low, AXI asks for none",
                             c, reset_valid_edges[c], reset_edges));
    end
    fork
      wait_ready(1);
      watch_valids_after_reset(text(readies_in_reset, "readies high in the reset", "readies low"));
    join
    if (!readies_in_reset) begin
      wait_cycles(24);
      for (int c = 0; c < 4; c++) begin
        aw_hold_low[c] = 0;
        w_hold_low[c] = 0;
        ar_hold_low[c] = 0;
      end
    end

    // Only the new traffic reaches the memory, which the scoreboard checks address by address
    reset_traffic(100);
    queue_ring_checks(4);
    wait_ring();
    wait_drain();
  endtask

  // Address vectors of the reference model: descriptors and quads of every surface
  logic [511:0] vectors [0:319];

  task automatic address_vectors();
    for (int s = 0; s < 16; s++) begin
      descriptor_t d;
      logic [511:0] record;
      record = vectors[20 * s];
      d.depth_base = record[39:0];
      d.stencil_base = record[79:40];
      d.depth_meta = record[119:80];
      d.stencil_meta = record[159:120];
      d.pitch = record[175:160];
      d.tiling = record[176];
      d.chan_mask = record[195:180];
      d.bank_mask = record[211:196];
      program_surface(s, d);
    end
    wait_ring();

    for (int r = 0; r < 320; r++) begin
      logic [511:0] record;
      plane_address_t depth;
      plane_address_t stencil;
      record = vectors[r];
      if ($isunknown(record) || record[511:496] != 16'(r) || record[463:460] != 4'(r / 20)) begin
        bench_fail($sformatf("address vector %0d is missing or malformed", r));
        continue;
      end
      depth = plane_address(descriptor(r / 20), PLANE_DEPTH, record[227:212], record[243:228]);
      stencil = plane_address(descriptor(r / 20), PLANE_STENCIL, record[227:212], record[243:228]);
      if (depth.tile != record[275:244] || depth.addr != record[319:280] || depth.meta != record[359:320]
          || depth.tile_slot != record[367:360] || 4'(depth.channel) != record[279:276]
          || stencil.addr != record[411:372] || stencil.meta != record[451:412] || stencil.tile_slot != record[459:452]
          || 4'(stencil.channel) != record[371:368])
        bench_fail($sformatf("address vector %0d: bench reference gives depth %h %h %0d stencil %h %h %0d", r,
                             depth.addr, depth.meta, depth.tile_slot, stencil.addr, stencil.meta, stencil.tile_slot));
      push(r % 2, make_request(OP_READ, 4'(r / 20), record[227:212], record[243:228], 4'hf, 4'hf));
    end
    wait_drain();
  endtask

  // Register ring: every node, unmapped addresses, unknown nodes, flush
  task automatic test_ring();
    bit [31:0] value;
    ring_out_stall_percent = 30;

    ring_push(0, NODE_TOP, 10'h0, 0);
    ring_push(0, NODE_TOP, 10'h1, 0);
    ring_push(1, NODE_TOP, 10'h3ff, random32());
    for (int s = 0; s < 16; s++)
      for (int r = 0; r < 8; r++)
        ring_push(1, NODE_SWIZZLER, 10'(8 * s + r), random32());
    for (int s = 0; s < 16; s++)
      for (int r = 0; r < 8; r++)
        ring_push(0, NODE_SWIZZLER, 10'(8 * s + r), 0);
    ring_push(0, NODE_SWIZZLER, 10'h80, 0);
    ring_push(0, NODE_SWIZZLER, 10'h1ff, 0);
    ring_push(0, NODE_SWIZZLER, 10'h200, 0);
    ring_push(0, NODE_SWIZZLER, 10'h201, 0);
    ring_push(1, NODE_SWIZZLER, 10'h3ff, random32());
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 32; a++)
        ring_push(1, 3'(1 + c), 10'(a), random32());
      for (int a = 0; a < 40; a++)
        ring_push(0, 3'(1 + c), 10'(a), 0);
      ring_push(1, 3'(1 + c), 10'h21, random32());
      ring_push(0, 3'(1 + c), 10'h3ff, 0);
    end
    ring_push(0, 3'd6, 10'h0, random32());
    ring_push(1, 3'd7, 10'h155, random32());
    ring_send_queue.push_back('{packet: ring_packet(0, 1, 1, NODE_SWIZZLER, 10'h0, 32'h1234_5678),
                                expected: ring_packet(0, 1, 1, NODE_SWIZZLER, 10'h0, 32'h1234_5678), compare: '1});
    wait_ring();

    $readmemh("tests/cases/address_vectors.hex", vectors);
    address_vectors();

    // Traffic that leaves dirty lines, then a flush that must report busy
    configure_random_surfaces(2);
    set_memory(80, 120, 0);
    write_error_percent = 30;
    window_quads_x = 32;
    window_quads_y = 32;
    read_percent = 30;
    write_percent = 30;
    clear_percent = 30;
    reserved_percent = 10;
    random_traffic(300, 2);
    wait_drain();
    write_error_percent = 0;
    for (int c = 0; c < 4; c++)
      ring_push(1, 3'(1 + c), 10'h20, 32'h1);
    ring_read(3'd1, 10'h20, value);
    if (!value[0])
      bench_fail("channel 0: metadata flush not busy right after the command, with dirty lines cached");
    flush_metadata();
    wait_drain();
    check_memory();
    check_idle_registers();

    // Counters clear on write
    ring_push(1, NODE_SWIZZLER, 10'h200, 0);
    for (int c = 0; c < 4; c++)
      ring_push(1, 3'(1 + c), 10'h22, 0);
    check_idle_registers();
    finish_traffic();
  endtask

  // Descriptor table in both orders. Each field of a surface gets its own pattern, and
  // neighbouring surfaces get complementary ones, so a write that lands in the wrong field
  // or surface changes a value that is read back. Every write is read back at once, and the
  // whole table again after the pass.
  task automatic descriptor_passes();
    for (int order = 0; order < 2; order++) begin
      bit [31:0] patterns [7];
      foreach (patterns[f])
        patterns[f] = random32();
      for (int k = 0; k < 112; k++) begin
        int index;
        int surface;
        int field;
        index = order ? 111 - k : k;
        surface = index / 7;
        field = index % 7;
        ring_push(1, NODE_SWIZZLER, 10'(8 * surface + field), surface % 2 ? ~patterns[field] : patterns[field]);
        ring_push(0, NODE_SWIZZLER, 10'(8 * surface + field), 0);
      end
      for (int surface = 0; surface < 16; surface++)
        for (int field = 0; field < 7; field++)
          ring_push(0, NODE_SWIZZLER, 10'(8 * surface + field), 0);
      wait_ring();
    end
  endtask

  // Reserved-op requests on both lanes at full rate, then a read of DROPPED
  task automatic drop_requests(int count);
    bit [31:0] value;
    intake_gap_percent = 0;
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      bit [3:0] depth_mask;
      bit [3:0] stencil_mask;
      x = random_range(0, 255);
      y = random_range(0, 255);
      depth_mask = 4'(random32());
      stencil_mask = 4'(random32());
      push(i % 2, make_request(4'(3 + i % 13), 4'(i % 16), 16'(x), 16'(y), depth_mask, stencil_mask));
      if (lane_queue[0].size() > 512)
        wait (lane_queue[0].size() <= 256);
    end
    while (!intake_idle())
      @(posedge clk);
    wait_cycles(LATENCY_BOUND);
    ring_read(NODE_SWIZZLER, 10'h200, value);
    bench_note($sformatf("DROPPED reads %h after %0d more reserved-op requests", value, count));
  endtask

  // One metadata fill of each channel answered with an error on one beat, one channel at a
  // time. Tiles of the line start clear, so a read that waits on the fill is answered from
  // the states that it installed, and a write expands its tile and leaves the line dirty, so
  // that a flush would show as a write-back.
  task automatic error_fills(int tag, int round);
    for (int c = 0; c < 4; c++) begin
      bit [1:0] response;
      int beat;
      string name;
      bit [31:0] quad;
      response = (c + round) % 2 ? 2'b11 : 2'b10;
      beat = (c / 2 + round) % 2;
      name = response == 2'b11 ? "DECERR" : "SLVERR";
      quad = line_quad(tag, 8 * round + c, 0, c);
      preset_quad_lines(1, quad[15:0], quad[31:16], TILE_CLEAR);
      fill_response[c][beat] = response;
      push(0, line_request(OP_READ, tag, 8 * round + c, 0, c));
      push(1, line_request(OP_WRITE, tag, 8 * round + c, 1, c));
      wait_drain();
      if (fill_response[c][beat] != 2'b00 || !fill_error[c])
        bench_fail($sformatf("bench: channel %0d fetched no metadata line to answer with %s", c, name));
      check_meta_control($sformatf("after a fill with %s on beat %0d", name, beat));
    end
  endtask

  // FILL_ERROR: reads 0 after fills answered OKAY and quad reads answered SLVERR, is set by
  // a fill beat answered SLVERR or DECERR, holds through writes without bit 1 and through a
  // flush, and is cleared by a write of bit 1 alone, which starts no flush, and by a core
  // reset
  task automatic fill_errors();
    int writebacks;
    configure_line_surface();
    set_memory(20, 60, 0);
    check_meta_control("after fills answered OKAY");

    // Quad reads answered SLVERR leave the bit alone
    read_error_percent = 100;
    for (int c = 0; c < 4; c++) begin
      preset_line(47, c, c);
      push(c % 2, line_request(OP_READ, 47, c, 0, c));
    end
    wait_drain();
    read_error_percent = 0;
    check_meta_control("after quad reads answered SLVERR");

    error_fills(48, 0);
    for (int c = 0; c < 4; c++) begin
      ring_push(1, 3'(1 + c), 10'h20, 32'h0);
      ring_push(1, 3'(1 + c), 10'h20, 32'hffff_fffc);
    end
    wait_ring();
    check_meta_control("after writes without bit 1");

    // Each clear is read back at once, while a flush that it started would still be busy
    writebacks = writeback_count;
    for (int c = 0; c < 4; c++) begin
      ring_push(1, 3'(1 + c), 10'h20, 32'h2);
      ring_push_meta_control(c);
      wait_ring();
      if (ring_last_response[31:0] !== 32'h0)
        bench_fail($sformatf("channel %0d: META_CONTROL reads %h right after a write of bit 1 alone, expected 00000000",
                             c, ring_last_response[31:0]));
      check_meta_control($sformatf("after channel %0d's FILL_ERROR was cleared", c));
    end
    wait_cycles(200);
    wait_drain();
    if (writeback_count != writebacks)
      bench_fail($sformatf("writes of META_CONTROL bit 1 alone wrote back %0d metadata lines", writeback_count - writebacks));

    // A fresh set, kept by a flush that writes back both dirty lines of every channel
    error_fills(49, 1);
    flush_metadata();
    wait_drain();
    if (writeback_count - writebacks != 8)
      bench_fail($sformatf("the flush wrote back %0d metadata lines, expected 8", writeback_count - writebacks));
    check_meta_control("after a flush");

    bench_note("reset: core reset alone with FILL_ERROR set in every channel");
    assert_reset(1, 0, CORE_RESET_MIN_NS);
    wait_drain();
    check_meta_control("after a core reset");
  endtask

  // Swizzler registers: the descriptor table, then DROPPED up to its saturation and past it.
  // Channel registers: FILL_ERROR of META_CONTROL.
  task automatic test_registers();
    ring_out_stall_percent = 10;
    check_meta_control("after power-up");
    descriptor_passes();

    ring_push(1, NODE_SWIZZLER, 10'h200, random32());
    wait_ring();
    drop_requests(65534);
    drop_requests(2);
    drop_requests(40);
    ring_push(1, NODE_SWIZZLER, 10'h200, 0);
    wait_ring();
    drop_requests(3);

    // The table still serves traffic after the passes
    configure_random_surfaces(2);
    set_memory(20, 60, 10);
    random_traffic(200, 2);
    finish_traffic();

    fill_errors();
    finish_traffic();
  endtask

  // Run

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_name = name;
    random_seed(seed);
    memory_salt = random32();
    reset_core_registers();
    ring_out_stall_percent = 0;
    set_memory(20, 60, 0);

    // Power-up reset at the minimum length, from whatever state the flops hold
    rst_n = 0;
    ring_rst_n = 0;
    ring_push(0, NODE_TOP, 10'h0, 0);
    wait_cycles(CORE_RESET_QUIET_CYCLES + 1);
    push(0, reset_request());
    #(POWER_UP_RESET_NS - (CORE_RESET_QUIET_CYCLES + 1) * period_ns);
    rst_n = 1;
    ring_rst_n = 1;
    started = 1;
    wait_ready(1);
    bench_note($sformatf("test %s seed %0d period %0.4f ns", name, seed, period_ns));

    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "order": test_order();
      "hotspot": test_hotspot();
      "tiles": test_tiles();
      "misses": test_misses();
      "hazards": test_hazards();
      "axi_stress": test_axi_stress();
      "resets": test_resets();
      "ring": test_ring();
      "registers": test_registers();
      "dirty_victim": test_dirty_victim();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase

    bench_note($sformatf("%0d rsp (%0d clear answers), %0d expansions, %0d fills (%0d beats not OKAY), %0d write-backs, %0d read errors, %0d ring answers",
                         rsp_count, clear_rsp_count, expansion_count, fill_count, fill_error_count, writeback_count, read_error_count, ring_responses));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $fatal(1, $sformatf("BENCH FAIL %0d failures", fail_count));
    $finish(0);
  end

endmodule
