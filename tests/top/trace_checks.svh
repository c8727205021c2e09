// Trace capture at the top level, included in tb_top. The SDRAM model sits on the sdram pins, the bench
// keeps every slot the aligner writes into its history, and the trace action arms a capture, reads it
// back over the USB block read and through the model's backdoor, and leaves everything in a directory
// that scripts/trace_check.py compares with the slots after the run.

// Aligner and controller signals the checks watch
`ifndef TRACE_SLOT_STROBE
`define TRACE_SLOT_STROBE dut.u_aligner.history_write_enable
`endif
`ifndef TRACE_SLOT_DATA
`define TRACE_SLOT_DATA dut.u_aligner.slot_data
`endif
`ifndef TRACE_SDRAM_DQ_DRIVE
`define TRACE_SDRAM_DQ_DRIVE (|~dut.u_sdram_controller.u_dq_pins.tristate)
`endif

  localparam logic [15:0] ADDRESS_TRACE_CONTROL    = 16'h0040;
  localparam logic [15:0] ADDRESS_TRACE_LANES      = 16'h0041;
  localparam logic [15:0] ADDRESS_TRACE_EVENTS     = 16'h0042;
  localparam logic [15:0] ADDRESS_TRACE_PATTERN    = 16'h0044;
  localparam logic [15:0] ADDRESS_TRACE_MASK       = 16'h0046;
  localparam logic [15:0] ADDRESS_TRACE_STATUS     = 16'h0048;
  localparam logic [15:0] ADDRESS_TRACE_POSITION   = 16'h0049;
  localparam logic [15:0] ADDRESS_TRACE_COLUMN     = 16'h004A;
  localparam logic [15:0] ADDRESS_TRACE_DROPPED    = 16'h004B;
  localparam logic [15:0] ADDRESS_TRACE_LIVE_SLOTS = 16'h004C;
  localparam logic [15:0] ADDRESS_TRACE_HISTORY    = 16'h004D;
  localparam logic [15:0] ADDRESS_TRACE_LIVE       = 16'h004E;
  localparam logic [15:0] ADDRESS_TRACE_HISTORY_SLOTS = 16'h004F;
  localparam logic [15:0] ADDRESS_SDRAM_STATUS     = 16'h8001;
  localparam logic [15:0] ADDRESS_LIVE_POINTER     = 16'h8002;
  localparam logic [15:0] ADDRESS_HISTORY_POINTER  = 16'h8003;
  localparam logic [15:0] ADDRESS_WRITE_WORDS      = 16'h8006;
  localparam logic [15:0] ADDRESS_WRITE_CYCLES     = 16'h8007;
  localparam logic [15:0] ADDRESS_WRITE_HOLD       = 16'h8009;

  localparam int unsigned TRACE_LIVE_BASE = 147_456;
  localparam int          TRACE_SOURCE_REGISTER = 5;
  localparam longint      TRACE_REGION_WORDS = (64'd1 << 23) - TRACE_LIVE_BASE / 2;
  localparam longint      TRACE_REGION_PAGES = TRACE_REGION_WORDS / 256;

  // SDRAM
  // The full-length build keeps the whole part in arrays, because a wrapped live region fills 16.6 M words
  // that the sparse store would keep one map node each.
`ifdef TB_SDRAM_DENSE
  localparam bit TRACE_SDRAM_DENSE = 1'b1;
`else
  localparam bit TRACE_SDRAM_DENSE = 1'b0;
`endif
  sdram_model #(.REFRESH_INTERVAL_NS(7812.5), .RAISE_ERROR(1'b0), .DENSE(TRACE_SDRAM_DENSE)) u_sdram (
    .sdram_clock   (sdram_clock),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_address (sdram_address),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // The synthesized netlist keeps neither the controller's pad flops nor the slot signals by name
`ifndef TB_NETLIST
  initial u_sdram.controller_drive_monitored = 1;
  always @* u_sdram.controller_drive = `TRACE_SDRAM_DQ_DRIVE;
