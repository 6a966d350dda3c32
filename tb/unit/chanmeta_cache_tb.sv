// Unit testbench of the channel metadata cache
`timescale 1ns/1ps

module chanmeta_cache_tb;

  import esinor_pkg::*;

  localparam int DEPTH = esinor_pkg::WINDOW_DEPTH;
  localparam int EW = $clog2(DEPTH);
  localparam logic [1:0] CHANNEL = 2'd2;
  localparam logic [2:0] NODE = 3'd3;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #0.5 clk = ~clk;

  // Design under test
  logic lookup_valid = 1'b0;
  logic [EW-1:0] lookup_entry = '0;
  logic [1:0] lookup_op = '0;
  logic [39:6] lookup_line = '0;
  logic [7:0] lookup_tile = '0;
  logic resolve_valid;
  logic [EW-1:0] resolve_entry;
  logic [1:0] resolve_state;
  logic meta_ar_valid;
  logic meta_ar_ready = 1'b0;
  logic [39:0] meta_ar_addr;
  logic [25:0] meta_ar_index;
  logic meta_r_valid = 1'b0;
  logic [25:0] meta_r_index = '0;
  logic [255:0] meta_r_data = '0;
  logic [1:0] meta_r_resp = '0;
  logic meta_r_last = 1'b0;
  logic meta_aw_valid;
  logic meta_aw_ready = 1'b0;
  logic [39:0] meta_aw_addr;
  logic meta_w_valid;
  logic meta_w_ready = 1'b0;
  logic [255:0] meta_w_data;
  logic meta_w_last;
  logic meta_b_valid = 1'b0;
  logic [1:0] meta_b_resp = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [47:0] cfg_in_data = '0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [47:0] cfg_out_data;
  logic [16*32-1:0] depth_clear;
  logic [16*8-1:0] stencil_clear;
  logic core_idle;
  logic [EW:0] window_count;
  logic [15:0] write_error_count = '0;

  esinor_chan_meta dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .channel_index(CHANNEL),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_op(lookup_op),
    .lookup_line(lookup_line),
    .lookup_tile(lookup_tile),
    .resolve_valid(resolve_valid),
    .resolve_entry(resolve_entry),
    .resolve_state(resolve_state),
    .meta_ar_valid(meta_ar_valid),
    .meta_ar_ready(meta_ar_ready),
    .meta_ar_addr(meta_ar_addr),
    .meta_ar_index(meta_ar_index),
    .meta_r_valid(meta_r_valid),
    .meta_r_index(meta_r_index),
    .meta_r_data(meta_r_data),
    .meta_r_resp(meta_r_resp),
    .meta_r_last(meta_r_last),
    .meta_aw_valid(meta_aw_valid),
    .meta_aw_ready(meta_aw_ready),
    .meta_aw_addr(meta_aw_addr),
    .meta_w_valid(meta_w_valid),
    .meta_w_ready(meta_w_ready),
    .meta_w_data(meta_w_data),
    .meta_w_last(meta_w_last),
    .meta_b_valid(meta_b_valid),
    .meta_b_resp(meta_b_resp),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .core_idle(core_idle),
    .window_count(window_count),
    .write_error_count(write_error_count)
  );

  // Bookkeeping
  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  int max_latency = 100;
  int min_latency = 20;
  int slow_memory = 0;

  logic [511:0] memory_line [logic [33:0]];
  logic [511:0] model_line [logic [33:0]];
  bit entry_busy [DEPTH];
  logic [1:0] entry_expected [DEPTH];
  longint entry_sent [DEPTH];
  int entry_latency [DEPTH];
  int last_entry;
  int outstanding = 0;
  int resolved = 0;
  int fills = 0;
  int writebacks = 0;
  int last_latency = 0;

  assign core_idle = (outstanding == 0) & ~lookup_valid;
  assign window_count = (EW + 1)'(outstanding);

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL [cycle %0d] %s", cycle, message);
  endfunction

  function automatic logic [33:0] line_of(input logic [26:0] tag, input logic [4:0] set);
    return {tag, set, CHANNEL};
  endfunction

  // First touch of a line gives it random tile states, in memory and model alike
  function automatic void touch(input logic [33:0] line);
    logic [511:0] content;
    if (!model_line.exists(line)) begin
      for (int i = 0; i < 16; i++) begin
        content[32*i +: 32] = $urandom();
      end
      model_line[line] = content;
      memory_line[line] = content;
    end
  endfunction

  function automatic void preset(input logic [33:0] line, input logic [1:0] state);
    logic [511:0] content;
    for (int i = 0; i < 256; i++) begin
      content[2*i +: 2] = state;
    end
    model_line[line] = content;
    memory_line[line] = content;
  endfunction

  function automatic int free_entry();
    int start;
    start = $urandom_range(DEPTH - 1);
    for (int i = 0; i < DEPTH; i++) begin
      if (!entry_busy[(start + i) % DEPTH]) begin
        return (start + i) % DEPTH;
      end
    end
    return -1;
  endfunction

  // Lookup driver: the reference state is taken in insert order
  task automatic send(input logic [1:0] op, input logic [33:0] line, input logic [7:0] tile);
    int entry;
    logic [1:0] state;
    entry = free_entry();
    while (entry < 0) begin
      @(posedge clk);
      entry = free_entry();
    end
    touch(line);
    state = model_line[line][2*tile +: 2];
    case (op)
      ACC_WRITE: model_line[line][2*tile +: 2] = TILE_EXPANDED;
      ACC_CLEAR: model_line[line][2*tile +: 2] = TILE_CLEAR;
      default: ;
    endcase
    entry_busy[entry] = 1'b1;
    last_entry = entry;
    entry_expected[entry] = (state == 2'd3) ? TILE_COMPRESSED : state;
    outstanding++;
    lookup_valid <= 1'b1;
    lookup_entry <= EW'(entry);
    lookup_op <= op;
    lookup_line <= line;
    lookup_tile <= tile;
    @(posedge clk);
    lookup_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (outstanding != 0 && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d lookups never resolved", outstanding));
    end
  endtask

  // White-box checks of the overlay: no allocation without a free entry
  int overlay_full_cycles = 0;
  int room_stalls = 0;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (dut.u_overlay.update_valid && !dut.u_overlay.search_hit && (&dut.u_overlay.valid_q)) begin
        fail("overlay allocation with no free entry");
      end
      if (&dut.u_overlay.valid_q) overlay_full_cycles++;
      if (dut.candidate_valid && dut.candidate_hit && !dut.overlay_room && dut.candidate.op != ACC_READ) begin
        room_stalls++;
      end
    end
  end

  // Cycle of the last fill beat and of the first resolve after it
  longint fill_done_cycle = 0;
  longint first_after_fill = 0;

  always @(posedge clk) begin
    if (rst_sync_n && meta_r_valid && meta_r_last) begin
      fill_done_cycle = cycle;
      first_after_fill = 0;
    end else if (rst_sync_n && resolve_valid && first_after_fill == 0 && fill_done_cycle != 0) begin
      first_after_fill = cycle;
    end
  end

  // Resolve checker. Latency counts from the cycle in which the lookup is
  // presented to the cycle in which its resolve is presented.
  always @(posedge clk) begin
    if (rst_sync_n && lookup_valid) begin
      entry_sent[lookup_entry] = cycle;
    end
    if (rst_sync_n && resolve_valid) begin
      if (!entry_busy[resolve_entry]) begin
        fail($sformatf("resolve of idle entry %0d", resolve_entry));
      end else begin
        if (resolve_state !== entry_expected[resolve_entry]) begin
          fail($sformatf("entry %0d resolved state %0d, expected %0d", resolve_entry, resolve_state,
                         entry_expected[resolve_entry]));
        end
        last_latency = int'(cycle - entry_sent[resolve_entry]);
        entry_latency[resolve_entry] = last_latency;
        entry_busy[resolve_entry] = 1'b0;
        outstanding--;
        resolved++;
      end
    end
  end

  // Metadata memory: fills
  typedef struct {
    logic [39:0] addr;
    logic [25:0] index;
    longint due;
  } read_t;

  read_t reads [$];
  bit writeback_open [logic [33:0]];
  int r_beat = 0;
  read_t r_current;
  bit hold_fills = 1'b0;
  bit steady_beats = 1'b0;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (meta_ar_valid && meta_ar_ready) begin
        read_t request;
        logic [33:0] line;
        line = meta_ar_addr[39:6];
        if (meta_ar_addr[4:0] != 5'd0) fail($sformatf("fill address %h not beat aligned", meta_ar_addr));
        if (meta_ar_addr[7:6] != CHANNEL) fail($sformatf("fill address %h of another channel", meta_ar_addr));
        if (writeback_open.exists(line)) fail($sformatf("fill of line %h before its write-back response", line));
        foreach (reads[i]) begin
          if (reads[i].addr[39:6] == line) fail($sformatf("second fill of line %h", line));
        end
        if (r_beat != 0 && r_current.addr[39:6] == line) fail($sformatf("second fill of line %h", line));
        touch(line);
        request.addr = meta_ar_addr;
        request.index = meta_ar_index;
        request.due = cycle + $urandom_range(min_latency, max_latency);
        reads.push_back(request);
        fills++;
      end
      meta_ar_ready <= (slow_memory != 0) ? ($urandom_range(3) == 0) : ($urandom_range(1) == 0);

      meta_r_valid <= 1'b0;
      meta_r_last <= 1'b0;
      if (r_beat == 0 && !hold_fills) begin
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].due <= cycle) begin
            r_current = reads[i];
            reads.delete(i);
            r_beat = 1;
            break;
          end
        end
      end
      if (r_beat != 0 && (steady_beats || $urandom_range(3) != 0)) begin
        logic half;
        half = r_current.addr[5] ^ (r_beat == 2);
        meta_r_valid <= 1'b1;
        meta_r_index <= r_current.index;
        meta_r_data <= memory_line[r_current.addr[39:6]][256*half +: 256];
        meta_r_last <= r_beat == 2;
        r_beat = (r_beat == 2) ? 0 : 2;
      end
    end
  end

  // Metadata memory: write-backs
  logic [39:0] aw_queue [$];
  int b_latency_plan [$];
  longint b_due [$];
  logic [33:0] b_line [$];
  int w_beat = 0;
  logic [255:0] w_low;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (meta_aw_valid && meta_aw_ready) begin
        if (meta_aw_addr[5:0] != 6'd0) fail($sformatf("write-back address %h not line aligned", meta_aw_addr));
        if (meta_aw_addr[7:6] != CHANNEL) fail($sformatf("write-back address %h of another channel", meta_aw_addr));
        aw_queue.push_back(meta_aw_addr);
        writeback_open[meta_aw_addr[39:6]] = 1'b1;
        writebacks++;
      end
      if (meta_w_valid && meta_w_ready) begin
        if (aw_queue.size() == 0) begin
          fail("write-back data before its address");
        end else if (w_beat == 0) begin
          if (meta_w_last) fail("write-back last on the first beat");
          w_low = meta_w_data;
          w_beat = 1;
        end else begin
          logic [33:0] line;
          if (!meta_w_last) fail("write-back without last on the second beat");
          line = aw_queue.pop_front()[39:6];
          memory_line[line] = {meta_w_data, w_low};
          if (b_latency_plan.size() != 0) begin
            b_due.push_back(cycle + b_latency_plan.pop_front());
          end else begin
            b_due.push_back(cycle + $urandom_range(min_latency, max_latency));
          end
          b_line.push_back(line);
          w_beat = 0;
        end
      end
      meta_aw_ready <= $urandom_range(1) == 0;
      meta_w_ready <= $urandom_range(2) != 0;

      meta_b_valid <= 1'b0;
      if (b_due.size() != 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        writeback_open.delete(b_line.pop_front());
        meta_b_valid <= 1'b1;
      end
    end
  end

  // Register ring
  logic [47:0] ring_responses [$];

  always @(posedge clk) begin
    if (rst_sync_n && cfg_out_valid && cfg_out_ready) begin
      ring_responses.push_back(cfg_out_data);
    end
  end

  task automatic ring_send(input logic write, input logic [2:0] node, input logic [9:0] address,
                           input logic [31:0] data);
    cfg_in_valid <= 1'b1;
    cfg_in_data <= {1'b0, 1'b0, write, node, address, data};
    @(posedge clk);
    while (!cfg_in_ready) @(posedge clk);
    cfg_in_valid <= 1'b0;
  endtask

  task automatic ring_receive(output logic [47:0] packet);
    int limit;
    limit = 0;
    while (ring_responses.size() == 0 && limit < 200) begin
      @(posedge clk);
      limit++;
    end
    if (ring_responses.size() == 0) begin
      fail("no ring response");
      packet = '0;
    end else begin
      packet = ring_responses.pop_front();
    end
  endtask

  task automatic flush();
    logic [47:0] packet;
    ring_send(1'b1, NODE, 10'h020, 32'h1);
    ring_receive(packet);
    wait_flush();
  endtask

  // Busy must stay set until every lookup has resolved
  task automatic wait_flush();
    logic [47:0] packet;
    int polls;
    polls = 0;
    do begin
      idle(8);
      ring_send(1'b0, NODE, 10'h020, 32'h0);
      ring_receive(packet);
      polls++;
    end while (packet[0] && polls < 2000);
    if (packet[0]) fail("flush never finished");
    if (outstanding != 0) fail($sformatf("flush finished with %0d lookups unresolved", outstanding));
  endtask

  // After a flush every line in memory must hold the reference states
  task automatic check_memory();
    foreach (model_line[line]) begin
      if (memory_line[line] !== model_line[line]) begin
        for (int t = 0; t < 256; t++) begin
          if (memory_line[line][2*t +: 2] !== model_line[line][2*t +: 2]) begin
            fail($sformatf("line %h tile %0d holds %0d in memory, expected %0d", line, t,
                           memory_line[line][2*t +: 2], model_line[line][2*t +: 2]));
            break;
          end
        end
      end
    end
  endtask

  // Tests
  task automatic test_hit_miss();
    logic [33:0] line;
    int fills_before;
    line = line_of(27'h0001234, 5'd3);
    preset(line, TILE_EXPANDED);
    model_line[line][2*200 +: 2] = TILE_CLEAR;
    memory_line[line][2*200 +: 2] = TILE_CLEAR;
    send(ACC_READ, line, 8'd200);
    drain();
    if (fills != 1) fail($sformatf("first lookup made %0d fills", fills));
    idle(20);
    fills_before = fills;
    send(ACC_READ, line, 8'd200);
    drain();
    if (last_latency != 2) fail($sformatf("hit resolved after %0d cycles", last_latency));
    send(ACC_READ, line, 8'd5);
    send(ACC_WRITE, line, 8'd200);
    send(ACC_READ, line, 8'd200);
    drain();
    if (fills != fills_before) fail("hits made a fill");

    // hits to another set pass a miss that waits for its fill
    begin
      logic [33:0] other;
      int hits [4];
      other = line_of(27'h0005678, 5'd4);
      preset(other, TILE_EXPANDED);
      send(ACC_READ, other, 8'd0);
      drain();
      idle(4);
      send(ACC_READ, line_of(27'h0001235, 5'd3), 8'd0);
      for (int i = 0; i < 4; i++) begin
        send(ACC_READ, other, 8'(i + 1));
        hits[i] = last_entry;
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        if (entry_latency[hits[i]] != 2) begin
          fail($sformatf("hit %0d behind a miss resolved after %0d cycles", i, entry_latency[hits[i]]));
        end
      end
    end
  endtask

  task automatic test_merge();
    logic [33:0] line;
    line = line_of(27'h0000777, 5'd9);
    preset(line, TILE_CLEAR);
    // two writes to one clear tile wait on one fill: the older expands it
    send(ACC_WRITE, line, 8'd17);
    send(ACC_WRITE, line, 8'd17);
    send(ACC_READ, line, 8'd17);
    send(ACC_WRITE, line, 8'd18);
    send(ACC_READ, line, 8'd18);
    send(ACC_CLEAR, line, 8'd17);
    send(ACC_READ, line, 8'd17);
    send(ACC_READ, line, 8'd140);
    drain();
    if (fills != 1) fail($sformatf("merged misses made %0d fills", fills));
    // the fill takes eight macro writes after its last beat, then the oldest
    // waiter goes through the tag and resolve stages
    if (first_after_fill - fill_done_cycle > 12) begin
      fail($sformatf("first waiter resolved %0d cycles after the last fill beat, more than 12",
                     first_after_fill - fill_done_cycle));
    end
  endtask

  task automatic test_bypass();
    logic [33:0] line;
    line = line_of(27'h0000042, 5'd30);
    preset(line, TILE_CLEAR);
    send(ACC_READ, line, 8'd0);
    drain();
    idle(10);
    // one tile, back to back
    send(ACC_WRITE, line, 8'd64);
    send(ACC_READ, line, 8'd64);
    send(ACC_CLEAR, line, 8'd64);
    send(ACC_READ, line, 8'd64);
    send(ACC_WRITE, line, 8'd64);
    send(ACC_WRITE, line, 8'd64);
    // two tiles of one state word, back to back
    send(ACC_WRITE, line, 8'd96);
    send(ACC_WRITE, line, 8'd97);
    send(ACC_READ, line, 8'd96);
    send(ACC_READ, line, 8'd97);
    send(ACC_CLEAR, line, 8'd96);
    send(ACC_READ, line, 8'd97);
    send(ACC_READ, line, 8'd96);
    drain();
    idle(10);
    send(ACC_READ, line, 8'd96);
    send(ACC_READ, line, 8'd97);
    send(ACC_READ, line, 8'd64);
    drain();
  endtask

  task automatic test_evict();
    logic [33:0] lines [6];
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(27'(i + 1), 5'd12);
      preset(lines[i], TILE_CLEAR);
    end
    // dirty three lines of one set, so each later miss evicts a dirty line
    for (int i = 0; i < 3; i++) begin
      send(ACC_WRITE, lines[i], 8'(3 * i));
      send(ACC_WRITE, lines[i], 8'(3 * i + 200));
    end
    drain();
    for (int i = 3; i < 6; i++) begin
      send(ACC_WRITE, lines[i], 8'(i));
      send(ACC_READ, lines[0], 8'd0);
    end
    drain();
    if (writebacks == 0) fail("no write-back of a dirty victim");
    for (int i = 0; i < 6; i++) begin
      send(ACC_READ, lines[i], 8'(3 * i));
      send(ACC_READ, lines[i], 8'(i));
    end
    drain();
  endtask

  task automatic test_overlay_full();
    logic [33:0] lines [2];
    longint start;
    for (int j = 0; j < 2; j++) begin
      lines[j] = line_of(27'h0000101, 5'(j + 1));
      preset(lines[j], TILE_CLEAR);
      send(ACC_READ, lines[j], 8'd0);
    end
    drain();
    // every write changes another word of way 0, with no idle cycle, so
    // the overlay fills up and has to take the way from lookups
    start = cycle;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 16; i++) begin
        send(ACC_WRITE, lines[i % 2], 8'(32 * (i / 2) + round));
      end
    end
    for (int i = 0; i < 16; i++) begin
      send(ACC_READ, lines[i % 2], 8'(32 * (i / 2)));
      send(ACC_READ, lines[i % 2], 8'(32 * (i / 2) + 2));
    end
    drain();
    // 64 lookups, each changing a state or reading one back: the overlay
    // must keep up at 0.4 lookups a cycle or better
    if (cycle - start > 160) fail($sformatf("overlay sequence took %0d cycles, more than 160", cycle - start));
  endtask

  // The victim still has pending words in the overlay when it is chosen
  task automatic test_victim();
    logic [33:0] lines [3];
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_of(27'(i + 1), 5'd5);
      preset(lines[i], TILE_CLEAR);
    end
    send(ACC_READ, lines[0], 8'd1);
    drain();
    send(ACC_READ, lines[1], 8'd1);
    drain();
    idle(10);
    for (int i = 0; i < 7; i++) begin
      send(ACC_WRITE, lines[0], 8'(32 * i));
    end
    send(ACC_READ, lines[1], 8'd0);
    idle(1);
    send(ACC_READ, lines[2], 8'd0);
    send(ACC_READ, lines[0], 8'd0);
    send(ACC_READ, lines[0], 8'd96);
    drain();
    if (writebacks != 1) fail($sformatf("%0d write-backs, expected 1", writebacks));
  endtask

  task automatic test_random(input int count, input int lines_used);
    logic [33:0] lines [];
    lines = new[lines_used];
    for (int i = 0; i < lines_used; i++) begin
      lines[i] = line_of(27'($urandom_range(5)), 5'($urandom_range(3)));
    end
    for (int i = 0; i < count; i++) begin
      int which;
      logic [1:0] op;
      which = $urandom_range(lines_used - 1);
      op = 2'($urandom_range(2));
      send(op, lines[which], 8'($urandom_range(7) + 32 * $urandom_range(7)));
      if ($urandom_range(3) == 0) idle($urandom_range(3));
    end
    drain();
  endtask

  // Writes and clears over many words and lines, no idle cycle, fast memory
  task automatic test_storm(input int count);
    logic [33:0] lines [32];
    for (int i = 0; i < 32; i++) begin
      lines[i] = line_of(27'(i / 8 + 1), 5'(i % 8));
      preset(lines[i], (i % 3 == 0) ? TILE_COMPRESSED : TILE_CLEAR);
    end
    for (int i = 0; i < count; i++) begin
      int pick;
      logic [1:0] op;
      pick = $urandom_range(9);
      op = (pick < 5) ? ACC_WRITE : (pick < 8) ? ACC_CLEAR : ACC_READ;
      send(op, lines[$urandom_range(31)], 8'($urandom));
    end
    drain();
  endtask

  // Few sets, many words, every op changes a state: the overlay runs full
  // while miss-table work holds one way
  task automatic test_pressure(input int count);
    logic [33:0] lines [12];
    for (int i = 0; i < 12; i++) begin
      lines[i] = line_of(27'(i / 4 + 1), 5'(i % 4));
      preset(lines[i], TILE_CLEAR);
    end
    for (int i = 0; i < count; i++) begin
      int which;
      which = $urandom_range(11);
      send((model_line[lines[which]][0 +: 2] == TILE_CLEAR) ? ACC_WRITE : ACC_CLEAR, lines[which],
           8'({$urandom_range(7), 5'd0}));
    end
    drain();
  endtask

  // Way 1 holds seven pending words when a fill starts writing into way 1,
  // and writes to way 0 follow. The sweep moves the fill across the writes,
  // so in one round the overlay has one free entry while no word can drain.
  task automatic test_room();
    min_latency = 1;
    max_latency = 1;
    for (int round = 0; round < 10; round++) begin
      logic [33:0] x0;
      logic [33:0] a1;
      logic [33:0] b0;
      logic [33:0] y0;
      logic [33:0] f1;
      int fills_before;
      x0 = line_of(27'h100, 5'(3 * round));
      a1 = line_of(27'h101, 5'(3 * round));
      b0 = line_of(27'h102, 5'(3 * round + 1));
      y0 = line_of(27'h103, 5'(3 * round + 2));
      f1 = line_of(27'h104, 5'(3 * round + 2));
      preset(a1, TILE_CLEAR);
      preset(b0, TILE_CLEAR);
      // empty sets fill way 0 first
      send(ACC_READ, x0, 8'd0);
      drain();
      send(ACC_READ, a1, 8'd0);
      drain();
      send(ACC_READ, b0, 8'd0);
      drain();
      send(ACC_READ, y0, 8'd0);
      drain();
      idle(4);
      steady_beats = 1'b1;
      hold_fills = 1'b1;
      fills_before = fills;
      send(ACC_READ, f1, 8'd0);
      while (fills == fills_before) @(posedge clk);
      idle(4);
      for (int w = 0; w < 7; w++) begin
        if (w == round - 2) hold_fills = 1'b0;
        send(ACC_WRITE, a1, 8'(32 * w));
      end
      hold_fills = 1'b0;
      for (int w = 0; w < 4; w++) begin
        send(ACC_WRITE, b0, 8'(32 * w));
      end
      drain();
      steady_beats = 1'b0;
    end
  endtask

  // Two ways, least recently used replaced: after X Y X a miss evicts Y
  // A miss in the cycle after a hit that changes a tile of the least recently
  // used line (a write to a clear tile, or a CLEAR): recency is updated a cycle
  // late, so that line is the victim, and it must be written back although it
  // was clean when the miss was seen.
  task automatic test_hit_victim();
    logic [33:0] lines [3];
    int writebacks_before;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 3; i++) begin
        lines[i] = line_of(27'(16 * round + i + 60), 5'd23);
        preset(lines[i], (i == 0 && round % 2 == 0) ? TILE_CLEAR : TILE_EXPANDED);
      end
      send(ACC_READ, lines[0], 8'd1);
      drain();
      send(ACC_READ, lines[1], 8'd1);
      drain();
      idle(10);
      writebacks_before = writebacks;
      send((round % 2 == 0) ? ACC_WRITE : ACC_CLEAR, lines[0], 8'(40 + round));
      send(ACC_READ, lines[2], 8'd0);
      drain();
      if (writebacks != writebacks_before + 1) begin
        fail($sformatf("round %0d: %0d write-backs, expected the line changed just before the miss to be the dirty victim",
                       round, writebacks - writebacks_before));
      end
      send(ACC_READ, lines[0], 8'(40 + round));
      drain();
    end
  endtask

  task automatic test_lru();
    logic [33:0] lines [3];
    int fills_before;
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_of(27'(i + 40), 5'd20);
      preset(lines[i], TILE_EXPANDED);
    end
    for (int round = 0; round < 4; round++) begin
      send(ACC_READ, lines[round % 2], 8'd5);
      drain();
      send(ACC_READ, lines[1 - round % 2], 8'd5);
      drain();
      send(ACC_READ, lines[round % 2], 8'd5);
      drain();
      idle(2);
      send(ACC_READ, lines[2], 8'd5);
      drain();
      fills_before = fills;
      send(ACC_READ, lines[round % 2], 8'd9);
      drain();
      if (fills != fills_before) fail($sformatf("round %0d: the most recently used line was replaced", round));
      lines[2] = line_of(27'(round + 50), 5'd20);
      preset(lines[2], TILE_EXPANDED);
    end
    if (writebacks != 0) fail($sformatf("%0d write-backs of clean lines", writebacks));
  endtask

  // A flush that starts while lookups wait, with more lookups during it
  task automatic test_flush_busy();
    logic [33:0] lines [6];
    logic [47:0] packet;
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(27'(200 + i), 5'(i));
      preset(lines[i], TILE_CLEAR);
    end
    for (int i = 0; i < 6; i++) begin
      send(ACC_WRITE, lines[i], 8'(i));
    end
    ring_send(1'b1, NODE, 10'h020, 32'h1);
    for (int i = 0; i < 6; i++) begin
      send(ACC_READ, lines[i], 8'(i));
      send(ACC_CLEAR, lines[5 - i], 8'(i + 1));
    end
    ring_receive(packet);
    ring_send(1'b0, NODE, 10'h020, 32'h0);
    ring_receive(packet);
    if (!packet[0]) fail("not busy right after the flush command with lookups waiting");
    wait_flush();
    flush();
    check_memory();
  endtask

  // Two dirty victims wait for their responses in order, and the second
  // victim is wanted again at once: its fill waits for its own response.
  task automatic test_bwait();
    logic [33:0] lines [6];
    min_latency = 60;
    max_latency = 60;
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_of(27'(300 + i / 2), 5'(8 + i % 2));
      preset(lines[i], TILE_CLEAR);
    end
    // sets 8 and 9 each hold two dirty lines
    for (int i = 0; i < 4; i++) begin
      send(ACC_WRITE, lines[i], 8'd3);
    end
    drain();
    min_latency = 2;
    max_latency = 4;
    send(ACC_READ, lines[0], 8'd0);
    send(ACC_READ, lines[1], 8'd0);
    drain();
    // lines 2 and 3 are least recent in their sets; the second write-back
    // is answered long after the first
    b_latency_plan.push_back(20);
    b_latency_plan.push_back(120);
    send(ACC_READ, lines[4], 8'd0);
    idle(1);
    send(ACC_READ, lines[5], 8'd0);
    idle(1);
    send(ACC_READ, lines[3], 8'd3);
    send(ACC_READ, lines[2], 8'd3);
    drain();
    if (writebacks < 2) fail($sformatf("%0d write-backs, expected 2 or more", writebacks));
  endtask

  task automatic test_flush();
    logic [33:0] line;
    int fills_before;
    for (int i = 0; i < 4; i++) begin
      line = line_of(27'(100 + i), 5'(i * 7));
      preset(line, TILE_COMPRESSED);
      send(ACC_WRITE, line, 8'(i * 11));
      send(ACC_CLEAR, line, 8'(i * 11 + 1));
    end
    for (int i = 0; i < 2; i++) begin
      line = line_of(27'(110 + i), 5'd7);
      preset(line, TILE_CLEAR);
      send(ACC_WRITE, line, 8'(i));
    end
    drain();
    flush();
    check_memory();
    // both ways of set 7 are free again
    for (int i = 0; i < 2; i++) begin
      send(ACC_READ, line_of(27'(120 + i), 5'd7), 8'd0);
    end
    drain();
    // the cache is empty: every line misses again
    fills_before = fills;
    for (int i = 0; i < 4; i++) begin
      line = line_of(27'(100 + i), 5'(i * 7));
      send(ACC_READ, line, 8'(i * 11));
    end
    drain();
    if (fills != fills_before + 4) fail($sformatf("%0d fills after the flush, expected 4", fills - fills_before));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (3) @(posedge clk);

    case (test_name)
      "hit_miss": test_hit_miss();
      "merge": test_merge();
      "bypass": test_bypass();
      "evict": test_evict();
      "overlay": test_overlay_full();
      "victim": test_victim();
      "room": test_room();
      "lru": test_lru();
      "hit_victim": test_hit_victim();
      "bwait": test_bwait();
      "flush_busy": test_flush_busy();
      "pressure": begin
        min_latency = 1;
        max_latency = 4;
        test_pressure(3000);
      end
      "storm": begin
        min_latency = 2;
        max_latency = 6;
        test_storm(3000);
      end
      "flush": test_flush();
      "random": begin
        test_random(1500, 12);
        slow_memory = 1;
        min_latency = 2;
        max_latency = 8;
        test_random(1500, 24);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    flush();
    check_memory();
    idle(5);
    $display("chanmeta %s: %0d lookups, %0d fills, %0d write-backs, overlay full %0d cycles, %0d room stalls",
             test_name, resolved, fills, writebacks, overlay_full_cycles, room_stalls);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1, "TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
