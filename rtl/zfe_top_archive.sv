// Archive bus register at one end of the top
module zfe_top_archive (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic data_clk;

  // Valid stays ungated and reset, since a gated valid would hold a single word valid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data held through a reset as well, so the output keeps the last word that was shown valid
  zfe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid & ~rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
