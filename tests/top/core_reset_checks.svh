// Core-domain reset in the middle of a trace capture, included in tb_top after trace_checks.svh

  // Words the trace FIFOs took since the last first word of each stream
  logic [63:0] cut_live_words [$];
  logic [63:0] cut_history_words [$];
  bit          cut_watch;

  // Trace registers that a read reaches
  logic [15:0] trace_register_addresses [] = '{16'h0040, 16'h0041, 16'h0042, 16'h0044, 16'h0045, 16'h0046,
                                               16'h0047, 16'h0048, 16'h0049, 16'h004A, 16'h004B, 16'h004C,
                                               16'h004D, 16'h004E, 16'h004F};

  initial begin
    string value;
    if ($value$plusargs("trace_reset=%s", value))
      cut_watch = value == "core_live" || value == "core_drain";
  end

  // Bridge decisions on core accesses and the core crossing's return to ready
  localparam real BRIDGE_CYCLE_PS = 16667.2;
  bit      core_execute_ready;
  realtime core_execute_time;
  realtime core_ready_time;

`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    if (cut_watch && core_reset_n === 1'b1) begin
      if (dut.u_live_fifo.write_accept === 1'b1) begin
        if (dut.trace_live_write_data[64])
          cut_live_words.delete();
        cut_live_words.push_back(dut.trace_live_write_data[63:0]);
      end
      if (dut.u_history_fifo.write_accept === 1'b1) begin
        if (dut.trace_history_write_data[64])
          cut_history_words.delete();
        cut_history_words.push_back(dut.trace_history_write_data[63:0]);
      end
    end
  end

  // state 4 is EXECUTE, where the bridge starts the access or answers 01
  always @(posedge usb_clock)
    if (int'(dut.u_bridge.state) == 4 && dut.u_bridge.target_core === 1'b1 && dut.u_bridge.target_bridge !== 1'b1 &&
        dut.u_bridge.command_block !== 1'b1) begin
      core_execute_ready = dut.u_bridge.core_ready === 1'b1;
      core_execute_time  = $realtime;
    end

  always @(posedge dut.u_bridge.core_ready)
    core_ready_time = $realtime;
`endif

  // One stream of the cut capture: the words below the pointer are the stream's first words, and nothing at
  // or above it up to where the FIFO's words would have gone was written.
  function automatic void check_cut_stream(string what, int unsigned base, int unsigned pointer,
                                           ref logic [63:0] taken [$]);
    int unsigned words;
    int          wrong;
    int          beyond;
    if (pointer < base || pointer[0]) begin
      fail($sformatf("%s: pointer %0d after the core reset", what, pointer));
      return;
    end
    words = (pointer - base) / 2;
    if (words > taken.size()) begin
      fail($sformatf("%s: pointer %0d claims %0d words, the FIFO took %0d", what, pointer, words, taken.size()));
      return;
    end
    wrong = 0;
    for (int unsigned index = 0; index < words; index++)
      if ({u_sdram.peek(base + 2 * index + 1), u_sdram.peek(base + 2 * index)} !== taken[index]) begin
        wrong++;
        if (wrong <= 3)
          note($sformatf("%s: word %0d reads %08h%08h, the FIFO took %016h", what, index,
                         u_sdram.peek(base + 2 * index + 1), u_sdram.peek(base + 2 * index), taken[index]));
      end
    if (wrong != 0)
      fail($sformatf("%s: %0d of the %0d words below the pointer differ from the stream", what, wrong, words));
    beyond = 0;
    for (int unsigned address = pointer; address < base + 2 * taken.size() + 16; address++)
      if (u_sdram.is_written(address))
        beyond++;
    if (beyond != 0)
      fail($sformatf("%s: %0d SDRAM words written at or above the pointer %0d", what, beyond, pointer));
    note($sformatf("%s: %0d words written before the reset, %0d lost in the FIFO, pointer %0d", what, words,
                   taken.size() - words, pointer));
  endfunction

  // Core reset while the controller writes a burst of the live stream (core_live) or of the history drain
  // (core_drain). The bench asserts the reset just after a core edge, as the core's own hold flop does, in
  // an SDRAM cycle that would write beat trace_reset_beat of such a burst. RESET_CONTROL meets a burst only
  // by chance, so the hold is forced for 20 core cycles, about as long as the request holds it. A TRACE_STATUS
  // and an SDRAM_STATUS read wait in the chip until the reset ends.
  task automatic core_reset_during_capture(input string name);
