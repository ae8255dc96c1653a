diff --git a/tb/ezhou_ldpc_tb.sv b/tb/ezhou_ldpc_tb.sv
index e485242..98b5ec1 100644
--- a/tb/ezhou_ldpc_tb.sv
+++ b/tb/ezhou_ldpc_tb.sv
@@ -20,6 +20,7 @@ module ezhou_ldpc_tb;
   localparam int FRAME_BEATS = 1024;
   localparam int TABLE_ENTRIES = 96;
   localparam int SLOTS = 16;
+  localparam int LIMIT_MAX = 64;
 
   localparam logic [15:0] ADDR_CONTROL = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0001;
@@ -121,6 +122,7 @@ module ezhou_ldpc_tb;
   logic [131:0] in_mem [IN_MAX];
   logic [67:0] out_mem [OUT_MAX];
   logic [9:0] case_table [TABLE_ENTRIES];
+  logic [8*LIMIT_MAX-1:0] failed_mem [FRAME_MAX];
   int in_count;
   int out_count;
   int case_limit;
@@ -143,6 +145,7 @@ module ezhou_ldpc_tb;
   int gap_percent = 0;
   int ready_percent = 100;
   bit sink_hold = 0;
+  bit hold_status = 0;
   bit compare_data = 1;
   bit input_decisions_on = 0;
   bit status_override_on = 0;
@@ -207,6 +210,24 @@ module ezhou_ldpc_tb;
   longint flits_forwarded = 0;
   longint responses_seen = 0;
 
+  // Take the case folder beside the bench's own source, so that a patched copy of the bench and its
+  // cases under build/ reads those cases and not the repository's
+  function automatic string bench_case_root();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return {path.substr(0, i), "tests/cases"};
+        end
+      end
+    end
+    return "tests/cases";
+  endfunction
+
   // Report and stop
 
   function automatic string now_text();
@@ -725,7 +746,8 @@ module ezhou_ldpc_tb;
         idle_input();
       end
     end
