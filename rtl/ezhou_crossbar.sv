// Bank crossbar

module ezhou_crossbar
  import ezhou_pkg::*;
#(
  parameter int UNITS = NUM_CHECK_UNITS
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic                                         banks_active,

  // Decode reads and writes
  input  logic [UNITS-1:0]                             read_valid,
  input  logic [UNITS-1:0][2:0]                        read_bank,
  input  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]         read_address,
  output logic [UNITS-1:0][BANK_WORD_BITS-1:0]         read_word,
  input  logic [UNITS-1:0]                             write_valid,
  input  logic [UNITS-1:0][2:0]                        write_bank,
  input  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]         write_address,
  input  logic [UNITS-1:0][BANK_WORD_BITS-1:0]         write_word,
  output logic                                         read_stall,
  output logic                                         writes_busy,

  // Loader writes
  input  logic [NUM_BANKS-1:0]                         load_request,
  input  logic [BANK_ADDR_BITS-1:0]                    load_address,
  input  logic [BANK_WORD_BITS-1:0]                    load_data_low,
  input  logic [BANK_WORD_BITS-1:0]                    load_data_high,

  // Output reads
  input  logic                                         output_request,
  input  logic [BANK_ADDR_BITS-1:0]                    output_address,
  output logic [NUM_BANKS-1:0][SYMBOL_BITS-1:0]        bank_decision
);

  localparam int READ_RETURN_STAGES = 3;

  logic                                        unit_clk;
  logic [2:0]                                  active_history;

  logic [UNITS-1:0]                            read_valid_q;
  logic [UNITS-1:0][2:0]                       read_bank_q;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]        read_address_q;
  logic [UNITS-1:0]                            write_valid_q;
  logic [UNITS-1:0][2:0]                       write_bank_q;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]        write_address_q;
  logic [UNITS-1:0][BANK_WORD_BITS-1:0]        write_word_q;

  logic [READ_RETURN_STAGES-1:0][UNITS-1:0]      return_valid;
  logic [READ_RETURN_STAGES-1:0][UNITS-1:0][2:0] return_bank;

  logic [NUM_BANKS-1:0][BANK_WORD_BITS-1:0]    bank_read_data;
  logic [NUM_BANKS-1:0]                        bank_near_full;
  logic [NUM_BANKS-1:0]                        bank_holds_writes;

  // Unit clock gate, held open for three cycles after the last phase so that
  // the bank wrappers finish their last access
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      active_history <= '0;
    end else begin
      active_history <= {active_history[1:0], banks_active};
    end
  end

  ezhou_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | banks_active | (|active_history)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the unit side of the requests
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_valid_q <= '0;
      write_valid_q <= '0;
    end else begin
      read_valid_q <= read_valid;
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    read_bank_q <= read_bank;
    read_address_q <= read_address;
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_write_input
    always_ff @(posedge unit_clk) begin
      if (write_valid[unit]) begin
        write_bank_q[unit] <= write_bank[unit];
        write_address_q[unit] <= write_address[unit];
        write_word_q[unit] <= write_word[unit];
      end
    end
  end

  // Steer every bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [UNITS-1:0]          read_hit;
    logic [UNITS-1:0]          write_hit;
    logic                      read_here;
    logic                      write_here;
    logic [BANK_ADDR_BITS-1:0] read_here_address;
    logic [BANK_ADDR_BITS-1:0] write_here_address;
    logic [BANK_WORD_BITS-1:0] write_here_data;
    logic                      queue_push;
    logic                      queue_pop;
    logic                      write_direct;
    logic [BANK_ADDR_BITS-1:0] head_address;
    logic [BANK_WORD_BITS-1:0] head_data;
    logic [2:0]                queue_count;
    logic [2:0]                queue_count_next;
    logic                      request;
    logic                      write;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [BANK_WORD_BITS-1:0] write_data;
    logic [BANK_WORD_BITS-1:0] load_data;

    // Match requests to this bank
    always_comb begin
      read_here_address = '0;
      write_here_address = '0;
      write_here_data = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        read_hit[unit] = read_valid_q[unit] & (read_bank_q[unit] == 3'(bank));
        write_hit[unit] = write_valid_q[unit] & (write_bank_q[unit] == 3'(bank));
        read_here_address = read_here_address | ({BANK_ADDR_BITS{read_hit[unit]}} & read_address_q[unit]);
        write_here_address = write_here_address | ({BANK_ADDR_BITS{write_hit[unit]}} & write_address_q[unit]);
        write_here_data = write_here_data | ({BANK_WORD_BITS{write_hit[unit]}} & write_word_q[unit]);
      end
    end

    assign read_here = |read_hit;
    assign write_here = |write_hit;

    // Reads first, then the oldest queued write, then a new write
    assign queue_pop = ~read_here & (queue_count != 3'd0);
    assign write_direct = ~read_here & (queue_count == 3'd0) & write_here;
    assign queue_push = write_here & ~write_direct;

    ezhou_write_queue u_queue (
      .clk          (unit_clk),
      .reset        (reset),
      .push         (queue_push),
      .push_address (write_here_address),
      .push_data    (write_here_data),
      .pop          (queue_pop),
      .head_address (head_address),
      .head_data    (head_data),
      .count        (queue_count),
      .count_next   (queue_count_next)
    );

    // A push into a queue of two or more entries could overflow it two
    // cycles later, which is as soon as a newly stalled read takes effect
    assign bank_near_full[bank] = queue_count_next >= 3'd2;
    assign bank_holds_writes[bank] = queue_count != 3'd0;

    // Merge decode, loader and output accesses, which never overlap
    if (bank % 2 == 0) begin : g_even
      assign load_data = load_data_low;
    end else begin : g_odd
      assign load_data = load_data_high;
    end

    assign request = read_here | queue_pop | write_direct | load_request[bank] | output_request;
    assign write = queue_pop | write_direct | load_request[bank];

    assign address = ({BANK_ADDR_BITS{read_here}} & read_here_address)
                   | ({BANK_ADDR_BITS{queue_pop}} & head_address)
                   | ({BANK_ADDR_BITS{write_direct}} & write_here_address)
                   | ({BANK_ADDR_BITS{load_request[bank]}} & load_address)
                   | ({BANK_ADDR_BITS{output_request}} & output_address);

    assign write_data = ({BANK_WORD_BITS{queue_pop}} & head_data)
                      | ({BANK_WORD_BITS{write_direct}} & write_here_data)
                      | ({BANK_WORD_BITS{load_request[bank]}} & load_data);

    ezhou_bank_ram u_bank (
      .clk        (unit_clk),
      .reset      (reset),
      .request    (request),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );

    assign bank_decision[bank] = bank_read_data[bank][SYMBOL_BITS-1:0];
  end

  // Report queue state to the scheduler
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_stall <= 1'b0;
      writes_busy <= 1'b0;
    end else begin
      read_stall <= |bank_near_full;
      // Taken from registers alone, so it lags the queues by one cycle
      writes_busy <= (|bank_holds_writes) | (|write_valid_q) | (|write_valid);
    end
  end

  // Track each read until its word leaves the bank wrapper
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_RETURN_STAGES-2:0], read_valid_q};
    end
  end

  always_ff @(posedge unit_clk) begin
    return_bank <= {return_bank[READ_RETURN_STAGES-2:0], read_bank_q};
  end

  // Register the unit side of the read words
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_read_output
    always_ff @(posedge unit_clk) begin
      if (return_valid[READ_RETURN_STAGES-1][unit]) begin
        read_word[unit] <= bank_read_data[return_bank[READ_RETURN_STAGES-1][unit]];
      end
    end
  end

endmodule
