  // Lanes of the case file and the actions that a power-up sweep fires

  import "DPI-C" function real farend_lane_delay_ps(input int lane);
  import "DPI-C" function int farend_lane_eye_none(input int lane);
  import "DPI-C" function int farend_sweep_actions();
  import "DPI-C" function void farend_sweep_action(input int index, output int side, output int tap, output int lane,
                                                   output int reset, output int line);
  import "DPI-C" function longint farend_sweep_fire(input int index);
  import "DPI-C" function int farend_sweep_after(input int index, output int sweep);
  import "DPI-C" function void testbench_training_failed(input int lanes);

  // A lane with no eye takes this jitter on each side in its IDDRX2F, as a far-end lane whose jitter closes
  // the eye would. Its window of 1,020 ps before and after every edge then covers the whole bit.
  localparam int CLOSED_JITTER_PS = 700;

  bit [15:0] lane_eye_none;

  function automatic void case_lanes();
    for (int lane = 0; lane < 16; lane++) begin
      real delay;
      delay = farend_lane_delay_ps(lane);
      if (delay >= 0.0)
        lane_delay_ps[lane] = delay;
      lane_eye_none[lane] = farend_lane_eye_none(lane) != 0;
      if (lane_eye_none[lane]) begin
        lane_before_ps[lane] = u_window_reference.setup_ps + CLOSED_JITTER_PS;
        lane_after_ps[lane] = u_window_reference.hold_ps + CLOSED_JITTER_PS;
      end
    end
  endfunction

  int sweep_actions;
  int sweep_fired;

  // A choice between two string literals comes out padded to the longer one, so names come from here.
  function automatic string side_name(int side);
    if (side != 0)
      return "right";
    return "left";
  endfunction

`ifndef TB_NETLIST
  // The IDDRX2F models set their windows at time 0, so a closed lane's window is set after that.
`define CLOSE_WINDOW(side_unit, index, lane) \
    if (lane_eye_none[lane]) begin \
      dut.side_unit.g_lane[index].u_iddr.jitter_ps = CLOSED_JITTER_PS; \
      dut.side_unit.g_lane[index].u_iddr.window_before = lane_before_ps[lane] / 1000.0; \
      dut.side_unit.g_lane[index].u_iddr.window_after = lane_after_ps[lane] / 1000.0; \
    end

  task automatic close_lane_windows();
    `CLOSE_WINDOW(u_left, 0, 0)
    `CLOSE_WINDOW(u_left, 1, 1)
    `CLOSE_WINDOW(u_left, 2, 2)
    `CLOSE_WINDOW(u_left, 3, 3)
    `CLOSE_WINDOW(u_left, 4, 4)
    `CLOSE_WINDOW(u_left, 5, 5)
    `CLOSE_WINDOW(u_left, 6, 6)
    `CLOSE_WINDOW(u_left, 7, 7)
    `CLOSE_WINDOW(u_right, 0, 8)
    `CLOSE_WINDOW(u_right, 1, 9)
    `CLOSE_WINDOW(u_right, 2, 10)
    `CLOSE_WINDOW(u_right, 3, 11)
    `CLOSE_WINDOW(u_right, 4, 12)
    `CLOSE_WINDOW(u_right, 5, 13)
    `CLOSE_WINDOW(u_right, 6, 14)
    `CLOSE_WINDOW(u_right, 7, 15)
  endtask
