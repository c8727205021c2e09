// Host register access and block readout over the FT245-style synchronous FIFO of the USB chip.
// Every FIFO pin sits in an I/O-cell register, so we learn whether a byte moved at an edge only in the
// cycle after it. Received bytes collect in a four-byte buffer that the command parser reads. Answer
// bytes go through a four-byte transmit buffer and are offered at every edge while TXE# stays low, and
// when a refusal comes back we offer the refused byte again and go on from there. That keeps the order
// only because the chip holds TXE# high for at least two edges once it raises it. After its own reset
// the bridge drops every byte until the last four it received spell "SYNC" and then answers 0xE5, because
// the bytes left in the chip may start anywhere inside a command. The receive buffer and the last bytes
// received are kept through a requested reset, which comes only after RD# has been high long enough for
// every byte the chip handed over to be in the buffer.

module usb_register_bridge (
  input  logic        usb_clock,
  input  logic        bridge_reset_n,
  input  logic        bridge_base_reset_n,
  input  logic        bridge_quiet,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic        core_register_request,
  output logic        core_register_write,
  output logic [15:0] core_register_address,
  output logic [31:0] core_register_write_data,
  input  logic        core_register_acknowledge,
  input  logic [31:0] core_register_read_data,
  input  logic        core_register_error,
  input  logic        core_register_refused,

  input  logic        sdram_clock,
  input  logic        sdram_reset_n,
  output logic        sdram_register_request,
  output logic        sdram_register_write,
  output logic [15:0] sdram_register_address,
  output logic [31:0] sdram_register_write_data,
  input  logic        sdram_register_acknowledge,
  input  logic [31:0] sdram_register_read_data,
  input  logic        sdram_register_error,

  output logic        readout_start,
  output logic [23:0] readout_address,
  output logic [16:0] readout_count,
  output logic        readout_read_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] readout_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        readout_read_valid,

  output logic        core_reset_request,
  output logic        sdram_reset_request
);

  localparam logic [7:0]  OPCODE_WRITE = 8'h57;
  localparam logic [7:0]  OPCODE_READ  = 8'h52;
  localparam logic [7:0]  OPCODE_BLOCK = 8'h54;
  localparam logic [31:0] SYNC_WORD    = 32'h53594E43;

  localparam logic [7:0] STATUS_OK       = 8'h00;
  localparam logic [7:0] STATUS_RESET    = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS  = 8'h02;
  localparam logic [7:0] STATUS_OPCODE   = 8'h03;
  localparam logic [7:0] STATUS_REFUSED  = 8'h04;
  localparam logic [7:0] STATUS_SYNC     = 8'hE0;
  localparam logic [7:0] STATUS_RESYNC   = 8'hE5;

  localparam logic [15:0] BRIDGE_ID_ADDRESS     = 16'hC000;
  localparam logic [15:0] RESET_CONTROL_ADDRESS = 16'hC001;
  localparam logic [31:0] BRIDGE_ID             = 32'hB7D6_0001;

  typedef enum logic [2:0] {
    HUNT,
    OPCODE,
    ARGUMENT,
    SYNC_MATCH,
    EXECUTE,
    WAIT,
    ANSWER
  } state_t;

  state_t      state, state_next;
  logic        command_write;
  logic        command_block;
  logic [2:0]  argument_count;
  logic [47:0] argument;
  logic [31:0] received_history;
  logic        parser_up;
  logic [1:0]  sync_index;
  logic        target_sdram;

  // register crossings
  logic        core_start, sdram_start;
  logic        core_ready, sdram_ready;
  logic        core_done, sdram_done;
  logic        core_error, sdram_error;
  logic        core_refused, sdram_refused;
  logic [31:0] core_read_data, sdram_read_data;

  logic [15:0] address;
  logic [31:0] write_data;

  assign address    = command_write ? argument[47:32] : argument[15:0];
  assign write_data = argument[31:0];

  register_crossing u_core_crossing (
    .bridge_clock         (usb_clock),
    .bridge_reset_n       (bridge_reset_n),
    .start                (core_start),
    .start_write          (command_write),
    .start_address        (address),
    .start_write_data     (write_data),
    .ready                (core_ready),
    .done                 (core_done),
    .done_error           (core_error),
    .done_refused         (core_refused),
    .done_read_data       (core_read_data),
    .target_clock         (core_clock),
    .target_reset_n       (core_reset_n),
    .register_request     (core_register_request),
    .register_write       (core_register_write),
    .register_address     (core_register_address),
    .register_write_data  (core_register_write_data),
    .register_acknowledge (core_register_acknowledge),
    .register_read_data   (core_register_read_data),
    .register_error       (core_register_error),
    .register_refused     (core_register_refused)
  );

  register_crossing u_sdram_crossing (
    .bridge_clock         (usb_clock),
    .bridge_reset_n       (bridge_reset_n),
    .start                (sdram_start),
    .start_write          (command_write),
    .start_address        (address),
    .start_write_data     (write_data),
    .ready                (sdram_ready),
    .done                 (sdram_done),
    .done_error           (sdram_error),
    .done_refused         (sdram_refused),
    .done_read_data       (sdram_read_data),
    .target_clock         (sdram_clock),
    .target_reset_n       (sdram_reset_n),
    .register_request     (sdram_register_request),
    .register_write       (sdram_register_write),
    .register_address     (sdram_register_address),
    .register_write_data  (sdram_register_write_data),
    .register_acknowledge (sdram_register_acknowledge),
    .register_read_data   (sdram_register_read_data),
    .register_error       (sdram_register_error),
    .register_refused     (1'b0)
  );

  // readout crossing
  logic        block_start;
  logic        readout_ready;
  logic [23:0] block_address;
  logic [16:0] block_count;

  assign block_address = argument[39:16];
  assign block_count   = {argument[15:0] == 16'd0, argument[15:0]};

  readout_crossing u_readout_crossing (
    .bridge_clock    (usb_clock),
    .bridge_reset_n  (bridge_reset_n),
    .start           (block_start),
    .start_address   (block_address),
    .start_count     (block_count),
    .ready           (readout_ready),
    .sdram_clock     (sdram_clock),
    .sdram_reset_n   (sdram_reset_n),
    .readout_start   (readout_start),
    .readout_address (readout_address),
    .readout_count   (readout_count)
  );

  // pins
  // Every pin goes through an I/O-cell register. The fabric keeps its own copy of RD#, WR#, OE# and the
  // index of the offered byte, since the output registers cannot be read back.
  logic [7:0] sampled_data;
  logic       sampled_rxf_n;
  logic       sampled_txe_n;
  logic [7:0] data_next;
  logic       drive_next;
  logic       rd_next, wr_next, oe_high_next;

  io_bidirectional_register #(.WIDTH(8), .INPUT_DELAY_TAPS(127)) u_data_pads (
    .clock         (usb_clock),
    .reset_n       (bridge_reset_n),
    .output_data   (data_next),
    .output_enable (drive_next),
    .input_data    (sampled_data),
    .pad           (usb_data)
  );

  io_input_register #(.WIDTH(2), .RESET_VALUE(2'b11), .INPUT_DELAY_TAPS(127)) u_flag_pads (
    .clock   (usb_clock),
    .reset_n (bridge_reset_n),
    .pad     ({usb_rxf_n, usb_txe_n}),
    .data    ({sampled_rxf_n, sampled_txe_n})
  );

  io_output_register #(.WIDTH(4), .RESET_VALUE(4'b1111)) u_control_pads (
    .clock   (usb_clock),
    .reset_n (bridge_reset_n),
    .data    ({!rd_next, !wr_next, oe_high_next, 1'b1}),
    .pad     ({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n})
  );

  // pin copies
  // Each copy holds the opposite polarity of its pin register, so that synthesis does not merge the two
  // and leave the I/O-cell flop with a load in the fabric.
  // bus_driven follows the pads' enable and is kept for the testbench's turnaround check.
  logic       rd_low, wr_low, oe_low;
  logic [2:0] offered_index;
  logic       judged_rd_low, judged_wr_low;
  logic [2:0] judged_index;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic bus_driven;
  /* verilator lint_on UNUSEDSIGNAL */

  // receive buffer
  localparam int RECEIVE_DEPTH = 4;

  logic [RECEIVE_DEPTH-1:0][7:0] receive_buffer;
  logic [1:0] receive_write_pointer;
  logic [1:0] receive_read_pointer;
  logic [2:0] receive_count;
  logic       receive_room;
  logic       byte_received;
  logic       byte_valid;
  logic [7:0] byte_in;
  logic       byte_taken;

  assign byte_received = judged_rd_low && !sampled_rxf_n;
  assign byte_valid    = receive_count != 3'd0;
  assign byte_in       = receive_buffer[receive_read_pointer];

  // RD# may stay low only if the buffer can take the byte in the pin registers, the byte that may
  // move at this edge and the one after it, since each of them is seen a cycle late.
  assign receive_room = receive_count + 3'(byte_received) + 3'(rd_low) < 3'(RECEIVE_DEPTH);

  always_ff @(posedge usb_clock or negedge bridge_base_reset_n) begin
    if (!bridge_base_reset_n) begin
      receive_write_pointer <= '0;
      receive_read_pointer  <= '0;
      receive_count         <= '0;
    end else begin
      if (byte_received)
        receive_write_pointer <= receive_write_pointer + 2'd1;
      if (byte_taken)
        receive_read_pointer <= receive_read_pointer + 2'd1;
      receive_count <= receive_count + 3'(byte_received) - 3'(byte_taken);
    end
  end

  // buffer bytes, no reset
  always_ff @(posedge usb_clock) begin
    if (byte_received)
      receive_buffer[receive_write_pointer] <= sampled_data;
  end

  // transmit buffer
  // The confirm pointer moves when the chip is seen to take the oldest byte. A refusal of that byte sends
  // the offer pointer back to it. A byte goes out behind one whose fate is still open only if TXE# was low
  // at the last edge. If the open one is then refused, TXE# has just gone high and holds for the next
  // edge, so the byte behind it is refused too, and its refusal carries another index and is ignored.
  // After TXE# was high we wait one edge instead, because the chip may lower TXE# again at any edge after
  // the second.
  localparam int TRANSMIT_DEPTH = 4;

  logic [TRANSMIT_DEPTH-1:0][7:0] transmit_buffer;
  logic [2:0] transmit_write_pointer;
  logic [2:0] transmit_confirm_pointer;
  logic [2:0] transmit_offer_pointer;
  logic       transmit_room;
  logic       judged_current;
  logic       byte_sent;
  logic       byte_refused;
  logic [2:0] offer_index;
  logic       offer;
  logic [2:0] confirm_next;
  logic       push;
  logic [7:0] push_byte;

  assign transmit_room  = 3'(transmit_write_pointer - transmit_confirm_pointer) < 3'(TRANSMIT_DEPTH);
  assign judged_current = judged_wr_low && judged_index == transmit_confirm_pointer;
  assign byte_sent      = judged_current && !sampled_txe_n;
  assign byte_refused   = judged_current && sampled_txe_n;
  assign offer_index    = byte_refused ? transmit_confirm_pointer : transmit_offer_pointer;
  assign offer          = drive_next && offer_index != transmit_write_pointer
                          && (byte_refused || !wr_low || !sampled_txe_n);
  assign confirm_next   = transmit_confirm_pointer + 3'(byte_sent);

  always_ff @(posedge usb_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      transmit_write_pointer   <= '0;
      transmit_confirm_pointer <= '0;
      transmit_offer_pointer   <= '0;
    end else begin
      transmit_write_pointer   <= transmit_write_pointer + 3'(push);
      transmit_confirm_pointer <= confirm_next;
      transmit_offer_pointer   <= offer_index + 3'(offer);
    end
  end

  always_ff @(posedge usb_clock) begin
    if (push)
      transmit_buffer[transmit_write_pointer[1:0]] <= push_byte;
  end

  // address decode
  logic target_core, target_bridge;

  assign target_core   = !address[15];
  assign target_bridge = address[15:14] == 2'b11;

  logic target_ready, target_done, target_error, target_refused;
  logic [31:0] target_read_data;

  assign target_ready     = target_sdram ? sdram_ready : core_ready;
  assign target_done      = target_sdram ? sdram_done : core_done;
  assign target_error     = target_sdram ? sdram_error : core_error;
  assign target_refused   = target_sdram ? sdram_refused : core_refused;
  assign target_read_data = target_sdram ? sdram_read_data : core_read_data;

  logic [7:0] sync_expected;

  always_comb begin
    case (sync_index)
      2'd1:    sync_expected = SYNC_WORD[23:16];
      2'd2:    sync_expected = SYNC_WORD[15:8];
      default: sync_expected = SYNC_WORD[7:0];
    endcase
  end

  // answer source
  // A register answer is its status, then four data bytes for a read. A block read sends count words,
  // each word 31:24 first, then its status byte, and every word after an SDRAM reset goes out as zero.
  logic        answer_status_pending;
  logic [31:0] answer_word;
  logic [2:0]  answer_word_bytes;
  logic [16:0] block_words_left;
  logic        block_reset_seen;
  logic        block_reset_now;
  logic        answer_empty;
  logic        push_status, push_word_byte;
  logic        load_word, pop_word;

  assign block_reset_now = block_reset_seen || !readout_ready;

  assign push_status    = transmit_room && answer_status_pending && answer_word_bytes == 3'd0
                          && block_words_left == 17'd0;
  assign push_word_byte = transmit_room && !push_status && answer_word_bytes != 3'd0;
  assign load_word      = state == ANSWER && block_words_left != 17'd0
                          && (answer_word_bytes == 3'd0 || answer_word_bytes == 3'd1 && push_word_byte)
                          && (block_reset_now || readout_read_valid);
  assign pop_word       = load_word && !block_reset_now;
  assign answer_empty   = !answer_status_pending && answer_word_bytes == 3'd0 && block_words_left == 17'd0;

  // Words found in the readout FIFO outside a block read are left over from a read that a bridge reset
  // cut short, so they are dropped, and a block read starts only once the FIFO shows none.
  assign readout_read_enable = pop_word
                               || readout_read_valid && !(state == ANSWER && block_words_left != 17'd0);

  // command parser
  logic        respond;
  logic [7:0]  respond_status;
  logic [31:0] respond_data;
  logic        respond_long;

  always_comb begin
    state_next     = state;
    respond        = 1'b0;
    respond_status = STATUS_OK;
    respond_data   = '0;
    respond_long   = 1'b0;
    byte_taken     = 1'b0;
    core_start     = 1'b0;
    sdram_start    = 1'b0;
    block_start    = 1'b0;

    case (state)
      // The four bytes can have arrived before the reset, or run across it.
      HUNT:
        if (parser_up && received_history == SYNC_WORD) begin
          respond        = 1'b1;
          respond_status = STATUS_RESYNC;
        end else if (parser_up) begin
          byte_taken = byte_valid;
          if (byte_valid && {received_history[23:0], byte_in} == SYNC_WORD) begin
            respond        = 1'b1;
            respond_status = STATUS_RESYNC;
          end
        end

      OPCODE:
        if (byte_valid) begin
          byte_taken = 1'b1;
          case (byte_in)
            OPCODE_WRITE, OPCODE_READ, OPCODE_BLOCK: state_next = ARGUMENT;
            SYNC_WORD[31:24]:                        state_next = SYNC_MATCH;
            default: begin
              respond        = 1'b1;
              respond_status = STATUS_OPCODE;
            end
          endcase
        end

      ARGUMENT: begin
        byte_taken = byte_valid;
        if (byte_valid && argument_count == 3'd1)
          state_next = EXECUTE;
      end

      // A byte that breaks the match stays in the buffer as the next opcode.
      SYNC_MATCH:
        if (byte_valid) begin
          if (byte_in != sync_expected) begin
            respond        = 1'b1;
            respond_status = STATUS_OPCODE;
          end else begin
            byte_taken = 1'b1;
            if (sync_index == 2'd3) begin
              respond        = 1'b1;
              respond_status = STATUS_SYNC;
            end
          end
        end

      EXECUTE: begin
        respond_long = !command_write;
        if (command_block) begin
          if (!readout_read_valid) begin
            block_start = readout_ready;
            state_next  = ANSWER;
          end
        end else if (target_bridge) begin
          respond = 1'b1;
          if (!command_write && address == BRIDGE_ID_ADDRESS)
            respond_data = BRIDGE_ID;
          else if (!(command_write && address == RESET_CONTROL_ADDRESS))
            respond_status = STATUS_ADDRESS;
        end else if (!(target_core ? core_ready : sdram_ready)) begin
          respond        = 1'b1;
          respond_status = STATUS_RESET;
        end else begin
          core_start  = target_core;
          sdram_start = !target_core;
          state_next  = WAIT;
        end
      end

      // A finished access wins over a reset seen in the same cycle, since it was executed.
      WAIT: begin
        respond_long = !command_write;
        if (target_done) begin
          respond = 1'b1;
          if (target_error)
            respond_status = STATUS_ADDRESS;
          else if (target_refused)
            respond_status = STATUS_REFUSED;
          else if (!command_write)
            respond_data = target_read_data;
        end else if (!target_ready) begin
          respond        = 1'b1;
          respond_status = STATUS_RESET;
        end
      end

      ANSWER:
        if (answer_empty && confirm_next == transmit_write_pointer)
          state_next = OPCODE;

      default:
        state_next = HUNT;
    endcase

    if (respond)
      state_next = ANSWER;
  end

  // The status of a register answer goes into the transmit buffer in the cycle it is decided, which the
  // buffer always has room for, because the previous answer has left it whole.
  assign push      = respond || push_status || push_word_byte;
  assign push_byte = respond ? respond_status : !push_status ? answer_word[31:24]
                   : block_reset_seen ? STATUS_RESET : STATUS_OK;

  always_ff @(posedge usb_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      state                 <= HUNT;
      command_write         <= 1'b0;
      command_block         <= 1'b0;
      argument_count        <= '0;
      sync_index            <= '0;
      target_sdram          <= 1'b0;
      answer_status_pending <= 1'b0;
      answer_word           <= '0;
      answer_word_bytes     <= '0;
      block_words_left      <= '0;
      block_reset_seen      <= 1'b0;
    end else begin
      state <= state_next;

      if (state == OPCODE && byte_valid) begin
        command_write  <= byte_in == OPCODE_WRITE;
        command_block  <= byte_in == OPCODE_BLOCK;
        argument_count <= byte_in == OPCODE_WRITE ? 3'd6 : byte_in == OPCODE_BLOCK ? 3'd5 : 3'd2;
        sync_index     <= 2'd1;
      end

      if (state == ARGUMENT && byte_valid)
        argument_count <= argument_count - 3'd1;

      if (state == SYNC_MATCH && byte_taken)
        sync_index <= sync_index + 2'd1;

      if (state == EXECUTE)
        target_sdram <= !target_core;

      // answer source
      if (respond) begin
        answer_status_pending <= 1'b0;
        answer_word           <= respond_status == STATUS_OK ? respond_data : '0;
        answer_word_bytes     <= respond_long ? 3'd4 : 3'd0;
      end else if (state == EXECUTE && command_block && !readout_read_valid) begin
        answer_status_pending <= 1'b1;
        answer_word_bytes     <= '0;
        block_words_left      <= block_count;
        block_reset_seen      <= !readout_ready;
      end else begin
        if (push_status)
          answer_status_pending <= 1'b0;
        if (load_word) begin
          answer_word       <= block_reset_now ? '0 : readout_read_data[31:0];
          answer_word_bytes <= 3'd4;
          block_words_left  <= block_words_left - 17'd1;
        end else if (push_word_byte) begin
          answer_word       <= {answer_word[23:0], 8'd0};
          answer_word_bytes <= answer_word_bytes - 3'd1;
        end
        if (state == ANSWER && block_words_left != 17'd0 && !readout_ready)
          block_reset_seen <= 1'b1;
      end
    end
  end

  // last bytes received, through requested resets
  always_ff @(posedge usb_clock or negedge bridge_base_reset_n) begin
    if (!bridge_base_reset_n)
      received_history <= '0;
    else if (byte_taken)
      received_history <= {received_history[23:0], byte_in};
  end

  always_ff @(posedge usb_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n)
      parser_up <= 1'b0;
    else
      parser_up <= 1'b1;
  end

  // argument bytes, no reset
  always_ff @(posedge usb_clock) begin
    if (state == ARGUMENT && byte_valid)
      argument <= {argument[39:0], byte_in};
  end

  // bridge registers
  always_ff @(posedge usb_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      core_reset_request  <= 1'b0;
      sdram_reset_request <= 1'b0;
    end else begin
      core_reset_request  <= state == EXECUTE && !command_block && command_write
                             && address == RESET_CONTROL_ADDRESS && write_data[0];
      sdram_reset_request <= state == EXECUTE && !command_block && command_write
                             && address == RESET_CONTROL_ADDRESS && write_data[1];
    end
  end

  // FIFO pins
  logic sending_next;

  assign sending_next = state_next == ANSWER;

  // OE# goes high first, and the bus is driven from the next edge, once the chip has let go. RD# waits for
  // OE# to have been seen low at the chip.
  assign oe_high_next = sending_next;
  assign drive_next   = sending_next && !oe_low;
  assign rd_next      = !sending_next && oe_low && receive_room && !bridge_quiet;
  assign wr_next      = offer;
  assign data_next    = transmit_buffer[offer_index[1:0]];

  always_ff @(posedge usb_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      rd_low        <= 1'b0;
      wr_low        <= 1'b0;
      oe_low        <= 1'b0;
      bus_driven    <= 1'b0;
      offered_index <= '0;
      judged_rd_low <= 1'b0;
      judged_wr_low <= 1'b0;
      judged_index  <= '0;
    end else begin
      rd_low        <= rd_next;
      wr_low        <= wr_next;
      oe_low        <= !oe_high_next;
      bus_driven    <= drive_next;
      offered_index <= offer_index;
      judged_rd_low <= rd_low;
      judged_wr_low <= wr_low;
      judged_index  <= offered_index;
    end
  end

endmodule
