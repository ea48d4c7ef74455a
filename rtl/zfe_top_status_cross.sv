// Status crossing from clk to apb_clk by continuous refresh.
// The core takes a snapshot of its read-back values and the events seen since the previous
// snapshot, holds it and toggles a request; the APB side copies it once the synchronized request
// differs from the last one it took, and returns that toggle as the acknowledge. The next snapshot
// is taken as soon as the acknowledge is back, except while a run is between its state read and
// its setpoint (busy), whose results then belong to two runs. The live totals are those of the last
// issued setpoint, so every value of a snapshot is that of the run that LINE_COUNT counts last, or
// of a load after it. A reset neither takes a snapshot nor changes the held one, so the APB side
// never copies a bundle while it changes. The request and the held events are cleared by the APB
// reset only (apb_rst_core, synchronized into clk): a core reset alone keeps them, so the first
// snapshot after it waits for the APB side's answer to the one in flight. rst is either reset.
module zfe_top_status_cross (
  input  logic             scan_en,
  // Core side
  input  logic             clk,
  input  logic             rst,
  input  logic             apb_rst_core,
  input  logic             busy,
  input  logic [2:0][32:0] live_total,
  input  logic [31:0]      live_setpoint,
  input  logic [17:0]      live_peak,
  input  logic [1:0][31:0] live_z,
  input  logic [1:0][31:0] live_v,
  input  logic [31:0]      live_line_count,
  input  logic [6:0]       live_events,
  // APB side
  input  logic             apb_clk,
  input  logic             apb_rst,
  output logic [2:0][32:0] status_total,
  output logic [31:0]      status_setpoint,
  output logic [17:0]      status_peak,
  output logic [1:0][31:0] status_z,
  output logic [1:0][31:0] status_v,
  output logic [31:0]      status_line_count,
  output logic [6:0]       status_events
);

  // Core side: snapshot
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             snapshot;
  logic [6:0]       events_since;
  logic [6:0]       held_events;
  logic [2:0][32:0] held_total;
  logic [31:0]      held_setpoint;
  logic [17:0]      held_peak;
  logic [1:0][31:0] held_z;
  logic [1:0][31:0] held_v;
  logic [31:0]      held_line_count;

  zfe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign snapshot = (request == acknowledge_sync) & ~busy;

  always_ff @(posedge clk) begin
    if (apb_rst_core) begin
      request      <= 1'b0;
      events_since <= 7'd0;
      held_events  <= 7'd0;
    end else if (rst) begin
      events_since <= 7'd0;
    end else if (snapshot) begin
      request      <= ~request;
      events_since <= 7'd0;
      held_events  <= events_since | live_events;
    end else begin
      events_since <= events_since | live_events;
    end
  end

  logic held_clk;

  zfe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (snapshot & ~rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_total      <= live_total;
    held_setpoint   <= live_setpoint;
    held_peak       <= live_peak;
    held_z          <= live_z;
    held_v          <= live_v;
    held_line_count <= live_line_count;
  end

  // APB side: copy
  logic request_sync;
  logic take;

  zfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (apb_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take          = request_sync != acknowledge;
  assign status_events = take ? held_events : 7'd0;

  logic copy_clk;

  zfe_clock_gate u_copy_gate (
    .clk       (apb_clk),
    .enable    (take | apb_rst),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (apb_rst) begin
      status_total      <= '0;
      status_setpoint   <= 32'd0;
      status_peak       <= 18'd0;
      status_z          <= '0;
      status_v          <= '0;
      status_line_count <= 32'd0;
    end else begin
      status_total      <= held_total;
      status_setpoint   <= held_setpoint;
      status_peak       <= held_peak;
      status_z          <= held_z;
      status_v          <= held_v;
      status_line_count <= held_line_count;
    end
  end

endmodule
