  // Retrains and tap writes in traffic, the far end's host, and reads aimed at the end of a training move

  import "DPI-C" function int farend_training_request(input int index, output longint column, output int kind,
                                                      output int sides, output int lane, output int tap,
                                                      output int refused);
  import "DPI-C" function int farend_training_expectation(input int index, output int side, output int state,
                                                          output int partial, output int abandoned,
                                                          output int sweeps);
  import "DPI-C" function int farend_widen_when_trained(input int side);
  import "DPI-C" function void farend_host_narrow(input int side);
  import "DPI-C" function void farend_host_widen();

  localparam logic [15:0] ADDRESS_TRAIN_CONTROL = 16'h0800;
  localparam logic [15:0] ADDRESS_TAP_WRITE     = 16'h0804;
  localparam logic [7:0]  STATUS_REFUSED        = 8'h04;
  localparam logic [1:0]  TRAIN_UNTRAINED       = 2'd0;
  localparam logic [1:0]  TRAIN_SWEEPING        = 2'd1;
  localparam logic [1:0]  TRAIN_MOVING          = 2'd2;
  localparam logic [1:0]  TRAIN_TRAINED         = 2'd3;
  localparam real         USB_PERIOD_PS         = 16667.184;

  // +train_aim_late_ps lets every aimed read go that much later, for the negative run
  real aim_late_ps;

  initial
    if (!$value$plusargs("train_aim_late_ps=%f", aim_late_ps))
      aim_late_ps = 0.0;

  bit      training_requests_done = 1'b1;
  realtime side_stop_time [2];
  int      side_stops_seen [2];

  always @(posedge core_clock)
    for (int side = 0; side < 2; side++)
      if (side_stop_count[side] != side_stops_seen[side]) begin
        side_stops_seen[side] = side_stop_count[side];
        side_stop_time[side] = $realtime;
      end

  // TRAIN_STATUS without the sweep tap, which only means something while SWEEPING
  function automatic logic [31:0] status_fields(logic [31:0] data);
    return data & 32'hFF00_FF73;
  endfunction

  function automatic logic [7:0] eye_failed_side(int side, int step);
    logic [7:0] lanes;
    for (int lane = 0; lane < 8; lane++) begin
      int tap, start, width;
      bit truncated, failed;
      eye_choice(8 * side + lane, step, tap, start, width, truncated, failed);
      lanes[lane] = failed;
    end
    return lanes;
  endfunction

  task automatic training_step(output int step);
    logic [31:0] data;
    bit          ok;
    training_read(ADDRESS_TRAIN_CONFIG, data, ok);
    step = data[6:0] == 0 ? 1 : int'(data[6:0]);
  endtask

  // Training unit as the testbench sees it
