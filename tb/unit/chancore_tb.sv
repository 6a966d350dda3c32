// Unit testbench of the channel partition core: window order, picker and in-flight table
//
// The channel stands alone with a small AXI memory. Runs: +test=window (add +stall for random
// ready stalls), +test=picker, +test=inflight, +test=hold. Each ends with CHANCORE PASS or
// CHANCORE FAIL.
`timescale 1ns / 1ps

module chancore_tb;

  import esinor_pkg::*;

  localparam int WINDOW = esinor_pkg::WINDOW_DEPTH;
  localparam longint META_BASE = 40'h00_0010_0000;
  localparam longint DEPTH_BASE = 40'h00_0400_0000;
  localparam longint STENCIL_BASE = 40'h00_0800_0000;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT ports
  logic req_valid;
  logic [PLANE_REQ_W-1:0] req_data;
  logic [1:0] credit_return;
  logic [0:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [0:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [26:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [26:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic rsp_valid;
  logic [15:0] rsp_id;
  logic rsp_plane;
  logic [1:0] rsp_status;
  logic [127:0] rsp_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [47:0] cfg_in_data;
  logic cfg_out_valid;
  logic [47:0] cfg_out_data;
  logic [esinor_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out;

  esinor_channel dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_n(rst_sync_n),
    .channel_index(2'd0),
    .req_valid(req_valid),
    .req_data(req_data),
    .credit_return(credit_return),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_plane(rsp_plane),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Bookkeeping
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    $display("CHANCORE ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Memory, one byte per address
  logic [7:0] memory [longint];

  function automatic logic [7:0] peek(longint address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return 8'h00;
  endfunction

  function automatic logic [255:0] beat_of(longint address);
    logic [255:0] data;
    longint base;
    base = address & ~longint'(31);
    for (int b = 0; b < 32; b++) begin
      data[b * 8 +: 8] = peek(base + b);
    end
    return data;
  endfunction

  // Memory timing, set by each test
  int read_latency = 4;
  int write_latency = 4;
  bit ar_hold = 0;
  bit aw_hold = 0;

  // AR log
  typedef struct {
    longint when;
    logic [39:0] addr;
    logic [26:0] id;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } ar_record_t;

  ar_record_t ar_log [$];

  typedef struct {
    longint due;
    ar_record_t request;
  } read_job_t;

  read_job_t read_jobs [$];

  // AW and W log
  typedef struct {
    longint when;
    logic [39:0] addr;
    logic [0:0] id;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } aw_record_t;

  aw_record_t aw_log [$];
  aw_record_t aw_open [$];

  typedef struct {
    longint when;
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } w_record_t;

  w_record_t w_log [$];
  int w_beat = 0;

  typedef struct {
    longint due;
    logic [0:0] id;
  } b_job_t;

  b_job_t b_jobs [$];
  longint b_log [$];

  // rsp log
  typedef struct {
    longint when;
    logic [15:0] id;
    logic plane;
    logic [1:0] status;
    logic [127:0] data;
  } rsp_record_t;

  rsp_record_t rsp_log [$];
  int credits_back = 0;

  // Ready stalls, drawn away from the clock edge
  bit stall = 0;
  logic ar_open = 1'b1;
  logic aw_open_ready = 1'b1;
  logic w_open = 1'b1;

  always @(negedge clk) begin
    ar_open <= !stall || $urandom_range(0, 99) >= 30;
    aw_open_ready <= !stall || $urandom_range(0, 99) >= 30;
    w_open <= !stall || $urandom_range(0, 99) >= 40;
  end

  assign axi_arready = ~ar_hold & ar_open;
  assign axi_awready = ~aw_hold & aw_open_ready;
  assign axi_wready = w_open;

  // Address channels and W
  always @(posedge clk) begin
    if (rst_sync_n && axi_arvalid && axi_arready) begin
      ar_record_t record;
      read_job_t job;
      record.when = cycle;
      record.addr = axi_araddr;
      record.id = axi_arid;
      record.len = axi_arlen;
      record.size = axi_arsize;
      record.burst = axi_arburst;
      ar_log.push_back(record);
      job.due = cycle + read_latency;
      job.request = record;
      read_jobs.push_back(job);
    end
    if (rst_sync_n && axi_awvalid && axi_awready) begin
      aw_record_t record;
      record.when = cycle;
      record.addr = axi_awaddr;
      record.id = axi_awid;
      record.len = axi_awlen;
      record.size = axi_awsize;
      record.burst = axi_awburst;
      aw_log.push_back(record);
      aw_open.push_back(record);
    end
    if (rst_sync_n && axi_wvalid && axi_wready) begin
      w_record_t beat;
      longint base;
      beat.when = cycle;
      beat.data = axi_wdata;
      beat.strobe = axi_wstrb;
      beat.last = axi_wlast;
      w_log.push_back(beat);
      if (aw_open.size() == 0) begin
        fail("W beat without an open AW");
      end else begin
        base = (longint'(aw_open[0].addr) & ~longint'(31)) + 32 * w_beat;
        for (int b = 0; b < 32; b++) begin
          if (axi_wstrb[b]) begin
            memory[base + b] = axi_wdata[b * 8 +: 8];
          end
        end
        if ((w_beat == aw_open[0].len) != axi_wlast) begin
          fail($sformatf("WLAST %0b on beat %0d of a burst of %0d", axi_wlast, w_beat, aw_open[0].len + 1));
        end
        if (axi_wlast) begin
          b_job_t job;
          job.due = cycle + write_latency;
          job.id = aw_open[0].id;
          b_jobs.push_back(job);
          void'(aw_open.pop_front());
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
    end
  end

  // R beats, oldest due job first, one beat a cycle
  int r_beat = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      axi_rvalid <= 1'b0;
      r_beat = 0;
    end else begin
      axi_rvalid <= 1'b0;
      if (read_jobs.size() != 0 && read_jobs[0].due <= cycle) begin
        ar_record_t request;
        longint address;
        request = read_jobs[0].request;
        if (request.burst == BURST_WRAP) begin
          address = (longint'(request.addr) & ~longint'(63)) | ((longint'(request.addr) + 32 * r_beat) & 63);
        end else begin
          address = longint'(request.addr) + 32 * r_beat;
        end
        axi_rvalid <= 1'b1;
        axi_rid <= request.id;
        axi_rdata <= beat_of(address);
        axi_rresp <= 2'b00;
        axi_rlast <= r_beat == request.len;
        if (r_beat == request.len) begin
          void'(read_jobs.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
    end
  end

  // B responses in order
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      axi_bvalid <= 1'b0;
      if (b_jobs.size() != 0 && b_jobs[0].due <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bid <= b_jobs[0].id;
        axi_bresp <= 2'b00;
        b_log.push_back(cycle);
        void'(b_jobs.pop_front());
      end
    end
  end

  // rsp and credits
  always @(posedge clk) begin
    if (rst_sync_n && rsp_valid) begin
      rsp_record_t record;
      record.when = cycle;
      record.id = rsp_id;
      record.plane = rsp_plane;
      record.status = rsp_status;
      record.data = rsp_data;
      rsp_log.push_back(record);
    end
    if (rst_sync_n) begin
      credits_back += int'(credit_return);
    end
  end

  // Request driver
  plane_req_t pending [$];
  int credits = WINDOW;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      req_valid <= 1'b0;
    end else begin
      credits += int'(credit_return);
      if (pending.size() != 0 && credits > 0) begin
        req_valid <= 1'b1;
        req_data <= pending.pop_front();
        credits--;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // Plane access of a quad, metadata line and slot from the tile
  function automatic plane_req_t access(logic [1:0] op, logic plane, longint tile, int quad,
                                        logic [3:0] mask, logic [127:0] data, logic [15:0] id);
    plane_req_t request;
    longint tile_base;
    tile_base = plane ? STENCIL_BASE + tile * 256 : DEPTH_BASE + tile * 1024;
    request.meta_line = 34'((META_BASE + (plane ? 40'h8000 : 40'h0) + (tile / 256) * 256) >> 6);
    request.tile_slot = 8'(tile % 256);
    request.data = plane ? {96'd0, data[31:0]} : data;
    request.mask = mask;
    request.addr = 40'(plane ? tile_base + quad * 4 : tile_base + quad * 16);
    request.surface = 4'd3;
    request.id = id;
    request.op = op;
    request.plane = plane;
    return request;
  endfunction

  // Tile state in the metadata memory, before the line is first fetched
  function automatic void set_tile_state(logic plane, longint tile, logic [1:0] state);
    longint line;
    longint address;
    logic [7:0] value;
    line = META_BASE + (plane ? 40'h8000 : 40'h0) + (tile / 256) * 256;
    address = line + (tile % 256) / 4;
    value = peek(address);
    value[((tile % 256) % 4) * 2 +: 2] = state;
    memory[address] = value;
  endfunction

  function automatic logic [127:0] quad_in_memory(logic plane, longint address);
    logic [127:0] data;
    data = '0;
    for (int b = 0; b < (plane ? 4 : 16); b++) begin
      data[b * 8 +: 8] = peek(address + b);
    end
    return data;
  endfunction

  // Register ring: one write to this channel's node
  task automatic ring_write(logic [9:0] address, logic [31:0] value);
    ring_packet_t packet;
    packet.error = 1'b0;
    packet.response = 1'b0;
    packet.write = 1'b1;
    packet.node = NODE_CHANNEL0;
    packet.address = address;
    packet.data = value;
    @(posedge clk);
    cfg_in_valid <= 1'b1;
    cfg_in_data <= packet;
    do begin
      @(posedge clk);
    end while (!cfg_in_ready);
    cfg_in_valid <= 1'b0;
    repeat (10) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; k < limit && quiet < 40; k++) begin
      @(posedge clk);
      if (pending.size() == 0 && read_jobs.size() == 0 && b_jobs.size() == 0 && aw_open.size() == 0
          && !axi_arvalid && !axi_awvalid && !axi_wvalid && !rsp_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 40) begin
      fail("traffic did not drain");
    end
  endtask

  function automatic int find_ar(logic [39:0] addr, int from);
    for (int k = from; k < ar_log.size(); k++) begin
      if (ar_log[k].addr == addr && ar_log[k].id[0] == 1'b0) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int find_aw(logic [39:0] addr, int from);
    for (int k = from; k < aw_log.size(); k++) begin
      if (aw_log[k].addr == addr && aw_log[k].id == AWID_QUAD) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int find_rsp(logic [15:0] id);
    for (int k = 0; k < rsp_log.size(); k++) begin
      if (rsp_log[k].id == id) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic void expect_rsp(logic [15:0] id, logic [1:0] status, logic [127:0] data);
    int k;
    k = find_rsp(id);
    if (k < 0) begin
      fail($sformatf("no rsp for id %04h", id));
    end else if (rsp_log[k].status != status || rsp_log[k].data != data) begin
      fail($sformatf("rsp id %04h: status %0d data %032h, expected status %0d data %032h",
                     id, rsp_log[k].status, rsp_log[k].data, status, data));
    end
  endfunction

  // Window order, tile states and AXI formats
  task automatic test_window();
    plane_req_t request;
    logic [127:0] quad_data;
    longint address;
    int ar_index;
    int aw_index;
    int mark;

    ring_write(10'h003, 32'hC1EA_2D00);
    ring_write(10'h013, 32'h0000_005A);
    stall = $test$plusargs("stall");

    // Read of an expanded depth tile
    address = DEPTH_BASE + 5 * 1024 + 3 * 16;
    for (int b = 0; b < 16; b++) begin
      memory[address + b] = 8'(b * 7 + 1);
    end
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 5, 3, 4'hF, '0, 16'h0101));
    wait_idle(2000);
    ar_index = find_ar(40'(address), 0);
    if (ar_index < 0) begin
      fail("no AR for the depth read");
    end else if (ar_log[ar_index].len != 0 || ar_log[ar_index].size != 3'd4 || ar_log[ar_index].burst != BURST_INCR
                 || ar_log[ar_index].id[20:0] != {address[4], 2'b00, 1'b0, 16'h0101, 1'b0}) begin
      fail($sformatf("depth read AR len %0d size %0d burst %0d id %07h", ar_log[ar_index].len,
                     ar_log[ar_index].size, ar_log[ar_index].burst, ar_log[ar_index].id));
    end
    expect_rsp(16'h0101, RSP_MEMORY, quad_in_memory(PLANE_DEPTH, address));

    // Quad write of a depth tile, then a read of the same quad
    quad_data = 128'h44444444_33333333_22222222_11111111;
    address = DEPTH_BASE + 6 * 1024 + 9 * 16;
    pending.push_back(access(ACC_WRITE, PLANE_DEPTH, 6, 9, 4'b1011, quad_data, 16'h0201));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 6, 9, 4'hF, '0, 16'h0202));
    wait_idle(2000);
    aw_index = find_aw(40'(address), 0);
    if (aw_index < 0) begin
      fail("no AW for the depth quad write");
    end else if (aw_log[aw_index].len != 0 || aw_log[aw_index].size != 3'd4) begin
      fail("depth quad write AW format");
    end
    expect_rsp(16'h0202, RSP_MEMORY, 128'h44444444_00000000_22222222_11111111);

    // Stencil quad write and read at a lane of the beat
    address = STENCIL_BASE + 7 * 256 + 13 * 4;
    pending.push_back(access(ACC_WRITE, PLANE_STENCIL, 7, 13, 4'b0110, 128'hA4A3A2A1, 16'h0301));
    pending.push_back(access(ACC_READ, PLANE_STENCIL, 7, 13, 4'hF, '0, 16'h0302));
    wait_idle(2000);
    expect_rsp(16'h0302, RSP_MEMORY, 128'h00A3A200);
    ar_index = find_ar(40'(address), 0);
    if (ar_index < 0 || ar_log[ar_index].size != 3'd2 || ar_log[ar_index].id[20:18] != 3'd5) begin
      fail("stencil read AR format");
    end

    // Clear tiles: a read answers with the clear value, without an AR
    set_tile_state(PLANE_DEPTH, 300, TILE_CLEAR);
    set_tile_state(PLANE_STENCIL, 301, TILE_CLEAR);
    mark = ar_log.size();
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 300, 2, 4'hF, '0, 16'h0401));
    pending.push_back(access(ACC_READ, PLANE_STENCIL, 301, 2, 4'hF, '0, 16'h0402));
    wait_idle(2000);
    expect_rsp(16'h0401, RSP_CLEAR, {4{32'hC1EA_2D00}});
    expect_rsp(16'h0402, RSP_CLEAR, {96'd0, {4{8'h5A}}});
    for (int k = mark; k < ar_log.size(); k++) begin
      if (ar_log[k].id[0] == 1'b0) begin
        fail("a read of a clear tile went to memory");
      end
    end

    // Writes to clear tiles expand them, and a later read sees the whole tile
    mark = w_log.size();
    pending.push_back(access(ACC_WRITE, PLANE_DEPTH, 300, 5, 4'b0101, quad_data, 16'h0501));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 300, 5, 4'hF, '0, 16'h0502));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 300, 6, 4'hF, '0, 16'h0503));
    pending.push_back(access(ACC_WRITE, PLANE_STENCIL, 301, 9, 4'b1000, 128'hD4D3D2D1, 16'h0504));
    pending.push_back(access(ACC_READ, PLANE_STENCIL, 301, 9, 4'hF, '0, 16'h0505));
    pending.push_back(access(ACC_READ, PLANE_STENCIL, 301, 0, 4'hF, '0, 16'h0506));
    wait_idle(3000);
    aw_index = find_aw(40'(DEPTH_BASE + 300 * 1024), 0);
    if (aw_index < 0 || aw_log[aw_index].len != 8'd7 || aw_log[aw_index].size != 3'd5) begin
      fail("depth expansion AW format");
    end
    aw_index = find_aw(40'(STENCIL_BASE + 301 * 256), 0);
    if (aw_index < 0 || aw_log[aw_index].len != 8'd1 || aw_log[aw_index].size != 3'd5) begin
      fail("stencil expansion AW format");
    end
    if (w_log.size() - mark != 10) begin
      fail($sformatf("expansions sent %0d W beats, expected 10", w_log.size() - mark));
    end
    for (int k = mark; k < w_log.size(); k++) begin
      if (w_log[k].strobe != '1) begin
        fail("expansion beat without all strobes");
      end
    end
    expect_rsp(16'h0502, RSP_MEMORY, 128'hC1EA2D00_33333333_C1EA2D00_11111111);
    expect_rsp(16'h0503, RSP_MEMORY, {4{32'hC1EA_2D00}});
    expect_rsp(16'h0505, RSP_MEMORY, 128'hD45A5A5A);
    expect_rsp(16'h0506, RSP_MEMORY, 128'h5A5A5A5A);

    // CLEAR of an expanded tile, then a read answers with the clear value
    pending.push_back(access(ACC_CLEAR, PLANE_DEPTH, 6, 0, 4'hF, '0, 16'h0601));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 6, 9, 4'hF, '0, 16'h0602));
    wait_idle(2000);
    expect_rsp(16'h0602, RSP_CLEAR, {4{32'hC1EA_2D00}});

    // Read after write with a slow B: the read waits for the write's response
    write_latency = 60;
    address = DEPTH_BASE + 8 * 1024 + 1 * 16;
    mark = b_log.size();
    pending.push_back(access(ACC_WRITE, PLANE_DEPTH, 8, 1, 4'hF, ~quad_data, 16'h0701));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 8, 1, 4'hF, '0, 16'h0702));
    wait_idle(3000);
    ar_index = find_ar(40'(address), 0);
    if (ar_index < 0 || b_log.size() == mark || ar_log[ar_index].when <= b_log[mark]) begin
      fail("a read passed an older write to its quad");
    end
    expect_rsp(16'h0702, RSP_MEMORY, ~quad_data);

    // Write after read with a slow R: the write waits for the read's data
    write_latency = 4;
    read_latency = 60;
    address = DEPTH_BASE + 8 * 1024 + 2 * 16;
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 8, 2, 4'hF, '0, 16'h0801));
    pending.push_back(access(ACC_WRITE, PLANE_DEPTH, 8, 2, 4'hF, quad_data, 16'h0802));
    wait_idle(3000);
    expect_rsp(16'h0801, RSP_MEMORY, '0);
    aw_index = find_aw(40'(address), 0);
    if (aw_index < 0 || find_rsp(16'h0801) < 0) begin
      fail("no AW for the write after read");
    end else if (rsp_log[find_rsp(16'h0801)].when > aw_log[aw_index].when + 3) begin
      fail("a write passed an older read of its quad");
    end

    // A read of a quad behind a write that waits on the in-flight table must wait too
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 9, 0, 4'hF, '0, 16'h0901));
    pending.push_back(access(ACC_WRITE, PLANE_DEPTH, 9, 1, 4'hF, quad_data, 16'h0902));
    pending.push_back(access(ACC_READ, PLANE_DEPTH, 9, 1, 4'hF, '0, 16'h0903));
    wait_idle(3000);
    expect_rsp(16'h0903, RSP_MEMORY, quad_data);
    read_latency = 4;

    // Credits all come back
    if (credits != WINDOW) begin
      fail($sformatf("%0d credits held at the end, expected %0d", credits, WINDOW));
    end
  endtask

  // Row preference and the age limit
  task automatic test_picker();
    int first;
    int order [4];
    longint base_row1;
    longint base_row2;

    // Bank 0, rows 1 and 2 (row = P[39:17], bank = P[16:13])
    base_row1 = 40'h00_0402_0000;
    base_row2 = 40'h00_0404_0000;

    // Warm the metadata line, so that every read below resolves at once
    pending.push_back(access_at(ACC_READ, base_row2 + 16 * 9, 16'h1000));
    wait_idle(2000);

    // Two reads of row 1 fill the AR queue, then a row-2 read and a younger row-1 read wait
    ar_hold = 1;
    pending.push_back(access_at(ACC_READ, base_row1 + 16 * 0, 16'h1001));
    pending.push_back(access_at(ACC_READ, base_row1 + 16 * 1, 16'h1002));
    repeat (30) @(posedge clk);
    pending.push_back(access_at(ACC_READ, base_row2 + 16 * 0, 16'h1003));
    pending.push_back(access_at(ACC_READ, base_row1 + 16 * 2, 16'h1004));
    repeat (30) @(posedge clk);
    first = ar_log.size();
    ar_hold = 0;
    wait_idle(2000);
    order[0] = find_ar(40'(base_row1), first);
    order[1] = find_ar(40'(base_row1 + 16), first);
    order[2] = find_ar(40'(base_row1 + 32), first);
    order[3] = find_ar(40'(base_row2), first);
    if (!(order[0] >= 0 && order[0] < order[1] && order[1] < order[2] && order[2] < order[3])) begin
      fail($sformatf("row-hit order %0d %0d %0d %0d, expected the younger row hit before the row miss",
                     order[0], order[1], order[2], order[3]));
    end

    // A row miss behind a stream of row hits issues once it is old
    ar_hold = 0;
    pending.push_back(access_at(ACC_READ, base_row1 + 16 * 3, 16'h1101));
    repeat (10) @(posedge clk);
    first = ar_log.size();
    ar_hold = 1;
    for (int k = 0; k < 40; k++) begin
      pending.push_back(access_at(ACC_READ, base_row1 + 16 * k, 16'(16'h1200 + k)));
    end
    pending.push_back(access_at(ACC_READ, base_row2 + 16 * 5, 16'h1102));
    repeat (20) @(posedge clk);
    for (int k = 40; k < 200; k++) begin
      pending.push_back(access_at(ACC_READ, base_row1 + 16 * k, 16'(16'h1200 + k)));
    end
    ar_hold = 0;
    wait_idle(5000);
    begin
      int miss;
      int hits_before;
      miss = find_ar(40'(base_row2 + 16 * 5), first);
      hits_before = miss - first;
      if (miss < 0) begin
        fail("the row miss never issued");
      end else if (hits_before >= 199) begin
        fail("the row miss issued after every row hit: no age limit");
      end else if (ar_log[miss].when - ar_log[first].when > 140) begin
        fail($sformatf("the row miss waited %0d cycles", ar_log[miss].when - ar_log[first].when));
      end
      $display("row miss issued after %0d row hits", hits_before);
    end
  endtask

  // Depth read or write at a byte address
  function automatic plane_req_t access_at(logic [1:0] op, longint address, logic [15:0] id);
    plane_req_t request;
    request = access(op, PLANE_DEPTH, 0, 0, 4'hF, 128'h0123, id);
    request.addr = 40'(address);
    return request;
  endfunction

  // In-flight table: false sharing of a bucket and the starvation hold
  task automatic test_inflight();
    longint address_x;
    longint address_y;
    int ar_index;
    int mark;
    longint start;

    // Tiles X and Y differ only above the folded bits, so they share a bucket
    address_x = DEPTH_BASE + 40 * 1024 + 16;
    address_y = address_x ^ (longint'(1) << 10) ^ (longint'(1) << 16);

    // Read of X behind a write of Y: no window dependency, but the bucket holds it
    write_latency = 50;
    mark = b_log.size();
    pending.push_back(access_at(ACC_WRITE, address_y, 16'h2001));
    pending.push_back(access_at(ACC_READ, address_x, 16'h2002));
    wait_idle(2000);
    ar_index = find_ar(40'(address_x), 0);
    if (ar_index < 0 || b_log.size() == mark || ar_log[ar_index].when <= b_log[mark]) begin
      fail("a read issued while its bucket had an outstanding write");
    end

    // A stream of writes to Y keeps the bucket busy; the read of X must still issue
    write_latency = 200;
    pending.push_back(access_at(ACC_WRITE, address_y, 16'h2101));
    repeat (20) @(posedge clk);
    pending.push_back(access_at(ACC_READ, address_x, 16'h2102));
    start = cycle;
    for (int k = 0; k < 12; k++) begin
      repeat (150) @(posedge clk);
      pending.push_back(access_at(ACC_WRITE, address_y + 32 * (k % 4), 16'(16'h2110 + k)));
    end
    wait_idle(4000);
    if (find_rsp(16'h2102) < 0) begin
      fail("the read of X was never answered");
    end else begin
      $display("read of X answered %0d cycles after its request", rsp_log[find_rsp(16'h2102)].when - start);
      if (rsp_log[find_rsp(16'h2102)].when - start > 450) begin
        fail("the read of X starved behind writes to its bucket");
      end
    end
    write_latency = 4;
  endtask

  // Window entry of each inserted access, by request ID
  int entry_of [logic [15:0]];

  always @(posedge clk) begin
    if (rst_sync_n && dut.in_valid) begin
      entry_of[dut.in_req.id] = int'(dut.in_entry);
    end
  end

  // Starvation hold order: two starving reads, the younger one in the lower entry
  task automatic test_hold();
    longint address_h;
    longint address_f;
    longint address_x1;
    longint address_x2;
    int first;
    int ar_x1;
    int ar_x2;

    // Reads H, F, X1 and X2 each share a bucket with the write tile beside them
    address_h = DEPTH_BASE + 56 * 1024 + 16;
    address_f = DEPTH_BASE + 60 * 1024 + 16;
    address_x1 = DEPTH_BASE + 40 * 1024 + 16;
    address_x2 = DEPTH_BASE + 48 * 1024 + 16;

    pending.push_back(access_at(ACC_READ, address_h, 16'h3000));
    wait_idle(2000);
    first = ar_log.size();

    // Blocking writes: F's for 60 cycles, H's for 600, X1's and X2's kept busy by a stream.
    // B responses come back in AW order, so the short one goes first.
    write_latency = 60;
    pending.push_back(access_at(ACC_WRITE, sibling(address_f), 16'h3002));
    repeat (15) @(posedge clk);
    write_latency = 600;
    pending.push_back(access_at(ACC_WRITE, sibling(address_h), 16'h3001));
    repeat (15) @(posedge clk);
    write_latency = 250;
    pending.push_back(access_at(ACC_WRITE, sibling(address_x1), 16'h3003));
    pending.push_back(access_at(ACC_WRITE, sibling(address_x2), 16'h3004));
    repeat (15) @(posedge clk);

    // H takes the hold first and keeps it while X1 and X2 grow old
    pending.push_back(access_at(ACC_READ, address_h, 16'h3010));
    pending.push_back(access_at(ACC_READ, address_f, 16'h3011));
    pending.push_back(access_at(ACC_READ, address_x1, 16'h3012));
    for (int k = 0; k < 300 && find_ar(40'(address_f), first) < 0; k++) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (find_ar(40'(address_f), first) < 0) begin
      fail("F had not issued before X2, so X2 cannot take its entry");
    end
    pending.push_back(access_at(ACC_READ, address_x2, 16'h3013));
    repeat (5) @(posedge clk);
    if (!entry_of.exists(16'h3012) || !entry_of.exists(16'h3013) || entry_of[16'h3013] >= entry_of[16'h3012]) begin
      fail("X2 did not land in an entry below X1");
    end

    for (int k = 0; k < 16; k++) begin
      repeat (100) @(posedge clk);
      pending.push_back(access_at(ACC_WRITE, sibling(address_x1) + 32 * (k % 4), 16'(16'h3100 + k)));
      pending.push_back(access_at(ACC_WRITE, sibling(address_x2) + 32 * (k % 4), 16'(16'h3200 + k)));
    end
    wait_idle(4000);

    ar_x1 = find_ar(40'(address_x1), first);
    ar_x2 = find_ar(40'(address_x2), first);
    if (ar_x1 < 0 || ar_x2 < 0) begin
      fail("X1 or X2 never issued");
    end else begin
      $display("X1 issued at cycle %0d, X2 at cycle %0d", ar_log[ar_x1].when, ar_log[ar_x2].when);
      if (ar_x2 < ar_x1) begin
        fail("the younger starving read took the hold before the older one");
      end
    end
    write_latency = 4;
  endtask

  // Write tile in the same in-flight bucket as a read address
  function automatic longint sibling(longint address);
    return address ^ (longint'(1) << 10) ^ (longint'(1) << 16);
  endfunction

  // Run
  initial begin
    string test;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "window";
    end
    repeat (5) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (5) @(posedge clk);
    case (test)
      "window": test_window();
      "picker": test_picker();
      "inflight": test_inflight();
      "hold": test_hold();
      default: fail({"unknown test ", test});
    endcase
    wait_idle(2000);
    if (credits != WINDOW) begin
      fail($sformatf("%0d credits at the end, expected %0d", credits, WINDOW));
    end
    if (errors == 0) begin
      $display("CHANCORE PASS %s", test);
    end else begin
      $display("CHANCORE FAIL %s (%0d errors)", test, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("CHANCORE FAIL watchdog");
    $finish;
  end

endmodule
