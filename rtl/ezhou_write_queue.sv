// Posted-write queue

module ezhou_write_queue
  import ezhou_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      push,
  input  logic [BANK_ADDR_BITS-1:0] push_address,
  input  logic [BANK_WORD_BITS-1:0] push_data,
  input  logic                      pop,
  output logic [BANK_ADDR_BITS-1:0] head_address,
  output logic [BANK_WORD_BITS-1:0] head_data,
  output logic [2:0]                count,
  output logic [2:0]                count_next
);

  logic [DEPTH-1:0][BANK_ADDR_BITS-1:0] entry_address;
  logic [DEPTH-1:0][BANK_WORD_BITS-1:0] entry_data;

  // Keep the oldest entry in slot 0 so that the bank sees no read pointer mux
  assign head_address = entry_address[0];
  assign head_data = entry_data[0];

  // Count entries
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 3'd1;
    end
    if (pop & ~push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Shift on a pop and place a push behind the last remaining entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                      take_push;
    logic                      take_next;
    logic [BANK_ADDR_BITS-1:0] next_address;
    logic [BANK_WORD_BITS-1:0] next_data;

    assign take_push = push & (pop ? (count == 3'(slot + 1)) : (count == 3'(slot)));

    if (slot < DEPTH - 1) begin : g_inner
      assign take_next = pop;
      assign next_address = entry_address[slot+1];
      assign next_data = entry_data[slot+1];
    end else begin : g_last
      assign take_next = 1'b0;
      assign next_address = '0;
      assign next_data = '0;
    end

    always_ff @(posedge clk) begin
      if (take_push) begin
        entry_address[slot] <= push_address;
        entry_data[slot] <= push_data;
      end else if (take_next) begin
        entry_address[slot] <= next_address;
        entry_data[slot] <= next_data;
      end
    end
  end

endmodule
