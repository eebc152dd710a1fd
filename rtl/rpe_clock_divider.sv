module rpe_clock_divider (
  input  logic core_clock,
  input  logic core_reset,
  input  logic cfg_port_reset_n,
  input  logic cfg_sync_reset,
  input  logic test_mode,
  output logic cfg_clock,
  output logic cfg_reset,
  output logic cfg_reset_core,
  output logic cfg_reset_core_registered,
  output logic cfg_output_reset,
  output logic axi_phase
);

  localparam int STOP_DELAY = 6;

  // control reset pin seen on the core clock, which never stops
  logic cfg_port_reset_n_seen;

  rpe_sync_bit u_cfg_reset_sync (
    .clock    (core_clock),
    .data_in  (cfg_port_reset_n),
    .data_out (cfg_port_reset_n_seen)
  );

  // the stop waits six edges after the pin is seen, eight in all, so that the
  // control domain's own synchronizer asserts and its logic takes the reset
  // before clk_cfg stops; release of either reset restarts the clock at once
  logic [STOP_DELAY-1:0] cfg_reset_history;

  always_ff @(posedge core_clock) begin
    if (cfg_port_reset_n_seen) begin
      cfg_reset_history <= '0;
    end else begin
      cfg_reset_history <= {cfg_reset_history[STOP_DELAY-2:0], 1'b1};
    end
  end

  // divide by two
  logic       stop;
  logic       stop_next;
  logic       divided;
  logic [1:0] restart_hold;

  assign stop_next = core_reset & cfg_reset_history[STOP_DELAY-1];

  // the toggle is updated with a blocking assignment, last in this block, so
  // that in simulation the clk_cfg flops sample with the clk_core flops of the
  // same edge and not after their updates; it is the same register in
  // synthesis, and it is read only here, before its update
  //
  // the control domain is held in reset for the first two rising clk_cfg edges
  // after a stop (three with the copy below), because its synchronizer was not
  // clocked during the stop and may not have asserted, after power-up in
  // particular
  //
  // test mode keeps the divider running whatever the stop register holds
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge core_clock) begin
    logic divided_next;
    divided_next = (stop & ~test_mode) ? 1'b0 : ~divided;
    stop <= stop_next;
    axi_phase <= ~divided_next & ~(stop_next & ~test_mode);
    if (stop) begin
      restart_hold <= 2'b11;
    end else if (divided_next && !divided) begin
      restart_hold <= {restart_hold[0], 1'b0};
    end
    divided = divided_next;
  end
  /* verilator lint_on BLKSEQ */

  // the AXI outputs are gated from clk_cfg registers alone, because the restart
  // hold is a clk_core register and would leave the 710 ps output budget only
  // one clk_core period; the copy lags the hold by one clk_cfg edge, so the
  // outputs stay low for one edge longer after a restart, and the control
  // domain stays in reset for that edge too, so that the slave never takes a
  // transfer while its ready outputs still read low
  logic restart_hold_seen;

  always_ff @(posedge cfg_clock) begin
    restart_hold_seen <= restart_hold[1] & ~test_mode;
  end

  assign cfg_reset = cfg_sync_reset | (restart_hold[1] & ~test_mode) | restart_hold_seen;

  // the control reset as the other domains see it: from the clk_core edge
  // that shows rst_cfg_n low through its synchronizer on, and for as long as
  // the control domain is in reset; at power-up clk_cfg may not have run, and
  // its stop may come only at the release (an 8-cycle reset), so that the
  // control registers and cfg_reset are unknown until then, while this view
  // is known from the second clk_core edge of the reset on: the pin seen low
  // covers the edges up to the stop, and the restart hold those after it
  assign cfg_reset_core = cfg_reset | (~cfg_port_reset_n_seen & ~test_mode);

  // one register of it, for the synchronizers of the receive domains
  always_ff @(posedge core_clock) begin
    cfg_reset_core_registered <= cfg_reset_core;
  end

  assign cfg_output_reset = cfg_sync_reset | restart_hold_seen;

  rpe_clock_buffer u_clock_buffer (
    .clock_in  (divided),
    .clock_out (cfg_clock)
  );

endmodule
