// Reference model of the slices, the collector and the filter, fed from the ports

localparam int EV_TIMEOUT = 0;
localparam int EV_DISCARDED = 1;
localparam int EV_LINE_ERROR = 2;
localparam int EV_MISMATCH = 3;
localparam int EV_CLAMPED = 4;
localparam int EV_NO_PEAK = 5;
localparam int EV_LOW_CONTRAST = 6;

localparam logic [7:0] A_CTRL = 8'h00;
localparam logic [7:0] A_THRESHOLD = 8'h04;
localparam logic [7:0] A_PLANE_STEP = 8'h08;
localparam logic [7:0] A_KZ = 8'h0C;
localparam logic [7:0] A_KV = 8'h10;
localparam logic [7:0] A_MIN_CONTRAST = 8'h14;
localparam logic [7:0] A_LOAD_Z = 8'h18;
localparam logic [7:0] A_LOAD_V = 8'h1C;
localparam logic [7:0] A_LOAD_CMD = 8'h20;
localparam logic [7:0] A_STATUS = 8'h24;
localparam logic [7:0] A_LINE_COUNT = 8'h28;
localparam logic [7:0] A_SETPOINT = 8'h2C;
localparam logic [7:0] A_TOTAL0_LO = 8'h30;
localparam logic [7:0] A_TOTAL0_HI = 8'h34;
localparam logic [7:0] A_TOTAL1_LO = 8'h38;
localparam logic [7:0] A_TOTAL1_HI = 8'h3C;
localparam logic [7:0] A_TOTAL2_LO = 8'h40;
localparam logic [7:0] A_TOTAL2_HI = 8'h44;
localparam logic [7:0] A_PEAK = 8'h48;
localparam logic [7:0] A_Z0 = 8'h4C;
localparam logic [7:0] A_V0 = 8'h50;
localparam logic [7:0] A_Z1 = 8'h54;
localparam logic [7:0] A_V1 = 8'h58;
localparam logic [7:0] A_INFO = 8'h5C;

localparam int KIND_FILL = 0;
localparam int KIND_DROPPED = 1;
localparam int KIND_MEASURED = 2;

// register copies as written over APB
logic [31:0] reg_ctrl = 0;
logic [31:0] reg_threshold = 0;
logic [31:0] reg_plane_step = 0;
logic [31:0] reg_kz = 0;
logic [31:0] reg_kv = 0;
logic [31:0] reg_min_contrast = 0;
logic [31:0] reg_load_z = 0;
logic [31:0] reg_load_v = 0;
logic [6:0] status_model = 0;
real last_config_change = -1.0e9;
longint write_done_edge = 0;

// configuration refresh bound to the core, 4 apb_clk cycles, in clk cycles
localparam int CORE_REFRESH_EDGES = 44;

// clock edges and the core reset seen through its synchronizer and pipeline
longint edge_count = 0;
bit rst_low_ring [256];
bit core_in_reset = 1'b1;
bit reset_acted = 1'b0;
longint reset_release_edge = 0;
bit monitors_on = 1'b1;
bit trace = 1'b0;
bit ignore_windows = 1'b0;
int scan_skip_columns [NUM_SLICES] = '{default: 0};

function bit core_reset_at(longint e);
  if (e < CORE_RESET_DEPTH) return 1'b1;
  return rst_low_ring[(e - CORE_RESET_DEPTH) & 255];
endfunction

// slice state
logic [15:0] rows [NUM_SLICES][3][3][COLUMNS];
int row_new [NUM_SLICES];
int row_mid [NUM_SLICES];
int row_old [NUM_SLICES];
bit synced [NUM_SLICES];
bit line_on [NUM_SLICES];
bit line_measured [NUM_SLICES];
bit line_error [NUM_SLICES];
int fill_left [NUM_SLICES];
int column_count [NUM_SLICES];
longint boundary_edge [NUM_SLICES];
int line_threshold [NUM_SLICES];
longint totals [NUM_SLICES][3];
int slice_line [NUM_SLICES];
int measured_lines = 0;

typedef struct {
  logic [15:0] pixel;
  logic [1:0] plane;
  longint due;
  int column;
  int line;
  bit dont_care;
} fused_t;

fused_t fused_expect [NUM_SLICES][$];

// collector state
typedef struct {
  bit measured;
  bit error;
  longint total0;
  longint total1;
  longint total2;
  longint arrival;
} delivery_t;

