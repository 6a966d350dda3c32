// W channel of the channel: job queue in AW order, beat builder and W skid queue
//
// Every AW that the channel issues leaves a job here, so W beats follow AW order. The head
// job issues one beat a cycle: a quad write or an expansion reads its payload row in that
// cycle, and the beat is assembled in the next one, straight from the macro output, into a
// three-slot W queue. Three slots cover the beat in flight, so beats keep flowing while
// wready is high and none is lost when it drops.
module esinor_chan_wqueue #(
  parameter int ENTRY_W = $clog2(esinor_pkg::WINDOW_DEPTH),
  parameter int JOBS = 8
) (
  input  logic clk,
  input  logic rst_sync_n,

  // jobs
  input  logic pick_write,
  input  logic pick_expand,
  input  logic [ENTRY_W-1:0] pick_entry,
  input  logic [7:2] pick_offset,
  input  logic pick_plane,
  input  logic [3:0] pick_mask,
  input  logic [3:0] pick_surface,
  input  logic meta_push,
  output logic job_room,

  // clear values
  input  logic [16*32-1:0] depth_clear,
  input  logic [16*8-1:0] stencil_clear,

  // write-back data of the metadata cache
  input  logic meta_w_valid,
  output logic meta_w_ready,
  input  logic [255:0] meta_w_data,
  input  logic meta_w_last,

  // payload memory read port
  output logic payload_read,
  output logic [ENTRY_W-1:0] payload_row,
  input  logic [127:0] payload_data,

  // write entry leaves the window
  output logic write_release_valid,
  output logic [ENTRY_W-1:0] write_release_entry,

  output logic idle,

  // AXI W
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready
);

  localparam int JOB_W = 2 + ENTRY_W + 1 + 6 + 4 + 4;
  localparam int JOB_COUNT_W = $clog2(JOBS + 1);
  localparam int W_W = 256 + 32 + 1;

  // Job queue
  logic job_push;
  logic [JOB_W-1:0] job_data;
  logic head_valid;
  logic [JOB_W-1:0] head_data;
  logic head_pop;
  logic [JOB_COUNT_W-1:0] job_count;
  logic head_meta;
  logic head_expand;
  logic [ENTRY_W-1:0] head_entry;
  logic head_plane;
  logic [7:2] head_offset;
  logic [3:0] head_mask;
  logic [3:0] head_surface;

  assign job_push = pick_write | pick_expand | meta_push;
  assign job_data = {meta_push, pick_expand, pick_entry, pick_plane, pick_offset, pick_mask, pick_surface};

  esinor_chan_queue #(
    .WIDTH(JOB_W),
    .DEPTH(JOBS)
  ) u_job_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(job_push),
    .push_data(job_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop_ready(head_pop),
    .count(job_count)
  );

  assign job_room = job_count != JOB_COUNT_W'(JOBS);
  assign {head_meta, head_expand, head_entry, head_plane, head_offset, head_mask, head_surface} = head_data;

  // Beat issue
  logic [2:0] beat_q;
  logic [1:0] w_count;
  logic stage_valid_q;
  logic room;
  logic issue;
  logic last_beat;
  logic quad_beat;

  assign room = ({1'b0, w_count} + {2'b00, stage_valid_q}) < 3'd3;
  assign issue = head_valid & room & (~head_meta | meta_w_valid);
  assign quad_beat = head_plane ? (beat_q == {2'b00, head_offset[5]}) : (beat_q == head_offset[7:5]);

  always_comb begin
    if (head_meta) begin
      last_beat = meta_w_last;
    end else if (head_expand) begin
      last_beat = head_plane ? (beat_q == 3'd1) : (beat_q == 3'd7);
    end else begin
      last_beat = 1'b1;
    end
  end

  assign head_pop = issue & last_beat;
  assign meta_w_ready = head_valid & head_meta & room;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_q <= '0;
    end else if (issue) begin
      beat_q <= last_beat ? 3'd0 : beat_q + 3'd1;
    end
  end

  // Payload read and window release
  logic data_beat;

  assign data_beat = ~head_meta & (~head_expand | quad_beat);
  assign payload_read = issue & data_beat;
  assign payload_row = head_entry;
  assign write_release_valid = issue & last_beat & ~head_meta;
  assign write_release_entry = head_entry;

  // Byte selects of the beat
  logic [31:0] take_depth;
  logic [31:0] take_stencil;
  logic [31:0] strobe;
  logic [31:0] clear_word;
  logic [255:0] fill;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      take_depth[n] = data_beat & ~head_plane & ((n / 16) == int'(head_offset[4])) & head_mask[(n % 16) / 4];
      take_stencil[n] = data_beat & head_plane & ((n / 4) == int'(head_offset[4:2])) & head_mask[n % 4];
    end
  end

  assign strobe = (head_meta | head_expand) ? '1 : (take_depth | take_stencil);
  assign clear_word = head_plane ? {4{stencil_clear[head_surface * 8 +: 8]}} : depth_clear[head_surface * 32 +: 32];

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      if (head_meta) begin
        fill[n * 8 +: 8] = meta_w_data[n * 8 +: 8];
      end else if (head_expand && !take_depth[n] && !take_stencil[n]) begin
        fill[n * 8 +: 8] = clear_word[(n % 4) * 8 +: 8];
      end else begin
        fill[n * 8 +: 8] = 8'd0;
      end
    end
  end

  // Beat stage, which meets the payload macro output
  logic [31:0] stage_take_depth_q;
  logic [31:0] stage_take_stencil_q;
  logic [31:0] stage_strobe_q;
  logic [255:0] stage_fill_q;
  logic stage_last_q;
  logic [255:0] beat_data;

  // The last flag takes the reset, as the W queue's copies of it do, since axi_wlast is a control output.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid_q <= 1'b0;
      stage_last_q <= 1'b0;
    end else begin
      stage_valid_q <= issue;
      if (issue) begin
        stage_last_q <= last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_take_depth_q <= take_depth;
      stage_take_stencil_q <= take_stencil;
      stage_strobe_q <= strobe;
      stage_fill_q <= fill;
    end
  end

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      beat_data[n * 8 +: 8] = ({8{stage_take_depth_q[n]}} & payload_data[(n % 16) * 8 +: 8])
                            | ({8{stage_take_stencil_q[n]}} & payload_data[(n % 4) * 8 +: 8])
                            | stage_fill_q[n * 8 +: 8];
    end
  end

  // W skid queue
  // wlast, the payload's bit 0, is a control output and clears on reset.
  esinor_chan_port_queue #(
    .WIDTH(W_W),
    .DEPTH(3),
    .RESET_W(1)
  ) u_w_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(stage_valid_q),
    .push_data({beat_data, stage_strobe_q, stage_last_q}),
    .head_valid(axi_wvalid),
    .head_data({axi_wdata, axi_wstrb, axi_wlast}),
    .pop_ready(axi_wready),
    .count(w_count)
  );

  assign idle = (job_count == '0) & ~stage_valid_q & (w_count == 2'd0);

endmodule
