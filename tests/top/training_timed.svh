  // TRAIN_CONFIG written ahead of the power-up sweep, and sweep_at lines timed into a tap of a later sweep

  // Power-up TRAIN_CONFIG
  // Each side starts its sweep about 300 core cycles after the core reset ends and takes TRAIN_CONFIG then,
  // so the host writes it at once, ahead of the start-up checks. The pin reset is also a bridge reset, so
  // SYNC goes first.
  realtime power_up_sweep_time [2];

  initial begin
    logic [7:0] answer;
    logic [7:0] status;
    realtime    stamp;
    bit         ok;

    if ($test$plusargs("train_config=")) begin
      wait (reset_n === 1'b1);
      wait_level(DOMAIN_BRIDGE, 1'b1, 100.0e6, ok);
      if (ok)
        wait_level(DOMAIN_CORE, 1'b1, 100.0e6, ok);
      if (!ok) begin
        fail($sformatf("TRAIN_CONFIG %08h: the bridge or core domain never left reset", power_up_config));
      end else begin
        host_acquire();
        host_send_sync();
        host_receive(answer, stamp, ok);
        if (ok) begin
          host_send_write(ADDRESS_TRAIN_CONFIG, power_up_config);
          host_receive(status, stamp, ok);
        end
        host_release();
        if (!ok || (answer !== STATUS_SYNC && answer !== STATUS_RESYNC) || status !== STATUS_OK)
          fail($sformatf("TRAIN_CONFIG %08h before the power-up sweep: SYNC answered %02h, the write %02h",
                         power_up_config, answer, status));
`ifndef TB_NETLIST
        for (int side = 0; side < 2; side++)
          if (power_up_sweep_time[side] > 0)
            fail($sformatf("TRAIN_CONFIG %08h answered %0.0f ns after the %s side's power-up sweep began",
                           power_up_config, (stamp - power_up_sweep_time[side]) / 1000.0, side_name(side)));
        note($sformatf("TRAIN_CONFIG %08h written before the power-up sweeps", power_up_config));
`else
        fail("+train_config needs the training hierarchy of the RTL run to see the sweeps start");
`endif
      end
    end
  end

`ifndef TB_NETLIST
  always @(posedge core_clock)
    for (int side = 0; side < 2; side++)
      if (power_up_sweep_time[side] == 0 && unit_state(side) == TRAIN_SWEEPING)
        power_up_sweep_time[side] = $realtime;

  function automatic bit unit_on_tap(int side, int sweep, int tap);
    return unit_state(side) == TRAIN_SWEEPING && int'(unit_sweep_count(side)) == sweep - 1 && training_tap(side) == tap;
  endfunction

  // A sweep_at line with a sweep and a time fires that many block times after the tap began in the side's
  // sweep. Its lane must have locked by then on the tap, with 64 blocks in a row and no invalid sync header
  // as the lane receiver reports them, so the action lands where the lane would pass. A line error or a
  // far-end slip must not split an eye, so once the tap has ended every lane of the side must show it
  // passed in EYE_MAP exactly where its eye is clean, and once the sweep has ended every LANE_TRAINING must
  // read as the eye gives it.
  task automatic sweep_action_after(int index);
    int          side, tap, lane, reset, line;
    int          sweep, after;
    int          cycles, clean, errors, losses;
    int          step;
    bit          locked;
    longint      column;
    logic [31:0] data;
    bit          ok;

    farend_sweep_action(index, side, tap, lane, reset, line);
    after = farend_sweep_after(index, sweep);
    while (!unit_on_tap(side, sweep, tap))
      @(posedge core_clock);

    cycles = 0;
    clean = 0;
    errors = 0;
    losses = 0;
    locked = dut.lane_locked[lane] === 1'b1;
    while (cycles < 8 * after && unit_on_tap(side, sweep, tap)) begin
      @(posedge core_clock);
      cycles++;
      if (locked && dut.lane_locked[lane] !== 1'b1)
        losses++;
      locked = dut.lane_locked[lane] === 1'b1;
      if (dut.lane_sync_error[lane] === 1'b1)
        errors++;
      if (!locked || dut.lane_sync_error[lane] !== 1'b0)
        clean = 0;
      else if (dut.lane_block[lane] === 1'b1)
        clean++;
    end
    if (!unit_on_tap(side, sweep, tap)) begin
      fail($sformatf("sweep_at line %0d: the %s side's tap %0d of sweep %0d ended %0d block times in, before the action",
                     line, side_name(side), tap, sweep, cycles / 8));
      return;
    end
    if (clean < 64)
      fail($sformatf("sweep_at line %0d: lane %0d had %0d clean blocks in a row %0d block times into tap %0d, not yet locked",
                     line, lane, clean, after, tap));

    column = farend_sweep_fire(index);
    sweep_fired++;
    note($sformatf("sweep_at line %0d: far-end action on lane %0d %0d block times into the %s side's tap %0d of sweep %0d, far-end column %0d, after %0d clean blocks, with sync errors %0d and lock losses %0d earlier in the tap",
                   line, lane, after, side_name(side), tap, sweep, column, clean, errors, losses));

    while (unit_on_tap(side, sweep, tap)) begin
      @(posedge core_clock);
      cycles++;
    end
    note($sformatf("sweep_at line %0d: the %s side's tap %0d of sweep %0d ended %0d block times after it began", line,
                   side_name(side), tap, sweep, cycles / 8));

    // the tap's pass bits
    for (int probe = 8 * side; probe < 8 * side + 8; probe++) begin
      bit passed;
      training_read(ADDRESS_EYE_MAP + 16'(4 * probe + tap / 32), data, ok);
      if (!ok || eye_marginal(probe, tap))
        continue;
      passed = data[tap % 32];
      if (!passed && eye_clean(probe, tap))
        fail($sformatf("sweep_at line %0d: lane %0d EYE_MAP %0d reads %08h after tap %0d of sweep %0d, so the tap failed, but the lane's eye is clean there",
                       line, probe, tap / 32, data, tap, sweep));
      else if (passed && !eye_clean(probe, tap))
        fail($sformatf("sweep_at line %0d: lane %0d EYE_MAP %0d reads %08h after tap %0d of sweep %0d, so the tap passed, but the lane's eye is on a transition there",
                       line, probe, tap / 32, data, tap, sweep));
    end

    // the sweep's results
    while (!(unit_state(side) == TRAIN_TRAINED && int'(unit_sweep_count(side)) >= sweep) &&
           farend_columns_sent() < end_column)
      @(posedge core_clock);
    if (unit_state(side) != TRAIN_TRAINED) begin
      fail($sformatf("sweep_at line %0d: the %s side never read TRAINED after sweep %0d", line, side_name(side), sweep));
      return;
    end
    training_step(step);
    for (int probe = 8 * side; probe < 8 * side + 8; probe++) begin
      int          tap_chosen, start, width;
      bit          truncated, failed;
      bit          marginal;
      logic [31:0] expected;
      eye_choice(probe, step, tap_chosen, start, width, truncated, failed);
      expected = {5'd0, failed, 1'b0, truncated, 8'(width), 1'b0, 7'(start), 1'b0, 7'(tap_chosen)};
      marginal = 0;
      for (int tested = 0; tested <= (127 / step) * step; tested += step)
        marginal |= eye_marginal(probe, tested);
      training_read(ADDRESS_LANE_TRAINING + 16'(probe), data, ok);
      if (!ok)
        continue;
      note($sformatf("sweep_at line %0d: lane %0d LANE_TRAINING %08h after sweep %0d, the eye gives %08h at step %0d", line,
                     probe, data, sweep, expected, step));
      if (!marginal && data !== expected)
        fail($sformatf("sweep_at line %0d: lane %0d LANE_TRAINING reads %08h after sweep %0d, the eye gives %08h at step %0d",
                       line, probe, data, sweep, expected, step));
    end
  endtask
`endif
