// Steady-state Kalman filter per surface, setpoint history and setpoint register.
// A run reads z and v of its surface and forms the residual against the setpoint under which the
// centre row was imaged (history entry 1). One carry-save multiplier forms the KZ product in the
// next cycle and the KV product in the one after, so z is written back two cycles after the read
// and v three. Then the forward prediction z + 2v is issued and pushed into the history. A run
// updates only when it brings a usable peak and all three history entries are valid and of its
// surface, otherwise its gains are zero and it only predicts. A z or v load is applied at once
// unless a run sits between its state read and its last write-back, and then in the cycle after.
module zfe_top_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               enable_rise,
  input  logic               in_valid,
  input  logic               in_surface,
  input  logic               in_use,
  input  logic               in_measured,
  input  logic signed [17:0] in_peak,
  input  logic signed [17:0] in_offset,
  input  logic [16:0]        kz,
  input  logic [16:0]        kv,
  input  logic               load_request,
  input  logic               load_surface,
  input  logic               load_z_enable,
  input  logic               load_v_enable,
  input  logic [31:0]        load_z,
  input  logic [31:0]        load_v,
  output logic               sp_valid,
  output logic [31:0]        sp_z,
  output logic               sp_surface,
  output logic [1:0][31:0]   state_z,
  output logic [1:0][31:0]   state_v,
  output logic [31:0]        line_count_read,
  output logic [17:0]        peak,
  output logic               issue,
  output logic               busy
);

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic surface_1;
  logic surface_2;
  logic surface_3;
  logic surface_4;
  logic update_1;
  logic update_2;

  // Setpoint history, newest first; the oldest entry only needs its tag
  logic [1:0][31:0] history_value;
  logic [2:0]       history_surface;
  logic [2:0]       history_valid;

  // Stage 0: residual r = S(n-2) + offset - z - v, with -z - v = ~z + ~v + 2
  logic             history_match;
  logic [31:0]      read_z;
  logic [31:0]      read_v;
  logic [4:0][31:0] residual_terms;
  logic [31:0]      residual_sum;
  logic [31:0]      residual_carry;
  logic [31:0]      residual;
  logic [31:0]      predicted;

  assign read_z        = in_surface ? state_z[1] : state_z[0];
  assign read_v        = in_surface ? state_v[1] : state_v[0];
  assign history_match = (&history_valid) & (history_surface == {3{in_surface}});

  assign residual_terms[0] = history_value[1];
  assign residual_terms[1] = 32'(in_offset);
  assign residual_terms[2] = ~read_z;
  assign residual_terms[3] = ~read_v;
  assign residual_terms[4] = 32'd2;

  zfe_top_csa #(
    .COUNT (5),
    .WIDTH (32)
  ) u_residual (
    .operand (residual_terms),
    .sum     (residual_sum),
    .carry   (residual_carry)
  );

  // Residual and prediction stay for both products
  logic hold_clk;

  zfe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    residual  <= residual_sum + residual_carry;
    predicted <= read_z + read_v;
  end

  always_ff @(posedge clk) begin
    surface_1 <= in_surface;
    update_1  <= in_use & history_match;
  end

  // Stages 1 and 2: gain products in carry-save form, KZ first and KV in the next cycle
  logic [16:0]       gain;
  logic [16:0][47:0] partial;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;
  logic [47:0]       product_sum;
  logic [47:0]       product_carry;

  always_comb begin
    if (valid_2) begin
      gain = update_2 ? kv : 17'd0;
    end else begin
      gain = update_1 ? kz : 17'd0;
    end
  end

  for (genvar i = 0; i < 17; i++) begin : g_partial
    assign partial[i] = gain[i] ? (48'($signed(residual)) << i) : 48'd0;
  end

  zfe_top_csa #(
    .COUNT (17),
    .WIDTH (48)
  ) u_product (
    .operand (partial),
    .sum     (partial_sum),
    .carry   (partial_carry)
  );

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;
    surface_2     <= surface_1;
    update_2      <= update_1;
  end

  // Write-back: z in stage 2 from the KZ product, v in stage 3 from the KV product
  logic [31:0]      base;
  logic [2:0][47:0] gain_terms;
  logic [47:0]      gain_sum;
  logic [47:0]      gain_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0]      updated;
  // verilator lint_on UNUSEDSIGNAL
  logic             write_surface;

  assign write_surface = valid_3 ? surface_3 : surface_2;
  assign base          = valid_3 ? (surface_3 ? state_v[1] : state_v[0]) : predicted;
  assign gain_terms[0] = {base, 16'd0};
  assign gain_terms[1] = product_sum;
  assign gain_terms[2] = product_carry;

  zfe_top_csa #(
    .COUNT (3),
    .WIDTH (48)
  ) u_update (
    .operand (gain_terms),
    .sum     (gain_sum),
    .carry   (gain_carry)
  );

  assign updated = gain_sum + gain_carry;

  // Loads wait while a run is between its state read and its last write-back
  logic load_pending;
  logic load_wanted;
  logic load_now;

  assign load_wanted = load_request | load_pending;
  assign load_now    = load_wanted & ~(in_valid | valid_1 | valid_2 | valid_3);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_wanted & ~load_now;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_state
    logic write_z;
    logic write_v;
    logic load_z_here;
    logic load_v_here;
    logic        z_clk;
    logic        v_clk;
    logic [31:0] z_value;
    logic [31:0] v_value;

    assign load_z_here = load_now & load_z_enable & (load_surface == 1'(s));
    assign load_v_here = load_now & load_v_enable & (load_surface == 1'(s));
    assign write_z     = valid_2 & (write_surface == 1'(s));
    assign write_v     = valid_3 & (write_surface == 1'(s));

    zfe_clock_gate u_z_gate (
      .clk       (clk),
      .enable    (rst | load_z_here | write_z),
      .scan_en   (scan_en),
      .gated_clk (z_clk)
    );

    zfe_clock_gate u_v_gate (
      .clk       (clk),
      .enable    (rst | load_v_here | write_v),
      .scan_en   (scan_en),
      .gated_clk (v_clk)
    );

    always_ff @(posedge z_clk) begin
      if (rst) begin
        z_value <= 32'd0;
      end else if (load_z_here) begin
        z_value <= load_z;
      end else begin
        z_value <= updated[47:16];
      end
    end

    always_ff @(posedge v_clk) begin
      if (rst) begin
        v_value <= 32'd0;
      end else if (load_v_here) begin
        v_value <= load_v;
      end else begin
        v_value <= updated[47:16];
      end
    end

    assign state_z[s] = z_value;
    assign state_v[s] = v_value;
  end

  always_ff @(posedge clk) begin
    surface_3 <= surface_2;
    surface_4 <= surface_3;
  end

  // Line count: setpoints issued since the core reset or since the core's copy of ENABLE last
  // rose. A rise sets count_restart, under which the count reads 0, and the next setpoint counts
  // 1 again and clears it. A setpoint issued in the cycle of the rise is not counted.
  // The count is two halves: low_full is 1 exactly when the low half is all ones, so the high
  // half's carry comes from a flop and not through the low half's carry chain.
  logic        count_restart;
  logic [31:0] line_count;
  logic        low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_restart <= 1'b0;
    end else begin
      count_restart <= enable_rise | (count_restart & ~valid_4);
    end
  end

  assign line_count_read = count_restart ? 32'd0 : line_count;

  // Stage 4: setpoint from the state just written, pushed into the history
  logic [31:0] setpoint_z;
  logic [31:0] setpoint_v;
  logic [31:0] setpoint_next;
  logic        issue_clk;

  assign setpoint_z    = surface_4 ? state_z[1] : state_z[0];
  assign setpoint_v    = surface_4 ? state_v[1] : state_v[0];
  assign setpoint_next = setpoint_z + (setpoint_v << 1);

  zfe_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (rst | valid_4),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      sp_z       <= 32'd0;
      sp_surface <= 1'b0;
      line_count <= 32'd0;
      low_full   <= 1'b0;
    end else begin
      sp_z       <= setpoint_next;
      sp_surface <= surface_4;
      line_count[15:0]  <= count_restart ? 16'd1 : line_count[15:0] + 16'd1;
      line_count[31:16] <= count_restart ? 16'd0 : line_count[31:16] + {15'd0, low_full};
      low_full          <= ~count_restart & (line_count[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge issue_clk) begin
    history_value   <= {history_value[0], setpoint_next};
    history_surface <= {history_surface[1:0], surface_4};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_valid <= 1'b0;
    end else begin
      sp_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      history_valid <= 3'b000;
    end else if (valid_4) begin
      history_valid <= {history_valid[1:0], 1'b1};
    end
  end

  // Peak of the last measured run; fill lines and dropped windows leave it
  logic peak_clk;

  zfe_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (rst | (in_valid & in_measured)),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      peak <= 18'd0;
    end else begin
      peak <= in_peak;
    end
  end

  // A run changes PEAK at its state read, z and v at its write-backs and LINE_COUNT and the
  // setpoint at its issue, so between its state read and its issue (busy) the results are those of
  // two runs; the status crossing takes no snapshot then. issue marks the clock edge at which the
  // run's setpoint and LINE_COUNT change.
  assign issue = valid_4;
  assign busy  = valid_1 | valid_2 | valid_3 | valid_4;

  // Window tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

endmodule
