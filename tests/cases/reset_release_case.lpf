# pins of the reset release case, on the USB FIFO pins and the board reset of bilge_top
FREQUENCY PORT "usb_clock" 60 MHz;
LOCATE COMP "usb_clock" SITE "E13";
IOBUF PORT "usb_clock" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "A17";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rxf_n" SITE "E14";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "E16";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data" SITE "D13";
IOBUF PORT "usb_data" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
