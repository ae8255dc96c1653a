// Input loader

module ezhou_loader
  import ezhou_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [127:0]                s_axis_tdata,
  input  logic                        s_axis_tvalid,
  input  logic                        s_axis_tlast,
  output logic                        s_axis_tready,

  input  logic                        decoder_enable,
  input  logic                        ring_write_waiting,
  input  logic                        core_idle,
  output logic                        frame_start,
  output logic                        load_done,
  output logic                        load_frame_error,

  output logic [NUM_BANKS-1:0]        load_request,
  output logic [BANK_ADDR_BITS-1:0]   load_address,
  output logic [BANK_WORD_BITS-1:0]   load_data_low,
  output logic [BANK_WORD_BITS-1:0]   load_data_high
);

  localparam int BEAT_BITS = $clog2(IN_BEATS);
  localparam int LIST_BITS = LIST_LENGTH * (SYMBOL_BITS + COST_BITS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(IN_BEATS - 1);

  logic                 unit_clk;
  logic                 accept;
  logic                 in_frame;
  logic                 discard;
  logic                 holding;
  logic [BEAT_BITS-1:0] beat;
  logic                 last_beat;
  logic                 frame_end;
  logic                 frame_malformed;
  logic                 in_frame_next;
  logic                 discard_next;
  logic                 holding_next;
  logic                 ready_next;
  logic                 ready;

  // Mask ready with the reset so that no beat is taken in the first reset cycle
  assign s_axis_tready = ready & ~reset;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign last_beat = beat == LAST_BEAT;

  // A frame ends at tlast or at its last beat, whichever comes first
  assign frame_end = accept & ~discard & (s_axis_tlast | last_beat);
  assign frame_malformed = s_axis_tlast ^ last_beat;
  assign frame_start = accept & ~in_frame & ~discard & ~holding;

  // Frame state
  assign in_frame_next = (in_frame | frame_start) & ~frame_end;
  assign discard_next = discard ? ~(accept & s_axis_tlast) : (frame_end & last_beat & ~s_axis_tlast);
  assign holding_next = frame_start | (holding & ~core_idle);

  // Ready stays high through a frame and its discarded tail, and otherwise
  // only while the core has settled in idle
  assign ready_next = ~reset
                    & (in_frame_next
                       | discard_next
                       | (~holding_next & core_idle & decoder_enable & ~ring_write_waiting));

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // Unit clock gate, opened by tvalid so that an idle loader takes no clock
  ezhou_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | s_axis_tvalid | (|load_request) | load_done | (holding & core_idle)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      holding <= 1'b0;
      beat <= '0;
      load_frame_error <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      discard <= discard_next;
      holding <= holding_next;
      if (frame_end) begin
        beat <= '0;
      end else if (accept & ~discard) begin
        beat <= beat + BEAT_BITS'(1);
      end
      if (frame_start) begin
        load_frame_error <= 1'b0;
      end
      if (frame_end & frame_malformed) begin
        load_frame_error <= 1'b1;
      end
    end
  end

  // Done after the last write, or after the discarded tail
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      load_done <= 1'b0;
    end else begin
      load_done <= (frame_end & ~discard_next) | (discard & accept & s_axis_tlast);
    end
  end

  // Write both symbols of a beat; beat k fills banks 2k mod 8 and 2k+1 mod 8
  // at address k / 4
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      load_request <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        load_request[bank] <= accept & ~discard & (beat[1:0] == 2'(bank / 2));
      end
    end
  end

  // Capture every beat offered while ready, so that tvalid drives no data
  // enables; only the write request depends on the handshake
  always_ff @(posedge unit_clk) begin
    if (ready) begin
      load_address <= beat[BEAT_BITS-1:2];
      load_data_low <= {{(BANK_WORD_BITS - LIST_BITS){1'b0}}, s_axis_tdata[LIST_BITS-1:0]};
      load_data_high <= {{(BANK_WORD_BITS - LIST_BITS){1'b0}}, s_axis_tdata[64+LIST_BITS-1:64]};
    end
  end

endmodule
