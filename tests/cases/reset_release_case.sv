// Reset release case: a synchronized reset into the I/O-cell registers of an output and a bidirectional pin
module reset_release_case (
  input  logic usb_clock,
  input  logic reset_n,
  input  logic usb_rxf_n,
  output logic usb_rd_n,
  inout  wire  usb_data
);

  logic local_reset_n;
  logic toggle;
  logic from_pad;

  reset_synchronizer u_reset (
    .clock       (usb_clock),
    .reset_in_n  (reset_n),
    .reset_out_n (local_reset_n)
  );

  always_ff @(posedge usb_clock or negedge local_reset_n) begin
    if (!local_reset_n)
      toggle <= 1'b0;
    else
      toggle <= toggle ^ usb_rxf_n ^ from_pad;
  end

  io_output_register #(.RESET_VALUE(1'b1)) u_read (
    .clock   (usb_clock),
    .reset_n (local_reset_n),
    .data    (toggle),
    .pad     (usb_rd_n)
  );

  io_bidirectional_register u_data (
    .clock         (usb_clock),
    .reset_n       (local_reset_n),
    .output_data   (toggle),
    .output_enable (toggle),
    .input_data    (from_pad),
    .pad           (usb_data)
  );

endmodule
