// Trace registers at 0x0040 to 0x005F and the capture state (IDLE, ARMED, CAPTURING, STOPPED).
// ARM, STOP and TRIGGER act once per write. ARM waits while the history drain of the last capture
// runs, then clears the counters, releases the history and takes the settings that the capture uses,
// and the trigger is judged from the first slot that starts after it. The trigger fires at most once
// per ARM and freezes the history.
module trace_registers (
  input  logic               clock,
  input  logic               reset_n,

  input  logic               register_request,
  input  logic               register_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        register_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        register_write_data,
  output logic               register_acknowledge,
  output logic [31:0]        register_read_data,
  output logic               register_error,

  // slot timing and trigger
  input  logic               slot_start,
  input  logic               trigger_ready,
  input  logic [5:0]         trigger_sources,
  input  logic [9:0]         trigger_sequence,
  input  logic [9:0]         trigger_metaframe,
  input  logic               trigger_column_valid,
  input  logic [9:0]         history_write_index,
  input  logic [10:0]        history_run,

  // progress
  input  logic               history_busy,
  input  logic               history_done,
  input  logic               live_word,
  input  logic               history_word,
  input  logic [5:0]         dropped,
  input  logic               live_slot,

  // control
  output logic [1:0]         state,
  output logic               arm,
  output logic               fire,
  output logic               register_trigger,
  output logic               freeze,
  output logic [10:0]        history_slots,
  output logic               mode,
  output logic               wrap,
  output logic [1:0]         set_kind,
  output logic [15:0]        event_lanes,
  output logic [3:0][3:0]    record_lanes,
  output logic               four_lanes,
  output logic [3:0]         pattern_lane,
  output logic [63:0]        pattern,
  output logic [63:0]        mask
);

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_CAPTURING = 2'd2;
  localparam logic [1:0] STATE_STOPPED   = 2'd3;

  localparam logic [4:0] CONTROL_ADDRESS          = 5'h00;
  localparam logic [4:0] LANES_ADDRESS            = 5'h01;
  localparam logic [4:0] EVENT_LANES_ADDRESS      = 5'h02;
  localparam logic [4:0] PATTERN_LOW_ADDRESS      = 5'h04;
  localparam logic [4:0] PATTERN_HIGH_ADDRESS     = 5'h05;
  localparam logic [4:0] MASK_LOW_ADDRESS         = 5'h06;
  localparam logic [4:0] MASK_HIGH_ADDRESS        = 5'h07;
  localparam logic [4:0] STATUS_ADDRESS           = 5'h08;
  localparam logic [4:0] POSITION_ADDRESS         = 5'h09;
  localparam logic [4:0] COLUMN_ADDRESS           = 5'h0A;
  localparam logic [4:0] DROPPED_ADDRESS          = 5'h0B;
  localparam logic [4:0] LIVE_SLOTS_ADDRESS       = 5'h0C;
  localparam logic [4:0] HISTORY_WORDS_ADDRESS    = 5'h0D;
  localparam logic [4:0] LIVE_WORDS_ADDRESS       = 5'h0E;
  localparam logic [4:0] HISTORY_SLOTS_ADDRESS    = 5'h0F;

  // Request stage
  // The window decode is done by the aligner, so only the low five address bits are looked at.
  logic        stage_valid;
  logic        stage_write;
  logic [4:0]  stage_address;
  logic [31:0] stage_data;
  logic [15:0] stage_pick;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= register_request;
  end

  always_ff @(posedge clock) begin
    if (register_request) begin
      stage_write   <= register_write;
      stage_address <= register_address[4:0];
      stage_data    <= register_write_data;
      stage_pick    <= register_address[4] ? 16'd0 : 16'd1 << register_address[3:0];
    end
  end

  logic writable, readable;

  assign writable = stage_address <= MASK_HIGH_ADDRESS && stage_address != 5'h03;
  assign readable = writable || (stage_address >= STATUS_ADDRESS && stage_address <= HISTORY_SLOTS_ADDRESS);

  logic control_write;
  logic arm_write, stop_write, trigger_write;

  assign control_write = stage_valid && stage_write && stage_address == CONTROL_ADDRESS;
  assign arm_write     = control_write && stage_data[0];
  assign stop_write    = control_write && stage_data[1] && !stage_data[0];
  assign trigger_write = control_write && stage_data[2];

  // Settings as written
  logic            mode_setting, wrap_setting;
  logic [4:0]      enables_setting;
  logic [1:0]      kind_setting;
  logic [3:0][3:0] lanes_setting;
  logic            four_lanes_setting;
  logic [3:0]      pattern_lane_setting;
  logic [15:0]     event_lanes_setting;
  logic [63:0]     pattern_setting, mask_setting;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode_setting         <= 1'b0;
      wrap_setting         <= 1'b0;
      enables_setting      <= '0;
      kind_setting         <= '0;
      lanes_setting        <= '0;
      four_lanes_setting   <= 1'b0;
      pattern_lane_setting <= '0;
      event_lanes_setting  <= '0;
      pattern_setting      <= '0;
      mask_setting         <= '0;
    end else if (stage_valid && stage_write) begin
      case (stage_address)
        CONTROL_ADDRESS: begin
          mode_setting    <= stage_data[4];
          wrap_setting    <= stage_data[5];
          enables_setting <= stage_data[12:8];
          kind_setting    <= stage_data[17:16];
        end
        LANES_ADDRESS: begin
          lanes_setting        <= stage_data[15:0];
          pattern_lane_setting <= stage_data[19:16];
          four_lanes_setting   <= stage_data[20];
        end
        EVENT_LANES_ADDRESS:  event_lanes_setting    <= stage_data[15:0];
        PATTERN_LOW_ADDRESS:  pattern_setting[31:0]  <= stage_data;
        PATTERN_HIGH_ADDRESS: pattern_setting[63:32] <= stage_data;
        MASK_LOW_ADDRESS:     mask_setting[31:0]     <= stage_data;
        MASK_HIGH_ADDRESS:    mask_setting[63:32]    <= stage_data;
        default: ;
      endcase
    end
  end

  // Capture state
  logic        arm_pending;
  logic        trigger_request;
  logic        slot_judged;
  logic [31:0] position_count;
  logic [31:0] slot_position;
  logic [5:0]  sources_fired;
  logic [31:0] trigger_position;
  logic [31:0] trigger_column;
  logic        history_sent;
  logic [5:0]  firing;
  logic [4:0]  enables;

  // ARM and the trigger act on the state at once. The pulses that restart or start the other units
  // leave through flops, because they fan out across the whole trace.
  logic arm_now, fire_now;

  assign arm_now  = (arm_pending || arm_write) && !history_busy;

  // The trigger unit samples the register trigger in the first cycle of the slot, so it is given
  // straight from the request flop. A registered copy would reach it a slot late.
  assign register_trigger = trigger_request && state == STATE_ARMED && !arm_now;
  assign firing   = trigger_sources & {1'b1, enables};
  assign fire_now = trigger_ready && slot_judged && state == STATE_ARMED && !arm_now && !stop_write &&
                    firing != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arm  <= 1'b0;
      fire <= 1'b0;
    end else begin
      arm  <= arm_now;
      fire <= fire_now;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state            <= STATE_IDLE;
      arm_pending      <= 1'b0;
      trigger_request  <= 1'b0;
      slot_judged      <= 1'b0;
      position_count   <= '0;
      slot_position    <= '0;
      freeze           <= 1'b0;
      mode             <= 1'b0;
      wrap             <= 1'b0;
      enables          <= '0;
      set_kind         <= '0;
      record_lanes     <= '0;
      four_lanes       <= 1'b0;
      pattern_lane     <= '0;
      event_lanes      <= '0;
      pattern          <= '0;
      mask             <= '0;
      sources_fired    <= '0;
      trigger_position <= '0;
      trigger_column   <= '0;
      history_slots    <= '0;
      history_sent     <= 1'b0;
    end else begin
      // ARM, at once or once the drain is done
      if (arm_now) begin
        state          <= STATE_ARMED;
        arm_pending    <= 1'b0;
        slot_judged    <= 1'b0;
        position_count <= '0;
        freeze         <= 1'b0;
        mode           <= arm_write ? stage_data[4] : mode_setting;
        wrap           <= arm_write ? stage_data[5] : wrap_setting;
        enables        <= arm_write ? stage_data[12:8] : enables_setting;
        set_kind       <= arm_write ? stage_data[17:16] : kind_setting;
        record_lanes   <= lanes_setting;
        four_lanes     <= four_lanes_setting;
        pattern_lane   <= pattern_lane_setting;
        event_lanes    <= event_lanes_setting;
        pattern        <= pattern_setting;
        mask           <= mask_setting;
        sources_fired  <= '0;
        history_slots  <= '0;
        history_sent   <= 1'b0;
      end else if (arm_write) begin
        arm_pending <= 1'b1;
      end else if (stop_write) begin
        arm_pending <= 1'b0;
      end

      // A TRIGGER write counts for the first slot that starts after it, once ARM has acted.
      if (arm_write)
        trigger_request <= trigger_write;
      else if (trigger_write && (state == STATE_ARMED || arm_pending))
        trigger_request <= 1'b1;
      else if (slot_start && state == STATE_ARMED && !arm_now)
        trigger_request <= 1'b0;

      if (slot_start) begin
        slot_judged      <= state == STATE_ARMED && !arm_now;
        slot_position    <= position_count;
        if (state == STATE_ARMED && !arm_now)
          position_count <= position_count + 32'd1;
      end

      if (fire_now) begin
        state            <= STATE_CAPTURING;
        freeze           <= 1'b1;
        sources_fired    <= firing;
        trigger_position <= slot_position;
        history_slots    <= history_run;
        trigger_column   <= {history_write_index - 10'd1, 1'b0, trigger_column_valid, trigger_metaframe,
                             trigger_sequence};
      end

      if (!arm_now && stop_write) begin
        if (state == STATE_ARMED)
          state <= STATE_IDLE;
        else if (state == STATE_CAPTURING)
          state <= STATE_STOPPED;
      end

      if (history_done)
        history_sent <= 1'b1;
    end
  end

  // Counters, cleared at ARM
  // Event-mode drops are counted two cycles after their decision, so drops that arrive in the two
  // cycles after ARM belong to the capture that it ended and are left out.
  logic [31:0] dropped_count, live_slots, history_words, live_words;
  logic [1:0]  armed_recently;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      armed_recently <= '0;
    else
      armed_recently <= {armed_recently[0], arm_now};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_count <= '0;
      live_slots    <= '0;
      history_words <= '0;
      live_words    <= '0;
    end else if (arm_now) begin
      dropped_count <= '0;
      live_slots    <= '0;
      history_words <= '0;
      live_words    <= '0;
    end else begin
      dropped_count <= dropped_count + (armed_recently != '0 ? 32'd0 : 32'(dropped));
      live_slots    <= live_slots + 32'(live_slot);
      history_words <= history_words + 32'(history_word);
      live_words    <= live_words + 32'(live_word);
    end
  end

  // Answer
  // The registers are combined with an AND-OR under the one-hot address flops.
  logic [15:0][31:0] values;
  logic [31:0]       value;

  always_comb begin
    values = '0;
    values[CONTROL_ADDRESS]       = {14'd0, kind_setting, 3'd0, enables_setting, 2'd0, wrap_setting, mode_setting,
                                     4'd0};
    values[LANES_ADDRESS]         = {11'd0, four_lanes_setting, pattern_lane_setting, lanes_setting};
    values[EVENT_LANES_ADDRESS]   = {16'd0, event_lanes_setting};
    values[PATTERN_LOW_ADDRESS]   = pattern_setting[31:0];
    values[PATTERN_HIGH_ADDRESS]  = pattern_setting[63:32];
    values[MASK_LOW_ADDRESS]      = mask_setting[31:0];
    values[MASK_HIGH_ADDRESS]     = mask_setting[63:32];
    values[STATUS_ADDRESS]        = {14'd0, arm_pending, history_sent, 2'd0, sources_fired, 1'b0, four_lanes, wrap, mode,
                                     2'd0, state};
    values[POSITION_ADDRESS]      = trigger_position;
    values[COLUMN_ADDRESS]        = trigger_column;
    values[DROPPED_ADDRESS]       = dropped_count;
    values[LIVE_SLOTS_ADDRESS]    = live_slots;
    values[HISTORY_WORDS_ADDRESS] = history_words;
    values[LIVE_WORDS_ADDRESS]    = live_words;
    values[HISTORY_SLOTS_ADDRESS] = {21'd0, history_slots};
    value = '0;
    for (int index = 0; index < 16; index++)
      value = value | (values[index] & {32{stage_pick[index]}});
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
    end else begin
      register_acknowledge <= stage_valid;
      if (stage_valid) begin
        register_error     <= stage_write ? !writable : !readable;
        register_read_data <= stage_write || !readable ? 32'd0 : value;
      end
    end
  end

endmodule