`ifndef TB_NETLIST
  function automatic logic [1:0] unit_state(int side);
    return side ? dut.u_right_training.state : dut.u_left_training.state;
  endfunction

  // The window of the last tested tap is over once the unit ends that tap (TAP_END of the unit's sequence).
  // The lanes' done flags alone would also show the step up to the last tap.
  localparam int TRAINING_TAP_END = 6;

  function automatic bit unit_last_tap_started(int side);
    return side ? dut.u_right_training.sweep_end[7] : dut.u_left_training.sweep_end[7];
  endfunction

  function automatic bit unit_last_tap_ended(int side);
    return training_sequence(side) == TRAINING_TAP_END &&
           (side ? dut.u_right_training.sweep_end[7] : dut.u_left_training.sweep_end[7]);
  endfunction

  // Core cycles from this edge to the edge that first samples the side out of MOVING, worked out from the
  // unit's tap counts and targets, or -1 when no lane has a step left. Every lane steps at the same rise of
  // the pulse phase (phase 1), a lane that must turn spends one rise on DIRECTION, and the state leaves
  // MOVING five cycles after the last rise, once MOVE has fallen.
  function automatic int unit_move_cycles(int side);
    logic [7:0][6:0] tap;
    logic [7:0][6:0] target;
    logic [7:0]      direction;
    logic [1:0]      phase;
    bit              one_lane;
    logic [2:0]      written;
    int              most;
    if (side) begin
      tap = dut.u_right_training.lane_tap;
      target = dut.u_right_training.target;
      direction = dut.u_right_training.delay_direction;
      phase = dut.u_right_training.pulse_phase;
      one_lane = dut.u_right_training.ending == 3'd4;
      written = dut.u_right_training.written_lane;
    end else begin
      tap = dut.u_left_training.lane_tap;
      target = dut.u_left_training.target;
      direction = dut.u_left_training.delay_direction;
      phase = dut.u_left_training.pulse_phase;
      one_lane = dut.u_left_training.ending == 3'd4;
      written = dut.u_left_training.written_lane;
    end
    most = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int steps;
      if (one_lane && written != 3'(lane))
        continue;
      steps = tap[lane] > target[lane] ? int'(tap[lane]) - int'(target[lane]) : int'(target[lane]) - int'(tap[lane]);
      if (steps == 0)
        continue;
      steps += direction[lane] != (target[lane] < tap[lane]);
      if (steps > most)
        most = steps;
    end
    if (most == 0)
      return -1;
    return (5 - int'(phase)) % 4 + 4 * (most - 1) + 5;
  endfunction

  // Edges are the core edges that sample a value, so a request pulse and the first cycle out of MOVING
  // that share an edge lie in the same cycle.
  realtime    core_edge_last;
  realtime    core_period_ps = 1.0e6 / 60.0;
  realtime    register_request_time;
  logic [1:0] unit_state_seen [2];
  int         move_starts [2];
  realtime    move_end_predicted [2];
  realtime    move_end_time [2];
  int         move_ends [2];

  always @(posedge core_clock) begin
    if (core_edge_last > 0)
      core_period_ps = $realtime - core_edge_last;
    core_edge_last = $realtime;
    if (dut.core_register_request === 1'b1)
      register_request_time = $realtime;
    for (int side = 0; side < 2; side++) begin
      logic [1:0] now;
      now = unit_state(side);
      if (now == TRAIN_MOVING && unit_state_seen[side] != TRAIN_MOVING) begin
        int cycles;
        cycles = unit_move_cycles(side);
        move_end_predicted[side] = cycles < 0 ? 0.0 : $realtime + cycles * core_period_ps;
        move_starts[side]++;
      end
      if (now != TRAIN_MOVING && unit_state_seen[side] == TRAIN_MOVING) begin
        move_end_time[side] = $realtime;
        move_ends[side]++;
      end
      unit_state_seen[side] = now;
    end
  end

  // A read held in the USB chip and let go at the first USB edge from the given time
  task automatic training_held_read(input logic [15:0] address, input realtime release_from, output realtime released,
                                    output logic [7:0] status, output logic [31:0] data);
    realtime stamp;
    bit      ok;
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_read(address);
    do
      @(posedge usb_clock);
    while ($realtime < release_from);
    released = $realtime;
    u_usb.hold_index = -1;
    host_receive_read(status, data, stamp, ok);
    if (!ok) begin
      fail($sformatf("no response to the held read of %04h", address));
      status = 8'hFF;
    end
  endtask

  // A read whose request reaches the core in the first cycle after the side's move ends. The bus is taken
  // during the sweep's last tested tap, and the same read, let go at a USB edge, gives the latency
  // from that edge to the core. The USB chip must not stall (+usb_stall=0), and the USB and core clocks
  // differ by 31 ppm, so the latency holds for the few hundred cycles of the move.
  task automatic training_aim(int side, logic [15:0] address, string what);
    realtime     released;
    realtime     latency;
    realtime     release_at;
    logic [7:0]  status;
    logic [7:0]  status_again;
    logic [31:0] data;
    logic [31:0] data_again;
    int          starts;
    int          cycles;

    // The bus is taken while the last tested tap is still under test, so that the host's other reads, such
    // as those of the other side's results, cannot hold it past the start of the move.
    while (!(unit_state(side) == TRAIN_SWEEPING && unit_last_tap_started(side)) && farend_columns_sent() < end_column)
      @(posedge core_clock);
    starts = move_starts[side];
    host_acquire();
    while (!(unit_state(side) == TRAIN_SWEEPING && unit_last_tap_ended(side)) && move_starts[side] == starts &&
           farend_columns_sent() < end_column)
      @(posedge core_clock);
    if (move_starts[side] != starts) begin
      host_release();
      fail($sformatf("%s: the bus was busy until the %s side's last move had begun", what, side_name(side)));
      return;
    end
    training_held_read(address, 0.0, released, status, data);
    latency = register_request_time - released;
    for (int wait_cycles = 0; wait_cycles < 4096 && move_starts[side] == starts; wait_cycles++)
      @(posedge core_clock);
    release_at = move_end_predicted[side] - latency + aim_late_ps;
    if (move_starts[side] == starts || latency <= 0.0 || move_end_predicted[side] == 0.0 ||
        release_at < $realtime + USB_PERIOD_PS) begin
      host_release();
      fail($sformatf("%s: no read could be aimed at the end of the %s side's move (latency %0.0f ps)", what,
                     side_name(side), latency));
      return;
    end
    training_held_read(address, release_at - USB_PERIOD_PS / 2.0, released, status, data);
    host_release();

    cycles = int'((register_request_time - move_end_time[side]) / core_period_ps);
    note($sformatf("%s: read of %04h reached the core %0d cycles after the %s side's move ended (latency %0.0f ps), answered %02h %08h",
                   what, address, cycles, side_name(side), latency, status, data));
    if (register_request_time < released || cycles != 0)
      fail($sformatf("%s: the read of %04h reached the core %0d cycles after the %s side's move ended, not in the first cycle",
                     what, address, cycles, side_name(side)));
    register_read(address, status_again, data_again);
    if (status !== STATUS_OK || status_again !== STATUS_OK || data !== data_again)
      fail($sformatf("%s: read of %04h in the first cycle after the move answered %02h %08h, a read after it %02h %08h",
                     what, address, status, data, status_again, data_again));
  endtask
`else
  function automatic logic [1:0] unit_state(int side);
    return TRAIN_UNTRAINED;
  endfunction

  int      move_ends [2];
  realtime move_end_time [2];

  task automatic training_aim(int side, logic [15:0] address, string what);
    fail($sformatf("%s: the netlist keeps no training unit to aim a read at", what));
  endtask
