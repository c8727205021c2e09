// Aligner with idle lanes: register window, HISTORY_WORD reads against the history drain
module aligner_tb;
  import aligner_pkg::*;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #8.333 clock = !clock;

  // Aligner with no lanes running, so every slot carries no link
  logic        register_request, register_write, register_acknowledge, register_error;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic        live_write_enable, history_write_enable;
  logic [71:0] live_write_data, history_write_data;
  int          history_fill;
  int          history_count;
  int          history_last;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        capture_reset_request;
  logic              bridge_reset_request;
  logic              column_strobe, column_valid;
  logic [1:0]        column_kind;
  logic [2:0]        column_width;
  logic [15:0]       column_lane_valid, column_lane_control;
  logic [15:0][63:0] column_payload;
  logic [15:0][3:0]  column_lane_status;
  logic [9:0]        column_sequence, column_metaframe;
  /* verilator lint_on UNUSEDSIGNAL */

  aligner u_aligner (
    .clock                      (clock),
    .reset_n                    (reset_n),
    .lane_word                  ('0),
    .lane_word_valid            ('0),
    .lane_enable                ('0),
    .lane_link_enable           ('0),
    .lane_locked                (),
    .lane_block                 (),
    .lane_sync_error            (),
    .lane_in_width              (),
    .side_clock_running         ('0),
    .register_request           (register_request),
    .register_write             (register_write),
    .register_address           (register_address),
    .register_write_data        (register_write_data),
    .register_acknowledge       (register_acknowledge),
    .register_read_data         (register_read_data),
    .register_error             (register_error),
    .capture_reset_request      (capture_reset_request),
    .bridge_reset_request       (bridge_reset_request),
    .column_strobe              (column_strobe),
    .column_valid               (column_valid),
    .column_kind                (column_kind),
    .column_width               (column_width),
    .column_lane_valid          (column_lane_valid),
    .column_lane_control        (column_lane_control),
    .column_payload             (column_payload),
    .column_lane_status         (column_lane_status),
    .column_sequence            (column_sequence),
    .column_metaframe           (column_metaframe),
    .trace_live_write_enable    (live_write_enable),
    .trace_live_write_data      (live_write_data),
    .trace_live_write_free      (10'd512),
    .trace_history_write_enable (history_write_enable),
    .trace_history_write_data   (history_write_data),
    .trace_history_write_free   (10'(512 - history_fill))
  );

  // History FIFO model, emptied one word every other cycle
  logic [63:0] history_stream[$];

  always @(posedge clock) begin
    if (!reset_n) begin
      history_fill  <= 0;
      history_count <= 0;
      history_last  <= 0;
    end else begin
      history_fill  <= history_fill + int'(history_write_enable) - int'(history_fill > 0 && history_count % 2 == 0);
      history_count <= history_count + int'(history_write_enable);
      if (history_write_enable)
        history_stream.push_back(history_write_data[63:0]);
      if (history_write_enable && history_write_data[65])
        history_last <= history_count + 1;
    end
  end

  // Slot content
  // The idle lanes would give the same slot every time, so the history write data is forced to slots
  // that differ: every lane joined, in width and mapped with a rotation that changes from slot to slot,
  // and payload and events from a hash. What the RAM takes is kept by index.
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] slot_of(input int n);
    logic [SLOT_WIDTH-1:0] slot;
    for (int index = 0; index < SLOT_WIDTH / 32; index++)
      slot[32 * index +: 32] = mix(32'(n * 64 + index));
    for (int lane = 0; lane < 16; lane++) begin
      slot[ENTRY_WIDTH * lane + ENTRY_MISSING]  = 1'b0;
      slot[ENTRY_WIDTH * lane + ENTRY_IN_WIDTH] = 1'b1;
      slot[SLOT_STATUS + STATUS_MAP + 4 * lane +: 4] = 4'((lane + n) % 16);
    end
    slot[SLOT_STATUS + STATUS_WIDTH_CODE +: 3] = 3'd4;
    return slot;
  endfunction

  function automatic logic [66:0] lane_record_of(input logic [SLOT_WIDTH-1:0] slot, input logic [3:0] logical);
    logic [ENTRY_WIDTH-1:0] entry;
    for (int lane = 0; lane < 16; lane++)
      if (slot[SLOT_STATUS + STATUS_MAP + 4 * lane +: 4] == logical)
        entry = slot[ENTRY_WIDTH * lane +: ENTRY_WIDTH];
    return {entry[ENTRY_ERROR], entry[63:0], entry[ENTRY_CONTROL] ? 2'b01 : 2'b10};
  endfunction

  int                    slot_number;
  logic [SLOT_WIDTH-1:0] forced_slot;
  logic [SLOT_WIDTH-1:0] stored [1024];

  initial begin
    slot_number = 0;
    forced_slot = slot_of(0);
    force u_aligner.slot_data = forced_slot;
  end

  always @(posedge clock) begin
    if (u_aligner.history_write_enable) begin
      slot_number <= slot_number + 1;
      forced_slot <= slot_of(slot_number + 1);
    end
    if (u_aligner.u_history.write_strobe && !u_aligner.u_history.frozen)
      stored[u_aligner.u_history.write_index] = u_aligner.u_history.slot_data;
  end

  int passed, failed;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // The slot on the read data is the one whose index was on the port two cycles before. Whenever the
  // register block takes a HISTORY_WORD, that index must have been HISTORY_INDEX.
  logic [9:0] index_before, index_two_before;
  int         history_word_reads;
  int         port_errors;

  always @(posedge clock) begin
    index_before     <= u_aligner.history_read_index;
    index_two_before <= index_before;
    if (reset_n && u_aligner.u_regs.stage_valid && !u_aligner.u_regs.stage_write &&
        u_aligner.u_regs.is_history_word) begin
      history_word_reads++;
      if (index_two_before !== u_aligner.register_read_index) port_errors++;
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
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
    repeat (2) @(negedge clock);
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    logic [31:0] words [45];
    bit          same;
    int          drain_start;
    bit          drain_phases [logic [9:0]];
    register_request    = 1'b0;
    register_write      = 1'b0;
    register_address    = '0;
    register_write_data = '0;
    history_word_reads  = 0;
    port_errors         = 0;
    repeat (4) @(posedge clock);
    reset_n = 1'b1;
    repeat (8 * 1100) @(posedge clock);

    // Window decode
    access(1'b0, 16'h0000, 0, value, error);
    check(!error && value == 32'hB1D6_E001, "ID through the register block");
    access(1'b0, 16'h0048, 0, value, error);
    check(!error && value == 0, "TRACE_STATUS through the trace slave");
    access(1'b0, 16'h0043, 0, value, error);
    check(error, "0x0043 answers 02");
    access(1'b0, 16'h005F, 0, value, error);
    check(error, "0x005F answers 02");
    access(1'b0, 16'h0060, 0, value, error);
    check(error, "0x0060 answers 02");
    access(1'b0, 16'h003F, 0, value, error);
    check(error, "0x003F answers 02");
    access(1'b0, 16'h042C, 0, value, error);
    check(!error, "HISTORY_WORD 44 answers");
    access(1'b0, 16'h042D, 0, value, error);
    check(error, "HISTORY_WORD 45 answers 02");

    // Host freeze, then ARM releases it
    access(1'b1, 16'h0002, 32'h2, value, error);
    access(1'b0, 16'h0002, 0, value, error);
    check(value[1], "host freeze set");
    access(1'b1, 16'h0041, 32'h0000_0321, value, error);
    access(1'b1, 16'h0040, 32'h0000_0001, value, error);
    access(1'b0, 16'h0002, 0, value, error);
    check(!value[1], "ARM clears the host freeze");
    repeat (8 * 1100) @(posedge clock);

    // Trigger, then read one slot over and over while the drain runs
    access(1'b1, 16'h0020, 32'd100, value, error);
    access(1'b1, 16'h0040, 32'h0000_0004, value, error);
    repeat (8 * 3) @(posedge clock);
    access(1'b0, 16'h0048, 0, value, error);
    check(value[1:0] == 2'd2, "capturing after the TRIGGER write");
    drain_start = int'(u_aligner.history_write_index);
    for (int word = 0; word < 45; word++) begin
      access(1'b0, 16'(16'h0400 + word), 0, words[word], error);
      check(!error, "HISTORY_WORD during the drain");
    end
    same = 1;
    for (int word = 0; word < 45; word++)
      if (words[word] !== stored[100][32 * word +: 32]) same = 0;
    check(same, "HISTORY_WORD reads return the slot at HISTORY_INDEX");

    // Reads that reach the aligner 0 to 15 cycles after the drain asks for a slot, each for another
    // slot, so that every cycle of the drain's slot (read, wait, select, unit pieces) meets a read
    same = 1;
    for (int round = 0; round < 48; round++) begin
      int index, word;
      index = (round * 37 + 5) % 1024;
      word  = (round * 7) % 45;
      access(1'b1, 16'h0020, 32'(index), value, error);
      @(negedge clock);
      while (!u_aligner.drain_read_request) @(negedge clock);
      repeat (round % 16) @(negedge clock);
      register_request    = 1'b1;
      register_write      = 1'b0;
      register_address    = 16'(16'h0400 + word);
      drain_phases[{u_aligner.u_trace.u_drain.state, u_aligner.u_trace.u_drain.wait_count,
                    u_aligner.u_trace.u_drain.step, u_aligner.u_trace.u_drain.piece_index}] = 1;
      @(negedge clock);
      register_request = 1'b0;
      while (!register_acknowledge) @(negedge clock);
      if (register_read_data !== stored[index][32 * word +: 32]) begin
        if (same) $display("HISTORY_WORD %0d of slot index %0d, %0d cycles after the drain's request: %h", word,
                           index, round % 16, register_read_data);
        same = 0;
      end
      repeat (2) @(negedge clock);
    end
    check(same, "HISTORY_WORD reads at every cycle of the drain return their slot");
    check(drain_phases.num() == 10, $sformatf("reads met %0d different drain cycles", drain_phases.num()));
    repeat (8 * 2000) @(posedge clock);
    access(1'b0, 16'h0048, 0, value, error);
    check(value[16], "history sent despite the register reads");
    check(history_count == 3216 && history_last == 3216, $sformatf("history words %0d, last at %0d",
                                                                    history_count, history_last));

    // The drain's units are the stored slots, oldest first, unchanged by the reads
    same = 1;
    for (int k = 0; k < 1024 && history_stream.size() == 3216; k++) begin
      logic [200:0]          unit, expected;
      logic [SLOT_WIDTH-1:0] slot;
      for (int i = 0; i < 201; i++)
        unit[i] = history_stream[(k * 201 + i) / 64][(k * 201 + i) % 64];
      slot     = stored[(drain_start + k) % 1024];
      expected = {lane_record_of(slot, 4'd3), lane_record_of(slot, 4'd2), lane_record_of(slot, 4'd1)};
      if (unit != expected) begin
        if (same) $display("drained unit %0d differs", k);
        same = 0;
      end
    end
    check(same, "drained units are the stored slots despite the reads");
    access(1'b1, 16'h0020, 32'd100, value, error);
    for (int word = 0; word < 45; word++) begin
      access(1'b0, 16'(16'h0400 + word), 0, value, error);
      if (value !== words[word]) same = 0;
    end
    check(same, "HISTORY_WORD reads agree after the drain");
    check(history_word_reads >= 45 * 2 + 40 && port_errors == 0,
          $sformatf("%0d HISTORY_WORD reads, %0d on the drain's index", history_word_reads, port_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unit test failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "unit test failed");
  end

endmodule
