// Check-node forward sweep

module ezhou_cnu_forward
  import ezhou_gf16_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             input_valid,
  input  logic             input_first,
  input  logic             input_last,
  input  logic [4:0]       input_edge,
  input  logic [61:0]      input_word,
  input  logic [3:0]       input_coefficient,

  input  logic             row_first_iteration,
  input  logic [1:0]       row_layer,
  input  logic [14:0][4:0] row_old_cost,
  input  logic [14:0][4:0] row_old_edge_a,
  input  logic [14:0][4:0] row_old_edge_b,
  input  logic [3:0]       row_old_syndrome,

  output logic             parity_valid,
  output logic             parity_ok,

  output logic             forward_valid,
  output logic             forward_first,
  output logic             forward_last,
  output logic [4:0]       forward_edge,
  output logic [1:0]       forward_layer,
  output logic [14:0][4:0] forward_delta_cost,
  output logic [3:0]       forward_syndrome,
  output logic [109:0]     buffer_data,

  output logic             active
);

  // Side data carried with every edge
  typedef struct packed {
    logic       first;
    logic       last;
    logic [4:0] edge_index;
    logic [1:0] layer;
    logic [3:0] coefficient;
    logic [7:0] other_decisions;
    logic [3:0] entry_value;
  } edge_side_t;

  logic [4:0][3:0]  entry_value;
  logic [4:0][5:0]  entry_cost;
  logic [4:0][3:0]  mapped_value;
  logic [15:0][6:0] symbol_cost;
  logic [15:0][4:0] old_message;
  logic [3:0]       old_decision;
  logic [3:0]       message_offset;
  logic [7:0]       other_decisions;
  logic [3:0]       parity_sum;
  logic [3:0]       parity_next;
  edge_side_t       input_side;

  logic             stage0_valid;
  edge_side_t       stage0_side;
  logic [4:0][3:0]  stage0_value;
  logic [4:0][5:0]  stage0_entry_cost;
  logic [15:0][4:0] stage0_message;
  logic [3:0]       stage0_offset;

  logic             stage1_valid;
  edge_side_t       stage1_side;
  logic [15:0][6:0] stage1_cost;
  logic [15:0][4:0] stage1_message;
  logic [3:0]       stage1_offset;

  logic [15:0][4:0] shifted_message;
  logic [15:0][6:0] difference;

  logic             stage2_valid;
  edge_side_t       stage2_side;
  logic [15:0][6:0] stage2_difference;

  logic [7:0][6:0]  pair_minimum;
  logic [7:0]       pair_index;
  logic [3:0][6:0]  quad_minimum;
  logic [3:0][1:0]  quad_index;

  logic             stage3_valid;
  edge_side_t       stage3_side;
  logic [15:0][6:0] stage3_difference;
  logic [3:0][6:0]  stage3_minimum;
  logic [3:0][1:0]  stage3_index;

  logic [1:0][6:0]  half_minimum;
  logic [1:0][2:0]  half_index;
  logic [6:0]       row_minimum;
  logic [3:0]       minimum_index;

  logic             stage4_valid;
  edge_side_t       stage4_side;
  logic [15:0][6:0] stage4_difference;
  logic [6:0]       stage4_minimum;
  logic [3:0]       stage4_decision;

  logic [15:0][6:0] excess;
  logic [15:0][5:0] extrinsic;
  logic [14:0][5:0] delta_extrinsic;
  logic [14:0][4:0] delta_cost;

  logic             stage5_valid;
  logic             stage5_first;
  logic             stage5_last;
  logic [4:0]       stage5_edge;
  logic [1:0]       stage5_layer;

  // Split the list
  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      entry_value[entry] = input_word[10 * entry +: 4];
      entry_cost[entry] = input_word[10 * entry + 4 +: 6];
      mapped_value[entry] = gf16_multiply(input_coefficient, entry_value[entry]);
    end
  end


  // Pick the edge decisions of this layer and of the other two
  always_comb begin
    case (row_layer)
      2'd1: begin
        old_decision = input_word[57:54];
        other_decisions = {input_word[61:58], input_word[53:50]};
      end
      2'd2: begin
        old_decision = input_word[61:58];
        other_decisions = {input_word[57:54], input_word[53:50]};
      end
      default: begin
        old_decision = input_word[53:50];
        other_decisions = {input_word[61:58], input_word[57:54]};
      end
    endcase
  end

  // Rebuild the old check message in the delta domain
  always_comb begin
    old_message = '0;
    for (int delta = 1; delta < 16; delta++) begin
      if (!row_first_iteration) begin
        if (input_edge == row_old_edge_a[delta - 1] || input_edge == row_old_edge_b[delta - 1]) begin
          old_message[delta] = message_increment(row_old_cost[delta - 1]);
        end else begin
          old_message[delta] = row_old_cost[delta - 1];
        end
      end
    end
  end

  // The old message of value y sits at delta y ^ offset
  assign message_offset = row_first_iteration ? 4'd0 : row_old_syndrome ^ old_decision;

  assign input_side.first = input_first;
  assign input_side.last = input_last;
  assign input_side.edge_index = input_edge;
  assign input_side.layer = row_layer;
  assign input_side.coefficient = input_coefficient;
  assign input_side.other_decisions = other_decisions;
  assign input_side.entry_value = entry_value[0];

  // Accumulate the posterior parity
  assign parity_next = (input_first ? 4'd0 : parity_sum) ^ mapped_value[0];

  always_ff @(posedge clk) begin
    if (input_valid) begin
      parity_sum <= parity_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && input_last) begin
      parity_ok <= parity_next == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_valid <= 1'b0;
    end else begin
      parity_valid <= input_valid && input_last;
    end
  end

  // Stage 0 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_side <= input_side;
    stage0_value <= mapped_value;
    stage0_entry_cost <= entry_cost;
    stage0_message <= old_message;
    stage0_offset <= message_offset;
  end

  // Expand the list in the coefficient domain, first entry of a value wins
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      symbol_cost[value] = {1'b0, stage0_entry_cost[4]} + 7'd1;
      for (int entry = 4; entry >= 0; entry--) begin
        if (stage0_value[entry] == 4'(value)) begin
          symbol_cost[value] = {1'b0, stage0_entry_cost[entry]};
        end
      end
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_side <= stage0_side;
    stage1_cost <= symbol_cost;
    stage1_message <= stage0_message;
    stage1_offset <= stage0_offset;
  end

  // Subtract the old message, biased by 32 to stay unsigned
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      shifted_message[value] = stage1_message[4'(value) ^ stage1_offset];
      difference[value] = stage1_cost[value] + 7'd32 - {2'b00, shifted_message[value]};
    end
  end

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_side <= stage1_side;
    stage2_difference <= difference;
  end

  // Reduce sixteen values to four, the lower index wins a tie
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_index[pair] = stage2_difference[2 * pair + 1] < stage2_difference[2 * pair];
      pair_minimum[pair] = pair_index[pair] ? stage2_difference[2 * pair + 1] : stage2_difference[2 * pair];
    end
    for (int quad = 0; quad < 4; quad++) begin
      if (pair_minimum[2 * quad + 1] < pair_minimum[2 * quad]) begin
        quad_minimum[quad] = pair_minimum[2 * quad + 1];
        quad_index[quad] = {1'b1, pair_index[2 * quad + 1]};
      end else begin
        quad_minimum[quad] = pair_minimum[2 * quad];
        quad_index[quad] = {1'b0, pair_index[2 * quad]};
      end
    end
  end

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_side <= stage2_side;
    stage3_difference <= stage2_difference;
    stage3_minimum <= quad_minimum;
    stage3_index <= quad_index;
  end

  // Reduce four values to the minimum and its first index
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (stage3_minimum[2 * half + 1] < stage3_minimum[2 * half]) begin
        half_minimum[half] = stage3_minimum[2 * half + 1];
        half_index[half] = {1'b1, stage3_index[2 * half + 1]};
      end else begin
        half_minimum[half] = stage3_minimum[2 * half];
        half_index[half] = {1'b0, stage3_index[2 * half]};
      end
    end
    if (half_minimum[1] < half_minimum[0]) begin
      row_minimum = half_minimum[1];
      minimum_index = {1'b1, half_index[1]};
    end else begin
      row_minimum = half_minimum[0];
      minimum_index = {1'b0, half_index[0]};
    end
  end

  // Stage 4 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_side <= stage3_side;
    stage4_difference <= stage3_difference;
    stage4_minimum <= row_minimum;
    stage4_decision <= minimum_index;
  end

  // Normalize, saturate at 63 and move to the delta domain
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      excess[value] = stage4_difference[value] - stage4_minimum;
      extrinsic[value] = (excess[value] > 7'd63) ? 6'd63 : excess[value][5:0];
    end
    for (int delta = 1; delta < 16; delta++) begin
      delta_extrinsic[delta - 1] = extrinsic[4'(delta) ^ stage4_decision];
    end
  end

  // Saturate again at 31 for the message cost of the minima
  always_comb begin
    for (int delta = 0; delta < 15; delta++) begin
      delta_cost[delta] = delta_extrinsic[delta][5] ? 5'd31 : delta_extrinsic[delta][4:0];
    end
  end

  // Stage 5 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_first <= stage4_side.first;
    stage5_last <= stage4_side.last;
    stage5_edge <= stage4_side.edge_index;
    stage5_layer <= stage4_side.layer;
    forward_delta_cost <= delta_cost;
  end

  // Accumulate the row syndrome here, so the minima need no copy of the hard decision
  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      forward_syndrome <= (stage4_side.first ? 4'd0 : forward_syndrome) ^ stage4_decision;
    end
  end

  // Register the edge buffer's data apart from the minima inputs. No bit of it equals a minima input,
  // so synthesis cannot merge the two and hang all 32 entries on the minima loop.
  always_ff @(posedge clk) begin
    buffer_data <= {stage4_side.other_decisions, stage4_side.entry_value, stage4_side.coefficient, stage4_decision, delta_extrinsic};
  end

  assign forward_valid = stage5_valid;
  assign forward_first = stage5_first;
  assign forward_last = stage5_last;
  assign forward_edge = stage5_edge;
  assign forward_layer = stage5_layer;

  assign active = stage0_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | parity_valid;

endmodule
