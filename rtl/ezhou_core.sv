// Decoder core

module ezhou_core
  import ezhou_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  input  logic                  decoder_enable,
  input  logic [5:0]            iteration_limit,
  input  logic                  ring_write_waiting,
  input  logic                  table_write,
  input  logic [6:0]            table_write_index,
  input  logic [TABLE_BITS-1:0] table_write_data,
  input  logic [6:0]            table_read_index,
  output logic [TABLE_BITS-1:0] table_read_data,
  output logic                  busy,
  output logic                  codeword_done,
  output logic [7:0]            done_iterations,
  output logic                  done_converged,
  output logic                  done_frame_error
);

  localparam int UNITS = NUM_CHECK_UNITS;

  logic                                        core_idle;
  logic                                        banks_active;
  logic                                        frame_start;
  logic                                        load_done;
  logic                                        load_frame_error;
  logic [NUM_BANKS-1:0]                        load_request;
  logic [BANK_ADDR_BITS-1:0]                   load_address;
  logic [BANK_WORD_BITS-1:0]                   load_data_low;
  logic [BANK_WORD_BITS-1:0]                   load_data_high;

  logic                                        output_start;
  logic [7:0]                                  output_iterations;
  logic                                        output_converged;
  logic                                        output_frame_error;
  logic                                        status_taken;
  logic                                        output_request;
  logic [BANK_ADDR_BITS-1:0]                   output_address;
  logic [NUM_BANKS-1:0][SYMBOL_BITS-1:0]       bank_decision;

  logic [UNITS-1:0]                            read_valid;
  logic [UNITS-1:0][2:0]                       read_bank;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]        read_address;
  logic [UNITS-1:0][BANK_WORD_BITS-1:0]        read_word;
  logic [UNITS-1:0]                            write_slot;
  logic [UNITS-1:0][2:0]                       write_bank;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]        write_address;
  logic                                        read_stall;
  logic                                        writes_busy;

  logic                                        edge_valid;
  logic                                        row_start;
  logic [UNITS-1:0]                            row_active;
  logic                                        first_iteration;
  logic [1:0]                                  layer;
  logic [SYMBOL_BITS-1:0]                      coefficient;
  logic [UNITS-1:0][CHECK_WORD_BITS-1:0]       old_check_word;
  logic [UNITS-1:0]                            unit_write_valid;
  logic [UNITS-1:0][BANK_WORD_BITS-1:0]        unit_write_word;
  logic [UNITS-1:0]                            decision_changed;
  logic [UNITS-1:0]                            check_valid;
  logic [UNITS-1:0][CHECK_WORD_BITS-1:0]       check_word;
  logic [UNITS-1:0]                            parity_valid;
  logic [UNITS-1:0]                            parity_ok;

  // Input loader
  ezhou_loader u_loader (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .decoder_enable     (decoder_enable),
    .ring_write_waiting (ring_write_waiting),
    .core_idle          (core_idle),
    .frame_start        (frame_start),
    .load_done          (load_done),
    .load_frame_error   (load_frame_error),
    .load_request       (load_request),
    .load_address       (load_address),
    .load_data_low      (load_data_low),
    .load_data_high     (load_data_high)
  );

  // Layer scheduler
  ezhou_scheduler u_scheduler (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .iteration_limit    (iteration_limit),
    .table_write        (table_write),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .table_read_index   (table_read_index),
    .table_read_data    (table_read_data),
    .busy               (busy),
    .frame_start        (frame_start),
    .load_done          (load_done),
    .load_frame_error   (load_frame_error),
    .core_idle          (core_idle),
    .banks_active       (banks_active),
    .output_start       (output_start),
    .output_iterations  (output_iterations),
    .output_converged   (output_converged),
    .output_frame_error (output_frame_error),
    .status_taken       (status_taken),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .write_slot         (write_slot),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .read_stall         (read_stall),
    .writes_busy        (writes_busy),
    .edge_valid         (edge_valid),
    .row_start          (row_start),
    .row_active         (row_active),
    .first_iteration    (first_iteration),
    .layer              (layer),
    .coefficient        (coefficient),
    .old_check_word     (old_check_word),
    .unit_write_valid   (unit_write_valid),
    .decision_changed   (decision_changed),
    .check_valid        (check_valid),
    .check_word         (check_word),
    .parity_valid       (parity_valid),
    .parity_ok          (parity_ok)
  );

  // Bank crossbar; a unit's write needs both its own valid and the scheduled slot
  ezhou_crossbar u_crossbar (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .banks_active   (banks_active),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_word      (read_word),
    .write_valid    (unit_write_valid & write_slot),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_word     (unit_write_word),
    .read_stall     (read_stall),
    .writes_busy    (writes_busy),
    .load_request   (load_request),
    .load_address   (load_address),
    .load_data_low  (load_data_low),
    .load_data_high (load_data_high),
    .output_request (output_request),
    .output_address (output_address),
    .bank_decision  (bank_decision)
  );

  // Check-node units
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    ezhou_cnu u_cnu (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .edge_valid       (edge_valid),
      .row_start        (row_start),
      .row_active       (row_active[unit]),
      .first_iteration  (first_iteration),
      .layer            (layer),
      .old_check_word   (old_check_word[unit]),
      .coefficient      (coefficient),
      .posterior_word   (read_word[unit]),
      .write_valid      (unit_write_valid[unit]),
      .write_word       (unit_write_word[unit]),
      .decision_changed (decision_changed[unit]),
      .check_valid      (check_valid[unit]),
      .check_word       (check_word[unit]),
      .parity_valid     (parity_valid[unit]),
      .parity_ok        (parity_ok[unit])
    );
  end

  // Output unit
  ezhou_output u_output (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .output_start       (output_start),
    .output_iterations  (output_iterations),
    .output_converged   (output_converged),
    .output_frame_error (output_frame_error),
    .output_request     (output_request),
    .output_address     (output_address),
    .bank_decision      (bank_decision),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .status_taken       (status_taken),
    .codeword_done      (codeword_done),
    .done_iterations    (done_iterations),
    .done_converged     (done_converged),
    .done_frame_error   (done_frame_error)
  );

endmodule