`endif

  // Reads aimed at the end of each side's power-up sweep (+train_aim_left, +train_aim_right, the address in hex)
  task automatic training_power_up_aims();
    int address;
    if ($value$plusargs("train_aim_left=%h", address))
      fork
        training_aim(0, 16'(address), "left power-up sweep");
      join_none
    if ($value$plusargs("train_aim_right=%h", address))
      fork
        training_aim(1, 16'(address), "right power-up sweep");
      join_none
  endtask

  // The far end's host
  task automatic host_poll_trained(int side, output logic [31:0] data);
    bit ok;
    training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
    while (ok && data[1:0] != TRAIN_TRAINED && farend_columns_sent() < end_column) begin
      wait_slots(16);
      training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
    end
  endtask

  // The host narrows the far end to the other side's eight lanes and waits for the receiver to report width 8
  task automatic host_narrow(int side, output bit ok);
    logic [7:0]  status;
    logic [31:0] link;
    longint      limit;
    farend_host_narrow(side);
    limit = farend_columns_sent() + 5 * 1024;
    link = 0;
    while (farend_columns_sent() < limit) begin
      register_read(ADDRESS_LINK_STATUS, status, link);
      if (status === STATUS_OK && link[3] && link[2:0] == 3'd3)
        break;
      wait_slots(16);
    end
    ok = link[3] && link[2:0] == 3'd3;
    if (ok)
      note($sformatf("far end narrowed off the %s side, LINK_STATUS %08h", side_name(side), link));
    else
      fail($sformatf("far end narrowed off the %s side, but LINK_STATUS still reads %08h five metaframes later",
                     side_name(side), link));
  endtask

  // Once the host has read the side TRAINED, the far end widens no sooner than 4,096 columns later
  task automatic host_widen(int side);
    if (farend_widen_when_trained(side) == 0)
      return;
    farend_host_widen();
    note($sformatf("far end widens 4,096 columns after its host read the %s side trained", side_name(side)));
  endtask

  // After each return of the side's clock the host polls until the side is trained, then widens
  task automatic host_widen_watch(int side);
    int          stops;
    logic [31:0] data;
    stops = 0;
    forever begin
      @(posedge core_clock);
      if (side_stop_count[side] != stops && side_running[side]) begin
        stops = side_stop_count[side];
        host_poll_trained(side, data);
        if (data[1:0] == TRAIN_TRAINED) begin
          note($sformatf("host reads the %s side trained after its clock returned, TRAIN_STATUS %08h",
                         side_name(side), data));
          host_widen(side);
        end
      end
    end
  endtask

  // A side's lanes rejoin the link within RELOCK_COLUMNS of the end of a sweep or tap move. Every lane of
  // the side is out of the link while the side moves, so the lanes are looked for in LINK_STATUS only once
  // their link enables are high again.
  task automatic training_rejoin(int side, string cause);
    logic [7:0]  status;
    logic [31:0] link;
    realtime     ended;
    real         columns;
    ended = move_end_time[side];
    link = 0;
    while (columns_since(ended) <= RELOCK_COLUMNS + 64 && farend_columns_sent() < end_column) begin
      wait_slots(16);
      if ((lane_link_enable & side_lanes(side)) != side_lanes(side))
        continue;
      register_read(ADDRESS_LINK_STATUS, status, link);
      if (status === STATUS_OK && (link[31:16] & side_lanes(side)) == side_lanes(side))
        break;
    end
    columns = columns_since(ended);
    if ((link[31:16] & side_lanes(side)) == side_lanes(side) && columns <= RELOCK_COLUMNS)
      note($sformatf("%s side rejoined %0.0f columns after %s", side_name(side), columns, cause));
    else
      fail($sformatf("%s side not rejoined %0.0f columns after %s, LINK_STATUS %08h", side_name(side), columns,
                     cause, link));
  endtask

  task automatic read_lane_training(int side, output logic [7:0][31:0] lanes, output bit ok);
    ok = 1;
    for (int lane = 0; lane < 8 && ok; lane++)
      training_read(ADDRESS_LANE_TRAINING + 16'(8 * side + lane), lanes[lane], ok);
  endtask

  // The other side's clock stopped during the retrain: the side goes back to the taps and results it had,
  // and the link carries on with it within RELOCK_COLUMNS of the stop.
  task automatic training_retrain_abandoned(int side, logic [31:0] earlier, logic [7:0][31:0] lanes_before,
                                            logic [31:0] data, string what);
    logic [7:0][31:0] lanes_after;
    logic [31:0]      expected;
    logic [31:0]      link;
    logic [7:0]       status;
    bit               ok;
    realtime          stopped;

    expected = {earlier[31:24] + 8'd1, 8'd0, earlier[15:8], 2'b00, 1'b1, earlier[4], 2'b00, TRAIN_TRAINED};
    note($sformatf("%s: abandoned when the %s clock stopped, TRAIN_STATUS %08h", what, side_name(1 - side), data));
    if (status_fields(data) != expected)
      fail($sformatf("%s: TRAIN_STATUS reads %08h after the other clock stopped, expected %08h (abandoned, the results of %08h)",
                     what, data, expected, earlier));
    read_lane_training(side, lanes_after, ok);
    for (int index = 0; index < 8 && ok; index++)
      if (lanes_after[index] !== lanes_before[index])
        fail($sformatf("%s: LANE_TRAINING %0d reads %08h after the abandoned retrain, %08h before", what,
                       8 * side + index, lanes_after[index], lanes_before[index]));

    stopped = side_stop_time[1 - side];
    link = 0;
    while (columns_since(stopped) <= RELOCK_COLUMNS && farend_columns_sent() < end_column) begin
      register_read(ADDRESS_LINK_STATUS, status, link);
      if (status === STATUS_OK && link[3] && link[2:0] == 3'd3 && (link[31:16] & side_lanes(side)) == side_lanes(side))
        break;
      wait_slots(16);
    end
    if (link[3] && link[2:0] == 3'd3 && (link[31:16] & side_lanes(side)) == side_lanes(side))
      note($sformatf("%s: the link carries on at width 8 with the %s side %0.0f columns after the stop", what,
                     side_name(side), columns_since(stopped)));
    else
      fail($sformatf("%s: LINK_STATUS reads %08h %0.0f columns after the %s clock stopped, not width 8 with the %s side",
                     what, link, columns_since(stopped), side_name(1 - side), side_name(side)));
  endtask

  // Retrain of one side in traffic
  task automatic training_retrain(int side);
    logic [7:0]       status;
    logic [31:0]      earlier;
    logic [31:0]      data;
    logic [7:0][31:0] lanes_before;
    logic [7:0]       failed;
    bit               ok;
    int               step;
    int               ends;
    int               stops;
    int               aim;
    string            what;

    what = $sformatf("retrain of the %s side", side_name(side));
    undisturbed_armed |= side_running[1 - side] ? side_lanes(1 - side) : 16'h0;
    host_narrow(side, ok);
    if (!ok)
      return;

    training_read(ADDRESS_TRAIN_STATUS + 16'(side), earlier, ok);
    if (ok)
      read_lane_training(side, lanes_before, ok);
    if (!ok)
      return;
    stops = side_stop_count[1 - side];
    if (earlier[1:0] != TRAIN_TRAINED)
      fail($sformatf("%s: TRAIN_STATUS %08h before the request, not TRAINED", what, earlier));
    ends = move_ends[side];
    register_write(ADDRESS_TRAIN_CONTROL, 32'(1 << side), status);
    if (status !== STATUS_OK) begin
      fail($sformatf("%s: TRAIN_CONTROL write answered %02h with the far end narrowed off the side", what, status));
      return;
    end
    training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
    note($sformatf("%s: TRAIN_CONTROL answered 00, TRAIN_STATUS %08h", what, data));
    if (ok && (data[1:0] != TRAIN_SWEEPING || data[31:24] != earlier[31:24]))
      fail($sformatf("%s: TRAIN_STATUS reads %08h after the accepted request, expected SWEEPING with %0d sweeps", what,
                     data, earlier[31:24]));

    if (!$value$plusargs("train_aim_retrain=%d", aim))
      aim = 0;
    if (aim != 0)
      training_aim(side, ADDRESS_TRAIN_STATUS + 16'(side), what);
    host_poll_trained(side, data);
    if (data[1:0] != TRAIN_TRAINED) begin
      fail($sformatf("%s: the side never read TRAINED again, TRAIN_STATUS %08h", what, data));
      return;
    end
    host_widen(side);
    if (side_stop_count[1 - side] != stops) begin
      training_retrain_abandoned(side, earlier, lanes_before, data, what);
      return;
    end
    if (move_ends[side] == ends)
      fail($sformatf("%s: TRAIN_STATUS reads TRAINED, but the side never left MOVING", what));
    fork
      training_rejoin(side, $sformatf("its retrain ended"));
    join_none

    // the sweep's results against the true eye
    training_step(step);
    failed = eye_failed_side(side, step);
    note($sformatf("%s: TRAIN_STATUS %08h", what, data));
    if (status_fields(data) != {earlier[31:24] + 8'd1, 8'd0, failed, 8'h03})
      fail($sformatf("%s: TRAIN_STATUS reads %08h, expected TRAINED after %0d sweeps with failed lanes %02h, not partial, abandoned or held",
                     what, data, earlier[31:24] + 1, failed));
    for (int lane = 8 * side; lane < 8 * side + 8; lane++)
      training_check_lane(lane, step);
  endtask

  // Tap write on a lane of a side outside the width
  task automatic training_tap_write(int lane, int tap);
    logic [7:0]  status;
    logic [7:0]  read_status;
    logic [31:0] link;
    logic [31:0] earlier;
    logic [31:0] status_before;
    logic [31:0] data;
    realtime     stamp;
    bit          ok;
    int          side;
    int          ends;
    int          cycles;
    string       what;

    side = lane / 8;
    what = $sformatf("tap write of lane %0d to tap %0d", lane, tap);
    undisturbed_armed |= side_running[1 - side] ? side_lanes(1 - side) : 16'h0;
    if (!eye_clean(lane, tap))
      fail($sformatf("%s: the tap lies on a transition of the lane's true eye, so the lane cannot rejoin", what));
    host_narrow(side, ok);
    if (!ok)
      return;
    training_read(ADDRESS_LANE_TRAINING + 16'(lane), earlier, ok);
    if (ok)
      training_read(ADDRESS_TRAIN_STATUS + 16'(side), status_before, ok);
    if (!ok)
      return;

    // The write is answered once the DELAYF is on the tap, and a LINK_STATUS read waits behind it in the chip.
    ends = move_ends[side];
    host_acquire();
    host_send_write(ADDRESS_TAP_WRITE, {17'd0, 7'(tap), 4'd0, 4'(lane)});
    host_send_read(ADDRESS_LINK_STATUS);
    host_receive(status, stamp, ok);
    if (ok)
      host_receive_read(read_status, link, stamp, ok);
    host_release();
    if (!ok) begin
      fail($sformatf("%s: no answer", what));
      return;
    end
`ifndef TB_NETLIST
    if (lane_tap_now(lane) != tap)
      fail($sformatf("%s: answered with the lane's DELAYF at tap %0d", what, lane_tap_now(lane)));
