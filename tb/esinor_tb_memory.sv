// AXI4 memory behind one channel port
`timescale 1ns/1ps

module esinor_tb_memory #(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [0:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic awvalid,
  output logic awready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,
  output logic [0:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,
  input  logic [26:0] arid,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic arvalid,
  output logic arready,
  output logic [26:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  import esinor_pkg::*;
  import esinor_tb_pkg::*;

  localparam int GENERATOR = RANDOM_MEMORY + CHANNEL;

  memory_transaction address_only [$];
  memory_transaction writes [$];
  memory_transaction reads [$];
  memory_transaction write_current;
  memory_transaction read_current;
  bit [255:0] beat_data [$];
  bit [31:0] beat_strobe [$];
  int read_beat = 0;
  bit [255:0] read_image [$];
  longint aw_since = 0;
  longint w_since = 0;
  longint ar_since = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  int tile_writes [bit [40:0]];
  int tile_reads [bit [40:0]];
  int line_fills [bit [39:6]];
  int line_writebacks [bit [39:6]];

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = 0;
    bresp = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  function automatic int latency();
    return random_range(latency_min[CHANNEL], latency_max[CHANNEL], GENERATOR);
  endfunction

  // Writes take effect when B is sent, reads when R starts, so a master that
  // does not wait for B sees the old contents
  function automatic void apply_write(memory_transaction t);
    for (int beat = 0; beat <= int'(t.len); beat++) begin
      bit [39:0] lane_base;
      lane_base = beat_address(t, beat) & ~40'h1f;
      for (int b = 0; b < 32; b++)
        if (t.strobe[beat][b])
          memory_bytes[lane_base + 40'(b)] = t.data[beat][8 * b +: 8];
    end
  endfunction

  function automatic void load_read(memory_transaction t);
    read_image = {};
    for (int beat = 0; beat <= int'(t.len); beat++) begin
      bit [39:0] lane_base;
      bit [31:0] lanes;
      bit [255:0] image;
      lane_base = beat_address(t, beat) & ~40'h1f;
      lanes = beat_lanes(t, beat);
      image = random256(GENERATOR);
      for (int b = 0; b < 32; b++)
        if (lanes[b])
          image[8 * b +: 8] = memory_byte(lane_base + 40'(b));
      read_image.push_back(image);
    end
  endfunction

  // Oldest due transaction of each ID, then one of them at random
  function automatic int pick(ref memory_transaction queue [$]);
    int candidates [$];
    bit seen [bit [26:0]];
    for (int i = 0; i < queue.size(); i++) begin
      if (!seen.exists(queue[i].id) && queue[i].due <= cycle)
        candidates.push_back(i);
      seen[queue[i].id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1, GENERATOR)];
  endfunction

  // AXI leaves the readies free in a reset. With ready_in_reset set, the readies rise as soon
  // as bready falls, which is the cycle that the reset reaches the channel, so a queue that
  // kept a valid through its reset would still pop at every later edge.
  always @(negedge bready)
    if (rst_n === 1'b0 && ready_in_reset[CHANNEL]) begin
      awready = 1;
      wready = 1;
      arready = 1;
    end

  // Waits for the test sequence on each edge, as the intake driver does
  always @(posedge clk) begin
    #0;
    if (!rst_n) begin
      address_only.delete();
      writes.delete();
      reads.delete();
      beat_data.delete();
      beat_strobe.delete();
      write_current = null;
      read_current = null;
      tile_writes.delete();
      tile_reads.delete();
      line_fills.delete();
      line_writebacks.delete();
      awready <= ready_in_reset[CHANNEL] && bready === 1'b0;
      wready <= ready_in_reset[CHANNEL] && bready === 1'b0;
      arready <= ready_in_reset[CHANNEL] && bready === 1'b0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      memory_busy[CHANNEL] = 0;
    end else begin
      int chosen;

      // Handshakes
      if (awvalid === 1'b1 && !aw_waiting)
        aw_since = cycle;
      if (wvalid === 1'b1 && !w_waiting)
        w_since = cycle;
      if (arvalid === 1'b1 && !ar_waiting)
        ar_since = cycle;
      aw_waiting = awvalid === 1'b1 && !awready;
      w_waiting = wvalid === 1'b1 && !wready;
      ar_waiting = arvalid === 1'b1 && !arready;

      if (awvalid === 1'b1 && awready) begin
        memory_transaction t;
        t = new;
        t.id = 27'(awid);
        t.addr = awaddr;
        t.len = awlen;
        t.size = awsize;
        t.burst = awburst;
        t.quad = awid == AWID_QUAD;
        t.tile = tile_key(awsize == 2 || (awsize == 5 && awlen == 1) ? PLANE_STENCIL : PLANE_DEPTH, awaddr);
        if (t.quad && !stop_checking) begin
          if (tile_reads.exists(t.tile) && tile_reads[t.tile] > 0)
            bench_fail($sformatf("channel %0d: write %h issued while a read of its tile is outstanding", CHANNEL, awaddr));
          if (!tile_writes.exists(t.tile))
            tile_writes[t.tile] = 0;
          tile_writes[t.tile]++;
        end
        if (!t.quad) begin
          if (!line_writebacks.exists(awaddr[39:6]))
            line_writebacks[awaddr[39:6]] = 0;
          line_writebacks[awaddr[39:6]]++;
        end
        address_only.push_back(t);
        if (!stop_checking)
          scoreboard_aw(CHANNEL, awid, awaddr, awlen, awsize, awburst, aw_since);
      end
      if (wvalid === 1'b1 && wready) begin
        beat_data.push_back(wdata);
        beat_strobe.push_back(wstrb);
        if (!stop_checking)
          scoreboard_w(CHANNEL, wdata, wstrb, wlast, w_since);
      end
      if (arvalid === 1'b1 && arready) begin
        memory_transaction t;
        t = new;
        t.id = arid;
        t.addr = araddr;
        t.len = arlen;
        t.size = arsize;
        t.burst = arburst;
        t.quad = !arid[0];
        t.tile = tile_key(arid[17], araddr);
        if (t.quad && !stop_checking) begin
          if (tile_writes.exists(t.tile) && tile_writes[t.tile] > 0)
            bench_fail($sformatf("channel %0d: read %h issued while a write to its tile is outstanding", CHANNEL, araddr));
          if (!tile_reads.exists(t.tile))
            tile_reads[t.tile] = 0;
          tile_reads[t.tile]++;
        end

        // One fill of a line at a time, and never ahead of the B of its write-back
        if (!t.quad && !stop_checking) begin
          if (line_fills.exists(araddr[39:6]) && line_fills[araddr[39:6]] > 0)
            bench_fail($sformatf("channel %0d: second fill of line %h while one is outstanding", CHANNEL, {araddr[39:6], 6'h0}));
          if (line_writebacks.exists(araddr[39:6]) && line_writebacks[araddr[39:6]] > 0)
            bench_fail($sformatf("channel %0d: fill of line %h before the B of its write-back", CHANNEL, {araddr[39:6], 6'h0}));
          if (!line_fills.exists(araddr[39:6]))
            line_fills[araddr[39:6]] = 0;
          line_fills[araddr[39:6]]++;
        end

        // The next fill takes the responses that the test set for it
        if (!t.quad) begin
          t.fill_response = fill_response[CHANNEL];
          fill_response[CHANNEL] = '{default: 2'b00};
        end
        t.due = cycle + longint'(latency()) + longint'(read_extra_latency);
        reads.push_back(t);
        if (!stop_checking)
          scoreboard_ar(CHANNEL, arid, araddr, arlen, arsize, arburst, ar_since);
      end

      // Join W beats to their addresses, in AW order
      while (address_only.size() > 0 && beat_data.size() > 0) begin
        address_only[0].data.push_back(beat_data.pop_front());
        address_only[0].strobe.push_back(beat_strobe.pop_front());
        if (address_only[0].data.size() == int'(address_only[0].len) + 1) begin
          address_only[0].due = cycle + longint'(latency()) + longint'(write_extra_latency);
          writes.push_back(address_only.pop_front());
        end
      end

      // Write response
      if (bvalid && bready === 1'b1) begin
        if (write_current.quad && tile_writes.exists(write_current.tile))
          tile_writes[write_current.tile]--;
        if (!write_current.quad && line_writebacks.exists(write_current.addr[39:6]))
          line_writebacks[write_current.addr[39:6]]--;
        write_current = null;
      end
      if (write_current == null) begin
        chosen = pick(writes);
        if (chosen >= 0) begin
          write_current = writes[chosen];
          writes.delete(chosen);
          write_current.error = chance(write_error_percent, GENERATOR);
          apply_write(write_current);
          if (write_current.error && write_errors[CHANNEL] < 32'hffff)
            write_errors[CHANNEL]++;
          bvalid <= 1;
          bid <= write_current.id[0:0];
          bresp <= write_current.error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 0;
        end
      end

      // Read data, one burst at a time
      if (rvalid && rready === 1'b1) begin
        read_beat++;
        if (read_beat > int'(read_current.len)) begin
          if (read_current.quad && tile_reads.exists(read_current.tile))
            tile_reads[read_current.tile]--;
          if (!read_current.quad && line_fills.exists(read_current.addr[39:6]))
            line_fills[read_current.addr[39:6]]--;
          read_current = null;
        end
      end
      if (read_current == null) begin
        chosen = pick(reads);
        if (chosen >= 0) begin
          read_current = reads[chosen];
          reads.delete(chosen);
          read_beat = 0;
          load_read(read_current);
          read_current.error = !read_current.id[0] && chance(read_error_percent, GENERATOR);
          if (read_current.error)
            note_read_error(CHANNEL, read_current.id);
        end
      end
      if (read_current != null) begin
        rvalid <= 1;
        rid <= read_current.id;
        rdata <= read_image[read_beat];
        rresp <= read_current.quad ? (read_current.error ? 2'b10 : 2'b00) : read_current.fill_response[read_beat];
        rlast <= read_beat == int'(read_current.len);
        if (!read_current.quad && read_current.fill_response[read_beat] != 2'b00) begin
          fill_error[CHANNEL] = 1;
          fill_error_count++;
        end
      end else begin
        rvalid <= 0;
        rlast <= 0;
      end

      // Ready stalls
      awready <= !aw_hold_low[CHANNEL] && !chance(aw_stall_percent[CHANNEL], GENERATOR);
      wready <= !w_hold_low[CHANNEL] && !chance(w_stall_percent[CHANNEL], GENERATOR);
      arready <= !ar_hold_low[CHANNEL] && !chance(ar_stall_percent[CHANNEL], GENERATOR);

      memory_busy[CHANNEL] = address_only.size() + writes.size() + reads.size() + beat_data.size()
                             + (write_current != null) + (read_current != null);
    end
  end

endmodule
