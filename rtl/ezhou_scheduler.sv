// Layer scheduler

module ezhou_scheduler
  import ezhou_pkg::*;
#(
  parameter int UNITS = NUM_CHECK_UNITS
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Core registers
  input  logic [5:0]                                   iteration_limit,
  input  logic                                         table_write,
  input  logic [6:0]                                   table_write_index,
  input  logic [TABLE_BITS-1:0]                        table_write_data,
  input  logic [6:0]                                   table_read_index,
  output logic [TABLE_BITS-1:0]                        table_read_data,
  output logic                                         busy,

  // Loader and output unit
  input  logic                                         frame_start,
  input  logic                                         load_done,
  input  logic                                         load_frame_error,
  output logic                                         core_idle,
  output logic                                         banks_active,
  output logic                                         output_start,
  output logic [7:0]                                   output_iterations,
  output logic                                         output_converged,
  output logic                                         output_frame_error,
  input  logic                                         status_taken,

  // Crossbar
  output logic [UNITS-1:0]                             read_valid,
  output logic [UNITS-1:0][2:0]                        read_bank,
  output logic [UNITS-1:0][BANK_ADDR_BITS-1:0]         read_address,
  output logic [UNITS-1:0]                             write_slot,
  output logic [UNITS-1:0][2:0]                        write_bank,
  output logic [UNITS-1:0][BANK_ADDR_BITS-1:0]         write_address,
  input  logic                                         read_stall,
  input  logic                                         writes_busy,

  // Check-node units
  output logic                                         edge_valid,
  output logic                                         row_start,
  output logic [UNITS-1:0]                             row_active,
  output logic                                         first_iteration,
  output logic [1:0]                                   layer,
  output logic [SYMBOL_BITS-1:0]                       coefficient,
  output logic [UNITS-1:0][CHECK_WORD_BITS-1:0]        old_check_word,
  input  logic [UNITS-1:0]                             unit_write_valid,
  input  logic [UNITS-1:0]                             decision_changed,
  input  logic [UNITS-1:0]                             check_valid,
  input  logic [UNITS-1:0][CHECK_WORD_BITS-1:0]        check_word,
  input  logic [UNITS-1:0]                             parity_valid,
  input  logic [UNITS-1:0]                             parity_ok
);

  localparam int GROUP_BITS = $clog2(GROUPS_PER_LAYER);
  localparam int COLUMN_BITS = $clog2(NUM_COLUMNS);
  localparam int ROW_BITS = $clog2(CIRCULANT);
  localparam int UNIT_BITS = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int READ_LATENCY = 5;
  localparam int CHECK_READ_LATENCY = 3;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS_PER_LAYER - 1);
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(NUM_COLUMNS - 1);
  localparam logic [1:0] LAST_LAYER = 2'(NUM_LAYERS - 1);

  // A unit presents edge k in cycle A + 16 + k, where A is five cycles after
  // the issue of edge 31. The countdown starts a cycle after that issue and
  // the address pipeline behind it takes three more cycles.
  localparam int WRITE_WAIT = READ_LATENCY + WRITE_DELAY - (NUM_COLUMNS - 1) - 4;

  // Start the check-sum reads for the next group only after the current
  // group's words have been handed over, five cycles after its first issue
  localparam int CHECK_READ_WAIT = 2;

  // Check-sum writes start two cycles into the unit's write-back, well inside
  // the window in which the unit holds its word
  localparam int CHECK_WRITE_COLUMN = 2;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DECODE,
    PHASE_OUTPUT
  } phase_t;

  phase_t                             phase;
  logic [1:0]                         idle_cycles;
  logic                               decode_start;
  logic [5:0]                         limit;
  logic                               decode_finished;
  logic [7:0]                         finished_iterations;
  logic                               finished_converged;

  logic                               unit_clk;
  logic [1:0]                         decode_history;

  logic [TABLE_BITS-1:0]              table_entry [TABLE_ENTRIES];

  // Codeword state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      idle_cycles <= '0;
      decode_start <= 1'b0;
      output_start <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      output_start <= 1'b0;
      if ((phase == PHASE_IDLE) & (idle_cycles != 2'd3)) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (frame_start) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            if (load_frame_error) begin
              phase <= PHASE_OUTPUT;
              output_start <= 1'b1;
            end else begin
              phase <= PHASE_DECODE;
              decode_start <= 1'b1;
            end
          end
        end
        PHASE_DECODE: begin
          if (decode_finished) begin
            phase <= PHASE_OUTPUT;
            output_start <= 1'b1;
          end
        end
        default: begin
          if (status_taken) begin
            phase <= PHASE_IDLE;
            idle_cycles <= '0;
          end
        end
      endcase
    end
  end

  // Take the limit at the first beat, and run a limit of 0 as 1
  always_ff @(posedge clk) begin
    if ((phase == PHASE_IDLE) & frame_start) begin
      limit <= (iteration_limit == 6'd0) ? 6'd1 : iteration_limit;
    end
  end

  // Hold the codeword's result for the output unit
  always_ff @(posedge clk) begin
    if ((phase == PHASE_LOAD) & load_done) begin
      output_iterations <= 8'd0;
      output_converged <= 1'b0;
      output_frame_error <= load_frame_error;
    end
    if ((phase == PHASE_DECODE) & decode_finished) begin
      output_iterations <= finished_iterations;
      output_converged <= finished_converged;
      output_frame_error <= 1'b0;
    end
  end

  // Idle settles for two cycles after a codeword, so that a control write
  // kept for the codeword's end is in force before the next frame is taken
  assign core_idle = (phase == PHASE_IDLE) & (idle_cycles[1] == 1'b1);
  assign busy = phase != PHASE_IDLE;
  assign banks_active = phase != PHASE_IDLE;

  // Code table, one clock gate per entry enabled by its write alone
  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_table
    logic entry_clk;
    logic entry_write;

    assign entry_write = table_write & (table_write_index == 7'(index)) & ~reset;

    ezhou_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TABLE_BITS-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= table_write_data;
    end

    assign table_entry[index] = entry;
  end

  // Lookup by layer code and column, where the unused fourth layer code reads zero
  logic [TABLE_BITS-1:0] table_lookup [4 * NUM_COLUMNS];

  for (genvar index = 0; index < 4 * NUM_COLUMNS; index++) begin : g_lookup
    if (index < TABLE_ENTRIES) begin : g_entry
      assign table_lookup[index] = table_entry[index];
    end else begin : g_unused
      assign table_lookup[index] = '0;
    end
  end

  // Table read-back, registered; the core registers wait for it to follow the index
  always_ff @(posedge clk) begin
    if (table_read_index < 7'(TABLE_ENTRIES)) begin
      table_read_data <= table_entry[table_read_index];
    end else begin
      table_read_data <= '0;
    end
  end

  // Unit clock gate for the decode engine
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      decode_history <= '0;
    end else begin
      decode_history <= {decode_history[0], phase == PHASE_DECODE};
    end
  end

  ezhou_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | (phase == PHASE_DECODE) | (|decode_history)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Read issue: column counters, table lookup, issue registers

  logic                     count_valid;
  logic [1:0]               count_layer;
  logic [GROUP_BITS-1:0]    count_group;
  logic [ROW_BITS-1:0]      count_row_base;
  logic [COLUMN_BITS-1:0]   count_column;
  logic                     count_first;

  logic                     fetch_valid;
  logic [1:0]               fetch_layer;
  logic                     fetch_last_group;
  logic [ROW_BITS-1:0]      fetch_row_base;
  logic [COLUMN_BITS-1:0]   fetch_column;
  logic                     fetch_first;
  logic                     fetch_layer_start;
  logic [SHIFT_BITS-1:0]    fetch_shift;
  logic [SYMBOL_BITS-1:0]   fetch_coefficient;

  logic                     issue_valid;
  logic [1:0]               issue_layer;
  logic                     issue_last_group;
  logic [ROW_BITS-1:0]      issue_row_base;
  logic                     issue_row_start;
  logic                     issue_group_end;
  logic                     issue_first;
  logic [UNITS-1:0]         issue_active;
  logic [SYMBOL_BITS-1:0]   issue_coefficient;

  logic [TABLE_BITS-1:0]    fetch_entry;
  logic [UNITS-1:0]         fetch_active;
  logic                     load_fetch;
  logic                     drain_done;
  logic                     decision;
  logic                     stop;
  logic                     advance;
  logic [1:0]               groups_in_flight;
  logic [5:0]               iterations_done;
  logic                     parity_clean;
  logic                     decisions_changed;

  assign fetch_entry = table_lookup[{count_layer, count_column}];

  // Every write of the previous layer has left the queues and reached its bank
  assign drain_done = (groups_in_flight == 2'd0) & ~(issue_valid & issue_group_end) & ~writes_busy;

  // Decide termination before the first read of the next iteration
  assign decision = fetch_valid & fetch_layer_start & (fetch_layer == 2'd0) & ~fetch_first & drain_done;
  assign stop = decision & ((parity_clean & ~decisions_changed) | ((iterations_done + 6'd1) == limit));
  assign advance = fetch_valid & ~read_stall & (~fetch_layer_start | drain_done) & ~stop;
  assign load_fetch = ~fetch_valid | advance;

  assign decode_finished = stop;
  assign finished_iterations = {2'b00, iterations_done + 6'd1};
  assign finished_converged = parity_clean & ~decisions_changed;

  // Step through columns, groups, layers and iterations
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else if (decode_start) begin
      count_valid <= 1'b1;
    end else if (stop) begin
      count_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (decode_start) begin
      count_layer <= '0;
      count_group <= '0;
      count_row_base <= '0;
      count_column <= '0;
      count_first <= 1'b1;
    end else if (load_fetch & count_valid) begin
      count_column <= count_column + COLUMN_BITS'(1);
      if (count_column == LAST_COLUMN) begin
        count_group <= count_group + GROUP_BITS'(1);
        count_row_base <= count_row_base + ROW_BITS'(UNITS);
        if (count_group == LAST_GROUP) begin
          count_group <= '0;
          count_row_base <= '0;
          count_layer <= count_layer + 2'd1;
          if (count_layer == LAST_LAYER) begin
            count_layer <= '0;
            count_first <= 1'b0;
          end
        end
      end
    end
  end

  // Look up the shift and coefficient of the next column
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else if (decode_start | stop) begin
      fetch_valid <= 1'b0;
    end else if (load_fetch) begin
      fetch_valid <= count_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_fetch) begin
      fetch_layer <= count_layer;
      fetch_last_group <= count_group == LAST_GROUP;
      fetch_row_base <= count_row_base;
      fetch_column <= count_column;
      fetch_first <= count_first;
      fetch_layer_start <= (count_group == '0) & (count_column == '0);
      fetch_shift <= fetch_entry[SHIFT_BITS-1:0];
      fetch_coefficient <= fetch_entry[TABLE_BITS-1:SHIFT_BITS];
    end
  end

  // Rows past the last one of a layer are idle
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      fetch_active[unit] = ({1'b0, fetch_row_base} + (ROW_BITS + 1)'(unit)) < (ROW_BITS + 1)'(CIRCULANT);
    end
  end

  // Issue registers: symbol offset (row + shift) mod 64 gives bank and address
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      read_valid <= '0;
    end else begin
      issue_valid <= advance;
      read_valid <= {UNITS{advance}} & fetch_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (advance) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        logic [ROW_BITS-1:0] offset;
        offset = fetch_row_base + ROW_BITS'(unit) + fetch_shift;
        read_bank[unit] <= offset[2:0];
        read_address[unit] <= {fetch_column, offset[ROW_BITS-1:3]};
      end
      issue_layer <= fetch_layer;
      issue_last_group <= fetch_last_group;
      issue_row_base <= fetch_row_base;
      issue_row_start <= fetch_column == '0;
      issue_group_end <= fetch_column == LAST_COLUMN;
      issue_first <= fetch_first;
      issue_active <= fetch_active;
      issue_coefficient <= fetch_coefficient;
    end
  end

  // Unit controls, delayed to meet the read words

  logic [READ_LATENCY-1:0]                   delay_valid;
  logic [READ_LATENCY-1:0]                   delay_row_start;
  logic [READ_LATENCY-1:0]                   delay_first;
  logic [READ_LATENCY-1:0][1:0]              delay_layer;
  logic [READ_LATENCY-1:0][SYMBOL_BITS-1:0]  delay_coefficient;
  logic [READ_LATENCY-1:0][UNITS-1:0]        delay_active;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[READ_LATENCY-2:0], issue_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    delay_row_start <= {delay_row_start[READ_LATENCY-2:0], issue_row_start};
    delay_first <= {delay_first[READ_LATENCY-2:0], issue_first};
    delay_layer <= {delay_layer[READ_LATENCY-2:0], issue_layer};
    delay_coefficient <= {delay_coefficient[READ_LATENCY-2:0], issue_coefficient};
    delay_active <= {delay_active[READ_LATENCY-2:0], issue_active};
  end

  assign edge_valid = delay_valid[READ_LATENCY-1];
  assign row_start = delay_valid[READ_LATENCY-1] & delay_row_start[READ_LATENCY-1];
  assign first_iteration = delay_first[READ_LATENCY-1];
  assign layer = delay_layer[READ_LATENCY-1];
  assign coefficient = delay_coefficient[READ_LATENCY-1];
  assign row_active = delay_active[READ_LATENCY-1];

  // Write-back addresses, in the cycles in which the units present them

  logic                     wait_valid;
  logic [4:0]               wait_count;
  logic [1:0]               wait_layer;
  logic [ROW_BITS-1:0]      wait_row_base;
  logic [UNITS-1:0]         wait_active;

  logic                     walk_valid;
  logic [COLUMN_BITS-1:0]   walk_column;
  logic [1:0]               walk_layer;
  logic [ROW_BITS-1:0]      walk_row_base;
  logic [UNITS-1:0]         walk_active;

  logic                     shift_valid;
  logic [COLUMN_BITS-1:0]   shift_column;
  logic [1:0]               shift_layer;
  logic [ROW_BITS-1:0]      shift_row_base;
  logic [UNITS-1:0]         shift_active;
  logic [SHIFT_BITS-1:0]    shift_value;

  logic                     slot_last;
  logic [SHIFT_BITS-1:0]    walk_shift;
  logic                     group_issued;
  logic                     group_written;

  assign group_issued = issue_valid & issue_group_end;
  assign group_written = slot_last;

  // Count down from the issue of a group's last edge
  always_ff @(posedge unit_clk) begin
    if (reset | decode_start) begin
      wait_valid <= 1'b0;
    end else if (group_issued) begin
      wait_valid <= 1'b1;
    end else if (wait_count == 5'd0) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (group_issued) begin
      wait_count <= 5'(WRITE_WAIT);
      wait_layer <= issue_layer;
      wait_row_base <= issue_row_base;
      wait_active <= issue_active;
    end else if (wait_valid) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // Walk the 32 columns of the group
  always_ff @(posedge unit_clk) begin
    if (reset | decode_start) begin
      walk_valid <= 1'b0;
    end else if (wait_valid & (wait_count == 5'd0)) begin
      walk_valid <= 1'b1;
    end else if (walk_column == LAST_COLUMN) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (wait_valid & (wait_count == 5'd0)) begin
      walk_column <= '0;
      walk_layer <= wait_layer;
      walk_row_base <= wait_row_base;
      walk_active <= wait_active;
    end else if (walk_valid) begin
      walk_column <= walk_column + COLUMN_BITS'(1);
    end
  end

  assign walk_shift = table_lookup[{walk_layer, walk_column}][SHIFT_BITS-1:0];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= walk_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (walk_valid) begin
      shift_column <= walk_column;
      shift_layer <= walk_layer;
      shift_row_base <= walk_row_base;
      shift_active <= walk_active;
      shift_value <= walk_shift;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_slot <= '0;
      slot_last <= 1'b0;
    end else begin
      write_slot <= {UNITS{shift_valid}} & shift_active;
      slot_last <= shift_valid & (shift_column == LAST_COLUMN);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (shift_valid) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        logic [ROW_BITS-1:0] offset;
        offset = shift_row_base + ROW_BITS'(unit) + shift_value;
        write_bank[unit] <= offset[2:0];
        write_address[unit] <= {shift_column, offset[ROW_BITS-1:3]};
      end
    end
  end

  // Groups whose reads have ended but whose writes have not
  always_ff @(posedge unit_clk) begin
    if (reset | decode_start) begin
      groups_in_flight <= '0;
    end else begin
      groups_in_flight <= groups_in_flight + 2'(group_issued) - 2'(group_written);
    end
  end

  // Termination

  always_ff @(posedge unit_clk) begin
    if (decode_start | (decision & ~stop)) begin
      parity_clean <= 1'b1;
      decisions_changed <= 1'b0;
    end else begin
      if (|(parity_valid & ~parity_ok)) begin
        parity_clean <= 1'b0;
      end
      if (|(unit_write_valid & write_slot & decision_changed)) begin
        decisions_changed <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (decode_start) begin
      iterations_done <= '0;
    end else if (decision & ~stop) begin
      iterations_done <= iterations_done + 6'd1;
    end
  end

  // Check-sum memory

  logic                          check_request;
  logic                          check_write;
  logic [CHECK_ADDR_BITS-1:0]    check_address;
  logic [UNIT_BITS-1:0]          check_unit;
  logic [CHECK_WORD_BITS-1:0]    check_read_data;
  logic [UNITS-1:0]              check_ready;
  logic                          write_next;
  logic [UNIT_BITS-1:0]          write_next_unit;

  logic                          fill_valid;
  logic [1:0]                    fill_wait;
  logic [UNIT_BITS-1:0]          fill_unit;
  logic [CHECK_ADDR_BITS-1:0]    fill_base;
  logic [UNITS-1:0]              fill_active;
  logic                          fill_issue;
  logic                          fill_needed;
  logic [1:0]                    next_layer;
  logic [ROW_BITS-1:0]           next_row_base;
  logic [UNITS-1:0]              next_active;

  logic [CHECK_READ_LATENCY-1:0]                 return_valid;
  logic [CHECK_READ_LATENCY-1:0][UNIT_BITS-1:0]  return_unit;

  // Note each unit's new word from its check_valid until it is written
  always_ff @(posedge unit_clk) begin
    if (reset | decode_start) begin
      check_ready <= '0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (check_valid[unit]) begin
          check_ready[unit] <= 1'b1;
        end else if (check_request & check_write & (check_unit == UNIT_BITS'(unit))) begin
          check_ready[unit] <= 1'b0;
        end
      end
    end
  end

  // Write unit u's word in the write-back cycle of column u + 2
  always_comb begin
    write_next = 1'b0;
    write_next_unit = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (shift_valid & (shift_column == COLUMN_BITS'(unit + CHECK_WRITE_COLUMN)) & shift_active[unit]
          & (check_ready[unit] | check_valid[unit])) begin
        write_next = 1'b1;
        write_next_unit = UNIT_BITS'(unit);
      end
    end
  end

  // Next group's rows, whose words are read while this group runs
  always_comb begin
    next_layer = issue_layer;
    next_row_base = issue_row_base + ROW_BITS'(UNITS);
    if (issue_last_group) begin
      next_row_base = '0;
      next_layer = (issue_layer == LAST_LAYER) ? 2'd0 : issue_layer + 2'd1;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      next_active[unit] = ({1'b0, next_row_base} + (ROW_BITS + 1)'(unit)) < (ROW_BITS + 1)'(CIRCULANT);
    end
  end

  // The first iteration reads no old word, except for the next iteration's first group
  assign fill_needed = ~issue_first | (issue_last_group & (issue_layer == LAST_LAYER));

  always_ff @(posedge unit_clk) begin
    if (reset | decode_start) begin
      fill_valid <= 1'b0;
    end else if (issue_valid & issue_row_start) begin
      fill_valid <= fill_needed;
    end else if (fill_issue & (fill_unit == UNIT_BITS'(UNITS - 1))) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue_valid & issue_row_start) begin
      fill_wait <= 2'(CHECK_READ_WAIT);
      fill_unit <= '0;
      fill_base <= {next_layer, next_row_base};
      fill_active <= next_active;
    end else if (fill_valid) begin
      if (fill_wait != 2'd0) begin
        fill_wait <= fill_wait - 2'd1;
      end else if (fill_issue) begin
        fill_unit <= fill_unit + UNIT_BITS'(1);
      end
    end
  end

  // Writes own their slots, and reads take the free cycles
  assign fill_issue = fill_valid & (fill_wait == 2'd0) & ~write_next;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      check_request <= 1'b0;
      check_write <= 1'b0;
    end else begin
      check_request <= write_next | (fill_issue & fill_active[fill_unit]);
      check_write <= write_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_next) begin
      check_address <= {shift_layer, shift_row_base + ROW_BITS'(write_next_unit)};
      check_unit <= write_next_unit;
    end else if (fill_issue) begin
      check_address <= fill_base + CHECK_ADDR_BITS'(fill_unit);
      check_unit <= fill_unit;
    end
  end

  ezhou_check_ram u_check_ram (
    .clk        (unit_clk),
    .reset      (reset),
    .request    (check_request),
    .write      (check_write),
    .address    (check_address),
    .write_data (check_word[check_unit]),
    .read_data  (check_read_data)
  );

  // Hand each returning word to its unit's holding register
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[CHECK_READ_LATENCY-2:0], check_request & ~check_write};
    end
  end

  always_ff @(posedge unit_clk) begin
    return_unit <= {return_unit[CHECK_READ_LATENCY-2:0], check_unit};
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_old_word
    always_ff @(posedge unit_clk) begin
      if (decode_start) begin
        old_check_word[unit] <= '0;
      end else if (return_valid[CHECK_READ_LATENCY-1] & (return_unit[CHECK_READ_LATENCY-1] == UNIT_BITS'(unit))) begin
        old_check_word[unit] <= check_read_data;
      end
    end
  end

endmodule
