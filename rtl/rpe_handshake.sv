module rpe_handshake #(
  parameter int               WIDTH = 1,
  // with DATA_RESET set, the destination word takes RESET_DATA in its reset
  parameter bit               DATA_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_DATA = '0
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  localparam logic [1:0] SETTLED = 2'd3;

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // source side
  // the request is held low through the reset and three edges after it before
  // the acknowledge is read again, so that a destination with a faster clock
  // has taken the low request and answered it by then: a destination that
  // left its reset while the request was still unknown (clk_cfg stops through
  // the power-up reset) is known again, and a capture that the reset left
  // pending ends before the held word can change
  logic [1:0]       settle_count;
  logic             settled;
  logic             source_idle;
  logic [WIDTH-1:0] held;

  assign settled = settle_count == SETTLED;
  assign source_idle = settled & (request == acknowledge_seen);

  rpe_sync_bit u_acknowledge_sync (
    .clock    (source_clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge source_clock) begin
    if (source_reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  always_ff @(posedge source_clock) begin
    if (source_idle) begin
      held <= source_data;
    end
  end

  // a new request each time the last one is acknowledged
  always_ff @(posedge source_clock) begin
    if (source_reset | ~settled) begin
      request <= 1'b0;
    end else begin
      request <= ~acknowledge_seen;
    end
  end

  // destination side
  logic capture;

  rpe_sync_bit u_request_sync (
    .clock    (destination_clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen != acknowledge;

  if (DATA_RESET) begin : g_data_reset
    always_ff @(posedge destination_clock) begin
      if (destination_reset) begin
        destination_data <= RESET_DATA;
      end else if (capture) begin
        destination_data <= held;
      end
    end
  end else begin : g_data_kept
    always_ff @(posedge destination_clock) begin
      if (capture) begin
        destination_data <= held;
      end
    end
  end

  always_ff @(posedge destination_clock) begin
    if (destination_reset) begin
      acknowledge <= 1'b0;
      destination_update <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      destination_update <= capture;
    end
  end

endmodule
