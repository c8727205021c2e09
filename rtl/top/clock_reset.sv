// PLL and the reset of every domain that does not belong to a capture side.
// The board reset and PLL lock reset all three domains. A domain can also be reset alone by a request from
// another domain, which asserts its reset at once and holds it for at least HOLD_CYCLES of its own clock.
// Every release goes through a two-flop synchronizer on the domain's clock.
module clock_reset #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic osc_clock,
  input  logic reset_pin_n,
  input  logic usb_clock,

  input  logic core_reset_request,
  input  logic sdram_reset_request,
  input  logic bridge_reset_request,

  output logic core_clock,
  output logic sdram_clock,
  output logic sdram_clock_pin,
  output logic core_base_reset_n,
  output logic sdram_base_reset_n,
  output logic bridge_base_reset_n,
  output logic core_reset_n,
  output logic sdram_reset_n,
  output logic bridge_reset_n,
  output logic bridge_quiet,
  output logic pll_locked
);

  // PLL
  // 25 MHz / 5 x 12 x 10 puts the VCO at 600 MHz. CLKOP = 600 / 10 = 60 MHz, CLKOS and CLKOS2 = 600 / 6 = 100 MHz.
  // CPHASE is DIV - 1 for no shift, so CLKOS2_CPHASE 8 delays the SDRAM pin clock by 3 VCO cycles (180 degrees).
  // The loop filter attributes are the values the open tools use for this VCO range, because nextpnr leaves the
  // filter bits at zero without them.
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)

  // unused PLL outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] pll_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(8),
    .CLKOS2_FPHASE(0),
    .PLLRST_ENA("DISABLED")
  ) u_pll (
    .CLKI         (osc_clock),
    .CLKFB        (core_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clock),
    .CLKOS        (sdram_clock),
    .CLKOS2       (sdram_clock_pin),
    .CLKOS3       (pll_spare[0]),
    .LOCK         (pll_locked),
    .INTLOCK      (pll_spare[1]),
    .REFCLK       (pll_spare[2]),
    .CLKINTFB     (pll_spare[3])
  );

  // board reset
  logic board_reset_n;

  assign board_reset_n = reset_pin_n && pll_locked;

  reset_synchronizer u_core_base (
    .clock       (core_clock),
    .reset_in_n  (board_reset_n),
    .reset_out_n (core_base_reset_n)
  );

  reset_synchronizer u_sdram_base (
    .clock       (sdram_clock),
    .reset_in_n  (board_reset_n),
    .reset_out_n (sdram_base_reset_n)
  );

  reset_synchronizer u_bridge_base (
    .clock       (usb_clock),
    .reset_in_n  (board_reset_n),
    .reset_out_n (bridge_base_reset_n)
  );

  // requested resets
  logic core_hold;
  logic sdram_hold;
  logic bridge_hold;

  reset_request #(
    .HOLD_CYCLES(HOLD_CYCLES)
  ) u_core_request (
    .source_clock   (usb_clock),
    .source_reset_n (bridge_base_reset_n),
    .request        (core_reset_request),
    .target_clock   (core_clock),
    .target_reset_n (core_base_reset_n),
    .target_hold    (core_hold)
  );

  reset_request #(
    .HOLD_CYCLES(HOLD_CYCLES)
  ) u_sdram_request (
    .source_clock   (usb_clock),
    .source_reset_n (bridge_base_reset_n),
    .request        (sdram_reset_request),
    .target_clock   (sdram_clock),
    .target_reset_n (sdram_base_reset_n),
    .target_hold    (sdram_hold)
  );

  reset_request #(
    .HOLD_CYCLES(HOLD_CYCLES)
  ) u_bridge_request (
    .source_clock   (core_clock),
    .source_reset_n (core_base_reset_n),
    .request        (bridge_reset_request),
    .target_clock   (usb_clock),
    .target_reset_n (bridge_base_reset_n),
    .target_hold    (bridge_hold)
  );

  // A requested bridge reset first stops the bridge reading the USB chip and comes three edges later, so
  // that the byte the chip may hand over at the first of them is in the bridge's receive buffer by then.
  logic [2:0] bridge_hold_delay;

  always_ff @(posedge usb_clock or negedge bridge_base_reset_n) begin
    if (!bridge_base_reset_n)
      bridge_hold_delay <= '0;
    else
      bridge_hold_delay <= {bridge_hold_delay[1:0], bridge_hold};
  end

  assign bridge_quiet = bridge_hold || |bridge_hold_delay;

  // domain resets
  reset_synchronizer u_core_reset (
    .clock       (core_clock),
    .reset_in_n  (board_reset_n && !core_hold),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_sdram_reset (
    .clock       (sdram_clock),
    .reset_in_n  (board_reset_n && !sdram_hold),
    .reset_out_n (sdram_reset_n)
  );

  reset_synchronizer u_bridge_reset (
    .clock       (usb_clock),
    .reset_in_n  (board_reset_n && !bridge_hold_delay[2]),
    .reset_out_n (bridge_reset_n)
  );

endmodule
