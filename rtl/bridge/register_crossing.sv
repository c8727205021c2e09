// Register access crossing from the bridge domain into one target domain.
// The bridge side flips a request toggle while the parser holds the request fields still,
// and the target side echoes it on its acknowledge toggle once the register slave has answered.
// A reset of either domain clears both sides at once and each side leaves it through its own
// synchronizer, so no toggle survives a reset. The parser learns of a target reset from ready.

module register_crossing (
  input  logic        bridge_clock,
  input  logic        bridge_reset_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_address,
  input  logic [31:0] start_write_data,
  output logic        ready,
  output logic        done,
  output logic        done_error,
  output logic        done_refused,
  output logic [31:0] done_read_data,

  input  logic        target_clock,
  input  logic        target_reset_n,
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_acknowledge,
  input  logic [31:0] register_read_data,
  input  logic        register_error,
  input  logic        register_refused
);

  logic either_reset_n;
  assign either_reset_n = bridge_reset_n & target_reset_n;

  // bridge side reset
  logic [1:0] bridge_release;
  logic       bridge_side_reset_n;

  always_ff @(posedge bridge_clock or negedge either_reset_n) begin
    if (!either_reset_n)
      bridge_release <= 2'b00;
    else
      bridge_release <= {bridge_release[0], 1'b1};
  end

  assign bridge_side_reset_n = bridge_release[1];

  // The bridge side clears asynchronously on a target reset, so the parser sees its state
  // through two more flops.
  logic       alive;
  logic [1:0] ready_sync;

  always_ff @(posedge bridge_clock or negedge bridge_side_reset_n) begin
    if (!bridge_side_reset_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  always_ff @(posedge bridge_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n)
      ready_sync <= 2'b00;
    else
      ready_sync <= {ready_sync[0], alive};
  end

  assign ready = ready_sync[1];

  // request toggle
  logic       request_toggle;
  logic       busy;
  logic       acknowledge_toggle;
  logic [1:0] acknowledge_sync;
  logic       echoed;

  assign echoed = acknowledge_sync[1] == request_toggle;

  always_ff @(posedge bridge_clock or negedge bridge_side_reset_n) begin
    if (!bridge_side_reset_n) begin
      request_toggle   <= 1'b0;
      busy             <= 1'b0;
      acknowledge_sync <= 2'b00;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};
      if (start && !busy) begin
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
      end else if (busy && echoed) begin
        busy <= 1'b0;
      end
    end
  end

  // Done is caught in one flop that only the bridge reset clears, because a target reset
  // can clear busy at any moment.
  always_ff @(posedge bridge_clock or negedge bridge_reset_n) begin
    if (!bridge_reset_n)
      done <= 1'b0;
    else
      done <= busy && echoed;
  end

  assign register_write      = start_write;
  assign register_address    = start_address;
  assign register_write_data = start_write_data;

  // target side reset
  logic [1:0] target_release;
  logic       target_side_reset_n;

  always_ff @(posedge target_clock or negedge either_reset_n) begin
    if (!either_reset_n)
      target_release <= 2'b00;
    else
      target_release <= {target_release[0], 1'b1};
  end

  assign target_side_reset_n = target_release[1];

  // acknowledge toggle
  logic [1:0] request_sync;
  logic       outstanding;
  logic       new_request;

  assign new_request = !outstanding && request_sync[1] != acknowledge_toggle;

  always_ff @(posedge target_clock or negedge target_side_reset_n) begin
    if (!target_side_reset_n) begin
      request_sync       <= 2'b00;
      acknowledge_toggle <= 1'b0;
      outstanding        <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      if (new_request)
        outstanding <= 1'b1;
      else if (outstanding && register_acknowledge) begin
        outstanding        <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // The request pulse leaves from a flop that only the target reset clears, so a bridge
  // reset never cuts it short in front of the slave.
  always_ff @(posedge target_clock or negedge target_reset_n) begin
    if (!target_reset_n)
      register_request <= 1'b0;
    else
      register_request <= new_request;
  end

  // answer, no reset
  always_ff @(posedge target_clock) begin
    if (outstanding && register_acknowledge) begin
      done_read_data <= register_read_data;
      done_error     <= register_error;
      done_refused   <= register_refused;
    end
  end

endmodule
