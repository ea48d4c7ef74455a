// Peak offset d in Q1.16 and the measurement offset (d * PLANE_STEP) >>> 16, over two stages.
// The first stage reduces the partial products of |d| * PLANE_STEP to carry-save form; the second
// adds them, negating on the way for a negative d (-(S + C) = ~S + ~C + 2), so that the shift
// rounds towards minus infinity as the arithmetic shift of the signed product does. The window's
// measured flag (measured and not dropped) travels with it, so that PEAK takes only measured runs.
module zfe_top_step (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_measured,
  input  logic               in_surface,
  input  logic [16:0]        quotient,
  input  logic               negative,
  input  logic               found,
  input  logic               contrast_ok,
  input  logic [15:0]        plane_step,
  output logic               out_valid,
  output logic               out_surface,
  output logic               out_use,
  output logic               out_measured,
  output logic signed [17:0] out_peak,
  output logic signed [17:0] out_offset
);

  // Stage 1: partial products in carry-save form, and the signed peak
  logic [15:0][33:0]  partial;
  logic [33:0]        partial_sum;
  logic [33:0]        partial_carry;
  logic [33:0]        product_sum;
  logic [33:0]        product_carry;
  logic               product_negative;
  logic signed [17:0] peak_1;
  logic               use_1;
  logic               valid_1;
  logic               surface_1;
  logic               measured_1;
  logic               measured_found;

  for (genvar i = 0; i < 16; i++) begin : g_partial
    assign partial[i] = plane_step[i] ? (34'(quotient) << i) : 34'd0;
  end

  zfe_top_csa #(
    .COUNT (16),
    .WIDTH (34)
  ) u_tree (
    .operand (partial),
    .sum     (partial_sum),
    .carry   (partial_carry)
  );

  assign measured_found = in_measured & found;

  always_ff @(posedge clk) begin
    product_sum      <= partial_sum;
    product_carry    <= partial_carry;
    product_negative <= negative;
    if (!measured_found) begin
      peak_1 <= 18'sd0;
    end else if (negative) begin
      peak_1 <= -$signed({1'b0, quotient});
    end else begin
      peak_1 <= $signed({1'b0, quotient});
    end
    use_1 <= measured_found & contrast_ok;
  end

  // Stage 2: signed product and scale
  logic [33:0]      flip;
  logic [2:0][33:0] signed_terms;
  logic [33:0]      signed_sum;
  logic [33:0]      signed_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0]      signed_product;
  // verilator lint_on UNUSEDSIGNAL

  assign flip            = {34{product_negative}};
  assign signed_terms[0] = product_sum ^ flip;
  assign signed_terms[1] = product_carry ^ flip;
  assign signed_terms[2] = {32'd0, product_negative, 1'b0};

  zfe_top_csa #(
    .COUNT (3),
    .WIDTH (34)
  ) u_sign (
    .operand (signed_terms),
    .sum     (signed_sum),
    .carry   (signed_carry)
  );

  assign signed_product = signed_sum + signed_carry;

  always_ff @(posedge clk) begin
    out_offset <= $signed(signed_product[33:16]);
    out_peak   <= peak_1;
    out_use    <= use_1;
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
    surface_1    <= in_surface;
    out_surface  <= surface_1;
    measured_1   <= in_measured;
    out_measured <= measured_1;
  end

endmodule
