// Receive aligner subsystem on the core clock
module aligner
  import aligner_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic [15:0][15:0]    lane_word,
  input  logic [15:0]          lane_word_valid,
  input  logic [15:0]          lane_enable,
  input  logic [15:0]          lane_link_enable,
  input  logic [1:0]           side_clock_running,

  output logic [15:0]          lane_locked,
  output logic [15:0]          lane_block,
  output logic [15:0]          lane_sync_error,
  output logic [15:0]          lane_in_width,

  input  logic                 register_request,
  input  logic                 register_write,
  input  logic [15:0]          register_address,
  input  logic [31:0]          register_write_data,
  output logic                 register_acknowledge,
  output logic [31:0]          register_read_data,
  output logic                 register_error,

  output logic [1:0]           capture_reset_request,
  output logic                 bridge_reset_request,

  output logic                 column_strobe,
  output logic                 column_valid,
  output logic [1:0]           column_kind,
  output logic [2:0]           column_width,
  output logic [15:0]          column_lane_valid,
  output logic [15:0]          column_lane_control,
  output logic [15:0][63:0]    column_payload,
  output logic [15:0][3:0]     column_lane_status,
  output logic [9:0]           column_sequence,
  output logic [9:0]           column_metaframe,

  output logic                 trace_live_write_enable,
  output logic [71:0]          trace_live_write_data,
  input  logic [9:0]           trace_live_write_free,
  output logic                 trace_history_write_enable,
  output logic [71:0]          trace_history_write_data,
  input  logic [9:0]           trace_history_write_free
);

  // Lane receivers
  logic [15:0]                       block_valid;
  logic [15:0][LANE_ENTRY_WIDTH-1:0] block_entry;
  logic [15:0]                       marker_seen;
  logic [15:0][9:0]                  marker_sequence;
  logic [15:0][1:0]                  lane_state;
  logic [15:0][4:0]                  marker_lane;
  logic [15:0][2:0]                  marker_width;
  logic [15:0]                       event_sync_error;
  logic [15:0]                       event_lock_loss;
  logic [15:0]                       event_marker_checked;
  logic [15:0][3:0]                  event_bip_bits;
  logic [15:0]                       event_marker_error;
  logic [15:0]                       event_seed_error;

  for (genvar lane = 0; lane < 16; lane++) begin : u_lane
    lane_rx u_rx (
      .clock                (clock),
      .reset_n              (reset_n),
      .word                 (lane_word[lane]),
      .word_valid           (lane_word_valid[lane]),
      .enable               (lane_enable[lane]),
      .block_valid          (block_valid[lane]),
      .block_entry          (block_entry[lane]),
      .marker_seen          (marker_seen[lane]),
      .marker_sequence      (marker_sequence[lane]),
      .lane_state           (lane_state[lane]),
      .marker_lane          (marker_lane[lane]),
      .marker_width         (marker_width[lane]),
      .event_sync_error     (event_sync_error[lane]),
      .event_lock_loss      (event_lock_loss[lane]),
      .event_marker_checked (event_marker_checked[lane]),
      .event_bip_bits       (event_bip_bits[lane]),
      .event_marker_error   (event_marker_error[lane]),
      .event_seed_error     (event_seed_error[lane])
    );
  end

  // Lane status for the training units, not gated by the link enable
  for (genvar lane = 0; lane < 16; lane++) begin : u_status
    assign lane_locked[lane] = lane_state[lane] != LANE_DOWN;
  end

  assign lane_block      = block_valid;
  assign lane_sync_error = event_sync_error;

  // Link enable
  // A lane whose link enable is low is not ready for deskew and width control, as if it were down, while its
  // receiver runs on. Its counters and slot events are held.
  logic [15:0] link_lane_enable;

  assign link_lane_enable = lane_enable & lane_link_enable;

  // Deskew
  logic [2:0]                   slot_phase;
  logic [15:0][ENTRY_WIDTH-1:0] read_entry;
  logic [15:0]                  read_present;
  logic [15:0]                  read_joining;
  logic                         read_link_start;
  logic                         read_valid;
  logic [9:0]                   read_column;
  logic [9:0]                   read_metaframe;
  logic [15:0][1:0]             read_lane_state;
  logic [15:0]                  leave_request;
  logic [15:0]                  event_missing;
  logic                         event_skip_deleted;
  logic                         event_skip_repeated;
  logic                         event_link_down;

  deskew u_deskew (
    .clock               (clock),
    .reset_n             (reset_n),
    .lane_enable         (link_lane_enable),
    .lane_state          (lane_state),
    .block_valid         (block_valid),
    .block_entry         (block_entry),
    .marker_seen         (marker_seen),
    .marker_sequence     (marker_sequence),
    .leave_request       (leave_request),
    .slot_phase          (slot_phase),
    .read_entry          (read_entry),
    .read_present        (read_present),
    .read_joining        (read_joining),
    .read_link_start     (read_link_start),
    .read_valid          (read_valid),
    .read_column         (read_column),
    .read_metaframe      (read_metaframe),
    .read_lane_state     (read_lane_state),
    .event_missing       (event_missing),
    .event_skip_deleted  (event_skip_deleted),
    .event_skip_repeated (event_skip_repeated),
    .event_link_down     (event_link_down)
  );

  // Width control and mapping
  logic                     history_write_enable;
  logic [HISTORY_WIDTH-1:0] history_write_data;
  logic [15:0]              lane_joined;
  logic [15:0][4:0]         lane_logical;
  logic [2:0]               link_width;
  logic                     link_up;
  logic [15:0]              event_map_mismatch;
  logic                     event_width_change;
  logic                     event_column;

  // A lane is inside the link width when it is joined and mapped below the width. The lanes that the far
  // end has narrowed off stay joined as idle lanes (lane number 31), so lane_joined alone does not tell.
  for (genvar lane = 0; lane < 16; lane++) begin : g_in_width
    assign lane_in_width[lane] = lane_joined[lane] && {1'b0, lane_logical[lane]} < (6'd1 << link_width);
  end

  lane_map u_map (
    .clock                (clock),
    .reset_n              (reset_n),
    .slot_phase           (slot_phase),
    .read_entry           (read_entry),
    .read_present         (read_present),
    .read_joining         (read_joining),
    .read_link_start      (read_link_start),
    .read_valid           (read_valid),
    .read_column          (read_column),
    .read_metaframe       (read_metaframe),
    .read_lane_state      (read_lane_state),
    .confirmed_lane       (marker_lane),
    .confirmed_width      (marker_width),
    .leave_request        (leave_request),
    .column_strobe        (column_strobe),
    .column_valid         (column_valid),
    .column_kind          (column_kind),
    .column_width         (column_width),
    .column_lane_valid    (column_lane_valid),
    .column_lane_control  (column_lane_control),
    .column_payload       (column_payload),
    .column_lane_status   (column_lane_status),
    .column_sequence      (column_sequence),
    .column_metaframe     (column_metaframe),
    .history_write_enable (history_write_enable),
    .history_write_data   (history_write_data),
    .lane_joined          (lane_joined),
    .lane_logical         (lane_logical),
    .link_width           (link_width),
    .link_up              (link_up),
    .event_map_mismatch   (event_map_mismatch),
    .event_width_change   (event_width_change),
    .event_column         (event_column)
  );

  // Lane events of the linked lanes
  logic [15:0] linked_sync_error;
  logic [15:0] linked_lock_loss;
  logic [15:0] linked_marker_checked;
  logic [15:0] linked_marker_error;
  logic [15:0] linked_seed_error;
  logic [15:0] linked_map_mismatch;
  logic [15:0] linked_missing;

  assign linked_sync_error     = event_sync_error & lane_link_enable;
  assign linked_lock_loss      = event_lock_loss & lane_link_enable;
  assign linked_marker_checked = event_marker_checked & lane_link_enable;
  assign linked_marker_error   = event_marker_error & lane_link_enable;
  assign linked_seed_error     = event_seed_error & lane_link_enable;
  assign linked_map_mismatch   = event_map_mismatch & lane_link_enable;
  assign linked_missing        = event_missing & lane_link_enable;

  // Slot events
  // The window closes at the copy phase of the slot, so a map mismatch lands in the slot of its marker.
  logic [15:0][8:0] slot_event;

  slot_events u_slot_events (
    .clock                (clock),
    .reset_n              (reset_n),
    .window_end           (slot_phase == 3'd4),
    .event_sync_error     (linked_sync_error),
    .event_lock_loss      (linked_lock_loss),
    .event_marker_checked (linked_marker_checked),
    .event_bip_bits       (event_bip_bits),
    .event_marker_error   (linked_marker_error),
    .event_seed_error     (linked_seed_error),
    .event_map_mismatch   (linked_map_mismatch),
    .slot_event           (slot_event)
  );

  // History
  logic [SLOT_WIDTH-1:0] slot_data;
  logic                  history_freeze;
  logic                  control_freeze;
  logic                  trace_freeze;
  logic [9:0]            history_write_index;
  logic [9:0]            history_read_index;
  logic [9:0]            register_read_index;
  logic [9:0]            drain_read_index;
  logic                  drain_read_request;
  logic                  drain_read_grant;
  logic                  register_hold;
  logic [SLOT_WIDTH-1:0] history_read_data;

  assign slot_data      = {slot_event, history_write_data};
  assign history_freeze = control_freeze || trace_freeze;

  // A HISTORY_WORD read takes the read port from the drain until it is answered.
  assign history_read_index = register_hold || !drain_read_request ? register_read_index : drain_read_index;
  assign drain_read_grant   = drain_read_request && !register_hold;

  history #(
    .WIDTH (SLOT_WIDTH)
  ) u_history (
    .clock        (clock),
    .reset_n      (reset_n),
    .write_enable (history_write_enable),
    .write_data   (slot_data),
    .freeze       (history_freeze),
    .write_index  (history_write_index),
    .read_index   (history_read_index),
    .read_data    (history_read_data)
  );

  // Register window
  // The trace answers 0x0040 to 0x005F and the register block the rest. Requests to the register
  // block are held back two cycles, so that a HISTORY_WORD read finds the read port switched to
  // HISTORY_INDEX and the slot on the read data.
  logic        trace_window;
  logic        trace_request;
  logic [1:0]  regs_request_delay;
  logic        history_word_read;
  logic        regs_acknowledge, trace_acknowledge;
  logic [31:0] regs_read_data, trace_read_data;
  logic        regs_error, trace_error;
  logic        trace_history_unfreeze;

  assign trace_window      = register_address[15:5] == 11'h002;
  assign trace_request     = register_request && trace_window;
  assign history_word_read = register_request && !register_write && register_address[15:6] == 10'h010;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      regs_request_delay <= '0;
      register_hold      <= 1'b0;
    end else begin
      regs_request_delay <= {regs_request_delay[0], register_request && !trace_window};
      if (history_word_read)
        register_hold <= 1'b1;
      else if (regs_acknowledge)
        register_hold <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
    end else begin
      register_acknowledge <= regs_acknowledge || trace_acknowledge;
      if (regs_acknowledge) begin
        register_read_data <= regs_read_data;
        register_error     <= regs_error;
      end else if (trace_acknowledge) begin
        register_read_data <= trace_read_data;
        register_error     <= trace_error;
      end
    end
  end

  // Registers and counters
  aligner_regs u_regs (
    .clock                 (clock),
    .reset_n               (reset_n),
    .register_request      (regs_request_delay[1]),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_acknowledge  (regs_acknowledge),
    .register_read_data    (regs_read_data),
    .register_error        (regs_error),
    .lane_state            (lane_state),
    .lane_joined           (lane_joined),
    .lane_logical          (lane_logical),
    .lane_confirmed_width  (marker_width),
    .event_sync_error      (linked_sync_error),
    .event_lock_loss       (linked_lock_loss),
    .event_marker_checked  (linked_marker_checked),
    .event_marker_error    (linked_marker_error),
    .event_seed_error      (linked_seed_error),
    .event_map_mismatch    (linked_map_mismatch),
    .event_missing         (linked_missing),
    .event_bip_bits        (event_bip_bits),
    .link_width            (link_width),
    .link_up               (link_up),
    .side_clock_running    (side_clock_running),
    .event_column          (event_column),
    .event_skip_deleted    (event_skip_deleted),
    .event_skip_repeated   (event_skip_repeated),
    .event_width_change    (event_width_change),
    .event_link_down       (event_link_down),
    .history_read_index    (register_read_index),
    .history_read_data     (history_read_data),
    .history_write_index   (history_write_index),
    .history_freeze        (control_freeze),
    .history_unfreeze      (trace_history_unfreeze),
    .bridge_reset_request  (bridge_reset_request),
    .capture_reset_request (capture_reset_request)
  );

  // Trace capture
  trace_capture u_trace (
    .clock                (clock),
    .reset_n              (reset_n),
    .slot_strobe          (history_write_enable),
    .slot_data            (slot_data),
    .history_write_index  (history_write_index),
    .history_frozen       (history_freeze),
    .history_freeze       (trace_freeze),
    .history_unfreeze     (trace_history_unfreeze),
    .history_read_request (drain_read_request),
    .history_read_index   (drain_read_index),
    .history_read_grant   (drain_read_grant),
    .history_read_data    (history_read_data),
    .register_request     (trace_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (trace_acknowledge),
    .register_read_data   (trace_read_data),
    .register_error       (trace_error),
    .live_write_enable    (trace_live_write_enable),
    .live_write_data      (trace_live_write_data),
    .live_write_free      (trace_live_write_free),
    .history_write_enable (trace_history_write_enable),
    .history_write_data   (trace_history_write_data),
    .history_write_free   (trace_history_write_free)
  );

endmodule
