// Top-level testbench. We run the real top level with its pins: the model's far end drives the
// lanes and forwarded clocks bit by bit, its scoreboard checks every column slot, and a USB host
// reads the counters back at the end to compare them with the model's reference receiver. A
// plusarg picks the case file, and the testbench adds its own action such as a domain reset.
module tb_top #(
  parameter int TRAIN_STEP_RESET = 1,
  parameter int TRAIN_WINDOW_RESET = 1024,
  parameter int TRAIN_LOCK_LIMIT = 768
);
  timeunit 1ps;
  timeprecision 1fs;

  import "DPI-C" function int farend_open(input string scenario_path, input int delay_metaframes);
  import "DPI-C" function int farend_next_bits(input int side);
  import "DPI-C" function real farend_bit_period_ps();
  import "DPI-C" function int farend_side_running(input int side);
  import "DPI-C" function longint farend_columns_sent();
  import "DPI-C" function int scoreboard_column(input int valid, input int kind, input int width_code,
                                                input int lane_valid, input int lane_control,
                                                input bit [1023:0] payload, input bit [63:0] lane_status,
                                                input int column_number, input int metaframe);
  import "DPI-C" function int scoreboard_finish();
  import "DPI-C" function longint expected_counter(input int lane, input int counter);
  import "DPI-C" function longint expected_link_counter(input int which);
  import "DPI-C" function int receiver_edge(input int core_reset_n, input int side_up, input int word_valid,
                                            input bit [255:0] words, input int link_enable, input int checked_lanes);
  import "DPI-C" function void testbench_outage(input int lanes);
  import "DPI-C" function void testbench_training_done(input int lanes);
  import "DPI-C" function longint scoreboard_lane_flips(input int logical);
  import "DPI-C" function int scoreboard_lane_vouched(input int logical);

  localparam logic [31:0] CORE_ID   = 32'hB1D6_E001;
  localparam logic [31:0] SDRAM_ID  = 32'h5D7A_0001;
  localparam logic [31:0] BRIDGE_ID = 32'hB7D6_0001;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_LINK_STATUS    = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0002;
  localparam logic [15:0] ADDRESS_COLUMN_COUNT   = 16'h0003;
  localparam logic [15:0] ADDRESS_LANE_STATUS    = 16'h0010;
  localparam logic [15:0] ADDRESS_HISTORY_INDEX  = 16'h0020;
  localparam logic [15:0] ADDRESS_LANE_COUNTERS  = 16'h0100;
  localparam logic [15:0] ADDRESS_SDRAM_ID       = 16'h8000;
  localparam logic [15:0] ADDRESS_BRIDGE_ID      = 16'hC000;
  localparam logic [15:0] ADDRESS_RESET_CONTROL  = 16'hC001;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_IN_RESET    = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h03;
  localparam logic [7:0] STATUS_SYNC        = 8'hE0;
  localparam logic [7:0] STATUS_RESYNC      = 8'hE5;

  localparam int DOMAIN_CORE   = 0;
  localparam int DOMAIN_SDRAM  = 1;
  localparam int DOMAIN_BRIDGE = 2;

  localparam real OSC_HALF_PERIOD_PS = 20000.0;
  localparam real COLUMN_PS = 8.0 * 1.0e6 / 60.0;
  localparam int  RELOCK_COLUMNS = 4096;

  string counter_name [8] = '{"sync errors", "lock losses", "BIP bit errors", "markers checked",
                              "marker errors", "seed errors", "map mismatches", "missing blocks"};
  string link_counter_name [4] = '{"COLUMN_COUNT", "SKIP_DELETED", "SKIP_REPEATED", "WIDTH_CHANGES"};

  // Run options
  string  scenario_path;
  string  action;
  longint end_column;
  longint extra_columns;
  int     case_delay;
  int     expect_joined;
  bit     expect_link;
  int     usb_seed;

  // Result
  int     violations;
  int     model_violations;
  int     model_reported;
  string  first_violation;

  function automatic void fail(string text);
    violations++;
    if (first_violation == "")
      first_violation = $sformatf("%0t ps: %s", $realtime, text);
    if (violations <= 200)
      $display("%0t ps VIOLATION %s", $realtime, text);
    else if (violations == 201)
      $display("further violations not printed");
  endfunction

  function automatic void note(string text);
    $display("%0t ps %s", $realtime, text);
  endfunction

  // Board
  logic        osc_clock = 0;
  logic        reset_n = 0;
  logic        left_clock = 0;
  logic        right_clock = 0;
  logic [7:0]  left_lane = 0;
  logic [7:0]  right_lane = 0;
  wire         usb_clock;
  wire  [7:0]  usb_data;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         sdram_clock;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  always #(OSC_HALF_PERIOD_PS) osc_clock = ~osc_clock;

  // The synthesized netlist has its training parameters set when it is built.
