// Self-checking top-level testbench for zfe_top
`timescale 1ns/1ps

interface zfe_tb_bus #(parameter int NUM_SLICES = 8, parameter int SCAN_WIDTH = 47);
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit clk_run = 1'b1;
  bit apb_run = 1'b1;
  bit scan_run = 1'b0;
  int scan_edges = 0;
  int apb_edges = 0;
  logic rst_n;
  logic apb_rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic [NUM_SLICES-1:0] pix_valid;
  logic [NUM_SLICES-1:0] pix_last;
  logic [16*NUM_SLICES-1:0] pix_plane0;
  logic [16*NUM_SLICES-1:0] pix_plane1;
  logic [16*NUM_SLICES-1:0] pix_plane2;
  logic [NUM_SLICES-1:0] fuse_valid;
  logic [16*NUM_SLICES-1:0] fuse_pixel;
  logic [2*NUM_SLICES-1:0] fuse_plane;
  logic arc_in_valid;
  logic [255:0] arc_in_data;
  logic arc_out_valid;
  logic [255:0] arc_out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sp_valid;
  logic [31:0] sp_z;
  logic sp_surface;

  always @(posedge scan_clk) scan_edges = scan_edges + 1;
  always @(posedge apb_clk) apb_edges = apb_edges + 1;
endinterface

module zfe_tb;

  localparam int NUM_SLICES = 8;
  localparam int TOP_CHAINS = 7;
  localparam int SLICE_CHAINS = 5;
  localparam int SCAN_WIDTH = SLICE_CHAINS * NUM_SLICES + TOP_CHAINS;
  localparam int COLUMNS = 2048;
  localparam int LINE_PERIOD = 2200;

  zfe_tb_bus #(.NUM_SLICES(NUM_SLICES), .SCAN_WIDTH(SCAN_WIDTH)) bus ();

  // clocks
  real clk_half = 0.4545;
  real apb_half = 5.0;
  real scan_half = 0.625;

  initial forever begin
    #(clk_half);
    if (bus.clk_run) bus.clk = ~bus.clk;
  end

  initial forever begin
    #(apb_half);
    if (bus.apb_run) bus.apb_clk = ~bus.apb_clk;
  end

  initial forever begin
    #(scan_half);
    if (bus.scan_run) bus.scan_clk = ~bus.scan_clk;
  end

  // The bench drives the inputs through copies made by a static process. Verilator 5.046 never
  // re-evaluates gates fed only by interface members written through a virtual interface.
  logic  dut_rst_n;
  logic  dut_apb_rst_n;
  logic  dut_scan_en;
  logic  dut_test_mode;
  logic [SCAN_WIDTH-1:0] dut_scan_in;
  logic [NUM_SLICES-1:0] dut_pix_valid;
  logic [NUM_SLICES-1:0] dut_pix_last;
  logic [16*NUM_SLICES-1:0] dut_pix_plane0;
  logic [16*NUM_SLICES-1:0] dut_pix_plane1;
  logic [16*NUM_SLICES-1:0] dut_pix_plane2;
  logic  dut_arc_in_valid;
  logic [255:0] dut_arc_in_data;
  logic  dut_apb_psel;
  logic  dut_apb_penable;
  logic  dut_apb_pwrite;
  logic [7:0] dut_apb_paddr;
  logic [31:0] dut_apb_pwdata;
  always begin
    #0;
    dut_rst_n = bus.rst_n;
    dut_apb_rst_n = bus.apb_rst_n;
    dut_scan_en = bus.scan_en;
    dut_test_mode = bus.test_mode;
    dut_scan_in = bus.scan_in;
    dut_pix_valid = bus.pix_valid;
    dut_pix_last = bus.pix_last;
    dut_pix_plane0 = bus.pix_plane0;
    dut_pix_plane1 = bus.pix_plane1;
    dut_pix_plane2 = bus.pix_plane2;
    dut_arc_in_valid = bus.arc_in_valid;
    dut_arc_in_data = bus.arc_in_data;
    dut_apb_psel = bus.apb_psel;
    dut_apb_penable = bus.apb_penable;
    dut_apb_pwrite = bus.apb_pwrite;
    dut_apb_paddr = bus.apb_paddr;
    dut_apb_pwdata = bus.apb_pwdata;
    @(bus.rst_n or bus.apb_rst_n or bus.scan_en or bus.test_mode or bus.scan_in or bus.pix_valid or bus.pix_last or bus.pix_plane0 or bus.pix_plane1 or bus.pix_plane2 or bus.arc_in_valid or bus.arc_in_data or bus.apb_psel or bus.apb_penable or bus.apb_pwrite or bus.apb_paddr or bus.apb_pwdata);
  end

  zfe_top dut (
    .clk          (bus.clk),
    .rst_n        (dut_rst_n),
    .apb_clk      (bus.apb_clk),
    .apb_rst_n    (dut_apb_rst_n),
    .scan_clk     (bus.scan_clk),
    .scan_en      (dut_scan_en),
    .test_mode    (dut_test_mode),
    .scan_in      (dut_scan_in),
    .scan_out     (bus.scan_out),
    .pix_valid    (dut_pix_valid),
    .pix_last     (dut_pix_last),
    .pix_plane0   (dut_pix_plane0),
    .pix_plane1   (dut_pix_plane1),
    .pix_plane2   (dut_pix_plane2),
    .fuse_valid   (bus.fuse_valid),
    .fuse_pixel   (bus.fuse_pixel),
    .fuse_plane   (bus.fuse_plane),
    .arc_in_valid (dut_arc_in_valid),
    .arc_in_data  (dut_arc_in_data),
    .arc_out_valid(bus.arc_out_valid),
    .arc_out_data (bus.arc_out_data),
    .apb_psel     (dut_apb_psel),
    .apb_penable  (dut_apb_penable),
    .apb_pwrite   (dut_apb_pwrite),
    .apb_paddr    (dut_apb_paddr),
    .apb_pwdata   (dut_apb_pwdata),
    .apb_prdata   (bus.apb_prdata),
    .apb_pready   (bus.apb_pready),
    .apb_pslverr  (bus.apb_pslverr),
    .sp_valid     (bus.sp_valid),
    .sp_z         (bus.sp_z),
    .sp_surface   (bus.sp_surface)
  );

  // The model, drivers and tests live in a class, so that each task is compiled once
  // rather than expanded at every call.
  class zfe_bench;
    virtual zfe_tb_bus #(.NUM_SLICES(NUM_SLICES), .SCAN_WIDTH(SCAN_WIDTH)) bus;
    int errors = 0;
    string run_name = "workload";
    string test_name = "workload";
    int seed = 1;

    `include "zfe_tb_params.svh"

    function new(virtual zfe_tb_bus #(.NUM_SLICES(NUM_SLICES), .SCAN_WIDTH(SCAN_WIDTH)) handle);
      bus = handle;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 60) $display("BENCH FAIL t=%0t edge=%0d %s: %s", $realtime, edge_count, test_name, message);
    endfunction

    function void check(bit condition, string message);
      if (!condition) fail(message);
    endfunction

    function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction

    `include "zfe_tb_model.svh"
    `include "zfe_tb_drive.svh"
    `include "zfe_tb_tests.svh"
    `include "zfe_tb_count.svh"
    `include "zfe_tb_snapshot.svh"
    `include "zfe_tb_crossing.svh"

    task run();
      model_init();
      idle_ports();

      fork
        model_loop();
        monitor_loop();
        archive_loop();
      join_none
      clear_phase_counter();

      // a run may name several tests, separated by commas, which follow each other
      for (int start = 0; start <= run_name.len(); ) begin
        int stop = start;
        while (stop < run_name.len() && run_name[stop] != ",") stop++;
        test_name = run_name.substr(start, stop - 1);
        start = stop + 1;
        run_test();
      end
      finish_checks();
    endtask

    task run_test();
      note($sformatf("test %s seed %0d", test_name, seed));
      case (test_name)
        "workload": test_workload();
        "resets":   test_resets();
        "lines":    test_lines();
        "peak":     test_peak();
        "filter":   test_filter();
        "surface":  test_surface();
        "enable":   test_enable();
        "apb":      test_apb();
        "archive":  test_archive();
        "scan":     test_scan();
        "line_count": test_line_count();
        "peak_hold": test_peak_hold();
        "status_set": test_status_set();
        "reset_hold": test_reset_hold();
        "reset_pending": test_reset_pending();
        "reset_copy": test_reset_copy();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

  zfe_bench bench;

  // watchdog: the longest run takes about 150 us
  initial begin
    #4.0e5;
    $display("BENCH FAIL watchdog: the run did not finish within 400 us");
    $finish;
  end

  initial begin
    real period;
    bench = new(bus);
    if ($value$plusargs("period_ns=%f", period)) clk_half = period / 2.0;
    void'($value$plusargs("test=%s", bench.run_name));
    void'($value$plusargs("seed=%d", bench.seed));
    bench.trace = $test$plusargs("trace");
    void'($urandom(bench.seed));
    $display("clk period %0.3f ns", 2.0 * clk_half);
    bench.run();
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", bench.errors, bench.run_name);
    $finish;
  end

endmodule
