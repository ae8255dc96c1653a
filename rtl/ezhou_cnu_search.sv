// Check-node deviation search

module ezhou_cnu_search (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             search_start,
  input  logic [14:0][4:0] capture_cost1,
  input  logic [14:0][4:0] capture_edge1,
  input  logic [14:0][4:0] capture_cost2,
  input  logic [14:0][4:0] capture_edge2,
  input  logic [3:0]       capture_syndrome,

  output logic [14:0][4:0] check_cost,
  output logic [14:0][4:0] check_edge_a,
  output logic [14:0][4:0] check_edge_b,
  output logic [3:0]       check_syndrome,

  output logic             active
);

  typedef logic [15:0][6:0][3:0] pair_table_t;

  // List the lower deviation of every pair, in increasing order for each delta
  function automatic pair_table_t pair_table();
    pair_table_t table_value;
    int count;
    table_value = '0;
    for (int delta = 1; delta < 16; delta++) begin
      count = 0;
      for (int low = 1; low < 16; low++) begin
        if (low < (low ^ delta)) begin
          table_value[delta][count] = 4'(low);
          count = count + 1;
        end
      end
    end
    return table_value;
  endfunction

  localparam pair_table_t PAIR_LOW = pair_table();

  logic             stage_b;
  logic             stage_c;
  logic             stage_d;
  logic             search_clk;
  logic             result_clk;

  logic [14:0][4:0] gap;
  logic [14:0][6:0] pair_same;
  logic [14:0][6:0] pair_second;
  logic [14:0][6:0] stage_a_second;

  logic [14:0][6:0][4:0] low_cost;
  logic [14:0][6:0][4:0] high_cost;
  logic [14:0][6:0][5:0] pair_sum;

  logic [14:0][7:0][5:0] candidate;
  logic [14:0][3:0][5:0] pair_best;
  logic [14:0][3:0]      pair_pick;
  logic [14:0][3:0][5:0] stage_b_best;
  logic [14:0][3:0]      stage_b_pick;
  logic [14:0][1:0][5:0] half_best;
  logic [14:0][1:0][1:0] half_pick;
  logic [14:0][1:0][5:0] stage_c_best;
  logic [14:0][1:0][1:0] stage_c_pick;

  logic [14:0][5:0] best;
  logic [14:0][2:0] winner;
  logic [14:0][4:0] result_cost;
  logic [14:0][4:0] result_edge_a;
  logic [14:0][4:0] result_edge_b;

  // Step through the four stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_b <= 1'b0;
      stage_c <= 1'b0;
      stage_d <= 1'b0;
    end else begin
      stage_b <= search_start;
      stage_c <= stage_b;
      stage_d <= stage_c;
    end
  end

  assign active = search_start | stage_b | stage_c | stage_d;

  // The search registers only work while a search is running
  ezhou_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (reset | search_start | stage_b | stage_c),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Stage A: on a shared edge, take the second minimum of the deviation with the smaller gap
  always_comb begin
    for (int delta = 0; delta < 15; delta++) begin
      gap[delta] = capture_cost2[delta] - capture_cost1[delta];
    end
    for (int delta = 1; delta < 16; delta++) begin
      for (int position = 0; position < 7; position++) begin
        pair_second[delta - 1][position] = gap[PAIR_LOW[delta][position] - 1] < gap[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    stage_a_second <= pair_second;
  end

  // Stage B: pair sums less one, then the first compare and select, the earlier candidate winning a tie
  always_comb begin
    for (int delta = 1; delta < 16; delta++) begin
      for (int position = 0; position < 7; position++) begin
        pair_same[delta - 1][position] = capture_edge1[PAIR_LOW[delta][position] - 1] == capture_edge1[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
        if (pair_same[delta - 1][position] && stage_a_second[delta - 1][position]) begin
          low_cost[delta - 1][position] = capture_cost2[PAIR_LOW[delta][position] - 1];
        end else begin
          low_cost[delta - 1][position] = capture_cost1[PAIR_LOW[delta][position] - 1];
        end
        if (pair_same[delta - 1][position] && !stage_a_second[delta - 1][position]) begin
          high_cost[delta - 1][position] = capture_cost2[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
        end else begin
          high_cost[delta - 1][position] = capture_cost1[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
        end
        pair_sum[delta - 1][position] = {1'b0, low_cost[delta - 1][position]} + {1'b0, high_cost[delta - 1][position]} + 6'd1;
      end
    end
    for (int delta = 0; delta < 15; delta++) begin
      candidate[delta][0] = {1'b0, capture_cost1[delta]};
      for (int position = 0; position < 7; position++) begin
        candidate[delta][position + 1] = pair_sum[delta][position];
      end
      for (int pair = 0; pair < 4; pair++) begin
        pair_pick[delta][pair] = candidate[delta][2 * pair + 1] < candidate[delta][2 * pair];
        pair_best[delta][pair] = pair_pick[delta][pair] ? candidate[delta][2 * pair + 1] : candidate[delta][2 * pair];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    stage_b_best <= pair_best;
    stage_b_pick <= pair_pick;
  end

  // Stage C: second compare and select
  always_comb begin
    for (int delta = 0; delta < 15; delta++) begin
      for (int half = 0; half < 2; half++) begin
        if (stage_b_best[delta][2 * half + 1] < stage_b_best[delta][2 * half]) begin
          half_best[delta][half] = stage_b_best[delta][2 * half + 1];
          half_pick[delta][half] = {1'b1, stage_b_pick[delta][2 * half + 1]};
        end else begin
          half_best[delta][half] = stage_b_best[delta][2 * half];
          half_pick[delta][half] = {1'b0, stage_b_pick[delta][2 * half]};
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    stage_c_best <= half_best;
    stage_c_pick <= half_pick;
  end

  // Stage D: last compare, saturated cost and the edges of the winner
  always_comb begin
    for (int delta = 1; delta < 16; delta++) begin
      if (stage_c_best[delta - 1][1] < stage_c_best[delta - 1][0]) begin
        best[delta - 1] = stage_c_best[delta - 1][1];
        winner[delta - 1] = {1'b1, stage_c_pick[delta - 1][1]};
      end else begin
        best[delta - 1] = stage_c_best[delta - 1][0];
        winner[delta - 1] = {1'b0, stage_c_pick[delta - 1][0]};
      end
      if (best[delta - 1] >= 6'd31) begin
        result_cost[delta - 1] = 5'd31;
      end else begin
        result_cost[delta - 1] = best[delta - 1][4:0] + 5'd1;
      end
      result_edge_a[delta - 1] = capture_edge1[delta - 1];
      result_edge_b[delta - 1] = capture_edge1[delta - 1];
      for (int position = 0; position < 7; position++) begin
        if (winner[delta - 1] == 3'(position + 1)) begin
          if (pair_same[delta - 1][position] && stage_a_second[delta - 1][position]) begin
            result_edge_a[delta - 1] = capture_edge2[PAIR_LOW[delta][position] - 1];
          end else begin
            result_edge_a[delta - 1] = capture_edge1[PAIR_LOW[delta][position] - 1];
          end
          if (pair_same[delta - 1][position] && !stage_a_second[delta - 1][position]) begin
            result_edge_b[delta - 1] = capture_edge2[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
          end else begin
            result_edge_b[delta - 1] = capture_edge1[(PAIR_LOW[delta][position] ^ 4'(delta)) - 1];
          end
        end
      end
    end
  end

  // Result registers, held until the next row's search ends
  ezhou_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | stage_d),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    check_cost <= result_cost;
    check_edge_a <= result_edge_a;
    check_edge_b <= result_edge_b;
    check_syndrome <= capture_syndrome;
  end

endmodule
