// Focus fusion slice for 2,048 columns of three focal planes.
// Pixels enter an input register, pass the line buffers and a 3x3 window per plane, and leave as
// one fused pixel per column with the index of the sharpest plane. Each plane's focus measure is
// summed over the line and sent as six contrast beats after the line ends. The archive bus
// passes through one register.
module zfe_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out,
  input  logic         cfg_enable,
  input  logic [18:0]  cfg_threshold,
  input  logic         pix_valid,
  input  logic         pix_last,
  input  logic [15:0]  pix_plane0,
  input  logic [15:0]  pix_plane1,
  input  logic [15:0]  pix_plane2,
  output logic         fuse_valid,
  output logic [15:0]  fuse_pixel,
  output logic [1:0]   fuse_plane,
  output logic         con_valid,
  output logic [15:0]  con_data,
  input  logic         arc_in_valid,
  input  logic [255:0] arc_in_data,
  output logic         arc_out_valid,
  output logic [255:0] arc_out_data
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Input register, the reset included
  logic             in_reset;
  logic             in_valid;
  logic             in_last;
  logic             in_enable;
  logic [18:0]      in_threshold;
  logic [2:0][15:0] in_pixel;

  always_ff @(posedge clk) begin
    in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      in_valid  <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid  <= pix_valid;
      in_enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    in_last      <= pix_last;
    in_threshold <= cfg_threshold;
    in_pixel     <= {pix_plane2, pix_plane1, pix_plane0};
  end

  // Framing and SRAM schedule
  logic        read_request;
  logic [7:0]  read_word;
  logic        write_request;
  logic        write_to_b;
  logic [7:0]  write_word;
  logic        start_read;
  logic [7:0]  pack_load;
  logic [2:0]  unpack_slot;
  logic        unpack_older_b;
  logic        window_shift;
  logic        window_flush;
  logic        window_east_first;
  logic [18:0] threshold;
  logic        focus_valid;
  logic        beat_start;
  logic        beat_measured;
  logic        beat_error;

  zfe_slice_frame u_frame (
    .clk               (clk),
    .rst               (in_reset),
    .in_valid          (in_valid),
    .in_last           (in_last),
    .in_enable         (in_enable),
    .in_threshold      (in_threshold),
    .read_request      (read_request),
    .read_word         (read_word),
    .write_request     (write_request),
    .write_to_b        (write_to_b),
    .write_word        (write_word),
    .start_read        (start_read),
    .pack_load         (pack_load),
    .unpack_slot       (unpack_slot),
    .unpack_older_b    (unpack_older_b),
    .window_shift      (window_shift),
    .window_flush      (window_flush),
    .window_east_first (window_east_first),
    .threshold         (threshold),
    .focus_valid       (focus_valid),
    .beat_start        (beat_start),
    .beat_measured     (beat_measured),
    .beat_error        (beat_error)
  );

  logic       ram_ce_a;
  logic       ram_we_a;
  logic       ram_ce_b;
  logic       ram_we_b;
  logic [7:0] ram_addr;
  logic       capture_load;

  zfe_slice_schedule u_schedule (
    .clk           (clk),
    .rst           (in_reset),
    .read_request  (read_request),
    .read_word     (read_word),
    .write_request (write_request),
    .write_to_b    (write_to_b),
    .write_word    (write_word),
    .start_read    (start_read),
    .ram_ce_a      (ram_ce_a),
    .ram_we_a      (ram_we_a),
    .ram_ce_b      (ram_ce_b),
    .ram_we_b      (ram_we_b),
    .ram_addr      (ram_addr),
    .capture_load  (capture_load)
  );

  // Per-plane line buffer, window and focus measure
  logic [2:0][18:0] measure;
  logic [2:0][15:0] centre_pixel;

  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    logic [15:0]      row_top;
    logic [15:0]      row_middle;
    logic [15:0]      row_bottom;
    logic [2:0][15:0] west;
    logic [2:0][15:0] centre;
    logic [2:0][15:0] east;

    zfe_slice_line_buffer u_line_buffer (
      .clk            (clk),
      .scan_en        (scan_en),
      .pixel          (in_pixel[plane]),
      .ram_ce_a       (ram_ce_a),
      .ram_we_a       (ram_we_a),
      .ram_ce_b       (ram_ce_b),
      .ram_we_b       (ram_we_b),
      .ram_addr       (ram_addr),
      .capture_load   (capture_load),
      .pack_load      (pack_load),
      .unpack_slot    (unpack_slot),
      .unpack_older_b (unpack_older_b),
      .row_top        (row_top),
      .row_middle     (row_middle),
      .row_bottom     (row_bottom)
    );

    zfe_slice_window u_window (
      .clk        (clk),
      .shift      (window_shift),
      .flush      (window_flush),
      .east_first (window_east_first),
      .new_top    (row_top),
      .new_middle (row_middle),
      .new_bottom (row_bottom),
      .west       (west),
      .centre     (centre),
      .east       (east)
    );

    zfe_slice_focus u_focus (
      .clk          (clk),
      .west         (west),
      .centre       (centre),
      .east         (east),
      .threshold    (threshold),
      .measure      (measure[plane]),
      .centre_pixel (centre_pixel[plane])
    );
  end

  // Fused pixel and contrast beats
  zfe_slice_select u_select (
    .clk        (clk),
    .rst        (in_reset),
    .valid      (focus_valid),
    .measure    (measure),
    .centre     (centre_pixel),
    .fuse_valid (fuse_valid),
    .fuse_pixel (fuse_pixel),
    .fuse_plane (fuse_plane)
  );

  zfe_slice_accumulate u_accumulate (
    .clk           (clk),
    .rst           (in_reset),
    .valid         (focus_valid),
    .measure       (measure),
    .beat_start    (beat_start),
    .beat_measured (beat_measured),
    .beat_error    (beat_error),
    .con_valid     (con_valid),
    .con_data      (con_data)
  );

  zfe_slice_archive u_archive (
    .clk           (clk),
    .rst           (in_reset),
    .scan_en       (scan_en),
    .arc_in_valid  (arc_in_valid),
    .arc_in_data   (arc_in_data),
    .arc_out_valid (arc_out_valid),
    .arc_out_data  (arc_out_data)
  );

endmodule
