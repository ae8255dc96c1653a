// Check-sum memory wrapper

module ezhou_check_ram
  import ezhou_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       request,
  input  logic                       write,
  input  logic [CHECK_ADDR_BITS-1:0] address,
  input  logic [CHECK_WORD_BITS-1:0] write_data,
  output logic [CHECK_WORD_BITS-1:0] read_data
);

  localparam int HALF_BITS = CHECK_WORD_BITS / 2;

  logic                       macro_enable;
  logic                       macro_write;
  logic [CHECK_ADDR_BITS-1:0] macro_address;
  logic [CHECK_WORD_BITS-1:0] macro_write_data;
  logic [CHECK_WORD_BITS-1:0] macro_read_data;
  logic                       read_pending;

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= request;
      macro_write <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      macro_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (request & write) begin
      macro_write_data <= write_data;
    end
  end

  // Low half of the word
  fakeram_256x128 u_macro_low (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data[HALF_BITS-1:0]),
    .rd_out  (macro_read_data[HALF_BITS-1:0])
  );

  // High half of the word
  fakeram_256x128 u_macro_high (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data[CHECK_WORD_BITS-1:HALF_BITS]),
    .rd_out  (macro_read_data[CHECK_WORD_BITS-1:HALF_BITS])
  );

  // Capture read data only after a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
