// Directed bench of the SDRAM controller with its three FIFOs and a behavioural SDRAM
`timescale 1ps/1ps

// The SDRAM sees the data bus as the controller's pin registers drive it. Another build of the I/O
// registers can name these flops differently. The tristate flops are high while the bus is released.
`ifndef SDRAM_BENCH_DQ_DRIVE
`define SDRAM_BENCH_DQ_DRIVE (|~dut.u_dq_pins.tristate)
`endif
`ifndef SDRAM_BENCH_DQ_DATA
`define SDRAM_BENCH_DQ_DATA dut.u_dq_pins.drive_data
`endif
module tb_sdram_controller;

  localparam int SDRAM_PERIOD  = 10_000;
  localparam int CORE_PERIOD   = 16_667;
  localparam int BRIDGE_PERIOD = 16_650;
  // The SDRAM sees its clock 9 ns after the controller's edge: 5 ns of PLL phase, 1.5 ns of clock route,
  // 2.2 ns of output buffer and 0.3 ns of board, as the SDRAM budget assumes.
  localparam int SDRAM_CLOCK_DELAY = 9_000;

  localparam int LIVE_BASE   = 147_456;
  localparam int HISTORY_END = 147_456;

  int passed = 0;
  int failed = 0;
  int case_errors = 0;

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      case_errors++;
      if (case_errors <= 20)
        $display("%0t ps FAIL: %s", $time, text);
    end
  endtask

  task automatic finish_case(input string name);
    int model_errors;
    model_errors = u_sdram.errors;
    if (case_errors == 0 && model_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d bench errors, %0d model errors)", name, case_errors, model_errors);
    end
    case_errors = 0;
    u_sdram.errors = 0;
  endtask

  // clocks
  logic sdram_clock = 1'b0;
  logic model_clock = 1'b0;
  logic core_clock = 1'b0;
  logic bridge_clock = 1'b0;

  initial forever #(SDRAM_PERIOD / 2) sdram_clock = !sdram_clock;
  initial begin
    #(SDRAM_CLOCK_DELAY);
    forever #(SDRAM_PERIOD / 2) model_clock = !model_clock;
  end
  initial forever #(CORE_PERIOD / 2) core_clock = !core_clock;
  initial forever #(BRIDGE_PERIOD / 2) bridge_clock = !bridge_clock;

  // resets, released on the second edge of each clock
  logic sdram_hold = 1'b1, core_hold = 1'b1, bridge_hold = 1'b1;
  logic [1:0] sdram_sync = '0, core_sync = '0, bridge_sync = '0;
  logic sdram_reset_n, core_reset_n, bridge_reset_n;

  always_ff @(posedge sdram_clock or posedge sdram_hold)
    if (sdram_hold) sdram_sync <= '0; else sdram_sync <= {sdram_sync[0], 1'b1};
  always_ff @(posedge core_clock or posedge core_hold)
    if (core_hold) core_sync <= '0; else core_sync <= {core_sync[0], 1'b1};
  always_ff @(posedge bridge_clock or posedge bridge_hold)
    if (bridge_hold) bridge_sync <= '0; else bridge_sync <= {bridge_sync[0], 1'b1};

  assign sdram_reset_n  = sdram_sync[1];
  assign core_reset_n   = core_sync[1];
  assign bridge_reset_n = bridge_sync[1];

  // board reset of the FIFO pointers, released with the first release of any domain
  logic base_reset_n = 1'b0;

  always @(posedge sdram_reset_n or posedge core_reset_n or posedge bridge_reset_n)
    base_reset_n <= 1'b1;

  // FIFOs and controller
  logic        live_write_enable = 1'b0, history_write_enable = 1'b0;
  logic [71:0] live_write_data = '0, history_write_data = '0;
  logic [9:0]  live_write_free, history_write_free;
  logic        live_read_enable, history_read_enable;
  logic [71:0] live_read_data, history_read_data;
  logic        live_read_valid, history_read_valid;
  logic [9:0]  live_read_count, history_read_count;
  logic        readout_write_enable;
  logic [35:0] readout_write_data;
  logic [9:0]  readout_write_free;
  logic        readout_read_enable = 1'b0;
  logic [35:0] readout_read_data;
  logic        readout_read_valid;
  logic [9:0]  readout_read_count;

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .SEPARATE_RESETS(1'b1)) u_live_fifo (
    .write_clock (core_clock), .write_base_reset_n (base_reset_n), .write_reset_n (core_reset_n), .write_enable (live_write_enable),
    .write_data (live_write_data), .write_free (live_write_free),
    .read_clock (sdram_clock), .read_base_reset_n (base_reset_n), .read_reset_n (sdram_reset_n), .read_enable (live_read_enable),
    .read_data (live_read_data), .read_valid (live_read_valid), .read_count (live_read_count));

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .SEPARATE_RESETS(1'b1)) u_history_fifo (
    .write_clock (core_clock), .write_base_reset_n (base_reset_n), .write_reset_n (core_reset_n), .write_enable (history_write_enable),
    .write_data (history_write_data), .write_free (history_write_free),
    .read_clock (sdram_clock), .read_base_reset_n (base_reset_n), .read_reset_n (sdram_reset_n), .read_enable (history_read_enable),
    .read_data (history_read_data), .read_valid (history_read_valid), .read_count (history_read_count));

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_readout_fifo (
    .write_clock (sdram_clock), .write_base_reset_n (base_reset_n), .write_reset_n (sdram_reset_n), .write_enable (readout_write_enable),
    .write_data (readout_write_data), .write_free (readout_write_free),
    .read_clock (bridge_clock), .read_base_reset_n (base_reset_n), .read_reset_n (bridge_reset_n), .read_enable (readout_read_enable),
    .read_data (readout_read_data), .read_valid (readout_read_valid), .read_count (readout_read_count));

  logic        register_request = 1'b0, register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_write_data = '0;
  logic        register_acknowledge, register_error;
  logic [31:0] register_read_data;
  logic        readout_start = 1'b0;
  logic [23:0] readout_address = '0;
  logic [16:0] readout_count = '0;

  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic [31:0] model_dq;
  logic        model_drive;

  sdram_controller dut (
    .clock (sdram_clock), .reset_n (sdram_reset_n),
    .register_request (register_request), .register_write (register_write),
    .register_address (register_address), .register_write_data (register_write_data),
    .register_acknowledge (register_acknowledge), .register_read_data (register_read_data),
    .register_error (register_error),
    .live_read_enable (live_read_enable), .live_read_data (live_read_data), .live_read_valid (live_read_valid),
    .live_read_count (live_read_count),
    .history_read_enable (history_read_enable), .history_read_data (history_read_data),
    .history_read_valid (history_read_valid), .history_read_count (history_read_count),
    .readout_start (readout_start), .readout_address (readout_address), .readout_count (readout_count),
    .readout_write_enable (readout_write_enable), .readout_write_data (readout_write_data),
    .readout_write_free (readout_write_free),
    .sdram_cke (sdram_cke), .sdram_cs_n (sdram_cs_n), .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n),
    .sdram_we_n (sdram_we_n), .sdram_ba (sdram_ba), .sdram_address (sdram_address), .sdram_dqm (sdram_dqm),
    .sdram_dq (sdram_dq));

  assign sdram_dq = model_drive ? model_dq : 32'bz;

  sdram_bench_model u_sdram (
    .clock (model_clock), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .address (sdram_address), .dqm (sdram_dqm),
    .dq_in (`SDRAM_BENCH_DQ_DATA), .dq_in_driven (`SDRAM_BENCH_DQ_DRIVE),
    .dq_out (model_dq), .dq_drive (model_drive));

  // The controller and the SDRAM must never drive the bus at once.
  int contention = 0;
  always @(sdram_clock or model_drive or `SDRAM_BENCH_DQ_DRIVE)
    if (model_drive && `SDRAM_BENCH_DQ_DRIVE === 1'b1 && sdram_reset_n) begin
      contention++;
      if (contention <= 5)
        $display("%0t ps FAIL: bus driven by both ends", $time);
    end

  // register access in the SDRAM domain
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge sdram_clock);
    register_request    <= 1'b1;
    register_write      <= write;
    register_address    <= address;
    register_write_data <= data;
    @(posedge sdram_clock);
    register_request <= 1'b0;
    waited = 0;
    while (register_acknowledge !== 1'b1 && waited < 200_000) begin
      @(posedge sdram_clock);
      waited++;
    end
    check(waited < 200_000, $sformatf("no acknowledge for %h", address));
    read_data = register_read_data;
    error     = register_error;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    register_access(1'b0, address, 32'h0, value, error);
    check(!error, $sformatf("read of %h answered an error", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    register_access(1'b1, address, value, ignored, error);
    check(!error, $sformatf("write of %h answered an error", address));
  endtask

  // stream words
  function automatic logic [63:0] stream_word(input int stream, input int run, input int index);
    logic [31:0] low;
    low = {4'(stream), 4'(run), 24'(index)};
    return {low ^ 32'hA5C3_0F69 ^ (32'(index) * 32'h9E37_79B9), low};
  endfunction

  int live_dropped = 0;

  // Pushes count words on the core clock at rate_bits per core cycle (512 is one word a cycle). The live stream
  // at the three-lane rate of 201 bits per 8 core cycles drops a word that finds its FIFO full, as trace capture
  // does; otherwise the push waits for room.
  task automatic push_stream(input int stream, input int run, input int count, input bit first, input bit last,
                             input bit wrap, input int rate_bits, input bit may_drop = 1'b0);
    int sent;
    int credit;
    sent = 0;
    credit = 0;
    while (sent < count) begin
      @(posedge core_clock);
      if (stream == 0) live_write_enable <= 1'b0; else history_write_enable <= 1'b0;
      if (credit < 512)
        credit += rate_bits;
      if (credit >= 512) begin
        logic [71:0] word;
        logic [9:0]  free;
        word = {5'd0, wrap && first && sent == 0, last && sent == count - 1, first && sent == 0,
                stream_word(stream, run, sent)};
        free = stream == 0 ? live_write_free : history_write_free;
        if (free != 0) begin
          if (stream == 0) begin
            live_write_enable <= 1'b1;
            live_write_data   <= word;
          end else begin
            history_write_enable <= 1'b1;
            history_write_data   <= word;
          end
          credit -= 512;
          sent++;
        end else if (may_drop) begin
          live_dropped++;
          credit -= 512;
          sent++;
        end
      end
    end
    @(posedge core_clock);
    if (stream == 0) live_write_enable <= 1'b0; else history_write_enable <= 1'b0;
  endtask

  // contents of a stream in the SDRAM, word k at base + 2k and base + 2k + 1
  task automatic check_stream(input int stream, input int run, input int count, input int base,
                              input int region_end, input int region_base, input string what);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < count; index++) begin
      logic [63:0] expected;
      int unsigned where;
      expected = stream_word(stream, run, index);
      where = base + 2 * index;
      if (where >= region_end)
        where = region_base + (where - region_end);
      if (u_sdram.read_word(where) !== expected[31:0] || u_sdram.read_word(where + 1) !== expected[63:32]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("  %s word %0d at %0d: %h%h, expected %h", what, index, where, u_sdram.read_word(where + 1),
                   u_sdram.read_word(where), expected);
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d words wrong in the SDRAM", what, mismatches, count));
  endtask

  task automatic wait_sdram(input int cycles);
    repeat (cycles) @(posedge sdram_clock);
  endtask

  task automatic wait_status(input int bit_index, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(16'h8001, status);
      tries++;
      if (!status[bit_index])
        wait_sdram(100);
    end while (!status[bit_index] && tries < limit);
    check(status[bit_index] === 1'b1, $sformatf("STATUS bit %0d never set: %s", bit_index, what));
  endtask

  task automatic wait_pointer(input logic [15:0] address, input int expected, input string what);
    logic [31:0] pointer;
    int tries;
    tries = 0;
    do begin
      read_register(address, pointer);
      tries++;
      if (pointer != expected)
        wait_sdram(100);
    end while (pointer != expected && tries < 1000);
    check(pointer == expected, $sformatf("pointer %h reads %0d, expected %0d: %s", address, pointer, expected, what));
  endtask

  task automatic reset_sdram_in_stream();
    logic [31:0] register_value;
    wait_sdram(1_000);
    sdram_hold = 1'b1;
    wait_sdram(20);
    sdram_hold = 1'b0;
    while (sdram_reset_n !== 1'b1)
      wait_sdram(1);
    wait_sdram(10);
    read_register(16'h8001, register_value);
    check(register_value[6:0] == 7'h0, $sformatf("STATUS %h right after an SDRAM reset", register_value));
    read_register(16'h8002, register_value);
    check(register_value == LIVE_BASE, $sformatf("LIVE_POINTER %0d right after an SDRAM reset", register_value));
  endtask

  // block readout into the bridge side
  task automatic block_read(input int address, input int count, output int mismatches, output int received);
    int waited;
    bit popping;
    @(posedge sdram_clock);
    readout_start   <= 1'b1;
    readout_address <= 24'(address);
    readout_count   <= 17'(count);
    @(posedge sdram_clock);
    readout_start <= 1'b0;
    mismatches = 0;
    received = 0;
    waited = 0;
    // The FIFO outputs are sampled and the pop decided at the falling edge, half a cycle from any change.
    popping = 1'b0;
    while (received < count && waited < 100_000) begin
      @(negedge bridge_clock);
      popping = readout_read_valid && !popping;
      readout_read_enable = popping;
      if (popping) begin
        int unsigned where;
        where = 32'(address + received) & 32'hFF_FFFF;
        if (readout_read_data !== {4'd0, u_sdram.read_word(where)}) begin
          mismatches++;
          if (mismatches <= 5)
            $display("  readout word %0d at %h: %h, expected %h", received, where, readout_read_data,
                     u_sdram.read_word(where));
        end
        received++;
        waited = 0;
        if (received == count) begin
          @(negedge bridge_clock);
          readout_read_enable = 1'b0;
        end
      end
      waited++;
    end
    readout_read_enable = 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] words_before;
  logic [31:0] cycles_before;
  bit          error;
  int          mismatches;
  int          received;

  task automatic run_power_up_and_registers();
    // power-up and registers
    read_register(16'h8000, value);
    check(value == 32'h5D7A_0001, $sformatf("SDRAM_ID %h", value));
    read_register(16'h8001, value);
    check(value[0] == 1'b0, "initialized before 200 us");
    wait_sdram(20_200);
    read_register(16'h8001, value);
    check(value == 32'h1, $sformatf("STATUS %h after power-up, expected 1", value));
    register_access(1'b0, 16'h800A, 0, value, error);
    check(error, "unmapped address 0x800A answered without error");
    register_access(1'b1, 16'h8000, 0, value, error);
    check(error, "write to SDRAM_ID answered without error");
    write_register(16'h8004, 32'hFF12_3456);
    read_register(16'h8004, value);
    check(value == 32'h0012_3456, $sformatf("READ_ADDRESS %h", value));
    read_register(16'h8002, value);
    check(value == LIVE_BASE, $sformatf("LIVE_POINTER %0d after reset", value));
    wait_sdram(3_000);
    read_register(16'h8008, value);
    check(value >= 3, $sformatf("REFRESH_COUNT %0d after 30 us", value));
    finish_case("power_up_and_registers");
  endtask

  task automatic run_history_drain();
    // history drain alone, lane-mode size
    fork
      push_stream(1, 1, 3216, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(3, 100, "history written");
    read_register(16'h8003, value);
    check(value == 2 * 3216, $sformatf("HISTORY_POINTER %0d, expected %0d", value, 2 * 3216));
    check_stream(1, 1, 3216, 0, HISTORY_END, 0, "history");
    read_register(16'h8006, words_before);
    read_register(16'h8007, cycles_before);
    $display("  history alone: WRITE_WORDS %0d, WRITE_CYCLES %0d", words_before, cycles_before);
    check(words_before == 2 * 3216, $sformatf("WRITE_WORDS %0d", words_before));
    finish_case("history_drain");
  endtask

  task automatic run_live_with_history();
    // three-lane live stream with the history drain beside it, wrap mode
    live_dropped = 0;
    fork
      push_stream(0, 2, 40_000, 1'b1, 1'b1, 1'b1, 201, 1'b1);
      push_stream(1, 2, 12_000, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(4, 100, "live last word written");
    wait_status(3, 100, "history written");
    check(live_dropped == 0, $sformatf("%0d live words dropped at 1.5075 Gb/s", live_dropped));
    check_stream(0, 2, 40_000, LIVE_BASE, 1 << 24, LIVE_BASE, "live");
    check_stream(1, 2, 12_000, 0, HISTORY_END, 0, "history");
    read_register(16'h8002, value);
    check(value == LIVE_BASE + 80_000, $sformatf("LIVE_POINTER %0d", value));
    read_register(16'h8006, words_before);
    read_register(16'h8007, cycles_before);
    $display("  live and history: WRITE_WORDS %0d, WRITE_CYCLES %0d", words_before, cycles_before);
    finish_case("live_with_history");
  endtask

  task automatic run_saturated_efficiency();
    // saturated live stream: the FIFO never runs below a burst, so the counters give the efficiency
    write_register(16'h8009, 32'h1);
    fork
      push_stream(0, 3, 500, 1'b1, 1'b0, 1'b0, 512);
    join
    write_register(16'h8009, 32'h0);
    fork
      push_stream(0, 3, 30_000, 1'b0, 1'b1, 1'b0, 512);
    join
    // the first 500 words were pushed as a stream of their own, so restart the count
    wait_status(4, 100, "saturated live last word");
    read_register(16'h8006, words_before);
    read_register(16'h8007, cycles_before);
    $display("  saturated live: WRITE_WORDS %0d, WRITE_CYCLES %0d, efficiency %0.4f", words_before,
             cycles_before, real'(words_before) / real'(cycles_before));
    check(real'(words_before) / real'(cycles_before) > 0.95, "saturated efficiency below 95%");
    finish_case("saturated_efficiency");
  endtask

  task automatic run_read_data_register();
    // register reads of SDRAM words
    write_register(16'h8004, LIVE_BASE + 7);
    for (int index = 0; index < 4; index++) begin
      read_register(16'h8005, value);
      check(value == u_sdram.read_word(LIVE_BASE + 7 + index),
            $sformatf("READ_DATA %0d: %h, expected %h", index, value, u_sdram.read_word(LIVE_BASE + 7 + index)));
    end
    read_register(16'h8004, value);
    check(value == LIVE_BASE + 11, $sformatf("READ_ADDRESS %0d after four reads", value));
    finish_case("read_data_register");
  endtask

  task automatic run_block_readout();
    // block readouts: unaligned start, odd length, and across the top of the address space
    block_read(LIVE_BASE - 13, 1_003, mismatches, received);
    check(received == 1_003 && mismatches == 0, $sformatf("block read: %0d words, %0d wrong", received, mismatches));
    block_read(24'hFF_FFFD, 6, mismatches, received);
    check(received == 6 && mismatches == 0, $sformatf("wrapping read: %0d words, %0d wrong", received, mismatches));
    read_register(16'h8001, value);
    check(value[6] == 1'b0, "readout still busy");
    finish_case("block_readout");
  endtask

  task automatic run_partial_bursts();
    // partial bursts: three words without a last word go out after the 64-cycle wait, then a last word alone
    fork
      push_stream(0, 4, 3, 1'b1, 1'b0, 1'b0, 512);
    join
    wait_sdram(200);
    read_register(16'h8002, value);
    check(value == LIVE_BASE + 6, $sformatf("LIVE_POINTER %0d after three words", value));
    fork
      push_stream(0, 4, 1, 1'b0, 1'b1, 1'b0, 512);
    join
    wait_status(4, 10, "live last word after a partial burst");
    read_register(16'h8002, value);
    check(value == LIVE_BASE + 8, $sformatf("LIVE_POINTER %0d after the last word", value));
    check_stream(0, 4, 3, LIVE_BASE, 1 << 24, LIVE_BASE, "partial");
    finish_case("partial_bursts");
  endtask

  task automatic run_first_word_inside_a_burst();
    // a new stream's first word arrives before the old stream ended: the burst stops in front of it
    fork
      push_stream(0, 5, 101, 1'b1, 1'b0, 1'b1, 512);
    join
    fork
      push_stream(0, 6, 40, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(4, 100, "last word of the second stream");
    check_stream(0, 6, 40, LIVE_BASE, 1 << 24, LIVE_BASE, "second stream");
    read_register(16'h8002, value);
    check(value == LIVE_BASE + 80, $sformatf("LIVE_POINTER %0d after the second stream", value));
    read_register(16'h8006, value);
    check(value == 80, $sformatf("WRITE_WORDS %0d counts more than the second stream", value));
    finish_case("first_word_inside_a_burst");
  endtask

  task automatic run_write_hold();
    // WRITE_HOLD keeps the words in the FIFO until it is released
    write_register(16'h8009, 32'h1);
    read_register(16'h8001, value);
    check(value[5] == 1'b1, "STATUS bit 5 not set by WRITE_HOLD");
    begin
      int writes_before;
      writes_before = u_sdram.writes;
      fork
        push_stream(0, 7, 200, 1'b1, 1'b1, 1'b0, 512);
      join
      wait_sdram(500);
      check(u_sdram.writes == writes_before, "WRITE while WRITE_HOLD is set");
    end
    write_register(16'h8009, 32'h0);
    wait_pointer(16'h8002, LIVE_BASE + 400, "held stream written after release");
    wait_status(4, 100, "held stream written after release");
    check_stream(0, 7, 200, LIVE_BASE, 1 << 24, LIVE_BASE, "held stream");
    finish_case("write_hold");
  endtask

  task automatic run_read_during_drain();
    // a register read of SDRAM while the history drain keeps writes due waits for the drain and then completes
    fork
      push_stream(1, 8, 6_000, 1'b1, 1'b1, 1'b0, 512);
      begin
        wait_sdram(300);
        write_register(16'h8004, 32'd100);
        read_register(16'h8005, value);
      end
    join
    wait_status(3, 100, "history after a read during the drain");
    check_stream(1, 8, 6_000, 0, HISTORY_END, 0, "history with a read");
    finish_case("read_during_drain");
  endtask

  task automatic run_bridge_reset_during_readout();
    // a bridge reset during a block read leaves nothing stale in the readout FIFO
    @(posedge sdram_clock);
    readout_start   <= 1'b1;
    readout_address <= 24'd0;
    readout_count   <= 17'd0;
    @(posedge sdram_clock);
    readout_start <= 1'b0;
    wait_sdram(200);
    bridge_hold = 1'b1;
    wait_sdram(30);
    bridge_hold = 1'b0;
    wait_sdram(2_000);
    check(readout_read_valid == 1'b0, "stale words in the readout FIFO after a bridge reset");
    read_register(16'h8001, value);
    check(value[6] == 1'b0, "readout still busy after a bridge reset");
    block_read(100, 300, mismatches, received);
    check(received == 300 && mismatches == 0, $sformatf("block read after the bridge reset: %0d words, %0d wrong",
                                                        received, mismatches));
    finish_case("bridge_reset_during_readout");
  endtask

  task automatic run_sdram_reset_mid_stream();
    // an SDRAM reset in mid-stream runs the power-up sequence again and the next stream starts cleanly
    // The rest of the interrupted stream has no first word and is dropped, which sets STATUS bit 7.
    fork
      push_stream(0, 9, 3_000, 1'b1, 1'b1, 1'b0, 512);
      reset_sdram_in_stream();
    join
    wait_sdram(1_000);
    read_register(16'h8001, value);
    check(value[0] == 1'b1 && value[7] == 1'b1, $sformatf("STATUS %h after the power-up sequence again", value));
    read_register(16'h8002, value);
    check(value == LIVE_BASE, $sformatf("LIVE_POINTER %0d after the cut stream", value));
    fork
      push_stream(0, 10, 2_000, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(4, 100, "stream after the SDRAM reset");
    check_stream(0, 10, 2_000, LIVE_BASE, 1 << 24, LIVE_BASE, "stream after the SDRAM reset");
    finish_case("sdram_reset_mid_stream");
  endtask

  task automatic run_core_reset_mid_stream();
    // a core reset in mid-stream resets the trace FIFOs, and the burst that meets it stops cleanly
    fork
      push_stream(1, 11, 3_000, 1'b1, 1'b1, 1'b0, 512);
      begin
        wait_sdram(1_500);
        core_hold = 1'b1;
        wait_sdram(20);
        core_hold = 1'b0;
      end
    join
    wait_sdram(100);
    fork
      push_stream(1, 12, 1_000, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(3, 100, "history after the core reset");
    check_stream(1, 12, 1_000, 0, HISTORY_END, 0, "history after the core reset");
    finish_case("core_reset_mid_stream");
  endtask

  task automatic run_history_region_full();
    // the history region holds 73,728 words; one more is dropped and the live region is untouched
    begin
      logic [31:0] live_word;
      live_word = u_sdram.read_word(LIVE_BASE);
      fork
        push_stream(1, 13, 73_729, 1'b1, 1'b1, 1'b0, 512);
      join
      wait_status(3, 1000, "history done after overflowing its region");
      read_register(16'h8003, value);
      check(value == HISTORY_END, $sformatf("HISTORY_POINTER %0d after an overflow", value));
      check(u_sdram.read_word(LIVE_BASE) == live_word, "history overflow reached the live region");
      check_stream(1, 13, 73_728, 0, HISTORY_END, 0, "full history");
    end
    finish_case("history_region_full");
  endtask

  task automatic run_live_region_full_stop();
    // stop mode: the live region fills, later words are dropped until the next first word
    fork
      push_stream(0, 14, (16_777_216 - LIVE_BASE) / 2 + 100, 1'b1, 1'b1, 1'b0, 512);
    join
    wait_status(1, 1000, "live region full");
    wait_status(4, 1000, "dropped last word of the full region");
    read_register(16'h8001, value);
    check(value[2] == 1'b0 && value[4] == 1'b1, $sformatf("STATUS %h after filling the region", value));
    read_register(16'h8002, value);
    check(value == 32'h0100_0000, $sformatf("LIVE_POINTER %h when full", value));
    check_stream(0, 14, 1_000, LIVE_BASE, 1 << 24, LIVE_BASE, "start of the full region");
    finish_case("live_region_full_stop");
  endtask

  task automatic run_live_region_wrap();
    // wrap mode: the stream goes on at the region's base
    fork
      push_stream(0, 15, (16_777_216 - LIVE_BASE) / 2 + 1_000, 1'b1, 1'b1, 1'b1, 512);
    join
    wait_status(4, 1000, "wrapped stream written");
    read_register(16'h8001, value);
    check(value[2] == 1'b1 && value[1] == 1'b0, $sformatf("STATUS %h after a wrap", value));
    read_register(16'h8002, value);
    check(value == LIVE_BASE + 2_000, $sformatf("LIVE_POINTER %0d after the wrap", value));
    for (int index = (16_777_216 - LIVE_BASE) / 2; index < (16_777_216 - LIVE_BASE) / 2 + 1_000; index++) begin
      logic [63:0] expected;
      expected = stream_word(0, 15, index);
      check({u_sdram.read_word(LIVE_BASE + 2 * (index - (16_777_216 - LIVE_BASE) / 2) + 1),
             u_sdram.read_word(LIVE_BASE + 2 * (index - (16_777_216 - LIVE_BASE) / 2))} == expected,
            $sformatf("wrapped word %0d", index));
    end
    finish_case("live_region_wrap");
  endtask

  initial begin
    $display("SDRAM controller bench");
    #(100_000);
    sdram_hold  = 1'b0;
    core_hold   = 1'b0;
    bridge_hold = 1'b0;
    wait (sdram_reset_n === 1'b1);
    wait_sdram(4);

    run_power_up_and_registers();
    run_history_drain();
    run_live_with_history();
    run_saturated_efficiency();
    run_read_data_register();
    run_block_readout();
    run_partial_bursts();
    run_first_word_inside_a_burst();
    run_write_hold();
    run_read_during_drain();
    run_bridge_reset_during_readout();
    run_sdram_reset_mid_stream();
    run_core_reset_mid_stream();
    run_history_region_full();
    if ($test$plusargs("long")) begin
      run_live_region_full_stop();
      run_live_region_wrap();
    end
    $display("refresh: %0d commands, longest gap %0d cycles", u_sdram.refreshes, u_sdram.longest_refresh_gap);
    $display("%0d passed, %0d failed", passed, failed + (contention != 0));
    $finish;
  end

endmodule
