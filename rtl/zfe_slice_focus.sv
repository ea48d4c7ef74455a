// Focus measure of one plane over four stages, each one adder deep.
// The neighbour pairs are summed first and taken from twice the centre pixel, then the absolute
// differences are added in pairs, and the last stage adds the halved diagonal pair and applies
// the threshold. The centre pixel travels alongside for the selector.
module zfe_slice_focus (
  input  logic             clk,
  input  logic [2:0][15:0] west,
  input  logic [2:0][15:0] centre,
  input  logic [2:0][15:0] east,
  input  logic [18:0]      threshold,
  output logic [18:0]      measure,
  output logic [15:0]      centre_pixel
);

  // Stage 1: neighbour pair sums
  logic [16:0] pair_horizontal;
  logic [16:0] pair_vertical;
  logic [16:0] pair_diagonal;
  logic [16:0] pair_antidiagonal;
  logic [15:0] centre_f1;

  always_ff @(posedge clk) begin
    pair_horizontal   <= {1'b0, west[1]} + {1'b0, east[1]};
    pair_vertical     <= {1'b0, centre[0]} + {1'b0, centre[2]};
    pair_diagonal     <= {1'b0, west[0]} + {1'b0, east[2]};
    pair_antidiagonal <= {1'b0, east[0]} + {1'b0, west[2]};
    centre_f1         <= centre[1];
  end

  // Stage 2: second differences, 18-bit two's complement
  logic [17:0] double_centre;
  logic [17:0] diff_horizontal;
  logic [17:0] diff_vertical;
  logic [17:0] diff_diagonal;
  logic [17:0] diff_antidiagonal;
  logic [15:0] centre_f2;

  assign double_centre = {1'b0, centre_f1, 1'b0};

  always_ff @(posedge clk) begin
    diff_horizontal   <= double_centre - {1'b0, pair_horizontal};
    diff_vertical     <= double_centre - {1'b0, pair_vertical};
    diff_diagonal     <= double_centre - {1'b0, pair_diagonal};
    diff_antidiagonal <= double_centre - {1'b0, pair_antidiagonal};
    centre_f2         <= centre_f1;
  end

  // Stage 3: absolute values summed in pairs.
  // A negative difference is inverted here and its +1 enters the sum as a carry term, so the
  // stage holds a single adder.
  logic [17:0] flip_horizontal;
  logic [17:0] flip_vertical;
  logic [17:0] flip_diagonal;
  logic [17:0] flip_antidiagonal;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] diagonal_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [17:0] sum_cross;
  logic [16:0] half_diagonal;
  logic [15:0] centre_f3;

  assign flip_horizontal   = diff_horizontal ^ {18{diff_horizontal[17]}};
  assign flip_vertical     = diff_vertical ^ {18{diff_vertical[17]}};
  assign flip_diagonal     = diff_diagonal ^ {18{diff_diagonal[17]}};
  assign flip_antidiagonal = diff_antidiagonal ^ {18{diff_antidiagonal[17]}};

  assign diagonal_full = flip_diagonal + flip_antidiagonal + {17'd0, diff_diagonal[17]} + {17'd0, diff_antidiagonal[17]};

  // Only the halved diagonal pair is used
  always_ff @(posedge clk) begin
    sum_cross     <= flip_horizontal + flip_vertical + {17'd0, diff_horizontal[17]} + {17'd0, diff_vertical[17]};
    half_diagonal <= diagonal_full[17:1];
    centre_f3     <= centre_f2;
  end

  // Stage 4: final sum and threshold.
  // The threshold test forms sum minus threshold beside the sum itself instead of comparing
  // after it, which keeps the stage to one adder depth.
  logic [18:0] measure_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] measure_margin;
  // verilator lint_on UNUSEDSIGNAL

  assign measure_sum    = {1'b0, sum_cross} + {2'b00, half_diagonal};
  assign measure_margin = {2'b00, sum_cross} + {3'b000, half_diagonal} - {1'b0, threshold};

  always_ff @(posedge clk) begin
    if (measure_margin[19]) begin
      measure <= 19'd0;
    end else begin
      measure <= measure_sum;
    end
    centre_pixel <= centre_f3;
  end

endmodule
