// Check-node edge buffer

module ezhou_cnu_buffer #(
  parameter int WIDTH = 110
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             write_enable,
  input  logic [4:0]       write_index,
  input  logic [WIDTH-1:0] write_data,

  input  logic [4:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [31:0][WIDTH-1:0] entry;

  // One gated clock per entry, so a write needs no hold multiplexer
  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ezhou_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write_enable && write_index == 5'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  assign read_data = entry[read_index];

endmodule
