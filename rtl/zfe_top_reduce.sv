// Plane totals from the collector's plane sums.
// In the cycle after a window closes complete, the sum and carry word of each plane are added into
// a 33-bit total, which stays as the last total until the next complete window. The window token
// then waits five cycles, so that the peak and the queue take the totals before a window closed
// six cycles later can replace them. Each window's totals wait in a queue until that window's
// setpoint issues, when they become the totals that the status crossing reads, so that they change
// in the same cycle as LINE_COUNT.
module zfe_top_reduce (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0][32:0] total_sum,
  input  logic [2:0][32:0] total_carry,
  input  logic             total_ready,
  input  logic             in_valid,
  input  logic             in_measured,
  input  logic             in_surface,
  output logic             out_valid,
  output logic             out_measured,
  output logic             out_surface,
  output logic [2:0][32:0] sum,
  input  logic             issue,
  output logic [2:0][32:0] issued_sum
);

  // Plane totals
  logic sum_clk;

  zfe_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (total_ready | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar p = 0; p < 3; p++) begin : g_plane
    always_ff @(posedge sum_clk) begin
      if (rst) begin
        sum[p] <= 33'd0;
      end else begin
        sum[p] <= total_sum[p] + total_carry[p];
      end
    end
  end

  // Window token, five cycles from classification to the peak and the queue
  logic [4:0] valid_delay;
  logic       hold_measured;
  logic       hold_surface;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= 5'd0;
    end else begin
      valid_delay <= {valid_delay[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_measured <= in_measured;
      hold_surface  <= in_surface;
    end
  end

  assign out_valid    = valid_delay[4];
  assign out_measured = hold_measured;
  assign out_surface  = hold_surface;

  // Totals of the windows between their totals and their setpoint. A window leaves the totals 28
  // cycles before its setpoint issues, and windows are at least six cycles apart, so at most five
  // windows are in that span when a setpoint issues; the bench checks the bound.
  localparam int DEPTH = 5;

  logic [DEPTH-1:0][2:0][32:0] queue;
  logic [2:0]                  write_slot;
  logic [2:0]                  read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
    end else begin
      if (out_valid) begin
        write_slot <= write_slot == 3'(DEPTH - 1) ? 3'd0 : write_slot + 3'd1;
      end
      if (issue) begin
        read_slot <= read_slot == 3'(DEPTH - 1) ? 3'd0 : read_slot + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic queue_clk;

    zfe_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (out_valid & (write_slot == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[e] <= sum;
    end
  end

  // The issued totals read 0 until the first issue after a reset. One flag takes the reset, not
  // the 99 bits behind their clock gate, whose hold from the reset register loaded its whole tree.
  logic             issued_clk;
  logic             issued_any;
  logic [2:0][32:0] issued_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_any <= 1'b0;
    end else if (issue) begin
      issued_any <= 1'b1;
    end
  end

  zfe_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_last <= queue[read_slot];
  end

  assign issued_sum = issued_any ? issued_last : '0;

endmodule
