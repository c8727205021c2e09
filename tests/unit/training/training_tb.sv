// Eye training unit testbench: one side's trainer against eight lane models that track their DELAYF taps
`timescale 1ns/1ps
module training_tb;

  // The lock limit is cut from 768 block times so that a failing tap costs about 4,200 cycles, not 13,400. A
  // move slip's lock loss (31 blocks at most), the longest lock time and the run take at most 159 block times
  // from the move, and the limit starts 8 block times after the move. The worst lane then has 41 block times
  // to spare, about the share that the full-size unit keeps (128 of 768).
  localparam int LOCK_LIMIT = 192;
  localparam int LOCK_TIME_MAX = 64;
  localparam int RUN_BLOCKS = 64;
  localparam int SETTLE_CYCLES = 64;
  localparam int STOP_CYCLES = 16;
  localparam int SIDE_START_CYCLES = 280;

  // A LATE lane's run ends up to 7 cycles before the block time set by the phase of its blocks, so a LATE tap
  // keeps 2 block times from the limit. A tap takes 10 to 13 cycles more than the wait, its attempts and the
  // move, to leave the window, end the tap and meet the phase of the MOVE pulses, and 16 are allowed.
  localparam int LATE_MARGIN = 2;
  localparam int TAP_OVERHEAD = 16;

  // The guard before a second attempt keeps its full 128 block times here, since it is what the sync error
  // lanes are built around. A pause outlasts a whole failing window.
  localparam int GUARD_BLOCKS = 128;
  localparam int PAUSE_CYCLES = 8 * (2 * LOCK_LIMIT + GUARD_BLOCKS) + 400;

  localparam logic [1:0] UNTRAINED = 2'd0;
  localparam logic [1:0] SWEEPING = 2'd1;
  localparam logic [1:0] MOVING = 2'd2;
  localparam logic [1:0] TRAINED = 2'd3;

  typedef enum int {PASS, DEAD, FLAKY, MARGINAL, ERRORS, SLIP, SLIP_ERROR, LATE} tap_kind_t;

  // case bookkeeping
  int    passed = 0;
  int    failed = 0;
  int    case_errors = 0;
  string case_name = "";
  string first_failure = "";
  longint cycle = 0;

  function automatic void check(input bit condition, input string text);
    if (!condition) begin
      if (case_errors == 0)
        first_failure = text;
      case_errors++;
      if (case_errors <= 12)
        $display("  cycle %0d: %s", cycle, text);
    end
  endfunction

  // clock and unit
  logic clock = 1'b0;
  always #8.333 clock = !clock;

  logic             reset_n = 1'b0;
  logic             core_ready = 1'b0;
  logic             side_up = 1'b0;
  logic             side_clock_running = 1'b0;
  logic             other_clock_running = 1'b0;
  logic [7:0]       lane_locked = '0;
  logic [7:0]       lane_block = '0;
  logic [7:0]       lane_sync_error = '0;
  logic [6:0]       step = 7'd1;
  logic [15:0]      window = 16'd16;
  logic             retrain = 1'b0;
  logic             tap_write = 1'b0;
  logic [2:0]       tap_write_lane = '0;
  logic [6:0]       tap_write_value = '0;
  logic [7:0]       delay_load_n;
  logic [7:0]       delay_move;
  logic [7:0]       delay_direction;
  logic [1:0]       state;
  logic             partial;
  logic             abandoned;
  logic [6:0]       sweep_tap;
  logic [7:0]       sweep_count;
  logic [7:0][6:0]  lane_tap;
  logic [7:0][6:0]  lane_run_start;
  logic [7:0][7:0]  lane_run_width;
  logic [7:0]       lane_truncated;
  logic [7:0]       lane_partial;
  logic [7:0]       lane_failed;
  logic [7:0]       lane_hand_written;
  logic [7:0]       link_ready;
  logic             eye_read = 1'b0;
  logic [2:0]       eye_read_lane = '0;
  logic [1:0]       eye_read_word = '0;
  logic [31:0]      eye_read_data;

  eye_training #(
    .LOCK_LIMIT (LOCK_LIMIT)
  ) dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .core_ready          (core_ready),
    .side_up             (side_up),
    .side_clock_running  (side_clock_running),
    .other_clock_running (other_clock_running),
    .lane_locked         (lane_locked),
    .lane_block          (lane_block),
    .lane_sync_error     (lane_sync_error),
    .step                (step),
    .window              (window),
    .retrain             (retrain),
    .tap_write           (tap_write),
    .tap_write_lane      (tap_write_lane),
    .tap_write_value     (tap_write_value),
    .delay_load_n        (delay_load_n),
    .delay_move          (delay_move),
    .delay_direction     (delay_direction),
    .state               (state),
    .partial             (partial),
    .abandoned           (abandoned),
    .sweep_tap           (sweep_tap),
    .sweep_count         (sweep_count),
    .lane_tap            (lane_tap),
    .lane_run_start      (lane_run_start),
    .lane_run_width      (lane_run_width),
    .lane_truncated      (lane_truncated),
    .lane_partial        (lane_partial),
    .lane_failed         (lane_failed),
    .lane_hand_written   (lane_hand_written),
    .link_ready          (link_ready),
    .eye_read            (eye_read),
    .eye_read_lane       (eye_read_lane),
    .eye_read_word       (eye_read_word),
    .eye_read_data       (eye_read_data)
  );

  // random draws
  // A small generator of our own, seeded from +seed, gives the same draws on every run of a build.
  int unsigned random_state = 32'h2545_f491;

  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // true eye of every lane
  // MARGINAL taps give a sync error every value blocks on average (the gap drawn within 25%). ERRORS taps give
  // value single sync errors, the first half a window after the run that follows the lane's lock and each
  // next one a guard, a run and half a window later, so that each lands in the middle of the counted part of
  // its own attempt. SLIP taps are clean, except that the far end slips a bit once in the first attempt's
  // counted part. The receiver then stays locked on bad headers until its lock loss rule trips, and relocks.
  // A move onto a SLIP_ERROR tap slips a locked lane, which relocks late and gives one sync error half a
  // window after its run. At a LATE tap the lane locks so that its run ends value block times into each
  // attempt, with no stalls, and drops lock W + 8 blocks after the run. The attempts are timed from the move
  // onto the tap, so a LATE tap must not be the first tested tap or see a pause.
  tap_kind_t eye_kind [8][128];
  int        eye_value [8][128];
  int        table_window = 16;

  task automatic close_lane(input int p);
    for (int t = 0; t < 128; t++) begin
      eye_kind[p][t] = (t + 3 * p) % 5 == 0 ? FLAKY : DEAD;
      eye_value[p][t] = 0;
    end
  endtask

  // Error interval of a marginal tap that passes (see tap_passes)
  function automatic int clean_interval(input int window_blocks);
    return 2 * (window_blocks + GUARD_BLOCKS + RUN_BLOCKS);
  endfunction

  // An eye passes from first to last. Two failing marginal taps lie outside each edge and the edge taps
  // themselves are marginal but pass.
  task automatic open_eye(input int p, input int first, input int last);
    for (int t = first; t <= last; t++) begin
      eye_kind[p][t] = PASS;
      eye_value[p][t] = 0;
    end
    for (int t = first - 2; t <= last + 2; t++)
      if (t >= 0 && t < 128 && (t < first || t > last)) begin
        eye_kind[p][t] = MARGINAL;
        eye_value[p][t] = table_window / 2;
      end
    if (last - first >= 6) begin
      eye_kind[p][first] = MARGINAL;
      eye_value[p][first] = clean_interval(table_window);
      eye_kind[p][last] = MARGINAL;
      eye_value[p][last] = clean_interval(table_window);
    end
  endtask

  task automatic set_tap(input int p, input int t, input tap_kind_t kind, input int value);
    eye_kind[p][t] = kind;
    eye_value[p][t] = value;
  endtask

  // Whether a tap passes follows from the table. A marginal tap must be clearly on one side for the window in
  // use, so that the outcome does not hang on the draws. It fails when no gap between errors holds a run and W
  // blocks. It passes when the next error after the one that ends the first attempt comes after the second
  // attempt's counted part. After an error in the counted part that is the guard, the second run and W blocks,
  // W + 192 in all. An error that keeps the first attempt from settling lies in the last RUN_BLOCKS block times
  // of its limit, and the second counted part then ends up to W + 256 blocks after it, which sets the bound.
  // Both sides keep 8 blocks of slack for stalls. A LATE tap must end its run LATE_MARGIN block times or more
  // inside or outside the limit.
  function automatic bit tap_passes(input int p, input int t, input int window_blocks);
    case (eye_kind[p][t])
      PASS:       return 1'b1;
      SLIP:       return 1'b1;
      SLIP_ERROR: return 1'b1;
      ERRORS:     return eye_value[p][t] <= 1;
      LATE: begin
        check(eye_value[p][t] <= LOCK_LIMIT - LATE_MARGIN || eye_value[p][t] >= LOCK_LIMIT + LATE_MARGIN,
              $sformatf("table: lane %0d tap %0d ends its run %0d block times into the attempt, too near the limit",
                        p, t, eye_value[p][t]));
        return eye_value[p][t] < LOCK_LIMIT;
      end
      MARGINAL: begin
        if (eye_value[p][t] * 3 / 4 >= GUARD_BLOCKS + 2 * RUN_BLOCKS + window_blocks + 8)
          return 1'b1;
        check((eye_value[p][t] * 5 + 3) / 4 <= RUN_BLOCKS + window_blocks - 2,
              $sformatf("table: lane %0d tap %0d error interval %0d is neither clearly passing nor failing at W %0d",
                        p, t, eye_value[p][t], window_blocks));
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // DELAYF and lane models
  int  delay_tap [8];
  bit  move_last [8];
  bit  direction_last [8];
  bit  load_n_last [8];
  longint direction_changed [8];
  longint move_rose [8];
  longint move_fell [8];
  longint load_fell [8];
  int  control_activity = 0;
  int  move_pulses = 0;
  longint tap_changed = 0;

  bit  words_stopped = 1'b0;
  int  sweep_window = 16;
  bit  receiving [8];
  bit  locked [8];
  int  lock_wait [8];
  int  pending [8];
  int  stall [8];
  int  phase [8];
  int  since_lock [8];
  int  countdown [8];
  int  window_count [8];
  int  window_errors [8];
  longint last_block [8];
  bit  slip_due [8];
  int  slip_offset [8];
  bit  bad_headers [8];
  bit  far_end_bad [8];
  int  bad_run [8];
  longint run_open [8];
  longint settle_due [8];
  longint attempt_start [8];
  int  run_blocks [8];
  bit  settled [8];

  // lane model totals
  int  blocks_sent = 0;
  int  blocks_close = 0;
  int  sync_errors_sent = 0;
  int  lock_losses = 0;
  int  move_slips = 0;
  int  far_end_slips = 0;
  int  sweep_slips = 0;
  int  shortest_bad_run = 0;
  int  longest_bad_run = 0;
  int  slip_error_arrivals = 0;
  int  longest_settle = 0;

  task automatic reset_models();
    for (int p = 0; p < 8; p++) begin
      delay_tap[p] = 0;
      move_last[p] = 1'b0;
      direction_last[p] = 1'b0;
      load_n_last[p] = 1'b1;
      direction_changed[p] = -100;
      move_rose[p] = -100;
      move_fell[p] = -100;
      load_fell[p] = -100;
      receiving[p] = 1'b0;
      locked[p] = 1'b0;
      lock_wait[p] = -1;
      pending[p] = 0;
      stall[p] = 0;
      phase[p] = p;
      since_lock[p] = 0;
      slip_due[p] = 1'b0;
      bad_headers[p] = 1'b0;
      settled[p] = 1'b1;
    end
    words_stopped = 1'b0;
    control_activity = 0;
    move_pulses = 0;
  endtask

  // An ERRORS lane locks after the wait that follows a move, so that its run starts at its lock. A SLIP_ERROR
  // lane relocks 40 to 48 block times after the lock loss of its move slip.
  function automatic void arm_lock(input int p);
    locked[p] = 1'b0;
    bad_headers[p] = 1'b0;
    far_end_bad[p] = 1'b0;
    run_blocks[p] = 0;
    case (eye_kind[p][delay_tap[p]])
      DEAD:       lock_wait[p] = -1;
      FLAKY:      lock_wait[p] = 8 * draw(1, LOCK_TIME_MAX / 4);
      ERRORS:     lock_wait[p] = 8 * (SETTLE_CYCLES / 8 + 8 + draw(0, 8));
      SLIP_ERROR: lock_wait[p] = 8 * (40 + draw(0, 8));
      LATE: begin
        longint next_lock = attempt_start[p] + 8 * (eye_value[p][delay_tap[p]] - RUN_BLOCKS);
        while (next_lock <= cycle)
          next_lock += 8 * (LOCK_LIMIT + GUARD_BLOCKS);
        lock_wait[p] = int'(next_lock - cycle);
      end
      default:    lock_wait[p] = 8 * draw(1, LOCK_TIME_MAX);
    endcase
  endfunction

  function automatic void take_lock(input int p);
    locked[p] = 1'b1;
    since_lock[p] = 0;
    last_block[p] = -100;
    pending[p] = 0;
    window_count[p] = 0;
    window_errors[p] = 0;
    case (eye_kind[p][delay_tap[p]])
      MARGINAL: countdown[p] = draw(1, eye_value[p][delay_tap[p]]);
      FLAKY:    countdown[p] = draw(RUN_BLOCKS + 2, RUN_BLOCKS + sweep_window / 2);
      default:  countdown[p] = 0;
    endcase
  endfunction

  // arrival on a tap
  // The lane counts its own run of locked blocks without a sync error, from 48 cycles after the wait that
  // follows its move. That is later than the unit's attempt starts, so a far-end slip placed after the lane's
  // run falls after the unit's run too, within the first half of the counted part. A lane at a tap that
  // passes must finish its run by the attempt's limit, counted from the earliest start of the attempt.
  function automatic void arrive(input int p);
    int spread = sweep_window / 2 > 8 ? sweep_window / 2 - 8 : 1;
    slip_due[p] = eye_kind[p][delay_tap[p]] == SLIP;
    slip_offset[p] = draw(1, spread);
    run_open[p] = cycle + SETTLE_CYCLES + 48;
    settle_due[p] = cycle + SETTLE_CYCLES + 8 * LOCK_LIMIT;
    attempt_start[p] = cycle + SETTLE_CYCLES;
    run_blocks[p] = 0;
    settled[p] = 1'b0;
  endfunction

  // A far-end slip or a single line error does not change the sampling point, so a move onto a SLIP or
  // SLIP_ERROR tap is a move inside the eye.
  function automatic bit inside_eye(input int p, input int t);
    return eye_kind[p][t] == PASS || eye_kind[p][t] == SLIP || eye_kind[p][t] == SLIP_ERROR;
  endfunction

  function automatic bit settles_in_time(input int p);
    tap_kind_t kind = eye_kind[p][delay_tap[p]];
    return kind == PASS || kind == SLIP || kind == ERRORS || kind == SLIP_ERROR;
  endfunction

  // The controls come from core-clock flops, so one sample a cycle sees every change. Returns 1 when the tap
  // moved.
  function automatic bit delayf_cycle(input int p);
    bit move = delay_move[p];
    bit direction = delay_direction[p];
    bit load_n = delay_load_n[p];
    int tap_was = delay_tap[p];

    if (direction != direction_last[p]) begin
      check(!(move && move_last[p]), $sformatf("lane %0d: DIRECTION changed while MOVE was high", p));
      check(cycle - move_fell[p] >= 2,
            $sformatf("lane %0d: DIRECTION changed %0d cycles after MOVE fell", p, cycle - move_fell[p]));
      direction_changed[p] = cycle;
    end

    if (move && !move_last[p]) begin
      check(cycle - direction_changed[p] >= 2,
            $sformatf("lane %0d: MOVE rose %0d cycles after DIRECTION changed", p, cycle - direction_changed[p]));
      check(cycle - move_fell[p] >= 2,
            $sformatf("lane %0d: MOVE low for %0d cycles between pulses", p, cycle - move_fell[p]));
      check(load_n, $sformatf("lane %0d: MOVE rose while LOADN was low", p));
      control_activity++;
      move_pulses++;
      if (!direction) begin
        check(delay_tap[p] != 127, $sformatf("lane %0d: MOVE up at tap 127 (CFLAG)", p));
        if (delay_tap[p] != 127)
          delay_tap[p]++;
      end else begin
        check(delay_tap[p] != 0, $sformatf("lane %0d: MOVE down at tap 0 (CFLAG)", p));
        if (delay_tap[p] != 0)
          delay_tap[p]--;
      end
      move_rose[p] = cycle;
    end

    if (!move && move_last[p]) begin
      check(cycle - move_rose[p] >= 2,
            $sformatf("lane %0d: MOVE high for %0d cycles", p, cycle - move_rose[p]));
      move_fell[p] = cycle;
    end

    if (!load_n && load_n_last[p]) begin
      load_fell[p] = cycle;
      control_activity++;
    end
    if (load_n && !load_n_last[p])
      check(cycle - load_fell[p] >= 2,
            $sformatf("lane %0d: LOADN low for %0d cycles", p, cycle - load_fell[p]));
    if (!load_n)
      delay_tap[p] = 0;

    move_last[p] = move;
    direction_last[p] = direction;
    load_n_last[p] = load_n;
    return delay_tap[p] != tap_was;
  endfunction

  // One cycle of a lane receiver: lock after the drawn lock time, one block every 8 cycles with an occasional
  // stall that the lane then catches up on, sync errors from the table and from slips, and the lock loss of
  // the receiver's 16 errors in 64 blocks. A move across an eye edge slips a locked lane, as do a move onto a
  // SLIP_ERROR tap and one move in 32 inside the eye. The receiver stays locked on the old boundary and every
  // header is bad until the lock loss rule trips, 16 to 31 blocks later, the quickest the rule allows. Headers
  // that were bad one time in two would take up to about 80 blocks, which with the longest lock time and the
  // run would not fit in the cut limit.
  function automatic void lane_cycle(input int p, input bit moved, input int tap_before, output bit out_locked,
                                     output bit out_block, output bit out_error);
    bit lose = 1'b0;
    out_locked = 1'b0;
    out_block = 1'b0;
    out_error = 1'b0;

    if (!(core_ready && side_up)) begin
      receiving[p] = 1'b0;
      locked[p] = 1'b0;
      return;
    end
    if (!receiving[p]) begin
      receiving[p] = 1'b1;
      arrive(p);
      arm_lock(p);
    end

    if (moved) begin
      arrive(p);
      if (!locked[p] || eye_kind[p][delay_tap[p]] == LATE)
        arm_lock(p);
      else if (!inside_eye(p, tap_before) || !inside_eye(p, delay_tap[p])
               || eye_kind[p][delay_tap[p]] == SLIP_ERROR || draw(0, 31) == 0) begin
        if (!bad_headers[p])
          bad_run[p] = 0;
        bad_headers[p] = 1'b1;
        far_end_bad[p] = 1'b0;
        move_slips++;
        if (eye_kind[p][delay_tap[p]] == SLIP_ERROR && state == SWEEPING)
          slip_error_arrivals++;
      end
    end

    if (words_stopped) begin
      out_locked = locked[p];
      return;
    end

    if (!settled[p] && cycle == settle_due[p] && state == SWEEPING && settles_in_time(p))
      check(1'b0, $sformatf("table: lane %0d has not settled at tap %0d within %0d block times",
                            p, delay_tap[p], LOCK_LIMIT));

    if (!locked[p]) begin
      if (lock_wait[p] > 0) begin
        lock_wait[p]--;
        if (lock_wait[p] == 0)
          take_lock(p);
      end
      out_locked = locked[p];
      return;
    end

    phase[p] = (phase[p] + 1) % 8;
    if (phase[p] == 0)
      pending[p]++;
    if (stall[p] > 0)
      stall[p]--;
    else if (eye_kind[p][delay_tap[p]] != LATE && draw(0, 255) == 0)
      stall[p] = draw(4, 24);

    out_locked = 1'b1;
    if (stall[p] == 0 && pending[p] > 0) begin
      pending[p]--;
      since_lock[p]++;
      out_block = 1'b1;
      blocks_sent++;
      if (cycle - last_block[p] < 8)
        blocks_close++;
      last_block[p] = cycle;
      if (slip_due[p] && settled[p] && run_blocks[p] == RUN_BLOCKS + slip_offset[p] - 1) begin
        slip_due[p] = 1'b0;
        bad_headers[p] = 1'b1;
        far_end_bad[p] = 1'b1;
        bad_run[p] = 0;
        far_end_slips++;
        if (state == SWEEPING)
          sweep_slips++;
      end
      if (bad_headers[p]) begin
        out_error = 1'b1;
        bad_run[p]++;
      end else case (eye_kind[p][delay_tap[p]])
        MARGINAL: begin
          countdown[p]--;
          if (countdown[p] == 0) begin
            out_error = 1'b1;
            countdown[p] = draw(eye_value[p][delay_tap[p]] * 3 / 4, (eye_value[p][delay_tap[p]] * 5 + 3) / 4);
          end
        end
        ERRORS: begin
          int spacing = GUARD_BLOCKS + RUN_BLOCKS + sweep_window / 2;
          int after_first = since_lock[p] - RUN_BLOCKS - sweep_window / 2;
          out_error = after_first >= 0 && after_first % spacing == 0
                      && after_first / spacing < eye_value[p][delay_tap[p]];
        end
        SLIP_ERROR:
          out_error = since_lock[p] == RUN_BLOCKS + sweep_window / 2;
        LATE:
          lose = since_lock[p] == RUN_BLOCKS + sweep_window + 8;
        FLAKY: begin
          countdown[p]--;
          if (countdown[p] == 0) begin
            out_error = 1'b1;
            lose = 1'b1;
          end
        end
        default: ;
      endcase
      if (cycle >= run_open[p]) begin
        run_blocks[p] = out_error ? 0 : run_blocks[p] + 1;
        if (run_blocks[p] == RUN_BLOCKS && !settled[p]) begin
          settled[p] = 1'b1;
          if (settles_in_time(p) && settle_due[p] - cycle < 8 * LOCK_LIMIT - longest_settle)
            longest_settle = 8 * LOCK_LIMIT - int'(settle_due[p] - cycle);
        end
      end
      window_count[p]++;
      if (out_error)
        window_errors[p]++;
      if (window_errors[p] == 16)
        lose = 1'b1;
      if (window_count[p] == 64) begin
        window_count[p] = 0;
        window_errors[p] = 0;
      end
      if (out_error)
        sync_errors_sent++;
      // Errors before a move slip count towards the lock loss, so only a far-end slip on a clean tap shows
      // the full run of bad headers.
      if (lose) begin
        lock_losses++;
        if (bad_headers[p])
          check(bad_run[p] <= 31, $sformatf("lane %0d: %0d bad headers before the lock loss", p, bad_run[p]));
        if (far_end_bad[p]) begin
          if (shortest_bad_run == 0 || bad_run[p] < shortest_bad_run)
            shortest_bad_run = bad_run[p];
          if (bad_run[p] > longest_bad_run)
            longest_bad_run = bad_run[p];
        end
        arm_lock(p);
      end
    end
  endfunction

  // monitor of the unit
  logic [1:0] state_last = UNTRAINED;
  logic [7:0] failed_last = '0;
  int         state_changes = 0;
  int         sweeps_started = 0;
  int         sweeps_ended = 0;
  bit         in_sweep = 1'b0;
  int         sweeping_cycles = 0;
  int         sweep_taps_seen [$];
  longint     tap_began = 0;
  int         tap_cycles [128];
  bit         checking = 1'b0;

  always @(posedge clock) begin
    bit moved [8];
    int tap_was [8];
    logic [7:0] next_locked, next_block, next_error;

    cycle <= cycle + 1;

    for (int p = 0; p < 8; p++) begin
      bit out_locked, out_block, out_error;
      tap_was[p] = delay_tap[p];
      moved[p] = delayf_cycle(p);
      if (moved[p])
        tap_changed = cycle;
      lane_cycle(p, moved[p], tap_was[p], out_locked, out_block, out_error);
      next_locked[p] = out_locked;
      next_block[p] = out_block;
      next_error[p] = out_error;
    end
    lane_locked <= next_locked;
    lane_block <= next_block;
    lane_sync_error <= next_error;

    // link_ready and lane_tap may follow the state and the failed flags one cycle late.
    if (checking && reset_n) begin
      if (state == state_last && lane_failed == failed_last)
        check(link_ready == (state == TRAINED ? ~lane_failed : 8'h00),
              $sformatf("link_ready %h in state %0d with failed lanes %h", link_ready, state, lane_failed));
      if ((state == UNTRAINED || state == TRAINED) && state == state_last)
        for (int p = 0; p < 8; p++)
          check(lane_tap[p] == delay_tap[p],
                $sformatf("lane %0d: lane_tap %0d in state %0d but the DELAYF is at tap %0d",
                          p, lane_tap[p], state, delay_tap[p]));

      if (state != state_last)
        state_changes++;
      if (state == SWEEPING && state_last != SWEEPING && !in_sweep) begin
        in_sweep = 1'b1;
        sweeps_started++;
        sweep_window = window == 0 ? 1 : int'(window);
        sweep_taps_seen.delete();
        sweeping_cycles = 0;
        for (int t = 0; t < 128; t++)
          tap_cycles[t] = 0;
      end
      if (in_sweep && (state == UNTRAINED || state == TRAINED)) begin
        in_sweep = 1'b0;
        sweeps_ended++;
      end

      // The sweep's first cycle is let through for sweep_tap. A tap is timed from the step onto it to the step
      // off it or the end of the sweep.
      if (state == SWEEPING) begin
        sweeping_cycles++;
        if (sweeping_cycles > 1 && (sweep_taps_seen.size() == 0 || sweep_taps_seen[$] != int'(sweep_tap))) begin
          if (sweep_taps_seen.size() > 0)
            tap_cycles[sweep_taps_seen[$]] = int'(cycle - tap_began);
          tap_began = cycle;
          sweep_taps_seen.push_back(int'(sweep_tap));
        end
      end
      if (in_sweep && state == MOVING && state_last == SWEEPING && sweep_taps_seen.size() > 0)
        tap_cycles[sweep_taps_seen[$]] = int'(cycle - tap_began);
    end
    state_last <= state;
    failed_last <= lane_failed;
  end

  // expected results
  int          expect_start [8];
  int          expect_width [8];
  int          expect_tap [8];
  bit          expect_truncated [8];
  bit          expect_failed [8];
  bit          expect_lane_partial [8];
  bit          expect_hand_written [8];
  logic [127:0] expect_map [8];
  logic [1:0]  expect_state;
  bit          expect_partial;
  bit          expect_abandoned;
  int          expect_count = 0;

  function automatic int last_tested(input int step_value);
    int s = step_value == 0 ? 1 : step_value;
    return (127 / s) * s;
  endfunction

  // Rule of the chosen run over the tested taps up to last_ended, the last tap whose test has ended. The
  // widest run wins and the lowest of equal runs, the chosen tap is its middle rounded down, and a run that
  // touches tap 0 or last_ended is truncated.
  function automatic void expect_runs(input int step_value, input int window_blocks, input int last_ended);
    int s = step_value == 0 ? 1 : step_value;
    for (int p = 0; p < 8; p++) begin
      int run_first = -1;
      int best_first = 0;
      int best_width = 0;
      expect_map[p] = '0;
      for (int t = 0; t <= last_ended; t += s) begin
        if (tap_passes(p, t, window_blocks)) begin
          expect_map[p][t] = 1'b1;
          if (run_first < 0)
            run_first = t;
          if (t - run_first + 1 > best_width) begin
            best_first = run_first;
            best_width = t - run_first + 1;
          end
        end else
          run_first = -1;
      end
      expect_start[p] = best_first;
      expect_width[p] = best_width;
      expect_truncated[p] = best_width > 0 && (best_first == 0 || best_first + best_width - 1 == last_ended);
      expect_failed[p] = best_width < 8;
      expect_tap[p] = best_width > 0 ? best_first + (best_width - 1) / 2 : 0;
      expect_lane_partial[p] = 1'b0;
      expect_hand_written[p] = 1'b0;
    end
  endfunction

  function automatic void expect_full_sweep(input int step_value, input int window_blocks);
    expect_runs(step_value, window_blocks, last_tested(step_value));
    expect_state = TRAINED;
    expect_partial = 1'b0;
    expect_abandoned = 1'b0;
    expect_count++;
  endfunction

  function automatic bit every_lane_has_16(input int step_value, input int window_blocks, input int last_ended);
    expect_runs(step_value, window_blocks, last_ended);
    for (int p = 0; p < 8; p++)
      if (expect_width[p] < 16)
        return 1'b0;
    return 1'b1;
  endfunction

  // The map is read a word at a time, each word 32 cycles after its request.
  logic [127:0] eye_map [8];

  task automatic read_eye_map();
    for (int p = 0; p < 8; p++)
      for (int w = 0; w < 4; w++) begin
        @(negedge clock);
        eye_read = 1'b1;
        eye_read_lane = 3'(p);
        eye_read_word = 2'(w);
        @(negedge clock);
        eye_read = 1'b0;
        cycles(33);
        @(negedge clock);
        eye_map[p][32 * w +: 32] = eye_read_data;
      end
  endtask

  task automatic check_unit(input string label, input bit check_taps = 1'b1);
    check(state == expect_state, $sformatf("%s: state %0d, expected %0d", label, state, expect_state));
    check(partial == expect_partial, $sformatf("%s: partial %0d, expected %0d", label, partial, expect_partial));
    check(abandoned == expect_abandoned,
          $sformatf("%s: abandoned %0d, expected %0d", label, abandoned, expect_abandoned));
    check(sweep_count == 8'(expect_count),
          $sformatf("%s: sweep count %0d, expected %0d", label, sweep_count, expect_count));
    for (int p = 0; p < 8; p++) begin
      if (check_taps) begin
        check(delay_tap[p] == expect_tap[p],
              $sformatf("%s: lane %0d DELAYF at tap %0d, expected %0d", label, p, delay_tap[p], expect_tap[p]));
        check(lane_tap[p] == 7'(expect_tap[p]),
              $sformatf("%s: lane %0d lane_tap %0d, expected %0d", label, p, lane_tap[p], expect_tap[p]));
      end
      check(lane_run_start[p] == 7'(expect_start[p]),
            $sformatf("%s: lane %0d run start %0d, expected %0d", label, p, lane_run_start[p], expect_start[p]));
      check(lane_run_width[p] == 8'(expect_width[p]),
            $sformatf("%s: lane %0d run width %0d, expected %0d", label, p, lane_run_width[p], expect_width[p]));
      check(lane_truncated[p] == expect_truncated[p],
            $sformatf("%s: lane %0d truncated %0d, expected %0d", label, p, lane_truncated[p], expect_truncated[p]));
      check(lane_failed[p] == expect_failed[p],
            $sformatf("%s: lane %0d failed %0d, expected %0d", label, p, lane_failed[p], expect_failed[p]));
      check(lane_partial[p] == expect_lane_partial[p],
            $sformatf("%s: lane %0d partial %0d, expected %0d", label, p, lane_partial[p], expect_lane_partial[p]));
      check(lane_hand_written[p] == expect_hand_written[p],
            $sformatf("%s: lane %0d hand-written %0d, expected %0d", label, p, lane_hand_written[p],
                      expect_hand_written[p]));
      check(link_ready[p] == (expect_state == TRAINED && !expect_failed[p]),
            $sformatf("%s: lane %0d link_ready %0d", label, p, link_ready[p]));
    end
    read_eye_map();
    for (int p = 0; p < 8; p++)
      check(eye_map[p] == expect_map[p],
            $sformatf("%s: lane %0d eye map %h, expected %h", label, p, eye_map[p], expect_map[p]));
  endtask

  task automatic check_sweep_taps(input string label, input int step_value, input int last);
    int s = step_value == 0 ? 1 : step_value;
    int count = last / s + 1;
    bit same = sweep_taps_seen.size() == count;
    for (int i = 0; same && i < count; i++)
      same = sweep_taps_seen[i] == i * s;
    check(same, $sformatf("%s: sweep_tap went through %0d values from %0d to %0d, expected 0 to %0d in steps of %0d",
                          label, sweep_taps_seen.size(), sweep_taps_seen.size() > 0 ? sweep_taps_seen[0] : -1,
                          sweep_taps_seen.size() > 0 ? sweep_taps_seen[$] : -1, last, s));
  endtask

  // stimulus
  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic wait_until_state(input logic [1:0] wanted, input int limit, input string what);
    int waited = 0;
    while (state != wanted && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    check(state == wanted, $sformatf("time-out after %0d cycles waiting for %s", limit, what));
  endtask

  // Every tested tap is allowed the longest window, two attempts that settle late and fail near their ends with
  // the guard between them.
  function automatic int sweep_limit(input int step_value, input int window_blocks);
    int s = step_value == 0 ? 1 : step_value;
    return (127 / s + 1) * (SETTLE_CYCLES + 16 * (LOCK_LIMIT + window_blocks + 8) + 8 * GUARD_BLOCKS + 8 * s + 200)
           + 20_000;
  endfunction

  task automatic wait_sweep_end(input int step_value, input int window_blocks, input string what);
    int waited = 0;
    int target = sweeps_started;
    int limit = sweep_limit(step_value, window_blocks);
    while (!(sweeps_ended == target && sweeps_started == target) && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    check(sweeps_ended == target && sweeps_started == target,
          $sformatf("time-out after %0d cycles waiting for the end of %s", limit, what));
    cycles(2);
  endtask

  task automatic wait_sweep_start(input int limit, input string what);
    int waited = 0;
    int target = sweeps_started + 1;
    while (sweeps_started < target && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    check(sweeps_started == target, $sformatf("time-out after %0d cycles waiting for %s to start", limit, what));
  endtask

  // Waits until every lane has sat at tap t for SETTLE_CYCLES and 48 cycles more, inside the first window.
  task automatic wait_tap_window(input int t, input int limit);
    int waited = 0;
    bit there = 1'b0;
    while (!there && waited < limit) begin
      @(posedge clock);
      waited++;
      there = state == SWEEPING && int'(sweep_tap) == t && cycle - tap_changed >= SETTLE_CYCLES + 48;
      for (int p = 0; p < 8; p++)
        there &= delay_tap[p] == t;
    end
    check(there, $sformatf("time-out after %0d cycles waiting for the window at tap %0d", limit, t));
  endtask

  task automatic board_reset(input int step_value, input int window_blocks);
    @(negedge clock);
    checking = 1'b0;
    reset_n = 1'b0;
    core_ready = 1'b0;
    side_up = 1'b0;
    side_clock_running = 1'b0;
    other_clock_running = 1'b0;
    retrain = 1'b0;
    tap_write = 1'b0;
    step = 7'(step_value);
    window = 16'(window_blocks);
    table_window = window_blocks;
    reset_models();
    cycles(8);
    @(negedge clock);
    reset_n = 1'b1;
    checking = 1'b1;
    expect_count = 0;
    sweep_taps_seen.delete();
    in_sweep = 1'b0;
    sweeps_started = 0;
    sweeps_ended = 0;
    cycles(4);
    @(negedge clock);
    core_ready = 1'b1;
    for (int p = 0; p < 8; p++)
      close_lane(p);
  endtask

  // Both clocks start, and the side's capture comes up once its sequencer has run.
  task automatic clocks_start();
    cycles(8);
    @(negedge clock);
    other_clock_running = 1'b1;
    side_clock_running = 1'b1;
    check(state == UNTRAINED && sweep_count == 0 && link_ready == 0 && move_pulses == 0,
          $sformatf("before the side came up: state %0d, sweep count %0d, link_ready %h, %0d MOVE pulses",
                    state, sweep_count, link_ready, move_pulses));
    cycles(SIDE_START_CYCLES);
    @(negedge clock);
    side_up = 1'b1;
  endtask

  // The capture FIFO runs dry as soon as the clock stops, and the monitor drops side_up and
  // side_clock_running together STOP_CYCLES later.
  task automatic clock_stop();
    @(negedge clock);
    words_stopped = 1'b1;
    cycles(STOP_CYCLES + 1);
    @(negedge clock);
    side_clock_running = 1'b0;
    side_up = 1'b0;
    words_stopped = 1'b0;
  endtask

  task automatic clock_return();
    cycles(3);
    @(negedge clock);
    side_clock_running = 1'b1;
    cycles(SIDE_START_CYCLES);
    @(negedge clock);
    side_up = 1'b1;
  endtask

  task automatic capture_reset(input int length);
    @(negedge clock);
    side_up = 1'b0;
    cycles(length);
    @(negedge clock);
    side_up = 1'b1;
  endtask

  // A core reset resets the side sequencers as well. With monitor_reset the clock monitor is held in reset
  // too and shows the clock stopped until the reset ends, as the capture side's monitor does.
  task automatic core_reset(input int length, input bit monitor_reset);
    @(negedge clock);
    core_ready = 1'b0;
    side_up = 1'b0;
    if (monitor_reset)
      side_clock_running = 1'b0;
    cycles(length);
    @(negedge clock);
    core_ready = 1'b1;
    cycles(2);
    @(negedge clock);
    side_clock_running = 1'b1;
    cycles(SIDE_START_CYCLES);
    @(negedge clock);
    side_up = 1'b1;
  endtask

  task automatic pulse_retrain();
    @(negedge clock);
    retrain = 1'b1;
    @(negedge clock);
    retrain = 1'b0;
  endtask

  task automatic write_tap(input int p, input int value);
    @(negedge clock);
    tap_write = 1'b1;
    tap_write_lane = 3'(p);
    tap_write_value = 7'(value);
    @(negedge clock);
    tap_write = 1'b0;
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    first_failure = "";
    $display("case %s", name);
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s: %s (%0d errors)", case_name, first_failure, case_errors);
    end
  endtask

  // Lanes of the plain sweeps: an eye in the middle, eyes cut at tap 0 and at tap 127, two eyes of different
  // widths, two of equal widths, a closed lane, an eye of 7 taps, which fails, and one of 8, which does not.
  task automatic lanes_step1();
    open_eye(0, 40, 85);
    open_eye(1, 0, 30);
    open_eye(2, 95, 127);
    open_eye(3, 5, 20);
    open_eye(3, 60, 95);
    open_eye(4, 10, 30);
    open_eye(4, 70, 90);
    open_eye(6, 50, 56);
    open_eye(7, 100, 107);
  endtask

  // The same kinds of lane for a step of 8 (tested taps 0, 8, ... 120). Lane 3 has runs of 9 and 33 taps,
  // lane 4 two runs of 17, and lane 5 a single tested tap in its eye.
  task automatic lanes_step8();
    open_eye(0, 37, 80);
    open_eye(1, 0, 25);
    open_eye(2, 100, 127);
    open_eye(3, 10, 30);
    open_eye(3, 60, 100);
    open_eye(4, 8, 24);
    open_eye(4, 72, 88);
    open_eye(5, 50, 60);
    open_eye(7, 2, 127);
  endtask

  task automatic run_power_up_sweep(input int step_value, input int window_blocks, input string label);
    clocks_start();
    wait_sweep_start(1000, label);
    wait_sweep_end(step_value, window_blocks, label);
    check_sweep_taps(label, step_value, last_tested(step_value));
    expect_full_sweep(step_value, window_blocks);
    check_unit(label);
  endtask

  // cases
  task automatic case_sweep_step1();
    start_case("sweep_step1");
    board_reset(1, 32);
    lanes_step1();
    run_power_up_sweep(1, 32, "sweep at step 1");
    end_case();
  endtask

  // Step and window change on the inputs during the sweep, and the unit must keep the values it took at the
  // start.
  task automatic case_sweep_step8();
    start_case("sweep_step8");
    board_reset(8, 16);
    lanes_step8();
    clocks_start();
    wait_sweep_start(1000, "sweep at step 8");
    wait_tap_window(40, sweep_limit(8, 16));
    @(negedge clock);
    step = 7'd1;
    window = 16'd64;
    wait_sweep_end(8, 16, "sweep at step 8");
    check_sweep_taps("sweep at step 8", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("sweep at step 8");
    end_case();
  endtask

  // A single sync error in the first attempt passes on the retry, and an error in each of two attempts fails
  // the tap. Marginal taps inside eyes pass or fail by their rates, lane 5's just over the passing rate.
  task automatic case_sync_errors();
    start_case("sync_errors");
    board_reset(4, 24);
    open_eye(0, 20, 100);
    set_tap(0, 60, ERRORS, 1);
    open_eye(1, 20, 100);
    set_tap(1, 52, ERRORS, 2);
    open_eye(2, 30, 90);
    set_tap(2, 40, ERRORS, 1);
    set_tap(2, 44, ERRORS, 1);
    set_tap(2, 48, ERRORS, 1);
    open_eye(3, 10, 110);
    set_tap(3, 40, ERRORS, 1);
    set_tap(3, 80, ERRORS, 2);
    open_eye(4, 0, 60);
    for (int t = 20; t <= 28; t++)
      set_tap(4, t, MARGINAL, clean_interval(24));
    set_tap(4, 32, MARGINAL, 8);
    open_eye(5, 30, 70);
    for (int t = 30; t <= 70; t++)
      set_tap(5, t, MARGINAL, 384);
    open_eye(6, 40, 127);
    set_tap(6, 100, FLAKY, 0);
    open_eye(7, 45, 90);
    set_tap(7, 64, ERRORS, 2);
    set_tap(7, 68, ERRORS, 1);
    run_power_up_sweep(4, 24, "sweep with sync errors");
    end_case();
  endtask

  // The far end slips at tested taps inside the eyes, in the counted part of the first attempt, so that the
  // first attempt fails there and the second, which settles with a run of its own, passes. Lane 1 must pass its
  // whole eye on second attempts. Without them the chosen taps of lanes 0, 2, 3, 4 and 7 would move and lane 1
  // would have no passing tap. Lane 3 has a tap with an error in each attempt, which must still fail.
  task automatic case_far_end_slip();
    int slip_taps = 0;
    start_case("far_end_slip");
    board_reset(4, 64);
    open_eye(0, 20, 100);
    for (int t = 36; t <= 56; t += 4)
      set_tap(0, t, SLIP, 0);
    open_eye(1, 10, 70);
    for (int t = 12; t <= 68; t += 4)
      set_tap(1, t, SLIP, 0);
    open_eye(2, 60, 127);
    set_tap(2, 64, SLIP, 0);
    set_tap(2, 124, SLIP, 0);
    open_eye(3, 0, 50);
    set_tap(3, 24, SLIP, 0);
    set_tap(3, 36, ERRORS, 2);
    open_eye(4, 8, 28);
    open_eye(4, 60, 100);
    for (int t = 72; t <= 88; t += 4)
      set_tap(4, t, SLIP, 0);
    open_eye(5, 30, 90);
    open_eye(7, 40, 80);
    set_tap(7, 48, SLIP, 0);
    set_tap(7, 60, ERRORS, 1);
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 128; t += 4)
        if (eye_kind[p][t] == SLIP)
          slip_taps++;

    sweep_slips = 0;
    shortest_bad_run = 0;
    longest_bad_run = 0;
    run_power_up_sweep(4, 64, "sweep with far-end slips");
    check(sweep_slips == slip_taps,
          $sformatf("%0d far-end slips during the sweep, expected one at each of %0d taps", sweep_slips, slip_taps));
    check(shortest_bad_run >= 16 && longest_bad_run <= 31,
          $sformatf("bad headers for %0d to %0d blocks before the lock loss", shortest_bad_run, longest_bad_run));
    $display("  %0d far-end slips, bad headers for %0d to %0d blocks", sweep_slips, shortest_bad_run,
             longest_bad_run);
    end_case();
  endtask

  // The move onto every SLIP_ERROR tap slips the locked lane, which sees bad headers into the first attempt,
  // relocks and gives one sync error in the middle of that attempt's counted part. Each such tap must pass on
  // the second attempt. Were counting to start at the first locked block, the first attempt would fail on the
  // slip, the error would fall in the second, and the chosen taps of every lane but 6 would move. Lane 5 also
  // has a marginal tap whose runs settle and whose counted parts then always see an error, so it fails.
  task automatic case_move_slip();
    int slip_error_taps = 0;
    start_case("move_slip_error");
    board_reset(4, 64);
    open_eye(0, 20, 100);
    set_tap(0, 48, SLIP_ERROR, 0);
    open_eye(1, 10, 70);
    set_tap(1, 36, SLIP_ERROR, 0);
    set_tap(1, 40, SLIP_ERROR, 0);
    open_eye(2, 60, 127);
    set_tap(2, 96, SLIP_ERROR, 0);
    open_eye(3, 0, 50);
    set_tap(3, 28, SLIP_ERROR, 0);
    open_eye(4, 8, 28);
    open_eye(4, 60, 100);
    set_tap(4, 80, SLIP_ERROR, 0);
    open_eye(5, 30, 90);
    set_tap(5, 44, SLIP_ERROR, 0);
    set_tap(5, 72, MARGINAL, 96);
    open_eye(6, 40, 110);
    open_eye(7, 40, 80);
    set_tap(7, 44, SLIP_ERROR, 0);
    set_tap(7, 56, SLIP_ERROR, 0);
    set_tap(7, 72, SLIP_ERROR, 0);
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 128; t += 4)
        if (eye_kind[p][t] == SLIP_ERROR)
          slip_error_taps++;

    slip_error_arrivals = 0;
    run_power_up_sweep(4, 64, "sweep with slips on moves");
    check(slip_error_arrivals == slip_error_taps,
          $sformatf("%0d moves slipped a locked lane onto a SLIP_ERROR tap, expected %0d", slip_error_arrivals,
                    slip_error_taps));
    $display("  %0d slips onto SLIP_ERROR taps", slip_error_arrivals);
    end_case();
  endtask

  // tap time against its block times and the move
  task automatic check_tap_time(input string label, input int t, input int blocks, input int step_value);
    int expected = 8 * blocks + 4 * step_value;
    check(tap_cycles[t] >= expected && tap_cycles[t] <= expected + TAP_OVERHEAD,
          $sformatf("%s: tap %0d took %0d core cycles, expected %0d to %0d", label, t, tap_cycles[t], expected,
                    expected + TAP_OVERHEAD));
    $display("  %s: tap %0d took %0d block times and %0d cycles, %0d cycles over %0d block times", label, t,
             tap_cycles[t] / 8, tap_cycles[t] % 8, tap_cycles[t] - expected, expected / 8);
  endtask

  // Every lane passes every tap early, except that at the first tested tap after 0 lane 0 never locks, at the
  // second lane 1 ends its runs just inside the limit and at the third lane 2 just outside it. The power-up
  // sweep is at step 32 and a retrain at step 42, both with window 32.
  task automatic case_attempt_limit();
    int window_blocks = 32;
    int fail_blocks = 8 + 2 * LOCK_LIMIT + GUARD_BLOCKS;
    start_case("attempt_limit");
    board_reset(32, window_blocks);
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 128; t++)
        set_tap(p, t, PASS, 0);
    for (int i = 0; i < 2; i++) begin
      int s = i == 0 ? 32 : 42;
      set_tap(0, s, DEAD, 0);
      set_tap(1, 2 * s, LATE, LOCK_LIMIT - LATE_MARGIN);
      set_tap(2, 3 * s, LATE, LOCK_LIMIT + LATE_MARGIN);
    end

    run_power_up_sweep(32, window_blocks, "sweep at step 32");
    check_tap_time("sweep at step 32", 32, fail_blocks, 32);
    check_tap_time("sweep at step 32", 64, 8 + LOCK_LIMIT - LATE_MARGIN + window_blocks, 32);
    check_tap_time("sweep at step 32", 96, fail_blocks, 32);

    @(negedge clock);
    step = 7'd42;
    pulse_retrain();
    wait_sweep_start(200, "retrain at step 42");
    wait_sweep_end(42, window_blocks, "retrain at step 42");
    check_sweep_taps("retrain at step 42", 42, 126);
    expect_full_sweep(42, window_blocks);
    check_unit("retrain at step 42");
    check_tap_time("retrain at step 42", 42, fail_blocks, 42);
    check_tap_time("retrain at step 42", 84, 8 + LOCK_LIMIT - LATE_MARGIN + window_blocks, 42);
    check_tap_time("retrain at step 42", 126, fail_blocks, 42);
    end_case();
  endtask

  // Lanes whose eyes all hold taps 50 and 70 off their middles, so that a failed tap there would move the
  // chosen tap.
  task automatic lanes_pause();
    open_eye(0, 30, 110);
    open_eye(1, 45, 100);
    open_eye(2, 10, 75);
    open_eye(3, 48, 127);
    open_eye(4, 0, 90);
    open_eye(5, 40, 72);
    open_eye(6, 20, 80);
    open_eye(7, 35, 120);
  endtask

  // A core reset in the window at tap 50 and a capture reset of the side alone at tap 70, each longer than
  // a failing window, with the clock running. Step 0 is taken as 1.
  task automatic case_pause();
    start_case("core_ready_and_side_up_low");
    board_reset(0, 16);
    lanes_pause();
    clocks_start();
    wait_sweep_start(1000, "sweep");
    wait_tap_window(50, sweep_limit(1, 16));
    core_reset(PAUSE_CYCLES, 1'b0);
    check(state == SWEEPING && sweep_tap == 7'd50,
          $sformatf("after the core reset: state %0d, sweep tap %0d", state, sweep_tap));
    wait_tap_window(70, sweep_limit(1, 16));
    capture_reset(PAUSE_CYCLES);
    check(state == SWEEPING && sweep_tap == 7'd70,
          $sformatf("after the capture reset: state %0d, sweep tap %0d", state, sweep_tap));
    wait_sweep_end(1, 16, "sweep");
    check_sweep_taps("sweep with two pauses", 1, 127);
    expect_full_sweep(1, 16);
    check_unit("sweep with two pauses");
    end_case();
  endtask

  task automatic case_pause_monitor();
    start_case("core_reset_with_monitor_reset");
    board_reset(8, 16);
    lanes_pause();
    clocks_start();
    wait_sweep_start(1000, "sweep");
    wait_tap_window(48, sweep_limit(8, 16));
    core_reset(PAUSE_CYCLES, 1'b1);
    wait_sweep_end(8, 16, "sweep");
    check_sweep_taps("sweep with a core reset", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("sweep with a core reset");
    end_case();
  endtask

  // The clock stops in the window at tap 60, when every lane has a run of at least 16 taps. Lanes 0, 4 and 6
  // have closed runs, the others runs still open at tap 59. The side must keep these taps through the clock's
  // return, and a retrain clears the partial flags.
  task automatic case_partial();
    int mark;
    int changes;
    start_case("own_clock_stop_partial");
    board_reset(1, 16);
    open_eye(0, 0, 40);
    open_eye(1, 10, 100);
    open_eye(2, 44, 127);
    open_eye(3, 5, 25);
    open_eye(3, 30, 127);
    open_eye(4, 20, 50);
    open_eye(5, 0, 127);
    open_eye(6, 25, 45);
    open_eye(7, 35, 90);
    clocks_start();
    wait_sweep_start(1000, "power-up sweep");
    wait_tap_window(60, sweep_limit(1, 16));
    clock_stop();
    wait_sweep_end(1, 16, "abandoned sweep");
    check_sweep_taps("abandoned sweep", 1, 60);
    check(every_lane_has_16(1, 16, 59), "table: a lane has no run of 16 taps by tap 59");
    for (int p = 0; p < 8; p++)
      expect_lane_partial[p] = 1'b1;
    expect_state = TRAINED;
    expect_partial = 1'b1;
    expect_abandoned = 1'b1;
    expect_count = 1;
    check_unit("clock stopped at tap 60");

    mark = control_activity;
    changes = state_changes;
    clock_return();
    cycles(2000);
    check(control_activity == mark && state_changes == changes && sweeps_started == 1,
          $sformatf("clock return: %0d control changes, %0d state changes, %0d sweeps started",
                    control_activity - mark, state_changes - changes, sweeps_started));
    check_unit("after the clock returned");

    @(negedge clock);
    step = 7'd8;
    pulse_retrain();
    wait_sweep_start(200, "retrain");
    wait_sweep_end(8, 16, "retrain");
    check_sweep_taps("retrain", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("retrain after the partial result");
    end_case();
  endtask

  // The power-up sweep is abandoned at tap 24, before every lane has a run of 16, and the side sweeps when it
  // comes up again, the other side's clock stopping during that sweep without effect. A retrain abandoned at
  // tap 48, where lane 7 has no run, clears the earlier results, and the side sweeps once more on its return.
  task automatic case_untrained();
    start_case("own_clock_stop_untrained");
    board_reset(8, 16);
    lanes_step8();
    open_eye(6, 30, 110);
    close_lane(7);
    open_eye(7, 60, 120);
    clocks_start();
    wait_sweep_start(1000, "power-up sweep");
    wait_tap_window(24, sweep_limit(8, 16));
    clock_stop();
    wait_sweep_end(8, 16, "power-up sweep");
    check_sweep_taps("power-up sweep", 8, 24);
    expect_runs(8, 16, 16);
    for (int p = 0; p < 8; p++) begin
      expect_start[p] = 0;
      expect_width[p] = 0;
      expect_truncated[p] = 1'b0;
      expect_failed[p] = 1'b1;
    end
    expect_state = UNTRAINED;
    expect_partial = 1'b0;
    expect_abandoned = 1'b1;
    expect_count = 1;
    check_unit("power-up sweep abandoned at tap 24", 1'b0);

    clock_return();
    wait_sweep_start(1000, "sweep on the clock's return");
    wait_tap_window(56, sweep_limit(8, 16));
    @(negedge clock);
    other_clock_running = 1'b0;
    wait_tap_window(88, sweep_limit(8, 16));
    @(negedge clock);
    other_clock_running = 1'b1;
    wait_sweep_end(8, 16, "sweep on the clock's return");
    check_sweep_taps("sweep on the clock's return", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("sweep on the clock's return");

    pulse_retrain();
    wait_sweep_start(200, "retrain");
    wait_tap_window(48, sweep_limit(8, 16));
    clock_stop();
    wait_sweep_end(8, 16, "retrain");
    check_sweep_taps("abandoned retrain", 8, 48);
    expect_runs(8, 16, 40);
    for (int p = 0; p < 8; p++) begin
      expect_start[p] = 0;
      expect_width[p] = 0;
      expect_truncated[p] = 1'b0;
      expect_failed[p] = 1'b1;
    end
    expect_state = UNTRAINED;
    expect_abandoned = 1'b1;
    expect_count = 3;
    check_unit("retrain abandoned at tap 48", 1'b0);

    clock_return();
    wait_sweep_start(1000, "second sweep on the clock's return");
    wait_sweep_end(8, 16, "second sweep on the clock's return");
    check_sweep_taps("second sweep on the clock's return", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("second sweep on the clock's return");
    end_case();
  endtask

  // The other side's clock stops during the power-up sweep without effect. Most eyes then move up 10 taps
  // and a retrain is abandoned when the other side's clock stops at tap 72. The lanes go back to their
  // trained taps with the results unchanged, and the eye map holds the retrain's taps up to 64.
  task automatic case_other_clock();
    int trained_tap [8];
    start_case("other_clock_stop");
    board_reset(8, 16);
    lanes_step8();
    clocks_start();
    wait_sweep_start(1000, "power-up sweep");
    wait_tap_window(40, sweep_limit(8, 16));
    @(negedge clock);
    other_clock_running = 1'b0;
    wait_tap_window(64, sweep_limit(8, 16));
    @(negedge clock);
    other_clock_running = 1'b1;
    wait_sweep_end(8, 16, "power-up sweep");
    check_sweep_taps("power-up sweep", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("power-up sweep with the other clock stopped");

    for (int p = 0; p < 8; p++) begin
      close_lane(p);
      trained_tap[p] = expect_tap[p];
    end
    open_eye(0, 47, 90);
    open_eye(1, 0, 35);
    open_eye(2, 110, 127);
    open_eye(3, 20, 40);
    open_eye(3, 70, 110);
    open_eye(4, 18, 34);
    open_eye(4, 82, 98);
    open_eye(5, 60, 70);
    open_eye(7, 12, 127);
    pulse_retrain();
    wait_sweep_start(200, "retrain");
    wait_tap_window(72, sweep_limit(8, 16));
    @(negedge clock);
    other_clock_running = 1'b0;
    wait_sweep_end(8, 16, "retrain");
    check_sweep_taps("abandoned retrain", 8, 72);
    begin
      logic [127:0] retrain_map [8];
      expect_runs(8, 16, 64);
      for (int p = 0; p < 8; p++)
        retrain_map[p] = expect_map[p];
      lanes_step8_closed_first();
      expect_runs(8, 16, 120);
      for (int p = 0; p < 8; p++) begin
        expect_map[p] = retrain_map[p];
        check(expect_tap[p] == trained_tap[p], "table: trained taps differ");
      end
    end
    expect_state = TRAINED;
    expect_partial = 1'b0;
    expect_abandoned = 1'b1;
    expect_count = 2;
    check_unit("retrain abandoned by the other clock");
    cycles(100);
    @(negedge clock);
    other_clock_running = 1'b1;
    end_case();
  endtask

  task automatic lanes_step8_closed_first();
    for (int p = 0; p < 8; p++)
      close_lane(p);
    lanes_step8();
  endtask

  // Tap writes to the closed lane 5 and to lane 0, then a clock stop and return, a capture reset, a core
  // reset and a stop of the other clock, none of which may move a tap or start a sweep. A retrain clears
  // the hand-written flags.
  task automatic case_requests();
    int mark;
    int changes;
    start_case("requests_between_sweeps");
    board_reset(8, 16);
    lanes_step8();
    close_lane(5);
    run_power_up_sweep(8, 16, "power-up sweep");
    check(lane_failed[5] && !link_ready[5], "table: lane 5 not failed");

    write_tap(5, 77);
    wait_until_state(MOVING, 20, "MOVING after the tap write to lane 5");
    wait_until_state(TRAINED, 127 * 12 + 100, "TRAINED after the tap write to lane 5");
    cycles(2);
    expect_tap[5] = 77;
    expect_failed[5] = 1'b0;
    expect_hand_written[5] = 1'b1;
    check_unit("tap write to lane 5");

    write_tap(0, 10);
    wait_until_state(MOVING, 20, "MOVING after the tap write to lane 0");
    wait_until_state(TRAINED, 127 * 12 + 100, "TRAINED after the tap write to lane 0");
    cycles(2);
    expect_tap[0] = 10;
    expect_failed[0] = 1'b0;
    expect_hand_written[0] = 1'b1;
    check_unit("tap write to lane 0");

    mark = control_activity;
    changes = state_changes;
    clock_stop();
    cycles(3000);
    check_unit("clock stopped");
    clock_return();
    cycles(2000);
    check_unit("clock returned");
    capture_reset(1000);
    cycles(2000);
    check_unit("capture reset");
    core_reset(1000, 1'b0);
    cycles(2000);
    check_unit("core reset");
    core_reset(1000, 1'b1);
    cycles(2000);
    check_unit("core reset with the monitor in reset");
    @(negedge clock);
    other_clock_running = 1'b0;
    cycles(1000);
    @(negedge clock);
    other_clock_running = 1'b1;
    cycles(1000);
    check_unit("other clock stopped and returned");
    check(control_activity == mark && state_changes == changes && sweeps_started == 1,
          $sformatf("between sweeps: %0d control changes, %0d state changes, %0d sweeps started",
                    control_activity - mark, state_changes - changes, sweeps_started));

    pulse_retrain();
    wait_sweep_start(200, "retrain");
    wait_sweep_end(8, 16, "retrain");
    check_sweep_taps("retrain", 8, 120);
    expect_full_sweep(8, 16);
    check_unit("retrain after the tap writes");
    end_case();
  endtask

  initial begin
    int unsigned seed;
    longint start_cycle;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 32'h2545_f491 : seed;
    $display("seed %0d", random_state);
    reset_models();

    start_cycle = cycle;
    case_sweep_step1();
    case_sweep_step8();
    case_sync_errors();
    case_far_end_slip();
    case_move_slip();
    case_attempt_limit();
    case_pause();
    case_pause_monitor();
    case_partial();
    case_untrained();
    case_other_clock();
    case_requests();

    $display("%0d core cycles simulated", cycle - start_cycle);
    $display("lane models: %0d blocks (%0d less than 8 cycles after the one before), %0d sync errors,",
             blocks_sent, blocks_close, sync_errors_sent);
    $display("  %0d lock losses, %0d slips on a move, %0d far-end slips", lock_losses, move_slips, far_end_slips);
    $display("  longest run to settle at a passing tap %0d of %0d block times", (longest_settle + 7) / 8,
             LOCK_LIMIT);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "eye training unit test failed");
    $finish;
  end

  initial begin
    #200_000_000.0;
    $display("FAIL time-out in case %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "eye training unit test timed out");
  end

endmodule
