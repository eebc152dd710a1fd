module rpe_region_gate (
  input  logic clock,
  input  logic enable_next,
  input  logic test_mode,
  output logic gated_clock,
  output logic edge_passed
);

  // the enable register stands beside its gate, so that it meets setup at the
  // gate's own clock arrival
  logic enable;

  always_ff @(posedge clock) begin
    enable <= enable_next;
  end

  // high in each cycle whose opening edge the gate let through, so that the
  // gated logic can tell at an edge whether the gate was closed at the last one
  always_ff @(posedge clock) begin
    edge_passed <= enable | test_mode;
  end

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clock)
  );

endmodule
