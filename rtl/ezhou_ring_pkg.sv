// Register ring definitions

package ezhou_ring_pkg;

  // Header operations
  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ = 2'b10;
  localparam logic [1:0] OPERATION_RESPONSE = 2'b11;

  // Register addresses
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_TABLE_INDEX = 16'h0002;
  localparam logic [15:0] ADDRESS_TABLE_DATA = 16'h0003;

  // Width of the pushed and applied write counts
  localparam int COUNT_BITS = 5;

  // Ring write as it crosses the FIFO
  typedef struct packed {
    logic [1:0]  address;
    logic        clear_errors;
    logic [13:0] value;
  } ring_write_t;

  // Core registers as the ring node sees them
  typedef struct packed {
    logic                  control_enable;
    logic [5:0]            control_limit;
    logic                  control_kept;
    logic                  busy;
    logic                  frame_error;
    logic                  table_refused;
    logic [7:0]            last_iterations;
    logic                  last_converged;
    logic [7:0]            completed;
    logic [6:0]            table_index;
    logic [9:0]            table_data;
    logic [COUNT_BITS-1:0] applied;
  } mirror_t;

endpackage
