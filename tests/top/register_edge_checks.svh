  // A register read whose request reaches the core in the first cycle after a side's power-up training ends
  // (+train_edge_left and +train_edge_right give the address in hex)

  bit          edge_read_on [2];
  logic [15:0] edge_read_address [2];
  bit          edge_read_done [2];
  int          edge_aim_offset;
  bit          edge_expect_fault;

  // core edges counted from the start, so that the request and the state change can be compared by edge
  longint  core_edges;
  realtime core_edge_time;

  longint  edge_trained [2] = '{-1, -1};
  longint  edge_predicted [2] = '{-1, -1};
  longint  edge_request [2] = '{-1, -1};
  bit      edge_watching [2];

  initial begin
    string text;
    for (int side = 0; side < 2; side++)
      if ($value$plusargs(side ? "train_edge_right=%h" : "train_edge_left=%h", edge_read_address[side]))
        edge_read_on[side] = 1;
    if (!$value$plusargs("train_edge_aim_offset=%d", edge_aim_offset)) edge_aim_offset = 0;
    edge_expect_fault = $test$plusargs("train_edge_expect_fault");
  end

`ifndef TB_NETLIST
  // The unit's state values (eye_training.sv): MOVE 9, and a step pulse leaves in the cycles of pulse phase 1
  localparam logic [3:0] TRAINING_MOVE = 4'd9;

  function automatic void edge_prediction(int side, longint edge_index);
    logic [7:0][6:0] tap;
    logic [7:0][6:0] target;
    logic [7:0]      direction;
    int              remaining;
    tap = side ? dut.u_right_training.lane_tap : dut.u_left_training.lane_tap;
    target = side ? dut.u_right_training.target : dut.u_left_training.target;
    direction = side ? dut.u_right_training.delay_direction : dut.u_left_training.delay_direction;
    // A lane that still points the wrong way turns in this period and steps from the next.
    remaining = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int steps;
      bit down;
      down = target[lane] < tap[lane];
      steps = down ? int'(tap[lane]) - int'(target[lane]) : int'(target[lane]) - int'(tap[lane]);
      if (steps != 0 && direction[lane] != down)
        steps++;
      if (steps > remaining)
        remaining = steps;
    end
    // The last step's MOVE rises in a pulse-phase-1 cycle, falls two cycles later, and the unit passes FINISH
    // before it shows TRAINED: five edges after the start of that cycle.
    edge_predicted[side] = remaining == 0 ? edge_index + 3 : edge_index + 4 * (remaining - 1) + 5;
  endfunction

  // Values seen at an edge are those of the cycle that the edge ends, which began at edge core_edges - 1.
  always @(posedge core_clock) begin
    logic [1:0] state [2];
    logic [3:0] training [2];
    logic [1:0] phase [2];
    core_edges++;
    if (core_edge_time > 0)
      core_period_ps = $realtime - core_edge_time;
    core_edge_time = $realtime;
    state[0] = dut.u_left_training.state;
    state[1] = dut.u_right_training.state;
    training[0] = dut.u_left_training.training;
    training[1] = dut.u_right_training.training;
    phase[0] = dut.u_left_training.pulse_phase;
    phase[1] = dut.u_right_training.pulse_phase;
    for (int side = 0; side < 2; side++) begin
      if (edge_trained[side] < 0 && state[side] === 2'd3)
        edge_trained[side] = core_edges - 1;
      if (edge_read_on[side] && edge_predicted[side] < 0 && training[side] === TRAINING_MOVE && phase[side] === 2'd1)
        edge_prediction(side, core_edges - 1);
      if (edge_watching[side] && edge_request[side] < 0 && dut.core_register_request === 1'b1)
        edge_request[side] = core_edges - 1;
    end
  end

  // Edges of the USB chip from a release of held bytes to the toggle of the core crossing's request
  int usb_release_edges = -1;

  task automatic edge_release_and_count(output int edges);
    logic toggle;
    toggle = dut.u_bridge.u_core_crossing.request_toggle;
    u_usb.hold_index = -1;
    edges = 0;
    while (edges < 200) begin
      @(posedge usb_clock);
      // the toggle flop of an edge is seen at the next one
      if (dut.u_bridge.u_core_crossing.request_toggle !== toggle)
        break;
      edges++;
    end
  endtask

  task automatic edge_calibrate();
    logic [7:0]  status;
    logic [31:0] data;
    realtime     stamp;
    bit          ok;
    int          edges;
    @(posedge usb_clock);
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_read(ADDRESS_ID);
    repeat (4) @(posedge usb_clock);
    edge_release_and_count(edges);
    host_receive_read(status, data, stamp, ok);
    if (!ok || status !== STATUS_OK || data !== CORE_ID)
      fail($sformatf("register edge: calibration read of ID answered %02h %08h", status, data));
    usb_release_edges = edges;
  endtask

  // First core edge after a time, by index
  function automatic longint core_edge_after(realtime when);
    return core_edges + longint'($floor((when - core_edge_time) / core_period_ps)) + 1;
  endfunction

  task automatic edge_read(int side);
    string       name;
    int          last_tested;
    logic [7:0]  status;
    logic [31:0] data;
    logic [7:0]  again_status;
    logic [31:0] again;
    realtime     stamp;
    bit          ok;
    bit          again_ok;
    bit          released;
    longint      aimed;

    name = side_name(side);
    last_tested = (127 / (TRAIN_STEP_RESET < 1 ? 1 : TRAIN_STEP_RESET)) * (TRAIN_STEP_RESET < 1 ? 1 : TRAIN_STEP_RESET);

    // The bus is ours from the last tested tap of the sweep to the answer.
    while (!((side ? dut.u_right_training.state : dut.u_left_training.state) === 2'd1 &&
             (side ? dut.u_right_training.sweep_tap : dut.u_left_training.sweep_tap) == 7'(last_tested)))
      @(posedge core_clock);
    host_acquire();
    if (usb_release_edges < 0 || core_period_ps <= 0.0)
      edge_calibrate();

    // Held read, released at the USB edge whose request lands on the edge that shows TRAINED
    @(posedge usb_clock);
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_read(edge_read_address[side]);
    while (edge_predicted[side] < 0 && edge_trained[side] < 0)
      @(posedge usb_clock);
    released = 0;
    aimed = -1;
    while (!released && edge_trained[side] < 0) begin
      longint request_edge;
      @(posedge usb_clock);
      request_edge = core_edge_after($realtime + usb_release_edges * USB_PERIOD_PS) + 2;
      if (request_edge >= edge_predicted[side] + edge_aim_offset) begin
        aimed = request_edge;
        edge_watching[side] = 1;
        u_usb.hold_index = -1;
        released = 1;
      end
    end
    if (!released) begin
      u_usb.hold_index = -1;
      edge_watching[side] = 1;
    end
    host_receive_read(status, data, stamp, ok);
    host_send_read(edge_read_address[side]);
    host_receive_read(again_status, again, stamp, again_ok);
    host_release();
    edge_watching[side] = 0;

    note($sformatf("register edge: %s side TRAINED at core edge %0d (predicted %0d), read of %04h released for edge %0d reached the core at edge %0d, answered %02h %08h",
                   name, edge_trained[side], edge_predicted[side], edge_read_address[side], aimed, edge_request[side],
                   status, data));
    if (!released)
      fail($sformatf("register edge: %s side became TRAINED before the read of %04h could be released", name,
                     edge_read_address[side]));
    else if (edge_request[side] != edge_trained[side])
      fail($sformatf("register edge: the read of %04h reached the core at edge %0d, the %s side showed TRAINED from edge %0d",
                     edge_read_address[side], edge_request[side], name, edge_trained[side]));

    // Correct answer: the value that the register holds once the side has trained
    if (edge_expect_fault)
      again ^= 32'h100;
    if (!ok || !again_ok || status !== STATUS_OK || again_status !== STATUS_OK)
      fail($sformatf("register edge: the read of %04h answered %02h, a read after it %02h", edge_read_address[side],
                     status, again_status));
    else if (edge_read_address[side] == ADDRESS_TRAIN_STATUS + 16'(side) &&
             (data[1:0] != 2'd3 || data[31:24] != 8'd1 || data[15:8] != again[15:8] || data[5:4] != again[5:4]))
      fail($sformatf("register edge: TRAIN_STATUS of the %s side read %08h in its first TRAINED cycle, %08h after it",
                     name, data, again));
    else if (edge_read_address[side] != ADDRESS_TRAIN_STATUS + 16'(side) && data !== again)
      fail($sformatf("register edge: %04h read %08h in the %s side's first TRAINED cycle, %08h after it",
                     edge_read_address[side], data, name, again));
    edge_read_done[side] = 1;
  endtask

  initial begin
    wait (end_column > 0);
    for (int side = 0; side < 2; side++)
      if (edge_read_on[side])
        fork
          automatic int which = side;
          edge_read(which);
        join_none
  end
`endif

  // At the end every asked read must have been made
  function automatic void edge_reads_check();
`ifdef TB_NETLIST
    if (edge_read_on[0] || edge_read_on[1])
      fail("register edge: the netlist keeps no training unit to aim at");
`else
    for (int side = 0; side < 2; side++)
      if (edge_read_on[side] && !edge_read_done[side])
        fail($sformatf("register edge: the %s side's read of %04h was never made", side_name(side),
                       edge_read_address[side]));
`endif
  endfunction
