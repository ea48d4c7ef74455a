// Spacing of the collector's window_valid pulses, at least six cycles apart
module zfe_top_collector_spacing #(
  parameter int NUM_SLICES = 8,
  parameter int WAIT       = 128
) (
  input logic                       clk,
  input logic                       rst,
  input logic [NUM_SLICES-1:0][2:0] count,
  input logic [NUM_SLICES-1:0]      got,
  input logic [NUM_SLICES-1:0]      done,
  input logic [NUM_SLICES-1:0]      skip,
  input logic                       open,
  input logic [$clog2(WAIT)-1:0]    timer,
  input logic                       close,
  input logic                       closed,
  input logic                       window_valid
);

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // Pulses in the last five cycles
  logic [5:1] recent = '0;

  always_ff @(posedge clk) begin
    recent <= {recent[4:1], window_valid};
  end

  always_comb begin
    if (!first && window_valid) assert (recent == '0);
  end

  // The bounded check leaves the helpers out, so that a trace it finds breaks the spacing itself
`ifndef SPACING_ONLY
  // Cycles since the last close or reset, held at 7
  // Both clear every got, done and open, which is all that the helper properties below need.
  logic [2:0] elapsed;

  always_ff @(posedge clk) begin
    if (rst || close) begin
      elapsed <= 3'd1;
    end else if (elapsed != 3'd7) begin
      elapsed <= elapsed + 3'd1;
    end
  end

  // Helper properties, each proven with the spacing
  // Every delivery is taken at beat 0 after the last close or reset, so it has counted at most
  // elapsed - 1 beats. Nothing finishes and the timer stays far from WAIT - 1 until elapsed is 6.
  always_comb begin
    if (!first) begin
      assert (elapsed != 3'd0);
      if (elapsed != 3'd7) assert (done == '0);
      if (elapsed != 3'd7 && open) assert (int'(timer) + 2 <= int'(elapsed));
      if (closed) assert (elapsed == 3'd1);
      if (closed) assert (!window_valid && recent[4:1] == '0);
      if (window_valid) assert (elapsed == 3'd2);
      for (int j = 1; j <= 5; j++) begin
        if (recent[j]) assert (int'(elapsed) <= j + 2);
      end
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    always_comb begin
      if (!first) begin
        assert (count[k] <= 3'd5);
        if (got[k] && !skip[k]) assert (count[k] < elapsed);
      end
    end
  end
`endif

endmodule

bind zfe_top_collector zfe_top_collector_spacing #(
  .NUM_SLICES (NUM_SLICES),
  .WAIT       (WAIT)
) u_spacing (
  .clk          (clk),
  .rst          (rst),
  .count        (count),
  .got          (got),
  .done         (done),
  .skip         (skip),
  .open         (open),
  .timer        (timer),
  .close        (close),
  .closed       (closed),
  .window_valid (window_valid)
);