`endif

  always @(u_sdram.errors)
    if (u_sdram.errors != 0)
      fail($sformatf("SDRAM model: [%s] %s", u_sdram.last_violation, u_sdram.last_text));

  always @(posedge sdram_clock)
    if (u_sdram.refresh_interval_limit_ns == 0 && u_sdram.initialized())
      u_sdram.refresh_interval_limit_ns = 7812.5;

  // Slots as the aligner offers them to its history, numbered from the first one. A slot that comes while
  // the history is frozen is not written, and a core reset breaks the history's run of slots, so the
  // slots kept out and the first slot after the reset are noted as well.
  bit [1439:0] trace_slot [longint];
  bit          trace_slot_kept_out [longint];
  bit          trace_slot_released [longint];
  longint      trace_slot_count;
  longint      trace_keep_from = -1;
  longint      trace_reset_slot;
  // A capture that wraps the live region runs for some 2 M slots. Its slots go to slots.txt as they come, and
  // only the last 4,096 stay here.
  int          trace_slots_file;
  longint      trace_trigger_slot = -1;

`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    if (core_reset_n !== 1'b1)
      trace_reset_slot = trace_slot_count;
    if (core_reset_n === 1'b1 && `TRACE_SLOT_STROBE === 1'b1) begin
      trace_slot[trace_slot_count] = `TRACE_SLOT_DATA;
      if (trace_keep_from < 0 && trace_slot.exists(trace_slot_count - 2048)) begin
        trace_slot.delete(trace_slot_count - 2048);
        trace_slot_kept_out.delete(trace_slot_count - 2048);
        trace_slot_released.delete(trace_slot_count - 2048);
      end
      if (trace_slots_file != 0) begin
        $fdisplay(trace_slots_file, "%0d %h", trace_slot_count, `TRACE_SLOT_DATA);
        if (trace_slot.exists(trace_slot_count - 4096))
          trace_slot.delete(trace_slot_count - 4096);
      end
      trace_slot_count++;
    end
  end

  // The history RAM writes a slot in the cycle after its strobe, unless it is frozen then
  // A slot kept out while the freeze input is already low was released in its own strobe cycle, by an ARM
  // that acted in that cycle. A streamed capture stops noting them 4,096 slots after its trigger, since the
  // history stays frozen from the trigger on.
  always @(posedge core_clock)
    if (core_reset_n === 1'b1 && dut.u_aligner.u_history.write_strobe === 1'b1 &&
        dut.u_aligner.u_history.frozen !== 1'b0 &&
        !(trace_slots_file != 0 && trace_trigger_slot >= 0 && trace_slot_count > trace_trigger_slot + 4096)) begin
      trace_slot_kept_out[trace_slot_count - 1] = 1;
      if (dut.u_aligner.u_history.freeze === 1'b0)
        trace_slot_released[trace_slot_count - 1] = 1;
    end
`endif

  // Words into the trace FIFOs
  // In wrap mode word i of the live stream is a sync word, with bit 67 set, exactly when i mod 256 is 255.
  // No sync word follows the last word, and the history stream has none.
  longint trace_live_index;
  int     trace_live_syncs;
  bit     trace_live_wrap;

`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    logic [71:0] word;
    if (core_reset_n === 1'b1 && dut.trace_live_write_enable === 1'b1) begin
      word = dut.trace_live_write_data;
      if (word[64]) begin
        trace_live_index = 0;
        trace_live_syncs = 0;
        trace_live_wrap = word[66];
      end
      if (word[67] !== (trace_live_wrap && trace_live_index % 256 == 255) || word[71:68] !== 4'd0 ||
          (word[67] && word[65]))
        fail($sformatf("live FIFO word %0d of a %s stream tagged %02h", trace_live_index,
                       trace_live_wrap ? "wrap" : "stop", word[71:64]));
      trace_live_syncs += int'(word[67]);
      trace_live_index++;
    end
    if (core_reset_n === 1'b1 && dut.trace_history_write_enable === 1'b1 &&
        dut.trace_history_write_data[71:66] !== 6'd0)
      fail($sformatf("history FIFO word tagged %02h", dut.trace_history_write_data[71:64]));
  end
`endif

  // Run options of the trace action
  string  trace_mode = "lane";
  string  trace_trigger = "register";
  string  trace_name = "trace";
  string  trace_log_dir = "build/top";
  logic [31:0] trace_lanes = 32'h0000_0210;
  logic [31:0] trace_event_lanes = 32'h0000_FFFF;
  logic [31:0] trace_os_kind = 0;
  int     trace_live_slots = 1500;
  bit     trace_hold;
  bit     trace_rearm;
  bit     trace_readout_during;
  bit     trace_wrap;
  string  trace_reset = "none";
  int     trace_usb_words = 256;
  realtime capture_start_time;
  longint  capture_start_words;
  // USB reads of a wrapped live region, answers and [address, words] of each read
  logic [7:0] trace_usb_region [$];
  string      trace_usb_region_reads;
  // The history stays frozen from a trigger until the next ARM acts, so a later capture drains only the
  // slots from its ARM on when it triggers within 1,023 slots of the ARM
  logic [31:0] trace_previous_column;
  bit          trace_previous_valid;

  function automatic void trace_options();
    int value;
    void'($value$plusargs("trace_mode=%s", trace_mode));
    void'($value$plusargs("trace_trigger=%s", trace_trigger));
    void'($value$plusargs("run_name=%s", trace_name));
    void'($value$plusargs("log_dir=%s", trace_log_dir));
    void'($value$plusargs("trace_lanes=%h", trace_lanes));
    void'($value$plusargs("trace_event_lanes=%h", trace_event_lanes));
    void'($value$plusargs("trace_os_kind=%d", trace_os_kind));
    void'($value$plusargs("trace_live_slots=%d", trace_live_slots));
    void'($value$plusargs("trace_reset=%s", trace_reset));
    void'($value$plusargs("trace_usb_words=%d", trace_usb_words));
    if ($value$plusargs("trace_hold=%d", value)) trace_hold = value != 0;
    if ($value$plusargs("trace_rearm=%d", value)) trace_rearm = value != 0;
    if ($value$plusargs("trace_readout_during=%d", value)) trace_readout_during = value != 0;
    if ($value$plusargs("trace_wrap=%d", value)) trace_wrap = value != 0;
  endfunction

  // Options of the aimed holds and of the live readout during a capture
  // +trace_hold_aim=N sets WRITE_HOLD in windows that end so that the drops end in the slots N, 2N, ...
  // after the trigger slot (+trace_hold_aims of them), once the first window has measured the lead.
  // +trace_readout_live=N reads N words of the live region over USB while the capture runs.
  // +trace_hold_stop=1 keeps WRITE_HOLD set until the capture has stopped, so the stream ends in a gap record.
  // +trace_sync_gap=N sets WRITE_HOLD in windows aimed so that a gap record is the first record that starts in a
  // wrap-mode frame, until N frames have had one (at most TRACE_SYNC_GAP_WINDOWS windows).
  // +trace_sync_gap_aim_off=B moves each aim B data bits later, for the negative case that must miss.
  // +trace_arm_settle=1 makes the register trigger of a second capture wait its slots from the moment its ARM acts,
  // not from the ARM write, so that a waiting ARM still gets a full history.
  // +trace_read_wait=N runs N captures, each with a READ_DATA held in the USB chip and released a further 1/N
  // into its history drain, and times the register reads made during the drains.
  // +trace_after_wrap=N runs a wrap-mode capture until SDRAM_STATUS shows the live region wrapped and then N live
  // slots more before the STOP, in place of +trace_live_slots. The host then reads the region around LIVE_POINTER.
  int     trace_hold_aim;
  int     trace_hold_aims = 1;
  int     trace_readout_live;
  bit     trace_hold_stop;
  int     trace_sync_gap;
  int     trace_sync_gap_aim_off;
  bit     trace_arm_settle;
  int     trace_after_wrap;
  int     trace_read_wait;

  initial begin
    int value;
    void'($value$plusargs("trace_hold_aim=%d", trace_hold_aim));
    void'($value$plusargs("trace_hold_aims=%d", trace_hold_aims));
    void'($value$plusargs("trace_readout_live=%d", trace_readout_live));
    if ($value$plusargs("trace_hold_stop=%d", value)) trace_hold_stop = value != 0;
    void'($value$plusargs("trace_sync_gap=%d", trace_sync_gap));
    void'($value$plusargs("trace_sync_gap_aim_off=%d", trace_sync_gap_aim_off));
    if ($value$plusargs("trace_arm_settle=%d", value)) trace_arm_settle = value != 0;
    void'($value$plusargs("trace_after_wrap=%d", trace_after_wrap));
    void'($value$plusargs("trace_read_wait=%d", trace_read_wait));
  end

  // Records of the trace streams as they enter their FIFOs
  // A lane-mode record that starts with sync 11 is a 67-bit gap record, and any other starts a unit of
  // three or four lane records, so the lengths follow from the records themselves. The parse runs on
  // the FIFO words and not on the SDRAM, so that it does not share the host decoder's reading. In a wrap
  // stream each sync word must give the offset and the slot of the first record that starts in its
  // frame, and for a gap record that is the slot of the unit after it.
  localparam longint TRACE_FRAME_DATA_BITS = 64 * 255;

  class trace_framing;
    string        name;
    bit           lane_mode;
    int           unit_bits;
    bit           gaps_allowed;
    bit           running;
    bit           ended;
    bit [1023:0]  buffer;
    int           count;
    longint       position;
    longint       data_words;
    longint       syncs;
    longint       next_slot;
    longint       units;
    longint       gaps;
    longint       dropped;
    bit           after_gap;
    longint       last_frame;
    longint       gap_ends [$];
    longint       gap_starts [$];
    longint       sync_gaps;
    bit           first_gap [longint];
    longint       first_offset [longint];
    longint       first_slot [longint];
    logic [63:0]  sync_word [longint];
    longint       recent_offset [longint];
    longint       recent_slot [longint];
    string        errors [$];

    function new(string stream_name);
      name = stream_name;
    endfunction

    function void start(bit lane, int bits, bit gaps_kept, longint slot);
      lane_mode = lane;
      unit_bits = bits;
      gaps_allowed = gaps_kept;
      next_slot = slot;
      running = 1;
      ended = 0;
      buffer = '0;
      count = 0;
      position = 0;
      data_words = 0;
      syncs = 0;
      units = 0;
      gaps = 0;
      dropped = 0;
      after_gap = 0;
      last_frame = -1;
      gap_ends.delete();
      gap_starts.delete();
      sync_gaps = 0;
      first_gap.delete();
      first_offset.delete();
      first_slot.delete();
      sync_word.delete();
      recent_offset.delete();
      recent_slot.delete();
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s stream: %s", name, text));
    endfunction

    function void add_word(logic [63:0] word, bit last);
      if (!running) begin
        error($sformatf("word %016h outside a stream", word));
        return;
      end
      buffer |= 1024'(word) << count;
      count += 64;
      data_words++;
      parse();
      if (last)
        finish();
    endfunction

    function void add_sync(logic [63:0] word);
      longint frame;
      frame = syncs++;
      if (word[15:14] != 2'd0 || word[31:16] != 16'(frame))
        error($sformatf("sync word %016h of frame %0d", word, frame));
      if (first_offset.exists(frame)) begin
        compare_sync(frame, word);
        first_offset.delete(frame);
        first_slot.delete(frame);
        first_gap.delete(frame);
      end else begin
        sync_word[frame] = word;
      end
    endfunction

    function void compare_sync(longint frame, logic [63:0] word);
      longint slot;
      slot = lane_mode ? first_slot[frame] : 0;
      if (longint'(word[13:0]) != first_offset[frame] || word[63:32] != 32'(slot))
        error($sformatf("sync word of frame %0d gives offset %0d and slot %0d, the first record of the frame starts at %0d with slot %0d",
                        frame, word[13:0], $signed(word[63:32]), first_offset[frame], slot));
      else if (first_gap[frame])
        sync_gaps++;
    endfunction

    function void parse();
      int length;
      while (count >= 2) begin
        length = lane_mode && buffer[1:0] == 2'b11 ? 67 : unit_bits;
        if (count < length)
          break;
        take(length);
      end
    endfunction

    function void take(int length);
      bit [267:0] record;
      longint     slot;
      longint     frame;
      longint     first;
      longint     number;
      record = buffer[267:0] & ((268'(1) << length) - 268'(1));
      if (lane_mode && length == 67) begin
        first = longint'($signed(record[65:34]));
        number = longint'(record[33:2]);
        if (!gaps_allowed)
          error($sformatf("gap record at bit %0d", position));
        if (after_gap)
          error($sformatf("a second gap record in a row at bit %0d", position));
        if (!record[66] || number == 0 || first != next_slot)
          error($sformatf("gap record flag %0d from slot %0d for %0d slots, where slot %0d is due", record[66],
                          first, number, next_slot));
        next_slot = first + number;
        dropped += number;
        gaps++;
        after_gap = 1;
        gap_ends.push_back(next_slot);
        gap_starts.push_back(position);
        slot = next_slot;
      end else begin
        if (lane_mode)
          for (int index = 0; index < unit_bits / 67; index++)
            if (record[67 * index +: 2] == 2'b11 || (record[67 * index +: 2] == 2'b00 && !record[67 * index + 66]))
              error($sformatf("unit of slot %0d has record %0d with sync %02b and flag %0d", next_slot, index,
                              record[67 * index +: 2], record[67 * index + 66]));
        slot = next_slot;
        next_slot++;
        units++;
        after_gap = 0;
      end

      frame = position / TRACE_FRAME_DATA_BITS;
      if (frame != last_frame) begin
        last_frame = frame;
        first_offset[frame] = position - frame * TRACE_FRAME_DATA_BITS;
        first_slot[frame] = slot;
        first_gap[frame] = lane_mode && length == 67;
        // kept for the pick-up of a wrapped region, which starts about one region of frames back
        recent_offset[frame] = first_offset[frame];
        recent_slot[frame] = slot;
        if (recent_slot.exists(frame - 40000)) begin
          recent_offset.delete(frame - 40000);
          recent_slot.delete(frame - 40000);
        end
        if (sync_word.exists(frame)) begin
          compare_sync(frame, sync_word[frame]);
          sync_word.delete(frame);
          first_offset.delete(frame);
          first_slot.delete(frame);
          first_gap.delete(frame);
        end
      end

      buffer >>= length;
      count -= length;
      position += length;
    endfunction

    // A stream ends in fewer than 64 zero bits after its last record, or is a single zero word
    function void finish();
      running = 0;
      ended = 1;
      if (!(units == 0 && gaps == 0 && data_words == 1 && buffer == '0) && (count >= 64 || buffer != '0))
        error($sformatf("%0d bits after the last whole record, %0s", count, buffer == '0 ? "zero" : "not zero"));
      foreach (sync_word[frame])
        if (sync_word[frame][13:0] != 14'h3FFF)
          error($sformatf("sync word %016h of frame %0d, in which no record starts", sync_word[frame], frame));
    endfunction
  endclass

  trace_framing trace_live_framing = new("live");
  trace_framing trace_history_framing = new("history");

  function automatic int trace_unit_bits();
    if (trace_mode != "lane")
      return 144;
    return trace_lanes[20] ? 4 * 67 : 3 * 67;
  endfunction

`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    logic [71:0] word;
    if (core_reset_n === 1'b1 && dut.trace_live_write_enable === 1'b1) begin
      word = dut.trace_live_write_data;
      if (word[64])
        trace_live_framing.start(trace_mode == "lane", trace_unit_bits(), 1, 1);
      if (word[67])
        trace_live_framing.add_sync(word[63:0]);
      else
        trace_live_framing.add_word(word[63:0], word[65]);
    end
    if (core_reset_n === 1'b1 && dut.trace_history_write_enable === 1'b1) begin
      word = dut.trace_history_write_data;
      if (word[64])
        trace_history_framing.start(trace_mode == "lane", trace_unit_bits(), 0, 0);
      trace_history_framing.add_word(word[63:0], word[65]);
    end
    while (trace_live_framing.errors.size() != 0)
      fail(trace_live_framing.errors.pop_front());
    while (trace_history_framing.errors.size() != 0)
      fail(trace_history_framing.errors.pop_front());
  end
`endif

  // USB block read: "T", address, count, then count words and a status byte. The answer's bytes, status
  // included, are appended to answer as they came off the bus.
  task automatic block_read(input logic [23:0] address, input int count, output logic [31:0] words [$],
                            output logic [7:0] status, ref logic [7:0] answer [$]);
    logic [7:0] value;
    realtime    stamp;
    bit         ok;
    logic [31:0] word;
    words.delete();
    host_acquire();
    u_usb.send(8'h54);
    u_usb.send(address[23:16]);
    u_usb.send(address[15:8]);
    u_usb.send(address[7:0]);
    u_usb.send(8'(count >> 8));
    u_usb.send(8'(count));
    ok = 1;
    for (int index = 0; index < count && ok; index++) begin
      word = 0;
      for (int part = 0; part < 4 && ok; part++) begin
        host_receive(value, stamp, ok);
        if (ok)
          answer.push_back(value);
        word = {word[23:0], value};
      end
      words.push_back(word);
    end
    status = 8'hFF;
    if (ok)
      host_receive(status, stamp, ok);
    if (ok)
      answer.push_back(status);
    host_release();
    if (!ok)
      fail($sformatf("block read of %0d words at %06h ended early after %0d words", count, address, words.size()));
  endtask

  // Reads count words from address over USB in blocks of at most USB_BLOCK_WORDS, and checks them
  // against the SDRAM. answer keeps the bytes of every block read answer in the order received.
  localparam int USB_BLOCK_WORDS = 65536;

  task automatic usb_compare(input logic [23:0] address, input int count, input string what,
                             output logic [31:0] words [$], output logic [7:0] answer [$]);
    logic [31:0] block [$];
    logic [7:0]  status;
    int          wrong;
    realtime     start;
    words.delete();
    answer.delete();
    start = $realtime;
    for (int done = 0; done < count; done += USB_BLOCK_WORDS) begin
      int size;
      size = count - done > USB_BLOCK_WORDS ? USB_BLOCK_WORDS : count - done;
      block_read(24'(address + done), size, block, status, answer);
      if (status !== STATUS_OK)
        fail($sformatf("%s: block read at %06h answered status %02h", what, 24'(address + done), status));
      words = {words, block};
    end
    if (count >= 4096)
      note($sformatf("%s: USB block read of %0d bytes at %0.2f MB/s", what, 4 * count,
                     4.0 * count / (($realtime - start) * 1.0e-12) / 1.0e6));
    wrong = 0;
    foreach (words[index])
      if (words[index] !== u_sdram.peek((address + index) & 32'h00FF_FFFF)) begin
        wrong++;
        if (wrong <= 3)
          note($sformatf("%s: USB word %06h reads %08h, SDRAM holds %08h", what, (address + index) & 32'hFF_FFFF,
                         words[index], u_sdram.peek((address + index) & 32'h00FF_FFFF)));
      end
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d USB words differ from the SDRAM", what, wrong, count));
  endtask

  task automatic trace_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    register_read(address, status, value);
    if (status !== STATUS_OK)
      fail($sformatf("trace register %04h answered %02h", address, status));
  endtask

  task automatic trace_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    register_write(address, value, status);
    if (status !== STATUS_OK)
      fail($sformatf("trace register write %04h answered %02h", address, status));
  endtask

  task automatic wait_trace_state(input int state, input longint timeout_slots, input string what);
    logic [31:0] status;
    longint limit;
    limit = slot + timeout_slots;
    do begin
      trace_read(ADDRESS_TRACE_STATUS, status);
      if (status[1:0] != 2'(state) || status[17])
        wait_slots(8);
    end while ((status[1:0] != 2'(state) || status[17]) && slot < limit);
    if (status[1:0] != 2'(state) || status[17])
      fail($sformatf("%s: TRACE_STATUS %08h, state %0d not reached", what, status, state));
  endtask

  task automatic wait_bit(input logic [15:0] address, input int number, input longint timeout_slots,
                          input string what, input bit level = 1);
    logic [31:0] value;
    longint limit;
    limit = slot + timeout_slots;
    do begin
      trace_read(address, value);
      if (value[number] != level)
        wait_slots(8);
    end while (value[number] != level && slot < limit);
    if (value[number] != level)
      fail($sformatf("%s: register %04h reads %08h, bit %0d never %0d", what, address, value, number, level));
  endtask

  // CONTROL value for this run
  function automatic logic [31:0] trace_control(bit arm, bit stop, bit trigger);
    logic [31:0] value;
    value = 0;
    value[0] = arm;
    value[1] = stop;
    value[2] = trigger;
    value[4] = trace_mode == "event";
    value[5] = trace_wrap;
    case (trace_trigger)
      "lock":     value[8] = 1;
      "bip":      value[9] = 1;
      "width":    value[10] = 1;
      "os":       value[11] = 1;
      "pattern":  value[12] = 1;
      default: ;
    endcase
    value[17:16] = trace_os_kind[1:0];
    return value;
  endfunction

  function automatic int trigger_source();
    case (trace_trigger)
      "lock":    return 0;
      "bip":     return 1;
      "width":   return 2;
      "os":      return 3;
      "pattern": return 4;
      default:   return TRACE_SOURCE_REGISTER;
    endcase
  endfunction

  // Dump of one capture for scripts/trace_check.py
  task automatic trace_dump(input string directory, input longint first_slot, input longint last_slot,
                            input logic [31:0] registers [string], input logic [7:0] usb_history [$]);
    int     file;
    string  kept_out;
    string  released;
    longint run_first;
    void'($system($sformatf("mkdir -p %s", directory)));

    if (trace_slots_file != 0) begin
      $fclose(trace_slots_file);
      trace_slots_file = 0;
    end else begin
      file = $fopen({directory, "/slots.txt"}, "w");
      for (longint index = first_slot; index <= last_slot; index++)
        if (trace_slot.exists(index))
          $fdisplay(file, "%0d %h", index, trace_slot[index]);
      $fclose(file);
    end

    // Runs of slots that the frozen history did not write, as [first, last]
    kept_out = "";
    for (longint index = first_slot; index <= last_slot; index++)
      if (trace_slot_kept_out.exists(index) && !trace_slot_kept_out.exists(index - 1))
        run_first = index;
      else if (!trace_slot_kept_out.exists(index) && trace_slot_kept_out.exists(index - 1))
        kept_out = {kept_out, kept_out == "" ? "" : ", ", $sformatf("[%0d, %0d]", run_first, index - 1)};
    released = "";
    for (longint index = first_slot; index <= last_slot; index++)
      if (trace_slot_released.exists(index))
        released = {released, released == "" ? "" : ", ", $sformatf("%0d", index)};

    void'(u_sdram.dump({directory, "/history.txt"}, 0, 2 * registers["history_words"]));
    void'(u_sdram.dump({directory, "/live.txt"}, TRACE_LIVE_BASE,
                       registers["sdram_status"][2] ? 2 * TRACE_REGION_WORDS : 2 * registers["live_words"]));
    // the block read answers byte for byte, status bytes included
    file = $fopen({directory, "/usb_history.bin"}, "wb");
    foreach (usb_history[index])
      $fwrite(file, "%c", usb_history[index]);
    $fclose(file);
    if (trace_usb_region_reads != "") begin
      file = $fopen({directory, "/usb_region.bin"}, "wb");
      foreach (trace_usb_region[index])
        $fwrite(file, "%c", trace_usb_region[index]);
      $fclose(file);
    end

    file = $fopen({directory, "/trace.json"}, "w");
    $fdisplay(file, "{\"mode\": \"%s\", \"lanes\": \"0x%06h\", \"trace_status\": %0d,", trace_mode, trace_lanes[23:0],
              registers["trace_status"]);
    $fdisplay(file, " \"history\": \"history.txt\", \"live\": \"live.txt\", \"usb_history\": \"usb_history.bin\",");
    $fdisplay(file, " \"block_words\": %0d,", USB_BLOCK_WORDS);
    $fdisplay(file, " \"slots\": \"slots.txt\", \"reset_slot\": %0d, \"kept_out\": [%0s],", trace_reset_slot, kept_out);
    $fdisplay(file, " \"released_in_strobe\": [%0s],", released);
    $fdisplay(file, " \"history_words\": %0d, \"history_slots\": %0d,", registers["history_words"],
              registers["history_slots"]);
    $fdisplay(file, " \"live_words\": %0d, \"wrap\": %0s, \"wrapped\": %0s, \"live_pointer\": %0d,",
              registers["live_words"], trace_wrap ? "true" : "false", registers["sdram_status"][2] ? "true" : "false",
              registers["live_pointer"]);
    if (registers.exists("live_syncs"))
      $fdisplay(file, " \"live_sync_words\": %0d,", registers["live_syncs"]);
    if (registers["sdram_status"][2])
      trace_dump_pickup(file, registers);
    if (trace_usb_region_reads != "")
      $fdisplay(file, " \"usb_region\": \"usb_region.bin\", \"usb_region_reads\": [%0s],", trace_usb_region_reads);
    $fdisplay(file, " \"trigger_column\": %0d, \"trigger_position\": %0d, \"dropped\": %0d, \"live_slots\": %0d,",
              registers["column"], registers["position"], registers["dropped"], registers["live_slots"]);
    if (trace_previous_valid)
      $fdisplay(file, " \"previous_trigger_column\": %0d,", trace_previous_column);
    $fdisplay(file, " \"trigger_sources\": %0d, \"trigger_source\": %0d, \"expect_drops\": %s}",
              registers["sources"], trigger_source(), trace_hold ? "true" : "false");
    $fclose(file);
    $display("TRACE DUMP %s", directory);
  endtask

  // One capture from ARM to the dump
  task automatic trace_capture(input int number);
    logic [31:0] value;
    logic [31:0] registers [string];
    logic [31:0] usb_words [$];
    logic [7:0]  usb_history [$];
    logic [7:0]  usb_history_during [$];
    logic [7:0]  usb_live [$];
    logic [31:0] trigger_column;
    longint      trigger_slot;
    string       name;

    name = $sformatf("capture %0d", number);
    if (trace_keep_from < 0)
      trace_keep_from = trace_slot_count - 1100;
    trace_usb_region.delete();
    trace_usb_region_reads = "";
    if (trace_after_wrap > 0 && trace_slots_file == 0)
      trace_stream_slots($sformatf("%s/%s.trace%0d", trace_log_dir, trace_name, number));
    trace_write(ADDRESS_TRACE_LANES, trace_lanes);
    trace_write(ADDRESS_TRACE_EVENTS, trace_event_lanes);
    if (trace_hold && trace_hold_aim == 0 && trace_sync_gap == 0)
      expect_write(ADDRESS_WRITE_HOLD, 32'h1, "WRITE_HOLD set");

    // Pattern: the far end's word of a data column some 1,500 columns ahead on the pattern lane
    if (trace_trigger == "pattern") begin
      logic [63:0] pattern;
      pattern = {28'h0, trace_lanes[19:16], data_expected + 32'd1500};
      trace_write(ADDRESS_TRACE_PATTERN, pattern[31:0]);
      trace_write(ADDRESS_TRACE_PATTERN + 1, pattern[63:32]);
      trace_write(ADDRESS_TRACE_MASK, 32'hFFFF_FFFF);
      trace_write(ADDRESS_TRACE_MASK + 1, 32'h0000_000F);
    end

    trace_write(ADDRESS_TRACE_CONTROL, trace_control(1, 0, 0));
    trace_read(ADDRESS_TRACE_STATUS, value);
    if (value[1:0] != 2'd1 && value[1:0] != 2'd2)
      fail($sformatf("%s: TRACE_STATUS %08h after ARM", name, value));
    if (value[4] != (trace_mode == "event") || value[5] != trace_wrap)
      fail($sformatf("%s: TRACE_STATUS %08h shows another mode or wrap", name, value));
    if (value[6] != trace_lanes[20])
      fail($sformatf("%s: TRACE_STATUS %08h shows %0s-lane units, TRACE_LANES %06h at ARM", name, value,
                     value[6] ? "four" : "three", trace_lanes[23:0]));

    if (trace_trigger == "register") begin
      if (trace_arm_settle) begin
        longint written;
        written = slot;
        wait_trace_state(1, 16384, {name, ", ARM acted"});
        note($sformatf("%s: ARM acted %0d slots after it was written", name, slot - written));
      end
      wait_slots(1100);
      if (trace_read_wait > 0)
        drain_reads(name, number);
      else
        trace_write(ADDRESS_TRACE_CONTROL, trace_control(0, 0, 1));
    end
    wait_trace_state(2, 8192, {name, ", trigger"});
    trace_read(ADDRESS_TRACE_POSITION, value);
    note($sformatf("%s: trigger %0d slots after ARM", name, value));
    trace_read(ADDRESS_TRACE_COLUMN, trigger_column);
    capture_start_time = $realtime;
    capture_start_words = u_sdram.write_words;
    trace_trigger_slot = trace_slot_of_column(trigger_column);

    if (trace_readout_during) begin
      wait_bit(ADDRESS_SDRAM_STATUS, 3, 8192, {name, ", history written while the live capture runs"});
      trace_read(ADDRESS_TRACE_HISTORY, registers["history_words"]);
      usb_compare(0, 2 * registers["history_words"], {name, ", history read while the live capture runs"},
                  usb_words, usb_history_during);
    end

    // A core reset picks its own moment in the first capture
    if ((trace_reset == "core_live" || trace_reset == "core_drain") && number == 1) begin
      core_reset_during_capture(name);
      return;
    end

    // The first capture is cut by the reset, and the second one after it is checked whole
    if (trace_reset != "none" && number == 1) begin
      wait_slots(trace_live_slots / 2);
      if (trace_reset == "sdram_write_beat")
        sdram_reset_in_write_beat(name);
      else
        domain_reset_during_capture(DOMAIN_SDRAM, name);
      trace_previous_column = trigger_column;
      trace_previous_valid = 1;
      return;
    end

    if (trace_readout_live > 0)
      trace_live_readout_during(name);
    if (trace_hold_aim > 0)
      trace_aimed_holds(name);
`ifndef TB_NETLIST
    if (trace_sync_gap > 0)
      trace_sync_gap_holds(name);
`else
    if (trace_sync_gap > 0)
      fail($sformatf("%s: the sync gap windows watch the live FIFO inside the design, which the netlist build has not", name));
`endif
    if (trace_after_wrap > 0)
      trace_wait_wrap(name);
    else
      wait_slots(trace_live_slots);
    if (trace_hold && trace_hold_aim == 0 && trace_sync_gap == 0 && !trace_hold_stop)
      expect_write(ADDRESS_WRITE_HOLD, 32'h0, "WRITE_HOLD cleared");
    trace_read(ADDRESS_TRACE_LIVE, value);
    trace_read(ADDRESS_WRITE_WORDS, registers["write_words"]);
    trace_read(ADDRESS_WRITE_CYCLES, registers["write_cycles"]);
    note($sformatf("%s: live capture of %0.3f ms, live stream %0.4f Gb/s, SDRAM writes %0.4f Gb/s, write efficiency %0.4f (WRITE_WORDS %0d / WRITE_CYCLES %0d)",
                   name, ($realtime - capture_start_time) * 1.0e-9,
                   64.0 * value / (($realtime - capture_start_time) * 1.0e-12) / 1.0e9,
                   32.0 * (u_sdram.write_words - capture_start_words) / (($realtime - capture_start_time) * 1.0e-12) / 1.0e9,
                   real'(registers["write_words"]) / real'(registers["write_cycles"] == 0 ? 1 : registers["write_cycles"]),
                   registers["write_words"], registers["write_cycles"]));
    trace_write(ADDRESS_TRACE_CONTROL, trace_control(0, 1, 0));
    wait_trace_state(3, 64, {name, ", stop"});
    if (trace_hold_stop)
      expect_write(ADDRESS_WRITE_HOLD, 32'h0, "WRITE_HOLD cleared after STOP");
    wait_bit(ADDRESS_TRACE_STATUS, 16, 16384, {name, ", history sent"});
    wait_bit(ADDRESS_SDRAM_STATUS, 3, 16384, {name, ", history written"});
    wait_bit(ADDRESS_SDRAM_STATUS, 4, 16384, {name, ", live last word written"});

    trace_read(ADDRESS_TRACE_STATUS, value);
    registers["trace_status"] = value;
    registers["sources"] = 32'(value[13:8]);
    trace_read(ADDRESS_TRACE_POSITION, registers["position"]);
    trace_read(ADDRESS_TRACE_COLUMN, registers["column"]);
    trace_read(ADDRESS_TRACE_DROPPED, registers["dropped"]);
    trace_read(ADDRESS_TRACE_LIVE_SLOTS, registers["live_slots"]);
    trace_read(ADDRESS_TRACE_HISTORY, registers["history_words"]);
    trace_read(ADDRESS_TRACE_LIVE, registers["live_words"]);
    trace_read(ADDRESS_TRACE_HISTORY_SLOTS, registers["history_slots"]);
    trace_read(ADDRESS_SDRAM_STATUS, registers["sdram_status"]);
    trace_read(ADDRESS_HISTORY_POINTER, value);
    if (value != 2 * registers["history_words"])
      fail($sformatf("%s: HISTORY_POINTER %0d for %0d history words", name, value, registers["history_words"]));
    trace_read(ADDRESS_LIVE_POINTER, registers["live_pointer"]);
    if (!registers["sdram_status"][2] && registers["live_pointer"] != TRACE_LIVE_BASE + 2 * registers["live_words"])
      fail($sformatf("%s: LIVE_POINTER %0d for %0d live words", name, registers["live_pointer"],
                     registers["live_words"]));
    if (registers["sdram_status"][2]) begin
      note($sformatf("%s: LIVE_POINTER %0d after %0d live words, the region of %0d words wrapped %0d times", name,
                     registers["live_pointer"], registers["live_words"], TRACE_REGION_WORDS,
                     longint'(registers["live_words"]) / TRACE_REGION_WORDS));
      if (registers["live_pointer"] != TRACE_LIVE_BASE + 2 * (longint'(registers["live_words"]) % TRACE_REGION_WORDS))
        fail($sformatf("%s: LIVE_POINTER %0d after %0d live words in a wrapped region", name,
                       registers["live_pointer"], registers["live_words"]));
    end
    if (trace_after_wrap > 0 && !registers["sdram_status"][2])
      fail($sformatf("%s: SDRAM_STATUS %08h does not show the live region wrapped", name, registers["sdram_status"]));
`ifndef TB_NETLIST
    if (trace_live_index != registers["live_words"] || trace_live_wrap != trace_wrap)
      fail($sformatf("%s: TRACE_LIVE_WORDS %0d, the live FIFO took %0d words of a %s stream", name,
                     registers["live_words"], trace_live_index, trace_live_wrap ? "wrap" : "stop"));
    registers["live_syncs"] = trace_live_syncs;
`endif
    note($sformatf("%s: %0d history and %0d live words, %0d live slots, %0d dropped", name,
                   registers["history_words"], registers["live_words"], registers["live_slots"],
                   registers["dropped"]));
    note($sformatf("%s: %0d history slots, %0d sync words among the live words", name, registers["history_slots"],
                   trace_live_syncs));
`ifndef TB_NETLIST
    trace_framing_checks(name, registers);
`endif

    usb_compare(0, 2 * registers["history_words"], {name, ", history"}, usb_words, usb_history);
    if (registers["sdram_status"][2]) begin
      trace_read_wrapped(name, registers["live_pointer"]);
    end else if (2 * registers["live_words"] <= 2 * trace_usb_words) begin
      usb_compare(24'(TRACE_LIVE_BASE), 2 * registers["live_words"], {name, ", live"}, usb_words, usb_live);
    end else begin
      usb_compare(24'(TRACE_LIVE_BASE), trace_usb_words, {name, ", first live words"}, usb_words, usb_live);
      usb_compare(24'(TRACE_LIVE_BASE + 2 * registers["live_words"] - trace_usb_words), trace_usb_words,
                  {name, ", last live words"}, usb_words, usb_live);
    end

    // The history read during the capture is the one the trace check decodes, and must equal the later read
    if (trace_readout_during) begin
      if (usb_history_during != usb_history)
        fail($sformatf("%s: the history read during the capture differs from the read after it", name));
      usb_history = usb_history_during;
    end

    if (registers["column"] != trigger_column)
      fail($sformatf("%s: TRACE_TRIGGER_COLUMN %08h at the end, %08h after the trigger", name, registers["column"],
                     trigger_column));
    trace_dump($sformatf("%s/%s.trace%0d", trace_log_dir, trace_name, number), trace_keep_from, trace_slot_count,
               registers, usb_history);
    trace_previous_column = trigger_column;
    trace_previous_valid = 1;
  endtask

  // TRACE_LANES keeps the value written, read once the captures are over so that their timing stays as it was
  task automatic trace_lanes_readback();
    logic [31:0] value;
    trace_read(ADDRESS_TRACE_LANES, value);
    if (value !== {11'd0, trace_lanes[20:0]})
      fail($sformatf("TRACE_LANES reads %08h after a write of %08h", value, trace_lanes));
  endtask

  // The bench's slot of a TRACE_TRIGGER_COLUMN value, the newest slot with that column stamp
  function automatic longint trace_slot_of_column(input logic [31:0] column);
    bit [143:0] status;
    for (longint index = trace_slot_count - 1; index >= 0 && trace_slot.exists(index); index--) begin
      status = trace_slot[index][1152 +: 144];
      if (status[67 +: 10] == column[9:0] && status[77 +: 10] == column[19:10] && status[89] == column[20])
        return index;
    end
    return -1;
  endfunction

  // Words of the live region read over USB while the capture runs, once the SDRAM holds them
  task automatic trace_live_readout_during(input string name);
    logic [31:0] value;
    logic [31:0] words [$];
    logic [7:0]  answer [$];
    longint      limit;
    limit = slot + 4 * longint'(trace_readout_live);
    do begin
      trace_read(ADDRESS_LIVE_POINTER, value);
      if (value < TRACE_LIVE_BASE + trace_readout_live)
        wait_slots(64);
    end while (value < TRACE_LIVE_BASE + trace_readout_live && slot < limit);
    if (value < TRACE_LIVE_BASE + trace_readout_live)
      fail($sformatf("%s: LIVE_POINTER %0d never passed %0d live words", name, value, trace_readout_live));
    usb_compare(24'(TRACE_LIVE_BASE), trace_readout_live, {name, ", live read while the live capture runs"}, words,
                answer);
  endtask

  // Slots of a wrapping capture go to slots.txt from here on
  task automatic trace_stream_slots(input string directory);
    void'($system($sformatf("mkdir -p %s", directory)));
    trace_slots_file = $fopen({directory, "/slots.txt"}, "w");
    if (trace_slots_file == 0) begin
      fail($sformatf("cannot write %s/slots.txt", directory));
      return;
    end
    for (longint index = trace_keep_from; index < trace_slot_count; index++)
      if (trace_slot.exists(index))
        $fdisplay(trace_slots_file, "%0d %h", index, trace_slot[index]);
  endtask

  // Wrap-mode capture past the end of the live region. SDRAM_STATUS is polled every 1,024 slots, and the STOP
  // comes trace_after_wrap live slots after the poll that first shows bit 2.
  task automatic trace_wait_wrap(input string name);
    logic [31:0] status;
    logic [31:0] live_slots;
    longint      capacity;
    longint      limit;
    int          polls;
    capacity = TRACE_REGION_WORDS / 256 * 255 * 64 / trace_unit_bits();
    limit = slot + 2 * capacity;
    polls = 0;
    do begin
      wait_slots(1024);
      trace_read(ADDRESS_SDRAM_STATUS, status);
      polls++;
      if (polls == 1 && status[2])
        fail($sformatf("%s: SDRAM_STATUS %08h shows the live region wrapped 1,024 slots after the trigger", name,
                       status));
    end while (!status[2] && slot < limit);
    trace_read(ADDRESS_TRACE_LIVE_SLOTS, live_slots);
    if (!status[2]) begin
      fail($sformatf("%s: the live region did not wrap in %0d live slots", name, live_slots));
      return;
    end
    note($sformatf("%s: live region wrapped, SDRAM_STATUS %08h after %0d live slots, %0d units of %0d bits fill it",
                   name, status, live_slots, capacity, trace_unit_bits()));
    if (live_slots < capacity)
      fail($sformatf("%s: the live region wrapped after %0d live slots, before %0d units filled it", name, live_slots,
                     capacity));
    wait_slots(trace_after_wrap);
  endtask

  // A wrapped live region over USB: its first and last words, and the pages around LIVE_POINTER from the newest
  // ones through the page that holds the pointer to the oldest ones after it, where the host picks the stream up
  localparam longint TRACE_WRAP_PAGES = 8;

  task automatic trace_read_wrapped(input string name, input logic [31:0] pointer);
    longint first;
    longint pages;
    trace_usb_region_read(TRACE_LIVE_BASE, trace_usb_words, {name, ", first words of the wrapped region"});
    trace_usb_region_read(TRACE_LIVE_BASE + 2 * TRACE_REGION_WORDS - trace_usb_words, trace_usb_words,
                          {name, ", last words of the wrapped region"});
    first = ((longint'(pointer) - TRACE_LIVE_BASE) / 512 - TRACE_WRAP_PAGES + TRACE_REGION_PAGES) % TRACE_REGION_PAGES;
    pages = 2 * TRACE_WRAP_PAGES + 1;
    if (first + pages > TRACE_REGION_PAGES) begin
      trace_usb_region_read(TRACE_LIVE_BASE + 512 * first, 512 * (TRACE_REGION_PAGES - first),
                            {name, ", live region before LIVE_POINTER"});
      trace_usb_region_read(TRACE_LIVE_BASE, 512 * (first + pages - TRACE_REGION_PAGES),
                            {name, ", live region around LIVE_POINTER"});
    end else begin
      trace_usb_region_read(TRACE_LIVE_BASE + 512 * first, 512 * pages, {name, ", live region around LIVE_POINTER"});
    end
  endtask

  task automatic trace_usb_region_read(input longint address, input longint count, input string what);
    logic [31:0] words [$];
    logic [7:0]  answer [$];
    usb_compare(24'(address), int'(count), what, words, answer);
    foreach (answer[index])
      trace_usb_region.push_back(answer[index]);
    trace_usb_region_reads = {trace_usb_region_reads, trace_usb_region_reads == "" ? "" : ", ",
                              $sformatf("[%0d, %0d]", address, count)};
  endtask

  // The host picks a wrapped region up at the page after the newest one, which holds the oldest whole frame. The
  // bench's own parse of the FIFO words gives the first record of that frame.
  function automatic void trace_dump_pickup(int file, logic [31:0] registers [string]);
    longint frame;
    longint address;
    frame = (longint'(registers["live_words"]) - 1) / 256 - TRACE_REGION_PAGES + 1;
    address = TRACE_LIVE_BASE + 2 * ((256 * frame) % TRACE_REGION_WORDS);
    if (frame < 0 || !trace_live_framing.recent_slot.exists(frame)) begin
      fail($sformatf("the live stream has no frame %0d to pick the wrapped region up from", frame));
      return;
    end
    $fdisplay(file, " \"live_region_words\": %0d,", TRACE_REGION_WORDS);
    $fdisplay(file, " \"pickup\": {\"frame\": %0d, \"address\": %0d, \"offset\": %0d, \"slot\": %0d},", frame,
              address, trace_live_framing.recent_offset[frame], trace_live_framing.recent_slot[frame]);
  endfunction

  // Hold windows aimed so that the drops end in a chosen slot. The first window ends half a period after
  // the trigger and measures the lead, the slots from the WRITE_HOLD clear to the first unit taken, and
  // every later window ends that lead ahead of its slot. The lead is measured again each time.
  localparam longint TRACE_AIM_HOLD_SLOTS = 400;

  task automatic trace_aimed_holds(input string name);
    longint lead;
    longint target;
    longint cleared;
    longint limit;
    longint taken;
    int     gaps_before;
    if (trace_trigger_slot < 0) begin
      fail($sformatf("%s: no slot seen with the trigger column, so the holds cannot be aimed", name));
      return;
    end
    lead = 8;
    for (int window = 0; window <= trace_hold_aims; window++) begin
      target = trace_trigger_slot + (window == 0 ? trace_hold_aim / 2 : window * trace_hold_aim);
      while (trace_slot_count - 1 < target - lead - TRACE_AIM_HOLD_SLOTS)
        @(posedge core_clock);
      expect_write(ADDRESS_WRITE_HOLD, 32'h1, "WRITE_HOLD set");
      while (trace_slot_count - 1 < target - lead)
        @(posedge core_clock);
      cleared = trace_slot_count - 1;
      gaps_before = trace_live_framing.gap_ends.size();
      expect_write(ADDRESS_WRITE_HOLD, 32'h0, "WRITE_HOLD cleared");
      limit = slot + 512;
      while (trace_live_framing.gap_ends.size() == gaps_before && slot < limit)
        wait_slots(1);
      if (trace_live_framing.gap_ends.size() == gaps_before) begin
        fail($sformatf("%s: no gap record within 512 slots of the WRITE_HOLD clear at slot %0d", name, cleared));
        continue;
      end
      taken = trace_trigger_slot + trace_live_framing.gap_ends[gaps_before];
      note($sformatf("%s: hold window %0d cleared at slot %0d, drops ended in slot %0d, aimed at slot %0d", name,
                     window, cleared, taken, target));
      lead = taken - cleared;
    end
  endtask

  // Hold windows aimed so that a gap record is the first record that starts in a wrap-mode frame. Under
  // WRITE_HOLD the live FIFO fills, and the last unit taken ends where the FIFO's read side stood when the
  // hold took effect, plus its depth less the room test. The gap record starts there. Each window sets
  // WRITE_HOLD when the words read from the FIFO, as the core side sees them, are such that this position
  // falls on the first unit boundary of a frame still to come, clears it once the FIFO is full, and waits
  // for the gap record and for the FIFO to empty. The window measures again how far the reads run on after
  // the set and how the position follows the reads, and the next window aims with them.
`ifndef TB_NETLIST
  localparam int TRACE_SYNC_GAP_WINDOWS = 32;

  // Data bits of the live stream read from the FIFO as the core side sees them (its free count), the sync
  // words left out
  function automatic longint trace_live_read_bits();
    longint reads;
    reads = trace_live_index - (512 - longint'(dut.trace_live_write_free));
    return 64 * (reads - reads / 256);
  endfunction

  task automatic trace_sync_gap_holds(input string name);
    longint unit;
    longint frame_bits;
    longint place_low;
    longint place_high;
    longint low;
    longint high;
    longint run_on;
    longint run_on_total;
    longint base;
    longint earliest;
    longint target;
    longint bits_aim;
    longint bits_at_set;
    longint bits_held;
    longint start;
    longint limit;
    int     gaps_before;
    bit     known;
    string  aim;
    unit = trace_unit_bits();
    frame_bits = TRACE_FRAME_DATA_BITS;
    known = 0;
    place_low = 0;
    place_high = 0;
    run_on = 0;
    run_on_total = 0;
    for (int window = 0; window < TRACE_SYNC_GAP_WINDOWS && trace_live_framing.sync_gaps < trace_sync_gap;
         window++) begin
      // The record boundaries ahead are the parse position plus whole units. The target is the first of
      // them in the first frame that the set moment can still reach, 8 units of reads from now.
      base = trace_live_framing.position;
      earliest = trace_live_read_bits() + place_high + run_on + 8 * unit;
      target = ((earliest + frame_bits - 1) / frame_bits) * frame_bits;
      target = base + ((target - base + trace_sync_gap_aim_off + unit - 1) / unit) * unit;
      bits_aim = known ? target + unit / 2 - (place_low + place_high) / 2 - run_on : trace_live_read_bits();
      limit = slot + 400;
      while (trace_live_read_bits() < bits_aim && slot < limit)
        @(posedge core_clock);
      if (trace_live_read_bits() < bits_aim)
        fail($sformatf("%s: sync gap window %0d: the live FIFO reads did not reach bit %0d within 400 slots", name,
                       window, bits_aim));
      bits_at_set = trace_live_read_bits();
      gaps_before = trace_live_framing.gap_ends.size();
      expect_write(ADDRESS_WRITE_HOLD, 32'h1, "WRITE_HOLD set");
      limit = slot + 400;
      while (dut.trace_live_write_free >= 20 && slot < limit)
        @(posedge core_clock);
      if (dut.trace_live_write_free >= 20)
        fail($sformatf("%s: sync gap window %0d: the live FIFO did not fill within 400 slots of WRITE_HOLD", name,
                       window));
      bits_held = trace_live_read_bits();
      wait_slots(2);
      expect_write(ADDRESS_WRITE_HOLD, 32'h0, "WRITE_HOLD cleared");
      limit = slot + 512;
      while (trace_live_framing.gap_ends.size() == gaps_before && slot < limit)
        wait_slots(1);
      if (trace_live_framing.gap_ends.size() == gaps_before) begin
        fail($sformatf("%s: sync gap window %0d: no gap record within 512 slots of the WRITE_HOLD clear", name,
                       window));
        return;
      end
      start = trace_live_framing.gap_starts[gaps_before];
      aim = ", not aimed";
      if (known)
        aim = $sformatf(", aimed at bit %0d of frame %0d", target % frame_bits, target / frame_bits);

      // The gap record starts at the last unit boundary at or before the held reads plus a fixed placement,
      // so each window narrows the placement to less than a unit. A window outside the placement of the
      // earlier ones starts it again. The reads run on after the set by a varying amount, and the aim takes
      // the mean of the windows so far.
      low = start - bits_held;
      high = start - bits_held + unit;
      if (known && low < place_high && high > place_low) begin
        low = low > place_low ? low : place_low;
        high = high < place_high ? high : place_high;
      end else if (known) begin
        aim = {aim, ", placement started again"};
      end
      place_low = low;
      place_high = high;
      run_on_total += bits_held - bits_at_set;
      run_on = run_on_total / (window + 1);
      known = 1;
      note($sformatf("%s: sync gap window %0d: reads at bit %0d at the set and %0d held, gap record at bit %0d of frame %0d%0s",
                     name, window, bits_at_set, bits_held, start % frame_bits, start / frame_bits, aim));
      // Let the FIFO empty before the next window
      limit = slot + 2048;
      while (dut.trace_live_write_free < 480 && slot < limit)
        @(posedge core_clock);
      wait_slots(16);
    end
  endtask
`endif

  // Streams against the registers, and the slots in which drops ended
  task automatic trace_framing_checks(input string name, input logic [31:0] registers [string]);
    longint history_words;
    int     lanes;
    int     changed;
    string  ends;
    if (trace_mode != "lane")
      return;
    lanes = trace_lanes[20] ? 4 : 3;
    history_words = (67 * lanes * longint'(registers["history_slots"]) + 63) / 64;
    if (history_words == 0)
      history_words = 1;
    if (registers["history_words"] != history_words)
      fail($sformatf("%s: TRACE_HISTORY_WORDS %0d, %0d slots of %0d-lane units are %0d words", name,
                     registers["history_words"], registers["history_slots"], lanes, history_words));
    if (!trace_history_framing.ended || trace_history_framing.units != registers["history_slots"] ||
        trace_history_framing.data_words != registers["history_words"])
      fail($sformatf("%s: the history FIFO took %0d units in %0d words%0s, for %0d slots in %0d words", name,
                     trace_history_framing.units, trace_history_framing.data_words,
                     trace_history_framing.ended ? "" : " with no last word", registers["history_slots"],
                     registers["history_words"]));
    if (!trace_live_framing.ended || trace_live_framing.dropped != registers["dropped"])
      fail($sformatf("%s: the live FIFO took gap records for %0d dropped slots%0s, TRACE_DROPPED %0d", name,
                     trace_live_framing.dropped, trace_live_framing.ended ? "" : " and no last word",
                     registers["dropped"]));
    if (trace_wrap && trace_mode == "lane")
      note($sformatf("%s: %0d sync words name a gap record as the first record of their frame", name,
                     trace_live_framing.sync_gaps));
    if (trace_live_framing.sync_gaps < trace_sync_gap)
      fail($sformatf("%s: %0d sync words named a gap record, %0d were asked for", name, trace_live_framing.sync_gaps,
                     trace_sync_gap));
    if (trace_hold_stop && !(trace_live_framing.ended && trace_live_framing.after_gap))
      fail($sformatf("%s: WRITE_HOLD was set at STOP, but the live stream does not end in a gap record", name));
    note($sformatf("%s: live stream of %0d units of %0d bits and %0d gap records for %0d dropped slots, history of %0d units",
                   name, trace_live_framing.units, trace_unit_bits(), trace_live_framing.gaps,
                   trace_live_framing.dropped, trace_history_framing.units));

    // With aimed holds some drops must end in a slot whose width or lane map differs from the slot previous
    if (trace_hold_aim == 0)
      return;
    changed = 0;
    ends = "";
    foreach (trace_live_framing.gap_ends[index]) begin
      longint     taken;
      bit [143:0] status;
      bit [143:0] previous;
      taken = trace_trigger_slot + trace_live_framing.gap_ends[index];
      if (!trace_slot.exists(taken) || !trace_slot.exists(taken - 1))
        continue;
      status = trace_slot[taken][1152 +: 144];
      previous = trace_slot[taken - 1][1152 +: 144];
      if (status[64 +: 3] != previous[64 +: 3] || status[63:0] != previous[63:0]) begin
        changed++;
        ends = {ends, ends == "" ? "" : ", ", $sformatf("%0d (width %0d to %0d)", taken, previous[64 +: 3],
                                                        status[64 +: 3])};
      end
    end
    note($sformatf("%s: %0d of %0d gap records ahead of a unit whose slot changed the width or lane map: %0s", name,
                   changed, trace_live_framing.gaps, ends == "" ? "none" : ends));
    if (changed == 0)
      fail($sformatf("%s: no drop ended in a slot that changed the width or lane map", name));
  endtask

  // Domain reset in the middle of a capture, an access in the first cycle after the release
  task automatic domain_reset_during_capture(input int domain, input string name);
    logic [7:0] status;
    realtime    requested;
    bit         ok;
    host_acquire();
    request_reset_held(domain, name, requested);
    wait_level(domain, 1'b0, 1.0e6, ok);
    if (!ok)
      fail($sformatf("%s: domain reset never asserted", name));
    wait_level(domain, 1'b1, 20.0e6, ok);
    if (!ok)
      fail($sformatf("%s: domain reset never ended", name));
    u_usb.hold_index = -1;
    judged_read_locked(ADDRESS_SDRAM_ID, STATUS_OK, SDRAM_ID, $sformatf("%s, first access after reset", name),
                       status);
    host_release();
    wait_bit(ADDRESS_SDRAM_STATUS, 0, 8192, {name, ", SDRAM initialized again"});
    note($sformatf("%s: %0d SDRAM write beats cut by the reset so far", name, u_sdram.reset_corrupted_words));
  endtask

  // SDRAM-domain reset requested 0.3 ns after the SDRAM has sampled a write beat. The reset reaches the
  // controller's pins only at its next clock edge, so no pin may change inside tIH and no beat may be cut.
  // RESET_CONTROL meets this moment only by chance, because its USB clock edge drifts against the SDRAM
  // clock, so the bench forces the request's hold for 20 SDRAM cycles instead, longer than the 16 that the
  // request gives.
  task automatic sdram_reset_in_write_beat(input string name);
    logic [7:0] status;
    longint     cut_before;
    realtime    beat_edge;
    bit         ok;
    cut_before = u_sdram.reset_corrupted_words;
    host_acquire();
    do begin
      @(posedge u_sdram.model_clock);
      #300;
    end while (!(u_sdram.write_beat_sampled && u_sdram.write_beat_stored));
    beat_edge = u_sdram.edge_time * 1000.0;
    force dut.u_clock_reset.sdram_hold = 1'b1;
    repeat (20) @(posedge sdram_clock);
    release dut.u_clock_reset.sdram_hold;
    wait_level(DOMAIN_SDRAM, 1'b1, 20.0e6, ok);
    if (!ok)
      fail($sformatf("%s: domain reset never ended", name));
    judged_read_locked(ADDRESS_SDRAM_ID, STATUS_OK, SDRAM_ID, $sformatf("%s, first access after reset", name),
                       status);
    host_release();
    wait_bit(ADDRESS_SDRAM_STATUS, 0, 8192, {name, ", SDRAM initialized again"});
    if (u_sdram.reset_corrupted_words != cut_before)
      fail($sformatf("%s: the reset cut a write beat inside tIH", name));
    note($sformatf("%s: SDRAM reset %0.3f ns after the SDRAM sampled a write beat", name,
                   (reset_fall_time[DOMAIN_SDRAM] - beat_edge) / 1000.0));
  endtask

  // Actions of this file, called from the scenario's action list
  task automatic trace_actions(input string name, output bit known);
    known = 1;
    trace_options();
    case (name)
      "trace": begin
        trace_capture(1);
        if (trace_rearm || trace_reset != "none")
          trace_capture(2);
        for (int number = 2; number <= trace_read_wait; number++)
          trace_capture(number);
        if (trace_read_wait > 0)
          read_wait_summary();
        trace_lanes_readback();
        trace_keep_from = -1;
      end
      "bridge_readout_reset": bridge_reset_during_readout();
      "counter_clear": counter_clear();
      "history_readout": history_readout();
      default: known = 0;
    endcase
  endtask

  // Bridge reset in the middle of a block read. No command reaches the bridge while it answers a block
  // read, so the bench pulses the bridge reset request that CONTROL bit 8 would give. The bytes held in
  // the chip (SYNC and a read) go in at the first cycle after the release.
  task automatic bridge_reset_during_readout();
    logic [31:0] words [$];
    logic [7:0]  value;
    logic [7:0]  status;
    logic [7:0]  answer [$];
    logic [7:0]  after [$];
    realtime     stamp;
    bit          ok;
    int          count;
    logic [23:0] address;
    int          wrong;

    address = 24'h20_0000;
    count = 8192;
    host_acquire();
    u_usb.send(8'h54);
    u_usb.send(address[23:16]);
    u_usb.send(address[15:8]);
    u_usb.send(address[7:0]);
    u_usb.send(8'(count >> 8));
    u_usb.send(8'(count));
    for (int index = 0; index < 2000; index++) begin
      host_receive(value, stamp, ok);
      if (!ok) begin
        fail("bridge reset during readout: the block read stopped before the reset");
        break;
      end
      answer.push_back(value);
    end

    // High from one falling edge to the next, so exactly one rising edge takes the request. A released
    // variable keeps its forced value until its driver assigns it again, so it is forced low first.
    @(negedge core_clock);
    force dut.u_clock_reset.bridge_reset_request = 1'b1;
    @(negedge core_clock);
    force dut.u_clock_reset.bridge_reset_request = 1'b0;
    repeat (2) @(negedge core_clock);
    release dut.u_clock_reset.bridge_reset_request;
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_sync();
    host_send_read(ADDRESS_BRIDGE_ID);
    wait_level(DOMAIN_BRIDGE, 1'b0, 1.0e6, ok);
    if (!ok)
      fail("bridge reset during readout: reset never asserted");
    wait_level(DOMAIN_BRIDGE, 1'b1, 20.0e6, ok);
    if (!ok)
      fail("bridge reset during readout: reset never released");
    u_usb.hold_index = -1;

    // Block bytes sent before the reset, then E5 and the read answer
    value = 0;
    ok = 1;
    while (ok && value !== STATUS_RESYNC) begin
      host_receive(value, stamp, ok);
      if (ok && value !== STATUS_RESYNC) begin
        if (stamp > reset_fall_time[DOMAIN_BRIDGE])
          fail($sformatf("bridge reset during readout: byte %02h sent after the reset began", value));
        answer.push_back(value);
      end
    end
    if (!ok)
      fail("bridge reset during readout: no E5 after SYNC");
    host_receive_read(status, words[0], stamp, ok);
    host_release();
    if (!ok || status !== STATUS_OK || words[0] !== BRIDGE_ID)
      fail($sformatf("bridge reset during readout: BRIDGE_ID read after E5 gave %02h %08h", status, words[0]));
    wrong = 0;
    for (int index = 0; index + 3 < answer.size(); index += 4)
      if ({answer[index], answer[index + 1], answer[index + 2], answer[index + 3]} !==
          u_sdram.peek(address + index / 4))
        wrong++;
    if (wrong != 0)
      fail($sformatf("bridge reset during readout: %0d words before the reset differ from the SDRAM", wrong));
    note($sformatf("bridge reset during readout after %0d of %0d bytes", answer.size(), 4 * count));

    // Nothing of the cut read may show in the next one
    wait_bit(ADDRESS_SDRAM_STATUS, 6, 4096, "readout ended after the bridge reset", 0);
    usb_compare(address + 24'd5, 3000, "block read after the bridge reset", words, after);
    trace_read(ADDRESS_SDRAM_STATUS, words[0]);
    if (words[0][6])
      fail($sformatf("SDRAM_STATUS %08h shows a readout still busy", words[0]));
  endtask

  // Counter clear at the top level. We repeat the clear until one lands in a cycle in which COLUMN_COUNT
  // counts a column, where the clear must win. The lane and link counters are then judged from the
  // model's counts at the clear, in final_checks.
  longint columns_since_clear;
  bit     clear_seen;
  bit     clear_met_column;
  longint counter_base_low [16][8];
  longint counter_base_high [16][8];
  longint link_base_low [4];
  longint link_base_high [4];
  int     base_countdown = -1;

  // The netlist keeps neither the register block's clear nor its column strobe by name, and runs no counter
  // clear scenario
`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    if (dut.u_aligner.u_regs.clear === 1'b1) begin
      clear_seen = 1;
      clear_met_column = dut.u_aligner.u_regs.event_column === 1'b1;
      columns_since_clear = 0;
      for (int lane = 0; lane < 16; lane++)
        for (int counter = 0; counter < 8; counter++)
          counter_base_low[lane][counter] = expected_counter(lane, counter);
      for (int which = 0; which < 4; which++)
        link_base_low[which] = expected_link_counter(which);
      base_countdown = 16;
    end else if (dut.u_aligner.u_regs.event_column === 1'b1) begin
      columns_since_clear++;
    end
    if (base_countdown == 0) begin
      for (int lane = 0; lane < 16; lane++)
        for (int counter = 0; counter < 8; counter++)
          counter_base_high[lane][counter] = expected_counter(lane, counter);
      for (int which = 0; which < 4; which++)
        link_base_high[which] = expected_link_counter(which);
    end
    if (base_countdown >= 0)
      base_countdown--;
  end
`endif

  function automatic longint counter_base(int lane, int counter, bit high);
    if (!clear_seen)
      return 0;
    return high ? counter_base_high[lane][counter] : counter_base_low[lane][counter];
  endfunction

  function automatic longint link_base(int which, bit high);
    if (!clear_seen)
      return 0;
    return high ? link_base_high[which] : link_base_low[which];
  endfunction

  task automatic counter_clear();
    logic [7:0]  status;
    logic [31:0] data;
    longint      columns_before;
    longint      columns_after;
    int          tries;
    tries = 0;
    do begin
      clear_seen = 0;
      expect_write(ADDRESS_CONTROL, 32'h1, "counter clear");
      tries++;
      if (!clear_seen)
        fail("CONTROL bit 0 write gave no clear");
    end while (!clear_met_column && tries < 64);
    if (!clear_met_column)
      fail("no clear met a counted column in 64 tries");
    note($sformatf("counter clear met a counted column at try %0d", tries));
    columns_before = columns_since_clear;
    register_read(ADDRESS_COLUMN_COUNT, status, data);
    columns_after = columns_since_clear;
    if (status !== STATUS_OK || longint'(data) < columns_before || longint'(data) > columns_after)
      fail($sformatf("COLUMN_COUNT %0d columns_after a clear that met a column, %0d..%0d columns counted since", data,
                     columns_before, columns_after));
    wait_slots(16);
  endtask

  // History freeze and readout at the top level: slots read through HISTORY_WORD match the slots
  // the bench saw the aligner write
  task automatic history_readout();
    logic [31:0]  data;
    logic [7:0]   status;
    logic [31:0]  oldest;
    bit [1439:0]  read_slot;
    longint       newest_slot;
    longint       write_count;
    longint       acknowledge_count;
    int           offsets [5] = '{0, 1, 2, 517, 1023};

    trace_keep_from = trace_slot_count - 2000;
    write_count = trace_slot_count;
    expect_write(ADDRESS_CONTROL, 32'h2, "history freeze");
    acknowledge_count = trace_slot_count;
    register_read(ADDRESS_HISTORY_INDEX + 1, status, oldest);
    newest_slot = -1;
    foreach (offsets[item]) begin
      expect_write(ADDRESS_HISTORY_INDEX, 32'((oldest - 1 - offsets[item]) & 32'h3FF), "HISTORY_INDEX");
      for (int word = 0; word < 45; word++) begin
        register_read(16'h0400 + 16'(word), status, data);
        if (status !== STATUS_OK)
          fail($sformatf("HISTORY_WORD %0d answered %02h", word, status));
        read_slot[32*word +: 32] = data;
      end
      if (newest_slot < 0) begin
        // The freeze takes effect before the CONTROL write is acknowledged
        for (longint index = acknowledge_count - 1; index >= write_count - 8 && newest_slot < 0; index--)
          if (trace_slot.exists(index) && trace_slot[index] == read_slot)
            newest_slot = index;
        if (newest_slot < 0)
          fail("the newest frozen history slot matches no slot written from the freeze write to its acknowledge");
        else
          note($sformatf("history frozen with slot %0d newest, the write took slots %0d to %0d", newest_slot,
                         write_count, acknowledge_count));
      end else if (!trace_slot.exists(newest_slot - offsets[item]) ||
                   trace_slot[newest_slot - offsets[item]] != read_slot) begin
        fail($sformatf("history slot newest - %0d differs from the slot written", offsets[item]));
      end
    end
    expect_write(ADDRESS_CONTROL, 32'h0, "history unfreeze");
    trace_keep_from = -1;
  endtask
