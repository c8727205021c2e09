// USB register bridge, register crossings, aligner_regs and the SDRAM controller's register slave testbench

module tb_bridge;

  localparam int CORE_PERIOD  = 16650;
  localparam int SDRAM_PERIOD = 9990;

  localparam logic [31:0] ID        = 32'hB1D6_E001;
  localparam logic [31:0] SDRAM_ID  = 32'h5D7A_0001;
  localparam logic [31:0] BRIDGE_ID = 32'hB7D6_0001;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("[%0t] FAIL %s", $time, name);
    end
  endfunction

  // clocks
  logic usb_clock;
  logic core_clock = 1'b0;
  logic sdram_clock = 1'b0;

  always #(CORE_PERIOD / 2) core_clock = !core_clock;
  always #(SDRAM_PERIOD / 2) sdram_clock = !sdram_clock;

  // Domain resets as the clock and reset block makes them: asserted at once, held at least
  // 16 target cycles, released through two flops on the target clock.
  logic core_hold = 1'b0, sdram_hold = 1'b0, bridge_hold = 1'b0;
  bit   core_request_active = 1'b0, sdram_request_active = 1'b0, bridge_request_active = 1'b0;
  logic core_raw_n, sdram_raw_n, bridge_raw_n;
  logic [1:0] core_sync = 2'b11, sdram_sync = 2'b11, bridge_sync = 2'b11;
  logic core_reset_n, sdram_reset_n, bridge_reset_n;

  assign core_raw_n   = !core_hold && !core_request_active;
  assign sdram_raw_n  = !sdram_hold && !sdram_request_active;
  // A bridge reset comes three edges after the bridge is told to stop reading, as in the clock and reset
  // block. The board reset, here the power-on hold, resets the bridge at once.
  logic       bridge_base_reset_n = 1'b1;
  logic       bridge_coming;
  logic [2:0] bridge_hold_delay = '0;
  logic       bridge_quiet;

  assign bridge_coming = bridge_hold || bridge_request_active;
  assign bridge_quiet  = bridge_coming || |bridge_hold_delay;
  assign bridge_raw_n  = bridge_base_reset_n && !bridge_hold_delay[2];

  always_ff @(posedge usb_clock)
    bridge_hold_delay <= {bridge_hold_delay[1:0], bridge_coming};

  always_ff @(posedge core_clock or negedge core_raw_n)
    if (!core_raw_n) core_sync <= 2'b00; else core_sync <= {core_sync[0], 1'b1};
  always_ff @(posedge sdram_clock or negedge sdram_raw_n)
    if (!sdram_raw_n) sdram_sync <= 2'b00; else sdram_sync <= {sdram_sync[0], 1'b1};
  always_ff @(posedge usb_clock or negedge bridge_raw_n)
    if (!bridge_raw_n) bridge_sync <= 2'b00; else bridge_sync <= {bridge_sync[0], 1'b1};

  assign core_reset_n   = core_sync[1];
  assign sdram_reset_n  = sdram_sync[1];
  assign bridge_reset_n = bridge_sync[1];

  // USB chip and bridge
  logic [7:0] chip_data;
  logic       chip_driving;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0] usb_data;

  assign usb_data = chip_driving ? chip_data : 8'bz;

  usb_fifo_chip u_chip (
    .clock          (usb_clock),
    .data_to_fpga   (chip_data),
    .driving        (chip_driving),
    .data_from_fpga (usb_data),
    .fpga_driving   (u_bridge.bus_driven),
    .rxf_n          (usb_rxf_n),
    .txe_n          (usb_txe_n),
    .rd_n           (usb_rd_n),
    .wr_n           (usb_wr_n),
    .oe_n           (usb_oe_n),
    .siwu_n         (usb_siwu_n)
  );

  // Every byte the chip gives up must reach the command parser once and in order, across bridge resets
  // too.
  int parsed_bytes = 0, parse_errors = 0;

  always @(posedge usb_clock) begin
    if (bridge_reset_n && u_bridge.byte_taken) begin
      parsed_bytes++;
      if (u_chip.given.size() == 0) begin
        parse_errors++;
        $display("[%0t] parser took %02x, which the chip never gave", $time, u_bridge.byte_in);
      end else if (u_chip.given[0] != u_bridge.byte_in) begin
        parse_errors++;
        $display("[%0t] parser took %02x, the chip gave %02x", $time, u_bridge.byte_in, u_chip.given[0]);
        void'(u_chip.given.pop_front());
      end else
        void'(u_chip.given.pop_front());
    end
  end

  always @(negedge bridge_reset_n)
    u_chip.forget_refusal();

  logic        core_register_request, core_register_write;
  logic [15:0] core_register_address;
  logic [31:0] core_register_write_data, core_register_read_data;
  logic        core_register_acknowledge, core_register_error;
  logic        sdram_register_request, sdram_register_write;
  logic [15:0] sdram_register_address;
  logic [31:0] sdram_register_write_data, sdram_register_read_data;
  logic        sdram_register_acknowledge, sdram_register_error;
  logic        core_reset_request, sdram_reset_request;
  logic        readout_start;
  logic [23:0] readout_address;
  logic [16:0] readout_count;
  logic        readout_read_enable, readout_read_valid;
  logic [35:0] readout_read_data;

  usb_register_bridge u_bridge (
    .usb_clock                  (usb_clock),
    .bridge_reset_n             (bridge_reset_n),
    .bridge_base_reset_n        (bridge_base_reset_n),
    .bridge_quiet               (bridge_quiet),
    .usb_data                   (usb_data),
    .usb_rxf_n                  (usb_rxf_n),
    .usb_txe_n                  (usb_txe_n),
    .usb_rd_n                   (usb_rd_n),
    .usb_wr_n                   (usb_wr_n),
    .usb_oe_n                   (usb_oe_n),
    .usb_siwu_n                 (usb_siwu_n),
    .core_clock                 (core_clock),
    .core_reset_n               (core_reset_n),
    .core_register_request      (core_register_request),
    .core_register_write        (core_register_write),
    .core_register_address      (core_register_address),
    .core_register_write_data   (core_register_write_data),
    .core_register_acknowledge  (core_register_acknowledge),
    .core_register_read_data    (core_register_read_data),
    .core_register_error        (core_register_error),
    .core_register_refused      (1'b0),
    .sdram_clock                (sdram_clock),
    .sdram_reset_n              (sdram_reset_n),
    .sdram_register_request     (sdram_register_request),
    .sdram_register_write       (sdram_register_write),
    .sdram_register_address     (sdram_register_address),
    .sdram_register_write_data  (sdram_register_write_data),
    .sdram_register_acknowledge (sdram_register_acknowledge),
    .sdram_register_read_data   (sdram_register_read_data),
    .sdram_register_error       (sdram_register_error),
    .readout_start              (readout_start),
    .readout_address            (readout_address),
    .readout_count              (readout_count),
    .readout_read_enable        (readout_read_enable),
    .readout_read_data          (readout_read_data),
    .readout_read_valid         (readout_read_valid),
    .core_reset_request         (core_reset_request),
    .sdram_reset_request        (sdram_reset_request)
  );

  // readout FIFO and a behavioural SDRAM readout
  // The source reads in bursts of 8 words, each burst only once the FIFO shows room for 8, with a random
  // gap between bursts. An SDRAM reset ends its readout. A bridge reset does not reach it, so it goes on
  // writing the words of a cut read into the FIFO after the FIFO's own reset.
  logic        readout_write_enable = 1'b0;
  logic [35:0] readout_write_data = '0;
  logic [9:0]  readout_write_free;
  logic [9:0]  readout_read_count;

  // The readout FIFO has the shared reset, as in the top level, which leaves the base resets unused.
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_readout_fifo (
    .write_clock        (sdram_clock),
    .write_base_reset_n (1'b1),
    .write_reset_n      (sdram_reset_n),
    .write_enable       (readout_write_enable),
    .write_data         (readout_write_data),
    .write_free         (readout_write_free),
    .read_clock         (usb_clock),
    .read_base_reset_n  (1'b1),
    .read_reset_n       (bridge_reset_n),
    .read_enable        (readout_read_enable),
    .read_data          (readout_read_data),
    .read_valid         (readout_read_valid),
    .read_count         (readout_read_count)
  );

  // FIFO stand-in with separate resets
  // A small FIFO from the core into the SDRAM domain, as the trace FIFOs are built, checked on its own so
  // that the stand-in keeps the RTL's behaviour in that mode too. Its resets are its own, not the domains'.
  logic        separate_base_reset_n = 1'b0;
  logic        separate_write_reset_n = 1'b0, separate_read_reset_n = 1'b0;
  logic        separate_write_enable = 1'b0, separate_read_enable = 1'b0;
  logic [15:0] separate_write_data = '0;
  logic [15:0] separate_read_data;
  logic        separate_read_valid;
  logic [4:0]  separate_write_free, separate_read_count;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4), .SEPARATE_RESETS(1'b1)) u_separate_fifo (
    .write_clock        (core_clock),
    .write_base_reset_n (separate_base_reset_n),
    .write_reset_n      (separate_write_reset_n),
    .write_enable       (separate_write_enable),
    .write_data         (separate_write_data),
    .write_free         (separate_write_free),
    .read_clock         (sdram_clock),
    .read_base_reset_n  (separate_base_reset_n),
    .read_reset_n       (separate_read_reset_n),
    .read_enable        (separate_read_enable),
    .read_data          (separate_read_data),
    .read_valid         (separate_read_valid),
    .read_count         (separate_read_count)
  );

  function automatic logic [31:0] sdram_word(logic [23:0] address);
    return {~address[7:0] ^ address[23:16], address};
  endfunction

  bit          source_busy = 1'b0;
  logic [23:0] source_address;
  int          source_left = 0, source_burst = 0, source_gap = 0;
  int          source_gap_max = 3;
  int          source_starts = 0, source_starts_busy = 0, source_words = 0;
  logic [23:0] start_address_seen;
  logic [16:0] start_count_seen;

  always @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      source_busy          <= 1'b0;
      source_burst         <= 0;
      readout_write_enable <= 1'b0;
    end else begin
      readout_write_enable <= 1'b0;
      if (readout_start) begin
        source_starts++;
        if (source_busy) source_starts_busy++;
        start_address_seen <= readout_address;
        start_count_seen   <= readout_count;
        source_busy        <= 1'b1;
        source_address     <= readout_address;
        source_left        <= int'(readout_count);
        source_burst       <= 0;
        source_gap         <= 2;
      end else if (source_busy) begin
        if (source_burst != 0) begin
          readout_write_enable <= 1'b1;
          readout_write_data   <= {4'd0, sdram_word(source_address)};
          source_address       <= source_address + 24'd1;
          source_burst         <= source_burst - 1;
          source_left          <= source_left - 1;
          source_words++;
          if (source_left == 1)
            source_busy <= 1'b0;
        end else if (source_gap != 0)
          source_gap <= source_gap - 1;
        else if (readout_write_free >= 10'd8) begin
          source_burst <= source_left < 8 ? source_left : 8;
          source_gap   <= $urandom_range(source_gap_max);
        end
      end
    end
  end


  // SDRAM controller with its trace FIFOs empty and its pins open
  wire [31:0] sdram_dq;

  sdram_controller u_sdram_controller (
    .clock                (sdram_clock),
    .reset_n              (sdram_reset_n),
    .register_request     (sdram_register_request),
    .register_write       (sdram_register_write),
    .register_address     (sdram_register_address),
    .register_write_data  (sdram_register_write_data),
    .register_acknowledge (sdram_register_acknowledge),
    .register_read_data   (sdram_register_read_data),
    .register_error       (sdram_register_error),
    .live_read_enable     (),
    .live_read_data       (72'd0),
    .live_read_valid      (1'b0),
    .live_read_count      (10'd0),
    .history_read_enable  (),
    .history_read_data    (72'd0),
    .history_read_valid   (1'b0),
    .history_read_count   (10'd0),
    .readout_start        (1'b0),
    .readout_address      (24'd0),
    .readout_count        (17'd0),
    .readout_write_enable (),
    .readout_write_data   (),
    .readout_write_free   (10'd512),
    .sdram_cke            (),
    .sdram_cs_n           (),
    .sdram_ras_n          (),
    .sdram_cas_n          (),
    .sdram_we_n           (),
    .sdram_ba             (),
    .sdram_address        (),
    .sdram_dqm            (),
    .sdram_dq             (sdram_dq)
  );

  // core inputs of the bridge-side register block
  logic [15:0][1:0] lane_state = '0;
  logic [15:0]      lane_joined = '0;
  logic [15:0][4:0] lane_logical = '0;
  logic [15:0][2:0] lane_confirmed_width = '0;
  logic [2:0]       link_width = '0;
  logic             link_up = 1'b0;
  logic [1:0]       side_clock_running = '0;
  logic [9:0]       history_write_index = '0;

  logic [7:0][15:0] lane_events;
  logic [15:0][3:0] bip_bits;
  logic [4:0]       link_events;

  logic [9:0]    history_read_index;
  logic [1439:0] history_read_data;
  logic          history_freeze, bridge_reset_request;
  logic [1:0]    capture_reset_request;

  aligner_regs u_regs (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .register_request      (core_register_request),
    .register_write        (core_register_write),
    .register_address      (core_register_address),
    .register_write_data   (core_register_write_data),
    .register_acknowledge  (core_register_acknowledge),
    .register_read_data    (core_register_read_data),
    .register_error        (core_register_error),
    .lane_state            (lane_state),
    .lane_joined           (lane_joined),
    .lane_logical          (lane_logical),
    .lane_confirmed_width  (lane_confirmed_width),
    .event_sync_error      (lane_events[0]),
    .event_lock_loss       (lane_events[1]),
    .event_marker_checked  (lane_events[3]),
    .event_marker_error    (lane_events[4]),
    .event_seed_error      (lane_events[5]),
    .event_map_mismatch    (lane_events[6]),
    .event_missing         (lane_events[7]),
    .event_bip_bits        (bip_bits),
    .link_width            (link_width),
    .link_up               (link_up),
    .side_clock_running    (side_clock_running),
    .event_column          (link_events[0]),
    .event_skip_deleted    (link_events[1]),
    .event_skip_repeated   (link_events[2]),
    .event_width_change    (link_events[3]),
    .event_link_down       (link_events[4]),
    .history_read_index    (history_read_index),
    .history_read_data     (history_read_data),
    .history_write_index   (history_write_index),
    .history_freeze        (history_freeze),
    .bridge_reset_request  (bridge_reset_request),
    .capture_reset_request (capture_reset_request)
  );

  // history store, two cycles from index to data
  function automatic logic [31:0] history_word(logic [9:0] index, int word);
    logic [31:0] value;
    value = {index, 6'(word), 16'(index * 16'h9E37 + 16'(word) * 16'h0101)};
    return value;
  endfunction

  logic [9:0] history_index_delayed;

  always @(posedge core_clock) begin
    history_index_delayed <= history_read_index;
    for (int word = 0; word < 45; word++)
      history_read_data[32 * word +: 32] <= history_word(history_index_delayed, word);
  end

  // reset requests from the registers, held 16 cycles of the target clock
  always begin
    @(posedge usb_clock iff core_reset_request);
    core_request_active = 1'b1;
    repeat (16) @(posedge core_clock);
    core_request_active = 1'b0;
  end

  always begin
    @(posedge usb_clock iff sdram_reset_request);
    sdram_request_active = 1'b1;
    repeat (16) @(posedge sdram_clock);
    sdram_request_active = 1'b0;
  end

  always begin
    @(posedge core_clock iff bridge_reset_request);
    bridge_request_active = 1'b1;
    repeat (16) @(posedge usb_clock);
    bridge_request_active = 1'b0;
  end

  // Requests that reach a target after the bridge reset began and before the bridge has
  // resynchronized come from nowhere: the host sent no command for them.
  bit     bridge_recovering = 1'b0;
  longint bridge_reset_time = 0;
  longint core_edge_time = 0, sdram_edge_time = 0;
  int     stray_requests = 0;

  always @(negedge bridge_reset_n) begin
    bridge_recovering = 1'b1;
    bridge_reset_time = $time;
  end

  always @(posedge core_clock) begin
    if (core_register_request && bridge_recovering && core_edge_time > bridge_reset_time)
      stray_requests++;
    core_edge_time = $time;
  end

  always @(posedge sdram_clock) begin
    if (sdram_register_request && bridge_recovering && sdram_edge_time > bridge_reset_time)
      stray_requests++;
    sdram_edge_time = $time;
  end

  task automatic expect_resync(input string name);
    expect_status(8'hE5, name);
    check(stray_requests == 0, $sformatf("%s: %0d register requests without a command", name, stray_requests));
    bridge_recovering = 1'b0;
    stray_requests    = 0;
  endtask

  int capture_pulses [2] = '{0, 0};
  int bridge_pulses = 0;

  always @(posedge core_clock) begin
    if (capture_reset_request[0]) capture_pulses[0]++;
    if (capture_reset_request[1]) capture_pulses[1]++;
    if (bridge_reset_request) bridge_pulses++;
  end

  // counter events and their model
  bit              events_on = 1'b0;
  longint unsigned expected_counter [16][8];
  longint unsigned expected_link [5];
  int              last_event [16][8];
  int              core_cycle = 0;

  task automatic clear_model();
    for (int lane = 0; lane < 16; lane++)
      for (int kind = 0; kind < 8; kind++)
        expected_counter[lane][kind] = 0;
    for (int which = 0; which < 5; which++)
      expected_link[which] = 0;
  endtask

  // Draw one cycle of events within the lane rules: sync and seed errors every cycle,
  // lock loss, checked marker and marker error 80 cycles apart, map mismatch and missing
  // block on column slots only.
  task automatic draw_events(input int cycle, input int percent,
                             output logic [7:0][15:0] events, output logic [15:0][3:0] bits,
                             output logic [4:0] link, ref int last [16][8]);
    events = '0;
    bits   = '0;
    link   = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int kind = 0; kind < 8; kind++) begin
        bit allowed;
        case (kind)
          0, 5:    allowed = 1'b1;
          1, 3, 4: allowed = cycle - last[lane][kind] >= 80;
          6, 7:    allowed = cycle % 8 == 0;
          default: allowed = 1'b0;
        endcase
        if (allowed && $urandom_range(99) < percent) begin
          events[kind][lane] = 1'b1;
          last[lane][kind]   = cycle;
        end
      end
      if (events[3][lane])
        bits[lane] = 4'($urandom_range(8));
      else
        bits[lane] = 4'($urandom);
    end
    link[0] = cycle % 8 == 0;
    for (int which = 1; which < 5; which++)
      link[which] = $urandom_range(99) < percent / 4;
  endtask

  initial begin
    lane_events = '0;
    bip_bits    = '0;
    link_events = '0;
    for (int lane = 0; lane < 16; lane++)
      for (int kind = 0; kind < 8; kind++) begin
        last_event[lane][kind]  = -1000;
        direct_last[lane][kind] = -1000;
      end
    clear_model();
  end

  // Events seen at a core edge are counted by the model at that edge.
  always @(posedge core_clock) begin
    core_cycle++;
    if (core_reset_n) begin
      for (int lane = 0; lane < 16; lane++) begin
        for (int kind = 0; kind < 8; kind++) begin
          if (kind == 2)
            expected_counter[lane][kind] += lane_events[3][lane] ? 64'(bip_bits[lane]) : 0;
          else
            expected_counter[lane][kind] += 64'(lane_events[kind][lane]);
        end
      end
      for (int which = 0; which < 5; which++)
        expected_link[which] += 64'(link_events[which]);
    end
    #1;
    if (events_on)
      draw_events(core_cycle, 30, lane_events, bip_bits, link_events, last_event);
    else begin
      lane_events = '0;
      bip_bits    = '0;
      link_events = '0;
    end
  end


  // second register block driven directly at its port
  logic        direct_hold = 1'b0;
  logic [1:0]  direct_sync = 2'b11;
  initial #1 direct_hold = 1'b1;
  logic        direct_reset_n;
  logic        direct_request = 1'b0, direct_write = 1'b0;
  logic [15:0] direct_address = '0;
  logic [31:0] direct_write_data = '0;
  logic        direct_acknowledge, direct_error;
  logic [31:0] direct_read_data;
  logic [7:0][15:0] direct_events = '0;
  logic [15:0][3:0] direct_bits = '0;
  logic [4:0]       direct_link = '0;
  int               direct_last [16][8];
  logic [9:0]       direct_history_index;
  logic             direct_freeze, direct_bridge_request;
  logic [1:0]       direct_capture_request;

  always_ff @(posedge core_clock or posedge direct_hold)
    if (direct_hold) direct_sync <= 2'b00; else direct_sync <= {direct_sync[0], 1'b1};
  assign direct_reset_n = direct_sync[1];

  aligner_regs u_direct (
    .clock                 (core_clock),
    .reset_n               (direct_reset_n),
    .register_request      (direct_request),
    .register_write        (direct_write),
    .register_address      (direct_address),
    .register_write_data   (direct_write_data),
    .register_acknowledge  (direct_acknowledge),
    .register_read_data    (direct_read_data),
    .register_error        (direct_error),
    .lane_state            (lane_state),
    .lane_joined           (lane_joined),
    .lane_logical          (lane_logical),
    .lane_confirmed_width  (lane_confirmed_width),
    .event_sync_error      (direct_events[0]),
    .event_lock_loss       (direct_events[1]),
    .event_marker_checked  (direct_events[3]),
    .event_marker_error    (direct_events[4]),
    .event_seed_error      (direct_events[5]),
    .event_map_mismatch    (direct_events[6]),
    .event_missing         (direct_events[7]),
    .event_bip_bits        (direct_bits),
    .link_width            (link_width),
    .link_up               (link_up),
    .side_clock_running    (side_clock_running),
    .event_column          (direct_link[0]),
    .event_skip_deleted    (direct_link[1]),
    .event_skip_repeated   (direct_link[2]),
    .event_width_change    (direct_link[3]),
    .event_link_down       (direct_link[4]),
    .history_read_index    (direct_history_index),
    .history_read_data     (history_read_data),
    .history_write_index   (history_write_index),
    .history_freeze        (direct_freeze),
    .bridge_reset_request  (direct_bridge_request),
    .capture_reset_request (direct_capture_request)
  );

  // Cycle-exact run at the highest event rate the lane rules allow, with a register access
  // at every chance. A read returns every event up to its request cycle, a clear drops the
  // events of the cycle after its request, and the first cycle after a reset counts nothing.
  longint unsigned direct_model [16][8];
  longint unsigned direct_link_model [5];
  logic [31:0]     answer_expected;
  bit              answer_pending = 1'b0;
  bit              first_cycle_read = 1'b0;
  int              answer_due = 0;
  int              clear_at = -1;
  int              restart_at = -1;
  int              direct_cycle = 0;
  logic            reset_before = 1'b0;

  task automatic direct_run(input int cycles, input int percent, input bit with_resets);
    int               reset_left = 0;
    int               read_mismatch = 0, late = 0, reads = 0, clears = 0, resets = 0, first_cycle_reads = 0;
    logic             reset_sampled;
    logic [7:0][15:0] events_sampled;
    logic [15:0][3:0] bits_sampled;
    logic [4:0]       link_sampled;

    for (int step = 0; step < cycles; step++) begin
      int cycle;
      cycle = ++direct_cycle;
      events_sampled = direct_events;
      bits_sampled   = direct_bits;
      link_sampled   = direct_link;
      reset_sampled  = direct_reset_n;
      @(posedge core_clock);

      // model at this edge
      if (!reset_sampled || cycle == restart_at || cycle == clear_at) begin
        for (int lane = 0; lane < 16; lane++)
          for (int kind = 0; kind < 8; kind++)
           direct_model[lane][kind] = 0;
        for (int which = 0; which < 5; which++)
          direct_link_model[which] = 0;
      end else begin
        for (int lane = 0; lane < 16; lane++)
          for (int kind = 0; kind < 8; kind++)
           direct_model[lane][kind] += kind == 2 ? (events_sampled[3][lane] ? 64'(bits_sampled[lane]) : 0)
                                           : 64'(events_sampled[kind][lane]);
        for (int which = 0; which < 5; which++)
          direct_link_model[which] += 64'(link_sampled[which]);
      end

      // request taken at this edge
      if (direct_request && reset_sampled) begin
        answer_pending = 1'b1;
        answer_due     = cycle + 2;
        if (direct_write) begin
          answer_expected = 32'h0;
          clear_at        = cycle + 1;
        end else if (direct_address == 16'h0000)
          answer_expected = ID;
        else if (direct_address < 16'h0100)
          answer_expected = 32'(direct_link_model[int'(direct_address) - 3]);
        else
          answer_expected = 32'(direct_model[direct_address[7:4]][direct_address[2:0]]);
      end

      #1;
      if (direct_reset_n && !reset_before)
        restart_at = cycle + 1;

      // answer
      if (direct_acknowledge) begin
        if (!answer_pending || cycle != answer_due)
          late++;
        else if (direct_error || direct_read_data != answer_expected) begin
          read_mismatch++;
          if (read_mismatch < 5)
            $display("[%0t] direct read %04x: %08x, expected %08x", $time, direct_address,
                     direct_read_data, answer_expected);
        end else if (first_cycle_read)
          first_cycle_reads++;
        answer_pending   = 1'b0;
        first_cycle_read = 1'b0;
        reads++;
      end
      if (answer_pending && cycle > answer_due)
        late++;

      // resets in mid-traffic
      if (with_resets && reset_left == 0 && direct_reset_n && reset_before && !first_cycle_read
          && step < cycles - 100 && $urandom_range(999) < 2) begin
        direct_hold    = 1'b1;
        reset_left     = 3 + $urandom_range(20);
        answer_pending = 1'b0;
        resets++;
      end
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          direct_hold = 1'b0;
      end

      // next request
      direct_request = 1'b0;
      if (direct_reset_n && !reset_before && !direct_hold) begin
        direct_request   = 1'b1;
        direct_write     = 1'b0;
        direct_address   = 16'h0000;
        first_cycle_read = 1'b1;
      end else if (direct_reset_n && !direct_hold && !answer_pending) begin
        direct_request = 1'b1;
        direct_write   = 1'b0;
        case ($urandom_range(19))
          0: direct_address = 16'h0000;
          1: direct_address = 16'h0003 + 16'($urandom_range(4));
          2: begin
            direct_write      = 1'b1;
            direct_address    = 16'h0002;
            direct_write_data = 32'h1;
            clears++;
          end
          default: direct_address = 16'h0100 + 16'(16 * $urandom_range(15) + $urandom_range(7));
        endcase
      end
      reset_before = direct_reset_n;

      // next events
      draw_events(core_cycle, percent, direct_events, direct_bits, direct_link, direct_last);
    end

    check(read_mismatch == 0, $sformatf("direct port: %0d of %0d answers wrong", read_mismatch, reads));
    check(late == 0, $sformatf("direct port: %0d answers missing, stray or late", late));
    check(reads > cycles / 4, $sformatf("direct port: %0d answers in %0d cycles", reads, cycles));
    check(clears > 0, "direct port: clears issued");
    if (with_resets) begin
      check(resets > 3, $sformatf("direct port: %0d resets in mid-traffic", resets));
      check(first_cycle_reads == resets, $sformatf("direct port: ID read in the first cycle after %0d of %0d resets",
                                                    first_cycle_reads, resets));
    end
  endtask

  // host side
  task automatic send(input byte unsigned bytes []);
    foreach (bytes[i])
      u_chip.host_to_fpga.push_back(bytes[i]);
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] data);
    send('{8'h57, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
  endtask

  task automatic send_read(input logic [15:0] address);
    send('{8'h52, address[15:8], address[7:0]});
  endtask

  task automatic send_sync();
    send('{8'h53, 8'h59, 8'h4E, 8'h43});
  endtask

  task automatic receive(output int value, input int timeout_cycles = 2000);
    value = -1;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      if (u_chip.fpga_to_host.size() != 0) begin
        value = int'(u_chip.fpga_to_host.pop_front());
        return;
      end
      @(posedge usb_clock);
    end
  endtask

  task automatic expect_status(input logic [7:0] status, input string name);
    int value;
    receive(value);
    check(value == int'(status), $sformatf("%s: status %02x, expected %02x", name, value, status));
  endtask

  task automatic expect_read(input logic [7:0] status, input logic [31:0] data, input string name);
    int value;
    logic [31:0] word;
    bit complete = 1'b1;
    expect_status(status, name);
    word = '0;
    for (int i = 0; i < 4; i++) begin
      receive(value);
      if (value < 0) complete = 1'b0;
      word = {word[23:0], 8'(value)};
    end
    check(complete && word == data, $sformatf("%s: data %08x, expected %08x", name, word, data));
  endtask

  // a read whose outcome is either a good answer or 0x01
  task automatic expect_read_or_reset(input logic [31:0] data, input string name, output int status);
    int value;
    logic [31:0] word;
    receive(status);
    word = '0;
    for (int i = 0; i < 4; i++) begin
      receive(value);
      word = {word[23:0], 8'(value)};
    end
    check(status == 0 && word == data || status == 1 && word == 0,
          $sformatf("%s: status %02x data %08x, expected 00 %08x or 01 00000000", name, status, word, data));
  endtask

  task automatic expect_silence(input int cycles, input string name);
    repeat (cycles) @(posedge usb_clock);
    check(u_chip.fpga_to_host.size() == 0, $sformatf("%s: %0d unexpected bytes", name, u_chip.fpga_to_host.size()));
    u_chip.fpga_to_host.delete();
  endtask

  task automatic wait_input_empty();
    while (u_chip.host_to_fpga.size() != 0)
      @(posedge usb_clock);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clock);
  endtask

  longint core_release_time = 0, sdram_release_time = 0;

  always @(posedge core_reset_n) core_release_time = $time;
  always @(posedge sdram_reset_n) sdram_release_time = $time;

  // Hold the command's last byte in the chip and let it go so that the bridge takes it at
  // the first bridge edge after the target reset ends.
  task automatic read_at_release(input logic [15:0] address, input int domain, input int delay = 0);
    longint release_time;
    int     period;
    period = domain == 0 ? CORE_PERIOD : SDRAM_PERIOD;
    send('{8'h52, address[15:8]});
    wait_input_empty();
    u_chip.rx_gate = 1'b0;
    send('{address[7:0]});
    repeat (4) @(posedge usb_clock);
    if (domain == 0) @(posedge core_clock); else @(posedge sdram_clock);
    release_time = $time + 2 * period;
    #100;
    if (domain == 0) core_hold = 1'b0; else sdram_hold = 1'b0;
    forever begin
      @(posedge usb_clock);
      if ($time < release_time && $time + 16666 > release_time) break;
    end
    repeat (delay) @(posedge usb_clock);
    u_chip.rx_gate = 1'b1;
    if (domain == 0) wait (core_reset_n); else wait (sdram_reset_n);
    #1;
    check((domain == 0 ? core_release_time : sdram_release_time) == release_time,
          $sformatf("target reset ends at %0d, expected %0d", domain == 0 ? core_release_time : sdram_release_time,
                    release_time));
    wait_input_empty();
    check(u_chip.last_read_time > release_time + delay * 16666
          && u_chip.last_read_time - release_time < (delay + 1) * 16666,
          $sformatf("last command byte taken %0d ps after the reset ends", u_chip.last_read_time - release_time));
  endtask

  // Find the first bridge edge after the end of a target reset at which a read is answered.
  task automatic ready_window(input int domain);
    string name = domain == 0 ? "core" : "sdram";
    int first_answered = -1;
    bit monotonic = 1'b1;
    for (int delay = 0; delay < 8; delay++) begin
      int status, value;
      if (domain == 0) core_hold = 1'b1; else sdram_hold = 1'b1;
      repeat (20) @(posedge usb_clock);
      read_at_release(domain == 0 ? 16'h0000 : 16'h8000, domain, delay);
      receive(status);
      repeat (4) receive(value);
      if (u_chip.fpga_to_host.size() != 0 || status != 0 && status != 1) monotonic = 1'b0;
      u_chip.fpga_to_host.delete();
      if (status == 0 && first_answered < 0) first_answered = delay;
      if (status != 0 && first_answered >= 0) monotonic = 1'b0;
    end
    $display("%s read first answered when taken at bridge edge %0d after the reset ends", name, first_answered + 1);
    check(monotonic && first_answered + 1 == 3,
          $sformatf("%s read first answered when its last byte is taken at bridge edge 3 after the reset ends", name));
  endtask

  // Queue a batch of random commands at once and check every answer byte in order.
  task automatic command_batch(input int count, input string name);
    byte unsigned expected [$];
    int differ = 0, missing = 0;
    logic [9:0] batch_index;
    batch_index = 10'($urandom);
    send_write(16'h0020, 32'(batch_index));
    expected.push_back(8'h00);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      logic [31:0] answer;
      bit          answered;
      int          word;
      value    = $urandom;
      answer   = '0;
      answered = 1'b1;
      case ($urandom_range(8))
        0: begin
          send_write(16'h0020, value);
          expected.push_back(8'h00);
          batch_index = value[9:0];
          send_read(16'h0020);
          answer = 32'(batch_index);
        end
        1: begin
          word = $urandom_range(44);
          send_read(16'h0400 + 16'(word));
          answer = history_word(batch_index, word);
        end
        2: begin
          send_read(16'h8000);
          answer = SDRAM_ID;
        end
        3: begin
          send_read(16'hC000);
          answer = BRIDGE_ID;
        end
        4: begin
          send_read(16'h0009);
          expected.push_back(8'h02);
          for (int b = 0; b < 4; b++) expected.push_back(8'h00);
          answered = 1'b0;
        end
        5: begin
          send_write(16'h0000, value);
          expected.push_back(8'h02);
          answered = 1'b0;
        end
        6: begin
          send('{8'h41});
          expected.push_back(8'h03);
          answered = 1'b0;
        end
        7: begin
          send('{8'h53, 8'h59, 8'h52, 8'h00, 8'h00});
          expected.push_back(8'h03);
          answer = ID;
        end
        default: begin
          send_sync();
          expected.push_back(8'hE0);
          answered = 1'b0;
        end
      endcase
      if (answered) begin
        expected.push_back(8'h00);
        for (int b = 3; b >= 0; b--) expected.push_back(8'(answer >> (8 * b)));
      end
    end
    foreach (expected[i]) begin
      int value;
      receive(value, 20000);
      if (value < 0) begin
        missing = expected.size() - i;
        break;
      end
      if (value != int'(expected[i])) begin
        if (differ < 4)
          $display("[%0t] %s: answer byte %0d is %02x, expected %02x", $time, name, i, value, expected[i]);
        differ++;
      end
    end
    check(differ == 0 && missing == 0, $sformatf("%s: %0d of %0d answer bytes differ, %0d missing", name, differ,
                                                 expected.size(), missing));
    expect_silence(100, $sformatf("%s: nothing extra", name));
    check(u_chip.host_to_fpga.size() == 0 && u_chip.given.size() == 0,
          $sformatf("%s: %0d bytes left in the chip, %0d given and not parsed", name, u_chip.host_to_fpga.size(),
                    u_chip.given.size()));
  endtask

  task automatic pin_pattern(input string name, input int rx_percent, input int rx_change, input int rx_period,
                             input logic [31:0] rx_mask, input int tx_percent, input int tx_change,
                             input int tx_period, input logic [31:0] tx_mask);
    u_chip.rx_stall_percent  = rx_percent;
    u_chip.rx_change_percent = rx_change;
    u_chip.rx_period         = rx_period;
    u_chip.rx_mask           = rx_mask;
    u_chip.tx_stall_percent  = tx_percent;
    u_chip.tx_change_percent = tx_change;
    u_chip.tx_period         = tx_period;
    u_chip.tx_mask           = tx_mask;
    command_batch(40, name);
  endtask

  // RXF# and TXE# patterns that change every cycle or at the edges where RD# and WR# change.
  // Every fixed TXE# pattern is high for two edges or more at a time, as the chip is. The chip model
  // holds a random TXE# stall for a second edge by itself.
  task automatic pin_patterns();
    int taken_at_stop, refused, rx_change_stalls, tx_change_stalls;
    taken_at_stop    = u_chip.rx_taken_at_stop;
    refused          = u_chip.tx_refused;
    rx_change_stalls = u_chip.rx_change_stalls;
    tx_change_stalls = u_chip.tx_change_stalls;

    pin_pattern("random 10%",                 10, 10, 0, 0,          10, 10, 0, 0);
    pin_pattern("random 50%",                 50, 50, 0, 0,          50, 50, 0, 0);
    pin_pattern("random 85%",                 85, 85, 0, 0,          85, 85, 0, 0);
    pin_pattern("stall where RD# or WR# changed", 0, 100, 0, 0,       0, 75, 0, 0);
    pin_pattern("stall except where RD# changed", 90, 0, 0, 0,       30, 0, 0, 0);
    pin_pattern("random, stall at changes",   30, 100, 0, 0,         30, 90, 0, 0);
    pin_pattern("random, open at changes",    70, 0, 0, 0,           70, 20, 0, 0);
    pin_pattern("alternate",                  0, 0, 2, 32'b01,       0, 0, 4, 32'b0011);
    pin_pattern("alternate, other phase",     0, 0, 2, 32'b10,       0, 0, 4, 32'b0110);
    pin_pattern("one in three",               0, 0, 3, 32'b001,      0, 0, 3, 32'b110);
    pin_pattern("two in three",               0, 0, 3, 32'b011,      0, 0, 5, 32'b01110);
    pin_pattern("period 5",                   0, 0, 5, 32'b10110,    0, 0, 7, 32'b1011001);
    pin_pattern("period 7",                   0, 0, 7, 32'b0110100,  0, 0, 7, 32'b0011011);
    pin_pattern("free flow",                  0, 0, 0, 0,            0, 0, 0, 0);

    taken_at_stop    = u_chip.rx_taken_at_stop - taken_at_stop;
    refused          = u_chip.tx_refused - refused;
    rx_change_stalls = u_chip.rx_change_stalls - rx_change_stalls;
    tx_change_stalls = u_chip.tx_change_stalls - tx_change_stalls;
    $display("pin patterns: %0d bytes taken at the edge that raised RD#, %0d bytes refused with TXE# high, %0d and %0d stalls where RD# and WR# changed",
             taken_at_stop, refused, rx_change_stalls, tx_change_stalls);
    check(taken_at_stop > 0 && refused > 0 && rx_change_stalls > 0 && tx_change_stalls > 0,
          "pin patterns reach every late-flag case");
  endtask

  // block reads
  task automatic send_block(input logic [23:0] address, input int count);
    logic [15:0] field;
    field = 16'(count);
    send('{8'h54, address[23:16], address[15:8], address[7:0], field[15:8], field[7:0]});
  endtask

  // Receive the answer of a block read and judge it. Words read before an SDRAM reset come out as in
  // the SDRAM and every word after it as zero, so a good answer is a run of true words, then zeros,
  // then the status: 00 with no zero word, 01 otherwise. rate is bytes per cycle from the first answer
  // byte to the last.
  task automatic receive_block(input logic [23:0] address, input int count, input string name,
                               output int status, output int true_words, output real rate);
    int  value, bad = 0, missing = 0;
    bit  zeros = 1'b0;
    longint first_cycle = -1, last_cycle = 0;
    true_words = 0;
    status = -1;
    for (int word = 0; word < count; word++) begin
      logic [31:0] received;
      received = '0;
      for (int index = 0; index < 4; index++) begin
        receive(value, 20000);
        if (value < 0) begin
          missing++;
          break;
        end
        if (first_cycle < 0) first_cycle = u_chip.cycle;
        received = {received[23:0], 8'(value)};
      end
      if (missing != 0) break;
      if (!zeros && received == sdram_word(address + 24'(word)))
        true_words++;
      else if (received == '0)
        zeros = 1'b1;
      else begin
        if (bad < 4)
          $display("[%0t] %s: word %0d is %08x, expected %08x or zero", $time, name, word, received,
                   sdram_word(address + 24'(word)));
        bad++;
      end
    end
    if (missing == 0) begin
      receive(status, 20000);
      last_cycle = u_chip.cycle;
    end
    rate = last_cycle > first_cycle ? real'(4 * count + 1) / real'(last_cycle - first_cycle + 1) : 0.0;
    check(missing == 0 && status >= 0, $sformatf("%s: answer complete", name));
    check(bad == 0, $sformatf("%s: %0d words neither true nor zero", name, bad));
    check(status == 0 && true_words == count || status == 1 && true_words < count,
          $sformatf("%s: status %02x with %0d of %0d true words", name, status, true_words, count));
  endtask

  task automatic block_read(input logic [23:0] address, input int count, input string name,
                            output real rate);
    int status, true_words, starts;
    starts = source_starts;
    send_block(address, count);
    receive_block(address, count, name, status, true_words, rate);
    check(status == 0, $sformatf("%s: status %02x", name, status));
    check(source_starts == starts + 1 && start_address_seen == address && start_count_seen == 17'(count),
          $sformatf("%s: one readout start with address %06x count %0d, seen %0d starts, %06x %0d", name, address,
                    count, source_starts - starts, start_address_seen, start_count_seen));
  endtask

  task automatic block_reads();
    real rate;
    int  status, true_words;

    // counts and free flow
    u_chip.rx_stall_percent  = 0;
    u_chip.tx_stall_percent  = 0;
    u_chip.rx_change_percent = 0;
    u_chip.tx_change_percent = 0;
    u_chip.rx_period         = 0;
    u_chip.tx_period         = 0;
    block_read(24'h000100, 1, "block read of 1 word", rate);
    block_read(24'h123456, 8, "block read of 8 words", rate);
    block_read(24'h0FFFF8, 9, "block read of 9 words", rate);
    block_read(24'hFFFFFC, 9, "block read across the top of the address space", rate);
    block_read(24'h400000, 65536, "block read of 65,536 words", rate);
    $display("transmit rate, free flow: %.4f bytes per cycle over %0d bytes", rate, 4 * 65536 + 1);
    check(rate > 0.999, $sformatf("free-flow block read moves a byte at every edge (%.4f)", rate));
    expect_silence(100, "nothing after the block reads");

    // random TXE# under the chip's rule
    u_chip.tx_stall_percent  = 30;
    u_chip.tx_change_percent = 30;
    begin
      longint low_before, edges_before;
      low_before   = u_chip.txe_low_edges;
      edges_before = u_chip.cycle;
      block_read(24'h7FFF00, 4000, "block read, TXE# stalled at random", rate);
      $display("transmit rate, TXE# stalled at random: %.4f bytes per cycle, TXE# low at %.1f%% of the edges",
               rate, 100.0 * real'(u_chip.txe_low_edges - low_before) / real'(u_chip.cycle - edges_before));
    end
    u_chip.tx_stall_percent  = 0;
    u_chip.tx_change_percent = 0;

    // slow source, FIFO often empty
    source_gap_max = 120;
    block_read(24'h000000, 300, "block read from a slow source", rate);
    $display("transmit rate, slow source: %.4f bytes per cycle", rate);
    source_gap_max = 3;

    // a block read queued between register commands is answered whole and in order
    send_read(16'hC000);
    send_block(24'h00ABCD, 9);
    send_read(16'h8000);
    expect_read(8'h00, BRIDGE_ID, "read before a queued block read");
    receive_block(24'h00ABCD, 9, "queued block read", status, true_words, rate);
    check(status == 0, "queued block read: status 00");
    expect_read(8'h00, SDRAM_ID, "read after a queued block read");

    // SDRAM held in reset
    sdram_hold = 1'b1;
    repeat (10) @(posedge sdram_clock);
    send_block(24'h000200, 100);
    receive_block(24'h000200, 100, "block read while the SDRAM is held in reset", status, true_words, rate);
    check(status == 1 && true_words == 0, "block read in SDRAM reset: status 01, every word zero");
    sdram_hold = 1'b0;
    repeat (20) @(posedge sdram_clock);
    block_read(24'h000200, 100, "block read after the SDRAM reset", rate);

    // SDRAM reset at random points of a block read
    begin
      int cut = 0, whole = 0;
      for (int trial = 0; trial < 24; trial++) begin
        logic [23:0] address;
        address = 24'($urandom);
        send_block(address, 600);
        wait_input_empty();
        fork
          begin
            repeat ($urandom_range(trial < 4 ? 12 : 3000)) @(posedge usb_clock);
            #($urandom_range(16000));
            sdram_hold = 1'b1;
            repeat (20) @(posedge sdram_clock);
            sdram_hold = 1'b0;
          end
          receive_block(address, 600, $sformatf("SDRAM reset trial %0d", trial), status, true_words, rate);
        join
        if (status == 1) cut++; else whole++;
        repeat (10) @(posedge sdram_clock);
        block_read(address, 9, $sformatf("SDRAM reset trial %0d: block read after", trial), rate);
      end
      $display("SDRAM reset during a block read: %0d answered 01, %0d answered whole", cut, whole);
      check(cut > 4 && whole > 0, "SDRAM reset trials cut block reads short and also come after the last word");
    end

    // bridge reset in the middle of a block read
    send_block(24'h050000, 2000);
    for (int i = 0; i < 1000; i++) begin
      int value;
      receive(value);
    end
    bridge_hold = 1'b1;
    repeat (20) @(posedge usb_clock);
    bridge_hold = 1'b0;
    repeat (100) @(posedge usb_clock);
    u_chip.fpga_to_host.delete();
    check(source_busy, "bridge reset: the SDRAM side goes on reading");
    send_sync();
    expect_resync("resynchronized after a bridge reset in a block read");
    while (source_busy) @(posedge usb_clock);
    $display("bridge reset in a block read: %0d words of the cut read still in the readout FIFO", readout_read_count);
    check(readout_read_count > 100, "words of the cut read are waiting when the next block read comes");
    block_read(24'h060000, 9, "block read after a bridge reset, leftover words dropped first", rate);
    expect_silence(100, "nothing after the bridge reset cases");
  endtask

  // The edge table of the interface document (USB FIFO timing): a BRIDGE_ID read whose second byte meets
  // TXE# high at script edges 3 and 4.
  task automatic edge_table();
    logic [9:0]  expected_wr_n;
    logic [7:0]  expected_data [10];
    bit          same = 1'b1;
    expected_wr_n = 10'b1100010000;
    expected_data = '{8'h00, 8'hB7, 8'hD6, 8'hB7, 8'h00, 8'hD6, 8'h00, 8'h01, 8'h00, 8'h00};
    u_chip.script_base = -1;
    u_chip.script_high = 64'b11000;
    u_chip.script_on   = 1'b1;
    send_read(16'hC000);
    expect_read(8'h00, BRIDGE_ID, "edge table read");
    repeat (10) @(posedge usb_clock);
    u_chip.script_on = 1'b0;
    for (int edge_number = 2; edge_number < 12; edge_number++) begin
      bit wr_low;
      wr_low = !u_chip.script_wr_n[edge_number];
      $display("edge table: edge %0d TXE# %s WR# %s %s OE# %s", edge_number,
               u_chip.script_high[edge_number] ? "high" : "low ", wr_low ? "low " : "high",
               wr_low ? $sformatf("%02x", u_chip.script_data[edge_number]) : "--",
               u_chip.script_oe_n[edge_number] ? "high" : "low");
      if (u_chip.script_wr_n[edge_number] != expected_wr_n[edge_number - 2]
          || wr_low && u_chip.script_data[edge_number] != expected_data[edge_number - 2])
        same = 1'b0;
    end
    check(same && u_chip.script_oe_n[10] && !u_chip.script_oe_n[11],
          "WR#, bus and OE# follow the edge table of the interface document");
  endtask

  // A chip that lets TXE# fall at the edge after it rose breaks the order of the answer bytes, and the
  // chip model must see it.
  task automatic broken_txe_rule();
    int violations_before, order_before;
    violations_before = u_chip.violations;
    order_before      = u_chip.order_violations;
    u_chip.txe_rule   = 1'b0;
    u_chip.tx_period  = 3;
    u_chip.tx_mask    = 32'b001;
    for (int i = 0; i < 20; i++)
      send_read(16'hC000);
    repeat (2000) begin
      @(posedge usb_clock);
      u_chip.fpga_to_host.delete();
    end
    $display("TXE# high for one edge: %0d bytes taken out of order", u_chip.order_violations - order_before);
    check(u_chip.order_violations > order_before
          && u_chip.violations - violations_before == u_chip.order_violations - order_before,
          "chip model flags bytes taken out of order when TXE# is high for one edge only");
    u_chip.txe_rule  = 1'b1;
    u_chip.tx_period = 0;
    repeat (200) begin
      @(posedge usb_clock);
      u_chip.fpga_to_host.delete();
    end
    u_chip.violations = violations_before;
    u_chip.forget_refusal();
    send_read(16'hC000);
    expect_read(8'h00, BRIDGE_ID, "read after the broken TXE# rule");
  endtask

  // history window check
  task automatic check_history(input logic [9:0] index);
    int words [5] = '{0, 1, 17, 40, 44};
    send_write(16'h0020, 32'(index));
    expect_status(8'h00, "write HISTORY_INDEX");
    foreach (words[i]) begin
      int word;
      word = words[i];
      send_read(16'h0400 + 16'(word));
      expect_read(8'h00, history_word(index, word), $sformatf("HISTORY_WORD %0d at %0d", word, index));
    end
  endtask

  // main sequence
  int outcome;
  int ok_count, reset_count;

  bit usb_done = 1'b0, direct_done = 1'b0, separate_done = 1'b0;

  initial begin
    usb_sequence();
    usb_done = 1'b1;
  end

  initial begin
    direct_sequence();
    direct_done = 1'b1;
  end

  initial begin
    wait (usb_done && direct_done && separate_done);
    finish();
  end

  initial begin
    separate_sequence();
    separate_done = 1'b1;
  end

  // Words are numbered as written. Both sides act at falling edges, where the FIFO's outputs are steady,
  // and the resets are released there too.
  int separate_written = 0, separate_expected = 0;

  task automatic separate_write(input int count);
    for (int index = 0; index < count; ) begin
      @(negedge core_clock);
      separate_write_enable = separate_write_free != '0 && $urandom_range(3) != 0;
      separate_write_data   = 16'(separate_written);
      if (separate_write_enable) begin
        separate_written++;
        index++;
      end
    end
    @(negedge core_clock);
    separate_write_enable = 1'b0;
  endtask

  task automatic separate_read(input int count, input string name);
    int errors = 0, waited = 0;
    for (int index = 0; index < count && waited < 2000; waited++) begin
      @(negedge sdram_clock);
      separate_read_enable = separate_read_valid && $urandom_range(3) != 0;
      if (separate_read_enable) begin
        if (separate_read_data != 16'(separate_expected))
          errors++;
        separate_expected++;
        index++;
      end
    end
    @(negedge sdram_clock);
    separate_read_enable = 1'b0;
    check(errors == 0 && waited < 2000, $sformatf("%s: %0d words in order", name, count));
  endtask

  task automatic separate_wait_room(input int cycles, input string name);
    int waited = 0;
    while (separate_write_free != 5'd16 && waited < cycles) begin
      @(negedge core_clock);
      waited++;
    end
    check(separate_write_free == 5'd16, $sformatf("%s: room for 16 within %0d core cycles", name, cycles));
  endtask

  task automatic separate_sequence();
    bit shown [4];
    int room [4];
    bit stayed;

    repeat (3) @(negedge core_clock);
    separate_base_reset_n = 1'b1;
    @(negedge core_clock);
    separate_write_reset_n = 1'b1;
    @(negedge sdram_clock);
    separate_read_reset_n = 1'b1;
    separate_wait_room(20, "separate FIFO after the base reset");

    // streaming, with the FIFO full at times
    fork
      separate_write(300);
      separate_read(300, "separate FIFO streaming");
    join

    // A write-side reset: the words are still shown for three SDRAM edges and no longer from the fourth,
    // and the read side drops them instead of showing them after the reset.
    separate_write(10);
    repeat (4) @(negedge sdram_clock);
    check(separate_read_count == 5'd10, "separate FIFO holds 10 words before the write reset");
    #(SDRAM_PERIOD / 4);
    separate_write_reset_n = 1'b0;
    #1;
    check(separate_write_free == '0, "separate FIFO: no room at once in a write reset");
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(negedge sdram_clock);
      shown[edge_index] = separate_read_valid;
    end
    check(shown[0] && shown[1] && shown[2] && !shown[3],
          $sformatf("separate FIFO: words shown after SDRAM edges 1 to 4 of a write reset %0d %0d %0d %0d",
                    shown[0], shown[1], shown[2], shown[3]));
    stayed = 1'b1;
    repeat (20) begin
      @(negedge core_clock);
      stayed &= !separate_read_valid && separate_read_count == '0 && separate_write_free == '0;
    end
    check(stayed, "separate FIFO shows no word and no room while the write side is held");
    @(negedge core_clock);
    separate_write_reset_n = 1'b1;
    separate_wait_room(40, "separate FIFO after the write reset");
    separate_expected = separate_written;
    fork
      separate_write(5);
      separate_read(5, "separate FIFO after the write reset, none of the words before it");
    join

    // A read-side reset: the room is still shown for three core edges and no longer from the fourth, and
    // the words written before it are dropped. The room can grow in those edges, because the read side
    // starts dropping words at once.
    separate_write(8);
    repeat (4) @(negedge sdram_clock);
    check(separate_read_count == 5'd8, "separate FIFO holds 8 words before the read reset");
    @(negedge core_clock);
    #(CORE_PERIOD / 4);
    separate_read_reset_n = 1'b0;
    #1;
    check(!separate_read_valid && separate_read_count == '0, "separate FIFO: no word at once in a read reset");
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(negedge core_clock);
      room[edge_index] = int'(separate_write_free);
    end
    check(room[0] == 8 && room[1] != 0 && room[2] != 0 && room[3] == 0,
          $sformatf("separate FIFO: room after core edges 1 to 4 of a read reset %0d %0d %0d %0d",
                    room[0], room[1], room[2], room[3]));
    stayed = 1'b1;
    repeat (20) begin
      @(negedge sdram_clock);
      stayed &= !separate_read_valid && separate_write_free == '0;
    end
    check(stayed, "separate FIFO shows no word and no room while the read side is held");
    @(negedge sdram_clock);
    separate_read_reset_n = 1'b1;
    separate_wait_room(40, "separate FIFO after the read reset");
    separate_expected = separate_written;
    fork
      separate_write(5);
      separate_read(5, "separate FIFO after the read reset, none of the words before it");
    join
  endtask

  task automatic direct_sequence();
    for (int lane = 0; lane < 16; lane++)
      for (int kind = 0; kind < 8; kind++)
        direct_model[lane][kind] = 0;
    for (int which = 0; which < 5; which++)
      direct_link_model[which] = 0;
    repeat (10) @(posedge core_clock);
    direct_hold = 1'b0;
    direct_run(20000, 60, 1'b0);
    direct_run(20000, 100, 1'b0);
    direct_run(40000, 60, 1'b1);
  endtask

  task automatic usb_sequence();
    // power-on
    #1;
    core_hold   = 1'b1;
    sdram_hold  = 1'b1;
    bridge_hold = 1'b1;
    bridge_base_reset_n = 1'b0;
    repeat (40) @(posedge core_clock);
    sdram_hold = 1'b0;
    repeat (3) @(posedge usb_clock);
    core_hold = 1'b0;
    repeat (5) @(posedge usb_clock);
    bridge_hold = 1'b0;
    bridge_base_reset_n = 1'b1;
    repeat (10) @(posedge usb_clock);

    // bridge starts hunting: opcode-like bytes and partial matches are dropped
    send('{8'h52, 8'h00, 8'h00, 8'h57, 8'h53, 8'h59, 8'h4E, 8'h52, 8'h53, 8'h53, 8'h59, 8'h4E, 8'h43});
    expect_resync("resynchronized after power-on");
    expect_silence(100, "nothing else after power-on resync");

    // identification
    send_read(16'h0000);
    expect_read(8'h00, ID, "read ID");
    send_read(16'h8000);
    expect_read(8'h00, SDRAM_ID, "read SDRAM_ID");
    send_read(16'hC000);
    expect_read(8'h00, BRIDGE_ID, "read BRIDGE_ID");

    // history window
    history_write_index = 10'h155;
    check_history(10'h2A5);
    check(history_read_index == 10'h2A5, "history_read_index follows HISTORY_INDEX");
    send_read(16'h0020);
    expect_read(8'h00, 32'h2A5, "read HISTORY_INDEX");
    send_read(16'h0021);
    expect_read(8'h00, 32'h155, "read HISTORY_WRITE");

    // status codes
    send_read(16'h0008);
    expect_read(8'h02, 32'h0, "read unmapped core address");
    send_write(16'h0000, 32'h1234_5678);
    expect_status(8'h02, "write read-only ID");
    send_read(16'h042D);
    expect_read(8'h02, 32'h0, "read past the last HISTORY_WORD");
    send_read(16'h0108);
    expect_read(8'h02, 32'h0, "read lane counter gap");
    send_read(16'h0200);
    expect_read(8'h02, 32'h0, "read past the last lane counter");
    send_read(16'h7FFF);
    expect_read(8'h02, 32'h0, "read top of core space");
    send_read(16'h800A);
    expect_read(8'h02, 32'h0, "read unmapped SDRAM address");
    send_write(16'h8000, 32'h0);
    expect_status(8'h02, "write SDRAM_ID");
    send_read(16'hC002);
    expect_read(8'h02, 32'h0, "read unmapped bridge address");
    send_read(16'hC001);
    expect_read(8'h02, 32'h0, "read write-only RESET_CONTROL");
    send_write(16'hC000, 32'h0);
    expect_status(8'h02, "write BRIDGE_ID");
    send('{8'h00});
    expect_status(8'h03, "unknown opcode 00");
    send('{8'hFF});
    expect_status(8'h03, "unknown opcode FF");
    send_sync();
    expect_status(8'hE0, "SYNC at a command boundary");
    send('{8'h53, 8'h59, 8'h58});
    expect_status(8'h03, "broken SYNC");
    expect_status(8'h03, "byte that broke SYNC taken as an unknown opcode");
    send('{8'h53, 8'h52, 8'h00, 8'h00});
    expect_status(8'h03, "SYNC broken by a read opcode");
    expect_read(8'h00, ID, "read that broke SYNC is executed");
    send('{8'h53, 8'h53, 8'h59, 8'h4E, 8'h43});
    expect_status(8'h03, "S before SYNC");
    expect_status(8'hE0, "SYNC after a stray S");
    send_read(16'h0000);
    expect_read(8'h00, ID, "read after the SYNC cases");
    expect_silence(50, "no extra bytes after status cases");

    // status registers
    lane_state           = '0;
    lane_joined          = 16'hA5C3;
    link_width           = 3'd3;
    link_up              = 1'b1;
    side_clock_running   = 2'b10;
    for (int lane = 0; lane < 16; lane++) begin
      lane_state[lane]           = 2'(lane % 3);
      lane_logical[lane]         = lane == 5 ? 5'd31 : 5'(15 - lane);
      lane_confirmed_width[lane] = 3'(lane % 5);
    end
    send_read(16'h0001);
    expect_read(8'h00, {16'hA5C3, 10'd0, 2'b10, 1'b1, 3'd3}, "read LINK_STATUS");
    for (int i = 0; i < 3; i++) begin
      int lane;
      lane = i == 0 ? 0 : i == 1 ? 5 : 15;
      send_read(16'h0010 + 16'(lane));
      expect_read(8'h00, {21'd0, lane_confirmed_width[lane], lane_logical[lane], lane_joined[lane],
                          lane_state[lane]}, $sformatf("read LANE_STATUS %0d", lane));
    end

    // control pulses
    send_write(16'h0002, 32'h0000_0002);
    expect_status(8'h00, "write CONTROL freeze");
    check(history_freeze == 1'b1, "freeze output set");
    send_write(16'h0002, 32'h0000_0600);
    expect_status(8'h00, "write CONTROL capture resets");
    check(capture_pulses[0] == 1 && capture_pulses[1] == 1, "one pulse on each capture reset request");
    check(history_freeze == 1'b0, "freeze output cleared");
    send_read(16'h0002);
    expect_read(8'h00, 32'h0, "CONTROL pulses read back as zero");
    send_write(16'h0002, 32'h0000_0002);
    expect_status(8'h00, "write CONTROL freeze again");
    send_read(16'h0002);
    expect_read(8'h00, 32'h2, "CONTROL freeze reads back");

    // counters over USB
    events_on = 1'b1;
    wait_core(3000);
    events_on = 1'b0;
    wait_core(4);
    for (int lane = 0; lane < 16; lane++)
      for (int kind = 0; kind < 8; kind++) begin
        send_read(16'h0100 + 16'(16 * lane + kind));
        expect_read(8'h00, 32'(expected_counter[lane][kind]), $sformatf("lane %0d counter %0d", lane, kind));
      end
    for (int which = 0; which < 5; which++) begin
      send_read(16'h0003 + 16'(which));
      expect_read(8'h00, 32'(expected_link[which]), $sformatf("link counter %0d", which));
    end
    send_write(16'h0002, 32'h0000_0003);
    expect_status(8'h00, "write CONTROL clear");
    clear_model();
    send_read(16'h0100 + 16'(16 * 7 + 0));
    expect_read(8'h00, 32'h0, "counter cleared");
    send_read(16'h0003);
    expect_read(8'h00, 32'h0, "COLUMN_COUNT cleared");
    send_read(16'h0002);
    expect_read(8'h00, 32'h2, "clear leaves freeze");

    // back-to-back commands, then with RXF# and TXE# stalls
    command_batch(60, "back-to-back batch");
    u_chip.rx_stall_percent  = 40;
    u_chip.tx_stall_percent  = 40;
    u_chip.rx_change_percent = 40;
    u_chip.tx_change_percent = 40;
    command_batch(60, "stalled batch");
    pin_patterns();
    check(u_chip.violations == 0, $sformatf("FIFO protocol violations: %0d", u_chip.violations));

    // core reset by RESET_CONTROL, then a core access while it is held
    send_write(16'h0020, 32'h0000_01C3);
    expect_status(8'h00, "write HISTORY_INDEX before core reset");
    send_write(16'hC001, 32'h1);
    send_read(16'h0020);
    expect_status(8'h00, "write RESET_CONTROL core");
    expect_read(8'h01, 32'h0, "core read during core reset answers 01");
    wait_core(40);
    send_read(16'h0020);
    expect_read(8'h00, 32'h0, "HISTORY_INDEX back at reset value after core reset");

    // sdram reset by RESET_CONTROL
    send_write(16'hC001, 32'h2);
    send_read(16'h8000);
    expect_status(8'h00, "write RESET_CONTROL sdram");
    expect_read(8'h01, 32'h0, "sdram read during sdram reset answers 01");
    repeat (60) @(posedge sdram_clock);
    send_read(16'h8000);
    expect_read(8'h00, SDRAM_ID, "SDRAM_ID after sdram reset");

    // core held in reset: other domains unaffected, core answers 01 at once
    send_write(16'h0020, 32'h0000_0077);
    expect_status(8'h00, "write HISTORY_INDEX before held core reset");
    core_hold = 1'b1;
    wait_core(4);
    begin
      longint start_time;
      start_time = $time;
      send_read(16'h0000);
      expect_read(8'h01, 32'h0, "core read while core held in reset");
      check($time - start_time < 40 * 16666, "01 comes at once, no wait for the core");
    end
    send_read(16'h8000);
    expect_read(8'h00, SDRAM_ID, "SDRAM_ID while core held in reset");
    send_read(16'hC000);
    expect_read(8'h00, BRIDGE_ID, "BRIDGE_ID while core held in reset");
    send_write(16'h0020, 32'h0000_0055);
    expect_status(8'h01, "core write while core held in reset");
    read_at_release(16'h0020, 0);
    expect_read(8'h01, 32'h0, "core read in the first cycle after core reset ends");
    send_read(16'h0020);
    expect_read(8'h00, 32'h0, "core read after core reset, reset value and no stale data");

    // sdram held in reset
    sdram_hold = 1'b1;
    repeat (10) @(posedge sdram_clock);
    send_read(16'h8000);
    expect_read(8'h01, 32'h0, "sdram read while sdram held in reset");
    send_read(16'h0000);
    expect_read(8'h00, ID, "ID while sdram held in reset");
    read_at_release(16'h8000, 1);
    expect_read(8'h01, 32'h0, "sdram read in the first cycle after sdram reset ends");
    send_read(16'h8000);
    expect_read(8'h00, SDRAM_ID, "sdram read after sdram reset");

    ready_window(0);
    ready_window(1);

    // core reset in mid-traffic, at random points of a read
    ok_count = 0;
    reset_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      logic [9:0] value;
      value = 10'($urandom) | 10'h1;
      send_write(16'h0020, 32'(value));
      expect_status(8'h00, "write HISTORY_INDEX before core reset trial");
      send_read(16'h0020);
      wait_input_empty();
      // the last byte reaches the parser two edges after the chip gives it up
      repeat (2 + $urandom_range(12)) @(posedge usb_clock);
      #($urandom_range(16000));
      core_hold = 1'b1;
      expect_read_or_reset(32'(value), $sformatf("core reset trial %0d", trial), outcome);
      if (outcome == 0) ok_count++; else reset_count++;
      wait_core(20);
      core_hold = 1'b0;
      wait_core(10);
      send_read(16'h0020);
      expect_read(8'h00, 32'h0, $sformatf("core reset trial %0d: reset value after", trial));
    end
    $display("core reset trials: %0d answered, %0d refused", ok_count, reset_count);
    check(ok_count > 0 && reset_count > 0, "core reset trials hit both outcomes");

    // core reset exactly when the request reaches the core
    send_read(16'h0000);
    @(posedge core_clock iff core_register_request);
    core_hold = 1'b1;
    expect_read(8'h01, 32'h0, "core reset as the request reaches the core");
    wait_core(20);
    core_hold = 1'b0;
    wait_core(10);

    // sdram reset in mid-traffic
    ok_count = 0;
    reset_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      send_read(16'h8000);
      wait_input_empty();
      repeat (2 + $urandom_range(10)) @(posedge usb_clock);
      #($urandom_range(16000));
      sdram_hold = 1'b1;
      expect_read_or_reset(SDRAM_ID, $sformatf("sdram reset trial %0d", trial), outcome);
      if (outcome == 0) ok_count++; else reset_count++;
      repeat (20) @(posedge sdram_clock);
      sdram_hold = 1'b0;
      repeat (10) @(posedge sdram_clock);
      send_read(16'h8000);
      expect_read(8'h00, SDRAM_ID, $sformatf("sdram reset trial %0d: read after", trial));
    end
    $display("sdram reset trials: %0d answered, %0d refused", ok_count, reset_count);
    check(ok_count > 0 && reset_count > 0, "sdram reset trials hit both outcomes");

    // bridge reset while a core read is at the core, then a read of another register
    send_write(16'h0020, 32'h0000_0123);
    expect_status(8'h00, "write HISTORY_INDEX before bridge reset");
    send_read(16'h0000);
    @(posedge core_clock iff core_register_request);
    bridge_hold = 1'b1;
    repeat (20) @(posedge usb_clock);
    bridge_hold = 1'b0;
    send_read(16'h0020);
    expect_silence(200, "bridge drops commands until SYNC");
    send_sync();
    expect_resync("resynchronized after bridge reset");
    send_read(16'h0020);
    expect_read(8'h00, 32'h123, "read after bridge reset returns fresh data");

    // bridge reset inside a write whose data bytes look like opcodes and part of SYNC
    u_chip.rx_gate = 1'b0;
    send_write(16'h0020, 32'h5253_5957);
    u_chip.rx_gate = 1'b1;
    while (u_chip.host_to_fpga.size() > 4) @(posedge usb_clock);
    u_chip.rx_gate = 1'b0;
    bridge_hold = 1'b1;
    repeat (20) @(posedge usb_clock);
    bridge_hold = 1'b0;
    u_chip.rx_gate = 1'b1;
    send('{8'h53, 8'h59, 8'h4E});
    send_sync();
    expect_resync("resynchronized after reset inside a write");
    expect_silence(100, "only one resync answer");
    send_read(16'h0020);
    expect_read(8'h00, 32'h123, "write cut by a bridge reset was not executed");

    // bridge reset during the response, and an access in the first cycle after it ends
    send_read(16'h0000);
    while (u_chip.bytes_written == 0 || u_chip.fpga_to_host.size() < 2) @(posedge usb_clock);
    bridge_hold = 1'b1;
    u_chip.rx_gate = 1'b0;
    send_write(16'h0020, 32'h0000_0321);
    repeat (20) @(posedge usb_clock);
    bridge_hold = 1'b0;
    @(posedge bridge_reset_n);
    u_chip.rx_gate = 1'b1;
    repeat (100) @(posedge usb_clock);
    u_chip.fpga_to_host.delete();
    send_sync();
    expect_resync("resynchronized after reset during a response");
    send_read(16'h0020);
    expect_read(8'h00, 32'h123, "write in the first cycle after bridge reset was dropped");

    // bridge reset from CONTROL; the write status may or may not come out
    send_write(16'h0002, 32'h0000_0102);
    repeat (200) @(posedge usb_clock);
    check(bridge_pulses == 1, "CONTROL bit 8 pulses the bridge reset request");
    if (u_chip.fpga_to_host.size() != 0) begin
      int value;
      receive(value);
      check(value == 0, "status of the write that reset the bridge");
    end
    send_sync();
    expect_resync("resynchronized after CONTROL bridge reset");
    send_read(16'h0020);
    expect_read(8'h00, 32'h123, "core registers kept across a bridge reset");
    send_read(16'h0002);
    expect_read(8'h00, 32'h2, "CONTROL kept across a bridge reset");

    // CONTROL bit 8 with SYNC queued behind it. The bridge reads part of SYNC ahead while the write runs and
    // is reset before it parses it, and the last four bytes it received still spell SYNC.
    u_chip.rx_gate = 1'b0;
    send_write(16'h0002, 32'h0000_0102);
    send_sync();
    u_chip.rx_gate = 1'b1;
    begin
      int value;
      receive(value);
      if (value == 0)
        receive(value);
      check(value == 8'hE5, $sformatf("SYNC queued behind CONTROL bit 8: answer %0h, expected e5", value));
    end
    check(bridge_pulses == 2, "the queued CONTROL write pulses the bridge reset request");
    bridge_recovering = 1'b0;
    stray_requests    = 0;
    expect_silence(100, "nothing after the queued SYNC's E5");
    send_read(16'h0002);
    expect_read(8'h00, 32'h2, "read after the queued SYNC");

    edge_table();
    block_reads();
    broken_txe_rule();

    check(u_chip.violations == 0, $sformatf("FIFO protocol violations at the end: %0d", u_chip.violations));
    check(u_chip.tx_held_for_rule > 0 && u_chip.tx_refused_next > 0,
          $sformatf("TXE# held for a second edge %0d times, %0d bytes offered behind a refused one",
                    u_chip.tx_held_for_rule, u_chip.tx_refused_next));
    check(parse_errors == 0, $sformatf("%0d of %0d parsed bytes not as given by the chip", parse_errors, parsed_bytes));
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unit-bridge failed");
    $finish;
  endtask

  initial begin
    #(64'd20_000_000_000);
    failed++;
    $display("FAIL time-out");
    finish();
  end

endmodule
