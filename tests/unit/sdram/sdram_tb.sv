// Controller-level bench: stream generators on the core clock write the live and history FIFOs, the
// controller writes them to the SDRAM model, and the bench checks every word through the model's
// backdoor, the registers through the register port and block readouts through the readout FIFO.
// The plusarg +reset runs the domain reset case alone, and +fill=stop, +fill=stop_capture,
// +fill=stop_capture_four or +fill=wrap the whole-part fill.
module sdram_tb;
  timeunit 1ns;
  timeprecision 1ps;

  typedef int unsigned word_t;

  localparam int unsigned LIVE_BASE       = 147_456;
  localparam int unsigned PART_WORDS      = 1 << 24;
  localparam int unsigned LIVE_WORDS      = PART_WORDS - LIVE_BASE;
  localparam int unsigned HISTORY_WORDS   = LIVE_BASE;
  localparam int unsigned LANE_HISTORY    = 3_216;

  localparam logic [15:0] SDRAM_ID        = 16'h8000;
  localparam logic [15:0] SDRAM_STATUS    = 16'h8001;
  localparam logic [15:0] LIVE_POINTER    = 16'h8002;
  localparam logic [15:0] HISTORY_POINTER = 16'h8003;
  localparam logic [15:0] READ_ADDRESS    = 16'h8004;
  localparam logic [15:0] READ_DATA       = 16'h8005;
  localparam logic [15:0] WRITE_WORDS     = 16'h8006;
  localparam logic [15:0] WRITE_CYCLES    = 16'h8007;
  localparam logic [15:0] REFRESH_COUNT   = 16'h8008;
  localparam logic [15:0] WRITE_HOLD      = 16'h8009;

  localparam int STATUS_INITIALIZED = 0;
  localparam int STATUS_LIVE_FULL   = 1;
  localparam int STATUS_WRAPPED     = 2;
  localparam int STATUS_HISTORY     = 3;
  localparam int STATUS_LIVE_LAST   = 4;
  localparam int STATUS_HOLD        = 5;
  localparam int STATUS_READOUT     = 6;
  localparam int STATUS_LIVE_CUT    = 7;
  localparam int STATUS_HISTORY_CUT = 8;

  // A reset from RESET_CONTROL lasts about 27 SDRAM cycles through the clock and reset block.
  localparam int RESET_CYCLES       = 30;

`ifdef FILL
  localparam bit DENSE = 1'b1;
`else
  localparam bit DENSE = 1'b0;
