  // Power-up hold with both forwarded clocks starting after the board reset

  // +clocks_late=1 keeps both forwarded clocks and every lane still from time 0, as a far end that powers up
  // after the receiver. The host reads the hold at hold_read_us after the release, writes +clocks_late_config and
  // only then lets the clocks run. The far end's columns go on meanwhile and their bits are dropped.
  localparam logic [31:0] HOLD_ONLY = 32'h0000_0040;

  real         hold_read_us [2] = '{20.0, 40.0};
  bit          clocks_late;
  bit          clocks_late_checked;
  logic [31:0] clocks_late_config;
  realtime     board_release_time;
  realtime     clocks_start_time;

  initial begin
    int value;
    if (!$value$plusargs("clocks_late=%d", value))
      value = 0;
    clocks_late = value != 0;
    far_end_off = clocks_late;
    if (!$value$plusargs("clocks_late_config=%h", clocks_late_config))
      clocks_late_config = {16'(TRAIN_WINDOW_RESET), 9'd0, 7'(TRAIN_STEP_RESET)};
    else if (!clocks_late)
      fail("+clocks_late_config is written only before late clocks start (+clocks_late=1)");
    else if ($test$plusargs("train_config="))
      fail("+clocks_late_config and +train_config both set the power-up TRAIN_CONFIG");
    @(posedge reset_n);
    board_release_time = $realtime;
  end

  function automatic string train_state_text(logic [1:0] state);
    case (state)
      2'd0: return "UNTRAINED";
      2'd1: return "SWEEPING";
      2'd2: return "MOVING";
      default: return "TRAINED";
    endcase
  endfunction

  function automatic string train_status_name(int side);
    if (side != 0)
      return "TRAIN_STATUS_RIGHT";
    return "TRAIN_STATUS_LEFT";
  endfunction

  function automatic real us_since(realtime start);
    return ($realtime - start) / 1.0e6;
  endfunction

  // Both clocks stopped: UNTRAINED, no sweep and the hold set on both sides
  task automatic hold_before_clocks();
    logic [31:0] data;
    logic [31:0] link;
    logic [7:0]  status;
    bit          ok;

    foreach (hold_read_us[index]) begin
      if (us_since(board_release_time) > hold_read_us[index])
        fail($sformatf("hold check: the host reached TRAIN_STATUS only %0.1f us after the board reset, not at %0.0f us",
                       us_since(board_release_time), hold_read_us[index]));
      while (us_since(board_release_time) < hold_read_us[index])
        @(posedge usb_clock);
      for (int side = 0; side < 2; side++) begin
        training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
        if (!ok)
          continue;
        note($sformatf("hold check: %s %08h %0.1f us after the board reset", train_status_name(side), data,
                       us_since(board_release_time)));
        if (status_fields(data) != HOLD_ONLY)
          fail($sformatf("hold check: %s reads %08h %0.1f us after the board reset with both clocks stopped, expected %08h (UNTRAINED, no sweep, power-up hold set)",
                         train_status_name(side), data, us_since(board_release_time), HOLD_ONLY));
      end
    end

    register_read(ADDRESS_LINK_STATUS, status, link);
    if (status !== STATUS_OK || link[5:3] !== 3'b000)
      fail($sformatf("hold check: LINK_STATUS answered %02h %08h before the clocks start, expected both clocks stopped and no link",
                     status, link));
  endtask

  // Until both power-up sweeps have ended, no read may show the link up or the hold clear. Each read comes
  // after the one before it, so a link or a clear hold that an earlier read showed still stood when a later
  // read found a sweep not yet ended.
  task automatic hold_during_sweeps(output realtime last_running);
    logic [31:0] data;
    logic [31:0] link;
    logic [7:0]  status;
    bit          ok;
    bit          ended [2];
    string       link_up_read;
    string       hold_clear_read;
    bit          link_reported;
    bit          hold_reported;

    ended = '{0, 0};
    link_up_read = "";
    hold_clear_read = "";
    while (!(ended[0] && ended[1]) && farend_columns_sent() < end_column) begin
      register_read(ADDRESS_LINK_STATUS, status, link);
      if (status === STATUS_OK && link[3] && link_up_read == "")
        link_up_read = $sformatf("LINK_STATUS read %08h (link up, width code %0d, lanes %04h joined) %0.1f us after the clocks started",
                                 link, link[2:0], link[31:16], us_since(clocks_start_time));

      for (int side = 0; side < 2; side++) begin
        string   read;
        realtime asked;
        asked = $realtime;
        training_read(ADDRESS_TRAIN_STATUS + 16'(side), data, ok);
        if (!ok)
          continue;
        read = $sformatf("%s read %08h %0.1f us after the clocks started", train_status_name(side), data,
                         us_since(clocks_start_time));
        if (data[31:24] != 8'd0) begin
          if (!ended[side])
            note($sformatf("hold check: %s, the %s power-up sweep has ended", read, side_name(side)));
          ended[side] = 1;
        end else begin
          last_running = asked;
          if (!data[6] && !hold_reported) begin
            fail($sformatf("hold check: %s (%s, tap %0d), the power-up hold clear before the side's sweep ended", read,
                           train_state_text(data[1:0]), data[22:16]));
            hold_reported = 1;
          end else if (hold_clear_read != "" && !hold_reported) begin
            fail($sformatf("hold check: %s, then %s (%s, tap %0d, the side's power-up sweep not ended)",
                           hold_clear_read, read, train_state_text(data[1:0]), data[22:16]));
            hold_reported = 1;
          end
          if (link_up_read != "" && !link_reported) begin
            fail($sformatf("hold check: %s, then %s (%s, tap %0d, the side's power-up sweep not ended)",
                           link_up_read, read, train_state_text(data[1:0]), data[22:16]));
            link_reported = 1;
          end
        end
        if (!data[6] && hold_clear_read == "")
          hold_clear_read = {read, " (power-up hold clear)"};
      end
      wait_slots(16);
    end
    for (int side = 0; side < 2; side++)
      if (!ended[side])
        fail($sformatf("hold check: the %s power-up sweep had not ended by the end of the run", side_name(side)));
  endtask

  // Once both sweeps have ended, the link starts at width 16 with every lane that trained within RELOCK_COLUMNS.
  // The columns are counted from the request of the last read that still found a sweep running, which lies
  // before the sweep's end, so that the host's other reads on the bus cannot widen the bound.
  task automatic hold_link_start(realtime last_running);
    logic [31:0] link;
    logic [7:0]  status;
    logic [15:0] wanted;
    bit          width_reported;

    wanted = expect_joined < 0 ? 16'hFFFF : expect_joined[15:0];
    link = 0;
    while (columns_since(last_running) <= RELOCK_COLUMNS && farend_columns_sent() < end_column) begin
      register_read(ADDRESS_LINK_STATUS, status, link);
      if (status === STATUS_OK && link[3]) begin
        if (link[2:0] != 3'd4 && !width_reported) begin
          fail($sformatf("hold check: LINK_STATUS reads %08h after both sweeps ended, the link up at width code %0d, expected 4 (16 lanes)",
                         link, link[2:0]));
          width_reported = 1;
        end
        if ((link[31:16] & wanted) == wanted)
          break;
      end
      wait_slots(16);
    end
    if (link[3] && link[2:0] == 3'd4 && (link[31:16] & wanted) == wanted)
      note($sformatf("hold check: LINK_STATUS %08h, the link up at width 16 with lanes %04h joined %0.0f columns after the last read of a sweep running",
                     link, link[31:16], columns_since(last_running)));
    else
      fail($sformatf("hold check: LINK_STATUS reads %08h %0.0f columns after the last read of a sweep running, expected the link up at width 16 with lanes %04h joined",
                     link, columns_since(last_running), wanted));
  endtask

  task automatic clocks_late_start();
    logic [31:0] data;
    logic [7:0]  status;
    bit          ok;
    realtime     last_running;

    if (!clocks_late)
      return;
    hold_before_clocks();

    register_write(ADDRESS_TRAIN_CONFIG, clocks_late_config, status);
    training_read(ADDRESS_TRAIN_CONFIG, data, ok);
    if (status !== STATUS_OK || !ok || data !== clocks_late_config)
      fail($sformatf("hold check: TRAIN_CONFIG write of %08h answered %02h and reads back %08h", clocks_late_config,
                     status, data));
    power_up_config = clocks_late_config;

    far_end_off = 0;
    clocks_start_time = $realtime;
    note($sformatf("hold check: TRAIN_CONFIG %08h written, both forwarded clocks start %0.1f us after the board reset",
                   data, us_since(board_release_time)));

    hold_during_sweeps(last_running);
    hold_link_start(last_running);
    clocks_late_checked = 1;
  endtask

  function automatic void clocks_late_done();
    if (clocks_late && !clocks_late_checked)
      fail("hold check: the run ended before the link started after the late clocks");
  endfunction
