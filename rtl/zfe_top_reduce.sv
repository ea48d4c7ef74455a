// Plane totals from the drained beat words.
// During the six drain cycles one word of every slice arrives per cycle, beat 0 first. A
// carry-save tree and, a cycle later, one 19-bit add sum each beat over the slices, and the beat
// sums shift into a chain. The cycle after the drain joins the halves of each plane into a 33-bit
// total, which stays as the last total until the next complete window. Each window's totals then wait in
// a queue until that window's setpoint issues, when they become the totals that the status
// crossing reads, so that they change in the same cycle as LINE_COUNT.
module zfe_top_reduce #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        drain,
  input  logic [NUM_SLICES-1:0][15:0] head,
  input  logic                        in_valid,
  input  logic                        in_complete,
  input  logic                        in_measured,
  input  logic                        in_surface,
  output logic                        out_valid,
  output logic                        out_measured,
  output logic                        out_surface,
  output logic [2:0][32:0]            sum,
  input  logic                        issue,
  output logic [2:0][32:0]            issued_sum
);

  // Beat sum over the slices; high halves lose the flag bits
  logic                             odd;
  logic [NUM_SLICES-1:0][18:0]      term;
  logic [18:0]                      tree_sum;
  logic [18:0]                      tree_carry;
  logic [18:0]                      beat_total;

  always_ff @(posedge clk) begin
    if (rst || !drain) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_term
    assign term[k] = odd ? {5'd0, head[k][13:0]} : {3'd0, head[k]};
  end

  zfe_top_csa #(
    .COUNT (NUM_SLICES),
    .WIDTH (19)
  ) u_tree (
    .operand (term),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  // The heads lie along the whole collector, so the tree's two outputs are registered and the
  // add follows a cycle later. The last beat's total is then added straight into its plane in the
  // cycle after the drain, and the chain keeps the five beats before it.
  logic        tree_clk;
  logic        drain_late;
  logic [18:0] beat_sum;
  logic [18:0] beat_carry;

  zfe_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (drain),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    beat_sum   <= tree_sum;
    beat_carry <= tree_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_late <= 1'b0;
    end else begin
      drain_late <= drain;
    end
  end

  assign beat_total = beat_sum + beat_carry;

  // Beat sums, beat 0 ends up in the last place
  logic             chain_clk;
  logic [4:0][18:0] chain;

  zfe_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (drain_late),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= {chain[3:0], beat_total};
  end

  // Window token, six cycles from classification to the totals
  logic [5:0] valid_delay;
  logic       hold_complete;
  logic       hold_measured;
  logic       hold_surface;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= 6'd0;
    end else begin
      valid_delay <= {valid_delay[4:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_complete <= in_complete;
      hold_measured <= in_measured;
      hold_surface  <= in_surface;
    end
  end

  assign out_valid    = valid_delay[5];
  assign out_measured = hold_measured;
  assign out_surface  = hold_surface;

  // Plane totals
  logic load;
  logic sum_clk;

  assign load = valid_delay[4] & hold_complete;

  zfe_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // All six beat sums, beat 0 in the last place. Beat 5 is still the add's output.
  logic [5:0][18:0] drained;

  assign drained = {chain, beat_total};

  for (genvar p = 0; p < 3; p++) begin : g_plane
    always_ff @(posedge sum_clk) begin
      if (rst) begin
        sum[p] <= 33'd0;
      end else begin
        sum[p] <= {drained[4-2*p][16:0], 16'd0} + 33'(drained[5-2*p]);
      end
    end
  end

  // Totals of the windows between their totals and their setpoint. A window leaves the totals 27
  // cycles before its setpoint issues, and windows are at least six cycles apart (the drain), so
  // at most five windows are in that span when a setpoint issues; the bench checks the bound.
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