`endif
    if (status !== STATUS_OK) begin
      fail($sformatf("%s: TAP_WRITE answered %02h with the far end narrowed off the side", what, status));
      return;
    end
    if (move_ends[side] == ends) begin
      if (int'(earlier[6:0]) != tap)
        fail($sformatf("%s: answered 00, but the side never left MOVING", what));
`ifndef TB_NETLIST
    end else begin
      cycles = int'((register_request_time - move_end_time[side]) / core_period_ps);
      note($sformatf("%s: the LINK_STATUS read behind it reached the core %0d cycles after the move ended, answered %02h %08h",
                     what, cycles, read_status, link));
`endif
    end
    if (read_status !== STATUS_OK || !link[3] || link[2:0] != 3'd3)
      fail($sformatf("%s: LINK_STATUS read behind the write answered %02h %08h, expected width 8", what, read_status,
                     link));

    training_read(ADDRESS_LANE_TRAINING + 16'(lane), data, ok);
    note($sformatf("%s: LANE_TRAINING %08h earlier, %08h after", what, earlier, data));
    if (ok && data !== {earlier[31:28], 1'b1, 1'b0, earlier[25:7], 7'(tap)})
      fail($sformatf("%s: LANE_TRAINING reads %08h, expected %08h (the tap, hand-written, not failed, the run kept)",
                     what, data, {earlier[31:28], 1'b1, 1'b0, earlier[25:7], 7'(tap)}));
    host_poll_trained(side, data);
    if (status_fields(data) != (status_fields(status_before) & ~(32'h100 << (lane % 8))))
      fail($sformatf("%s: TRAIN_STATUS reads %08h, %08h earlier, expected the same with lane %0d not failed", what,
                     data, status_before, lane));
    if (data[1:0] == TRAIN_TRAINED)
      host_widen(side);
    if (move_ends[side] != ends)
      fork
        training_rejoin(side, "its tap write ended");
      join_none
  endtask

  // Requests that the register page must refuse while the side is inside the width
  task automatic training_refused(int kind, int sides, int lane, int tap);
    logic [7:0]       status;
    logic [31:0]      earlier [2];
    logic [31:0]      after;
    logic [7:0][31:0] lanes_before [2];
    logic [7:0][31:0] lanes_after;
    logic [2:0]       width_before;
    longint           change_before;
    int               taps_before [16];
    int               ends_before [2];
    bit               ok;
    string            what;

    what = kind == 0 ? $sformatf("retrain request %0d", sides) : $sformatf("tap write of lane %0d to tap %0d", lane, tap);
    if (kind != 0)
      sides = 1 << (lane / 8);
    undisturbed_armed |= (side_running[0] ? 16'h00FF : 16'h0) | (side_running[1] ? 16'hFF00 : 16'h0);
    width_before = last_width;
    change_before = width_change_slot;
    for (int side = 0; side < 2; side++) begin
      ends_before[side] = move_ends[side];
      if (sides[side]) begin
        training_read(ADDRESS_TRAIN_STATUS + 16'(side), earlier[side], ok);
        if (ok)
          read_lane_training(side, lanes_before[side], ok);
        if (!ok)
          return;
      end
    end
`ifndef TB_NETLIST
    for (int probe = 0; probe < 16; probe++)
      taps_before[probe] = lane_tap_now(probe);
