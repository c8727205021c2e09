// ECP5 DELAYF stand-in: passes A to Z and ignores the tap, so the capture builds with the delay in place
`timescale 1ns/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  Z,
  output logic CFLAG
);

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
  end

  assign Z = A;
  assign CFLAG = 1'b0;

endmodule