`ifdef TB_NETLIST
  bilge_top dut (
`else
  bilge_top #(
    .TRAIN_STEP_RESET   (TRAIN_STEP_RESET),
    .TRAIN_WINDOW_RESET (TRAIN_WINDOW_RESET),
    .TRAIN_LOCK_LIMIT   (TRAIN_LOCK_LIMIT)
  ) dut (
`endif
    .osc_clock     (osc_clock),
    .reset_n       (reset_n),
    .left_clock    (left_clock),
    .left_lane     (left_lane),
    .right_clock   (right_clock),
    .right_lane    (right_lane),
    .usb_clock     (usb_clock),
    .usb_data      (usb_data),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .sdram_clock   (sdram_clock),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_address (sdram_address),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // The chip's CLKOUT runs 31 ppm off 60 MHz so it drifts against the core clock.
  usb_fifo_chip #(.HALF_PERIOD_PS(8333.592), .START_PS(3917.0)) u_usb (
    .clock  (usb_clock),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n),
    .fpga_driving (dut.u_bridge.bus_driven)
  );

`include "lane_eye.svh"

  // Far end
  bit      side_running [2] = '{1, 1};
  bit      far_end_off;
  realtime side_return_time [2] = '{0, 0};
  int      side_stop_count [2] = '{0, 0};
  real     bit_period_ps = 1990.05;

  function automatic real columns_since(realtime start);
    return ($realtime - start) / (67.0 * bit_period_ps);
  endfunction

  // Each lane goes out lane_delay_ps after its side's bit boundary (see lane_eye.svh). The far end keeps
  // the last eight bits of each side, so a lane late by more than a bit takes an older one.
  localparam int LAUNCH_BITS = 8;

  real launch_period_ps = 0.0;
  real launch_offset_ps [16];
  int  launch_lag [16];
  int  launch_order [16];

  function automatic void plan_launch();
    for (int lane = 0; lane < 16; lane++) begin
      launch_lag[lane] = int'($floor(lane_delay_ps[lane] / bit_period_ps));
      launch_offset_ps[lane] = lane_delay_ps[lane] - launch_lag[lane] * bit_period_ps;
      launch_order[lane] = lane;
    end
    for (int i = 1; i < 16; i++)
      for (int j = i; j > 0 && launch_offset_ps[launch_order[j]] < launch_offset_ps[launch_order[j - 1]]; j--) begin
        int lane;
        lane = launch_order[j];
        launch_order[j] = launch_order[j - 1];
        launch_order[j - 1] = lane;
      end
    launch_period_ps = bit_period_ps;
  endfunction

  task automatic drive_far_end();
    realtime    edge_time;
    realtime    bit_start;
    int         bits;
    logic [7:0] sent [2][LAUNCH_BITS];
    longint     sent_count [2];
    bit         clock_done;

    sent_count = '{0, 0};
    edge_time = $realtime;
    forever begin
      bit_period_ps = farend_bit_period_ps();
      if (bit_period_ps != launch_period_ps)
        plan_launch();

      for (int side = 0; side < 2; side++) begin
        if (side_running[side]) begin
          bits = farend_next_bits(side);
          sent[side][sent_count[side] % LAUNCH_BITS] = bits[7:0];
          sent_count[side]++;
        end
      end

      // Lane changes and the clock edge in time order. A group of lanes with nothing to change costs no
      // time step.
      bit_start = edge_time;
      clock_done = 0;
      for (int first = 0; first < 16 || !clock_done; ) begin
        real        offset;
        int         last;
        logic [7:0] next_lane [2];
        bit         change;

        offset = first < 16 ? launch_offset_ps[launch_order[first]] : bit_period_ps;
        if (!clock_done && offset >= bit_period_ps / 2.0) begin
          edge_time += bit_period_ps / 2.0;
          #(edge_time - $realtime);
          if (side_running[0] && !far_end_off) left_clock = ~left_clock;
          if (side_running[1] && !far_end_off) right_clock = ~right_clock;
          clock_done = 1;
          continue;
        end

        next_lane = '{left_lane, right_lane};
        change = 0;
        for (last = first; last < 16 && launch_offset_ps[launch_order[last]] == offset; last++) begin
          int lane;
          int side;
          longint index;
          lane = launch_order[last];
          side = lane / 8;
          index = sent_count[side] - 1 - launch_lag[lane];
          if (side_running[side] && !far_end_off && index >= 0) begin
            next_lane[side][lane % 8] = sent[side][index % LAUNCH_BITS][lane % 8];
            change |= next_lane[side][lane % 8] != (side ? right_lane[lane % 8] : left_lane[lane % 8]);
          end
        end
        // A wait below the time precision would run as #0, after which Verilator updates the inputs of
        // the design only at the next timed event, so such a wait is left out.
        if (change) begin
          if (bit_start + offset - $realtime > 0.0005)
            #(bit_start + offset - $realtime);
          left_lane = next_lane[0];
          right_lane = next_lane[1];
        end
        first = last;
      end

      edge_time += bit_period_ps / 2.0;
      #(edge_time - $realtime);

      for (int side = 0; side < 2; side++) begin
        bit running;
        running = farend_side_running(side) != 0;
        if (running && !side_running[side]) begin
          side_return_time[side] = $realtime;
          note($sformatf("%s clock returns", side ? "right" : "left"));
        end
        if (!running && side_running[side]) begin
          side_stop_count[side]++;
          undisturbed_armed &= ~side_lanes(side);
          note($sformatf("%s clock stops", side ? "right" : "left"));
        end
        side_running[side] = running;
      end
    end
  endtask

  // Aligner column output
  wire          core_clock      = dut.u_aligner.clock;
  wire          core_reset_n    = dut.u_aligner.reset_n;
  wire          column_strobe   = dut.u_aligner.column_strobe;
  wire          column_valid    = dut.u_aligner.column_valid;
  wire [1:0]    column_kind     = dut.u_aligner.column_kind;
  wire [2:0]    column_width    = dut.u_aligner.column_width;
  wire [15:0]   column_lane_valid   = dut.u_aligner.column_lane_valid;
  wire [15:0]   column_lane_control = dut.u_aligner.column_lane_control;
  wire [1023:0] column_payload      = dut.u_aligner.column_payload;
  wire [63:0]   column_lane_status  = dut.u_aligner.column_lane_status;
  wire [9:0]    column_sequence     = dut.u_aligner.column_sequence;
  wire [9:0]    column_metaframe    = dut.u_aligner.column_metaframe;

  // Own payload check: every valid logical lane carries word cW + l of the far end's stream, with the
  // bits that the far end flipped on the wire flipped back. A lane that only the reference receiver can
  // account for (a disturbed lane, or data sync turned into control sync) is left to the scoreboard.
  function automatic logic [24:0] payload_hash(logic [31:0] column, logic [3:0] lane);
    longint unsigned x;
    x = {28'h0, column, lane};
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x[24:0];
  endfunction

  bit          data_known;
  logic [31:0] data_expected;
  int          payload_errors;

  // Returns the number of faults in this column and learns the next data column number
  function automatic int check_payload();
    int          faults;
    int          lanes;
    logic [63:0] word;
    bit          seen;
    logic [31:0] carried;
    faults = 0;
    seen = 0;
    carried = 0;
    if (column_valid !== 1'b1) begin
      data_known = 0;
      return 0;
    end
    if (column_kind != 2'd0)
      return 0;
    lanes = 1 << column_width;
    for (int logical = 0; logical < 16; logical++) begin
      if (!column_lane_valid[logical] || scoreboard_lane_vouched(logical) != 0)
        continue;
      word = column_payload[64*logical +: 64] ^ scoreboard_lane_flips(logical);
      if (logical >= lanes || word[35:32] != logical[3:0] || word[38:36] != column_width ||
          word[63:39] != payload_hash(word[31:0], logical[3:0]) || (seen && word[31:0] != carried) ||
          (!seen && data_known && word[31:0] != data_expected)) begin
        faults++;
        note($sformatf("logical lane %0d carries %016h, far-end flips %016h", logical, column_payload[64*logical +: 64], scoreboard_lane_flips(logical)));
      end
      if (!seen)
        carried = word[31:0];
      seen = 1;
    end
    if (seen) begin
      data_known = 1;
      data_expected = carried + 1;
    end else if (data_known) begin
      data_expected++;
    end
    return faults;
  endfunction

  wire [1145:0] column_bus = {column_valid, column_kind, column_width, column_lane_valid, column_lane_control,
                              column_payload, column_lane_status, column_sequence, column_metaframe};

  longint       slot;
  longint       valid_columns;
  longint       link_up_slot = -1;
  int           strobe_gap;
  bit           strobe_seen;
  logic [1145:0] column_held;
  bit           scoreboard_enable = 1;
  logic [2:0]   last_width;
  longint       width_change_slot;
  logic         last_valid;
  bit [15:0]    lane_dropped;
  bit [15:0]    undisturbed_armed;

  always @(posedge core_clock) begin
    if (core_reset_n !== 1'b1) begin
      strobe_seen <= 0;
      strobe_gap <= 0;
      valid_columns <= 0;
    end else begin
      strobe_gap <= strobe_gap + 1;

      if (column_strobe === 1'b1) begin
        if (slot == 0)
          note("first column_strobe");
        if (strobe_seen && strobe_gap + 1 != 8)
          fail($sformatf("column_strobe after %0d core cycles", strobe_gap + 1));
        strobe_seen <= 1;
        strobe_gap <= 0;
        column_held <= column_bus;
        slot <= slot + 1;
        last_width <= column_width;
        if (column_valid === 1'b1 && column_width != last_width)
          width_change_slot <= slot;
        last_valid <= column_valid;

        if ($isunknown({column_valid, column_kind}))
          fail("column_valid or column_kind unknown at column_strobe");
        if (column_valid === 1'b1) begin
          valid_columns <= valid_columns + 1;
          if (link_up_slot < 0) begin
            link_up_slot <= slot;
            note($sformatf("link up at slot %0d, width code %0d", slot, column_width));
          end
        end

        if (scoreboard_enable) begin
          int found;
          int faults;
          found = scoreboard_column(int'(column_valid), int'(column_kind), int'(column_width),
                                    int'(column_lane_valid), int'(column_lane_control), column_payload,
                                    column_lane_status, int'(column_sequence), int'(column_metaframe));
          model_reported += found;
          faults = check_payload();
          if (faults != 0) begin
            payload_errors += faults;
            fail($sformatf("payload check: %0d bad lane word(s) in slot %0d (sequence %0d metaframe %0d)", faults,
                           slot, column_sequence, column_metaframe));
          end
          if (found != 0) begin
            model_violations += found;
            fail($sformatf("scoreboard: %0d violation(s) in slot %0d (sequence %0d metaframe %0d)",
                           found, slot, column_sequence, column_metaframe));
          end
        end

        // Lanes that must ride through the scenario untouched
        for (int lane = 0; lane < 16; lane++) begin
          if (undisturbed_armed[lane] && column_valid === 1'b1 &&
              (column_lane_status[4*lane +: 2] != 2'd2 || column_lane_status[4*lane + 3])) begin
            if (!lane_dropped[lane])
              fail($sformatf("undisturbed lane %0d shows state %0d missing %0b in slot %0d", lane,
                             column_lane_status[4*lane +: 2], column_lane_status[4*lane + 3], slot));
            lane_dropped[lane] = 1;
          end
        end
      end else if (strobe_seen) begin
        if (strobe_gap + 1 >= 8)
          fail($sformatf("no column_strobe for %0d core cycles", strobe_gap + 1));
        if (column_bus !== column_held)
          fail("column output changed between strobes");
      end
    end
  end

  // Map check on every column
  // The history write of a column carries its map, and the column reaches the output one slot
  // later. The lanes marked in width must hold distinct numbers, and those numbers must be
  // exactly the valid lanes of the column. The scoreboard decides which of them may be missing.
  logic [1295:0] map_written;
  logic [1295:0] map_shown;
  int            map_writes;

  always @(posedge core_clock) begin
    if (core_reset_n !== 1'b1) begin
      map_writes = 0;
    end else begin
      if (column_strobe === 1'b1 && column_valid === 1'b1) begin
        logic [143:0] status;
        logic [15:0]  numbers;
        int           number;
        status  = map_shown[1152 +: 144];
        numbers = '0;
        if (map_writes < 2 || status[89] !== 1'b1 || status[67 +: 10] != column_sequence ||
            status[77 +: 10] != column_metaframe || status[64 +: 3] != column_width) begin
          fail($sformatf("map check: no history slot for column %0d/%0d", column_metaframe, column_sequence));
        end else begin
          for (int lane = 0; lane < 16; lane++) begin
            if (!map_shown[72*lane + 70])
              continue;
            number = int'(status[4*lane +: 4]);
            if (numbers[number])
              fail($sformatf("map check: lane %0d holds logical lane %0d, which another lane holds, in column %0d/%0d",
                             lane, number, column_metaframe, column_sequence));
            else if (number >= (1 << column_width))
              fail($sformatf("map check: lane %0d marked in width with logical lane %0d in column %0d/%0d", lane,
                             number, column_metaframe, column_sequence));
            else if (!status[90 + lane] || column_lane_status[4*lane + 3])
              fail($sformatf("map check: lane %0d in width but not joined or missing in column %0d/%0d", lane,
                             column_metaframe, column_sequence));
            numbers[number] = 1'b1;
          end
          if (numbers !== column_lane_valid)
            fail($sformatf("map check: mapped lanes %04h, valid lanes %04h in column %0d/%0d", numbers,
                           column_lane_valid, column_metaframe, column_sequence));
        end
      end

      if (dut.u_aligner.history_write_enable === 1'b1) begin
        map_shown   = map_written;
        map_written = dut.u_aligner.history_write_data;
        map_writes++;
      end
    end
  end

  // The reference receiver sees the aligner's inputs on every core edge, so its lanes lock on the
  // same words and its read decisions fall on the same slot phase as the RTL's.
  wire [15:0] lane_enable     = dut.u_aligner.lane_enable;
  wire [15:0] lane_word_valid = dut.u_aligner.lane_word_valid;
  wire [255:0] lane_word      = dut.u_aligner.lane_word;

  wire [15:0] lane_link_enable = dut.u_aligner.lane_link_enable;

  // A lane's capture bits are checked against the far end while its tap is clean and has not moved for
  // LANE_SETTLE_CYCLES, which covers the edges still queued in the DELAYF and the words in flight behind
  // it. Each move gives the far end the lane's new lag. The netlist keeps no DELAYF tap that we can read,
  // so there only lanes whose link enable has been high as long are checked.
  localparam int LANE_SETTLE_CYCLES = 64;

  bit [15:0] lane_checked;
  int        lane_settle [16];
  bit [15:0] link_enable_seen;

`ifndef TB_NETLIST
  int lane_tap_seen [16];

  always @(posedge core_clock) begin
    for (int lane = 0; lane < 16; lane++) begin
      int tap;
      tap = lane_tap_now(lane);
      if (tap != lane_tap_seen[lane]) begin
        lane_tap_seen[lane] = tap;
        lane_settle[lane] = LANE_SETTLE_CYCLES;
        farend_lane_lag(lane, eye_lag(lane, tap));
      end else if (lane_settle[lane] > 0) begin
        lane_settle[lane]--;
        if (lane_settle[lane] == 0)
          lane_settled(lane);
      end
      lane_checked[lane] = lane_settle[lane] == 0 && eye_clean(lane, tap);
    end
  end
`else
  // The netlist run follows each DELAYF model's tap as the RTL run does, without the random-bit record.
  int lane_tap_seen [16];

  always @(posedge core_clock) begin
    for (int lane = 0; lane < 16; lane++) begin
      int tap;
      tap = lane_tap_now(lane);
      if (tap != lane_tap_seen[lane]) begin
        lane_tap_seen[lane] = tap;
        lane_settle[lane] = LANE_SETTLE_CYCLES;
        farend_lane_lag(lane, eye_lag(lane, tap));
      end else if (lane_settle[lane] > 0) begin
        lane_settle[lane]--;
      end
      lane_checked[lane] = lane_settle[lane] == 0 && eye_clean(lane, tap);
    end
  end
`endif

  // The start-up allowance of a lane counts from the end of its power-up training, when its link enable
  // first rises.
  always @(posedge core_clock) begin
    bit [15:0] risen;
    risen = lane_link_enable & ~link_enable_seen;
    if (core_reset_n === 1'b1 && risen != 0) begin
      testbench_training_done(int'(risen));
      note($sformatf("link enable of lanes %04h rises at slot %0d, column %0d", risen, slot, farend_columns_sent()));
      link_enable_seen |= risen;
    end
  end

  always @(posedge core_clock) begin
    int errors;
    errors = receiver_edge(int'(core_reset_n === 1'b1), int'({lane_enable[8], lane_enable[0]}),
                           int'({lane_word_valid[8], lane_word_valid[0]}), lane_word, int'(lane_link_enable),
                           int'(lane_checked));
    if (errors != 0)
      fail($sformatf("%0d capture word(s) differ from the far end's bits", errors));
  end

  task automatic wait_slots(longint count);
    longint target;
    target = slot + count;
    while (slot < target)
      @(posedge core_clock);
  endtask

  task automatic wait_sequence(int column_number, longint timeout_slots);
    longint limit;
    limit = slot + timeout_slots;
    @(posedge core_clock);
    while (slot < limit && !(column_strobe === 1'b1 && column_valid === 1'b1 && column_sequence == column_number))
      @(posedge core_clock);
  endtask

  // Domain resets as the clock and reset block drives them
  wire [2:0] domain_reset_n = {dut.u_clock_reset.bridge_reset_n, dut.u_clock_reset.sdram_reset_n,
                               dut.u_clock_reset.core_reset_n};
  wire       left_up  = dut.u_left.side_up;
  wire       right_up = dut.u_right.side_up;

  // Eye training progress, for the log. The netlist keeps no training hierarchy.
`ifndef TB_NETLIST
  string train_state_name [4] = '{"UNTRAINED", "SWEEPING", "MOVING", "TRAINED"};
  logic [1:0] train_state_seen [2];
  logic       hold_seen = 1'b0;

  always @(posedge core_clock) begin
    logic [1:0] now [2];
    now[0] = dut.u_left_training.state;
    now[1] = dut.u_right_training.state;
    for (int side = 0; side < 2; side++) begin
      if (now[side] !== train_state_seen[side])
        note($sformatf("%s side training %s at slot %0d, sweep count %0d", side ? "right" : "left",
                       train_state_name[now[side]], slot,
                       side ? dut.u_right_training.sweep_count : dut.u_left_training.sweep_count));
      train_state_seen[side] = now[side];
    end
    if (hold_seen && dut.u_training_registers.power_up_hold === 1'b0)
      note($sformatf("power-up hold released at slot %0d", slot));
    hold_seen = dut.u_training_registers.power_up_hold;
  end
`endif

  // A core reset after start-up is always ours, so the scoreboard expects every lane to go down. Before any
  // link enable has risen the lanes are still in their start-up allowance.
  always @(negedge domain_reset_n[DOMAIN_CORE])
    if (reset_n === 1'b1 && watch_enable && link_enable_seen != 16'h0)
      testbench_outage(16'hFFFF);

  // No crossing delivers words while its side is down
  always @(posedge core_clock) begin
    if (core_reset_n === 1'b1) begin
      if (dut.u_left.side_word_valid === 1'b1 && left_up !== 1'b1)
        fail("left side delivers words while not up");
      if (dut.u_right.side_word_valid === 1'b1 && right_up !== 1'b1)
        fail("right side delivers words while not up");
    end
  end

  always @(negedge domain_reset_n[DOMAIN_BRIDGE])
    u_usb.forget_refusal();

  // Bus turnaround
  // The first edge sees the simulator's power-up value of the enable flop, which the device's global reset
  // sets on a real part, so the check starts at the second edge.
  bit usb_clock_seen = 1'b0;

  always @(posedge usb_clock) begin
    if (usb_clock_seen && dut.u_bridge.bus_driven === 1'b1 && usb_oe_n === 1'b0)
      fail("bridge drives usb_data while OE# is low");
    usb_clock_seen <= 1'b1;
  end

  realtime reset_fall_time [3] = '{0, 0, 0};
  realtime reset_rise_time [3] = '{0, 0, 0};

  for (genvar domain = 0; domain < 3; domain++) begin : reset_track
    always @(negedge domain_reset_n[domain]) reset_fall_time[domain] = $realtime;
    always @(posedge domain_reset_n[domain]) reset_rise_time[domain] = $realtime;
  end

  // Was the domain in reset for all of [start, now] (2), out of reset for all of it and a margin
  // before it (0), or both (1)? The bridge sees a reset end through synchronizers, so we give it
  // 1 us before an access must succeed.
  function automatic int reset_overlap(int domain, realtime start);
    realtime margin;
    margin = 1.0e6;
    if (domain_reset_n[domain] !== 1'b1 && reset_fall_time[domain] <= start)
      return 2;
    if (domain_reset_n[domain] === 1'b1 && reset_rise_time[domain] <= start - margin)
      return 0;
    return 1;
  endfunction

  // SDRAM commands known and legal, SIWU# high
  always @(posedge osc_clock) begin
    if (reset_n === 1'b1 && domain_reset_n === 3'b111) begin
      if ($isunknown({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
          || (sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b110))
        fail($sformatf("SDRAM command not legal: CKE=%b CS#=%b RAS#=%b CAS#=%b WE#=%b", sdram_cke, sdram_cs_n,
                       sdram_ras_n, sdram_cas_n, sdram_we_n));
      if (usb_siwu_n !== 1'b1)
        fail("SIWU# not high");
    end
  end

  // Bridge domain ports take nothing while it is in reset
  always @(posedge usb_clock) begin
    if (domain_reset_n[DOMAIN_BRIDGE] !== 1'b1 && reset_n === 1'b1) begin
      if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0)
        fail("bridge reads a byte while in reset");
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0)
        fail("bridge writes a byte while in reset");
    end
  end

  // USB host
  bit host_busy;
  int response_timeout_cycles = 3000;

  task automatic host_acquire();
    while (host_busy)
      @(posedge usb_clock);
    host_busy = 1;
  endtask

  task automatic host_release();
    host_busy = 0;
  endtask

  task automatic host_receive(output logic [7:0] value, output realtime stamp, output bit ok);
    byte unsigned received;
    u_usb.receive(received, stamp, ok, response_timeout_cycles);
    value = received;
  endtask

  task automatic host_send_read(input logic [15:0] address);
    u_usb.send(8'h52);
    u_usb.send(address[15:8]);
    u_usb.send(address[7:0]);
  endtask

  task automatic host_send_write(input logic [15:0] address, input logic [31:0] data);
    u_usb.send(8'h57);
    u_usb.send(address[15:8]);
    u_usb.send(address[7:0]);
    for (int index = 3; index >= 0; index--)
      u_usb.send(data[8*index +: 8]);
  endtask

  task automatic host_send_sync();
    u_usb.send(8'h53);
    u_usb.send(8'h59);
    u_usb.send(8'h4E);
    u_usb.send(8'h43);
  endtask

  task automatic host_receive_read(output logic [7:0] status, output logic [31:0] data, output realtime stamp,
                                   output bit ok);
    logic [7:0] value;
    realtime    ignored;
    data = 0;
    host_receive(status, stamp, ok);
    for (int index = 0; index < 4 && ok; index++) begin
      host_receive(value, ignored, ok);
      data = {data[23:0], value};
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    realtime stamp;
    bit      ok;
    host_acquire();
    host_send_read(address);
    host_receive_read(status, data, stamp, ok);
    host_release();
    if (!ok) begin
      fail($sformatf("no response to read of %04h", address));
      status = 8'hFF;
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    realtime stamp;
    bit      ok;
    host_acquire();
    host_send_write(address, data);
    host_receive(status, stamp, ok);
    host_release();
    if (!ok) begin
      fail($sformatf("no response to write of %04h", address));
      status = 8'hFF;
    end
  endtask

  task automatic host_sync(output logic [7:0] answer);
    realtime stamp;
    bit      ok;
    host_acquire();
    host_send_sync();
    host_receive(answer, stamp, ok);
    host_release();
    if (!ok) begin
      fail("no answer to SYNC");
      answer = 8'hFF;
    end
  endtask

  task automatic host_send_raw(input logic [7:0] value);
    u_usb.send(value);
  endtask

  // Plain accesses that must succeed
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    register_read(address, status, data);
    if (status !== STATUS_OK || data !== expected)
      fail($sformatf("%s: read %04h gave status %02h data %08h, expected 00 %08h", what, address, status, data,
                     expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [7:0] status;
    register_write(address, data, status);
    if (status !== STATUS_OK)
      fail($sformatf("%s: write %04h gave status %02h", what, address, status));
  endtask

  function automatic int domain_of(logic [15:0] address);
    if (address[15] == 1'b0) return DOMAIN_CORE;
    if (address[14] == 1'b0) return DOMAIN_SDRAM;
    return DOMAIN_BRIDGE;
  endfunction

  int in_reset_answers;

  // Judge a response against the target domain's reset history from `start` (the bridge took the
  // first byte of the command) to now.
  function automatic void judge_read(logic [15:0] address, logic [7:0] normal_status, logic [31:0] expected,
                                     logic [7:0] status, logic [31:0] data, realtime start, string what);
    int overlap;
    overlap = reset_overlap(domain_of(address), start);

    if (status === STATUS_IN_RESET) begin
      in_reset_answers++;
      if (overlap == 0)
        fail($sformatf("%s: read %04h got status 01 with its domain out of reset", what, address));
      if (data !== 0)
        fail($sformatf("%s: read %04h status 01 carries data %08h", what, address, data));
    end else if (status === normal_status) begin
      if (overlap == 2)
        fail($sformatf("%s: read %04h answered %02h although its domain was in reset throughout", what, address,
                       status));
      if (data !== expected)
        fail($sformatf("%s: read %04h status %02h data %08h, expected %08h (stale data?)", what, address, status,
                       data, expected));
    end else begin
      fail($sformatf("%s: read %04h got status %02h data %08h", what, address, status, data));
    end
  endfunction


  // Send a read, optionally holding its bytes in the chip until the caller's event, and judge it
  task automatic judged_read_locked(input logic [15:0] address, input logic [7:0] normal_status,
                                    input logic [31:0] expected, input string what, output logic [7:0] status);
    logic [31:0] data;
    realtime     stamp;
    bit          ok;
    longint      first_byte;
    first_byte = u_usb.bytes_queued;
    host_send_read(address);
    host_receive_read(status, data, stamp, ok);
    if (!ok) begin
      fail($sformatf("%s: no response to read of %04h", what, address));
      status = 8'hFF;
      return;
    end
    judge_read(address, normal_status, expected, status, data, u_usb.consume_time[first_byte], what);
  endtask

  task automatic judged_read(input logic [15:0] address, input logic [7:0] normal_status,
                             input logic [31:0] expected, input string what, output logic [7:0] status);
    host_acquire();
    judged_read_locked(address, normal_status, expected, what, status);
    host_release();
  endtask

  // Link watch
  bit          watch_enable;
  int          watch_interval_slots = 16;
  logic [15:0] joined_now;
  realtime     joined_time [16];

  task automatic link_watch();
    logic [7:0]  status;
    logic [31:0] data;
    realtime     stamp;
    bit          ok;
    longint      first_byte;
    forever begin
      wait_slots(watch_interval_slots);
      if (!watch_enable)
        continue;
      host_acquire();
      first_byte = u_usb.bytes_queued;
      host_send_read(ADDRESS_LINK_STATUS);
      host_receive_read(status, data, stamp, ok);
      host_release();
      if (!ok) begin
        fail("no response to LINK_STATUS read");
        continue;
      end
      if (status !== STATUS_OK) begin
        if (status !== STATUS_IN_RESET || reset_overlap(DOMAIN_CORE, u_usb.consume_time[first_byte]) == 0)
          fail($sformatf("LINK_STATUS read gave status %02h", status));
        continue;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (data[16 + lane] && !joined_now[lane])
          joined_time[lane] = $realtime;
        if (!data[16 + lane] && undisturbed_armed[lane] && !lane_dropped[lane]) begin
          fail($sformatf("undisturbed lane %0d left the link", lane));
          lane_dropped[lane] = 1;
        end
      end
      joined_now = data[31:16];
    end
  endtask

  function automatic logic [15:0] side_lanes(int side);
    return side ? 16'hFF00 : 16'h00FF;
  endfunction

  function automatic realtime joined_time_of(int side);
    realtime latest;
    latest = 0;
    for (int lane = 8 * side; lane < 8 * side + 8; lane++)
      if (joined_time[lane] > latest)
        latest = joined_time[lane];
    return latest;
  endfunction

  // Relock after a clock return. The side counts as relocked at the LINK_STATUS read that last
  // showed all its lanes joined again.
  bit      relock_pending [2];
  realtime relock_from [2];
  string   relock_cause [2];

  function automatic void start_relock(int side, string cause);
    relock_pending[side] = 1;
    relock_from[side] = $realtime;
    relock_cause[side] = cause;
  endfunction

  function automatic void judge_relock(int side, int limit_columns);
    real columns;
    string name;
    name = side ? "right" : "left";
    relock_pending[side] = 0;
    if ((joined_now & side_lanes(side)) != side_lanes(side)) begin
      fail($sformatf("%s side not rejoined %0.0f columns after %s", name, columns_since(relock_from[side]),
                     relock_cause[side]));
      return;
    end
    columns = joined_time_of(side) < relock_from[side] ? 0.0
              : (joined_time_of(side) - relock_from[side]) / (67.0 * bit_period_ps);
    note($sformatf("%s side rejoined %0.0f columns after %s", name, columns, relock_cause[side]));
    if (limit_columns > 0 && columns > limit_columns)
      fail($sformatf("%s side took %0.0f columns to rejoin after %s, limit %0d", name, columns, relock_cause[side],
                     limit_columns));
  endfunction

  task automatic relock_watch(int side);
    int seen_stops;
    seen_stops = 0;
    forever begin
      @(posedge core_clock);
      if (side_stop_count[side] != seen_stops && side_running[side]) begin
        seen_stops = side_stop_count[side];
        start_relock(side, "its clock returned");
      end
      if (relock_pending[side] && relock_cause[side] == "its clock returned" &&
          columns_since(relock_from[side]) > RELOCK_COLUMNS + 64)
        judge_relock(side, RELOCK_COLUMNS);
    end
  endtask

  // Start-up checks over the bridge
  logic [15:0] bad_addresses [3] = '{16'h7FFF, 16'hBFFF, 16'hFFFF};

  task automatic bridge_checks();
    logic [7:0]  answer;
    logic [7:0]  status;
    logic [31:0] data;
    realtime     stamp;
    bit          ok;

    // The pin reset is also a bridge reset, so the first SYNC may answer either way.
    host_sync(answer);
    if (answer !== STATUS_SYNC && answer !== STATUS_RESYNC)
      fail($sformatf("first SYNC answered %02h", answer));
    host_sync(answer);
    if (answer !== STATUS_SYNC)
      fail($sformatf("SYNC answered %02h, expected E0", answer));

    expect_read(ADDRESS_ID, CORE_ID, "ID");
    expect_read(ADDRESS_SDRAM_ID, SDRAM_ID, "SDRAM_ID");
    expect_read(ADDRESS_BRIDGE_ID, BRIDGE_ID, "BRIDGE_ID");

    foreach (bad_addresses[index]) begin
      register_read(bad_addresses[index], status, data);
      if (status !== STATUS_BAD_ADDRESS || data !== 0)
        fail($sformatf("read of unused %04h gave status %02h data %08h", bad_addresses[index], status, data));
    end

    // Unknown opcode, then a normal read must still work
    host_acquire();
    host_send_raw(8'h99);
    host_receive(status, stamp, ok);
    host_release();
    if (!ok || status !== STATUS_BAD_OPCODE)
      fail($sformatf("unknown opcode answered %02h", status));
    expect_read(ADDRESS_ID, CORE_ID, "ID after a bad opcode");

    expect_write(ADDRESS_HISTORY_INDEX, 32'h0000_02A5, "HISTORY_INDEX");
    expect_read(ADDRESS_HISTORY_INDEX, 32'h0000_02A5, "HISTORY_INDEX read-back");
  endtask

  // Domain reset scenarios
  task automatic wait_level(int domain, logic level, realtime timeout_ps, output bit ok);
    realtime limit;
    limit = $realtime + timeout_ps;
    while (domain_reset_n[domain] !== level && $realtime < limit)
      @(posedge usb_clock or domain_reset_n[domain]);
    ok = domain_reset_n[domain] === level;
  endtask

  task automatic wait_side_up(int side, logic level, realtime timeout_ps, output bit ok);
    realtime limit;
    limit = $realtime + timeout_ps;
    while ((side ? right_up : left_up) !== level && $realtime < limit)
      @(posedge core_clock or left_up or right_up);
    ok = (side ? right_up : left_up) === level;
  endtask

  // Back-to-back reads over all three domains, each judged against its own domain's reset
  task automatic straddle_reads(int count, string what);
    logic [7:0] status;
    for (int index = 0; index < count; index++) begin
      case (index % 3)
        0: judged_read_locked(ADDRESS_ID, STATUS_OK, CORE_ID, what, status);
        1: judged_read_locked(ADDRESS_SDRAM_ID, STATUS_OK, SDRAM_ID, what, status);
        2: judged_read_locked(ADDRESS_BRIDGE_ID, STATUS_OK, BRIDGE_ID, what, status);
      endcase
    end
  endtask

  // Request a reset through RESET_CONTROL with the next command held back in the chip
  task automatic request_reset_held(int domain, string name, output realtime requested);
    logic [7:0] status;
    realtime    stamp;
    bit         ok;
    requested = $realtime;
    host_send_write(ADDRESS_RESET_CONTROL, domain == DOMAIN_CORE ? 32'h1 : 32'h2);
    u_usb.hold_index = u_usb.bytes_queued;
    host_receive(status, stamp, ok);
    if (!ok || status !== STATUS_OK)
      fail($sformatf("%s: RESET_CONTROL write answered %02h", name, status));
  endtask

  task automatic domain_reset(int domain);
    logic [15:0] id_address;
    logic [31:0] id_value;
    logic [7:0]  status;
    realtime     requested;
    bit          ok;
    string       name;
    int          answers_before;

    id_address = domain == DOMAIN_CORE ? ADDRESS_ID : ADDRESS_SDRAM_ID;
    id_value   = domain == DOMAIN_CORE ? CORE_ID : SDRAM_ID;
    name       = domain == DOMAIN_CORE ? "core reset" : "SDRAM reset";
    answers_before = in_reset_answers;

    // An access released as soon as the reset is seen
    host_acquire();
    request_reset_held(domain, name, requested);
    ok = reset_fall_time[domain] >= requested;
    if (!ok)
      wait_level(domain, 1'b0, 1.0e6, ok);
    if (!ok)
      fail($sformatf("%s never asserted", name));
    u_usb.hold_index = -1;
    judged_read_locked(id_address, STATUS_OK, id_value, $sformatf("%s, access during reset", name), status);
    note($sformatf("%s: access during the reset answered %02h", name, status));
    wait_level(domain, 1'b1, 20.0e6, ok);
    if (!ok) fail($sformatf("%s never released", name));
    straddle_reads(6, name);
    host_release();

    // An access released at the end of the reset
    host_acquire();
    request_reset_held(domain, name, requested);
    ok = reset_fall_time[domain] >= requested;
    if (!ok)
      wait_level(domain, 1'b0, 1.0e6, ok);
    if (!ok)
      fail($sformatf("%s never asserted", name));
    wait_level(domain, 1'b1, 20.0e6, ok);
    if (!ok)
      fail($sformatf("%s never ended", name));
    u_usb.hold_index = -1;
    judged_read_locked(id_address, STATUS_OK, id_value, $sformatf("%s, first access after reset", name), status);
    note($sformatf("%s: first access after the reset answered %02h", name, status));
    straddle_reads(6, name);
    host_release();

    // Reads queued behind the request, so they meet the reset wherever the bridge happens to be
    host_acquire();
    request_reset_held(domain, name, requested);
    u_usb.hold_index = -1;
    if (domain == DOMAIN_SDRAM)
      judged_read_locked(16'h800A, STATUS_BAD_ADDRESS, 32'h0, $sformatf("%s, bad address", name), status);
    straddle_reads(12, name);
    host_release();

    if (in_reset_answers == answers_before)
      fail($sformatf("%s: no access ever answered 01", name));
    expect_read(ADDRESS_ID, CORE_ID, $sformatf("ID after %s", name));
    expect_read(ADDRESS_SDRAM_ID, SDRAM_ID, $sformatf("SDRAM_ID after %s", name));
  endtask

  task automatic bridge_reset();
    logic [7:0] status;
    logic [7:0] answer;
    realtime    requested;
    realtime    stamp;
    bit         ok;

    expect_write(ADDRESS_HISTORY_INDEX, 32'h0000_00AA, "HISTORY_INDEX before bridge reset");

    host_acquire();
    requested = $realtime;
    host_send_write(ADDRESS_CONTROL, 32'h0000_0100);
    wait_level(DOMAIN_BRIDGE, 1'b0, 1.0e6, ok);
    if (!ok) fail("bridge reset never asserted");

    // Bytes waiting in the chip through the reset must be dropped until SYNC
    host_send_write(ADDRESS_HISTORY_INDEX, 32'h0000_0155);
    host_send_read(ADDRESS_ID);
    host_send_sync();
    wait_level(DOMAIN_BRIDGE, 1'b1, 20.0e6, ok);
    if (!ok) fail("bridge reset never released");

    // The status of the CONTROL write may or may not have gone out before the reset
    answer = 0;
    ok = 1;
    while (ok && answer !== STATUS_RESYNC) begin
      host_receive(answer, stamp, ok);
      if (ok && answer !== STATUS_RESYNC && (answer !== STATUS_OK || stamp > reset_fall_time[DOMAIN_BRIDGE]))
        fail($sformatf("bridge reset: unexpected byte %02h before E5", answer));
    end
    if (!ok) fail("bridge reset: no E5 after SYNC");
    host_receive(answer, stamp, ok);
    if (ok) fail($sformatf("bridge reset: extra byte %02h after E5", answer));
    host_release();

    expect_read(ADDRESS_HISTORY_INDEX, 32'h0000_00AA, "write sent during bridge reset was executed");
    expect_read(ADDRESS_BRIDGE_ID, BRIDGE_ID, "BRIDGE_ID after bridge reset");
    expect_read(ADDRESS_ID, CORE_ID, "ID after bridge reset");
    host_sync(answer);
    if (answer !== STATUS_SYNC)
      fail($sformatf("SYNC after recovery answered %02h, expected E0", answer));
  endtask

  task automatic capture_reset(int side);
    logic [7:0]  status;
    logic [31:0] link;
    realtime     stamp;
    bit          ok;
    string       name;

    name = side ? "right capture reset" : "left capture reset";
    host_acquire();
    host_send_write(ADDRESS_CONTROL, side ? 32'h0000_0400 : 32'h0000_0200);
    u_usb.hold_index = u_usb.bytes_queued;
    host_send_read(ADDRESS_LINK_STATUS);
    host_receive(status, stamp, ok);
    if (!ok || status !== STATUS_OK)
      fail($sformatf("%s: CONTROL write answered %02h", name, status));

    // The side drops and comes back, and the held read goes out in its first cycle up
    wait_side_up(side, 1'b0, 1.0e6, ok);
    if (!ok) fail($sformatf("%s: side never went down", name));
    testbench_outage(int'(side_lanes(side)));
    start_relock(side, name);
    wait_side_up(side, 1'b1, 200.0e6, ok);
    if (!ok) fail($sformatf("%s: side never came back up", name));
    u_usb.hold_index = -1;
    host_receive_read(status, link, stamp, ok);
    host_release();
    if (!ok || status !== STATUS_OK)
      fail($sformatf("%s: LINK_STATUS read in the first cycle up answered %02h", name, status));
    else if (link[4 + side] !== 1'b1)
      fail($sformatf("%s: LINK_STATUS %08h shows the clock stopped", name, link));
  endtask

  // End of run
  task automatic final_checks();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] link;
    logic [15:0] joined;
    int          logical_owner [16];
    int          width_lanes;
    longint      expected_before;
    longint      expected_after;
    longint      slots_before;
    longint      slots_after;

    // Relock still open at the end is judged now, so a short run cannot skip it
    for (int side = 0; side < 2; side++)
      if (relock_pending[side])
        judge_relock(side, relock_cause[side] == "its clock returned" ? RELOCK_COLUMNS : 0);

    watch_enable = 0;
    if (expect_joined < 0)
      expect_joined = (side_running[0] ? 16'h00FF : 16'h0) | (side_running[1] ? 16'hFF00 : 16'h0);
    if (last_valid)
      wait_sequence(100, 2048);

    expect_read(ADDRESS_ID, CORE_ID, "ID");
    expect_read(ADDRESS_SDRAM_ID, SDRAM_ID, "SDRAM_ID");
    expect_read(ADDRESS_BRIDGE_ID, BRIDGE_ID, "BRIDGE_ID");

    // Link
    register_read(ADDRESS_LINK_STATUS, status, link);
    if (status !== STATUS_OK)
      fail($sformatf("LINK_STATUS answered %02h", status));
    joined = link[31:16];
    note($sformatf("LINK_STATUS %08h: width code %0d, link up %0b, clocks %b, joined %04h", link, link[2:0],
                   link[3], link[5:4], joined));
    if (link[3] !== expect_link)
      fail($sformatf("link up is %0b, expected %0b", link[3], expect_link));
    if (link[3] && link[2:0] !== last_width)
      fail($sformatf("LINK_STATUS width code %0d, column output has %0d", link[2:0], last_width));
    if (link[3] !== last_valid)
      fail($sformatf("LINK_STATUS link up %0b, column_valid %0b", link[3], last_valid));
    for (int side = 0; side < 2; side++)
      if (link[4 + side] !== side_running[side])
        fail($sformatf("LINK_STATUS shows %s clock running %0b", side ? "right" : "left", link[4 + side]));
    if (joined !== expect_joined[15:0])
      fail($sformatf("joined lanes %04h, expected %04h", joined, expect_joined[15:0]));

    // Lanes
    width_lanes = 1 << link[2:0];
    foreach (logical_owner[index])
      logical_owner[index] = -1;
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] logical;
      register_read(ADDRESS_LANE_STATUS + lane, status, data);
      logical = data[7:3];
      if (status !== STATUS_OK) begin
        fail($sformatf("LANE_STATUS %0d answered %02h", lane, status));
        continue;
      end
      if (data[2] !== joined[lane])
        fail($sformatf("LANE_STATUS %0d joined %0b, LINK_STATUS says %0b", lane, data[2], joined[lane]));
      if (expect_joined[lane] && data[1:0] !== 2'd2)
        fail($sformatf("lane %0d in state %0d, expected ALIGNED", lane, data[1:0]));
      if (data[2]) begin
        // A lane confirms a new width only at the second marker that carries it
        if (data[10:8] !== link[2:0] && slot > width_change_slot + 2100)
          fail($sformatf("lane %0d confirmed width code %0d, link has %0d", lane, data[10:8], link[2:0]));
        if (logical != 31 && logical >= width_lanes)
          fail($sformatf("lane %0d has logical number %0d outside width %0d", lane, logical, width_lanes));
        else if (logical != 31 && logical_owner[logical] >= 0)
          fail($sformatf("lanes %0d and %0d both hold logical lane %0d", logical_owner[logical], lane, logical));
        else if (logical != 31)
          logical_owner[logical] = lane;
      end else if (logical != 31) begin
        fail($sformatf("lane %0d not joined but holds logical number %0d", lane, logical));
      end
    end
    if (link[3])
      for (int logical = 0; logical < width_lanes; logical++)
        if (logical_owner[logical] < 0 && expect_joined == 16'hFFFF)
          fail($sformatf("no lane holds logical lane %0d", logical));

    // Lane counters against the reference receiver, which locks on the same capture words. A
    // counter can move while its read is on the bus, so the read must fall between the model's
    // values before and after it.
    for (int lane = 0; lane < 16; lane++) begin
      for (int counter = 0; counter < 8; counter++) begin
        expected_before = expected_counter(lane, counter) - counter_base(lane, counter, 1);
        register_read(ADDRESS_LANE_COUNTERS + 16 * lane + counter, status, data);
        expected_after = expected_counter(lane, counter) - counter_base(lane, counter, 0);
        if (status !== STATUS_OK)
          fail($sformatf("lane %0d counter %0d answered %02h", lane, counter, status));
        else if (longint'(data) < expected_before || longint'(data) > expected_after)
          fail($sformatf("lane %0d %s: read %0d, model expects %0d", lane, counter_name[counter], data, expected_after));
        else if (data != 0)
          note($sformatf("lane %0d %s: read %0d", lane, counter_name[counter], data));
      end
    end

    // Link counters
    for (int which = 0; which < 4; which++) begin
      slots_before = clear_seen ? columns_since_clear : valid_columns;
      expected_before = expected_link_counter(which) - link_base(which, 1);
      register_read(ADDRESS_COLUMN_COUNT + which, status, data);
      expected_after = expected_link_counter(which) - link_base(which, 0);
      slots_after = clear_seen ? columns_since_clear : valid_columns;
      if (status !== STATUS_OK) begin
        fail($sformatf("%s answered %02h", link_counter_name[which], status));
        continue;
      end
      note($sformatf("%s: read %0d, model %0d", link_counter_name[which], data, expected_after));
      if (which == 0) begin
        // The count runs on during the read, so it must fall between our own counts before and after.
        if (longint'(data) < slots_before || longint'(data) > slots_after)
          fail($sformatf("COLUMN_COUNT %0d outside the %0d..%0d valid columns seen", data, slots_before,
                         slots_after));
      end
      if (longint'(data) < expected_before || longint'(data) > expected_after) begin
        fail($sformatf("%s: read %0d, model expects %0d", link_counter_name[which], data, expected_after));
      end
    end

    // Model end checks
    scoreboard_enable = 0;
    begin
      int found;
      // The model returns its running total, column verdicts included
      found = scoreboard_finish() - model_reported;
      if (found != 0) begin
        model_violations += found;
        fail($sformatf("scoreboard_finish: %0d violation(s) at the end", found));
      end
    end
  endtask

  // Run length from the case file's end line (<column> or <metaframe>/<column>)
  function automatic longint scenario_end(string path);
    int     file;
    int     metaframe;
    int     column;
    string  line;
    longint result;
    result = -1;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if ($sscanf(line, "end %d/%d", metaframe, column) == 2)
        result = longint'(metaframe) * 1024 + column;
      else if ($sscanf(line, "end %d", column) == 1)
        result = column;
    end
    $fclose(file);
    return result;
  endfunction

  // Watchdog on simulated time
  realtime time_limit;
  initial begin
    wait (time_limit > 0);
    while ($realtime < time_limit)
      #(1.0e6);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

  // Protocol complaints of the USB chip count as ours
  always @(u_usb.violations)
    if (u_usb.violations != 0)
      fail($sformatf("usb chip: %s", u_usb.last_complaint));

  task automatic finish_run();
    $display("slots %0d, valid columns %0d, model violations %0d, payload faults %0d, %s",
             slot, valid_columns, model_violations, payload_errors,
             $sformatf("USB chip violations %0d", u_usb.violations));
    if (violations == 0) begin
      $display("TEST PASSED %s", action);
      $finish;
    end else begin
      $display("TEST FAILED %s: %0d violation(s), first at %s", action, violations, first_violation);
      $fatal(1, "testbench failed");
    end
  endtask

`include "trace_checks.svh"
`include "held_checks.svh"
`include "core_reset_checks.svh"
`include "read_wait_checks.svh"
`include "training_checks.svh"
`include "training_cases.svh"
`include "training_requests.svh"
`include "training_clock_stop.svh"
`include "training_hold.svh"
`include "training_figures.svh"
`include "taps_kept_checks.svh"
`include "register_edge_checks.svh"
`include "bridge_sync_queued.svh"
`include "training_timed.svh"
`include "training_tap_time.svh"

  // Scenario
  initial begin
    bit ok;
    int value;

    if (!$value$plusargs("scn=%s", scenario_path)) scenario_path = "";
    if (!$value$plusargs("action=%s", action)) action = "none";
    if (!$value$plusargs("extra_columns=%d", extra_columns)) extra_columns = 0;
    // The case's events wait this many metaframes, so that they fall after power-up training
    if (!$value$plusargs("case_delay=%d", case_delay)) case_delay = 0;
    if (!$value$plusargs("expect_joined=%h", expect_joined)) expect_joined = -1;
    if (!$value$plusargs("expect_link=%d", value)) value = 1;
    expect_link = value != 0;
    if (!$value$plusargs("usb_seed=%d", usb_seed)) usb_seed = 1;
    if (!$value$plusargs("usb_stall=%d", value)) value = 10;
    u_usb.receive_stall_percent = value;
    u_usb.transmit_stall_percent = value;
    u_usb.seed = usb_seed;
    if (scenario_path == "" || farend_open(scenario_path, case_delay) != 0) begin
      fail($sformatf("cannot open scenario '%s'", scenario_path));
      finish_run();
    end
    end_column = scenario_end(scenario_path);
    if (end_column <= 0) begin
      fail($sformatf("no end line in scenario '%s'", scenario_path));
      finish_run();
    end
    end_column += longint'(case_delay) * 1024 + extra_columns;
    time_limit = 2.0e9 + 4.0 * end_column * COLUMN_PS;
    note($sformatf("scenario %s, action %s, %0d columns, events delayed %0d metaframes", scenario_path, action,
                   end_column, case_delay));
    bit_period_ps = farend_bit_period_ps();
    for (int side = 0; side < 2; side++)
      side_running[side] = farend_side_running(side) != 0;
    setup_lane_delays();

    fork
      drive_far_end();
      link_watch();
      relock_watch(0);
      relock_watch(1);
    join_none

    // Power-on reset
    #(2.0e6);
    print_lane_eyes();
    reset_n = 1;
    u_usb.active = 1;
    wait_level(DOMAIN_BRIDGE, 1'b1, 100.0e6, ok);
    if (!ok) fail("bridge domain never leaves reset");
    wait_level(DOMAIN_CORE, 1'b1, 100.0e6, ok);
    if (!ok) fail("core domain never leaves reset");
    repeat (20) @(posedge usb_clock);

    bridge_checks();
    watch_enable = 1;
    fork
      training_check();
      clocks_late_start();
    join_none
    training_host_start();

    // Link-up with every expected lane joined
    begin
      logic [15:0] wanted;
      wanted = expect_joined < 0 ? 16'hFFFF : expect_joined[15:0];
      while (farend_columns_sent() < end_column && ((joined_now & wanted) != wanted || link_up_slot < 0))
        wait_slots(1);
      note($sformatf("lanes %04h joined by slot %0d", joined_now, slot));
    end

    // Mid-traffic action, at the case's own time
    if (action != "none" && action != "clock_loss") begin
      while (farend_columns_sent() < longint'(case_delay) * 1024)
        wait_slots(1);
      wait_sequence(500, 4096);
    end
    case (action)
      "none": ;
      "clock_loss": begin
        for (int side = 0; side < 2; side++)
          if (side_stop_count[side] == 0)
            undisturbed_armed |= side_lanes(side);
      end
      "reset_left", "reset_right": begin
        undisturbed_armed = action == "reset_left" ? 16'hFF00 : 16'h00FF;
        capture_reset(action == "reset_left" ? 0 : 1);
      end
      "reset_core": domain_reset(DOMAIN_CORE);
      "reset_sdram": begin
        undisturbed_armed = 16'hFFFF;
        domain_reset(DOMAIN_SDRAM);
      end
      "reset_bridge": begin
        undisturbed_armed = 16'hFFFF;
        bridge_reset();
      end
      "reset_bridge_sync": begin
        undisturbed_armed = 16'hFFFF;
        bridge_reset_sync_queued();
      end
      default: begin
        bit known;
        trace_actions(action, known);
        if (!known)
          fail($sformatf("unknown action %s", action));
      end
    endcase

    while (farend_columns_sent() < end_column)
      wait_slots(1);

`ifndef TB_NETLIST
    check_lane_eyes();
`endif
    if (!training_checked)
      fail("training check: the run ended before both sides were read back");
    training_expectations_check();
    sweep_actions_done();
    clock_stop_done();
    clocks_late_done();
    tap_time_done();
    taps_kept_check();
    edge_reads_check();
    final_checks();
    training_figures();
    finish_run();
  end

endmodule
