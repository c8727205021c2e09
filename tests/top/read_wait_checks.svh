// Register reads during a history drain, included in tb_top after trace_checks.svh

  // A READ_DATA access is issued only while no capture write is due, so during a history drain it can wait until
  // the drain has ended. The worked bounds are those of the receive aligner specification (Trace capture, Rates
  // and sizes). Every read here is timed at the USB pins, from the chip edge that passes its last command byte to
  // the edge that takes its status byte.
  localparam realtime     READ_WAIT_BOUND_THREE_PS = 0.28e9;
  localparam realtime     READ_WAIT_BOUND_FOUR_PS  = 1.24e9;
  localparam logic [15:0] ADDRESS_READ_ADDRESS     = 16'h8004;
  localparam logic [15:0] ADDRESS_READ_DATA        = 16'h8005;
  localparam logic [15:0] ADDRESS_HISTORY_WRITE    = 16'h0021;
  localparam logic [15:0] ADDRESS_HISTORY_WORD     = 16'h0400;
  // READ_DATA reads the history region above every history stream, which no capture writes
  localparam int unsigned READ_WAIT_ADDRESS        = 100_000;

  // A tighter bound (+trace_read_wait_bound_ns) and a READ_DATA expected from the word after the one read
  // (+trace_read_wait_expect_offset=1) are the bad inputs that show both checks failing.
  realtime read_wait_bound_override;
  int      read_wait_expect_offset;

  initial begin
    real value;
    if ($value$plusargs("trace_read_wait_bound_ns=%f", value))
      read_wait_bound_override = value * 1000.0;
    void'($value$plusargs("trace_read_wait_expect_offset=%d", read_wait_expect_offset));
  end

  // History drain of the running capture, from its first word into the FIFO to its last word in the SDRAM
  int      drain_count;
  longint  drain_words;
  realtime drain_first_time;
  realtime drain_written_time;
  realtime drain_longest;
  longint  drain_longest_words;

