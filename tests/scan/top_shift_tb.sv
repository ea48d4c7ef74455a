`timescale 1ps/1ps
// Scan shift and capture of zfe_top with its slices on the four shift phases
module top_shift_tb;

  localparam int NUM_SLICES  = `NUM_SLICES;
  localparam int CHAINS      = `CHAINS;
  localparam int FLOPS       = `FLOPS;
  localparam int RAMS        = `RAMS;
  localparam int SCAN_WIDTH  = CHAINS;
  localparam int SCAN_PERIOD = 1250;

  logic                     clk;
  logic                     rst_n;
  logic                     apb_clk;
  logic                     apb_rst_n;
  logic                     scan_clk;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_WIDTH-1:0]    scan_in;
  wire  [SCAN_WIDTH-1:0]    scan_out;
  logic [NUM_SLICES-1:0]    pix_valid;
  logic [NUM_SLICES-1:0]    pix_last;
  logic [16*NUM_SLICES-1:0] pix_plane0;
  logic [16*NUM_SLICES-1:0] pix_plane1;
  logic [16*NUM_SLICES-1:0] pix_plane2;
  wire  [NUM_SLICES-1:0]    fuse_valid;
  wire  [16*NUM_SLICES-1:0] fuse_pixel;
  wire  [2*NUM_SLICES-1:0]  fuse_plane;
  logic                     arc_in_valid;
  logic [255:0]             arc_in_data;
  wire                      arc_out_valid;
  wire  [255:0]             arc_out_data;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [7:0]               apb_paddr;
  logic [31:0]              apb_pwdata;
  wire  [31:0]              apb_prdata;
  wire                      apb_pready;
  wire                      apb_pslverr;
  wire                      sp_valid;
  wire  [31:0]              sp_z;
  wire                      sp_surface;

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

  int chain_bit       [CHAINS];
  int chain_length    [CHAINS];
  bit chain_inverting [CHAINS];
  int chain_offset    [CHAINS];
  int chain_phase     [CHAINS];
  bit flop_inversion  [FLOPS];
  int flop_chain      [FLOPS];
  logic [FLOPS-1:0]      state;
  wire  [RAMS-1:0]       ram_ce;
  wire  [RAMS-1:0]       ram_we;
  wire  [NUM_SLICES-1:0] slice_clk;

  int errors = 0;
  int printed = 0;
  int seed = `SEED;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  task automatic error(input string message);
    errors++;
    if (printed < 12) begin
      $display("ERROR %0t ps %s", $time, message);
      printed++;
    end
  endtask

  // Shift-cycle bookkeeping. A shift cycle is four scan_clk periods and starts after the
  // previous cycle's phase-3 edge; cycle 1 is the first after test_mode rises.
  int  cycle = 0;
  time cycle_start;
  int  capture_cycle = -1;
  bit  watching = 1'b0;
  logic [FLOPS-1:0] captured;
  bit   [FLOPS-1:0] pulsed;

  // Every flop edge while watching: shift with scan_en high, capture only in the capture cycle,
  // and always on the phase of its chain
  task automatic note_edge(input int j, input logic d, input logic se);
    int edge_index;
    if (!watching) begin
      return;
    end
    edge_index = ($time - cycle_start) / SCAN_PERIOD;
    if (edge_index != chain_phase[flop_chain[j]]) begin
      error($sformatf("flop %0d of chain %0d clocked on phase %0d, its chain is on phase %0d", j,
                      flop_chain[j], edge_index, chain_phase[flop_chain[j]]));
    end
    if (se === 1'b0) begin
      if (cycle != capture_cycle) begin
        error($sformatf("flop %0d of chain %0d (phase %0d) captured in shift cycle %0d, expected %0d", j,
                        flop_chain[j], chain_phase[flop_chain[j]], cycle, capture_cycle));
      end
      if (pulsed[j]) begin
        error($sformatf("flop %0d captured twice", j));
      end
      pulsed[j] = 1'b1;
      captured[j] = d;
    end else if (se !== 1'b1) begin
      error($sformatf("flop %0d saw scan_en %b in shift cycle %0d", j, se, cycle));
    end else if (cycle == capture_cycle) begin
      error($sformatf("flop %0d of chain %0d (phase %0d) shifted in the capture cycle %0d", j,
                      flop_chain[j], chain_phase[flop_chain[j]], cycle));
    end
  endtask

  `include "chains.svh"

  // One shift cycle: drive scan_in, strobe scan_out (the state after the previous cycle), then
  // four scan_clk periods
  task automatic shift_cycle(input logic [SCAN_WIDTH-1:0] bits, output logic [SCAN_WIDTH-1:0] strobe);
    scan_in = bits;
    strobe = scan_out;
    cycle++;
    cycle_start = $time + SCAN_PERIOD / 2;
    repeat (4) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask

  function automatic logic [SCAN_WIDTH-1:0] random_bits();
    logic [SCAN_WIDTH-1:0] bits;
    for (int w = 0; w < SCAN_WIDTH; w += 32) begin
      bits[w +: 32] = random_word();
    end
    return bits;
  endfunction

  function automatic int max_length();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end
    return longest;
  endfunction

  task automatic randomize_inputs();
    pix_valid    = random_word();
    pix_last     = random_word();
    for (int w = 0; w < 16 * NUM_SLICES; w += 32) begin
      pix_plane0[w +: 32] = random_word();
      pix_plane1[w +: 32] = random_word();
      pix_plane2[w +: 32] = random_word();
    end
    arc_in_valid = random_word();
    for (int w = 0; w < 256; w += 32) begin
      arc_in_data[w +: 32] = random_word();
    end
    apb_psel     = random_word();
    apb_penable  = random_word();
    apb_pwrite   = random_word();
    apb_paddr    = random_word();
    apb_pwdata   = random_word();
  endtask

  // SRAMs stay disabled whenever every group is shifting
  task automatic check_rams();
    if (ram_ce !== '0 || ram_we !== '0) begin
      error($sformatf("SRAM enables ce %h we %h before shift cycle %0d", ram_ce, ram_we, cycle + 1));
    end
  endtask

  // First clock edge of every slice after test entry
  time test_entry;
  time first_edge [NUM_SLICES];
  time scan_edge  [4];
  int  scan_edges = 0;

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1 && scan_edges < 4) begin
      scan_edge[scan_edges] = $time;
      scan_edges++;
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_watch
    always @(posedge slice_clk[k]) begin
      if (test_mode === 1'b1 && first_edge[k] == 0) begin
        first_edge[k] = $time;
      end
    end
  end

  logic [SCAN_WIDTH-1:0] strobe;
  logic [SCAN_WIDTH-1:0] pattern [];
  int total;
  int compared = 0;
  int unknown_expected = 0;
  int clocked = 0;
  int j;
  int phase;
  logic expected;
  logic [SCAN_WIDTH-1:0] word;

  initial begin
    // Functional clocks held, clk high so that no phase 2 or 3 slice sees an edge at test entry
    clk = 1'b1;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      first_edge[k] = 0;
    end
    randomize_inputs();
    fill_rams();
    #(4 * SCAN_PERIOD);

    // Test entry with scan_en already high; the first shift cycle loads the retiming flops
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    test_entry = $time;
    #(SCAN_PERIOD);
    shift_cycle('0, strobe);
    for (int k = 0; k < NUM_SLICES; k++) begin
      phase = (k + 8 - NUM_SLICES) % 4;
      if (first_edge[k] < scan_edge[phase] || first_edge[k] >= scan_edge[phase] + SCAN_PERIOD / 2) begin
        error($sformatf("slice %0d (phase %0d) first clock edge at %0t ps, expected after scan_clk edge %0d at %0t ps",
                        k, phase, first_edge[k], phase + 1, scan_edge[phase]));
      end
    end
    $display("test entry: first phase-0 edge is the first scan_clk rising edge, %0t ps after test_mode rose",
             scan_edge[0] - test_entry);

    // Flush every chain
    watching = 1'b1;
    total = max_length() + 128;
    pattern = new[total + 1];
    for (int n = 1; n <= total; n++) begin
      pattern[n] = random_bits();
      check_rams();
      shift_cycle(pattern[n], strobe);
      if (n % 256 == 0) begin
        $display("flush: %0d of %0d shift cycles", n, total);
        $fflush;
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (n > chain_length[c]) begin
          word = pattern[n - chain_length[c]];
          expected = word[chain_bit[c]] ^ chain_inverting[c];
          compared++;
          if (strobe[chain_bit[c]] !== expected) begin
            error($sformatf("flush: chain %0d (scan_out[%0d], phase %0d) strobe %0d shows %b, expected %b", c,
                            chain_bit[c], chain_phase[c], n, strobe[chain_bit[c]], expected));
          end
        end
      end
    end
    $display("flush: %0d strobes compared on %0d chains", compared, CHAINS);

    // Capture: scan_en falls one shift cycle ahead, every group captures in the next cycle
    compared = 0;
    for (int round = 0; round < `CAPTURES; round++) begin
      randomize_inputs();
      check_rams();
      scan_en = 1'b0;
      capture_cycle = cycle + 2;
      shift_cycle(random_bits(), strobe);
      pulsed = '0;
      read_state();
      captured = state;
      scan_en = 1'b1;
      shift_cycle(random_bits(), strobe);
      clocked += $countones(pulsed);
      read_state();
      for (j = 0; j < FLOPS; j++) begin
        if (captured[j] === 1'bx) begin
          unknown_expected++;
        end else if (state[j] !== captured[j]) begin
          error($sformatf("capture %0d: flop %0d holds %b, its D was %b", round, j, state[j], captured[j]));
        end
      end
      for (int k = 0; k < max_length(); k++) begin
        check_rams();
        shift_cycle(random_bits(), strobe);
        for (int c = 0; c < CHAINS; c++) begin
          if (k < chain_length[c]) begin
            j = chain_offset[c] + chain_length[c] - 1 - k;
            expected = captured[j] ^ flop_inversion[j] ^ chain_inverting[c];
            if (captured[j] !== 1'bx) begin
              compared++;
              if (strobe[chain_bit[c]] !== expected) begin
                error($sformatf("unload %0d: chain %0d position %0d shows %b, captured %b", round, c,
                                chain_length[c] - k, strobe[chain_bit[c]], expected));
              end
            end
          end
        end
      end
    end
    $display("capture: %0d cycles, %0d flop clocks of %0d, %0d unloaded bits compared, %0d unknown D",
             `CAPTURES, clocked, `CAPTURES * FLOPS, compared, unknown_expected);
    if (clocked == 0) begin
      error("no flop was clocked in a capture cycle");
    end

    if (errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
