// Top register node: CREDITS
module esinor_top_regs (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [47:0] cfg_out_data,

  input  logic [3:0][7:0] credits
);

  import esinor_pkg::*;

  logic [9:0]  access_address;
  logic        credits_space;

  esinor_ring_node u_node (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .node_id           (NODE_TOP),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .access_valid      (),
    .access_write      (),
    .access_address    (access_address),
    .access_write_data (),
    .access_read_data  (credits),
    .access_error      (~credits_space)
  );

  // CREDITS is read-only: a write to it changes nothing
  assign credits_space = (access_address == 10'h000);

endmodule
