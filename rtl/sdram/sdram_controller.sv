// SDRAM controller for the trace buffer: 16M x 32 SDR SDRAM, CAS latency 3, bursts of 8.
// After the power-up sequence one job at a time is chosen (refresh, live burst, history burst, register read,
// readout burst) and its PRECHARGE and ACTIVE are issued while the previous burst's data still runs, so bursts
// follow each other every 8 cycles, also across pages, because consecutive pages sit in different banks.
// Write bursts take the stream words straight from the trace FIFOs and stop early, masked by DQM, at a stream's
// last word or before a new stream's first word. Every pin goes through an I/O-cell register behind a register
// of its own here, so the pins see each command two cycles after it is decided.
module sdram_controller (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] register_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,

  output logic        live_read_enable,
  input  logic [71:0] live_read_data,
  input  logic        live_read_valid,
  input  logic [9:0]  live_read_count,
  output logic        history_read_enable,
  input  logic [71:0] history_read_data,
  input  logic        history_read_valid,
  input  logic [9:0]  history_read_count,

  input  logic        readout_start,
  input  logic [23:0] readout_address,
  input  logic [16:0] readout_count,
  output logic        readout_write_enable,
  output logic [35:0] readout_write_data,
  input  logic [9:0]  readout_write_free,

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

  // The domain reset asserts at any moment, and a pin that changed with it could break the SDRAM's setup
  // and hold, a write beat or a command. The controller therefore takes it through two flops of its own, so
  // every flop here, and every pin, enters and leaves reset just after a clock edge. In the two cycles
  // before, the FIFOs are already in reset, which the controller sees as an empty head or a full FIFO.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_sync = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic       local_reset_n;

  always_ff @(posedge clock)
    reset_sync <= {reset_sync[0], reset_n};

  assign local_reset_n = reset_sync[1];

  // timing in SDRAM clock cycles of 10 ns
  // A wait of N cycles between two commands loads its counter with N - 1.
  localparam int INIT_CYCLES      = 20_016;  // 200 us after CKE reaches the pin, with margin
  // 781 at most, less the longest wait for a running job and two requested domain resets with their restarts
  localparam int REFRESH_INTERVAL = 660;
  localparam int INIT_REFRESHES   = 8;
  localparam int T_RCD            = 2;
  localparam int T_RP             = 2;
  localparam int T_RAS            = 5;
  localparam int T_RC             = 6;
  localparam int T_RRD            = 2;
  localparam int T_WR             = 2;
  localparam int T_MRD            = 2;
  localparam int T_RFC            = 7;
  localparam int BURST            = 8;
  // The first read word reaches input_data five cycles after the READ leaves its command register: one cycle
  // to the pin register, CAS latency 3 and one more because the data returns after the next SDRAM domain edge.
  localparam int READ_RETURN      = 5;
  // A WRITE drives the bus from 13 cycles after a READ, once the last read word has left the bus.
  localparam int READ_TO_WRITE    = 13;

  localparam logic [12:0] MODE_REGISTER = 13'b000_0_00_011_0_011;  // CAS latency 3, sequential, burst of 8

  // address map in 32-bit words
  localparam logic [24:0] HISTORY_BASE = 25'd0;
  localparam logic [24:0] HISTORY_END  = 25'd147_456;
  localparam logic [24:0] LIVE_BASE    = 25'd147_456;
  localparam logic [24:0] LIVE_END     = 25'd16_777_216;

  // registers
  localparam logic [15:0] ADDRESS_ID              = 16'h8000;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h8001;
  localparam logic [15:0] ADDRESS_LIVE_POINTER    = 16'h8002;
  localparam logic [15:0] ADDRESS_HISTORY_POINTER = 16'h8003;
  localparam logic [15:0] ADDRESS_READ_ADDRESS    = 16'h8004;
  localparam logic [15:0] ADDRESS_READ_DATA       = 16'h8005;
  localparam logic [15:0] ADDRESS_WRITE_WORDS     = 16'h8006;
  localparam logic [15:0] ADDRESS_WRITE_CYCLES    = 16'h8007;
  localparam logic [15:0] ADDRESS_REFRESH_COUNT   = 16'h8008;
  localparam logic [15:0] ADDRESS_WRITE_HOLD      = 16'h8009;
  localparam logic [31:0] SDRAM_ID                = 32'h5D7A_0001;

  // commands as {CS#, RAS#, CAS#, WE#}
  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // stream word fields
  localparam int WORD_FIRST = 64;
  localparam int WORD_LAST  = 65;
  localparam int WORD_WRAP  = 66;

  typedef enum logic [2:0] {
    JOB_REFRESH,
    JOB_LIVE,
    JOB_HISTORY,
    JOB_REGISTER_READ,
    JOB_READOUT
  } job_kind_t;

  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE,
    INIT_DONE
  } init_state_t;

  function automatic logic [3:0] at_least(input logic [3:0] current, input int cycles);
    logic [3:0] wanted;
    wanted = 4'(cycles - 1);
    return current > wanted ? current : wanted;
  endfunction

  function automatic logic [3:0] count_down(input logic [3:0] current);
    return current == 4'd0 ? 4'd0 : current - 4'd1;
  endfunction

  // command decided in this cycle
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        issue_active;
  logic        issue_precharge;
  logic        issue_precharge_all;
  logic        issue_refresh;
  logic        issue_write;
  logic        issue_read;

  // pin registers
  logic [3:0]  command_register;
  logic [1:0]  bank_register;
  logic [12:0] address_register;
  logic [3:0]  dqm_register;
  logic [31:0] dq_out_register;
  logic        dq_enable_register;
  logic [31:0] dq_in;

  // power-up sequence
  init_state_t init_state;
  logic [14:0] init_counter;
  logic [3:0]  init_refreshes;
  logic        initialized;

  // A reset of the SDRAM domain alone leaves the SDRAM powered and configured, with CKE high and the trace
  // in it, so the sequence then skips the 200 us wait. It closes the rows left open 8 cycles after the
  // reset, by when any cut burst has ended, and refreshes at once, which keeps the refresh interval across
  // the reset. These flops are set by the first power-up sequence and cleared only when the device is
  // configured, as a power-on reset would clear them.
  /* verilator lint_off PROCASSINIT */
  logic warm_start = 1'b0;
  logic cke_register = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (initialized)
      warm_start <= 1'b1;
    if (init_counter != 15'(INIT_CYCLES - 1))
      cke_register <= 1'b1;
  end

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      init_state     <= INIT_WAIT;
      init_counter   <= 15'(INIT_CYCLES - 1);
      init_refreshes <= '0;
    end else begin
      if (init_counter != '0)
        init_counter <= init_counter - 15'd1;
      unique case (init_state)
        INIT_WAIT:
          if (init_counter == '0 || warm_start && init_counter == 15'(INIT_CYCLES - 8))
            init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_state   <= INIT_REFRESH;
          init_counter <= 15'(T_RP - 1);
        end
        INIT_REFRESH:
          if (init_counter == '0) begin
            init_counter   <= 15'(T_RFC - 1);
            init_refreshes <= init_refreshes + 4'd1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1))
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (init_counter == '0) begin
            init_state   <= INIT_SETTLE;
            init_counter <= 15'(T_MRD - 1);
          end
        INIT_SETTLE:
          if (init_counter == '0)
            init_state <= INIT_DONE;
        default: ;
      endcase
    end
  end

  assign initialized = init_state == INIT_DONE;

  // refresh timer
  logic [9:0] refresh_timer;
  logic       refresh_due;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else if (initialized) begin
      if (refresh_timer == 10'(REFRESH_INTERVAL - 1)) begin
        refresh_timer <= '0;
        refresh_due   <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer + 10'd1;
        if (issue_refresh)
          refresh_due <= 1'b0;
      end
    end
  end

  // bank state
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][3:0]  precharge_wait;
  logic [3:0][3:0]  activate_wait;
  logic [3:0][3:0]  access_wait;
  logic [3:0]       activate_any_wait;
  logic [3:0]       write_bus_wait;
  logic [3:0]       read_bus_wait;

  // job register
  logic        job_valid;
  job_kind_t   job_kind;
  logic [1:0]  job_bank;
  logic [12:0] job_row;
  logic [5:0]  job_group;   // column bits 8:3
  logic [2:0]  job_offset;  // first beat used
  logic [3:0]  job_end;     // beat after the last one used
  logic        job_first;
  logic [3:0]  job_words;
  logic [24:0] job_next;    // stream pointer after the burst
  logic        job_at_end;  // the burst ends at the top of its region
  logic        job_cancel;

  logic        job_row_open;
  logic        job_row_hit;
  logic        job_is_write;
  logic        job_stream;  // 0 live, 1 history

  // The row state of the job's bank is looked up a cycle ahead. The job waits one cycle after it is chosen and
  // after each ACTIVE or PRECHARGE, which tRCD and tRP require anyway, so the late copy is always current.
  logic job_settle;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      job_row_open <= 1'b0;
      job_row_hit  <= 1'b0;
      job_settle   <= 1'b1;
    end else begin
      job_row_open <= bank_open[job_bank];
      job_row_hit  <= bank_open[job_bank] && bank_row[job_bank] == job_row;
      job_settle   <= !job_valid || issue_active || issue_precharge || issue_precharge_all;
    end
  end
  assign job_is_write = job_kind == JOB_LIVE || job_kind == JOB_HISTORY;
  assign job_stream   = job_kind == JOB_HISTORY;

  // stream heads
  logic [71:0] job_head;
  logic        job_head_valid;

  assign job_head       = job_stream ? history_read_data : live_read_data;
  assign job_head_valid = job_stream ? history_read_valid : live_read_valid;

  // write burst in progress
  logic        burst_active;
  logic [2:0]  burst_beat;
  logic        burst_stream;
  logic [2:0]  burst_offset;
  logic [3:0]  burst_end;
  logic        burst_stopped;
  logic        burst_took_even;
  logic [23:3] burst_group;
  logic        burst_reaches_end;
  logic [2:0]  burst_entries_left;
  // Whether this beat lies between the burst's offset and end, and whether more beats follow it, are
  // worked out a cycle ahead, to keep the compares off the path from the FIFO head to the cut.
  logic        burst_wanted;
  logic        burst_more;

  // beats after the WRITE
  // An even beat takes a new word: it must be there and must not open a new stream inside the burst.
  // An odd beat writes the upper half of the word taken by the even beat and pops it.
  logic [71:0] burst_head;
  logic        burst_head_valid;
  logic        burst_in_range;
  logic        burst_take;
  logic        burst_cut;
  logic        burst_stop_after;
  logic        burst_pop;

  assign burst_head       = burst_stream ? history_read_data : live_read_data;
  assign burst_head_valid = burst_stream ? history_read_valid : live_read_valid;
  assign burst_in_range   = burst_active && !burst_stopped && burst_wanted;

  always_comb begin
    burst_take       = 1'b0;
    burst_cut        = 1'b0;
    burst_stop_after = 1'b0;
    if (burst_in_range) begin
      if (!burst_beat[0]) begin
        burst_take = burst_head_valid && !burst_head[WORD_FIRST];
        burst_cut  = !burst_take;
      end else begin
        burst_take       = burst_took_even;
        burst_cut        = !burst_took_even;
        burst_stop_after = burst_took_even && burst_head[WORD_LAST];
      end
    end
  end

  assign burst_pop = burst_take && burst_beat[0];

  // A burst that ends on a last word before its planned end leaves the rest unwritten.
  logic stream_cut;
  assign stream_cut = burst_cut || (burst_stop_after && burst_more);

  // The beat of the WRITE itself is never cut, because the WRITE waits for a valid head of the right kind.
  logic write_take;
  logic beat_take;
  assign write_take = job_offset == 3'd0;
  assign beat_take  = issue_write ? write_take : burst_take;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      burst_active        <= 1'b0;
      burst_beat          <= '0;
      burst_stream        <= 1'b0;
      burst_offset        <= '0;
      burst_end           <= '0;
      burst_stopped       <= 1'b0;
      burst_took_even     <= 1'b0;
      burst_group         <= '0;
      burst_reaches_end   <= 1'b0;
      burst_entries_left  <= '0;
      burst_wanted        <= 1'b0;
      burst_more          <= 1'b0;
    end else begin
      if (issue_write) begin
        burst_wanted <= job_offset <= 3'd1 && 4'd1 < job_end;
        burst_more   <= 4'd2 < job_end;
      end else begin
        burst_wanted <= {1'b0, burst_beat} + 4'd1 >= {1'b0, burst_offset} && {1'b0, burst_beat} + 4'd1 < burst_end;
        burst_more   <= {1'b0, burst_beat} + 4'd2 < burst_end;
      end
      if (issue_write) begin
        burst_active        <= 1'b1;
        burst_beat          <= 3'd1;
        burst_stream        <= job_stream;
        burst_offset        <= job_offset;
        burst_end           <= job_end;
        burst_group         <= {job_row, job_bank, job_group};
        burst_reaches_end   <= job_at_end;
        burst_entries_left  <= 3'((job_end - {1'b0, job_offset}) >> 1);
      end else if (burst_active) begin
        burst_beat <= burst_beat + 3'd1;
        if (burst_beat == 3'd7)
          burst_active <= 1'b0;
      end
      if (issue_write) begin
        burst_took_even <= write_take;
        burst_stopped   <= 1'b0;
      end else if (burst_active) begin
        burst_took_even <= burst_take && !burst_beat[0];
        burst_stopped   <= burst_stopped || burst_cut || burst_stop_after;
        if (burst_pop || stream_cut)
          burst_entries_left <= stream_cut ? 3'd0 : burst_entries_left - 3'd1;
        if (stream_cut)
          burst_reaches_end <= 1'b0;
      end
    end
  end

  // streams
  logic [24:0] live_pointer;
  logic [24:0] history_pointer;
  logic        live_wrap_mode;
  logic        live_full;
  logic        live_wrapped;
  logic        live_done;
  logic        history_done;
  logic        live_lost;
  logic        history_lost;
  logic        live_cut;
  logic        history_cut;
  logic [3:0]  live_captures;
  logic [3:0]  history_captures;
  logic [6:0]  live_idle;
  logic [6:0]  history_idle;
  logic        write_hold;

  logic [9:0]  live_available;
  logic [9:0]  history_available;
  logic        live_busy;
  logic        history_busy;

  assign live_busy    = burst_active && !burst_stream;
  assign history_busy = burst_active && burst_stream;

  always_comb begin
    live_available    = live_read_count;
    history_available = history_read_count;
    if (live_busy)
      live_available = live_read_count > 10'(burst_entries_left) ? live_read_count - 10'(burst_entries_left) : '0;
    if (history_busy)
      history_available = history_read_count > 10'(burst_entries_left)
                          ? history_read_count - 10'(burst_entries_left) : '0;
  end

  // A stream is due for a full burst when its words fill the rest of the burst, for a partial one when it has
  // waited 64 cycles or its last word is at the head. While a burst of the same stream runs, the head belongs
  // to that burst, so only a full burst can follow it.
  logic [23:0] live_start;
  logic [23:0] history_start;
  logic [2:0]  live_room;
  logic [2:0]  history_room;
  logic        live_due;
  logic        history_due;
  logic [3:0]  live_end;
  logic [3:0]  history_end;
  logic        live_first_at_head;
  logic        history_first_at_head;
  logic        live_discard;
  logic        history_discard;

  assign live_first_at_head    = !live_busy && live_read_valid && live_read_data[WORD_FIRST];
  assign history_first_at_head = !history_busy && history_read_valid && history_read_data[WORD_FIRST];
  assign live_start    = live_first_at_head ? LIVE_BASE[23:0] : live_pointer[23:0];
  assign history_start = history_first_at_head ? HISTORY_BASE[23:0] : history_pointer[23:0];
  // words left to the end of the burst, in entries of two words (4 when the burst starts aligned)
  assign live_room     = 3'(4 - live_start[2:1]);
  assign history_room  = 3'(4 - history_start[2:1]);

  always_comb begin
    live_due = 1'b0;
    live_end = 4'd8;
    if (!write_hold && (live_first_at_head || (!live_full && !live_lost && !live_pointer[24]))) begin
      if (live_available >= 10'(live_room))
        live_due = 1'b1;
      else if (!live_busy && live_read_valid && live_available != '0
               && (live_idle[6] || live_read_data[WORD_LAST])) begin
        live_due = 1'b1;
        live_end = 4'({live_start[2:1], 1'b0} + {live_available[2:0], 1'b0});
      end
    end
  end

  always_comb begin
    history_due = 1'b0;
    history_end = 4'd8;
    if (!write_hold && (history_first_at_head || (!history_lost && history_pointer < HISTORY_END))) begin
      if (history_available >= 10'(history_room))
        history_due = 1'b1;
      else if (!history_busy && history_read_valid && history_available != '0
               && (history_idle[6] || history_read_data[WORD_LAST])) begin
        history_due = 1'b1;
        history_end = 4'({history_start[2:1], 1'b0} + {history_available[2:0], 1'b0});
      end
    end
  end

  // The choice works from these flags one cycle late. It waits a cycle after every command, cut or drop that
  // moves a pointer or a head, so a late flag never describes a stream that has changed since.
  logic        live_due_late;
  logic        history_due_late;
  logic [23:0] live_start_late;
  logic [23:0] history_start_late;
  logic [3:0]  live_end_late;
  logic [3:0]  history_end_late;
  logic        live_first_late;
  logic        history_first_late;
  logic        choice_hold;
  logic        discard_hold;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      live_due_late      <= 1'b0;
      history_due_late   <= 1'b0;
      live_start_late    <= '0;
      history_start_late <= '0;
      live_end_late      <= '0;
      history_end_late   <= '0;
      live_first_late    <= 1'b0;
      history_first_late <= 1'b0;
      choice_hold        <= 1'b1;
      discard_hold       <= 1'b0;
    end else begin
      live_due_late      <= live_due;
      history_due_late   <= history_due;
      live_start_late    <= live_start;
      history_start_late <= history_start;
      live_end_late      <= live_end;
      history_end_late   <= history_end;
      live_first_late    <= live_first_at_head;
      history_first_late <= history_first_at_head;
      choice_hold        <= issue_write || issue_read || issue_refresh || stream_cut || job_cancel || readout_start;
      discard_hold       <= live_discard || history_discard;
    end
  end

  // Words that arrive while the live region is full in stop mode, or beyond the history region, are dropped
  // until a stream's first word comes, so that the next capture is not held up behind them. So are the words
  // of a stream cut by an SDRAM reset, which would otherwise be written from the region base.
  logic live_job_pending;
  logic history_job_pending;

  assign live_job_pending    = job_valid && job_kind == JOB_LIVE;
  assign history_job_pending = job_valid && job_kind == JOB_HISTORY;
  assign live_discard    = (live_full || live_lost) && live_read_valid && !live_read_data[WORD_FIRST] && !live_busy
                           && !live_job_pending;
  assign history_discard = (history_pointer >= HISTORY_END || history_lost) && history_read_valid
                           && !history_read_data[WORD_FIRST] && !history_busy && !history_job_pending;

  assign live_read_enable    = (burst_pop && !burst_stream) || live_discard;
  assign history_read_enable = (burst_pop && burst_stream) || history_discard;

  // readout
  logic        readout_busy;
  logic [23:0] readout_next;
  logic [16:0] readout_remaining;
  logic [9:0]  readout_in_flight;
  logic        readout_room;
  logic        readout_abort;
  logic [3:0]  readout_words;

  // The controller never fills the readout FIFO completely, so a write_free of zero means that its write side
  // is in reset, and a readout that meets it is abandoned. The FIFO refuses writes itself in that state, so
  // the abandon may come a cycle later.
  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n)
      readout_abort <= 1'b0;
    else
      readout_abort <= readout_write_free == '0;
  end

  // Like the stream flags, room and burst length are looked up a cycle ahead.
  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      readout_room  <= 1'b0;
      readout_words <= '0;
    end else begin
      readout_room  <= readout_write_free > readout_in_flight + 10'd8;
      readout_words <= readout_remaining > 17'(8 - readout_next[2:0]) ? 4'(8 - readout_next[2:0])
                                                                       : 4'(readout_remaining);
    end
  end

  // register read
  logic        read_data_pending;
  logic        read_data_issued;
  logic [23:0] read_address;

  // job choice
  logic [24:0] live_next;
  logic [24:0] history_next;

  assign live_next    = live_end_late[3] ? {{1'b0, live_start_late[23:3]} + 22'd1, 3'b000}
                                         : {1'b0, live_start_late[23:3], live_end_late[2:0]};
  assign history_next = history_end_late[3] ? {{1'b0, history_start_late[23:3]} + 22'd1, 3'b000}
                                            : {1'b0, history_start_late[23:3], history_end_late[2:0]};

  // The end of region test compares the late start with constants instead of the sums above, which keeps
  // the pointer increment off the path into job_at_end.
  logic live_next_at_end;
  logic history_next_at_end;

  assign live_next_at_end    = live_end_late[3]
                               ? {1'b0, live_start_late[23:3]} == LIVE_END[24:3] - 22'd1 && LIVE_END[2:0] == '0
                               : {1'b0, live_start_late[23:3], live_end_late[2:0]} == LIVE_END;
  assign history_next_at_end = history_end_late[3]
                               ? {1'b0, history_start_late[23:3]} == HISTORY_END[24:3] - 22'd1
                                 && HISTORY_END[2:0] == '0
                               : {1'b0, history_start_late[23:3], history_end_late[2:0]} == HISTORY_END;

  logic write_due;
  assign write_due = live_due_late || history_due_late;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      job_valid  <= 1'b0;
      job_kind   <= JOB_REFRESH;
      job_bank   <= '0;
      job_row    <= '0;
      job_group  <= '0;
      job_offset <= '0;
      job_end    <= '0;
      job_first  <= 1'b0;
      job_words  <= '0;
      job_next   <= '0;
      job_at_end <= 1'b0;
    end else if (job_valid) begin
      if (issue_refresh || issue_write || issue_read || job_cancel)
        job_valid <= 1'b0;
    end else if (initialized && !choice_hold) begin
      job_first <= 1'b0;
      if (refresh_due) begin
        job_valid <= 1'b1;
        job_kind  <= JOB_REFRESH;
      // A discard moves only a stream's head, so it holds back every other job but a refresh. Words discarded
      // at full rate would otherwise hold off the refresh for as long as they come.
      end else if (live_due_late && !discard_hold) begin
        job_valid  <= 1'b1;
        job_kind   <= JOB_LIVE;
        {job_row, job_bank, job_group, job_offset} <= live_start_late;
        job_end    <= live_end_late;
        job_first  <= live_first_late;
        job_next   <= live_next;
        job_at_end <= live_next_at_end;
      end else if (history_due_late && !discard_hold) begin
        job_valid  <= 1'b1;
        job_kind   <= JOB_HISTORY;
        {job_row, job_bank, job_group, job_offset} <= history_start_late;
        job_end    <= history_end_late;
        job_first  <= history_first_late;
        job_next   <= history_next;
        job_at_end <= history_next_at_end;
      end else if (read_data_pending && !read_data_issued && !discard_hold) begin
        job_valid  <= 1'b1;
        job_kind   <= JOB_REGISTER_READ;
        {job_row, job_bank, job_group, job_offset} <= read_address;
        job_end    <= {1'b0, read_address[2:0]} + 4'd1;
      end else if (readout_busy && readout_remaining != '0 && readout_room && !readout_abort && !discard_hold) begin
        job_valid  <= 1'b1;
        job_kind   <= JOB_READOUT;
        {job_row, job_bank, job_group, job_offset} <= readout_next;
        job_end    <= {1'b0, readout_next[2:0]} + readout_words;
        job_words  <= readout_words;
      end
    end
  end

  // A pending write job that follows a burst of its own stream is dropped when that burst is cut short, and
  // when its head at the WRITE is not the word it was chosen for. The WRITE itself waits for a good head, so
  // a cancel never has to stop a command in the same cycle.
  logic job_head_ok;
  assign job_head_ok = job_head_valid && job_head[WORD_FIRST] == job_first;

  logic [3:0] precharge_ready;
  logic [3:0] activate_ready;
  logic [3:0] access_ready;
  logic       activate_any_ready;
  logic       write_bus_ready;
  logic       read_bus_ready;
  logic       all_precharge_ready;
  logic       all_activate_ready;

  // A write job chosen in the cycle of a cut of its stream was chosen from flags that the cut makes stale.
  // It is dropped in the next cycle, while it still waits for job_settle, rather than kept from being
  // chosen, which would put the cut on the job registers' load path.
  logic cut_seen;
  logic cut_seen_stream;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      cut_seen        <= 1'b0;
      cut_seen_stream <= 1'b0;
    end else begin
      cut_seen        <= stream_cut;
      cut_seen_stream <= burst_stream;
    end
  end

  always_comb begin
    job_cancel = 1'b0;
    if (job_valid && job_is_write) begin
      if (stream_cut && burst_stream == job_stream)
        job_cancel = 1'b1;
      else if (cut_seen && cut_seen_stream == job_stream)
        job_cancel = 1'b1;
      else if (!job_settle && job_row_hit && access_ready[job_bank] && write_bus_ready && !job_head_ok)
        job_cancel = 1'b1;
      else if (write_hold)
        job_cancel = 1'b1;
    end
    if (job_valid && job_kind == JOB_READOUT && (readout_abort || readout_start))
      job_cancel = 1'b1;
  end

  // command issue
  // The address lines follow from the job and the row state alone, and only the command waits for the
  // timers, so that the timers reach the command pins through as little logic as possible.
  logic job_go;
  assign job_go = initialized && job_valid && !job_settle;

  always_comb begin
    issue_active        = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;
    issue_write         = 1'b0;
    issue_read          = 1'b0;
    if (job_go) begin
      if (job_kind == JOB_REFRESH) begin
        if (bank_open != '0)
          issue_precharge_all = all_precharge_ready;
        else
          issue_refresh = all_activate_ready;
      end else if (job_row_hit) begin
        if (job_is_write)
          issue_write = access_ready[job_bank] && write_bus_ready && job_head_ok && !write_hold;
        else
          issue_read = access_ready[job_bank] && read_bus_ready
                       && !(job_kind == JOB_READOUT && (readout_abort || readout_start));
      end else if (job_row_open)
        issue_precharge = precharge_ready[job_bank];
      else
        issue_active = activate_ready[job_bank] && activate_any_ready;
    end
  end

  always_comb begin
    command         = COMMAND_NOP;
    command_bank    = job_bank;
    command_address = 13'd0;
    if (job_kind == JOB_REFRESH)
      command_address = 13'b0_0100_0000_0000;
    else if (job_row_hit)
      command_address = {4'b0000, job_group, 3'b000};
    else if (!job_row_open)
      command_address = job_row;

    unique case (init_state)
      INIT_WAIT:
        command_address = 13'b0_0100_0000_0000;
      INIT_SETTLE:
        command = COMMAND_NOP;
      INIT_PRECHARGE: begin
        command         = COMMAND_PRECHARGE;
        command_address = 13'b0_0100_0000_0000;
      end
      INIT_REFRESH:
        if (init_counter == '0)
          command = COMMAND_REFRESH;
      INIT_MODE: begin
        command_bank    = 2'b00;
        command_address = MODE_REGISTER;
        if (init_counter == '0)
          command = COMMAND_MODE;
      end
      default:
        if (issue_active)
          command = COMMAND_ACTIVE;
        else if (issue_precharge || issue_precharge_all)
          command = COMMAND_PRECHARGE;
        else if (issue_refresh)
          command = COMMAND_REFRESH;
        else if (issue_write)
          command = COMMAND_WRITE;
        else if (issue_read)
          command = COMMAND_READ;
    endcase
  end

  // bank timers
  // Each wait counts down to zero, and a ready flag registered beside it says that it will be zero.
  logic [3:0]       bank_open_next;
  logic [3:0][3:0]  precharge_next;
  logic [3:0][3:0]  activate_next;
  logic [3:0][3:0]  access_next;
  logic [3:0]       activate_any_next;
  logic [3:0]       write_bus_next;
  logic [3:0]       read_bus_next;

  always_comb begin
    bank_open_next = bank_open;
    for (int bank = 0; bank < 4; bank++) begin
      precharge_next[bank] = count_down(precharge_wait[bank]);
      activate_next[bank]  = count_down(activate_wait[bank]);
      access_next[bank]    = count_down(access_wait[bank]);
    end
    activate_any_next = count_down(activate_any_wait);
    write_bus_next    = count_down(write_bus_wait);
    read_bus_next     = count_down(read_bus_wait);

    if (issue_active) begin
      bank_open_next[job_bank] = 1'b1;
      access_next[job_bank]    = 4'(T_RCD - 1);
      precharge_next[job_bank] = 4'(T_RAS - 1);
      activate_next[job_bank]  = 4'(T_RC - 1);
      activate_any_next        = 4'(T_RRD - 1);
    end
    if (issue_precharge) begin
      bank_open_next[job_bank] = 1'b0;
      activate_next[job_bank]  = at_least(activate_next[job_bank], T_RP);
    end
    if (issue_precharge_all || init_state == INIT_PRECHARGE) begin
      bank_open_next = '0;
      for (int bank = 0; bank < 4; bank++)
        activate_next[bank] = at_least(activate_next[bank], T_RP);
    end
    if (issue_refresh) begin
      for (int bank = 0; bank < 4; bank++)
        activate_next[bank] = 4'(T_RFC - 1);
    end
    if (init_state == INIT_MODE && init_counter == '0)
      activate_any_next = 4'(T_MRD - 1);
    if (issue_write) begin
      precharge_next[job_bank] = at_least(precharge_next[job_bank], BURST + T_WR);
      write_bus_next           = 4'(BURST - 1);
      read_bus_next            = 4'(BURST - 1);
    end
    if (issue_read) begin
      precharge_next[job_bank] = at_least(precharge_next[job_bank], BURST);
      write_bus_next           = 4'(READ_TO_WRITE - 1);
      read_bus_next            = 4'(BURST - 1);
    end
  end

  // The PRECHARGE ALL flag is worked out from the waits as they stand, and the command of this cycle only
  // overrides it at the end. A WRITE, READ or ACTIVE always leaves its bank open with time to run, and a
  // PRECHARGE closes its bank, so the command never has to pass through the wait arithmetic.
  logic [3:0] precharge_pending;
  logic [3:0] bank_select;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      precharge_pending[bank] = bank_open[bank] && precharge_wait[bank] > 4'd1;
    bank_select = 4'b0001 << job_bank;
  end

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      bank_open           <= '0;
      bank_row            <= '0;
      precharge_wait      <= '0;
      activate_wait       <= '0;
      access_wait         <= '0;
      activate_any_wait   <= '0;
      write_bus_wait      <= '0;
      read_bus_wait       <= '0;
      precharge_ready     <= '1;
      activate_ready      <= '1;
      access_ready        <= '1;
      activate_any_ready  <= 1'b1;
      write_bus_ready     <= 1'b1;
      read_bus_ready      <= 1'b1;
      all_precharge_ready <= 1'b1;
      all_activate_ready  <= 1'b1;
    end else begin
      bank_open         <= bank_open_next;
      precharge_wait    <= precharge_next;
      activate_wait     <= activate_next;
      access_wait       <= access_next;
      activate_any_wait <= activate_any_next;
      write_bus_wait    <= write_bus_next;
      read_bus_wait     <= read_bus_next;
      if (issue_active)
        bank_row[job_bank] <= job_row;

      all_precharge_ready <= issue_precharge_all || init_state == INIT_PRECHARGE
                             || !issue_active && !((issue_write || issue_read) && bank_open[job_bank])
                                && (precharge_pending & ~(issue_precharge ? bank_select : 4'd0)) == '0;
      all_activate_ready  <= activate_any_next == '0;
      for (int bank = 0; bank < 4; bank++) begin
        precharge_ready[bank] <= precharge_next[bank] == '0;
        activate_ready[bank]  <= activate_next[bank] == '0;
        access_ready[bank]    <= access_next[bank] == '0;
        if (activate_next[bank] != '0)
          all_activate_ready <= 1'b0;
      end
      activate_any_ready <= activate_any_next == '0;
      write_bus_ready    <= write_bus_next == '0;
      read_bus_ready     <= read_bus_next == '0;
    end
  end

  // stream pointers and flags

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      live_pointer    <= LIVE_BASE;
      history_pointer <= HISTORY_BASE;
      live_wrap_mode  <= 1'b0;
      live_full       <= 1'b0;
      live_wrapped    <= 1'b0;
      live_done       <= 1'b0;
      history_done    <= 1'b0;
      live_lost       <= 1'b1;
      history_lost    <= 1'b1;
      live_cut        <= 1'b0;
      history_cut     <= 1'b0;
      live_captures   <= '0;
      history_captures <= '0;
      live_idle       <= '0;
      history_idle    <= '0;
    end else begin
      if (!live_idle[6])
        live_idle <= live_idle + 7'd1;
      if (!history_idle[6])
        history_idle <= history_idle + 7'd1;

      // The pointer moves at the WRITE by the words planned, and back if the burst is cut short.
      if (issue_write) begin
        if (job_stream) begin
          history_idle    <= '0;
          history_pointer <= job_next;
          if (job_first) begin
            history_done     <= 1'b0;
            history_lost     <= 1'b0;
            history_cut      <= 1'b0;
            history_captures <= history_captures + 4'd1;
          end
        end else begin
          live_idle <= '0;
          if (job_at_end)
            live_pointer <= (job_first ? job_head[WORD_WRAP] : live_wrap_mode) ? LIVE_BASE : LIVE_END;
          else
            live_pointer <= job_next;
          if (job_first) begin
            live_wrap_mode <= job_head[WORD_WRAP];
            live_full      <= 1'b0;
            live_wrapped   <= 1'b0;
            live_done      <= 1'b0;
            live_lost      <= 1'b0;
            live_cut       <= 1'b0;
            live_captures  <= live_captures + 4'd1;
          end
        end
      end

      // A cut leaves at least one word of the group unwritten, so the pointer stays inside the group.
      if (stream_cut) begin
        if (burst_stream)
          history_pointer <= {1'b0, burst_group, burst_beat + 3'(burst_take)};
        else
          live_pointer <= {1'b0, burst_group, burst_beat + 3'(burst_take)};
      end

      if (burst_active && burst_beat == 3'd7 && burst_reaches_end && !stream_cut) begin
        if (!burst_stream) begin
          if (live_wrap_mode)
            live_wrapped <= 1'b1;
          else
            live_full <= 1'b1;
        end
      end

      if (burst_pop && burst_head[WORD_LAST]) begin
        if (burst_stream)
          history_done <= 1'b1;
        else
          live_done <= 1'b1;
      end
      if (live_discard && live_read_data[WORD_LAST])
        live_done <= 1'b1;
      if (live_discard && live_lost)
        live_cut <= 1'b1;
      if (history_discard && history_lost)
        history_cut <= 1'b1;
      if (history_discard && history_read_data[WORD_LAST])
        history_done <= 1'b1;
    end
  end

  // read returns
  // Bit 0 of read_return says that input_data holds a word to keep in this cycle, read_return_register that
  // it belongs to a READ_DATA access.
  logic [READ_RETURN+BURST-1:0] read_return;
  logic [READ_RETURN+BURST-1:0] read_return_register;
  logic [BURST-1:0]             read_keep;

  always_comb begin
    for (int beat = 0; beat < BURST; beat++)
      read_keep[beat] = 4'(beat) >= {1'b0, job_offset} && 4'(beat) < job_end;
  end

  logic readout_return;
  assign readout_return = read_return[0] && !read_return_register[0];

  // A word stays in flight until the FIFO write that write_free counts, a cycle after it returns. Both sums
  // come from flops alone and the READ only picks one of them, to keep the issue logic off the carry chain.
  logic [9:0] readout_settled;
  logic [9:0] readout_with_burst;
  assign readout_settled    = readout_in_flight - 10'(readout_write_enable);
  assign readout_with_burst = readout_settled + 10'(job_words);

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      read_return          <= '0;
      read_return_register <= '0;
      readout_busy         <= 1'b0;
      readout_next         <= '0;
      readout_remaining    <= '0;
      readout_in_flight    <= '0;
      readout_write_enable <= 1'b0;
      readout_write_data   <= '0;
    end else begin
      read_return          <= read_return >> 1;
      read_return_register <= read_return_register >> 1;
      if (issue_read) begin
        read_return[READ_RETURN+BURST-1:READ_RETURN]          <= read_keep;
        read_return_register[READ_RETURN+BURST-1:READ_RETURN] <= {BURST{job_kind == JOB_REGISTER_READ}};
      end

      readout_write_enable <= readout_return && !readout_abort;
      readout_write_data   <= {4'b0000, dq_in};

      if (issue_read && job_kind == JOB_READOUT) begin
        readout_next      <= {readout_next[23:3] + 21'd1, 3'b000};
        readout_remaining <= readout_remaining - 17'(job_words);
      end
      readout_in_flight <= issue_read && job_kind == JOB_READOUT ? readout_with_burst : readout_settled;

      if (readout_start) begin
        readout_busy      <= 1'b1;
        readout_next      <= readout_address;
        readout_remaining <= readout_count;
      end else if (readout_busy && readout_remaining == '0 && readout_in_flight == '0)
        readout_busy <= 1'b0;

      // A new readout replaces one that is still running, which happens only after a bridge reset.
      if (readout_abort || readout_start) begin
        readout_in_flight <= '0;
        for (int beat = 0; beat < READ_RETURN + BURST; beat++)
          if (!read_return_register[beat])
            read_return[beat] <= 1'b0;
      end
      if (readout_abort) begin
        readout_busy      <= 1'b0;
        readout_remaining <= '0;
      end
    end
  end

  // efficiency counters
  logic [31:0] write_words;
  logic [31:0] write_cycles;
  logic [31:0] refresh_count;
  logic        write_first;
  logic        write_pending;

  assign write_first   = issue_write && job_first;
  assign write_pending = write_due || (job_valid && job_is_write) || burst_active;

  // The counters add a cycle late, to keep the WRITE decision off their carry chains.
  logic counted_first;
  logic counted_word;
  logic counted_cycle;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      counted_first <= 1'b0;
      counted_word  <= 1'b0;
      counted_cycle <= 1'b0;
      write_words   <= '0;
      write_cycles  <= '0;
      refresh_count <= '0;
    end else begin
      counted_first <= write_first;
      counted_word  <= beat_take;
      counted_cycle <= write_pending;
      if (counted_first) begin
        write_words  <= 32'(counted_word);
        write_cycles <= 32'd1;
      end else begin
        write_words  <= write_words + 32'(counted_word);
        write_cycles <= write_cycles + 32'(counted_cycle);
      end
      if (issue_refresh)
        refresh_count <= refresh_count + 32'd1;
    end
  end

  // register slave
  // The request and its held fields are caught in flops of their own before any decoding, so the only
  // endpoints of the crossing from the bridge are these flops, and the answer flops stay in this domain.
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [23:0] request_data;
  logic [31:0] status_word;

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request         <= register_request;
      request_write   <= register_write;
      request_address <= register_address;
      request_data    <= register_write_data[23:0];
    end
  end

  // The capture numbers change in the same cycle as the flags of their stream, so a host that sees a new
  // number knows that the flags belong to the new stream.
  assign status_word = {8'd0, history_captures, live_captures, 7'd0, history_cut, live_cut, readout_busy, write_hold, live_done, history_done, live_wrapped, live_full,
                        initialized};

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
      read_address         <= '0;
      read_data_pending    <= 1'b0;
      read_data_issued     <= 1'b0;
      write_hold           <= 1'b0;
    end else begin
      register_acknowledge <= 1'b0;
      if (issue_read && job_kind == JOB_REGISTER_READ)
        read_data_issued <= 1'b1;

      if (read_data_pending) begin
        if (read_return[0] && read_return_register[0]) begin
          register_acknowledge <= 1'b1;
          register_read_data   <= dq_in;
          register_error       <= 1'b0;
          read_address         <= read_address + 24'd1;
          read_data_pending    <= 1'b0;
          read_data_issued     <= 1'b0;
        end
      end else if (request) begin
        register_error <= 1'b0;
        if (request_write) begin
          register_acknowledge <= 1'b1;
          register_read_data   <= '0;
          if (request_address == ADDRESS_READ_ADDRESS)
            read_address <= request_data;
          else if (request_address == ADDRESS_WRITE_HOLD)
            write_hold <= request_data[0];
          else
            register_error <= 1'b1;
        end else if (request_address == ADDRESS_READ_DATA) begin
          read_data_pending <= 1'b1;
        end else begin
          register_acknowledge <= 1'b1;
          unique case (request_address)
            ADDRESS_ID:              register_read_data <= SDRAM_ID;
            ADDRESS_STATUS:          register_read_data <= status_word;
            ADDRESS_LIVE_POINTER:    register_read_data <= {7'd0, live_pointer};
            ADDRESS_HISTORY_POINTER: register_read_data <= {7'd0, history_pointer};
            ADDRESS_READ_ADDRESS:    register_read_data <= {8'd0, read_address};
            ADDRESS_WRITE_WORDS:     register_read_data <= write_words;
            ADDRESS_WRITE_CYCLES:    register_read_data <= write_cycles;
            ADDRESS_REFRESH_COUNT:   register_read_data <= refresh_count;
            ADDRESS_WRITE_HOLD:      register_read_data <= {31'd0, write_hold};
            default: begin
              register_read_data <= '0;
              register_error     <= 1'b1;
            end
          endcase
        end
      end
    end
  end

  // pin registers
  logic [31:0] beat_data;
  assign beat_data = issue_write ? job_head[31:0] : burst_beat[0] ? burst_head[63:32] : burst_head[31:0];

  always_ff @(posedge clock or negedge local_reset_n) begin
    if (!local_reset_n) begin
      command_register   <= COMMAND_INHIBIT;
      bank_register      <= '0;
      address_register   <= '0;
      dqm_register       <= 4'hF;
      dq_out_register    <= '0;
      dq_enable_register <= 1'b0;
    end else begin
      command_register   <= command;
      bank_register      <= command_bank;
      address_register   <= command_address;
      dqm_register       <= (issue_write || burst_active) && !beat_take ? 4'hF : 4'h0;
      dq_out_register    <= beat_data;
      dq_enable_register <= issue_write || burst_active;
    end
  end

  io_output_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cke_pin (
    .clock   (clock),
    .reset_n (1'b1),
    .data    (cke_register),
    .pad     (sdram_cke)
  );

  io_output_register #(
    .WIDTH       (4),
    .RESET_VALUE (COMMAND_INHIBIT)
  ) u_command_pins (
    .clock   (clock),
    .reset_n (local_reset_n),
    .data    (command_register),
    .pad     ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
  );

  io_output_register #(
    .WIDTH       (15),
    .RESET_VALUE ('0)
  ) u_address_pins (
    .clock   (clock),
    .reset_n (local_reset_n),
    .data    ({bank_register, address_register}),
    .pad     ({sdram_ba, sdram_address})
  );

  io_output_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'hF)
  ) u_dqm_pins (
    .clock   (clock),
    .reset_n (local_reset_n),
    .data    (dqm_register),
    .pad     (sdram_dqm)
  );

  io_bidirectional_register #(
    .WIDTH (32)
  ) u_dq_pins (
    .clock         (clock),
    .reset_n       (local_reset_n),
    .output_data   (dq_out_register),
    .output_enable (dq_enable_register),
    .input_data    (dq_in),
    .pad           (sdram_dq)
  );

endmodule
