// ECP5 IDDRX2F behavioural model
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
  // Sampling window of the lane budget (timing document, LVDS lanes and forwarded clocks): setup and hold
  // at the pins (cited) and jitter on each side (assumed)
  parameter int SETUP_PS = 320,
  parameter int HOLD_PS = 320,
  parameter int JITTER_PS = 100
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  // Window figures and seed, from plusargs where given. They are read as the variables are declared, so
  // that a testbench finds them at time 0.
  function automatic int setting(int index, int fallback);
    int value;
    case (index)
      0: return $value$plusargs("iddr_setup_ps=%d", value) ? value : fallback;
      1: return $value$plusargs("iddr_hold_ps=%d", value) ? value : fallback;
      2: return $value$plusargs("iddr_jitter_ps=%d", value) ? value : fallback;
      default: return $value$plusargs("iddr_seed=%d", value) ? value : fallback;
    endcase
  endfunction

  int setup_ps = setting(0, SETUP_PS);
  int hold_ps = setting(1, HOLD_PS);
  int jitter_ps = setting(2, JITTER_PS);
  int unsigned seed = setting(3, 1);
  int unsigned early_state;
  int unsigned late_state;
  realtime window_before;
  realtime window_after;

  function automatic int unsigned name_hash(string text, int unsigned start);
    int unsigned hash;
    hash = start ^ 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ {24'd0, text[i]}) * 32'h0100_0193;
    return hash;
  endfunction

  initial begin
    window_before = (setup_ps + jitter_ps) / 1000.0;
    window_after = (hold_ps + jitter_ps) / 1000.0;
    early_state = name_hash($sformatf("%m"), seed) | 32'd1;
    late_state = name_hash($sformatf("%m late"), seed) | 32'd1;
  end

  // Early and late bits draw from streams of their own, so that each process writes only its own state.
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Random bits taken, for the testbench
  longint early_bits = 0;
  longint late_bits = 0;

  // Bits taken on both edges of ECLK, newest at the top
  logic [3:0] history;
  logic [3:0] loaded;
  realtime    last_change = -1.0e9;
  realtime    sample_time = -1.0e9;
  longint     sample_count = 0;
  longint     loaded_count = -1;
  longint     late_count = -1;
  logic       late_bit = 1'b0;
  logic       loaded_late_bit = 1'b0;
  longint     loaded_late_count = -2;

  // A transition within the window before the edge gives a random bit. The newest bit of the history may
  // have been replaced late, so it is taken through the same test as at SCLK.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin : sample
    logic taken;
    if (RST)
      history <= 4'b0000;
    else begin
      taken = D;
      if ($realtime - last_change <= window_before) begin
        early_state = next_state(early_state);
        taken = early_state[16];
        early_bits++;
      end
      history <= {taken, late_count == sample_count ? late_bit : history[3], history[2:1]};
      sample_time = $realtime;
      sample_count++;
    end
  end

  // A transition within the window after the edge replaces the newest bit. The next edge is a bit time
  // away, so the bit is still the newest when the transition comes.
  always @(D) begin
    last_change = $realtime;
    if ($realtime - sample_time <= window_after && late_count != sample_count) begin
      late_state = next_state(late_state);
      late_bit = late_state[16];
      late_count = sample_count;
      late_bits++;
      if (loaded_count == sample_count) begin
        loaded_late_bit = late_bit;
        loaded_late_count = sample_count;
      end
    end
  end

  // Q0 is the earliest of the four bits
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      loaded <= 4'b0000;
      loaded_count = -1;
    end else begin
      loaded <= {late_count == sample_count ? late_bit : history[3], history[2:0]};
      loaded_count = sample_count;
    end
  end

  // Q3 takes a late replacement that comes after the load and keeps it until the next load, while later
  // edges go on to replace bits of their own.
  assign Q3 = loaded_late_count == loaded_count ? loaded_late_bit : loaded[3];
  assign {Q2, Q1, Q0} = loaded[2:0];

  // Word alignment is left to the fabric, so the model refuses ALIGNWD.
  always @(posedge ALIGNWD)
    $error("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
