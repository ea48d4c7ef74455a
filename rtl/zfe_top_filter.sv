// Steady-state Kalman filter per surface, setpoint history and setpoint register.
// A run reads z and v of its surface, forms the residual against the setpoint under which the
// centre row was imaged (history entry 1) and writes back z and v two cycles later; then the
// forward prediction z + 2v is issued and pushed into the history. A run updates only when it
// brings a usable peak and all three history entries are valid and of its surface, otherwise it
// only predicts. A z or v load is applied at once unless a run sits between its state read and
// its write-back, and then in the cycle after the write-back.
module zfe_top_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,
  input  logic               in_valid,
  input  logic               in_surface,
  input  logic               in_use,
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
  output logic [31:0]        line_count,
  output logic [31:0]        peak
);

  // Setpoint history, newest first; the oldest entry only needs its tag
  logic [1:0][31:0] history_value;
  logic [2:0]       history_surface;
  logic [2:0]       history_valid;

  // Stage 0: residual r = S(n-2) + offset - (z + v)
  logic        history_match;
  logic [31:0] residual_next;
  logic [31:0] read_z;
  logic [31:0] read_v;

  assign read_z        = state_z[in_surface];
  assign read_v        = state_v[in_surface];
  assign history_match = (&history_valid) & (history_surface == {3{in_surface}});
  assign residual_next = history_value[1] + 32'(in_offset) - read_z - read_v;

  logic        valid_1;
  logic        surface_1;
  logic        update_1;
  logic [31:0] residual;

  always_ff @(posedge clk) begin
    residual  <= residual_next;
    surface_1 <= in_surface;
    update_1  <= in_use & history_match;
  end

  // Stage 1: gain products, each gain split at bit 9
  logic signed [41:0] z_product_low;
  logic signed [40:0] z_product_high;
  logic signed [41:0] v_product_low;
  logic signed [40:0] v_product_high;
  logic               valid_2;
  logic               surface_2;
  logic               update_2;

  always_ff @(posedge clk) begin
    z_product_low  <= $signed(residual) * $signed({1'b0, kz[8:0]});
    z_product_high <= $signed(residual) * $signed({1'b0, kz[16:9]});
    v_product_low  <= $signed(residual) * $signed({1'b0, kv[8:0]});
    v_product_high <= $signed(residual) * $signed({1'b0, kv[16:9]});
    surface_2      <= surface_1;
    update_2       <= update_1;
  end

  // Stage 2: write-back; a predict-only run adds zero gain terms
  logic [31:0] run_z;
  logic [31:0] run_v;
  logic [47:0] z_gain;
  logic [47:0] v_gain;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] z_sum;
  logic [47:0] v_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign run_z  = state_z[surface_2];
  assign run_v  = state_v[surface_2];
  assign z_gain = update_2 ? 48'(z_product_low) + (48'(z_product_high) << 9) : 48'd0;
  assign v_gain = update_2 ? 48'(v_product_low) + (48'(v_product_high) << 9) : 48'd0;
  assign z_sum  = {run_z, 16'd0} + {run_v, 16'd0} + z_gain;
  assign v_sum  = {run_v, 16'd0} + v_gain;

  logic valid_3;
  logic surface_3;

  // Loads wait while a run is between its state read and its write-back
  logic load_pending;
  logic load_wanted;
  logic load_now;

  assign load_wanted = load_request | load_pending;
  assign load_now    = load_wanted & ~(in_valid | valid_1 | valid_2);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_wanted & ~load_now;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        state_z[s] <= 32'd0;
        state_v[s] <= 32'd0;
      end else begin
        if (load_now && load_z_enable && load_surface == 1'(s)) begin
          state_z[s] <= load_z;
        end else if (valid_2 && surface_2 == 1'(s)) begin
          state_z[s] <= z_sum[47:16];
        end
        if (load_now && load_v_enable && load_surface == 1'(s)) begin
          state_v[s] <= load_v;
        end else if (valid_2 && surface_2 == 1'(s)) begin
          state_v[s] <= v_sum[47:16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    surface_3 <= surface_2;
  end

  // Stage 3: setpoint from the state just written, pushed into the history
  logic [31:0] setpoint_next;

  assign setpoint_next = state_z[surface_3] + {state_v[surface_3][30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_valid   <= 1'b0;
      sp_z       <= 32'd0;
      sp_surface <= 1'b0;
      line_count <= 32'd0;
    end else begin
      sp_valid <= valid_3;
      if (valid_3) begin
        sp_z       <= setpoint_next;
        sp_surface <= surface_3;
        line_count <= line_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      history_valid <= 3'b000;
    end else if (valid_3) begin
      history_valid <= {history_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      history_value   <= {history_value[0], setpoint_next};
      history_surface <= {history_surface[1:0], surface_3};
    end
  end

  // Peak of the last run
  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= 32'd0;
    end else if (in_valid) begin
      peak <= 32'(in_peak);
    end
  end

  // Window tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Runs are at least six cycles apart, so a run never reads state that another has not written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && (valid_1 || valid_2 || valid_3)));
    end
  end

endmodule
