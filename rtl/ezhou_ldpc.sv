// Ezhou-LDPC decoder top

module ezhou_ldpc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  output logic         status_busy,
  output logic         status_error,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic       core_reset;
  logic       ring_reset;
  logic       ring_reset_in_core;
  logic       core_reset_in_ring;

  logic       decoder_enable;
  logic [5:0] iteration_limit;
  logic       ring_write_waiting;
  logic       table_write;
  logic [6:0] table_write_index;
  logic [9:0] table_write_data;
  logic [6:0] table_read_index;
  logic [9:0] table_read_data;
  logic       busy;
  logic       codeword_done;
  logic [7:0] done_iterations;
  logic       done_converged;
  logic       done_frame_error;

  // Synchronize each reset into its own domain and into the other one
  ezhou_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .reset     (core_reset)
  );

  ezhou_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .reset     (ring_reset)
  );

  ezhou_reset_sync u_ring_reset_in_core (
    .clk       (clk),
    .raw_rst_n (ring_rst_n),
    .reset     (ring_reset_in_core)
  );

  ezhou_reset_sync u_core_reset_in_ring (
    .clk       (ring_clk),
    .raw_rst_n (rst_n),
    .reset     (core_reset_in_ring)
  );

  // Decoder core
  ezhou_core u_core (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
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

  // Register ring, ring FIFO, core registers and status mirror
  ezhou_ring_interface u_ring (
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

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
