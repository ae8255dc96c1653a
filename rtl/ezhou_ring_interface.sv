// Ring interface and core registers

module ezhou_ring_interface
  import ezhou_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        status_busy,
  output logic        status_error,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_in_core,
  input  logic        scan_en,

  output logic        decoder_enable,
  output logic [5:0]  iteration_limit,
  output logic        ring_write_waiting,
  output logic        table_write,
  output logic [6:0]  table_write_index,
  output logic [9:0]  table_write_data,
  output logic [6:0]  table_read_index,
  input  logic [9:0]  table_read_data,
  input  logic        busy,
  input  logic        codeword_done,
  input  logic [7:0]  done_iterations,
  input  logic        done_converged,
  input  logic        done_frame_error
);

  logic        ring_side_reset;
  logic        core_side_reset;
  logic        ring_gated_clk;
  logic        core_gated_clk;
  logic        ring_enable;
  logic        core_enable;
  logic        node_active;
  logic        mirror_arrival;

  logic        write_valid;
  ring_write_t write_entry;
  logic        write_full;
  ring_write_t read_entry;
  logic        read_empty;
  logic        read_pop;

  logic        mirror_send;
  logic        mirror_accepted;
  logic        link_up;
  mirror_t     snapshot;
  mirror_t     mirror;
  logic        mirror_valid;

  // Either reset clears both ends of every crossing
  assign ring_side_reset = ring_reset | core_reset_in_ring;
  assign core_side_reset = core_reset | ring_reset_in_core;

  // Clock gates, open during reset
  assign ring_enable = ring_side_reset | ring_in_valid | node_active | mirror_arrival;

  ezhou_clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  ezhou_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  // Ring node
  ezhou_ring_node u_node (
    .clk            (ring_gated_clk),
    .reset          (ring_reset),
    .core_reset     (core_reset_in_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .status_busy    (status_busy),
    .status_error   (status_error),
    .active         (node_active),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_full     (write_full),
    .mirror         (mirror),
    .mirror_valid   (mirror_valid)
  );

  // Ring writes into the core. The write side runs on the gated clock, which is always
  // open in the two cycles before a push, so the read pointer it compares is never stale.
  ezhou_async_fifo #(
    .WIDTH ($bits(ring_write_t))
  ) u_fifo (
    .write_clk   (ring_gated_clk),
    .write_reset (ring_side_reset),
    .write_valid (write_valid),
    .write_data  (write_entry),
    .write_full  (write_full),
    .read_clk    (clk),
    .read_reset  (core_side_reset),
    .read_pop    (read_pop),
    .read_data   (read_entry),
    .read_empty  (read_empty)
  );

  // Core registers
  ezhou_regs u_regs (
    .clk                (core_gated_clk),
    .reset              (core_reset),
    .link_reset         (ring_reset_in_core),
    .link_up            (link_up),
    .fifo_empty         (read_empty),
    .fifo_entry         (read_entry),
    .fifo_pop           (read_pop),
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
    .done_frame_error   (done_frame_error),
    .mirror_send        (mirror_send),
    .mirror_accepted    (mirror_accepted),
    .snapshot           (snapshot),
    .active             (core_enable)
  );

  // Status mirror into the ring domain
  ezhou_mirror_transfer u_mirror (
    .core_clk       (clk),
    .core_gated_clk (core_gated_clk),
    .core_reset     (core_side_reset),
    .send           (mirror_send),
    .snapshot       (snapshot),
    .accepted       (mirror_accepted),
    .linked         (link_up),
    .ring_clk       (ring_clk),
    .ring_gated_clk (ring_gated_clk),
    .ring_reset     (ring_side_reset),
    .arrival        (mirror_arrival),
    .mirror         (mirror),
    .mirror_valid   (mirror_valid)
  );

endmodule
