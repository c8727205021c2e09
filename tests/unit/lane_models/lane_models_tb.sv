// DELAYF and IDDRX2F models on their own
`timescale 1ns/1fs
module lane_models_tb;

  localparam real BIT_NS = 1.99005;
  localparam real CORE_HALF_NS = 1000.0 / 120.0;

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, bit ok, string detail);
    if (ok)
      passed++;
    else
      failed++;
    $display("CHECK %s %s: %s", name, ok ? "PASS" : "FAIL", detail);
  endfunction

  // Bit patterns, one stream for each half of the bench
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned delay_pattern = 32'h1234_5678;
  int unsigned line_pattern = 32'h9ABC_DEF1;

  // DELAYF with a driver of its controls
  logic core_clock = 1'b0;
  logic a = 1'b0;
  logic load_n = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  wire  z;
  wire  flag;

  always #(CORE_HALF_NS) core_clock = ~core_clock;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A         (a),
    .LOADN     (load_n),
    .MOVE      (move),
    .DIRECTION (direction),
    .Z         (z),
    .CFLAG     (flag)
  );

  task automatic cycles(int count);
    repeat (count) @(posedge core_clock);
  endtask

  // One step by the control timing rule: DIRECTION two cycles ahead of MOVE, MOVE high two cycles and
  // low two cycles, DIRECTION held two cycles after
  task automatic step(bit down, int count);
    repeat (count) begin
      @(posedge core_clock);
      direction = down;
      cycles(2);
      move = 1'b1;
      cycles(2);
      move = 1'b0;
      cycles(1);
    end
  endtask

  task automatic load();
    @(posedge core_clock);
    load_n = 1'b0;
    cycles(2);
    load_n = 1'b1;
    cycles(2);
  endtask

  // Every edge of A and Z with its time
  realtime a_time [$];
  logic    a_value [$];
  realtime z_time [$];
  logic    z_value [$];

  always @(a) begin
    a_time.push_back($realtime);
    a_value.push_back(a);
  end

  always @(z) begin
    z_time.push_back($realtime);
    z_value.push_back(z);
  end

  // Z must repeat every edge of A, in order and with the value, exactly delay ns later.
  string detail;

  function automatic bit edges_follow(real delay);
    if (a_time.size() == 0 || z_time.size() != a_time.size()) begin
      detail = $sformatf("%0d edges of A, %0d of Z", a_time.size(), z_time.size());
      return 0;
    end
    foreach (a_time[i])
      if (z_value[i] !== a_value[i] || z_time[i] - a_time[i] < delay - 1.0e-6
          || z_time[i] - a_time[i] > delay + 1.0e-6) begin
        detail = $sformatf("edge %0d of A at %0.6f ns comes out at %0.6f ns with value %b, %0.6f ns expected",
                           i, a_time[i], z_time[i], z_value[i], delay);
        return 0;
      end
    detail = $sformatf("%0d edges, each %0.3f ns later", a_time.size(), delay);
    return 1;
  endfunction

  task automatic measure(input string name, input int tap);
    real   delay;
    bit    ok;
    @(negedge core_clock);
    a_time.delete(); a_value.delete(); z_time.delete(); z_value.delete();
    a = ~a;
    #5.0;
    delay = tap * u_delay.tap_ps / 1000.0;
    ok = edges_follow(delay);
    check(name, ok && u_delay.tap == tap, $sformatf("tap %0d (model %0d): %s", tap, u_delay.tap, detail));
  endtask

  task automatic delay_checks();
    int    expected_tap_ps;
    int    earlier;
    int    count;
    bit    ok;

    if (!$value$plusargs("expect_tap_ps=%d", expected_tap_ps)) expected_tap_ps = 25;
    check("tap_size", u_delay.tap_ps == expected_tap_ps,
          $sformatf("tap %0d ps, %0d ps expected", u_delay.tap_ps, expected_tap_ps));

    // Tap count
    cycles(4);
    measure("tap_count", 0);
    step(0, 40);
    measure("tap_count", 40);
    step(1, 15);
    measure("tap_count", 25);
    load();
    measure("tap_count", 0);
    check("control_timing", u_delay.violations == 0,
          $sformatf("%0d violations in legal control sequences", u_delay.violations));

    // Saturation at both ends
    earlier = u_delay.violations;
    step(1, 1);
    check("cflag", u_delay.tap == 0 && flag === 1'b1 && u_delay.violations == earlier + 1,
          $sformatf("move below tap 0: tap %0d, CFLAG %b, %0d violations", u_delay.tap, flag,
                    u_delay.violations - earlier));
    step(0, 1);
    check("cflag", u_delay.tap == 1 && flag === 1'b0,
          $sformatf("move up from tap 0: tap %0d, CFLAG %b", u_delay.tap, flag));
    step(0, 126);
    check("cflag", u_delay.tap == 127 && flag === 1'b0 && u_delay.violations == earlier + 1,
          $sformatf("126 moves up: tap %0d, CFLAG %b", u_delay.tap, flag));
    step(0, 1);
    check("cflag", u_delay.tap == 127 && flag === 1'b1 && u_delay.violations == earlier + 2,
          $sformatf("move above tap 127: tap %0d, CFLAG %b, %0d violations", u_delay.tap, flag,
                    u_delay.violations - earlier));

    // Transport delay of 127 taps, longer than a bit, with every edge kept
    @(negedge core_clock);
    a_time.delete(); a_value.delete(); z_time.delete(); z_value.delete();
    for (int i = 0; i < 64; i++) begin
      delay_pattern = next_state(delay_pattern);
      a = delay_pattern[20];
      #(BIT_NS);
      if (i % 16 == 5) begin
        a = ~a;
        #0.030;
        a = ~a;
        #(BIT_NS - 0.030);
      end
    end
    #5.0;
    ok = edges_follow(127 * u_delay.tap_ps / 1000.0);
    check("transport", ok && 127 * u_delay.tap_ps / 1000.0 > BIT_NS, $sformatf("127 taps of %0d ps against a bit of %0.3f ns: %s", u_delay.tap_ps, BIT_NS, detail));

    // Each broken rule gives one violation
    load();
    step(0, 4);
    count = u_delay.tap;
    earlier = u_delay.violations;
    direction = 1'b0;
    cycles(2);
    move = 1'b1;
    cycles(1);
    move = 1'b0;
    cycles(3);
    check("control_timing", u_delay.violations == earlier + 1, $sformatf("MOVE high for one cycle: %0d violations",
                                                                         u_delay.violations - earlier));
    earlier = u_delay.violations;
    move = 1'b1;
    cycles(2);
    move = 1'b0;
    cycles(1);
    move = 1'b1;
    cycles(2);
    move = 1'b0;
    cycles(2);
    check("control_timing", u_delay.violations == earlier + 1, $sformatf("MOVE low for one cycle: %0d violations",
                                                                         u_delay.violations - earlier));
    earlier = u_delay.violations;
    direction = 1'b1;
    cycles(1);
    move = 1'b1;
    cycles(2);
    move = 1'b0;
    cycles(2);
    check("control_timing", u_delay.violations == earlier + 1,
          $sformatf("DIRECTION one cycle ahead of MOVE: %0d violations", u_delay.violations - earlier));
    earlier = u_delay.violations;
    cycles(1);
    move = 1'b1;
    cycles(2);
    move = 1'b0;
    cycles(1);
    direction = 1'b0;
    cycles(2);
    check("control_timing", u_delay.violations == earlier + 1,
          $sformatf("DIRECTION one cycle after MOVE: %0d violations", u_delay.violations - earlier));
    earlier = u_delay.violations;
    cycles(1);
    move = 1'b1;
    cycles(1);
    direction = 1'b1;
    cycles(1);
    move = 1'b0;
    cycles(2);
    direction = 1'b0;
    cycles(2);
    check("control_timing", u_delay.violations == earlier + 1,
          $sformatf("DIRECTION changes while MOVE is high: %0d violations", u_delay.violations - earlier));
    earlier = u_delay.violations;
    load_n = 1'b0;
    cycles(1);
    load_n = 1'b1;
    cycles(2);
    check("control_timing", u_delay.violations == earlier + 1 && u_delay.tap == 0,
          $sformatf("LOADN low for one cycle: %0d violations, tap %0d", u_delay.violations - earlier, u_delay.tap));
    check("tap_count", count == 4, $sformatf("tap %0d after load and four moves up", count));
  endtask

  // IDDRX2F fed with a lane whose bit boundaries sit a fixed offset from the sampling edges
  logic       d = 1'b0;
  logic       edge_clock = 1'b0;
  logic       iddr_reset = 1'b1;
  wire        slow_clock;
  wire  [3:0] q;

  CLKDIVF #(.DIV("2.0")) u_divider (
    .CLKI    (edge_clock),
    .RST     (iddr_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (slow_clock)
  );

  // In the chain cases the IDDRX2F samples the DELAYF's output, as in a capture side.
  logic chain = 1'b0;
  wire  sampled = chain ? z : d;

  IDDRX2F u_iddr (
    .D       (sampled),
    .SCLK    (slow_clock),
    .ECLK    (edge_clock),
    .RST     (iddr_reset),
    .ALIGNWD (1'b0),
    .Q0      (q[0]),
    .Q1      (q[1]),
    .Q2      (q[2]),
    .Q3      (q[3])
  );

  localparam int EDGES = 1200;

  logic    line_bit [EDGES + 1];
  int      edge_index = -1;
  int      load_index = -1;
  realtime origin;
  real     lane_offset;

  // Counts of one case: samples at a transition in the window (by Q3 of their own load and the rest),
  // other samples, and the mismatches of each
  int uncertain, uncertain_wrong, loaded_uncertain, loaded_wrong, certain, certain_wrong;
  int unsigned digest = 32'h811C_9DC5;

  function automatic void judge(int index, logic value, bit loaded_bit);
    logic nominal;
    bit   in_window;
    if (index < 2 || index >= EDGES)
      return;
    nominal = lane_offset < 0.0 ? line_bit[index] : line_bit[index - 1];
    in_window = lane_offset >= -(u_iddr.setup_ps + u_iddr.jitter_ps) / 1000.0
                && lane_offset <= (u_iddr.hold_ps + u_iddr.jitter_ps) / 1000.0
                && line_bit[index] != line_bit[index - 1];
    if (!in_window) begin
      certain++;
      certain_wrong += int'(value !== nominal);
    end else if (loaded_bit) begin
      loaded_uncertain++;
      loaded_wrong += int'(value !== nominal);
      digest = (digest ^ {31'd0, value}) * 32'h0100_0193;
    end else begin
      uncertain++;
      uncertain_wrong += int'(value !== nominal);
      digest = (digest ^ {31'd0, value}) * 32'h0100_0193;
    end
  endfunction

  // Q is read at the falling SCLK edge, after any late replacement, as the bits of the edge that loaded it
  // and the three earlier.
  always @(posedge slow_clock)
    load_index = edge_index;

  always @(negedge slow_clock)
    if (iddr_reset === 1'b0 && load_index >= 0)
      for (int i = 0; i < 4; i++)
        judge(load_index - 3 + i, q[i], i == 3);

  // The lane is driven offset ps from the edges, at D or in the chain cases at A, and delay ps is the
  // DELAYF's part of the way to D.
  task automatic run_lane(real offset_ps, real delay_ps = 0.0);
    lane_offset = (offset_ps + delay_ps) / 1000.0;
    uncertain = 0; uncertain_wrong = 0; loaded_uncertain = 0; loaded_wrong = 0; certain = 0; certain_wrong = 0;
    for (int i = 0; i <= EDGES; i++) begin
      line_pattern = next_state(line_pattern);
      line_bit[i] = line_pattern[20];
    end
    iddr_reset = 1'b1;
    edge_index = -1;
    load_index = -1;
    #20.0;
    iddr_reset = 1'b0;
    #5.0;
    origin = $realtime + 3 * BIT_NS;
    fork
      for (int m = 0; m <= EDGES + 4; m++) begin
        #(origin + m * BIT_NS - $realtime);
        edge_index = m;
        edge_clock = ~edge_clock;
      end
      for (int n = 0; n <= EDGES; n++) begin
        #(origin + n * BIT_NS + offset_ps / 1000.0 - $realtime);
        if (chain)
          a = line_bit[n];
        else
          d = line_bit[n];
      end
    join
    #10.0;
  endtask

  function automatic string counts();
    return $sformatf("offset %0.0f ps: %0d of %0d bits at a transition wrong, %0d of %0d of them loaded late, %0d of %0d other bits wrong",
                     lane_offset * 1000.0, uncertain_wrong, uncertain, loaded_wrong, loaded_uncertain, certain_wrong,
                     certain);
  endfunction

  function automatic bit random_share(int wrong, int total, int least);
    return total >= least && wrong * 10 >= total * 3 && wrong * 10 <= total * 7;
  endfunction

  task automatic window_checks();
    real inside_before [3] = '{-419.0, -300.0, -100.0};
    real inside_after [4] = '{0.0, 100.0, 300.0, 419.0};
    real outside [4] = '{-995.0, -421.0, 421.0, 700.0};

    foreach (inside_before[i]) begin
      run_lane(inside_before[i]);
      check("window_setup", random_share(uncertain_wrong + loaded_wrong, uncertain + loaded_uncertain, 200)
                            && certain_wrong == 0, counts());
    end
    foreach (inside_after[i]) begin
      run_lane(inside_after[i]);
      check("window_hold", random_share(uncertain_wrong, uncertain, 150) && certain_wrong == 0, counts());
      check("window_hold_loaded", random_share(loaded_wrong, loaded_uncertain, 50), counts());
    end
    foreach (outside[i]) begin
      run_lane(outside[i]);
      check("window_outside", certain >= 1000 && certain_wrong == 0 && uncertain == 0, counts());
    end
  endtask

  // A lane through 120 taps, more than a bit, with its transitions once inside the window and once outside
  task automatic chain_checks();
    real delay_ps;
    load();
    step(0, 120);
    delay_ps = 120.0 * u_delay.tap_ps;
    chain = 1'b1;
    run_lane(-300.0 - delay_ps, delay_ps);
    check("chain", u_delay.tap == 120 && random_share(uncertain_wrong + loaded_wrong, uncertain + loaded_uncertain, 200)
                   && certain_wrong == 0, {"through the DELAYF, ", counts()});
    run_lane(700.0 - delay_ps, delay_ps);
    check("chain", certain >= 1000 && certain_wrong == 0 && uncertain == 0, {"through the DELAYF, ", counts()});
    chain = 1'b0;
  endtask

  initial begin
    fork
      delay_checks();
      window_checks();
    join
    chain_checks();
    $display("RANDOM DIGEST %08h", digest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("LANE MODELS PASSED");
    $finish;
  end

endmodule
