--- a/rtl/dfu_regs.v
+++ b/rtl/dfu_regs.v
@@ -26,7 +26,9 @@
     input  wire [20:0]  param_read_scale,
     input  wire         frame_active,
     input  wire         frame_done,
-    input  wire         framing_error
+    input  wire         framing_error,
+    input  wire         output_stall,
+    input  wire         input_late
 );
 
     localparam [31:0] BLOCK_ID = 32'h4B44_4655;
@@ -37,6 +39,8 @@
     reg         load_request_bit;
     reg         window_open;
     reg         framing_error_bit;
+    reg         output_stall_bit;
+    reg         input_late_bit;
     reg [9:0]   width;
     reg [9:0]   height;
     reg [3:0]   shift;
@@ -89,6 +93,8 @@
             load_request_bit <= 1'b0;
             window_open <= 1'b0;
             framing_error_bit <= 1'b0;
+            output_stall_bit <= 1'b0;
+            input_late_bit <= 1'b0;
             frame_count <= 16'd0;
         end else begin
             if (control_write) begin
@@ -105,6 +111,16 @@
             else if (status_write & data[2])
                 framing_error_bit <= 1'b0;
 
+            if (output_stall)
+                output_stall_bit <= 1'b1;
+            else if (status_write & data[3])
+                output_stall_bit <= 1'b0;
+
+            if (input_late)
+                input_late_bit <= 1'b1;
+            else if (status_write & data[4])
+                input_late_bit <= 1'b0;
+
             frame_count <= frame_count + {15'd0, frame_done};
         end
     end
@@ -159,7 +175,7 @@
         if (is_control)
             read_word[1:0] = {load_request_bit, enable_bit};
         if (is_status)
-            read_word[2:0] = {framing_error_bit, frame_active, window_open};
+            read_word[4:0] = {input_late_bit, output_stall_bit, framing_error_bit, frame_active, window_open};
         if (is_geometry) begin
             read_word[9:0] = width;
             read_word[25:16] = height;
--- a/rtl/dfu_sequencer.v
+++ b/rtl/dfu_sequencer.v
@@ -10,6 +10,8 @@
     output reg frame_active,
     output reg frame_done,
     output reg framing_error,
+    output output_stall,
+    output input_late,
 
     input pixel_valid,
     input pixel_last,
@@ -133,6 +135,11 @@
     wire slot_begin = frame_active && !frame_ending && step_idle && input_ready && output_ready;
     wire frame_end = frame_ending && step_idle && shift_middle;
 
+    // a due slot held back by the output or by a missing input beat, for the status register
+    wire slot_due = rst_n && frame_active && !frame_ending && step_idle;
+    assign output_stall = slot_due && !output_ready;
+    assign input_late = slot_due && !input_ready;
+
     wire input_last = level_row[0] == height - 12'sd1 && level_column[0] == 7'd127;
     wire expected_first = level_row[0] == 12'sd0 && level_column[0] == 7'd0;
     wire [1:0] expected_user = {expected_first && stripe_first, expected_first};
--- a/rtl/kobellite_dfu.v
+++ b/rtl/kobellite_dfu.v
@@ -157,6 +157,8 @@
     wire frame_active;
     wire frame_done;
     wire framing_error;
+    wire output_stall;
+    wire input_late;
 
     dfu_regport u_regport (
         .reg_clock(reg_clock),
@@ -207,7 +209,9 @@
         .param_read_scale(param_read_scale),
         .frame_active(frame_active),
         .frame_done(frame_done),
-        .framing_error(framing_error)
+        .framing_error(framing_error),
+        .output_stall(output_stall),
+        .input_late(input_late)
     );
 
     // input stream and slot program
@@ -271,6 +275,8 @@
         .frame_active(frame_active),
         .frame_done(frame_done),
         .framing_error(framing_error),
+        .output_stall(output_stall),
+        .input_late(input_late),
         .pixel_valid(pixel_valid),
         .pixel_last(pixel_last),
         .pixel_user(pixel_user),
