// Fixed-depth register pipeline without reset; its sources are reset for longer than its depth
module zfe_top_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Kept, because the per-slice copies of a broadcast carry equal data and synthesis would
  // otherwise merge them back into one register
  (* keep *)
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
