// Output unit

module ezhou_output
  import ezhou_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  output_start,
  input  logic [7:0]                            output_iterations,
  input  logic                                  output_converged,
  input  logic                                  output_frame_error,

  output logic                                  output_request,
  output logic [BANK_ADDR_BITS-1:0]             output_address,
  input  logic [NUM_BANKS-1:0][SYMBOL_BITS-1:0] bank_decision,

  output logic [63:0]                           m_axis_tdata,
  output logic                                  m_axis_tvalid,
  output logic                                  m_axis_tlast,
  input  logic                                  m_axis_tready,

  output logic                                  status_taken,
  output logic                                  codeword_done,
  output logic [7:0]                            done_iterations,
  output logic                                  done_converged,
  output logic                                  done_frame_error
);

  localparam int FIFO_DEPTH = 4;
  localparam int RETURN_STAGES = 3;
  localparam int HALF_BITS = NUM_BANKS * SYMBOL_BITS;

  logic                                   unit_clk;
  logic                                   active;
  logic                                   reading;
  logic [BANK_ADDR_BITS-1:0]              next_address;
  logic                                   issue;
  logic                                   status_pending;
  logic [15:0]                            sequence_number;
  logic [RETURN_STAGES-1:0]               return_valid;
  logic [RETURN_STAGES-1:0]               return_odd;
  logic [HALF_BITS-1:0]                   low_half;
  logic [2:0]                             pairs_in_flight;
  logic [2:0]                             fifo_count;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [FIFO_DEPTH-1:0][63:0]            fifo_data;
  logic [FIFO_DEPTH-1:0]                  fifo_last;
  logic                                   pair_start;
  logic                                   pair_end;
  logic                                   data_push;
  logic                                   status_push;
  logic                                   push;
  logic [63:0]                            push_data;
  logic                                   pop;
  logic                                   output_valid;
  logic                                   valid;
  logic                                   beat_taken;
  logic [63:0]                            status_word;

  // Unit clock gate
  ezhou_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | output_start | active | codeword_done),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Read two addresses of all eight banks for each data beat, and start a
  // pair only when the FIFO has room for every beat already on its way
  assign pair_start = reading & ~next_address[0] & ((fifo_count + pairs_in_flight) < 3'(FIFO_DEPTH));
  assign pair_end = return_valid[RETURN_STAGES-1] & return_odd[RETURN_STAGES-1];
  assign issue = pair_start | (reading & next_address[0]);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      active <= 1'b0;
      reading <= 1'b0;
      status_pending <= 1'b0;
      output_request <= 1'b0;
      pairs_in_flight <= '0;
    end else begin
      output_request <= issue & ~output_start;
      if (output_start) begin
        active <= 1'b1;
        reading <= ~output_frame_error;
        status_pending <= 1'b1;
      end else begin
        if (issue & (next_address == '1)) begin
          reading <= 1'b0;
        end
        if (status_push) begin
          status_pending <= 1'b0;
        end
        if (status_taken) begin
          active <= 1'b0;
        end
      end
      pairs_in_flight <= pairs_in_flight + 3'(pair_start) - 3'(pair_end);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (output_start) begin
      next_address <= '0;
    end else if (issue) begin
      next_address <= next_address + BANK_ADDR_BITS'(1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      output_address <= next_address;
    end
  end

  // Follow each read to the bank wrapper output
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-2:0], output_request};
    end
  end

  always_ff @(posedge unit_clk) begin
    return_odd <= {return_odd[RETURN_STAGES-2:0], output_address[0]};
  end

  always_ff @(posedge unit_clk) begin
    if (return_valid[RETURN_STAGES-1] & ~return_odd[RETURN_STAGES-1]) begin
      low_half <= bank_decision;
    end
  end

  // Build the status word
  assign status_word = {32'd0, sequence_number, 6'd0, output_frame_error, output_converged, output_iterations};

  // Push data beats, and the status beat once every data beat is in
  assign data_push = pair_end;
  assign status_push = status_pending & ~reading & (pairs_in_flight == 3'd0) & ~output_request
                     & (fifo_count < 3'(FIFO_DEPTH));
  assign push = data_push | status_push;
  assign push_data = data_push ? {bank_decision, low_half} : status_word;

  // Beat FIFO; pointers keep tready off the storage, which it would
  // otherwise reach through a shift of every entry
  // Mask valid with the reset so that no beat leaves in the first reset cycle
  assign m_axis_tvalid = valid & ~reset;
  assign output_valid = valid;
  assign beat_taken = valid & m_axis_tready;
  assign pop = (fifo_count != 3'd0) & (~output_valid | m_axis_tready);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (push) begin
      fifo_data[write_pointer] <= push_data;
      fifo_last[write_pointer] <= status_push;
    end
  end

  // Output register, held while tready is low
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (pop) begin
      valid <= 1'b1;
    end else if (m_axis_tready) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      m_axis_tdata <= fifo_data[read_pointer];
    end
  end

  // Reset tlast, since it is a control output that must be known after reset
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tlast <= fifo_last[read_pointer];
    end
  end

  // Report the codeword when its status beat is taken
  assign status_taken = beat_taken & m_axis_tlast;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      codeword_done <= 1'b0;
      sequence_number <= '0;
    end else begin
      codeword_done <= status_taken;
      if (codeword_done) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (status_taken) begin
      done_iterations <= output_iterations;
      done_converged <= output_converged;
      done_frame_error <= output_frame_error;
    end
  end

endmodule
