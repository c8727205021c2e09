  // Power-up training read back over USB and judged against each lane's true eye

  localparam logic [15:0] ADDRESS_TRAIN_CONFIG  = 16'h0801;
  localparam logic [15:0] ADDRESS_TRAIN_STATUS  = 16'h0802;
  localparam logic [15:0] ADDRESS_LANE_TRAINING = 16'h0810;
  localparam logic [15:0] ADDRESS_EYE_MAP       = 16'h0880;

  bit training_checked;

  bit power_up_stopped [2];

  // TRAIN_CONFIG of the power-up sweep: the build's values, or those that the host writes before the sweep
  // starts (+train_config, or +clocks_late_config before late clocks, in hex)
  logic [31:0] power_up_config;

  initial
    if (!$value$plusargs("train_config=%h", power_up_config) &&
        !$value$plusargs("clocks_late_config=%h", power_up_config))
      power_up_config = {16'(TRAIN_WINDOW_RESET), 9'd0, 7'(TRAIN_STEP_RESET)};

  function automatic int power_up_step();
    return power_up_config[6:0] == 0 ? 1 : int'(power_up_config[6:0]);
  endfunction

  // A tap whose bit boundary lies within 2 ps of the sampling window may be judged either way by the
  // models once the far end's rate drifts, so its pass bit and the run it bounds are not compared.
  function automatic bit eye_marginal(int lane, int tap);
    real offset;
    offset = eye_offset_ps(lane, tap);
    return (offset - lane_after_ps[lane] < 2.0 && offset - lane_after_ps[lane] > -2.0) ||
           (eye_bit_ps - lane_before_ps[lane] - offset < 2.0 && eye_bit_ps - lane_before_ps[lane] - offset > -2.0);
  endfunction

  task automatic training_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    logic [7:0] status;
    register_read(address, status, data);
    ok = status === STATUS_OK;
    if (!ok)
      fail($sformatf("training check: read %04h answered %02h", address, status));
  endtask

  task automatic training_check_lane(int lane, int step);
    logic [31:0] data;
    logic [31:0] map [4];
    bit          ok;
    int          tap, start, width;
    bit          truncated, failed;
    int          tap_now, start_read, width_read;
    bit          marginal;
    int          last_tested;

    eye_choice(lane, step, tap, start, width, truncated, failed);
    last_tested = (127 / step) * step;
    marginal = 0;
    for (int tested = 0; tested <= last_tested; tested += step)
      marginal |= eye_marginal(lane, tested);

    training_read(ADDRESS_LANE_TRAINING + 16'(lane), data, ok);
    if (!ok)
      return;
    tap_now = int'(data[6:0]);
    start_read = int'(data[14:8]);
    width_read = int'(data[23:16]);
    note($sformatf("training lane %0d: tap %0d, run start %0d, width %0d, flags %04b; eye expects tap %0d, start %0d, width %0d",
                   lane, tap_now, start_read, width_read, data[27:24], tap, start, width));
    if (marginal)
      note($sformatf("training lane %0d: a tested tap lies within 2 ps of the sampling window", lane));

    // the lane's own rule from the run it reports
    if (tap_now != (width_read > 0 ? start_read + (width_read - 1) / 2 : 0))
      fail($sformatf("training check: lane %0d sits at tap %0d, not in the middle of its run %0d, width %0d", lane,
                     tap_now, start_read, width_read));
    if (!marginal && (start_read != start || width_read != width))
      fail($sformatf("training check: lane %0d run start %0d width %0d, the eye gives start %0d width %0d at step %0d",
                     lane, start_read, width_read, start, width, step));
    if (!failed && !eye_tap_correct(lane, step, tap_now)) begin
      int low, high;
      eye_band(lane, step, low, high);
      fail($sformatf("training check: lane %0d chose tap %0d, outside the band %0d to %0d of its eye at step %0d", lane,
                     tap_now, low, high, step));
    end
    if (!marginal && (data[24] !== truncated || data[26] !== failed))
      fail($sformatf("training check: lane %0d truncated %0b failed %0b, the eye gives %0b and %0b", lane, data[24],
                     data[26], truncated, failed));
    if (data[25] !== 1'b0 || data[27] !== 1'b0)
      fail($sformatf("training check: lane %0d partial %0b hand-written %0b after the power-up sweep", lane, data[25],
                     data[27]));

    // every tested tap's pass bit, untested taps 0
    for (int word = 0; word < 4; word++) begin
      training_read(ADDRESS_EYE_MAP + 16'(4 * lane + word), map[word], ok);
      if (!ok)
        return;
    end
    for (int probe = 0; probe < 128; probe++) begin
      bit passed;
      bit tested;
      passed = map[probe / 32][probe % 32];
      tested = probe % step == 0 && probe <= last_tested;
      if (!tested && passed)
        fail($sformatf("training check: lane %0d EYE_MAP shows untested tap %0d passed", lane, probe));
      else if (tested && !eye_marginal(lane, probe) && passed != eye_clean(lane, probe))
        fail($sformatf("training check: lane %0d EYE_MAP tap %0d %s, the eye is %s there", lane, probe,
                       passed ? "passed" : "failed", eye_clean(lane, probe) ? "clean" : "on a transition"));
    end
  endtask

  // After the power-up hold ends, each side is read once it is TRAINED
  task automatic training_check();
    logic [31:0] data;
    bit          ok;
    int          step;

    while (lane_link_enable === 16'h0000 && farend_columns_sent() < end_column)
      wait_slots(16);
    if (lane_link_enable === 16'h0000) begin
      fail("training check: no lane's link enable rose, the power-up hold never ended");
      return;
    end

    training_read(ADDRESS_TRAIN_CONFIG, data, ok);
    if (!ok)
      return;
    if (data !== (power_up_config & 32'hFFFF_007F))
      fail($sformatf("training check: TRAIN_CONFIG reads %08h after the power-up sweep, expected %08h", data,
                     power_up_config & 32'hFFFF_007F));
    step = data[6:0] == 0 ? 1 : int'(data[6:0]);

    for (int side = 0; side < 2; side++) begin
      logic [7:0] failed_lanes;
      // a sweep stopped by its own clock has checks of its own
      if (power_up_stopped[side])
        continue;
      training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
      while (ok && data[1:0] != 2'd3 && farend_columns_sent() < end_column) begin
        wait_slots(16);
        training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
      end
      if (!ok)
        return;
      failed_lanes = 0;
      for (int lane = 0; lane < 8; lane++) begin
        int tap, start, width;
        bit truncated, failed;
        eye_choice(8 * side + lane, step, tap, start, width, truncated, failed);
        failed_lanes[lane] = failed;
      end
      note($sformatf("training %s side: TRAIN_STATUS %08h at slot %0d", side ? "right" : "left", data, slot));
      if (data[1:0] != 2'd3 || data[4] || data[5] || data[6] || data[31:24] != 8'd1)
        fail($sformatf("training check: TRAIN_STATUS of the %s side reads %08h, expected TRAINED after one sweep, not partial, abandoned or held",
                       side ? "right" : "left", data));
      if (data[15:8] != failed_lanes)
        fail($sformatf("training check: %s side failed lanes %02h, the eyes give %02h", side ? "right" : "left",
                       data[15:8], failed_lanes));
      for (int lane = 8 * side; lane < 8 * side + 8; lane++)
        training_check_lane(lane, step);
    end
    training_checked = 1;
  endtask
