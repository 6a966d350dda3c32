// Unit test of the ring crossing and the reset controller, with the top's ring around it
module swztop_ring_tb;

  import esinor_pkg::*;

  // +ring_half_ps swaps in another ring_clk, to check the handshake at
  // clock ratios other than the specified one
  int CLK_HALF_PS = 417;
  int RING_HALF_PS = 5000;
  int RESET_PS = 30000;
  int POWER_UP_PS = 80000;
  logic powered = 1'b0;
  localparam logic [31:0] CREDIT_VALUE = 32'h40_3f_40_02;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;

  logic top_rst_sync_n;
  logic swizzler_rst_sync_n;
  logic [3:0] channel_rst_sync_n;
  logic cdc_core_active;
  logic cdc_core_clear;
  logic cdc_ring_active;
  logic cdc_ring_clear;

  logic inbound_valid;
  logic inbound_ready;
  logic [47:0] inbound_data;
  logic [5:0] hop_valid;
  logic [5:0] hop_ready;
  logic [5:0][47:0] hop_data;

  int errors = 0;
  int responses = 0;
  int lost = 0;
  ring_packet_t in_flight [$];
  logic accepting = 1'b1;

  // Clocks with a random phase between them
  initial begin
    if ($value$plusargs("ring_half_ps=%d", RING_HALF_PS)) begin
      RESET_PS = 6 * (RING_HALF_PS > CLK_HALF_PS ? RING_HALF_PS : CLK_HALF_PS);
      POWER_UP_PS = 16 * (RING_HALF_PS > CLK_HALF_PS ? RING_HALF_PS : CLK_HALF_PS);
    end
    #($urandom % (2 * RING_HALF_PS));
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  always #(CLK_HALF_PS) clk = ~clk;

  // The top's ring: crossing, top node, five partition nodes
  esinor_reset_ctrl u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .top_rst_sync_n      (top_rst_sync_n),
    .swizzler_rst_sync_n (swizzler_rst_sync_n),
    .channel_rst_sync_n  (channel_rst_sync_n),
    .cdc_core_active     (cdc_core_active),
    .cdc_core_clear      (cdc_core_clear),
    .cdc_ring_active     (cdc_ring_active),
    .cdc_ring_clear      (cdc_ring_clear)
  );

  esinor_ring_cdc u_ring_cdc (
    .clk                 (clk),
    .core_active         (cdc_core_active),
    .core_clear          (cdc_core_clear),
    .ring_clk            (ring_clk),
    .ring_active         (cdc_ring_active),
    .ring_clear          (cdc_ring_clear),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_data       (ring_out_data),
    .core_out_valid      (inbound_valid),
    .core_out_ready      (inbound_ready),
    .core_out_data       (inbound_data),
    .core_in_valid       (hop_valid[5]),
    .core_in_ready       (hop_ready[5]),
    .core_in_data        (hop_data[5])
  );

  esinor_top_regs u_regs (
    .clk           (clk),
    .rst_sync_n    (cdc_core_active),
    .cfg_in_valid  (inbound_valid),
    .cfg_in_ready  (inbound_ready),
    .cfg_in_data   (inbound_data),
    .cfg_out_valid (hop_valid[0]),
    .cfg_out_ready (hop_ready[0]),
    .cfg_out_data  (hop_data[0]),
    .credits       (CREDIT_VALUE)
  );

  // Requests sent to each partition node, in order. A reset may lose some,
  // but a node never performs one twice or one that was never sent.
  ring_packet_t sent_to [1:5][$];
  int performed = 0;

  for (genvar node = 1; node <= 5; node++) begin : g_node
    logic [9:0] address;
    logic access_valid;
    logic access_write;
    logic [31:0] access_write_data;

    always @(posedge clk) begin
      if (powered && access_valid) begin
        logic found;
        found = 1'b0;
        while (!found && sent_to[node].size() != 0) begin
          ring_packet_t head;
          head = sent_to[node].pop_front();
          found = (head.address == address) && (head.write == access_write) && (head.data == access_write_data);
        end
        if (!found) begin
          $error("node %0d performed an access that was not sent, or twice", node);
          errors++;
        end
        performed++;
      end
    end

    esinor_ring_node u_node (
      .clk               (clk),
      .rst_sync_n        (node == 5 ? swizzler_rst_sync_n : channel_rst_sync_n[node - 1]),
      .node_id           (3'(node)),
      .cfg_in_valid      (hop_valid[node - 1]),
      .cfg_in_ready      (hop_ready[node - 1]),
      .cfg_in_data       (hop_data[node - 1]),
      .cfg_out_valid     (hop_valid[node]),
      .cfg_out_ready     (hop_ready[node]),
      .cfg_out_data      (hop_data[node]),
      .access_valid      (access_valid),
      .access_write      (access_write),
      .access_address    (address),
      .access_write_data (access_write_data),
      .access_read_data  ({3'(node), address, 19'h5a5a5}),
      .access_error      (address[9] & address[8])
    );
  end

  // Expected response of a request packet
  function automatic ring_packet_t answer(input ring_packet_t request);
    ring_packet_t result;
    logic error;
    result = request;
    if (request.response || request.node > 3'd5) return result;
    if (request.node == NODE_TOP) error = (request.address != 10'd0);
    else error = request.address[9] & request.address[8];
    result.response = 1'b1;
    result.error = error;
    if (error) result.data = '0;
    else if (!request.write) result.data = (request.node == NODE_TOP) ? CREDIT_VALUE : {request.node, request.address, 19'h5a5a5};
    return result;
  endfunction

  function automatic ring_packet_t random_packet();
    ring_packet_t packet;
    packet.error = 1'b0;
    packet.response = ($urandom % 16 == 0);
    packet.write = $urandom;
    packet.node = $urandom;
    packet.address = ($urandom % 4 == 0) ? 10'h300 | 10'($urandom) : 10'($urandom % 8);
    packet.data = $urandom;
    return packet;
  endfunction

  // Ring-side driver and monitor. Ports change on the falling edge of
  // ring_clk; a handshake seen there completes on the next rising edge.
  logic in_armed = 1'b0;
  logic out_armed = 1'b0;
  ring_packet_t out_seen;

  always @(negedge ring_clk) begin
    if (in_armed) begin
      ring_packet_t sent;
      sent = ring_in_data;
      in_flight.push_back(sent);
      ring_in_valid = 1'b0;
    end
    if (out_armed) begin
      ring_packet_t want;
      if (in_flight.size() == 0) begin
        $error("response %h with no request in flight", out_seen);
        errors++;
      end else begin
        want = answer(in_flight.pop_front());
        if (out_seen !== want) begin
          $error("response %h, expected %h", out_seen, want);
          errors++;
        end
        responses++;
      end
    end
    if (!ring_in_valid && accepting && ($urandom % 2 == 0)) begin
      ring_in_data = random_packet();
      ring_in_valid = 1'b1;
    end
    ring_out_ready = ($urandom % 4 != 0);

    // Requests in flight are lost once the ring side is in reset
    if (!cdc_ring_active) begin
      lost += in_flight.size();
      in_flight.delete();
    end
    in_armed = ring_in_valid && ring_in_ready;
    if (in_armed) begin
      ring_packet_t sent;
      sent = ring_in_data;
      if (!sent.response && sent.node >= 3'd1 && sent.node <= 3'd5) sent_to[sent.node].push_back(sent);
    end
    out_armed = ring_out_valid && ring_out_ready;
    out_seen = ring_out_data;
  end

  // The ports stay idle while either side of the crossing is in reset
  always @(negedge ring_clk) begin
    if (!cdc_ring_active && (ring_in_ready || ring_out_valid)) begin
      $error("ring port active while the ring side is in reset");
      errors++;
    end
  end

  // The ring side follows the core side into reset within three ring_clk
  // cycles and the synchronizers. With +late_sync (the synchronizer model of
  // tb/unit/swztop_jitter.f) each synchronizer on the way may take one cycle
  // more, one of each clock.
  int lag = 0;
  bit late_sync = $test$plusargs("late_sync");

  always @(negedge clk) begin
    if (!cdc_core_active && cdc_ring_active) lag += 2 * CLK_HALF_PS;
    else lag = 0;
    if (lag > 6 * RING_HALF_PS + 10 * CLK_HALF_PS + (late_sync ? 2 * RING_HALF_PS + 2 * CLK_HALF_PS : 0)) begin
      $error("core side in reset while the ring side runs");
      errors++;
    end
  end

  // Responses that the ring side still sends before it sees the reset are
  // taken as usual.
  task automatic apply_reset(input int kind, input int length_ps);
    case (kind)
      0: rst_n = 1'b0;
      1: ring_rst_n = 1'b0;
      default: begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
    endcase
    #(length_ps);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  // Wait until everything sent has come back
  task automatic drain();
    int waited;
    accepting = 1'b0;
    waited = 0;
    while ((in_flight.size() != 0 || ring_in_valid) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 200) begin
      $error("%0d responses missing", in_flight.size());
      errors++;
    end
    accepting = 1'b1;
  endtask

  initial begin
    // Power-up reset, both together, at the minimum length
    #(POWER_UP_PS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    powered = 1'b1;
    repeat (20) @(negedge ring_clk);
    drain();

    // Traffic without resets, so that every clock ratio checks enough responses
    repeat (400) @(negedge ring_clk);
    drain();

    // Each kind of reset at each clk cycle of a transfer: the request enters
    // on a ring_clk edge and comes back about five ring_clk cycles later.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 64; offset++) begin
        @(negedge ring_clk);
        while (!in_armed) @(negedge ring_clk);
        #(offset * 2 * CLK_HALF_PS + $urandom % 800);
        apply_reset(kind, RESET_PS + $urandom % 3000);
        repeat (2 + $urandom % 6) @(negedge ring_clk);
      end
      drain();
    end

    // A second reset soon after the first, while the crossing is still
    // coming out of the first one
    for (int round = 0; round < 60; round++) begin
      int kind;
      kind = $urandom % 3;
      repeat (3) @(negedge ring_clk);
      apply_reset(kind, RESET_PS);
      #($urandom % (8 * RING_HALF_PS + 60 * CLK_HALF_PS));
      apply_reset((kind + 1 + $urandom % 2) % 3, RESET_PS);
    end
    drain();

    // Overlapping resets in either order
    for (int round = 0; round < 20; round++) begin
      repeat (3) @(negedge ring_clk);
      #($urandom % 10000);
      if (round % 2 == 0) rst_n = 1'b0;
      else ring_rst_n = 1'b0;
      #($urandom % 20000);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_PS);
      if ($urandom % 2 == 0) rst_n = 1'b1;
      else ring_rst_n = 1'b1;
      #($urandom % 20000);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
    end
    drain();

    $display("%0d responses checked, %0d requests lost to resets, %0d accesses performed", responses, lost, performed);
    if (responses < 300) begin
      $error("too few responses");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("watchdog");
    $finish;
  end

endmodule
