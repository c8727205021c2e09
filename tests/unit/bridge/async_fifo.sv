// Behavioural stand-in for the dual-clock FIFO, with its ports and both of its reset modes. Each side sees the
// other side's pointer two of its own edges late. In the shared mode either reset empties both sides at once.
// With SEPARATE_RESETS each side hears of the other side's reset through flops of its own clock, as the RTL
// does: the read side shows no word from the fourth read edge after a write reset and drops its entries one
// a cycle, the write side shows no room from the fourth write edge after a read reset, and only the base
// resets clear the pointers.

module async_fifo #(
  parameter int WIDTH           = 72,
  parameter int DEPTH_LOG2      = 9,
  parameter bit SEPARATE_RESETS = 1'b0
) (
  input  logic                write_clock,
  input  logic                write_base_reset_n,
  input  logic                write_reset_n,
  input  logic                write_enable,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_free,
  input  logic                read_clock,
  input  logic                read_base_reset_n,
  input  logic                read_reset_n,
  input  logic                read_enable,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_valid,
  output logic [DEPTH_LOG2:0] read_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  // side releases
  logic       either_reset_n, write_release_reset_n, read_release_reset_n;
  logic [1:0] write_release, read_release;
  logic       write_up, read_up;

  assign either_reset_n        = write_reset_n & read_reset_n;
  assign write_release_reset_n = SEPARATE_RESETS ? write_reset_n : either_reset_n;
  assign read_release_reset_n  = SEPARATE_RESETS ? read_reset_n : either_reset_n;

  always_ff @(posedge write_clock or negedge write_release_reset_n)
    if (!write_release_reset_n) write_release <= 2'b00; else write_release <= {write_release[0], 1'b1};
  always_ff @(posedge read_clock or negedge read_release_reset_n)
    if (!read_release_reset_n) read_release <= 2'b00; else read_release <= {read_release[0], 1'b1};

  assign write_up = write_release[1];
  assign read_up  = read_release[1];

  logic write_pointer_reset_n, read_pointer_reset_n, write_state_reset_n, read_state_reset_n;

  assign write_pointer_reset_n = SEPARATE_RESETS ? write_base_reset_n : write_up;
  assign read_pointer_reset_n  = SEPARATE_RESETS ? read_base_reset_n : read_up;
  assign write_state_reset_n   = SEPARATE_RESETS ? write_reset_n : write_up;
  assign read_state_reset_n    = SEPARATE_RESETS ? read_reset_n : read_up;

  // each side's state seen by the other
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0] read_pointer_first, read_pointer_seen;
  logic [DEPTH_LOG2:0] write_pointer_first, write_pointer_seen;
  logic [1:0]          write_up_seen;
  logic [2:0]          read_active_seen;
  logic                read_active_state, read_active, write_active;
  logic                write_open, read_open;

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) write_up_seen <= '0; else write_up_seen <= {write_up_seen[0], write_up};
  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n) read_active_seen <= '0; else read_active_seen <= {read_active_seen[1:0], read_active};

  assign read_active  = SEPARATE_RESETS ? read_active_state : read_up;
  assign write_active = write_up && (!SEPARATE_RESETS || read_active_seen[2]);

  // The outputs follow the active flags one edge later, as the RTL's output registers do.
  always_ff @(posedge write_clock or negedge write_state_reset_n)
    if (!write_state_reset_n) write_open <= 1'b0; else write_open <= write_active;
  always_ff @(posedge read_clock or negedge read_state_reset_n)
    if (!read_state_reset_n) read_open <= 1'b0; else read_open <= read_active;

  // write side
  logic write_taken;

  assign write_free  = write_open ? (DEPTH_LOG2 + 1)'(DEPTH) - (write_pointer - read_pointer_seen) : '0;
  assign write_taken = write_enable && write_free != '0;

  always_ff @(posedge write_clock or negedge write_pointer_reset_n) begin
    if (!write_pointer_reset_n) begin
      write_pointer      <= '0;
      read_pointer_first <= '0;
      read_pointer_seen  <= '0;
    end else begin
      if (write_taken)
        write_pointer <= write_pointer + 1'b1;
      read_pointer_first <= read_pointer;
      read_pointer_seen  <= read_pointer_first;
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_taken)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // read side
  // While inactive the read side drops one entry a cycle until it has caught up with the write pointer, and
  // it becomes active again once both sides are up and nothing is left.
  logic read_taken, discard;

  assign read_count = read_open ? write_pointer_seen - read_pointer : '0;
  assign read_valid = read_count != '0;
  assign read_data  = memory[read_pointer[DEPTH_LOG2-1:0]];
  assign read_taken = read_active && read_enable && read_valid;
  assign discard    = !read_active && read_pointer != write_pointer_seen;

  always_ff @(posedge read_clock or negedge read_pointer_reset_n) begin
    if (!read_pointer_reset_n) begin
      read_pointer        <= '0;
      write_pointer_first <= '0;
      write_pointer_seen  <= '0;
    end else begin
      if (read_taken || discard)
        read_pointer <= read_pointer + 1'b1;
      write_pointer_first <= write_pointer;
      write_pointer_seen  <= write_pointer_first;
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n)
      read_active_state <= 1'b0;
    else
      read_active_state <= read_up && write_up_seen[1] && (read_active_state || !discard);
  end

endmodule
