// History drain: reads the frozen slots that the history wrote in a row up to the trigger slot, oldest
// first, builds the same records as the live path and hands them to the history packer, waiting
// whenever the history FIFO lacks room. A slot is read through the history read port, which a
// HISTORY_WORD register read takes over for a few cycles, so each read waits for its grant. In lane
// mode the three or four records of a slot form one unit, and in event mode the lanes are visited in order
// with up to two records each. The drain ends with a flush.
module trace_history_drain
  import aligner_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  start,
  input  logic                  event_mode,
  input  logic [3:0][3:0]       record_lanes,
  input  logic                  four_lanes,
  input  logic [9:0]            trigger_index,
  input  logic [10:0]           slots,
  output logic                  busy,
  output logic                  done,

  output logic                  read_request,
  output logic [9:0]            read_index,
  input  logic                  read_grant,
  input  logic [SLOT_WIDTH-1:0] read_data,

  input  logic                  room_unit,
  input  logic                  room_record,
  input  logic                  room_word,
  input  logic                  last_written,
  output logic                  piece_valid,
  output logic [63:0]           piece_data,
  output logic [6:0]            piece_length,
  output logic                  flush
);

  typedef enum logic [3:0] {
    DRAIN_IDLE,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_SELECT,
    DRAIN_UNIT,
    DRAIN_SET,
    DRAIN_EVENT,
    DRAIN_FLUSH,
    DRAIN_FINISH
  } drain_state_t;

  drain_state_t state;
  logic [10:0]  slot_count;
  logic [10:0]  slot_total;
  logic [1:0]   wait_count;
  logic [1:0]   step;
  logic [3:0]   lane_index;
  logic [2:0]   piece_index;
  logic         loaded_first;

  // Extraction
  logic         load;
  logic         select_logical;
  logic [3:0]   select;
  logic [31:0]  slot_number;
  logic [66:0]  lane_record;
  logic         set_valid, event_valid;
  logic [35:0]  entry_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_WIDTH-1:0] slot;
  logic [15:0]           previous_missing;
  logic [63:0]           previous_map;
  logic                  previous_valid;
  logic [3:0]            lane;
  logic                  mapped;
  logic [2:0]            previous_width;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load           = state == DRAIN_WAIT && wait_count == 2'd1;
  assign select_logical = !event_mode;
  assign select         = event_mode ? lane_index : record_lanes[step];
  assign slot_number    = 32'(slot_count) - 32'(slot_total);

  trace_extract u_extract (
    .clock            (clock),
    .load             (load),
    .load_first       (!loaded_first),
    .load_data        (read_data),
    .slot             (slot),
    .previous_missing (previous_missing),
    .previous_map     (previous_map),
    .previous_width   (previous_width),
    .previous_valid   (previous_valid),
    .select_logical   (select_logical),
    .select           (select),
    .slot_number      (slot_number),
    .lane             (lane),
    .mapped           (mapped),
    .lane_record      (lane_record),
    .set_valid        (set_valid),
    .event_valid      (event_valid),
    .record_pick      (state == DRAIN_SET ? 3'b001 : 3'b010),
    .entry_pick       (4'd1 << piece_index[1:0]),
    .entry_data       (entry_data)
  );

  // Unit of the slot in lane mode
  logic [267:0] unit;
  logic         record_ready;
  logic [1:0]   record_step;

  always_ff @(posedge clock) begin
    if (record_ready)
      unit[67 * record_step +: 67] <= lane_record;
  end

  // Sequencing
  logic slot_finished;
  logic unit_piece, set_piece, event_piece;
  logic last_unit_piece;

  assign last_unit_piece = piece_index == (four_lanes ? 3'd4 : 3'd3);
  assign unit_piece  = state == DRAIN_UNIT && (piece_index != 3'd0 || (room_unit && !record_ready));
  assign set_piece   = state == DRAIN_SET && set_valid && (piece_index != 3'd0 || room_record);
  assign event_piece = state == DRAIN_EVENT && event_valid && (piece_index != 3'd0 || room_record);

  assign slot_finished = (state == DRAIN_UNIT && last_unit_piece) ||
                         (state == DRAIN_EVENT && lane_index == 4'd15 && (!event_valid || piece_index == 3'd3));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= DRAIN_IDLE;
      slot_count   <= '0;
      slot_total   <= '0;
      wait_count   <= '0;
      step         <= '0;
      record_step  <= '0;
      record_ready <= 1'b0;
      lane_index   <= '0;
      piece_index  <= '0;
      loaded_first <= 1'b0;
      read_index   <= '0;
    end else begin
      record_ready <= 1'b0;
      case (state)
        DRAIN_IDLE: begin
          // Only the slots written in a row up to the trigger slot are sent, newest last.
          if (start) begin
            if (slots == '0)
              state <= DRAIN_FLUSH;
            else
              state <= DRAIN_READ;
            slot_count   <= 11'd1;
            slot_total   <= slots;
            read_index   <= trigger_index + 10'd1 - slots[9:0];
            loaded_first <= 1'b0;
          end
        end

        DRAIN_READ: begin
          if (read_grant) begin
            state      <= DRAIN_WAIT;
            wait_count <= '0;
          end
        end

        // The slot is on the read data two cycles after the granted index.
        DRAIN_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state        <= DRAIN_SELECT;
            loaded_first <= 1'b1;
            step         <= '0;
            lane_index   <= '0;
          end
        end

        // Lane mode asks for the records one per cycle, event mode for one lane.
        DRAIN_SELECT: begin
          piece_index <= '0;
          if (event_mode) begin
            state <= DRAIN_SET;
          end else begin
            record_ready <= 1'b1;
            record_step  <= step;
            step         <= step + 2'd1;
            if (step == (four_lanes ? 2'd3 : 2'd2))
              state <= DRAIN_UNIT;
          end
        end

        DRAIN_UNIT: begin
          if (unit_piece)
            piece_index <= piece_index + 3'd1;
        end

        // An event record has four entries, so the index wraps from 3 to 0 for the next record.
        DRAIN_SET: begin
          if (set_piece)
            piece_index <= {1'b0, piece_index[1:0] + 2'd1};
          if (!set_valid || (set_piece && piece_index == 3'd3))
            state <= DRAIN_EVENT;
        end

        DRAIN_EVENT: begin
          if (event_piece)
            piece_index <= {1'b0, piece_index[1:0] + 2'd1};
          if (!event_valid || (event_piece && piece_index == 3'd3)) begin
            lane_index <= lane_index + 4'd1;
            if (lane_index != 4'd15)
              state <= DRAIN_SELECT;
          end
        end

        DRAIN_FLUSH: begin
          if (room_word)
            state <= DRAIN_FINISH;
        end

        DRAIN_FINISH: begin
          if (last_written)
            state <= DRAIN_IDLE;
        end

        default: state <= DRAIN_IDLE;
      endcase

      if (slot_finished) begin
        if (slot_count == slot_total) begin
          state <= DRAIN_FLUSH;
        end else begin
          state      <= DRAIN_READ;
          slot_count <= slot_count + 11'd1;
          read_index <= read_index + 10'd1;
        end
      end
    end
  end

  assign read_request = state == DRAIN_READ;
  assign busy         = state != DRAIN_IDLE;
  assign done         = state == DRAIN_FINISH && last_written;
  assign flush        = state == DRAIN_FLUSH && room_word;

  // Pieces
  always_comb begin
    piece_valid  = unit_piece || set_piece || event_piece;
    piece_data   = 64'(entry_data);
    piece_length = 7'd36;
    if (state == DRAIN_UNIT) begin
      case (piece_index)
        3'd0:    piece_data = unit[63:0];
        3'd1:    piece_data = unit[127:64];
        3'd2:    piece_data = unit[191:128];
        3'd3:    piece_data = four_lanes ? unit[255:192] : 64'(unit[200:192]);
        default: piece_data = 64'(unit[267:256]);
      endcase
      piece_length = !last_unit_piece ? 7'd64 : four_lanes ? 7'd12 : 7'd9;
    end
  end

endmodule
