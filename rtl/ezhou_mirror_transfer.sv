// Status mirror transfer

module ezhou_mirror_transfer
  import ezhou_ring_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_gated_clk,
  input  logic    core_reset,
  input  logic    send,
  input  mirror_t snapshot,
  output logic    accepted,
  output logic    linked,

  input  logic    ring_clk,
  input  logic    ring_gated_clk,
  input  logic    ring_reset,
  output logic    arrival,
  output mirror_t mirror,
  output logic    mirror_valid
);

  logic    request;
  logic    request_in_ring;
  logic    acknowledge;
  logic    acknowledge_in_core;
  mirror_t held;
  mirror_t mirror_reset_value;

  // Launch a snapshot when the previous one has been acknowledged
  assign accepted = send & ~core_reset & (request == acknowledge_in_core);

  always_ff @(posedge core_gated_clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (accepted) begin
      request <= ~request;
    end
  end

  // The held snapshot has no reset, so that a reset never changes it while the ring side samples it.
  always_ff @(posedge core_gated_clk) begin
    if (accepted) begin
      held <= snapshot;
    end
  end

  // Mark the link up once a snapshot sent after reset has been acknowledged. The ring side
  // acknowledges only after its own reset, so by then its FIFO pointer has reached the core.
  always_ff @(posedge core_gated_clk) begin
    if (core_reset) begin
      linked <= 1'b0;
    end else if (request & acknowledge_in_core) begin
      linked <= 1'b1;
    end
  end

  ezhou_sync2 u_request_sync (
    .clk      (ring_clk),
    .async_in (request),
    .sync_out (request_in_ring)
  );

  // Capture on a request toggle
  assign arrival = (request_in_ring != acknowledge);

  always_comb begin
    mirror_reset_value = '0;
    mirror_reset_value.control_limit = 6'(ezhou_pkg::DEFAULT_ITERATION_LIMIT);
  end

  always_ff @(posedge ring_gated_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
      mirror_valid <= 1'b0;
    end else if (arrival) begin
      acknowledge <= request_in_ring;
      mirror_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (ring_reset) begin
      mirror <= mirror_reset_value;
    end else if (arrival) begin
      mirror <= held;
    end
  end

  ezhou_sync2 u_acknowledge_sync (
    .clk      (core_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_in_core)
  );

endmodule
