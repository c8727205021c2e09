// Eye training of the eight lanes of one capture side, on the core clock and the board reset.
// A sweep loads every lane's DELAYF to tap 0 and steps the lanes up together, S taps at a time. At each tested
// tap every lane gets a window in which its lane receiver must settle on the tap and then deliver W blocks
// without a sync error, with a second window if the first fails, and the result goes into the eye map. Each
// lane is then stepped to the middle of its widest run of passing taps. The DELAYF does not report its tap, so
// we count every lane's tap here and never ask for a step past 0 or 127.
module eye_training #(
  parameter int LOCK_LIMIT = 768,
  parameter int GUARD_BLOCKS = 128,
  parameter int SETTLE_CYCLES = 64
) (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            core_ready,
  input  logic            side_up,
  input  logic            side_clock_running,
  input  logic            other_clock_running,
  input  logic [7:0]      lane_locked,
  input  logic [7:0]      lane_block,
  input  logic [7:0]      lane_sync_error,

  input  logic [6:0]      step,
  input  logic [15:0]     window,
  input  logic            retrain,
  input  logic            tap_write,
  input  logic [2:0]      tap_write_lane,
  input  logic [6:0]      tap_write_value,

  output logic [7:0]      delay_load_n,
  output logic [7:0]      delay_move,
  output logic [7:0]      delay_direction,

  output logic [1:0]      state,
  output logic            partial,
  output logic            abandoned,
  output logic [6:0]      sweep_tap,
  output logic [7:0]      sweep_count,
  output logic [7:0][6:0] lane_tap,
  output logic [7:0][6:0] lane_run_start,
  output logic [7:0][7:0] lane_run_width,
  output logic [7:0]      lane_truncated,
  output logic [7:0]      lane_partial,
  output logic [7:0]      lane_failed,
  output logic [7:0]      lane_hand_written,
  output logic [7:0]      link_ready,

  // Eye map read port: eye_read_data holds bit i = tap 32 x word + i of the lane from the 32nd edge after
  // eye_read until the next read.
  input  logic            eye_read,
  input  logic [2:0]      eye_read_lane,
  input  logic [1:0]      eye_read_word,
  output logic [31:0]     eye_read_data
);

  localparam logic [1:0] STATE_UNTRAINED = 2'd0;
  localparam logic [1:0] STATE_SWEEPING  = 2'd1;
  localparam logic [1:0] STATE_MOVING    = 2'd2;
  localparam logic [1:0] STATE_TRAINED   = 2'd3;

  localparam int MIN_WIDTH     = 8;
  localparam int PARTIAL_WIDTH = 16;
  localparam int TAPS          = 128;
  localparam int TIMER_BITS    = $clog2(SETTLE_CYCLES > TAPS ? SETTLE_CYCLES : TAPS);

  // After a core reset the side's clock monitor reads stopped until it has seen the clock again, which takes
  // about ten cycles, so a stopped clock counts only once the core has been up this long.
  localparam int WATCH_CYCLES  = 64;

  typedef enum logic [3:0] {
    IDLE_UNTRAINED,
    IDLE_TRAINED,
    LOAD,
    STEP,
    SETTLE,
    WINDOW,
    TAP_END,
    PAUSE,
    DECIDE,
    MOVE,
    FINISH
  } training_t;

  typedef enum logic [2:0] {
    END_SWEEP,
    END_PARTIAL,
    END_BACK,
    END_LOST,
    END_TAP
  } ending_t;

  // input stages
  // A core reset clears the lane receivers and the side controller at any point of a cycle, so the flops that
  // sample them at that edge can mix old and new values. Every decision takes the second sample and is vetoed
  // by the first, which is clean by then. The core reset itself clears its first flop at once and reaches the
  // decisions through the second.
  logic            core_release;
  logic            core_up;
  logic [1:0]      side_stage;
  logic [1:0]      own_clock_stage;
  logic [1:0]      other_clock_stage;
  logic [1:0][7:0] locked_stage;
  logic [1:0][7:0] block_stage;
  logic [1:0][7:0] error_stage;

  always_ff @(posedge clock or negedge core_ready) begin
    if (!core_ready)
      core_release <= 1'b0;
    else
      core_release <= 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_up           <= 1'b0;
      side_stage        <= '0;
      own_clock_stage   <= '0;
      other_clock_stage <= '0;
      locked_stage      <= '0;
      block_stage       <= '0;
      error_stage       <= '0;
    end else begin
      core_up           <= core_release;
      side_stage        <= {side_stage[0], side_up};
      own_clock_stage   <= {own_clock_stage[0], side_clock_running};
      other_clock_stage <= {other_clock_stage[0], other_clock_running};
      locked_stage      <= {locked_stage[0], lane_locked};
      block_stage       <= {block_stage[0], lane_block};
      error_stage       <= {error_stage[0], lane_sync_error};
    end
  end

  logic       live;
  logic [6:0] watch_count;
  logic       watched;
  logic       own_stopped;
  logic       other_running;
  logic       other_stopped;

  assign live    = core_up && &side_stage;
  assign watched = core_up && watch_count == 7'(WATCH_CYCLES);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      watch_count <= '0;
    else if (!core_up)
      watch_count <= '0;
    else if (watch_count != 7'(WATCH_CYCLES))
      watch_count <= watch_count + 7'd1;
  end

  assign own_stopped   = watched && !own_clock_stage[1];
  assign other_running = watched && other_clock_stage[1];
  assign other_stopped = watched && !other_clock_stage[1];

  // sequence
  training_t             training;
  training_t             training_next;
  ending_t               ending;
  logic [TIMER_BITS-1:0] timer;
  logic [2:0]            lane_index;
  logic [6:0]            sweep_step;
  logic [15:0]           sweep_window;
  logic [7:0]            sweep_end;
  logic                  from_trained;
  logic                  other_seen;
  logic                  return_trained;
  logic [2:0]            written_lane;

  logic                  sweeping;
  logic                  loading;
  logic                  starting;
  logic                  writing;
  logic                  abandon_partial;
  logic                  abandon_back;
  logic                  abandon_lost;
  logic [7:0]            lane_done;
  logic [7:0]            lane_pass;
  logic [7:0]            best_usable;
  logic                  moves_done;

  assign lane_index = timer[2:0];
  assign sweep_end  = {1'b0, sweep_tap} + {1'b0, sweep_step};

  always_comb begin
    training_next = training;
    case (training)
      IDLE_UNTRAINED:
        if (tap_write)
          training_next = MOVE;
        else if (retrain || live)
          training_next = LOAD;
      IDLE_TRAINED:
        if (tap_write)
          training_next = MOVE;
        else if (retrain)
          training_next = LOAD;
      LOAD:
        if (timer == TIMER_BITS'(TAPS - 1))
          training_next = SETTLE;
      STEP:
        if (moves_done)
          training_next = SETTLE;
      SETTLE:
        if (!live)
          training_next = PAUSE;
        else if (timer == TIMER_BITS'(SETTLE_CYCLES - 1))
          training_next = WINDOW;
      WINDOW:
        if (!live)
          training_next = PAUSE;
        else if (&lane_done)
          training_next = TAP_END;
      TAP_END:
        if (timer == TIMER_BITS'(8) && sweep_end[7])
          training_next = DECIDE;
        else if (timer == TIMER_BITS'(8))
          training_next = STEP;
      PAUSE:
        if (live)
          training_next = SETTLE;
      DECIDE:
        training_next = MOVE;
      MOVE:
        if (moves_done)
          training_next = FINISH;
      default:
        if (return_trained)
          training_next = IDLE_TRAINED;
        else
          training_next = IDLE_UNTRAINED;
    endcase

    if (abandon_partial)
      training_next = DECIDE;
    else if (abandon_back)
      training_next = MOVE;
    else if (abandon_lost)
      training_next = FINISH;
  end

  // Sweeps abandoned when a clock stops. The other side's clock counts only if it ran during this sweep, and
  // only when this side has trained taps to go back to.
  assign sweeping        = training == LOAD || training == STEP || training == SETTLE || training == WINDOW
                           || training == PAUSE;
  assign abandon_partial = sweeping && training != LOAD && own_stopped && &best_usable;
  assign abandon_lost    = sweeping && (training == LOAD || !(&best_usable)) && own_stopped;
  assign abandon_back    = sweeping && !own_stopped && other_stopped && other_seen && from_trained;
  assign starting        = training_next == LOAD && training != LOAD;
  assign writing         = (training == IDLE_UNTRAINED || training == IDLE_TRAINED) && tap_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      training       <= IDLE_UNTRAINED;
      ending         <= END_SWEEP;
      timer          <= '0;
      sweep_step     <= 7'd1;
      sweep_window   <= 16'd1;
      sweep_tap      <= '0;
      sweep_count    <= '0;
      from_trained   <= 1'b0;
      other_seen     <= 1'b0;
      return_trained <= 1'b0;
      written_lane   <= '0;
      partial        <= 1'b0;
      abandoned      <= 1'b0;
      state          <= STATE_UNTRAINED;
    end else begin
      training <= training_next;

      if (training_next != training)
        timer <= '0;
      else
        timer <= timer + 1'b1;

      // sweep start
      if (starting) begin
        sweep_step   <= step == 7'd0 ? 7'd1 : step;
        sweep_window <= window == 16'd0 ? 16'd1 : window;
        sweep_tap    <= '0;
        from_trained <= training == IDLE_TRAINED;
        other_seen   <= 1'b0;
      end else if (other_running) begin
        other_seen <= 1'b1;
      end

      if (training == TAP_END && training_next == STEP)
        sweep_tap <= sweep_end[6:0];

      // how the moves end
      if (writing) begin
        ending         <= END_TAP;
        written_lane   <= tap_write_lane;
        return_trained <= training == IDLE_TRAINED;
      end else if (training == TAP_END || abandon_partial || abandon_back) begin
        if (training == TAP_END)
          ending <= END_SWEEP;
        else if (abandon_partial)
          ending <= END_PARTIAL;
        else
          ending <= END_BACK;
        return_trained <= 1'b1;
      end else if (abandon_lost) begin
        ending         <= END_LOST;
        return_trained <= 1'b0;
      end

      if (training == FINISH && ending != END_TAP) begin
        sweep_count <= sweep_count + 8'd1;
        abandoned   <= ending != END_SWEEP;
        if (ending != END_BACK)
          partial <= ending == END_PARTIAL;
      end

      case (training_next)
        IDLE_UNTRAINED: state <= STATE_UNTRAINED;
        IDLE_TRAINED:   state <= STATE_TRAINED;
        MOVE, FINISH:   state <= STATE_MOVING;
        default:        state <= STATE_SWEEPING;
      endcase
    end
  end

  // lane windows
  // A window first waits for RUN_BLOCKS locked blocks in a row without a sync error, up to LOCK_LIMIT block
  // times, then counts W blocks. A sync error or a lock loss while counting fails it, and so does no such run
  // within the limit. A tap move that slips the lane's bits leaves the receiver locked on bad headers until its
  // lock loss rule trips, and the run keeps that slip from failing the window; the lock loss, the worst slip
  // search and the run fit in the limit of 768 block times. A failed first window is followed by a second after
  // a guard of GUARD_BLOCKS block times, in which nothing is counted.
  localparam int RUN_BLOCKS   = 64;
  localparam int WAIT_CYCLES  = 8 * LOCK_LIMIT;
  localparam int GUARD_CYCLES = 8 * GUARD_BLOCKS;

  logic [15:0] window_less;

  assign window_less = sweep_window - 16'd1;

  for (genvar lane = 0; lane < 8; lane++) begin : g_window
    logic        locked, block, error;
    logic        counting, second, guarding;
    logic        fail, begin_count, pass_now, guard_end;
    logic [15:0] count;
    logic [6:0]  run;

    assign locked      = locked_stage[1][lane];
    assign block       = block_stage[1][lane];
    assign error       = error_stage[1][lane];
    assign fail        = guarding ? 1'b0 : counting ? !locked || error : count == 16'(WAIT_CYCLES - 1);
    assign begin_count = !guarding && !counting && locked && !error && block && run == 7'(RUN_BLOCKS - 1);
    assign pass_now    = counting && block && count == window_less;
    assign guard_end   = guarding && count == 16'(GUARD_CYCLES - 1);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        lane_done[lane] <= 1'b0;
        lane_pass[lane] <= 1'b0;
        counting        <= 1'b0;
        second          <= 1'b0;
        guarding        <= 1'b0;
        run             <= '0;
      end else if (training == SETTLE) begin
        lane_done[lane] <= 1'b0;
        lane_pass[lane] <= 1'b0;
        counting        <= 1'b0;
        second          <= 1'b0;
        guarding        <= 1'b0;
        run             <= '0;
      end else if (training == WINDOW && live && !lane_done[lane]) begin
        if (guarding) begin
          guarding        <= !guard_end;
        end else if (fail) begin
          lane_done[lane] <= second;
          second          <= 1'b1;
          counting        <= 1'b0;
          guarding        <= !second;
          run             <= '0;
        end else if (!counting) begin
          counting        <= begin_count;
          if (!locked || error)
            run <= '0;
          else if (block)
            run <= run + 7'd1;
        end else begin
          lane_done[lane] <= pass_now;
          lane_pass[lane] <= pass_now;
        end
      end
    end

    // The count holds the guard's cycles, then the cycles spent waiting for the run, then the blocks seen. It is
    // cleared before it is used, so it takes no reset.
    always_ff @(posedge clock) begin
      if (training == SETTLE || training == WINDOW && live && !lane_done[lane] && (fail || begin_count || guard_end))
        count <= '0;
      else if (training == WINDOW && live && !lane_done[lane] && (!counting || block))
        count <= count + 16'd1;
    end
  end

  // runs of passing taps
  // After each tested tap the lanes are taken one a cycle. The widest run so far is kept as it grows, the lowest
  // one on a tie, and it touches the top of the range while the last tap that ended widened it. Its middle,
  // (start + end) / 2 rounded down, becomes the lane's target at the end of the sweep, and tap 0 when the lane
  // has no passing tap.
  logic [7:0][6:0] run_start;
  logic [7:0]      run_open;
  logic [7:0][6:0] best_start;
  logic [7:0][7:0] best_width;
  logic [7:0]      best_at_top;
  logic [7:0]      best_at_bottom;
  logic [7:0]      best_enough;
  logic [7:0][6:0] best_middle;
  logic [7:0][6:0] target;

  // The lane's registers are picked in one cycle and its run updated in the next.
  logic [2:0]      pick_lane;
  logic            pick_valid;
  logic            pick_pass;
  logic            pick_open;
  logic [6:0]      pick_start;
  logic [7:0]      pick_width;

  always_ff @(posedge clock) begin
    pick_lane  <= lane_index;
    pick_valid <= training == TAP_END && timer < TIMER_BITS'(8);
    pick_pass  <= lane_pass[lane_index];
    pick_open  <= run_open[lane_index];
    pick_start <= run_start[lane_index];
    pick_width <= best_width[lane_index];
  end

  logic [6:0] start;
  logic [7:0] width;
  logic       wider;
  logic [6:0] middle;

  assign start  = pick_open ? pick_start : sweep_tap;
  assign width  = {1'b0, sweep_tap} - {1'b0, start} + 8'd1;
  assign wider  = pick_pass && width > pick_width;
  assign middle = 7'(({1'b0, start} + {1'b0, sweep_tap}) >> 1);

  // These registers are cleared while the taps load and when a sweep ends with no usable taps, and the
  // results are copied from them, so they take no reset.
  always_ff @(posedge clock) begin
    if (training == LOAD || abandon_lost) begin
      run_open       <= '0;
      best_start     <= '0;
      best_width     <= '0;
      best_at_top    <= '0;
      best_at_bottom <= '0;
      best_enough    <= '0;
      best_usable    <= '0;
      best_middle    <= '0;
    end else if (pick_valid) begin
      run_start[pick_lane]   <= start;
      run_open[pick_lane]    <= pick_pass;
      best_at_top[pick_lane] <= wider;
      if (wider) begin
        best_start[pick_lane]     <= start;
        best_width[pick_lane]     <= width;
        best_at_bottom[pick_lane] <= start == 7'd0;
        best_enough[pick_lane]    <= width >= 8'(MIN_WIDTH);
        best_usable[pick_lane]    <= width >= 8'(PARTIAL_WIDTH);
        best_middle[pick_lane]    <= middle;
      end
    end
  end

  // A lane's target keeps its trained tap through a sweep, for a sweep that goes back to it. Only a lane that
  // moves to its target reads it, so it takes no reset.
  always_ff @(posedge clock) begin
    if (training == DECIDE)
      target <= best_middle;
    else if (writing)
      target[tap_write_lane] <= tap_write_value;
  end

  // eye map
  // One LUT RAM word per tap holds the eight lanes' pass bits. A read walks the 32 taps of the word. The map is
  // cleared one tap a cycle after a board reset and while the taps load at the start of a sweep.
  logic [7:0] eye_row;
  logic       eye_write;
  logic [6:0] eye_write_tap;
  logic       clearing;
  logic [6:0] clear_tap;
  logic       read_active;
  logic [4:0] read_index;
  logic [2:0] read_lane;
  logic [1:0] read_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_tap <= '0;
    end else if (starting) begin
      clearing  <= 1'b1;
      clear_tap <= '0;
    end else if (clearing) begin
      clearing  <= clear_tap != 7'd127;
      clear_tap <= clear_tap + 7'd1;
    end
  end

  assign eye_write     = clearing || training == TAP_END && lane_index == 3'd0;
  assign eye_write_tap = clearing ? clear_tap : sweep_tap;

  ram_lut_async #(
    .DEPTH (TAPS),
    .WIDTH (8)
  ) u_eye_map (
    .write_clock   (clock),
    .write_enable  (eye_write),
    .write_address (eye_write_tap),
    .write_data    (clearing ? 8'd0 : lane_pass),
    .read_address  ({read_word, read_index}),
    .read_data     (eye_row)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_active   <= 1'b0;
      read_index    <= '0;
      read_lane     <= '0;
      read_word     <= '0;
      eye_read_data <= '0;
    end else if (eye_read) begin
      read_active <= 1'b1;
      read_index  <= '0;
      read_lane   <= eye_read_lane;
      read_word   <= eye_read_word;
    end else if (read_active) begin
      eye_read_data <= {eye_row[read_lane], eye_read_data[31:1]};
      read_index    <= read_index + 5'd1;
      if (read_index == 5'd31)
        read_active <= 1'b0;
    end
  end

  // tap steps
  // MOVE rises only at phase 2 and falls at phase 0 of a free-running count of four, so it is high for two
  // cycles and low for at least two. A lane changes DIRECTION at phase 2 of a period in which it does not step,
  // two cycles after its last MOVE fell and four before its next one rises. We count the tap when MOVE rises,
  // the edge on which the DELAYF steps. During a sweep every lane heads for the sweep tap, and afterwards for
  // its own target. A tap write moves only its lane.
  logic [1:0] pulse_phase;
  logic       rise_edge;
  logic       fall_edge;
  logic [7:0] lane_arrived;

  assign rise_edge = pulse_phase == 2'd1;
  assign fall_edge = pulse_phase == 2'd3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      pulse_phase <= '0;
    else
      pulse_phase <= pulse_phase + 2'd1;
  end

  // A board reset leaves the DELAYF on its tap, so LOADN is held low through the reset and three cycles after
  // it, and the counts are cleared meanwhile rather than reset.
  logic [1:0] reset_hold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      reset_hold <= '0;
    else if (reset_hold != 2'd3)
      reset_hold <= reset_hold + 2'd1;
  end

  assign loading = reset_hold != 2'd3 || training == LOAD;

  // Every lane sits on the same tap during a sweep, with DIRECTION turned up while the taps load, so lane 0
  // tells when a sweep step has arrived.
  logic step_arrived;

  assign step_arrived = lane_tap[0] == sweep_tap;

  for (genvar lane = 0; lane < 8; lane++) begin : g_delay
    logic moving;
    logic down;
    logic pulse;
    logic turn;

    assign moving = training == MOVE && (ending != END_TAP || written_lane == 3'(lane));
    assign down   = training != STEP && !loading && target[lane] < lane_tap[lane];
    assign pulse  = rise_edge && !loading && !lane_arrived[lane] && delay_direction[lane] == down;
    assign turn   = rise_edge && (loading || !lane_arrived[lane]) && delay_direction[lane] != down;

    assign lane_arrived[lane] = training == STEP ? step_arrived : !moving || lane_tap[lane] == target[lane];

    always_ff @(posedge clock) begin
      if (loading)
        lane_tap[lane] <= '0;
      else if (pulse)
        lane_tap[lane] <= lane_tap[lane] + {{6{down}}, 1'b1};
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        delay_load_n[lane]    <= 1'b0;
        delay_move[lane]      <= 1'b0;
        delay_direction[lane] <= 1'b0;
      end else begin
        delay_load_n[lane] <= training_next != LOAD && reset_hold[1];

        if (pulse)
          delay_move[lane] <= 1'b1;
        else if (fall_edge)
          delay_move[lane] <= 1'b0;

        if (turn)
          delay_direction[lane] <= down;
      end
    end
  end

  assign moves_done = &lane_arrived && delay_move == '0;

  // results of the last ended sweep
  // A sweep that ends with no usable taps has cleared its runs, so its results are copied like any other.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_run_start    <= '0;
      lane_run_width    <= '0;
      lane_truncated    <= '0;
      lane_partial      <= '0;
      lane_failed       <= '0;
      lane_hand_written <= '0;
    end else if (training == FINISH && ending != END_BACK) begin
      if (ending == END_TAP) begin
        lane_failed[written_lane]       <= 1'b0;
        lane_hand_written[written_lane] <= 1'b1;
      end else begin
        lane_run_start    <= best_start;
        lane_run_width    <= best_width;
        lane_truncated    <= best_at_bottom | best_at_top;
        lane_partial      <= {8{ending == END_PARTIAL}};
        lane_failed       <= ~best_enough;
        lane_hand_written <= '0;
      end
    end
  end

  assign link_ready = training == IDLE_TRAINED ? ~lane_failed : 8'd0;

endmodule
