diff --git a/tb/ezhou_ldpc_tb.sv b/tb/ezhou_ldpc_tb.sv
--- a/tb/ezhou_ldpc_tb.sv
+++ b/tb/ezhou_ldpc_tb.sv
@@ -115,6 +115,11 @@ module ezhou_ldpc_tb;
   realtime ring_fall_time = -1.0e9;
   realtime ring_rise_time = -1.0e9;
 
+  // Ring pin history in ring_clk rising edges, counted before each pin change
+  longint ring_edge = 0;
+  longint ring_fall_edge = 0;
+  longint ring_rise_edge = -1;
+
   // Random streams: input gaps, output ready, ring data, other
   int unsigned random_state [4];
 
@@ -194,10 +199,11 @@ module ezhou_ldpc_tb;
   bit parse_header = 0;
   logic [31:0] parse_flit;
   longint parse_cycle;
+  longint parse_edge;
   realtime parse_time;
   slot_kind_t slot_kind [SLOTS];
   logic [31:0] slot_flit [SLOTS];
-  bit slot_free [SLOTS];
+  bit slot_optional [SLOTS];
   realtime slot_header_time [SLOTS];
   bit response_header_seen = 0;
   bit response_not_ready = 0;
@@ -320,6 +326,31 @@ module ezhou_ldpc_tb;
     return !ring_rst_n && (t - ring_fall_time) >= 2.9 * ring_period_ns;
   endfunction
 
+  // Ring outputs are held low from the third edge after ring_rst_n falls until the third edge after it rises
+  function automatic bit ring_output_held();
+    if (ring_fall_edge > ring_rise_edge) begin
+      return ring_edge >= ring_fall_edge + 3;
+    end
+    return ring_edge >= ring_fall_edge + 3 && ring_edge <= ring_rise_edge + 2;
+  endfunction
+
+  // A packet whose header arrives from the first edge after ring_rst_n falls to the third edge after it
+  // rises may be lost, but only whole. A header on the first edge after the fall can still leave alone,
+  // because its payload meets the held outputs, and the next node drops it for the idle cycle behind it.
+  function automatic bit ring_packet_may_be_lost(longint header_edge);
+    if (ring_fall_edge > ring_rise_edge) begin
+      return header_edge > ring_fall_edge;
+    end
+    return header_edge > ring_fall_edge && header_edge <= ring_rise_edge + 3;
+  endfunction
+
+  function automatic string ring_edge_note();
+    if (ring_rise_edge < ring_fall_edge || ring_edge - ring_rise_edge > 16) begin
+      return "";
+    end
+    return $sformatf(" (ring edge %0d after ring_rst_n rose)", ring_edge - ring_rise_edge);
+  endfunction
+
   // True when the core reset pin was low over the whole interval
   function automatic bit core_reset_covers(realtime first, realtime last);
     realtime rise;
@@ -753,17 +784,18 @@ module ezhou_ldpc_tb;
 
   // Ring driver and monitor
 
-  task automatic set_slot(longint cycle, slot_kind_t kind, logic [31:0] flit, bit free, realtime header_time);
+  task automatic set_slot(longint cycle, slot_kind_t kind, logic [31:0] flit, bit optional, realtime header_time);
     int index;
     index = int'(cycle % SLOTS);
     slot_kind[index] = kind;
     slot_flit[index] = flit;
-    slot_free[index] = free;
+    slot_optional[index] = optional;
     slot_header_time[index] = header_time;
   endtask
 
+  // The header slot of a packet that may be lost carries the optional mark, and its payload slot follows it
   task automatic predict_packet(logic [31:0] header, logic [31:0] payload, longint cycle, realtime header_time,
-                                bit free);
+                                bit uncertain, bit optional);
     logic [7:0] hop;
     logic [1:0] op;
     logic [15:0] address;
@@ -774,24 +806,24 @@ module ezhou_ldpc_tb;
       if (op == OP_WRITE) begin
         if (!ring_rst_n && header_time - ring_fall_time >= 1.9 * ring_period_ns) begin
           $display("bench: write of %h lost in ring reset", address);
