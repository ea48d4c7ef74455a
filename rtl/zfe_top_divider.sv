// Peak decision and iterative divider.
// In its first cycle a measured window is classified: no peak (zero denominator, or a positive
// one with equal outer totals), clamped to one plane step (positive denominator, or |N| > 2|D|),
// exactly one step (|N| = 2|D|), or divided. The divider then forms q = floor(|N| * 2^16 / 2|D|)
// one bit per cycle by restoring division over 16 cycles. Every window token passes an 18-stage
// delay, so all windows leave in order with the same latency.
module zfe_top_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_measured,
  input  logic        in_surface,
  input  logic [32:0] magnitude,
  input  logic        numerator_positive,
  input  logic        numerator_zero,
  input  logic [33:0] denominator_magnitude,
  input  logic        denominator_negative,
  input  logic        denominator_zero,
  input  logic [34:0] contrast,
  input  logic [31:0] min_contrast,
  output logic        out_valid,
  output logic        out_measured,
  output logic        out_surface,
  output logic [16:0] quotient,
  output logic        negative,
  output logic        found,
  output logic        contrast_ok,
  output logic        event_clamped,
  output logic        event_no_peak,
  output logic        event_low_contrast
);

  localparam int DEPTH = 18;

  // Classification
  logic [34:0] divisor_next;
  logic        beyond;
  logic        equal;
  logic        found_next;
  logic        fixed_next;
  logic        contrast_ok_next;
  logic        start;

  assign start            = in_valid & in_measured;
  assign divisor_next     = {denominator_magnitude, 1'b0};
  assign beyond           = {2'b00, magnitude} > divisor_next;
  assign equal            = {2'b00, magnitude} == divisor_next;
  assign found_next       = ~denominator_zero & (denominator_negative | ~numerator_zero);
  assign fixed_next       = ~denominator_negative | beyond | equal;
  assign contrast_ok_next = contrast >= {3'b000, min_contrast};

  logic fixed;
  logic busy;
  logic divide_clk;

  zfe_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      negative    <= numerator_positive;
      found       <= found_next;
      fixed       <= fixed_next;
      contrast_ok <= contrast_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_clamped      <= 1'b0;
      event_no_peak      <= 1'b0;
      event_low_contrast <= 1'b0;
    end else begin
      event_clamped      <= start & found_next & (~denominator_negative | beyond);
      event_no_peak      <= start & ~found_next;
      event_low_contrast <= start & ~contrast_ok_next;
    end
  end

  // Restoring division; the remainder stays below the divisor, so its double fits 36 bits
  logic [34:0] remainder;
  logic [34:0] divisor;
  logic [15:0] fraction;
  logic [3:0]  step;
  logic [35:0] doubled;
  // verilator lint_off UNUSEDSIGNAL
  logic [36:0] trial;
  // verilator lint_on UNUSEDSIGNAL

  assign doubled = {remainder, 1'b0};
  assign trial   = {1'b0, doubled} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= step != 4'd15;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= {2'b00, magnitude};
      divisor   <= divisor_next;
    end else begin
      remainder <= trial[36] ? doubled[34:0] : trial[34:0];
      fraction  <= {fraction[14:0], ~trial[36]};
    end
  end

  assign quotient = fixed ? 17'h10000 : {1'b0, fraction};

  // Window token delay, matched to the division
  logic [DEPTH-1:0] token_valid;
  logic [DEPTH-1:0] token_measured;
  logic [DEPTH-1:0] token_surface;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    token_measured <= {token_measured[DEPTH-2:0], in_measured};
    token_surface  <= {token_surface[DEPTH-2:0], in_surface};
  end

  assign out_valid    = token_valid[DEPTH-1];
  assign out_measured = token_measured[DEPTH-1];
  assign out_surface  = token_surface[DEPTH-1];

endmodule
