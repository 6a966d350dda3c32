--- a/rtl/channel/esinor_chan_meta.sv
+++ b/rtl/channel/esinor_chan_meta.sv
@@ -73,10 +73,15 @@
   } record_t;
 
   // Line bits [7:6] repeat the channel index. A fill is installed as
-  // returned and write errors are counted by the core, so neither response
-  // code is used here.
+  // returned and only flagged in META_CONTROL, and write errors are counted
+  // by the core, so the write response code is not used here.
   logic unused_inputs;
-  assign unused_inputs = ^{lookup_line[7:6], meta_r_resp, meta_b_resp, candidate.missed};
+  assign unused_inputs = ^{lookup_line[7:6], meta_b_resp, candidate.missed};
+
+  // Fill error: any metadata fill beat that is not OKAY
+  logic fill_error;
+
+  assign fill_error = meta_r_valid & (meta_r_resp != 2'b00);
 
   // Flush control
   typedef enum logic [2:0] {
@@ -769,6 +774,7 @@
     .stencil_clear(stencil_clear),
     .flush_start(flush_start),
     .flush_busy(flush_busy),
+    .fill_error(fill_error),
     .window_count(window_count),
     .write_error_count(write_error_count)
   );
--- a/rtl/channel/esinor_chan_regs.sv
+++ b/rtl/channel/esinor_chan_regs.sv
@@ -17,6 +17,7 @@
   output logic [16*8-1:0] stencil_clear,
   output logic flush_start,
   input  logic flush_busy,
+  input  logic fill_error,
   input  logic [COUNT_W-1:0] window_count,
   input  logic [15:0] write_error_count
 );
@@ -104,6 +105,19 @@
 
   assign flush_start = register_write & control_select & access_write_data[0];
 
+  // Fill error flag: a set in the cycle of the clearing write wins
+  logic fill_error_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      fill_error_q <= 1'b0;
+    end else if (fill_error) begin
+      fill_error_q <= 1'b1;
+    end else if (register_write & control_select & access_write_data[1]) begin
+      fill_error_q <= 1'b0;
+    end
+  end
+
   // Write errors: the core's running count is followed by its increase, so
   // a clear here never needs to reach the core.
   logic [15:0] errors_q;
@@ -139,6 +153,7 @@
     end
     if (control_select) begin
       access_read_data[0] = flush_busy;
+      access_read_data[1] = fill_error_q;
     end
     if (errors_select) begin
       access_read_data[15:0] = errors_q;
