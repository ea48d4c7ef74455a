`timescale 1ps/1ps
// Four-state reset and test-mode check of zfe_top from an all-unknown start
module four_state_tb;

  localparam int NUM_SLICES   = `NUM_SLICES;
  localparam int SCAN_WIDTH   = `SCAN_WIDTH;
  localparam int CLK_PERIOD   = 909;
  localparam int APB_PERIOD   = 10000;
  localparam int SCAN_PERIOD  = 1250;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int SHIFT_CYCLES = 6;

  // Every stimulus starts unknown; data inputs stay unknown throughout
  logic                        clk;
  logic                        rst_n;
  logic                        apb_clk;
  logic                        apb_rst_n;
  logic                        scan_clk;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_WIDTH-1:0]       scan_in;
  wire  [SCAN_WIDTH-1:0]       scan_out;
  logic [NUM_SLICES-1:0]       pix_valid;
  logic [NUM_SLICES-1:0]       pix_last;
  logic [16*NUM_SLICES-1:0]    pix_plane0;
  logic [16*NUM_SLICES-1:0]    pix_plane1;
  logic [16*NUM_SLICES-1:0]    pix_plane2;
  wire  [NUM_SLICES-1:0]       fuse_valid;
  wire  [16*NUM_SLICES-1:0]    fuse_pixel;
  wire  [2*NUM_SLICES-1:0]     fuse_plane;
  logic                        arc_in_valid;
  logic [255:0]                arc_in_data;
  wire                         arc_out_valid;
  wire  [255:0]                arc_out_data;
  logic                        apb_psel;
  logic                        apb_penable;
  logic                        apb_pwrite;
  logic [7:0]                  apb_paddr;
  logic [31:0]                 apb_pwdata;
  wire  [31:0]                 apb_prdata;
  wire                         apb_pready;
  wire                         apb_pslverr;
  wire                         sp_valid;
  wire  [31:0]                 sp_z;
  wire                         sp_surface;

  zfe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_plane0    (pix_plane0),
    .pix_plane1    (pix_plane1),
    .pix_plane2    (pix_plane2),
    .fuse_valid    (fuse_valid),
    .fuse_pixel    (fuse_pixel),
    .fuse_plane    (fuse_plane),
    .arc_in_valid  (arc_in_valid),
    .arc_in_data   (arc_in_data),
    .arc_out_valid (arc_out_valid),
    .arc_out_data  (arc_out_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .sp_valid      (sp_valid),
    .sp_z          (sp_z),
    .sp_surface    (sp_surface)
  );

  // Internal nets, by hierarchical name (slice clock and scan_en pins, phase ring)
  wire [NUM_SLICES-1:0] slice_scan_en;
  wire [NUM_SLICES-1:0] slice_clk;
  wire                  ring_q0;
  wire                  ring_q1;
  `include "probes.svh"

  // clk is held high while test_mode changes. With clk low, the mux of a phase 2 or 3 slice would
  // give a rising edge at test entry, because those phases idle high while the ring is cleared.
  logic clk_free;
  logic clk_hold = 1'b0;

  initial begin
    #1;
    clk_free = 1'b0;
    forever #(CLK_PERIOD / 2) clk_free = ~clk_free;
  end

  always @(clk_free or clk_hold) begin
    clk = clk_hold ? 1'b1 : clk_free;
  end

  initial begin
    #1;
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    #1;
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Checks
  int errors = 0;
  bit checking = 1'b0;
  string step = "start";

  // A message that repeats the previous one is counted, not printed
  string last_message = "";
  int printed = 0;

  task automatic error(input string message);
    errors++;
    if (message != last_message && printed < 50) begin
      $display("ERROR %0t ps [%s] %s", $time, step, message);
      printed++;
    end
    last_message = message;
  endtask

  task automatic check_controls();
    if ($isunknown(sp_valid))      error("sp_valid is unknown");
    if ($isunknown(fuse_valid))    error($sformatf("fuse_valid is %b", fuse_valid));
    if ($isunknown(arc_out_valid)) error("arc_out_valid is unknown");
    if ($isunknown(apb_pready))    error("apb_pready is unknown");
    if ($isunknown(apb_pslverr))   error("apb_pslverr is unknown");
    if ($isunknown(scan_out))      error($sformatf("scan_out is %b", scan_out));
    if (slice_scan_en !== '0)      error($sformatf("slice scan_en is %b in func", slice_scan_en));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_controls();
    end
  end

  // The ring stays cleared while test_mode is low, also with scan_clk running
  always @(negedge scan_clk) begin
    if ($time > 1 && test_mode === 1'b0 && {ring_q0, ring_q1} !== 2'b00) begin
      error($sformatf("phase ring is %b%b with test_mode low", ring_q0, ring_q1));
    end
  end

  // Resets at their minimum length, asserted together and released on their own clocks
  task automatic reset_both();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        repeat (RESET_CYCLES + 1) @(posedge clk);
      end
      begin
        repeat (RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD / 4) apb_rst_n = 1'b1;
        repeat (3) @(posedge apb_clk);
      end
    join
  endtask

  task automatic apb_read_info();
    @(posedge apb_clk);
    #(APB_PERIOD / 4);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h5C;
    @(posedge apb_clk);
    #(APB_PERIOD / 4);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0 || apb_prdata[7:0] !== NUM_SLICES[7:0]) begin
      error($sformatf("INFO read gave %h, pslverr %b", apb_prdata, apb_pslverr));
    end
    #(APB_PERIOD / 4);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
  endtask

  // Shift-cycle bookkeeping in test mode: each slice counts its own phase edges and notes the
  // edges at which its scan_en pin was low (capture) or unknown.
  int  phase_edges   [NUM_SLICES];
  int  capture_edge  [NUM_SLICES];
  int  captures      [NUM_SLICES];
  int  unknown_after [NUM_SLICES];
  time first_edge    [NUM_SLICES];

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_watch
    always @(posedge slice_clk[k]) begin
      if (test_mode === 1'b1) begin
        phase_edges[k]++;
        if (phase_edges[k] == 1) begin
          first_edge[k] = $time;
        end
        if (slice_scan_en[k] === 1'b0) begin
          captures[k]++;
          capture_edge[k] = phase_edges[k];
        end else if (slice_scan_en[k] !== 1'b1 && phase_edges[k] > 1) begin
          unknown_after[k]++;
        end
      end
    end
  end

  time test_entry;
  time scan_edge [4];

  task automatic test_mode_visit();
    for (int k = 0; k < NUM_SLICES; k++) begin
      phase_edges[k] = 0;
      capture_edge[k] = 0;
      captures[k] = 0;
      unknown_after[k] = 0;
    end

    // Entry with scan_en already high; the first shift cycle loads the retiming flops
    @(posedge clk_free);
    clk_hold = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    @(negedge scan_clk);
    test_mode = 1'b1;
    test_entry = $time;
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(posedge scan_clk);
      scan_edge[edge_index] = $time;
    end

    // Shift, one capture cycle, shift again
    repeat (4 * (SHIFT_CYCLES - 1)) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (4 * SHIFT_CYCLES) @(posedge scan_clk);

    // Exit with every retiming flop still holding 1 (the all-ones start of func)
    @(negedge scan_clk);
    test_mode = 1'b0;
    #1;
    if ({ring_q0, ring_q1} !== 2'b00) begin
      error($sformatf("phase ring is %b%b right after test_mode fell", ring_q0, ring_q1));
    end
    if (slice_scan_en !== '0) begin
      error($sformatf("slice scan_en is %b right after test_mode fell", slice_scan_en));
    end
    scan_en = 1'b0;
    @(posedge clk_free);
    clk_hold = 1'b0;

    // Phase order and capture cycle of every group
    for (int k = 0; k < NUM_SLICES; k++) begin
      automatic int phase = (k + 8 - NUM_SLICES) % 4;
      if (first_edge[k] != scan_edge[phase]) begin
        error($sformatf("slice %0d (phase %0d) first clock edge at %0t ps, scan_clk edge %0d at %0t ps",
                        k, phase, first_edge[k], phase + 1, scan_edge[phase]));
      end
      if (unknown_after[k] != 0) begin
        error($sformatf("slice %0d saw an unknown scan_en after its first shift cycle", k));
      end
      if (captures[k] != 1 || capture_edge[k] != SHIFT_CYCLES + 2) begin
        error($sformatf("slice %0d (phase %0d) captured %0d times, at shift cycle %0d (expected once, at %0d)",
                        k, phase, captures[k], capture_edge[k], SHIFT_CYCLES + 2));
      end
    end
    $display("test mode: first phase-0 edge %0t ps after test_mode rose, captures at shift cycle %0d",
             scan_edge[0] - test_entry, capture_edge[0]);
  endtask

  initial begin
    #1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    pix_valid    = '0;
    pix_last     = '0;
    arc_in_valid = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;

    step = "power-up reset";
    reset_both();
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    apb_read_info();
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    step = "test mode";
    test_mode_visit();

    step = "reset after test mode";
    reset_both();
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    apb_read_info();
    repeat (CHECK_CYCLES) @(posedge clk);

    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
