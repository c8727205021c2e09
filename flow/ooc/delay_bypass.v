// Input delay as a plain wire, for out-of-context runs that have no pads
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);
  assign Z = A;
endmodule
