// Parabola terms of the plane totals: |N| with N = C0 - C2, |D| with D = C0 - 2*C1 + C2, their
// signs and zero flags, and the contrast sum C0 + C1 + C2. Two stages, each a subtract pair and a
// select; the data stages run freely on the held totals and the token marks the window.
module zfe_top_peak (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic            in_measured,
  input  logic            in_surface,
  input  logic [2:0][32:0] sum,
  output logic            out_valid,
  output logic            out_measured,
  output logic            out_surface,
  output logic [32:0]     magnitude,
  output logic            numerator_positive,
  output logic            numerator_zero,
  output logic [33:0]     denominator_magnitude,
  output logic            denominator_negative,
  output logic            denominator_zero,
  output logic [34:0]     contrast
);

  // Stage 1: numerator and outer sum
  logic [33:0] numerator_forward;
  logic [32:0] numerator_reverse;
  logic [32:0] numerator_magnitude;
  logic        numerator_positive_1;
  logic        numerator_zero_1;
  logic [33:0] outer_1;
  logic [32:0] middle_1;
  logic        valid_1;
  logic        measured_1;
  logic        surface_1;

  assign numerator_forward = {1'b0, sum[0]} - {1'b0, sum[2]};
  assign numerator_reverse = sum[2] - sum[0];

  always_ff @(posedge clk) begin
    numerator_magnitude  <= numerator_forward[33] ? numerator_reverse : numerator_forward[32:0];
    numerator_zero_1     <= sum[0] == sum[2];
    numerator_positive_1 <= ~numerator_forward[33] & (sum[0] != sum[2]);
    outer_1              <= {1'b0, sum[0]} + {1'b0, sum[2]};
    middle_1             <= sum[1];
  end

  // Stage 2: denominator and contrast
  logic [34:0] denominator_forward;
  logic [33:0] denominator_reverse;
  logic [33:0] twice_middle;

  assign twice_middle        = {middle_1, 1'b0};
  assign denominator_forward = {1'b0, outer_1} - {1'b0, twice_middle};
  assign denominator_reverse = twice_middle - outer_1;

  always_ff @(posedge clk) begin
    magnitude             <= numerator_magnitude;
    numerator_positive    <= numerator_positive_1;
    numerator_zero        <= numerator_zero_1;
    denominator_magnitude <= denominator_forward[34] ? denominator_reverse : denominator_forward[33:0];
    denominator_negative  <= denominator_forward[34];
    denominator_zero      <= outer_1 == twice_middle;
    contrast              <= {1'b0, outer_1} + {2'b00, middle_1};
  end

  // Window token
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    measured_1   <= in_measured;
    surface_1    <= in_surface;
    out_measured <= measured_1;
    out_surface  <= surface_1;
  end

endmodule
