// Archive bus stage of one slice
module zfe_slice_archive (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         arc_in_valid,
  input  logic [255:0] arc_in_data,
  output logic         arc_out_valid,
  output logic [255:0] arc_out_data
);

  logic data_clk;

  // Valid stays ungated, since a gated valid would hold a single word valid
  always_ff @(posedge clk) begin
    if (rst) begin
      arc_out_valid <= 1'b0;
    end else begin
      arc_out_valid <= arc_in_valid;
    end
  end

  // Data held through a reset as well, so the output keeps the last word that was shown valid
  zfe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (arc_in_valid & ~rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    arc_out_data <= arc_in_data;
  end

endmodule
