// ECP5 DELAYF behavioural model
`timescale 1ns/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0,
  parameter int TAP_PS = 25
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // Edges come out at the femtosecond times of the testbench, so that a lane's transition lands where
  // the testbench's eye puts it. A wait below that precision would run as #0 and is left out, because
  // after a #0 the simulator updates the logic behind Z only at the next timed event.
  timeprecision 1fs;

  // Two periods of the 60 MHz core clock that drives the controls, less rounding
  localparam realtime CONTROL_HOLD = 33.3;

  // The tap size is not in the timing database, so it is assumed and +delay_tap_ps overrides it. The
  // plusarg is read as the variable is declared, so that a testbench finds the value at time 0.
  function automatic int tap_setting();
    int value;
    return $value$plusargs("delay_tap_ps=%d", value) ? value : TAP_PS;
  endfunction

  int tap_ps = tap_setting();
  int tap = DEL_VALUE;
  int violations = 0;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
    if (tap_ps <= 0)
      $fatal(1, "DELAYF %m: tap size %0d ps", tap_ps);
  end

  function automatic void violation(string text);
    violations++;
    $error("DELAYF %m: %s", text);
  endfunction

  // Transport delay
  // Every edge of A is queued with its due time and comes out in order. A tap that moves while edges are
  // in flight only changes the later ones.
  realtime edge_due [$];
  logic    edge_value [$];
  int      edges_queued = 0;

  initial Z = 1'b0;

  always @(A) begin
    if (tap == 0 && edges_queued == 0)
      Z = A;
    else begin
      edge_due.push_back($realtime + tap * tap_ps / 1000.0);
      edge_value.push_back(A);
      edges_queued++;
    end
  end

  initial begin
    forever begin
      wait (edges_queued != 0);
      if (edge_due[0] - $realtime > 0.0000005)
        #(edge_due[0] - $realtime);
      Z = edge_value.pop_front();
      void'(edge_due.pop_front());
      edges_queued--;
    end
  end

  // Controls
  logic    move_before = 1'b0;
  logic    load_before = 1'b1;
  realtime move_rise = -1.0e9;
  realtime move_fall = -1.0e9;
  realtime direction_change = -1.0e9;
  realtime load_fall = -1.0e9;

  initial CFLAG = 1'b0;

  always @(DIRECTION) begin
    if (MOVE === 1'b1)
      violation("DIRECTION changes while MOVE is high");
    else if ($realtime - move_fall < CONTROL_HOLD)
      violation($sformatf("DIRECTION changes %0.3f ns after MOVE falls", $realtime - move_fall));
    direction_change = $realtime;
  end

  always @(MOVE) begin
    if (MOVE === 1'b1 && move_before === 1'b0) begin
      if ($realtime - move_fall < CONTROL_HOLD)
        violation($sformatf("MOVE rises %0.3f ns after it fell", $realtime - move_fall));
      if ($realtime - direction_change < CONTROL_HOLD)
        violation($sformatf("MOVE rises %0.3f ns after DIRECTION changed", $realtime - direction_change));
      if (LOADN !== 1'b1)
        violation("MOVE rises while LOADN is low");
      else if (DIRECTION !== 1'b0 && DIRECTION !== 1'b1)
        violation("MOVE rises with DIRECTION unknown");
      else if (DIRECTION == 1'b0 && tap == 127) begin
        CFLAG = 1'b1;
        violation("move up past tap 127");
      end else if (DIRECTION == 1'b1 && tap == 0) begin
        CFLAG = 1'b1;
        violation("move down past tap 0");
      end else begin
        tap = DIRECTION ? tap - 1 : tap + 1;
        CFLAG = 1'b0;
      end
      move_rise = $realtime;
    end else if (MOVE === 1'b0 && move_before === 1'b1) begin
      if ($realtime - move_rise < CONTROL_HOLD)
        violation($sformatf("MOVE high for %0.3f ns", $realtime - move_rise));
      move_fall = $realtime;
    end
    move_before = MOVE;
  end

  // A low LOADN holds the build value
  always @(LOADN) begin
    if (LOADN === 1'b0) begin
      if (load_before !== 1'b0)
        load_fall = $realtime;
      tap = DEL_VALUE;
      CFLAG = 1'b0;
    end else if (LOADN === 1'b1 && load_before === 1'b0) begin
      if ($realtime - load_fall < CONTROL_HOLD)
        violation($sformatf("LOADN low for %0.3f ns", $realtime - load_fall));
    end
    load_before = LOADN;
  end

endmodule
