// Check-node unit testbench

module tb_cnu;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_ROWS = 4000;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         edge_valid;
  logic         row_start;
  logic         row_active;
  logic         first_iteration;
  logic [1:0]   layer;
  logic [255:0] old_check_word;
  logic [3:0]   coefficient;
  logic [63:0]  posterior_word;
  logic         write_valid;
  logic [63:0]  write_word;
  logic         decision_changed;
  logic         check_valid;
  logic [255:0] check_word;
  logic         parity_valid;
  logic         parity_ok;

  logic [331:0] stimulus [MAX_CYCLES];
  logic [319:0] rows [MAX_ROWS];
  logic [64:0]  writes [MAX_ROWS * 32];

  int cycles;
  int row_count;
  int cycle;
  int errors;
  int write_row;
  int check_row;
  int parity_row;
  int checked_writes;
  int checked_holds;
  int expected_writes;
  int cut_rows;
  int last_cycle [MAX_ROWS];
  int cut_cycle [MAX_ROWS];
  int check_seen [MAX_ROWS];
  int parity_seen [MAX_ROWS];

  ezhou_cnu dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .row_start        (row_start),
    .row_active       (row_active),
    .first_iteration  (first_iteration),
    .layer            (layer),
    .old_check_word   (old_check_word),
    .coefficient      (coefficient),
    .posterior_word   (posterior_word),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .decision_changed (decision_changed),
    .check_valid      (check_valid),
    .check_word       (check_word),
    .parity_valid     (parity_valid),
    .parity_ok        (parity_ok)
  );

  // Report a mismatch and count it
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("tb_cnu: cycle %0d: %s", cycle, message);
    end
  endtask

  // Check the write port against the row whose sweep covers this cycle. A reset ends the
  // sweeps in flight, so a row owns no write from its cut cycle on.
  task automatic check_write();
    int offset;
    logic [64:0] expected;
    while (write_row < row_count && (cycle > last_cycle[write_row] + 47 || cycle >= cut_cycle[write_row])) begin
      write_row = write_row + 1;
    end
    offset = -1;
    if (write_row < row_count) begin
      offset = cycle - last_cycle[write_row] - 16;
    end
    if (offset >= 0 && offset < 32) begin
      expected = writes[write_row * 32 + offset];
      if (write_valid !== 1'b1) begin
        fail($sformatf("row %0d edge %0d: write_valid missing", write_row, offset));
      end else if (write_word !== expected[63:0] || decision_changed !== expected[64]) begin
        fail($sformatf("row %0d edge %0d: word %016h changed %b, expected %016h changed %b",
                       write_row, offset, write_word, decision_changed, expected[63:0], expected[64]));
      end
      checked_writes = checked_writes + 1;
    end else if (write_valid !== 1'b0) begin
      fail("write_valid outside a write window");
    end
  endtask

  // Check the check word pulse and its hold window
  task automatic check_check_word();
    while (check_row < row_count && cycle >= cut_cycle[check_row]) begin
      check_row = check_row + 1;
    end
    if (check_valid === 1'b1) begin
      if (check_row >= row_count) begin
        fail("check_valid without an active row");
      end else if (cycle <= last_cycle[check_row] || cycle > last_cycle[check_row] + 16) begin
        fail($sformatf("row %0d: check_valid at A+%0d", check_row, cycle - last_cycle[check_row]));
        check_seen[check_row] = cycle;
        check_row = check_row + 1;
      end else begin
        check_seen[check_row] = cycle;
        check_row = check_row + 1;
      end
    end else if (check_valid !== 1'b0) begin
      fail("check_valid unknown");
    end
    if (check_row < row_count && check_seen[check_row] == 0 && cycle == last_cycle[check_row] + 17) begin
      fail($sformatf("row %0d: no check_valid by A+16", check_row));
    end
    for (int row = (check_row > 2 ? check_row - 2 : 0); row < check_row; row++) begin
      if (check_seen[row] > 0 && cycle >= check_seen[row] && cycle <= last_cycle[row] + 47 && cycle < cut_cycle[row]) begin
        if (check_word !== rows[row][255:0]) begin
          fail($sformatf("row %0d: check word %064h, expected %064h", row, check_word, rows[row][255:0]));
        end
        checked_holds = checked_holds + 1;
      end
    end
  endtask

  // Check the parity pulse of each active row
  task automatic check_parity();
    while (parity_row < row_count && cycle >= cut_cycle[parity_row]) begin
      parity_row = parity_row + 1;
    end
    if (parity_valid === 1'b1) begin
      if (parity_row >= row_count) begin
        fail("parity_valid without an active row");
      end else begin
        if (cycle <= last_cycle[parity_row] || cycle > last_cycle[parity_row] + 16) begin
          fail($sformatf("row %0d: parity_valid at A+%0d", parity_row, cycle - last_cycle[parity_row]));
        end
        if (parity_ok !== rows[parity_row][256]) begin
          fail($sformatf("row %0d: parity_ok %b, expected %b", parity_row, parity_ok, rows[parity_row][256]));
        end
        parity_seen[parity_row] = cycle;
        parity_row = parity_row + 1;
      end
    end else if (parity_valid !== 1'b0) begin
      fail("parity_valid unknown");
    end
    if (parity_row < row_count && parity_seen[parity_row] == 0 && cycle == last_cycle[parity_row] + 17) begin
      fail($sformatf("row %0d: no parity_valid by A+16", parity_row));
    end
  endtask

  // Every valid output must be known from the first cycle after the first reset
  task automatic check_known();
    if ($isunknown(write_valid)) begin
      fail("write_valid unknown after reset");
    end
    if ($isunknown(check_valid)) begin
      fail("check_valid unknown after reset");
    end
    if ($isunknown(parity_valid)) begin
      fail("parity_valid unknown after reset");
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "cases";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 0;
    end
    if (!$value$plusargs("rows=%d", row_count)) begin
      row_count = 0;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    if (row_count > 0) begin
      $readmemh({folder, "/rows.hex"}, rows, 0, row_count - 1);
      $readmemh({folder, "/writes.hex"}, writes, 0, row_count * 32 - 1);
    end
    // Count the writes that come before each row's cut
    expected_writes = 0;
    cut_rows = 0;
    for (int row = 0; row < row_count; row++) begin
      last_cycle[row] = int'(rows[row][287:257]);
      cut_cycle[row] = int'(rows[row][319:288]);
      check_seen[row] = 0;
      parity_seen[row] = 0;
      for (int offset = 0; offset < 32; offset++) begin
        if (last_cycle[row] + 16 + offset < cut_cycle[row]) begin
          expected_writes = expected_writes + 1;
        end
      end
      if (cut_cycle[row] <= last_cycle[row] + 47) begin
        cut_rows = cut_rows + 1;
      end
    end
    $display("tb_cnu: %0d cycles, %0d active rows, %0d of them cut by a reset", cycles, row_count, cut_rows);

    errors = 0;
    write_row = 0;
    check_row = 0;
    parity_row = 0;
    checked_writes = 0;
    checked_holds = 0;
    scan_en = 1'b0;

    // Apply one stimulus line a cycle and check the outputs of that cycle
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      {reset, edge_valid, row_start, row_active, first_iteration, layer, coefficient,
       posterior_word, old_check_word} = stimulus[cycle][330:0];
      if (cycle > 0) begin
        check_known();
      end
      if (cycle > 8) begin
        check_write();
        check_check_word();
        check_parity();
      end
      if (cycle % 1000 == 0) begin
        $display("tb_cnu: cycle %0d, %0d writes checked, %0d errors", cycle, checked_writes, errors);
      end
    end

    if (check_row != row_count || parity_row != row_count) begin
      fail($sformatf("%0d check words and %0d parity results for %0d rows", check_row, parity_row, row_count));
    end
    if (checked_writes != expected_writes) begin
      fail($sformatf("%0d writes checked, expected %0d", checked_writes, expected_writes));
    end
    $display("tb_cnu: %0d writes, %0d check-word cycles, %0d parity results checked", checked_writes, checked_holds, parity_row);
    if (errors == 0) begin
      $display("tb_cnu: PASS");
    end else begin
      $error("tb_cnu: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
