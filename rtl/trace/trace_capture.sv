// Trace capture on the core clock. Every slot that the history stores is also loaded here and judged
// by the trigger. After the trigger the history is frozen and drained oldest first into the history
// FIFO, while later slots take the live path into the live FIFO, in lane mode as one unit of three or
// four lane records per slot and in event mode through the per-lane event FIFOs. The live path never waits. It drops what
// its FIFO cannot take and marks the place with a gap record, and the history drain waits instead.
module trace_capture
  import aligner_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  slot_strobe,
  input  logic [SLOT_WIDTH-1:0] slot_data,
  input  logic [9:0]            history_write_index,
  input  logic                  history_frozen,
  output logic                  history_freeze,
  output logic                  history_unfreeze,

  output logic                  history_read_request,
  output logic [9:0]            history_read_index,
  input  logic                  history_read_grant,
  input  logic [SLOT_WIDTH-1:0] history_read_data,

  input  logic                  register_request,
  input  logic                  register_write,
  input  logic [15:0]           register_address,
  input  logic [31:0]           register_write_data,
  output logic                  register_acknowledge,
  output logic [31:0]           register_read_data,
  output logic                  register_error,

  output logic                  live_write_enable,
  output logic [71:0]           live_write_data,
  input  logic [9:0]            live_write_free,
  output logic                  history_write_enable,
  output logic [71:0]           history_write_data,
  input  logic [9:0]            history_write_free
);

  localparam logic [1:0] STATE_CAPTURING = 2'd2;
  localparam logic [1:0] STATE_STOPPED   = 2'd3;

  // Words that may still be on their way into a FIFO when a unit or record is taken: the packer's
  // seven-step pipeline, its held word, word register, skid register, sync word and output register,
  // and the FIFO's view of the last write
  localparam int MARGIN = 15;

  // Slot phase
  // Phase 0 is the first cycle with the new slot in the live slot register.
  logic [2:0] phase;
  logic       loaded;
  logic       slot_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase  <= '0;
      loaded <= 1'b0;
    end else begin
      phase <= slot_strobe ? 3'd0 : phase + 3'd1;
      if (slot_strobe)
        loaded <= 1'b1;
    end
  end

  assign slot_start = loaded && phase == 3'd0;

  // Registers and capture state
  logic [1:0]      state;
  logic            arm, fire;
  logic            register_trigger;
  logic            event_mode, wrap;
  logic [1:0]      set_kind;
  logic [15:0]     event_lanes;
  logic [3:0][3:0] record_lanes;
  logic            four_lanes;
  logic [3:0]      pattern_lane;
  logic [63:0]     pattern, mask;
  logic [5:0]      trigger_sources;
  logic [9:0]      trigger_sequence, trigger_metaframe;
  logic            trigger_column_valid;
  logic            drain_busy, drain_done;
  logic [5:0]      dropped;
  logic            live_slot;
  logic [10:0]     history_run;
  logic [10:0]     history_slots;

  trace_registers u_registers (
    .clock                (clock),
    .reset_n              (reset_n),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data),
    .register_error       (register_error),
    .slot_start           (slot_start),
    .trigger_ready        (loaded && phase == 3'd2),
    .trigger_sources      (trigger_sources),
    .trigger_sequence     (trigger_sequence),
    .trigger_metaframe    (trigger_metaframe),
    .trigger_column_valid (trigger_column_valid),
    .history_write_index  (history_write_index),
    .history_run          (history_run),
    .history_busy         (drain_busy),
    .history_done         (drain_done),
    .live_word            (live_write_enable),
    .history_word         (history_write_enable),
    .dropped              (dropped),
    .live_slot            (live_slot),
    .state                (state),
    .arm                  (arm),
    .fire                 (fire),
    .register_trigger     (register_trigger),
    .freeze               (history_freeze),
    .history_slots        (history_slots),
    .mode                 (event_mode),
    .wrap                 (wrap),
    .set_kind             (set_kind),
    .event_lanes          (event_lanes),
    .record_lanes         (record_lanes),
    .four_lanes           (four_lanes),
    .pattern_lane         (pattern_lane),
    .pattern              (pattern),
    .mask                 (mask)
  );

  assign history_unfreeze = arm;

  // Slots that the history has written in a row, up to the newest
  // The history takes a slot when its strobe comes without the freeze, which it samples together with
  // the strobe. A slot kept out by a freeze breaks the run, and so does a reset, after which the RAM holds
  // slots from before it or its power-up contents. The drain sends only the run.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      history_run <= '0;
    else if (slot_strobe && history_frozen)
      history_run <= '0;
    else if (slot_strobe && history_run != 11'(HISTORY_DEPTH))
      history_run <= history_run + 11'd1;
  end

  // Live slot and lane selection
  // Phase 0 fetches the pattern lane for the trigger, phases 1 to 4 the lanes of the unit. Phase 7
  // can't serve a fourth lane, because the slot register reloads at its end.
  logic [SLOT_WIDTH-1:0] slot;
  logic [15:0]           previous_missing;
  logic [63:0]           previous_map;
  logic [2:0]            previous_width;
  logic                  previous_valid;
  logic [3:0]            live_select;
  logic [31:0]           live_number;
  logic [66:0]           lane_record;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            live_lane;
  logic                  live_mapped;
  logic                  live_set_valid, live_event_valid;
  logic [35:0]           live_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    case (phase)
      3'd0:    live_select = pattern_lane;
      3'd1:    live_select = record_lanes[0];
      3'd2:    live_select = record_lanes[1];
      3'd3:    live_select = record_lanes[2];
      default: live_select = record_lanes[3];
    endcase
  end

  trace_extract u_live (
    .clock            (clock),
    .load             (slot_strobe),
    .load_first       (1'b0),
    .load_data        (slot_data),
    .slot             (slot),
    .previous_missing (previous_missing),
    .previous_map     (previous_map),
    .previous_width   (previous_width),
    .previous_valid   (previous_valid),
    .select_logical   (1'b1),
    .select           (live_select),
    .slot_number      (live_number),
    .lane             (live_lane),
    .mapped           (live_mapped),
    .lane_record      (lane_record),
    .set_valid        (live_set_valid),
    .event_valid      (live_event_valid),
    .record_pick      (3'b001),
    .entry_pick       (4'b0001),
    .entry_data       (live_entry)
  );

  // Trigger
  trace_trigger u_trigger (
    .clock            (clock),
    .reset_n          (reset_n),
    .first_cycle      (slot_start),
    .slot             (slot),
    .previous_map     (previous_map),
    .previous_width   (previous_width),
    .previous_valid   (previous_valid),
    .pattern_record   (lane_record),
    .register_trigger (register_trigger),
    .event_lanes      (event_lanes),
    .set_kind         (set_kind),
    .pattern          (pattern),
    .mask             (mask),
    .sources          (trigger_sources),
    .column_sequence  (trigger_sequence),
    .column_metaframe (trigger_metaframe),
    .column_valid     (trigger_column_valid)
  );

  // Live slot numbers: the trigger slot is 0 and the slots after it count up.
  logic capturing, stopped;

  assign capturing = state == STATE_CAPTURING;
  assign stopped   = state == STATE_STOPPED;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      live_number <= '0;
    else if (fire)
      live_number <= '0;
    else if (slot_strobe && capturing)
      live_number <= live_number + 32'd1;
  end

  // Lane mode: unit of the slot
  logic [267:0] unit;

  always_ff @(posedge clock) begin
    case (phase)
      3'd2:    unit[66:0]    <= lane_record;
      3'd3:    unit[133:67]  <= lane_record;
      3'd4:    unit[200:134] <= lane_record;
      3'd5:    unit[267:201] <= lane_record;
      default: ;
    endcase
  end

  // Lane mode: take or drop the unit at phase 2
  // A taken unit goes out in phases 5, 6, 7, 0 and 1 (phase 1 only with four lanes), and a gap record
  // before it in phases 3 and 4, so a slot never carries more than 7 pieces.
  logic        unit_taken;
  logic        gap_sending;
  logic        gap_pending;
  logic [31:0] gap_first;
  logic [31:0] gap_count;
  logic        live_flushed;
  logic        lane_flush;
  logic        live_flush;
  logic        unit_room, gap_room, word_room;
  logic        lane_decision;

  // Words that the commitment can complete from any stream position: a unit of 201 or 268 bits, and a
  // gap record of 67 bits ahead of it
  logic [2:0] unit_words;

  assign unit_words    = (four_lanes ? 3'd5 : 3'd4) + 3'(gap_pending);
  assign unit_room     = 32'(live_write_free) >= 32'(unit_words) + 32'(MARGIN);
  assign gap_room      = 32'(live_write_free) >= 32'(2 + MARGIN);
  assign word_room     = 32'(live_write_free) >= 32'(1 + MARGIN);
  assign lane_decision = loaded && phase == 3'd2 && !event_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unit_taken   <= 1'b0;
      gap_sending  <= 1'b0;
      gap_pending  <= 1'b0;
      gap_first    <= '0;
      gap_count    <= '0;
      live_flushed <= 1'b0;
      lane_flush   <= 1'b0;
    end else if (arm) begin
      unit_taken   <= 1'b0;
      gap_sending  <= 1'b0;
      gap_pending  <= 1'b0;
      gap_first    <= '0;
      gap_count    <= '0;
      live_flushed <= 1'b0;
      lane_flush   <= 1'b0;
    end else begin
      lane_flush <= 1'b0;
      if (event_mode && live_flush)
        live_flushed <= 1'b1;
      if (lane_decision) begin
        unit_taken  <= 1'b0;
        gap_sending <= 1'b0;
        if (capturing) begin
          if (unit_room) begin
            unit_taken  <= 1'b1;
            gap_sending <= gap_pending;
            gap_pending <= 1'b0;
          end else if (gap_pending) begin
            gap_count <= gap_count + 32'd1;
          end else begin
            gap_pending <= 1'b1;
            gap_first   <= live_number;
            gap_count   <= 32'd1;
          end
        end else if (stopped && !live_flushed) begin
          // The last unit has gone out by now. A pending gap record follows it, then the last word.
          if (gap_pending) begin
            if (gap_room) begin
              gap_sending <= 1'b1;
              gap_pending <= 1'b0;
            end
          end else if (word_room) begin
            lane_flush   <= 1'b1;
            live_flushed <= 1'b1;
          end
        end
      end
    end
  end

  logic [66:0] gap_record;

  assign gap_record = {1'b1, gap_first, gap_count, 2'b11};

  // Event mode: per-lane FIFOs
  logic        event_piece_valid;
  logic        event_piece_start;
  logic [35:0] event_piece;
  logic        event_idle;
  logic [5:0]  event_dropped;

  trace_event_fifos u_event (
    .clock            (clock),
    .reset_n          (reset_n),
    .clear            (arm),
    .decide           (slot_strobe && event_mode && (capturing || (stopped && !live_flushed))),
    .take_records     (capturing),
    .incoming         (slot_data),
    .slot             (slot),
    .previous_missing (previous_missing),
    .previous_map     (previous_map),
    .previous_width   (previous_width),
    .slot_number      (live_number),
    .incoming_number  (live_number + 32'd1),
    .dropped          (event_dropped),
    .room             (32'(live_write_free) >= 32'(3 + MARGIN)),
    .piece_valid      (event_piece_valid),
    .piece_start      (event_piece_start),
    .piece_data       (event_piece),
    .idle             (event_idle)
  );

  assign live_slot = (lane_decision && capturing) || (slot_strobe && event_mode && capturing);
  assign dropped   = event_dropped + 6'(lane_decision && capturing && !unit_room);

  // Live packer input
  /* verilator lint_off UNUSEDSIGNAL */
  logic        live_last_written;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        live_piece_valid;
  logic [63:0] live_piece;
  logic [6:0]  live_piece_length;
  logic        live_piece_start;
  logic        gap_phase, unit_phase;
  logic [2:0]  piece_index;
  logic        last_piece;

  assign gap_phase   = gap_sending && (phase == 3'd3 || phase == 3'd4);
  assign unit_phase  = unit_taken && (phase >= 3'd5 || phase == 3'd0 || (phase == 3'd1 && four_lanes));
  assign piece_index = phase - (gap_phase ? 3'd3 : 3'd5);
  assign last_piece  = gap_phase ? piece_index == 3'd1 : piece_index == (four_lanes ? 3'd4 : 3'd3);

  always_comb begin
    live_piece_valid  = 1'b0;
    live_piece        = '0;
    live_piece_length = 7'd64;
    live_piece_start  = 1'b0;
    live_flush        = 1'b0;
    if (event_mode) begin
      live_piece_valid  = event_piece_valid;
      live_piece        = 64'(event_piece);
      live_piece_length = 7'd36;
      live_piece_start  = event_piece_start;
      live_flush        = stopped && !live_flushed && event_idle && word_room;
    end else begin
      if (gap_phase) begin
        live_piece_valid = 1'b1;
        live_piece       = piece_index[0] ? 64'(gap_record[66:64]) : gap_record[63:0];
      end else if (unit_phase) begin
        live_piece_valid = 1'b1;
        case (piece_index)
          3'd0:    live_piece = unit[63:0];
          3'd1:    live_piece = unit[127:64];
          3'd2:    live_piece = unit[191:128];
          3'd3:    live_piece = four_lanes ? unit[255:192] : 64'(unit[200:192]);
          default: live_piece = 64'(unit[267:256]);
        endcase
      end
      if (last_piece)
        live_piece_length = gap_phase ? 7'd3 : four_lanes ? 7'd12 : 7'd9;
      live_piece_start = piece_index == 3'd0;
      live_flush       = lane_flush;
    end
  end

  trace_packer u_live_packer (
    .clock        (clock),
    .reset_n      (reset_n),
    .restart      (arm),
    .wrap         (wrap),
    .piece_valid  (live_piece_valid),
    .piece_data   (live_piece),
    .piece_length (live_piece_length),
    .piece_start  (live_piece_start),
    .piece_slot   (event_mode ? 32'd0 : live_number),
    .flush        (live_flush),
    .write_enable (live_write_enable),
    .write_data   (live_write_data),
    .last_written (live_last_written)
  );

  // History drain
  logic        history_piece_valid;
  logic [63:0] history_piece;
  logic [6:0]  history_piece_length;
  logic        history_flush;
  logic        history_last_written;

  trace_history_drain u_drain (
    .clock         (clock),
    .reset_n       (reset_n),
    .start         (fire),
    .event_mode    (event_mode),
    .record_lanes  (record_lanes),
    .four_lanes    (four_lanes),
    .trigger_index (history_write_index - 10'd1),
    .slots         (history_slots),
    .busy          (drain_busy),
    .done          (drain_done),
    .read_request  (history_read_request),
    .read_index    (history_read_index),
    .read_grant    (history_read_grant),
    .read_data     (history_read_data),
    .room_unit     (32'(history_write_free) >= 32'(four_lanes ? 5 + MARGIN : 4 + MARGIN)),
    .room_record   (32'(history_write_free) >= 32'(3 + MARGIN)),
    .room_word     (32'(history_write_free) >= 32'(1 + MARGIN)),
    .last_written  (history_last_written),
    .piece_valid   (history_piece_valid),
    .piece_data    (history_piece),
    .piece_length  (history_piece_length),
    .flush         (history_flush)
  );

  trace_packer u_history_packer (
    .clock        (clock),
    .reset_n      (reset_n),
    .restart      (arm),
    .wrap         (1'b0),
    .piece_valid  (history_piece_valid),
    .piece_data   (history_piece),
    .piece_length (history_piece_length),
    .piece_start  (1'b0),
    .piece_slot   (32'd0),
    .flush        (history_flush),
    .write_enable (history_write_enable),
    .write_data   (history_write_data),
    .last_written (history_last_written)
  );

endmodule