`undef CLOSE_WINDOW

  // Sequence states of eye_training
  localparam int TRAINING_SETTLE = 4;
  localparam int TRAINING_WINDOW = 5;
  localparam int TRAINING_PAUSE  = 7;

  function automatic int training_sequence(int side);
    return side ? int'(dut.u_right_training.training) : int'(dut.u_left_training.training);
  endfunction

  function automatic int training_tap(int side);
    return side ? int'(dut.u_right_training.sweep_tap) : int'(dut.u_left_training.sweep_tap);
  endfunction

  // Each lane's window: counting blocks after lock, and in its second attempt
  function automatic bit window_counting(int lane);
    bit counting [16];
    counting[0]  = dut.u_left_training.g_window[0].counting;
    counting[1]  = dut.u_left_training.g_window[1].counting;
    counting[2]  = dut.u_left_training.g_window[2].counting;
    counting[3]  = dut.u_left_training.g_window[3].counting;
    counting[4]  = dut.u_left_training.g_window[4].counting;
    counting[5]  = dut.u_left_training.g_window[5].counting;
    counting[6]  = dut.u_left_training.g_window[6].counting;
    counting[7]  = dut.u_left_training.g_window[7].counting;
    counting[8]  = dut.u_right_training.g_window[0].counting;
    counting[9]  = dut.u_right_training.g_window[1].counting;
    counting[10] = dut.u_right_training.g_window[2].counting;
    counting[11] = dut.u_right_training.g_window[3].counting;
    counting[12] = dut.u_right_training.g_window[4].counting;
    counting[13] = dut.u_right_training.g_window[5].counting;
    counting[14] = dut.u_right_training.g_window[6].counting;
    counting[15] = dut.u_right_training.g_window[7].counting;
    return counting[lane];
  endfunction

  function automatic bit window_second(int lane);
    bit second [16];
    second[0]  = dut.u_left_training.g_window[0].second;
    second[1]  = dut.u_left_training.g_window[1].second;
    second[2]  = dut.u_left_training.g_window[2].second;
    second[3]  = dut.u_left_training.g_window[3].second;
    second[4]  = dut.u_left_training.g_window[4].second;
    second[5]  = dut.u_left_training.g_window[5].second;
    second[6]  = dut.u_left_training.g_window[6].second;
    second[7]  = dut.u_left_training.g_window[7].second;
    second[8]  = dut.u_right_training.g_window[0].second;
    second[9]  = dut.u_right_training.g_window[1].second;
    second[10] = dut.u_right_training.g_window[2].second;
    second[11] = dut.u_right_training.g_window[3].second;
    second[12] = dut.u_right_training.g_window[4].second;
    second[13] = dut.u_right_training.g_window[5].second;
    second[14] = dut.u_right_training.g_window[6].second;
    second[15] = dut.u_right_training.g_window[7].second;
    return second[lane];
  endfunction


  function automatic string action_name(int lane, int reset);
    if (reset == 0)
      return "core reset";
    if (reset > 0)
      return {side_name(reset - 1), " capture reset"};
    if (lane >= 0)
      return $sformatf("far-end action on lane %0d", lane);
    return "far-end clock stop";
  endfunction

  function automatic bit in_window(int side, int tap);
    return training_sequence(side) == TRAINING_WINDOW && training_tap(side) == tap;
  endfunction

  // One sweep_at line. A lane action waits until the lane counts blocks in its first attempt at the tap, so
  // that it lands inside the window, and the testbench notes whether the lane took its second attempt. A
  // reset must pause the tap and restart it from its settling wait at the same tap. The task's strings are
  // formed where they are printed, because the simulator shares them between the forked calls.
  task automatic sweep_action(int index);
    int     side, tap, lane, reset, line;
    int     sweep;
    longint column;
    logic [7:0] status;

    farend_sweep_action(index, side, tap, lane, reset, line);
    if (farend_sweep_after(index, sweep) >= 0) begin
      sweep_action_after(index);
      return;
    end
    while (!in_window(side, tap))
      @(posedge core_clock);
    if (lane >= 0) begin
      while (in_window(side, tap) && !(window_counting(lane) && !window_second(lane)))
        @(posedge core_clock);
      if (!in_window(side, tap)) begin
        fail($sformatf("sweep_at line %0d: lane %0d never counted blocks in its first attempt at tap %0d", line, lane,
                       tap));
        return;
      end
    end

    status = STATUS_OK;
    if (reset == 0)
      register_write(ADDRESS_RESET_CONTROL, 32'h1, status);
    else if (reset > 0)
      register_write(ADDRESS_CONTROL, reset == 1 ? 32'h0000_0200 : 32'h0000_0400, status);
    if (status !== STATUS_OK)
      fail($sformatf("sweep_at line %0d: the reset request answered %02h", line, status));
    column = farend_sweep_fire(index);
    note($sformatf("sweep_at line %0d: %s at the %s side's tap %0d, far-end column %0d", line, action_name(lane, reset),
                   side_name(side), tap, column));
    sweep_fired++;

    if (lane >= 0) begin
      while (in_window(side, tap) && !window_second(lane))
        @(posedge core_clock);
      if (window_second(lane))
        note($sformatf("sweep_at line %0d: lane %0d took its second attempt at tap %0d", line, lane, tap));
      else
        note($sformatf("sweep_at line %0d: lane %0d ended tap %0d in its first attempt", line, lane, tap));
    end else if (reset >= 0) begin
      realtime limit;
      limit = $realtime + 100.0e6;
      while (training_sequence(side) != TRAINING_PAUSE && $realtime < limit)
        @(posedge core_clock);
      if (training_sequence(side) != TRAINING_PAUSE || training_tap(side) != tap) begin
        fail($sformatf("sweep_at line %0d: the %s side did not pause at tap %0d after the %s", line, side_name(side),
                       tap, action_name(lane, reset)));
        return;
      end
      while (training_sequence(side) == TRAINING_PAUSE)
        @(posedge core_clock);
      if (training_sequence(side) != TRAINING_SETTLE || training_tap(side) != tap)
        fail($sformatf("sweep_at line %0d: after the pause the %s side went to state %0d at tap %0d, not back to settling at tap %0d",
                       line, side_name(side), training_sequence(side), training_tap(side), tap));
      else
        note($sformatf("sweep_at line %0d: the %s side paused and restarts tap %0d", line, side_name(side), tap));
    end
  endtask

  // Lanes that the true eye fails at the build's step stay out of the link through the power-up sweep.
  bit [15:0] eye_failed_lanes;
  bit [15:0] failed_enable_seen;

  initial begin
    #(1.0e6);
    close_lane_windows();
    wait (reset_n === 1'b1);
    for (int lane = 0; lane < 16; lane++) begin
      int tap, start, width;
      bit truncated, failed;
      eye_choice(lane, power_up_step(), tap, start, width, truncated, failed);
      eye_failed_lanes[lane] = failed;
    end
    if (eye_failed_lanes != 0) begin
      testbench_training_failed(int'(eye_failed_lanes));
      note($sformatf("lanes %04h have no run of 8 taps at step %0d and must stay out of the link", eye_failed_lanes,
                     power_up_step()));
    end

    sweep_actions = farend_sweep_actions();
    for (int index = 0; index < sweep_actions; index++)
      fork
        automatic int action = index;
        sweep_action(action);
      join_none
  end

  always @(posedge core_clock) begin
    bit [15:0] wrong;
    wrong = lane_link_enable & eye_failed_lanes & ~failed_enable_seen;
    if (wrong != 0 && dut.u_left_training.sweep_count <= 8'd1 && dut.u_right_training.sweep_count <= 8'd1) begin
      fail($sformatf("lanes %04h, which their eyes fail, are link-enabled", wrong));
      failed_enable_seen |= wrong;
    end
  end
`else
  initial begin
    wait (reset_n === 1'b1);
    if (lane_eye_none != 0 || farend_sweep_actions() != 0)
      fail("eye_none and sweep_at need the training hierarchy of the RTL run");
  end
`endif

  function automatic void sweep_actions_done();
    if (sweep_fired != sweep_actions)
      fail($sformatf("%0d of the case's %0d sweep_at lines fired", sweep_fired, sweep_actions));
  endfunction
