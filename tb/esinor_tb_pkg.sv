// Reference, scoreboard and shared state of the top-level testbench
`timescale 1ns/1ps

package esinor_tb_pkg;

  import esinor_pkg::*;

  // Figures of the interface specification
  localparam int DEPTH_TILE_BYTES = 256;
  localparam int STENCIL_TILE_BYTES = 64;
  localparam int LATENCY_BOUND = 12;
  localparam int MAX_FAILS = 20;

  // Bench time and failures

  longint cycle = 0;
  longint ring_cycle = 0;
  int fail_count = 0;
  string test_name;

  // Pseudo-random numbers: xorshift64*, so runs repeat in every simulator whatever it does
  // with $urandom. Each process that draws has a generator of its own, seeded from the run's
  // seed and a hash of the process's name, because processes that wake on one edge run in
  // no set order.
  localparam int RANDOM_SEQUENCE = 0;
  localparam int RANDOM_HOLDS = 1;
  localparam int RANDOM_INTAKE = 2;
  localparam int RANDOM_RING = 3;
  localparam int RANDOM_MEMORY = 4;
  localparam int RANDOM_GENERATORS = RANDOM_MEMORY + 4;
  bit [63:0] random_state [RANDOM_GENERATORS] = '{default: 64'h9e37_79b9_7f4a_7c15};

  // Surface descriptors

  typedef struct packed {
    bit [39:0] depth_base;
    bit [39:0] stencil_base;
    bit [39:0] depth_meta;
    bit [39:0] stencil_meta;
    bit [15:0] pitch;
    bit tiling;
    bit [15:0] chan_mask;
    bit [15:0] bank_mask;
  } descriptor_t;

  // Register images, as software sees them
  bit [31:0] swizzler_registers [16][8] = '{default: '{default: 0}};
  bit [31:0] dropped_count = 0;
  bit [31:0] depth_clear [4][16] = '{default: '{default: 0}};
  bit [7:0] stencil_clear [4][16] = '{default: '{default: 0}};
  bit [31:0] write_errors [4] = '{default: 0};
  bit fill_error [4] = '{default: 0};

  // Address generation

  typedef struct packed {
    bit [39:0] addr;
    bit [1:0] channel;
    bit [39:0] meta;
    bit [7:0] tile_slot;
    bit [31:0] tile;
  } plane_address_t;

  // Memory images

  // The memory models write memory_bytes; reference_bytes follows intake order
  bit [7:0] memory_bytes [bit [39:0]];
  bit [7:0] reference_bytes [bit [39:0]];
  bit [31:0] memory_salt = 0;

  // Tile states, one 512-bit line image for each metadata line

  bit [511:0] line_state [bit [39:6]];
  bit [511:0] line_history [bit [39:6]] [$];
  int line_history_index [bit [39:6]];

  // Expected accesses

  class expected_access;
    int serial;
    int channel;
    bit write;
    bit memory;
    bit expansion;
    bit writeback;
    bit plane;
    bit [15:0] id;
    bit [3:0] surface;
    bit [39:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [40:0] tile_key;
    bit [255:0] beat_data [$];
    bit [31:0] beat_strobe [$];
    int beats_seen;
    bit [1:0] rsp_status;
    bit [127:0] rsp_data;
    bit read_error;
    bit issued;
    longint accept_cycle;
    longint valid_cycle;
    longint issue_cycle;
    bit measured;
  endclass

  expected_access unissued [4][$];
  expected_access awaiting_rsp [4][$];
  expected_access write_order [4][$];
  bit [255:0] w_beat_data [4][$];
  bit [31:0] w_beat_strobe [4][$];
  bit w_beat_last [4][$];
  longint w_beat_cycle [4][$];

  // Lines a channel may fetch: bit b set when an access wanted beat b
  bit [1:0] lines_wanted [4][bit [39:6]];

  int serial_count = 0;
  bit [15:0] next_request_id = 0;
  bit measuring = 0;
  bit stop_checking = 0;

  // Measurement
  longint measure_first_accept = 0;
  longint measure_last_accept = 0;
  int measure_quads = 0;
  longint measure_first_issue [4] = '{default: 0};
  longint measure_last_issue [4] = '{default: 0};
  int measure_issues [4] = '{default: 0};
  int latency_worst = 0;
  int latency_count = 0;
  int w_latency_worst = 0;
  int rsp_count = 0;
  int clear_rsp_count = 0;
  int expansion_count = 0;
  int writeback_count = 0;
  int fill_count = 0;
  int fill_error_count = 0;
  int read_error_count = 0;

  // Wait of one watched access, and how many younger accesses passed it
  bit watch_armed = 0;
  bit [15:0] watch_id = 0;
  bit watch_write = 0;
  longint watch_wait = 0;
  int watch_overtaken = 0;

  // Quad read order and metadata fills, recorded while a directed sequence watches them
  bit issue_watch = 0;
  bit [15:0] issue_ids [4][$];
  longint issue_cycles [4][$];
  longint issue_last_cycle [4] = '{default: 0};
  bit fill_watch = 0;
  int fill_lines [4][bit [39:6]];

  // Memory transactions held by the memory models

  class memory_transaction;
    bit [26:0] id;
    bit [39:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    bit [255:0] data [$];
    bit [31:0] strobe [$];
    longint due;
    bit error;
    bit [1:0] fill_response [2];
    bit quad;
    bit [40:0] tile;
  endclass

  // Memory model settings, per channel

  int latency_min [4] = '{4{20}};
  int latency_max [4] = '{4{60}};
  int aw_stall_percent [4] = '{default: 0};
  int w_stall_percent [4] = '{default: 0};
  int ar_stall_percent [4] = '{default: 0};
  bit aw_hold_low [4] = '{default: 0};
  bit w_hold_low [4] = '{default: 0};
  bit ar_hold_low [4] = '{default: 0};
  bit ready_in_reset [4] = '{default: 0};
  int read_error_percent = 0;
  int read_extra_latency = 0;
  int write_extra_latency = 0;
  int write_error_percent = 0;
  int memory_busy [4] = '{default: 0};

  // Responses of the two beats of the next metadata fill of each channel, OKAY once taken
  bit [1:0] fill_response [4][2] = '{default: '{default: 2'b00}};

  // Intake queues, one per lane

  quad_req_t lane_queue [2][$];
  int intake_gap_percent = 0;

  // Register ring

  typedef struct packed {
    bit [47:0] packet;
    bit [47:0] expected;
    bit [47:0] compare;
  } ring_transfer_t;

  ring_transfer_t ring_send_queue [$];
  ring_transfer_t ring_in_flight [$];
  ring_transfer_t ring_stale [$];
  longint ring_stale_until = 0;
  bit ring_stale_pending = 0;
  bit [47:0] ring_last_response = 0;
  int ring_responses = 0;
  int ring_out_stall_percent = 0;

  // Traffic

  bit preset_done [bit [39:6]];

  bit lane_busy [2] = '{default: 0};

  int window_quads_x = 16;
  int window_quads_y = 16;
  int read_percent = 45;
  int write_percent = 40;
  int clear_percent = 10;
  int reserved_percent = 0;
  int plane_off_percent = 15;

  // Channels of both planes of every quad in a window, for shaping traffic
  bit [31:0] pool [4][4][$];
  int stream_bit = 5;
  int stream_bit_best = 5;

  // Every function is a static method, so that the simulator builds it once instead of
  // copying it into each caller. The package-level names forward to the methods.
  class bench_ops;

    static function automatic void bench_fail(string message);
      fail_count++;
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
      if (fail_count >= MAX_FAILS) begin
        $display("BENCH FAIL stopped after %0d failures", fail_count);
        $fatal(1, "BENCH FAIL");
      end
    endfunction

    static function automatic void bench_note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    // Drawing processes: the test sequence, the ready holds of the axi_stress run, the
    // intake driver, the ring master and the memory model of each channel
    static function automatic string random_name(int generator);
      case (generator)
        RANDOM_SEQUENCE: return "sequence";
        RANDOM_HOLDS: return "holds";
        RANDOM_INTAKE: return "intake";
        RANDOM_RING: return "ring";
        default: return $sformatf("memory%0d", generator - RANDOM_MEMORY);
      endcase
    endfunction

    // FNV-1a
    static function automatic bit [63:0] name_hash(string name);
      bit [63:0] hash;
      hash = 64'hcbf2_9ce4_8422_2325;
      for (int i = 0; i < name.len(); i++) begin
        hash ^= 64'(name[i]);
        hash *= 64'h0000_0100_0000_01b3;
      end
      return hash;
    endfunction

    static function automatic void random_seed(int unsigned seed);
      for (int generator = 0; generator < RANDOM_GENERATORS; generator++) begin
        random_state[generator] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9)
                                  ^ name_hash(random_name(generator));
        if (random_state[generator] == 0)
          random_state[generator] = 1;
      end
    endfunction

    static function automatic bit [31:0] random32(int generator = RANDOM_SEQUENCE);
      bit [63:0] state;
      bit [63:0] product;
      state = random_state[generator];
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      random_state[generator] = state;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    static function automatic int random_range(int low, int high, int generator = RANDOM_SEQUENCE);
      if (high <= low)
        return low;
      return low + int'(random32(generator) % 32'(high - low + 1));
    endfunction

    static function automatic bit chance(int percent, int generator = RANDOM_SEQUENCE);
      return int'(random32(generator) % 100) < percent;
    endfunction

    // Draws go into the high words first. Operands of one expression have no set order of
    // evaluation, so every draw is a statement of its own.
    static function automatic bit [127:0] random128(int generator = RANDOM_SEQUENCE);
      bit [127:0] value;
      for (int word = 3; word >= 0; word--)
        value[32 * word +: 32] = random32(generator);
      return value;
    endfunction

    static function automatic bit [255:0] random256(int generator = RANDOM_SEQUENCE);
      bit [255:0] value;
      value[255:128] = random128(generator);
      value[127:0] = random128(generator);
      return value;
    endfunction

    static function automatic bit [31:0] swizzler_register_mask(int index);
      case (index)
        0: return 32'hffff_ff00;
        1: return 32'hffff_ffc0;
        2: return 32'hffff_ff00;
        3: return 32'hffff_ff00;
        4: return 32'hffff_ffff;
        5: return 32'h0001_ffff;
        6: return 32'hffff_ffff;
        default: return 32'h0;
      endcase
    endfunction

    static function automatic descriptor_t descriptor(int surface);
      descriptor_t d;
      bit [31:0] high;
      high = swizzler_registers[surface][4];
      d.depth_base = {high[7:0], swizzler_registers[surface][0][31:8], 8'h0};
      d.stencil_base = {high[15:8], swizzler_registers[surface][1][31:6], 6'h0};
      d.depth_meta = {high[23:16], swizzler_registers[surface][2][31:8], 8'h0};
      d.stencil_meta = {high[31:24], swizzler_registers[surface][3][31:8], 8'h0};
      d.pitch = swizzler_registers[surface][5][15:0];
      d.tiling = swizzler_registers[surface][5][16];
      d.chan_mask = swizzler_registers[surface][6][15:0];
      d.bank_mask = swizzler_registers[surface][6][31:16];
      return d;
    endfunction

    static function automatic void reset_core_registers();
      foreach (swizzler_registers[s, r])
        swizzler_registers[s][r] = 0;
      dropped_count = 0;
      foreach (depth_clear[c, s]) begin
        depth_clear[c][s] = 0;
        stencil_clear[c][s] = 0;
      end
      foreach (write_errors[c])
        write_errors[c] = 0;
      foreach (fill_error[c])
        fill_error[c] = 0;
    endfunction

    static function automatic bit [31:0] tile_index(descriptor_t d, bit [15:0] quad_x, bit [15:0] quad_y);
      bit [15:0] tile_x;
      bit [15:0] tile_y;
      bit [31:0] block;
      tile_x = quad_x >> 2;
      tile_y = quad_y >> 2;
      if (!d.tiling)
        return 32'(tile_y) * 32'(d.pitch) + 32'(tile_x);
      block = 32'(tile_y >> 2) * 32'(d.pitch >> 2) + 32'(tile_x >> 2);
      return block * 16 + 32'({tile_y[1], tile_x[1], tile_y[0], tile_x[0]});
    endfunction

    static function automatic bit [39:0] swizzle(bit [39:0] linear, bit [15:0] chan_mask, bit [15:0] bank_mask);
      bit [39:0] physical;
      bit [1:0] channel_fold;
      bit [3:0] bank_fold;
      channel_fold = 0;
      bank_fold = 0;
      for (int k = 0; k < 8; k++)
        channel_fold ^= linear[16 + 2 * k +: 2] & chan_mask[2 * k +: 2];
      for (int k = 0; k < 4; k++)
        bank_fold ^= linear[17 + 4 * k +: 4] & bank_mask[4 * k +: 4];
      physical = linear;
      physical[9:8] = linear[9:8] ^ channel_fold;
      physical[16:13] = linear[16:13] ^ bank_fold;
      return physical;
    endfunction

    static function automatic plane_address_t plane_address(descriptor_t d, bit plane, bit [15:0] quad_x, bit [15:0] quad_y);
      plane_address_t a;
      bit [39:0] linear;
      bit [3:0] quad_index;
      bit [39:0] tile_offset;
      quad_index = {quad_y[1], quad_x[1], quad_y[0], quad_x[0]};
      a.tile = tile_index(d, quad_x, quad_y);
      if (plane == PLANE_DEPTH)
        linear = d.depth_base + 40'(a.tile) * 256 + 40'(quad_index) * 16;
      else
        linear = d.stencil_base + 40'(a.tile) * 64 + 40'(quad_index) * 4;
      a.addr = swizzle(linear, d.chan_mask, d.bank_mask);
      a.channel = a.addr[9:8];
      tile_offset = {8'h0, a.tile[31:8], 8'h0};
      a.meta = (plane == PLANE_DEPTH ? d.depth_meta : d.stencil_meta) + tile_offset + {32'h0, a.channel, 6'h0};
      a.tile_slot = a.tile[7:0];
      return a;
    endfunction

    static function automatic bit [7:0] initial_byte(bit [39:0] address);
      bit [63:0] mixed;
      mixed = (64'(address) ^ 64'(memory_salt)) * 64'h9e37_79b9_7f4a_7c15;
      mixed ^= mixed >> 29;
      mixed *= 64'hbf58_476d_1ce4_e5b9;
      return mixed[47:40];
    endfunction

    static function automatic bit [7:0] memory_byte(bit [39:0] address);
      if (memory_bytes.exists(address))
        return memory_bytes[address];
      return initial_byte(address);
    endfunction

    static function automatic bit [7:0] reference_byte(bit [39:0] address);
      if (reference_bytes.exists(address))
        return reference_bytes[address];
      return initial_byte(address);
    endfunction

    // Preset before traffic: both images start from the same contents
    static function automatic void preset_byte(bit [39:0] address, bit [7:0] value);
      memory_bytes[address] = value;
      reference_bytes[address] = value;
    endfunction

    static function automatic void preset_line_states(bit [39:0] line, bit [1:0] state);
      if (line_state.exists(line[39:6]))
        bench_fail($sformatf("bench: preset of metadata line %h that traffic already used", line));
      for (int b = 0; b < 64; b++)
        preset_byte({line[39:6], 6'h0} + 40'(b), {4{state}});
    endfunction

    static function automatic bit [511:0] reference_line(bit [39:6] line);
      bit [511:0] image;
      if (line_state.exists(line))
        return line_state[line];
      for (int b = 0; b < 64; b++)
        image[8 * b +: 8] = reference_byte({line, 6'h0} + 40'(b));
      line_state[line] = image;
      line_history[line] = {};
      line_history[line].push_back(image);
      line_history_index[line] = 0;
      return image;
    endfunction

    static function automatic bit [1:0] tile_state(bit [39:6] line, bit [7:0] slot);
      bit [511:0] image;
      image = reference_line(line);
      return image[2 * slot +: 2];
    endfunction

    static function automatic void set_tile_state(bit [39:6] line, bit [7:0] slot, bit [1:0] state);
      bit [511:0] image;
      image = reference_line(line);
      if (image[2 * slot +: 2] == state)
        return;
      image[2 * slot +: 2] = state;
      line_state[line] = image;
      line_history[line].push_back(image);
    endfunction

    static function automatic bit [40:0] tile_key(bit plane, bit [39:0] addr);
      if (plane == PLANE_DEPTH)
        return {1'b0, addr[39:8], 8'h0};
      return {1'b1, addr[39:6], 6'h0};
    endfunction

    static function automatic bit [127:0] reference_quad(bit plane, bit [39:0] addr);
      bit [127:0] data;
      data = 0;
      if (plane == PLANE_DEPTH) begin
        for (int b = 0; b < 16; b++)
          data[8 * b +: 8] = reference_byte(addr + 40'(b));
      end else begin
        for (int b = 0; b < 4; b++)
          data[8 * b +: 8] = reference_byte(addr + 40'(b));
      end
      return data;
    endfunction

    static function automatic bit [127:0] clear_quad(int channel, bit plane, bit [3:0] surface);
      if (plane == PLANE_DEPTH)
        return {4{depth_clear[channel][surface]}};
      return {96'h0, {4{stencil_clear[channel][surface]}}};
    endfunction

    // One plane of an accepted request, in intake order
    static function automatic void reference_plane(quad_req_t request, bit plane);
      descriptor_t d;
      plane_address_t a;
      expected_access item;
      bit [3:0] mask;
      bit [127:0] data;
      bit [1:0] state;
      bit [39:0] tile_base;
      int pixel_bytes;
      int quad_bytes;
      int tile_bytes;

      mask = plane == PLANE_DEPTH ? request.depth_mask : request.stencil_mask;
      if (mask == 0)
        return;
      data = plane == PLANE_DEPTH ? request.depth : {96'h0, request.stencil};
      d = descriptor(request.surface);
      a = plane_address(d, plane, request.quad_x, request.quad_y);
      state = tile_state(a.meta[39:6], a.tile_slot);
      pixel_bytes = plane == PLANE_DEPTH ? 4 : 1;
      quad_bytes = 4 * pixel_bytes;
      tile_bytes = plane == PLANE_DEPTH ? DEPTH_TILE_BYTES : STENCIL_TILE_BYTES;
      tile_base = a.addr & ~40'(tile_bytes - 1);

      if (!lines_wanted[a.channel].exists(a.meta[39:6]))
        lines_wanted[a.channel][a.meta[39:6]] = 0;
      lines_wanted[a.channel][a.meta[39:6]][a.tile_slot[7]] = 1'b1;

      item = new;
      item.serial = serial_count;
      item.channel = a.channel;
      item.plane = plane;
      item.id = request.id;
      item.surface = request.surface;
      item.addr = a.addr;
      item.tile_key = tile_key(plane, a.addr);
      item.accept_cycle = cycle;
      item.measured = measuring;

      case (request.op)
        OP_READ: begin
          if (state == TILE_CLEAR) begin
            item.memory = 0;
            item.rsp_status = RSP_CLEAR;
            item.rsp_data = clear_quad(a.channel, plane, request.surface);
            awaiting_rsp[a.channel].push_back(item);
          end else begin
            item.memory = 1;
            item.len = 0;
            item.size = plane == PLANE_DEPTH ? 3'd4 : 3'd2;
            item.rsp_status = RSP_MEMORY;
            item.rsp_data = reference_quad(plane, a.addr);
            unissued[a.channel].push_back(item);
            awaiting_rsp[a.channel].push_back(item);
          end
        end

        OP_WRITE: begin
          item.memory = 1;
          item.write = 1;
          if (state == TILE_CLEAR) begin
            bit [255:0] beat;
            item.expansion = 1;
            item.addr = tile_base;
            item.size = 5;
            item.len = 8'(tile_bytes / 32 - 1);
            for (int b = 0; b < tile_bytes; b++) begin
              bit [39:0] byte_address;
              int pixel;
              bit [7:0] value;
              byte_address = tile_base + 40'(b);
              pixel = int'(byte_address - a.addr) / pixel_bytes;
              if (byte_address >= a.addr && byte_address < a.addr + 40'(quad_bytes) && mask[pixel])
                value = data[8 * int'(byte_address - a.addr) +: 8];
              else if (plane == PLANE_DEPTH)
                value = depth_clear[a.channel][request.surface][8 * (b % 4) +: 8];
              else
                value = stencil_clear[a.channel][request.surface];
              reference_bytes[byte_address] = value;
              beat[8 * (b % 32) +: 8] = value;
              if (b % 32 == 31) begin
                item.beat_data.push_back(beat);
                item.beat_strobe.push_back('1);
              end
            end
            expansion_count++;
          end else begin
            bit [255:0] beat;
            bit [31:0] strobe;
            int lane;
            item.size = plane == PLANE_DEPTH ? 3'd4 : 3'd2;
            item.len = 0;
            beat = 0;
            strobe = 0;
            lane = int'(a.addr[4:0]);
            for (int p = 0; p < 4; p++) begin
              if (!mask[p])
                continue;
              for (int b = 0; b < pixel_bytes; b++) begin
                int offset;
                offset = p * pixel_bytes + b;
                beat[8 * (lane + offset) +: 8] = data[8 * offset +: 8];
                strobe[lane + offset] = 1'b1;
                reference_bytes[a.addr + 40'(offset)] = data[8 * offset +: 8];
              end
            end
            item.beat_data.push_back(beat);
            item.beat_strobe.push_back(strobe);
          end
          set_tile_state(a.meta[39:6], a.tile_slot, TILE_EXPANDED);
          unissued[a.channel].push_back(item);
        end

        OP_CLEAR: begin
          set_tile_state(a.meta[39:6], a.tile_slot, TILE_CLEAR);
        end

        default: ;
      endcase
    endfunction

    static function automatic void reference_accept(quad_req_t request);
      serial_count++;
      if (request.op > OP_CLEAR) begin
        if (dropped_count < 32'hffff)
          dropped_count++;
        return;
      end
      if (measuring) begin
        if (measure_quads == 0)
          measure_first_accept = cycle;
        measure_last_accept = cycle;
        measure_quads++;
      end
      reference_plane(request, PLANE_DEPTH);
      reference_plane(request, PLANE_STENCIL);
    endfunction

    static function automatic void count_issue(expected_access item, longint valid_cycle);
      int latency;
      item.issued = 1;
      item.issue_cycle = cycle;
      item.valid_cycle = valid_cycle;
      // AxVALID seen high at this edge was loaded at the edge before it
      latency = int'(valid_cycle - 1 - item.accept_cycle);
      if (watch_armed && item.id == watch_id && item.write == watch_write)
        watch_wait = latency;
      if (watch_armed && watch_wait < 0 && item.id > watch_id)
        watch_overtaken++;
      if (item.measured) begin
        if (measure_issues[item.channel] == 0)
          measure_first_issue[item.channel] = cycle;
        measure_last_issue[item.channel] = cycle;
        measure_issues[item.channel]++;
      end
      if (item.measured) begin
        if (latency > latency_worst)
          latency_worst = latency;
        latency_count++;
      end
    endfunction

    static function automatic void check_order(int channel, expected_access item);
      for (int i = 0; i < unissued[channel].size(); i++) begin
        expected_access older;
        older = unissued[channel][i];
        if (older == item)
          return;
        if (older.tile_key == item.tile_key && (older.write || item.write))
          bench_fail($sformatf("channel %0d: access id %0h serial %0d issued before older conflicting access id %0h serial %0d",
                               channel, item.id, item.serial, older.id, older.serial));
      end
    endfunction

    // In-flight bucket that the channel uses today. The bucket is the channel's own choice and
    // is never checked; traffic shaping uses it to keep stream reads and writes apart.
    static function automatic bit [5:0] bucket_of(bit plane, bit [39:0] addr);
      bit [5:0] bucket;
      bucket = addr[15:10] ^ addr[21:16] ^ addr[27:22] ^ addr[33:28] ^ addr[39:34];
      if (plane == PLANE_STENCIL)
        bucket ^= {addr[7:6], 4'h0};
      return bucket;
    endfunction

    static function automatic void scoreboard_ar(int channel, bit [26:0] arid, bit [39:0] araddr, bit [7:0] arlen,
                                          bit [2:0] arsize, bit [1:0] arburst, longint valid_cycle);
      if (arid[0]) begin
        bit [39:6] line;
        line = araddr[39:6];
        fill_count++;
        if (fill_watch) begin
          if (!fill_lines[channel].exists(line))
            fill_lines[channel][line] = 0;
          fill_lines[channel][line]++;
        end
        if (arburst != BURST_WRAP || arlen != 1 || arsize != 5 || araddr[4:0] != 0)
          bench_fail($sformatf("channel %0d: metadata fill %h with burst %0d len %0d size %0d", channel, araddr, arburst, arlen, arsize));
        if (araddr[7:6] != 2'(channel))
          bench_fail($sformatf("channel %0d: metadata fill %h of another channel", channel, araddr));
        if (!lines_wanted[channel].exists(line) || !lines_wanted[channel][line][araddr[5]])
          bench_fail($sformatf("channel %0d: metadata fill %h that no access needs", channel, araddr));
        return;
      end

      for (int i = 0; i < unissued[channel].size(); i++) begin
        expected_access item;
        bit [2:0] lane;
        item = unissued[channel][i];
        if (item.write || item.id != arid[16:1] || item.plane != arid[17])
          continue;
        lane = item.plane == PLANE_DEPTH ? {item.addr[4], 2'b00} : item.addr[4:2];
        if (araddr != item.addr || arlen != item.len || arsize != item.size || arburst != BURST_INCR || arid[20:18] != lane)
          bench_fail($sformatf("channel %0d: read id %h plane %0d: AR addr %h len %0d size %0d burst %0d lane %0d, expected addr %h len %0d size %0d lane %0d",
                               channel, item.id, item.plane, araddr, arlen, arsize, arburst, arid[20:18], item.addr, item.len, item.size, lane));
        check_order(channel, item);
        count_issue(item, valid_cycle);
        if (issue_watch) begin
          issue_ids[channel].push_back(item.id);
          issue_cycles[channel].push_back(cycle);
          issue_last_cycle[channel] = cycle;
        end
        unissued[channel].delete(i);
        return;
      end
      bench_fail($sformatf("channel %0d: unexpected AR id %h addr %h len %0d size %0d", channel, arid, araddr, arlen, arsize));
    endfunction

    static function automatic void scoreboard_aw(int channel, bit [0:0] awid, bit [39:0] awaddr, bit [7:0] awlen,
                                          bit [2:0] awsize, bit [1:0] awburst, longint valid_cycle);
      if (awid == AWID_META) begin
        expected_access item;
        writeback_count++;
        if (awburst != BURST_INCR || awlen != 1 || awsize != 5 || awaddr[5:0] != 0)
          bench_fail($sformatf("channel %0d: metadata write-back %h with burst %0d len %0d size %0d", channel, awaddr, awburst, awlen, awsize));
        if (awaddr[7:6] != 2'(channel))
          bench_fail($sformatf("channel %0d: metadata write-back %h of another channel", channel, awaddr));
        if (!line_state.exists(awaddr[39:6]))
          bench_fail($sformatf("channel %0d: write-back of line %h that was never used", channel, awaddr));
        item = new;
        item.channel = channel;
        item.writeback = 1;
        item.write = 1;
        item.addr = awaddr;
        item.len = 1;
        write_order[channel].push_back(item);
        match_w(channel);
        return;
      end

      for (int i = 0; i < unissued[channel].size(); i++) begin
        expected_access item;
        item = unissued[channel][i];
        if (!item.write || item.addr != awaddr || item.len != awlen || item.size != awsize)
          continue;
        if (awburst != BURST_INCR)
          bench_fail($sformatf("channel %0d: write %h with burst %0d", channel, awaddr, awburst));
        check_order(channel, item);
        count_issue(item, valid_cycle);
        unissued[channel].delete(i);
        write_order[channel].push_back(item);
        match_w(channel);
        return;
      end
      bench_fail($sformatf("channel %0d: unexpected AW id %0d addr %h len %0d size %0d", channel, awid, awaddr, awlen, awsize));
    endfunction

    static function automatic void check_writeback(int channel, expected_access item);
      bit [39:6] line;
      bit [511:0] image;
      bit found;
      line = item.addr[39:6];
      image = {item.beat_data[1], item.beat_data[0]};
      if (!line_history.exists(line))
        return;
      found = 0;
      for (int h = line_history_index[line]; h < line_history[line].size(); h++)
        if (line_history[line][h] == image) begin
          line_history_index[line] = h;
          found = 1;
          break;
        end
      if (!found)
        bench_fail($sformatf("channel %0d: write-back of line %h holds tile states %h that the line never had in intake order",
                             channel, {line, 6'h0}, image));
    endfunction

    // W beats may come before their AW, so beats wait here until their burst is known
    static function automatic void match_w(int channel);
      while (write_order[channel].size() > 0 && w_beat_data[channel].size() > 0) begin
        expected_access item;
        bit [255:0] data;
        bit [31:0] strobe;
        bit last;
        int beat;
        longint valid_cycle;
        item = write_order[channel][0];
        data = w_beat_data[channel].pop_front();
        strobe = w_beat_strobe[channel].pop_front();
        last = w_beat_last[channel].pop_front();
        valid_cycle = w_beat_cycle[channel].pop_front();
        beat = item.beats_seen;
        item.beats_seen++;
        if (last != (beat == int'(item.len)))
          bench_fail($sformatf("channel %0d: WLAST %0d on beat %0d of a %0d-beat burst at %h", channel, last, beat, item.len + 1, item.addr));
        if (item.writeback) begin
          if (strobe != '1)
            bench_fail($sformatf("channel %0d: write-back beat %0d strobes %h", channel, beat, strobe));
          item.beat_data.push_back(data);
        end else begin
          bit [31:0] expected_strobe;
          bit [255:0] expected_data;
          expected_strobe = item.beat_strobe[beat];
          expected_data = item.beat_data[beat];
          if (strobe != expected_strobe)
            bench_fail($sformatf("channel %0d: write id %h at %h beat %0d strobes %h, expected %h", channel, item.id, item.addr, beat, strobe, expected_strobe));
          if (data != expected_data)
            bench_fail($sformatf("channel %0d: write id %h at %h beat %0d data %h, expected %h (strobes %h)", channel, item.id, item.addr, beat, data, expected_data, expected_strobe));
          if (beat == 0 && item.measured) begin
            int latency;
            latency = int'(valid_cycle - 1 - item.accept_cycle);
            if (latency > w_latency_worst)
              w_latency_worst = latency;
          end
        end
        if (item.beats_seen == int'(item.len) + 1 || last) begin
          if (item.writeback)
            check_writeback(channel, item);
          void'(write_order[channel].pop_front());
        end
      end
    endfunction

    static function automatic void scoreboard_w(int channel, bit [255:0] wdata, bit [31:0] wstrb, bit wlast, longint valid_cycle);
      w_beat_data[channel].push_back(wdata);
      w_beat_strobe[channel].push_back(wstrb);
      w_beat_last[channel].push_back(wlast);
      w_beat_cycle[channel].push_back(valid_cycle);
      match_w(channel);
    endfunction

    // Reads whose R the memory answered with an error
    static function automatic void note_read_error(int channel, bit [26:0] arid);
      for (int i = 0; i < awaiting_rsp[channel].size(); i++) begin
        expected_access item;
        item = awaiting_rsp[channel][i];
        if (item.memory && item.id == arid[16:1] && item.plane == arid[17]) begin
          item.read_error = 1;
          item.rsp_status = RSP_ERROR;
          read_error_count++;
          return;
        end
      end
    endfunction

    static function automatic void scoreboard_rsp(int channel, bit [15:0] id, bit plane, bit [1:0] status, bit [127:0] data);
      for (int i = 0; i < awaiting_rsp[channel].size(); i++) begin
        expected_access item;
        item = awaiting_rsp[channel][i];
        if (item.id != id || item.plane != plane)
          continue;
        if (item.memory && !item.issued)
          bench_fail($sformatf("channel %0d: rsp id %h plane %0d before its AR", channel, id, plane));
        if (status != item.rsp_status)
          bench_fail($sformatf("channel %0d: rsp id %h plane %0d status %0d, expected %0d", channel, id, plane, status, item.rsp_status));
        else if (data != item.rsp_data)
          bench_fail($sformatf("channel %0d: rsp id %h plane %0d data %h, expected %h", channel, id, plane, data, item.rsp_data));
        if (status == RSP_CLEAR)
          clear_rsp_count++;
        rsp_count++;
        awaiting_rsp[channel].delete(i);
        return;
      end
      bench_fail($sformatf("channel %0d: unexpected rsp id %h plane %0d status %0d data %h", channel, id, plane, status, data));
    endfunction

    static function automatic int outstanding();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += unissued[c].size() + awaiting_rsp[c].size() + write_order[c].size() + w_beat_data[c].size();
      return total;
    endfunction

    // Everything expected is dropped by a core reset, and the reference restarts from memory
    static function automatic void reference_reset();
      for (int c = 0; c < 4; c++) begin
        unissued[c].delete();
        awaiting_rsp[c].delete();
        write_order[c].delete();
        w_beat_data[c].delete();
        w_beat_strobe[c].delete();
        w_beat_last[c].delete();
        w_beat_cycle[c].delete();
        lines_wanted[c].delete();
      end
      reference_bytes = memory_bytes;
      line_state.delete();
      line_history.delete();
      line_history_index.delete();
      reset_core_registers();
    endfunction

    // Address of the first byte of beat i of a burst
    static function automatic bit [39:0] beat_address(memory_transaction t, int beat);
      bit [39:0] bytes;
      bit [39:0] total;
      bit [39:0] aligned;
      bit [39:0] boundary;
      bytes = 40'(1) << t.size;
      aligned = t.addr & ~(bytes - 1);
      if (beat == 0)
        return t.addr;
      if (t.burst == BURST_WRAP) begin
        total = bytes * 40'(int'(t.len) + 1);
        boundary = t.addr & ~(total - 1);
        return boundary + ((aligned - boundary + bytes * 40'(beat)) % total);
      end
      return aligned + bytes * 40'(beat);
    endfunction

    // Byte lanes that a beat carries
    static function automatic bit [31:0] beat_lanes(memory_transaction t, int beat);
      bit [39:0] first;
      bit [39:0] bytes;
      bit [39:0] limit;
      bit [31:0] lanes;
      first = beat_address(t, beat);
      bytes = 40'(1) << t.size;
      limit = (first & ~(bytes - 1)) + bytes;
      lanes = 0;
      for (int b = 0; b < 32; b++) begin
        bit [39:0] address;
        address = (first & ~40'h1f) + 40'(b);
        lanes[b] = address >= first && address < limit;
      end
      return lanes;
    endfunction

    static function automatic void set_memory(int latency_low, int latency_high, int stall_percent);
      for (int c = 0; c < 4; c++) begin
        latency_min[c] = latency_low;
        latency_max[c] = latency_high;
        aw_stall_percent[c] = stall_percent;
        w_stall_percent[c] = stall_percent;
        ar_stall_percent[c] = stall_percent;
      end
    endfunction

    static function automatic quad_req_t make_request(bit [3:0] op, bit [3:0] surface, bit [15:0] quad_x, bit [15:0] quad_y,
                                               bit [3:0] depth_mask, bit [3:0] stencil_mask);
      quad_req_t request;
      request.id = next_request_id;
      next_request_id++;
      request.op = op;
      request.surface = surface;
      request.quad_x = quad_x;
      request.quad_y = quad_y;
      request.depth_mask = depth_mask;
      request.stencil_mask = stencil_mask;
      request.depth = random128();
      request.stencil = random32();
      return request;
    endfunction

    static function automatic bit [47:0] ring_packet(bit error, bit response, bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
      return {error, response, write, node, address, data};
    endfunction

    // Expected answer of a request, from the register images; updates them for writes
    static function automatic ring_transfer_t ring_transfer(bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
      ring_transfer_t transfer;
      bit mapped;
      bit [31:0] value;
      bit exact;
      transfer.packet = ring_packet(0, 0, write, node, address, data);
      transfer.compare = '1;
      mapped = 0;
      value = 0;
      exact = 1;
      if (node == NODE_SWIZZLER) begin
        if (address < 128 && address[2:0] != 7) begin
          mapped = 1;
          if (write)
            swizzler_registers[address[6:3]][address[2:0]] = data & swizzler_register_mask(int'(address[2:0]));
          value = swizzler_registers[address[6:3]][address[2:0]];
        end else if (address == 10'h200) begin
          mapped = 1;
          value = dropped_count;
          if (write)
            dropped_count = 0;
        end
      end else if (node >= 1 && node <= 4) begin
        int c;
        c = int'(node) - 1;
        if (address < 16) begin
          mapped = 1;
          if (write)
            depth_clear[c][address[3:0]] = data;
          value = depth_clear[c][address[3:0]];
        end else if (address < 32) begin
          mapped = 1;
          if (write)
            stencil_clear[c][address[3:0]] = data[7:0];
          value = {24'h0, stencil_clear[c][address[3:0]]};
        end else if (address == 10'h20) begin
          mapped = 1;
          exact = 0;
          if (write && data[1])
            fill_error[c] = 0;
          value = {30'h0, fill_error[c], 1'b0};
        end else if (address == 10'h22) begin
          mapped = 1;
          value = write_errors[c];
          if (write)
            write_errors[c] = 0;
        end else if (address == 10'h23) begin
          mapped = 1;
          value = 0;
        end
      end else if (node == NODE_TOP) begin
        if (address == 0) begin
          mapped = 1;
          value = {4{8'(WINDOW_DEPTH)}};
        end
      end

      if (node > 5)
        transfer.expected = transfer.packet;
      else if (!mapped)
        transfer.expected = ring_packet(1, 1, write, node, address, 32'h0);
      else if (write)
        transfer.expected = ring_packet(0, 1, 1, node, address, data);
      else
        transfer.expected = ring_packet(0, 1, 0, node, address, value);
      // Flush busy follows the channel's own progress, so only META_CONTROL bit 0 is left out
      if (!exact && !write)
        transfer.compare = {16'hffff, 32'hffff_fffe};
      return transfer;
    endfunction

    static function automatic void ring_push(bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
      ring_send_queue.push_back(ring_transfer(write, node, address, data));
    endfunction

    // A read of META_CONTROL that must answer in full, with the flush idle
    static function automatic void ring_push_meta_control(int channel);
      ring_transfer_t transfer;
      transfer = ring_transfer(0, 3'(1 + channel), 10'h20, 0);
      transfer.compare = '1;
      ring_send_queue.push_back(transfer);
    endfunction

    static function automatic void ring_check(bit [47:0] packet);
      ring_transfer_t transfer;
      ring_last_response = packet;
      ring_responses++;
      if (ring_in_flight.size() > 0) begin
        transfer = ring_in_flight[0];
        if ((packet & transfer.compare) == (transfer.expected & transfer.compare)) begin
          void'(ring_in_flight.pop_front());
          return;
        end
      end
      foreach (ring_stale[i])
        if ((packet & ring_stale[i].compare) == (ring_stale[i].expected & ring_stale[i].compare)) begin
          ring_stale.delete(i);
          return;
        end
      if (ring_in_flight.size() > 0) begin
        bench_fail($sformatf("ring: packet %h, expected %h", packet, ring_in_flight[0].expected));
        void'(ring_in_flight.pop_front());
      end else
        bench_fail($sformatf("ring: unexpected packet %h", packet));
    endfunction

    // A reset may lose a packet on its way round, or let it finish
    // Packets in the ring when a reset falls may still leave ring_out until the reset reaches
    // the ring ports, three ring cycles and three clk cycles later, and never after
    static function automatic void ring_reset();
      while (ring_in_flight.size() > 0)
        ring_stale.push_back(ring_in_flight.pop_front());
      ring_stale_until = ring_cycle + 4;
      ring_stale_pending = 1;
    endfunction

    static function automatic void program_surface(int surface, descriptor_t d);
      bit [9:0] base;
      base = 10'(8 * surface);
      ring_push(1, NODE_SWIZZLER, base + 0, d.depth_base[31:0]);
      ring_push(1, NODE_SWIZZLER, base + 1, d.stencil_base[31:0]);
      ring_push(1, NODE_SWIZZLER, base + 2, d.depth_meta[31:0]);
      ring_push(1, NODE_SWIZZLER, base + 3, d.stencil_meta[31:0]);
      ring_push(1, NODE_SWIZZLER, base + 4, {d.stencil_meta[39:32], d.depth_meta[39:32], d.stencil_base[39:32], d.depth_base[39:32]});
      ring_push(1, NODE_SWIZZLER, base + 5, {15'h0, d.tiling, d.pitch});
      ring_push(1, NODE_SWIZZLER, base + 6, {d.bank_mask, d.chan_mask});
    endfunction

    static function automatic void program_clear(int surface, bit [31:0] depth_value, bit [7:0] stencil_value);
      for (int c = 0; c < 4; c++) begin
        ring_push(1, 3'(1 + c), 10'(surface), depth_value);
        ring_push(1, 3'(1 + c), 10'(16 + surface), {24'h0, stencil_value});
      end
    endfunction

    static function automatic int memory_outstanding();
      return memory_busy[0] + memory_busy[1] + memory_busy[2] + memory_busy[3];
    endfunction

    static function automatic bit intake_idle();
      return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1];
    endfunction

    static function automatic void push(int lane, quad_req_t request);
      lane_queue[lane].push_back(request);
    endfunction

    static function automatic descriptor_t random_descriptor(int surface, int pitch);
      descriptor_t d;
      d.depth_base = 40'h01_0000_0000 + 40'(surface) * 40'h100_0000 + 40'(random32() % 4096) * 256;
      d.stencil_base = 40'h02_0000_0000 + 40'(surface) * 40'h100_0000 + 40'(random32() % 16384) * 64;
      d.depth_meta = 40'h03_0000_0000 + 40'(surface) * 40'h10_0000 + 40'(random32() % 1024) * 256;
      d.stencil_meta = 40'h03_8000_0000 + 40'(surface) * 40'h10_0000 + 40'(random32() % 1024) * 256;
      d.pitch = 16'(pitch);
      d.tiling = random32() % 2;
      d.chan_mask = random32();
      d.bank_mask = random32();
      return d;
    endfunction

    static function automatic plane_address_t address_of(int surface, bit plane, int quad_x, int quad_y);
      return plane_address(descriptor(surface), plane, 16'(quad_x), 16'(quad_y));
    endfunction

    static function automatic void preset_quad_lines(int surface, int quad_x, int quad_y, bit [1:0] state);
      plane_address_t a;
      for (int plane = 0; plane < 2; plane++) begin
        a = address_of(surface, plane[0], quad_x, quad_y);
        if (!line_state.exists(a.meta[39:6]))
          preset_line_states(a.meta, state);
      end
    endfunction

    // Memory and tile states against the reference
    static function automatic void check_memory();
      int mismatches;
      int compared;
      mismatches = 0;
      compared = 0;
      foreach (reference_bytes[address]) begin
        if (line_state.exists(address[39:6]))
          continue;
        compared++;
        if (memory_byte(address) != reference_bytes[address]) begin
          mismatches++;
          if (mismatches <= 4)
            bench_fail($sformatf("memory byte %h is %h, expected %h", address, memory_byte(address), reference_bytes[address]));
        end
      end
      foreach (line_state[line]) begin
        bit [511:0] image;
        for (int b = 0; b < 64; b++)
          image[8 * b +: 8] = memory_byte({line, 6'h0} + 40'(b));
        compared++;
        if (image != line_state[line]) begin
          mismatches++;
          if (mismatches <= 8)
            bench_fail($sformatf("metadata line %h in memory is %h, expected %h", {line, 6'h0}, image, line_state[line]));
        end
      end
      if (mismatches > 0)
        bench_fail($sformatf("%0d of %0d memory bytes and metadata lines differ from the reference", mismatches, compared));
    endfunction

    static function automatic quad_req_t random_request(int surface_count);
      bit [3:0] op;
      int roll;
      bit [3:0] depth_mask;
      bit [3:0] stencil_mask;
      int surface;
      int x;
      int y;
      roll = random_range(0, 99);
      if (roll < read_percent)
        op = OP_READ;
      else if (roll < read_percent + write_percent)
        op = OP_WRITE;
      else if (roll < read_percent + write_percent + clear_percent)
        op = OP_CLEAR;
      else if (roll < read_percent + write_percent + clear_percent + reserved_percent)
        op = 4'(random_range(3, 15));
      else
        op = OP_READ;
      depth_mask = chance(plane_off_percent) ? 4'h0 : 4'(random_range(1, 15));
      stencil_mask = chance(plane_off_percent) ? 4'h0 : 4'(random_range(1, 15));
      if (depth_mask == 0 && stencil_mask == 0)
        depth_mask = 4'hf;
      surface = random_range(0, surface_count - 1);
      x = random_range(0, window_quads_x - 1);
      y = random_range(0, window_quads_y - 1);
      return make_request(op, 4'(surface), 16'(x), 16'(y), depth_mask, stencil_mask);
    endfunction

    static function automatic real rate(int count, longint first, longint last);
      if (count == 0 || last < first)
        return 0.0;
      return real'(count) / real'(last - first + 1);
    endfunction

    static function automatic void start_measure();
      measuring = 1;
      measure_quads = 0;
      foreach (measure_issues[c])
        measure_issues[c] = 0;
      latency_worst = 0;
      latency_count = 0;
      w_latency_worst = 0;
    endfunction

    // The bucket bit that splits a window most evenly into read and write quads
    static function automatic void choose_stream_bit(int surface, int quads_x, int quads_y);
      int best;
      best = -1;
      for (int b = 0; b < 6; b++) begin
        int reads;
        int writes;
        reads = 0;
        writes = 0;
        stream_bit = b;
        for (int y = 0; y < quads_y; y++)
          for (int x = 0; x < quads_x; x++) begin
            bit [3:0] op;
            op = stream_op(surface, {16'(y), 16'(x)});
            if (op == OP_READ)
              reads++;
            else if (op == OP_WRITE)
              writes++;
          end
        if ((reads < writes ? reads : writes) > best) begin
          best = reads < writes ? reads : writes;
          stream_bit_best = b;
        end
      end
      stream_bit = stream_bit_best;
    endfunction

    static function automatic void build_pool(int surface, int quads_x, int quads_y, bit streams);
      foreach (pool[d, s])
        pool[d][s].delete();
      if (streams)
        choose_stream_bit(surface, quads_x, quads_y);
      for (int y = 0; y < quads_y; y++)
        for (int x = 0; x < quads_x; x++) begin
          plane_address_t depth;
          plane_address_t stencil;
          depth = address_of(surface, PLANE_DEPTH, x, y);
          stencil = address_of(surface, PLANE_STENCIL, x, y);
          if (!streams || stream_op(surface, {16'(y), 16'(x)}) != 4'hf)
            pool[depth.channel][stencil.channel].push_back({16'(y), 16'(x)});
        end
    endfunction

    static function automatic bit [31:0] pool_pick(int depth_channel, int stencil_channel);
      return pool[depth_channel][stencil_channel][random_range(0, pool[depth_channel][stencil_channel].size() - 1)];
    endfunction

    static function automatic void preset_window(int surface, int quads_x, int quads_y, bit [1:0] state);
      for (int y = 0; y < quads_y; y++)
        for (int x = 0; x < quads_x; x++)
          for (int plane = 0; plane < 2; plane++) begin
            plane_address_t a;
            a = address_of(surface, plane[0], x, y);
            if (!preset_done.exists(a.meta[39:6])) begin
              preset_line_states(a.meta, state);
              preset_done[a.meta[39:6]] = 1;
            end
          end
    endfunction

    // Two lanes in step: both requests are presented in the same cycle. The arguments are
    // evaluated in no set order, so two requests that are made in the call (and so draw
    // numbers and take IDs) are pushed one statement at a time instead.
    static function automatic void step(quad_req_t lane0, quad_req_t lane1);
      push(0, lane0);
      push(1, lane1);
    endfunction

    static function automatic quad_req_t idle_request();
      return make_request(OP_READ, 0, 0, 0, 4'h0, 4'h0);
    endfunction

    // Stream reads and writes fall in different in-flight buckets, so no read waits on a
    // write; quads whose planes disagree are left out of the pool
    static function automatic bit [3:0] stream_op(int surface, bit [31:0] quad);
      plane_address_t depth;
      plane_address_t stencil;
      bit depth_class;
      bit stencil_class;
      depth = address_of(surface, PLANE_DEPTH, quad[15:0], quad[31:16]);
      stencil = address_of(surface, PLANE_STENCIL, quad[15:0], quad[31:16]);
      depth_class = bucket_of(PLANE_DEPTH, depth.addr) >> stream_bit;
      stencil_class = bucket_of(PLANE_STENCIL, stencil.addr) >> stream_bit;
      if (depth_class != stencil_class)
        return 4'hf;
      return depth_class ? OP_READ : OP_WRITE;
    endfunction

    // Quad (x, y) of tile (tile_x, tile_y), quad index q in Morton order
    static function automatic bit [31:0] tile_quad(int tile_x, int tile_y, int q);
      int x;
      int y;
      x = 4 * tile_x + (q & 1) + 2 * ((q >> 2) & 1);
      y = 4 * tile_y + ((q >> 1) & 1) + 2 * ((q >> 3) & 1);
      return {16'(y), 16'(x)};
    endfunction

    static function automatic quad_req_t tile_request(bit [3:0] op, int surface, int tile_x, int tile_y, int q, bit [3:0] depth_mask, bit [3:0] stencil_mask);
      bit [31:0] quad;
      quad = tile_quad(tile_x, tile_y, q);
      return make_request(op, 4'(surface), quad[15:0], quad[31:16], depth_mask, stencil_mask);
    endfunction

    static function automatic void queue_ring_checks(int count);
      for (int i = 0; i < count; i++)
        case (i % 4)
          0: ring_push(0, NODE_TOP, 10'h3ff, 0);
          1: ring_push(0, 3'd6, 10'(i), random32());
          2: ring_push(1, 3'd7, 10'(i), random32());
          default: ring_push(0, NODE_SWIZZLER, 10'h201, 0);
        endcase
    endfunction

  endclass

  function automatic void bench_fail(string message);
    bench_ops::bench_fail(message);
  endfunction

  function automatic void bench_note(string message);
    bench_ops::bench_note(message);
  endfunction

  function automatic void random_seed(int unsigned seed);
    bench_ops::random_seed(seed);
  endfunction

  function automatic bit [31:0] random32(int generator = RANDOM_SEQUENCE);
    return bench_ops::random32(generator);
  endfunction

  function automatic int random_range(int low, int high, int generator = RANDOM_SEQUENCE);
    return bench_ops::random_range(low, high, generator);
  endfunction

  function automatic bit chance(int percent, int generator = RANDOM_SEQUENCE);
    return bench_ops::chance(percent, generator);
  endfunction

  function automatic bit [127:0] random128(int generator = RANDOM_SEQUENCE);
    return bench_ops::random128(generator);
  endfunction

  function automatic bit [255:0] random256(int generator = RANDOM_SEQUENCE);
    return bench_ops::random256(generator);
  endfunction

  function automatic bit [31:0] swizzler_register_mask(int index);
    return bench_ops::swizzler_register_mask(index);
  endfunction

  function automatic descriptor_t descriptor(int surface);
    return bench_ops::descriptor(surface);
  endfunction

  function automatic void reset_core_registers();
    bench_ops::reset_core_registers();
  endfunction

  function automatic bit [31:0] tile_index(descriptor_t d, bit [15:0] quad_x, bit [15:0] quad_y);
    return bench_ops::tile_index(d, quad_x, quad_y);
  endfunction

  function automatic bit [39:0] swizzle(bit [39:0] linear, bit [15:0] chan_mask, bit [15:0] bank_mask);
    return bench_ops::swizzle(linear, chan_mask, bank_mask);
  endfunction

  function automatic plane_address_t plane_address(descriptor_t d, bit plane, bit [15:0] quad_x, bit [15:0] quad_y);
    return bench_ops::plane_address(d, plane, quad_x, quad_y);
  endfunction

  function automatic bit [7:0] initial_byte(bit [39:0] address);
    return bench_ops::initial_byte(address);
  endfunction

  function automatic bit [7:0] memory_byte(bit [39:0] address);
    return bench_ops::memory_byte(address);
  endfunction

  function automatic bit [7:0] reference_byte(bit [39:0] address);
    return bench_ops::reference_byte(address);
  endfunction

  function automatic void preset_byte(bit [39:0] address, bit [7:0] value);
    bench_ops::preset_byte(address, value);
  endfunction

  function automatic void preset_line_states(bit [39:0] line, bit [1:0] state);
    bench_ops::preset_line_states(line, state);
  endfunction

  function automatic bit [511:0] reference_line(bit [39:6] line);
    return bench_ops::reference_line(line);
  endfunction

  function automatic bit [1:0] tile_state(bit [39:6] line, bit [7:0] slot);
    return bench_ops::tile_state(line, slot);
  endfunction

  function automatic void set_tile_state(bit [39:6] line, bit [7:0] slot, bit [1:0] state);
    bench_ops::set_tile_state(line, slot, state);
  endfunction

  function automatic bit [40:0] tile_key(bit plane, bit [39:0] addr);
    return bench_ops::tile_key(plane, addr);
  endfunction

  function automatic bit [127:0] reference_quad(bit plane, bit [39:0] addr);
    return bench_ops::reference_quad(plane, addr);
  endfunction

  function automatic bit [127:0] clear_quad(int channel, bit plane, bit [3:0] surface);
    return bench_ops::clear_quad(channel, plane, surface);
  endfunction

  function automatic void reference_plane(quad_req_t request, bit plane);
    bench_ops::reference_plane(request, plane);
  endfunction

  function automatic void reference_accept(quad_req_t request);
    bench_ops::reference_accept(request);
  endfunction

  function automatic void count_issue(expected_access item, longint valid_cycle);
    bench_ops::count_issue(item, valid_cycle);
  endfunction

  function automatic void check_order(int channel, expected_access item);
    bench_ops::check_order(channel, item);
  endfunction

  function automatic bit [5:0] bucket_of(bit plane, bit [39:0] addr);
    return bench_ops::bucket_of(plane, addr);
  endfunction

  function automatic void scoreboard_ar(int channel, bit [26:0] arid, bit [39:0] araddr, bit [7:0] arlen, bit [2:0] arsize, bit [1:0] arburst, longint valid_cycle);
    bench_ops::scoreboard_ar(channel, arid, araddr, arlen, arsize, arburst, valid_cycle);
  endfunction

  function automatic void scoreboard_aw(int channel, bit [0:0] awid, bit [39:0] awaddr, bit [7:0] awlen, bit [2:0] awsize, bit [1:0] awburst, longint valid_cycle);
    bench_ops::scoreboard_aw(channel, awid, awaddr, awlen, awsize, awburst, valid_cycle);
  endfunction

  function automatic void check_writeback(int channel, expected_access item);
    bench_ops::check_writeback(channel, item);
  endfunction

  function automatic void match_w(int channel);
    bench_ops::match_w(channel);
  endfunction

  function automatic void scoreboard_w(int channel, bit [255:0] wdata, bit [31:0] wstrb, bit wlast, longint valid_cycle);
    bench_ops::scoreboard_w(channel, wdata, wstrb, wlast, valid_cycle);
  endfunction

  function automatic void note_read_error(int channel, bit [26:0] arid);
    bench_ops::note_read_error(channel, arid);
  endfunction

  function automatic void scoreboard_rsp(int channel, bit [15:0] id, bit plane, bit [1:0] status, bit [127:0] data);
    bench_ops::scoreboard_rsp(channel, id, plane, status, data);
  endfunction

  function automatic int outstanding();
    return bench_ops::outstanding();
  endfunction

  function automatic void reference_reset();
    bench_ops::reference_reset();
  endfunction

  function automatic bit [39:0] beat_address(memory_transaction t, int beat);
    return bench_ops::beat_address(t, beat);
  endfunction

  function automatic bit [31:0] beat_lanes(memory_transaction t, int beat);
    return bench_ops::beat_lanes(t, beat);
  endfunction

  function automatic void set_memory(int latency_low, int latency_high, int stall_percent);
    bench_ops::set_memory(latency_low, latency_high, stall_percent);
  endfunction

  function automatic quad_req_t make_request(bit [3:0] op, bit [3:0] surface, bit [15:0] quad_x, bit [15:0] quad_y, bit [3:0] depth_mask, bit [3:0] stencil_mask);
    return bench_ops::make_request(op, surface, quad_x, quad_y, depth_mask, stencil_mask);
  endfunction

  function automatic bit [47:0] ring_packet(bit error, bit response, bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
    return bench_ops::ring_packet(error, response, write, node, address, data);
  endfunction

  function automatic ring_transfer_t ring_transfer(bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
    return bench_ops::ring_transfer(write, node, address, data);
  endfunction

  function automatic void ring_push(bit write, bit [2:0] node, bit [9:0] address, bit [31:0] data);
    bench_ops::ring_push(write, node, address, data);
  endfunction

  function automatic void ring_push_meta_control(int channel);
    bench_ops::ring_push_meta_control(channel);
  endfunction

  function automatic void ring_check(bit [47:0] packet);
    bench_ops::ring_check(packet);
  endfunction

  function automatic void ring_reset();
    bench_ops::ring_reset();
  endfunction

  function automatic void program_surface(int surface, descriptor_t d);
    bench_ops::program_surface(surface, d);
  endfunction

  function automatic void program_clear(int surface, bit [31:0] depth_value, bit [7:0] stencil_value);
    bench_ops::program_clear(surface, depth_value, stencil_value);
  endfunction

  function automatic int memory_outstanding();
    return bench_ops::memory_outstanding();
  endfunction

  function automatic bit intake_idle();
    return bench_ops::intake_idle();
  endfunction

  function automatic void push(int lane, quad_req_t request);
    bench_ops::push(lane, request);
  endfunction

  function automatic descriptor_t random_descriptor(int surface, int pitch);
    return bench_ops::random_descriptor(surface, pitch);
  endfunction

  function automatic plane_address_t address_of(int surface, bit plane, int quad_x, int quad_y);
    return bench_ops::address_of(surface, plane, quad_x, quad_y);
  endfunction

  function automatic void preset_quad_lines(int surface, int quad_x, int quad_y, bit [1:0] state);
    bench_ops::preset_quad_lines(surface, quad_x, quad_y, state);
  endfunction

  function automatic void check_memory();
    bench_ops::check_memory();
  endfunction

  function automatic quad_req_t random_request(int surface_count);
    return bench_ops::random_request(surface_count);
  endfunction

  function automatic real rate(int count, longint first, longint last);
    return bench_ops::rate(count, first, last);
  endfunction

  function automatic void start_measure();
    bench_ops::start_measure();
  endfunction

  function automatic void build_pool(int surface, int quads_x, int quads_y, bit streams);
    bench_ops::build_pool(surface, quads_x, quads_y, streams);
  endfunction

  function automatic bit [31:0] pool_pick(int depth_channel, int stencil_channel);
    return bench_ops::pool_pick(depth_channel, stencil_channel);
  endfunction

  function automatic void preset_window(int surface, int quads_x, int quads_y, bit [1:0] state);
    bench_ops::preset_window(surface, quads_x, quads_y, state);
  endfunction

  function automatic void step(quad_req_t lane0, quad_req_t lane1);
    bench_ops::step(lane0, lane1);
  endfunction

  function automatic quad_req_t idle_request();
    return bench_ops::idle_request();
  endfunction

  function automatic bit [3:0] stream_op(int surface, bit [31:0] quad);
    return bench_ops::stream_op(surface, quad);
  endfunction

  function automatic bit [31:0] tile_quad(int tile_x, int tile_y, int q);
    return bench_ops::tile_quad(tile_x, tile_y, q);
  endfunction

  function automatic quad_req_t tile_request(bit [3:0] op, int surface, int tile_x, int tile_y, int q, bit [3:0] depth_mask, bit [3:0] stencil_mask);
    return bench_ops::tile_request(op, surface, tile_x, tile_y, q, depth_mask, stencil_mask);
  endfunction

  function automatic void queue_ring_checks(int count);
    bench_ops::queue_ring_checks(count);
  endfunction

endpackage