delivery_t window_data [NUM_SLICES];
bit window_open = 1'b0;
longint window_first = 0;
longint window_last = 0;
bit [NUM_SLICES-1:0] window_got = '0;
bit [NUM_SLICES-1:0] owed = '0;
bit [NUM_SLICES-1:0] window_cut = '0;
longint owed_until = 0;
bit window_bad = 1'b0;

// filter state
typedef struct {
  int kind;
  bit found;
  bit clamped;
  int d;
  bit contrast_ok;
  longint c0;
  longint c1;
  longint c2;
  int surface;
  longint ref_edge;
  bit exact_timing;
  int index;
} setpoint_t;

setpoint_t setpoint_expect [$];
logic [31:0] filter_z [2];
logic [31:0] filter_v [2];
logic [31:0] hist_value [3];
bit hist_surface [3];
bit hist_valid [3];
logic [31:0] line_count_model = 0;
bit count_restarted = 1'b0;
longint rise_written_edge = -1000000;
logic [31:0] last_setpoint_model = 0;
longint last_totals_model [3];
int last_peak_model = 0;
int windows_closed = 0;
int setpoints_seen = 0;
int sp_pulses = 0;
longint sp_pulse_edges [$];
int updates_seen = 0;
logic [31:0] setpoint_log [$];
int kind_log [$];
int peak_log [$];
bit found_log [$];
bit update_log [$];
logic [31:0] carry_residuals [$];
longint setpoint_edge_prev = -1;
int latency_max = 0;
int interval_max = 0;
bit sp_hold_valid = 1'b0;
logic [31:0] sp_hold_value;
bit sp_hold_surface;

// pending z/v load
bit load_pending = 1'b0;
bit load_z_field;
bit load_v_field;
int load_surface;
logic [31:0] load_z_value;
logic [31:0] load_v_value;
real load_time;
int loads_before_run = 0;
int loads_later = 0;

// archive
typedef struct {
  logic [255:0] data;
  longint due;
} archive_t;

archive_t archive_expect [$];
logic [255:0] archive_last;
bit archive_seen = 1'b0;
int archive_words = 0;

// model helpers

function void archive_push(logic [255:0] data, longint due);
  archive_t word;
  word.data = data;
  word.due = due;
  archive_expect.push_back(word);
endfunction

function int clamp_column(int c, int right);
  if (c < 0) return 0;
  if (c > right) return right;
  return c;
endfunction

function int absolute(int x);
  return (x < 0) ? -x : x;
endfunction

function int focus_measure(int s, int p, int c, int right);
  int w = clamp_column(c - 1, right);
  int e = clamp_column(c + 1, right);
  int centre = 2 * int'(rows[s][row_mid[s]][p][c]);
  int horizontal = absolute(centre - int'(rows[s][row_mid[s]][p][w]) - int'(rows[s][row_mid[s]][p][e]));
  int vertical = absolute(centre - int'(rows[s][row_old[s]][p][c]) - int'(rows[s][row_new[s]][p][c]));
  int diagonal1 = absolute(centre - int'(rows[s][row_old[s]][p][w]) - int'(rows[s][row_new[s]][p][e]));
  int diagonal2 = absolute(centre - int'(rows[s][row_old[s]][p][e]) - int'(rows[s][row_new[s]][p][w]));
  int measure = horizontal + vertical + ((diagonal1 + diagonal2) >> 1);
  if (measure < line_threshold[s]) measure = 0;
  return measure;
endfunction

function void emit_fused(int s, int c, int right, longint due);
  fused_t item;
  int best = -1;
  int best_plane = 0;
  for (int p = 0; p < 3; p++) begin
    int measure = focus_measure(s, p, c, right);
    totals[s][p] += measure;
    if (measure > best) begin
      best = measure;
      best_plane = p;
    end
  end
  item.pixel = rows[s][row_mid[s]][best_plane][c];
  item.plane = 2'(best_plane);
  item.due = due;
  item.column = c;
  item.line = slice_line[s];
  item.dont_care = (c < scan_skip_columns[s]);
  fused_expect[s].push_back(item);
endfunction

