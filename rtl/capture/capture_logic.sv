// Packs the 4 bits per lane that each IDDRX2F delivers per capture clock into 16-bit words, and carries the eight
// words of the side into the core domain as one 128-bit FIFO entry every fourth cycle. The core reads an entry
// whenever the side is up and the FIFO is not empty, on about half its cycles. The side controller holds the
// capture domain and the whole FIFO in reset while the forwarded clock is stopped, and restarts the edge clock
// when it returns.
module capture_logic #(
  parameter int STOP_CYCLES = 16,
  parameter int SETTLE_CYCLES = 256,
  parameter int STEP_CYCLES = 8
) (
  input  logic            capture_clock,
  input  logic [7:0][3:0] capture_bits,
  output logic            divider_reset,
  output logic            edge_clock_stop,

  input  logic            core_clock,
  input  logic            core_reset_n,
  input  logic            capture_reset_request,
  output logic [7:0][15:0] side_word,
  output logic            side_word_valid,
  output logic            side_up,
  output logic            side_clock_running
);

  logic side_reset_n;
  logic capture_reset_n;
  logic monitor_reset_n;
  logic capture_ready_flag;
  logic capture_ready;
  logic activity;

  // capture domain resets
  // The activity counter only follows the core reset, so it keeps running while the side is held.
  reset_synchronizer u_capture_reset (
    .clock       (capture_clock),
    .reset_in_n  (side_reset_n),
    .reset_out_n (capture_reset_n)
  );

  // The core reset synchronizer sits wherever the placer puts the whole core, and its route to the far
  // side's monitor synchronizer reached 8.2 ns on one seed, over the capture period that bounds it. A flop of
  // the side's own, placed among its loads, releases the monitor one core edge later, and the assertion stays
  // asynchronous. keep stops synthesis merging the two sides' flops into one.
  logic monitor_core_reset_n;

  (* keep *)
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      monitor_core_reset_n <= 1'b0;
    else
      monitor_core_reset_n <= 1'b1;
  end

  reset_synchronizer u_monitor_reset (
    .clock       (capture_clock),
    .reset_in_n  (monitor_core_reset_n),
    .reset_out_n (monitor_reset_n)
  );

  always_ff @(posedge capture_clock or negedge capture_reset_n) begin
    if (!capture_reset_n)
      capture_ready_flag <= 1'b0;
    else
      capture_ready_flag <= 1'b1;
  end

  // activity counter
  logic [3:0] activity_count;

  always_ff @(posedge capture_clock or negedge monitor_reset_n) begin
    if (!monitor_reset_n)
      activity_count <= '0;
    else
      activity_count <= activity_count + 1'b1;
  end

  // gearing
  logic [1:0]       gear_phase;
  logic             gear_full;
  logic [7:0][15:0] gear_word;

  always_ff @(posedge capture_clock or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      gear_phase <= '0;
      gear_full <= 1'b0;
    end else begin
      gear_phase <= gear_phase + 1'b1;
      gear_full <= gear_phase == 2'd3;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_gear
    always_ff @(posedge capture_clock)
      gear_word[lane] <= {capture_bits[lane], gear_word[lane][15:4]};
  end

  // crossing
  // The core side of the FIFO is reset by side_reset_n directly and the capture side through its own
  // synchronizer, so the FIFO is reset as a whole whichever domain resets.
  logic [127:0] fifo_data;
  logic         fifo_empty;
  logic         fifo_read;

  capture_fifo #(
    .DEPTH(16),
    .WIDTH(128)
  ) u_fifo (
    .write_clock   (capture_clock),
    .write_reset_n (capture_reset_n),
    .write_enable  (gear_full),
    .write_data    (gear_word),
    .read_clock    (core_clock),
    .read_reset_n  (side_reset_n),
    .read_enable   (fifo_read),
    .read_data     (fifo_data),
    .read_empty    (fifo_empty)
  );

  assign fifo_read = side_up && !fifo_empty;

  always_ff @(posedge core_clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      side_word <= '0;
      side_word_valid <= 1'b0;
    end else begin
      side_word_valid <= fifo_read;
      if (fifo_read)
        side_word <= fifo_data;
    end
  end

  // side control
  bit_synchronizer #(
    .WIDTH(1)
  ) u_activity_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (activity_count[3]),
    .data_out (activity)
  );

  bit_synchronizer #(
    .WIDTH(1)
  ) u_ready_sync (
    .clock    (core_clock),
    .reset_n  (side_reset_n),
    .data_in  (capture_ready_flag),
    .data_out (capture_ready)
  );

  side_control #(
    .STOP_CYCLES(STOP_CYCLES),
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .STEP_CYCLES(STEP_CYCLES)
  ) u_control (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .activity              (activity),
    .capture_ready         (capture_ready),
    .capture_reset_request (capture_reset_request),
    .side_reset_n          (side_reset_n),
    .divider_reset         (divider_reset),
    .edge_clock_stop       (edge_clock_stop),
    .side_up               (side_up),
    .side_clock_running    (side_clock_running)
  );

endmodule
