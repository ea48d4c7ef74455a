// Reset synchronizer and fixed-depth reset pipeline, active-high output
module zfe_top_reset #(
  parameter int STAGES = 2
) (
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

  if (STAGES == 0) begin : g_direct
    assign rst = ~rst_n_sync;
  end else begin : g_pipeline
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= ~rst_n_sync;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign rst = stage[STAGES-1];
  end

endmodule
