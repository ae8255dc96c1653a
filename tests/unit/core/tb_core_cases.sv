// Decoder core testbench on the model's test cases

`timescale 1ns / 1ps

module tb_core_cases;
  import ezhou_pkg::*;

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
  logic [5:0]   iteration_limit = '0;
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

  int           errors = 0;
  longint       cycle = 0;
  int           seed = 1;
  int           valid_percent = 100;
  int           ready_percent = 100;
  logic [9:0]   code_table [96];
  logic [15:0]  case_word [4];
  logic [131:0] input_beat [8192];
  logic [67:0]  output_beat [8192];
  int           input_count;
  int           output_count;
  int           received = 0;
  longint       iteration_start = -1;
  int           iterations_seen = 0;
  longint       iteration_worst = 0;
  int           stall_cycles = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Unit writes land exactly in the scheduled write slots
  always @(posedge clk) begin
    if (!reset && dut.unit_write_valid !== dut.write_slot)
      fail($sformatf("unit writes %b against write slots %b", dut.unit_write_valid, dut.write_slot));
  end

  // Iteration length, from one first read of layer 0 to the next or to the decision
  always @(posedge clk) begin
    if (!reset) begin
      if (dut.u_scheduler.advance && dut.u_scheduler.fetch_layer_start && dut.u_scheduler.fetch_layer == 2'd0) begin
        if (iteration_start >= 0 && !dut.u_scheduler.fetch_first) begin
          iterations_seen++;
          if (cycle - iteration_start > iteration_worst) iteration_worst = cycle - iteration_start;
        end
        iteration_start = cycle;
      end
      if (dut.u_scheduler.fetch_valid && dut.u_scheduler.read_stall) stall_cycles++;
      if (dut.u_scheduler.stop) begin
        iterations_seen++;
        if (cycle - iteration_start > iteration_worst) iteration_worst = cycle - iteration_start;
      end
    end
  end

  // Send every beat of the case, tlast as the file gives it
  task automatic send_all();
    for (int k = 0; k < input_count; k++) begin
      while ($urandom_range(99) >= valid_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beat[k][127:0];
      s_axis_tlast = input_beat[k][128];
      @(posedge clk);
      while (!s_axis_tready) @(posedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Take every output beat and compare it with the file
  task automatic receive_all();
    while (received < output_count) begin
      m_axis_tready = ($urandom_range(99) < ready_percent);
      @(posedge clk);
      if (m_axis_tvalid && m_axis_tready) begin
        if ({3'd0, m_axis_tlast, m_axis_tdata} !== output_beat[received])
          fail($sformatf("output beat %0d is %b %h, expected %h", received, m_axis_tlast, m_axis_tdata,
                         output_beat[received]));
        if (m_axis_tlast) $display("[%0d] status beat %h", cycle, m_axis_tdata);
        received++;
      end
      @(negedge clk);
    end
    m_axis_tready = 1'b0;
  endtask

  string folder;

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/confident";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    $readmemh({folder, "/table.hex"}, code_table);
    $readmemh({folder, "/case.hex"}, case_word);
    $readmemh({folder, "/input.hex"}, input_beat);
    $readmemh({folder, "/output.hex"}, output_beat);
    input_count = case_word[0];
    output_count = case_word[1];
    $display("[0] case %s: %0d input beats, %0d output beats, limit %0d, seed %0d",
             folder, input_count, output_count, case_word[2], seed);

    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // Load the code table
    for (int index = 0; index < 96; index++) begin
      table_write = 1'b1;
      table_write_index = 7'(index);
      table_write_data = code_table[index];
      @(negedge clk);
    end
    table_write = 1'b0;
    iteration_limit = 6'(case_word[2]);
    decoder_enable = 1'b1;
    $display("[%0d] table loaded", cycle);

    fork
      send_all();
      receive_all();
    join

    repeat (20) @(negedge clk);
    $display("[%0d] %0d iterations measured, longest %0d cycles, %0d conflict stalls", cycle, iterations_seen,
             iteration_worst, stall_cycles);
    // The iteration target holds for a table without conflict stalls
    if (stall_cycles == 0 && iteration_worst > 6930 / NUM_CHECK_UNITS)
      fail($sformatf("an iteration took %0d cycles", iteration_worst));
    if (errors == 0) $display("PASS: case %s", folder);
    else $error("FAIL: case %s, %0d errors", folder, errors);
    $finish;
  end

  initial begin
    #50000000;
    $error("FAIL: case timed out");
    $finish;
  end

endmodule