// peak offset in Q1.16
function void find_peak(input longint c0, input longint c1, input longint c2,
                    output bit found, output bit clamped, output int d);
  longint numerator = c0 - c2;
  longint denominator = c0 - 2 * c1 + c2;
  found = 1'b0;
  clamped = 1'b0;
  d = 0;
  if (denominator < 0) begin
    longint magnitude = (numerator < 0) ? -numerator : numerator;
    longint twice = -2 * denominator;
    found = 1'b1;
    if (magnitude > twice) begin
      clamped = 1'b1;
      d = (numerator > 0) ? -65536 : 65536;
    end else begin
      longint q = (magnitude << 16) / twice;
      d = (numerator > 0) ? -int'(q) : int'(q);
    end
  end else if (denominator > 0) begin
    if (c0 > c2) begin
      found = 1'b1;
      clamped = 1'b1;
      d = -65536;
    end else if (c2 > c0) begin
      found = 1'b1;
      clamped = 1'b1;
      d = 65536;
    end
  end
endfunction

function logic [31:0] scaled_product(logic [31:0] gain, logic [31:0] value);
  longint product = longint'(gain) * longint'($signed(value));
  return 32'(product >>> 16);
endfunction

// z and v of both surfaces, passed by value
typedef struct packed {
  logic [31:0] z1;
  logic [31:0] z0;
  logic [31:0] v1;
  logic [31:0] v0;
} state_t;

function state_t current_state();
  state_t state;
  state.z0 = filter_z[0];
  state.z1 = filter_z[1];
  state.v0 = filter_v[0];
  state.v1 = filter_v[1];
  return state;
endfunction

function void set_state(state_t state);
  filter_z[0] = state.z0;
  filter_z[1] = state.z1;
  filter_v[0] = state.v0;
  filter_v[1] = state.v1;
endfunction

