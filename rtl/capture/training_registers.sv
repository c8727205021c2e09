// Training register page of both sides (0x0800 to 0x08FF), the power-up link hold and the lane link enables.
// The page sits on the board reset, so its settings and the hold survive core and capture resets. A request is
// decoded one cycle after it arrives, and a retrain or tap write goes to the training unit in that cycle, checked
// against the unit's state of the same cycle. A tap write is answered once the unit has stepped the lane there,
// and an eye map word once the unit's read port has walked its 32 taps.
module training_registers #(
  parameter int STEP_RESET = 1,
  parameter int WINDOW_RESET = 1024
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             core_ready,

  input  logic             register_request,
  input  logic             register_write,
  input  logic [15:0]      register_address,
  input  logic [31:0]      register_write_data,
  output logic             register_acknowledge,
  output logic [31:0]      register_read_data,
  output logic             register_error,
  output logic             register_refused,

  input  logic [1:0]       side_up,
  input  logic [1:0]       side_clock_running,
  input  logic [15:0]      lane_in_width,

  input  logic [1:0][1:0]  train_state,
  input  logic [1:0]       train_partial,
  input  logic [1:0]       train_abandoned,
  input  logic [1:0][6:0]  sweep_tap,
  input  logic [1:0][7:0]  sweep_count,
  input  logic [15:0][6:0] lane_tap,
  input  logic [15:0][6:0] lane_run_start,
  input  logic [15:0][7:0] lane_run_width,
  input  logic [15:0]      lane_truncated,
  input  logic [15:0]      lane_partial,
  input  logic [15:0]      lane_failed,
  input  logic [15:0]      lane_hand_written,
  input  logic [15:0]      link_ready,
  input  logic [15:0]      lane_locked,
  input  logic [15:0]      lane_block,
  input  logic [15:0]      lane_sync_error,

  output logic [6:0]       train_step,
  output logic [15:0]      train_window,
  output logic [1:0]       retrain,
  output logic [1:0]       tap_write,
  output logic [2:0]       tap_write_lane,
  output logic [6:0]       tap_write_value,
  output logic [1:0]       eye_read,
  output logic [2:0]       eye_read_lane,
  output logic [1:0]       eye_read_word,
  input  logic [1:0][31:0] eye_read_data,

  output logic [15:0]      lane_link_enable
);

  localparam logic [1:0] STATE_UNTRAINED = 2'd0;
  localparam logic [1:0] STATE_SWEEPING  = 2'd1;
  localparam logic [1:0] STATE_MOVING    = 2'd2;
  localparam logic [1:0] STATE_TRAINED   = 2'd3;

  localparam logic [7:0] TRAIN_CONTROL_ADDRESS      = 8'h00;
  localparam logic [7:0] TRAIN_CONFIG_ADDRESS       = 8'h01;
  localparam logic [7:0] TRAIN_STATUS_LEFT_ADDRESS  = 8'h02;
  localparam logic [7:0] TRAIN_STATUS_RIGHT_ADDRESS = 8'h03;
  localparam logic [7:0] TAP_WRITE_ADDRESS          = 8'h04;

  // The unit's eye map word is complete 32 edges after the read starts.
  localparam int EYE_READ_CYCLES = 32;

  localparam int WATCH_CYCLES = 64;

  // core domain status
  // A core reset clears the side controllers at any point of a cycle, so a stopped clock is taken from the
  // second sample and only while the core reset, which clears its first flop at once, has not been seen, as in
  // the training unit.
  logic            core_release;
  logic            core_up;
  logic [1:0][1:0] clock_stage;
  logic [6:0]      watch_count;
  logic            watched;
  logic            power_up_hold;

  always_ff @(posedge clock or negedge core_ready) begin
    if (!core_ready)
      core_release <= 1'b0;
    else
      core_release <= 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_up       <= 1'b0;
      clock_stage   <= '0;
      watch_count   <= '0;
    end else begin
      core_up       <= core_release;
      clock_stage   <= {clock_stage[0], side_clock_running};
      if (!core_up)
        watch_count <= '0;
      else if (watch_count != 7'(WATCH_CYCLES))
        watch_count <= watch_count + 7'd1;
    end
  end

  assign watched = core_up && watch_count == 7'(WATCH_CYCLES);

  // request pipeline
  // Every core request is staged here, and the page answers only its own, so the held address reaches no
  // flop but the stage.
  typedef enum logic [1:0] {
    READY,
    DECODE,
    TAP_WAIT,
    EYE_WAIT
  } page_t;

  page_t       page;
  logic        stage_page;
  logic        stage_write;
  logic [7:0]  stage_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] stage_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        waiting_side;
  logic [5:0]  wait_count;

  always_ff @(posedge clock) begin
    if (register_request && page == READY) begin
      stage_page    <= register_address[15:8] == 8'h08;
      stage_write   <= register_write;
      stage_address <= register_address[7:0];
      stage_data    <= register_write_data;
    end
  end

  // decode
  logic        is_control, is_config, is_status, is_tap_write, is_lane, is_eye;
  logic [1:0]  side_busy;
  logic [1:0]  side_in_link;
  logic [1:0]  retrain_refused;
  logic        retrain_sides_refused;
  logic        tap_side;
  logic        tap_refused;
  logic        decode_error;
  logic        decode_refused;

  assign is_control   = stage_address == TRAIN_CONTROL_ADDRESS;
  assign is_config    = stage_address == TRAIN_CONFIG_ADDRESS;
  assign is_status    = stage_address == TRAIN_STATUS_LEFT_ADDRESS || stage_address == TRAIN_STATUS_RIGHT_ADDRESS;
  assign is_tap_write = stage_address == TAP_WRITE_ADDRESS;
  assign is_lane      = stage_address[7:4] == 4'h1;
  assign is_eye       = stage_address[7:6] == 2'b10;

  assign decode_error = stage_write ? !(is_control || is_config || is_tap_write)
                                    : !(is_config || is_status || is_lane || is_eye);

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign side_busy[side]       = train_state[side] == STATE_SWEEPING || train_state[side] == STATE_MOVING;
    assign side_in_link[side]    = |lane_in_width[8 * side +: 8];
    assign retrain_refused[side] = stage_data[side] && (side_busy[side] || side_in_link[side] || !side_up[side]);
  end

  assign retrain_sides_refused = |retrain_refused;
  assign tap_side              = stage_data[3];
  assign tap_refused           = side_busy[tap_side] || side_in_link[tap_side];
  assign decode_refused        = stage_write && (is_control && retrain_sides_refused || is_tap_write && tap_refused);

  // Requests to the training units act in the decode cycle, on the state they are checked against.
  logic decoding;

  assign decoding        = page == DECODE && stage_page && !decode_error && !decode_refused;
  assign retrain         = decoding && stage_write && is_control ? stage_data[1:0] : 2'b00;
  assign tap_write[0]    = decoding && stage_write && is_tap_write && !tap_side;
  assign tap_write[1]    = decoding && stage_write && is_tap_write && tap_side;
  assign tap_write_lane  = stage_data[2:0];
  assign tap_write_value = stage_data[14:8];
  assign eye_read[0]     = decoding && !stage_write && is_eye && !stage_address[5];
  assign eye_read[1]     = decoding && !stage_write && is_eye && stage_address[5];
  assign eye_read_lane   = stage_address[4:2];
  assign eye_read_word   = stage_address[1:0];

  // read values
  logic [31:0] status_value;
  logic [31:0] lane_value;
  logic [31:0] read_value;
  logic        status_side;
  logic [3:0]  lane;

  assign status_side = stage_address[0];
  assign lane        = stage_address[3:0];

  assign status_value = {sweep_count[status_side], 1'b0, sweep_tap[status_side],
                         lane_failed[8 * status_side +: 8], 1'b0, power_up_hold, train_abandoned[status_side],
                         train_partial[status_side], 2'b00, train_state[status_side]};

  assign lane_value = {4'd0, lane_hand_written[lane], lane_failed[lane], lane_partial[lane], lane_truncated[lane],
                       lane_run_width[lane], 1'b0, lane_run_start[lane], 1'b0, lane_tap[lane]};

  always_comb begin
    if (is_config)
      read_value = {train_window, 9'd0, train_step};
    else if (is_status)
      read_value = status_value;
    else
      read_value = lane_value;
  end

  // page state and answer
  // A core reset drops the access in progress, since the bridge has already answered it. The unit still ends
  // a tap write that it has started.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      page                 <= READY;
      waiting_side         <= 1'b0;
      wait_count           <= '0;
      train_step           <= 7'(STEP_RESET);
      train_window         <= 16'(WINDOW_RESET);
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
      register_refused     <= 1'b0;
    end else begin
      register_acknowledge <= 1'b0;
      wait_count           <= wait_count + 6'd1;

      case (page)
        READY:
          if (register_request)
            page <= DECODE;

        DECODE: begin
          waiting_side <= is_eye ? stage_address[5] : tap_side;
          wait_count   <= '0;
          if (!stage_page) begin
            page <= READY;
          end else if (decoding && stage_write && is_tap_write) begin
            page <= TAP_WAIT;
          end else if (decoding && is_eye) begin
            page <= EYE_WAIT;
          end else begin
            page                 <= READY;
            register_acknowledge <= 1'b1;
            register_read_data   <= decode_error || decode_refused || stage_write ? '0 : read_value;
            register_error       <= decode_error;
            register_refused     <= decode_refused;
          end
          if (decoding && stage_write && is_config) begin
            train_step   <= stage_data[6:0];
            train_window <= stage_data[31:16];
          end
        end

        TAP_WAIT:
          if (train_state[waiting_side] != STATE_MOVING) begin
            page                 <= READY;
            register_acknowledge <= 1'b1;
            register_read_data   <= '0;
            register_error       <= 1'b0;
            register_refused     <= 1'b0;
          end

        default:
          if (wait_count == 6'(EYE_READ_CYCLES)) begin
            page                 <= READY;
            register_acknowledge <= 1'b1;
            register_read_data   <= eye_read_data[waiting_side];
            register_error       <= 1'b0;
            register_refused     <= 1'b0;
          end
      endcase

      if (!core_up)
        page <= READY;
    end
  end

  // power-up hold and link enables
  // The hold ends once, when one side has ended its power-up sweep and the other has ended its own or, with its
  // clock stopped, has not started one. That side then trains and joins later without holding the link back.
  logic [1:0] ended;
  logic [1:0] finished;

  for (genvar side = 0; side < 2; side++) begin : g_finished
    assign ended[side]    = train_state[side] == STATE_TRAINED
                            || train_state[side] == STATE_UNTRAINED && train_abandoned[side];
    assign finished[side] = ended[side] || train_state[side] == STATE_UNTRAINED && !clock_stage[1][side];
  end

  // A lane joins the link only after SETTLE_BLOCKS clean blocks in a row on its new tap. The last tap move of a
  // sweep or a tap write can slip the lane's bits, and the relock that follows belongs to training, not to the
  // traffic that the lane counters measure. Once settled, a lane stays enabled through clock stops and resets
  // until the unit takes its link_ready away for the next sweep or tap move.
  localparam int SETTLE_BLOCKS = 64;

  logic [15:0]      settle_locked;
  logic [15:0]      settle_block;
  logic [15:0]      settle_error;
  logic [15:0]      settled;
  logic [15:0][6:0] settle_count;

  always_ff @(posedge clock) begin
    settle_locked <= lane_locked;
    settle_block  <= lane_block;
    settle_error  <= lane_sync_error;
  end

  for (genvar settle_lane = 0; settle_lane < 16; settle_lane++) begin : g_settle
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        settled[settle_lane]      <= 1'b0;
        settle_count[settle_lane] <= '0;
      end else if (!link_ready[settle_lane]) begin
        settled[settle_lane]      <= 1'b0;
        settle_count[settle_lane] <= '0;
      end else if (!settled[settle_lane]) begin
        if (!settle_locked[settle_lane] || settle_error[settle_lane] || !core_up)
          settle_count[settle_lane] <= '0;
        else if (settle_block[settle_lane])
          settle_count[settle_lane] <= settle_count[settle_lane] + 7'd1;
        settled[settle_lane] <= settle_count[settle_lane] == 7'(SETTLE_BLOCKS);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      power_up_hold    <= 1'b1;
      lane_link_enable <= '0;
    end else begin
      if (watched && |ended && &finished)
        power_up_hold <= 1'b0;
      lane_link_enable <= power_up_hold ? '0 : link_ready & settled;
    end
  end

endmodule
