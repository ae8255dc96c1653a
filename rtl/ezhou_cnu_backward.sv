// Check-node backward sweep

module ezhou_cnu_backward
  import ezhou_gf16_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             search_start,
  input  logic [1:0]       capture_layer,

  output logic [4:0]       read_index,
  input  logic [109:0]     read_data,

  input  logic [14:0][4:0] check_cost,
  input  logic [14:0][4:0] check_edge_a,
  input  logic [14:0][4:0] check_edge_b,
  input  logic [3:0]       check_syndrome,

  output logic             write_valid,
  output logic [63:0]      write_word,
  output logic             decision_changed,
  output logic             check_valid,
  output logic [255:0]     check_word,

  output logic             active
);

  // Edge data as stored by the forward sweep
  typedef struct packed {
    logic [7:0]       other_decisions;
    logic [3:0]       entry_value;
    logic [3:0]       coefficient;
    logic [3:0]       decision;
    logic [14:0][5:0] delta_cost;
  } edge_data_t;

  // Control carried with every edge
  typedef struct packed {
    logic       first;
    logic [1:0] layer;
  } edge_control_t;

  // Side data needed after the merge
  typedef struct packed {
    logic [7:0] other_decisions;
    logic [3:0] entry_value;
    logic [3:0] decision;
  } edge_side_t;

  logic             reading;
  logic [4:0]       read_count;
  logic             read_now;

  logic             valid_0;
  logic             valid_1;
  logic             valid_2;
  logic             valid_3;
  logic             valid_m;
  logic             valid_c;
  logic             valid_s;
  logic [4:0]       edge_0;
  logic [4:0]       edge_1;
  logic [4:0]       edge_2;
  logic [4:0]       edge_3;
  edge_control_t    control_0;
  edge_control_t    control_1;
  edge_control_t    control_2;
  edge_control_t    control_3;
  edge_data_t       data_0;
  edge_data_t       data_1;
  edge_data_t       data_2;
  edge_data_t       data_3;

  logic [15:0][5:0] new_message;
  logic [15:0][4:0] own_cost;
  logic [15:0][6:0] merged_sum;
  logic [15:0][5:0] merged_cost;
  logic [15:0][3:0] merged_value;
  logic [3:0]       inverse;
  logic [3:0]       value_offset;

  edge_control_t    control_m;
  edge_side_t       side_m;
  logic [15:0][5:0] stage_m_cost;
  logic [15:0][3:0] stage_m_value;

  logic [15:0][15:0] ahead;
  logic [15:0][3:0] rank;

  edge_control_t    control_c;
  edge_side_t       side_c;
  logic [15:0][5:0] stage_c_cost;
  logic [15:0][3:0] stage_c_value;
  logic [15:0][3:0] stage_c_rank;

  logic [4:0][5:0]  slot_cost;
  logic [4:0][3:0]  slot_value;

  edge_control_t    control_s;
  edge_side_t       side_s;
  logic [4:0][5:0]  stage_s_cost;
  logic [4:0][3:0]  stage_s_value;

  logic [4:0][5:0]  relative_cost;

  logic [63:0]      packed_word;
  logic             check_load;
  logic             check_clk;
  logic [228:0]     check_register;

  // Read the row's edges in order, one a cycle
  assign read_now = search_start | reading;
  assign read_index = search_start ? 5'd0 : read_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= read_now && read_index != 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    read_count <= read_index + 5'd1;
  end

  // Wait in a delay line while the search runs
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_0 <= read_now;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    control_0.first <= read_index == 5'd0;
    edge_0 <= read_index;
    control_0.layer <= capture_layer;
    data_0 <= read_data;
    control_1 <= control_0;
    edge_1 <= edge_0;
    data_1 <= data_0;
    control_2 <= control_1;
    edge_2 <= edge_1;
    data_2 <= data_1;
    control_3 <= control_2;
    edge_3 <= edge_2;
    data_3 <= data_2;
  end

  // New check message by delta, one more on the edge's own path
  always_comb begin
    own_cost[0] = 5'd0;
    for (int delta = 1; delta < 16; delta++) begin
      if (edge_3 == check_edge_a[delta - 1] || edge_3 == check_edge_b[delta - 1]) begin
        own_cost[delta] = message_increment(check_cost[delta - 1]);
      end else begin
        own_cost[delta] = check_cost[delta - 1];
      end
    end
  end

  // Add the message to the edge's cost at deviation delta ^ syndrome, saturating at 63
  always_comb begin
    new_message[0] = 6'd0;
    for (int delta = 1; delta < 16; delta++) begin
      new_message[delta] = data_3.delta_cost[delta - 1];
    end
    inverse = gf16_inverse(data_3.coefficient);
    value_offset = gf16_multiply(inverse, data_3.decision ^ check_syndrome);
    for (int delta = 0; delta < 16; delta++) begin
      merged_sum[delta] = {1'b0, new_message[4'(delta) ^ check_syndrome]} + {2'b00, own_cost[delta]};
      merged_cost[delta] = merged_sum[delta][6] ? 6'd63 : merged_sum[delta][5:0];
      merged_value[delta] = value_offset ^ gf16_multiply(inverse, 4'(delta));
    end
  end

  // Stage M registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_m <= 1'b0;
    end else begin
      valid_m <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    control_m <= control_3;
    side_m.other_decisions <= data_3.other_decisions;
    side_m.entry_value <= data_3.entry_value;
    side_m.decision <= data_3.decision;
    stage_m_cost <= merged_cost;
    stage_m_value <= merged_value;
  end

  // Rank every value by cost, then by value
  always_comb begin
    for (int first = 0; first < 16; first++) begin
      ahead[first][first] = 1'b0;
      for (int second = first + 1; second < 16; second++) begin
        ahead[first][second] = {stage_m_cost[first], stage_m_value[first]} < {stage_m_cost[second], stage_m_value[second]};
        ahead[second][first] = !ahead[first][second];
      end
    end
    for (int index = 0; index < 16; index++) begin
      rank[index] = 4'd0;
      for (int other = 0; other < 16; other++) begin
        rank[index] = rank[index] + {3'd0, ahead[other][index]};
      end
    end
  end

  // Stage C registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_m;
    end
  end

  always_ff @(posedge clk) begin
    control_c <= control_m;
    side_c <= side_m;
    stage_c_cost <= stage_m_cost;
    stage_c_value <= stage_m_value;
    stage_c_rank <= rank;
  end

  // Pick the five best into their slots
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      slot_cost[slot] = 6'd0;
      slot_value[slot] = 4'd0;
      for (int index = 0; index < 16; index++) begin
        if (stage_c_rank[index] == 4'(slot)) begin
          slot_cost[slot] = slot_cost[slot] | stage_c_cost[index];
          slot_value[slot] = slot_value[slot] | stage_c_value[index];
        end
      end
    end
  end

  // Stage S registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s <= 1'b0;
    end else begin
      valid_s <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    control_s <= control_c;
    side_s <= side_c;
    stage_s_cost <= slot_cost;
    stage_s_value <= slot_value;
  end

  // Normalize to the best cost
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      relative_cost[slot] = stage_s_cost[slot] - stage_s_cost[0];
    end
  end

  // Pack the posterior word with the new edge decision of this layer
  always_comb begin
    packed_word = 64'd0;
    for (int slot = 0; slot < 5; slot++) begin
      packed_word[10 * slot +: 4] = stage_s_value[slot];
      packed_word[10 * slot + 4 +: 6] = relative_cost[slot];
    end
    case (control_s.layer)
      2'd1: begin
        packed_word[53:50] = side_s.other_decisions[3:0];
        packed_word[57:54] = side_s.decision;
        packed_word[61:58] = side_s.other_decisions[7:4];
      end
      2'd2: begin
        packed_word[53:50] = side_s.other_decisions[3:0];
        packed_word[57:54] = side_s.other_decisions[7:4];
        packed_word[61:58] = side_s.decision;
      end
      default: begin
        packed_word[53:50] = side_s.decision;
        packed_word[57:54] = side_s.other_decisions[3:0];
        packed_word[61:58] = side_s.other_decisions[7:4];
      end
    endcase
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      write_valid <= valid_s;
      check_valid <= check_load;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= packed_word;
    decision_changed <= stage_s_value[0] != side_s.entry_value;
  end

  // Present the check word with the row's first write, held for the whole sweep
  assign check_load = valid_s & control_s.first;

  ezhou_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (reset | check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_register[228:225] <= check_syndrome;
    for (int delta = 0; delta < 15; delta++) begin
      check_register[15 * delta +: 5] <= check_cost[delta];
      check_register[15 * delta + 5 +: 5] <= check_edge_a[delta];
      check_register[15 * delta + 10 +: 5] <= check_edge_b[delta];
    end
  end

  assign check_word = {27'd0, check_register};

  assign active = read_now | valid_0 | valid_1 | valid_2 | valid_3
                | valid_m | valid_c | valid_s
                | write_valid | check_valid;

endmodule
