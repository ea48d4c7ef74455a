// Parabola terms of the plane totals over three stages, one carry chain each: N = C0 - C2 and
// the outer sum, then |N| and D = C0 - 2*C1 + C2 with the contrast sum, then |D|. The data stages
// run freely on the held totals and the token marks the window.
module zfe_top_peak (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_measured,
  input  logic             in_surface,
  input  logic [2:0][32:0] sum,
  output logic             out_valid,
  output logic             out_measured,
  output logic             out_surface,
  output logic [32:0]      magnitude,
  output logic             numerator_positive,
  output logic             numerator_zero,
  output logic [33:0]      denominator_magnitude,
  output logic             denominator_negative,
  output logic             denominator_zero,
  output logic [34:0]      contrast
);

  // Stage 1: numerator and outer sum
  logic [33:0] numerator;
  logic [33:0] outer;
  logic [32:0] middle;

  always_ff @(posedge clk) begin
    numerator <= {1'b0, sum[0]} - {1'b0, sum[2]};
    outer     <= {1'b0, sum[0]} + {1'b0, sum[2]};
    middle    <= sum[1];
  end

  // Stage 2: |N|, denominator and contrast
  logic [32:0] magnitude_2;
  logic        positive_2;
  logic        zero_2;
  logic [34:0] denominator;
  logic [34:0] contrast_2;
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] numerator_negated;
  // verilator lint_on UNUSEDSIGNAL

  assign numerator_negated = -numerator;

  always_ff @(posedge clk) begin
    magnitude_2 <= numerator[33] ? numerator_negated[32:0] : numerator[32:0];
    zero_2      <= numerator == 34'd0;
    positive_2  <= ~numerator[33] & (numerator != 34'd0);
    denominator <= {1'b0, outer} - {1'b0, middle, 1'b0};
    contrast_2  <= {1'b0, outer} + {2'b00, middle};
  end

  // Stage 3: |D|
  // verilator lint_off UNUSEDSIGNAL
  logic [34:0] denominator_negated;
  // verilator lint_on UNUSEDSIGNAL

  assign denominator_negated = -denominator;

  always_ff @(posedge clk) begin
    magnitude             <= magnitude_2;
    numerator_positive    <= positive_2;
    numerator_zero        <= zero_2;
    denominator_magnitude <= denominator[34] ? denominator_negated[33:0] : denominator[33:0];
    denominator_negative  <= denominator[34];
    denominator_zero      <= denominator == 35'd0;
    contrast              <= contrast_2;
  end

  // Window token
  logic [2:0] valid_delay;
  logic [2:0] measured_delay;
  logic [2:0] surface_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    measured_delay <= {measured_delay[1:0], in_measured};
    surface_delay  <= {surface_delay[1:0], in_surface};
  end

  assign out_valid    = valid_delay[2];
  assign out_measured = measured_delay[2];
  assign out_surface  = surface_delay[2];

endmodule
