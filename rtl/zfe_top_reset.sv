// Reset synchronizer, active-high output
module zfe_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  zfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
