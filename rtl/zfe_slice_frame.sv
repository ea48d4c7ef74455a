// Line framing and column control of the slice.
// The column counter advances on every framed pixel and a line ends with the pixel that carries
// pix_last. After reset nothing is framed until one pix_last has been seen, and a valid pixel
// within MIN_BLANK cycles of a line end is dropped and flags the line that follows. Enable and
// threshold are sampled at each line end, and an enabled line is measured only after two
// complete enabled lines have filled the line buffers.
module zfe_slice_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        in_enable,
  input  logic [18:0] in_threshold,

  output logic        read_request,
  output logic [7:0]  read_word,
  output logic        write_request,
  output logic        write_to_b,
  output logic [7:0]  write_word,
  output logic        start_read,
  output logic [7:0]  pack_load,
  output logic [2:0]  unpack_slot,
  output logic        unpack_older_b,

  output logic        window_shift,
  output logic        window_flush,
  output logic        window_east_first,

  output logic [18:0] threshold,
  output logic        focus_valid,
  output logic        beat_start,
  output logic        beat_measured,
  output logic        beat_error
);

  localparam logic [3:0]  MIN_BLANK   = 4'd8;
  localparam logic [10:0] LAST_COLUMN = 11'd2047;

  logic        synced;
  logic        line_active;
  logic        line_full;
  logic        line_error;
  logic [1:0]  fill_count;
  logic [10:0] column;
  logic [3:0]  blank_count;
  logic        older_b;
  logic [18:0] threshold_next;

  logic        blanking;
  logic        framed;
  logic        keep;
  logic        store;
  logic        right_edge;
  logic        line_end;
  logic        line_bad;
  logic        measured;
  logic        word_end;
  logic [8:0]  end_delay;
  logic        end_beat;
  logic        threshold_update;

  // Pixel classification in the input register; a pix_last inside blanking is dropped with its
  // pixel and ends no line, so line ends are always more than MIN_BLANK cycles apart
  assign blanking   = blank_count != 4'd0;
  assign framed     = in_valid & synced & ~blanking;
  assign keep       = framed & ~line_full;
  assign store      = keep & line_active;
  assign right_edge = in_last | (column == LAST_COLUMN);
  assign line_end   = in_valid & in_last & ~blanking;
  assign line_bad   = line_error | line_full | (column != LAST_COLUMN);
  assign measured   = line_active & (fill_count == 2'd2);
  assign word_end   = column[2:0] == 3'd7;

  // Line state
  always_ff @(posedge clk) begin
    if (rst) begin
      synced      <= 1'b0;
      line_active <= 1'b0;
      fill_count  <= 2'd0;
      older_b     <= 1'b0;
    end else if (line_end) begin
      synced      <= 1'b1;
      line_active <= in_enable;
      older_b     <= ~older_b;
      if (!line_active || line_bad) begin
        fill_count <= 2'd0;
      end else if (fill_count != 2'd2) begin
        fill_count <= fill_count + 2'd1;
      end
    end
  end

  // The sampled threshold reaches the focus stages only after the last column of the ending line
  // has passed them
  always_ff @(posedge clk) begin
    if (threshold_update) begin
      threshold <= threshold_next;
    end
    if (line_end) begin
      threshold_next <= in_threshold;
    end
  end

  // Column counter and line errors
  always_ff @(posedge clk) begin
    if (rst) begin
      column      <= 11'd0;
      line_full   <= 1'b0;
      line_error  <= 1'b0;
      blank_count <= 4'd0;
    end else if (line_end) begin
      column      <= 11'd0;
      line_full   <= 1'b0;
      line_error  <= 1'b0;
      blank_count <= MIN_BLANK;
    end else begin
      if (blanking) begin
        blank_count <= blank_count - 4'd1;
      end
      if (keep) begin
        column <= column + 11'd1;
      end
      if (keep && column == LAST_COLUMN) begin
        line_full <= 1'b1;
      end
      if ((in_valid && synced && blanking) || (framed && line_full)) begin
        line_error <= 1'b1;
      end
    end
  end

  // Word read ahead of the unpack stage
  assign read_request = store & word_end & ~in_last;
  assign read_word    = column[10:3] + 8'd1;

  // Stage 1: pack and write
  logic       store_s1;
  logic       first_s1;
  logic       edge_s1;
  logic       measured_s1;
  logic [2:0] slot_s1;
  logic       start_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_s1      <= 1'b0;
      pack_load     <= 8'd0;
      write_request <= 1'b0;
      start_s1      <= 1'b0;
    end else begin
      store_s1      <= store;
      pack_load     <= {8{store}} & (8'd1 << column[2:0]);
      write_request <= store & (word_end | in_last);
      start_s1      <= line_end & in_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_to_b  <= older_b;
    write_word  <= column[10:3];
    first_s1    <= column == 11'd0;
    edge_s1     <= right_edge;
    measured_s1 <= measured;
    slot_s1     <= column[2:0];
  end

  // Stage 2: unpack into the window
  logic store_s2;
  logic first_s2;
  logic edge_s2;
  logic measured_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_s2   <= 1'b0;
      start_read <= 1'b0;
    end else begin
      store_s2   <= store_s1;
      start_read <= start_s1;
    end
  end

  always_ff @(posedge clk) begin
    first_s2       <= first_s1;
    edge_s2        <= edge_s1;
    measured_s2    <= measured_s1;
    unpack_slot    <= slot_s1;
    unpack_older_b <= write_to_b;
  end

  // Window control; the flush repeats the right edge column as its own east neighbour
  logic east_measured;
  logic window_valid;

  assign window_shift = store_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_flush <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      window_flush <= store_s2 & edge_s2;
      window_valid <= (store_s2 & ~first_s2 & measured_s2) | (window_flush & east_measured);
    end
  end

  always_ff @(posedge clk) begin
    if (store_s2) begin
      window_east_first <= first_s2;
      east_measured     <= measured_s2;
    end
  end

  // Focus measure stages
  logic valid_f1;
  logic valid_f2;
  logic valid_f3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_f1    <= 1'b0;
      valid_f2    <= 1'b0;
      valid_f3    <= 1'b0;
      focus_valid <= 1'b0;
    end else begin
      valid_f1    <= window_valid;
      valid_f2    <= valid_f1;
      valid_f3    <= valid_f2;
      focus_valid <= valid_f3;
    end
  end

  // Line end token, timed to follow the last column through the focus stages
  always_ff @(posedge clk) begin
    if (rst) begin
      end_delay <= 9'd0;
      end_beat  <= 1'b0;
    end else begin
      end_delay <= {end_delay[7:0], line_end};
      if (line_end) begin
        end_beat <= line_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      beat_measured <= measured;
      beat_error    <= line_bad;
    end
  end

  assign threshold_update = end_delay[6];
  assign beat_start       = end_delay[8] & end_beat;

endmodule
