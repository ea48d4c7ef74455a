// Per-plane contrast totals of a line and the six contrast beats that carry them.
// Each plane's focus measure is summed over the measured columns of a line. When the line end
// token arrives the totals leave on con_data, plane 0 low half first, and the totals are cleared
// with the last beat, which is well before the next line's first column can arrive.
module zfe_slice_accumulate (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid,
  input  logic [2:0][18:0] measure,
  input  logic             beat_start,
  input  logic             beat_measured,
  input  logic             beat_error,
  output logic             con_valid,
  output logic [15:0]      con_data
);

  logic [2:0][29:0] total;
  logic [2:0]       beat_index;
  logic             last_beat;
  logic             flag_measured;
  logic             flag_error;
  logic [15:0]      beat_word;

  assign last_beat = beat_index == 3'd5;

  // Totals
  for (genvar plane = 0; plane < 3; plane++) begin : g_total
    always_ff @(posedge clk) begin
      if (rst || last_beat) begin
        total[plane] <= 30'd0;
      end else if (valid) begin
        total[plane] <= total[plane] + {11'd0, measure[plane]};
      end
    end
  end

  // Beat sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 3'd0;
      con_valid  <= 1'b0;
    end else begin
      con_valid <= beat_start | (beat_index != 3'd0);
      if (beat_start) begin
        beat_index <= 3'd1;
      end else if (last_beat) begin
        beat_index <= 3'd0;
      end else if (beat_index != 3'd0) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      flag_measured <= beat_measured;
      flag_error    <= beat_error;
    end
  end

  always_comb begin
    case (beat_index)
      3'd1:    beat_word = {flag_measured, flag_error, total[0][29:16]};
      3'd2:    beat_word = total[1][15:0];
      3'd3:    beat_word = {2'b00, total[1][29:16]};
      3'd4:    beat_word = total[2][15:0];
      3'd5:    beat_word = {2'b00, total[2][29:16]};
      default: beat_word = beat_start ? total[0][15:0] : 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      con_data <= 16'd0;
    end else begin
      con_data <= beat_word;
    end
  end

endmodule
