// Posterior bank wrapper

module ezhou_bank_ram
  import ezhou_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      request,
  input  logic                      write,
  input  logic [BANK_ADDR_BITS-1:0] address,
  input  logic [BANK_WORD_BITS-1:0] write_data,
  output logic [BANK_WORD_BITS-1:0] read_data
);

  logic                      macro_enable;
  logic                      macro_write;
  logic [BANK_ADDR_BITS-1:0] macro_address;
  logic [BANK_WORD_BITS-1:0] macro_write_data;
  logic [BANK_WORD_BITS-1:0] macro_read_data;
  logic                      read_pending;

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

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Capture read data only after a read, so that an idle macro output never propagates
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
