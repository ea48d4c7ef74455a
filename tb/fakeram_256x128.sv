// Simulation model of the fakeram_256x128 macro: read-first, writes replace the word

// Icarus and the Yosys reader of the scan scripts take no package variables, so the access
// watch is compiled for the Verilator bench alone.
`ifdef VERILATOR
// The bench raises shift_quiet while every scan enable group is in shift
package fakeram_watch;
  bit shift_quiet = 1'b0;
  int shift_accesses = 0;
endpackage
`endif

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // rd_out keeps its last value while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

`ifdef VERILATOR
  // access watch
  always @(posedge clk) begin
    if (fakeram_watch::shift_quiet && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      fakeram_watch::shift_accesses++;
      if (fakeram_watch::shift_accesses <= 4)
        $display("BENCH FAIL t=%0t %m: SRAM ce_in %b we_in %b in shift", $realtime, ce_in, we_in);
    end
  end
`endif

endmodule
