// Held request fields of the two register crossings, included in tb_top.
// The crossing table bounds the paths from the bridge's address, direction and write data into the core and
// SDRAM flops by one target period, because the target catches them only at its request flop, two target edges
// after the request toggle. That holds only while the bridge keeps them still from the toggle until it sees the
// acknowledge echoed back, which is what these checks watch on every bridge edge. The netlist build has no
// crossing internals, so it leaves them out.

`ifndef TB_NETLIST
`define HELD_FIELDS_CHECK(CROSSING, LABEL) \
  logic        held_``LABEL``_valid = 1'b0; \
  logic [48:0] held_``LABEL``_fields; \
  always @(posedge usb_clock) begin \
    if (CROSSING.bridge_side_reset_n !== 1'b1) begin \
      held_``LABEL``_valid <= 1'b0; \
    end else if (CROSSING.start === 1'b1 && CROSSING.busy === 1'b0) begin \
      held_``LABEL``_valid  <= 1'b1; \
      held_``LABEL``_fields <= {CROSSING.register_write, CROSSING.register_address, CROSSING.register_write_data}; \
    end else if (CROSSING.busy !== 1'b1 || CROSSING.echoed === 1'b1) begin \
      held_``LABEL``_valid <= 1'b0; \
    end else if (held_``LABEL``_valid && \
                 {CROSSING.register_write, CROSSING.register_address, CROSSING.register_write_data} !== \
                 held_``LABEL``_fields) begin \
      fail($sformatf(`"held fields: LABEL request changed from %h to %h before the echo`", held_``LABEL``_fields, \
                     {CROSSING.register_write, CROSSING.register_address, CROSSING.register_write_data})); \
    end \
  end

  `HELD_FIELDS_CHECK(dut.u_bridge.u_core_crossing, core)
  `HELD_FIELDS_CHECK(dut.u_bridge.u_sdram_crossing, sdram)
`endif
