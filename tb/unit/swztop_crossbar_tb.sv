// Unit test of the crossbar, credit FIFOs and stop rule
module swztop_crossbar_tb;

  import esinor_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic [3:0] plane_valid = '0;
  logic [7:0] plane_channel = '0;
  logic [1:0][DEPTH_REQ_W-1:0] plane_depth_data;
  logic [1:0][STENCIL_REQ_W-1:0] plane_stencil_data;
  logic stop;
  logic [3:0] req_valid;
  logic [3:0][PLANE_REQ_W-1:0] req_data;
  logic [3:0][1:0] credit_return = '0;
  logic [3:0][7:0] credits;

  int errors = 0;
  int cycle = 0;
  int phase = 0;
  int serial = 0;
  logic [PLANE_REQ_W-1:0] expected [4][$];
  int outstanding [4] = '{0, 0, 0, 0};
  int held [4] = '{0, 0, 0, 0};
  int received [4] = '{0, 0, 0, 0};
  int phase_received = 0;
  int phase_cycles = 0;
  int stop_cycles = 0;
  int return_rate = 3;

  always #1 clk = ~clk;

  esinor_crossbar dut (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .plane_valid   (plane_valid),
    .plane_channel (plane_channel),
    .plane_depth_data   (plane_depth_data),
    .plane_stencil_data (plane_stencil_data),
    .stop          (stop),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .credit_return (credit_return),
    .credits       (credits)
  );

  // Source: a new batch whenever the last one was taken. Phase 0 spreads
  // four accesses over four channels, phase 1 sends all four to channel 2,
  // phase 2 is random, phase 3 is random with slow credit returns.
  function automatic logic [PLANE_REQ_W-1:0] access_word(input int number);
    logic [PLANE_REQ_W-1:0] word;
    for (int part = 0; part < PLANE_REQ_W; part += 32) begin
      word[part +: 32] = $urandom;
    end
    word[31:0] = number;
    return word;
  endfunction

  // The record that the channel must get for access index, with the plane
  // bit, the low address bits and the stencil's upper data bits tied
  function automatic plane_req_t sent_record(input int index);
    depth_req_t depth;
    stencil_req_t stencil;
    depth = plane_depth_data[index / 2];
    stencil = plane_stencil_data[index / 2];
    if (index % 2 == 0) begin
      return {depth.meta_line, depth.tile_slot, depth.data, depth.mask, depth.addr, 4'h0,
              depth.surface, depth.id, depth.op, 1'b0};
    end
    return {stencil.meta_line, stencil.tile_slot, 96'd0, stencil.data, stencil.mask, stencil.addr, 2'b00,
            stencil.surface, stencil.id, stencil.op, 1'b1};
  endfunction

  // Outputs are sampled on the falling edge, stimulus changes after the
  // rising edge, so neither side races the design's flops.
  logic stop_seen = 1'b0;
  int returning [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_sync_n) begin
      cycle++;
      if (stop_seen) stop_cycles++;
      if (!stop_seen) begin
        for (int index = 0; index < 4; index++) begin
          if (plane_valid[index]) begin
            expected[plane_channel[2 * index +: 2]].push_back(sent_record(index));
          end
        end
        for (int index = 0; index < 4; index++) begin
          logic [1:0] channel;
          case (phase)
            0: channel = 2'(index + cycle);
            1: channel = 2'd2;
            default: channel = 2'($urandom);
          endcase
          plane_valid[index] <= (phase < 2) ? 1'b1 : (phase < 4) && ($urandom % 3 != 0);
          plane_channel[2 * index +: 2] <= channel;
          if (index % 2 == 0) plane_depth_data[index / 2] <= DEPTH_REQ_W'(access_word(serial + index));
          else plane_stencil_data[index / 2] <= STENCIL_REQ_W'(access_word(serial + index));
        end
        serial += 4;
      end
      for (int channel = 0; channel < 4; channel++) begin
        int giving;
        giving = $urandom % (return_rate + 1);
        if (giving > outstanding[channel] - held[channel] - returning[channel]) begin
          giving = outstanding[channel] - held[channel] - returning[channel];
        end
        credit_return[channel] <= 2'(giving);
      end
    end
  end

  // Channels: check each request and the credit count
  always @(negedge clk) begin
    stop_seen = stop;
    for (int channel = 0; channel < 4; channel++) begin
      held[channel] += returning[channel];
      returning[channel] = credit_return[channel];
      if (req_valid[channel]) begin
        logic [PLANE_REQ_W-1:0] want;
        received[channel]++;
        if (channel == 2 || phase != 1) phase_received++;
        outstanding[channel]++;
        if (expected[channel].size() == 0) begin
          $error("channel %0d: request %h that was never written", channel, req_data[channel][31:0]);
          errors++;
        end else begin
          want = expected[channel].pop_front();
          if (req_data[channel] !== want) begin
            $error("channel %0d: got %h, expected %h", channel, req_data[channel][31:0], want[31:0]);
            errors++;
          end
        end
      end
      if (outstanding[channel] - held[channel] > WINDOW_DEPTH) begin
        $error("channel %0d holds %0d requests", channel, outstanding[channel] - held[channel]);
        errors++;
      end
      if (rst_sync_n && credits[channel] != 8'(WINDOW_DEPTH - (outstanding[channel] - held[channel]))) begin
        $error("channel %0d: CREDITS %0d, expected %0d", channel, credits[channel],
               WINDOW_DEPTH - (outstanding[channel] - held[channel]));
        errors++;
      end
    end
  end

  // Stop rule: while stop is low, every FIFO has room for four more accesses
  for (genvar channel = 0; channel < 4; channel++) begin : g_check
    always @(negedge clk) begin
      if (rst_sync_n) begin
        if (!stop && dut.g_queue[channel].u_queue.count_q > 4) begin
          $error("channel %0d FIFO holds %0d with stop low", channel, dut.g_queue[channel].u_queue.count_q);
          errors++;
        end
        if (dut.g_queue[channel].u_queue.count_q > 8) begin
          $error("channel %0d FIFO overflow", channel);
          errors++;
        end
      end
    end
  end

  task automatic run_phase(input int number, input int cycles, input real least_rate, input string name);
    int start_received;
    phase = number;
    repeat (20) @(posedge clk);
    start_received = phase_received;
    repeat (cycles) @(posedge clk);
    $display("%s: %0.2f accesses per cycle", name, real'(phase_received - start_received) / cycles);
    if (real'(phase_received - start_received) / cycles < least_rate) begin
      $error("%s rate below %0.2f", name, least_rate);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_sync_n <= 1'b1;
    @(posedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      if (credits[channel] != 8'(WINDOW_DEPTH)) begin
        $error("credits after reset %0d", credits[channel]);
        errors++;
      end
    end
    run_phase(0, 400, 3.9, "spread");
    run_phase(1, 400, 0.95, "hotspot");
    run_phase(2, 400, 1.0, "random");
    return_rate = 1;
    run_phase(2, 400, 0.0, "random, slow release");
    return_rate = 3;
    phase = 4;
    repeat (200) @(posedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      if (expected[channel].size() != 0) begin
        $error("channel %0d: %0d requests never sent", channel, expected[channel].size());
        errors++;
      end
    end
    $display("%0d stop cycles of %0d; received %0d %0d %0d %0d", stop_cycles, cycle,
             received[0], received[1], received[2], received[3]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