`ifndef TB_NETLIST
  always @(posedge core_clock)
    if (core_reset_n === 1'b1 && dut.trace_history_write_enable === 1'b1) begin
      if (dut.trace_history_write_data[64]) begin
        drain_count++;
        drain_words = 0;
        drain_first_time = $realtime;
        drain_written_time = 0;
      end
      drain_words++;
    end

  always @(posedge dut.u_sdram_controller.history_done)
    if (drain_count > 0 && drain_written_time == 0) begin
      drain_written_time = $realtime;
      if (drain_written_time - drain_first_time > drain_longest) begin
        drain_longest = drain_written_time - drain_first_time;
        drain_longest_words = drain_words;
      end
    end
`endif

  // Longest wait and number of reads by kind, and the read that waited longest
  realtime read_wait_longest [string];
  int      read_wait_reads [string];
  string   read_wait_worst [string];

  function automatic realtime read_wait_bound();
    if (read_wait_bound_override > 0)
      return read_wait_bound_override;
    return trace_lanes[20] ? READ_WAIT_BOUND_FOUR_PS : READ_WAIT_BOUND_THREE_PS;
  endfunction

  function automatic void read_wait_note(string kind, realtime waited, string what);
    if (!read_wait_longest.exists(kind)) begin
      read_wait_longest[kind] = 0;
      read_wait_reads[kind] = 0;
    end
    read_wait_reads[kind]++;
    if (waited > read_wait_longest[kind]) begin
      read_wait_longest[kind] = waited;
      read_wait_worst[kind] = what;
    end
    if (waited > read_wait_bound())
      fail($sformatf("%s waited %0.3f ms, longer than the bound of %0.2f ms", what, waited / 1.0e9,
                     read_wait_bound() / 1.0e9));
  endfunction

  // One read with the host already held, its data checked against expected when check is set
  task automatic timed_read(input logic [15:0] address, input string kind, input string what,
                            output logic [31:0] data, input bit check = 0, input logic [31:0] expected = 0);
    logic [7:0]  status;
    realtime     stamp;
    longint      last_byte;
    bit          ok;
    host_send_read(address);
    last_byte = u_usb.bytes_queued - 1;
    host_receive_read(status, data, stamp, ok);
    if (!ok) begin
      fail($sformatf("%s: no answer to the read of %04h", what, address));
      return;
    end
    if (status !== STATUS_OK || (check && data !== expected))
      fail($sformatf("%s: read of %04h answered %02h %08h, expected 00 %08h", what, address, status, data, expected));
    read_wait_note(kind, stamp - u_usb.consume_time[last_byte], what);
  endtask

  // TRIGGER, then a READ_DATA held in the chip until the drain has sent aim words. Capture n of N aims at
  // (n - 1) / N of the drain, so the first READ_DATA meets the drain's first word, the moment that the worked
  // bound assumes. The later captures read HISTORY_WORD, ID and SDRAM_ID from the drain's start up to the aim.
  task automatic drain_reads(input string name, input int number);
    logic [31:0] column;
    logic [31:0] oldest;
    logic [31:0] data;
    logic [7:0]  status;
    longint      full;
    longint      aim;
    longint      trigger;
    longint      released;
    longint      last_byte;
    longint      offset;
    int          drains_before;
    int          timeout_before;
    realtime     stamp;
    realtime     waited;
    realtime     longest;
    int unsigned address;
    int          reads;
    bit          ok;
    string       what;

    full = (67 * (trace_lanes[20] ? 4 : 3) * 1024 + 63) / 64;
    aim = (number - 1) * full / trace_read_wait;
    address = READ_WAIT_ADDRESS + 1024 * number;
    expect_write(ADDRESS_READ_ADDRESS, address, {name, ", READ_ADDRESS"});
    timeout_before = response_timeout_cycles;
    response_timeout_cycles = 2 * int'(read_wait_bound() / 16667.0);

    host_acquire();
    drains_before = drain_count;
    host_send_write(ADDRESS_TRACE_CONTROL, trace_control(0, 0, 1));
    host_receive(status, stamp, ok);
    if (!ok || status !== STATUS_OK)
      fail($sformatf("%s: TRIGGER write answered %02h", name, status));
    while (drain_count == drains_before && $realtime < stamp + 100.0e6)
      @(posedge core_clock);
    if (drain_count == drains_before) begin
      fail($sformatf("%s: no history drain within 100 us of the TRIGGER", name));
      host_release();
      response_timeout_cycles = timeout_before;
      return;
    end

    // Reads up to the aim, HISTORY_WORD against the slots the bench saw
    if (aim > 0) begin
      timed_read(ADDRESS_ID, "other", {name, ", ID read during the drain"}, data, 1, CORE_ID);
      timed_read(ADDRESS_TRACE_COLUMN, "other", {name, ", TRACE_TRIGGER_COLUMN read during the drain"}, column);
      timed_read(ADDRESS_HISTORY_WRITE, "other", {name, ", HISTORY_WRITE read during the drain"}, oldest);
      trigger = trace_slot_of_column(column);
      if (trigger < 0)
        fail($sformatf("%s: TRACE_TRIGGER_COLUMN %08h read during the drain names no slot seen", name, column));
      offset = 0;
      while (trigger >= 0 && drain_words < aim - 200) begin
        host_send_write(ADDRESS_HISTORY_INDEX, 32'((oldest - 1 - offset) & 32'h3FF));
        host_receive(status, stamp, ok);
        if (!ok || status !== STATUS_OK)
          fail($sformatf("%s: HISTORY_INDEX write during the drain answered %02h", name, status));
        for (int word = 0; word < 45; word += 11)
          timed_read(ADDRESS_HISTORY_WORD + 16'(word), "HISTORY_WORD",
                     $sformatf("%s, HISTORY_WORD %0d of history slot %0d read during the drain", name, word, -offset),
                     data, 1, trace_slot[trigger - offset][32 * word +: 32]);
        timed_read(ADDRESS_SDRAM_ID, "other", {name, ", SDRAM_ID read during the drain"}, data, 1, SDRAM_ID);
        offset = (offset + 97) % 1024;
      end
    end

    // READ_DATA held until the aim, then more of them back to back until the drain's last word is in the SDRAM.
    // With four lanes the first one waits for all of it, with three the reads find gaps between the bursts.
    reads = 0;
    longest = 0;
    u_usb.hold_index = u_usb.bytes_queued;
    do begin
      host_send_read(ADDRESS_READ_DATA);
      last_byte = u_usb.bytes_queued - 1;
      if (reads == 0) begin
        while (drain_words < aim && drain_written_time == 0)
          @(posedge core_clock);
        u_usb.hold_index = -1;
      end
      released = drain_words;
      host_receive_read(status, data, stamp, ok);
      what = $sformatf("%s, READ_DATA %0s %0d history words into the drain", name, reads == 0 ? "released" : "sent",
                       released);
      if (!ok) begin
        fail($sformatf("%s: no answer", what));
        break;
      end
      if (status !== STATUS_OK || data !== u_sdram.peek(address + read_wait_expect_offset))
        fail($sformatf("%s: answered %02h %08h, the SDRAM holds %08h at %0d", what, status, data,
                       u_sdram.peek(address + read_wait_expect_offset), address + read_wait_expect_offset));
      address++;
      waited = stamp - u_usb.consume_time[last_byte];
      read_wait_note("READ_DATA", waited, what);
      if (reads == 0)
        note($sformatf("%s waited %0.1f us, answered %0s", what, waited / 1.0e6,
                       drain_written_time == 0 ? $sformatf("with %0d words of the drain sent", drain_words)
                       : $sformatf("%0.1f us after the drain's last SDRAM write", (stamp - drain_written_time) / 1.0e6)));
      longest = waited > longest ? waited : longest;
      reads++;
    end while (drain_written_time == 0 && reads < 10000);
    host_release();
    response_timeout_cycles = timeout_before;
    note($sformatf("%s: %0d READ_DATA from the aim to the end of the drain, longest wait %0.1f us; drain of %0d words in %0.1f us",
                   name, reads, longest / 1.0e6, drain_words, (drain_written_time - drain_first_time) / 1.0e6));
  endtask

  // Figures of the case, one line per kind of read
  function automatic void read_wait_summary();
    int lanes;
    lanes = trace_lanes[20] ? 4 : 3;
    foreach (read_wait_longest[kind])
      note($sformatf("read wait, %0d lanes: longest %s wait %0.4f ms of %0d reads during the drain (%s), bound %0.2f ms",
                     lanes, kind, read_wait_longest[kind] / 1.0e9, read_wait_reads[kind], read_wait_worst[kind],
                     read_wait_bound() / 1.0e9));
    note($sformatf("read wait, %0d lanes: longest history drain %0d words in %0.4f ms, from its first FIFO word to its last SDRAM write",
                   lanes, drain_longest_words, drain_longest / 1.0e9));
    if (read_wait_reads.exists("READ_DATA") && read_wait_reads["READ_DATA"] < trace_read_wait)
      fail($sformatf("%0d READ_DATA reads timed in %0d captures", read_wait_reads["READ_DATA"], trace_read_wait));
    if (!read_wait_reads.exists("READ_DATA"))
      fail("no READ_DATA read was timed");
    if (trace_read_wait > 1 && !read_wait_reads.exists("HISTORY_WORD"))
      fail("no HISTORY_WORD read was timed during a drain");
  endfunction
