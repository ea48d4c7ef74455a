// Owed and taken marks of the contrast beat collector
module zfe_top_collector_owed #(
  parameter int NUM_SLICES = 8
) (
  input logic                  clk,
  input logic                  rst,
  input logic [NUM_SLICES-1:0] owed,
  input logic [NUM_SLICES-1:0] got
);

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // Never owed and taken at once
  // This holds from reset on, so the ~owed term of duplicate never changes its value.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    always_comb begin
      if (!first) assert (!(owed[k] && got[k]));
    end
  end

endmodule

bind zfe_top_collector zfe_top_collector_owed #(
  .NUM_SLICES (NUM_SLICES)
) u_owed (
  .clk  (clk),
  .rst  (rst),
  .owed (owed),
  .got  (got)
);
