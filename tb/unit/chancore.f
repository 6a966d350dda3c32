rtl/esinor_pkg.sv
rtl/common/esinor_ring_node.sv
rtl/channel/esinor_chan_first.sv
rtl/channel/esinor_chan_port_queue.sv
rtl/channel/esinor_chan_queue.sv
rtl/channel/esinor_chan_intake.sv
rtl/channel/esinor_chan_window.sv
rtl/channel/esinor_chan_picker.sv
rtl/channel/esinor_chan_inflight_count.sv
rtl/channel/esinor_chan_inflight.sv
rtl/channel/esinor_chan_axi_issue.sv
rtl/channel/esinor_chan_wqueue.sv
rtl/channel/esinor_chan_axi_resp.sv
rtl/channel/esinor_payload_ram.sv
rtl/channel/esinor_chan_meta_tags.sv
rtl/channel/esinor_chan_meta_miss.sv
rtl/channel/esinor_chan_meta_overlay.sv
rtl/channel/esinor_chan_meta_queue.sv
rtl/channel/esinor_chan_meta.sv
rtl/channel/esinor_meta_ram.sv
rtl/channel/esinor_chan_regs.sv
rtl/channel/esinor_channel.sv
tb/models/fakeregfile_128x64.sv
tb/models/fakeram_256x64.sv
tb/unit/chancore_tb.sv
