// Check-node unit

module ezhou_cnu (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         edge_valid,
  input  logic         row_start,
  input  logic         row_active,
  input  logic         first_iteration,
  input  logic [1:0]   layer,
  input  logic [255:0] old_check_word,
  input  logic [3:0]   coefficient,
  input  logic [63:0]  posterior_word,

  output logic         write_valid,
  output logic [63:0]  write_word,
  output logic         decision_changed,
  output logic         check_valid,
  output logic [255:0] check_word,
  output logic         parity_valid,
  output logic         parity_ok
);

  logic             unit_clk;
  logic             unit_enable;
  logic             old_clk;

  logic             row_accept;
  logic             edge_accept;
  logic             current_row_active;
  logic [4:0]       next_edge;

  logic             input_valid;
  logic             input_first;
  logic             input_last;
  logic [4:0]       input_edge;
  logic [61:0]      input_word;
  logic [3:0]       input_coefficient;

  logic             row_first_iteration;
  logic [1:0]       row_layer;
  logic [14:0][4:0] row_old_cost;
  logic [14:0][4:0] row_old_edge_a;
  logic [14:0][4:0] row_old_edge_b;
  logic [3:0]       row_old_syndrome;

  logic             forward_valid;
  logic             forward_first;
  logic             forward_last;
  logic [4:0]       forward_edge;
  logic [1:0]       forward_layer;
  logic [14:0][4:0] forward_delta_cost;
  logic [3:0]       forward_syndrome;
  logic [109:0]     buffer_data;
  logic             forward_active;

  logic [14:0][4:0] capture_cost1;
  logic [14:0][4:0] capture_edge1;
  logic [14:0][4:0] capture_cost2;
  logic [14:0][4:0] capture_edge2;
  logic [3:0]       capture_syndrome;
  logic [1:0]       capture_layer;
  logic             search_start;

  logic [14:0][4:0] check_cost;
  logic [14:0][4:0] check_edge_a;
  logic [14:0][4:0] check_edge_b;
  logic [3:0]       check_syndrome;
  logic             search_active;

  logic [4:0]       read_index;
  logic [109:0]     read_data;
  logic             backward_active;

  // Run the unit clock only while reset is asserted, an edge arrives or a row is in flight
  assign unit_enable = reset | edge_valid | input_valid | forward_active | search_active | backward_active;

  ezhou_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Drop every edge of an inactive row
  assign row_accept = edge_valid & row_start & row_active;
  assign edge_accept = edge_valid & (row_start ? row_active : current_row_active);
  assign next_edge = row_start ? 5'd0 : input_edge + 5'd1;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      current_row_active <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      if (edge_valid && row_start) begin
        current_row_active <= row_active;
      end
      input_valid <= edge_accept;
    end
  end

  // Input registers
  always_ff @(posedge unit_clk) begin
    if (edge_accept) begin
      input_edge <= next_edge;
      input_first <= row_start;
      input_last <= next_edge == 5'd31;
    end
  end

  always_ff @(posedge unit_clk) begin
    input_word <= posterior_word[61:0];
    input_coefficient <= coefficient;
  end

  always_ff @(posedge unit_clk) begin
    if (row_accept) begin
      row_first_iteration <= first_iteration;
      row_layer <= layer;
    end
  end

  // Old check-sum word, loaded only when a later iteration needs it
  ezhou_clock_gate u_old_gate (
    .clk         (unit_clk),
    .enable      (reset | (row_accept & ~first_iteration)),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    row_old_syndrome <= old_check_word[228:225];
    for (int delta = 0; delta < 15; delta++) begin
      row_old_cost[delta] <= old_check_word[15 * delta +: 5];
      row_old_edge_a[delta] <= old_check_word[15 * delta + 5 +: 5];
      row_old_edge_b[delta] <= old_check_word[15 * delta + 10 +: 5];
    end
  end

  ezhou_cnu_forward u_forward (
    .clk                     (unit_clk),
    .reset                   (reset),
    .input_valid             (input_valid),
    .input_first             (input_first),
    .input_last              (input_last),
    .input_edge              (input_edge),
    .input_word              (input_word),
    .input_coefficient       (input_coefficient),
    .row_first_iteration     (row_first_iteration),
    .row_layer               (row_layer),
    .row_old_cost            (row_old_cost),
    .row_old_edge_a          (row_old_edge_a),
    .row_old_edge_b          (row_old_edge_b),
    .row_old_syndrome        (row_old_syndrome),
    .parity_valid            (parity_valid),
    .parity_ok               (parity_ok),
    .forward_valid           (forward_valid),
    .forward_first           (forward_first),
    .forward_last            (forward_last),
    .forward_edge            (forward_edge),
    .forward_layer           (forward_layer),
    .forward_delta_cost      (forward_delta_cost),
    .forward_syndrome        (forward_syndrome),
    .buffer_data             (buffer_data),
    .active                  (forward_active)
  );

  ezhou_cnu_minima u_minima (
    .clk                (unit_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .forward_valid      (forward_valid),
    .forward_first      (forward_first),
    .forward_last       (forward_last),
    .forward_edge       (forward_edge),
    .forward_layer      (forward_layer),
    .forward_delta_cost (forward_delta_cost),
    .forward_syndrome   (forward_syndrome),
    .capture_cost1      (capture_cost1),
    .capture_edge1      (capture_edge1),
    .capture_cost2      (capture_cost2),
    .capture_edge2      (capture_edge2),
    .capture_syndrome   (capture_syndrome),
    .capture_layer      (capture_layer),
    .search_start       (search_start)
  );

  ezhou_cnu_buffer #(
    .WIDTH (110)
  ) u_buffer (
    .clk          (unit_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (forward_valid),
    .write_index  (forward_edge),
    .write_data   (buffer_data),
    .read_index   (read_index),
    .read_data    (read_data)
  );

  ezhou_cnu_search u_search (
    .clk              (unit_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .search_start     (search_start),
    .capture_cost1    (capture_cost1),
    .capture_edge1    (capture_edge1),
    .capture_cost2    (capture_cost2),
    .capture_edge2    (capture_edge2),
    .capture_syndrome (capture_syndrome),
    .check_cost       (check_cost),
    .check_edge_a     (check_edge_a),
    .check_edge_b     (check_edge_b),
    .check_syndrome   (check_syndrome),
    .active           (search_active)
  );

  ezhou_cnu_backward u_backward (
    .clk              (unit_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .search_start     (search_start),
    .capture_layer    (capture_layer),
    .read_index       (read_index),
    .read_data        (read_data),
    .check_cost       (check_cost),
    .check_edge_a     (check_edge_a),
    .check_edge_b     (check_edge_b),
    .check_syndrome   (check_syndrome),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .decision_changed (decision_changed),
    .check_valid      (check_valid),
    .check_word       (check_word),
    .active           (backward_active)
  );

endmodule
