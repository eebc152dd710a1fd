module rpe_psm_span
  import rpe_pkg::APS_NR, rpe_pkg::APS_WTR, rpe_pkg::APS_SF;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        signal_fail,
  input  logic        forced,
  // the far end's source node and switched status are read by software only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] aps_received,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        aps_received_valid,
  input  logic [3:0]  node_id,
  input  logic [15:0] holdoff,
  input  logic [15:0] wtr,
  input  logic        timer_tick,
  output logic        switched_next,
  output logic        switched,
  output logic        waiting,
  output logic [15:0] aps_transmit
);

  // bit 2 is the switch, bit 1 the wait-to-restore timer
  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] HOLDOFF = 3'b001;
  localparam logic [2:0] SIGNAL_FAIL = 3'b100;
  localparam logic [2:0] WAIT = 3'b110;
  localparam logic [2:0] REMOTE = 3'b101;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [2:0] state_if_fail;
  logic [2:0] state_if_clear;
  logic [2:0] restore_state;

  // settings
  logic holdoff_zero;
  logic wtr_zero;

  always_ff @(posedge clock) begin
    holdoff_zero <= (holdoff == '0);
    wtr_zero <= (wtr == '0);
  end

  // a forced switch is a signal fail without the hold-off
  logic fail;

  assign fail = signal_fail | forced;

  // received request
  logic [3:0] request_received;
  logic       received_nr;
  logic       received_request;

  assign request_received = aps_received[7:4];

  always_ff @(posedge clock) begin
    if (reset) begin
      received_nr <= 1'b0;
      received_request <= 1'b0;
    end else begin
      received_nr <= aps_received_valid & (request_received != APS_SF) & (request_received != APS_WTR);
      received_request <= aps_received_valid & ((request_received == APS_SF) | (request_received == APS_WTR));
    end
  end

  // receive guard
  // received aps is ignored until two ticks after signal fail and the force clear, so that
  // a mirror left over from before the failure is never acted on
  logic [1:0] guard_count;
  logic       trusted_nr;
  logic       trusted_request;

  always_ff @(posedge clock) begin
    if (reset | fail) begin
      guard_count <= 2'd2;
    end else if (timer_tick && guard_count != '0) begin
      guard_count <= guard_count - 1'b1;
    end
  end

  assign trusted_nr = received_nr & (guard_count == '0);
  assign trusted_request = received_request & (guard_count == '0);

  // hold-off timer
  // the count is loaded outside its state and counts ticks inside it, and a
  // registered flag marks the last tick to keep the compare off the state path
  logic [15:0] holdoff_count;
  logic [15:0] holdoff_count_next;
  logic        holdoff_last;
  logic        holdoff_expire;

  always_comb begin
    if (state != HOLDOFF) begin
      holdoff_count_next = holdoff;
    end else if (timer_tick) begin
      holdoff_count_next = holdoff_count - 1'b1;
    end else begin
      holdoff_count_next = holdoff_count;
    end
  end

  always_ff @(posedge clock) begin
    holdoff_count <= holdoff_count_next;
    holdoff_last <= (holdoff_count_next <= 16'd1);
  end

  assign holdoff_expire = timer_tick & holdoff_last;

  // wait-to-restore timer
  logic [15:0] wtr_count;
  logic [15:0] wtr_count_next;
  logic        wtr_last;
  logic        wtr_expire;

  always_comb begin
    if (state != WAIT) begin
      wtr_count_next = wtr;
    end else if (timer_tick) begin
      wtr_count_next = wtr_count - 1'b1;
    end else begin
      wtr_count_next = wtr_count;
    end
  end

  always_ff @(posedge clock) begin
    wtr_count <= wtr_count_next;
    wtr_last <= (wtr_count_next <= 16'd1);
  end

  assign wtr_expire = timer_tick & wtr_last;

  // next state
  // both branches come from registers, so signal fail passes one mux only
  assign restore_state = trusted_nr ? IDLE : REMOTE;

  always_comb begin
    case (state)
      IDLE: state_if_fail = (holdoff_zero | forced) ? SIGNAL_FAIL : HOLDOFF;
      HOLDOFF: state_if_fail = (holdoff_expire | forced) ? SIGNAL_FAIL : HOLDOFF;
      default: state_if_fail = SIGNAL_FAIL;
    endcase
  end

  always_comb begin
    case (state)
      SIGNAL_FAIL: state_if_clear = wtr_zero ? restore_state : WAIT;
      WAIT: state_if_clear = wtr_expire ? restore_state : WAIT;
      REMOTE: state_if_clear = trusted_nr ? IDLE : REMOTE;
      default: state_if_clear = trusted_request ? REMOTE : IDLE;
    endcase
  end

  assign state_next = fail ? state_if_fail : state_if_clear;
  assign switched_next = state_next[2];

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign switched = state[2];
  assign waiting = state[1];

  // transmitted aps
  logic [3:0] request_next;

  always_comb begin
    case (state_next)
      SIGNAL_FAIL: request_next = APS_SF;
      WAIT: request_next = APS_WTR;
      default: request_next = APS_NR;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      aps_transmit <= '0;
    end else begin
      aps_transmit <= {7'd0, switched_next, request_next, node_id};
    end
  end

endmodule
