diff --git a/rtl/ezhou_ring_node.sv b/rtl/ezhou_ring_node.sv
--- a/rtl/ezhou_ring_node.sv
+++ b/rtl/ezhou_ring_node.sv
@@ -55,14 +55,18 @@ module ezhou_ring_node
   logic [31:0] read_value;
   logic        mirror_error;
 
-  // Frame flits into headers and payloads
+  // Frame flits into headers and payloads. The framing runs through a ring reset, because the node
+  // upstream keeps sending. A header that arrives in reset stays invalid, and so does its payload,
+  // so that a lost packet is neither taken nor forwarded.
+  always_ff @(posedge clk) begin
+    stage_header <= ring_in_valid & ~stage_header;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       stage_valid <= 1'b0;
-      stage_header <= 1'b0;
     end else begin
-      stage_valid <= ring_in_valid;
-      stage_header <= ring_in_valid & ~(stage_valid & stage_header);
+      stage_valid <= ring_in_valid & ~(stage_header & ~stage_valid);
     end
   end
 
@@ -190,6 +194,7 @@ module ezhou_ring_node
   assign status_busy = mirror.busy & ~reset;
   assign status_error = mirror_error & ~reset;
 
-  assign active = stage_valid | out_valid;
+  // Keep the clock running after a header, so that an idle cycle clears the framing
+  assign active = stage_valid | stage_header | out_valid;
 
 endmodule
