`timescale 1ps/1ps
// Scan shift and capture of the stitched zfe_slice netlist
module slice_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int FLOPS  = `FLOPS;
  localparam int RAMS   = `RAMS;
  localparam int PERIOD = 5000;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic         cfg_enable;
  logic [18:0]  cfg_threshold;
  logic         pix_valid;
  logic         pix_last;
  logic [15:0]  pix_plane0;
  logic [15:0]  pix_plane1;
  logic [15:0]  pix_plane2;
  wire          fuse_valid;
  wire  [15:0]  fuse_pixel;
  wire  [1:0]   fuse_plane;
  wire          con_valid;
  wire  [15:0]  con_data;
  logic         arc_in_valid;
  logic [255:0] arc_in_data;
  wire          arc_out_valid;
  wire  [255:0] arc_out_data;

  zfe_slice dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_plane0    (pix_plane0),
    .pix_plane1    (pix_plane1),
    .pix_plane2    (pix_plane2),
    .fuse_valid    (fuse_valid),
    .fuse_pixel    (fuse_pixel),
    .fuse_plane    (fuse_plane),
    .con_valid     (con_valid),
    .con_data      (con_data),
    .arc_in_valid  (arc_in_valid),
    .arc_in_data   (arc_in_data),
    .arc_out_valid (arc_out_valid),
    .arc_out_data  (arc_out_data)
  );

  // Chain description and flop pins, generated from the database
  int chain_bit       [CHAINS];
  int chain_length    [CHAINS];
  bit chain_inverting [CHAINS];
  int chain_offset    [CHAINS];
  bit flop_inversion  [FLOPS];
  int flop_chain      [FLOPS];
  logic [FLOPS-1:0] state;
  wire  [RAMS-1:0]  ram_ce;
  wire  [RAMS-1:0]  ram_we;

  int errors = 0;
  int printed = 0;
  int seed = `SEED;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  task automatic error(input string message);
    errors++;
    if (printed < 10) begin
      $display("ERROR %0t ps %s", $time, message);
      printed++;
    end
  endtask

  // Every flop edge: scan_en high in shift, and in the capture cycle low, taking the D pin
  bit capture_window = 1'b0;
  logic [FLOPS-1:0] captured;
  bit   [FLOPS-1:0] pulsed;

  task automatic note_edge(input int j, input logic d, input logic se);
    if (!capture_window) begin
      if (se !== 1'b1) begin
        error($sformatf("flop %0d saw scan_en %b in shift", j, se));
      end
    end else if (se !== 1'b0) begin
      error($sformatf("flop %0d saw scan_en %b in the capture cycle", j, se));
    end else begin
      if (pulsed[j]) begin
        error($sformatf("flop %0d clocked twice in the capture cycle", j));
      end
      pulsed[j] = 1'b1;
      captured[j] = d;
    end
  endtask

  `include "chains.svh"

  always #(PERIOD / 2) clk = ~clk;

  // SRAMs stay disabled through shift
  always @(posedge clk) begin
    if (scan_en === 1'b1 && (ram_ce !== '0 || ram_we !== '0)) begin
      error($sformatf("SRAM ce %b we %b while scan_en is high", ram_ce, ram_we));
    end
  end

  function automatic int max_length();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end
    return longest;
  endfunction

  // One shift cycle, called while clk is low: drive scan_in, strobe scan_out just before the
  // rising edge, return at the falling edge
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] strobe);
    scan_in = bits;
    #(PERIOD / 2 - 20);
    strobe = scan_out;
    @(negedge clk);
  endtask

  // Functional inputs get random known values, so the capture cycle has something to take
  task automatic randomize_inputs();
    cfg_enable    = random_word();
    cfg_threshold = random_word();
    pix_valid     = random_word();
    pix_last      = random_word();
    pix_plane0    = random_word();
    pix_plane1    = random_word();
    pix_plane2    = random_word();
    arc_in_valid  = random_word();
    for (int w = 0; w < 8; w++) begin
      arc_in_data[32*w +: 32] = random_word();
    end
  endtask

  logic [CHAINS-1:0] strobe;
  logic [CHAINS-1:0] pattern [];
  int total;
  int unknown_expected = 0;
  int clocked = 0;
  int j;
  logic expected;
  logic [CHAINS-1:0] word;
  int compared = 0;

  initial begin
    rst = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    randomize_inputs();
    fill_rams();
    #1;

    // Flush: a random stream on every chain, checked at scan_out exactly chain_length cycles later
    total = 2 * max_length() + 64;
    pattern = new[total + 1];
    for (int n = 1; n <= total; n++) begin
      pattern[n] = random_word();
      shift_cycle(pattern[n], strobe);
      for (int c = 0; c < CHAINS; c++) begin
        if (n > chain_length[c]) begin
          word = pattern[n - chain_length[c]];
          expected = word[c] ^ chain_inverting[c];
          compared++;
          if (strobe[c] !== expected) begin
            error($sformatf("flush: chain %0d strobe %0d shows %b, expected %b", c, n, strobe[c], expected));
          end
        end
      end
    end
    $write("flush: %0d strobes compared on %0d chains (lengths", compared, CHAINS);
    for (int c = 0; c < CHAINS; c++) $write(" %0d", chain_length[c]);
    $display(")");

    // Capture: load, one cycle with scan_en low, then unload and compare with what each flop took.
    // The unload shifts in the next load.
    for (int n = 0; n < max_length(); n++) begin
      shift_cycle(random_word(), strobe);
    end
    compared = 0;
    for (int round = 0; round < `CAPTURES; round++) begin
      randomize_inputs();
      scan_en = 1'b0;
      pulsed = '0;
      read_state();
      captured = state;
      capture_window = 1'b1;
      @(negedge clk);
      capture_window = 1'b0;
      scan_en = 1'b1;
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
        shift_cycle(random_word(), strobe);
        for (int c = 0; c < CHAINS; c++) begin
          if (k < chain_length[c]) begin
            j = chain_offset[c] + chain_length[c] - 1 - k;
            expected = captured[j] ^ flop_inversion[j] ^ chain_inverting[c];
            if (captured[j] !== 1'bx) begin
              compared++;
              if (strobe[c] !== expected) begin
                error($sformatf("unload %0d: chain %0d position %0d shows %b, captured %b", round, c,
                                chain_length[c] - k, strobe[c], expected));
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
