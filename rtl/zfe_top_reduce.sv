// Per-plane sum of the slice totals over two stages (33-bit result)
module zfe_top_reduce #(
  parameter int NUM_SLICES = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             in_valid,
  input  logic                             in_load,
  input  logic                             in_measured,
  input  logic                             in_surface,
  input  logic [NUM_SLICES-1:0][2:0][29:0] totals,
  output logic                             out_valid,
  output logic                             out_measured,
  output logic                             out_surface,
  output logic [2:0][32:0]                 sum
);

  // Slices 0 to 3 form the west half and the rest the east half
  localparam int WEST = (NUM_SLICES < 4) ? NUM_SLICES : 4;

  logic [2:0][31:0] west_next;
  logic [2:0][31:0] east_next;
  logic [2:0][31:0] west_sum;
  logic [2:0][31:0] east_sum;
  logic             half_valid;
  logic             half_load;
  logic             half_measured;
  logic             half_surface;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      west_next[p] = '0;
      east_next[p] = '0;
      for (int k = 0; k < WEST; k++) begin
        west_next[p] = west_next[p] + 32'(totals[k][p]);
      end
      for (int k = WEST; k < NUM_SLICES; k++) begin
        east_next[p] = east_next[p] + 32'(totals[k][p]);
      end
    end
  end

  // Half sums
  always_ff @(posedge clk) begin
    if (in_load) begin
      west_sum <= west_next;
      east_sum <= east_next;
    end
  end

  // Plane totals, held as the last totals until the next complete window
  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= '0;
    end else if (half_load) begin
      for (int p = 0; p < 3; p++) begin
        sum[p] <= 33'(west_sum[p]) + 33'(east_sum[p]);
      end
    end
  end

  // Window token
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_load  <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      half_valid <= in_valid;
      half_load  <= in_load;
      out_valid  <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_measured <= in_measured;
    half_surface  <= in_surface;
    out_measured  <= half_measured;
    out_surface   <= half_surface;
  end

endmodule