`endif

  // Clocks and resets
  logic core_clock = 0;
  logic sdram_clock = 0;
  logic bridge_clock = 0;
  logic core_reset_n = 0;
  logic sdram_reset_n = 0;
  logic bridge_reset_n = 0;
  logic base_reset_n = 0;
  wire  sdram_pin_clock = ~sdram_clock;

  always #(50.0 / 6.0) core_clock = ~core_clock;
  always #5.0 sdram_clock = ~sdram_clock;
  initial begin
    #3.1;
    forever #(8.333583) bridge_clock = ~bridge_clock;
  end

  // FIFOs
  logic        live_write_enable;
  logic [71:0] live_write_data;
  logic [9:0]  live_write_free;
  logic        live_read_enable;
  logic [71:0] live_read_data;
  logic        live_read_valid;
  logic [9:0]  live_read_count;
  logic        history_write_enable;
  logic [71:0] history_write_data;
  logic [9:0]  history_write_free;
  logic        history_read_enable;
  logic [71:0] history_read_data;
  logic        history_read_valid;
  logic [9:0]  history_read_count;
  logic        readout_write_enable;
  logic [35:0] readout_write_data;
  logic [9:0]  readout_write_free;
  logic        readout_read_enable;
  logic [35:0] readout_read_data;
  logic        readout_read_valid;
  logic [9:0]  readout_read_count;

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .SEPARATE_RESETS(1'b1)) live_fifo (
    .write_clock(core_clock), .write_base_reset_n(base_reset_n), .write_reset_n(core_reset_n), .write_enable(live_write_enable),
    .write_data(live_write_data), .write_free(live_write_free),
    .read_clock(sdram_clock), .read_base_reset_n(base_reset_n), .read_reset_n(sdram_reset_n), .read_enable(live_read_enable),
    .read_data(live_read_data), .read_valid(live_read_valid), .read_count(live_read_count));

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .SEPARATE_RESETS(1'b1)) history_fifo (
    .write_clock(core_clock), .write_base_reset_n(base_reset_n), .write_reset_n(core_reset_n), .write_enable(history_write_enable),
    .write_data(history_write_data), .write_free(history_write_free),
    .read_clock(sdram_clock), .read_base_reset_n(base_reset_n), .read_reset_n(sdram_reset_n), .read_enable(history_read_enable),
    .read_data(history_read_data), .read_valid(history_read_valid), .read_count(history_read_count));

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) readout_fifo (
    .write_clock(sdram_clock), .write_base_reset_n(base_reset_n), .write_reset_n(sdram_reset_n), .write_enable(readout_write_enable),
    .write_data(readout_write_data), .write_free(readout_write_free),
    .read_clock(bridge_clock), .read_base_reset_n(base_reset_n), .read_reset_n(bridge_reset_n), .read_enable(readout_read_enable),
    .read_data(readout_read_data), .read_valid(readout_read_valid), .read_count(readout_read_count));

  // Controller and SDRAM
  logic        register_request = 0;
  logic        register_write = 0;
  logic [15:0] register_address = 0;
  logic [31:0] register_write_data = 0;
  logic        register_acknowledge;
  logic [31:0] register_read_data;
  logic        register_error;
  logic        readout_start = 0;
  logic [23:0] readout_address = 0;
  logic [16:0] readout_count = 0;

  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller dut (
    .clock(sdram_clock), .reset_n(sdram_reset_n),
    .register_request(register_request), .register_write(register_write), .register_address(register_address),
    .register_write_data(register_write_data), .register_acknowledge(register_acknowledge),
    .register_read_data(register_read_data), .register_error(register_error),
    .live_read_enable(live_read_enable), .live_read_data(live_read_data), .live_read_valid(live_read_valid),
    .live_read_count(live_read_count),
    .history_read_enable(history_read_enable), .history_read_data(history_read_data),
    .history_read_valid(history_read_valid), .history_read_count(history_read_count),
    .readout_start(readout_start), .readout_address(readout_address), .readout_count(readout_count),
    .readout_write_enable(readout_write_enable), .readout_write_data(readout_write_data),
    .readout_write_free(readout_write_free),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_address(sdram_address), .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq));

  sdram_model #(.REFRESH_INTERVAL_NS(7812.5), .DENSE(DENSE)) sdram (
    .sdram_clock(sdram_pin_clock), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_address(sdram_address),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

`ifdef SDRAM_DQ_DRIVE
  initial sdram.controller_drive_monitored = 1;
  always @* sdram.controller_drive = `SDRAM_DQ_DRIVE;
`endif

  // Results
  int passed;
  int failed;

  function automatic void check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("%0.1f ns FAIL: %s", $realtime, text);
    end
  endfunction

  // Stream contents: a mix of the stream, the capture number and the word index
  function automatic logic [63:0] stream_word(int stream, int capture, longint index);
    logic [63:0] value;
    value = {8'(stream), 8'(capture), 48'(index)};
    value ^= value >> 33;
    value *= 64'hFF51_AFD7_ED55_8CCD;
    value ^= value >> 29;
    value *= 64'hC4CE_B9FE_1A85_EC53;
    value ^= value >> 32;
    return value;
  endfunction

  // Stream generators on the core clock. Lane-mode capture of three lanes adds 201 bits a slot of
  // 8 core cycles, so a live word is due every 512 / 201 cycles, and of four lanes 268 bits, a word
  // every 512 / 268 cycles. A full-rate stream offers a word every cycle, like the history drain. A
  // word that finds the FIFO full waits and is counted.
  typedef struct {
    bit     active;
    bit     full_rate;
    bit     wrap;
    int     slot_bits;
    int     capture;
    longint total;
    longint pushed;
    int     credit;
    longint waits;
  } stream_t;

  stream_t live;
  stream_t history;

  function automatic logic [71:0] fifo_word(int stream, stream_t state);
    logic [71:0] word;
    word[63:0] = stream_word(stream, state.capture, state.pushed);
    word[64] = state.pushed == 0;
    word[65] = state.pushed == state.total - 1;
    word[66] = state.pushed == 0 && state.wrap;
    word[71:67] = '0;
    return word;
  endfunction

  // write_free does not yet count the write that the FIFO takes at this edge
  always @(posedge core_clock) begin
    bit due;
    int live_free;
    int history_free;
    live_free = int'(live_write_free) - int'(live_write_enable);
    history_free = int'(history_write_free) - int'(history_write_enable);
    live_write_enable <= 1'b0;
    history_write_enable <= 1'b0;

    if (live.active && live.pushed < live.total) begin
      due = live.full_rate;
      if (!live.full_rate) begin
        live.credit += live.slot_bits;
        if (live.credit >= 512) begin
          due = 1;
          live.credit -= 512;
        end
      end
      if (due && live_free <= 0) begin
        live.waits++;
        live.credit += 512;
      end else if (due) begin
        live_write_enable <= 1'b1;
        live_write_data <= fifo_word(0, live);
        live.pushed++;
      end
    end

    if (history.active && history.pushed < history.total) begin
      if (history_free <= 0) begin
        history.waits++;
      end else begin
        history_write_enable <= 1'b1;
        history_write_data <= fifo_word(1, history);
        history.pushed++;
      end
    end
  end

  function automatic stream_t new_stream(int capture, longint total, bit full_rate, bit wrap);
    stream_t state;
    state.capture = capture;
    state.total = total;
    state.full_rate = full_rate;
    state.wrap = wrap;
    state.slot_bits = 201;
    state.pushed = 0;
    state.credit = 0;
    state.waits = 0;
    state.active = 1;
    return state;
  endfunction

  // Register port of the SDRAM domain: a one-cycle request with the fields held until the acknowledge.
  // The port takes requests from the third cycle after the domain reset ends, as the controller leaves
  // its reset two cycles late. The register crossing's own release and toggle take longer than that.
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error, input bit at_release = 0);
    int cycles;
    if (at_release)
      repeat (2) @(posedge sdram_clock);
    else
      @(posedge sdram_clock);
    register_request <= 1'b1;
    register_write <= write;
    register_address <= address;
    register_write_data <= data;
    @(posedge sdram_clock);
    register_request <= 1'b0;
    cycles = 0;
    while (register_acknowledge !== 1'b1 && cycles < 20000) begin
      @(posedge sdram_clock);
      cycles++;
    end
    check(cycles < 20000, $sformatf("no acknowledge for register %h", address));
    read_data = register_read_data;
    error = register_error;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    register_access(0, address, 0, value, error);
    check(!error, $sformatf("read of register %h answered with an error", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    register_access(1, address, value, unused, error);
    check(!error, $sformatf("write of register %h answered with an error", address));
  endtask

  task automatic wait_status(input int bit_number, input bit value, input longint timeout_cycles, input string what);
    logic [31:0] status;
    longint waited;
    waited = 0;
    do begin
      read_register(SDRAM_STATUS, status);
      if (status[bit_number] !== value)
        repeat (50) @(posedge sdram_clock);
      waited += 52;
    end while (status[bit_number] !== value && waited < timeout_cycles);
    check(status[bit_number] === value, $sformatf("%s: SDRAM_STATUS %h, bit %0d not %0d after %0d cycles", what,
          status, bit_number, value, waited));
  endtask

  task automatic wait_live_pointer(input logic [31:0] expected, input longint timeout_cycles, input string what);
    logic [31:0] value;
    longint waited;
    waited = 0;
    do begin
      read_register(LIVE_POINTER, value);
      if (value != expected)
        repeat (50) @(posedge sdram_clock);
      waited += 52;
    end while (value != expected && waited < timeout_cycles);
    check(value == expected, $sformatf("%s: LIVE_POINTER %0d, expected %0d", what, value, expected));
  endtask

  // Readout on the bridge side: words are popped at a third of the bridge clock and compared with the
  // SDRAM content when they leave the FIFO
  int unsigned expected_address [$];
  longint      readout_words;
  longint      readout_mismatches;
  longint      readout_unexpected;
  int          pop_phase;
  bit          pop_slow = 1;
  bit          pop_stop = 0;

  always @(posedge bridge_clock) begin
    if (readout_read_enable && readout_read_valid) begin
      if (expected_address.size() == 0) begin
        readout_unexpected++;
      end else begin
        int unsigned address;
        address = expected_address.pop_front();
        if (readout_read_data !== {4'h0, sdram.peek(address)}) begin
          readout_mismatches++;
          if (readout_mismatches <= 10)
            $display("%0.1f ns readout word %h: %h, SDRAM holds %h", $realtime, address, readout_read_data,
                     sdram.peek(address));
        end
      end
      readout_words++;
    end
    pop_phase = (pop_phase + 1) % 3;
    readout_read_enable <= !pop_stop && (!pop_slow || pop_phase == 0);
  end

  task automatic readout(input logic [23:0] address, input int count);
    @(posedge sdram_clock);
    for (int index = 0; index < count; index++)
      expected_address.push_back((address + index) & (PART_WORDS - 1));
    readout_start <= 1'b1;
    readout_address <= address;
    readout_count <= 17'(count);
    @(posedge sdram_clock);
    readout_start <= 1'b0;
  endtask

  task automatic wait_readout(input string what, input longint timeout_cycles = 4_000_000);
    longint waited;
    waited = 0;
    while (expected_address.size() != 0 && waited < timeout_cycles) begin
      @(posedge bridge_clock);
      waited++;
    end
    check(expected_address.size() == 0, $sformatf("%s: %0d readout words missing", what, expected_address.size()));
    check(readout_mismatches == 0, $sformatf("%s: %0d readout words differ from the SDRAM", what,
          readout_mismatches));
    check(readout_unexpected == 0, $sformatf("%s: %0d readout words more than asked", what, readout_unexpected));
    expected_address.delete();
    readout_mismatches = 0;
    readout_unexpected = 0;
  endtask

  // Stream checks through the backdoor
  function automatic int unsigned live_address(longint index, int half);
    return LIVE_BASE + word_t'((2 * index + half) % LIVE_WORDS);
  endfunction

  function automatic void check_stream(string what, int stream, stream_t state, longint first, longint count,
                                       bit live_region);
    longint wrong;
    wrong = 0;
    for (longint index = first; index < first + count; index++) begin
      logic [63:0] expected;
      int unsigned low_address;
      int unsigned high_address;
      expected = stream_word(stream, state.capture, index);
      low_address = live_region ? live_address(index, 0) : word_t'(2 * index);
      high_address = live_region ? live_address(index, 1) : word_t'(2 * index + 1);
      if (sdram.peek(low_address) !== expected[31:0] || sdram.peek(high_address) !== expected[63:32]) begin
        wrong++;
        if (wrong <= 5)
          $display("%s word %0d at %h: %h_%h, expected %h", what, index, low_address, sdram.peek(high_address),
                   sdram.peek(low_address), expected);
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d words wrong in SDRAM", what, wrong, count));
  endfunction

  function automatic void check_unwritten(string what, int unsigned first, int unsigned count);
    int written;
    written = 0;
    for (int unsigned address = first; address < first + count; address++)
      if (sdram.is_written(address))
        written++;
    check(written == 0, $sformatf("%s: %0d words written beyond the stream", what, written));
  endfunction

  task automatic wait_streams_pushed(input longint timeout_cycles);
    longint waited;
    waited = 0;
    while ((live.active && live.pushed < live.total || history.active && history.pushed < history.total) &&
           waited < timeout_cycles) begin
      @(posedge core_clock);
      waited++;
    end
  endtask

  longint refreshes_before_power_up;

  task automatic reset_domain(input int cycles);
    @(posedge sdram_clock);
    sdram_reset_n <= 1'b0;
    refreshes_before_power_up = sdram.refresh_count;
    sdram.expect_power_up();
    sdram.refresh_interval_limit_ns = 0;
    repeat (cycles) @(posedge sdram_clock);
  endtask

  task automatic initialize();
    logic [31:0] value;
    wait_status(STATUS_INITIALIZED, 1, 30_000, "power-up");
    sdram.refresh_interval_limit_ns = 7812.5;
    check(sdram.initialized(), "the model saw the power-up sequence end");
    read_register(SDRAM_ID, value);
    check(value == 32'h5D7A_0001, $sformatf("SDRAM_ID %h", value));
  endtask

  // REFRESH_COUNT may or may not include the eight refreshes of the power-up sequence
  task automatic check_refresh_count();
    logic [31:0] value;
    longint seen;
    read_register(REFRESH_COUNT, value);
    seen = sdram.refresh_count - refreshes_before_power_up;
    check(value + 1 >= seen - 8 && value <= seen, $sformatf("REFRESH_COUNT %0d, the SDRAM saw %0d since power-up",
          value, seen));
  endtask

  // Port and refresh monitors
  // A readout word offered to a full FIFO whose write side is active would be lost. Trace capture must
  // see no free space from the fourth core edge of an SDRAM domain reset until it ends, which is when the
  // FIFO's write side has heard of it through its three synchronizer flops. The refresh gap is counted in SDRAM cycles
  // between AUTO REFRESH commands at the pins, across domain resets too.
  longint readout_refused;
  longint trace_free_in_reset;
  longint refresh_seen;
  longint refresh_age;
  longint refresh_gap_longest;

  always @(posedge sdram_clock) begin
    if (readout_write_enable && readout_write_free == 0 && readout_fifo.write_active === 1'b1)
      readout_refused++;
    if (sdram.refresh_count != refresh_seen) begin
      if (refresh_seen != 0 && refresh_age > refresh_gap_longest)
        refresh_gap_longest = refresh_age;
      refresh_seen = sdram.refresh_count;
      refresh_age = 1;
    end else begin
      refresh_age++;
    end
  end

  int sdram_reset_core_edges;

  always @(posedge core_clock) begin
    sdram_reset_core_edges = sdram_reset_n === 1'b0 ? sdram_reset_core_edges + 1 : 0;
    if (sdram_reset_core_edges > 4 && (live_write_free != 0 || history_write_free != 0))
      trace_free_in_reset++;
  end

  // Short cases
  task automatic register_cases();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    register_access(0, 16'h800A, 0, value, error);
    check(error, "read of 0x800A answers an error");
    register_access(0, 16'hBFFF, 0, value, error);
    check(error, "read of 0xBFFF answers an error");
    register_access(1, SDRAM_ID, 32'h1234, unused, error);
    check(error, "write of SDRAM_ID answers an error");
    register_access(1, SDRAM_STATUS, 32'h1, unused, error);
    check(error, "write of SDRAM_STATUS answers an error");
    read_register(SDRAM_STATUS, value);
    check(value[6:1] == 0, $sformatf("SDRAM_STATUS after power-up %h", value));
    read_register(LIVE_POINTER, value);
    check(value == LIVE_BASE, $sformatf("LIVE_POINTER after power-up %h", value));
    read_register(HISTORY_POINTER, value);
    check(value == 0, $sformatf("HISTORY_POINTER after power-up %h", value));
    check_refresh_count();
  endtask

  // One capture: history and live at the rates of the specification, readouts while it runs
  task automatic capture_case(int capture, longint live_total);
    logic [31:0] value;
    longint model_writes_before;
    logic [31:0] words_register;
    logic [31:0] cycles_register;

    model_writes_before = sdram.write_words;
    @(posedge core_clock);
    history = new_stream(capture, LANE_HISTORY, 1, 0);
    live = new_stream(capture, live_total, 0, 0);

    // Readouts while the streams run: the unwritten top of the part across the wrap at 2^24, odd counts
    repeat (2000) @(posedge sdram_clock);
    readout(24'hFFFF_F0, 40);
    wait_readout("readout across 2^24");
    readout(24'd800_000, 1);
    wait_readout("readout of one word");
    readout(24'd800_003, 13);
    wait_readout("readout of 13 words");

    wait_status(STATUS_HISTORY, 1, 400_000, "history written");
    readout(24'd0, 2 * LANE_HISTORY);
    read_register(SDRAM_STATUS, value);
    check(value[STATUS_READOUT], $sformatf("readout busy while a readout runs: %h", value));
    wait_readout("history readout while live capture runs");

    wait_streams_pushed(4_000_000);
    wait_live_pointer(LIVE_BASE + 2 * live_total, 400_000, "live stream written");
    wait_status(STATUS_LIVE_LAST, 1, 400_000, "live last word written");
    read_register(SDRAM_STATUS, value);
    check(value[STATUS_READOUT] == 0 && value[STATUS_LIVE_FULL] == 0 && value[STATUS_WRAPPED] == 0,
          $sformatf("SDRAM_STATUS after the capture %h", value));
    check(live.waits == 0, $sformatf("live stream waited %0d times for its FIFO at the lane-mode rate", live.waits));

    check_stream("history", 1, history, 0, LANE_HISTORY, 0);
    check_stream("live", 0, live, 0, live_total, 1);
    check_refresh_count();
    if (capture == 1) begin
      check_unwritten("history", 2 * LANE_HISTORY, 64);
      check_unwritten("live", LIVE_BASE + 2 * live_total, 64);
    end
    read_register(LIVE_POINTER, value);
    check(value == LIVE_BASE + 2 * live_total, $sformatf("LIVE_POINTER %0d, expected %0d", value,
          LIVE_BASE + 2 * live_total));
    read_register(HISTORY_POINTER, value);
    check(value == 2 * LANE_HISTORY, $sformatf("HISTORY_POINTER %0d, expected %0d", value, 2 * LANE_HISTORY));

    read_register(WRITE_WORDS, words_register);
    read_register(WRITE_CYCLES, cycles_register);
    check(words_register > 0 && words_register <= 2 * (live_total + LANE_HISTORY) &&
          cycles_register >= words_register, $sformatf("WRITE_WORDS %0d, WRITE_CYCLES %0d", words_register,
          cycles_register));
    $display("capture %0d: %0d live and %0d history words, WRITE_WORDS %0d WRITE_CYCLES %0d, efficiency %0.3f",
             capture, live_total, LANE_HISTORY, words_register, cycles_register,
             real'(words_register) / real'(cycles_register));

    // Register path of the readout, across the end of the part
    write_register(READ_ADDRESS, 32'h00FF_FFFE);
    for (int index = 0; index < 3; index++) begin
      read_register(READ_DATA, value);
      check(value === sdram.peek((32'h00FF_FFFE + index) & 32'h00FF_FFFF),
            $sformatf("READ_DATA %0d: %h, SDRAM holds %h", index, value, sdram.peek((32'h00FF_FFFE + index) & 32'h00FF_FFFF)));
    end
    read_register(READ_ADDRESS, value);
    check(value == 1, $sformatf("READ_ADDRESS after three reads from 0xFFFFFE: %h", value));
    write_register(READ_ADDRESS, 32'(LIVE_BASE + 7));
    read_register(READ_DATA, value);
    check(value === sdram.peek(LIVE_BASE + 7), $sformatf("READ_DATA of a live word: %h", value));
    live.active = 0;
    history.active = 0;
  endtask

  // A live stream alone: the write counters cover exactly its words. The host notes the live capture
  // number before the stream starts and takes bit 4 as done only once the number has changed, so the
  // bit 4 left set by the previous capture is never taken for this one.
  task automatic counter_case(int capture, longint live_total);
    logic [31:0] words_register;
    logic [31:0] cycles_register;
    logic [31:0] status;
    logic [31:0] pointer;
    longint model_writes_before;
    longint waited;
    bit stale_seen;
    model_writes_before = sdram.write_words;
    read_register(SDRAM_STATUS, status);
    check(status[STATUS_LIVE_LAST], $sformatf("bit 4 of the previous capture not set: %h", status));
    words_register = 32'(status[19:16]);
    @(posedge core_clock);
    live = new_stream(capture, live_total, 0, 1);
    waited = 0;
    stale_seen = 0;
    do begin
      read_register(SDRAM_STATUS, status);
      read_register(LIVE_POINTER, pointer);
      if (status[19:16] == words_register[3:0] && status[STATUS_LIVE_LAST])
        stale_seen = 1;
      waited += 4;
    end while (!(status[19:16] != words_register[3:0] && status[STATUS_LIVE_LAST]) && waited < 400_000);
    check(status[19:16] == 4'(words_register + 1), $sformatf("live capture number %0d after %0d", status[19:16],
          words_register[3:0]));
    check(stale_seen, "the previous capture's bit 4 was never seen after the new stream started");
    check(pointer == LIVE_BASE + 2 * live_total || status[19:16] == words_register[3:0],
          $sformatf("bit 4 with the new capture number while LIVE_POINTER is %0d", pointer));
    wait_streams_pushed(4_000_000);
    wait_live_pointer(LIVE_BASE + 2 * live_total, 400_000, "live stream alone written");
    wait_status(STATUS_LIVE_LAST, 1, 400_000, "live last word written, live alone");
    read_register(WRITE_WORDS, words_register);
    read_register(WRITE_CYCLES, cycles_register);
    check(words_register == 2 * live_total, $sformatf("WRITE_WORDS %0d for %0d live words", words_register,
          live_total));
    check(sdram.write_words - model_writes_before == 2 * live_total,
          $sformatf("the SDRAM saw %0d words written for %0d live words", sdram.write_words - model_writes_before,
          live_total));
    check(cycles_register >= words_register, $sformatf("WRITE_CYCLES %0d", cycles_register));
    check_stream("live alone", 0, live, 0, live_total, 1);
    live.active = 0;
  endtask

  // WRITE_HOLD: the FIFOs fill, nothing is written, and every word arrives once the hold ends
  task automatic hold_case(int capture);
    logic [31:0] value;
    longint writes_at_hold;
    write_register(WRITE_HOLD, 1);
    read_register(SDRAM_STATUS, value);
    check(value[STATUS_HOLD], $sformatf("SDRAM_STATUS bit 5 with WRITE_HOLD set: %h", value));
    read_register(WRITE_HOLD, value);
    check(value == 1, $sformatf("WRITE_HOLD reads %h", value));
    writes_at_hold = sdram.write_words;
    @(posedge core_clock);
    live = new_stream(capture, 2000, 1, 0);
    repeat (3000) @(posedge core_clock);
    check(live_write_free == 0, $sformatf("live FIFO not full under WRITE_HOLD (free %0d)", live_write_free));
    check(live.waits > 0, "live stream never waited under WRITE_HOLD");
    check(sdram.write_words == writes_at_hold, $sformatf("%0d words written under WRITE_HOLD",
          sdram.write_words - writes_at_hold));
    write_register(WRITE_HOLD, 0);
    wait_streams_pushed(1_000_000);
    wait_live_pointer(LIVE_BASE + 2 * 2000, 400_000, "live stream after the hold");
    wait_status(STATUS_LIVE_LAST, 1, 400_000, "live last word after the hold");
    check_stream("after the hold", 0, live, 0, 2000, 1);
    live.active = 0;
  endtask

  // SDRAM domain reset in the middle of a write burst, a register access in the first cycle after it.
  // The SDRAM itself is not reset, so the model is not told: the rows the reset left open must be closed,
  // the refresh interval must hold across the reset, and the words written before it must stay. The
  // streams go on without a first word, and none of those words may reach the SDRAM.
  task automatic reset_case(int capture);
    logic [31:0] value;
    bit error;
    longint writes;
    longint history_before;
    @(posedge core_clock);
    history = new_stream(capture, LANE_HISTORY, 1, 0);
    live = new_stream(capture, 6000, 0, 0);
    repeat (3000) @(posedge sdram_clock);

    // reset in a write burst just after a refresh has become due, the worst age for the refresh
    while (!(dut.refresh_due === 1'b1 && dut.burst_active === 1'b1))
      @(posedge sdram_clock);
    read_register_backdoor_history(history_before);
    trace_free_in_reset = 0;
    @(posedge sdram_clock);
    sdram_reset_n <= 1'b0;
    refreshes_before_power_up = sdram.refresh_count;
    repeat (RESET_CYCLES) @(posedge sdram_clock);
    check(trace_free_in_reset == 0, $sformatf("trace FIFOs showed free space in %0d core cycles of the SDRAM reset",
          trace_free_in_reset));
    check(live_write_free == 0 && history_write_free == 0,
          $sformatf("FIFOs take writes during the SDRAM reset (free %0d, %0d)", live_write_free, history_write_free));
    @(posedge sdram_clock);
    sdram_reset_n <= 1'b1;
    writes = sdram.write_words;
    register_access(0, SDRAM_ID, 0, value, error, 1);
    check(!error && value == 32'h5D7A_0001, $sformatf("SDRAM_ID in the first cycle it can come after reset: %h error %0d",
          value, error));
    read_register(SDRAM_STATUS, value);
    check(value[6:0] == 0, $sformatf("SDRAM_STATUS right after reset %h", value));
    read_register(LIVE_POINTER, value);
    check(value == LIVE_BASE, $sformatf("LIVE_POINTER after reset %h", value));
    read_register(WRITE_WORDS, value);
    check(value == 0, $sformatf("WRITE_WORDS after reset %0d", value));
    wait_status(STATUS_INITIALIZED, 1, 30_000, "restart after the reset");

    // the rest of both streams carries no first word and is dropped
    wait_streams_pushed(4_000_000);
    repeat (2000) @(posedge sdram_clock);
    check(sdram.write_words == writes, $sformatf("%0d words of the cut streams written after the SDRAM reset",
          sdram.write_words - writes));
    read_register(LIVE_POINTER, value);
    check(value == LIVE_BASE, $sformatf("LIVE_POINTER %0d after the cut live stream", value));
    read_register(HISTORY_POINTER, value);
    check(value == 0, $sformatf("HISTORY_POINTER %0d after the cut history stream", value));
    read_register(SDRAM_STATUS, value);
    check(value[STATUS_LIVE_CUT] && value[STATUS_HISTORY_CUT],
          $sformatf("SDRAM_STATUS %h does not show the streams cut by the reset", value));
    check_stream("history written before the reset", 1, history, 0, history_before, 0);
    check(live_read_count == 0 && history_read_count == 0, "FIFOs empty after the cut streams");
    live.active = 0;
    history.active = 0;

    // the next capture starts cleanly
    sdram.erase();
    capture_case(capture + 1, 3000);
    read_register(SDRAM_STATUS, value);
    check(!value[STATUS_LIVE_CUT] && !value[STATUS_HISTORY_CUT],
          $sformatf("SDRAM_STATUS %h still shows a cut stream after a new capture", value));

    // two requested resets back to back, the second a few cycles after the first ends, as a second
    // RESET_CONTROL write that waits for the first one's hold gives them
    while (dut.refresh_due !== 1'b1)
      @(posedge sdram_clock);
    for (int again = 0; again < 2; again++) begin
      sdram_reset_n <= 1'b0;
      repeat (RESET_CYCLES) @(posedge sdram_clock);
      sdram_reset_n <= 1'b1;
      repeat (6) @(posedge sdram_clock);
    end
    wait_status(STATUS_INITIALIZED, 1, 30_000, "restart after two resets");
    repeat (2000) @(posedge sdram_clock);
    $display("reset: longest refresh gap %0d cycles", refresh_gap_longest);
  endtask

  // history words whose both halves the SDRAM holds, counted from the start of the region
  task automatic read_register_backdoor_history(output longint words);
    words = 0;
    while (words < LANE_HISTORY && sdram.is_written(word_t'(2 * words + 1)))
      words++;
  endtask

  // Bridge reset during a block read, at every phase from a READ to its words: nothing of the cut read
  // may reach the FIFO after the reset, and the next read gets exactly its own words.
  task automatic bridge_reset_readout_case();
    logic [31:0] value;
    for (int phase = 0; phase < 24; phase++) begin
      longint reads;
      readout(24'(200_000 + 8_192 * phase + phase), 8_000);
      repeat (400) @(posedge sdram_clock);
      reads = sdram.read_commands;
      while (sdram.read_commands == reads)
        @(posedge sdram_clock);
      repeat (phase % 16) @(posedge sdram_clock);
      #(0.37 * (phase / 16 + 1));
      bridge_reset_n = 1'b0;
      expected_address.delete();
      repeat (1 + phase % 3) @(posedge bridge_clock);
      bridge_reset_n <= 1'b1;
      repeat (3_000) @(posedge sdram_clock);
      check(readout_unexpected == 0, $sformatf("phase %0d: %0d stale words after a bridge reset", phase,
            readout_unexpected));
      readout_unexpected = 0;
      read_register(SDRAM_STATUS, value);
      check(!value[STATUS_READOUT], $sformatf("phase %0d: readout still busy after a bridge reset", phase));
      readout(24'(900_000 + 37 * phase), 40);
      wait_readout($sformatf("block read after a bridge reset at phase %0d", phase), 20_000);
    end
  endtask

  // WRITE_HOLD with the FIFOs full: register and block reads still complete, and the held cycles do not
  // count as write cycles
  task automatic hold_read_case(int capture);
    logic [31:0] value;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    write_register(WRITE_HOLD, 1);
    @(posedge core_clock);
    live = new_stream(capture, 2000, 1, 0);
    history = new_stream(capture, 1000, 1, 0);
    repeat (3000) @(posedge core_clock);
    check(live_write_free == 0 && history_write_free == 0, "FIFOs not full under WRITE_HOLD");
    read_register(WRITE_CYCLES, cycles_before);
    write_register(READ_ADDRESS, 32'd1_000_003);
    read_register(READ_DATA, value);
    check(value === sdram.peek(1_000_003), $sformatf("READ_DATA under WRITE_HOLD: %h", value));
    if (failed != 0)
      return;
    readout(24'd1_000_100, 100);
    wait_readout("block read under WRITE_HOLD", 20_000);
    repeat (2000) @(posedge sdram_clock);
    read_register(WRITE_CYCLES, cycles_after);
    check(cycles_after == cycles_before, $sformatf("WRITE_CYCLES went from %0d to %0d under WRITE_HOLD",
          cycles_before, cycles_after));
    write_register(WRITE_HOLD, 0);
    wait_streams_pushed(1_000_000);
    wait_status(STATUS_LIVE_LAST, 1, 400_000, "live last word after the hold");
    wait_status(STATUS_HISTORY, 1, 400_000, "history after the hold");
    check_stream("live after the hold", 0, live, 0, 2000, 1);
    check_stream("history after the hold", 1, history, 0, 1000, 0);
    live.active = 0;
    history.active = 0;
  endtask

  // A long block read while the USB side stops reading: the FIFO fills to within 9 words of full, never
  // completely, and no word is lost
  task automatic stalled_readout_case(int unsigned start);
    readout_refused = 0;
    pop_stop = 1;
    readout(24'(start), 20_000);
    repeat (30_000) @(posedge sdram_clock);
    check(readout_read_count >= 503 && readout_read_count <= 511,
          $sformatf("readout FIFO holds %0d words with the reader stalled, from %0d", readout_read_count, start));
    for (int stall = 0; stall < 6; stall++) begin
      pop_stop = 0;
      repeat (700 + 311 * stall) @(posedge bridge_clock);
      pop_stop = 1;
      repeat (2_000) @(posedge sdram_clock);
    end
    pop_stop = 0;
    wait_readout("block read with the reader stalled");
    check(readout_refused == 0, $sformatf("%0d readout words offered to a full FIFO", readout_refused));
  endtask

  // Reads from every start offset around a group, a page end, a bank and a row boundary and the end of
  // the part, and streams written in partial bursts from odd offsets
  task automatic unaligned_case(int capture);
    int unsigned boundaries [5] = '{32'h000108, 32'h000200, 32'h000600, 32'h000800, 32'h1000000};
    int counts [6] = '{1, 2, 7, 8, 9, 17};
    logic [31:0] value;
    int sizes [10] = '{1, 2, 3, 5, 7, 4, 6, 9, 11, 13};
    longint total;
    int chunk;
    foreach (boundaries[index])
      for (int back = 0; back < 10; back++)
        foreach (counts[which]) begin
          readout(24'(boundaries[index] - back), counts[which]);
          wait_readout($sformatf("block read of %0d from %h", counts[which], 24'(boundaries[index] - back)),
                       20_000);
        end
    foreach (boundaries[index]) begin
      write_register(READ_ADDRESS, (boundaries[index] - 3) & 32'hFF_FFFF);
      for (int step = 0; step < 6; step++) begin
        int unsigned address;
        address = (boundaries[index] - 3 + step) & 32'hFF_FFFF;
        read_register(READ_DATA, value);
        check(value === sdram.peek(address), $sformatf("READ_DATA at %h: %h, SDRAM holds %h", address, value,
              sdram.peek(address)));
      end
    end

    // partial bursts: chunks of the stream arrive with gaps longer than the 64-cycle wait
    total = 300;
    sdram.erase();
    @(posedge core_clock);
    live = new_stream(capture, total, 1, 0);
    history = new_stream(capture, total, 1, 0);
    chunk = 0;
    while (live.pushed < total) begin
      longint chunk_end;
      chunk_end = live.pushed + sizes[chunk % 10];
      if (chunk_end > total)
        chunk_end = total;
      live.active = 1;
      history.active = 1;
      while (live.pushed < chunk_end)
        @(posedge core_clock);
      live.active = 0;
      history.active = 0;
      repeat (150) @(posedge sdram_clock);
      chunk++;
    end
    live.active = 1;
    history.active = 1;
    wait_streams_pushed(100_000);
    wait_status(STATUS_LIVE_LAST, 1, 100_000, "live stream in partial bursts");
    wait_status(STATUS_HISTORY, 1, 100_000, "history stream in partial bursts");
    check_stream("live in partial bursts", 0, live, 0, total, 1);
    check_stream("history in partial bursts", 1, history, 0, history.pushed, 0);
    check_unwritten("live in partial bursts", LIVE_BASE + 2 * total, 64);
    check_unwritten("history in partial bursts", 2 * history.pushed, 64);
    live.active = 0;
    history.active = 0;
  endtask

  // Refresh against the longest jobs: a readout burst in bank 0 row 0 is chosen just before a refresh
  // becomes due, and a live burst to row 72 of the same bank follows it, so the write waits for the bus
  // turnaround and needs a PRECHARGE and an ACTIVE before the refresh can start.
  task automatic refresh_stack_case(int capture);
    int interval;
    interval = dut.REFRESH_INTERVAL;
    refresh_gap_longest = 0;
    for (int lead = 0; lead < 32; lead++)
      for (int push = 0; push < 12; push += 3) begin
        while (int'(dut.refresh_timer) != interval - 1 - lead)
          @(posedge sdram_clock);
        readout(24'(8 * (lead % 4)), 8);
        repeat (push) @(posedge sdram_clock);
        @(posedge core_clock);
        live = new_stream(capture, 4, 1, 0);
        wait_readout($sformatf("readout before a refresh, lead %0d", lead), 20_000);
        wait_streams_pushed(10_000);
        repeat (100) @(posedge sdram_clock);
        live.active = 0;
      end
    $display("refresh against the longest jobs: longest gap %0d cycles", refresh_gap_longest);
    check(refresh_gap_longest <= 781, $sformatf("refresh gap of %0d cycles", refresh_gap_longest));
  endtask

  // Whole-part fill, outside CI. Both streams run at full rate. In stop mode each stream brings more words
  // than its region holds, and the rest must be dropped, so every word of the part is written exactly once.
  // At the capture rate the live stream comes at the lane-mode rate of three or four lanes (slot_bits 201
  // or 268), must never wait, and only it runs beyond its region.
  localparam longint FILL_EXTRA = 5_003;

  task automatic fill_case(bit wrap, int slot_bits = 0);
    logic [31:0] value;
    logic [31:0] words_register;
    logic [31:0] cycles_register;
    longint live_total;
    longint history_total;
    longint writes_before;
    longint writes_expected;
    longint edges_before;
    realtime start_time;
    realtime end_time;
    string mode;
    bit capture_rate;

    capture_rate = slot_bits != 0;
    mode = wrap ? "wrap" : slot_bits == 268 ? "stop at the four-lane capture rate" :
           capture_rate ? "stop at the capture rate" : "stop";
    live_total = wrap ? longint'(LIVE_WORDS / 2) + 1_000_003 : longint'(LIVE_WORDS / 2) + FILL_EXTRA;
    history_total = wrap || capture_rate ? longint'(HISTORY_WORDS / 2) : longint'(HISTORY_WORDS / 2) + FILL_EXTRA;
    writes_before = sdram.write_words;
    edges_before = sdram.edges;
    start_time = $realtime;
    @(posedge core_clock);
    history = new_stream(1, history_total, 1, 0);
    live = new_stream(1, live_total, !capture_rate, wrap);
    if (capture_rate)
      live.slot_bits = slot_bits;
    wait_streams_pushed(longint'(60_000_000));
    wait_status(STATUS_LIVE_LAST, 1, 1_000_000, "live last word written");
    wait_status(STATUS_HISTORY, 1, 1_000_000, "history written");
    end_time = $realtime;
    read_register(WRITE_WORDS, words_register);
    read_register(WRITE_CYCLES, cycles_register);
    read_register(SDRAM_STATUS, value);
    if (wrap)
      check(value[STATUS_WRAPPED] && !value[STATUS_LIVE_FULL], $sformatf("SDRAM_STATUS after wrapping %h", value));
    else
      check(value[STATUS_LIVE_FULL] && !value[STATUS_WRAPPED], $sformatf("SDRAM_STATUS after filling %h", value));

    // Pointers: behind the newest word in wrap mode, 0x1000000 for a full region in stop mode
    read_register(LIVE_POINTER, value);
    if (wrap)
      check(value == LIVE_BASE + word_t'((2 * live_total) % LIVE_WORDS),
            $sformatf("LIVE_POINTER %0d after wrapping, expected %0d", value,
                      LIVE_BASE + word_t'((2 * live_total) % LIVE_WORDS)));
    else
      check(value == 32'h0100_0000, $sformatf("LIVE_POINTER %h for a full region, expected 1000000", value));
    read_register(HISTORY_POINTER, value);
    check(value == HISTORY_WORDS, $sformatf("HISTORY_POINTER %0d for a full history region", value));

    check_stream("history", 1, history, 0, HISTORY_WORDS / 2, 0);
    if (wrap)
      check_stream("live, newest region", 0, live, live_total - LIVE_WORDS / 2, LIVE_WORDS / 2, 1);
    else
      check_stream("live", 0, live, 0, LIVE_WORDS / 2, 1);

    // Every address written, and the dropped words in stop mode written nowhere
    writes_expected = wrap ? 2 * live_total + HISTORY_WORDS : longint'(PART_WORDS);
    check(sdram.written_words() == PART_WORDS, $sformatf("fill %s: %0d of %0d words of the part written", mode,
          sdram.written_words(), PART_WORDS));
    check(sdram.write_words - writes_before == writes_expected,
          $sformatf("fill %s: the SDRAM saw %0d words written, expected %0d", mode, sdram.write_words - writes_before,
                    writes_expected));

    $display("fill %s: %0d words of 32 bits written in %0.3f ms, %0d of %0d addresses written", mode,
             sdram.write_words - writes_before, (end_time - start_time) / 1.0e6, sdram.written_words(), PART_WORDS);
    $display("fill %s: %0d live and %0d history words offered, %0d and %0d beyond their regions", mode,
             live_total, history_total, wrap ? live_total - LIVE_WORDS / 2 : FILL_EXTRA,
             history_total - HISTORY_WORDS / 2);
    $display("fill %s: WRITE_WORDS %0d WRITE_CYCLES %0d, efficiency %0.4f (registers)", mode,
             words_register, cycles_register, real'(words_register) / real'(cycles_register));
    $display("fill %s: %0d words in %0d SDRAM cycles, efficiency %0.4f (pins, all cycles of the fill)",
             mode, sdram.write_words - writes_before, sdram.edges - edges_before,
             real'(sdram.write_words - writes_before) / real'(sdram.edges - edges_before));
    $display("fill %s: %0d live and %0d history waits for a full FIFO", mode, live.waits, history.waits);
    if (capture_rate)
      check(live.waits == 0, $sformatf("fill %s: the live stream waited %0d times for its FIFO", mode, live.waits));
    live.active = 0;
    history.active = 0;
  endtask

  initial begin
    string fill;
    readout_read_enable = 0;
    live_write_enable = 0;
    history_write_enable = 0;
    repeat (10) @(posedge sdram_clock);
    base_reset_n <= 1;
    core_reset_n <= 1;
    bridge_reset_n <= 1;
    sdram_reset_n <= 1;
    repeat (2) @(posedge sdram_clock);
    initialize();

    if ($value$plusargs("fill=%s", fill)) begin
      pop_slow = 0;
      check(fill inside {"stop", "stop_capture", "stop_capture_four", "wrap"}, {"unknown fill run ", fill});
      fill_case(fill == "wrap", fill == "stop_capture" ? 201 : fill == "stop_capture_four" ? 268 : 0);
    end else if ($test$plusargs("reset")) begin
      reset_case(4);
    end else if ($test$plusargs("review")) begin
      // A case that fails ends the run, since later cases would only wait out its time-outs.
      bridge_reset_readout_case();
      if (failed == 0)
        hold_read_case(10);
      if (failed == 0)
        stalled_readout_case(2_000_005);
      if (failed == 0)
        stalled_readout_case(2_000_000);
      if (failed == 0)
        unaligned_case(11);
      if (failed == 0)
        refresh_stack_case(12);
    end else begin
      register_cases();
      capture_case(1, 12_000);
      counter_case(2, 2_001);
      hold_case(3);
    end

    repeat (100) @(posedge sdram_clock);
    check(readout_refused == 0, $sformatf("%0d readout words offered to a full FIFO", readout_refused));
    $display("longest refresh gap %0d cycles", refresh_gap_longest);
    check(sdram.finish() == 0, $sformatf("the SDRAM model saw %0d violations", sdram.errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1.0e9);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
