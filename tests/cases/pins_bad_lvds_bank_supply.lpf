# expect: which is supplied at 3.3 V
# bilge_top pins, LFE5U-85F-8BG554

# bank supplies
# nextpnr skips BANK commands. They are kept for the pin check and the board.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;

# clocks
FREQUENCY PORT "osc_clock" 25 MHz;
FREQUENCY PORT "usb_clock" 60 MHz;
FREQUENCY PORT "left_clock" 251.25 MHz;
FREQUENCY PORT "right_clock" 251.25 MHz;
# nextpnr derives the 125.625 MHz CLKDIVF outputs and the PLL outputs from these.

# oscillator and board reset
LOCATE COMP "osc_clock" SITE "A2";
IOBUF PORT "osc_clock" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "A17";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# left side, bank 6 at 2.5 V
# Only the true (A) pin of each pair is named, nextpnr takes the B pin with it.
LOCATE COMP "left_clock" SITE "H3";
LOCATE COMP "left_lane[0]" SITE "K2";
LOCATE COMP "left_lane[1]" SITE "L2";
LOCATE COMP "left_lane[2]" SITE "N1";
LOCATE COMP "left_lane[3]" SITE "P4";
LOCATE COMP "left_lane[4]" SITE "R4";
LOCATE COMP "left_lane[5]" SITE "V4";
LOCATE COMP "left_lane[6]" SITE "W4";
LOCATE COMP "left_lane[7]" SITE "T3";
IOBUF PORT "left_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# right side, bank 3 at 2.5 V
LOCATE COMP "right_clock" SITE "H24";
LOCATE COMP "right_lane[0]" SITE "K25";
LOCATE COMP "right_lane[1]" SITE "L25";
LOCATE COMP "right_lane[2]" SITE "N26";
LOCATE COMP "right_lane[3]" SITE "P23";
LOCATE COMP "right_lane[4]" SITE "R23";
LOCATE COMP "right_lane[5]" SITE "V23";
LOCATE COMP "right_lane[6]" SITE "W23";
LOCATE COMP "right_lane[7]" SITE "T24";
IOBUF PORT "right_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# USB FIFO bridge, bank 1
LOCATE COMP "usb_clock" SITE "E13";
IOBUF PORT "usb_clock" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "usb_data[0]" SITE "D13";
LOCATE COMP "usb_data[1]" SITE "D14";
LOCATE COMP "usb_data[2]" SITE "C13";
LOCATE COMP "usb_data[3]" SITE "C14";
LOCATE COMP "usb_data[4]" SITE "B13";
LOCATE COMP "usb_data[5]" SITE "B14";
LOCATE COMP "usb_data[6]" SITE "A14";
LOCATE COMP "usb_data[7]" SITE "A15";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_rxf_n" SITE "E14";
LOCATE COMP "usb_txe_n" SITE "D16";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "E16";
LOCATE COMP "usb_wr_n" SITE "B16";
LOCATE COMP "usb_oe_n" SITE "C16";
LOCATE COMP "usb_siwu_n" SITE "A16";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM address and clock, bank 0
LOCATE COMP "sdram_address[0]" SITE "B4";
LOCATE COMP "sdram_address[1]" SITE "A4";
LOCATE COMP "sdram_address[2]" SITE "D5";
LOCATE COMP "sdram_address[3]" SITE "C5";
LOCATE COMP "sdram_address[4]" SITE "E6";
LOCATE COMP "sdram_address[5]" SITE "D6";
LOCATE COMP "sdram_address[6]" SITE "C6";
LOCATE COMP "sdram_address[7]" SITE "B6";
LOCATE COMP "sdram_address[8]" SITE "A5";
LOCATE COMP "sdram_address[9]" SITE "A6";
LOCATE COMP "sdram_address[10]" SITE "A8";
LOCATE COMP "sdram_address[11]" SITE "A9";
LOCATE COMP "sdram_address[12]" SITE "B8";
IOBUF PORT "sdram_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clock" SITE "C8";
IOBUF PORT "sdram_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data, banks 0 and 1
LOCATE COMP "sdram_dq[0]" SITE "E8";
LOCATE COMP "sdram_dq[1]" SITE "D8";
LOCATE COMP "sdram_dq[2]" SITE "D9";
LOCATE COMP "sdram_dq[3]" SITE "C9";
LOCATE COMP "sdram_dq[4]" SITE "E10";
LOCATE COMP "sdram_dq[5]" SITE "D10";
LOCATE COMP "sdram_dq[6]" SITE "C10";
LOCATE COMP "sdram_dq[7]" SITE "B10";
LOCATE COMP "sdram_dq[8]" SITE "A10";
LOCATE COMP "sdram_dq[9]" SITE "A11";
LOCATE COMP "sdram_dq[10]" SITE "C11";
LOCATE COMP "sdram_dq[11]" SITE "B11";
LOCATE COMP "sdram_dq[12]" SITE "E11";
LOCATE COMP "sdram_dq[13]" SITE "D11";
LOCATE COMP "sdram_dq[14]" SITE "A12";
LOCATE COMP "sdram_dq[15]" SITE "A13";
LOCATE COMP "sdram_dq[16]" SITE "B17";
LOCATE COMP "sdram_dq[17]" SITE "C17";
LOCATE COMP "sdram_dq[18]" SITE "D17";
LOCATE COMP "sdram_dq[19]" SITE "E17";
LOCATE COMP "sdram_dq[20]" SITE "C18";
LOCATE COMP "sdram_dq[21]" SITE "D18";
LOCATE COMP "sdram_dq[22]" SITE "E19";
LOCATE COMP "sdram_dq[23]" SITE "D19";
LOCATE COMP "sdram_dq[24]" SITE "C19";
LOCATE COMP "sdram_dq[25]" SITE "B19";
LOCATE COMP "sdram_dq[26]" SITE "A18";
LOCATE COMP "sdram_dq[27]" SITE "A19";
LOCATE COMP "sdram_dq[28]" SITE "A21";
LOCATE COMP "sdram_dq[29]" SITE "A22";
LOCATE COMP "sdram_dq[30]" SITE "B21";
LOCATE COMP "sdram_dq[31]" SITE "C21";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# SDRAM control, bank 4
LOCATE COMP "sdram_cke" SITE "AA22";
LOCATE COMP "sdram_cs_n" SITE "AA23";
LOCATE COMP "sdram_ras_n" SITE "AB24";
LOCATE COMP "sdram_cas_n" SITE "AA24";
LOCATE COMP "sdram_we_n" SITE "AB25";
LOCATE COMP "sdram_ba[0]" SITE "AA25";
LOCATE COMP "sdram_ba[1]" SITE "AE25";
LOCATE COMP "sdram_dqm[0]" SITE "AD25";
LOCATE COMP "sdram_dqm[1]" SITE "AF25";
LOCATE COMP "sdram_dqm[2]" SITE "AE26";
LOCATE COMP "sdram_dqm[3]" SITE "AD26";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