// one filter run from `start`; returns the setpoint and the state after it
function logic [31:0] filter_step(input setpoint_t item, input state_t start, output state_t after,
                                 output bit updated);
  int s = item.surface;
  logic [31:0] z = s ? start.z1 : start.z0;
  logic [31:0] v = s ? start.v1 : start.v0;
  logic [31:0] predicted = z + v;
  bit allowed = (item.kind == KIND_MEASURED) && item.found && item.contrast_ok;
  for (int k = 0; k < 3; k++) allowed &= hist_valid[k] && (int'(hist_surface[k]) == s);
  updated = allowed;
  if (allowed) begin
    logic [31:0] step = 32'((longint'(item.d) * longint'(reg_plane_step[15:0])) >>> 16);
    logic [31:0] measured = hist_value[1] + step;
    logic [31:0] residual = measured - predicted;
    carry_residuals.push_back(residual);
    z = predicted + scaled_product({15'd0, reg_kz[16:0]}, residual);
    v = v + scaled_product({15'd0, reg_kv[16:0]}, residual);
  end else begin
    z = predicted;
  end
  after = start;
  if (s) begin
    after.z1 = z;
    after.v1 = v;
  end else begin
    after.z0 = z;
    after.v0 = v;
  end
  return z + 2 * v;
endfunction

function state_t loaded(state_t state);
  if (load_z_field) begin
    if (load_surface) state.z1 = load_z_value;
    else state.z0 = load_z_value;
  end
  if (load_v_field) begin
    if (load_surface) state.v1 = load_v_value;
    else state.v0 = load_v_value;
  end
  return state;
endfunction

function void settle_load();
  if (load_pending && ($realtime - load_time > LOAD_CAPTURE_NS)) begin
    set_state(loaded(current_state()));
    load_pending = 1'b0;
    loads_later++;
  end
endfunction

function void config_guard(string what);
  if (gain_race) return;
  if ($realtime - last_config_change < CONFIG_SETTLE_NS)
    fail($sformatf("bench sequencing: %s within %0.0f ns of a configuration change at %0t", what,
                   CONFIG_SETTLE_NS, last_config_change));
endfunction

// A KZ write near a filter run: the run takes the old or the new KZ, the new one if the write
// completed more than the core refresh bound before the run's configuration is taken (19 cycles
// after the last pix_last), the old one if it completed after that.
bit gain_race = 1'b0;
bit gain_race_written = 1'b0;
logic [31:0] gain_race_old;
logic [31:0] gain_race_new;
int gain_race_outcomes [2];
localparam int RUN_CONFIG_EDGE = 19;

function logic [31:0] gain_race_pick(input setpoint_t item, output state_t after, output bit updated);
  logic [31:0] held = reg_kz;
  logic [31:0] old_value;
  logic [31:0] new_value;
  state_t old_state;
  state_t new_state;
  bit old_updated;
  bit new_updated;
  longint early = gain_race_written ? item.ref_edge + RUN_CONFIG_EDGE - write_done_edge : -1000;
  reg_kz = gain_race_old;
  old_value = filter_step(item, current_state(), old_state, old_updated);
  reg_kz = gain_race_new;
  new_value = filter_step(item, current_state(), new_state, new_updated);
  reg_kz = held;
  if (old_value === new_value) begin
    after = old_state;
    updated = old_updated;
    return old_value;
  end
  if (bus.sp_z === new_value) begin
    check(early > 0, $sformatf("setpoint %0d took the new KZ, written %0d cycles before its run", item.index, early));
    gain_race_outcomes[1]++;
    after = new_state;
    updated = new_updated;
    return new_value;
  end
  check(bus.sp_z !== old_value || early <= CORE_REFRESH_EDGES + 1,
        $sformatf("setpoint %0d took the old KZ, written %0d cycles before its run", item.index, early));
  if (bus.sp_z === old_value) gain_race_outcomes[0]++;
  after = old_state;
  updated = old_updated;
  return old_value;
endfunction

// collector

function void close_window(longint edge_now, bit timeout);
  setpoint_t item;
  bit measured_any = 1'b0;
  bit measured_all = 1'b1;
  bit error_any = 1'b0;
  logic [6:0] events = '0;
  config_guard("filter run");
  item.c0 = 0;
  item.c1 = 0;
  item.c2 = 0;
  for (int s = 0; s < NUM_SLICES; s++) begin
    if (window_got[s]) begin
      measured_any |= window_data[s].measured;
      measured_all &= window_data[s].measured;
      error_any |= window_data[s].error;
      item.c0 += window_data[s].total0;
      item.c1 += window_data[s].total1;
      item.c2 += window_data[s].total2;
    end
  end
  item.found = 1'b0;
  item.clamped = 1'b0;
  item.d = 0;
  item.contrast_ok = 1'b0;
  if (timeout) begin
    item.kind = KIND_DROPPED;
    events[EV_TIMEOUT] = 1'b1;
    owed = ~window_got & ~window_cut;
    owed_until = window_first + 2 * BEAT_WAIT;
  end else if (window_bad) begin
    item.kind = KIND_DROPPED;
  end else if (error_any) begin
    item.kind = KIND_DROPPED;
    events[EV_LINE_ERROR] = 1'b1;
  end else if (measured_any && !measured_all) begin
    item.kind = KIND_DROPPED;
    events[EV_MISMATCH] = 1'b1;
  end else if (!measured_any) begin
    item.kind = KIND_FILL;
  end else begin
    item.kind = KIND_MEASURED;
    find_peak(item.c0, item.c1, item.c2, item.found, item.clamped, item.d);
    item.contrast_ok = (item.c0 + item.c1 + item.c2) >= longint'(reg_min_contrast);
    events[EV_CLAMPED] = item.clamped;
    events[EV_NO_PEAK] = !item.found;
    events[EV_LOW_CONTRAST] = !item.contrast_ok;
  end
  if (!timeout && !window_bad) begin
    last_totals_model[0] = item.c0;
    last_totals_model[1] = item.c1;
    last_totals_model[2] = item.c2;
  end
  if (item.kind == KIND_MEASURED) last_peak_model = item.d;
  status_model |= events;
  item.surface = int'(reg_ctrl[1]);
  item.ref_edge = timeout ? window_first + BEAT_WAIT : window_last;
  item.exact_timing = !timeout;
  item.index = windows_closed;
  windows_closed++;
  setpoint_expect.push_back(item);
  window_open = 1'b0;
  window_got = '0;
  window_cut = '0;
  window_bad = 1'b0;
endfunction

// Deliveries are counted from the edge at which the slice's pix_last entered its input
// register: beat 0 reaches the collector 12 cycles later and beat 5 17 cycles later. A window
// therefore holds the slices whose pix_last came at most 123 cycles after the first one, and
// times out 128 collector cycles after it opened.
localparam int WINDOW_SPAN = BEAT_WAIT - 5;

function void deliver(int s, longint e, bit measured, bit error);
  if (!reg_ctrl[0] || ignore_windows) return;
  if (window_open && e > window_first + BEAT_WAIT) close_window(e, 1'b1);
  if (owed[s]) begin
    owed[s] = 1'b0;
    if (e <= owed_until) begin
      status_model[EV_DISCARDED] = 1'b1;
      return;
    end
  end
  if (window_open && e > window_first + WINDOW_SPAN) begin
    // in the middle of its beats when the window times out: the rest is discarded
    window_cut[s] = 1'b1;
    return;
  end
  if (!window_open) begin
    window_open = 1'b1;
    window_first = e;
  end
  if (window_got[s]) begin
    window_bad = 1'b1;
    status_model[EV_DISCARDED] = 1'b1;
    return;
  end
  window_got[s] = 1'b1;
  window_last = e;
  window_data[s].measured = measured;
  window_data[s].error = error;
  window_data[s].total0 = measured ? totals[s][0] : 0;
  window_data[s].total1 = measured ? totals[s][1] : 0;
  window_data[s].total2 = measured ? totals[s][2] : 0;
  window_data[s].arrival = e;
  if (&window_got) close_window(e, 1'b0);
endfunction

// line framing

function void start_line(int s, longint e);
  if (e - reset_release_edge < CONFIG_CAPTURE_MIN) begin
    line_on[s] = 1'b0;
    line_threshold[s] = 0;
  end else begin
    config_guard($sformatf("line boundary of slice %0d", s));
    line_on[s] = reg_ctrl[0];
    line_threshold[s] = int'(reg_threshold[18:0]);
  end

  line_error[s] = 1'b0;
  column_count[s] = 0;
  boundary_edge[s] = e;
  for (int p = 0; p < 3; p++) totals[s][p] = 0;
  if (line_on[s]) begin
    if (fill_left[s] > 0) begin
      line_measured[s] = 1'b0;
      fill_left[s]--;
    end else begin
      line_measured[s] = 1'b1;
    end
  end else begin
    line_measured[s] = 1'b0;
  end
  slice_line[s]++;
endfunction

function void end_line(int s, longint e);
  scan_skip_columns[s] = 0;
  if (line_on[s]) begin
    int spare = row_old[s];
    deliver(s, e, line_measured[s], line_error[s]);
    if (line_error[s]) fill_left[s] = 2;
    if (line_measured[s] && !line_error[s]) measured_lines++;
    row_old[s] = row_mid[s];
    row_mid[s] = row_new[s];
    row_new[s] = spare;
  end else begin
    fill_left[s] = 2;
  end
  start_line(s, e);
endfunction

function void slice_pixel(int s, longint e, logic [15:0] p0, logic [15:0] p1,
                      logic [15:0] p2, bit last);
  int c;
  if (!synced[s]) begin
    if (last) begin
      synced[s] = 1'b1;
      start_line(s, e);
    end
    return;
  end
  if (e - boundary_edge[s] <= MIN_BLANK) begin
    line_error[s] = 1'b1;
    return;
  end
  c = column_count[s];
  column_count[s]++;
  if (line_on[s] && c < COLUMNS) begin
    rows[s][row_new[s]][0][c] = p0;
    rows[s][row_new[s]][1][c] = p1;
    rows[s][row_new[s]][2][c] = p2;
    if (line_measured[s]) begin
      if (c >= 1) emit_fused(s, c - 1, c, e + FUSE_LATENCY);
      if (c == COLUMNS - 1 || last) emit_fused(s, c, c, e + FUSE_LATENCY + 1);
    end
  end
  if (last) begin
    if (c != COLUMNS - 1) line_error[s] = 1'b1;
    end_line(s, e);
  end
endfunction

// core reset: every flop of the core at its reset value, SRAM contents kept
function void core_reset_model(longint e);
  for (int s = 0; s < NUM_SLICES; s++) begin
    synced[s] = 1'b0;
    line_on[s] = 1'b0;
    line_measured[s] = 1'b0;
    line_error[s] = 1'b0;
    fill_left[s] = 2;
    column_count[s] = 0;
    boundary_edge[s] = -1000;
    fused_expect[s].delete();
  end
  window_open = 1'b0;
  window_got = '0;
  window_cut = '0;
  window_bad = 1'b0;
  owed = '0;
  for (int k = 0; k < 2; k++) begin
    filter_z[k] = 0;
    filter_v[k] = 0;
  end
  for (int k = 0; k < 3; k++) begin
    hist_valid[k] = 1'b0;
    hist_value[k] = 0;
    hist_surface[k] = 1'b0;
  end
  line_count_model = 0;
  count_restarted = 1'b0;
  last_setpoint_model = 0;
  for (int k = 0; k < 3; k++) last_totals_model[k] = 0;
  last_peak_model = 0;
  setpoint_expect.delete();
  archive_expect.delete();
  load_pending = 1'b0;
  sp_hold_valid = 1'b1;
  sp_hold_value = 0;
  sp_hold_surface = 1'b0;
  setpoint_edge_prev = -1;
endfunction

// checks back on after a stretch without them: nothing held from before is trusted
function void monitors_resume();
  monitors_on = 1'b1;
  core_in_reset = 1'b1;
  archive_seen = 1'b0;
  sp_hold_valid = 1'b0;
endfunction

function void invalidate_history();
  for (int k = 0; k < 3; k++) hist_valid[k] = 1'b0;
endfunction

// A write of CTRL.ENABLE = 1 over a 0: the core's copy rises within the core refresh bound,
// which restarts LINE_COUNT. A setpoint inside that bound may or may not be counted, so the
// runs that check the count keep their setpoints clear of it.
function void enable_rise_model();
  line_count_model = 0;
  count_restarted = 1'b1;
  rise_written_edge = edge_count;
endfunction

function void model_init();
  for (int s = 0; s < NUM_SLICES; s++) begin
    row_old[s] = 0;
    row_mid[s] = 1;
    row_new[s] = 2;
    slice_line[s] = 0;
    for (int b = 0; b < 3; b++)
      for (int p = 0; p < 3; p++)
        for (int c = 0; c < COLUMNS; c++) rows[s][b][p][c] = 0;
  end
  for (int k = 0; k < 256; k++) rst_low_ring[k] = 1'b1;
  core_reset_model(0);
endfunction

// per-edge model step: the port values are what the input registers capture at this edge
task model_loop();
  forever begin
    @(posedge bus.clk);
    model_step();
  end
endtask

function void model_step();
  edge_count = edge_count + 1;
  rst_low_ring[edge_count & 255] = (bus.rst_n !== 1'b1);
  if (monitors_on) begin
    if (core_reset_at(edge_count)) begin
      // from a random start the outputs mean nothing until a real reset has reached the flops
      if (edge_count > CORE_RESET_DEPTH) reset_acted = 1'b1;
      core_in_reset = 1'b1;
      core_reset_model(edge_count);
    end else begin
      if (core_in_reset) begin
        reset_release_edge = edge_count;
        last_config_change = $realtime;
      end
      core_in_reset = 1'b0;
      if (window_open && edge_count > window_first + BEAT_WAIT) close_window(edge_count, 1'b1);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (bus.pix_valid[s] === 1'b1)
          slice_pixel(s, edge_count, bus.pix_plane0[16*s +: 16], bus.pix_plane1[16*s +: 16],
                      bus.pix_plane2[16*s +: 16], bus.pix_last[s] === 1'b1);
      end
      if (!reg_ctrl[0]) begin
        window_open = 1'b0;
        window_got = '0;
        window_cut = '0;
        owed = '0;
      end
      if (bus.arc_in_valid === 1'b1) archive_push(bus.arc_in_data, edge_count + ARCHIVE_LATENCY - 1);
    end
  end
endfunction

// output monitors, sampled in the middle of the cycle

function void check_setpoint(longint m);
  setpoint_t item;
  logic [31:0] expect_a;
  logic [31:0] expect_b;
  state_t state_a;
  state_t state_b;
  bit updated_a;
  bit updated_b;
  bit use_load;
  int latency;
  if (ignore_windows) return;
  if (setpoint_expect.size() == 0) begin
    fail($sformatf("unexpected setpoint %0d (0x%08h)", $signed(bus.sp_z), bus.sp_z));
    sp_hold_value = bus.sp_z;
    sp_hold_surface = bus.sp_surface;
    return;
  end
  item = setpoint_expect.pop_front();
  if (load_pending) begin
    expect_a = filter_step(item, loaded(current_state()), state_a, updated_a);
    expect_b = filter_step(item, current_state(), state_b, updated_b);
    // a load of the other surface gives the same state in either order
    if ($realtime - load_time > LOAD_CAPTURE_NS || load_surface != item.surface) use_load = 1'b1;
    else if (bus.sp_z === expect_a && bus.sp_z !== expect_b) use_load = 1'b1;
    else use_load = 1'b0;
    if (load_surface == item.surface && expect_a === expect_b && state_a !== state_b &&
        $realtime - load_time <= LOAD_CAPTURE_NS)
      fail($sformatf("bench: setpoint %0d does not show whether the load came before its run", item.index));
    if (use_load) begin
      load_pending = 1'b0;
      loads_before_run++;
    end
  end else if (gain_race) begin
    use_load = 1'b0;
    expect_a = 0;
    expect_b = gain_race_pick(item, state_b, updated_b);
  end else begin
    use_load = 1'b0;
    expect_a = 0;
    expect_b = filter_step(item, current_state(), state_b, updated_b);
  end
  if (use_load) begin
    set_state(state_a);
    check(bus.sp_z === expect_a, $sformatf("setpoint %0d: sp_z %0d, expected %0d (load applied before the run)",
                                           item.index, $signed(bus.sp_z), $signed(expect_a)));
    updates_seen += updated_a;
    update_log.push_back(updated_a);
    case_setpoint(setpoints_seen - case_setpoint_base, bus.sp_z, bus.sp_surface, updated_a);
  end else begin
    set_state(state_b);
    check(bus.sp_z === expect_b, $sformatf("setpoint %0d: sp_z %0d, expected %0d (kind %0d, d %0d, C %0d %0d %0d%s)",
                                           item.index, $signed(bus.sp_z), $signed(expect_b), item.kind, item.d,
                                           item.c0, item.c1, item.c2,
                                           load_pending ? $sformatf(", or %0d with the pending load", $signed(expect_a)) : ""));
    updates_seen += updated_b;
    update_log.push_back(updated_b);
    case_setpoint(setpoints_seen - case_setpoint_base, bus.sp_z, bus.sp_surface, updated_b);
  end
  if (trace) note($sformatf("setpoint %0d at edge %0d: sp_z %0d surface %0d, kind %0d d %0d, load %0d/%0d, z %0d %0d v %0d %0d, hist %0d %0d %0d (%b%b%b)",
                          item.index, m, $signed(bus.sp_z), bus.sp_surface, item.kind, item.d, load_pending, use_load,
                          $signed(filter_z[0]), $signed(filter_z[1]), $signed(filter_v[0]), $signed(filter_v[1]),
                          $signed(hist_value[0]), $signed(hist_value[1]), $signed(hist_value[2]),
                          hist_valid[0], hist_valid[1], hist_valid[2]));
  check(bus.sp_surface === item.surface[0], $sformatf("setpoint %0d: sp_surface %b, expected %0d",
                                                  item.index, bus.sp_surface, item.surface));
  for (int k = 2; k > 0; k--) begin
    hist_value[k] = hist_value[k - 1];
    hist_surface[k] = hist_surface[k - 1];
    hist_valid[k] = hist_valid[k - 1];
  end
  hist_value[0] = bus.sp_z;
  hist_surface[0] = item.surface[0];
  hist_valid[0] = 1'b1;
  if (m - rise_written_edge <= CORE_REFRESH_EDGES + 2)
    fail($sformatf("bench sequencing: setpoint %0d %0d cycles after a write of CTRL.ENABLE = 1", item.index,
                   m - rise_written_edge));
  line_count_model++;
  count_restarted = 1'b0;
  last_setpoint_model = bus.sp_z;
  setpoint_log.push_back(bus.sp_z);
  kind_log.push_back(item.kind);
  peak_log.push_back(item.d);
  found_log.push_back(item.found);
  latency = int'(m - item.ref_edge);
  if (item.exact_timing) begin
    check(latency <= SETPOINT_LATENCY_MAX, $sformatf("setpoint %0d latency %0d cycles over %0d",
                                                   item.index, latency, SETPOINT_LATENCY_MAX));
    check(latency == SETPOINT_LATENCY, $sformatf("setpoint %0d latency %0d cycles, specified %0d",
                                               item.index, latency, SETPOINT_LATENCY));
    if (latency > latency_max) latency_max = latency;
  end
  if (setpoint_edge_prev >= 0 && int'(m - setpoint_edge_prev) > interval_max)
    interval_max = int'(m - setpoint_edge_prev);
  setpoint_edge_prev = m;
  setpoints_seen++;
  sp_hold_valid = 1'b1;
  sp_hold_value = bus.sp_z;
  sp_hold_surface = bus.sp_surface;
endfunction

task monitor_loop();
  forever begin
    @(negedge bus.clk);
    monitor_step();
  end
endtask

function void monitor_step();
  longint m;
  fused_t item;
  archive_t word;
  m = edge_count;
  if (bus.sp_valid === 1'b1) begin
    sp_pulses++;
    sp_pulse_edges.push_back(m);
  end
  if (monitors_on && reset_acted) begin
    // fused pixels
    for (int s = 0; s < NUM_SLICES; s++) begin
      while (fused_expect[s].size() > 0 && fused_expect[s][0].due < m) begin
        fail($sformatf("slice %0d: fused pixel of column %0d (line %0d) missing at edge %0d",
                       s, fused_expect[s][0].column, fused_expect[s][0].line, fused_expect[s][0].due));
        void'(fused_expect[s].pop_front());
      end
      if (bus.fuse_valid[s] === 1'b1) begin
        if (fused_expect[s].size() == 0 || fused_expect[s][0].due != m) begin
          fail($sformatf("slice %0d: unexpected fused pixel 0x%04h plane %0d%s", s,
                         bus.fuse_pixel[16*s +: 16], bus.fuse_plane[2*s +: 2],
                         fused_expect[s].size() > 0 ?
                           $sformatf(" (next expected: column %0d at edge %0d)", fused_expect[s][0].column,
                                     fused_expect[s][0].due) : ""));
        end else begin
          item = fused_expect[s].pop_front();
          if (!item.dont_care && (bus.fuse_pixel[16*s +: 16] !== item.pixel || bus.fuse_plane[2*s +: 2] !== item.plane))
            fail($sformatf("slice %0d line %0d column %0d: fused 0x%04h plane %0d, expected 0x%04h plane %0d",
                           s, item.line, item.column, bus.fuse_pixel[16*s +: 16], bus.fuse_plane[2*s +: 2],
                           item.pixel, item.plane));
          case_fused(s, item.line, bus.fuse_pixel[16*s +: 16], bus.fuse_plane[2*s +: 2]);
        end
      end else if (bus.fuse_valid[s] !== 1'b0 && !core_in_reset) begin
        fail($sformatf("slice %0d: fuse_valid is %b", s, bus.fuse_valid[s]));
      end
    end

    // setpoints
    while (setpoint_expect.size() > 0 &&
           setpoint_expect[0].ref_edge + SETPOINT_LATENCY_MAX + (setpoint_expect[0].exact_timing ? 0 : 64) < m) begin
      fail($sformatf("setpoint %0d missing (window closed at edge %0d)", setpoint_expect[0].index,
                     setpoint_expect[0].ref_edge));
      void'(setpoint_expect.pop_front());
      setpoints_seen++;
    end
    if (bus.sp_valid === 1'b1) begin
      check_setpoint(m);
    end else begin
      if (bus.sp_valid !== 1'b0 && !core_in_reset) fail($sformatf("sp_valid is %b", bus.sp_valid));
      if (sp_hold_valid && !core_in_reset)
        check(bus.sp_z === sp_hold_value && bus.sp_surface === sp_hold_surface,
              $sformatf("sp_z changed to 0x%08h without sp_valid (held 0x%08h)", bus.sp_z, sp_hold_value));
    end

    // archive bus
    while (archive_expect.size() > 0 && archive_expect[0].due < m) begin
      fail($sformatf("archive word due at edge %0d missing", archive_expect[0].due));
      void'(archive_expect.pop_front());
    end
    if (archive_expect.size() > 0 && archive_expect[0].due == m) begin
      word = archive_expect.pop_front();
      if (bus.arc_out_valid !== 1'b1) fail($sformatf("archive word due at edge %0d: arc_out_valid %b", m, bus.arc_out_valid));
      else if (bus.arc_out_data !== word.data)
        fail($sformatf("archive word at edge %0d: data 0x%h, expected 0x%h", m, bus.arc_out_data, word.data));
      archive_last = word.data;
      archive_seen = 1'b1;
      archive_words++;
    end else if (bus.arc_out_valid !== 1'b0 && !(core_in_reset && bus.arc_out_valid === 1'bx)) begin
      fail($sformatf("unexpected arc_out_valid %b", bus.arc_out_valid));
    end else if (archive_seen && bus.arc_out_data !== archive_last) begin
      fail($sformatf("arc_out_data changed to 0x%h while arc_out_valid is low", bus.arc_out_data));
      archive_last = bus.arc_out_data;
    end
  end
endfunction

// end of run: every expected output has appeared
task finish_checks();
  for (int s = 0; s < NUM_SLICES; s++)
    if (fused_expect[s].size() > 0)
      fail($sformatf("slice %0d: %0d fused pixels never appeared", s, fused_expect[s].size()));
  if (setpoint_expect.size() > 0) fail($sformatf("%0d setpoints never appeared", setpoint_expect.size()));
  if (archive_expect.size() > 0) fail($sformatf("%0d archive words never appeared", archive_expect.size()));
  note($sformatf("%0d windows, %0d setpoints, %0d updates, %0d measured slice lines, %0d archive words",
                 windows_closed, setpoints_seen, updates_seen, measured_lines, archive_words));
endtask
