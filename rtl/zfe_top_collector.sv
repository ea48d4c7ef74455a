// Contrast beat collector.
// Every slice sends six beats per line. A window opens with the first accepted delivery and
// closes when every slice has delivered, or WAIT cycles after it opened (timeout). Slices that
// had not started a delivery at a timeout are owed: a delivery that such a slice starts within the
// next WAIT cycles is late and discarded. The mark then expires, because a slice that missed a line
// altogether would otherwise lose every later line too. A second delivery of one slice while the
// window is open, its closing cycle included, marks the window bad. While the top is disabled every
// beat is discarded and the window state is cleared.
module zfe_top_collector #(
  parameter int NUM_SLICES = 8,
  parameter int WAIT       = 128
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               enable,
  input  logic [NUM_SLICES-1:0]              beat_valid,
  input  logic [NUM_SLICES-1:0][15:0]        beat_data,
  output logic                               close_valid,
  output logic                               close_complete,
  output logic                               close_measured,
  output logic [NUM_SLICES-1:0][2:0][29:0]   totals,
  output logic                               event_timeout,
  output logic                               event_discarded,
  output logic                               event_line_error,
  output logic                               event_mismatch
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
  logic [NUM_SLICES-1:0] flag_measured;
  logic [NUM_SLICES-1:0] flag_error;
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

    // Beat storage
    always_ff @(posedge clk) begin
      if (store[k]) begin
        case (count[k])
          3'd0: totals[k][0][15:0] <= beat_data[k];
          3'd1: begin
            flag_measured[k]     <= beat_data[k][15];
            flag_error[k]        <= beat_data[k][14];
            totals[k][0][29:16]  <= beat_data[k][13:0];
          end
          3'd2: totals[k][1][15:0] <= beat_data[k];
          3'd3: totals[k][1][29:16] <= beat_data[k][13:0];
          3'd4: totals[k][2][15:0] <= beat_data[k];
          default: totals[k][2][29:16] <= beat_data[k][13:0];
        endcase
      end
    end
  end

  // Closed window, classified
  logic any_error;
  logic all_measured;
  logic any_measured;
  logic usable;

  assign any_error    = |flag_error;
  assign all_measured = &flag_measured;
  assign any_measured = |flag_measured;
  assign usable       = complete & ~bad_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid      <= 1'b0;
      close_complete   <= 1'b0;
      close_measured   <= 1'b0;
      event_timeout    <= 1'b0;
      event_discarded  <= 1'b0;
      event_line_error <= 1'b0;
      event_mismatch   <= 1'b0;
    end else begin
      close_valid      <= close & enable;
      close_complete   <= usable & enable;
      close_measured   <= usable & enable & ~any_error & all_measured;
      event_timeout    <= timeout & enable;
      event_discarded  <= |(duplicate | late);
      event_line_error <= usable & enable & any_error;
      event_mismatch   <= usable & enable & ~any_error & any_measured & ~all_measured;
    end
  end

endmodule
