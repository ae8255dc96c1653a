diff --git a/rtl/ezhou_core.sv b/rtl/ezhou_core.sv
index bda8296..d9602e5 100644
--- a/rtl/ezhou_core.sv
+++ b/rtl/ezhou_core.sv
@@ -47,6 +47,7 @@ module ezhou_core
   logic                                        output_start;
   logic [7:0]                                  output_iterations;
   logic                                        output_converged;
+  logic [7:0]                                  failed_rows;
   logic                                        output_frame_error;
   logic                                        status_taken;
   logic                                        output_request;
@@ -120,6 +121,7 @@ module ezhou_core
     .output_iterations  (output_iterations),
     .output_converged   (output_converged),
     .output_frame_error (output_frame_error),
+    .failed_rows        (failed_rows),
     .status_taken       (status_taken),
     .read_valid         (read_valid),
     .read_bank          (read_bank),
@@ -202,6 +204,7 @@ module ezhou_core
     .output_iterations  (output_iterations),
     .output_converged   (output_converged),
     .output_frame_error (output_frame_error),
+    .failed_rows        (failed_rows),
     .output_request     (output_request),
     .output_address     (output_address),
     .bank_decision      (bank_decision),
diff --git a/rtl/ezhou_output.sv b/rtl/ezhou_output.sv
index 64532c4..d61d1ef 100644
--- a/rtl/ezhou_output.sv
+++ b/rtl/ezhou_output.sv
@@ -11,6 +11,7 @@ module ezhou_output
   input  logic [7:0]                            output_iterations,
   input  logic                                  output_converged,
   input  logic                                  output_frame_error,
+  input  logic [7:0]                            failed_rows,
 
   output logic                                  output_request,
   output logic [BANK_ADDR_BITS-1:0]             output_address,
@@ -135,8 +136,10 @@ module ezhou_output
     end
   end
 
-  // Build the status word
-  assign status_word = {32'd0, sequence_number, 6'd0, output_frame_error, output_converged, output_iterations};
+  // Build the status word. A malformed frame was not decoded, so the scheduler's
+  // count is still the previous codeword's and is masked.
+  assign status_word = {24'd0, output_frame_error ? 8'd0 : failed_rows, sequence_number, 6'd0,
+                        output_frame_error, output_converged, output_iterations};
 
   // Push data beats, and the status beat once every data beat is in
   assign data_push = pair_end;
diff --git a/rtl/ezhou_scheduler.sv b/rtl/ezhou_scheduler.sv
index ed0ecce..c591655 100644
--- a/rtl/ezhou_scheduler.sv
+++ b/rtl/ezhou_scheduler.sv
@@ -28,6 +28,7 @@ module ezhou_scheduler
   output logic [7:0]                                   output_iterations,
   output logic                                         output_converged,
   output logic                                         output_frame_error,
+  output logic [7:0]                                   failed_rows,
   input  logic                                         status_taken,
 
   // Crossbar
@@ -555,6 +556,26 @@ module ezhou_scheduler
     end
   end
 
+  // Count the rows whose parity failed over parity_clean's window, so that the
+  // count is zero exactly when parity_clean is set. It holds from the stop
+  // until the next decode_start, which comes after the status beat is taken.
+  logic [7:0] failed_now;
+
+  always_comb begin
+    failed_now = '0;
+    for (int unit = 0; unit < UNITS; unit++) begin
+      failed_now += 8'(parity_valid[unit] && !parity_ok[unit]);
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (reset | decode_start | (decision & ~stop)) begin
+      failed_rows <= '0;
+    end else begin
+      failed_rows <= failed_rows + failed_now;
+    end
+  end
+
   always_ff @(posedge unit_clk) begin
     if (decode_start) begin
       iterations_done <= '0;
