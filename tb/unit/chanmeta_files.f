rtl/esinor_pkg.sv
rtl/common/esinor_ring_node.sv
tb/models/fakeram_256x64.sv
rtl/channel/esinor_meta_ram.sv
rtl/channel/esinor_chan_meta_queue.sv
rtl/channel/esinor_chan_meta_tags.sv
rtl/channel/esinor_chan_meta_overlay.sv
rtl/channel/esinor_chan_meta_miss.sv
rtl/channel/esinor_chan_regs.sv
rtl/channel/esinor_chan_meta.sv
