// Configuration crossing from apb_clk to clk by continuous refresh.
// The APB side copies the register values into a held bundle and toggles a request; the core
// captures the bundle once the synchronized request differs from the last one it took and returns
// that toggle as the acknowledge. A new transfer starts as soon as the acknowledge is back. A load
// command is a toggle in the bundle; LOAD_Z and LOAD_V are taken straight from their registers,
// which the register file holds still while a command is pending. After a core reset the core
// adopts the toggle of each captured bundle without loading until one matches the register's
// toggle, synchronized on its own, so a command written before the reset ended is cancelled even
// when the bundle in flight then was held before it. The acknowledge is cleared by the APB reset
// only (apb_rst_core, synchronized into clk): a core reset alone holds it, so the transfer in
// flight waits for the core and no new one starts early. An APB reset does not clock the held
// bundle, so the core never captures it while it changes. rst is either reset. enable_rise marks
// the cycle in which the core takes a copy with ENABLE = 1 while its own copy is 0.
module zfe_top_config_cross (
  // APB side
  input  logic        scan_en,
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        reg_enable,
  input  logic        reg_surface,
  input  logic [18:0] reg_threshold,
  input  logic [15:0] reg_plane_step,
  input  logic [16:0] reg_kz,
  input  logic [16:0] reg_kv,
  input  logic [31:0] reg_min_contrast,
  input  logic        reg_load_toggle,
  input  logic        reg_load_surface,
  input  logic        reg_load_z_enable,
  input  logic        reg_load_v_enable,
  input  logic [31:0] reg_load_z,
  input  logic [31:0] reg_load_v,
  output logic        transfer_start,
  // Core side
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst_core,
  output logic        cfg_enable,
  output logic        enable_rise,
  output logic        cfg_surface,
  output logic [18:0] cfg_threshold,
  output logic [15:0] cfg_plane_step,
  output logic [16:0] cfg_kz,
  output logic [16:0] cfg_kv,
  output logic [31:0] cfg_min_contrast,
  output logic        load_request,
  output logic        load_surface,
  output logic        load_z_enable,
  output logic        load_v_enable,
  output logic [31:0] load_z,
  output logic [31:0] load_v
);

  // APB side: held bundle
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        held_enable;
  logic        held_surface;
  logic [18:0] held_threshold;
  logic [15:0] held_plane_step;
  logic [16:0] held_kz;
  logic [16:0] held_kv;
  logic [31:0] held_min_contrast;
  logic        held_load_toggle;
  logic        held_load_surface;
  logic        held_load_z_enable;
  logic        held_load_v_enable;

  zfe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign transfer_start = request == acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request            <= 1'b0;
      held_enable        <= 1'b0;
      held_load_toggle   <= 1'b0;
      held_load_surface  <= 1'b0;
      held_load_z_enable <= 1'b0;
      held_load_v_enable <= 1'b0;
    end else if (transfer_start) begin
      request            <= ~request;
      held_enable        <= reg_enable;
      held_load_toggle   <= reg_load_toggle;
      held_load_surface  <= reg_load_surface;
      held_load_z_enable <= reg_load_z_enable;
      held_load_v_enable <= reg_load_v_enable;
    end
  end

  logic held_clk;

  zfe_clock_gate u_held_gate (
    .clk       (apb_clk),
    .enable    (transfer_start & ~apb_rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_surface      <= reg_surface;
    held_threshold    <= reg_threshold;
    held_plane_step   <= reg_plane_step;
    held_kz           <= reg_kz;
    held_kv           <= reg_kv;
    held_min_contrast <= reg_min_contrast;
  end

  // Core side: capture
  logic request_sync;
  logic load_toggle_sync;
  logic capture;
  logic primed;
  logic load_seen;
  logic load_new;

  zfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  zfe_sync #(
    .WIDTH (1)
  ) u_load_toggle_sync (
    .clk (clk),
    .d   (reg_load_toggle),
    .q   (load_toggle_sync)
  );

  assign capture  = request_sync != acknowledge;

  // The core's copy of ENABLE rises: a copy with ENABLE = 1 is taken while the copy held is 0.
  // An APB reset clears the copy a few cycles before the held bundle, so no rise is seen in reset.
  assign enable_rise = ~rst & capture & held_enable & ~cfg_enable;
  assign load_new = capture & primed & (held_load_toggle != load_seen);

  always_ff @(posedge clk) begin
    if (apb_rst_core) begin
      acknowledge <= 1'b0;
    end else if (!rst && capture) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primed       <= 1'b0;
      load_seen    <= 1'b0;
      load_request <= 1'b0;
      cfg_enable   <= 1'b0;
    end else begin
      load_request <= load_new;
      if (capture) begin
        primed      <= primed | (held_load_toggle == load_toggle_sync);
        load_seen   <= held_load_toggle;
        cfg_enable  <= held_enable;
      end
    end
  end

  logic capture_clk;
  logic load_clk;

  zfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  zfe_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_new),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_surface      <= held_surface;
    cfg_threshold    <= held_threshold;
    cfg_plane_step   <= held_plane_step;
    cfg_kz           <= held_kz;
    cfg_kv           <= held_kv;
    cfg_min_contrast <= held_min_contrast;
  end

  always_ff @(posedge load_clk) begin
    load_surface  <= held_load_surface;
    load_z_enable <= held_load_z_enable;
    load_v_enable <= held_load_v_enable;
    load_z        <= reg_load_z;
    load_v        <= reg_load_v;
  end

endmodule
