// Decoder core testbench

`timescale 1ns / 1ps

module tb_core;
  import ezhou_pkg::*;

  localparam int UNITS = NUM_CHECK_UNITS;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_DECODE = 2;
  localparam int PHASE_OUTPUT = 3;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         decoder_enable = 1'b0;
  logic [5:0]   iteration_limit = 6'd8;
  logic         ring_write_waiting = 1'b0;
  logic         table_write = 1'b0;
  logic [6:0]   table_write_index = '0;
  logic [9:0]   table_write_data = '0;
  logic [6:0]   table_read_index = '0;
  logic [9:0]   table_read_data;
  logic         busy;
  logic         codeword_done;
  logic [7:0]   done_iterations;
  logic         done_converged;
  logic         done_frame_error;

  always #0.5 clk = ~clk;

  ezhou_core dut (.*);

  // Test state

  int           errors = 0;
  longint       cycle = 0;
  int           seed = 1;
  int           valid_percent = 100;
  int           ready_percent = 100;
  logic [9:0]   code_table [96];
  logic [63:0]  input_symbol [NUM_SYMBOLS];
  logic [63:0]  model_posterior [NUM_SYMBOLS];
  logic [255:0] model_check [NUM_ROWS];
  logic [63:0]  expected_beats [$];
  logic [63:0]  received_beats [$];
  logic         received_last [$];
  int           frames_sent = 0;
  int           expected_iterations;
  logic         expected_converged;
  logic         expected_error;
  logic [15:0]  expected_sequence = 0;
  logic [63:0]  last_status = '0;

  // measurements
  longint       iteration_start = -1;
  longint       iteration_cycles [$];
  int           stall_cycles = 0;
  int           queue_pushes = 0;
  int           queue_peak = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Reference model of the core around the stand-in unit

  function automatic logic [63:0] standin_update(input logic [63:0] w, input logic [1:0] b,
                                                 input logic [3:0] h, input logic [7:0] counter);
    logic [63:0] r;
    logic [5:0]  cost0;
    logic [3:0]  value0;
    r = w;
    value0 = w[3:0];
    cost0 = w[9:4];
    if (cost0 < 6'd4) value0 = value0 ^ 4'd1;
    r[3:0] = value0;
    r[9:4] = (cost0 == 6'd63) ? cost0 : cost0 + 6'd1;
    r[50 + 4*b +: 4] = value0 + counter[3:0] + h;
    return r;
  endfunction

  function automatic void model_decode(input int limit);
    for (int v = 0; v < NUM_SYMBOLS; v++) begin
      model_posterior[v] = {14'd0, input_symbol[v][49:0]};
    end
    if (limit == 0) limit = 1;
    for (int iteration = 0; iteration < limit; iteration++) begin
      logic parity_clean = 1'b1;
      logic changed = 1'b0;
      for (int b = 0; b < NUM_LAYERS; b++) begin
        for (int i = 0; i < CIRCULANT; i++) begin
          logic [7:0]   counter = (iteration == 0) ? 8'd0 : model_check[64*b + i][7:0];
          logic [63:0]  xor_words = '0;
          logic [3:0]   parity = '0;
          logic [255:0] word = '0;
          for (int j = 0; j < NUM_COLUMNS; j++) begin
            int          v = 64*j + ((i + code_table[32*b + j][5:0]) % 64);
            logic [63:0] w = model_posterior[v];
            logic [63:0] n = standin_update(w, 2'(b), code_table[32*b + j][9:6], counter);
            xor_words ^= w;
            parity ^= w[3:0];
            if (n[3:0] != w[3:0]) changed = 1'b1;
            model_posterior[v] = n;
          end
          if (parity != 0) parity_clean = 1'b0;
          word[7:0] = counter + 8'd1;
          word[9:8] = 2'(b);
          word[127:64] = xor_words;
          model_check[64*b + i] = word;
        end
      end
      expected_iterations = iteration + 1;
      expected_converged = parity_clean & ~changed;
      if (expected_converged) break;
    end
  endfunction

  function automatic void expect_output(input logic frame_error);
    expected_beats.delete();
    if (!frame_error) begin
      for (int k = 0; k < 128; k++) begin
        logic [63:0] beat;
        for (int m = 0; m < 16; m++) beat[4*m +: 4] = model_posterior[16*k + m][3:0];
        expected_beats.push_back(beat);
      end
    end else begin
      expected_iterations = 0;
      expected_converged = 1'b0;
    end
    expected_error = frame_error;
    expected_beats.push_back({32'd0, expected_sequence, 6'd0, frame_error, expected_converged,
                              8'(expected_iterations)});
  endfunction

  // Stimulus

  task automatic load_table(input string path);
    $readmemh(path, code_table);
    @(negedge clk);
    for (int index = 0; index < 96; index++) begin
      table_write = 1'b1;
      table_write_index = 7'(index);
      table_write_data = code_table[index];
      @(negedge clk);
    end
    table_write = 1'b0;
    for (int index = 0; index < 100; index += 7) begin
      table_read_index = 7'(index);
      @(negedge clk);
      if (table_read_data !== ((index < 96) ? code_table[index] : 10'd0))
        fail($sformatf("table read-back of entry %0d gave %h", index, table_read_data));
    end
    $display("[%0d] table %s loaded", cycle, path);
  endtask

  // kind 0: uniform symbols that converge, 1: random symbols
  task automatic make_input(input int kind);
    for (int v = 0; v < NUM_SYMBOLS; v++) begin
      logic [63:0] s;
      s = {$urandom, $urandom};
      if (kind == 0) begin
        s[3:0] = 4'd5;
        s[9:4] = 6'd0;
      end
      input_symbol[v] = s;
    end
  endtask

  // Send beats; length is the beat count and last_at the beat with tlast (-1: none)
  task automatic send_frame(input int length, input int last_at);
    for (int k = 0; k < length; k++) begin
      while ($urandom_range(99) >= valid_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {input_symbol[(2*k + 1) % NUM_SYMBOLS], input_symbol[(2*k) % NUM_SYMBOLS]};
      s_axis_tlast = (k == last_at);
      @(posedge clk);
      while (!s_axis_tready) @(posedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic receive_frame();
    received_beats.delete();
    received_last.delete();
    forever begin
      m_axis_tready = ($urandom_range(99) < ready_percent);
      @(posedge clk);
      if (m_axis_tvalid && m_axis_tready) begin
        received_beats.push_back(m_axis_tdata);
        received_last.push_back(m_axis_tlast);
        if (m_axis_tlast) begin
          last_status = m_axis_tdata;
          break;
        end
      end
      @(negedge clk);
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
  endtask

  task automatic compare_output(input string name);
    if (received_beats.size() != expected_beats.size()) begin
      fail($sformatf("%s: %0d beats, expected %0d", name, received_beats.size(), expected_beats.size()));
      return;
    end
    for (int k = 0; k < expected_beats.size(); k++) begin
      if (received_beats[k] !== expected_beats[k])
        fail($sformatf("%s: beat %0d is %h, expected %h", name, k, received_beats[k], expected_beats[k]));
      if (received_last[k] !== (k == expected_beats.size() - 1))
        fail($sformatf("%s: beat %0d has tlast %b", name, k, received_last[k]));
    end
  endtask

  task automatic compare_memories(input string name);
    int mismatches = 0;
    for (int v = 0; v < NUM_SYMBOLS; v++) begin
      int c = v / 64;
      int t = v % 64;
      logic [63:0] word = read_bank(t % 8, 8*c + t/8);
      if (word !== model_posterior[v]) begin
        if (mismatches < 5) fail($sformatf("%s: symbol %0d is %h, expected %h", name, v, word, model_posterior[v]));
        mismatches++;
      end
    end
    for (int row = 0; row < NUM_ROWS; row++) begin
      logic [255:0] word = {dut.u_scheduler.u_check_ram.u_macro_high.memory[row],
                            dut.u_scheduler.u_check_ram.u_macro_low.memory[row]};
      if (word !== model_check[row]) begin
        if (mismatches < 5) fail($sformatf("%s: check word %0d is %h, expected %h", name, row, word, model_check[row]));
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d memory words differ", name, mismatches));
  endtask

  function automatic logic [63:0] read_bank(input int bank, input int address);
    case (bank)
      0: return dut.u_crossbar.g_bank[0].u_bank.u_macro.memory[address];
      1: return dut.u_crossbar.g_bank[1].u_bank.u_macro.memory[address];
      2: return dut.u_crossbar.g_bank[2].u_bank.u_macro.memory[address];
      3: return dut.u_crossbar.g_bank[3].u_bank.u_macro.memory[address];
      4: return dut.u_crossbar.g_bank[4].u_bank.u_macro.memory[address];
      5: return dut.u_crossbar.g_bank[5].u_bank.u_macro.memory[address];
      6: return dut.u_crossbar.g_bank[6].u_bank.u_macro.memory[address];
      default: return dut.u_crossbar.g_bank[7].u_bank.u_macro.memory[address];
    endcase
  endfunction

  // Wait for the core to take frames again
  task automatic wait_ready();
    int waited = 0;
    if (busy !== 1'b0) fail("busy high between codewords");
    while (!s_axis_tready) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("s_axis_tready stays low in idle");
        return;
      end
    end
  endtask

  // One frame through the core, checked against the model
  task automatic run_frame(input string name, input int kind, input int limit,
                           input int length = IN_BEATS, input int last_at = IN_BEATS - 1);
    logic malformed = (length != IN_BEATS) || (last_at != IN_BEATS - 1);
    longint started = cycle;
    iteration_cycles.delete();
    stall_cycles = 0;
    queue_pushes = 0;
    queue_peak = 0;
    make_input(kind);
    iteration_limit = 6'(limit);
    if (!malformed) model_decode(limit);
    expect_output(malformed);
    wait_ready();
    fork
      send_frame(length, last_at);
      receive_frame();
    join
    compare_output(name);
    if (!malformed) compare_memories(name);
    expected_sequence++;
    $display("[%0d] %s: %0d cycles, iterations %0d converged %b error %b, stalls %0d, queue pushes %0d, peak %0d",
             cycle, name, cycle - started, expected_iterations, expected_converged, expected_error,
             stall_cycles, queue_pushes, queue_peak);
    foreach (iteration_cycles[i]) $display("    iteration %0d: %0d cycles", i, iteration_cycles[i]);
  endtask

  // Reset the core in the given phase of a frame, then check the reset state
  task automatic reset_in_phase(input string name, input int phase, input int delay);
    make_input(1);
    iteration_limit = 6'd3;
    wait_ready();
    fork
      begin
        fork
          send_frame(IN_BEATS, IN_BEATS - 1);
          begin
            received_beats.delete();
            forever begin
              m_axis_tready = ($urandom_range(99) < 30);
              @(negedge clk);
            end
          end
        join
      end
      begin
        while (int'(dut.u_scheduler.phase) != phase) @(negedge clk);
        repeat (delay) @(negedge clk);
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    reset = 1'b1;
    decoder_enable = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail($sformatf("%s: a port is ready during reset", name));
    end
    reset = 1'b0;
    expected_sequence = 0;
    // the first cycle after the reset must not take a beat
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    if (s_axis_tready !== 1'b0) fail($sformatf("%s: s_axis_tready high in the first cycle after reset", name));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    if (busy !== 1'b0 || m_axis_tvalid !== 1'b0) fail($sformatf("%s: core not idle after reset", name));
    decoder_enable = 1'b1;
    $display("[%0d] %s: core reset in phase %0d", cycle, name, phase);
  endtask

  // Monitors

  // Unit writes land exactly in the scheduled write slots
  always @(posedge clk) begin
    if (!reset && dut.unit_write_valid !== dut.write_slot)
      fail($sformatf("unit writes %b against write slots %b", dut.unit_write_valid, dut.write_slot));
  end

  // codeword_done follows the status beat and carries its fields
  logic status_beat_taken = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (codeword_done !== status_beat_taken)
        fail($sformatf("codeword_done %b does not follow the status beat %b (%b %b %b)", codeword_done, status_beat_taken, m_axis_tvalid, m_axis_tready, m_axis_tlast));
      if (codeword_done && {done_frame_error, done_converged, done_iterations} !== last_status[9:0])
        fail($sformatf("codeword_done with %0d %b %b", done_iterations, done_converged, done_frame_error));
      if (busy !== (int'(dut.u_scheduler.phase) != 0)) fail("busy differs from the phase");
    end
    status_beat_taken <= !reset && m_axis_tvalid && m_axis_tready && m_axis_tlast;
  end

  // Iteration length and stalls
  always @(posedge clk) begin
    if (!reset) begin
      if (dut.u_scheduler.advance && dut.u_scheduler.fetch_layer_start && dut.u_scheduler.fetch_layer == 2'd0) begin
        if (iteration_start >= 0 && !dut.u_scheduler.fetch_first) iteration_cycles.push_back(cycle - iteration_start);
        iteration_start = cycle;
      end
      if (dut.u_scheduler.stop) iteration_cycles.push_back(cycle - iteration_start);
      if (dut.u_scheduler.fetch_valid && dut.u_scheduler.read_stall) stall_cycles++;
    end
  end

  // Posted writes: no overflow, no loss, no reordering, no read of a pending address
  logic [71:0] bank_expected [NUM_BANKS][$];
  int          pending_writes [NUM_BANKS][256];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_monitor
    always @(posedge clk) begin
      if (reset) begin
        bank_expected[bank].delete();
        for (int a = 0; a < 256; a++) pending_writes[bank][a] = 0;
      end else begin
        // writes entering the crossbar
        for (int unit = 0; unit < UNITS; unit++) begin
          if (dut.u_crossbar.write_valid[unit] && dut.u_crossbar.write_bank[unit] == 3'(bank)) begin
            bank_expected[bank].push_back({dut.u_crossbar.write_address[unit], dut.u_crossbar.write_word[unit]});
            pending_writes[bank][dut.u_crossbar.write_address[unit]]++;
          end
        end
        // writes reaching the bank wrapper
        if (dut.u_crossbar.g_bank[bank].queue_pop || dut.u_crossbar.g_bank[bank].write_direct) begin
          automatic logic [71:0] actual = {dut.u_crossbar.g_bank[bank].address, dut.u_crossbar.g_bank[bank].write_data};
          if (bank_expected[bank].size() == 0) begin
            fail($sformatf("bank %0d write %h not expected", bank, actual));
          end else begin
            automatic logic [71:0] wanted = bank_expected[bank].pop_front();
            if (actual !== wanted) fail($sformatf("bank %0d write %h, expected %h", bank, actual, wanted));
            pending_writes[bank][wanted[71:64]]--;
          end
        end
        if (dut.u_crossbar.g_bank[bank].read_here && pending_writes[bank][dut.u_crossbar.g_bank[bank].address] != 0)
          fail($sformatf("bank %0d read of address %0d with a write pending", bank, dut.u_crossbar.g_bank[bank].address));
        if (dut.u_crossbar.g_bank[bank].queue_push) begin
          queue_pushes++;
          if (dut.u_crossbar.g_bank[bank].queue_count == 3'd4 && !dut.u_crossbar.g_bank[bank].queue_pop)
            fail($sformatf("bank %0d queue overflow", bank));
        end
        if (int'(dut.u_crossbar.g_bank[bank].queue_count) > queue_peak) queue_peak = dut.u_crossbar.g_bank[bank].queue_count;
      end
    end
  end

  // No port takes a transfer in reset
  always @(posedge clk) begin
    if (reset && (s_axis_tready || m_axis_tvalid)) fail("port active in reset");
  end

  // Tests

  string tables;
  string only;

  initial begin
    if (!$value$plusargs("tables=%s", tables)) tables = "tables";
    if (!$value$plusargs("test=%s", only)) only = "";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[0] core test, %0d check-node units, seed %0d", UNITS, seed);

    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    load_table({tables, "/conflict_free_table.hex"});
    decoder_enable = 1'b1;

    if (only == "" || only == "converge") begin
      run_frame("converge", 0, 8);
      foreach (iteration_cycles[i])
        if (iteration_cycles[i] > 6930 / UNITS) fail($sformatf("iteration %0d took %0d cycles", i, iteration_cycles[i]));
      if (stall_cycles != 0 || queue_pushes != 0) fail("conflict-free table stalled or queued");
    end

    if (only == "" || only == "limit") begin
      run_frame("limit", 1, 2);
      run_frame("limit_zero", 1, 0);
    end

    if (only == "" || only == "streams") begin
      valid_percent = 60;
      ready_percent = 40;
      run_frame("stalled_streams", 1, 1);
      valid_percent = 100;
      ready_percent = 100;
    end

    if (only == "" || only == "malformed") begin
      run_frame("short_frame", 1, 1, 300, 299);
      run_frame("long_frame", 1, 1, IN_BEATS + 20, IN_BEATS + 19);
      run_frame("one_beat_frame", 1, 1, 1, 0);
      run_frame("after_malformed", 1, 1);
    end

    if (only == "" || only == "adversarial") begin
      decoder_enable = 1'b0;
      @(negedge clk);
      load_table({tables, $sformatf("/adversarial_table_n%0d.hex", UNITS)});
      decoder_enable = 1'b1;
      run_frame("adversarial", 1, 2);
      if (queue_peak < 2 || stall_cycles == 0)
        fail($sformatf("adversarial table gave %0d stalls and %0d queue entries at most", stall_cycles, queue_peak));
      decoder_enable = 1'b0;
      @(negedge clk);
      load_table({tables, "/random_table.hex"});
      decoder_enable = 1'b1;
      run_frame("random_table", 1, 2);
      decoder_enable = 1'b0;
      @(negedge clk);
      load_table({tables, "/conflict_free_table.hex"});
      decoder_enable = 1'b1;
    end

    if (only == "" || only == "enable") begin
      decoder_enable = 1'b0;
      repeat (4) @(negedge clk);
      if (s_axis_tready) fail("s_axis_tready high while disabled");
      decoder_enable = 1'b1;
      ring_write_waiting = 1'b1;
      repeat (4) @(negedge clk);
      if (s_axis_tready) fail("s_axis_tready high while a ring write waits");
      ring_write_waiting = 1'b0;
      repeat (2) @(negedge clk);
      if (!s_axis_tready) fail("s_axis_tready low in idle");
    end

    if (only == "" || only == "reset") begin
      reset_in_phase("reset_in_load", PHASE_LOAD, 200);
      run_frame("after_load_reset", 0, 8);
      reset_in_phase("reset_in_decode", PHASE_DECODE, 3000);
      run_frame("after_decode_reset", 1, 2);
      reset_in_phase("reset_in_output", PHASE_OUTPUT, 40);
      run_frame("after_output_reset", 1, 1);
    end

    repeat (20) @(negedge clk);
    if (errors == 0) $display("PASS: core test");
    else $error("FAIL: core test, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $error("FAIL: core test timed out");
    $finish;
  end

endmodule
