// Port drivers: every input changes at a falling edge of its clock

// image lines
localparam int IMAGE_PATTERN = 0;
localparam int IMAGE_DARK = 1;
localparam int IMAGE_RANDOM = 2;
localparam int IMAGE_CASE = 3;

typedef struct {
  int kind;
  int amp [3];
  int line;
  bit noise;
  bit gain;
} image_t;

function int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
  int unsigned h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
  h ^= (c + 32'h165667B1) * 32'hC2B2AE3D;
  h ^= (d + 32'h27D4EB2F) * 32'h2545F491;
  h ^= h >> 15;
  h *= 32'h2C1B3C6D;
  h ^= h >> 12;
  return h;
endfunction

// Alternating columns with the row sign in a ++-- sequence: the focus measure of an inner
// column is then exactly 8 times the centre row's amplitude whenever the rows above and
// below differ by less than twice that amplitude, so each line sets its window's totals.
function logic [15:0] image_pixel(image_t image, int s, int p, int c);
  int value;
  case (image.kind)
    IMAGE_RANDOM: return 16'(mix(s, p, image.line, c));
    IMAGE_CASE: return case_pixel(image.line, s, p, c);
    default: begin
      int amplitude = (image.kind == IMAGE_DARK) ? 0 : image.amp[p];
      int sign = ((image.line >> 1) & 1) ? -1 : 1;
      if (image.gain) amplitude = (amplitude * (16 + s)) >>> 4;
      if (c & 1) sign = -sign;
      value = 12000 + 9000 * p + 400 * s + 3 * c + sign * amplitude;
      if (image.noise) value += int'(mix(s, p, image.line, c) % 17) - 8;
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
      return 16'(value);
    end
  endcase
endfunction

function image_t pattern(int line, int a0, int a1, int a2);
  image_t image;
  image.kind = IMAGE_PATTERN;
  image.amp[0] = a0;
  image.amp[1] = a1;
  image.amp[2] = a2;
  image.line = line;
  image.noise = 1'b0;
  image.gain = 1'b1;
  return image;
endfunction

// plane amplitudes of a parabola peaked at offset x plane steps
function image_t focus_image(int line, real x, real peak = 6000.0, real curve = 1200.0);
  int amp [3];
  for (int p = 0; p < 3; p++) begin
    real offset = real'(p - 1) - x;
    real a = peak - curve * offset * offset;
    if (a < 64.0) a = 64.0;
    amp[p] = int'(a);
  end
  return pattern(line, amp[0], amp[1], amp[2]);
endfunction

// one line period: per-slice start, pixel count, pix_last position and a valid gap
typedef struct {
  int start [NUM_SLICES];
  int count [NUM_SLICES];
  int last_at [NUM_SLICES];
  int last_also [NUM_SLICES];
  int gap_at [NUM_SLICES];
  int gap_len [NUM_SLICES];
  image_t image [NUM_SLICES];
  int length;
} slot_t;

bit idle_noise = 1'b1;
int image_line = 0;

function slot_t line_slot(image_t image, int count = COLUMNS, int length = COLUMNS + 16);
  slot_t slot;
  for (int s = 0; s < NUM_SLICES; s++) begin
    slot.start[s] = 0;
    slot.count[s] = count;
    slot.last_at[s] = count - 1;
    slot.last_also[s] = -1;
    slot.gap_at[s] = 1 << 30;
    slot.gap_len[s] = 0;
    slot.image[s] = image;
  end
  slot.length = length;
  return slot;
endfunction

task idle_ports();
  bus.rst_n = 1'b0;
  bus.apb_rst_n = 1'b0;
  bus.scan_en = 1'b0;
  bus.test_mode = 1'b0;
  bus.scan_in = '0;
  bus.pix_valid = '0;
  bus.pix_last = '0;
  bus.pix_plane0 = '0;
  bus.pix_plane1 = '0;
  bus.pix_plane2 = '0;
  bus.arc_in_valid = 1'b0;
  bus.arc_in_data = '0;
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
  bus.apb_paddr = '0;
  bus.apb_pwdata = '0;
endtask

// drives one cycle of pixels; returns whether any slice had a valid pixel
function bit drive_cycle(slot_t slot, int t);
  bit any = 1'b0;
  for (int s = 0; s < NUM_SLICES; s++) begin
    int i = t - slot.start[s];
    bit valid = 1'b0;
    if (i >= slot.gap_at[s]) begin
      if (i < slot.gap_at[s] + slot.gap_len[s]) i = -1;
      else i -= slot.gap_len[s];
    end
    if (i >= 0 && i < slot.count[s]) valid = 1'b1;
    bus.pix_valid[s] = valid;
    if (valid) begin
      bus.pix_last[s] = (i == slot.last_at[s]) || (i == slot.last_also[s]);
      bus.pix_plane0[16*s +: 16] = image_pixel(slot.image[s], s, 0, i);
      bus.pix_plane1[16*s +: 16] = image_pixel(slot.image[s], s, 1, i);
      bus.pix_plane2[16*s +: 16] = image_pixel(slot.image[s], s, 2, i);
      any = 1'b1;
    end else if (idle_noise) begin
      // data and pix_last are don't-care without pix_valid
      int unsigned h = mix(s, t, edge_count[31:0], 99);
      bus.pix_last[s] = h[0];
      bus.pix_plane0[16*s +: 16] = h[31:16];
      bus.pix_plane1[16*s +: 16] = h[15:0];
      bus.pix_plane2[16*s +: 16] = h[23:8];
    end else begin
      bus.pix_last[s] = 1'b0;
    end
  end
  return any;
endfunction

task drive_slot(slot_t slot);
  bit any = 1'b0;
  for (int t = 0; t < slot.length; t++) begin
    @(negedge bus.clk);
    any = drive_cycle(slot, t);
  end
  if (any) begin
    @(negedge bus.clk);
    bus.pix_valid = '0;
    bus.pix_last = '0;
  end
endtask

task drive_line(image_t image, int count = COLUMNS, int length = COLUMNS + 16);
  drive_slot(line_slot(image, count, length));
endtask

// a single pix_last on every slice: the line boundary that ends the discard after reset
task sync_line(int length = 24);
  slot_t slot = line_slot(pattern(0, 0, 0, 0), 1, length);
  drive_slot(slot);
endtask

task wait_clk(int n);
  repeat (n) @(negedge bus.clk);
endtask

// waits until the core holds the current configuration
task wait_config_settled();
  while ($realtime - last_config_change <= CONFIG_SETTLE_NS + 4.0) @(negedge bus.clk);
endtask

task wait_ns(real ns);
  #(ns);
  @(negedge bus.clk);
endtask

// APB3 master

int apb_timeout_cycles = 64;

task apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit slverr);
  int waits = 0;
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = write;
  bus.apb_paddr = address;
  bus.apb_pwdata = write ? wdata : mix(address, 7, 7, edge_count[31:0]);
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  #1;
  while (bus.apb_pready !== 1'b1) begin
    waits++;
    if (waits > apb_timeout_cycles) begin
      fail($sformatf("APB %s 0x%02h: pready stayed low", write ? "write" : "read", address));
      break;
    end
    @(negedge bus.apb_clk);
    #1;
  end
  rdata = bus.apb_prdata;
  slverr = (bus.apb_pslverr === 1'b1);
  if (bus.apb_pslverr !== 1'b0 && bus.apb_pslverr !== 1'b1) fail($sformatf("APB 0x%02h: pslverr is %b", address, bus.apb_pslverr));
  @(posedge bus.apb_clk);
  if (write && !slverr) register_written(address, wdata);
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
endtask

function void register_written(logic [7:0] address, logic [31:0] data);
  write_done_edge = edge_count;
  case (address)
    A_CTRL: begin
      if (!data[0]) invalidate_history();
      if (data[0] && !reg_ctrl[0]) enable_rise_model();
      reg_ctrl = data & 32'h3;
      last_config_change = $realtime;
    end
    A_THRESHOLD: begin
      reg_threshold = data & 32'h7FFFF;
      last_config_change = $realtime;
    end
    A_PLANE_STEP: begin
      reg_plane_step = data & 32'hFFFF;
      last_config_change = $realtime;
    end
    A_KZ: begin
      gain_race_written = 1'b1;
      reg_kz = data & 32'h1FFFF;
      last_config_change = $realtime;
    end
    A_KV: begin
      reg_kv = data & 32'h1FFFF;
      last_config_change = $realtime;
    end
    A_MIN_CONTRAST: begin
      reg_min_contrast = data;
      last_config_change = $realtime;
    end
    A_LOAD_Z: reg_load_z = data;
    A_LOAD_V: reg_load_v = data;
    A_LOAD_CMD: begin
      settle_load();
      if (load_pending) fail("bench sequencing: a second load before the first was captured");
      load_pending = 1'b1;
      load_z_field = data[0];
      load_v_field = data[1];
      load_surface = int'(data[2]);
      load_z_value = reg_load_z;
      load_v_value = reg_load_v;
      load_time = $realtime;
    end
    A_STATUS: status_model &= ~data[6:0];
    default: ;
  endcase
endfunction

task apb_write(logic [7:0] address, logic [31:0] data);
  logic [31:0] rdata;
  bit slverr;
  apb_access(1'b1, address, data, rdata, slverr);
  check(!slverr, $sformatf("APB write 0x%02h: unexpected pslverr", address));
endtask

task apb_read(input logic [7:0] address, output logic [31:0] data);
  bit slverr;
  apb_access(1'b0, address, 0, data, slverr);
  check(!slverr, $sformatf("APB read 0x%02h: unexpected pslverr", address));
endtask

task apb_expect(logic [7:0] address, logic [31:0] expected, string what);
  logic [31:0] data;
  apb_read(address, data);
  check(data === expected, $sformatf("APB read 0x%02h (%s): 0x%08h, expected 0x%08h", address, what, data, expected));
endtask

task configure(bit enable, bit surface, int threshold, int plane_step, int kz, int kv,
               longint min_contrast);
  apb_write(A_THRESHOLD, threshold);
  apb_write(A_PLANE_STEP, plane_step);
  apb_write(A_KZ, kz);
  apb_write(A_KV, kv);
  apb_write(A_MIN_CONTRAST, 32'(min_contrast));
  apb_write(A_CTRL, {30'd0, surface, enable});
endtask

task load_state(int surface, bit load_z, logic [31:0] z, bit load_v, logic [31:0] v);
  if (load_z) apb_write(A_LOAD_Z, z);
  if (load_v) apb_write(A_LOAD_V, v);
  apb_write(A_LOAD_CMD, {29'd0, surface[0], load_v, load_z});
endtask

// waits until LOAD_CMD no longer reads PENDING, that is until the core has captured the load;
// the model applies it once no filter run is in flight
task wait_load_clear();
  logic [31:0] data;
  int tries = 0;
  do begin
    apb_read(A_LOAD_CMD, data);
    tries++;
  end while (data[0] && tries < 40);
  check(!data[0], "LOAD_CMD pending never cleared");
  while (window_open || setpoint_expect.size() > 0) @(negedge bus.clk);
  if (load_pending) begin
    set_state(loaded(current_state()));
    load_pending = 1'b0;
    loads_later++;
  end
endtask

task wait_load_taken();
  wait_ns(LOAD_CAPTURE_NS);
  wait_load_clear();
endtask

task check_state_registers(string what);
  wait_ns(STATUS_SETTLE_NS);
  settle_load();
  apb_expect(A_Z0, filter_z[0], {what, " Z0"});
  apb_expect(A_V0, filter_v[0], {what, " V0"});
  apb_expect(A_Z1, filter_z[1], {what, " Z1"});
  apb_expect(A_V1, filter_v[1], {what, " V1"});
endtask

task check_status(string what, logic [6:0] may_differ = '0);
  logic [31:0] data;
  apb_read(A_STATUS, data);
  check((data[6:0] & ~may_differ) === (status_model & ~may_differ) && data[31:7] === '0,
        $sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, data, status_model));
endtask

task clear_status();
  apb_write(A_STATUS, 32'h7F);
endtask

// resets

task core_reset(int cycles = CORE_RESET_MIN);
  @(negedge bus.clk);
  bus.rst_n = 1'b0;
  repeat (cycles) @(negedge bus.clk);
  bus.rst_n = 1'b1;
endtask

task apb_reset(int cycles = APB_RESET_MIN);
  @(negedge bus.apb_clk);
  bus.apb_rst_n = 1'b0;
  apb_reset_model();
  for (int k = 1; k <= cycles; k++) begin
    @(negedge bus.apb_clk);
    apb_reset_model();
    // in reset from the 3rd edge after the fall: no transfer completes
    if (k > APB_RESET_DEPTH)
      check(bus.apb_pready === 1'b0 && bus.apb_prdata === '0 && bus.apb_pslverr === 1'b0,
            $sformatf("APB outputs in reset: pready %b prdata 0x%08h pslverr %b", bus.apb_pready,
                      bus.apb_prdata, bus.apb_pslverr));
  end
  bus.apb_rst_n = 1'b1;
  last_config_change = $realtime;
endtask

function void apb_reset_model();
  reg_ctrl = 0;
  reg_threshold = 0;
  reg_plane_step = 0;
  reg_kz = 0;
  reg_kv = 0;
  reg_min_contrast = 0;
  reg_load_z = 0;
  reg_load_v = 0;
  status_model = 0;
  invalidate_history();
  last_config_change = $realtime;
endfunction

// both resets from power-up, then a register read as soon as pready allows
task reset_all();
  bus.rst_n = 1'b0;
  bus.apb_rst_n = 1'b0;
  apb_reset_model();
  repeat (APB_RESET_MIN + 1) @(negedge bus.apb_clk);
  bus.apb_rst_n = 1'b1;
  bus.rst_n = 1'b1;
  last_config_change = $realtime;
  apb_expect(A_INFO, NUM_SLICES, "INFO after reset");
endtask

// archive traffic in the background
int archive_density = 0;

task archive_loop();
  forever begin
    @(negedge bus.clk);
    if (archive_density > 0) begin
      bus.arc_in_valid = ($urandom % 100) < archive_density;
      bus.arc_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end
endtask

task stop_archive();
  archive_density = 0;
  @(negedge bus.clk);
  bus.arc_in_valid = 1'b0;
  wait_clk(ARCHIVE_LATENCY + 2);
endtask

// waits until more than `seen` setpoints have arrived
task wait_setpoint(int seen, int limit = 4000);
  int cycles = 0;
  while (setpoints_seen <= seen && cycles < limit) begin
    @(negedge bus.clk);
    cycles++;
  end
  check(setpoints_seen > seen, "no setpoint arrived");
endtask
