// Check-sum SRAM simulation model

// Count of SRAM cycles with the macro enabled, over every model instance, so that
// a bench can check that an idle decoder enables no SRAM. Each model file and the
// bench declare it, and the first one read defines it.
`ifndef EZHOU_RAM_ACTIVITY_PKG
`define EZHOU_RAM_ACTIVITY_PKG
package ezhou_ram_activity_pkg;
  longint unsigned enabled_cycles = 0;
endpackage
`endif

module fakeram_256x128 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Write replaces the word, and a read returns the word from before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // Count the cycles in which this macro is enabled
  always @(posedge clk) begin
    if (ce_in) begin
      ezhou_ram_activity_pkg::enabled_cycles++;
    end
  end

endmodule
