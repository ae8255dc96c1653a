// Reset synchronizer

module ezhou_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic reset
);

  logic synced_rst_n;

  ezhou_sync2 u_sync (
    .clk      (clk),
    .async_in (raw_rst_n),
    .sync_out (synced_rst_n)
  );

  // Register the synchronized level so that the reset tree starts at a flop
  always_ff @(posedge clk) begin
    reset <= ~synced_rst_n;
  end

endmodule
