// Peak offset d in Q1.16 and the measurement offset (d * PLANE_STEP) >>> 16, over two stages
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
  output logic signed [17:0] out_peak,
  output logic signed [17:0] out_offset
);

  // Stage 1: unsigned product and signed peak
  logic [32:0]        product;
  logic               product_negative;
  logic signed [17:0] peak_1;
  logic               use_1;
  logic               valid_1;
  logic               surface_1;
  logic               measured_found;

  assign measured_found = in_measured & found;

  always_ff @(posedge clk) begin
    product          <= quotient * plane_step;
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

  // Stage 2: sign and scale; a negative product rounds towards minus infinity
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] signed_product;
  // verilator lint_on UNUSEDSIGNAL

  assign signed_product = product_negative ? -{1'b0, product} : {1'b0, product};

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
    surface_1   <= in_surface;
    out_surface <= surface_1;
  end

endmodule
