// Shift phase generation and scan_en retiming.
// A two-flop twisted ring divides scan_clk by four into four phases a quarter period apart. It is
// cleared asynchronously while test_mode is low, so the first phase-0 edge after test entry is
// known. scan_en is registered once on phase 0 and retimed on phases 1 to 3, so that all four
// groups change mode in the same shift cycle.
module zfe_top_phase (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] phase,
  output logic [3:0] group_scan_en
);

  // Twisted ring
  logic ring_q0;
  logic ring_q1;

  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      ring_q0 <= 1'b0;
      ring_q1 <= 1'b0;
    end else begin
      ring_q0 <= ~ring_q1;
      ring_q1 <= ring_q0;
    end
  end

  // Phase drivers, named cells so the constraints can find them
  BUFx2_ASAP7_75t_R u_phase0 (
    .A (ring_q0),
    .Y (phase[0])
  );

  BUFx2_ASAP7_75t_R u_phase1 (
    .A (ring_q1),
    .Y (phase[1])
  );

  INVx2_ASAP7_75t_R u_phase2 (
    .A (ring_q0),
    .Y (phase[2])
  );

  INVx2_ASAP7_75t_R u_phase3 (
    .A (ring_q1),
    .Y (phase[3])
  );

  // scan_en retiming
  logic enable_ph0;
  logic enable_ph1;
  logic enable_ph2;
  logic enable_ph3;

  always_ff @(posedge phase[0]) begin
    enable_ph0 <= scan_en;
  end

  always_ff @(posedge phase[1]) begin
    enable_ph1 <= enable_ph0;
  end

  always_ff @(posedge phase[2]) begin
    enable_ph2 <= enable_ph0;
  end

  always_ff @(posedge phase[3]) begin
    enable_ph3 <= enable_ph0;
  end

  // These flops have no reset and no clock in func, so test_mode forces every group to 0 there
  assign group_scan_en[0] = enable_ph0 & test_mode;
  assign group_scan_en[1] = enable_ph1 & test_mode;
  assign group_scan_en[2] = enable_ph2 & test_mode;
  assign group_scan_en[3] = enable_ph3 & test_mode;

endmodule
