// AXI R and B intake, rsp port and clear answers
//
// R and B beats land in flops first. A quad read's answer is built from its RID alone: the
// lane field says where the quad starts in RDATA. Reads of clear tiles wait in a small queue
// and take the rsp port in cycles without an R beat.
module esinor_chan_axi_resp #(
  parameter int ANSWERS = 4,
  parameter int BUCKET_W = 6
) (
  input  logic clk,
  input  logic rst_sync_n,

  // clear answers from the picker
  input  logic pick_answer,
  input  logic [15:0] pick_id,
  input  logic pick_plane,
  input  logic [3:0] pick_surface,
  output logic answer_room,
  input  logic [16*32-1:0] depth_clear,
  input  logic [16*8-1:0] stencil_clear,

  // AXI R and B
  input  logic [26:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [0:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  // metadata fills and write-back responses
  output logic meta_r_valid,
  output logic [25:0] meta_r_index,
  output logic [255:0] meta_r_data,
  output logic [1:0] meta_r_resp,
  output logic meta_r_last,
  output logic meta_b_valid,
  output logic [1:0] meta_b_resp,

  // in-flight table
  output logic read_done,
  output logic [BUCKET_W-1:0] read_done_bucket,
  output logic write_done,

  output logic [15:0] write_error_count,
  output logic idle,

  // rsp port
  output logic rsp_valid,
  output logic [15:0] rsp_id,
  output logic rsp_plane,
  output logic [1:0] rsp_status,
  output logic [127:0] rsp_data
);

  import esinor_pkg::*;

  localparam int ANSWER_W = 16 + 1 + 4;
  localparam int ANSWER_COUNT_W = $clog2(ANSWERS + 1);

  // Ready rises one cycle after the reset and stays high
  // Each ready port has a flop of its own, so that flop can sit at the pin: the port's
  // output budget leaves little room for wire.
  logic ready_q;
  logic rready_q;
  logic bready_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      rready_q <= 1'b1;
      bready_q <= 1'b1;
    end
  end

  assign axi_rready = rready_q;
  assign axi_bready = bready_q;

  // R and B registers
  logic r_valid_q;
  logic [26:0] rid_q;
  logic [255:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  logic b_valid_q;
  logic bid_q;
  logic [1:0] bresp_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid & ready_q;
      b_valid_q <= axi_bvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      rid_q <= axi_rid;
      rdata_q <= axi_rdata;
      rresp_q <= axi_rresp;
      rlast_q <= axi_rlast;
    end
    if (axi_bvalid) begin
      bid_q <= axi_bid;
      bresp_q <= axi_bresp;
    end
  end

  // Metadata traffic
  assign meta_r_valid = r_valid_q & rid_q[0];
  assign meta_r_index = rid_q[26:1];
  assign meta_r_data = rdata_q;
  assign meta_r_resp = rresp_q;
  assign meta_r_last = rlast_q;
  assign meta_b_valid = b_valid_q & bid_q;
  assign meta_b_resp = bresp_q;

  // Quad traffic
  logic quad_r;

  assign quad_r = r_valid_q & ~rid_q[0];
  assign read_done = quad_r;
  assign read_done_bucket = rid_q[26:21];
  assign write_done = b_valid_q & ~bid_q;

  // Write errors, a wrapping count that the register node follows
  logic [15:0] write_errors_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_errors_q <= '0;
    end else if (b_valid_q && bresp_q != 2'b00) begin
      write_errors_q <= write_errors_q + 16'd1;
    end
  end

  assign write_error_count = write_errors_q;

  // Clear answers
  logic answer_valid;
  logic [ANSWER_W-1:0] answer_data;
  logic [ANSWER_COUNT_W-1:0] answer_count;
  logic answer_pop;
  logic [15:0] answer_id;
  logic answer_plane;
  logic [3:0] answer_surface;

  assign answer_pop = ~quad_r;

  esinor_chan_queue #(
    .WIDTH(ANSWER_W),
    .DEPTH(ANSWERS)
  ) u_answer_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(pick_answer),
    .push_data({pick_id, pick_plane, pick_surface}),
    .head_valid(answer_valid),
    .head_data(answer_data),
    .pop_ready(answer_pop),
    .count(answer_count)
  );

  assign answer_room = answer_count != ANSWER_COUNT_W'(ANSWERS);
  assign {answer_id, answer_plane, answer_surface} = answer_data;

  // rsp data
  logic [2:0] lane;
  logic [127:0] quad_data;
  logic [31:0] answer_word;

  assign lane = rid_q[20:18];

  always_comb begin
    if (rid_q[17]) begin
      quad_data = {96'd0, rdata_q[lane * 32 +: 32]};
    end else begin
      quad_data = lane[2] ? rdata_q[255:128] : rdata_q[127:0];
    end
  end

  assign answer_word = answer_plane ? {4{stencil_clear[answer_surface * 8 +: 8]}}
                                    : depth_clear[answer_surface * 32 +: 32];

  // rsp register
  logic rsp_valid_q;
  logic [15:0] rsp_id_q;
  logic rsp_plane_q;
  logic [1:0] rsp_status_q;
  logic [127:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= quad_r | answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_r) begin
      rsp_id_q <= rid_q[16:1];
      rsp_plane_q <= rid_q[17];
      rsp_status_q <= (rresp_q == 2'b00) ? RSP_MEMORY : RSP_ERROR;
      rsp_data_q <= quad_data;
    end else if (answer_valid) begin
      rsp_id_q <= answer_id;
      rsp_plane_q <= answer_plane;
      rsp_status_q <= RSP_CLEAR;
      rsp_data_q <= answer_plane ? {96'd0, answer_word} : {4{answer_word}};
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_id = rsp_id_q;
  assign rsp_plane = rsp_plane_q;
  assign rsp_status = rsp_status_q;
  assign rsp_data = rsp_data_q;

  assign idle = ~r_valid_q & ~b_valid_q & ~answer_valid;

endmodule
