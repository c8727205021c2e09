// Dual-clock FIFO in block RAM with Gray pointers and a show-ahead output.
// Each side keeps its own binary pointer and passes it to the other side as a Gray code through two flops.
// The read side prefetches through the RAM's output register into a fabric register, so read_data always
// comes from a flop and one entry can be popped every cycle. A reset of either domain empties the FIFO.
// By default it clears both sides at once and each side leaves it through two flops of its own clock.
// With SEPARATE_RESETS no side is cleared by the other domain's reset, because that would change the
// side's outputs between its clock edges. Each side then hears of the other's reset through synchronizers
// and reacts on its own edge: while either side is down, the read side discards entries one at a time and
// shows none, and the write side shows no room. The pointers are then cleared only by the board reset, so
// the Gray codes only ever step by one.
module async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 9,
  parameter bit SEPARATE_RESETS = 1'b0
) (
  input  logic                  write_clock,
  input  logic                  write_base_reset_n,
  input  logic                  write_reset_n,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clock,
  input  logic                  read_base_reset_n,
  input  logic                  read_reset_n,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_valid,
  output logic [DEPTH_LOG2:0]   read_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // Resets of each mode
  // A side's release flag resets its pointers in the shared mode and is sampled by the other side's
  // synchronizer and the read side's active flag in the separate mode.
  logic [1:0] write_release, read_release;
  /* verilator lint_off SYNCASYNCNET */
  logic       write_side_reset_n, read_side_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic either_reset_n;
  logic write_release_reset_n, read_release_reset_n;
  logic write_pointer_reset_n, read_pointer_reset_n;
  logic write_state_reset_n, read_state_reset_n;

  assign either_reset_n        = write_reset_n & read_reset_n;
  assign write_release_reset_n = SEPARATE_RESETS ? write_reset_n : either_reset_n;
  assign read_release_reset_n  = SEPARATE_RESETS ? read_reset_n : either_reset_n;
  assign write_pointer_reset_n = SEPARATE_RESETS ? write_base_reset_n : write_side_reset_n;
  assign read_pointer_reset_n  = SEPARATE_RESETS ? read_base_reset_n : read_side_reset_n;
  assign write_state_reset_n   = SEPARATE_RESETS ? write_reset_n : write_side_reset_n;
  assign read_state_reset_n    = SEPARATE_RESETS ? read_reset_n : read_side_reset_n;

  // write side reset
  always_ff @(posedge write_clock or negedge write_release_reset_n) begin
    if (!write_release_reset_n)
      write_release <= 2'b00;
    else
      write_release <= {write_release[0], 1'b1};
  end

  assign write_side_reset_n = write_release[1];

  // read side reset
  always_ff @(posedge read_clock or negedge read_release_reset_n) begin
    if (!read_release_reset_n)
      read_release <= 2'b00;
    else
      read_release <= {read_release[0], 1'b1};
  end

  assign read_side_reset_n = read_release[1];

  // Each side's state seen by the other
  // The write side waits for the read side's active flag through three flops, one more than the read
  // pointer's, so the pointer it then sees is the one left after the discarding.
  logic       read_active;
  logic [2:0] read_active_sync;
  logic       write_active;
  logic [1:0] write_up_sync;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n)
      read_active_sync <= '0;
    else
      read_active_sync <= {read_active_sync[1:0], read_active};
  end

  assign write_active = write_side_reset_n && (!SEPARATE_RESETS || read_active_sync[2]);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n)
      write_up_sync <= '0;
    else
      write_up_sync <= {write_up_sync[0], write_side_reset_n};
  end

  // pointers
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] read_pointer_seen;
  logic                write_accept;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic [DEPTH_LOG2:0] write_pointer_seen;

  // write side
  bit_synchronizer #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (write_pointer_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign read_pointer_seen = from_gray(read_gray_synced);
  assign write_accept = write_enable && write_free != '0;

  always_ff @(posedge write_clock or negedge write_pointer_reset_n) begin
    if (!write_pointer_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer + (DEPTH_LOG2 + 1)'(write_accept);
      write_gray    <= to_gray(write_pointer + (DEPTH_LOG2 + 1)'(write_accept));
    end
  end

  always_ff @(posedge write_clock or negedge write_state_reset_n) begin
    if (!write_state_reset_n)
      write_free <= '0;
    else if (!write_active)
      write_free <= '0;
    else
      write_free <= (DEPTH_LOG2 + 1)'(DEPTH) - (write_pointer + (DEPTH_LOG2 + 1)'(write_accept) - read_pointer_seen);
  end

  // storage
  logic [DEPTH_LOG2:0] fetch_pointer;
  logic                fetch;
  logic [WIDTH-1:0]    ram_data;

  ram_dual_clock #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_ram (
    .write_clock   (write_clock),
    .write_enable  (write_accept),
    .write_address (write_pointer[DEPTH_LOG2-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (fetch),
    .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
    .read_data     (ram_data)
  );

  // read side
  // The pop pointer goes back to the write side, so an entry stays counted until it has left read_data.
  logic                ram_valid;
  logic                pop;
  logic                advance;
  logic                discard;

  bit_synchronizer #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (read_pointer_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign write_pointer_seen = from_gray(write_gray_synced);

  // While inactive the read side steps its pointer up to the write pointer one entry per cycle, so
  // the Gray code that the write side samples never jumps. It becomes active once both sides are out
  // of reset and nothing is left.
  logic read_active_state;

  assign read_active = SEPARATE_RESETS ? read_active_state : read_side_reset_n;

  assign pop     = read_active && read_enable && read_valid;
  assign discard = !read_active && read_pointer != write_pointer_seen;
  assign advance = read_active && ram_valid && (!read_valid || pop);
  assign fetch   = read_active && fetch_pointer != write_pointer_seen && (!ram_valid || advance);

  always_ff @(posedge read_clock or negedge read_pointer_reset_n) begin
    if (!read_pointer_reset_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      fetch_pointer <= '0;
    end else begin
      read_pointer  <= read_pointer + (DEPTH_LOG2 + 1)'(pop || discard);
      read_gray     <= to_gray(read_pointer + (DEPTH_LOG2 + 1)'(pop || discard));
      if (read_active)
        fetch_pointer <= fetch_pointer + (DEPTH_LOG2 + 1)'(fetch);
      else
        fetch_pointer <= read_pointer + (DEPTH_LOG2 + 1)'(discard);
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n)
      read_active_state <= 1'b0;
    else
      read_active_state <= read_side_reset_n && write_up_sync[1] && (read_active_state || !discard);
  end

  always_ff @(posedge read_clock or negedge read_state_reset_n) begin
    if (!read_state_reset_n) begin
      read_count  <= '0;
      ram_valid   <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_count <= read_active ? write_pointer_seen - read_pointer - (DEPTH_LOG2 + 1)'(pop) : '0;
      if (!read_active) begin
        ram_valid  <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (fetch)
          ram_valid <= 1'b1;
        else if (advance)
          ram_valid <= 1'b0;
        if (advance)
          read_valid <= 1'b1;
        else if (pop)
          read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (advance)
      read_data <= ram_data;
  end

endmodule
