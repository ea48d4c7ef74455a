// Contrast beat collector.
// Each accepted beat is added at once into its plane's sum over the slices, and the flags of beat 1
// are kept as one AND and two ORs. A window opens with the first accepted delivery and closes when
// every slice has delivered, or WAIT cycles after it opened (timeout). Its sums and flags stay
// through the cycle after the close, in which the reduction takes them, and the next window's first
// beat starts them from zero. Slices that had not started a delivery at a timeout are owed: a
// delivery that such a slice starts within the next WAIT cycles is late and discarded. The mark
// then expires, because a slice that missed a line altogether would otherwise lose every later line
// too. A second delivery of one slice while the window is open, its closing cycle included, marks
// the window bad. While the top is disabled every beat is discarded and the window state is
// cleared.
module zfe_top_collector #(
  parameter int NUM_SLICES = 8,
  parameter int WAIT       = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [NUM_SLICES-1:0]       beat_valid,
  input  logic [NUM_SLICES-1:0][15:0] beat_data,
  output logic [2:0][32:0]            total_sum,
  output logic [2:0][32:0]            total_carry,
  output logic                        total_ready,
  output logic                        window_valid,
  output logic                        window_measured,
  output logic                        event_timeout,
  output logic                        event_discarded,
  output logic                        event_line_error,
  output logic                        event_mismatch
);

  localparam int TIMER_BITS = $clog2(WAIT);

  logic [NUM_SLICES-1:0] start;
  logic [NUM_SLICES-1:0] take;
  logic [NUM_SLICES-1:0] duplicate;
  logic [NUM_SLICES-1:0] late;
  logic [NUM_SLICES-1:0] store;
  logic [NUM_SLICES-1:0] finish;
  logic [NUM_SLICES-1:0] got;
  logic [NUM_SLICES-1:0] done;
  logic [NUM_SLICES-1:0] owed;
  logic [NUM_SLICES-1:0] skip;
  logic [NUM_SLICES-1:0][2:0] count;

  logic                  open;
  logic                  bad;
  logic [TIMER_BITS-1:0] timer;
  logic [TIMER_BITS-1:0] owed_left;
  logic                  owed_expire;
  logic                  complete;
  logic                  timeout;
  logic                  close;
  logic                  bad_next;
  logic [NUM_SLICES-1:0] got_next;
  logic [NUM_SLICES-1:0] done_next;

  // Delivery decisions
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_decide
    assign start[k]     = beat_valid[k] & (count[k] == 3'd0);
    assign take[k]      = start[k] & enable & ~owed[k] & ~got[k];
    assign duplicate[k] = start[k] & enable & ~owed[k] & got[k];
    assign late[k]      = start[k] & enable & owed[k];
    assign store[k]     = beat_valid[k] & enable & (start[k] ? take[k] : ~skip[k]);
    assign finish[k]    = beat_valid[k] & enable & (count[k] == 3'd5) & ~skip[k] & got[k];
  end

  assign got_next  = got | take;
  assign done_next = done | finish;
  assign bad_next  = bad | (|duplicate);
  assign complete  = open & (&done_next);
  assign timeout   = open & ~complete & (timer == TIMER_BITS'(WAIT - 1));
  assign close     = complete | timeout;

  // Window state
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      open <= 1'b0;
      bad  <= 1'b0;
    end else if (close) begin
      open <= 1'b0;
      bad  <= 1'b0;
    end else begin
      open <= open | (|take);
      bad  <= bad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // Owed marks last WAIT cycles after a timeout
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      owed_left <= '0;
    end else if (timeout) begin
      owed_left <= TIMER_BITS'(WAIT - 1);
    end else if (owed_left != '0) begin
      owed_left <= owed_left - 1'b1;
    end
  end

  assign owed_expire = owed_left == '0;

  // Per-slice state
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    always_ff @(posedge clk) begin
      if (rst) begin
        count[k] <= 3'd0;
      end else if (beat_valid[k]) begin
        count[k] <= (count[k] == 3'd5) ? 3'd0 : count[k] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !enable) begin
        got[k]  <= 1'b0;
        done[k] <= 1'b0;
        owed[k] <= 1'b0;
        skip[k] <= 1'b1;
      end else if (timeout) begin
        got[k]  <= 1'b0;
        done[k] <= 1'b0;
        owed[k] <= ~got_next[k];
        skip[k] <= (got_next[k] & ~done_next[k]) | (start[k] ? ~take[k] : skip[k]);
      end else begin
        got[k]  <= complete ? 1'b0 : got_next[k];
        done[k] <= complete ? 1'b0 : done_next[k];
        owed[k] <= owed[k] & ~late[k] & ~owed_expire;
        skip[k] <= start[k] ? ~take[k] : skip[k];
      end
    end
  end

  // Plane sums over the slices, kept in carry-save form so that no carry chain runs in the loop.
  // Beat 2p adds bits 15:0 of plane p and beat 2p+1 bits 29:16, whose flag bits 15:14 are left out.
  // The first delivery of a window finds open at 0 and starts from zero, so the sums of a closed
  // window stay until then.
  logic total_clk;

  zfe_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (|store),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  for (genvar p = 0; p < 3; p++) begin : g_plane
    logic [NUM_SLICES+1:0][32:0] term;
    logic [32:0]                 next_sum;
    logic [32:0]                 next_carry;

    for (genvar k = 0; k < NUM_SLICES; k++) begin : g_term
      logic low;
      logic high;

      assign low     = store[k] & (count[k] == 3'(2 * p));
      assign high    = store[k] & (count[k] == 3'(2 * p + 1));
      assign term[k] = {3'd0, high ? beat_data[k][13:0] : 14'd0, low ? beat_data[k] : 16'd0};
    end

    assign term[NUM_SLICES]   = open ? total_sum[p] : 33'd0;
    assign term[NUM_SLICES+1] = open ? total_carry[p] : 33'd0;

    zfe_top_csa #(
      .COUNT (NUM_SLICES + 2),
      .WIDTH (33)
    ) u_tree (
      .operand (term),
      .sum     (next_sum),
      .carry   (next_carry)
    );

    always_ff @(posedge total_clk) begin
      total_sum[p]   <= next_sum;
      total_carry[p] <= next_carry;
    end
  end

  // Flags of beat 1 over the delivered slices
  logic [NUM_SLICES-1:0] flag_store;
  logic [NUM_SLICES-1:0] flag_measured;
  logic [NUM_SLICES-1:0] flag_error;
  logic                  any_error;
  logic                  all_measured;
  logic                  any_measured;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_flag
    assign flag_store[k]    = store[k] & (count[k] == 3'd1);
    assign flag_measured[k] = beat_data[k][15];
    assign flag_error[k]    = beat_data[k][14];
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      all_measured <= 1'b1;
      any_measured <= 1'b0;
      any_error    <= 1'b0;
    end else begin
      all_measured <= all_measured & ~(|(flag_store & ~flag_measured));
      any_measured <= any_measured | (|(flag_store & flag_measured));
      any_error    <= any_error | (|(flag_store & flag_error));
    end
  end

  // Classification, in the cycle after the close while the sums and flags stay
  logic usable;
  logic closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed           <= 1'b0;
      usable           <= 1'b0;
      window_valid     <= 1'b0;
      window_measured  <= 1'b0;
      event_timeout    <= 1'b0;
      event_discarded  <= 1'b0;
      event_line_error <= 1'b0;
      event_mismatch   <= 1'b0;
    end else begin
      closed           <= close & enable;
      usable           <= complete & ~bad_next & enable;
      window_valid     <= closed;
      window_measured  <= usable & ~any_error & all_measured;
      event_timeout    <= timeout & enable;
      event_discarded  <= |(duplicate | late);
      event_line_error <= usable & any_error;
      event_mismatch   <= usable & ~any_error & any_measured & ~all_measured;
    end
  end

  assign total_ready = usable;

endmodule
