// LINE_COUNT's split counter against a 32-bit counter that counts as the specification says
// The filter keeps the count as two 16-bit halves and carries into the high half from low_full,
// a flop that is 1 exactly when the low half is all ones. Both properties hold from the first
// setpoint clock edge under reset on, with every input of the filter free.
module zfe_top_filter_line_count (
  input logic        clk,
  input logic        rst,
  input logic        issue_clk,
  input logic        count_restart,
  input logic [31:0] line_count,
  input logic        low_full
);

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // The reference: cleared by the core reset, 1 at the first setpoint after a restart, and one
  // more at every other setpoint
  logic [31:0] reference;
  logic        reset_seen = 1'b0;

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      reference  <= 32'd0;
      reset_seen <= 1'b1;
    end else begin
      reference <= count_restart ? 32'd1 : reference + 32'd1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (line_count == reference);
      assert (low_full == (&line_count[15:0]));
    end
  end

endmodule

bind zfe_top_filter zfe_top_filter_line_count u_line_count (
  .clk           (clk),
  .rst           (rst),
  .issue_clk     (issue_clk),
  .count_restart (count_restart),
  .line_count    (line_count),
  .low_full      (low_full)
);