`ifdef TB_NETLIST
    fail($sformatf("%s: the core reset variants need the controller's internals", name));
`else
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] status_word;
    logic [31:0] expected;
    logic [31:0] live_pointer;
    logic [31:0] history_pointer;
    logic [31:0] write_words;
    logic [31:0] write_cycles;
    logic [31:0] usb_words [$];
    logic [7:0]  usb_answer [$];
    logic [7:0]  status;
    logic [7:0]  expected_status;
    logic [23:0] group;
    int unsigned expected_pointer;
    longint      writes_after;
    realtime     stamp;
    realtime     limit;
    bit          stream;
    bit          ok;
    int          beat;
    int          read_lead;
    logic [7:0]  wanted_answer;
    string       what;

    stream = trace_reset == "core_drain";
    what   = stream ? "history" : "live";
    if (!$value$plusargs("trace_reset_beat=%d", beat))
      beat = stream ? 5 : 4;
    if (!$value$plusargs("trace_reset_read_lead=%d", read_lead))
      read_lead = 0;
    if (!$value$plusargs("trace_reset_read_answer=%h", wanted_answer))
      wanted_answer = 8'hFF;

    // Live stream alone, or the drain still running
    if (stream) begin
      wait_slots(200);
      trace_read(ADDRESS_SDRAM_STATUS, status_before);
      if (status_before[3])
        fail($sformatf("%s: history already written 200 slots after the trigger", name));
    end else begin
      wait_bit(ADDRESS_SDRAM_STATUS, 3, 16384, {name, ", history written before the core reset"});
      wait_slots(100);
      trace_read(ADDRESS_SDRAM_STATUS, status_before);
    end

    // Reset in the chosen beat, with two reads held back
    host_acquire();
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_read(ADDRESS_TRACE_STATUS);
    host_send_read(ADDRESS_SDRAM_STATUS);
    limit = $realtime + 1.0e8;
    do begin
      @(posedge core_clock);
      #1;
    end while (!(dut.u_sdram_controller.burst_active === 1'b1 && dut.u_sdram_controller.burst_stream === stream &&
                 dut.u_sdram_controller.burst_beat == 3'(beat) && dut.u_sdram_controller.burst_take === 1'b1) &&
               $realtime < limit);
    if ($realtime >= limit) begin
      fail($sformatf("%s: no %s burst reached beat %0d", name, what, beat));
      u_usb.hold_index = -1;
      host_release();
      return;
    end
    group = {dut.u_sdram_controller.burst_group, 3'b000};
    force dut.u_clock_reset.core_hold = 1'b1;
    #1;
    note($sformatf("%s: core reset in beat %0d of a %s burst at %0d", name, beat, what, group));
    cut_watch = 0;

    // The FIFO's read side hears of the reset through its synchronizer and drops its word at an SDRAM edge,
    // the fourth after the reset.
    fork
      begin
        int edges;
        edges = 0;
        while ((stream ? dut.history_read_valid : dut.live_read_valid) !== 1'b0 && edges < 8) begin
          @(posedge dut.sdram_domain_clock);
          #1;
          edges++;
        end
        if (edges > 4)
          fail($sformatf("%s: the %s FIFO still showed a word %0d SDRAM edges after the core reset", name, what, edges));
        note($sformatf("%s: the %s FIFO showed no word from SDRAM edge %0d after the core reset", name, what, edges));
      end
    join_none
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (cycle == 20 - read_lead)
        u_usb.hold_index = -1;
      @(posedge core_clock);
    end

    release dut.u_clock_reset.core_hold;
    writes_after = u_sdram.write_words;
    wait_level(DOMAIN_CORE, 1'b1, 20.0e6, ok);
    if (!ok)
      fail($sformatf("%s: core reset never ended", name));

    // The held reads go in trace_reset_read_lead core cycles before the hold ends, or when the reset has ended.
    // The core read is answered 01 exactly when the bridge finds the crossing not yet ready, and the SDRAM read
    // is never touched by the reset.
    u_usb.hold_index = -1;
    host_receive_read(status, value, stamp, ok);
    if (!ok) begin
      fail($sformatf("%s: no answer to the TRACE_STATUS read after the reset", name));
    end else begin
      expected_status = core_execute_ready ? STATUS_OK : STATUS_IN_RESET;
      if (core_execute_time < reset_rise_time[DOMAIN_CORE])
        fail($sformatf("%s: the TRACE_STATUS read reached the bridge before the reset ended", name));
      if (wanted_answer != 8'hFF && status !== wanted_answer)
        fail($sformatf("%s: the read released %0d core cycles before the reset's hold ended answered %02h, the case wants %02h",
                       name, read_lead, status, wanted_answer));
      if (status !== expected_status || value !== 32'd0)
        fail($sformatf("%s: TRACE_STATUS read in the first cycle after the reset answered %02h %08h, expected %02h 00000000",
                       name, status, value, expected_status));
      note($sformatf("%s: first core access after the reset answered %02h, executed %0.1f bridge cycles after the reset, crossing ready after %0.1f",
                     name, status, (core_execute_time - reset_rise_time[DOMAIN_CORE]) / BRIDGE_CYCLE_PS,
                     (core_ready_time - reset_rise_time[DOMAIN_CORE]) / BRIDGE_CYCLE_PS));
      if (core_ready_time < reset_rise_time[DOMAIN_CORE] || core_ready_time - reset_rise_time[DOMAIN_CORE] > 6 * BRIDGE_CYCLE_PS)
        fail($sformatf("%s: the core crossing was ready %0.1f bridge cycles after the reset", name,
                       (core_ready_time - reset_rise_time[DOMAIN_CORE]) / BRIDGE_CYCLE_PS));
    end
    host_receive_read(status, status_word, stamp, ok);
    host_release();
    expected = {8'd0, status_before[23:16], 12'd0, status_before[3] && !stream, 2'b00, 1'b1};
    if (!ok || status !== STATUS_OK || status_word !== expected)
      fail($sformatf("%s: SDRAM_STATUS read held through the core reset answered %02h %08h, expected 00 %08h", name,
                     status, status_word, expected));
    wait_slots(2);

    // Trace registers back at their reset values
    foreach (trace_register_addresses[index]) begin
      trace_read(trace_register_addresses[index], value);
      if (value !== 32'd0)
        fail($sformatf("%s: trace register %04h reads %08h after the core reset", name,
                       trace_register_addresses[index], value));
    end

    // SDRAM_STATUS keeps its capture numbers and every flag but the done bit of the stream that ended before
    trace_read(ADDRESS_SDRAM_STATUS, status_word);
    trace_read(ADDRESS_LIVE_POINTER, live_pointer);
    trace_read(ADDRESS_HISTORY_POINTER, history_pointer);
    trace_read(ADDRESS_WRITE_WORDS, write_words);
    trace_read(ADDRESS_WRITE_CYCLES, write_cycles);
    note($sformatf("%s: SDRAM_STATUS %08h before the reset, %08h after, LIVE_POINTER %0d, HISTORY_POINTER %0d", name,
                   status_before, status_word, live_pointer, history_pointer));
    if (status_word !== expected)
      fail($sformatf("%s: SDRAM_STATUS %08h after the core reset, %08h before", name, status_word, status_before));
    // The read side stops at an SDRAM edge a few beats after the reset, so the cut lands between the beat
    // of the reset and the end of the burst. check_cut_stream below holds the words to the stream's.
    expected_pointer = group + (beat % 2 == 1 ? beat + 1 : beat);
    if ((stream ? history_pointer : live_pointer) < expected_pointer ||
        (stream ? history_pointer : live_pointer) > group + 8)
      fail($sformatf("%s: %s pointer %0d after a reset in beat %0d of group %0d, expected %0d to %0d", name, what,
                     stream ? history_pointer : live_pointer, beat, group, expected_pointer, group + 8));
    check_cut_stream({name, ", live"}, TRACE_LIVE_BASE, live_pointer, cut_live_words);
    check_cut_stream({name, ", history"}, 0, history_pointer, cut_history_words);
    if (!stream && history_pointer != 2 * cut_history_words.size())
      fail($sformatf("%s: HISTORY_POINTER %0d after a complete history of %0d words", name, history_pointer,
                     cut_history_words.size()));

    // The host reads what was written before the reset
    usb_compare(0, history_pointer, {name, ", cut history"}, usb_words, usb_answer);
    usb_compare(24'(TRACE_LIVE_BASE), live_pointer - TRACE_LIVE_BASE > 512 ? 512 : live_pointer - TRACE_LIVE_BASE,
                {name, ", cut live stream"}, usb_words, usb_answer);

    // Nothing more is written and no done bit comes while the link returns
    limit = $realtime + 2.0e9;
    while ((joined_now != 16'hFFFF || last_valid !== 1'b1) && $realtime < limit)
      wait_slots(16);
    if (joined_now != 16'hFFFF || last_valid !== 1'b1)
      fail($sformatf("%s: lanes %04h joined and link %0b 2 ms after the core reset", name, joined_now, last_valid));
    trace_read(ADDRESS_SDRAM_STATUS, value);
    if (value !== status_word)
      fail($sformatf("%s: SDRAM_STATUS went from %08h to %08h with no capture armed", name, status_word, value));
    trace_read(ADDRESS_LIVE_POINTER, value);
    if (value !== live_pointer)
      fail($sformatf("%s: LIVE_POINTER went from %0d to %0d with no capture armed", name, live_pointer, value));
    trace_read(ADDRESS_HISTORY_POINTER, value);
    if (value !== history_pointer)
      fail($sformatf("%s: HISTORY_POINTER went from %0d to %0d with no capture armed", name, history_pointer, value));
    trace_read(ADDRESS_WRITE_WORDS, value);
    if (value !== write_words)
      fail($sformatf("%s: WRITE_WORDS went from %0d to %0d with no capture armed", name, write_words, value));
    trace_read(ADDRESS_WRITE_CYCLES, value);
    if (value !== write_cycles)
      fail($sformatf("%s: WRITE_CYCLES went from %0d to %0d with no capture armed", name, write_cycles, value));
    if (u_sdram.write_words != writes_after)
      fail($sformatf("%s: %0d SDRAM words written with no capture armed", name, u_sdram.write_words - writes_after));
    note($sformatf("%s: link back at slot %0d, nothing written since the reset", name, slot));
`endif
  endtask
