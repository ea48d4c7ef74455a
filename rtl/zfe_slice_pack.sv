// Packs eight pixels of the current line into one SRAM word
module zfe_slice_pack (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   load,
  input  logic [15:0]  pixel,
  output logic [127:0] word
);

  // Each slot loads once per eight columns, so each has its own clock gate
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_pixel;

    zfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pixel <= pixel;
    end

    assign word[16*slot +: 16] = slot_pixel;
  end

endmodule
