// Line buffers of one plane: two SRAMs with one stored line each, and the current line.
// Both SRAMs are read once per eight columns and each word lands in a capture register at
// the SRAM output, from which the column is unpacked two cycles after it entered the input
// register. The current line is packed eight pixels at a time and written over line n-2 in
// the word just consumed, and the SRAMs swap roles at every line end.
module zfe_slice_line_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] pixel,

  input  logic        ram_ce_a,
  input  logic        ram_we_a,
  input  logic        ram_ce_b,
  input  logic        ram_we_b,
  input  logic [7:0]  ram_addr,
  input  logic        capture_load,
  input  logic [7:0]  pack_load,
  input  logic [2:0]  unpack_slot,
  input  logic        unpack_older_b,

  output logic [15:0] row_top,
  output logic [15:0] row_middle,
  output logic [15:0] row_bottom
);

  logic [15:0]  pixel_s1;
  logic [15:0]  pixel_s2;
  logic [127:0] pack_word;
  logic [127:0] read_a;
  logic [127:0] read_b;
  logic         capture_clk_a;
  logic         capture_clk_b;
  logic [127:0] capture_a;
  logic [127:0] capture_b;

  // Current line delay to the unpack stage
  always_ff @(posedge clk) begin
    pixel_s1 <= pixel;
    pixel_s2 <= pixel_s1;
  end

  assign row_bottom = pixel_s2;

  zfe_slice_pack u_pack (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pack_load),
    .pixel   (pixel_s1),
    .word    (pack_word)
  );

  // Stored lines
  zfe_line_ram u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (ram_ce_a),
    .we         (ram_we_a),
    .addr       (ram_addr),
    .write_data (pack_word),
    .read_data  (read_a)
  );

  zfe_line_ram u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (ram_ce_b),
    .we         (ram_we_b),
    .addr       (ram_addr),
    .write_data (pack_word),
    .read_data  (read_b)
  );

  // Capture registers, loaded only in the cycle after a read
  zfe_clock_gate u_capture_gate_a (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk_a)
  );

  zfe_clock_gate u_capture_gate_b (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk_b)
  );

  always_ff @(posedge capture_clk_a) begin
    capture_a <= read_a;
  end

  always_ff @(posedge capture_clk_b) begin
    capture_b <= read_b;
  end

  zfe_slice_unpack u_unpack (
    .word_a     (capture_a),
    .word_b     (capture_b),
    .slot       (unpack_slot),
    .older_b    (unpack_older_b),
    .row_top    (row_top),
    .row_middle (row_middle)
  );

endmodule
