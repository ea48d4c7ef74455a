// One line-buffer SRAM, held idle while scan shifts
module zfe_line_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ce_gated;
  logic we_gated;

  // Random scan data must never reach the array
  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
