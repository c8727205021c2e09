  // Tap times of a power-up sweep, read over USB

  // +tap_time=left (or right) has the host read the side's TRAIN_STATUS every microsecond from the moment
  // the late clocks start, and time each tested tap from the read that first shows its tap under test to
  // the read that first shows the next one. The side must have a lane with no eye, so that every tested
  // tap runs both attempts to the lock limit and lasts the failing-tap time.
  localparam real TAP_POLL_PS = 1.0e6;

  // A change of the field lies between the request of the read before it and the answer of the read that
  // shows it. Other checks share the host, and a burst of their reads can hold ours back, so an edge whose
  // two reads span more than this fails the run rather than widen the bracket.
  localparam real TAP_EDGE_LIMIT_PS = 4.0e6;

  typedef struct {
    int      tap;
    realtime low;
    realtime high;
  } tap_edge_t;

  int        tap_time_side = -1;
  tap_edge_t tap_edges [$];
  bit        tap_sweep_ended;
  int        taps_timed;

  initial begin
    string side;
    if ($value$plusargs("tap_time=%s", side)) begin
      if (side == "left")
        tap_time_side = 0;
      else if (side == "right")
        tap_time_side = 1;
      else
        fail($sformatf("+tap_time=%s names no side, expected left or right", side));
    end
    if (tap_time_side >= 0) begin
      wait (reset_n === 1'b1);
      if (!clocks_late)
        fail("+tap_time needs the late clocks (+clocks_late=1), so that its first read comes before the sweep");
      else if ((lane_eye_none & side_lanes(tap_time_side)) == 0)
        fail($sformatf("+tap_time=%s needs a lane of that side with no eye (eye_none)", side_name(tap_time_side)));
      else begin
        wait (clocks_start_time > 0);
        tap_time_poll(tap_time_side);
      end
    end
  end

  function automatic real tap_time_expected(int step);
    return 8.0 + 2.0 * TRAIN_LOCK_LIMIT + 128.0 + step / 2.0;
  endfunction

  task automatic tap_status_read(input int side, output logic [31:0] data, output realtime asked,
                                 output realtime answered, output bit ok);
    logic [7:0] status;
    host_acquire();
    asked = $realtime;
    host_send_read(ADDRESS_TRAIN_STATUS + 16'(side));
    host_receive_read(status, data, answered, ok);
    host_release();
    if (!ok || status !== STATUS_OK) begin
      fail($sformatf("tap time: %s read answered %02h", train_status_name(side), status));
      ok = 0;
    end
  endtask

  // Edges of the tap under test, from the start of the sweep (tap 0) to its end (tap -1)
  task automatic tap_time_poll(int side);
    logic [31:0] data;
    realtime     asked, answered;
    realtime     last_asked;
    bit          ok;
    bit          sweeping;
    int          tap;
    int          step;
    tap_edge_t   edge_seen;

    step = power_up_step();
    sweeping = 0;
    tap = -1;
    last_asked = $realtime;
    while (!tap_sweep_ended && farend_columns_sent() < end_column) begin
      while ($realtime < last_asked + TAP_POLL_PS)
        @(posedge usb_clock);
      tap_status_read(side, data, asked, answered, ok);
      if (!ok)
        return;

      if (data[1:0] == 2'd1) begin
        if (!sweeping && data[31:24] != 8'd0)
          fail($sformatf("tap time: %s read %08h, a sweep ended before the power-up sweep began",
                         train_status_name(side), data));
        if (!sweeping || int'(data[22:16]) != tap) begin
          if (int'(data[22:16]) != (sweeping ? tap + step : 0))
            fail($sformatf("tap time: %s read %08h, tap %0d under test after tap %0d at step %0d",
                           train_status_name(side), data, data[22:16], tap, step));
          tap = int'(data[22:16]);
          edge_seen.tap = tap;
          edge_seen.low = last_asked;
          edge_seen.high = answered;
          tap_edges.push_back(edge_seen);
        end
        sweeping = 1;
      end else if (sweeping) begin
        edge_seen.tap = -1;
        edge_seen.low = last_asked;
        edge_seen.high = answered;
        tap_edges.push_back(edge_seen);
        tap_sweep_ended = 1;
        note($sformatf("tap time: %s read %08h, the %s power-up sweep has ended", train_status_name(side), data,
                       side_name(side)));
      end
      last_asked = asked;
    end
    tap_time_judge(side, step);
  endtask

  // A tap lies between its two edges, so its time lies between the late end of its first edge and the early
  // end of its second, and the other way round.
  task automatic tap_time_judge(int side, int step);
    real expected;
    real widest;

    expected = tap_time_expected(step);
    widest = 0.0;
    foreach (tap_edges[index]) begin
      real width;
      width = tap_edges[index].high - tap_edges[index].low;
      if (width > widest)
        widest = width;
      if (width > TAP_EDGE_LIMIT_PS)
        fail($sformatf("tap time: the edge to tap %0d lies between reads %0.2f us apart, more than %0.1f us",
                       tap_edges[index].tap, width / 1.0e6, TAP_EDGE_LIMIT_PS / 1.0e6));
    end

    for (int index = 0; index + 1 < tap_edges.size(); index++) begin
      tap_edge_t first, second;
      real       shortest, longest, seen;
      first = tap_edges[index];
      second = tap_edges[index + 1];
      shortest = (second.low - first.high) / COLUMN_PS;
      longest = (second.high - first.low) / COLUMN_PS;
      seen = (second.high - first.high) / COLUMN_PS;
      if (index == 0) begin
        note($sformatf("tap time: %s tap %0d took %0.1f block times (%0.1f to %0.1f), not compared because the sweep starts it",
                       side_name(side), first.tap, seen, shortest, longest));
        continue;
      end
      if (second.tap < 0) begin
        note($sformatf("tap time: %s tap %0d took %0.1f block times (%0.1f to %0.1f), not compared because the sweep ends it",
                       side_name(side), first.tap, seen, shortest, longest));
        continue;
      end
      taps_timed++;
      note($sformatf("tap time: %s tap %0d took %0.1f block times (%0.1f to %0.1f), expected %0.1f (8 + 2 x %0d + 128 + %0.1f at step %0d)",
                     side_name(side), first.tap, seen, shortest, longest, expected, TRAIN_LOCK_LIMIT, step / 2.0,
                     step));
      if (expected < shortest || expected > longest)
        fail($sformatf("tap time: %s tap %0d took %0.1f block times (%0.1f to %0.1f), expected %0.1f = 8 + 2 x %0d + 128 + %0.1f at step %0d",
                       side_name(side), first.tap, seen, shortest, longest, expected, TRAIN_LOCK_LIMIT, step / 2.0,
                       step));
    end
    note($sformatf("tap time: %0d %s taps compared, reads around an edge at most %0.2f us apart", taps_timed,
                   side_name(side), widest / 1.0e6));
  endtask

  function automatic void tap_time_done();
    int tested;
    if (tap_time_side < 0)
      return;
    tested = 127 / power_up_step() + 1;
    if (!tap_sweep_ended)
      fail($sformatf("tap time: the %s power-up sweep was not seen to end", side_name(tap_time_side)));
    else if (taps_timed != tested - 2)
      fail($sformatf("tap time: %0d %s taps compared, expected the %0d between the first and last of %0d tested taps",
                     taps_timed, side_name(tap_time_side), tested - 2, tested));
  endfunction
