  // Lane launch delays and each lane's true eye

  import "DPI-C" function void farend_lane_lag(input int lane, input int bits);

  bit          lane_delays_on;
  real         lane_delay_ps [16];
  int unsigned lane_delay_seed;
  string       lane_delay_source;

  // +eye_skew_ps moves the testbench's eye off the far end, so that make sim-eye-negative can show the
  // end-of-run check failing.
  real eye_skew_ps;

  // Tap size and sampling window, filled from the reference models at the start of the run
  real eye_tap_ps;
  real eye_before_ps;
  real eye_after_ps;
  real eye_bit_ps;

  // Window of each lane, which a lane with no eye (eye_none of the case file) widens
  real lane_before_ps [16];
  real lane_after_ps [16];

  // The eye takes the tap size and the window from models of its own, so that the figures and their
  // plusargs live in the models alone.
  logic       reference_z;
  logic       reference_flag;
  logic [3:0] reference_q;

  DELAYF u_tap_reference (
    .A         (1'b0),
    .LOADN     (1'b1),
    .MOVE      (1'b0),
    .DIRECTION (1'b0),
    .Z         (reference_z),
    .CFLAG     (reference_flag)
  );

  IDDRX2F u_window_reference (
    .D       (1'b0),
    .SCLK    (1'b0),
    .ECLK    (1'b0),
    .RST     (1'b1),
    .ALIGNWD (1'b0),
    .Q0      (reference_q[0]),
    .Q1      (reference_q[1]),
    .Q2      (reference_q[2]),
    .Q3      (reference_q[3])
  );

  // Delay draw
  function automatic int unsigned text_hash(string text);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ {24'd0, text[i]}) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic real uniform(int unsigned seed, int side, int attempt, int lane);
    longint unsigned x;
    x = {seed, 8'(side), 8'(attempt), 16'(lane)};
    x += 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x ^= x >> 31;
    return real'(x >> 11) / 9007199254740992.0;
  endfunction

  // Clean sampling: no bit boundary of the lane within the window of any clock edge. A boundary sits
  // offset ps after an edge, the edges being centred on the far end's bits.
  function automatic real eye_offset_ps(int lane, int tap);
    real offset;
    offset = lane_delay_ps[lane] + eye_skew_ps + tap * eye_tap_ps - eye_bit_ps / 2.0;
    return offset - $floor(offset / eye_bit_ps) * eye_bit_ps;
  endfunction

  function automatic bit eye_clean(int lane, int tap);
    real offset;
    offset = eye_offset_ps(lane, tap);
    return offset > lane_after_ps[lane] && offset < eye_bit_ps - lane_before_ps[lane];
  endfunction

  // Bits by which the sampled stream trails the far end's bits of the side
  function automatic int eye_lag(int lane, int tap);
    return int'($floor((lane_delay_ps[lane] + tap * eye_tap_ps + eye_bit_ps / 2.0) / eye_bit_ps));
  endfunction

  // The choice of a sweep at a step: the widest run of consecutive clean tested taps (the lowest on a tie)
  // and its middle. A run that holds tap 0 or the last tested tap is truncated, and a lane whose widest
  // run is under 8 taps fails.
  function automatic void eye_choice(input int lane, input int step, output int tap, output int start,
                                     output int width, output bit truncated, output bit failed);
    int stride;
    int last_tested;
    int run_start;
    stride = step < 1 ? 1 : step;
    last_tested = (127 / stride) * stride;
    start = 0;
    width = 0;
    run_start = -1;
    for (int tested = 0; tested <= last_tested; tested += stride) begin
      if (!eye_clean(lane, tested))
        run_start = -1;
      else begin
        if (run_start < 0)
          run_start = tested;
        if (tested - run_start + 1 > width) begin
          start = run_start;
          width = tested - run_start + 1;
        end
      end
    end
    tap = width > 0 ? start + (width - 1) / 2 : 0;
    truncated = width > 0 && (start == 0 || start + width - 1 == last_tested);
    failed = width < 8;
  endfunction

  function automatic int eye_expected_tap(int lane, int step);
    int tap, start, width;
    bit truncated, failed;
    eye_choice(lane, step, tap, start, width, truncated, failed);
    return tap;
  endfunction

  // Tolerance band of a chosen tap (tests/top/README.rst, True eye). The true eye is the run of clean
  // taps that holds the expected tap, and the band keeps half its width less the step from the failing
  // tap on each side, the taps just outside 0 to 127 counting as failing. An empty band has low > high.
  function automatic void eye_band(input int lane, input int step, output int low, output int high);
    int tap;
    int first;
    int last;
    int margin;
    tap = eye_expected_tap(lane, step);
    low = 1;
    high = 0;
    if (!eye_clean(lane, tap))
      return;
    first = tap;
    while (first > 0 && eye_clean(lane, first - 1))
      first--;
    last = tap;
    while (last < 127 && eye_clean(lane, last + 1))
      last++;
    margin = (last - first + 1) / 2 - (step < 1 ? 1 : step);
    if (margin < 0)
      margin = 0;
    low = first - 1 + margin > first ? first - 1 + margin : first;
    high = last + 1 - margin < last ? last + 1 - margin : last;
  endfunction

  function automatic bit eye_tap_correct(int lane, int step, int tap);
    int low, high;
    eye_band(lane, step, low, high);
    return tap >= low && tap <= high;
  endfunction

  // Lane delays: a draw from the seed, or the exact list of +lane_delay_ps (16 values in ps, lane 0
  // first). Each side is drawn again until tap 0 samples at least one of its lanes on a transition.
  task automatic setup_lane_delays();
    int    value;
    real   range_ui;
    real   told_tap_ps;
    string list;

    if (!$value$plusargs("lane_delays=%d", value)) value = 1;
    lane_delays_on = value != 0;
    if (!$value$plusargs("lane_delay_max_ui=%f", range_ui)) range_ui = 1.5;
    if (!$value$plusargs("eye_skew_ps=%f", eye_skew_ps)) eye_skew_ps = 0.0;
    if (!$value$plusargs("run_name=%s", lane_delay_source)) lane_delay_source = scenario_path;
    if (!$value$plusargs("lane_delay_seed=%d", lane_delay_seed))
      lane_delay_seed = text_hash(lane_delay_source);
    else
      lane_delay_source = "+lane_delay_seed";

    eye_tap_ps = u_tap_reference.tap_ps;
    eye_before_ps = u_window_reference.setup_ps + u_window_reference.jitter_ps;
    eye_after_ps = u_window_reference.hold_ps + u_window_reference.jitter_ps;
    eye_bit_ps = farend_bit_period_ps();

    // +eye_tap_ps tells the testbench's eye a tap size of its own, so that a run can show the training
    // check failing on the wrong tap size.
    if ($value$plusargs("eye_tap_ps=%f", told_tap_ps))
      eye_tap_ps = told_tap_ps;
    foreach (lane_before_ps[lane]) begin
      lane_before_ps[lane] = eye_before_ps;
      lane_after_ps[lane] = eye_after_ps;
    end

    foreach (lane_delay_ps[lane])
      lane_delay_ps[lane] = 0.0;
    if (!lane_delays_on)
      ;
    else if ($value$plusargs("lane_delay_ps=%s", list)) begin
      int count;
      int from;
      lane_delay_source = "+lane_delay_ps";
      count = 0;
      from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          if (count < 16)
            lane_delay_ps[count] = list.substr(from, i - 1).atoreal();
          count++;
          from = i + 1;
        end
      if (count != 16)
        fail($sformatf("+lane_delay_ps gives %0d values, 16 are needed", count));
    end else begin
      for (int side = 0; side < 2; side++) begin
        bit on_transition;
        on_transition = 0;
        for (int attempt = 0; attempt < 256 && !on_transition; attempt++)
          for (int lane = 8 * side; lane < 8 * side + 8; lane++) begin
            lane_delay_ps[lane] = $floor(uniform(lane_delay_seed, side, attempt, lane) * range_ui * eye_bit_ps);
            on_transition |= !eye_clean(lane, 0);
          end
        if (!on_transition)
          fail($sformatf("no draw of %s lane delays puts a lane on a transition at tap 0", side ? "right" : "left"));
      end
    end
    case_lanes();

    foreach (lane_delay_ps[lane]) begin
      if (lane_delay_ps[lane] < 0.0 || lane_delay_ps[lane] >= (LAUNCH_BITS - 1) * eye_bit_ps)
        fail($sformatf("lane %0d delay %0.1f ps is outside 0 to %0d bits", lane, lane_delay_ps[lane], LAUNCH_BITS - 1));
      farend_lane_lag(lane, eye_lag(lane, 0));
    end
  endtask

  // True eye of every lane at the start of the run, with the choice of a sweep at step 1 and at
  // +eye_step if given. The map has one character a tap: '#' clean, '.' on a transition.
  task automatic print_lane_eyes();
    int steps [$];
    int step;

    steps.push_back(1);
    if ($value$plusargs("eye_step=%d", step) && step > 1)
      steps.push_back(step);
    $display("EYE lane delays %0d, seed %0d (%s), tap %0.1f ps, bit %0.3f ps, window %0.1f ps before and %0.1f ps after each edge",
             lane_delays_on, lane_delay_seed, lane_delay_source, eye_tap_ps, eye_bit_ps,
             eye_before_ps, eye_after_ps);
    for (int lane = 0; lane < 16; lane++) begin
      string map;
      string runs;
      string sampled;
      int    first;
      map = "";
      runs = "";
      first = -1;
      for (int tap = 0; tap <= 128; tap++) begin
        bit clean;
        clean = tap < 128 && eye_clean(lane, tap);
        if (tap < 128)
          map = {map, string'(clean ? "#" : ".")};
        if (clean && first < 0)
          first = tap;
        if (!clean && first >= 0) begin
          runs = {runs, $sformatf(" %0d-%0d", first, tap - 1)};
          first = -1;
        end
      end
      sampled = eye_clean(lane, 0) ? "clean" : "on a transition";
      if (runs == "")
        runs = " none";
      $display("EYE lane %2d delay %7.1f ps (%5.3f UI), lag %0d, tap 0 %s, clean runs%s", lane, lane_delay_ps[lane],
               lane_delay_ps[lane] / eye_bit_ps, eye_lag(lane, 0), sampled, runs);
      if (lane_before_ps[lane] != eye_before_ps || lane_after_ps[lane] != eye_after_ps)
        $display("EYE lane %2d window %0.1f ps before and %0.1f ps after each edge", lane, lane_before_ps[lane],
                 lane_after_ps[lane]);
      foreach (steps[i]) begin
        int    tap, start, width, low, high;
        bit    truncated, failed;
        string flags;
        eye_choice(lane, steps[i], tap, start, width, truncated, failed);
        eye_band(lane, steps[i], low, high);
        flags = "";
        if (truncated)
          flags = {flags, ", truncated"};
        if (failed)
          flags = {flags, ", failed"};
        $display("EYE lane %2d step %0d: tap %0d, run start %0d, width %0d%s, band %0d to %0d", lane, steps[i], tap,
                 start, width, flags, low, high);
      end
      $display("EYE lane %2d %s", lane, map);
    end
  endtask

  // Random bits that each lane's IDDRX2F took. A lane whose tap the eye puts on a transition must have taken
  // some since its tap settled, and a clean lane none.
// The netlist keeps the capture side's hierarchy, with the generate names escaped.
`ifdef TB_NETLIST
  function automatic longint lane_random_bits(int lane);
    longint bits [16];
    bits[0]  = dut.u_left.\g_lane[0].u_iddr .early_bits + dut.u_left.\g_lane[0].u_iddr .late_bits;
    bits[1]  = dut.u_left.\g_lane[1].u_iddr .early_bits + dut.u_left.\g_lane[1].u_iddr .late_bits;
    bits[2]  = dut.u_left.\g_lane[2].u_iddr .early_bits + dut.u_left.\g_lane[2].u_iddr .late_bits;
    bits[3]  = dut.u_left.\g_lane[3].u_iddr .early_bits + dut.u_left.\g_lane[3].u_iddr .late_bits;
    bits[4]  = dut.u_left.\g_lane[4].u_iddr .early_bits + dut.u_left.\g_lane[4].u_iddr .late_bits;
    bits[5]  = dut.u_left.\g_lane[5].u_iddr .early_bits + dut.u_left.\g_lane[5].u_iddr .late_bits;
    bits[6]  = dut.u_left.\g_lane[6].u_iddr .early_bits + dut.u_left.\g_lane[6].u_iddr .late_bits;
    bits[7]  = dut.u_left.\g_lane[7].u_iddr .early_bits + dut.u_left.\g_lane[7].u_iddr .late_bits;
    bits[8]  = dut.u_right.\g_lane[0].u_iddr .early_bits + dut.u_right.\g_lane[0].u_iddr .late_bits;
    bits[9]  = dut.u_right.\g_lane[1].u_iddr .early_bits + dut.u_right.\g_lane[1].u_iddr .late_bits;
    bits[10] = dut.u_right.\g_lane[2].u_iddr .early_bits + dut.u_right.\g_lane[2].u_iddr .late_bits;
    bits[11] = dut.u_right.\g_lane[3].u_iddr .early_bits + dut.u_right.\g_lane[3].u_iddr .late_bits;
    bits[12] = dut.u_right.\g_lane[4].u_iddr .early_bits + dut.u_right.\g_lane[4].u_iddr .late_bits;
    bits[13] = dut.u_right.\g_lane[5].u_iddr .early_bits + dut.u_right.\g_lane[5].u_iddr .late_bits;
    bits[14] = dut.u_right.\g_lane[6].u_iddr .early_bits + dut.u_right.\g_lane[6].u_iddr .late_bits;
    bits[15] = dut.u_right.\g_lane[7].u_iddr .early_bits + dut.u_right.\g_lane[7].u_iddr .late_bits;
    return bits[lane];
  endfunction

  function automatic int lane_tap_now(int lane);
    int taps [16];
    taps[0]  = dut.u_left.\g_lane[0].u_delay .tap;
    taps[1]  = dut.u_left.\g_lane[1].u_delay .tap;
    taps[2]  = dut.u_left.\g_lane[2].u_delay .tap;
    taps[3]  = dut.u_left.\g_lane[3].u_delay .tap;
    taps[4]  = dut.u_left.\g_lane[4].u_delay .tap;
    taps[5]  = dut.u_left.\g_lane[5].u_delay .tap;
    taps[6]  = dut.u_left.\g_lane[6].u_delay .tap;
    taps[7]  = dut.u_left.\g_lane[7].u_delay .tap;
    taps[8]  = dut.u_right.\g_lane[0].u_delay .tap;
    taps[9]  = dut.u_right.\g_lane[1].u_delay .tap;
    taps[10] = dut.u_right.\g_lane[2].u_delay .tap;
    taps[11] = dut.u_right.\g_lane[3].u_delay .tap;
    taps[12] = dut.u_right.\g_lane[4].u_delay .tap;
    taps[13] = dut.u_right.\g_lane[5].u_delay .tap;
    taps[14] = dut.u_right.\g_lane[6].u_delay .tap;
    taps[15] = dut.u_right.\g_lane[7].u_delay .tap;
    return taps[lane];
  endfunction
`else
  function automatic longint lane_random_bits(int lane);
    longint bits [16];
    bits[0]  = dut.u_left.g_lane[0].u_iddr.early_bits + dut.u_left.g_lane[0].u_iddr.late_bits;
    bits[1]  = dut.u_left.g_lane[1].u_iddr.early_bits + dut.u_left.g_lane[1].u_iddr.late_bits;
    bits[2]  = dut.u_left.g_lane[2].u_iddr.early_bits + dut.u_left.g_lane[2].u_iddr.late_bits;
    bits[3]  = dut.u_left.g_lane[3].u_iddr.early_bits + dut.u_left.g_lane[3].u_iddr.late_bits;
    bits[4]  = dut.u_left.g_lane[4].u_iddr.early_bits + dut.u_left.g_lane[4].u_iddr.late_bits;
    bits[5]  = dut.u_left.g_lane[5].u_iddr.early_bits + dut.u_left.g_lane[5].u_iddr.late_bits;
    bits[6]  = dut.u_left.g_lane[6].u_iddr.early_bits + dut.u_left.g_lane[6].u_iddr.late_bits;
    bits[7]  = dut.u_left.g_lane[7].u_iddr.early_bits + dut.u_left.g_lane[7].u_iddr.late_bits;
    bits[8]  = dut.u_right.g_lane[0].u_iddr.early_bits + dut.u_right.g_lane[0].u_iddr.late_bits;
    bits[9]  = dut.u_right.g_lane[1].u_iddr.early_bits + dut.u_right.g_lane[1].u_iddr.late_bits;
    bits[10] = dut.u_right.g_lane[2].u_iddr.early_bits + dut.u_right.g_lane[2].u_iddr.late_bits;
    bits[11] = dut.u_right.g_lane[3].u_iddr.early_bits + dut.u_right.g_lane[3].u_iddr.late_bits;
    bits[12] = dut.u_right.g_lane[4].u_iddr.early_bits + dut.u_right.g_lane[4].u_iddr.late_bits;
    bits[13] = dut.u_right.g_lane[5].u_iddr.early_bits + dut.u_right.g_lane[5].u_iddr.late_bits;
    bits[14] = dut.u_right.g_lane[6].u_iddr.early_bits + dut.u_right.g_lane[6].u_iddr.late_bits;
    bits[15] = dut.u_right.g_lane[7].u_iddr.early_bits + dut.u_right.g_lane[7].u_iddr.late_bits;
    return bits[lane];
  endfunction

  function automatic int lane_tap_now(int lane);
    int taps [16];
    taps[0]  = dut.u_left.g_lane[0].u_delay.tap;
    taps[1]  = dut.u_left.g_lane[1].u_delay.tap;
    taps[2]  = dut.u_left.g_lane[2].u_delay.tap;
    taps[3]  = dut.u_left.g_lane[3].u_delay.tap;
    taps[4]  = dut.u_left.g_lane[4].u_delay.tap;
    taps[5]  = dut.u_left.g_lane[5].u_delay.tap;
    taps[6]  = dut.u_left.g_lane[6].u_delay.tap;
    taps[7]  = dut.u_left.g_lane[7].u_delay.tap;
    taps[8]  = dut.u_right.g_lane[0].u_delay.tap;
    taps[9]  = dut.u_right.g_lane[1].u_delay.tap;
    taps[10] = dut.u_right.g_lane[2].u_delay.tap;
    taps[11] = dut.u_right.g_lane[3].u_delay.tap;
    taps[12] = dut.u_right.g_lane[4].u_delay.tap;
    taps[13] = dut.u_right.g_lane[5].u_delay.tap;
    taps[14] = dut.u_right.g_lane[6].u_delay.tap;
    taps[15] = dut.u_right.g_lane[7].u_delay.tap;
    return taps[lane];
  endfunction
`endif

`ifndef TB_NETLIST

  longint random_bits_settled [16];
  int     tap_settled [16];

  function automatic void lane_settled(int lane);
    random_bits_settled[lane] = lane_random_bits(lane);
    tap_settled[lane] = lane_tap_now(lane);
  endfunction

  function automatic void check_lane_eyes();
    string counts;
    counts = "";
    for (int lane = 0; lane < 16; lane++) begin
      longint bits;
      int     tap;
      tap = tap_settled[lane];
      bits = lane_random_bits(lane) - random_bits_settled[lane];
      counts = {counts, $sformatf(" %0d", bits)};
      if (lane_tap_now(lane) != tap)
        fail($sformatf("lane %0d tap moved from %0d to %0d in the last %0d core cycles", lane, tap,
                       lane_tap_now(lane), LANE_SETTLE_CYCLES));
      else if (eye_clean(lane, tap) && bits != 0)
        fail($sformatf("lane %0d is clean at tap %0d, but its IDDRX2F took %0d random bits there", lane, tap, bits));
      else if (!eye_clean(lane, tap) && bits == 0)
        fail($sformatf("lane %0d samples on a transition at tap %0d, but its IDDRX2F took no random bit there", lane,
                       tap));
    end
    note($sformatf("random bits taken by lane since its tap settled:%s", counts));
  endfunction
`endif
