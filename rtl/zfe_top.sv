// Singaraja-ZFE top: a row of focus fusion slices and the shared reduction, peak, filter and
// register logic at the east end. Beats, configuration and reset reach every slice through the
// same number of stages. In test, slice k and the top run on the shift phases given by the ring.
module zfe_top #(
  parameter int NUM_SLICES = 8,
  parameter int TOP_CHAINS = 7,
  // Chains per hardened slice, fixed by its layout
  localparam int SLICE_CHAINS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             apb_clk,
  input  logic                             apb_rst_n,
  input  logic                             scan_clk,
  input  logic                             scan_en,
  input  logic                             test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS*NUM_SLICES+TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS*NUM_SLICES+TOP_CHAINS-1:0] scan_out,
  input  logic [NUM_SLICES-1:0]            pix_valid,
  input  logic [NUM_SLICES-1:0]            pix_last,
  input  logic [16*NUM_SLICES-1:0]         pix_plane0,
  input  logic [16*NUM_SLICES-1:0]         pix_plane1,
  input  logic [16*NUM_SLICES-1:0]         pix_plane2,
  output logic [NUM_SLICES-1:0]            fuse_valid,
  output logic [16*NUM_SLICES-1:0]         fuse_pixel,
  output logic [2*NUM_SLICES-1:0]          fuse_plane,
  input  logic                             arc_in_valid,
  input  logic [255:0]                     arc_in_data,
  output logic                             arc_out_valid,
  output logic [255:0]                     arc_out_data,
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [7:0]                       apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,
  output logic                             sp_valid,
  output logic [31:0]                      sp_z,
  output logic                             sp_surface
);

  localparam int BEAT_STAGES  = 2;
  localparam int CFG_STAGES   = 2;
  localparam int RST_STAGES   = 2;
  localparam int WAIT         = 128;
  localparam int PHASE_OFFSET = 8 - NUM_SLICES;

  // Shift phases and scan enable groups
  logic [3:0] phase;
  logic [3:0] group_scan_en;

  zfe_top_phase u_phase (
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .phase         (phase),
    .group_scan_en (group_scan_en)
  );

  // Clock selection at both ends of the top and for the APB domain
  logic clk_core;
  logic clk_west;
  logic clk_apb;

  zfe_clock_mux u_clock_east (
    .clk_func    (clk),
    .clk_test    (phase[0]),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  zfe_clock_mux u_clock_west (
    .clk_func    (clk),
    .clk_test    (phase[0]),
    .select_test (test_mode),
    .clk_out     (clk_west)
  );

  zfe_clock_mux u_clock_apb (
    .clk_func    (apb_clk),
    .clk_test    (phase[0]),
    .select_test (test_mode),
    .clk_out     (clk_apb)
  );

  // Resets. The core reset reaches the top's own flops through RST_STAGES registers. Each slice
  // gets its own copy of the first one and registers it once more at its boundary, so every core
  // flop leaves reset in the same cycle.
  logic rst_sync;
  logic rst;
  logic apb_rst;

  zfe_top_reset u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (rst_sync)
  );

  zfe_top_delay #(
    .WIDTH  (1),
    .STAGES (RST_STAGES)
  ) u_reset_delay (
    .clk (clk_core),
    .d   (rst_sync),
    .q   (rst)
  );

  zfe_top_reset u_apb_reset (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  // The core side of both crossings is also held by the APB reset, synchronized into clk. Its
  // handshake toggle takes that reset only, so a core reset alone never changes a toggle that the
  // APB side may still be acting on.
  logic apb_rst_core;
  logic cross_rst;

  zfe_sync #(
    .WIDTH (1)
  ) u_apb_reset_core_sync (
    .clk (clk_core),
    .d   (apb_rst),
    .q   (apb_rst_core)
  );

  assign cross_rst = rst | apb_rst_core;

  // Register file and crossings
  logic             reg_enable;
  logic             reg_surface;
  logic [18:0]      reg_threshold;
  logic [15:0]      reg_plane_step;
  logic [16:0]      reg_kz;
  logic [16:0]      reg_kv;
  logic [31:0]      reg_min_contrast;
  logic [31:0]      reg_load_z;
  logic [31:0]      reg_load_v;
  logic             reg_load_toggle;
  logic             reg_load_surface;
  logic             reg_load_z_enable;
  logic             reg_load_v_enable;
  logic             transfer_start;
  logic [2:0][32:0] status_total;
  logic [31:0]      status_setpoint;
  logic [17:0]      status_peak;
  logic [1:0][31:0] status_z;
  logic [1:0][31:0] status_v;
  logic [31:0]      status_line_count;
  logic [6:0]       status_events;

  zfe_top_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_regs (
    .apb_clk           (clk_apb),
    .apb_rst           (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .reg_enable        (reg_enable),
    .reg_surface       (reg_surface),
    .reg_threshold     (reg_threshold),
    .reg_plane_step    (reg_plane_step),
    .reg_kz            (reg_kz),
    .reg_kv            (reg_kv),
    .reg_min_contrast  (reg_min_contrast),
    .reg_load_z        (reg_load_z),
    .reg_load_v        (reg_load_v),
    .reg_load_toggle   (reg_load_toggle),
    .reg_load_surface  (reg_load_surface),
    .reg_load_z_enable (reg_load_z_enable),
    .reg_load_v_enable (reg_load_v_enable),
    .transfer_start    (transfer_start),
    .status_total      (status_total),
    .status_setpoint   (status_setpoint),
    .status_peak       (status_peak),
    .status_z          (status_z),
    .status_v          (status_v),
    .status_line_count (status_line_count),
    .status_events     (status_events)
  );

  logic        cfg_enable;
  logic        enable_rise;
  logic        cfg_surface;
  logic [18:0] cfg_threshold;
  logic [15:0] cfg_plane_step;
  logic [16:0] cfg_kz;
  logic [16:0] cfg_kv;
  logic [31:0] cfg_min_contrast;
  logic        load_request;
  logic        load_surface;
  logic        load_z_enable;
  logic        load_v_enable;
  logic [31:0] load_z;
  logic [31:0] load_v;

  zfe_top_config_cross u_config_cross (
    .scan_en           (group_scan_en[0]),
    .apb_clk           (clk_apb),
    .apb_rst           (apb_rst),
    .reg_enable        (reg_enable),
    .reg_surface       (reg_surface),
    .reg_threshold     (reg_threshold),
    .reg_plane_step    (reg_plane_step),
    .reg_kz            (reg_kz),
    .reg_kv            (reg_kv),
    .reg_min_contrast  (reg_min_contrast),
    .reg_load_toggle   (reg_load_toggle),
    .reg_load_surface  (reg_load_surface),
    .reg_load_z_enable (reg_load_z_enable),
    .reg_load_v_enable (reg_load_v_enable),
    .reg_load_z        (reg_load_z),
    .reg_load_v        (reg_load_v),
    .transfer_start    (transfer_start),
    .clk               (clk_core),
    .rst               (cross_rst),
    .apb_rst_core      (apb_rst_core),
    .cfg_enable        (cfg_enable),
    .enable_rise       (enable_rise),
    .cfg_surface       (cfg_surface),
    .cfg_threshold     (cfg_threshold),
    .cfg_plane_step    (cfg_plane_step),
    .cfg_kz            (cfg_kz),
    .cfg_kv            (cfg_kv),
    .cfg_min_contrast  (cfg_min_contrast),
    .load_request      (load_request),
    .load_surface      (load_surface),
    .load_z_enable     (load_z_enable),
    .load_v_enable     (load_v_enable),
    .load_z            (load_z),
    .load_v            (load_v)
  );

  // Configuration broadcast to the slices; the last stage is a copy in each slice's loop below
  logic        broadcast_enable;
  logic [18:0] broadcast_threshold;

  zfe_top_delay #(
    .WIDTH  (20),
    .STAGES (CFG_STAGES - 1)
  ) u_config_delay (
    .clk (clk_core),
    .d   ({cfg_enable, cfg_threshold}),
    .q   ({broadcast_enable, broadcast_threshold})
  );

  // Slices, west to east, with their beat pipelines
  logic [NUM_SLICES:0]              arc_valid;
  logic [NUM_SLICES:0][255:0]       arc_data;
  logic [NUM_SLICES-1:0]            beat_valid;
  logic [NUM_SLICES-1:0][15:0]      beat_data;

  // The west archive register sits 1 mm from the reset synchronizer, so it gets its own copy of the
  // reset stages, which the placer can spread along the row
  logic west_rst;

  zfe_top_delay #(
    .WIDTH  (1),
    .STAGES (RST_STAGES)
  ) u_west_reset_delay (
    .clk (clk_west),
    .d   (rst_sync),
    .q   (west_rst)
  );

  zfe_top_archive u_archive_west (
    .clk       (clk_west),
    .rst       (west_rst),
    .scan_en   (group_scan_en[0]),
    .in_valid  (arc_in_valid),
    .in_data   (arc_in_data),
    .out_valid (arc_valid[0]),
    .out_data  (arc_data[0])
  );

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    localparam int PHASE = (k + PHASE_OFFSET) % 4;

    logic        slice_clk;
    logic        slice_rst;
    logic        slice_enable;
    logic [18:0] slice_threshold;
    logic        con_valid;
    logic [15:0] con_data;

    zfe_clock_mux u_clock (
      .clk_func    (clk),
      .clk_test    (phase[PHASE]),
      .select_test (test_mode),
      .clk_out     (slice_clk)
    );

    // Own copy of the last configuration and reset stage, placed between the east end and the slice
    zfe_top_delay #(
      .WIDTH  (21),
      .STAGES (1)
    ) u_broadcast_copy (
      .clk (clk_core),
      .d   ({rst_sync, broadcast_enable, broadcast_threshold}),
      .q   ({slice_rst, slice_enable, slice_threshold})
    );

    zfe_slice u_slice (
      .clk           (slice_clk),
      .rst           (slice_rst),
      .scan_en       (group_scan_en[PHASE]),
      .scan_in       (scan_in[SLICE_CHAINS*k +: SLICE_CHAINS]),
      .scan_out      (scan_out[SLICE_CHAINS*k +: SLICE_CHAINS]),
      .cfg_enable    (slice_enable),
      .cfg_threshold (slice_threshold),
      .pix_valid     (pix_valid[k]),
      .pix_last      (pix_last[k]),
      .pix_plane0    (pix_plane0[16*k+15:16*k]),
      .pix_plane1    (pix_plane1[16*k+15:16*k]),
      .pix_plane2    (pix_plane2[16*k+15:16*k]),
      .fuse_valid    (fuse_valid[k]),
      .fuse_pixel    (fuse_pixel[16*k+15:16*k]),
      .fuse_plane    (fuse_plane[2*k+1:2*k]),
      .con_valid     (con_valid),
      .con_data      (con_data),
      .arc_in_valid  (arc_valid[k]),
      .arc_in_data   (arc_data[k]),
      .arc_out_valid (arc_valid[k+1]),
      .arc_out_data  (arc_data[k+1])
    );

    zfe_top_delay #(
      .WIDTH  (17),
      .STAGES (BEAT_STAGES)
    ) u_beat_delay (
      .clk (clk_core),
      .d   ({con_valid, con_data}),
      .q   ({beat_valid[k], beat_data[k]})
    );
  end

  zfe_top_archive u_archive_east (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (group_scan_en[0]),
    .in_valid  (arc_valid[NUM_SLICES]),
    .in_data   (arc_data[NUM_SLICES]),
    .out_valid (arc_out_valid),
    .out_data  (arc_out_data)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SLICE_CHAINS*NUM_SLICES+TOP_CHAINS-1:SLICE_CHAINS*NUM_SLICES] = '0;

  // Beat collection
  logic [2:0][32:0] total_sum;
  logic [2:0][32:0] total_carry;
  logic             total_ready;
  logic             window_valid;
  logic             window_measured;
  logic             event_timeout;
  logic             event_discarded;
  logic             event_line_error;
  logic             event_mismatch;

  zfe_top_collector #(
    .NUM_SLICES (NUM_SLICES),
    .WAIT       (WAIT)
  ) u_collector (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (group_scan_en[0]),
    .enable           (cfg_enable),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .total_sum        (total_sum),
    .total_carry      (total_carry),
    .total_ready      (total_ready),
    .window_valid     (window_valid),
    .window_measured  (window_measured),
    .event_timeout    (event_timeout),
    .event_discarded  (event_discarded),
    .event_line_error (event_line_error),
    .event_mismatch   (event_mismatch)
  );

  // Run configuration, taken when a measured window is classified
  logic [15:0] run_plane_step;
  logic [16:0] run_kz;
  logic [16:0] run_kv;
  logic [31:0] run_min_contrast;
  logic        run_clk;

  zfe_clock_gate u_run_gate (
    .clk       (clk_core),
    .enable    (window_valid & window_measured),
    .scan_en   (group_scan_en[0]),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_plane_step   <= cfg_plane_step;
    run_kz           <= cfg_kz;
    run_kv           <= cfg_kv;
    run_min_contrast <= cfg_min_contrast;
  end

  // Plane totals, and those of the last issued setpoint for the status crossing
  logic             filter_issue;
  logic             filter_busy;
  logic [2:0][32:0] issued_sum;
  logic             sum_valid;
  logic             sum_measured;
  logic             sum_surface;
  logic [2:0][32:0] sum;

  zfe_top_reduce u_reduce (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (group_scan_en[0]),
    .total_sum    (total_sum),
    .total_carry  (total_carry),
    .total_ready  (total_ready),
    .in_valid     (window_valid),
    .in_measured  (window_measured),
    .in_surface   (cfg_surface),
    .out_valid    (sum_valid),
    .out_measured (sum_measured),
    .out_surface  (sum_surface),
    .sum          (sum),
    .issue        (filter_issue),
    .issued_sum   (issued_sum)
  );

  // Parabola terms
  logic        terms_valid;
  logic        terms_measured;
  logic        terms_surface;
  logic [32:0] magnitude;
  logic        numerator_positive;
  logic        numerator_zero;
  logic [33:0] denominator_magnitude;
  logic        denominator_negative;
  logic        denominator_zero;
  logic [34:0] contrast;

  zfe_top_peak u_peak (
    .clk                   (clk_core),
    .rst                   (rst),
    .in_valid              (sum_valid),
    .in_measured           (sum_measured),
    .in_surface            (sum_surface),
    .sum                   (sum),
    .out_valid             (terms_valid),
    .out_measured          (terms_measured),
    .out_surface           (terms_surface),
    .magnitude             (magnitude),
    .numerator_positive    (numerator_positive),
    .numerator_zero        (numerator_zero),
    .denominator_magnitude (denominator_magnitude),
    .denominator_negative  (denominator_negative),
    .denominator_zero      (denominator_zero),
    .contrast              (contrast)
  );

  // Peak decision and division
  logic        divided_valid;
  logic        divided_measured;
  logic        divided_surface;
  logic [16:0] quotient;
  logic        quotient_negative;
  logic        peak_found;
  logic        contrast_ok;
  logic        event_clamped;
  logic        event_no_peak;
  logic        event_low_contrast;

  zfe_top_divider u_divider (
    .clk                   (clk_core),
    .rst                   (rst),
    .scan_en               (group_scan_en[0]),
    .in_valid              (terms_valid),
    .in_measured           (terms_measured),
    .in_surface            (terms_surface),
    .magnitude             (magnitude),
    .numerator_positive    (numerator_positive),
    .numerator_zero        (numerator_zero),
    .denominator_magnitude (denominator_magnitude),
    .denominator_negative  (denominator_negative),
    .denominator_zero      (denominator_zero),
    .contrast              (contrast),
    .min_contrast          (run_min_contrast),
    .out_valid             (divided_valid),
    .out_measured          (divided_measured),
    .out_surface           (divided_surface),
    .quotient              (quotient),
    .negative              (quotient_negative),
    .found                 (peak_found),
    .contrast_ok           (contrast_ok),
    .event_clamped         (event_clamped),
    .event_no_peak         (event_no_peak),
    .event_low_contrast    (event_low_contrast)
  );

  // Measurement offset
  logic               step_valid;
  logic               step_surface;
  logic               step_use;
  logic               step_measured;
  logic signed [17:0] step_peak;
  logic signed [17:0] step_offset;

  zfe_top_step u_step (
    .clk          (clk_core),
    .rst          (rst),
    .in_valid     (divided_valid),
    .in_measured  (divided_measured),
    .in_surface   (divided_surface),
    .quotient     (quotient),
    .negative     (quotient_negative),
    .found        (peak_found),
    .contrast_ok  (contrast_ok),
    .plane_step   (run_plane_step),
    .out_valid    (step_valid),
    .out_surface  (step_surface),
    .out_use      (step_use),
    .out_measured (step_measured),
    .out_peak     (step_peak),
    .out_offset   (step_offset)
  );

  // Filter and setpoint
  logic [1:0][31:0] state_z;
  logic [1:0][31:0] state_v;
  logic [31:0]      line_count;
  logic [17:0]      last_peak;

  zfe_top_filter u_filter (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (group_scan_en[0]),
    .enable          (cfg_enable),
    .enable_rise     (enable_rise),
    .in_valid        (step_valid),
    .in_surface      (step_surface),
    .in_use          (step_use),
    .in_measured     (step_measured),
    .in_peak         (step_peak),
    .in_offset       (step_offset),
    .kz              (run_kz),
    .kv              (run_kv),
    .load_request    (load_request),
    .load_surface    (load_surface),
    .load_z_enable   (load_z_enable),
    .load_v_enable   (load_v_enable),
    .load_z          (load_z),
    .load_v          (load_v),
    .sp_valid        (sp_valid),
    .sp_z            (sp_z),
    .sp_surface      (sp_surface),
    .state_z         (state_z),
    .state_v         (state_v),
    .line_count_read (line_count),
    .peak            (last_peak),
    .issue           (filter_issue),
    .busy            (filter_busy)
  );

  // Status back to the register file
  zfe_top_status_cross u_status_cross (
    .scan_en           (group_scan_en[0]),
    .clk               (clk_core),
    .rst               (cross_rst),
    .apb_rst_core      (apb_rst_core),
    .busy              (filter_busy),
    .live_total        (issued_sum),
    .live_setpoint     (sp_z),
    .live_peak         (last_peak),
    .live_z            (state_z),
    .live_v            (state_v),
    .live_line_count   (line_count),
    .live_events       ({event_low_contrast, event_no_peak, event_clamped, event_mismatch,
                         event_line_error, event_discarded, event_timeout}),
    .apb_clk           (clk_apb),
    .apb_rst           (apb_rst),
    .status_total      (status_total),
    .status_setpoint   (status_setpoint),
    .status_peak       (status_peak),
    .status_z          (status_z),
    .status_v          (status_v),
    .status_line_count (status_line_count),
    .status_events     (status_events)
  );

endmodule
