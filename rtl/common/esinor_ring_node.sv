// Register ring node: an input and an output packet stage around the access decode
module esinor_ring_node (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [2:0]  node_id,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [47:0] cfg_out_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  import esinor_pkg::*;

  logic         incoming_valid_q;
  ring_packet_t incoming_q;
  logic         outgoing_valid_q;
  ring_packet_t outgoing_q;
  logic         advance;
  logic         addressed;
  ring_packet_t performed;

  // Both stages move on registered state alone, so the ring ports see no
  // combinational path and the register decode starts from a flop.
  assign cfg_in_ready = ~incoming_valid_q;
  assign advance = incoming_valid_q & ~outgoing_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      incoming_valid_q <= 1'b0;
    end else if (cfg_in_valid && cfg_in_ready) begin
      incoming_valid_q <= 1'b1;
    end else if (advance) begin
      incoming_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid && cfg_in_ready) begin
      incoming_q <= ring_packet_t'(cfg_in_data);
    end
  end

  // Access for this node
  assign addressed = ~incoming_q.response & (incoming_q.node == node_id);
  assign access_valid = advance & addressed;
  assign access_write = incoming_q.write;
  assign access_address = incoming_q.address;
  assign access_write_data = incoming_q.data;

  always_comb begin
    performed = incoming_q;
    performed.response = 1'b1;
    performed.error = access_error;
    if (access_error) begin
      performed.data = '0;
    end else if (!incoming_q.write) begin
      performed.data = access_read_data;
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      outgoing_valid_q <= 1'b0;
    end else if (advance) begin
      outgoing_valid_q <= 1'b1;
    end else if (cfg_out_ready) begin
      outgoing_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      outgoing_q <= addressed ? performed : incoming_q;
    end
  end

  assign cfg_out_valid = outgoing_valid_q;
  assign cfg_out_data = outgoing_q;

endmodule
