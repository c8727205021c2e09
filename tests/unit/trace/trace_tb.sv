// Unit testbench of trace_capture with the history store, driven slot by slot

module trace_tb;
  import aligner_pkg::*;

  // Clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #8.333 clock = !clock;

  // Test content
  // Each slot number n gets its own content from a hash, so expectations can be rebuilt at any time.
  int dense_from, dense_to;
  int missing_lanes;
  int map_rotation_period;
  int narrow_from, narrow_to;
  int second_narrow_from, second_narrow_to;
  int lock_loss_slot, bip_slot, pattern_slot;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [63:0] payload_of(input int n, input int lane);
    return {mix(32'(n * 32 + lane)), mix(32'(n * 32 + lane) ^ 32'h9E3779B9)};
  endfunction

  function automatic logic [2:0] width_of(input int n);
    return (n >= narrow_from && n < narrow_to) || (n >= second_narrow_from && n < second_narrow_to) ? 3'd3 : 3'd4;
  endfunction

  function automatic logic slot_valid_of(input int n);
    return !(n % 700 >= 300 && n % 700 < 303);
  endfunction

  function automatic logic missing_of(input int n, input int lane);
    return !slot_valid_of(n) || (missing_lanes != 0 && (n / 64 + lane) % 13 == 0);
  endfunction

  // Between duplicate_from and duplicate_to physical lane 15 carries lane 3's logical number as well,
  // a map fault, and lane 15's own number is carried by none.
  int duplicate_from, duplicate_to;

  function automatic logic [3:0] logical_of(input int n, input int lane);
    int rotation;
    rotation = map_rotation_period > 0 ? n / map_rotation_period : 0;
    if (lane == 15 && n >= duplicate_from && n < duplicate_to)
      return 4'((3 + rotation) % 16);
    return 4'((lane + rotation) % 16);
  endfunction

  function automatic logic in_width_of(input int n, input int lane);
    return !missing_of(n, lane) && {1'b0, logical_of(n, lane)} < (5'd1 << width_of(n));
  endfunction

  function automatic logic set_valid_of(input int n, input int lane);
    if (n >= dense_from && n < dense_to)
      return 1'b1;
    return n % 32 < 4 && (mix(32'(n * 16 + lane)) % 5 != 0);
  endfunction

  // Lanes 6 and 11 carry only the lock loss and the BIP error that the trigger tests place.
  function automatic logic [8:0] events_of(input int n, input int lane);
    logic [8:0] value;
    value = 9'(mix(32'(n * 17 + lane) ^ 32'h55AA) % 60 == 0 ? mix(32'(n + lane)) : 32'd0);
    if (lane == 6)
      value = {3'd0, n == lock_loss_slot, 5'd0};
    if (lane == 11)
      value = n == bip_slot ? 9'd3 : 9'd0;
    return value;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] entry_of(input int n, input int lane);
    logic [ENTRY_WIDTH-1:0] entry;
    logic [31:0]            bits;
    bits    = mix(32'(n * 64 + lane) ^ 32'hC3C3);
    entry   = '0;
    entry[63:0]              = payload_of(n, lane);
    entry[ENTRY_CONTROL]     = bits[0] & bits[1];
    entry[ENTRY_ERROR]       = bits[4:2] == 3'd0;
    entry[ENTRY_KIND +: 2]   = 2'(n % 4);
    entry[ENTRY_ORDERED_SET] = set_valid_of(n, lane);
    entry[ENTRY_ALIGNED]     = !missing_of(n, lane);
    entry[ENTRY_IN_WIDTH]    = in_width_of(n, lane);
    entry[ENTRY_MISSING]     = missing_of(n, lane);
    if (n == pattern_slot && logical_of(n, lane) == 4'd7) begin
      entry[63:0]          = 64'hFEED_0000_CAFE_1234;
      entry[ENTRY_MISSING] = 1'b0;
      entry[ENTRY_IN_WIDTH] = 1'b1;
    end
    return entry;
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] slot_of(input int n);
    logic [SLOT_WIDTH-1:0] slot;
    slot = '0;
    for (int lane = 0; lane < 16; lane++) begin
      logic [ENTRY_WIDTH-1:0] entry;
      entry = entry_of(n, lane);
      slot[ENTRY_WIDTH * lane +: ENTRY_WIDTH] = entry;
      slot[SLOT_STATUS + STATUS_MAP + 4 * lane +: 4] = entry[ENTRY_MISSING] ? 4'hF : logical_of(n, lane);
      slot[SLOT_STATUS + STATUS_JOINED + lane] = !entry[ENTRY_MISSING];
      slot[SLOT_EVENTS + 9 * lane +: 9] = events_of(n, lane);
    end
    slot[SLOT_STATUS + STATUS_WIDTH_CODE +: 3] = width_of(n);
    slot[SLOT_STATUS + STATUS_SEQUENCE +: 10]  = 10'(n % 1024);
    slot[SLOT_STATUS + STATUS_METAFRAME +: 10] = 10'(n / 1024);
    slot[SLOT_STATUS + STATUS_KIND +: 2]       = !slot_valid_of(n) ? 2'd3 : n % 1024 < 3 ? 2'd1 :
                                                 n % 1024 == 3 ? 2'd2 : 2'd0;
    slot[SLOT_STATUS + STATUS_VALID]           = slot_valid_of(n);
    return slot;
  endfunction

  // Expected records
  function automatic logic [66:0] lane_record_of(input int n, input logic [3:0] logical);
    logic [SLOT_WIDTH-1:0]  slot;
    logic [ENTRY_WIDTH-1:0] entry;
    int                     found, carried;
    slot    = slot_of(n);
    found   = -1;
    carried = 0;
    for (int lane = 15; lane >= 0; lane--)
      if (slot[ENTRY_WIDTH * lane + ENTRY_IN_WIDTH] && slot[SLOT_STATUS + 4 * lane +: 4] == logical) begin
        found = lane;
        carried++;
      end
    if (found < 0)
      return {1'b1, 64'd0, 2'b00};
    entry = slot[ENTRY_WIDTH * found +: ENTRY_WIDTH];
    if (entry[ENTRY_MISSING])
      return {1'b1, 64'd0, 2'b00};
    return {entry[ENTRY_ERROR] || carried > 1, entry[63:0], entry[ENTRY_CONTROL] ? 2'b01 : 2'b10};
  endfunction

  // Lanes of records 0 to 3, as TRACE_LANES bits 15:0 give them. Record 3's lane is ignored in a
  // three-lane capture.
  typedef logic [3:0][3:0] lanes_t;

  function automatic logic [31:0] lanes_value(input lanes_t lanes, input int records,
                                              input logic [3:0] pattern_lane = 4'd0);
    return {11'd0, records == 4, pattern_lane, lanes};
  endfunction

  function automatic logic [267:0] unit_of(input int n, input lanes_t lanes, input int records);
    logic [267:0] unit;
    unit = '0;
    for (int r = 0; r < records; r++)
      unit[67 * r +: 67] = lane_record_of(n, lanes[r]);
    return unit;
  endfunction

  function automatic logic [71:0] fields_of(input int n, input int lane, input int number);
    logic [SLOT_WIDTH-1:0]  slot;
    logic [ENTRY_WIDTH-1:0] entry;
    slot  = slot_of(n);
    entry = slot[ENTRY_WIDTH * lane +: ENTRY_WIDTH];
    return {32'(number), 5'd0, entry[ENTRY_CONTROL], entry[ENTRY_ERROR], entry[ENTRY_MISSING],
            entry[ENTRY_ALIGNED], entry[ENTRY_IN_WIDTH], width_of(n), slot[SLOT_STATUS + 4 * lane +: 4],
            slot[SLOT_STATUS + STATUS_VALID], slot[SLOT_STATUS + STATUS_KIND +: 2],
            slot[SLOT_STATUS + STATUS_METAFRAME +: 10], slot[SLOT_STATUS + STATUS_SEQUENCE +: 10]};
  endfunction

  // Records of slot n for one lane, with previous slot p, in the order the lane writes them
  typedef logic [143:0] record_t;

  function automatic void records_of(input int n, input int p, input int lane, input int number,
                                     ref record_t records[$]);
    logic [ENTRY_WIDTH-1:0] entry, earlier;
    logic [11:0]            content;
    logic                   remapped;
    entry  = entry_of(n, lane);
    earlier = entry_of(p, lane);
    if (entry[ENTRY_ORDERED_SET] && !entry[ENTRY_MISSING])
      records.push_back({fields_of(n, lane, number), 2'b00, entry[ENTRY_KIND +: 2], 4'(lane), entry[63:0]});
    remapped = slot_of(n)[SLOT_STATUS + 4 * lane +: 4] != slot_of(p)[SLOT_STATUS + 4 * lane +: 4] ||
               width_of(n) != width_of(p);
    content = {remapped, !earlier[ENTRY_MISSING] && entry[ENTRY_MISSING],
               earlier[ENTRY_MISSING] && !entry[ENTRY_MISSING], events_of(n, lane)};
    if (content != '0)
      records.push_back({fields_of(n, lane, number), 4'd4, 4'(lane), 52'd0, content});
  endfunction

  // Slot source, one slot every 8 cycles
  logic                  slot_strobe;
  logic [SLOT_WIDTH-1:0] slot_data;
  int                    slot_count;
  int                    cycle;

  // History store
  logic                  trace_freeze, host_freeze;
  logic                  history_unfreeze;
  logic [9:0]            history_write_index;
  logic                  read_request, read_grant;
  logic [9:0]            read_index;
  logic [SLOT_WIDTH-1:0] read_data;
  bit                    deny_reads;

  assign read_grant = read_request && !(deny_reads && cycle % 7 < 3);

  history #(
    .WIDTH (SLOT_WIDTH)
  ) u_history (
    .clock        (clock),
    .reset_n      (reset_n),
    .write_enable (slot_strobe),
    .write_data   (slot_data),
    .freeze       (trace_freeze || host_freeze),
    .write_index  (history_write_index),
    .read_index   (read_grant ? read_index : 10'd0),
    .read_data    (read_data)
  );

  // Registers
  logic        register_request, register_write, register_acknowledge, register_error;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;

  // FIFO models: words are kept, and the consumer side lowers the fill when it is allowed to.
  logic        live_write_enable, history_write_enable;
  logic [71:0] live_write_data, history_write_data;
  logic [9:0]  live_write_free, history_write_free;
  logic [71:0] live_words[$], history_words[$];
  int          live_fill, history_fill;
  bit          live_hold, history_hold;
  // paced: the SDRAM side's 2.24 Gb/s, 7 words in 12 core cycles
  bit          live_paced;
  // tight: a word leaves only while fewer than 0 to 31 words are free, a limit that changes every 3
  // slots, so that the FIFO sits around the points where the live path decides and the SDRAM side
  // often stops right after a unit or record has been taken
  bit          live_tight;
  // trickle: a word leaves every 8 cycles, so the free count grows by one a slot
  bit          live_trickle;
  int          live_fill_highest;
  int          overflow;

  // in_reset: the SDRAM domain is in reset, and both FIFOs show no free space
  bit          in_reset;
  int          reset_cycle;
  int          written_in_reset, written_late_in_reset;

  assign live_write_free    = in_reset ? 10'd0 : 10'(512 - live_fill);
  assign history_write_free = in_reset ? 10'd0 : 10'(512 - history_fill);

  trace_capture u_dut (
    .clock                (clock),
    .reset_n              (reset_n),
    .slot_strobe          (slot_strobe),
    .slot_data            (slot_data),
    .history_write_index  (history_write_index),
    .history_frozen       (trace_freeze || host_freeze),
    .history_freeze       (trace_freeze),
    .history_unfreeze     (history_unfreeze),
    .history_read_request (read_request),
    .history_read_index   (read_index),
    .history_read_grant   (read_grant),
    .history_read_data    (read_data),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data),
    .register_error       (register_error),
    .live_write_enable    (live_write_enable),
    .live_write_data      (live_write_data),
    .live_write_free      (live_write_free),
    .history_write_enable (history_write_enable),
    .history_write_data   (history_write_data),
    .history_write_free   (history_write_free)
  );

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      if ((live_write_enable || history_write_enable) && in_reset) begin
        written_in_reset++;
        if (cycle - reset_cycle > 24) written_late_in_reset++;
      end
      if (live_write_enable) begin
        if (live_fill >= 512) overflow++;
        live_words.push_back(live_write_data);
      end
      if (history_write_enable) begin
        if (history_fill >= 512) overflow++;
        history_words.push_back(history_write_data);
      end
      live_fill    <= live_fill + int'(live_write_enable) -
                      int'(!live_hold && live_fill > 0 && (!live_paced || cycle % 12 < 7) &&
                           (!live_trickle || cycle % 8 == 0) &&
                           (!live_tight || live_fill > 512 - int'(mix(32'(cycle / 24)) % 32)));
      if (live_fill > live_fill_highest)
        live_fill_highest = live_fill;
      history_fill <= history_fill + int'(history_write_enable) - int'(!history_hold && history_fill > 0);
    end
  end

  // Slot strobe every 8 cycles with new data, as the aligner gives it
  always @(posedge clock) begin
    if (!reset_n) begin
      slot_strobe <= 1'b0;
    end else begin
      slot_strobe <= cycle % 8 == 7;
      if (cycle % 8 == 7) begin
        slot_data  <= slot_of(slot_count);
        slot_count <= slot_count + 1;
      end
    end
  end

  // Slots that the history RAM really took, seen at its write port: the first slot of the current run
  // of slots written one after another, which a reset or a slot kept out by a freeze breaks
  int run_first;
  bit run_broken;
  int run_length_at [int];

  always @(posedge clock) begin
    if (!reset_n) begin
      run_broken = 1;
    end else if (u_history.write_strobe) begin
      int n;
      n = int'(u_history.slot_data[SLOT_STATUS + STATUS_METAFRAME +: 10]) * 1024 +
          int'(u_history.slot_data[SLOT_STATUS + STATUS_SEQUENCE +: 10]);
      if (u_history.frozen) begin
        run_broken = 1;
        run_length_at[n] = 0;
      end else begin
        if (run_broken) run_first = n;
        run_broken = 0;
        run_length_at[n] = n - run_first + 1 > 1024 ? 1024 : n - run_first + 1;
      end
    end
  end

  // The first slot that starts after a TRIGGER write reaches the trace registers
  int slot_after_trigger_write;
  bit trigger_written;

  always @(posedge clock) begin
    if (u_dut.slot_start && trigger_written) begin
      slot_after_trigger_write = int'(u_dut.slot[SLOT_STATUS + STATUS_METAFRAME +: 10]) * 1024 +
                                 int'(u_dut.slot[SLOT_STATUS + STATUS_SEQUENCE +: 10]);
      trigger_written = 0;
    end
    if (u_dut.u_registers.trigger_write)
      trigger_written = 1;
  end

  // The sync word's skid register must never be asked to hold two words.
  int packer_overruns;

  always @(posedge clock)
    if (reset_n && u_dut.u_live_packer.sync_due && u_dut.u_live_packer.skid_valid && u_dut.u_live_packer.word_valid)
      packer_overruns++;

  // Slot phases seen from the bench: the strobe goes with cycle % 8 == 7, phase 0 is the cycle after
  // it, and the edge that ends phase p has cycle % 8 == p + 1 before it.
  function automatic int phase_of(input int at_cycle);
    return (at_cycle + 7) % 8;
  endfunction

  // Live FIFO free words at each lane-mode decision, the edge that ends phase 2, by slot number
  int decision_free [int];

  always @(posedge clock)
    if (reset_n && phase_of(cycle) == 2)
      decision_free[slot_count - 1] = int'(live_write_free);

  // Live packer pieces while piece_records is 3 or 4: a gap record's 64 and 3 bits in phases 3 and 4,
  // a unit's 64-bit pieces from phase 5 on and its last piece of 9 bits in phase 0 (three records) or
  // of 12 bits in phase 1 (four records). No 8 cycles in a row carry more than 7 pieces.
  int       piece_records;
  int       pieces_seen, piece_faults;
  int       first_piece_slot, first_piece_phase;
  bit [7:0] piece_window;

  always @(posedge clock) begin
    if (reset_n && piece_records != 0) begin
      int phase, expected;
      phase        = phase_of(cycle);
      piece_window = {piece_window[6:0], u_dut.u_live_packer.piece_valid};
      case (phase)
        0:       expected = piece_records == 4 ? 64 : 9;
        1:       expected = piece_records == 4 ? 12 : 0;
        2:       expected = 0;
        4:       expected = 3;
        default: expected = 64;
      endcase
      if (u_dut.u_live_packer.piece_valid) begin
        if (pieces_seen == 0) begin
          first_piece_slot  = phase >= 3 ? slot_count - 1 : slot_count - 2;
          first_piece_phase = phase;
        end
        pieces_seen++;
        if (int'(u_dut.u_live_packer.piece_length) != expected) begin
          if (piece_faults == 0)
            $display("piece of %0d bits in phase %0d, expected %0d (slot %0d)", u_dut.u_live_packer.piece_length,
                     phase, expected, slot_count);
          piece_faults++;
        end
      end
      if ($countones(piece_window) > 7) begin
        if (piece_faults == 0)
          $display("8 pieces in 8 cycles (slot %0d)", slot_count);
        piece_faults++;
      end
    end else begin
      piece_window = '0;
    end
  end

  // Checks
  int passed, failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (slot %0d)", name, slot_count);
    end
  endtask

  // Register access
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    @(negedge clock);
    register_request    = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    @(negedge clock);
    register_request = 1'b0;
    while (!register_acknowledge) @(negedge clock);
    value = register_read_data;
    error = register_error;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    reg_access(1'b1, address, data, value, error);
    check(!error, $sformatf("write %04h accepted", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, 32'd0, value, error);
    check(!error, $sformatf("read %04h accepted", address));
  endtask

  task automatic wait_slots(input int count);
    repeat (8 * count) @(posedge clock);
  endtask

  localparam logic [15:0] TRACE_CONTROL       = 16'h0040;
  localparam logic [15:0] TRACE_LANES         = 16'h0041;
  localparam logic [15:0] TRACE_EVENT_LANES   = 16'h0042;
  localparam logic [15:0] TRACE_PATTERN_LOW   = 16'h0044;
  localparam logic [15:0] TRACE_PATTERN_HIGH  = 16'h0045;
  localparam logic [15:0] TRACE_MASK_LOW      = 16'h0046;
  localparam logic [15:0] TRACE_MASK_HIGH     = 16'h0047;
  localparam logic [15:0] TRACE_STATUS        = 16'h0048;
  localparam logic [15:0] TRACE_POSITION      = 16'h0049;
  localparam logic [15:0] TRACE_COLUMN        = 16'h004A;
  localparam logic [15:0] TRACE_DROPPED       = 16'h004B;
  localparam logic [15:0] TRACE_LIVE_SLOTS    = 16'h004C;
  localparam logic [15:0] TRACE_HISTORY_WORDS = 16'h004D;
  localparam logic [15:0] TRACE_LIVE_WORDS    = 16'h004E;
  localparam logic [15:0] TRACE_HISTORY_SLOTS = 16'h004F;

  // Stream helpers: the stream being decoded is copied here first
  logic [63:0] stream_words[];

  task automatic load_stream(ref logic [71:0] words[$]);
    stream_words = new[words.size()];
    foreach (words[i])
      stream_words[i] = words[i][63:0];
  endtask

  function automatic logic stream_bit(input longint index);
    logic [63:0] word;
    longint      position;
    int          word_index, bit_index;
    position   = index / 64;
    word_index = 32'(position);
    position   = index % 64;
    bit_index  = 32'(position);
    word       = stream_words[word_index];
    return word[bit_index];
  endfunction

  // Unit at index of a stream of units only, as the history drain sends them
  function automatic logic [267:0] stream_unit(input int index, input int records);
    logic [267:0] unit;
    unit = '0;
    for (int i = 0; i < 67 * records; i++)
      unit[i] = stream_bit(longint'(index) * 67 * records + i);
    return unit;
  endfunction

  function automatic record_t stream_record(input int index);
    record_t record;
    for (int i = 0; i < 144; i++)
      record[i] = stream_bit(longint'(index) * 144 + i);
    return record;
  endfunction

  // Lane-mode live stream: units of 3 or 4 lane records and 67-bit gap records. A lane record never
  // has sync bits 11, so those bits at a record start mark a gap record. Each item gets the live slot
  // number of its unit, or of the unit after it for a gap record.
  typedef struct {
    bit           gap;
    longint       start;
    int           number;
    logic [267:0] bits;
  } lane_item_t;

  lane_item_t lane_items[$];
  longint     lane_items_end;

  task automatic decode_lane_items(input int records, input longint start, input int first_number);
    longint total, index;
    int     number, length;
    lane_items.delete();
    total  = longint'(stream_words.size()) * 64;
    index  = start;
    number = first_number;
    while (index + 2 <= total) begin
      lane_item_t item;
      item.gap = stream_bit(index) && stream_bit(index + 1);
      length   = item.gap ? 67 : 67 * records;
      if (index + longint'(length) > total)
        break;
      item.start = index;
      item.bits  = '0;
      for (int i = 0; i < length; i++)
        item.bits[i] = stream_bit(index + i);
      if (item.gap)
        number = int'(item.bits[65:34]) + int'(item.bits[33:2]);
      item.number = number;
      if (!item.gap)
        number++;
      lane_items.push_back(item);
      index += longint'(length);
    end
    lane_items_end = index;
  endtask

  // Live stream of a wrapping capture: every 256th word is a sync word. They are taken out here and
  // checked: frame numbers count up, and each names the first record start of its frame's data bits,
  // in lane mode with the slot number of that unit or gap record. Event mode (records 0) has records
  // of 144 bits.
  logic [63:0] sync_seen[$];
  int          sync_at_gap;

  task automatic load_live(ref logic [71:0] words[$], input bit wrap, input int records);
    logic [71:0] data[$];
    bit          ok;
    int          item;
    sync_seen.delete();
    foreach (words[i])
      if (wrap && i % 256 == 255 && i != words.size() - 1)
        sync_seen.push_back(words[i][63:0]);
      else
        data.push_back(words[i]);
    load_stream(data);
    if (records != 0)
      decode_lane_items(records, 0, 1);
    ok          = 1;
    item        = 0;
    sync_at_gap = 0;
    foreach (sync_seen[k]) begin
      longint frame_start, start;
      bit     named;
      frame_start = longint'(k) * 255 * 64;
      start       = frame_start + longint'(sync_seen[k][13:0]);
      if (records == 0) begin
        named = int'(sync_seen[k][13:0]) < 144 && start % 144 == 0;
      end else begin
        while (item < lane_items.size() && lane_items[item].start < frame_start)
          item++;
        named = item < lane_items.size() && lane_items[item].start == start &&
                int'(sync_seen[k][63:32]) == lane_items[item].number;
        if (named && lane_items[item].gap)
          sync_at_gap++;
      end
      if (sync_seen[k][31:16] != 16'(k) || sync_seen[k][15:14] != '0 || !named) begin
        if (ok)
          $display("sync word %0d: %h, first record of the frame at bit %0d, slot %0d", k, sync_seen[k],
                   item < lane_items.size() ? lane_items[item].start - frame_start : -1,
                   item < lane_items.size() ? lane_items[item].number : -1);
        ok = 0;
      end
    end
    check(ok, $sformatf("%0d sync words name record starts%s", sync_seen.size(),
                        records != 0 ? $sformatf(" and their slots, %0d at gap records", sync_at_gap) : ""));
  endtask

  // Units against the slots fed, gap records against the slots they leave out. A gap record is
  // followed by a unit or ends the stream. With whole set the items start at the stream's start
  // with live slot 1, and only zero padding of less than a word may follow the last one.
  int lane_units, lane_gaps, lane_lost, lane_first_gap, lane_last;

  task automatic check_lane_items(input int trigger, input lanes_t lanes, input int records, input string name,
                                  input bit whole);
    int  number, shown;
    bit  ok;
    number         = whole ? 1 : -1;
    shown          = 0;
    ok             = 1;
    lane_units     = 0;
    lane_gaps      = 0;
    lane_lost      = 0;
    lane_first_gap = -1;
    foreach (lane_items[k]) begin
      logic [267:0] bits, expected;
      bits = lane_items[k].bits;
      if (lane_items[k].gap) begin
        int first, count;
        first = int'(bits[65:34]);
        count = int'(bits[33:2]);
        if (!bits[66] || count == 0 || (number >= 0 && first != number) ||
            (k + 1 < lane_items.size() && lane_items[k + 1].gap)) begin
          if (shown < 3) begin
            string after;
            after = "";
            if (k + 1 < lane_items.size() && lane_items[k + 1].gap) after = ", another gap record follows";
            $display("%s: gap record %0d at bit %0d: %h, flag %0d, first %0d, count %0d, live slot %0d due%s", name,
                     k, lane_items[k].start, bits[66:0], bits[66], first, count, number, after);
          end
          shown++;
          ok = 0;
        end
        if (lane_first_gap < 0)
          lane_first_gap = first;
        lane_lost += count;
        lane_gaps++;
        number = first + count;
      end else begin
        int n;
        if (number < 0)
          number = lane_items[k].number;
        n        = trigger + number;
        expected = unit_of(n, lanes, records);
        if (bits != expected) begin
          for (int r = 0; r < records; r++)
            if (bits[67 * r +: 67] != expected[67 * r +: 67] && shown < 3) begin
              $display("%s: unit %0d at bit %0d, live slot %0d, record %0d (logical lane %0d): %h, expected %h", name,
                       k, lane_items[k].start, number, r, lanes[r], bits[67 * r +: 67], expected[67 * r +: 67]);
              shown++;
            end
          ok = 0;
        end
        lane_units++;
        number++;
      end
    end
    lane_last = number - 1;
    if (whole) begin
      longint tail;
      bit     padding;
      tail    = longint'(stream_words.size()) * 64 - lane_items_end;
      padding = tail < 64;
      for (longint i = lane_items_end; padding && i < lane_items_end + tail; i++)
        padding &= !stream_bit(i);
      check(padding, $sformatf("%s: %0d bits after the last whole record are zero padding", name, tail));
    end
    check(ok, $sformatf("%s: %0d units of %0d records and %0d gap records agree with the slots", name, lane_units,
                        records, lane_gaps));
  endtask

  function automatic bit tags_ok(ref logic [71:0] words[$], input bit wrap);
    if (words.size() == 0)
      return 0;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][64] != (i == 0)) return 0;
      if (words[i][65] != (i == words.size() - 1)) return 0;
      if (words[i][66] != (i == 0 && wrap)) return 0;
      if (words[i][71:68] != '0) return 0;
      if (words[i][67] != (wrap && i % 256 == 255 && i != words.size() - 1)) return 0;
    end
    return 1;
  endfunction

  task automatic wait_history_sent(input int limit_slots);
    logic [31:0] status;
    for (int i = 0; i < limit_slots / 64; i++) begin
      reg_read(TRACE_STATUS, status);
      if (status[16]) break;
      wait_slots(64);
    end
    reg_read(TRACE_STATUS, status);
    check(status[16], "history sent");
  endtask

  task automatic restart_bench();
    reset_n = 1'b0;
    live_words.delete();
    history_words.delete();
    live_fill = 0;
    history_fill = 0;
    repeat (4) @(posedge clock);
    reset_n = 1'b1;
  endtask

  // Trigger slot from TRACE_TRIGGER_COLUMN: column sequence and metaframe carry n
  function automatic int trigger_slot_of(input logic [31:0] column);
    return int'(column[19:10]) * 1024 + int'(column[9:0]);
  endfunction

  // Lane mode with a register-write trigger. Record 3's lane is set but bit 20 is not, so the units
  // keep three records.
  task automatic test_lane_mode();
    logic [31:0] value, column, live_slots, dropped;
    int          trigger;
    lanes_t      lanes;
    bit          ok;
    lanes = {4'd5, 4'd15, 4'd9, 4'd3};
    wait_slots(1100);
    reg_write(TRACE_LANES, lanes_value(lanes, 3, 4'd7));
    reg_read(TRACE_LANES, value);
    check(value == 32'h0007_5F93, $sformatf("TRACE_LANES reads back %h", value));
    reg_write(TRACE_CONTROL, 32'h0000_0021);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd1 && value[4] == 1'b0 && value[5] == 1'b1 && value[6] == 1'b0,
          "lane mode armed with wrap and three lanes");
    wait_slots(20);
    reg_write(TRACE_CONTROL, 32'h0000_0024);
    wait_slots(3);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd2 && value[13:8] == 6'b100000, "register trigger fired");
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    check(column[31:22] == 10'(trigger), "trigger history index");
    reg_read(TRACE_POSITION, value);
    check(value >= 20 && value <= 22, $sformatf("trigger position %0d", value));
    wait_slots(60);
    reg_write(TRACE_CONTROL, 32'h0000_0022);
    wait_history_sent(4000);
    wait_slots(4);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd3, "stopped");

    // History: exactly 1,024 units in 3,216 words, oldest first
    check(history_words.size() == 3216, $sformatf("history words %0d", history_words.size()));
    check(tags_ok(history_words, 1'b0), "history first and last tags");
    load_stream(history_words);
    ok = 1;
    for (int k = 0; k < 1024 && history_words.size() == 3216; k++)
      if (stream_unit(k, 3) != unit_of(trigger - 1023 + k, lanes, 3)) begin
        if (ok) $display("history unit %0d differs", k);
        ok = 0;
      end
    check(ok, "history units");
    reg_read(TRACE_HISTORY_WORDS, value);
    check(value == 3216, "TRACE_HISTORY_WORDS");

    // Live: one unit per slot from slot 1, then the last word
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    reg_read(TRACE_DROPPED, dropped);
    check(dropped == 0, "no units dropped");
    check(tags_ok(live_words, 1'b1), "live first, last and wrap tags");
    load_live(live_words, 1'b1, 3);
    check_lane_items(trigger, lanes, 3, "live units", 1'b1);
    check(lane_units == int'(live_slots) && lane_gaps == 0 && live_slots >= 55,
          $sformatf("live units %0d, gap records %0d, slots %0d", lane_units, lane_gaps, live_slots));
    reg_read(TRACE_LIVE_WORDS, value);
    check(value == 32'(live_words.size()), "TRACE_LIVE_WORDS");
    check(overflow == 0, "no FIFO overflow");
  endtask

  // Lane mode with the live FIFO held until it drops units
  task automatic test_lane_drops();
    logic [31:0] column, live_slots, dropped;
    int          trigger;
    lanes_t      lanes;
    lanes = {4'd0, 4'd1, 4'd8, 4'd12};
    reg_write(TRACE_LANES, lanes_value(lanes, 3));
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    wait_slots(2);
    live_hold = 1;
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(400);
    live_hold = 0;
    wait_slots(100);
    live_hold = 1;
    wait_slots(300);
    live_hold = 0;
    wait_slots(50);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(4000);
    wait_slots(4);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    reg_read(TRACE_DROPPED, dropped);
    check(dropped > 0, $sformatf("units dropped (%0d)", dropped));
    check(tags_ok(live_words, 1'b0), "live tags with stop mode");
    load_live(live_words, 1'b0, 3);
    check_lane_items(trigger, lanes, 3, "live units with drops", 1'b1);
    check(lane_gaps >= 2, $sformatf("gap records seen (%0d)", lane_gaps));
    check(lane_lost == int'(dropped), $sformatf("gap counts %0d against TRACE_DROPPED %0d", lane_lost, dropped));
    check(lane_last == int'(live_slots), "every live slot accounted for");
    check(overflow == 0, "no FIFO overflow");
  endtask

  // Event mode: decode the streams and compare with the records of the slots
  task automatic event_expect_history(input int trigger, ref record_t expected[$], input int slots = 1024);
    for (int k = 0; k < slots; k++) begin
      int n;
      n = trigger - slots + 1 + k;
      for (int lane = 0; lane < 16; lane++)
        records_of(n, k == 0 ? n : n - 1, lane, k - slots + 1, expected);
    end
  endtask

  task automatic test_event_mode(input bit check_live);
    logic [31:0] value, column, live_slots;
    int          trigger, count;
    record_t     expected[$];
    record_t     live_expected[logic [39:0]];
    record_t     seen;
    bit          ok;
    reg_write(TRACE_EVENT_LANES, 32'h0000_FFFF);
    reg_write(TRACE_CONTROL, {14'd0, 2'd1, 3'd0, 5'b01000, 2'd0, 2'b11, 4'b0001});
    wait_slots(100);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd2 && value[13:8] == 6'b001000 && value[4], "ordered-set trigger in event mode");
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    check(trigger % 32 == 1, $sformatf("trigger on a seed column (%0d)", trigger));
    wait_slots(200);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(8000);
    wait_slots(40);

    // History in drain order
    event_expect_history(trigger, expected);
    count = history_words.size() * 64 / 144;
    check(count == expected.size(), $sformatf("history records %0d expected %0d", count, expected.size()));
    check(tags_ok(history_words, 1'b0), "event history tags");
    load_stream(history_words);
    ok = 1;
    for (int k = 0; k < count && k < expected.size(); k++)
      if (stream_record(k) != expected[k]) begin
        if (ok) $display("history record %0d differs: %h against %h", k, stream_record(k), expected[k]);
        ok = 0;
      end
    check(ok, "history event records");

    if (!check_live)
      return;

    // Live records in any lane order: keyed by slot, lane and kind
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    for (int s = 1; s <= int'(live_slots); s++) begin
      record_t records[$];
      for (int lane = 0; lane < 16; lane++) begin
        records.delete();
        records_of(trigger + s, trigger + s - 1, lane, s, records);
        foreach (records[r])
          live_expected[{records[r][143:112], records[r][67:64], records[r][71:68]}] = records[r];
      end
    end
    check(tags_ok(live_words, 1'b1), "event live tags");
    load_live(live_words, 1'b1, 0);
    count = stream_words.size() * 64 / 144;
    check(count == live_expected.size(), $sformatf("live records %0d expected %0d", count, live_expected.size()));
    ok = 1;
    for (int k = 0; k < count; k++) begin
      seen = stream_record(k);
      if (!live_expected.exists({seen[143:112], seen[67:64], seen[71:68]}) ||
          live_expected[{seen[143:112], seen[67:64], seen[71:68]}] != seen) begin
        if (ok) $display("live record %0d unexpected: %h", k, seen);
        ok = 0;
      end
    end
    check(ok, "live event records");
    check(overflow == 0, "no FIFO overflow");
  endtask

  // Event mode with every lane carrying an ordered set in every slot for a while, so the lane FIFOs
  // overflow, then back to sparse records so that room returns
  task automatic test_event_drops();
    logic [31:0] column, dropped;
    int          trigger, count, lost, gaps, records;
    int          last_slot [16];
    bit          gap_open [16];
    record_t     seen, expected[$];
    bit          ok, found;
    reg_write(TRACE_CONTROL, 32'h0000_0011);
    wait_slots(2);
    dense_from = slot_count + 2;
    dense_to   = slot_count + 700;
    live_hold  = 1;
    reg_write(TRACE_CONTROL, 32'h0000_0014);
    wait_slots(600);
    live_hold = 0;
    wait_slots(1200);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(20000);
    wait_slots(200);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_DROPPED, dropped);
    check(dropped > 0, $sformatf("records dropped (%0d)", dropped));
    check(tags_ok(live_words, 1'b0), "event live tags after drops");
    load_live(live_words, 1'b0, 0);

    // Per lane in stream order: records in slot order, each matching its slot, and a gap record
    // between the records before and after a drop
    foreach (last_slot[lane]) begin
      last_slot[lane] = 0;
      gap_open[lane]  = 0;
    end
    count   = live_words.size() * 64 / 144;
    lost    = 0;
    gaps    = 0;
    records = 0;
    ok      = 1;
    for (int k = 0; k < count; k++) begin
      int lane, number;
      seen   = stream_record(k);
      lane   = int'(seen[67:64]);
      number = int'(seen[143:112]);
      if (seen[71:68] == 4'd5) begin
        if (int'(seen[63:32]) < last_slot[lane] || int'(seen[63:32]) > number || seen[31:0] == 0) begin
          if (ok) $display("lane %0d gap from %0d after slot %0d", lane, seen[63:32], last_slot[lane]);
          ok = 0;
        end
        lost += int'(seen[31:0]);
        gaps++;
      end else begin
        expected.delete();
        records_of(trigger + number, trigger + number - 1, lane, number, expected);
        found = 0;
        foreach (expected[e])
          if (expected[e] == seen) found = 1;
        if (number < last_slot[lane] || !found) begin
          if (ok) begin
            $display("lane %0d record of slot %0d out of place or wrong, last %0d: %h", lane, number,
                     last_slot[lane], seen);
            foreach (expected[e]) $display("  expected %h", expected[e]);
          end
          ok = 0;
        end
        last_slot[lane] = number;
        records++;
      end
    end
    $display("  %0d records, %0d gap records, %0d dropped", records, gaps, dropped);
    check(ok, "lane records in order with their gap records");
    check(gaps > 0, $sformatf("gap records seen (%0d)", gaps));
    check(lost == int'(dropped), $sformatf("gap counts %0d against TRACE_DROPPED %0d", lost, dropped));
    check(overflow == 0, "no FIFO overflow");
    dense_from = -1;
    dense_to   = -1;
  endtask

  // One trigger source at a time
  task automatic test_source(input int source, input int slot, input string name);
    logic [31:0] value, column;
    logic [31:0] control;
    control = 32'h0000_0001 | (32'd1 << (8 + source));
    reg_write(TRACE_CONTROL, control);
    while (slot_count < slot + 30) wait_slots(1);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd2 && value[13:8] == 6'(1 << source), $sformatf("%s trigger fired (%h)", name, value));
    reg_read(TRACE_COLUMN, column);
    check(trigger_slot_of(column) == slot, $sformatf("%s trigger slot %0d, expected %0d", name,
                                                      trigger_slot_of(column), slot));
    reg_write(TRACE_CONTROL, control & ~32'h1 | 32'h2);
    wait_history_sent(8000);
  endtask

  // History run: only the slots written one after another up to the trigger slot are drained, and
  // TRACE_HISTORY_SLOTS gives their number. The capture is armed, triggered by a register write after
  // arm_to_trigger slots and stopped, and the host freeze can be set over part of that time.
  task automatic run_capture(input bit event_capture, input int arm_to_trigger, input int freeze_from,
                             input int freeze_slots, output int trigger, output int slots);
    logic [31:0] column, value;
    history_words.delete();
    live_words.delete();
    reg_write(TRACE_CONTROL, event_capture ? 32'h0000_0011 : 32'h0000_0001);
    for (int s = 0; s < arm_to_trigger; s++) begin
      if (s == freeze_from) host_freeze = 1;
      if (s == freeze_from + freeze_slots) host_freeze = 0;
      wait_slots(1);
    end
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(3);
    host_freeze = 0;
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_HISTORY_SLOTS, value);
    slots = int'(value);
    check(run_length_at.exists(trigger) && slots == run_length_at[trigger],
          $sformatf("TRACE_HISTORY_SLOTS %0d, slots written in a row up to trigger slot %0d: %0d", slots,
                    trigger, run_length_at.exists(trigger) ? run_length_at[trigger] : -1));
    wait_slots(20);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(8000);
    wait_slots(4);
  endtask

  task automatic check_lane_history(input int trigger, input int slots, input lanes_t lanes, input int records,
                                    input string name);
    logic [31:0] value;
    int          words;
    bit          ok;
    words = slots == 0 ? 1 : (slots * 67 * records + 63) / 64;
    check(history_words.size() == words, $sformatf("%s: history words %0d for %0d slots", name,
                                                   history_words.size(), slots));
    check(tags_ok(history_words, 1'b0), {name, ": history first and last tags"});
    reg_read(TRACE_HISTORY_WORDS, value);
    check(value == 32'(history_words.size()), {name, ": TRACE_HISTORY_WORDS"});
    load_stream(history_words);
    ok = 1;
    if (slots == 0)
      ok = history_words.size() == 1 && history_words[0][63:0] == '0;
    for (int k = 0; k < slots && history_words.size() == words; k++) begin
      logic [267:0] unit, expected;
      unit     = stream_unit(k, records);
      expected = unit_of(trigger - slots + 1 + k, lanes, records);
      if (unit != expected) begin
        if (ok)
          for (int r = 0; r < records; r++)
            if (unit[67 * r +: 67] != expected[67 * r +: 67])
              $display("%s: history unit %0d, record %0d (logical lane %0d): %h, expected %h", name, k, r, lanes[r],
                       unit[67 * r +: 67], expected[67 * r +: 67]);
        ok = 0;
      end
    end
    check(ok, $sformatf("%s: history units of %0d records are the slots up to the trigger", name, records));
  endtask

  task automatic test_history_run();
    lanes_t  lanes;
    int      trigger, slots, count;
    record_t expected[$];
    bit      ok;
    lanes = {4'd13, 4'd2, 4'd6, 4'd10};
    reg_write(TRACE_LANES, lanes_value(lanes, 3));

    // After a reset the RAM still holds the slots of the earlier tests.
    restart_bench();
    reg_write(TRACE_LANES, lanes_value(lanes, 3));
    wait_slots(150);
    run_capture(0, 10, -1, 0, trigger, slots);
    check(slots > 150 && slots < 200, $sformatf("after reset: %0d slots", slots));
    check_lane_history(trigger, slots, lanes, 3, "after reset");

    // Re-arm: the slots before the freeze of the last capture are not contiguous with the new ones.
    run_capture(0, 300, -1, 0, trigger, slots);
    check(slots >= 300 && slots < 310, $sformatf("after re-arm: %0d slots", slots));
    check_lane_history(trigger, slots, lanes, 3, "after re-arm");

    // A full run after re-arm
    run_capture(0, 1100, -1, 0, trigger, slots);
    check(slots == 1024, $sformatf("full run: %0d slots", slots));
    check_lane_history(trigger, slots, lanes, 3, "full run");

    // Host freeze set and released while armed, here with four lanes
    reg_write(TRACE_LANES, lanes_value(lanes, 4));
    run_capture(0, 200, 60, 20, trigger, slots);
    check(slots > 110 && slots < 125, $sformatf("host freeze while armed: %0d slots", slots));
    check_lane_history(trigger, slots, lanes, 4, "host freeze while armed, four lanes");
    reg_write(TRACE_LANES, lanes_value(lanes, 3));

    // Host freeze held over the trigger: the trigger slot is not in the history, nothing is drained.
    run_capture(0, 100, 50, 1000, trigger, slots);
    check(slots == 0, $sformatf("host freeze over the trigger: %0d slots", slots));
    check_lane_history(trigger, slots, lanes, 3, "host freeze over the trigger");

    // Event mode after a reset
    restart_bench();
    wait_slots(200);
    run_capture(1, 10, -1, 0, trigger, slots);
    check(slots > 200 && slots < 250, $sformatf("event mode after reset: %0d slots", slots));
    event_expect_history(trigger, expected, slots);
    count = history_words.size() * 64 / 144;
    check(count == expected.size(), $sformatf("event history records %0d expected %0d", count, expected.size()));
    load_stream(history_words);
    ok = 1;
    for (int k = 0; k < count && k < expected.size(); k++)
      if (stream_record(k) != expected[k]) ok = 0;
    check(ok, "event history records of the run after reset");
  endtask

  // Wrap: the live region is overwritten from its base, so the host finds the oldest whole frame after
  // the live pointer and starts at the record that its sync word names. The region here holds four
  // frames of 256 words, and the capture runs with the SDRAM side's rate, then with drops.
  task automatic test_wrap_resync(input int records);
    localparam int REGION = 1024;
    lanes_t      lanes;
    logic [31:0] value, column, live_slots, dropped;
    logic [63:0] region [REGION];
    logic [63:0] data[$];
    logic [63:0] sync;
    int          trigger, total, pointer, page, frame, paced_words, paced_fill;
    string       name;
    name  = $sformatf("wrap with %0d lanes", records);
    lanes = {4'd9, 4'd4, 4'd0, 4'd13};
    restart_bench();
    wait_slots(1100);
    live_words.delete();
    reg_write(TRACE_LANES, lanes_value(lanes, records));
    reg_write(TRACE_CONTROL, 32'h0000_0021);
    live_paced        = 1;
    live_fill_highest = 0;
    piece_records     = records;
    pieces_seen       = 0;
    piece_faults      = 0;
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(1500);
    reg_read(TRACE_DROPPED, dropped);
    paced_words = live_words.size();
    paced_fill  = live_fill_highest;
    check(dropped == 0, $sformatf("%s: no unit dropped at 2.24 Gb/s with sync words (%0d)", name, dropped));
    live_paced = 0;
    for (int round = 0; round < 6; round++) begin
      live_hold = 1;
      wait_slots(200);
      live_hold = 0;
      wait_slots(97);
    end
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(4000);
    wait_slots(8);
    piece_records = 0;
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    reg_read(TRACE_DROPPED, dropped);
    reg_read(TRACE_STATUS, value);
    $display("  %s: %0d words in 1,500 slots at 2.24 Gb/s, highest fill %0d", name, paced_words, paced_fill);
    check(value[6] == (records == 4), $sformatf("%s: TRACE_STATUS %h", name, value));
    check(dropped > 0, $sformatf("%s: units dropped while held (%0d)", name, dropped));
    check(piece_faults == 0 && pieces_seen > 0,
          $sformatf("%s: %0d pieces, %0d out of their phase or length", name, pieces_seen, piece_faults));

    // The whole stream: every sync word every 256th word, naming a unit or gap record and its slot
    check(tags_ok(live_words, 1'b1), {name, ": stream tags"});
    load_live(live_words, 1'b1, records);
    $display("  %s: %0d sync words, %0d of them at gap records", name, sync_seen.size(), sync_at_gap);
    check_lane_items(trigger, lanes, records, {name, ", whole stream"}, 1'b1);
    check(lane_lost == int'(dropped) && lane_last == int'(live_slots),
          $sformatf("%s: gap counts %0d against TRACE_DROPPED %0d, slots up to %0d against TRACE_LIVE_SLOTS %0d", name,
                    lane_lost, dropped, lane_last, live_slots));

    // The region as the SDRAM holds it after the wrap, and the pointer to the next word
    total = live_words.size();
    check(total > 3 * REGION, $sformatf("%s: stream of %0d words wraps the region", name, total));
    for (int i = 0; i < total; i++)
      region[i % REGION] = live_words[i][63:0];
    pointer = total % REGION;

    // Host side: the first page that starts at or after the pointer is the oldest whole frame.
    page = (pointer + 255) / 256 * 256 % REGION;
    sync = region[(page + 255) % REGION];
    frame = int'(sync[31:16]);
    for (int i = 0; (page + i) % REGION != pointer || i == 0; i++) begin
      int address;
      address = (page + i) % REGION;
      if (i % 256 == 255) begin
        check(int'(region[address][31:16]) == (frame + i / 256) % 65536, "frame numbers count up from the oldest");
      end else begin
        data.push_back(region[address]);
      end
    end
    stream_words = new[data.size()];
    foreach (data[i])
      stream_words[i] = data[i];

    // Records from the named start, numbered from the named slot
    decode_lane_items(records, longint'(sync[13:0]), int'(sync[63:32]));
    check_lane_items(trigger, lanes, records, {name, ", resync"}, 1'b0);
    $display("  %s: resync at page %0d, frame %0d, %0d units with %0d gap records, up to slot %0d", name, page, frame,
             lane_units, lane_gaps, lane_last);
    check(lane_items.size() > 0 && lane_items[0].number == int'(sync[63:32]) && lane_units * records > 750 &&
          lane_gaps > 0 && longint'(stream_words.size()) * 64 - lane_items_end < 64,
          $sformatf("%s: records after the resync start at the slot the sync word names and reach the end", name));
    check(lane_last == int'(live_slots), $sformatf("%s: resync reaches the last live slot %0d (%0d)", name,
                                                   live_slots, lane_last));
    check(packer_overruns == 0, "packer skid never overrun");
  endtask

  // Live stream checks shared by the drop cases: lane-mode units and gap records in slot order, every
  // live slot accounted for, gap counts against TRACE_DROPPED
  task automatic check_lane_live(input int trigger, input lanes_t lanes, input int records, input string name,
                                 output int gaps, output int first_gap);
    logic [31:0] live_slots, dropped;
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    reg_read(TRACE_DROPPED, dropped);
    check(tags_ok(live_words, 1'b0), {name, ": live first and last tags"});
    load_live(live_words, 1'b0, records);
    check_lane_items(trigger, lanes, records, name, 1'b1);
    gaps      = lane_gaps;
    first_gap = lane_first_gap;
    check(lane_lost == int'(dropped), $sformatf("%s: gap counts %0d against TRACE_DROPPED %0d", name, lane_lost,
                                                dropped));
    check(lane_last == int'(live_slots), $sformatf("%s: %0d live slots accounted for, TRACE_LIVE_SLOTS %0d", name,
                                                   lane_last, live_slots));
  endtask

  task automatic check_event_live(input int trigger, input string name, output int gaps);
    logic [31:0] dropped;
    int          count, lost;
    int          last_slot [16];
    record_t     seen, expected[$];
    bit          ok, found;
    reg_read(TRACE_DROPPED, dropped);
    check(tags_ok(live_words, 1'b0), {name, ": event live tags"});
    load_live(live_words, 1'b0, 0);
    foreach (last_slot[lane]) last_slot[lane] = 0;
    count = stream_words.size() * 64 / 144;
    lost  = 0;
    gaps  = 0;
    ok    = 1;
    for (int k = 0; k < count; k++) begin
      int lane, number;
      seen   = stream_record(k);
      lane   = int'(seen[67:64]);
      number = int'(seen[143:112]);
      if (seen[71:68] == 4'd5) begin
        ok &= int'(seen[63:32]) >= last_slot[lane] && int'(seen[63:32]) <= number && seen[31:0] != 0;
        lost += int'(seen[31:0]);
        gaps++;
      end else begin
        expected.delete();
        records_of(trigger + number, trigger + number - 1, lane, number, expected);
        found = 0;
        foreach (expected[e])
          if (expected[e] == seen) found = 1;
        ok &= number >= last_slot[lane] && found;
        last_slot[lane] = number;
      end
    end
    check(ok, {name, ": lane records in order with their gap records"});
    check(lost == int'(dropped), $sformatf("%s: gap counts %0d against TRACE_DROPPED %0d", name, lost, dropped));
  endtask

  // SDRAM domain reset in mid-capture: the FIFOs show no free space for 300 slots. The live path drops
  // and marks a gap, the history drain waits, and the live path still handles every slot.
  task automatic test_sdram_reset(input bit event_capture, input int records = 3);
    lanes_t      lanes;
    logic [31:0] column, value, dropped, live_slots;
    int          trigger, gaps, first_gap, trigger_time, stop_time;
    string       name;
    name  = event_capture ? "SDRAM reset, event mode" : $sformatf("SDRAM reset, lane mode with %0d lanes", records);
    lanes = {4'd2, 4'd5, 4'd11, 4'd14};
    restart_bench();
    wait_slots(1100);
    live_words.delete();
    history_words.delete();
    written_in_reset      = 0;
    written_late_in_reset = 0;
    reg_write(TRACE_LANES, lanes_value(lanes, records));
    reg_write(TRACE_EVENT_LANES, 32'h0000_FFFF);
    reg_write(TRACE_CONTROL, event_capture ? 32'h0000_0011 : 32'h0000_0001);
    wait_slots(2);
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    trigger_time = slot_count;
    if (event_capture) begin
      dense_from = slot_count + 100;
      dense_to   = slot_count + 400;
    end
    wait_slots(100);
    in_reset    = 1;
    reset_cycle = cycle;
    wait_slots(300);
    in_reset = 0;
    wait_slots(300);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    stop_time = slot_count;
    wait_history_sent(8000);
    wait_slots(100);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_DROPPED, dropped);
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    check(int'(live_slots) >= stop_time - trigger_time - 2 && int'(live_slots) <= stop_time - trigger_time + 1,
          $sformatf("%s: live path handled every slot (%0d of %0d)", name, live_slots, stop_time - trigger_time));
    // Words already on their way when the reset starts still arrive, and the FIFO loses them with its
    // contents, but none is started after the reset is seen.
    check(written_in_reset <= 15 && written_late_in_reset == 0,
          $sformatf("%s: %0d words arrive in the first cycles of the reset, %0d later", name, written_in_reset,
                    written_late_in_reset));
    check(history_words.size() > 0 && history_words[history_words.size() - 1][65],
          {name, ": history drain waited and ended"});
    if (event_capture) begin
      check_event_live(trigger, name, gaps);
      check(dropped > 0 && gaps > 0, $sformatf("%s: %0d records dropped in %0d gap records", name, dropped, gaps));
    end else begin
      check_lane_live(trigger, lanes, records, name, gaps, first_gap);
      check(dropped >= 295 && dropped <= 302 && gaps == 1 && first_gap >= 99 && first_gap <= 103,
            $sformatf("%s: %0d units dropped in %0d gap records from slot %0d", name, dropped, gaps, first_gap));
    end
    check(overflow == 0, {name, ": no FIFO overflow"});
    dense_from = -1;
    dense_to   = -1;
  endtask

  // Gap-only stream: the live FIFO is full from before the trigger until after STOP. Once it drains,
  // the live stream still has its first word, the gap records and its last word. In lane mode that is
  // one gap record of 67 bits in 2 words, and the FIFO first drains a word a slot, so the record must
  // leave in phases 3 and 4 after the first decision that sees 2 + 15 words free.
  task automatic test_gap_only(input bit event_capture, input int records = 3);
    lanes_t      lanes;
    logic [31:0] column, dropped, live_slots;
    int          trigger, gaps, first_gap;
    string       name;
    name  = event_capture ? "gap-only stream, event mode" : $sformatf("gap-only stream, lane mode with %0d lanes",
                                                                      records);
    lanes = {4'd4, 4'd1, 4'd2, 4'd3};
    restart_bench();
    wait_slots(1100);
    reg_write(TRACE_LANES, lanes_value(lanes, records));
    reg_write(TRACE_CONTROL, event_capture ? 32'h0000_0011 : 32'h0000_0001);
    live_hold = 1;
    live_fill = 512;
    wait_slots(2);
    live_words.delete();
    history_words.delete();
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(event_capture ? 1500 : 400);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_slots(20);
    check(live_words.size() == 0, $sformatf("%s: nothing written while full", name));
    decision_free.delete();
    piece_records = event_capture ? 0 : records;
    pieces_seen   = 0;
    piece_faults  = 0;
    live_trickle  = 1;
    live_hold     = 0;
    wait_slots(40);
    live_trickle  = 0;
    piece_records = 0;
    if (!event_capture)
      check(pieces_seen == 2 && piece_faults == 0 && first_piece_phase == 3 &&
            decision_free.exists(first_piece_slot) && decision_free[first_piece_slot] == 17 &&
            decision_free.exists(first_piece_slot - 1) && decision_free[first_piece_slot - 1] == 16,
            $sformatf("%s: gap record after STOP in %0d pieces from phase %0d, %0d words free at its decision", name,
                      pieces_seen, first_piece_phase,
                      decision_free.exists(first_piece_slot) ? decision_free[first_piece_slot] : -1));
    wait_history_sent(8000);
    wait_slots(400);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_DROPPED, dropped);
    reg_read(TRACE_LIVE_SLOTS, live_slots);
    check(live_words.size() > 0 && live_words[0][64] && live_words[live_words.size() - 1][65],
          $sformatf("%s: first and last word written (%0d words)", name, live_words.size()));
    if (event_capture) begin
      check_event_live(trigger, name, gaps);
      check(dropped > 0 && gaps > 0, $sformatf("%s: %0d records in %0d gap records", name, dropped, gaps));
    end else begin
      check_lane_live(trigger, lanes, records, name, gaps, first_gap);
      check(gaps == 1 && lane_units == 0 && first_gap == 1 && dropped == live_slots && live_words.size() == 2,
            $sformatf("%s: %0d gap records from slot %0d for %0d slots, %0d units, %0d words", name, gaps, first_gap,
                      dropped, lane_units, live_words.size()));
    end
  endtask

  // Settings written during a capture: the lanes, trigger lanes, pattern and mask in use stay those
  // that ARM took, for the live units, the history drain and the trigger.
  task automatic test_settings_latched();
    lanes_t      lanes, other;
    logic [31:0] column, value;
    int          trigger, gaps, first_gap;
    lanes = {4'd0, 4'd9, 4'd1, 4'd6};
    other = {4'd0, 4'd0, 4'd0, 4'd0};
    restart_bench();
    missing_lanes       = 0;
    map_rotation_period = 0;
    wait_slots(1100);
    live_words.delete();
    history_words.delete();
    reg_write(TRACE_LANES, lanes_value(lanes, 3));
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    history_hold = 1;
    wait_slots(2);
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(2);
    reg_write(TRACE_LANES, lanes_value(other, 3));
    reg_read(TRACE_LANES, value);
    check(value == 32'h0000_0000, "TRACE_LANES reads the value written");
    wait_slots(60);
    history_hold = 0;
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(4000);
    wait_slots(4);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    check_lane_live(trigger, lanes, 3, "lanes changed while capturing", gaps, first_gap);
    check_lane_history(trigger, 1024, lanes, 3, "lanes changed before the drain");

    // Trigger settings written while armed do not act until the next ARM.
    reg_write(TRACE_EVENT_LANES, 32'h0000_0000);
    reg_write(TRACE_LANES, {12'd0, 4'd7, 16'd0});
    reg_write(TRACE_PATTERN_LOW, 32'h0000_0000);
    reg_write(TRACE_PATTERN_HIGH, 32'h0000_0000);
    reg_write(TRACE_MASK_LOW, 32'hFFFF_FFFF);
    reg_write(TRACE_MASK_HIGH, 32'hFFFF_FFFF);
    reg_write(TRACE_CONTROL, 32'h0000_1101);
    wait_slots(2);
    lock_loss_slot = slot_count + 30;
    pattern_slot   = slot_count + 40;
    reg_write(TRACE_EVENT_LANES, 32'h0000_0040);
    reg_write(TRACE_PATTERN_LOW, 32'hCAFE_1234);
    reg_write(TRACE_PATTERN_HIGH, 32'hFEED_0000);
    while (slot_count < pattern_slot + 10) wait_slots(1);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd1, $sformatf("trigger settings written while armed do not fire (status %h)", value));
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    lock_loss_slot      = -1;
    pattern_slot        = -1;
    missing_lanes       = 1;
    map_rotation_period = 300;
  endtask

  // Duplicate logical lane: for 200 slots physical lanes 3 and 15 both carry logical lane 3. The record
  // of lane 3 is lane 3's block with its flag set, and logical lane 15 is missing.
  task automatic test_duplicate_lane();
    lanes_t      lanes;
    logic [31:0] column;
    int          trigger, gaps, first_gap;
    restart_bench();
    missing_lanes       = 0;
    map_rotation_period = 0;
    wait_slots(1100);
    duplicate_from = slot_count + 2;
    duplicate_to   = slot_count + 400;
    lanes = {4'd0, 4'd8, 4'd15, 4'd3};
    live_words.delete();
    history_words.delete();
    reg_write(TRACE_LANES, lanes_value(lanes, 3));
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    wait_slots(300);
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(200);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(4000);
    wait_slots(4);
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    check(lane_record_of(trigger, 4'd3) == {1'b1, payload_of(trigger, 3),
                                            entry_of(trigger, 3)[ENTRY_CONTROL] ? 2'b01 : 2'b10} &&
          lane_record_of(trigger, 4'd15) == {1'b1, 64'd0, 2'b00}, "bench takes lane 3 flagged");
    check_lane_live(trigger, lanes, 3, "duplicate logical lane", gaps, first_gap);
    check_lane_history(trigger, 1024, lanes, 3, "duplicate logical lane");
    duplicate_from      = -1;
    duplicate_to        = -1;
    missing_lanes       = 1;
    map_rotation_period = 300;
  endtask

  // TRACE_CONTROL writes with every combination of ARM (1), STOP (2) and TRIGGER (4), in IDLE, ARMED,
  // CAPTURING, STOPPED and while an ARM waits for the history drain. The table gives the state that
  // follows and whether a register trigger fires, on the first slot after ARM when ARM is in the write.
  localparam string STATE_NAMES [5] = '{"IDLE", "ARMED", "CAPTURING", "STOPPED", "ARM waiting"};

  function automatic logic [2:0] control_outcome(input int start, input int bits);
    // state, new trigger, trigger on the first slot after ARM
    logic arm, stop, trigger;
    arm     = bits[0];
    stop    = bits[1];
    trigger = bits[2];
    if (start == 4) begin
      if (stop && !arm) return {2'd3, 1'b0};
      return trigger ? {2'd2, 1'b1} : {2'd1, 1'b0};
    end
    if (arm) return trigger ? {2'd2, 1'b1} : {2'd1, 1'b0};
    case (start)
      0:       return {2'd0, 1'b0};
      1:       return stop ? {2'd0, 1'b0} : trigger ? {2'd2, 1'b1} : {2'd1, 1'b0};
      2:       return stop ? {2'd3, 1'b0} : {2'd2, 1'b0};
      default: return {2'd3, 1'b0};
    endcase
  endfunction

  task automatic control_start(input int start);
    logic [31:0] value;
    history_hold = 0;
    history_fill = 0;
    wait_slots(2);
    reg_read(TRACE_STATUS, value);
    if (value[1:0] >= 2'd2)
      wait_history_sent(8000);
    if (value[1:0] != 2'd0) begin
      reg_write(TRACE_CONTROL, 32'h0000_0001);
      reg_write(TRACE_CONTROL, 32'h0000_0002);
    end
    if (start >= 1) begin
      reg_write(TRACE_CONTROL, 32'h0000_0001);
      wait_slots(5);
    end
    if (start >= 2) begin
      if (start == 4) begin
        history_hold = 1;
        history_fill = 512;
      end
      reg_write(TRACE_CONTROL, 32'h0000_0004);
      wait_slots(3);
      if (start != 4) wait_history_sent(8000);
    end
    if (start == 3)
      reg_write(TRACE_CONTROL, 32'h0000_0002);
    if (start == 4)
      reg_write(TRACE_CONTROL, 32'h0000_0001);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'(start == 4 ? 2 : start) && value[17] == (start == 4),
          $sformatf("control table: start in %s (status %h)", STATE_NAMES[start], value));
  endtask

  task automatic test_control_table();
    logic [31:0] value, column_before, column, position;
    logic [2:0]  outcome;
    restart_bench();
    wait_slots(1100);
    for (int start = 0; start < 5; start++)
      for (int bits = 0; bits < 8; bits++) begin
        control_start(start);
        reg_read(TRACE_COLUMN, column_before);
        reg_write(TRACE_CONTROL, 32'(bits));
        if (start == 4) begin
          history_hold = 0;
          history_fill = 0;
          for (int i = 0; i < 200; i++) begin
            reg_read(TRACE_STATUS, value);
            if (!value[17]) break;
          end
        end
        wait_slots(6);
        reg_read(TRACE_STATUS, value);
        reg_read(TRACE_COLUMN, column);
        reg_read(TRACE_POSITION, position);
        outcome = control_outcome(start, bits);
        check(value[1:0] == outcome[2:1] && value[17] == 1'b0 &&
              (column != column_before) == outcome[0] && (!outcome[0] || value[13]) &&
              (!outcome[0] || !(bits[0] || start == 4) || position == 0),
              $sformatf("control table: %s, write %0d%0d%0d (TRIGGER STOP ARM) gives status %h position %0d", 
                        STATE_NAMES[start], bits[2], bits[1], bits[0], value, position));
        if (start == 1 && bits == 4)
          check(trigger_slot_of(column) == slot_after_trigger_write,
                $sformatf("control table: TRIGGER in ARMED fires on slot %0d, the first slot after the write is %0d",
                          trigger_slot_of(column), slot_after_trigger_write));
      end
  endtask

  // Lane count and record 3's lane: TRACE_LANES reads back as written while a capture runs, and the
  // capture keeps the lanes and lane count that ARM took, shown in TRACE_STATUS bit 6.
  task automatic lane_count_capture(input lanes_t lanes, input int records, input lanes_t written,
                                    input int written_records, input string name);
    logic [31:0] value, column, slots;
    int          trigger, gaps, first_gap;
    live_words.delete();
    history_words.delete();
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd1 && value[6] == (records == 4), $sformatf("%s: armed, TRACE_STATUS %h", name, value));
    wait_slots(40);
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(2);
    reg_write(TRACE_LANES, lanes_value(written, written_records));
    reg_read(TRACE_LANES, value);
    check(value == lanes_value(written, written_records),
          $sformatf("%s: TRACE_LANES reads back %h, written %h", name, value, lanes_value(written, written_records)));
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd2 && value[6] == (records == 4),
          $sformatf("%s: capturing after the write, TRACE_STATUS %h", name, value));
    wait_slots(100);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(8000);
    wait_slots(4);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd3 && value[6] == (records == 4), $sformatf("%s: stopped, TRACE_STATUS %h", name, value));
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_HISTORY_SLOTS, slots);
    check(slots >= 40, $sformatf("%s: %0d history slots", name, slots));
    check_lane_history(trigger, int'(slots), lanes, records, name);
    check_lane_live(trigger, lanes, records, name, gaps, first_gap);
    check(lane_units >= 100 && gaps == 0, $sformatf("%s: %0d units, %0d gap records", name, lane_units, gaps));
  endtask

  task automatic test_lane_count_at_arm();
    lanes_t      first, second, third;
    logic [31:0] value;
    first  = {4'd11, 4'd0, 4'd7, 4'd14};
    second = {4'd6, 4'd3, 4'd12, 4'd9};
    third  = {4'd2, 4'd0, 4'd7, 4'd14};
    restart_bench();
    wait_slots(1100);
    reg_write(TRACE_LANES, lanes_value(first, 4, 4'd5));
    reg_read(TRACE_LANES, value);
    check(value == 32'h0015_B07E, $sformatf("TRACE_LANES with four lanes reads back %h", value));
    reg_read(TRACE_STATUS, value);
    check(value[6] == 1'b0, $sformatf("lane count written while idle is not in use before ARM (%h)", value));
    lane_count_capture(first, 4, second, 3, "four lanes, three written while capturing");
    lane_count_capture(second, 3, third, 4, "three lanes, four written while capturing");
    lane_count_capture(third, 4, first, 4, "four lanes, record 3's lane written while capturing");
  endtask

  // Four-lane capture checked record by record: a width change in the history and another in the live
  // slots, map changes in both, and the live FIFO held for a while, so that a gap record leaves in the
  // same slot as the unit after it.
  task automatic test_four_lane_capture();
    lanes_t      lanes;
    logic [31:0] column, dropped;
    int          trigger, gaps, first_gap;
    bit          covered;
    lanes = {4'd11, 4'd6, 4'd1, 4'd14};
    restart_bench();
    missing_lanes       = 1;
    map_rotation_period = 300;
    narrow_from         = slot_count + 600;
    narrow_to           = slot_count + 650;
    second_narrow_from  = slot_count + 1300;
    second_narrow_to    = slot_count + 1360;
    wait_slots(1100);
    live_words.delete();
    history_words.delete();
    reg_write(TRACE_LANES, lanes_value(lanes, 4));
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    wait_slots(2);
    piece_records = 4;
    pieces_seen   = 0;
    piece_faults  = 0;
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(400);
    live_hold = 1;
    wait_slots(250);
    live_hold = 0;
    wait_slots(300);
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(8000);
    wait_slots(4);
    piece_records = 0;
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_DROPPED, dropped);
    check_lane_history(trigger, 1024, lanes, 4, "four lanes");
    check_lane_live(trigger, lanes, 4, "four lanes", gaps, first_gap);
    $display("  four lanes: %0d live units, %0d gap records for %0d dropped, %0d pieces", lane_units, gaps, dropped,
             pieces_seen);
    check(gaps >= 1 && dropped > 0, $sformatf("four lanes: %0d gap records", gaps));
    check(piece_faults == 0 && pieces_seen > 0,
          $sformatf("four lanes: %0d pieces, %0d out of their phase or length", pieces_seen, piece_faults));
    covered = trigger - 1023 < narrow_from && trigger > narrow_to &&
              trigger + 1 < second_narrow_from && trigger + lane_last > second_narrow_to &&
              (trigger + 1) / 300 != (trigger + lane_last) / 300 && (trigger - 1023) / 300 != trigger / 300;
    check(covered, "four lanes: history and live slots span width and map changes");
    check(overflow == 0, "four lanes: no FIFO overflow");
    narrow_from        = -1;
    narrow_to          = -1;
    second_narrow_from = -1;
    second_narrow_to   = -1;
  endtask

  // Room rule: with the live FIFO held at the edge of its room, units or records are taken, dropped
  // and marked by gap records at almost every decision. The fill must never pass 512. In lane mode
  // every decision is checked against the rule: the unit is taken exactly when the live FIFO has
  // W + 15 words free, W being 4 for three lanes and 5 for four, and one more with a gap record
  // pending, which is the case when the slot before was dropped.
  task automatic test_room_budget(input bit event_capture, input int records = 3);
    lanes_t      lanes;
    logic [31:0] column, dropped;
    int          trigger, gaps, first_gap;
    string       name;
    name  = event_capture ? "room rule, event mode" : $sformatf("room rule, lane mode with %0d lanes", records);
    lanes = {4'd10, 4'd7, 4'd12, 4'd2};
    restart_bench();
    wait_slots(1100);
    live_words.delete();
    decision_free.delete();
    reg_write(TRACE_LANES, lanes_value(lanes, records));
    reg_write(TRACE_CONTROL, event_capture ? 32'h0000_0031 : 32'h0000_0021);
    if (event_capture) begin
      dense_from = slot_count + 2;
      dense_to   = slot_count + 1500;
    end
    wait_slots(2);
    live_tight        = 1;
    live_fill_highest = 0;
    overflow          = 0;
    piece_records     = event_capture ? 0 : records;
    pieces_seen       = 0;
    piece_faults      = 0;
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(1500);
    live_tight = 0;
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    wait_history_sent(8000);
    wait_slots(400);
    piece_records = 0;
    reg_read(TRACE_COLUMN, column);
    trigger = trigger_slot_of(column);
    reg_read(TRACE_DROPPED, dropped);
    $display("  %s: highest fill %0d, %0d dropped", name, live_fill_highest, dropped);
    check(overflow == 0 && live_fill_highest <= 512, $sformatf("%s: highest fill %0d", name, live_fill_highest));
    check(dropped > 100, $sformatf("%s: %0d dropped", name, dropped));
    live_words_stop_mode_copy(event_capture ? 0 : records);
    if (!event_capture) begin
      $display("  %s: %0d sync words, %0d of them at gap records", name, sync_seen.size(), sync_at_gap);
      check(sync_at_gap > 0, $sformatf("%s: a sync word names a gap record", name));
    end
    if (event_capture)
      check_event_live(trigger, name, gaps);
    else
      check_lane_live(trigger, lanes, records, name, gaps, first_gap);
    check(gaps > 50, $sformatf("%s: %0d gap records", name, gaps));
    if (!event_capture) begin
      check(piece_faults == 0 && pieces_seen > 0,
            $sformatf("%s: %0d pieces, %0d out of their phase or length", name, pieces_seen, piece_faults));
      check_room_decisions(trigger, records, name);
    end
    dense_from = -1;
    dense_to   = -1;
  endtask

  task automatic check_room_decisions(input int trigger, input int records, input string name);
    bit taken [int];
    int wrong, unseen;
    int edge_taken [2], edge_dropped [2];
    foreach (lane_items[k])
      if (!lane_items[k].gap)
        taken[lane_items[k].number] = 1;
    wrong  = 0;
    unseen = 0;
    edge_taken   = '{0, 0};
    edge_dropped = '{0, 0};
    for (int slot = 1; slot <= lane_last; slot++) begin
      bit pending, room;
      int free, words;
      pending = slot > 1 && !taken.exists(slot - 1);
      words   = (records == 4 ? 5 : 4) + int'(pending);
      if (!decision_free.exists(trigger + slot)) begin
        unseen++;
        continue;
      end
      free = decision_free[trigger + slot];
      room = free >= words + 15;
      if (room != taken.exists(slot)) begin
        if (wrong < 3) begin
          string outcome;
          outcome = "dropped";
          if (taken.exists(slot)) outcome = "taken";
          $display("%s: live slot %0d %s with %0d words free at its decision, %0d gap record pending, rule %0d",
                   name, slot, outcome, free, pending, words + 15);
        end
        wrong++;
      end
      if (free == words + 15) edge_taken[pending]++;
      if (free == words + 14) edge_dropped[pending]++;
    end
    $display("  %s: decisions at the room limit, without a gap record pending %0d taken and %0d dropped, with one %0d and %0d",
             name, edge_taken[0], edge_dropped[0], edge_taken[1], edge_dropped[1]);
    check(wrong == 0 && unseen == 0 && lane_last > 1000,
          $sformatf("%s: %0d of %0d decisions against the rule, %0d not seen", name, wrong, lane_last, unseen));
    check(edge_taken[0] > 0 && edge_dropped[0] > 0 && edge_taken[1] > 0 && edge_dropped[1] > 0,
          $sformatf("%s: the room limit is met with and without a gap record pending", name));
  endtask

  // The room cases run in wrap mode so that sync words are in the stream. The stream checks read
  // stop-mode streams, so the sync words are taken out and the first word's wrap tag cleared first.
  task automatic live_words_stop_mode_copy(input int records);
    logic [71:0] data[$];
    load_live(live_words, 1'b1, records);
    foreach (live_words[i])
      if (i % 256 != 255 || i == live_words.size() - 1) data.push_back(live_words[i]);
    if (data.size() > 0) data[0][66] = 1'b0;
    live_words = data;
  endtask

  // Test sequence
  initial begin
    logic [31:0] value;
    logic        error;
    register_request    = 1'b0;
    register_write      = 1'b0;
    register_address    = '0;
    register_write_data = '0;
    host_freeze         = 1'b0;
    live_hold           = 0;
    live_paced          = 0;
    live_tight          = 0;
    live_trickle        = 0;
    in_reset            = 0;
    history_hold        = 0;
    deny_reads          = 1;
    dense_from          = -1;
    dense_to            = -1;
    duplicate_from      = -1;
    duplicate_to        = -1;
    missing_lanes       = 1;
    map_rotation_period = 300;
    narrow_from         = 1500;
    narrow_to           = 1540;
    second_narrow_from  = -1;
    second_narrow_to    = -1;
    piece_records       = 0;
    lock_loss_slot      = -1;
    bip_slot            = -1;
    pattern_slot        = -1;
    cycle               = 0;
    slot_count          = 0;
    restart_bench();

    // Register map
    reg_access(1'b0, 16'h0043, 32'd0, value, error);
    check(error, "0x0043 answers 02");
    reg_access(1'b1, TRACE_STATUS, 32'd0, value, error);
    check(error, "TRACE_STATUS cannot be written");
    reg_access(1'b0, 16'h005F, 32'd0, value, error);
    check(error, "0x005F answers 02");
    reg_write(TRACE_PATTERN_LOW, 32'h1234_5678);
    reg_read(TRACE_PATTERN_LOW, value);
    check(value == 32'h1234_5678, "TRACE_PATTERN_LOW reads back");
    reg_read(TRACE_STATUS, value);
    check(value == 0, "idle after reset");

    $display("lane mode");
    test_lane_mode();

    $display("lane mode drops");
    restart_bench();
    history_hold = 1;
    wait_slots(1100);
    fork
      begin
        wait_slots(300);
        history_hold = 0;
      end
    join_none
    test_lane_drops();

    $display("ARM, STOP and re-arm");
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd1, "armed");
    reg_read(TRACE_DROPPED, value);
    check(value == 0, "ARM clears TRACE_DROPPED");
    reg_write(TRACE_CONTROL, 32'h0000_0002);
    reg_read(TRACE_STATUS, value);
    check(value[1:0] == 2'd0, "STOP in ARMED goes to IDLE");
    history_hold = 1;
    history_words.delete();
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    wait_slots(1100);
    reg_write(TRACE_CONTROL, 32'h0000_0004);
    wait_slots(4);
    reg_write(TRACE_CONTROL, 32'h0000_0001);
    reg_read(TRACE_STATUS, value);
    check(value[17] && value[1:0] == 2'd2, "ARM waits while the drain runs");
    history_hold = 0;
    wait_slots(2000);
    reg_read(TRACE_STATUS, value);
    check(!value[17] && value[1:0] == 2'd1 && !value[16], "pending ARM acts after the drain");
    check(history_words.size() == 3216, "drain held and released completes");
    reg_write(TRACE_CONTROL, 32'h0000_0002);

    $display("four-lane lane mode");
    test_lane_count_at_arm();
    test_four_lane_capture();

    $display("trigger sources");
    restart_bench();
    missing_lanes       = 0;
    map_rotation_period = 0;
    wait_slots(1100);
    reg_write(TRACE_EVENT_LANES, 32'h0000_0840);
    lock_loss_slot = slot_count + 40;
    test_source(0, lock_loss_slot, "lock loss");
    bip_slot = slot_count + 40;
    test_source(1, bip_slot, "BIP error");
    narrow_from = slot_count + 40;
    narrow_to   = narrow_from + 100;
    test_source(2, narrow_from, "width change");
    reg_write(TRACE_LANES, {12'd0, 4'd7, 16'd0});
    reg_write(TRACE_PATTERN_LOW, 32'hCAFE_0000);
    reg_write(TRACE_PATTERN_HIGH, 32'hFEED_0000);
    reg_write(TRACE_MASK_LOW, 32'hFFFF_0000);
    reg_write(TRACE_MASK_HIGH, 32'hFFFF_0000);
    pattern_slot = slot_count + 40;
    test_source(4, pattern_slot, "pattern");
    pattern_slot = -1;

    $display("event mode");
    restart_bench();
    missing_lanes       = 1;
    map_rotation_period = 300;
    narrow_from         = slot_count + 1300;
    narrow_to           = slot_count + 1340;
    wait_slots(1100);
    history_words.delete();
    live_words.delete();
    test_event_mode(1'b1);

    $display("event mode drops");
    restart_bench();
    history_hold = 0;
    wait_slots(1100);
    test_event_drops();

    $display("history run");
    test_history_run();

    $display("wrap and resync");
    test_wrap_resync(3);
    test_wrap_resync(4);

    $display("SDRAM domain reset");
    test_sdram_reset(0);
    test_sdram_reset(0, 4);
    test_sdram_reset(1);

    $display("gap-only stream");
    test_gap_only(0);
    test_gap_only(0, 4);
    test_gap_only(1);

    $display("settings taken at ARM");
    test_settings_latched();

    $display("duplicate logical lane");
    test_duplicate_lane();

    $display("TRACE_CONTROL combinations");
    test_control_table();

    $display("room rule");
    test_room_budget(0);
    test_room_budget(0, 4);
    test_room_budget(1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unit test failed");
    $finish;
  end

  // Time limit
  initial begin
    #1s;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "unit test failed");
  end

endmodule
