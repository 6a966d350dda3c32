// AXI4 rules that every channel port must keep
`timescale 1ns/1ps

module esinor_tb_axi_protocol #(
  parameter int CHANNEL = 0
) (
  input logic clk,
  input logic rst_n,
  input logic active,
  input logic [0:0] awid,
  input logic [39:0] awaddr,
  input logic [7:0] awlen,
  input logic [2:0] awsize,
  input logic [1:0] awburst,
  input logic awvalid,
  input logic awready,
  input logic [255:0] wdata,
  input logic [31:0] wstrb,
  input logic wlast,
  input logic wvalid,
  input logic wready,
  input logic bready,
  input logic [26:0] arid,
  input logic [39:0] araddr,
  input logic [7:0] arlen,
  input logic [2:0] arsize,
  input logic [1:0] arburst,
  input logic arvalid,
  input logic arready,
  input logic rready
);

  import esinor_pkg::*;
  import esinor_tb_pkg::*;

  logic [53:0] aw_payload;
  logic [288:0] w_payload;
  logic [79:0] ar_payload;
  logic [53:0] aw_held;
  logic [288:0] w_held;
  logic [79:0] ar_held;
  bit w_seen = 0;
  logic [288:0] w_last_beat;
  bit aw_stalled = 0;
  bit w_stalled = 0;
  bit ar_stalled = 0;

  assign aw_payload = {awid, awaddr, awlen, awsize, awburst};
  assign w_payload = {wdata, wstrb, wlast};
  assign ar_payload = {arid, araddr, arlen, arsize, arburst};

  function automatic bit crosses_page(logic [39:0] addr, logic [7:0] len, logic [2:0] size);
    bit [39:0] aligned;
    bit [39:0] last;
    aligned = addr & ~((40'(1) << size) - 1);
    last = aligned + (40'(int'(len) + 1) << size) - 1;
    return addr[39:12] != last[39:12];
  endfunction

  function automatic void fail(string message);
    bench_fail($sformatf("channel %0d AXI: %s", CHANNEL, message));
  endfunction

  always @(posedge clk) begin
    if (!active) begin
      w_seen = 0;
      aw_stalled = 0;
      w_stalled = 0;
      ar_stalled = 0;
    end else begin

      // Known control
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
        fail($sformatf("unknown control awvalid %b wvalid %b arvalid %b bready %b rready %b", awvalid, wvalid, arvalid, bready, rready));
      if (bready !== 1'b1 || rready !== 1'b1)
        fail($sformatf("bready %b rready %b while out of reset", bready, rready));

      // Valid held until ready, payload stable
      if (aw_stalled && (awvalid !== 1'b1 || aw_payload !== aw_held))
        fail("AW valid or payload changed before awready");
      if (w_stalled && (wvalid !== 1'b1 || w_payload !== w_held))
        fail("W valid or payload changed before wready");
      if (ar_stalled && (arvalid !== 1'b1 || ar_payload !== ar_held))
        fail("AR valid or payload changed before arready");

      // Write address
      if (awvalid === 1'b1) begin
        if ($isunknown(aw_payload))
          fail($sformatf("unknown AW payload %h", aw_payload));
        else begin
          if (awburst != BURST_INCR)
            fail($sformatf("AW burst %0d at %h: writes use INCR only", awburst, awaddr));
          else if (crosses_page(awaddr, awlen, awsize))
            fail($sformatf("AW INCR burst at %h len %0d size %0d crosses a 4 KB page", awaddr, awlen, awsize));
          if (awsize > 5)
            fail($sformatf("AW size %0d wider than the bus", awsize));
        end
      end

      // W payload holds the last beat while wvalid is low
      if (wvalid === 1'b0 && w_seen && w_payload !== w_last_beat)
        fail("W payload changed while wvalid is low");

      // Write data: strobed bytes must be known
      if (wvalid === 1'b1) begin
        if ($isunknown({wstrb, wlast}))
          fail($sformatf("unknown W strobes %h or last %b", wstrb, wlast));
        else
          for (int b = 0; b < 32; b++)
            if (wstrb[b] && $isunknown(wdata[8 * b +: 8])) begin
              fail($sformatf("unknown W data in strobed byte %0d", b));
              break;
            end
      end

      // Read address
      if (arvalid === 1'b1) begin
        if ($isunknown(ar_payload))
          fail($sformatf("unknown AR payload %h", ar_payload));
        else if (arburst == BURST_WRAP) begin
          if (!arid[0] || arlen != 1 || arsize != 5 || araddr[4:0] != 0)
            fail($sformatf("AR WRAP burst at %h len %0d size %0d id %h: WRAP is only for metadata fills", araddr, arlen, arsize, arid));
        end else if (arburst == BURST_INCR) begin
          if (arid[0])
            fail($sformatf("metadata fill at %h with INCR burst", araddr));
          else if (crosses_page(araddr, arlen, arsize))
            fail($sformatf("AR INCR burst at %h len %0d size %0d crosses a 4 KB page", araddr, arlen, arsize));
        end else
          fail($sformatf("AR burst %0d at %h", arburst, araddr));
      end

      aw_stalled = awvalid === 1'b1 && awready !== 1'b1;
      w_stalled = wvalid === 1'b1 && wready !== 1'b1;
      ar_stalled = arvalid === 1'b1 && arready !== 1'b1;
      if (wvalid === 1'b1) begin
        w_seen = 1;
        w_last_beat = w_payload;
      end
      aw_held = aw_payload;
      w_held = w_payload;
      ar_held = ar_payload;
    end
  end

  // Valids low in reset
  // rst_n is ARESETn, so this rule runs from power-up on and does not wait for active. The
  // edges of one reset with a valid high are reported when the reset ends, and only noted
  // after the first report of a run, so that a design that fails it at every reset leaves
  // room under the failure limit for the other checks.
  int reset_edges = 0;
  int reset_valid_edges = 0;
  longint reset_first_cycle = 0;
  logic [2:0] reset_first_valids;
  bit reset_reported = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0) begin
        if (reset_valid_edges == 0) begin
          reset_first_cycle = cycle;
          reset_first_valids = {awvalid, wvalid, arvalid};
        end
        reset_valid_edges++;
      end
    end else begin
      if (reset_valid_edges > 0) begin
        string message;
        message = $sformatf("a valid high at %0d of %0d rising clk edges while rst_n was low (first at cycle %0d: awvalid %b wvalid %b arvalid %b)",
                            reset_valid_edges, reset_edges, reset_first_cycle,
                            reset_first_valids[2], reset_first_valids[1], reset_first_valids[0]);
        if (reset_reported)
          bench_note($sformatf("channel %0d AXI: again %s", CHANNEL, message));
        else
          fail(message);
        reset_reported = 1;
      end
      reset_edges = 0;
      reset_valid_edges = 0;
    end
  end

endmodule
