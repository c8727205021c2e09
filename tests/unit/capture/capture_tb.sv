// Capture sides and clock_reset unit testbench
`timescale 1ns/1ps
module capture_tb;

  localparam real BIT_RATE_MHZ = 502.5;
  localparam real COLUMN_NS = 8.0 * 1000.0 / 60.0;
  localparam int  SEARCH_BITS = 8192;
  localparam int  MATCH_BITS = 64;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name, input string detail);
    if (condition) begin
      passed++;
      $display("PASS %s (%s)", name, detail);
    end else begin
      failed++;
      $display("FAIL %s (%s)", name, detail);
    end
  endtask

  // board clocks and reset
  logic osc_clock = 1'b0;
  logic usb_clock = 1'b0;
  logic reset_pin_n = 1'b0;

  always #20.0 osc_clock = ~osc_clock;

  initial begin
    #3.1;
    forever #(1000.0 / 120.0) usb_clock = ~usb_clock;
  end

  logic core_reset_request = 1'b0;
  logic sdram_reset_request = 1'b0;
  logic bridge_reset_request = 1'b0;
  logic core_clock;
  logic sdram_clock;
  logic sdram_clock_pin;
  logic core_reset_n;
  logic sdram_reset_n;
  logic bridge_reset_n;
  logic core_base_reset_n;    // unused here: the capture bench has no trace FIFO
  logic sdram_base_reset_n;
  logic bridge_base_reset_n;
  logic pll_locked;

  clock_reset u_clock_reset (
    .osc_clock            (osc_clock),
    .reset_pin_n          (reset_pin_n),
    .usb_clock            (usb_clock),
    .core_reset_request   (core_reset_request),
    .sdram_reset_request  (sdram_reset_request),
    .bridge_reset_request (bridge_reset_request),
    .core_clock           (core_clock),
    .sdram_clock          (sdram_clock),
    .sdram_clock_pin      (sdram_clock_pin),
    .core_reset_n         (core_reset_n),
    .sdram_reset_n        (sdram_reset_n),
    .bridge_reset_n       (bridge_reset_n),
    .core_base_reset_n    (core_base_reset_n),
    .sdram_base_reset_n   (sdram_base_reset_n),
    .bridge_base_reset_n  (bridge_base_reset_n),
    .bridge_quiet         (),
    .pll_locked           (pll_locked)
  );

  // capture sides
  logic [1:0]            forwarded_clock = 2'b00;
  logic [1:0][7:0]       lane_data = '0;
  logic [1:0]            capture_reset_request = 2'b00;
  logic [1:0][7:0][15:0] side_word;
  logic [1:0]            side_word_valid;
  logic [1:0]            side_up;
  logic [1:0]            side_clock_running;

  capture_side u_left (
    .forwarded_clock       (forwarded_clock[0]),
    .lane_data             (lane_data[0]),
    .delay_load_n          ('1),
    .delay_move            ('0),
    .delay_direction       ('0),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .capture_reset_request (capture_reset_request[0]),
    .side_word             (side_word[0]),
    .side_word_valid       (side_word_valid[0]),
    .side_up               (side_up[0]),
    .side_clock_running    (side_clock_running[0])
  );

  capture_side u_right (
    .forwarded_clock       (forwarded_clock[1]),
    .lane_data             (lane_data[1]),
    .delay_load_n          ('1),
    .delay_move            ('0),
    .delay_direction       ('0),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .capture_reset_request (capture_reset_request[1]),
    .side_word             (side_word[1]),
    .side_word_valid       (side_word_valid[1]),
    .side_up               (side_up[1]),
    .side_clock_running    (side_clock_running[1])
  );

  // far-end transmitter
  // Each lane sends its own PRBS31 sequence. The forwarded clock toggles in the middle of every bit, so the clock
  // is centred in the data eye at the pins. Edges are scheduled from absolute times so that the ppm offset is
  // exact whatever the time precision.
  real         ppm = 100.0;
  bit   [1:0]  running = 2'b00;
  logic [30:0] prbs [16];
  bit          sent_bits [16][$];

  function automatic logic [30:0] prbs_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  /* verilator lint_off ZERODLY */
  task automatic drive_side(input int side);
    real    origin;
    real    unit_interval;
    real    used_ppm;
    longint index;
    forever begin
      wait (running[side]);
      used_ppm = ppm;
      unit_interval = 1000.0 / (BIT_RATE_MHZ * (1.0 + used_ppm * 1.0e-6));
      origin = $realtime;
      index = 0;
      while (running[side] || forwarded_clock[side]) begin
        if (used_ppm != ppm) begin
          used_ppm = ppm;
          unit_interval = 1000.0 / (BIT_RATE_MHZ * (1.0 + used_ppm * 1.0e-6));
          origin = $realtime;
          index = 0;
        end
        for (int lane = 0; lane < 8; lane++) begin
          prbs[8 * side + lane] = prbs_step(prbs[8 * side + lane]);
          lane_data[side][lane] = prbs[8 * side + lane][0];
          sent_bits[8 * side + lane].push_back(prbs[8 * side + lane][0]);
        end
        #(origin + (index + 0.5) * unit_interval - $realtime);
        forwarded_clock[side] = ~forwarded_clock[side];
        index++;
        #(origin + index * unit_interval - $realtime);
      end
    end
  endtask
  /* verilator lint_on ZERODLY */

  initial begin
    for (int lane = 0; lane < 16; lane++)
      prbs[lane] = 31'(32'h0123_4567 * (lane + 1) + 32'h55);
  end

  initial drive_side(0);
  initial drive_side(1);

  // receiver check
  // A lane is aligned by finding its first 64 received bits in what was sent, after which every bit must follow
  // on exactly. Alignment is dropped whenever the side goes down.
  bit      aligned [16];
  int      expected [16];
  bit      pending [16][$];
  longint  checked_bits [16];
  longint  bit_errors [16];
  int      alignments [16];
  int      alignment_failures [16];
  int      words_while_down [2];
  int      down_events [2];
  realtime down_time [2];
  realtime up_time [2];
  bit      side_up_last [2];

  function automatic int find_in_sent(input int lane);
    int first;
    int found;
    int match_count;
    first = sent_bits[lane].size() - SEARCH_BITS;
    if (first < 0)
      first = 0;
    found = -1;
    match_count = 0;
    for (int start = first; start + MATCH_BITS <= sent_bits[lane].size(); start++) begin
      bit same;
      same = 1'b1;
      for (int offset = 0; offset < MATCH_BITS && same; offset++)
        same = sent_bits[lane][start + offset] == pending[lane][offset];
      if (same) begin
        found = start;
        match_count++;
      end
    end
    return match_count == 1 ? found : -1;
  endfunction

  task automatic take_bit(input int lane, input bit value);
    if (aligned[lane]) begin
      checked_bits[lane]++;
      if (expected[lane] >= sent_bits[lane].size() || sent_bits[lane][expected[lane]] != value) begin
        bit_errors[lane]++;
        if (bit_errors[lane] <= 3)
          $display("lane %0d: bit %0d received wrong at %0t", lane, expected[lane], $realtime);
      end
      expected[lane]++;
      return;
    end

    pending[lane].push_back(value);
    if (pending[lane].size() == MATCH_BITS) begin
      int start;
      start = find_in_sent(lane);
      if (start < 0) begin
        alignment_failures[lane]++;
        pending[lane].delete();
      end else begin
        aligned[lane] = 1'b1;
        alignments[lane]++;
        expected[lane] = start + MATCH_BITS;
        checked_bits[lane] += 64'(MATCH_BITS);
        pending[lane].delete();
      end
    end
  endtask

  always @(posedge core_clock) begin
    for (int side = 0; side < 2; side++) begin
      if (side_up[side] != side_up_last[side]) begin
        if (side_up[side]) begin
          up_time[side] = $realtime;
        end else begin
          down_time[side] = $realtime;
          down_events[side]++;
        end
        side_up_last[side] = side_up[side];
      end

      if (!side_up[side]) begin
        for (int lane = 8 * side; lane < 8 * side + 8; lane++) begin
          aligned[lane] = 1'b0;
          pending[lane].delete();
        end
      end

      if (side_word_valid[side]) begin
        if (!side_up[side])
          words_while_down[side]++;
        for (int lane = 0; lane < 8; lane++)
          for (int position = 0; position < 16; position++)
            take_bit(8 * side + lane, side_word[side][lane][position]);
      end
    end
  end

  // side summaries
  longint checked_mark [16];
  longint error_mark [16];
  int     alignment_mark [16];

  task automatic mark_lanes();
    for (int lane = 0; lane < 16; lane++) begin
      checked_mark[lane] = checked_bits[lane];
      error_mark[lane] = bit_errors[lane] + 64'(alignment_failures[lane]);
      alignment_mark[lane] = alignments[lane];
    end
  endtask

  // Every lane of the side was checked bit for bit since the mark, with no error and, if steady, no realignment.
  task automatic check_side(input int side, input string name, input longint minimum_bits, input bit steady);
    longint fewest;
    longint errors;
    int     realigned;
    int     lag;
    fewest = 64'h7fff_ffff_ffff_ffff;
    errors = 0;
    realigned = 0;
    lag = 0;
    for (int lane = 8 * side; lane < 8 * side + 8; lane++) begin
      if (checked_bits[lane] - checked_mark[lane] < fewest)
        fewest = checked_bits[lane] - checked_mark[lane];
      errors += bit_errors[lane] + 64'(alignment_failures[lane]) - error_mark[lane];
      realigned += alignments[lane] - alignment_mark[lane];
      if (!aligned[lane])
        lag = 1 << 30;
      else if (sent_bits[lane].size() - expected[lane] > lag)
        lag = sent_bits[lane].size() - expected[lane];
    end
    check(errors == 0 && fewest >= minimum_bits && (!steady || realigned == 0) && lag < 512, name,
          $sformatf("fewest bits checked %0d of at least %0d, errors %0d, realignments %0d, lag %0d bits",
                    fewest, minimum_bits, errors, realigned, lag));
  endtask

  // reset length measurement
  int core_reset_cycles = 0;
  int sdram_reset_cycles = 0;
  int bridge_reset_cycles = 0;

  always @(posedge core_clock) if (!core_reset_n) core_reset_cycles++;
  always @(posedge sdram_clock) if (!sdram_reset_n) sdram_reset_cycles++;
  always @(posedge usb_clock) if (!bridge_reset_n) bridge_reset_cycles++;

  // clock measurement
  realtime core_rise [$];
  realtime sdram_rise [$];
  realtime pin_rise [$];

  always @(posedge core_clock) if (core_rise.size() < 64) core_rise.push_back($realtime);
  always @(posedge sdram_clock) if (sdram_rise.size() < 64) sdram_rise.push_back($realtime);
  always @(posedge sdram_clock_pin) if (pin_rise.size() < 64) pin_rise.push_back($realtime);

  // settle time
  // The sequence must start exactly SETTLE_CYCLES core cycles after the monitor sees a stopped clock run again.
  localparam int SETTLE_EXPECTED = 256;
  int settle_runs [2];
  int settle_wrong = 0;

  for (genvar side = 0; side < 2; side++) begin : settle_monitor
    int  count = -1;
    bit  divider_last = 1'b0;
    bit  running_last = 1'b0;

    always @(posedge core_clock) begin
      if (!core_reset_n) begin
        count <= -1;
      end else begin
        if (side_clock_running[side] && !running_last && !side_up[side] && count < 0)
          count <= 1;
        else if (count >= 0)
          count <= count + 1;
        if (side == 0 ? u_left.u_logic.divider_reset && !divider_last
                      : u_right.u_logic.divider_reset && !divider_last) begin
          if (count >= 0) begin
            settle_runs[side]++;
            if (count != SETTLE_EXPECTED) begin
              settle_wrong++;
              $display("settle: side %0d started its sequence %0d cycles after the clock was seen running",
                       side, count);
            end
          end
          count <= -1;
        end
        divider_last <= side == 0 ? u_left.u_logic.divider_reset : u_right.u_logic.divider_reset;
        running_last <= side_clock_running[side];
      end
    end
  end

  // divider release
  // The IDDRX2F cells take their reset from the core clock domain, so it must fall while the edge clock is
  // stopped, at least one core period from the last edge before it and the first edge after it.
  localparam real RELEASE_GUARD_NS = COLUMN_NS / 8.0;
  int  release_count [2];
  int  release_wrong = 0;

  for (genvar side = 0; side < 2; side++) begin : release_monitor
    realtime last_edge = 0.0;
    realtime released = -1.0;
    wire     edge_clock = side == 0 ? u_left.edge_clock : u_right.edge_clock;
    wire     divider_reset = side == 0 ? u_left.divider_reset : u_right.divider_reset;

    always @(posedge edge_clock) begin
      if (released >= 0.0 && $realtime - released < RELEASE_GUARD_NS) begin
        release_wrong++;
        $display("release: side %0d edge clock ran %0.3f ns after the divider release", side, $realtime - released);
      end
      released = -1.0;
      last_edge = $realtime;
    end

    always @(negedge divider_reset) begin
      release_count[side]++;
      released = $realtime;
      if ($realtime - last_edge < RELEASE_GUARD_NS) begin
        release_wrong++;
        $display("release: side %0d divider released %0.3f ns after an edge clock edge", side, $realtime - last_edge);
      end
    end
  end

  task automatic wait_until_up(input int side, input real limit_ns, output real waited_ns);
    realtime start;
    start = $realtime;
    while (!side_up[side] && $realtime - start < limit_ns)
      @(posedge core_clock);
    waited_ns = $realtime - start;
  endtask

  // clock loss on one side
  int down_mark [2];

  task automatic clock_loss(input int side);
    int      other;
    realtime stop_time;
    real     waited;
    string   name;
    other = 1 - side;
    name = side == 0 ? "left" : "right";
    mark_lanes();
    stop_time = $realtime;
    running[side] = 1'b0;
    #10000.0;
    check(down_events[side] > 0 && down_time[side] > stop_time && down_time[side] - stop_time < 1000.0
          && !side_up[side] && !side_clock_running[side], {name, " clock stop drops side_up"},
          $sformatf("side_up fell %0.0f ns after the stop", down_time[side] - stop_time));
    check(side_up[other] && side_clock_running[other] && down_events[other] == down_mark[other],
          {name, " clock stop leaves the other side up"}, $sformatf("other side down events %0d",
          down_events[other] - down_mark[other]));
    check_side(other, {name, " clock stop leaves the other side's data exact"}, 4000, 1'b1);

    mark_lanes();
    stop_time = $realtime;
    running[side] = 1'b1;
    wait_until_up(side, 20000.0, waited);
    check(side_up[side] && waited < 64 * COLUMN_NS, {name, " side recovers after the clock returns"},
          $sformatf("up %0.0f ns after the clock returned, limit %0.0f ns", waited, 64 * COLUMN_NS));
    #20000.0;
    check_side(side, {name, " data exact after recovery"}, 8000, 1'b0);
    check_side(other, {name, " recovery leaves the other side's data exact"}, 12000, 1'b1);
    down_mark[other] = down_events[other];
  endtask

  // scenario
  initial begin
    real waited;
    real core_period;
    real sdram_period;
    real pin_lag;
    int  down_before;

    #100.0;
    running = 2'b11;
    #200.0;
    reset_pin_n = 1'b1;

    // start-up
    wait_until_up(0, 20000.0, waited);
    check(side_up[0], "left side comes up", $sformatf("after %0.0f ns", $realtime));
    wait_until_up(1, 20000.0, waited);
    check(side_up[1], "right side comes up", $sformatf("after %0.0f ns", $realtime));

    core_period = (core_rise[63] - core_rise[1]) / 62.0;
    sdram_period = (sdram_rise[63] - sdram_rise[1]) / 62.0;
    pin_lag = pin_rise[10] - sdram_rise[10];
    if (pin_lag < 0.0)
      pin_lag += sdram_period;
    check(core_period > 16.66 && core_period < 16.67, "core clock 60 MHz", $sformatf("period %0.4f ns", core_period));
    check(sdram_period > 9.999 && sdram_period < 10.001, "SDRAM clock 100 MHz",
          $sformatf("period %0.4f ns", sdram_period));
    check(pin_lag > 4.99 && pin_lag < 5.01, "SDRAM pin clock 180 degrees late",
          $sformatf("lag %0.3f ns", pin_lag));
    check(pll_locked && core_reset_n && sdram_reset_n && bridge_reset_n, "domain resets released after lock",
          "core, SDRAM and bridge");

    // steady traffic at +100 ppm, then -100 ppm
    #2000.0;
    mark_lanes();
    #50000.0;
    check_side(0, "left exact at +100 ppm", 24000, 1'b1);
    check_side(1, "right exact at +100 ppm", 24000, 1'b1);

    ppm = -100.0;
    #2000.0;
    mark_lanes();
    #50000.0;
    check_side(0, "left exact at -100 ppm", 24000, 1'b1);
    check_side(1, "right exact at -100 ppm", 24000, 1'b1);

    // clock loss on each side in turn
    down_mark[0] = down_events[0];
    down_mark[1] = down_events[1];
    clock_loss(0);
    down_mark[0] = down_events[0];
    clock_loss(1);
    down_mark[1] = down_events[1];

    // capture reset request from the core
    mark_lanes();
    down_before = down_events[0];
    @(posedge core_clock);
    #0.1 capture_reset_request[0] = 1'b1;
    @(posedge core_clock);
    #0.1 capture_reset_request[0] = 1'b0;
    #200.0;
    check(down_events[0] == down_before + 1 && !side_up[0], "capture reset request drops the left side",
          $sformatf("down events %0d", down_events[0] - down_before));
    wait_until_up(0, 20000.0, waited);
    check(side_up[0] && waited < 64 * COLUMN_NS, "left side recovers after a capture reset request",
          $sformatf("up after %0.0f ns", waited));
    #20000.0;
    check_side(0, "left data exact after a capture reset request", 8000, 1'b0);
    check_side(1, "capture reset request leaves the right side exact", 12000, 1'b1);
    check(down_events[1] == down_mark[1], "capture reset request leaves the right side up",
          $sformatf("right down events %0d", down_events[1] - down_mark[1]));

    // core reset in mid-traffic, requested from the bridge domain
    core_reset_cycles = 0;
    down_mark[0] = down_events[0];
    down_mark[1] = down_events[1];
    @(posedge usb_clock);
    #0.1 core_reset_request = 1'b1;
    @(posedge usb_clock);
    #0.1 core_reset_request = 1'b0;
    #2000.0;
    check(core_reset_cycles >= 16, "core reset request holds the core reset",
          $sformatf("%0d core cycles", core_reset_cycles));
    check(down_events[0] == down_mark[0] + 1 && down_events[1] == down_mark[1] + 1,
          "core reset takes both sides down", "");
    wait_until_up(0, 20000.0, waited);
    wait_until_up(1, 20000.0, waited);
    mark_lanes();
    #20000.0;
    check_side(0, "left data exact after a core reset", 8000, 1'b0);
    check_side(1, "right data exact after a core reset", 8000, 1'b0);

    // SDRAM and bridge resets leave the capture sides alone
    down_mark[0] = down_events[0];
    down_mark[1] = down_events[1];
    mark_lanes();
    sdram_reset_cycles = 0;
    @(posedge usb_clock);
    #0.1 sdram_reset_request = 1'b1;
    @(posedge usb_clock);
    #0.1 sdram_reset_request = 1'b0;
    #2000.0;
    check(sdram_reset_cycles >= 16 && core_reset_n && bridge_reset_n, "SDRAM reset request resets the SDRAM alone",
          $sformatf("%0d SDRAM cycles", sdram_reset_cycles));
    bridge_reset_cycles = 0;
    @(posedge core_clock);
    #0.1 bridge_reset_request = 1'b1;
    @(posedge core_clock);
    #0.1 bridge_reset_request = 1'b0;
    #2000.0;
    check(bridge_reset_cycles >= 16 && core_reset_n && sdram_reset_n, "bridge reset request resets the bridge alone",
          $sformatf("%0d bridge cycles", bridge_reset_cycles));
    #10000.0;
    check(down_events[0] == down_mark[0] && down_events[1] == down_mark[1],
          "SDRAM and bridge resets leave both sides up", "");
    check_side(0, "left exact through SDRAM and bridge resets", 6000, 1'b1);
    check_side(1, "right exact through SDRAM and bridge resets", 6000, 1'b1);

    check(words_while_down[0] == 0 && words_while_down[1] == 0, "no word while a side is down",
          $sformatf("%0d left, %0d right", words_while_down[0], words_while_down[1]));
    check(settle_runs[0] > 1 && settle_runs[1] > 1 && settle_wrong == 0,
          "divider reset exactly SETTLE_CYCLES after the clock is seen running",
          $sformatf("%0d and %0d settles, %0d wrong", settle_runs[0], settle_runs[1], settle_wrong));

    check(release_count[0] > 1 && release_count[1] > 1 && release_wrong == 0,
          "divider released while the edge clock is stopped",
          $sformatf("%0d and %0d releases, %0d wrong", release_count[0], release_count[1], release_wrong));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "capture unit test failed");
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "capture unit test timed out");
  end

endmodule
