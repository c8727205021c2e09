  // Trained taps kept through a clock loss, a capture reset or a core reset (case file line expect_taps_kept)

  bit          taps_kept_expected;
  int          taps_kept_limit;
  bit          taps_kept_armed;
  realtime     taps_kept_armed_time;
  logic [31:0] kept_lane_training [16];
  logic [31:0] kept_train_status [2];
  int          kept_tap [16];
  logic [7:0]  kept_sweep_count [2];
  bit [15:0]   kept_tap_moved;
  bit [1:0]    kept_state_left;
  bit [1:0]    kept_count_moved;
  realtime     kept_side_up_time [2];
  int          kept_side_downs [2];

  // +taps_kept_fault plants a bad input for make sim-taps-kept-negative: delayf_load puts the first DELAYF of a
  // side back to tap 0 when a capture reset takes the side down, expected_tap moves lane 3's expected tap by one.
  string       taps_kept_fault;

  // The case file names the check, with the relock bound in columns if it is not 4,096
  task automatic taps_kept_read_case();
    int    file;
    string line;
    string keyword;
    int    value;
    file = $fopen(scenario_path, "r");
    if (file == 0)
      return;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if ($sscanf(line, "expect_taps_kept %d", value) == 1) begin
        taps_kept_expected = 1;
        taps_kept_limit = value;
      end else if ($sscanf(line, "%s", keyword) == 1 && keyword == "expect_taps_kept") begin
        taps_kept_expected = 1;
        taps_kept_limit = RELOCK_COLUMNS;
      end
    end
    $fclose(file);
  endtask

  task automatic taps_kept_read(output logic [31:0] status [2], output logic [31:0] training [16], output bit ok);
    logic [7:0] answer;
    ok = 1;
    for (int side = 0; side < 2; side++) begin
      register_read(ADDRESS_TRAIN_STATUS + 16'(side), answer, status[side]);
      ok &= answer === STATUS_OK;
    end
    for (int lane = 0; lane < 16; lane++) begin
      register_read(ADDRESS_LANE_TRAINING + 16'(lane), answer, training[lane]);
      ok &= answer === STATUS_OK;
    end
    if (!ok)
      fail("taps kept: a TRAIN_STATUS or LANE_TRAINING read was not answered 00");
  endtask

`ifndef TB_NETLIST
  // Taps and results once the link runs at width 16 after the power-up training, before the case's action
  task automatic taps_kept_arm();
    bit ok;
    if (!$value$plusargs("taps_kept_fault=%s", taps_kept_fault)) taps_kept_fault = "";
    while (!(training_checked && joined_now === 16'hFFFF && link_up_slot >= 0 && last_width == 3'd4) &&
           farend_columns_sent() < end_column)
      wait_slots(16);
    if (!training_checked || joined_now !== 16'hFFFF) begin
      fail("taps kept: the link never ran at width 16 after the power-up training");
      return;
    end
    taps_kept_read(kept_train_status, kept_lane_training, ok);
    for (int lane = 0; lane < 16; lane++)
      kept_tap[lane] = lane_tap_now(lane);
    kept_sweep_count[0] = dut.u_left_training.sweep_count;
    kept_sweep_count[1] = dut.u_right_training.sweep_count;
    if (taps_kept_fault == "expected_tap")
      kept_lane_training[3][6:0] = kept_lane_training[3][6:0] + 7'd1;
    kept_side_downs = '{0, 0};
    taps_kept_armed_time = $realtime;
    taps_kept_armed = 1;
    note($sformatf("taps kept: TRAIN_STATUS %08h %08h and every LANE_TRAINING read at slot %0d", kept_train_status[0],
                   kept_train_status[1], slot));
  endtask

  initial begin
    wait (end_column > 0);
    taps_kept_read_case();
    if (taps_kept_expected)
      taps_kept_arm();
  end

  // From then on no DELAYF moves, and both sides stay TRAINED with their sweep counts
  always @(posedge core_clock) begin
    if (taps_kept_armed) begin
      logic [1:0] state [2];
      logic [7:0] count [2];
      state[0] = dut.u_left_training.state;
      state[1] = dut.u_right_training.state;
      count[0] = dut.u_left_training.sweep_count;
      count[1] = dut.u_right_training.sweep_count;
      for (int lane = 0; lane < 16; lane++)
        if (!kept_tap_moved[lane] && lane_tap_now(lane) != kept_tap[lane]) begin
          kept_tap_moved[lane] = 1;
          fail($sformatf("taps kept: lane %0d DELAYF moved from tap %0d to %0d at slot %0d", lane, kept_tap[lane],
                         lane_tap_now(lane), slot));
        end
      for (int side = 0; side < 2; side++) begin
        if (!kept_state_left[side] && state[side] !== 2'd3) begin
          kept_state_left[side] = 1;
          fail($sformatf("taps kept: %s side training left TRAINED for %s at slot %0d", side_name(side),
                         train_state_name[state[side]], slot));
        end
        if (!kept_count_moved[side] && count[side] !== kept_sweep_count[side]) begin
          kept_count_moved[side] = 1;
          fail($sformatf("taps kept: %s side sweep count went from %0d to %0d at slot %0d", side_name(side),
                         kept_sweep_count[side], count[side], slot));
        end
      end
    end
  end

  // The end of a capture reset, and the planted DELAYF that forgets its tap
  always @(negedge left_up) begin
    if (taps_kept_armed) begin
      kept_side_downs[0]++;
      if (taps_kept_fault == "delayf_load")
        dut.u_left.g_lane[0].u_delay.tap = 0;
    end
  end

  always @(negedge right_up) begin
    if (taps_kept_armed) begin
      kept_side_downs[1]++;
      if (taps_kept_fault == "delayf_load")
        dut.u_right.g_lane[0].u_delay.tap = 0;
    end
  end

  always @(posedge left_up) if (taps_kept_armed) kept_side_up_time[0] = $realtime;
  always @(posedge right_up) if (taps_kept_armed) kept_side_up_time[1] = $realtime;
`endif

  // At the end: the action happened after the taps were read, every result reads as before, every DELAYF sits
  // on its tap, and the lanes that the action took down rejoined within the bound
  task automatic taps_kept_check();
    logic [31:0] status [2];
    logic [31:0] training [16];
    bit          ok;
    realtime     from;
    string       cause;
    logic [15:0] lanes;
    realtime     joined;

    if (!taps_kept_expected)
      return;
`ifdef TB_NETLIST
    fail("taps kept: the netlist keeps no DELAYF tap to read");
`else
    if (!taps_kept_armed) begin
      fail("taps kept: the taps were never read before the action");
      return;
    end

    // the action and the moment its lanes could start to relock
    lanes = 0;
    from = 0;
    if (action == "clock_loss") begin
      for (int side = 0; side < 2; side++)
        if (side_stop_count[side] != 0 && side_return_time[side] > taps_kept_armed_time) begin
          lanes |= side_lanes(side);
          from = side_return_time[side];
          cause = $sformatf("the %s clock returned", side_name(side));
        end
    end else if (action == "reset_left" || action == "reset_right") begin
      int side;
      side = action == "reset_right";
      if (kept_side_downs[side] != 0 && kept_side_up_time[side] > taps_kept_armed_time) begin
        lanes = side_lanes(side);
        from = kept_side_up_time[side];
        cause = $sformatf("the %s capture reset ended", side_name(side));
      end
    end else if (action == "reset_core") begin
      if (reset_fall_time[DOMAIN_CORE] > taps_kept_armed_time) begin
        lanes = 16'hFFFF;
        from = reset_rise_time[DOMAIN_CORE];
        cause = "the last core reset ended";
      end
    end else begin
      fail($sformatf("taps kept: no check for action %s", action));
      return;
    end
    if (lanes == 0) begin
      fail($sformatf("taps kept: the %s action did not happen after the taps were read", action));
      return;
    end

    taps_kept_read(status, training, ok);
    if (!ok)
      return;
    for (int side = 0; side < 2; side++)
      if (status[side] !== kept_train_status[side])
        fail($sformatf("taps kept: %s TRAIN_STATUS reads %08h, before the action %08h", side_name(side), status[side],
                       kept_train_status[side]));
    for (int lane = 0; lane < 16; lane++) begin
      if (training[lane] !== kept_lane_training[lane])
        fail($sformatf("taps kept: lane %0d LANE_TRAINING reads %08h, before the action %08h", lane, training[lane],
                       kept_lane_training[lane]));
      if (lane_tap_now(lane) != int'(training[lane][6:0]))
        fail($sformatf("taps kept: lane %0d DELAYF is at tap %0d, LANE_TRAINING gives %0d", lane, lane_tap_now(lane),
                       training[lane][6:0]));
    end

    joined = 0;
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane] && joined_time[lane] > joined)
        joined = joined_time[lane];
    if ((joined_now & lanes) !== lanes || joined < from) begin
      fail($sformatf("taps kept: lanes %04h not joined again after %s", lanes, cause));
    end else begin
      real columns;
      columns = (joined - from) / (67.0 * bit_period_ps);
      note($sformatf("taps kept: lanes %04h rejoined %0.0f columns after %s, bound %0d", lanes, columns, cause,
                     taps_kept_limit));
      if (columns > taps_kept_limit)
        fail($sformatf("taps kept: lanes %04h took %0.0f columns to rejoin after %s, bound %0d", lanes, columns, cause,
                       taps_kept_limit));
    end
    note($sformatf("taps kept: TRAIN_STATUS %08h %08h, sweep counts %0d and %0d, every lane's tap and result as before",
                   status[0], status[1], dut.u_left_training.sweep_count, dut.u_right_training.sweep_count));
`endif
  endtask
