// Register ring node

module ezhou_ring_node
  import ezhou_ring_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        status_busy,
  output logic        status_error,
  output logic        active,

  output logic        write_valid,
  output ring_write_t write_entry,
  input  logic        write_full,

  input  mirror_t     mirror,
  input  logic        mirror_valid
);

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_WRITE = 2'd1;
  localparam logic [1:0] ACTION_READ = 2'd2;

  logic        stage_valid;
  logic        stage_header;
  logic [31:0] stage_data;
  logic [1:0]  payload_action;
  logic [15:0] packet_address;
  logic        out_valid;
  logic [31:0] out_data;
  logic        dropped;
  logic [COUNT_BITS-1:0] pushed;

  logic [7:0]  header_hop;
  logic [1:0]  header_operation;
  logic [15:0] header_address;
  logic        header_request;
  logic        header_here;
  logic        header_complete;
  logic        take_write;
  logic        take_read;
  logic        register_address;
  logic        payload_write;
  logic        payload_read;
  logic        push;
  logic        not_ready;
  logic [31:0] header_forward;
  logic [31:0] response_header;
  logic [31:0] read_value;
  logic        mirror_error;

  // Frame flits into headers and payloads
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
    end else begin
      stage_valid <= ring_in_valid;
      stage_header <= ring_in_valid & ~(stage_valid & stage_header);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      stage_data <= ring_in_data;
    end
  end

  // Decode the header in the stage
  assign header_hop = stage_data[31:24];
  assign header_operation = stage_data[23:22];
  assign header_address = stage_data[15:0];
  assign header_request = (header_operation == OPERATION_WRITE) | (header_operation == OPERATION_READ);
  assign header_here = header_request & (header_hop == 8'd0);
  assign header_complete = stage_valid & stage_header & ring_in_valid;
  assign take_write = header_complete & header_here & (header_operation == OPERATION_WRITE);
  assign take_read = header_complete & header_here & (header_operation == OPERATION_READ);

  assign header_forward = header_request ? {header_hop - 8'd1, stage_data[23:0]} : stage_data;

  // Remember what the payload gets
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_action <= ACTION_FORWARD;
    end else if (header_complete) begin
      if (take_write) begin
        payload_action <= ACTION_WRITE;
      end else if (take_read) begin
        payload_action <= ACTION_READ;
      end else begin
        payload_action <= ACTION_FORWARD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_complete) begin
      packet_address <= header_address;
    end
  end

  assign payload_write = stage_valid & ~stage_header & (payload_action == ACTION_WRITE);
  assign payload_read = stage_valid & ~stage_header & (payload_action == ACTION_READ);

  // Push writes to the four registers unless the core is in reset
  assign register_address = (packet_address[15:2] == 14'd0);
  assign push = payload_write & register_address & ~core_reset;

  assign write_valid = push;
  assign write_entry.address = packet_address[1:0];
  assign write_entry.clear_errors = stage_data[31];
  assign write_entry.value = stage_data[13:0];

  always_ff @(posedge clk) begin
    if (reset | core_reset) begin
      pushed <= '0;
    end else if (push & ~write_full) begin
      pushed <= pushed + 1'b1;
    end
  end

  // Dropped flag, set by a write that finds the FIFO full
  always_ff @(posedge clk) begin
    if (reset | core_reset) begin
      dropped <= 1'b0;
    end else if (push & write_full) begin
      dropped <= 1'b1;
    end else if (push & (packet_address[1:0] == ADDRESS_CONTROL[1:0]) & stage_data[31]) begin
      dropped <= 1'b0;
    end
  end

  // Answer reads from the mirror
  assign not_ready = ~mirror_valid | core_reset | (pushed != mirror.applied);
  assign mirror_error = mirror.frame_error | mirror.table_refused | dropped;
  assign response_header = {8'd0, OPERATION_RESPONSE, not_ready, 5'd0, header_address};

  always_comb begin
    read_value = '0;
    if (packet_address == ADDRESS_CONTROL) begin
      read_value[0] = mirror.control_enable;
      read_value[13:8] = mirror.control_limit;
    end else if (packet_address == ADDRESS_STATUS) begin
      read_value[0] = mirror.busy;
      read_value[1] = mirror.control_kept;
      read_value[4] = mirror.frame_error;
      read_value[5] = dropped;
      read_value[6] = mirror.table_refused;
      read_value[7] = mirror_error;
      read_value[15:8] = mirror.last_iterations;
      read_value[16] = mirror.last_converged;
      read_value[31:24] = mirror.completed;
    end else if (packet_address == ADDRESS_TABLE_INDEX) begin
      read_value[6:0] = mirror.table_index;
    end else if (packet_address == ADDRESS_TABLE_DATA) begin
      read_value[9:0] = mirror.table_data;
    end
  end

  // Output stage, two cycles behind the input
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (stage_valid & stage_header) begin
      out_valid <= ring_in_valid & ~take_write;
    end else if (stage_valid) begin
      out_valid <= ~payload_write;
    end else begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & stage_header) begin
      out_data <= take_read ? response_header : header_forward;
    end else if (stage_valid) begin
      out_data <= payload_read ? read_value : stage_data;
    end
  end

  // Ports, held low in reset
  assign ring_out_valid = out_valid & ~reset;
  assign ring_out_data = out_data;
  assign status_busy = mirror.busy & ~reset;
  assign status_error = mirror_error & ~reset;

  assign active = stage_valid | out_valid;

endmodule
