// Four-state run: no unknown control output once reset has ended
`timescale 1ps/1fs
module tb_xcheck;

  localparam real BIT_PS = 1990.05;
  localparam real RUN_PS = 60.0e6;

  logic        osc_clock = 0;
  logic        reset_n = 0;
  logic        left_clock = 0;
  logic        right_clock = 0;
  logic [7:0]  left_lane = 0;
  logic [7:0]  right_lane = 0;
  logic        usb_clock = 0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1;
  logic        usb_txe_n = 0;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         sdram_clock;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  bilge_top dut (
    .osc_clock(osc_clock), .reset_n(reset_n),
    .left_clock(left_clock), .left_lane(left_lane), .right_clock(right_clock), .right_lane(right_lane),
    .usb_clock(usb_clock), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .sdram_clock(sdram_clock), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_address(sdram_address),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Clocks
  always #20000 osc_clock = ~osc_clock;
  initial begin
    #3917;
    forever #8333.592 usb_clock = ~usb_clock;
  end

  // Lanes: sync headers 01/10 with random payload, so block lock has something to find
  integer bit_index = 0;
  reg [31:0] random_state = 32'h1234_5678;
  initial begin
    forever begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (bit_index == 0) begin
        left_lane = random_state[7:0];
        right_lane = random_state[15:8];
      end else if (bit_index == 1) begin
        left_lane = ~left_lane;
        right_lane = ~right_lane;
      end else begin
        left_lane = random_state[7:0];
        right_lane = random_state[15:8];
      end
      bit_index = bit_index == 66 ? 0 : bit_index + 1;
      #(BIT_PS / 2.0);
      left_clock = ~left_clock;
      right_clock = ~right_clock;
      #(BIT_PS / 2.0);
    end
  end

  // Host: SYNC and one register read of ID once the bridge is out of reset
  reg [7:0] host_bytes [0:6];
  integer   host_index = 7;
  reg       chip_drive = 0;
  reg [7:0] answer [0:5];
  integer   answer_count = 0;
  assign usb_data = chip_drive ? host_bytes[host_index] : 8'bz;

  always @(posedge usb_clock) begin
    if (reset_n && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0)
      host_index = host_index + 1;
    if (reset_n && usb_wr_n === 1'b0 && usb_txe_n === 1'b0 && answer_count < 6) begin
      answer[answer_count] = usb_data;
      answer_count = answer_count + 1;
    end
    chip_drive <= #1500 usb_oe_n === 1'b0;
    usb_rxf_n <= #1500 host_index >= 7;
  end

  // Checks. We use the XOR reduction because this Icarus gives false $isunknown results on the
  // first evaluation of some concatenations.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  integer errors = 0;
  reg     checking = 0;

  task complain(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("%0t ps unknown: %0s", $time, what);
    end
  endtask

  always @(posedge usb_clock) begin
    if (checking) begin
      if (unknown({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}))
        complain($sformatf("USB control RD#=%b WR#=%b OE#=%b SIWU#=%b", usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n));
      if (unknown(dut.u_bridge.bus_driven)) complain("USB data enable");
      if (usb_wr_n === 1'b0 && unknown(usb_data)) complain("USB data written");
    end
  end

  always @(posedge dut.u_aligner.clock) begin
    if (checking) begin
      if (unknown({dut.u_aligner.column_strobe, dut.u_aligner.column_valid, dut.u_aligner.column_kind}))
        complain($sformatf("aligner column strobe %b valid %b kind %b", dut.u_aligner.column_strobe,
                           dut.u_aligner.column_valid, dut.u_aligner.column_kind));
      if (unknown({sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                      sdram_address, sdram_dqm}))
        complain($sformatf("SDRAM clock %b CKE %b CS# %b RAS# %b CAS# %b WE# %b BA %b A %b DQM %b", sdram_clock,
                           sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address,
                           sdram_dqm));
      if (sdram_dq !== 32'bz) complain("SDRAM data not released");
      if (unknown({dut.delay_load_n, dut.delay_move, dut.delay_direction}))
        complain($sformatf("DELAYF LOADN %b MOVE %b DIRECTION %b", dut.delay_load_n, dut.delay_move,
                           dut.delay_direction));
    end
  end

  initial begin
    #2.0e6;
    reset_n = 1;
    wait (dut.u_clock_reset.core_reset_n === 1'b1 && dut.u_clock_reset.sdram_reset_n === 1'b1 &&
          dut.u_clock_reset.bridge_reset_n === 1'b1);
    $display("%0t ps resets released", $time);
    checking = 1;

    repeat (20) @(posedge usb_clock);
    host_bytes[0] = 8'h53;
    host_bytes[1] = 8'h59;
    host_bytes[2] = 8'h4E;
    host_bytes[3] = 8'h43;
    host_bytes[4] = 8'h52;
    host_bytes[5] = 8'h00;
    host_bytes[6] = 8'h00;
    host_index = 0;
    #(RUN_PS);

    $display("%0d answer bytes: %h %h %h %h %h %h", answer_count, answer[0], answer[1], answer[2], answer[3],
             answer[4], answer[5]);
    if (answer_count != 6 || (answer[0] !== 8'hE0 && answer[0] !== 8'hE5) || answer[1] !== 8'h00 ||
        {answer[2], answer[3], answer[4], answer[5]} !== 32'hB1D6_E001) begin
      $display("ID read over the bridge failed");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASSED");
    else
      $display("XCHECK FAILED: %0d unknown control values", errors);
    $finish;
  end

endmodule