`endif

    if (kind == 0)
      register_write(ADDRESS_TRAIN_CONTROL, 32'(sides), status);
    else
      register_write(ADDRESS_TAP_WRITE, {17'd0, 7'(tap), 4'd0, 4'(lane)}, status);
    note($sformatf("%s at width code %0d answered %02h", what, last_width, status));
    if (status !== STATUS_REFUSED)
      fail($sformatf("%s: %s answered %02h, the case wants 04 (refused)", what,
                     kind == 0 ? "TRAIN_CONTROL" : "TAP_WRITE", status));

    // nothing may change, then or a while later
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        wait_slots(2048);
      for (int side = 0; side < 2; side++) begin
        if (!sides[side])
          continue;
        training_read(ADDRESS_TRAIN_STATUS + 16'(side), after, ok);
        if (ok && status_fields(after) != status_fields(earlier[side]))
          fail($sformatf("%s: TRAIN_STATUS of the %s side reads %08h after the refusal, %08h before", what,
                         side_name(side), after, earlier[side]));
        if (move_ends[side] != ends_before[side] || unit_state(side) != earlier[side][1:0])
          fail($sformatf("%s: the %s side's training moved after the refusal", what, side_name(side)));
        read_lane_training(side, lanes_after, ok);
        for (int index = 0; index < 8 && ok; index++)
          if (lanes_after[index] !== lanes_before[side][index])
            fail($sformatf("%s: LANE_TRAINING %0d reads %08h after the refusal, %08h before", what, 8 * side + index,
                           lanes_after[index], lanes_before[side][index]));
      end
`ifndef TB_NETLIST
      for (int probe = 0; probe < 16; probe++)
        if (lane_tap_now(probe) != taps_before[probe])
          fail($sformatf("%s: lane %0d's DELAYF moved from tap %0d to %0d after the refusal", what, probe,
                         taps_before[probe], lane_tap_now(probe)));
