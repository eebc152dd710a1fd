module rpe_psm
  import rpe_pkg::VARIANT_NORMAL, rpe_pkg::VARIANT_WRAPPED, rpe_pkg::VARIANT_STEERED;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        sf_e,
  input  logic        sf_w,
  input  logic        forced_e,
  input  logic        forced_w,
  input  logic [15:0] aps_rx_e,
  input  logic [15:0] aps_rx_w,
  input  logic        aps_rx_valid_e,
  input  logic        aps_rx_valid_w,
  input  logic        steer,
  input  logic [3:0]  node_id,
  input  logic [15:0] holdoff,
  input  logic [15:0] wtr,
  input  logic        timer_tick,
  output logic [1:0]  variant_e_a,
  output logic [1:0]  variant_w_a,
  output logic        loopback_enable_next_e,
  output logic        loopback_enable_next_w,
  output logic [15:0] aps_tx_e,
  output logic [15:0] aps_tx_w,
  output logic [9:0]  status
);

  // span machines
  logic switched_next_e;
  logic switched_next_w;
  logic switched_e;
  logic switched_w;
  logic waiting_e;
  logic waiting_w;

  rpe_psm_span u_span_e (
    .clock              (clock),
    .reset              (reset),
    .signal_fail        (sf_e),
    .forced             (forced_e),
    .aps_received       (aps_rx_e),
    .aps_received_valid (aps_rx_valid_e),
    .node_id            (node_id),
    .holdoff            (holdoff),
    .wtr                (wtr),
    .timer_tick         (timer_tick),
    .switched_next      (switched_next_e),
    .switched           (switched_e),
    .waiting            (waiting_e),
    .aps_transmit       (aps_tx_e)
  );

  rpe_psm_span u_span_w (
    .clock              (clock),
    .reset              (reset),
    .signal_fail        (sf_w),
    .forced             (forced_w),
    .aps_received       (aps_rx_w),
    .aps_received_valid (aps_rx_valid_w),
    .node_id            (node_id),
    .holdoff            (holdoff),
    .wtr                (wtr),
    .timer_tick         (timer_tick),
    .switched_next      (switched_next_w),
    .switched           (switched_w),
    .waiting            (waiting_w),
    .aps_transmit       (aps_tx_w)
  );

  // variants
  // a switched span moves the port on the far side of the node, which loops
  // the selection that was meant for the switched span
  logic [1:0] protection;
  logic [1:0] variant_next_e;
  logic [1:0] variant_next_w;

  assign protection = steer ? VARIANT_STEERED : VARIANT_WRAPPED;
  assign variant_next_e = switched_next_w ? protection : VARIANT_NORMAL;
  assign variant_next_w = switched_next_e ? protection : VARIANT_NORMAL;

  always_ff @(posedge clock) begin
    if (reset) begin
      variant_e_a <= VARIANT_NORMAL;
      variant_w_a <= VARIANT_NORMAL;
    end else begin
      variant_e_a <= variant_next_e;
      variant_w_a <= variant_next_w;
    end
  end

  // loopback gate hold
  // the gate stays open three cycles after the variant ends, while the last
  // protection words pass the map address, the macro and the map entry
  logic [1:0] hold_e;
  logic [1:0] hold_w;

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_e <= '0;
    end else if (switched_next_w) begin
      hold_e <= 2'd3;
    end else if (hold_e != '0) begin
      hold_e <= hold_e - 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_w <= '0;
    end else if (switched_next_e) begin
      hold_w <= 2'd3;
    end else if (hold_w != '0) begin
      hold_w <= hold_w - 1'b1;
    end
  end

  assign loopback_enable_next_e = switched_next_w | (hold_e != '0) | reset;
  assign loopback_enable_next_w = switched_next_e | (hold_w != '0) | reset;

  // status, as PSM_STATUS bits 9:0
  assign status = {switched_w, switched_e, waiting_w, waiting_e, sf_w, sf_e, variant_w_a, variant_e_a};

endmodule
