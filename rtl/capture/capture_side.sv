// One side of eight LVDS lanes with its forwarded clock, from the pins to core-domain words
module capture_side #(
  parameter int STOP_CYCLES = 16,
  parameter int SETTLE_CYCLES = 256,
  parameter int STEP_CYCLES = 8
) (
  input  logic             forwarded_clock,
  input  logic [7:0]       lane_data,
  input  logic [7:0]       delay_load_n,
  input  logic [7:0]       delay_move,
  input  logic [7:0]       delay_direction,

  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             capture_reset_request,
  output logic [7:0][15:0] side_word,
  output logic             side_word_valid,
  output logic             side_up,
  output logic             side_clock_running
);

  logic            edge_clock;
  logic            capture_clock;
  logic            divider_reset;
  logic            edge_clock_stop;
  logic [7:0][3:0] capture_bits;

  // edge clock and its divider
  // The forwarded clock must sit on a PCLKT pin of this bank, because nextpnr routes an edge clock source only
  // from those pins.
  ECLKSYNCB u_edge_sync (
    .ECLKI (forwarded_clock),
    .STOP  (edge_clock_stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) u_divider (
    .CLKI    (edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (capture_clock)
  );

  // lane input delays and registers
  // CFLAG goes unused, because the training unit counts the taps itself and never asks for a step past
  // either end.
  logic [7:0] delayed_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (lane_data[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed_data[lane]),
      .CFLAG     (delay_limit[lane])
    );

    IDDRX2F u_iddr (
      .D       (delayed_data[lane]),
      .SCLK    (capture_clock),
      .ECLK    (edge_clock),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (capture_bits[lane][0]),
      .Q1      (capture_bits[lane][1]),
      .Q2      (capture_bits[lane][2]),
      .Q3      (capture_bits[lane][3])
    );
  end

  capture_logic #(
    .STOP_CYCLES(STOP_CYCLES),
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .STEP_CYCLES(STEP_CYCLES)
  ) u_logic (
    .capture_clock         (capture_clock),
    .capture_bits          (capture_bits),
    .divider_reset         (divider_reset),
    .edge_clock_stop       (edge_clock_stop),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .capture_reset_request (capture_reset_request),
    .side_word             (side_word),
    .side_word_valid       (side_word_valid),
    .side_up               (side_up),
    .side_clock_running    (side_clock_running)
  );

endmodule
