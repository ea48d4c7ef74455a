// Selects one column of the two stored lines from the capture registers
module zfe_slice_unpack (
  input  logic [127:0] word_a,
  input  logic [127:0] word_b,
  input  logic [2:0]   slot,
  input  logic         older_b,
  output logic [15:0]  row_top,
  output logic [15:0]  row_middle
);

  logic [15:0] pixel_a;
  logic [15:0] pixel_b;

  assign pixel_a = word_a[16*slot +: 16];
  assign pixel_b = word_b[16*slot +: 16];

  // Top row is line n-2, held by the SRAM that the current line overwrites
  assign row_top    = older_b ? pixel_b : pixel_a;
  assign row_middle = older_b ? pixel_a : pixel_b;

endmodule
