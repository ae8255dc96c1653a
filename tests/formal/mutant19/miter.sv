// Mutant 19 miter

module miter19 (
  input wire         unit_clk,
  input wire         reset,
  input wire         check_request,
  input wire         check_write,
  input wire [7:0]   check_address,
  input wire         check_unit,
  input wire [255:0] write_data,
  input wire         decode_start,
  input wire [255:0] macro_read_data
);

  wire [511:0] g_old,  m_old;
  wire         g_en,   m_en;
  wire         g_we,   m_we;
  wire [7:0]   g_addr, m_addr;
  wire [255:0] g_wd,   m_wd;
  wire         g_rp,   m_rp;
  wire [255:0] g_rd,   m_rd;
  wire [2:0]   g_rv,   m_rv;
  wire [2:0]   g_ru,   m_ru;

  sched_gold gold (
    .unit_clk                      (unit_clk),
    .reset                         (reset),
    .check_request                 (check_request),
    .check_write                   (check_write),
    .check_address                 (check_address),
    .check_unit                    (check_unit),
    .\u_check_ram.write_data       (write_data),
    .decode_start                  (decode_start),
    .\u_check_ram.macro_read_data  (macro_read_data),
    .old_check_word                (g_old),
    .\u_check_ram.macro_enable     (g_en),
    .\u_check_ram.macro_write      (g_we),
    .\u_check_ram.macro_address    (g_addr),
    .\u_check_ram.macro_write_data (g_wd),
    .\u_check_ram.read_pending     (g_rp),
    .\u_check_ram.read_data        (g_rd),
    .return_valid                  (g_rv),
    .return_unit                   (g_ru)
  );

  sched_gate gate (
    .unit_clk                      (unit_clk),
    .reset                         (reset),
    .check_request                 (check_request),
    .check_write                   (check_write),
    .check_address                 (check_address),
    .check_unit                    (check_unit),
    .\u_check_ram.write_data       (write_data),
    .decode_start                  (decode_start),
    .\u_check_ram.macro_read_data  (macro_read_data),
    .old_check_word                (m_old),
    .\u_check_ram.macro_enable     (m_en),
    .\u_check_ram.macro_write      (m_we),
    .\u_check_ram.macro_address    (m_addr),
    .\u_check_ram.macro_write_data (m_wd),
    .\u_check_ram.read_pending     (m_rp),
    .\u_check_ram.read_data        (m_rd),
    .return_valid                  (m_rv),
    .return_unit                   (m_ru)
  );

  // Registers outside the mutant's fan-out power up alike
  always @* begin
    if ($initstate) begin
      assume (g_en == m_en);
      assume (g_we == m_we);
      assume (g_addr == m_addr);
      assume (g_wd == m_wd);
      assume (g_rv == m_rv);
      assume (g_ru == m_ru);
    end
  end

`ifdef COUPLED
  // The registers in the fan-out power up alike too
  always @* begin
    if ($initstate) begin
      assume (g_rp == m_rp);
      assume (g_rd == m_rd);
      assume (g_old == m_old);
    end
  end
`endif

`ifdef RESET_FIRST
  // Reset is high at the first unit_clk edge
  always @* begin
    if ($initstate) begin
      assume (reset);
    end
  end
`endif

  // Armed after a unit_clk edge with reset high; each half of old_check_word is
  // written after a clear or a load in an armed cycle (ezhou_scheduler.sv, g_old_word)
  reg       armed = 1'b0;
  reg [1:0] written = 2'b00;

  always @(posedge unit_clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
    if (armed & (decode_start | (g_rv[2] & ~g_ru[2]))) begin
      written[0] <= 1'b1;
    end
    if (armed & (decode_start | (g_rv[2] & g_ru[2]))) begin
      written[1] <= 1'b1;
    end
  end

  always @* begin
    // The macros' inputs and the other registers outside the fan-out
    assert (g_en == m_en);
    assert (g_we == m_we);
    assert (g_addr == m_addr);
    assert (g_wd == m_wd);
    assert (g_rv == m_rv);
    assert (g_ru == m_ru);

    // What the old-word registers take
    if (armed & g_rv[2]) begin
      assert (g_rd == m_rd);
    end

    // The old-word registers from their first write after reset
    if (written[0]) begin
      assert (g_old[255:0] == m_old[255:0]);
    end
    if (written[1]) begin
      assert (g_old[511:256] == m_old[511:256]);
    end

`ifdef ALWAYS
    assert (g_old == m_old);
`endif
  end

`ifdef REACH
  // The mutant makes the two read data registers differ, and an old-word register
  // takes a word after they have differed: the proof is about reachable cases
  reg differed = 1'b0;
  always @(posedge unit_clk) begin
    if (g_rd != m_rd) begin
      differed <= 1'b1;
    end
  end

  always @* begin
    cover (g_rd != m_rd);
    cover (differed & g_rv[2] & ~decode_start);
  end
`endif

endmodule
