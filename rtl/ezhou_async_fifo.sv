// Ring write FIFO

module ezhou_async_fifo #(
  parameter int WIDTH = 17
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [WIDTH-1:0] entries [4];

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] read_gray_in_write;

  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_in_read;

  logic push;
  logic pop;

  // Write side
  assign write_full = (write_gray == {~read_gray_in_write[2:1], read_gray_in_write[0]});
  assign push = write_valid & ~write_full & ~write_reset;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entries[write_binary[1:0]] <= write_data;
    end
  end

  // Read side
  assign read_empty = (read_gray == write_gray_in_read);
  assign pop = read_pop & ~read_empty & ~read_reset;
  assign read_binary_next = read_binary + 3'd1;
  assign read_data = entries[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pointer_sync
    ezhou_sync2 u_write_gray_sync (
      .clk      (read_clk),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_in_read[bit_index])
    );

    ezhou_sync2 u_read_gray_sync (
      .clk      (write_clk),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_in_write[bit_index])
    );
  end

endmodule
