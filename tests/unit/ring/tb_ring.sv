// Ring interface unit testbench

`timescale 1ps/1ps

module tb_ring;

  import ezhou_ring_pkg::*;

  localparam int CORE_PERIOD = 889;
  localparam int TABLE_LATENCY = 3;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ = 2'b10;
  localparam logic [1:0] RESPONSE = 2'b11;

  int ring_period = 10000;
  int core_reset_length;
  int ring_reset_length;
  int errors = 0;
  int checks = 0;

  // Clocks and raw resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_clock_run = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    forever begin
      #445;
      if (core_clock_run) clk = 1'b1;
      #444;
      clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("ring_period=%d", ring_period)) ring_period = 10000;
    #3217;
    forever begin
      #(ring_period / 2);
      ring_clk = 1'b1;
      #(ring_period - ring_period / 2);
      ring_clk = 1'b0;
    end
  end

  // Reset synchronizers as at the top level
  logic core_reset;
  logic ring_reset;
  logic ring_reset_in_core;
  logic core_reset_in_ring;

  ezhou_reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .reset(core_reset));
  ezhou_reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(ring_rst_n), .reset(ring_reset));
  ezhou_reset_sync u_ring_reset_in_core (.clk(clk), .raw_rst_n(ring_rst_n), .reset(ring_reset_in_core));
  ezhou_reset_sync u_core_reset_in_ring (.clk(ring_clk), .raw_rst_n(rst_n), .reset(core_reset_in_ring));

  // Device under test
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        status_busy;
  logic        status_error;
  logic        decoder_enable;
  logic [5:0]  iteration_limit;
  logic        ring_write_waiting;
  logic        table_write;
  logic [6:0]  table_write_index;
  logic [9:0]  table_write_data;
  logic [6:0]  table_read_index;
  logic [9:0]  table_read_data;
  logic        busy = 1'b0;
  logic        codeword_done = 1'b0;
  logic [7:0]  done_iterations = '0;
  logic        done_converged = 1'b0;
  logic        done_frame_error = 1'b0;

  ezhou_ring_interface dut (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .clk                (clk),
    .core_reset         (core_reset),
    .ring_reset_in_core (ring_reset_in_core),
    .scan_en            (scan_en),
    .decoder_enable     (decoder_enable),
    .iteration_limit    (iteration_limit),
    .ring_write_waiting (ring_write_waiting),
    .table_write        (table_write),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .table_read_index   (table_read_index),
    .table_read_data    (table_read_data),
    .busy               (busy),
    .codeword_done      (codeword_done),
    .done_iterations    (done_iterations),
    .done_converged     (done_converged),
    .done_frame_error   (done_frame_error)
  );

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // Core model: code table with a registered read port
  logic [9:0] code_table [96];
  logic [9:0] read_pipe [TABLE_LATENCY];
  int         table_writes_seen = 0;

  always @(posedge clk) begin
    if (table_write) begin
      if (decoder_enable || busy) fail("table write while enabled or busy");
      if (table_write_index >= 7'd96) fail("table write beyond entry 95");
      code_table[table_write_index] <= table_write_data;
      table_writes_seen <= table_writes_seen + 1;
    end
    read_pipe[0] <= (table_read_index < 7'd96) ? code_table[table_read_index] : 10'd0;
    for (int stage = 1; stage < TABLE_LATENCY; stage++) read_pipe[stage] <= read_pipe[stage - 1];
  end

  assign table_read_data = read_pipe[TABLE_LATENCY - 1];

  // Core model: codewords start while enabled and no write waits
  int   completed_model = 0;
  int   codeword_request = 0;
  int   codeword_length = 1000;
  int   codeword_cycle = 0;
  logic [5:0] started_limit;
  logic [7:0] next_iterations = 8'd3;
  logic next_converged = 1'b1;
  logic next_frame_error = 1'b0;

  always @(posedge clk) begin
    #1;
    codeword_done = 1'b0;
    if (core_reset) begin
      busy = 1'b0;
      codeword_request = 0;
      completed_model = 0;
    end else if (busy) begin
      codeword_cycle++;
      if (codeword_cycle == codeword_length) begin
        codeword_done = 1'b1;
        done_iterations = next_iterations;
        done_converged = next_converged;
        done_frame_error = next_frame_error;
        completed_model++;
      end else if (codeword_cycle > codeword_length) begin
        busy = 1'b0;
      end
    end else if (codeword_request > 0 && decoder_enable && !ring_write_waiting) begin
      busy = 1'b1;
      codeword_cycle = 0;
      started_limit = iteration_limit;
      codeword_request--;
    end
  end

  // Ring driver
  logic [32:0] flit_queue [$];

  always @(posedge ring_clk) begin
    #1;
    if (flit_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} = flit_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  function automatic logic [31:0] header(logic [7:0] hop, logic [1:0] operation, logic [15:0] address);
    return {hop, operation, 6'd0, address};
  endfunction

  task automatic queue_packet(logic [7:0] hop, logic [1:0] operation, logic [15:0] address, logic [31:0] payload);
    flit_queue.push_back({1'b1, header(hop, operation, address)});
    flit_queue.push_back({1'b1, payload});
  endtask

  task automatic queue_idle(int cycles);
    repeat (cycles) flit_queue.push_back(33'd0);
  endtask

  task automatic drain_ring();
    while (flit_queue.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  // Host view of the registers, checked against every ready response
  logic [31:0] model_value [4];
  bit          model_known [4];
  int          responses = 0;
  logic [15:0] response_address [$];
  logic        response_not_ready [$];
  logic [31:0] response_value [$];
  int          forwarded = 0;
  int          taken_writes = 0;
  int          dropped_headers = 0;
  bit          expect_no_drop = 1'b1;

  logic        in_valid_seen [3];
  logic [31:0] in_data_seen [3];
  logic        in_header_seen [3];
  logic        reset_seen [3];
  logic        header_action_read;
  logic        header_action_write;
  logic [15:0] header_address_seen;
  bit          reset_window;
  logic        not_ready_seen;
  logic        core_reset_seen;
  bit          monitor_on = 1'b0;

  function automatic bit any_reset();
    return !rst_n || !ring_rst_n || core_reset || ring_reset || core_reset_in_ring || ring_reset_in_core;
  endfunction

  always @(posedge ring_clk) begin
    logic        effective_valid;
    logic        is_header;
    logic [7:0]  hop;
    logic [1:0]  operation;
    logic        expected_valid;
    logic [31:0] expected_data;
    logic        compare_data;
    logic        compare_not_ready_mask;

    if (any_reset()) begin
      for (int index = 0; index < 4; index++) model_known[index] = 1'b0;
    end
    if (ring_reset === 1'b1) monitor_on = 1'b1;

    // Ports held low in ring reset
    if (ring_reset) begin
      check(!ring_out_valid && !status_busy && !status_error, "ring outputs high during ring reset");
    end

    // Frame the input flit of this edge
    effective_valid = ring_in_valid && !ring_reset;
    is_header = effective_valid && !(in_valid_seen[0] && in_header_seen[0]);

    // The flit two edges back must leave now
    reset_window = reset_seen[1] || reset_seen[0] || ring_reset;
    expected_valid = 1'b0;
    expected_data = '0;
    compare_data = 1'b0;
    compare_not_ready_mask = 1'b0;
    if (in_valid_seen[1] && in_header_seen[1]) begin
      hop = in_data_seen[1][31:24];
      operation = in_data_seen[1][23:22];
      header_action_write = 1'b0;
      header_action_read = 1'b0;
      header_address_seen = in_data_seen[1][15:0];
      if (!in_valid_seen[0]) begin
        if (!reset_window) dropped_headers++;
      end else if (hop == 8'd0 && operation == WRITE) begin
        header_action_write = 1'b1;
      end else if (hop == 8'd0 && operation == READ) begin
        header_action_read = 1'b1;
        expected_valid = 1'b1;
        expected_data = {8'd0, RESPONSE, 1'b0, 5'd0, in_data_seen[1][15:0]};
        compare_data = 1'b1;
        compare_not_ready_mask = 1'b1;
      end else begin
        expected_valid = 1'b1;
        expected_data = (operation == WRITE || operation == READ) ? {hop - 8'd1, in_data_seen[1][23:0]} : in_data_seen[1];
        compare_data = 1'b1;
      end
    end else if (in_valid_seen[1]) begin
      if (header_action_write) begin
        if (!reset_window) taken_writes++;
        if (!reset_window && !any_reset() && !core_reset_seen && header_address_seen < 16'd4) begin
          model_value[header_address_seen[1:0]] = in_data_seen[1];
          model_known[header_address_seen[1:0]] = 1'b1;
          if (header_address_seen == 16'd3) model_known[2] = 1'b0;
        end
      end else if (header_action_read) begin
        expected_valid = 1'b1;
      end else begin
        expected_valid = 1'b1;
        expected_data = in_data_seen[1];
        compare_data = 1'b1;
      end
    end

    if (!reset_window && monitor_on) begin
      check(ring_out_valid === expected_valid, $sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      if (compare_data && expected_valid) begin
        if (compare_not_ready_mask) begin
          check((ring_out_data & ~32'h0020_0000) === expected_data, $sformatf("response header %h, expected %h", ring_out_data, expected_data));
          if (core_reset_seen) check(ring_out_data[21] === 1'b1, "response ready while the core is in reset");
        end else begin
          check(ring_out_data === expected_data, $sformatf("forwarded flit %h, expected %h", ring_out_data, expected_data));
          forwarded++;
        end
      end
      if (in_valid_seen[1] && !in_header_seen[1] && header_action_read) begin
        response_address.push_back(header_address_seen);
        response_not_ready.push_back(not_ready_seen);
        response_value.push_back(ring_out_data);
        responses++;
        check_response(header_address_seen, not_ready_seen, ring_out_data);
      end
    end
    not_ready_seen = ring_out_data[21];
    core_reset_seen = core_reset_in_ring;

    // Shift the history
    in_valid_seen[1] = in_valid_seen[0];
    in_data_seen[1] = in_data_seen[0];
    in_header_seen[1] = in_header_seen[0];
    reset_seen[1] = reset_seen[0];
    in_valid_seen[0] = effective_valid;
    in_data_seen[0] = ring_in_data;
    in_header_seen[0] = is_header;
    reset_seen[0] = ring_reset;
  end

  function automatic logic [31:0] register_view(logic [15:0] address, logic [31:0] written);
    case (address)
      0: return written & 32'h0000_3F01;
      2: return written & 32'h0000_007F;
      default: return written;
    endcase
  endfunction

  task automatic check_response(logic [15:0] address, logic not_ready, logic [31:0] value);
    if (not_ready) return;
    if (address < 16'd4 && address != 16'd1 && address != 16'd3 && model_known[address[1:0]]) begin
      check(value === register_view(address, model_value[address[1:0]]),
            $sformatf("ready read of %0d gave %h, expected %h", address, value, register_view(address, model_value[address[1:0]])));
    end
    if (address == 16'd3 && model_known[2] && model_value[2][6:0] < 7'd96) begin
      check(value === {22'd0, code_table[model_value[2][6:0]]},
            $sformatf("ready read of TABLE_DATA gave %h, expected %h at index %0d", value, code_table[model_value[2][6:0]], model_value[2][6:0]));
    end
    if (address >= 16'd4) check(value === 32'd0, "unmapped address read nonzero");
  endtask

  // Four-state check of control outputs
  always @(posedge clk) begin
    if (!core_reset && !ring_reset_in_core && rst_n) begin
      if ($isunknown({decoder_enable, iteration_limit, ring_write_waiting, table_write}))
        fail("core-side control output unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && !ring_reset) begin
      if ($isunknown({ring_out_valid, status_busy, status_error})) fail("ring output unknown");
    end
  end

  // Host tasks
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    queue_packet(8'd0, WRITE, address, value);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output int tries);
    int previous;
    int waited;
    tries = 0;
    forever begin
      previous = responses;
      queue_packet(8'd0, READ, address, 32'hDEAD_BEEF);
      waited = 0;
      while (responses == previous && waited < 50) begin
        @(posedge ring_clk);
        waited++;
      end
      tries++;
      if (responses > previous && response_not_ready[responses - 1] == 1'b0) begin
        value = response_value[responses - 1];
        return;
      end
      if (tries > 100) begin
        fail($sformatf("read of %0d never became ready", address));
        value = 'x;
        return;
      end
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    int tries;
    read_register(address, value, tries);
    check((value & mask) === (expected & mask), $sformatf("%s: register %0d read %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // STATUS follows the core within one mirror transfer
  task automatic wait_status_idle();
    int cycles;
    cycles = 0;
    while (status_busy) begin
      @(posedge ring_clk);
      cycles++;
    end
    check(cycles <= 8, $sformatf("status_busy fell %0d ring cycles after busy", cycles));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Reset pulses at a chosen length
  task automatic pulse_resets(bit core, bit ring, int length);
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_resets_done();
    wait (!core_reset && !ring_reset && !core_reset_in_ring && !ring_reset_in_core);
  endtask

  // Load the table with the decoder disabled
  task automatic load_table(int first_seed, logic enable_after);
    logic [9:0] entry;
    write_register(16'd0, 32'h0000_1000);
    write_register(16'd2, 32'd0);
    for (int index = 0; index < 96; index++) begin
      entry = {4'(1 + ((index + first_seed) % 15)), 6'((index * 7 + first_seed) % 64)};
      write_register(16'd3, {22'd0, entry});
    end
    if (enable_after) write_register(16'd0, 32'h0000_1401);
  endtask

  function automatic logic [9:0] table_entry(int index, int first_seed);
    return {4'(1 + ((index + first_seed) % 15)), 6'((index * 7 + first_seed) % 64)};
  endfunction

  // Tests
  task automatic test_reset_values();
    $display("test reset values: first access right after the resets end");
    wait_resets_done();
    @(posedge ring_clk);
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_1000, "CONTROL after reset");
    expect_register(16'd1, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS after reset");
    expect_register(16'd2, 32'hFFFF_FFFF, 32'h0000_0000, "TABLE_INDEX after reset");
    expect_register(16'd7, 32'hFFFF_FFFF, 32'h0000_0000, "unmapped address");
    check(decoder_enable == 1'b0 && iteration_limit == 6'd16, "core outputs after reset");
  endtask

  task automatic test_forwarding();
    int previous;
    logic [7:0] hop;
    logic [1:0] operation;
    logic [15:0] address;
    $display("test forwarding: back-to-back packets with hop counts");
    previous = forwarded;
    for (int packet = 0; packet < 300; packet++) begin
      hop = 8'($urandom_range(0, 3));
      operation = 2'($urandom_range(0, 3));
      address = 16'($urandom_range(0, 5));
      if (operation == WRITE && hop == 8'd0 && (address == 16'd0 || address == 16'd3)) address = 16'd2;
      queue_packet(hop, operation, address, $urandom);
      if ($urandom_range(0, 19) == 0) begin
        flit_queue.push_back({1'b1, header(8'($urandom_range(0, 2)), 2'($urandom_range(0, 3)), 16'd2)});
        queue_idle(1);
      end
      if ($urandom_range(0, 29) == 0) queue_idle($urandom_range(1, 3));
    end
    drain_ring();
    check(forwarded - previous > 300, "too few flits forwarded");
  endtask

  task automatic test_table_load();
    logic [31:0] value;
    int tries;
    int index;
    $display("test table load: 96 back-to-back table writes, then enable");
    load_table(5, 1'b1);
    drain_ring();
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_1401, "CONTROL after load");
    expect_register(16'd2, 32'hFFFF_FFFF, 32'd0, "TABLE_INDEX wraps after 96 writes");
    expect_register(16'd1, 32'h0000_00F2, 32'd0, "STATUS flags after load");
    for (int entry = 0; entry < 96; entry++) begin
      check(code_table[entry] === table_entry(entry, 5), $sformatf("table entry %0d is %h", entry, code_table[entry]));
    end
    check(decoder_enable && iteration_limit == 6'd20, "enable after table load");

    $display("test read-back: TABLE_DATA right after TABLE_INDEX");
    for (int trial = 0; trial < 12; trial++) begin
      index = (trial == 11) ? 100 : $urandom_range(0, 95);
      write_register(16'd2, 32'(index));
      read_register(16'd3, value, tries);
      check(value === ((index < 96) ? {22'd0, table_entry(index, 5)} : 32'd0),
            $sformatf("TABLE_DATA at %0d read %h after %0d tries", index, value, tries));
      check(tries >= 1, "read-back tries");
    end
  endtask

  task automatic test_decode_writes();
    $display("test writes during a long decode");
    codeword_length = ring_period;
    codeword_request = 1;
    wait (busy);
    write_register(16'd0, 32'h0000_0701);
    drain_ring();
    expect_register(16'd1, 32'h0000_0003, 32'h0000_0003, "busy and kept while decoding");
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_0701, "CONTROL reads the kept value");
    check(iteration_limit == 6'd20, "kept write not yet in effect");
    check(status_busy, "status_busy during decode");
    for (int index = 0; index < 96; index++) write_register(16'd3, 32'h0000_0041);
    write_register(16'd0, 32'h0000_0901);
    drain_ring();
    check(busy, "decode still running after the ring writes");
    expect_register(16'd1, 32'h0000_00C3, 32'h0000_00C3, "refused flag and kept write");
    check(status_error, "status_error after refused writes");
    check(iteration_limit == 6'd20, "limit unchanged during decode");
    wait (!busy);
    wait_core(2);
    wait_status_idle();
    check(iteration_limit == 6'd9 && decoder_enable, "CONTROL after 96 table writes took effect at the end of the codeword");
    expect_register(16'd1, 32'hFF01_FFF3, {8'(completed_model), 24'h01_03C0}, "STATUS after the codeword");
    write_register(16'd0, 32'h8000_0901);
    drain_ring();
    expect_register(16'd1, 32'h0000_00F0, 32'd0, "errors cleared");
    check(!status_error, "status_error cleared");
    for (int entry = 0; entry < 96; entry++) begin
      check(code_table[entry] === table_entry(entry, 5), "table kept through refused writes");
    end
  endtask

  task automatic test_table_race();
    int accepted;
    int first_accepted;
    int writes_before;
    int stream_writes;
    $display("test table load racing a codeword");
    for (int trial = 0; trial < 8; trial++) begin
      codeword_length = $urandom_range(50, 1300) * (ring_period / 1000) / 10;
      next_frame_error = (trial == 0);
      codeword_request = 1;
      wait (busy);
      write_register(16'd0, 32'h8000_1000);
      write_register(16'd2, 32'd0);
      stream_writes = 60;
      writes_before = table_writes_seen;
      for (int index = 0; index < stream_writes; index++) write_register(16'd3, {22'd0, table_entry(index, trial)});
      drain_ring();
      wait (!busy);
      wait_core(4);
      wait_status_idle();
      accepted = table_writes_seen - writes_before;
      first_accepted = stream_writes - accepted;
      expect_register(16'd2, 32'hFFFF_FFFF, 32'(accepted), "index advanced by the accepted writes");
      for (int index = 0; index < accepted; index++) begin
        check(code_table[index] === table_entry(first_accepted + index, trial), "accepted writes are the last of the stream");
      end
      expect_register(16'd1, 32'h0000_0040, (accepted < stream_writes) ? 32'h40 : 32'h0, "refused flag for the writes during the codeword");
      expect_register(16'd1, 32'h0000_0010, (trial == 0) ? 32'h10 : 32'h0, "frame error flag");
      $display("  trial %0d: codeword of %0d cycles, %0d of %0d table writes accepted", trial, codeword_length, accepted, stream_writes);
      write_register(16'd0, 32'h8000_1401);
      drain_ring();
    end
    next_frame_error = 1'b0;
    load_table(5, 1'b1);
    drain_ring();
  endtask

  task automatic test_fifo_full();
    $display("test FIFO full: core clock stopped");
    expect_no_drop = 1'b0;
    write_register(16'd2, 32'd1);
    drain_ring();
    wait_core(20);
    core_clock_run = 1'b0;
    for (int index = 0; index < 6; index++) write_register(16'd2, 32'(10 + index));
    drain_ring();
    for (int index = 0; index < 4; index++) model_known[index] = 1'b0;
    check(status_error, "status_error after a dropped write");
    core_clock_run = 1'b1;
    expect_register(16'd2, 32'hFFFF_FFFF, 32'd13, "first four writes kept");
    expect_register(16'd1, 32'h0000_00A0, 32'h0000_00A0, "dropped flag and error bit");
    write_register(16'd0, 32'h8000_1401);
    drain_ring();
    expect_register(16'd1, 32'h0000_00F0, 32'd0, "dropped flag cleared");
    check(!status_error, "status_error cleared after clear errors");
    expect_no_drop = 1'b1;
  endtask

  task automatic traffic(int packets);
    for (int packet = 0; packet < packets; packet++) begin
      case ($urandom_range(0, 3))
        0: queue_packet(8'd0, WRITE, 16'd2, 32'($urandom_range(0, 127)));
        1: queue_packet(8'd0, READ, 16'($urandom_range(0, 3)), 32'd0);
        2: queue_packet(8'($urandom_range(1, 3)), 2'($urandom_range(0, 3)), 16'd2, $urandom);
        default: queue_packet(8'd0, READ, 16'd3, 32'd0);
      endcase
    end
  endtask

  task automatic check_in_step(string what);
    logic [31:0] value;
    int tries;
    for (int round = 0; round < 5; round++) begin
      write_register(16'd2, 32'(40 + round));
      read_register(16'd2, value, tries);
      check(value === 32'(40 + round), $sformatf("%s: TABLE_INDEX read %h in round %0d", what, value, round));
    end
    read_register(16'd3, value, tries);
    check(value === {22'd0, table_entry(44, 5)}, $sformatf("%s: TABLE_DATA read %h", what, value));
  endtask

  task automatic test_ring_reset();
    $display("test ring reset alone during traffic and a decode");
    write_register(16'd0, 32'h0000_0B01);
    drain_ring();
    core_clock_run = 1'b0;
    write_register(16'd2, 32'd1);
    write_register(16'd2, 32'd2);
    write_register(16'd2, 32'd3);
    write_register(16'd2, 32'd4);
    write_register(16'd2, 32'd5);
    drain_ring();
    for (int index = 0; index < 4; index++) model_known[index] = 1'b0;
    core_clock_run = 1'b1;
    wait_core(100);
    check(status_error, "dropped flag set previous the ring reset");
    codeword_length = 2 * ring_period;
    codeword_request = 1;
    wait (busy);
    traffic(40);
    #(ring_period * 23 + 1300);
    pulse_resets(1'b0, 1'b1, ring_reset_length);
    flit_queue.delete();
    wait_resets_done();
    traffic(10);
    drain_ring();
    check(busy, "decode kept running through the ring reset");
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_0B01, "CONTROL kept by a ring reset");
    expect_register(16'd1, 32'h0000_00A1, 32'h0000_0001, "dropped flag cleared, busy mirrored");
    check(decoder_enable && iteration_limit == 6'd11, "effective control kept");
    check_in_step("after ring reset");
    wait (!busy);
    wait_status_idle();
    expect_register(16'd1, 32'hFF00_0001, {8'(completed_model), 24'd0}, "codeword completed after the ring reset");
  endtask

  task automatic test_core_reset();
    $display("test core reset alone during traffic and a decode");
    codeword_length = 2 * ring_period;
    codeword_request = 1;
    wait (busy);
    write_register(16'd0, 32'h0000_0C01);
    traffic(30);
    #(ring_period * 17 + 700);
    fork
      pulse_resets(1'b1, 1'b0, core_reset_length);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        queue_packet(8'd0, READ, 16'd1, 32'd0);
      end
    join
    wait_resets_done();
    check(!busy, "core reset ended the codeword");
    traffic(10);
    drain_ring();
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_1000, "CONTROL after core reset");
    expect_register(16'd1, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS after core reset");
    check(!decoder_enable && iteration_limit == 6'd16, "core outputs after core reset");
    for (int entry = 0; entry < 96; entry++) check(code_table[entry] === table_entry(entry, 5), "table kept by a core reset");
    check_in_step("after core reset");
    write_register(16'd0, 32'h0000_1401);
    drain_ring();
  endtask

  task automatic test_both_resets();
    $display("test both resets together during traffic");
    traffic(30);
    #(ring_period * 11 + 300);
    pulse_resets(1'b1, 1'b1, (core_reset_length > ring_reset_length) ? core_reset_length : ring_reset_length);
    flit_queue.delete();
    wait_resets_done();
    expect_register(16'd0, 32'hFFFF_FFFF, 32'h0000_1000, "CONTROL after both resets");
    expect_register(16'd1, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS after both resets");
    check_in_step("after both resets");
    write_register(16'd0, 32'h0000_1401);
    drain_ring();
  endtask

  task automatic test_reset_phases();
    int steps;
    int offset;
    logic [31:0] value;
    int tries;
    $display("test reset in each phase of a FIFO write and a mirror transfer");
    steps = 24;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        wait_resets_done();
        @(posedge ring_clk);
        write_register(16'd2, 32'd70);
        drain_ring();
        offset = step * (ring_period * 5 + 2 * CORE_PERIOD) / steps;
        write_register(16'd2, 32'd71);
        #(offset);
        pulse_resets(kind != 1, kind != 0, (kind == 1) ? ring_reset_length : core_reset_length);
        wait_resets_done();
        flit_queue.delete();
        read_register(16'd2, value, tries);
        if (kind == 1) begin
          check(value === 32'd70 || value === 32'd71, $sformatf("ring reset at offset %0d: TABLE_INDEX %h", offset, value));
        end else begin
          check(value === 32'd0, $sformatf("reset at offset %0d: TABLE_INDEX %h", offset, value));
        end
        write_register(16'd2, 32'd50);
        read_register(16'd2, value, tries);
        check(value === 32'd50, $sformatf("reset kind %0d at offset %0d: write after reset read %h", kind, offset, value));
        check(tries < 10, $sformatf("reset kind %0d at offset %0d: %0d tries until ready", kind, offset, tries));
        expect_register(16'd1, 32'h0000_00F2, 32'd0, "no flag after a reset in a transfer");
      end
      $display("  reset kind %0d: %0d offsets done", kind, steps);
    end
  endtask

  // Sequence
  initial begin
    int seed;
    string name;
    if (!$value$plusargs("ring_period=%d", ring_period)) ring_period = 10000;
    core_reset_length = (8 * CORE_PERIOD > 4 * ring_period) ? 8 * CORE_PERIOD : 4 * ring_period;
    ring_reset_length = core_reset_length;
    for (int entry = 0; entry < 96; entry++) code_table[entry] = 10'($urandom);
    for (int index = 0; index < 4; index++) model_known[index] = 1'b0;
    $display("ring period %0d ps, core period %0d ps, reset length %0d ps", ring_period, CORE_PERIOD, core_reset_length);
    #(core_reset_length + 1234);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if ($value$plusargs("reset_length=%d", core_reset_length)) begin
      $display("reset pulses after power-up set to %0d ps", core_reset_length);
      ring_reset_length = core_reset_length;
    end

    test_reset_values();
    test_forwarding();
    test_table_load();
    test_decode_writes();
    test_table_race();
    test_fifo_full();
    test_ring_reset();
    test_core_reset();
    test_both_resets();
    test_reset_phases();
    test_forwarding();

    $display("forwarded %0d flits, %0d responses, %0d taken writes, %0d dropped headers", forwarded, responses, taken_writes, dropped_headers);
    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("FAIL: %0d of %0d checks failed", errors, checks);
      $display("%0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $error("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
