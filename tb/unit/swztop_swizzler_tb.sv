// Unit test of the swizzler: address vectors, stalls, drops and the register node
module swztop_swizzler_tb;

  import esinor_pkg::*;

  localparam int RECORDS = 320;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [1:0][223:0] req_data;
  logic stop;
  logic [3:0] plane_valid;
  logic [7:0] plane_channel;
  logic [2*DEPTH_REQ_W-1:0] plane_depth_data;
  logic [2*STENCIL_REQ_W-1:0] plane_stencil_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [47:0] cfg_in_data;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [47:0] cfg_out_data;
  logic [esinor_pkg::SWIZZLER_SCAN_CHAINS-1:0] scan_out;

  logic [511:0] vectors [RECORDS];
  int errors = 0;
  int checked = 0;

  // Each accepted request, in intake order
  typedef struct {
    int record;
    logic [3:0] op;
    logic [3:0] depth_mask;
    logic [3:0] stencil_mask;
    logic [127:0] depth;
    logic [31:0] stencil;
  } sent_t;
  sent_t sent [$];
  sent_t expected_planes [$];
  logic expected_is_stencil [$];

  always #1 clk = ~clk;

  esinor_swizzler dut (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .dt_req0_valid (req_valid[0]),
    .dt_req0_ready (req_ready[0]),
    .dt_req0_data  (req_data[0]),
    .dt_req1_valid (req_valid[1]),
    .dt_req1_ready (req_ready[1]),
    .dt_req1_data  (req_data[1]),
    .stop          (stop),
    .plane_valid   (plane_valid),
    .plane_channel (plane_channel),
    .plane_depth_data   (plane_depth_data),
    .plane_stencil_data (plane_stencil_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Ring access
  // Inputs change on the falling edge, so every check of ready or valid
  // there sees the values that the next rising edge will use.
  task automatic ring_access(input logic write, input logic [2:0] node, input logic [9:0] address,
                             input logic [31:0] data, output ring_packet_t response);
    ring_packet_t request;
    request = '{error: 1'b0, response: 1'b0, write: write, node: node, address: address, data: data};
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = request;
    while (!cfg_in_ready) @(negedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b0;
    while (!cfg_out_valid) @(negedge clk);
    response = ring_packet_t'(cfg_out_data);
  endtask

  task automatic expect_ring(input logic write, input logic [2:0] node, input logic [9:0] address,
                             input logic [31:0] data, input logic [31:0] expect_data,
                             input logic expect_error, input logic expect_response);
    ring_packet_t response;
    ring_access(write, node, address, data, response);
    if (response.data !== expect_data || response.error !== expect_error ||
        response.response !== expect_response || response.address !== address ||
        response.node !== node || response.write !== write) begin
      $error("ring %0d node %0d address %h: got %h, expected data %h error %b response %b",
             write, node, address, response, expect_data, expect_error, expect_response);
      errors++;
    end
  endtask

  // Descriptor of record r over the ring
  task automatic load_descriptor(input int r);
    logic [511:0] v;
    logic [3:0] s;
    v = vectors[r];
    s = v[463:460];
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd0}, v[31:0], v[31:0], 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd1}, v[71:40], v[71:40], 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd2}, v[111:80], v[111:80], 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd3}, v[151:120], v[151:120], 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd4}, {v[159:152], v[119:112], v[79:72], v[39:32]},
                {v[159:152], v[119:112], v[79:72], v[39:32]}, 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd5}, {15'd0, v[176], v[175:160]},
                {15'd0, v[176], v[175:160]}, 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, {3'd0, s, 3'd6}, v[211:180], v[211:180], 1'b0, 1'b1);
    expect_ring(1'b0, NODE_SWIZZLER, {3'd0, s, 3'd0}, 32'd0, {v[31:8], 8'd0}, 1'b0, 1'b1);
    expect_ring(1'b0, NODE_SWIZZLER, {3'd0, s, 3'd1}, 32'd0, {v[71:46], 6'd0}, 1'b0, 1'b1);
    expect_ring(1'b0, NODE_SWIZZLER, {3'd0, s, 3'd5}, 32'd0, {15'd0, v[176], v[175:160]}, 1'b0, 1'b1);
  endtask

  // Request stream with random gaps
  int next_record = 0;
  int extra_ops = 0;
  logic drive_extra = 1'b0;
  logic start_traffic = 1'b0;

  function automatic logic [223:0] make_request(input int r, input logic [3:0] op,
                                                input logic [3:0] depth_mask, input logic [3:0] stencil_mask,
                                                output sent_t entry);
    quad_req_t q;
    logic [511:0] v;
    v = vectors[r % RECORDS];
    q.id = 16'(r);
    q.op = op;
    q.surface = v[463:460];
    q.quad_x = v[227:212];
    q.quad_y = v[243:228];
    q.depth_mask = depth_mask;
    q.stencil_mask = stencil_mask;
    q.depth = {$urandom, $urandom, $urandom, $urandom};
    q.stencil = $urandom;
    entry.record = r;
    entry.op = op;
    entry.depth_mask = depth_mask;
    entry.stencil_mask = stencil_mask;
    entry.depth = q.depth;
    entry.stencil = q.stencil;
    return q;
  endfunction

  sent_t pending [2];
  logic [1:0] pending_valid = 2'b00;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (req_valid[lane] && req_ready[lane]) begin
          sent.push_back(pending[lane]);
          pending_valid[lane] = 1'b0;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (start_traffic && !pending_valid[lane] && ($urandom % 4 != 0)) begin
          sent_t entry;
          logic [3:0] op;
          logic [3:0] depth_mask;
          logic [3:0] stencil_mask;
          if (next_record < RECORDS) begin
            op = 4'(OP_READ + $urandom % 3);
            depth_mask = 4'($urandom % 2 == 0 ? 4'hf : $urandom);
            stencil_mask = 4'($urandom % 2 == 0 ? 4'hf : $urandom);
            req_data[lane] <= make_request(next_record, op, depth_mask, stencil_mask, entry);
            next_record++;
            pending[lane] = entry;
            pending_valid[lane] = 1'b1;
          end else if (drive_extra && extra_ops < 40) begin
            op = 4'(3 + extra_ops % 13);
            if (extra_ops >= 30) op = OP_WRITE;
            depth_mask = (extra_ops >= 30) ? 4'h0 : 4'($urandom);
            stencil_mask = (extra_ops >= 30) ? 4'h0 : 4'($urandom);
            req_data[lane] <= make_request(1000 + extra_ops, op, depth_mask, stencil_mask, entry);
            extra_ops++;
            pending[lane] = entry;
            pending_valid[lane] = 1'b1;
          end
        end
      end
      req_valid <= pending_valid;
    end
  end

  // Random stall, as the top would raise it
  always @(posedge clk) begin
    stop <= ($urandom % 5 == 0);
  end

  // Expected plane accesses, in intake order
  always @(posedge clk) begin
    while (sent.size() > 0) begin
      sent_t entry;
      entry = sent.pop_front();
      if (entry.op <= OP_CLEAR) begin
        if (entry.depth_mask != 0) begin
          expected_planes.push_back(entry);
          expected_is_stencil.push_back(1'b0);
        end
        if (entry.stencil_mask != 0) begin
          expected_planes.push_back(entry);
          expected_is_stencil.push_back(1'b1);
        end
      end
    end
  end

  // Whole record of access index. The fixed fields are filled in here, so the
  // vectors' own plane bit, low address bits and upper data bits still count.
  function automatic plane_req_t port_record(input int index);
    depth_req_t depth;
    stencil_req_t stencil;
    plane_req_t record;
    if (index % 2 == 0) begin
      depth = depth_req_t'(plane_depth_data[DEPTH_REQ_W * (index / 2) +: DEPTH_REQ_W]);
      record.meta_line = depth.meta_line;
      record.tile_slot = depth.tile_slot;
      record.data = depth.data;
      record.mask = depth.mask;
      record.addr = {depth.addr, 4'h0};
      record.surface = depth.surface;
      record.id = depth.id;
      record.op = depth.op;
      record.plane = 1'b0;
    end else begin
      stencil = stencil_req_t'(plane_stencil_data[STENCIL_REQ_W * (index / 2) +: STENCIL_REQ_W]);
      record.meta_line = stencil.meta_line;
      record.tile_slot = stencil.tile_slot;
      record.data = {96'd0, stencil.data};
      record.mask = stencil.mask;
      record.addr = {stencil.addr, 2'b00};
      record.surface = stencil.surface;
      record.id = stencil.id;
      record.op = stencil.op;
      record.plane = 1'b1;
    end
    return record;
  endfunction

  // Output check: an access is taken when stop is low
  always @(posedge clk) begin
    if (rst_sync_n && !stop) begin
      for (int index = 0; index < 4; index++) begin
        if (plane_valid[index]) begin
          plane_req_t got;
          sent_t entry;
          logic stencil;
          logic [511:0] v;
          plane_req_t want;
          logic [1:0] want_channel;
          got = port_record(index);
          if (expected_planes.size() == 0) begin
            $error("unexpected plane access %0d id %h", index, got.id);
            errors++;
            continue;
          end
          entry = expected_planes.pop_front();
          stencil = expected_is_stencil.pop_front();
          v = vectors[entry.record];
          want.id = 16'(entry.record);
          want.op = entry.op[1:0];
          want.surface = v[463:460];
          want.plane = stencil;
          if (stencil) begin
            want.addr = v[411:372];
            want.meta_line = v[451:418];
            want.tile_slot = v[459:452];
            want.mask = entry.stencil_mask;
            want.data = {96'd0, entry.stencil};
            want_channel = v[369:368];
          end else begin
            want.addr = v[319:280];
            want.meta_line = v[359:326];
            want.tile_slot = v[367:360];
            want.mask = entry.depth_mask;
            want.data = entry.depth;
            want_channel = v[277:276];
          end
          if (index != 2 * (index / 2) + int'(stencil)) begin
            $error("plane access of record %0d on index %0d", entry.record, index);
            errors++;
          end
          if (got !== want || plane_channel[2 * index +: 2] !== want_channel) begin
            $error("record %0d plane %0d: got %h channel %0d, expected %h channel %0d",
                   entry.record, stencil, got, plane_channel[2 * index +: 2], want, want_channel);
            errors++;
          end
          checked++;
        end
      end
    end
  end

  ring_packet_t response;

  initial begin
    string vector_file;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/address_vectors.hex";
    $readmemh(vector_file, vectors);
    req_valid = 2'b00;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    stop = 1'b0;
    repeat (4) @(posedge clk);
    rst_sync_n <= 1'b1;
    @(posedge clk);
    if (req_ready !== 2'b00 && stop) $error("ready while stopped");

    // Registers and descriptors
    for (int s = 0; s < 16; s++) begin
      load_descriptor(20 * s);
    end
    expect_ring(1'b0, NODE_SWIZZLER, 10'h007, 32'd0, 32'd0, 1'b1, 1'b1);
    expect_ring(1'b0, NODE_SWIZZLER, 10'h080, 32'd0, 32'd0, 1'b1, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, 10'h201, 32'h1234, 32'd0, 1'b1, 1'b1);
    expect_ring(1'b0, 3'd6, 10'h000, 32'h55aa, 32'h55aa, 1'b0, 1'b0);
    expect_ring(1'b1, 3'd7, 10'h001, 32'h1, 32'h1, 1'b0, 1'b0);
    expect_ring(1'b0, NODE_TOP, 10'h000, 32'h77, 32'h77, 1'b0, 1'b0);

    // Traffic
    start_traffic = 1'b1;
    wait (next_record == RECORDS);
    drive_extra = 1'b1;
    wait (extra_ops == 40);
    repeat (40) @(posedge clk);
    if (expected_planes.size() != 0) begin
      $error("%0d plane accesses never appeared", expected_planes.size());
      errors++;
    end
    expect_ring(1'b0, NODE_SWIZZLER, 10'h200, 32'd0, 32'd30, 1'b0, 1'b1);
    expect_ring(1'b1, NODE_SWIZZLER, 10'h200, 32'd9, 32'd9, 1'b0, 1'b1);
    expect_ring(1'b0, NODE_SWIZZLER, 10'h200, 32'd0, 32'd0, 1'b0, 1'b1);

    if (checked < 500) begin
      $error("only %0d plane accesses checked", checked);
      errors++;
    end
    $display("checked %0d plane accesses, %0d errors", checked, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
