// Slice testbench for the archive stage at the slice's own ports
`timescale 1ns/1ps

module zfe_slice_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         arc_in_valid = 1'b0;
  logic [255:0] arc_in_data = '0;
  logic         arc_out_valid;
  logic [255:0] arc_out_data;
  real          clk_half = 0.4545;

  initial forever #(clk_half) clk = ~clk;

  // The pixel, configuration and scan inputs stay idle. The scan ports are left to their
  // default width, so the bench follows the slice's chain count.
  zfe_slice dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .cfg_enable    (1'b0),
    .cfg_threshold (19'd0),
    .pix_valid     (1'b0),
    .pix_last      (1'b0),
    .pix_plane0    (16'd0),
    .pix_plane1    (16'd0),
    .pix_plane2    (16'd0),
    .fuse_valid    (),
    .fuse_pixel    (),
    .fuse_plane    (),
    .con_valid     (),
    .con_data      (),
    .arc_in_valid  (arc_in_valid),
    .arc_in_data   (arc_in_data),
    .arc_out_valid (arc_out_valid),
    .arc_out_data  (arc_out_data)
  );

  // Expected port values. rst passes the slice's input register, so the stage is in reset at the
  // edge after one that samples rst = 1. A word sampled outside reset is on arc_out_* after that
  // edge; otherwise arc_out_valid is 0 and arc_out_data keeps the last word shown valid.
  int           errors = 0;
  int           words = 0;
  int           held_cycles = 0;
  bit           judged = 1'b0;
  bit           stage_reset = 1'b1;
  bit           expect_valid = 1'b0;
  bit           shown_known = 1'b0;
  logic [255:0] shown;

  always @(posedge clk) begin
    expect_valid = !stage_reset && arc_in_valid;
    if (expect_valid) begin
      shown = arc_in_data;
      shown_known = 1'b1;
      words++;
    end
    if (stage_reset && !rst) judged = 1'b1;
    stage_reset = rst;
  end

  always @(negedge clk) begin
    if (judged) begin
      if (arc_out_valid !== expect_valid) begin
        errors++;
        if (errors <= 10) $display("BENCH FAIL t=%0t: arc_out_valid %b, expected %b", $realtime, arc_out_valid, expect_valid);
      end else if (shown_known && arc_out_data !== shown) begin
        errors++;
        if (errors <= 10)
          $display("BENCH FAIL t=%0t: arc_out_data 0x%h with arc_out_valid %b, expected 0x%h", $realtime, arc_out_data,
                   arc_out_valid, shown);
      end
      if (shown_known && !expect_valid) held_cycles++;
    end
  end

  function logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Random words with new data in every cycle, valid or not, and resets of 1 to 4 cycles. Every
  // fourth reset is sampled together with a valid word, which the stage then takes in its last
  // cycle before the reset reaches it.
  task traffic(int cycles);
    int next_reset = 40;
    int resets = 0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      arc_in_data = random_word();
      arc_in_valid = ($urandom % 100) < 40;
      if (t == next_reset) begin
        if (resets % 4 == 0) arc_in_valid = 1'b1;
        rst = 1'b1;
        fork
          begin
            repeat (1 + $urandom % 4) @(negedge clk);
            rst = 1'b0;
          end
        join_none
        next_reset = t + 30 + $urandom % 40;
        resets++;
      end
    end
    @(negedge clk);
    arc_in_valid = 1'b0;
  endtask

  initial begin
    #2.0e4;
    $display("BENCH FAIL watchdog: the run did not finish within 20 us");
    $finish;
  end

  initial begin
    real period;
    int seed = 1;
    if ($value$plusargs("period_ns=%f", period)) clk_half = period / 2.0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("clk period %0.3f ns", 2.0 * clk_half);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    traffic(2000);
    repeat (8) @(negedge clk);
    $display("%0d archive words, %0d cycles with arc_out_data held", words, held_cycles);
    if (words < 500 || held_cycles < 500) begin
      errors++;
      $display("BENCH FAIL too little traffic: %0d words, %0d held cycles", words, held_cycles);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