-    m_axis_tready = !sink_hold && chance(1, ready_percent);
+    m_axis_tready = !sink_hold && !(hold_status && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
+                    && chance(1, ready_percent);
     m_ready_driven = m_axis_tready;
   end
 
@@ -1087,6 +1109,13 @@ module ezhou_ldpc_tb;
     $readmemh({folder, "/table.hex"}, case_table);
     $readmemh({folder, "/input.hex"}, in_mem, 0, in_count - 1);
     $readmemh({folder, "/output.hex"}, out_mem, 0, out_count - 1);
+    file = $fopen({folder, "/failed_rows.hex"}, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open %s/failed_rows.hex", folder));
+      finish_run();
+    end
+    $fclose(file);
+    $readmemh({folder, "/failed_rows.hex"}, failed_mem, 0, frame_count - 1);
 
     // Split the input into frames by the loader's length rule
     beat = 0;
@@ -1310,6 +1339,16 @@ module ezhou_ldpc_tb;
     $display("FIGURE iteration_cycles %0d", int'(slope + 0.5));
   endtask
 
+  // Failed-row count of a frame after the given iteration, from the case's record of every iteration
+  function automatic logic [7:0] failed_rows_after(int frame, int iterations);
+    return failed_mem[frame][8 * (iterations - 1) +: 8];
+  endfunction
+
+  // Status word of a codeword stopped by a limit below the case's, with the sequence number left out
+  function automatic logic [63:0] limited_status(int frame, int iterations);
+    return {24'd0, failed_rows_after(frame, iterations), 16'd0, 8'd0, 8'(iterations)};
+  endfunction
+
   // Decode one codeword again under a lower limit, where only its status word is known
   task automatic measure_rerun(int frame, int limit, int record);
     int saved_iterations;
@@ -1321,7 +1360,7 @@ module ezhou_ldpc_tb;
     set_control(1, limit);
     compare_data = 0;
     status_override_on = 1;
-    status_override = {48'd0, 8'd0, 8'(limit)};
+    status_override = limited_status(frame, limit);
     decode_frames(frame, 1);
     compare_data = 1;
     status_override_on = 0;
@@ -1482,7 +1521,7 @@ module ezhou_ldpc_tb;
     decode_keeping_limit(0);
     input_decisions_on = 1;
     status_override_on = 1;
-    status_override = {48'd0, 8'd0, 8'd1};
+    status_override = limited_status(0, 1);
     decode_keeping_limit(case_limit);
     input_decisions_on = 0;
     status_override_on = 0;
@@ -1837,6 +1876,173 @@ module ezhou_ldpc_tb;
     end
   endtask
 
+  // Failed-row count
+
+  // Decode one frame with a CONTROL write of another limit sent during its load, which must be kept
+  task automatic decode_with_write_in_load(int frame, int first, int count, int limit);
+    fork
+      decode_frames(first, count);
+      begin
+        wait (in_frame == frame && in_ptr >= in_first[frame] + 200);
+        write_then_read(ADDR_CONTROL, {18'd0, 6'(limit), 7'd0, 1'b1});
+        if (!model_kept_on) begin
+          fail("the CONTROL write did not arrive during the load, so it was not kept");
+        end
+      end
+    join
+    ring_wait(25);
+    check_register(ADDR_CONTROL);
+    check_register(ADDR_STATUS);
+  endtask
+
+  task automatic rows_at_limit();
+    $display("bench: failed rows at the iteration limit");
+    case_after_reset("failedrows", 15, 75);
+  endtask
+
+  task automatic rows_limit_one();
+    $display("bench: failed rows under a limit of 1 and of 0");
+    apply_core_reset(50.0);
+    ring_wait(4);
+    read_case("limitone");
+    gap_percent = 10;
+    ready_percent = 80;
+    load_table();
+
+    // Decode under limit 1 while a limit of 6, written during the load, is kept
+    set_control(1, 1);
+    decode_with_write_in_load(0, 0, 1, 6);
+
+    // Decode every frame under limit 0, which runs as 1
+    set_control(1, 0);
+    decode_frames(0, frame_count);
+    ring_wait(25);
+    check_register(ADDR_STATUS);
+
+    // Decode the last two frames under limit 1, with the write of 6 in the last one's load
+    set_control(1, 1);
+    decode_with_write_in_load(frame_count - 1, 1, frame_count - 1, 6);
+  endtask
+
+  task automatic rows_malformed();
+    $display("bench: malformed frames after failed rows");
+    case_after_reset("malformedrows", 20, 70);
+    if (!flag_frame) begin
+      fail("malformedrows case set no frame error");
+    end
+    ring_write(ADDR_CONTROL, 32'h8000_0000 | {18'd0, case_limit[5:0], 8'd1});
+    ring_wait(30);
+    check_register(ADDR_STATUS);
+  endtask
+
+  // Reset the core in the middle of one codeword, then decode another whose count differs
+  task automatic rows_reset();
+    int interrupted [3] = '{0, 1, 0};
+    int next [3] = '{4, 2, 3};
+    int frame;
+    $display("bench: core reset before a failed-row count leaves");
+    apply_core_reset(50.0);
+    ring_wait(4);
+    read_case("failedrows");
+    gap_percent = 5;
+    ready_percent = 80;
+    load_table();
+    for (int phase = 0; phase < 3; phase++) begin
+      frame = interrupted[phase];
+      set_control(1, case_limit);
+      start_frames(frame, 1);
+      case (phase)
+        0: begin
+          wait (frame_state == FRAME_HELD);
+          repeat (5000) @(negedge clk);
+        end
+        1: begin
+          sink_hold = 1;
+          wait (m_axis_tvalid === 1'b1);
+          repeat (100) @(negedge clk);
+        end
+        default: begin
+          wait (out_ptr >= out_first[frame] + 125);
+          sink_hold = 1;
+          repeat (100) @(negedge clk);
+        end
+      endcase
+      $display("bench: core reset in phase %0d, frame %0d at output beat %0d, at %s", phase, frame,
+               out_ptr - out_first[frame], now_text());
+      feed_on = 0;
+      apply_core_reset(80.0);
+      sink_hold = 0;
+      ring_wait(4);
+      start_frames(next[phase], 1);
+      set_control(1, case_limit);
+      wait_frames();
+      ring_wait(25);
+      check_register(ADDR_STATUS);
+    end
+  endtask
+
+  // Hold the output off in long stretches, and every status beat longest, while the next frame waits
+  task automatic hold_output_stretches();
+    int frame;
+    while (out_frame < out_end_frame && !finished) begin
+      while (!(m_valid_seen && m_last_seen) && out_frame < out_end_frame && !finished) begin
+        sink_hold = 1;
+        repeat (500 + draw(3) % 1500) @(negedge clk);
+        sink_hold = 0;
+        repeat (1 + draw(3) % 200) @(negedge clk);
+      end
+      if (out_frame >= out_end_frame || finished) begin
+        break;
+      end
+      frame = out_frame;
+      $display("bench: status beat of frame %0d held at %s, failed rows %0d", frame, now_text(), m_data_seen[39:32]);
+      repeat (3000) @(negedge clk);
+      hold_status = 0;
+      wait (out_frame != frame || finished);
+      hold_status = 1;
+    end
+  endtask
+
+  task automatic rows_held();
+    $display("bench: back-to-back codewords with the output held off");
+    apply_core_reset(50.0);
+    ring_wait(4);
+    read_case("failedrows");
+    gap_percent = 0;
+    ready_percent = 100;
+    load_table();
+    set_control(1, case_limit);
+    hold_status = 1;
+    fork
+      decode_frames(0, frame_count);
+      hold_output_stretches();
+    join
+    hold_status = 0;
+    sink_hold = 0;
+    ring_wait(25);
+    check_register(ADDR_STATUS);
+  endtask
+
+  // Run every part, or the one that the run names
+  task automatic test_failed_rows(string part);
+    power_on(0);
+    if (part == "failed_rows" || part == "rows_at_limit") begin
+      rows_at_limit();
+    end
+    if (part == "failed_rows" || part == "rows_limit_one") begin
+      rows_limit_one();
+    end
+    if (part == "failed_rows" || part == "rows_malformed") begin
+      rows_malformed();
+    end
+    if (part == "failed_rows" || part == "rows_reset") begin
+      rows_reset();
+    end
+    if (part == "failed_rows" || part == "rows_held") begin
+      rows_held();
+    end
+  endtask
+
   // Run selection
 
   initial begin
@@ -1844,6 +2050,7 @@ module ezhou_ldpc_tb;
     int watchdog_us;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    case_root = bench_case_root();
     void'($value$plusargs("cases=%s", case_root));
     trace_ring = $test$plusargs("trace_ring");
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -1881,7 +2088,8 @@ module ezhou_ldpc_tb;
     ring_in_data = '0;
     scan_en = 1'b0;
     scan_in = '0;
-    $display("bench: run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clk_period_ns, ring_period_ns);
+    $display("bench: run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns, cases from %s", test_name, seed, clk_period_ns,
+             ring_period_ns, case_root);
     if (4.0 * ring_period_ns < 8.0 * clk_period_ns) begin
       fail("four ring_clk cycles are shorter than eight clk cycles at these periods");
     end
@@ -1891,6 +2099,7 @@ module ezhou_ldpc_tb;
       "workload": watchdog_us = 400;
       "partial": watchdog_us = 600;
       "reset_sweep": watchdog_us = 600;
+      "failed_rows": watchdog_us = 600;
       default: watchdog_us = 300;
     endcase
     fork
@@ -1913,6 +2122,9 @@ module ezhou_ldpc_tb;
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
       "reset_sweep": test_reset_sweep();
+      "failed_rows", "rows_at_limit", "rows_limit_one", "rows_malformed", "rows_reset", "rows_held": begin
+        test_failed_rows(test_name);
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
