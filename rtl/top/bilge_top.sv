// Receive aligner prototype, FPGA top level
module bilge_top #(
  parameter int TRAIN_STEP_RESET = 1,
  parameter int TRAIN_WINDOW_RESET = 1024,
  parameter int TRAIN_LOCK_LIMIT = 768
) (
  input  logic        osc_clock,
  input  logic        reset_n,

  input  logic        left_clock,
  input  logic [7:0]  left_lane,
  input  logic        right_clock,
  input  logic [7:0]  right_lane,

  input  logic        usb_clock,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        sdram_clock,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic core_clock;
  logic core_base_reset_n;
  logic sdram_base_reset_n;
  logic bridge_base_reset_n;
  logic core_reset_n;
  logic sdram_domain_clock;
  // The SDRAM controller takes its reset through two flops of its own, while the FIFOs use it directly.
  /* verilator lint_off SYNCASYNCNET */
  logic sdram_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic bridge_reset_n;
  logic bridge_quiet;
  logic core_reset_request;
  logic sdram_reset_request;
  logic bridge_reset_request;

  // clocks and resets
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_locked;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_reset u_clock_reset (
    .osc_clock            (osc_clock),
    .reset_pin_n          (reset_n),
    .usb_clock            (usb_clock),
    .core_reset_request   (core_reset_request),
    .sdram_reset_request  (sdram_reset_request),
    .bridge_reset_request (bridge_reset_request),
    .core_clock           (core_clock),
    .sdram_clock          (sdram_domain_clock),
    .sdram_clock_pin      (sdram_clock),
    .core_base_reset_n    (core_base_reset_n),
    .sdram_base_reset_n   (sdram_base_reset_n),
    .bridge_base_reset_n  (bridge_base_reset_n),
    .core_reset_n         (core_reset_n),
    .sdram_reset_n        (sdram_reset_n),
    .bridge_reset_n       (bridge_reset_n),
    .bridge_quiet         (bridge_quiet),
    .pll_locked           (pll_locked)
  );

  // lane capture
  logic [1:0]       capture_reset_request;
  logic [1:0]       side_up;
  logic [1:0]       side_clock_running;
  logic [1:0]       side_word_valid;
  logic [7:0][15:0] left_word;
  logic [7:0][15:0] right_word;
  logic [1:0][7:0]  delay_load_n;
  logic [1:0][7:0]  delay_move;
  logic [1:0][7:0]  delay_direction;

  capture_side u_left (
    .forwarded_clock       (left_clock),
    .lane_data             (left_lane),
    .delay_load_n          (delay_load_n[0]),
    .delay_move            (delay_move[0]),
    .delay_direction       (delay_direction[0]),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .capture_reset_request (capture_reset_request[0]),
    .side_word             (left_word),
    .side_word_valid       (side_word_valid[0]),
    .side_up               (side_up[0]),
    .side_clock_running    (side_clock_running[0])
  );

  capture_side u_right (
    .forwarded_clock       (right_clock),
    .lane_data             (right_lane),
    .delay_load_n          (delay_load_n[1]),
    .delay_move            (delay_move[1]),
    .delay_direction       (delay_direction[1]),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .capture_reset_request (capture_reset_request[1]),
    .side_word             (right_word),
    .side_word_valid       (side_word_valid[1]),
    .side_up               (side_up[1]),
    .side_clock_running    (side_clock_running[1])
  );

  // physical lanes 0 to 7 on the left, 8 to 15 on the right
  logic [15:0][15:0] lane_word;
  logic [15:0]       lane_word_valid;
  logic [15:0]       lane_enable;

  assign lane_word = {right_word, left_word};
  assign lane_word_valid = {{8{side_word_valid[1]}}, {8{side_word_valid[0]}}};
  assign lane_enable = {{8{side_up[1]}}, {8{side_up[0]}}};

  // core register bus
  // The training page 0x0800 to 0x08FF sits outside the aligner on the board reset, and the aligner answers
  // every other core address. The page sees every request and answers only its own. Only one access is in
  // flight, so the two answers never meet.
  logic        core_register_request;
  logic        core_register_write;
  logic [15:0] core_register_address;
  logic [31:0] core_register_write_data;
  logic        core_register_acknowledge;
  logic [31:0] core_register_read_data;
  logic        core_register_error;
  logic        core_register_refused;

  logic        training_page;
  logic        aligner_register_request;
  logic        aligner_register_acknowledge;
  logic [31:0] aligner_register_read_data;
  logic        aligner_register_error;
  logic        training_register_acknowledge;
  logic [31:0] training_register_read_data;
  logic        training_register_error;
  logic        training_register_refused;

  assign training_page            = core_register_address[15:8] == 8'h08;
  assign aligner_register_request = core_register_request && !training_page;

  assign core_register_acknowledge = aligner_register_acknowledge || training_register_acknowledge;
  assign core_register_read_data   = training_register_acknowledge ? training_register_read_data
                                                                   : aligner_register_read_data;
  assign core_register_error       = training_register_acknowledge ? training_register_error
                                                                   : aligner_register_error;
  assign core_register_refused     = training_register_acknowledge && training_register_refused;

  // lane status for training
  logic [15:0] lane_link_enable;
  logic [15:0] lane_locked;
  logic [15:0] lane_block;
  logic [15:0] lane_sync_error;
  logic [15:0] lane_in_width;

  // aligner

  // The column output has no consumer until trace capture is built. The top-level testbench watches it here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                column_strobe;
  logic                column_valid;
  logic [1:0]          column_kind;
  logic [2:0]          column_width;
  logic [15:0]         column_lane_valid;
  logic [15:0]         column_lane_control;
  logic [15:0][63:0]   column_payload;
  logic [15:0][3:0]    column_lane_status;
  logic [9:0]          column_sequence;
  logic [9:0]          column_metaframe;
  /* verilator lint_on UNUSEDSIGNAL */

  // Trace words into the SDRAM domain
  logic                trace_live_write_enable;
  logic [71:0]         trace_live_write_data;
  logic                trace_history_write_enable;
  logic [71:0]         trace_history_write_data;
  logic [9:0]          trace_live_write_free;
  logic [9:0]          trace_history_write_free;

  aligner u_aligner (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .lane_word             (lane_word),
    .lane_word_valid       (lane_word_valid),
    .lane_enable           (lane_enable),
    .lane_link_enable      (lane_link_enable),
    .lane_locked           (lane_locked),
    .lane_block            (lane_block),
    .lane_sync_error       (lane_sync_error),
    .lane_in_width         (lane_in_width),
    .register_request      (aligner_register_request),
    .register_write        (core_register_write),
    .register_address      (core_register_address),
    .register_write_data   (core_register_write_data),
    .register_acknowledge  (aligner_register_acknowledge),
    .register_read_data    (aligner_register_read_data),
    .register_error        (aligner_register_error),
    .column_strobe         (column_strobe),
    .column_valid          (column_valid),
    .column_kind           (column_kind),
    .column_width          (column_width),
    .column_lane_valid     (column_lane_valid),
    .column_lane_control   (column_lane_control),
    .column_payload        (column_payload),
    .column_lane_status    (column_lane_status),
    .column_sequence       (column_sequence),
    .column_metaframe      (column_metaframe),
    .side_clock_running    (side_clock_running),
    .capture_reset_request (capture_reset_request),
    .bridge_reset_request  (bridge_reset_request),
    .trace_live_write_enable    (trace_live_write_enable),
    .trace_live_write_data      (trace_live_write_data),
    .trace_live_write_free      (trace_live_write_free),
    .trace_history_write_enable (trace_history_write_enable),
    .trace_history_write_data   (trace_history_write_data),
    .trace_history_write_free   (trace_history_write_free)
  );

  // eye training, one unit per side
  logic [1:0][1:0]  train_state;
  logic [1:0]       train_partial;
  logic [1:0]       train_abandoned;
  logic [1:0][6:0]  sweep_tap;
  logic [1:0][7:0]  sweep_count;
  logic [15:0][6:0] lane_tap;
  logic [15:0][6:0] lane_run_start;
  logic [15:0][7:0] lane_run_width;
  logic [15:0]      lane_truncated;
  logic [15:0]      lane_partial;
  logic [15:0]      lane_failed;
  logic [15:0]      lane_hand_written;
  logic [15:0]      link_ready;
  logic [6:0]       train_step;
  logic [15:0]      train_window;
  logic [1:0]       retrain;
  logic [1:0]       tap_write;
  logic [2:0]       tap_write_lane;
  logic [6:0]       tap_write_value;
  logic [1:0]       eye_read;
  logic [2:0]       eye_read_lane;
  logic [1:0]       eye_read_word;
  logic [1:0][31:0] eye_read_data;

  eye_training #(
    .LOCK_LIMIT (TRAIN_LOCK_LIMIT)
  ) u_left_training (
    .clock               (core_clock),
    .reset_n             (core_base_reset_n),
    .core_ready          (core_reset_n),
    .side_up             (side_up[0]),
    .side_clock_running  (side_clock_running[0]),
    .other_clock_running (side_clock_running[1]),
    .lane_locked         (lane_locked[7:0]),
    .lane_block          (lane_block[7:0]),
    .lane_sync_error     (lane_sync_error[7:0]),
    .step                (train_step),
    .window              (train_window),
    .retrain             (retrain[0]),
    .tap_write           (tap_write[0]),
    .tap_write_lane      (tap_write_lane),
    .tap_write_value     (tap_write_value),
    .delay_load_n        (delay_load_n[0]),
    .delay_move          (delay_move[0]),
    .delay_direction     (delay_direction[0]),
    .state               (train_state[0]),
    .partial             (train_partial[0]),
    .abandoned           (train_abandoned[0]),
    .sweep_tap           (sweep_tap[0]),
    .sweep_count         (sweep_count[0]),
    .lane_tap            (lane_tap[7:0]),
    .lane_run_start      (lane_run_start[7:0]),
    .lane_run_width      (lane_run_width[7:0]),
    .lane_truncated      (lane_truncated[7:0]),
    .lane_partial        (lane_partial[7:0]),
    .lane_failed         (lane_failed[7:0]),
    .lane_hand_written   (lane_hand_written[7:0]),
    .link_ready          (link_ready[7:0]),
    .eye_read            (eye_read[0]),
    .eye_read_lane       (eye_read_lane),
    .eye_read_word       (eye_read_word),
    .eye_read_data       (eye_read_data[0])
  );

  eye_training #(
    .LOCK_LIMIT (TRAIN_LOCK_LIMIT)
  ) u_right_training (
    .clock               (core_clock),
    .reset_n             (core_base_reset_n),
    .core_ready          (core_reset_n),
    .side_up             (side_up[1]),
    .side_clock_running  (side_clock_running[1]),
    .other_clock_running (side_clock_running[0]),
    .lane_locked         (lane_locked[15:8]),
    .lane_block          (lane_block[15:8]),
    .lane_sync_error     (lane_sync_error[15:8]),
    .step                (train_step),
    .window              (train_window),
    .retrain             (retrain[1]),
    .tap_write           (tap_write[1]),
    .tap_write_lane      (tap_write_lane),
    .tap_write_value     (tap_write_value),
    .delay_load_n        (delay_load_n[1]),
    .delay_move          (delay_move[1]),
    .delay_direction     (delay_direction[1]),
    .state               (train_state[1]),
    .partial             (train_partial[1]),
    .abandoned           (train_abandoned[1]),
    .sweep_tap           (sweep_tap[1]),
    .sweep_count         (sweep_count[1]),
    .lane_tap            (lane_tap[15:8]),
    .lane_run_start      (lane_run_start[15:8]),
    .lane_run_width      (lane_run_width[15:8]),
    .lane_truncated      (lane_truncated[15:8]),
    .lane_partial        (lane_partial[15:8]),
    .lane_failed         (lane_failed[15:8]),
    .lane_hand_written   (lane_hand_written[15:8]),
    .link_ready          (link_ready[15:8]),
    .eye_read            (eye_read[1]),
    .eye_read_lane       (eye_read_lane),
    .eye_read_word       (eye_read_word),
    .eye_read_data       (eye_read_data[1])
  );

  training_registers #(
    .STEP_RESET   (TRAIN_STEP_RESET),
    .WINDOW_RESET (TRAIN_WINDOW_RESET)
  ) u_training_registers (
    .clock                (core_clock),
    .reset_n              (core_base_reset_n),
    .core_ready           (core_reset_n),
    .register_request     (core_register_request),
    .register_write       (core_register_write),
    .register_address     (core_register_address),
    .register_write_data  (core_register_write_data),
    .register_acknowledge (training_register_acknowledge),
    .register_read_data   (training_register_read_data),
    .register_error       (training_register_error),
    .register_refused     (training_register_refused),
    .side_up              (side_up),
    .side_clock_running   (side_clock_running),
    .lane_in_width        (lane_in_width),
    .train_state          (train_state),
    .train_partial        (train_partial),
    .train_abandoned      (train_abandoned),
    .sweep_tap            (sweep_tap),
    .sweep_count          (sweep_count),
    .lane_tap             (lane_tap),
    .lane_run_start       (lane_run_start),
    .lane_run_width       (lane_run_width),
    .lane_truncated       (lane_truncated),
    .lane_partial         (lane_partial),
    .lane_failed          (lane_failed),
    .lane_hand_written    (lane_hand_written),
    .link_ready           (link_ready),
    .lane_locked          (lane_locked),
    .lane_block           (lane_block),
    .lane_sync_error      (lane_sync_error),
    .train_step           (train_step),
    .train_window         (train_window),
    .retrain              (retrain),
    .tap_write            (tap_write),
    .tap_write_lane       (tap_write_lane),
    .tap_write_value      (tap_write_value),
    .eye_read             (eye_read),
    .eye_read_lane        (eye_read_lane),
    .eye_read_word        (eye_read_word),
    .eye_read_data        (eye_read_data),
    .lane_link_enable     (lane_link_enable)
  );

  // USB FIFO bridge
  logic        sdram_register_request;
  logic        sdram_register_write;
  logic [15:0] sdram_register_address;
  logic [31:0] sdram_register_write_data;
  logic        sdram_register_acknowledge;
  logic [31:0] sdram_register_read_data;
  logic        sdram_register_error;

  // Block read requests and the readout FIFO
  logic        readout_start;
  logic [23:0] readout_address;
  logic [16:0] readout_count;
  logic        readout_read_enable;
  logic [35:0] readout_read_data;
  logic        readout_read_valid;

  usb_register_bridge u_bridge (
    .usb_clock                 (usb_clock),
    .bridge_reset_n            (bridge_reset_n),
    .bridge_base_reset_n       (bridge_base_reset_n),
    .bridge_quiet              (bridge_quiet),
    .usb_data                  (usb_data),
    .usb_rxf_n                 (usb_rxf_n),
    .usb_txe_n                 (usb_txe_n),
    .usb_rd_n                  (usb_rd_n),
    .usb_wr_n                  (usb_wr_n),
    .usb_oe_n                  (usb_oe_n),
    .usb_siwu_n                (usb_siwu_n),
    .core_clock                (core_clock),
    .core_reset_n              (core_reset_n),
    .core_register_request     (core_register_request),
    .core_register_write       (core_register_write),
    .core_register_address     (core_register_address),
    .core_register_write_data  (core_register_write_data),
    .core_register_acknowledge (core_register_acknowledge),
    .core_register_read_data   (core_register_read_data),
    .core_register_error       (core_register_error),
    .core_register_refused     (core_register_refused),
    .sdram_clock               (sdram_domain_clock),
    .sdram_reset_n             (sdram_reset_n),
    .sdram_register_request    (sdram_register_request),
    .sdram_register_write      (sdram_register_write),
    .sdram_register_address    (sdram_register_address),
    .sdram_register_write_data (sdram_register_write_data),
    .sdram_register_acknowledge(sdram_register_acknowledge),
    .sdram_register_read_data  (sdram_register_read_data),
    .sdram_register_error      (sdram_register_error),
    .readout_start             (readout_start),
    .readout_address           (readout_address),
    .readout_count             (readout_count),
    .readout_read_enable       (readout_read_enable),
    .readout_read_data         (readout_read_data),
    .readout_read_valid        (readout_read_valid),
    .core_reset_request        (core_reset_request),
    .sdram_reset_request       (sdram_reset_request)
  );

  // trace FIFOs
  // The SDRAM controller decides its bursts, DQM and WRITE from the trace FIFOs' read side, and trace
  // capture its drops from their room, so neither side of them may change between its own clock edges
  // when the other domain is reset.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  readout_read_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        live_read_enable;
  logic [71:0] live_read_data;
  logic        live_read_valid;
  logic [9:0]  live_read_count;
  logic        history_read_enable;
  logic [71:0] history_read_data;
  logic        history_read_valid;
  logic [9:0]  history_read_count;
  logic        readout_write_enable;
  logic [35:0] readout_write_data;
  logic [9:0]  readout_write_free;

  async_fifo #(
    .WIDTH           (72),
    .DEPTH_LOG2      (9),
    .SEPARATE_RESETS (1'b1)
  ) u_live_fifo (
    .write_clock        (core_clock),
    .write_base_reset_n (core_base_reset_n),
    .write_reset_n      (core_reset_n),
    .write_enable       (trace_live_write_enable),
    .write_data         (trace_live_write_data),
    .write_free         (trace_live_write_free),
    .read_clock         (sdram_domain_clock),
    .read_base_reset_n  (sdram_base_reset_n),
    .read_reset_n       (sdram_reset_n),
    .read_enable        (live_read_enable),
    .read_data          (live_read_data),
    .read_valid         (live_read_valid),
    .read_count         (live_read_count)
  );

  async_fifo #(
    .WIDTH           (72),
    .DEPTH_LOG2      (9),
    .SEPARATE_RESETS (1'b1)
  ) u_history_fifo (
    .write_clock        (core_clock),
    .write_base_reset_n (core_base_reset_n),
    .write_reset_n      (core_reset_n),
    .write_enable       (trace_history_write_enable),
    .write_data         (trace_history_write_data),
    .write_free         (trace_history_write_free),
    .read_clock         (sdram_domain_clock),
    .read_base_reset_n  (sdram_base_reset_n),
    .read_reset_n       (sdram_reset_n),
    .read_enable        (history_read_enable),
    .read_data          (history_read_data),
    .read_valid         (history_read_valid),
    .read_count         (history_read_count)
  );

  async_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (9)
  ) u_readout_fifo (
    .write_clock        (sdram_domain_clock),
    .write_base_reset_n (sdram_base_reset_n),
    .write_reset_n      (sdram_reset_n),
    .write_enable       (readout_write_enable),
    .write_data         (readout_write_data),
    .write_free         (readout_write_free),
    .read_clock         (usb_clock),
    .read_base_reset_n  (bridge_base_reset_n),
    .read_reset_n       (bridge_reset_n),
    .read_enable        (readout_read_enable),
    .read_data          (readout_read_data),
    .read_valid         (readout_read_valid),
    .read_count         (readout_read_count)
  );

  // SDRAM controller
  sdram_controller u_sdram_controller (
    .clock                (sdram_domain_clock),
    .reset_n              (sdram_reset_n),
    .register_request     (sdram_register_request),
    .register_write       (sdram_register_write),
    .register_address     (sdram_register_address),
    .register_write_data  (sdram_register_write_data),
    .register_acknowledge (sdram_register_acknowledge),
    .register_read_data   (sdram_register_read_data),
    .register_error       (sdram_register_error),
    .live_read_enable     (live_read_enable),
    .live_read_data       (live_read_data),
    .live_read_valid      (live_read_valid),
    .live_read_count      (live_read_count),
    .history_read_enable  (history_read_enable),
    .history_read_data    (history_read_data),
    .history_read_valid   (history_read_valid),
    .history_read_count   (history_read_count),
    .readout_start        (readout_start),
    .readout_address      (readout_address),
    .readout_count        (readout_count),
    .readout_write_enable (readout_write_enable),
    .readout_write_data   (readout_write_data),
    .readout_write_free   (readout_write_free),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_address        (sdram_address),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq             (sdram_dq)
  );

endmodule
