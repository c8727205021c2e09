  // Figures of a full-length power-up training, printed at the end of the run with +training_figures=1

  bit      training_figures_on;
  bit      sweep_started [2];
  bit      sweep_ended [2];
  realtime sweep_start_time [2];
  realtime sweep_end_time [2];
  longint  sweep_start_slot [2];
  longint  sweep_end_slot [2];

  initial begin
    int value;
    if (!$value$plusargs("training_figures=%d", value)) value = 0;
    training_figures_on = value != 0;
  end

  // First sweep of each side, from SWEEPING to TRAINED
`ifndef TB_NETLIST
  always @(posedge core_clock) begin
    logic [1:0] state [2];
    state[0] = dut.u_left_training.state;
    state[1] = dut.u_right_training.state;
    for (int side = 0; side < 2; side++) begin
      if (!sweep_started[side] && state[side] === 2'd1) begin
        sweep_started[side] = 1;
        sweep_start_time[side] = $realtime;
        sweep_start_slot[side] = slot;
      end
      if (sweep_started[side] && !sweep_ended[side] && state[side] === 2'd3) begin
        sweep_ended[side] = 1;
        sweep_end_time[side] = $realtime;
        sweep_end_slot[side] = slot;
      end
    end
  end
`endif

  task automatic training_figures();
    logic [7:0]  status;
    logic [31:0] data;
    real         least_margin_ps;
    int          least_lane;
    real         longest_delay_ps;
    int          on_transition [2];

    if (!training_figures_on)
      return;
`ifdef TB_NETLIST
    fail("training figures: the netlist keeps no training unit or DELAYF tap to read");
`else
    $display("TRAINING build: step %0d, window %0d, lock limit %0d", TRAIN_STEP_RESET, TRAIN_WINDOW_RESET,
             TRAIN_LOCK_LIMIT);

    // Lane delays
    longest_delay_ps = 0.0;
    on_transition = '{0, 0};
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_delay_ps[lane] > longest_delay_ps)
        longest_delay_ps = lane_delay_ps[lane];
      if (!eye_clean(lane, 0))
        on_transition[lane / 8]++;
    end
    $display("TRAINING lane delays up to %0.1f ps (%0.3f UI), lanes on a transition at tap 0: left %0d, right %0d",
             longest_delay_ps, longest_delay_ps / eye_bit_ps, on_transition[0], on_transition[1]);

    // Sweep time
    for (int side = 0; side < 2; side++) begin
      string name;
      name = side ? "right" : "left";
      if (!sweep_ended[side]) begin
        fail($sformatf("training figures: the %s side's power-up sweep never ended", name));
        continue;
      end
      $display("TRAINING %s side sweep: %0.0f columns, %0.3f ms, slots %0d to %0d", name,
               (sweep_end_time[side] - sweep_start_time[side]) / COLUMN_PS,
               (sweep_end_time[side] - sweep_start_time[side]) / 1.0e9, sweep_start_slot[side], sweep_end_slot[side]);
    end

    // Each lane's tap against its true eye. The eye's centre lies where a bit boundary sits in the middle of the
    // clean part of the bit, and the failing taps are the first taps beyond the clean run on either side.
    least_margin_ps = -1.0;
    least_lane = -1;
    for (int lane = 0; lane < 16; lane++) begin
      int  tap;
      int  first;
      int  last;
      int  margin_taps;
      real centre;
      real margin_ps;

      register_read(ADDRESS_LANE_TRAINING + 16'(lane), status, data);
      if (status !== STATUS_OK) begin
        fail($sformatf("training figures: LANE_TRAINING %0d answered %02h", lane, status));
        continue;
      end
      tap = int'(data[6:0]);
      if (lane_tap_now(lane) != tap)
        fail($sformatf("training figures: lane %0d reads tap %0d, its DELAYF is at %0d", lane, tap, lane_tap_now(lane)));
      if (!eye_clean(lane, tap)) begin
        fail($sformatf("training figures: lane %0d sits at tap %0d on a transition", lane, tap));
        continue;
      end
      first = tap;
      while (first > 0 && eye_clean(lane, first - 1))
        first--;
      last = tap;
      while (last < 127 && eye_clean(lane, last + 1))
        last++;
      centre = tap + ((eye_after_ps + eye_bit_ps - eye_before_ps) / 2.0 - eye_offset_ps(lane, tap)) / eye_tap_ps;
      margin_taps = tap - first + 1 < last + 1 - tap ? tap - first + 1 : last + 1 - tap;
      margin_ps = margin_taps * eye_tap_ps;
      $display("TRAINING lane %0d: tap %0d, eye centre %0.2f, clean taps %0d to %0d, tap off centre %0.2f taps (%0.1f ps), margin %0d taps (%0.1f ps, %0.3f UI)",
               lane, tap, centre, first, last, tap - centre, (tap - centre) * eye_tap_ps, margin_taps, margin_ps,
               margin_ps / eye_bit_ps);
      if (least_lane < 0 || margin_ps < least_margin_ps) begin
        least_margin_ps = margin_ps;
        least_lane = lane;
      end
    end
    if (least_lane >= 0)
      $display("TRAINING least margin %0.1f ps (%0.3f UI), lane %0d", least_margin_ps, least_margin_ps / eye_bit_ps,
               least_lane);

    // Traffic and every lane counter
    $display("TRAINING traffic: link up at slot %0d, %0d slots run, %0.1f metaframes of traffic", link_up_slot, slot,
             link_up_slot < 0 ? 0.0 : (slot - link_up_slot) / 1024.0);
    for (int lane = 0; lane < 16; lane++) begin
      string counts;
      counts = "";
      for (int counter = 0; counter < 8; counter++) begin
        register_read(ADDRESS_LANE_COUNTERS + 16 * lane + counter, status, data);
        if (status !== STATUS_OK) begin
          fail($sformatf("training figures: lane %0d counter %0d answered %02h", lane, counter, status));
          counts = {counts, $sformatf("%s%s unread", counter ? ", " : "", counter_name[counter])};
        end else begin
          counts = {counts, $sformatf("%s%s %0d", counter ? ", " : "", counter_name[counter], data)};
        end
      end
      $display("TRAINING lane %0d counters: %s", lane, counts);
    end
`endif
  endtask
