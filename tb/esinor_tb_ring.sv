// Register ring master and monitor, in the ring clock domain
`timescale 1ns/1ps

module esinor_tb_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic active,
  output logic ring_in_valid,
  input  logic ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic ring_out_valid,
  output logic ring_out_ready,
  input  logic [47:0] ring_out_data
);

  import esinor_tb_pkg::*;

  bit out_stalled = 0;
  logic [47:0] out_held;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_out_ready = 0;
  end

  // Waits for the test sequence on each edge, as the intake driver does
  always @(posedge ring_clk) begin
    #0;
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_in_valid <= 0;
      ring_out_ready <= 0;
      out_stalled = 0;
    end else begin

      // Send
      if (ring_in_valid && ring_in_ready === 1'b1)
        ring_in_flight.push_back(ring_send_queue.pop_front());
      if (ring_send_queue.size() > 0) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_send_queue[0].packet;
      end else begin
        ring_in_valid <= 0;
      end

      // Packets from before a reset are lost once it reaches the ports, and so are packets
      // accepted after it fell, even when none was in flight at the fall
      if (ring_stale_pending && ring_cycle >= ring_stale_until) begin
        ring_stale_pending = 0;
        ring_stale.delete();
        ring_in_flight.delete();
      end

      // Receive
      if (active) begin
        if ($isunknown({ring_in_ready, ring_out_valid}))
          bench_fail($sformatf("ring: unknown ring_in_ready %b or ring_out_valid %b", ring_in_ready, ring_out_valid));
        if (out_stalled && (ring_out_valid !== 1'b1 || ring_out_data !== out_held))
          bench_fail("ring: ring_out valid or data changed before ready");
        if (ring_out_valid === 1'b1 && ring_out_ready)
          ring_check(ring_out_data);
        out_stalled = ring_out_valid === 1'b1 && !ring_out_ready;
        out_held = ring_out_data;
      end else begin
        out_stalled = 0;
      end
      ring_out_ready <= !chance(ring_out_stall_percent, RANDOM_RING);
    end
  end

endmodule