`endif
      if (width_change_slot != change_before || last_width != width_before)
        fail($sformatf("%s: the link width changed after the refusal (width code %0d, %0d before)", what, last_width,
                       width_before));
    end
  endtask

  // The case's requests, each at its column
  task automatic training_requests();
    longint column;
    int     kind, sides, lane, tap, refused;
    training_requests_done = 1'b0;
    for (int index = 0; farend_training_request(index, column, kind, sides, lane, tap, refused) != 0; index++) begin
      while (farend_columns_sent() < column && farend_columns_sent() < end_column)
        wait_slots(1);
      if (farend_columns_sent() >= end_column) begin
        fail($sformatf("training request %0d at column %0d lies past the end of the run", index, column));
        break;
      end
      note($sformatf("training request %0d: %s at column %0d", index,
                     kind == 0 ? $sformatf("retrain %0d", sides) : $sformatf("tap write lane %0d tap %0d", lane, tap),
                     farend_columns_sent()));
      if (refused != 0)
        training_refused(kind, sides, lane, tap);
      else if (kind == 0 && (sides == 1 || sides == 2))
        training_retrain(sides == 2);
      else if (kind == 0)
        fail("a retrain of both sides must be refused, since the far end cannot narrow off both");
      else
        training_tap_write(lane, tap);
    end
    training_requests_done = 1'b1;
  endtask

  task automatic training_host_start();
    training_power_up_aims();
    for (int side = 0; side < 2; side++)
      if (farend_widen_when_trained(side) != 0)
        fork
          host_widen_watch(side);
        join_none
    fork
      training_requests();
    join_none
  endtask

  // TRAIN_STATUS of each side that the case names at the end
  task automatic training_expectations_check();
    int          side, state, partial, abandoned, sweeps;
    logic [31:0] data;
    bit          ok;
    if (!training_requests_done)
      fail("training requests still running at the end of the run");
    for (int index = 0; farend_training_expectation(index, side, state, partial, abandoned, sweeps) != 0; index++) begin
      training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
      if (!ok)
        continue;
      note($sformatf("%s side TRAIN_STATUS %08h at the end", side_name(side), data));
      if (data[1:0] != 2'(state) || data[4] != partial[0] || data[5] != abandoned[0] || data[31:24] != 8'(sweeps))
        fail($sformatf("%s side TRAIN_STATUS reads %08h at the end, the case expects state %0d, partial %0d, abandoned %0d after %0d sweeps",
                       side_name(side), data, state, partial, abandoned, sweeps));
    end
  endtask
