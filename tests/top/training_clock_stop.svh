  // A side's own clock stopped during its power-up sweep

  int          stop_tap [2];
  bit          stop_checked [2];
  bit          partial_kept [2];
  bit          partial_moved [2];

`ifndef TB_NETLIST
  int stops_seen_in_sweep [2];

  function automatic logic [7:0] unit_sweep_count(int side);
    return side ? dut.u_right_training.sweep_count : dut.u_left_training.sweep_count;
  endfunction

  // The far end's stop is seen at once here, well before the unit's clock monitor notices it.
  always @(posedge core_clock)
    for (int side = 0; side < 2; side++)
      if (side_stop_count[side] != stops_seen_in_sweep[side]) begin
        stops_seen_in_sweep[side] = side_stop_count[side];
        if (unit_state(side) == TRAIN_SWEEPING && unit_sweep_count(side) == 8'd0 && !power_up_stopped[side]) begin
          power_up_stopped[side] = 1;
          stop_tap[side] = training_tap(side);
          note($sformatf("%s clock stops in the %s side's power-up sweep at tap %0d", side_name(side), side_name(side),
                         stop_tap[side]));
          fork
            automatic int stopped = side;
            clock_stop_check(stopped);
          join_none
        end
      end

  // A side that kept partial taps must not sweep again
  always @(posedge core_clock)
    for (int side = 0; side < 2; side++)
      if (partial_kept[side] && !partial_moved[side] && unit_state(side) != TRAIN_TRAINED) begin
        partial_moved[side] = 1;
        fail($sformatf("the %s side left TRAINED after keeping its partial taps (state %0d, %0d sweeps)",
                       side_name(side), unit_state(side), unit_sweep_count(side)));
      end

  // The widest run of clean tested taps below the stop tap, with its middle. The last tested tap that ended
  // counts as the top of the range for the truncated flag.
  function automatic void partial_choice(input int lane, input int step, input int below, output int tap,
                                         output int start, output int width, output bit truncated,
                                         output bit marginal);
    int run_start;
    int last_ended;
    last_ended = below - step;
    start = 0;
    width = 0;
    run_start = -1;
    marginal = 0;
    for (int tested = 0; tested <= last_ended; tested += step) begin
      marginal |= eye_marginal(lane, tested);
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
    truncated = width > 0 && (start == 0 || start + width - 1 == last_ended);
  endfunction

  task automatic wait_unit(int side, logic [1:0] state, logic [7:0] sweeps, output bit reached);
    while (!(unit_state(side) == state && unit_sweep_count(side) == sweeps) && farend_columns_sent() < end_column)
      @(posedge core_clock);
    reached = unit_state(side) == state && unit_sweep_count(side) == sweeps;
  endtask

  // Partial taps: each lane in the middle of its widest run below the stop tap
  task automatic clock_stop_partial(int side, int step, logic [31:0] status);
    logic [31:0] data;
    logic [31:0] map [4];
    bit          ok;

    if ((status_fields(status) & ~32'h40) != {8'd1, 8'd0, 8'd0, 8'h33})
      fail($sformatf("clock stop: TRAIN_STATUS of the %s side reads %08h, expected TRAINED, partial and abandoned after one sweep with no failed lane",
                     side_name(side), status));
    for (int lane = 8 * side; lane < 8 * side + 8; lane++) begin
      int tap, start, width;
      bit truncated, marginal;
      partial_choice(lane, step, stop_tap[side], tap, start, width, truncated, marginal);
      training_read(ADDRESS_LANE_TRAINING + 16'(lane), data, ok);
      if (!ok)
        return;
      note($sformatf("clock stop: lane %0d tap %0d, run start %0d, width %0d, flags %04b; the eye below tap %0d gives tap %0d, start %0d, width %0d",
                     lane, data[6:0], data[14:8], data[23:16], data[27:24], stop_tap[side], tap, start, width));
      if (!marginal && (int'(data[6:0]) != tap || int'(data[14:8]) != start || int'(data[23:16]) != width ||
                        data[24] !== truncated))
        fail($sformatf("clock stop: lane %0d LANE_TRAINING %08h, the eye below tap %0d gives tap %0d, start %0d, width %0d, truncated %0b",
                       lane, data, stop_tap[side], tap, start, width, truncated));
      if (data[27:25] !== 3'b001)
        fail($sformatf("clock stop: lane %0d partial %0b failed %0b hand-written %0b, expected partial alone", lane,
                       data[25], data[26], data[27]));
      if (!eye_clean(lane, int'(data[6:0])))
        fail($sformatf("clock stop: lane %0d kept tap %0d, which lies on a transition of its eye", lane, data[6:0]));
      if (lane_tap_now(lane) != int'(data[6:0]))
        fail($sformatf("clock stop: lane %0d's DELAYF sits at tap %0d, LANE_TRAINING reads %0d", lane,
                       lane_tap_now(lane), data[6:0]));

      for (int word = 0; word < 4; word++) begin
        training_read(ADDRESS_EYE_MAP + 16'(4 * lane + word), map[word], ok);
        if (!ok)
          return;
      end
      for (int probe = 0; probe < 128; probe++) begin
        bit passed;
        bit ended;
        passed = map[probe / 32][probe % 32];
        ended = probe % step == 0 && probe < stop_tap[side];
        if (!ended && passed)
          fail($sformatf("clock stop: lane %0d EYE_MAP shows tap %0d passed, which the sweep never ended", lane,
                         probe));
        else if (ended && !eye_marginal(lane, probe) && passed != eye_clean(lane, probe))
          fail($sformatf("clock stop: lane %0d EYE_MAP tap %0d %s, the eye is %s there", lane, probe,
                         passed ? "passed" : "failed", eye_clean(lane, probe) ? "clean" : "on a transition"));
      end
    end
    partial_kept[side] = 1;
  endtask

  // No usable run yet: the side keeps no taps and trains again when its clock returns
  task automatic clock_stop_early(int side, int step, logic [31:0] status);
    logic [31:0] data;
    logic [31:0] link;
    logic [7:0]  answer;
    bit          ok;
    bit          reached;

    if ((status_fields(status) & ~32'h40) != {8'd1, 8'd0, 8'hFF, 8'h20})
      fail($sformatf("clock stop: TRAIN_STATUS of the %s side reads %08h, expected UNTRAINED and abandoned after one sweep with every lane failed",
                     side_name(side), status));
    for (int lane = 8 * side; lane < 8 * side + 8; lane++) begin
      training_read(ADDRESS_LANE_TRAINING + 16'(lane), data, ok);
      if (!ok)
        return;
      if (data[27:8] !== 20'h40000)
        fail($sformatf("clock stop: lane %0d LANE_TRAINING %08h, expected run start 0 and width 0, failed alone",
                       lane, data));
    end

    // the link starts with the other side alone
    link = 0;
    while (!link[3] && farend_columns_sent() < end_column) begin
      register_read(ADDRESS_LINK_STATUS, answer, link);
      if (answer !== STATUS_OK)
        link = 0;
      wait_slots(16);
    end
    // The joined bits follow the link-up bit by one core cycle, so a read in the cycle the link starts shows no
    // lane joined and is taken again.
    if (link[3] && link[31:16] == 16'd0) begin
      note($sformatf("clock stop: LINK_STATUS %08h in the cycle the link starts, read again", link));
      register_read(ADDRESS_LINK_STATUS, answer, link);
    end
    note($sformatf("clock stop: LINK_STATUS %08h once the link is up", link));
    if (!link[3] || link[2:0] != 3'd3 || (link[31:16] & side_lanes(1 - side)) != side_lanes(1 - side))
      fail($sformatf("clock stop: LINK_STATUS reads %08h, expected the link up at width 8 on the %s side", link,
                     side_name(1 - side)));

    // second sweep on the clock's return
    wait_unit(side, TRAIN_TRAINED, 8'd2, reached);
    if (!reached) begin
      fail($sformatf("clock stop: the %s side never read TRAINED after a second sweep", side_name(side)));
      return;
    end
    training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
    if (!ok)
      return;
    note($sformatf("clock stop: %s side TRAIN_STATUS %08h after its second sweep", side_name(side), data));
    if (status_fields(data) != {8'd2, 8'd0, eye_failed_side(side, step), 8'h03})
      fail($sformatf("clock stop: TRAIN_STATUS of the %s side reads %08h, expected TRAINED after two sweeps with failed lanes %02h, not partial or abandoned",
                     side_name(side), data, eye_failed_side(side, step)));
    for (int lane = 8 * side; lane < 8 * side + 8; lane++)
      training_check_lane(lane, step);
    training_rejoin(side, "its second sweep ended");
  endtask

  task automatic clock_stop_check(int side);
    logic [31:0] status;
    bit          ok;
    bit          reached;
    bit          kept;
    int          step;

    // the abandoned sweep ends TRAINED with partial taps or UNTRAINED
    reached = 0;
    kept = 0;
    while (!reached && farend_columns_sent() < end_column) begin
      @(posedge core_clock);
      if (unit_sweep_count(side) == 8'd1 && (unit_state(side) == TRAIN_TRAINED || unit_state(side) == TRAIN_UNTRAINED)) begin
        reached = 1;
        kept = unit_state(side) == TRAIN_TRAINED;
      end
    end
    if (!reached) begin
      fail($sformatf("clock stop: the %s side's abandoned sweep never ended", side_name(side)));
      return;
    end
    training_step(step);
    training_read(ADDRESS_TRAIN_STATUS + 16'(side), status, ok);
    if (!ok)
      return;
    note($sformatf("clock stop: %s side TRAIN_STATUS %08h after the sweep stopped at tap %0d", side_name(side), status,
                   stop_tap[side]));
    if (kept)
      clock_stop_partial(side, step, status);
    else
      clock_stop_early(side, step, status);
    stop_checked[side] = 1;
  endtask
`endif

  function automatic void clock_stop_done();
    for (int side = 0; side < 2; side++)
      if (power_up_stopped[side] && !stop_checked[side])
        fail($sformatf("clock stop: the %s side's checks did not finish by the end of the run", side_name(side)));
  endfunction
