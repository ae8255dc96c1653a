// Check-node running minima

module ezhou_cnu_minima (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             forward_valid,
  input  logic             forward_first,
  input  logic             forward_last,
  input  logic [4:0]       forward_edge,
  input  logic [1:0]       forward_layer,
  input  logic [14:0][4:0] forward_delta_cost,
  input  logic [3:0]       forward_syndrome,

  output logic [14:0][4:0] capture_cost1,
  output logic [14:0][4:0] capture_edge1,
  output logic [14:0][4:0] capture_cost2,
  output logic [14:0][4:0] capture_edge2,
  output logic [3:0]       capture_syndrome,
  output logic [1:0]       capture_layer,
  output logic             search_start
);

  logic [14:0][4:0] cost1;
  logic [14:0][4:0] edge1;
  logic [14:0][4:0] cost2;
  logic [14:0][4:0] edge2;

  logic [14:0][4:0] next_cost1;
  logic [14:0][4:0] next_edge1;
  logic [14:0][4:0] next_cost2;
  logic [14:0][4:0] next_edge2;

  logic             second_edge;
  logic             row_end;
  logic             loop_clk;
  logic             capture_clk;

  // The second edge of a row sees the sentinel 32 in min2, which every cost beats
  assign second_edge = forward_edge == 5'd1;
  assign row_end = forward_valid & forward_last;

  // Update the minima, the earlier edge wins a tie
  always_comb begin
    for (int delta = 0; delta < 15; delta++) begin
      next_cost1[delta] = cost1[delta];
      next_edge1[delta] = edge1[delta];
      next_cost2[delta] = cost2[delta];
      next_edge2[delta] = edge2[delta];
      if (forward_first) begin
        next_cost1[delta] = forward_delta_cost[delta];
        next_edge1[delta] = forward_edge;
      end else if (forward_delta_cost[delta] < cost1[delta]) begin
        next_cost1[delta] = forward_delta_cost[delta];
        next_edge1[delta] = forward_edge;
        next_cost2[delta] = cost1[delta];
        next_edge2[delta] = edge1[delta];
      end else if (second_edge || forward_delta_cost[delta] < cost2[delta]) begin
        next_cost2[delta] = forward_delta_cost[delta];
        next_edge2[delta] = forward_edge;
      end
    end
  end

  // Minima registers
  ezhou_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (reset | forward_valid),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    cost1 <= next_cost1;
    edge1 <= next_edge1;
    cost2 <= next_cost2;
    edge2 <= next_edge2;
  end

  // Row result, held for the search and the backward read
  ezhou_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reset | row_end),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_cost1 <= next_cost1;
    capture_edge1 <= next_edge1;
    capture_cost2 <= next_cost2;
    capture_edge2 <= next_edge2;
    capture_syndrome <= forward_syndrome;
    capture_layer <= forward_layer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_start <= 1'b0;
    end else begin
      search_start <= row_end;
    end
  end

endmodule
