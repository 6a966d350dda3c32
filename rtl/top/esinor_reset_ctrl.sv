// Reset synchronizers, the ring crossing's reset handshake and the rst_sync_n pipelines
//
// rst_n is synchronized into clk and drives the core-domain pipelines. Each
// side of the ring crossing goes idle as soon as it sees either reset, but
// FIFO pointers are cleared only inside a four-phase handshake that the core
// side runs: it raises its request once the ring side's acknowledge is low
// and no ring reset is in progress, the ring side clears and acknowledges,
// and the core side clears and drops the request. So neither side clears
// while the other still runs, a reset of either domain however short passes
// through both sides, and the core side leaves first.
module esinor_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  output logic       top_rst_sync_n,
  output logic       swizzler_rst_sync_n,
  output logic [3:0] channel_rst_sync_n,
  output logic       cdc_core_active,
  output logic       cdc_core_clear,
  output logic       cdc_ring_active,
  output logic       cdc_ring_clear
);

  logic       core_synced_n;
  logic       core_stage_q;
  logic       top_stage_q;
  logic       swizzler_stage_q;
  logic [3:0] channel_stage_q;

  logic       ring_reset_in_core_n;
  logic       ring_ack_in_core;
  logic       cdc_request;
  logic       cdc_pending_q;
  logic       cdc_handshake_q;
  logic       cdc_done;
  logic [4:0] cdc_drain_q;
  logic       cdc_drained;
  logic       cdc_core_idle_q;
  logic       cdc_core_clear_q;
  logic       cdc_core_active_q;

  logic       ring_synced_n;
  logic       core_idle_in_ring;
  logic       handshake_in_ring;
  logic       cdc_ring_pending_q;
  logic       cdc_ring_idle_q;
  logic       cdc_ring_clear_q;
  logic       cdc_ring_ack_q;

  // Core domain
  esinor_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_synced_n)
  );

  // Each partition takes its reset from a flop of its own, so no single net
  // spans the die.
  always_ff @(posedge clk) begin
    core_stage_q <= core_synced_n;
    top_stage_q <= core_stage_q;
    swizzler_stage_q <= core_stage_q;
    channel_stage_q <= {4{core_stage_q}};
  end

  assign top_rst_sync_n = top_stage_q;
  assign swizzler_rst_sync_n = swizzler_stage_q;
  assign channel_rst_sync_n = channel_stage_q;

  // Crossing, core side
  esinor_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_in_core_n)
  );

  esinor_sync u_ring_ack_sync (
    .clk      (clk),
    .data_in  (cdc_ring_ack_q),
    .data_out (ring_ack_in_core)
  );

  assign cdc_request = ~core_synced_n | ~ring_reset_in_core_n;

  // The core side stays idle for 31 cycles after the request, long enough
  // for every packet still inside the partitions to come back and be
  // dropped, so that no response to a request from before the reset leaves
  // after it.
  always_ff @(posedge clk) begin
    if (cdc_request) begin
      cdc_drain_q <= '1;
    end else if (!cdc_drained) begin
      cdc_drain_q <= cdc_drain_q - 5'd1;
    end
  end

  assign cdc_drained = (cdc_drain_q == 5'd0);

  // A reset is pending until a handshake has run after it. The next states
  // are written as expressions so that a four-state simulation resolves them
  // from an unknown start once the reset is seen.
  assign cdc_done = cdc_handshake_q & ring_ack_in_core & ~cdc_request & cdc_drained;

  always_ff @(posedge clk) begin
    cdc_pending_q <= cdc_request | (cdc_pending_q & ~cdc_done);
  end

  // The request waits for the acknowledge of the last handshake to fall, so
  // an acknowledge left over from it is never taken for a new one. It also
  // waits for the end of a ring reset, and a ring reset drops it, because
  // the ring side's clear counts only after that side's own reset.
  always_ff @(posedge clk) begin
    cdc_handshake_q <= cdc_handshake_q ? ~(cdc_done | ~ring_reset_in_core_n)
                                       : (cdc_pending_q & ~ring_ack_in_core & ring_reset_in_core_n);
  end

  always_ff @(posedge clk) begin
    cdc_core_idle_q <= cdc_request | cdc_pending_q;
    cdc_core_clear_q <= cdc_handshake_q & ring_ack_in_core;
    cdc_core_active_q <= ~cdc_core_idle_q;
  end

  assign cdc_core_active = cdc_core_active_q;
  assign cdc_core_clear = cdc_core_clear_q;

  // Crossing, ring side
  esinor_sync u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_synced_n)
  );

  esinor_sync u_core_idle_sync (
    .clk      (ring_clk),
    .data_in  (cdc_core_idle_q),
    .data_out (core_idle_in_ring)
  );

  esinor_sync u_handshake_sync (
    .clk      (ring_clk),
    .data_in  (cdc_handshake_q),
    .data_out (handshake_in_ring)
  );

  // The ring side answers a request only once its own reset has ended, and
  // the acknowledge rises one cycle after the clear, when the ring side's
  // pointers are already zero. Its own reset stays pending until that clear:
  // a short ring reset can end before the core side's idle has come back
  // through two synchronizers, and the ring side must not run in that gap.
  always_ff @(posedge ring_clk) begin
    cdc_ring_pending_q <= ~ring_synced_n | (cdc_ring_pending_q & ~cdc_ring_clear_q);
    cdc_ring_idle_q <= ~ring_synced_n | cdc_ring_pending_q | core_idle_in_ring | handshake_in_ring;
    cdc_ring_clear_q <= handshake_in_ring & ring_synced_n;
    cdc_ring_ack_q <= cdc_ring_clear_q;
  end

  assign cdc_ring_active = ~cdc_ring_idle_q;
  assign cdc_ring_clear = cdc_ring_clear_q;

endmodule
