// Core registers

module ezhou_regs
  import ezhou_ring_pkg::*;
#(
  parameter int TABLE_READ_DELAY = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_reset,

  input  logic        link_up,
  input  logic        fifo_empty,
  input  ring_write_t fifo_entry,
  output logic        fifo_pop,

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
  input  logic        done_frame_error,

  output logic        mirror_send,
  input  logic        mirror_accepted,
  output mirror_t     snapshot,
  output logic        active
);

  localparam logic [5:0] DEFAULT_LIMIT = 6'(ezhou_pkg::DEFAULT_ITERATION_LIMIT);
  localparam logic [6:0] LAST_ENTRY = 7'(ezhou_pkg::TABLE_ENTRIES - 1);
  localparam int SETTLE_BITS = $clog2(TABLE_READ_DELAY + 1);

  logic        entry_valid;
  ring_write_t entry;
  logic        control_enable;
  logic [5:0]  control_limit;
  logic        control_kept;
  logic        effective_enable;
  logic [5:0]  effective_limit;
  logic        frame_error;
  logic        table_refused;
  logic [7:0]  last_iterations;
  logic        last_converged;
  logic [7:0]  completed;
  logic [6:0]  table_index;
  logic [COUNT_BITS-1:0] applied;
  logic        busy_seen;
  logic        dirty;
  logic [SETTLE_BITS-1:0] settle;

  logic        write_control;
  logic        write_index;
  logic        write_data;
  logic        clear_errors;
  logic        apply_now;
  logic [5:0]  written_limit;
  logic [5:0]  kept_limit;
  logic        table_open;
  logic        table_accept;
  logic        table_refuse;
  logic        change;
  logic        fifo_ready;

  // Drain one FIFO entry a cycle once the link is up
  assign fifo_ready = ~fifo_empty & link_up;
  assign fifo_pop = fifo_ready;

  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready) begin
      entry <= fifo_entry;
    end
  end

  assign ring_write_waiting = fifo_ready | entry_valid;

  // Decode the entry
  assign write_control = entry_valid & (entry.address == ADDRESS_CONTROL[1:0]);
  assign write_index = entry_valid & (entry.address == ADDRESS_TABLE_INDEX[1:0]);
  assign write_data = entry_valid & (entry.address == ADDRESS_TABLE_DATA[1:0]);
  assign clear_errors = write_control & entry.clear_errors;

  // Control, kept while a codeword is in the decoder
  assign apply_now = ~busy | codeword_done;
  assign written_limit = (entry.value[13:8] == 6'd0) ? 6'd1 : entry.value[13:8];
  assign kept_limit = (control_limit == 6'd0) ? 6'd1 : control_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b0;
      control_limit <= DEFAULT_LIMIT;
    end else if (write_control) begin
      control_enable <= entry.value[0];
      control_limit <= entry.value[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_kept <= 1'b0;
      effective_enable <= 1'b0;
      effective_limit <= DEFAULT_LIMIT;
    end else if (write_control & apply_now) begin
      control_kept <= 1'b0;
      effective_enable <= entry.value[0];
      effective_limit <= written_limit;
    end else if (write_control) begin
      control_kept <= 1'b1;
    end else if (codeword_done & control_kept) begin
      control_kept <= 1'b0;
      effective_enable <= control_enable;
      effective_limit <= kept_limit;
    end
  end

  assign decoder_enable = effective_enable;
  assign iteration_limit = effective_limit;

  // Table writes, only while disabled and idle
  assign table_open = ~effective_enable & ~busy & (entry.value[9:6] != 4'd0) & (table_index <= LAST_ENTRY);
  assign table_accept = write_data & table_open;
  assign table_refuse = write_data & ~table_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_index <= '0;
    end else if (write_index) begin
      table_index <= entry.value[6:0];
    end else if (table_accept) begin
      table_index <= (table_index == LAST_ENTRY) ? 7'd0 : table_index + 7'd1;
    end
  end

  assign table_write = table_accept;
  assign table_write_index = table_index;
  assign table_write_data = entry.value[9:0];
  assign table_read_index = table_index;

  // Sticky flags, where a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else if (codeword_done & done_frame_error) begin
      frame_error <= 1'b1;
    end else if (clear_errors) begin
      frame_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_refused <= 1'b0;
    end else if (table_refuse) begin
      table_refused <= 1'b1;
    end else if (clear_errors) begin
      table_refused <= 1'b0;
    end
  end

  // Last codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      last_iterations <= '0;
      last_converged <= 1'b0;
      completed <= '0;
    end else if (codeword_done) begin
      last_iterations <= done_iterations;
      last_converged <= done_converged;
      completed <= completed + 8'd1;
    end
  end

  // Count applied writes for the ring node
  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      applied <= '0;
    end else if (entry_valid) begin
      applied <= applied + 1'b1;
    end
  end

  // Mark the mirror stale on every change and after either reset
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy;
    end
  end

  assign change = entry_valid | codeword_done | (busy != busy_seen);

  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      dirty <= 1'b1;
    end else begin
      dirty <= change | (dirty & ~mirror_accepted);
    end
  end

  // Hold the snapshot back until the table read port has followed the index.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= SETTLE_BITS'(TABLE_READ_DELAY);
    end else if (write_index | table_accept) begin
      settle <= SETTLE_BITS'(TABLE_READ_DELAY);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign mirror_send = dirty & (settle == '0);

  always_comb begin
    snapshot.control_enable = control_enable;
    snapshot.control_limit = control_limit;
    snapshot.control_kept = control_kept;
    snapshot.busy = busy_seen;
    snapshot.frame_error = frame_error;
    snapshot.table_refused = table_refused;
    snapshot.last_iterations = last_iterations;
    snapshot.last_converged = last_converged;
    snapshot.completed = completed;
    snapshot.table_index = table_index;
    snapshot.table_data = table_read_data;
    snapshot.applied = applied;
  end

  // Clock enable, on in reset
  assign active = reset | link_reset | ~link_up | fifo_ready | entry_valid | codeword_done | (busy != busy_seen) | dirty | (settle != '0);

endmodule
