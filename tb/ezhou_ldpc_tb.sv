// Ezhou-LDPC top-level testbench

`timescale 1ns/1ps

// Count of SRAM cycles with the macro enabled, kept by the SRAM models. The bench
// and each model file declare it, and the first one read defines it.
`ifndef EZHOU_RAM_ACTIVITY_PKG
`define EZHOU_RAM_ACTIVITY_PKG
package ezhou_ram_activity_pkg;
  longint unsigned enabled_cycles = 0;
endpackage
`endif

module ezhou_ldpc_tb;

  localparam int CHECK_UNITS = 2;
  localparam int IN_MAX = 16384;
  localparam int OUT_MAX = 4096;
  localparam int FRAME_MAX = 64;
  localparam int FRAME_BEATS = 1024;
  localparam int TABLE_ENTRIES = 96;
  localparam int SLOTS = 16;

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_TABLE_INDEX = 16'h0002;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h0003;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_1000;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_3f01;

  // Mirror lag allowed for core events, in ns
  localparam real STATUS_SETTLE_NS = 200.0;

  typedef enum int {FRAME_IDLE, FRAME_LOADING, FRAME_HELD, FRAME_DISCARD} frame_state_t;
  typedef enum int {SLOT_IDLE, SLOT_FLIT, SLOT_RESPONSE_HEADER, SLOT_RESPONSE_DATA} slot_kind_t;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         status_busy;
  logic         status_error;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ezhou_ldpc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .status_busy    (status_busy),
    .status_error   (status_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int errors = 0;
  int max_errors = 5;
  bit finished = 0;
  bit checks_on = 0;
  bit trace_ring = 0;

  // Clocks
  real clk_period_ns = 0.889;
  real ring_period_ns = 10.0;
  real clk_high_ns;
  real clk_low_ns;
  real ring_phase_ns;
  bit clocks_ready = 0;
  bit clk_stopped = 0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  // Reset pin history
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;
  realtime ring_fall_time = -1.0e9;
  realtime ring_rise_time = -1.0e9;

  // Random streams: input gaps, output ready, ring data, other
  int unsigned random_state [4];

  // Case vectors
  logic [131:0] in_mem [IN_MAX];
  logic [67:0] out_mem [OUT_MAX];
  logic [9:0] case_table [TABLE_ENTRIES];
  int in_count;
  int out_count;
  int case_limit;
  int frame_count;
  int in_first [FRAME_MAX];
  int in_last [FRAME_MAX];
  int in_stop [FRAME_MAX];
  int out_first [FRAME_MAX];
  string case_name;

  // Stream state
  frame_state_t frame_state = FRAME_IDLE;
  int in_ptr = 0;
  int in_end = 0;
  int in_frame = 0;
  int out_ptr = 0;
  int out_frame = 0;
  int out_end_frame = 0;
  bit feed_on = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  bit sink_hold = 0;
  bit compare_data = 1;
  bit input_decisions_on = 0;
  bit status_override_on = 0;
  logic [63:0] status_override;
  int seq_expected = 0;
  bit enable_sent = 0;
  bit s_ready_seen = 0;
  bit m_valid_seen = 0;
  bit m_last_seen = 0;
  logic [63:0] m_data_seen;
  bit m_ready_driven = 0;
  longint frame_start_cycle [FRAME_MAX];
  longint last_in_cycle [FRAME_MAX];
  longint first_out_cycle [FRAME_MAX];
  longint status_cycle [FRAME_MAX];
  int frame_iterations [FRAME_MAX];
  longint beats_in = 0;
  longint beats_out = 0;

  // Register model state
  logic [31:0] model_control = CONTROL_RESET;
  logic [31:0] model_effective = CONTROL_RESET;
  logic [31:0] model_kept = CONTROL_RESET;
  bit model_kept_on = 0;
  bit control_known = 0;
  logic [6:0] model_index = '0;
  bit index_known = 0;
  logic [9:0] model_table [TABLE_ENTRIES];
  bit table_known [TABLE_ENTRIES];
  bit model_busy = 0;
  bit busy_known = 1;
  bit flag_frame = 0;
  bit flag_dropped = 0;
  bit flag_refused = 0;
  bit dropped_known = 0;
  logic [7:0] last_iterations = '0;
  bit last_converged = 0;
  logic [7:0] completed = '0;
  realtime status_change_time = 0.0;
  realtime pin_change_time = 0.0;
  realtime enable_change_time = 0.0;
  bit drop_ring_writes = 0;

  // Ring state
  logic [32:0] ring_queue [$];
  bit parse_header = 0;
  logic [31:0] parse_flit;
  longint parse_cycle;
  realtime parse_time;
  slot_kind_t slot_kind [SLOTS];
  logic [31:0] slot_flit [SLOTS];
  bit slot_free [SLOTS];
  realtime slot_header_time [SLOTS];
  bit response_header_seen = 0;
  bit response_not_ready = 0;
  bit read_waiting = 0;
  bit read_done = 0;
  bit read_lost = 0;
  bit read_not_ready = 0;
  logic [31:0] read_value;
  realtime read_header_time;
  longint flits_forwarded = 0;
  longint responses_seen = 0;

  // Report and stop

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("bench: %s done at %s, %0d input beats, %0d output beats, %0d ring flits forwarded, %0d responses",
             test_name, now_text(), beats_in, beats_out, flits_forwarded, responses_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at %s (clk cycle %0d, ring cycle %0d): %s", now_text(), clk_cycle, ring_cycle, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // Clock generation

  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
      while (clk_stopped) begin
        #(clk_period_ns);
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_ready);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // Reset windows

  // Outputs are low by the third edge after a reset pin falls, behind two synchronizer stages and a register
  function automatic bit core_reset_strict();
    return !rst_n && ($realtime - core_fall_time) >= 2.9 * clk_period_ns;
  endfunction

  // A beat on the third edge is still allowed, because the registered ready resets on that edge
  function automatic bit core_reset_blocks_beats();
    return !rst_n && ($realtime - core_fall_time) >= 3.9 * clk_period_ns;
  endfunction

  function automatic bit core_settled();
    return rst_n && ($realtime - core_rise_time) >= 4.0 * clk_period_ns
           && ($realtime - core_fall_time) >= 4.0 * clk_period_ns;
  endfunction

  function automatic bit ring_reset_strict(realtime t);
    return !ring_rst_n && (t - ring_fall_time) >= 2.9 * ring_period_ns;
  endfunction

  // True when the core reset pin was low over the whole interval
  function automatic bit core_reset_covers(realtime first, realtime last);
    realtime rise;
    rise = rst_n ? core_rise_time : last + 1.0e9;
    return core_fall_time <= first && rise >= last && core_fall_time < rise;
  endfunction

  function automatic bit ring_disturbed(realtime t);
    realtime rise;
    rise = ring_rst_n ? ring_rise_time : t + 1.0e9;
    if (ring_fall_time > rise) begin
      rise = t + 1.0e9;
    end
    return t >= ring_fall_time - 2.0 * ring_period_ns && t <= rise + 3.0 * ring_period_ns;
  endfunction

  function automatic bit core_disturbed(realtime t);
    realtime rise;
    rise = rst_n ? core_rise_time : t + 1.0e9;
    if (core_fall_time > rise) begin
      rise = t + 1.0e9;
    end
    return t >= core_fall_time - 3.0 * ring_period_ns && t <= rise + 3.0 * ring_period_ns;
  endfunction

  // Register model

  // Core events reach the mirror with a lag that not ready does not cover
  task automatic status_changed();
    status_change_time = $realtime;
    pin_change_time = $realtime;
  endtask

  // Ring writes are covered by not ready, and only the status pins lag them
  task automatic status_written();
    pin_change_time = $realtime;
  endtask

  function automatic bit model_error();
    return flag_frame || flag_dropped || flag_refused;
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] value;
    value = '0;
    value[0] = model_busy;
    value[1] = model_kept_on;
    value[4] = flag_frame;
    value[5] = flag_dropped;
    value[6] = flag_refused;
    value[7] = model_error();
    value[15:8] = last_iterations;
    value[16] = last_converged;
    value[31:24] = completed;
    return value;
  endfunction

  function automatic logic [31:0] status_compare_mask(realtime header_time);
    logic [31:0] mask;
    mask = '1;
    if (!dropped_known) begin
      mask[5] = 1'b0;
      mask[7] = 1'b0;
    end
    if (!busy_known || header_time - status_change_time < STATUS_SETTLE_NS) begin
      mask[0] = 1'b0;
      mask[1] = 1'b0;
      mask[4] = 1'b0;
      mask[7] = 1'b0;
      mask[15:8] = '0;
      mask[16] = 1'b0;
      mask[31:24] = '0;
    end
    return mask;
  endfunction

  task automatic model_core_reset();
    model_control = CONTROL_RESET;
    model_effective = CONTROL_RESET;
    model_kept_on = 0;
    control_known = 1;
    index_known = 0;
    model_busy = 0;
    busy_known = 1;
    flag_frame = 0;
    flag_refused = 0;
    dropped_known = 0;
    last_iterations = '0;
    last_converged = 0;
    completed = '0;
    enable_sent = 0;
    enable_change_time = $realtime;
    status_changed();
  endtask

  task automatic model_ring_reset();
    flag_dropped = 0;
    dropped_known = 1;
    status_changed();
  endtask

  task automatic model_write(logic [15:0] address, logic [31:0] data);
    if (drop_ring_writes) begin
      flag_dropped = 1;
      status_written();
      return;
    end
    case (address)
      ADDR_CONTROL: begin
        model_control = data & CONTROL_MASK;
        control_known = 1;
        if (data[31]) begin
          flag_frame = 0;
          flag_refused = 0;
          if (flag_dropped) begin
            dropped_known = 0;
          end
        end
        if (model_busy) begin
          model_kept = data & CONTROL_MASK;
          model_kept_on = 1;
        end else begin
          model_effective = data & CONTROL_MASK;
          enable_change_time = $realtime;
          if (data[0]) begin
            enable_sent = 1;
          end
        end
        status_written();
      end
      ADDR_TABLE_INDEX: begin
        model_index = data[6:0];
        index_known = 1;
      end
      ADDR_TABLE_DATA: begin
        if (!index_known) begin
          model_write_uncertain(address);
        end else if (!model_effective[0] && !model_busy && data[9:6] != 4'd0 && model_index < 7'd96) begin
          model_table[model_index] = data[9:0];
          table_known[model_index] = 1;
          model_index = (model_index == 7'd95) ? 7'd0 : model_index + 7'd1;
        end else begin
          flag_refused = 1;
          status_written();
        end
      end
      default: begin
      end
    endcase
  endtask

  // A write near a reset may or may not land, so its register is treated as unknown
  task automatic model_write_uncertain(logic [15:0] address);
    case (address)
      ADDR_CONTROL: begin
        control_known = 0;
        dropped_known = 0;
      end
      ADDR_TABLE_INDEX: begin
        index_known = 0;
      end
      ADDR_TABLE_DATA: begin
        index_known = 0;
        dropped_known = 0;
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
          table_known[i] = 0;
        end
      end
      default: begin
      end
    endcase
    status_changed();
  endtask

  function automatic bit model_read(logic [15:0] address, realtime header_time,
                                    output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = '1;
    case (address)
      ADDR_CONTROL: begin
        value = model_control;
        if (!control_known) begin
          return 0;
        end
      end
      ADDR_STATUS: begin
        value = model_status();
        mask = status_compare_mask(header_time);
      end
      ADDR_TABLE_INDEX: begin
        value = {25'd0, model_index};
        if (!index_known) begin
          return 0;
        end
      end
      ADDR_TABLE_DATA: begin
        if (!index_known) begin
          return 0;
        end
        if (model_index < 7'd96) begin
          if (!table_known[model_index]) begin
            return 0;
          end
          value = {22'd0, model_table[model_index]};
        end
      end
      default: begin
      end
    endcase
    return 1;
  endfunction

  // Stream driver and monitor

  task automatic offer_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tlast = in_mem[in_ptr][128];
    s_axis_tdata = in_mem[in_ptr][127:0];
  endtask

  task automatic idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = draw(0) % 2 == 0;
    s_axis_tdata = {draw(0), draw(0), draw(0), draw(0)};
  endtask

  task automatic take_input_beat();
    int beat;
    int frame;
    beat = in_ptr;
    frame = in_frame;
    beats_in++;
    if (core_reset_blocks_beats()) begin
      fail("input beat taken during core reset");
    end else if (rst_n && !enable_sent) begin
      fail("input beat taken while the decoder was never enabled since the core reset");
    end
    if (frame >= frame_count) begin
      fail("input beat taken beyond the case");
      return;
    end
    if (beat == in_first[frame]) begin
      if (frame_state != FRAME_IDLE) begin
        fail($sformatf("first beat of frame %0d taken while a codeword is held", frame));
      end
      frame_state = FRAME_LOADING;
      frame_start_cycle[frame] = clk_cycle;
      model_busy = 1;
      status_changed();
    end else if (beat > in_last[frame]) begin
      if (frame_state != FRAME_DISCARD) begin
        fail($sformatf("beat %0d of the discarded tail of frame %0d taken outside its tail", beat, frame));
      end
    end
    if (beat == in_last[frame]) begin
      frame_state = (in_stop[frame] != in_last[frame]) ? FRAME_DISCARD : FRAME_HELD;
      last_in_cycle[frame] = clk_cycle;
      first_out_cycle[frame] = -1;
    end
    in_ptr++;
    if (beat == in_stop[frame]) begin
      if (frame_state == FRAME_DISCARD) begin
        frame_state = FRAME_HELD;
        first_out_cycle[frame] = -1;
      end
      in_frame++;
    end
  endtask

  // Hard decisions of an input frame, for a decode that changes none of them
  function automatic logic [63:0] input_decisions(int frame, int beat);
    logic [63:0] data;
    logic [131:0] line;
    int symbol;
    data = '0;
    for (int m = 0; m < 16; m++) begin
      symbol = 16 * beat + m;
      line = in_mem[in_first[frame] + symbol / 2];
      data[4 * m +: 4] = line[64 * (symbol % 2) +: 4];
    end
    return data;
  endfunction

  task automatic take_output_beat();
    logic [67:0] expected;
    logic [67:0] seen;
    int frame;
    beats_out++;
    if (core_reset_blocks_beats()) begin
      fail("output beat taken during core reset");
    end
    if (out_frame >= out_end_frame || out_ptr >= out_count) begin
      fail($sformatf("unexpected output beat %h (tlast %0d)", m_data_seen, m_last_seen));
      return;
    end
    if (frame_state != FRAME_HELD) begin
      fail($sformatf("output beat %0d taken while frame %0d is not fully loaded", out_ptr, out_frame));
    end
    frame = out_frame;
    expected = out_mem[out_ptr];
    seen = {3'd0, m_last_seen, m_data_seen};
    if (expected[64]) begin
      expected[31:16] = seq_expected[15:0];
      if (status_override_on) begin
        expected[63:0] = status_override;
        expected[31:16] = seq_expected[15:0];
      end
      if (seen !== expected) begin
        fail($sformatf("%s frame %0d status beat: got %h, expected %h", case_name, frame, seen[63:0], expected[63:0]));
      end
    end else if (compare_data || m_last_seen) begin
      if (input_decisions_on) begin
        expected[63:0] = input_decisions(frame, out_ptr - out_first[frame]);
      end
      if (seen !== expected) begin
        fail($sformatf("%s frame %0d beat %0d: got tlast %0d data %h, expected tlast %0d data %h",
                       case_name, frame, out_ptr - out_first[frame], seen[64], seen[63:0], expected[64], expected[63:0]));
      end
    end
    out_ptr++;
    if (expected[64]) begin
      frame_iterations[frame] = m_data_seen[7:0];
      status_cycle[frame] = clk_cycle;
      last_iterations = m_data_seen[7:0];
      last_converged = m_data_seen[8];
      if (m_data_seen[9]) begin
        flag_frame = 1;
      end
      completed = completed + 8'd1;
      model_busy = 0;
      if (model_kept_on) begin
        model_effective = model_kept;
        model_kept_on = 0;
        enable_change_time = $realtime;
        if (model_kept[0]) begin
          enable_sent = 1;
        end
      end
      status_changed();
      seq_expected++;
      out_frame++;
      out_ptr = (out_frame < frame_count) ? out_first[out_frame] : out_count;
      frame_state = FRAME_IDLE;
    end
  endtask

  task automatic check_stream_levels();
    if (core_reset_strict()) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low during core reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low during core reset");
      end
      return;
    end
    if (!core_settled()) begin
      return;
    end
    if (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx) begin
      fail("stream handshake output unknown after reset");
    end
    case (frame_state)
      FRAME_LOADING, FRAME_DISCARD: begin
        if (s_axis_tready !== 1'b1) begin
          fail($sformatf("s_axis_tready low inside frame %0d at beat %0d", in_frame, in_ptr - in_first[in_frame]));
        end
      end
      FRAME_HELD: begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready high while frame %0d is held", out_frame));
        end
      end
      FRAME_IDLE: begin
        if (control_known && !model_effective[0] && $realtime - enable_change_time > STATUS_SETTLE_NS
            && s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while the decoder is disabled");
        end
      end
      default: begin
      end
    endcase
    if (m_axis_tvalid === 1'b1 && frame_state != FRAME_HELD) begin
      fail("m_axis_tvalid high while no codeword is held");
    end
    if (m_axis_tvalid === 1'b1 && frame_state == FRAME_HELD && out_frame < FRAME_MAX
        && first_out_cycle[out_frame] < 0) begin
      first_out_cycle[out_frame] = clk_cycle;
    end
  endtask

  always @(negedge clk) begin
    bit in_taken;
    bit out_taken;
    bit hold_due;
    clk_cycle++;
    in_taken = s_axis_tvalid && s_ready_seen;
    out_taken = m_valid_seen && m_ready_driven;
    hold_due = checks_on && m_valid_seen && !m_ready_driven && core_settled();
    if (checks_on && in_taken) begin
      take_input_beat();
    end
    if (checks_on && out_taken) begin
      take_output_beat();
    end
    if (hold_due) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid dropped before the beat was taken");
      end else if (m_axis_tdata !== m_data_seen || m_axis_tlast !== m_last_seen) begin
        fail($sformatf("m_axis_tdata changed from %h to %h while not taken", m_data_seen, m_axis_tdata));
      end
    end
    s_ready_seen = s_axis_tready === 1'b1;
    m_valid_seen = m_axis_tvalid === 1'b1;
    m_last_seen = m_axis_tlast === 1'b1;
    m_data_seen = m_axis_tdata;
    if (checks_on) begin
      check_stream_levels();
    end
    if (!(s_axis_tvalid && !in_taken)) begin
      if (feed_on && in_ptr < in_end && !chance(0, gap_percent)) begin
        offer_beat();
      end else begin
        idle_input();
      end
    end
    m_axis_tready = !sink_hold && chance(1, ready_percent);
    m_ready_driven = m_axis_tready;
  end

  // Ring driver and monitor

  task automatic set_slot(longint cycle, slot_kind_t kind, logic [31:0] flit, bit free, realtime header_time);
    int index;
    index = int'(cycle % SLOTS);
    slot_kind[index] = kind;
    slot_flit[index] = flit;
    slot_free[index] = free;
    slot_header_time[index] = header_time;
  endtask

  task automatic predict_packet(logic [31:0] header, logic [31:0] payload, longint cycle, realtime header_time,
                                bit free);
    logic [7:0] hop;
    logic [1:0] op;
    logic [15:0] address;
    hop = header[31:24];
    op = header[23:22];
    address = header[15:0];
    if ((op == OP_WRITE || op == OP_READ) && hop == 8'd0) begin
      if (op == OP_WRITE) begin
        if (!ring_rst_n && header_time - ring_fall_time >= 1.9 * ring_period_ns) begin
          $display("bench: write of %h lost in ring reset", address);
        end else if (free || core_disturbed($realtime)) begin
          model_write_uncertain(address);
        end else begin
          model_write(address, payload);
        end
        set_slot(cycle + 2, SLOT_IDLE, '0, free, header_time);
        set_slot(cycle + 3, SLOT_IDLE, '0, free, header_time);
      end else begin
        read_header_time = header_time;
        set_slot(cycle + 2, SLOT_RESPONSE_HEADER, {8'd0, OP_RESPONSE, 6'd0, address}, free, header_time);
        set_slot(cycle + 3, SLOT_RESPONSE_DATA, '0, free, header_time);
      end
    end else if (op == OP_WRITE || op == OP_READ) begin
      set_slot(cycle + 2, SLOT_FLIT, {hop - 8'd1, header[23:0]}, free, header_time);
      set_slot(cycle + 3, SLOT_FLIT, payload, free, header_time);
    end else begin
      set_slot(cycle + 2, SLOT_FLIT, header, free, header_time);
      set_slot(cycle + 3, SLOT_FLIT, payload, free, header_time);
    end
  endtask

  task automatic finish_read(logic not_ready, logic [31:0] value, realtime header_time);
    if (!read_waiting) begin
      return;
    end
    read_not_ready = not_ready;
    read_value = value;
    read_header_time = header_time;
    read_done = 1;
    read_waiting = 0;
  endtask

  task automatic lose_read();
    if (read_waiting) begin
      read_lost = 1;
      read_waiting = 0;
    end
  endtask

  task automatic check_ring_slot();
    int index;
    slot_kind_t kind;
    bit free;
    bit valid;
    logic [31:0] flit;
    index = int'(ring_cycle % SLOTS);
    kind = slot_kind[index];
    free = slot_free[index] || ring_disturbed($realtime);
    valid = ring_out_valid === 1'b1;
    flit = ring_out_data;
    slot_kind[index] = SLOT_IDLE;
    slot_free[index] = 0;
    if (!checks_on) begin
      return;
    end
    if (ring_reset_strict($realtime)) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during ring reset");
      end
      if (kind == SLOT_RESPONSE_DATA) begin
        lose_read();
      end
      return;
    end
    if (ring_out_valid === 1'bx && !free) begin
      fail("ring_out_valid unknown");
    end
    case (kind)
      SLOT_IDLE: begin
        if (valid && !free) begin
          fail($sformatf("unexpected ring flit %h", flit));
        end
      end
      SLOT_FLIT: begin
        if (valid && flit === slot_flit[index]) begin
          flits_forwarded++;
        end else if (!free) begin
          fail($sformatf("forwarded flit: got valid %0d data %h, expected %h", valid, flit, slot_flit[index]));
        end
      end
      SLOT_RESPONSE_HEADER: begin
        response_header_seen = 0;
        if (valid && flit[31:22] === slot_flit[index][31:22] && flit[20:0] === slot_flit[index][20:0]) begin
          response_header_seen = 1;
          response_not_ready = flit[21];
        end else if (!free) begin
          fail($sformatf("response header: got valid %0d data %h, expected %h with any not ready bit",
                         valid, flit, slot_flit[index]));
        end
      end
      SLOT_RESPONSE_DATA: begin
        if (response_header_seen && valid) begin
          responses_seen++;
          finish_read(response_not_ready, flit, slot_header_time[index]);
        end else begin
          if (!free) begin
            fail($sformatf("response payload missing (valid %0d)", valid));
          end
          lose_read();
        end
        response_header_seen = 0;
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_status_pins();
    realtime t;
    t = $realtime;
    if (!checks_on) begin
      return;
    end
    if (ring_reset_strict(t)) begin
      if (status_busy !== 1'b0 || status_error !== 1'b0) begin
        fail($sformatf("status_busy %b and status_error %b are not low during ring reset", status_busy, status_error));
      end
      return;
    end
    if (ring_disturbed(t) || !rst_n || t - core_rise_time < STATUS_SETTLE_NS || t - ring_rise_time < STATUS_SETTLE_NS) begin
      return;
    end
    if (t - pin_change_time < STATUS_SETTLE_NS) begin
      return;
    end
    if (busy_known && status_busy !== model_busy) begin
      fail($sformatf("status_busy is %b, expected %0d", status_busy, model_busy));
    end
    if (dropped_known && status_error !== model_error()) begin
      fail($sformatf("status_error is %b, expected %0d", status_error, model_error()));
    end
  endtask

  task automatic drive_ring();
    logic [32:0] entry;
    bit free;
    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
    end else begin
      entry = {1'b0, draw(2)};
    end
    ring_in_valid = entry[32];
    ring_in_data = entry[31:0];
    if (!ring_rst_n) begin
      parse_header = 0;
    end
    free = ring_disturbed($realtime);
    if (entry[32]) begin
      if (!parse_header) begin
        parse_header = 1;
        parse_flit = entry[31:0];
        parse_cycle = ring_cycle;
        parse_time = $realtime;
      end else begin
        predict_packet(parse_flit, entry[31:0], parse_cycle, parse_time, free || ring_disturbed(parse_time));
        parse_header = 0;
      end
    end else if (parse_header) begin
      parse_header = 0;
    end
  endtask

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (trace_ring) begin
      $display("ring %0d at %s: in %b %h, out %b %h, reset %b, expect %0d", ring_cycle, now_text(), ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data, ring_rst_n, slot_kind[int'(ring_cycle % SLOTS)]);
    end
    check_ring_slot();
    check_status_pins();
    drive_ring();
  end

  // Ring host

  function automatic logic [31:0] header(logic [7:0] hop, logic [1:0] op, logic [15:0] address);
    return {hop, op, 6'd0, address};
  endfunction

  task automatic ring_push(logic [31:0] flit);
    ring_queue.push_back({1'b1, flit});
  endtask

  task automatic ring_push_idle(int count);
    repeat (count) begin
      ring_queue.push_back({1'b0, draw(2)});
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    ring_push(header(8'd0, OP_WRITE, address));
    ring_push(data);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Send a read after whatever is queued and wait for its response
  task automatic ring_read(logic [15:0] address, output bit lost, output logic not_ready,
                           output logic [31:0] value);
    int timeout;

    // Precede the read with an idle cycle near a ring reset, because a node that wakes up in the middle of a
    // packet takes its payload for a header and only an idle cycle frames the next header again
    if (ring_disturbed($realtime + real'(ring_queue.size()) * ring_period_ns)) begin
      ring_push_idle(1);
    end
    ring_push(header(8'd0, OP_READ, address));
    ring_push(draw(2));
    read_done = 0;
    read_lost = 0;
    read_waiting = 1;
    timeout = ring_queue.size() + 12;
    while (!read_done && !read_lost && timeout > 0) begin
      @(negedge ring_clk);
      timeout--;
    end
    if (!read_done && !read_lost) begin
      read_waiting = 0;
      read_lost = 1;
    end
    lost = read_lost;
    not_ready = read_not_ready;
    value = read_value;
    if (read_done && !not_ready && checks_on
        && core_reset_covers(read_header_time - 3.0 * ring_period_ns, read_header_time + 2.0 * ring_period_ns)) begin
      fail($sformatf("read of %h answered without not ready during core reset", address));
    end
  endtask

  task automatic ring_read_raw(logic [15:0] address, output logic [31:0] value);
    bit lost;
    logic not_ready;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(address, lost, not_ready, value);
      if (lost && !ring_disturbed($realtime) && !ring_disturbed(read_header_time)) begin
        fail($sformatf("read of %h got no response", address));
        return;
      end
      if (!lost && !not_ready) begin
        return;
      end
      if (lost) begin
        ring_push_idle(1);
      end
    end
    fail($sformatf("read of %h stayed not ready", address));
  endtask

  task automatic check_register(logic [15:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    ring_read_raw(address, value);
    if (model_read(address, read_header_time, expected, mask)) begin
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
    end
  endtask

  // A read in the cycle after a write must see the write as not yet applied
  task automatic write_then_read(logic [15:0] address, logic [31:0] data);
    bit lost;
    logic not_ready;
    logic [31:0] value;
    ring_write(address, data);
    ring_read(address, lost, not_ready, value);
    if (lost) begin
      fail($sformatf("read after write of %h got no response", address));
    end else if (!not_ready) begin
      fail($sformatf("read right after a write of %h answered without not ready", address));
    end
    check_register(address);
  endtask

  task automatic set_control(bit enable, int limit);
    ring_write(ADDR_CONTROL, {18'd0, limit[5:0], 7'd0, enable});
    check_register(ADDR_CONTROL);
  endtask

  task automatic load_table();
    ring_write(ADDR_TABLE_INDEX, 32'd0);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      ring_write(ADDR_TABLE_DATA, {22'd0, case_table[i]});
    end
    ring_drain();
    check_register(ADDR_TABLE_INDEX);
    check_register(ADDR_STATUS);
  endtask

  // Case files

  task automatic read_case(string name);
    string folder;
    int file;
    int value;
    int status;
    int beat;
    int steps;
    int frame;
    case_name = name;
    folder = {case_root, "/", name};
    file = $fopen({folder, "/case.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/case.hex", folder));
      finish_run();
    end
    status = $fscanf(file, "%h", in_count);
    status = status + $fscanf(file, "%h", out_count);
    status = status + $fscanf(file, "%h", case_limit);
    status = status + $fscanf(file, "%h", frame_count);
    $fclose(file);
    if (status != 4 || in_count > IN_MAX || out_count > OUT_MAX || frame_count > FRAME_MAX || frame_count < 1) begin
      fail($sformatf("%s/case.hex is not usable: %0d input beats, %0d output beats, %0d frames",
                     folder, in_count, out_count, frame_count));
      finish_run();
    end
    for (int i = 0; i < IN_MAX; i++) begin
      in_mem[i] = '0;
    end
    for (int i = 0; i < OUT_MAX; i++) begin
      out_mem[i] = '0;
    end
    $readmemh({folder, "/table.hex"}, case_table);
    $readmemh({folder, "/input.hex"}, in_mem, 0, in_count - 1);
    $readmemh({folder, "/output.hex"}, out_mem, 0, out_count - 1);

    // Split the input into frames by the loader's length rule
    beat = 0;
    frame = 0;
    while (beat < in_count && frame < FRAME_MAX) begin
      in_first[frame] = beat;
      steps = 0;
      while (beat < in_count - 1 && !in_mem[beat][128] && steps < FRAME_BEATS - 1) begin
        beat++;
        steps++;
      end
      in_last[frame] = beat;
      in_stop[frame] = beat;
      if (!in_mem[beat][128]) begin
        if (steps == FRAME_BEATS - 1) begin
          while (beat < in_count - 1 && !in_mem[beat][128]) begin
            beat++;
          end
        end
        in_stop[frame] = beat;
        if (!in_mem[beat][128]) begin
          fail($sformatf("%s input ends inside frame %0d", name, frame));
        end
      end
      beat = in_stop[frame] + 1;
      frame++;
    end
    if (frame != frame_count) begin
      fail($sformatf("%s input holds %0d frames, case.hex says %0d", name, frame, frame_count));
    end

    // Split the output at its status beats
    frame = 0;
    beat = 0;
    for (int i = 0; i < out_count && frame < FRAME_MAX; i++) begin
      if (out_mem[i][64]) begin
        out_first[frame] = beat;
        beat = i + 1;
        frame++;
      end
    end
    if (frame != frame_count) begin
      fail($sformatf("%s output holds %0d status beats, case.hex says %0d frames", name, frame, frame_count));
    end
    $display("bench: case %s, %0d frames, %0d input beats, %0d output beats, iteration limit %0d",
             name, frame_count, in_count, out_count, case_limit);
  endtask

  // Stream control

  task automatic point_stream(int frame);
    in_frame = frame;
    out_frame = frame;
    in_ptr = in_first[frame];
    out_ptr = out_first[frame];
    frame_state = FRAME_IDLE;
    busy_known = 1;
  endtask

  // Start over at a frame after a core reset, offering its first beat at once
  task automatic restart_stream(int frame);
    point_stream(frame);
    out_end_frame = frame + 1;
    in_end = (frame + 1 < frame_count) ? in_first[frame + 1] : in_count;
    if (feed_on) begin
      offer_beat();
    end else begin
      idle_input();
    end
  endtask

  task automatic start_frames(int first, int count);
    int target;
    target = first + count;
    point_stream(first);
    in_end = (target < frame_count) ? in_first[target] : in_count;
    out_end_frame = target;
    feed_on = 1;
  endtask

  // Wait for the frames that the stream was pointed at, with a deadline from the iteration limit
  task automatic wait_frames();
    longint deadline;
    int first;
    first = out_frame;
    deadline = clk_cycle + longint'(out_end_frame - out_frame) * (4000 + 8000 * (case_limit == 0 ? 1 : case_limit))
               + 20000;
    while (out_frame < out_end_frame && clk_cycle < deadline && !finished) begin
      @(negedge clk);
    end
    if (out_frame < out_end_frame) begin
      fail($sformatf("%s: frames %0d to %0d not finished, at frame %0d input beat %0d, output beat %0d",
                     case_name, first, out_end_frame - 1, in_frame, in_ptr, out_ptr));
      finish_run();
    end
    while (frame_state == FRAME_DISCARD && clk_cycle < deadline + 5000) begin
      @(negedge clk);
    end
    feed_on = 0;
    $display("bench: %s frames %0d to %0d decoded at %s", case_name, first, out_end_frame - 1, now_text());
  endtask

  task automatic decode_frames(int first, int count);
    start_frames(first, count);
    wait_frames();
  endtask

  task automatic run_case(string name, int gaps, int ready);
    read_case(name);
    gap_percent = gaps;
    ready_percent = ready;
    load_table();
    set_control(1, case_limit);
    decode_frames(0, frame_count);
    ring_wait(25);
    check_register(ADDR_STATUS);
  endtask

  // Resets

  task automatic core_reset_falls();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    model_core_reset();
  endtask

  // The decoder forgets its codeword, so the stream starts over at frame 0
  task automatic core_reset_rises();
    rst_n = 1'b1;
    core_rise_time = $realtime;
    seq_expected = 0;
    restart_stream(0);
    status_changed();
  endtask

  task automatic apply_core_reset(real length_ns);
    @(negedge clk);
    core_reset_falls();
    #(length_ns);
    @(negedge clk);
    core_reset_rises();
  endtask

  task automatic apply_ring_reset(real length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    model_ring_reset();
    #(length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    status_changed();
  endtask

  // Both pins stay low over exactly four ring_clk rising edges, which also covers eight clk edges
  task automatic apply_both_resets();
    @(negedge ring_clk);
    core_reset_falls();
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    model_ring_reset();
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    core_reset_rises();
  endtask

  task automatic power_on(bit minimum);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time = 0.0;
    ring_fall_time = 0.0;
    model_core_reset();
    model_ring_reset();
    repeat (minimum ? 4 : 6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    core_reset_rises();
    ring_wait(4);
    checks_on = 1;
    ring_wait(4);
  endtask

  // Runs

  task automatic print_iteration_figure();
    real n;
    real sum_i;
    real sum_l;
    real sum_ii;
    real sum_il;
    real slope;
    real offset;
    real latency;
    n = 0.0;
    sum_i = 0.0;
    sum_l = 0.0;
    sum_ii = 0.0;
    sum_il = 0.0;
    for (int f = 0; f < frame_count + 2 && f < FRAME_MAX; f++) begin
      if (frame_iterations[f] > 0 && first_out_cycle[f] > 0) begin
        latency = real'(first_out_cycle[f] - last_in_cycle[f]);
        n += 1.0;
        sum_i += real'(frame_iterations[f]);
        sum_l += latency;
        sum_ii += real'(frame_iterations[f]) * real'(frame_iterations[f]);
        sum_il += real'(frame_iterations[f]) * latency;
        $display("bench: codeword %0d, %0d iterations, %0d cycles from last input beat to first output beat",
                 f, frame_iterations[f], first_out_cycle[f] - last_in_cycle[f]);
      end
    end
    $display("FIGURE check_units %0d", CHECK_UNITS);
    if (n < 2.0 || n * sum_ii - sum_i * sum_i < 0.5) begin
      fail("iteration time needs codewords with at least two different iteration counts");
      return;
    end
    slope = (n * sum_il - sum_i * sum_l) / (n * sum_ii - sum_i * sum_i);
    offset = (sum_l - slope * sum_i) / n;
    $display("bench: fixed load and output overhead %0.1f cycles", offset);
    $display("FIGURE iteration_cycles %0d", int'(slope + 0.5));
  endtask

  // Decode one codeword again under a lower limit, where only its status word is known
  task automatic measure_rerun(int frame, int limit, int record);
    int saved_iterations;
    longint saved_last_in;
    longint saved_first_out;
    saved_iterations = frame_iterations[frame];
    saved_last_in = last_in_cycle[frame];
    saved_first_out = first_out_cycle[frame];
    set_control(1, limit);
    compare_data = 0;
    status_override_on = 1;
    status_override = {48'd0, 8'd0, 8'(limit)};
    decode_frames(frame, 1);
    compare_data = 1;
    status_override_on = 0;
    frame_iterations[record] = frame_iterations[frame];
    last_in_cycle[record] = last_in_cycle[frame];
    first_out_cycle[record] = first_out_cycle[frame];
    frame_iterations[frame] = saved_iterations;
    last_in_cycle[frame] = saved_last_in;
    first_out_cycle[frame] = saved_first_out;
    set_control(1, case_limit);
  endtask

  task automatic test_workload();
    int most;
    int chosen;
    power_on(0);
    run_case("workload", 0, 100);
    $display("FIGURE workload_start_ns %0d", int'(real'(frame_start_cycle[0]) * clk_period_ns));
    $display("FIGURE workload_end_ns %0d", int'(real'(status_cycle[frame_count - 1]) * clk_period_ns));

    // Rerun the slowest codeword one and two iterations short
    most = 0;
    chosen = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_iterations[f] > most) begin
        most = frame_iterations[f];
        chosen = f;
      end
    end
    if (frame_count + 2 <= FRAME_MAX) begin
      for (int short_by = 1; short_by <= 2 && most - short_by >= 1; short_by++) begin
        measure_rerun(chosen, most - short_by, frame_count + short_by - 1);
      end
    end
    print_iteration_figure();
  endtask

  task automatic idle_traffic(int cycles);
    for (int i = 0; i < cycles; i += 24) begin
      ring_push(header(8'd1 + 8'(draw(3) % 3), (draw(3) % 2 == 0) ? OP_READ : OP_WRITE, 16'(draw(3))));
      ring_push(draw(3));
      ring_push(header(8'(draw(3)), OP_RESPONSE, 16'(draw(3))));
      ring_push(draw(3));
      ring_push_idle(draw(3) % 4);
      check_register(ADDR_STATUS);
      ring_wait(12);
    end
  endtask

  task automatic test_idle();
    longint unsigned ram_cycles_before;
    power_on(0);
    read_case("workload");
    load_table();
    set_control(1, case_limit);
    ring_wait(20);
    ram_cycles_before = ezhou_ram_activity_pkg::enabled_cycles;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_traffic(1000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (beats_in != 0 || beats_out != 0) begin
      fail("stream beats moved in the idle run");
    end
    // An idle decoder keeps every SRAM disabled (the specification's idle power)
    if (ezhou_ram_activity_pkg::enabled_cycles != ram_cycles_before) begin
      fail($sformatf("SRAMs were enabled for %0d cycles in the idle run",
                     ezhou_ram_activity_pkg::enabled_cycles - ram_cycles_before));
    end
    check_register(ADDR_STATUS);
  endtask

  // SRAM accesses of one codeword decoded in the given number of iterations
  // (Ezhou-LDPC specification, Power). Each bank holds 256 symbols: one write each when the
  // codeword is loaded, one read and one write each in every layer (three a
  // iteration), and one read each for the output. Each check-sum row is written
  // once an iteration and read in every iteration after the first, and the last
  // group of an iteration reads ahead the next iteration's first CHECK_UNITS rows;
  // each access enables both check-sum macros.
  function automatic longint unsigned ram_accesses(int iterations);
    longint unsigned bank;
    longint unsigned check_sum;
    bank = 256 + 256 + 3 * 2 * 256 * longint'(iterations);
    check_sum = 192 * longint'(iterations) + 192 * longint'(iterations - 1) + CHECK_UNITS;
    return 8 * bank + 2 * check_sum;
  endfunction

  task automatic test_partial();
    longint busy_cycles;
    longint unsigned ram_cycles_before;
    power_on(0);
    read_case("partial");
    load_table();
    set_control(1, case_limit);
    $display("FIGURE partial_start_ns %0d", int'($realtime));
    for (int f = 0; f < frame_count; f++) begin
      ram_cycles_before = ezhou_ram_activity_pkg::enabled_cycles;
      decode_frames(f, 1);
      busy_cycles = status_cycle[f] - frame_start_cycle[f];
      if (frame_iterations[f] != 2) begin
        fail($sformatf("partial codeword %0d ran %0d iterations, expected 2", f, frame_iterations[f]));
      end
      repeat (3 * busy_cycles) @(negedge clk);
      // The SRAMs are enabled only for the accesses that the codeword needs, through the idle gap after it
      if (ezhou_ram_activity_pkg::enabled_cycles - ram_cycles_before != ram_accesses(frame_iterations[f])) begin
        fail($sformatf("partial codeword %0d enabled the SRAMs for %0d cycles, expected %0d", f,
                       ezhou_ram_activity_pkg::enabled_cycles - ram_cycles_before, ram_accesses(frame_iterations[f])));
      end
    end
    $display("FIGURE partial_end_ns %0d", int'($realtime));
    check_register(ADDR_STATUS);
  endtask

  // Each case starts right after a core reset, so its sequence numbers count from 0
  task automatic case_after_reset(string name, int gaps, int ready);
    apply_core_reset(50.0);
    ring_wait(4);
    run_case(name, gaps, ready);
  endtask

  task automatic test_stress();
    power_on(0);
    run_case("early", 30, 50);
    case_after_reset("fifth63", 30, 50);
    case_after_reset("sharedmin", 30, 50);
    case_after_reset("deviations", 30, 50);
  endtask

  // Decode one frame and keep a CONTROL write made during the decode
  task automatic decode_keeping_limit(int limit);
    fork
      decode_frames(0, 1);
      begin
        wait (frame_state == FRAME_HELD);
        ring_wait(3);
        write_then_read(ADDR_CONTROL, {18'd0, 6'(limit), 7'd0, 1'b1});
        check_register(ADDR_STATUS);
        if (!model_kept_on) begin
          fail("the CONTROL write did not arrive during the decode, so it was not kept");
        end
      end
    join
    ring_wait(25);
    check_register(ADDR_STATUS);
    check_register(ADDR_CONTROL);
  endtask

  task automatic test_limit();
    power_on(0);
    run_case("limit", 15, 75);
    case_after_reset("adversarial", 15, 75);
    case_after_reset("queued", 15, 75);
    case_after_reset("deepqueue", 15, 75);
    case_after_reset("stallgaps", 15, 75);
    case_after_reset("confident", 15, 75);

    // Keep a limit of 0, then decode under it while the case limit is kept. A limit of 0 runs one
    // iteration, which leaves every input decision of this case as it is.
    decode_keeping_limit(0);
    input_decisions_on = 1;
    status_override_on = 1;
    status_override = {48'd0, 8'd0, 8'd1};
    decode_keeping_limit(case_limit);
    input_decisions_on = 0;
    status_override_on = 0;

    // Decode under the kept case limit
    decode_frames(0, 1);
    ring_wait(25);
    check_register(ADDR_STATUS);
  endtask

  task automatic test_malformed();
    power_on(0);
    run_case("malformed", 20, 70);
    if (!flag_frame) begin
      fail("malformed case set no frame error");
    end

    // Clear the sticky frame error
    ring_write(ADDR_CONTROL, 32'h8000_0000 | {18'd0, case_limit[5:0], 8'd1});
    check_register(ADDR_STATUS);
    ring_wait(30);
    check_register(ADDR_STATUS);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [9:0] entry;
    longint beats_before;
    bit lost;
    logic not_ready;
    power_on(0);
    read_case("early");
    load_table();

    // Read back every register
    check_register(ADDR_CONTROL);
    check_register(ADDR_STATUS);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      ring_write(ADDR_TABLE_INDEX, i);
      check_register(ADDR_TABLE_DATA);
    end
    write_then_read(ADDR_TABLE_INDEX, 32'hffff_ff60);
    check_register(ADDR_TABLE_DATA);
    write_then_read(ADDR_TABLE_INDEX, 32'h0000_007f);
    check_register(ADDR_TABLE_DATA);
    write_then_read(ADDR_CONTROL, 32'h7fff_fffe);
    write_then_read(ADDR_CONTROL, 32'h0000_0000);
    ring_write(16'h0004, 32'hffff_ffff);
    ring_write(16'hffff, 32'h1234_5678);
    ring_write(ADDR_STATUS, 32'hffff_ffff);
    check_register(16'h0004);
    check_register(16'h0005);
    check_register(16'h8000);
    check_register(16'hffff);
    check_register(ADDR_STATUS);
    check_register(ADDR_CONTROL);

    // Refuse table writes with a zero coefficient or an index out of range
    write_then_read(ADDR_TABLE_INDEX, 32'd7);
    write_then_read(ADDR_TABLE_DATA, 32'h0000_0015);
    check_register(ADDR_STATUS);
    check_register(ADDR_TABLE_INDEX);
    write_then_read(ADDR_TABLE_INDEX, 32'd96);
    write_then_read(ADDR_TABLE_DATA, 32'h0000_0055);
    check_register(ADDR_STATUS);
    write_then_read(ADDR_CONTROL, 32'h8000_0000);
    check_register(ADDR_STATUS);

    // Rewrite the last entry with its own value and see the index wrap
    write_then_read(ADDR_TABLE_INDEX, 32'd95);
    write_then_read(ADDR_TABLE_DATA, {22'd0, case_table[95]});
    check_register(ADDR_TABLE_INDEX);

    // Forward packets for other nodes and drop lone headers
    for (int i = 0; i < 8; i++) begin
      ring_push(header(8'd1 + 8'(i), OP_WRITE, ADDR_CONTROL));
      ring_push(32'hffff_ffff);
      ring_push(header(8'd255 - 8'(i), OP_READ, ADDR_STATUS));
      ring_push(draw(3));
      ring_push(header(8'd0, OP_RESPONSE, ADDR_CONTROL) | 32'h0020_0000);
      ring_push(draw(3));
      ring_push(header(8'(i), OP_NONE, 16'(draw(3))));
      ring_push(draw(3));
    end
    ring_push(header(8'd0, OP_WRITE, ADDR_CONTROL));
    ring_push_idle(1);
    ring_push(header(8'd2, OP_WRITE, ADDR_CONTROL));
    ring_push_idle(2);
    ring_drain();
    check_register(ADDR_CONTROL);

    // Refuse a table write while enabled and idle
    set_control(1, case_limit);
    write_then_read(ADDR_TABLE_INDEX, 32'd3);
    write_then_read(ADDR_TABLE_DATA, 32'h0000_03ff);
    check_register(ADDR_STATUS);
    write_then_read(ADDR_CONTROL, 32'h8000_0000 | {18'd0, case_limit[5:0], 8'd1});
    check_register(ADDR_STATUS);

    // Write the table during a decode, which must be refused
    gap_percent = 10;
    ready_percent = 60;
    fork
      decode_frames(0, 1);
      begin
        wait (frame_state == FRAME_HELD);
        ring_wait(3);
        check_register(ADDR_STATUS);
        write_then_read(ADDR_TABLE_INDEX, 32'd40);
        entry = case_table[40] ^ 10'h015;
        write_then_read(ADDR_TABLE_DATA, {22'd0, entry});
        check_register(ADDR_TABLE_INDEX);
        check_register(ADDR_TABLE_DATA);
        check_register(ADDR_STATUS);
      end
    join
    ring_wait(25);
    check_register(ADDR_STATUS);
    if (!flag_refused) begin
      fail("the table write during a decode was not refused in the model, so the run did not test it");
    end

    // Keep CONTROL writes made during a decode until its status beat
    fork
      decode_frames(0, 1);
      begin
        wait (frame_state == FRAME_HELD);
        ring_wait(3);
        write_then_read(ADDR_CONTROL, {18'd0, 6'd3, 8'd0});
        check_register(ADDR_STATUS);
        write_then_read(ADDR_CONTROL, {18'd0, 6'd9, 8'd0});
        check_register(ADDR_STATUS);
      end
    join
    ring_wait(30);
    check_register(ADDR_STATUS);
    check_register(ADDR_CONTROL);

    // Offer the next frame to the disabled decoder
    beats_before = beats_in;
    start_frames(1 % frame_count, 1);
    repeat (2000) @(negedge clk);
    if (beats_in != beats_before) begin
      fail("a codeword started after the kept CONTROL write disabled the decoder");
    end
    write_then_read(ADDR_CONTROL, 32'h8000_0000 | {18'd0, case_limit[5:0], 8'd1});
    wait_frames();
    ring_wait(25);
    check_register(ADDR_STATUS);

    // Fill the ring FIFO while clk is stopped
    @(negedge clk);
    clk_stopped = 1;
    ring_wait(2);
    for (int i = 0; i < 6; i++) begin
      drop_ring_writes = i >= 4;
      ring_write(ADDR_TABLE_INDEX, 32'd20 + i);
      ring_drain();
    end
    drop_ring_writes = 0;
    ring_read(ADDR_TABLE_INDEX, lost, not_ready, value);
    if (lost || !not_ready) begin
      fail("read with clk stopped and writes waiting was not answered with not ready");
    end
    clk_stopped = 0;
    ring_wait(10);
    check_register(ADDR_TABLE_INDEX);
    ring_wait(25);
    check_register(ADDR_STATUS);

    // Clear the dropped flag with a ring reset
    apply_ring_reset(45.0);
    ring_wait(6);
    check_register(ADDR_STATUS);
    ring_wait(30);
    check_register(ADDR_STATUS);
  endtask

  task automatic test_core_reset();
    bit lost;
    logic not_ready;
    logic [31:0] value;
    power_on(0);
    read_case("early");
    load_table();
    set_control(1, case_limit);
    gap_percent = 5;
    ready_percent = 80;

    for (int phase = 0; phase < 3; phase++) begin
      start_frames(0, 1);
      case (phase)
        0: begin
          wait (in_ptr >= in_first[0] + 400);
        end
        1: begin
          wait (frame_state == FRAME_HELD);
          repeat (600) @(negedge clk);
        end
        default: begin
          sink_hold = 1;
          wait (m_axis_tvalid === 1'b1);
          repeat (40) @(negedge clk);
        end
      endcase
      $display("bench: core reset in phase %0d at %s", phase, now_text());
      ring_push(header(8'd3, OP_READ, ADDR_STATUS));
      ring_push(draw(3));
      fork
        apply_core_reset(80.0);
        begin
          ring_wait(4);
          ring_read(ADDR_STATUS, lost, not_ready, value);
          if (lost || !not_ready) begin
            fail("read during core reset was not answered with not ready");
          end
        end
      join
      sink_hold = 0;

      // Access in the first cycle after the reset
      ring_read(ADDR_CONTROL, lost, not_ready, value);
      if (lost || !not_ready) begin
        fail("read in the first ring cycle after core reset was not answered with not ready");
      end
      check_register(ADDR_CONTROL);
      check_register(ADDR_STATUS);
      repeat (50) @(negedge clk);
      set_control(1, case_limit);
      wait_frames();
      ring_wait(25);
      check_register(ADDR_STATUS);
    end
  endtask

  task automatic test_ring_reset();
    power_on(0);
    read_case("early");
    load_table();
    set_control(1, case_limit);
    gap_percent = 5;
    ready_percent = 90;
    fork
      decode_frames(0, frame_count);
      begin
        wait (frame_state == FRAME_HELD);
        ring_wait(5);
        check_register(ADDR_STATUS);
        for (int i = 0; i < 4; i++) begin
          ring_push(header(8'd1, OP_READ, ADDR_CONTROL));
          ring_push(draw(3));
        end
        fork
          apply_ring_reset(80.0);
          begin
            ring_wait(5);
            ring_push(header(8'd0, OP_WRITE, ADDR_CONTROL));
            ring_push(32'd0);
            ring_push_idle(1);
            ring_push(header(8'd1, OP_READ, ADDR_STATUS));
            ring_push(32'd0);
            ring_push_idle(1);
          end
        join

        // Access in the first ring cycle after the reset
        check_register(ADDR_CONTROL);
        check_register(ADDR_STATUS);
        ring_wait(25);
        check_register(ADDR_STATUS);
        if (frame_state == FRAME_HELD && status_busy !== 1'b1) begin
          fail("status_busy low after ring reset while a codeword is held");
        end
      end
    join
    ring_wait(25);
    check_register(ADDR_STATUS);
    check_register(ADDR_CONTROL);
  endtask

  task automatic test_both_resets();
    power_on(1);
    read_case("early");
    load_table();
    set_control(1, case_limit);
    gap_percent = 10;
    ready_percent = 70;
    decode_frames(0, 1);

    // Both resets in mid-decode, then a decode under the kept table
    start_frames(0, 1);
    wait (frame_state == FRAME_HELD);
    repeat (300) @(negedge clk);
    apply_both_resets();
    check_register(ADDR_CONTROL);
    check_register(ADDR_STATUS);
    set_control(1, case_limit);
    wait_frames();
    ring_wait(25);
    check_register(ADDR_STATUS);
  endtask

  // Sweep a reset edge across a CONTROL write, its FIFO crossing and its mirror refresh
  task automatic test_reset_sweep();
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    int kind;
    int offset;
    power_on(0);
    for (int step = 0; step < 180; step++) begin
      kind = step % 3;
      offset = step / 3;
      previous = model_control;
      written = {18'd0, 6'(offset + 1), 7'd0, 1'b1};
      ring_write(ADDR_CONTROL, written);
      while (ring_queue.size() > 0) begin
        @(negedge ring_clk);
      end
      repeat (offset) @(negedge clk);
      case (kind)
        0: apply_ring_reset(40.0);
        1: apply_core_reset(40.0);
        default: apply_both_resets();
      endcase
      ring_read_raw(ADDR_CONTROL, value);
      if (kind == 0 && value !== written && value !== previous) begin
        fail($sformatf("after ring reset at offset %0d CONTROL reads %h, expected %h or %h",
                       offset, value, previous, written));
      end
      if (kind != 0 && value !== written && value !== CONTROL_RESET) begin
        fail($sformatf("after core reset at offset %0d CONTROL reads %h, expected %h or %h",
                       offset, value, CONTROL_RESET, written));
      end

      // Take the value read as the state and hold the stream to it
      model_control = value;
      model_effective = value;
      control_known = 1;
      enable_change_time = $realtime;
      enable_sent = value[0];
      check_register(ADDR_STATUS);
      ring_wait(6);
      if (s_axis_tready !== value[0]) begin
        fail($sformatf("s_axis_tready is %b while CONTROL reads enable %0d", s_axis_tready, value[0]));
      end
      write_then_read(ADDR_CONTROL, {18'd0, 6'(step % 7), 7'd0, 1'(step % 2)});
      ring_wait(6);
      if (s_axis_tready !== model_effective[0]) begin
        fail($sformatf("s_axis_tready is %b after CONTROL enable %0d", s_axis_tready, model_effective[0]));
      end
    end
  endtask

  // Run selection

  initial begin
    real period;
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    trace_ring = $test$plusargs("trace_ring");
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    if ($value$plusargs("ring_period_ns=%f", period)) begin
      ring_period_ns = period;
    end
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (i + 1);
      void'(draw(i));
    end
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    ring_phase_ns = 0.5 + real'(draw(3) % 900) / 100.0;
    for (int f = 0; f < FRAME_MAX; f++) begin
      frame_iterations[f] = 0;
      first_out_cycle[f] = -1;
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_known[i] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_kind[i] = SLOT_IDLE;
      slot_free[i] = 0;
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("bench: run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clk_period_ns, ring_period_ns);
    if (4.0 * ring_period_ns < 8.0 * clk_period_ns) begin
      fail("four ring_clk cycles are shorter than eight clk cycles at these periods");
    end
    clocks_ready = 1;

    case (test_name)
      "workload": watchdog_us = 400;
      "partial": watchdog_us = 600;
      "reset_sweep": watchdog_us = 600;
      default: watchdog_us = 300;
    endcase
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "stress": test_stress();
      "limit": test_limit();
      "malformed": test_malformed();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let the streams and the ring settle, then look for stray beats
    feed_on = 0;
    ring_drain();
    repeat (200) @(negedge clk);
    if (frame_state != FRAME_IDLE) begin
      fail("a codeword is still held at the end of the run");
    end
    finish_run();
  end

endmodule
