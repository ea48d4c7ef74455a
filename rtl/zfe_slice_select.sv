// Selector: the plane with the largest focus measure gives the fused pixel
module zfe_slice_select (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid,
  input  logic [2:0][18:0] measure,
  input  logic [2:0][15:0] centre,
  output logic             fuse_valid,
  output logic [15:0]      fuse_pixel,
  output logic [1:0]       fuse_plane
);

  // Stage 1: the three compares, alone in their stage
  logic             valid_s1;
  logic             zero_over_one;
  logic             zero_over_two;
  logic             one_over_two;
  logic [2:0][15:0] centre_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    zero_over_one <= measure[0] >= measure[1];
    zero_over_two <= measure[0] >= measure[2];
    one_over_two  <= measure[1] >= measure[2];
    centre_s1     <= centre;
  end

  // Stage 2: winner and output register; ties go to the lower plane
  logic [1:0] winner;

  always_comb begin
    if (zero_over_one && zero_over_two) begin
      winner = 2'd0;
    end else if (one_over_two) begin
      winner = 2'd1;
    end else begin
      winner = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fuse_valid <= 1'b0;
    end else begin
      fuse_valid <= valid_s1;
    end
  end

  // Data outputs rest at zero between fused pixels
  always_ff @(posedge clk) begin
    if (rst || !valid_s1) begin
      fuse_pixel <= 16'd0;
      fuse_plane <= 2'd0;
    end else begin
      fuse_pixel <= centre_s1[winner];
      fuse_plane <= winner;
    end
  end

endmodule
