rtl/esinor_pkg.sv
rtl/common/esinor_sync.sv
rtl/common/esinor_clock_gate.sv
rtl/common/esinor_async_fifo.sv
rtl/common/esinor_ring_node.sv
rtl/swizzler/esinor_swz_intake.sv
rtl/swizzler/esinor_swz_regs.sv
rtl/swizzler/esinor_swz_address.sv
rtl/swizzler/esinor_swz_plane.sv
rtl/swizzler/esinor_swz_lane.sv
rtl/swizzler/esinor_swizzler.sv
rtl/top/esinor_reset_ctrl.sv
rtl/top/esinor_credit_fifo.sv
rtl/top/esinor_crossbar.sv
rtl/top/esinor_ring_cdc.sv
rtl/top/esinor_top_regs.sv
rtl/top/esinor_top.sv
rtl/channel/esinor_chan_axi_issue.sv
rtl/channel/esinor_chan_axi_resp.sv
rtl/channel/esinor_chan_first.sv
rtl/channel/esinor_chan_inflight.sv
rtl/channel/esinor_chan_inflight_count.sv
rtl/channel/esinor_chan_intake.sv
rtl/channel/esinor_chan_meta.sv
rtl/channel/esinor_chan_meta_miss.sv
rtl/channel/esinor_chan_meta_overlay.sv
rtl/channel/esinor_chan_meta_queue.sv
rtl/channel/esinor_chan_meta_tags.sv
rtl/channel/esinor_chan_picker.sv
rtl/channel/esinor_chan_port_queue.sv
rtl/channel/esinor_chan_queue.sv
rtl/channel/esinor_chan_regs.sv
rtl/channel/esinor_chan_window.sv
rtl/channel/esinor_chan_wqueue.sv
rtl/channel/esinor_channel.sv
rtl/channel/esinor_meta_ram.sv
rtl/channel/esinor_payload_ram.sv
tb/models/fakeregfile_128x64.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