-        end else if (free || core_disturbed($realtime)) begin
+        end else if (uncertain || optional || core_disturbed($realtime)) begin
           model_write_uncertain(address);
         end else begin
           model_write(address, payload);
         end
-        set_slot(cycle + 2, SLOT_IDLE, '0, free, header_time);
-        set_slot(cycle + 3, SLOT_IDLE, '0, free, header_time);
+        set_slot(cycle + 2, SLOT_IDLE, '0, optional, header_time);
+        set_slot(cycle + 3, SLOT_IDLE, '0, 0, header_time);
       end else begin
         read_header_time = header_time;
-        set_slot(cycle + 2, SLOT_RESPONSE_HEADER, {8'd0, OP_RESPONSE, 6'd0, address}, free, header_time);
-        set_slot(cycle + 3, SLOT_RESPONSE_DATA, '0, free, header_time);
+        set_slot(cycle + 2, SLOT_RESPONSE_HEADER, {8'd0, OP_RESPONSE, 6'd0, address}, optional, header_time);
+        set_slot(cycle + 3, SLOT_RESPONSE_DATA, '0, 0, header_time);
       end
     end else if (op == OP_WRITE || op == OP_READ) begin
-      set_slot(cycle + 2, SLOT_FLIT, {hop - 8'd1, header[23:0]}, free, header_time);
-      set_slot(cycle + 3, SLOT_FLIT, payload, free, header_time);
+      set_slot(cycle + 2, SLOT_FLIT, {hop - 8'd1, header[23:0]}, optional, header_time);
+      set_slot(cycle + 3, SLOT_FLIT, payload, 0, header_time);
     end else begin
-      set_slot(cycle + 2, SLOT_FLIT, header, free, header_time);
-      set_slot(cycle + 3, SLOT_FLIT, payload, free, header_time);
+      set_slot(cycle + 2, SLOT_FLIT, header, optional, header_time);
+      set_slot(cycle + 3, SLOT_FLIT, payload, 0, header_time);
     end
   endtask
 
@@ -813,45 +845,65 @@ module ezhou_ldpc_tb;
     end
   endtask
 
+  // Lose a packet whose header slot stayed idle, so that its payload slot must stay idle too
+  task automatic lose_packet(int index, slot_kind_t kind);
+    int next;
+    next = (index + 1) % SLOTS;
+    slot_kind[next] = SLOT_IDLE;
+    slot_optional[next] = 0;
+    response_header_seen = 0;
+    if (kind == SLOT_RESPONSE_HEADER) begin
+      lose_read();
+    end
+  endtask
+
   task automatic check_ring_slot();
     int index;
     slot_kind_t kind;
-    bit free;
+    bit optional;
     bit valid;
     logic [31:0] flit;
     index = int'(ring_cycle % SLOTS);
     kind = slot_kind[index];
-    free = slot_free[index] || ring_disturbed($realtime);
+    optional = slot_optional[index];
     valid = ring_out_valid === 1'b1;
     flit = ring_out_data;
     slot_kind[index] = SLOT_IDLE;
-    slot_free[index] = 0;
+    slot_optional[index] = 0;
     if (!checks_on) begin
       return;
     end
-    if (ring_reset_strict($realtime)) begin
+    if (ring_output_held()) begin
       if (ring_out_valid !== 1'b0) begin
         fail("ring_out_valid is not low during ring reset");
       end
-      if (kind == SLOT_RESPONSE_DATA) begin
+      if (optional) begin
+        lose_packet(index, kind);
+      end else if (kind == SLOT_RESPONSE_DATA) begin
+        response_header_seen = 0;
         lose_read();
       end
       return;
     end
-    if (ring_out_valid === 1'bx && !free) begin
+    if (ring_out_valid === 1'bx) begin
       fail("ring_out_valid unknown");
     end
+    if (optional && !valid) begin
+      lose_packet(index, kind);
+      return;
+    end
     case (kind)
       SLOT_IDLE: begin
-        if (valid && !free) begin
-          fail($sformatf("unexpected ring flit %h", flit));
+        if (valid) begin
+          fail($sformatf("unexpected ring flit %h%s", flit, ring_edge_note()));
         end
       end
       SLOT_FLIT: begin
         if (valid && flit === slot_flit[index]) begin
           flits_forwarded++;
-        end else if (!free) begin
-          fail($sformatf("forwarded flit: got valid %0d data %h, expected %h", valid, flit, slot_flit[index]));
+        end else begin
+          fail($sformatf("forwarded flit: got valid %0d data %h, expected %h%s", valid, flit, slot_flit[index],
+                         ring_edge_note()));
         end
       end
       SLOT_RESPONSE_HEADER: begin
@@ -859,9 +911,9 @@ module ezhou_ldpc_tb;
         if (valid && flit[31:22] === slot_flit[index][31:22] && flit[20:0] === slot_flit[index][20:0]) begin
           response_header_seen = 1;
           response_not_ready = flit[21];
-        end else if (!free) begin
-          fail($sformatf("response header: got valid %0d data %h, expected %h with any not ready bit",
-                         valid, flit, slot_flit[index]));
+        end else begin
+          fail($sformatf("response header: got valid %0d data %h, expected %h with any not ready bit%s",
+                         valid, flit, slot_flit[index], ring_edge_note()));
         end
       end
       SLOT_RESPONSE_DATA: begin
@@ -869,9 +921,7 @@ module ezhou_ldpc_tb;
           responses_seen++;
           finish_read(response_not_ready, flit, slot_header_time[index]);
         end else begin
-          if (!free) begin
-            fail($sformatf("response payload missing (valid %0d)", valid));
-          end
+          fail($sformatf("response payload missing (valid %0d)%s", valid, ring_edge_note()));
           lose_read();
         end
         response_header_seen = 0;
@@ -907,9 +957,11 @@ module ezhou_ldpc_tb;
     end
   endtask
 
+  // Frame the flits by their order alone, also through a ring reset, because the node upstream keeps
+  // sending and the node keeps its framing
   task automatic drive_ring();
     logic [32:0] entry;
-    bit free;
+    bit uncertain;
     if (ring_queue.size() > 0) begin
       entry = ring_queue.pop_front();
     end else begin
@@ -917,18 +969,17 @@ module ezhou_ldpc_tb;
     end
     ring_in_valid = entry[32];
     ring_in_data = entry[31:0];
-    if (!ring_rst_n) begin
-      parse_header = 0;
-    end
-    free = ring_disturbed($realtime);
+    uncertain = ring_disturbed($realtime);
     if (entry[32]) begin
       if (!parse_header) begin
         parse_header = 1;
         parse_flit = entry[31:0];
         parse_cycle = ring_cycle;
         parse_time = $realtime;
+        parse_edge = ring_edge + 1;
       end else begin
-        predict_packet(parse_flit, entry[31:0], parse_cycle, parse_time, free || ring_disturbed(parse_time));
+        predict_packet(parse_flit, entry[31:0], parse_cycle, parse_time, uncertain || ring_disturbed(parse_time),
+                       ring_packet_may_be_lost(parse_edge));
         parse_header = 0;
       end
     end else if (parse_header) begin
@@ -936,6 +987,10 @@ module ezhou_ldpc_tb;
     end
   endtask
 
+  always @(posedge ring_clk) begin
+    ring_edge++;
+  end
+
   always @(negedge ring_clk) begin
     ring_cycle++;
     if (trace_ring) begin
@@ -983,12 +1038,6 @@ module ezhou_ldpc_tb;
   task automatic ring_read(logic [15:0] address, output bit lost, output logic not_ready,
                            output logic [31:0] value);
     int timeout;
-
-    // Precede the read with an idle cycle near a ring reset, because a node that wakes up in the middle of a
-    // packet takes its payload for a header and only an idle cycle frames the next header again
-    if (ring_disturbed($realtime + real'(ring_queue.size()) * ring_period_ns)) begin
-      ring_push_idle(1);
-    end
     ring_push(header(8'd0, OP_READ, address));
     ring_push(draw(2));
     read_done = 0;
@@ -1259,28 +1308,35 @@ module ezhou_ldpc_tb;
     core_reset_rises();
   endtask
 
-  task automatic apply_ring_reset(real length_ns);
-    @(negedge ring_clk);
+  task automatic ring_reset_falls();
     ring_rst_n = 1'b0;
     ring_fall_time = $realtime;
+    ring_fall_edge = ring_edge;
     model_ring_reset();
-    #(length_ns);
-    @(negedge ring_clk);
+  endtask
+
+  task automatic ring_reset_rises();
     ring_rst_n = 1'b1;
     ring_rise_time = $realtime;
+    ring_rise_edge = ring_edge;
     status_changed();
   endtask
 
+  task automatic apply_ring_reset(real length_ns);
+    @(negedge ring_clk);
+    ring_reset_falls();
+    #(length_ns);
+    @(negedge ring_clk);
+    ring_reset_rises();
+  endtask
+
   // Both pins stay low over exactly four ring_clk rising edges, which also covers eight clk edges
   task automatic apply_both_resets();
     @(negedge ring_clk);
     core_reset_falls();
-    ring_rst_n = 1'b0;
-    ring_fall_time = $realtime;
-    model_ring_reset();
+    ring_reset_falls();
     repeat (4) @(negedge ring_clk);
-    ring_rst_n = 1'b1;
-    ring_rise_time = $realtime;
+    ring_reset_rises();
     core_reset_rises();
   endtask
 
@@ -1292,8 +1348,7 @@ module ezhou_ldpc_tb;
     model_core_reset();
     model_ring_reset();
     repeat (minimum ? 4 : 6) @(negedge ring_clk);
-    ring_rst_n = 1'b1;
-    ring_rise_time = $realtime;
+    ring_reset_rises();
     core_reset_rises();
     ring_wait(4);
     checks_on = 1;
@@ -1876,6 +1931,190 @@ module ezhou_ldpc_tb;
     end
   endtask
 
+  // Ring framing through the end of a ring reset
+
+  localparam logic [31:0] CONTROL_FRAMING = 32'h0000_0700;
+  localparam logic [31:0] LOST_HEADER = 32'h0340_0000;
+  localparam logic [31:0] LOST_PAYLOAD = 32'h0040_0000;
+  localparam logic [31:0] BEHIND_HEADER = 32'h0380_0001;
+  localparam logic [31:0] BEHIND_PAYLOAD = 32'h1234_5678;
+  localparam int FRAMING_EDGES = 64;
+
+  // Packet for another node, whose payload often reads as a request for this one
+  task automatic push_passing_packet();
+    case (draw(3) % 4)
+      0: ring_push(header(8'd1 + 8'(draw(3) % 3), OP_WRITE, 16'(draw(3) % 4)));
+      1: ring_push(header(8'd1 + 8'(draw(3) % 3), OP_READ, 16'(draw(3) % 4)));
+      2: ring_push(header(8'(draw(3)), OP_RESPONSE, 16'(draw(3))) | {10'd0, 1'(draw(3)), 21'd0});
+      default: ring_push(header(8'(draw(3)), OP_NONE, 16'(draw(3))));
+    endcase
+    case (draw(3) % 3)
+      0: ring_push(header(8'd0, OP_WRITE, 16'(draw(3) % 4)));
+      1: ring_push(header(8'd0, OP_READ, 16'(draw(3) % 4)));
+      default: ring_push(draw(3));
+    endcase
+  endtask
+
+  // Send back-to-back packets through a ring reset whose last edge in reset, the third after the rise,
+  // carries a header (alignment 0) or a payload (alignment 1). The packet on that edge is for another
+  // node, its payload reads as a write of CONTROL, and a read for another node follows it.
+  task automatic framing_step(int step, int alignment, real rise_phase, int low_edges);
+    logic [32:0] seen [FRAMING_EDGES];
+    logic [32:0] flit;
+    logic [32:0] next_flit;
+    logic [31:0] index_value;
+    logic [31:0] value;
+    longint start_edge;
+    longint fall_edge;
+    longint rise_edge;
+    longint lost_edge;
+    longint behind_edge;
+    real fall_phase;
+    real fall_delay;
+    real rise_delay;
+    int lead;
+    int target;
+    bit lost_passed;
+    string flit_kind;
+
+    // Start a quarter cycle after an edge and place both pin changes by edge count
+    @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    start_edge = ring_edge;
+    lead = 1 + draw(3) % 4;
+    target = lead + low_edges + 2;
+    if (target % 2 != alignment) begin
+      lead++;
+      target++;
+    end
+    fall_edge = start_edge + lead;
+    rise_edge = fall_edge + low_edges;
+    // Keep the pin low for at least four cycles, so the fall comes no later in its cycle than the rise
+    // when the pin is low over four edges
+    fall_phase = 0.05 + ((low_edges > 4) ? 0.9 : rise_phase - 0.05) * real'(draw(3) % 101) / 100.0;
+    fall_delay = (real'(lead) - 0.25 + fall_phase) * ring_period_ns;
+    rise_delay = (real'(rise_edge - start_edge) - 0.25 + rise_phase) * ring_period_ns;
+    if (alignment == 0) begin
+      flit_kind = "header";
+    end else begin
+      flit_kind = "payload";
+    end
+    $display("bench: framing step %0d, last edge in reset on a %s, ring_rst_n low for %0d edges, rise at phase %0.2f",
+             step, flit_kind, low_edges, rise_phase);
+
+    // Queue the whole stream, with the cut packet's header on edge rise_edge + 3 - alignment
+    for (int i = 0; i < target - alignment; i += 2) begin
+      push_passing_packet();
+    end
+    lost_edge = start_edge + 1 + longint'(target - alignment);
+    behind_edge = lost_edge + 2;
+    ring_push(LOST_HEADER);
+    ring_push(LOST_PAYLOAD);
+    ring_push(BEHIND_HEADER);
+    ring_push(BEHIND_PAYLOAD);
+    repeat (4) begin
+      push_passing_packet();
+    end
+    read_done = 0;
+    read_lost = 0;
+    read_waiting = 1;
+    ring_push(header(8'd0, OP_READ, ADDR_CONTROL));
+    ring_push(draw(3));
+    repeat (2) begin
+      push_passing_packet();
+    end
+    index_value = 32'(draw(3) % 96);
+    ring_write(ADDR_TABLE_INDEX, index_value);
+    repeat (2) begin
+      push_passing_packet();
+    end
+    if (ring_queue.size() + 4 > FRAMING_EDGES) begin
+      fail($sformatf("framing stream of %0d flits is longer than its record", ring_queue.size()));
+    end
+
+    // Record every output flit by edge from the start while the pins move
+    fork
+      begin
+        #(fall_delay);
+        ring_reset_falls();
+        #(rise_delay - fall_delay);
+        ring_reset_rises();
+      end
+      for (int offset = 0; offset < FRAMING_EDGES; offset++) begin
+        @(negedge ring_clk);
+        seen[offset] = {ring_out_valid === 1'b1, ring_out_data};
+      end
+    join
+    if (ring_rise_edge != rise_edge || ring_fall_edge != fall_edge) begin
+      fail($sformatf("ring_rst_n fell after edge %0d and rose after edge %0d, planned %0d and %0d",
+                     ring_fall_edge, ring_rise_edge, fall_edge, rise_edge));
+    end
+
+    // The cut packet leaves whole or not at all, and nothing else leaves before the read behind it
+    lost_passed = seen[lost_edge + 1 - start_edge] === {1'b1, LOST_HEADER - 32'h0100_0000}
+                  && seen[lost_edge + 2 - start_edge] === {1'b1, LOST_PAYLOAD};
+    for (longint edge_index = rise_edge + 3; edge_index <= behind_edge; edge_index++) begin
+      flit = seen[edge_index - start_edge];
+      if (flit[32] && !(lost_passed && edge_index > lost_edge)) begin
+        fail($sformatf("stray flit %h on ring_out_ at ring edge %0d after the rise, ahead of the forwarded read",
+                       flit[31:0], edge_index - rise_edge));
+      end
+    end
+    flit = seen[behind_edge + 1 - start_edge];
+    next_flit = seen[behind_edge + 2 - start_edge];
+    if (flit !== {1'b1, BEHIND_HEADER - 32'h0100_0000} || next_flit !== {1'b1, BEHIND_PAYLOAD}) begin
+      fail($sformatf("read behind the cut packet left as valid %0d %h then valid %0d %h, expected %h then %h",
+                     flit[32], flit[31:0], next_flit[32], next_flit[31:0], BEHIND_HEADER - 32'h0100_0000,
+                     BEHIND_PAYLOAD));
+    end
+
+    // Reads and writes for this node behind it are served
+    if (!read_done) begin
+      fail("read of CONTROL sent behind the ring reset got no response");
+    end else if (!read_not_ready && read_value !== CONTROL_FRAMING) begin
+      fail($sformatf("read of CONTROL behind the ring reset returned %h, expected %h", read_value, CONTROL_FRAMING));
+    end
+    read_waiting = 0;
+    ring_read_raw(ADDR_CONTROL, value);
+    if (value !== CONTROL_FRAMING) begin
+      fail($sformatf("CONTROL reads %h after the ring reset, expected %h", value, CONTROL_FRAMING));
+    end
+    ring_read_raw(ADDR_TABLE_INDEX, value);
+    if (value !== index_value) begin
+      fail($sformatf("TABLE_INDEX reads %h after a write behind the ring reset, expected %h", value, index_value));
+    end
+  endtask
+
+  // Watch for a decoder enabled by a lost payload
+  bit enable_watch = 0;
+
+  always @(negedge clk) begin
+    if (enable_watch && s_axis_tready === 1'b1) begin
+      fail("s_axis_tready rose while CONTROL holds enable 0");
+      enable_watch = 0;
+    end
+  end
+
+  task automatic test_ring_reset_framing();
+    power_on(0);
+    ring_reset_framing_steps();
+  endtask
+
+  // Disable the decoder, then cut packets with ring resets at every alignment and phase
+  task automatic ring_reset_framing_steps();
+    set_control(0, 7);
+    if (model_control !== CONTROL_FRAMING) begin
+      fail($sformatf("CONTROL model holds %h, expected %h", model_control, CONTROL_FRAMING));
+    end
+    enable_watch = 1;
+    for (int step = 0; step < 20; step++) begin
+      framing_step(step, step % 2, 0.1 + 0.2 * real'((step / 2) % 5), (step < 10) ? 4 : 5 + int'(draw(3) % 3));
+    end
+    enable_watch = 0;
+    check_register(ADDR_CONTROL);
+    check_register(ADDR_STATUS);
+  endtask
+
   // Failed-row count
 
   // Decode one frame with a CONTROL write of another limit sent during its load, which must be kept
@@ -2076,7 +2315,7 @@ module ezhou_ldpc_tb;
     end
     for (int i = 0; i < SLOTS; i++) begin
       slot_kind[i] = SLOT_IDLE;
-      slot_free[i] = 0;
+      slot_optional[i] = 0;
     end
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -2119,9 +2358,13 @@ module ezhou_ldpc_tb;
       "malformed": test_malformed();
       "ring": test_ring();
       "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
+      "ring_reset": begin
+        test_ring_reset();
+        ring_reset_framing_steps();
+      end
       "both_resets": test_both_resets();
       "reset_sweep": test_reset_sweep();
+      "ring_reset_framing": test_ring_reset_framing();
       "failed_rows", "rows_at_limit", "rows_limit_one", "rows_malformed", "rows_reset", "rows_held": begin
         test_failed_rows(test_name);
       end
