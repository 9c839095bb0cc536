--- a/rtl/hsc.sv
+++ b/rtl/hsc.sv
@@ -148,6 +148,7 @@
     logic [1:0]   inject_value;
     logic         error_clear;
     logic [7:0]   error_count;
+    logic         error_overflow;
     logic [6:0]   header_row;
     logic [15:0]  header;
     logic         response_free_valid;
@@ -370,7 +371,8 @@
         .inject_write     (inject_write),
         .inject_value     (inject_value),
         .error_clear      (error_clear),
-        .error_count      (error_count)
+        .error_count      (error_count),
+        .error_overflow   (error_overflow)
     );
 
     hsc_dispatch u_dispatch (
@@ -396,6 +398,7 @@
         .result_valid        (result_valid),
         .result              (result),
         .error_count         (error_count),
+        .error_overflow      (error_overflow),
         .header_row          (header_row),
         .header              (header),
         .response_free_valid (response_free_valid),
--- a/rtl/hsc_directory.sv
+++ b/rtl/hsc_directory.sv
@@ -27,7 +27,8 @@
     input  logic         inject_write,
     input  logic [1:0]   inject_value,
     input  logic         error_clear,
-    output logic [7:0]   error_count
+    output logic [7:0]   error_count,
+    output logic         error_overflow
 );
 
     // Entry data bits: valid, recent, tag, then the 22-bit directory fields
@@ -489,6 +490,17 @@
         end
     end
 
+    // Flag a double error that the saturated count cannot take
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            error_overflow <= 1'b0;
+        end else if (error_clear) begin
+            error_overflow <= 1'b0;
+        end else if (result_valid && ecc_status_4 == 2'd2 && error_count == 8'd255) begin
+            error_overflow <= 1'b1;
+        end
+    end
+
     // Update register
 
     // Register each update as it arrives from the completion queue, so that the
--- a/rtl/hsc_dispatch.sv
+++ b/rtl/hsc_dispatch.sv
@@ -28,6 +28,7 @@
     input  logic         result_valid,
     input  logic [27:0]  result,
     input  logic [7:0]   error_count,
+    input  logic         error_overflow,
 
     // table
     output logic [6:0]   header_row,
@@ -278,7 +279,8 @@
                        victim ? 64'd0 : payload_low,
                        gather_active_valid,
                        error_count,
-                       27'd0};
+                       error_overflow,
+                       26'd0};
 
     // Hold the output in the skid register while dsp_ready is low
     logic         take;
@@ -323,7 +325,7 @@
     );
 
     always_ff @(posedge skid_clk) begin
-        skid_data <= gathered;
+        skid_data <= {gathered[223:27], 1'b0, gathered[25:0]};
     end
 
 endmodule
