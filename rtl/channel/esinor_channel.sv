// Channel partition: reorder window, metadata cache and AXI4 master of one memory channel

module esinor_channel #(
  parameter int WINDOW_DEPTH = esinor_pkg::WINDOW_DEPTH
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_n,
  input  logic [1:0] channel_index,

  // plane accesses from the top's edge register
  input  logic req_valid,
  input  logic [esinor_pkg::PLANE_REQ_W-1:0] req_data,
  output logic [1:0] credit_return,

  // AXI4 master
  output logic [0:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,
  input  logic [0:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,
  output logic [26:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [26:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,

  // read answers
  output logic rsp_valid,
  output logic [15:0] rsp_id,
  output logic rsp_plane,
  output logic [1:0] rsp_status,
  output logic [127:0] rsp_data,

  // register ring
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [47:0] cfg_in_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [47:0] cfg_out_data,

  // scan, tied off until the chains are stitched
  input  logic scan_en,
  input  logic test_mode,
  input  logic [esinor_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [esinor_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = $clog2(WINDOW_DEPTH);
  localparam int BUCKETS = 64;
  localparam int BUCKET_W = $clog2(BUCKETS);

  // Input register
  logic [WINDOW_DEPTH-1:0] entry_busy;
  logic [WINDOW_DEPTH-1:0] claim;
  logic in_valid;
  esinor_pkg::plane_req_t in_req;
  logic [ENTRY_W-1:0] in_entry;
  logic [WINDOW_DEPTH-1:0] in_onehot;

  esinor_chan_intake #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_intake (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .entry_busy(entry_busy),
    .claim(claim),
    .in_valid(in_valid),
    .in_req(in_req),
    .in_entry(in_entry),
    .in_onehot(in_onehot)
  );

  // In-flight bucket of the tile
  // Bits [9:8] select the channel and never vary here. A stencil tile also folds in
  // bits [7:6], so the four stencil tiles of a 256-byte block use different buckets.
  logic [BUCKET_W-1:0] in_bucket;

  assign in_bucket = in_req.addr[15:10] ^ in_req.addr[21:16] ^ in_req.addr[27:22]
                   ^ in_req.addr[33:28] ^ in_req.addr[39:34]
                   ^ (in_req.plane ? {in_req.addr[7:6], 4'b0000} : 6'b000000);

  // Metadata cache and register node
  logic resolve_valid;
  logic [ENTRY_W-1:0] resolve_entry;
  logic [1:0] resolve_state;
  logic meta_ar_valid;
  logic meta_ar_ready;
  logic [39:0] meta_ar_addr;
  logic [25:0] meta_ar_index;
  logic meta_r_valid;
  logic [25:0] meta_r_index;
  logic [255:0] meta_r_data;
  logic [1:0] meta_r_resp;
  logic meta_r_last;
  logic meta_aw_valid;
  logic meta_aw_ready;
  logic [39:0] meta_aw_addr;
  logic meta_w_valid;
  logic meta_w_ready;
  logic [255:0] meta_w_data;
  logic meta_w_last;
  logic meta_b_valid;
  logic [1:0] meta_b_resp;
  logic [16*32-1:0] depth_clear;
  logic [16*8-1:0] stencil_clear;
  logic core_idle_q;
  logic [ENTRY_W:0] occupancy;
  logic [15:0] write_error_count;

  esinor_chan_meta #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_meta (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .channel_index(channel_index),
    .lookup_valid(in_valid),
    .lookup_entry(in_entry),
    .lookup_op(in_req.op),
    .lookup_line(in_req.meta_line),
    .lookup_tile(in_req.tile_slot),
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
    .core_idle(core_idle_q),
    .window_count(occupancy),
    .write_error_count(write_error_count)
  );

  // Window and picker
  logic [BUCKETS-1:0] busy_read;
  logic [BUCKETS-1:0] busy_write;
  logic read_zero_valid;
  logic [BUCKET_W-1:0] read_zero_bucket;
  logic write_zero_valid;
  logic [BUCKET_W-1:0] write_zero_bucket;
  logic read_ok;
  logic write_ok;
  logic answer_ok;
  logic [WINDOW_DEPTH-1:0] eligible;
  logic [WINDOW_DEPTH-1:0] row_hit;
  logic [WINDOW_DEPTH-1:0] old;
  logic [WINDOW_DEPTH-1:0] grant;
  logic [WINDOW_DEPTH-1:0] starving;
  logic [WINDOW_DEPTH-1:0] starving_oldest;
  logic [WINDOW_DEPTH-1:0] hold_onehot;
  logic [WINDOW_DEPTH-1:0] hold_younger;
  logic pick_read;
  logic pick_answer;
  logic pick_write;
  logic pick_expand;
  logic [ENTRY_W-1:0] pick_entry;
  logic [39:2] pick_addr;
  logic [15:0] pick_id;
  logic pick_plane;
  logic [3:0] pick_mask;
  logic [3:0] pick_surface;
  logic [BUCKET_W-1:0] pick_bucket;
  logic last_valid;
  logic last_write;
  logic [BUCKET_W-1:0] last_bucket;
  logic write_release_valid;
  logic [ENTRY_W-1:0] write_release_entry;

  esinor_chan_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH),
    .BUCKETS(BUCKETS)
  ) u_window (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .claim(claim),
    .entry_busy(entry_busy),
    .ins_valid(in_valid),
    .ins_onehot(in_onehot),
    .ins_req(in_req),
    .ins_bucket(in_bucket),
    .resolve_valid(resolve_valid),
    .resolve_entry(resolve_entry),
    .resolve_state(resolve_state),
    .write_release_valid(write_release_valid),
    .write_release_entry(write_release_entry),
    .busy_read(busy_read),
    .busy_write(busy_write),
    .read_zero_valid(read_zero_valid),
    .read_zero_bucket(read_zero_bucket),
    .write_zero_valid(write_zero_valid),
    .write_zero_bucket(write_zero_bucket),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .answer_ok(answer_ok),
    .eligible(eligible),
    .row_hit(row_hit),
    .old(old),
    .grant(grant),
    .starving(starving),
    .starving_oldest(starving_oldest),
    .hold_onehot(hold_onehot),
    .hold_younger(hold_younger),
    .pick_read(pick_read),
    .pick_answer(pick_answer),
    .pick_write(pick_write),
    .pick_expand(pick_expand),
    .pick_entry(pick_entry),
    .pick_addr(pick_addr),
    .pick_id(pick_id),
    .pick_plane(pick_plane),
    .pick_mask(pick_mask),
    .pick_surface(pick_surface),
    .pick_bucket(pick_bucket),
    .last_valid(last_valid),
    .last_write(last_write),
    .last_bucket(last_bucket),
    .credit_return(credit_return),
    .occupancy(occupancy)
  );

  esinor_chan_picker #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_picker (
    .clk(clk),
    .ins_valid(in_valid),
    .ins_onehot(in_onehot),
    .eligible(eligible),
    .row_hit(row_hit),
    .old(old),
    .grant(grant),
    .starving(starving),
    .starving_oldest(starving_oldest),
    .hold_onehot(hold_onehot),
    .hold_younger(hold_younger)
  );

  // In-flight table
  logic read_done;
  logic [BUCKET_W-1:0] read_done_bucket;
  logic write_done;
  logic read_room;
  logic write_room;
  logic inflight_idle;

  esinor_chan_inflight #(
    .BUCKETS(BUCKETS)
  ) u_inflight (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .issue_valid(last_valid),
    .issue_write(last_write),
    .issue_bucket(last_bucket),
    .read_done(read_done),
    .read_done_bucket(read_done_bucket),
    .write_done(write_done),
    .busy_read(busy_read),
    .busy_write(busy_write),
    .read_zero_valid(read_zero_valid),
    .read_zero_bucket(read_zero_bucket),
    .write_zero_valid(write_zero_valid),
    .write_zero_bucket(write_zero_bucket),
    .read_room(read_room),
    .write_room(write_room),
    .idle(inflight_idle)
  );

  // AR and AW
  logic job_room;
  logic ar_room;
  logic aw_room;
  logic issue_idle;
  logic arvalid;
  logic awvalid;

  esinor_chan_axi_issue #(
    .BUCKET_W(BUCKET_W)
  ) u_issue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pick_read(pick_read),
    .pick_write(pick_write),
    .pick_expand(pick_expand),
    .pick_addr(pick_addr),
    .pick_id(pick_id),
    .pick_plane(pick_plane),
    .pick_bucket(pick_bucket),
    .meta_ar_valid(meta_ar_valid),
    .meta_ar_ready(meta_ar_ready),
    .meta_ar_addr(meta_ar_addr),
    .meta_ar_index(meta_ar_index),
    .meta_aw_valid(meta_aw_valid),
    .meta_aw_ready(meta_aw_ready),
    .meta_aw_addr(meta_aw_addr),
    .write_queue_room(job_room),
    .ar_room(ar_room),
    .aw_room(aw_room),
    .idle(issue_idle),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(arvalid),
    .axi_arready(axi_arready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(awvalid),
    .axi_awready(axi_awready)
  );

  // Metadata traffic takes the address channels first
  assign read_ok = ar_room & ~meta_ar_valid & read_room;
  assign write_ok = aw_room & ~meta_aw_valid & job_room & write_room;

  // W
  logic payload_read;
  logic [ENTRY_W-1:0] payload_row;
  logic [127:0] payload_data;
  logic wqueue_idle;
  logic wvalid;

  esinor_chan_wqueue #(
    .ENTRY_W(ENTRY_W)
  ) u_wqueue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pick_write(pick_write),
    .pick_expand(pick_expand),
    .pick_entry(pick_entry),
    .pick_offset(pick_addr[7:2]),
    .pick_plane(pick_plane),
    .pick_mask(pick_mask),
    .pick_surface(pick_surface),
    .meta_push(meta_aw_valid & meta_aw_ready),
    .job_room(job_room),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .meta_w_valid(meta_w_valid),
    .meta_w_ready(meta_w_ready),
    .meta_w_data(meta_w_data),
    .meta_w_last(meta_w_last),
    .payload_read(payload_read),
    .payload_row(payload_row),
    .payload_data(payload_data),
    .write_release_valid(write_release_valid),
    .write_release_entry(write_release_entry),
    .idle(wqueue_idle),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(wvalid),
    .axi_wready(axi_wready)
  );

  // Valids in reset
  // The AXI valids must be low whenever ARESETn is low, and the queues only clear once the
  // synchronized reset arrives some cycles later, so the raw reset holds the valids low at the
  // port. A ready in those cycles may still pop a queue, which the reset then clears anyway.
  assign axi_arvalid = arvalid & rst_n;
  assign axi_awvalid = awvalid & rst_n;
  assign axi_wvalid = wvalid & rst_n;

  // Payload memory, written at insert
  esinor_payload_ram u_payload (
    .clk(clk),
    .read_enable(payload_read),
    .read_address(7'(payload_row)),
    .read_data(payload_data),
    .write_enable(in_valid & (in_req.op == esinor_pkg::ACC_WRITE)),
    .write_address(7'(in_entry)),
    .write_data(in_req.data)
  );

  // R, B and rsp
  logic answer_room;
  logic resp_idle;

  esinor_chan_axi_resp #(
    .BUCKET_W(BUCKET_W)
  ) u_resp (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pick_answer(pick_answer),
    .pick_id(pick_id),
    .pick_plane(pick_plane),
    .pick_surface(pick_surface),
    .answer_room(answer_room),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .meta_r_valid(meta_r_valid),
    .meta_r_index(meta_r_index),
    .meta_r_data(meta_r_data),
    .meta_r_resp(meta_r_resp),
    .meta_r_last(meta_r_last),
    .meta_b_valid(meta_b_valid),
    .meta_b_resp(meta_b_resp),
    .read_done(read_done),
    .read_done_bucket(read_done_bucket),
    .write_done(write_done),
    .write_error_count(write_error_count),
    .idle(resp_idle),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_plane(rsp_plane),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data)
  );

  assign answer_ok = answer_room;

  // Idle for the flush status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= (occupancy == '0) & ~in_valid & ~last_valid & inflight_idle & issue_idle & wqueue_idle & resp_idle;
    end
  end

  // Scan chains are stitched into the netlist, so the ports stay unused here.
  logic unused_scan;

  assign unused_scan = scan_en ^ test_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
