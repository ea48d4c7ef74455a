// Test sequences, one per run

`include "zfe_tb_cases.svh"

// helpers

task bring_up(int kz, int kv, int threshold = 64, int plane_step = 1000,
              longint min_contrast = 1000000);
  reset_all();
  configure(1'b1, 1'b0, threshold, plane_step, kz, kv, min_contrast);
  wait_config_settled();
  sync_line();
endtask

real focus_offsets [8] = '{0.3, -0.2, 0.45, -0.55, 0.1, 0.7, -0.35, 0.05};

function image_t next_image();
  image_t image = focus_image(image_line, focus_offsets[image_line % 8]);
  image.noise = 1'b1;
  image_line++;
  return image;
endfunction

function image_t dark_image();
  image_t image = pattern(image_line, 0, 0, 0);
  image.kind = IMAGE_DARK;
  image_line++;
  return image;
endfunction

// core reset whose rst_n falls at the falling edge after edge `edge_low`, for `cycles` cycles
task core_reset_at_edge(longint edge_low, int cycles = CORE_RESET_MIN);
  while (edge_count < edge_low) @(negedge bus.clk);
  bus.rst_n = 1'b0;
  repeat (cycles) @(negedge bus.clk);
  bus.rst_n = 1'b1;
endtask

// first edge at which pixel t of a slot that starts at the next falling edge enters the input register
function longint slot_pixel_edge(int t);
  return edge_count + 1 + t;
endfunction

// resets so that pixel `column` of the line driven next is the first one the core accepts
task line_with_reset(image_t image, int column);
  slot_t slot = line_slot(image, COLUMNS, COLUMNS + 28);
  longint first;
  for (int s = 0; s < NUM_SLICES; s++) slot.start[s] = 12;
  first = slot_pixel_edge(12);
  fork
    drive_slot(slot);
    core_reset_at_edge(first + column - CORE_RESET_MIN - CORE_RESET_DEPTH - 1);
  join
  check(reset_release_edge == first + column,
        $sformatf("bench: core reset ended at edge %0d, planned %0d", reset_release_edge, first + column));
endtask

task expect_status(string what, logic [6:0] bits, logic [6:0] may_differ = '0);
  wait_ns(STATUS_SETTLE_NS);
  check((status_model & bits) == bits, $sformatf("bench: %s did not raise 0x%02h in the model (0x%02h)", what, bits,
                                                status_model));
  check_status(what, may_differ);
  clear_status();
endtask

task check_counters(string what);
  wait_ns(STATUS_SETTLE_NS);
  settle_load();
  apb_expect(A_LINE_COUNT, line_count_model, {what, " LINE_COUNT"});
  apb_expect(A_SETPOINT, last_setpoint_model, {what, " SETPOINT"});
  apb_expect(A_PEAK, last_peak_model, {what, " PEAK"});
  apb_expect(A_Z0, filter_z[0], {what, " Z0"});
  apb_expect(A_V0, filter_v[0], {what, " V0"});
endtask

// workload: the cluster image at the full line rate

task test_workload();
  int fused_min = 1 << 30;
  archive_density = 30;
  run_case("workload", 1'b1);
  stop_archive();
  for (int line = 0; line < int'(case_count[0]); line++)
    for (int s = 0; s < NUM_SLICES; s++)
      if (case_slice_word(line, s)[131:120] > 0) begin
        if (case_fused_count[s][line] < fused_min) fused_min = case_fused_count[s][line];
      end
  check(fused_min == COLUMNS, $sformatf("fused pixels per measured line %0d, expected %0d", fused_min, COLUMNS));
  check(interval_max <= LINE_PERIOD, $sformatf("setpoint interval %0d cycles", interval_max));
  $display("FIGURE fused_pixels_per_line %0d", fused_min);
  $display("FIGURE setpoint_interval_cycles %0d", interval_max);
  $display("FIGURE setpoint_latency_cycles %0d", latency_max);
  $display("FIGURE cycles %0d", edge_count);
endtask

// peak cases: d = -0.6, +0.8, clamps, zero and positive denominators, low contrast

task test_peak();
  int lines [7] = '{3, 6, 9, 12, 15, 18, 21};
  int expected [7] = '{-39321, 52428, -65536, 0, -65536, 65536, 0};
  bit found [7] = '{1, 1, 1, 0, 1, 1, 0};
  run_case("peak", 1'b1);

  // the clean window of each set: -0.6 and +0.8 kept, an outer clamp, a zero denominator, and a
  // positive denominator toward plane 0, toward plane 2 and symmetric
  foreach (lines[k]) begin
    int run = lines[k] - 1;
    check(peak_log.size() > run && peak_log[run] == expected[k] && found_log[run] == found[k] &&
          kind_log[run] == KIND_MEASURED,
          $sformatf("peak after line %0d: d %0d found %0d, expected %0d found %0d", lines[k],
                    peak_log.size() > run ? peak_log[run] : 0, peak_log.size() > run ? found_log[run] : 0,
                    expected[k], found[k]));
  end
endtask

// filter: height step and constant tilt

task test_filter();
  logic [31:0] log_step [$];
  run_case("step", 1'b1);
  log_step = setpoint_log;

  // the step reaches 1,000,400 at row 7; from the run after line 9 the error shrinks each line
  for (int k = 9; k < 15; k++) begin
    int error_now = 1000400 - int'(log_step[k - 1]);
    int error_next = 1000400 - int'(log_step[k]);
    check(error_next >= 0 && 100 * error_next <= 65 * error_now + 100,
          $sformatf("step: setpoint error %0d after line %0d, %0d before", error_next, k + 1, error_now));
  end
  setpoint_log.delete();
  run_case("tilt", 1'b1);

  // the setpoint after line k applies to line k+1, whose height is 1,000,000 + 80 (k+1)
  for (int k = 14; k < 20; k++) begin
    int lag = 1000000 + 80 * (k + 1) - int'(setpoint_log[k - 1]);
    check(lag >= -3 && lag <= 3, $sformatf("tilt: setpoint after line %0d lags by %0d", k, lag));
  end
  deep_carry_case();
endtask

// With KZ = 0.4 (0x6666) and any residual from -5,000 to -1, the fifth level of the KZ product's
// carry-save tree sees b = c = 1 and a = 0 at bit 40 of its first group, a carry that the gains
// of the generated cases (one or two bits set) never produce. A focus offset of -0.5 plane steps
// gives residuals of about -500 and -250 in the first two updates after enable.
task deep_carry_case();
  int first_update;
  bring_up(26214, 6554);
  first_update = update_log.size() + 3;
  carry_residuals.delete();
  for (int k = 0; k < 5; k++) drive_line(focus_image(image_line++, -0.5));
  wait_clk(SETPOINT_LATENCY_MAX);
  check(update_log.size() == first_update + 2 && update_log[first_update] && update_log[first_update + 1],
        "deep carry case: the fourth and fifth lines after enable did not both update");
  check(carry_residuals.size() == 2 && $signed(carry_residuals[0]) inside {[-5000:-1]} &&
        $signed(carry_residuals[1]) inside {[-5000:-1]},
        "deep carry case: the residuals of the updates are not between -5,000 and -1");
  foreach (carry_residuals[k]) note($sformatf("deep carry case: update %0d with residual %0d", k, $signed(carry_residuals[k])));
  check_state_registers("deep carry case");
  gain_sweep();
endtask

// KZ written near each line's filter run, from 70 cycles before its last pixel to 40 after
task gain_sweep();
  gain_race_outcomes[0] = 0;
  gain_race_outcomes[1] = 0;
  gain_race = 1'b1;
  for (int k = 0; k < 12; k++) begin
    gain_race_old = reg_kz;
    gain_race_new = (reg_kz == 26214) ? 45875 : 26214;
    gain_race_written = 1'b0;
    fork
      drive_line(next_image());
      begin
        wait_clk(COLUMNS - 70 + 10 * k);
        apb_write(A_KZ, gain_race_new);
      end
    join
    wait_clk(SETPOINT_LATENCY_MAX);
  end
  gain_race = 1'b0;
  note($sformatf("KZ sweep: %0d runs took the old KZ and %0d the new one", gain_race_outcomes[0],
                 gain_race_outcomes[1]));
  check(gain_race_outcomes[0] > 0 && gain_race_outcomes[1] > 0, "KZ sweep did not reach both outcomes");
  check_state_registers("KZ sweep");
endtask

// surfaces: switch and dark lines

task test_surface();
  run_case("switch", 1'b1);
  run_case("dark", 1'b1);
endtask

// load then enable, disable and enable again, then a load in each cycle of the filter run

task test_enable();
  run_case("load_enable", 1'b1);

  // the first setpoint comes from the position loaded before enable; the runs after lines 3
  // and 13 measure but may not update, because their history holds a setpoint never issued
  check(setpoint_log.size() == 12 && setpoint_log[0] == 1000000,
        $sformatf("load then enable: first setpoint %0d", setpoint_log.size() > 0 ? int'(setpoint_log[0]) : -1));
  check(update_log.size() == 12 && kind_log[2] == KIND_MEASURED && !update_log[2] && update_log[3] &&
        kind_log[9] == KIND_MEASURED && !update_log[9] && update_log[10],
        "first measured window after reset or enable updated, or the next one did not");
  load_sweep();
  enable_sweep();
endtask

// CTRL.ENABLE written near a line boundary (rising) and near the close of a window (falling).
// A rising write that completes more than the slice refresh bound (4 apb_clk and 3 clk cycles,
// 47 clk cycles) before the boundary enables the next line, one after the boundary does not. A
// falling write that reaches the core before the first beat discards the line, one completed
// after the window closed (beat 5 at the boundary + 17) keeps its setpoint. In between either
// outcome is allowed, but all slices and the collector must agree: no time-out, discarded
// delivery or mismatch. The model is off for the sweep, which counts sp_valid pulses.
localparam int SLICE_REFRESH_EDGES = 47;

int enable_outcomes [4];

task enable_sweep();
  foreach (enable_outcomes[k]) enable_outcomes[k] = 0;
  monitors_on = 1'b0;
  apb_write(A_CTRL, 1);
  wait_config_settled();
  for (int offset = 0; offset < 140; offset += 5) begin
    enable_trial(1'b0, offset);
    enable_trial(1'b1, offset);
  end
  note($sformatf("enable sweep: rising %0d old and %0d new, falling %0d old and %0d new", enable_outcomes[2],
                 enable_outcomes[3], enable_outcomes[0], enable_outcomes[1]));
  check(enable_outcomes[0] > 0 && enable_outcomes[1] > 0 && enable_outcomes[2] > 0 && enable_outcomes[3] > 0,
        "enable sweep did not reach both outcomes in each direction");

  fork
    reset_all();
    begin
      wait_clk(CORE_RESET_DEPTH + 1);
      monitors_resume();
    end
  join
  configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
  wait_config_settled();
  sync_line();
  repeat (3) drive_line(next_image());
  check_counters("after the enable sweep");
endtask

// outcome 1: the new value applied
task enable_trial(bit rising, int offset);
  slot_t first = line_slot(next_image(), 8, 60);
  slot_t second = line_slot(next_image(), 8, 60);
  int pulses_before;
  int outcome;
  longint boundary;
  longint early;
  logic [31:0] status;

  // a line whose boundary takes the settled value, and its setpoint if it had one
  drive_line(next_image(), 8, 60);
  wait_clk(SETPOINT_LATENCY_MAX);
  pulses_before = sp_pulses;
  fork
    begin
      wait_clk(100);
      boundary = slot_pixel_edge(7);
      drive_slot(first);
    end
    begin
      wait_clk(offset);
      apb_write(A_CTRL, {31'd0, rising});
    end
  join
  drive_slot(second);
  wait_clk(220);
  outcome = (sp_pulses - pulses_before) == (rising ? 1 : 0);
  early = boundary - write_done_edge;
  if (rising) begin
    check(sp_pulses - pulses_before <= 1 && (early <= SLICE_REFRESH_EDGES || outcome) && (early >= 0 || !outcome),
          $sformatf("ENABLE 1 completed %0d cycles before a line boundary: %0d setpoints", early, sp_pulses - pulses_before));
  end else begin
    early = early + 12;
    check(sp_pulses - pulses_before <= 1 && (early <= CORE_REFRESH_EDGES || outcome) && (early >= -6 || !outcome),
          $sformatf("ENABLE 0 completed %0d cycles before the first beat: %0d setpoints", early, sp_pulses - pulses_before));
  end
  enable_outcomes[2 * rising + outcome]++;
  if (trace) note($sformatf("enable trial: ENABLE %0d, %0d cycles early, new value %0d", rising, early, outcome));
  apb_read(A_STATUS, status);
  check((status & 32'h0B) == 0, $sformatf("ENABLE %0d near a line end: STATUS 0x%02h", rising, status));
  clear_status();
  wait_config_settled();
endtask

// Each trial issues a load and then ends a short line at a later cycle, so that over the
// trials the core takes the load before, during and after the filter run of that line.
// positions for the loads on updating runs; two of them are far off, so that the residual
// reaches the high bits of the gain products
int far_loads [8] = '{2000000, 2001000, 1500000000, 2003000, 2004000, -1200000000, 2006000, 2007000};

task load_sweep();
  int trials = 0;
  int seen;
  slot_t slot;
  image_t image;
  bring_up(32768, 8192);
  load_state(0, 1'b1, 32'd5000, 1'b1, 32'd3);
  wait_load_taken();
  for (int offset = 0; offset < 160; offset += 2) begin
    slot = line_slot(next_image(), 6, 40);
    seen = setpoints_seen;
    fork
      load_state(0, 1'b1, 32'(100000 * (trials + 1)), 1'b1, 32'(trials % 5 + 1));
      begin
        wait_clk(offset);
        drive_slot(slot);
      end
    join
    wait_setpoint(seen);
    wait_load_taken();
    trials++;
  end
  check_state_registers("load sweep");
  note($sformatf("load sweep: %0d trials, load taken before the run %0d times, after it %0d times",
                 trials, loads_before_run, loads_later));
  check(loads_before_run > 0 && loads_later > 0, "load sweep did not cover both sides of the filter run");

  // the same on measured windows that update, including residuals near 2^31
  drive_line(next_image());
  drive_line(next_image());
  for (int k = 0; k < 4; k++) drive_line(next_image());
  for (int k = 0; k < 8; k++) begin
    image = next_image();
    fork
      drive_line(image);
      begin
        wait_clk(COLUMNS - 280 + 40 * k);
        load_state(k % 2, 1'b1, far_loads[k], k >= 4, 32'(k));
      end
    join
    wait_load_taken();
  end
  check_state_registers("load on updates");
endtask

// line errors, uneven slices and resets that end in mid-line

int release_columns [3] = '{1, 700, 1500};

task test_lines();
  slot_t slot;
  bring_up(32768, 8192);
  repeat (3) drive_line(next_image());

  // a gap in one slice's valid, then a slice that starts late: both still measured
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 76);
  slot.gap_at[3] = 700;
  slot.gap_len[3] = 60;
  drive_slot(slot);
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 56);
  slot.start[5] = 40;
  drive_slot(slot);
  check_status("gap and misaligned line");

  // a slice beyond the beat wait: line dropped, its late beats discarded while it is owed;
  // later still, its beats open a window of their own that times out too
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 216);
  slot.start[6] = 200;
  drive_slot(slot);
  expect_status("late slice", 7'b0000011);
  drive_line(next_image());
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 416);
  slot.start[1] = 400;
  drive_slot(slot);
  expect_status("slice later than the owed time", 7'b0000001);
  drive_line(next_image());

  // beat 0 of the last slice 123 cycles after the first still completes the window, 124 cycles
  // after it is cut off by the time-out in the middle of its beats
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 140);
  slot.start[6] = 123;
  drive_slot(slot);
  check_status("slice 123 cycles late");
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 140);
  slot.start[6] = 124;
  drive_slot(slot);
  expect_status("slice cut off by the time-out", 7'b0000001);
  drive_line(next_image());

  // short line in measured position with minimum blanking after it, two fills, then a long
  // line in measured position, two fills and a pixel inside the blanking
  drive_line(next_image(), 1500, 1500 + MIN_BLANK);
  drive_line(next_image());
  drive_line(next_image());
  expect_status("short line", 7'b0000100);
  slot = line_slot(next_image(), COLUMNS + 52, COLUMNS + 68);
  drive_slot(slot);
  drive_line(next_image());
  drive_line(next_image(), COLUMNS, COLUMNS + MIN_BLANK - 1);
  drive_line(next_image(), COLUMNS + 1, COLUMNS + 16);
  expect_status("long line and blanking", 7'b0000100);

  // one slice behind by a line: an error window, a fill window, then a mismatch
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 16);
  slot.start[2] = COLUMNS - 900;
  slot.count[2] = 900;
  slot.last_at[2] = 899;
  drive_slot(slot);
  drive_line(next_image());
  drive_line(next_image());
  expect_status("slices that disagree", 7'b0001100);
  drive_line(next_image());

  // one slice delivers twice in a window
  slot = line_slot(next_image(), 40, 60);
  slot.count[0] = 29;
  slot.last_at[0] = 9;
  slot.last_also[0] = 28;
  slot.gap_at[0] = 10;
  slot.gap_len[0] = 9;
  drive_slot(slot);
  expect_status("duplicate delivery", 7'b0000010, 7'b0000100);

  // core reset released at several columns: the partial line gives nothing
  drive_line(next_image());
  drive_line(next_image());
  foreach (release_columns[k]) begin
    int first_run;
    line_with_reset(next_image(), release_columns[k]);
    first_run = kind_log.size();
    drive_line(next_image());
    drive_line(next_image());
    wait_clk(SETPOINT_LATENCY);
    check(kind_log.size() == first_run + 2 && kind_log[first_run] == KIND_FILL && kind_log[first_run + 1] == KIND_FILL,
          $sformatf("reset released at column %0d: the two lines after the partial one are not both fill lines",
                    release_columns[k]));
  end
  drive_line(next_image());
  apb_expect(A_THRESHOLD, 64, "THRESHOLD kept over core resets");
  check_counters("after mid-line resets");
endtask


// resets

task test_resets();
  logic [31:0] data;
  longint first;

  // core reset alone in mid-line, with pix_last and an archive word in the first cycle after it
  bring_up(32768, 16384);
  load_state(0, 1'b1, 32'd77777, 1'b1, 32'd9);
  wait_load_taken();
  repeat (3) drive_line(next_image());
  check_counters("before core reset");
  check(line_count_model != 0 && last_peak_model != 0, "bench: LINE_COUNT or PEAK is 0 before the core reset");
  first = slot_pixel_edge(12);
  fork
    line_with_reset(next_image(), COLUMNS - 1);
    begin
      while (edge_count < first + COLUMNS - 40) @(negedge bus.clk);
      archive_density = 100;
      while (edge_count < reset_release_edge + 4 || reset_release_edge < first) @(negedge bus.clk);
      archive_density = 0;
      bus.arc_in_valid = 1'b0;
    end
    begin
      while (edge_count < first + COLUMNS - 30) @(negedge bus.clk);
      apb_expect(A_CTRL, 1, "CTRL during core reset");
      apb_expect(A_THRESHOLD, 64, "THRESHOLD during core reset");
    end
  join
  drive_line(next_image());
  check_counters("after core reset");
  drive_line(next_image());
  drive_line(next_image());
  drive_line(next_image());
  check_counters("after the fills");

  // APB reset alone in mid-line, with an access as soon as it ends
  fork
    drive_line(next_image());
    begin
      wait_clk(300);
      apb_reset();
      apb_expect(A_CTRL, 0, "CTRL after APB reset");
      apb_write(A_THRESHOLD, 64);
      apb_expect(A_THRESHOLD, 64, "THRESHOLD written after APB reset");
      check_status("after APB reset");
      wait_ns(STATUS_SETTLE_NS);
      apb_expect(A_LINE_COUNT, line_count_model, "LINE_COUNT kept over APB reset");
      apb_expect(A_PEAK, last_peak_model, "PEAK kept over APB reset");
    end
  join
  fork
    drive_line(next_image());
    begin
      wait_clk(200);
      configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
    end
  join
  repeat (3) drive_line(next_image());
  check_counters("after APB reset");

  reset_random_start();
  config_transfer_resets();
  status_transfer_resets();
endtask

// random traffic with the checks off, then both resets at their minimum length
task reset_random_start();
  int core_offset;
  int apb_offset;
  monitors_on = 1'b0;
  archive_density = 50;
  fork
    begin
      for (int t = 0; t < 3000; t++) begin
        @(negedge bus.clk);
        for (int s = 0; s < NUM_SLICES; s++) begin
          int unsigned h = mix(s, t, seed, 5);
          bus.pix_valid[s] = h[3:0] != 0;
          bus.pix_last[s] = h[11:4] == 0;
          bus.pix_plane0[16*s +: 16] = h[31:16];
          bus.pix_plane1[16*s +: 16] = h[15:0];
          bus.pix_plane2[16*s +: 16] = h[27:12];
        end
      end
    end
    begin
      for (int k = 0; k < 24; k++) begin
        int unsigned h = mix(k, seed, 3, 3);
        apb_write(8'(4 * (h % 8)), mix(k, seed, 4, 4));
      end
    end
  join
  core_offset = $urandom % 20;
  apb_offset = $urandom % 3;
  fork
    begin
      wait_clk(core_offset);
      bus.rst_n = 1'b0;
      fork
        begin
          wait_clk(CORE_RESET_MIN);
          bus.rst_n = 1'b1;
        end
        begin
          wait_clk(CORE_RESET_DEPTH + 1);
          monitors_resume();
        end
      join
    end
    begin
      repeat (apb_offset) @(negedge bus.apb_clk);
      apb_reset();
    end
  join
  bus.pix_valid = '0;
  archive_density = 0;
  bus.arc_in_valid = 1'b0;
  note($sformatf("both resets from a random start, core %0d cycles and APB %0d cycles after the traffic",
                 core_offset, apb_offset));
  check_register_resets();
  configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
  wait_config_settled();
  sync_line();
  repeat (3) drive_line(next_image());
  check_counters("after both resets");
endtask

task check_register_resets();
  logic [7:0] zero_after_reset [10] = '{A_CTRL, A_THRESHOLD, A_PLANE_STEP, A_KZ, A_KV, A_MIN_CONTRAST,
                                         A_LOAD_Z, A_LOAD_V, A_LOAD_CMD, A_STATUS};
  apb_expect(A_LINE_COUNT, 0, "LINE_COUNT after both resets");
  apb_expect(A_PEAK, 0, "PEAK after both resets");
  foreach (zero_after_reset[k]) apb_expect(zero_after_reset[k], 0, "reset value");
  apb_expect(A_INFO, NUM_SLICES, "INFO");
endtask

// core reset in each cycle of a configuration write and its crossing
task config_transfer_resets();
  int trials = 0;
  int seen;
  for (int offset = 0; offset < 100; offset += (offset < 40 ? 1 : 4)) begin
    bit surface = offset[0];
    load_state(int'(surface), 1'b1, 32'(1000 + offset), 1'b0, 0);
    fork
      apb_write(A_CTRL, {30'd0, surface, 1'b1});
      begin
        wait_clk(offset);
        core_reset();
      end
    join
    wait_config_settled();
    wait_ns(LOAD_CAPTURE_NS);
    apb_expect(A_LOAD_CMD, 0, $sformatf("LOAD_CMD pending after core reset at offset %0d", offset));
    seen = setpoints_seen;
    sync_line();
    drive_line(next_image(), 4, 40);
    wait_setpoint(seen);
    check(sp_hold_value == 0 && sp_hold_surface == surface,
          $sformatf("first setpoint after core reset at offset %0d: %0d surface %0d", offset,
                    $signed(sp_hold_value), sp_hold_surface));
    wait_ns(STATUS_SETTLE_NS);
    apb_expect(A_LINE_COUNT, line_count_model, $sformatf("LINE_COUNT after core reset at offset %0d", offset));
    apb_expect(A_PEAK, last_peak_model, $sformatf("PEAK after core reset at offset %0d", offset));
    trials++;
  end
  check_counters("after configuration crossing resets");
  note($sformatf("%0d core resets across a configuration write", trials));
endtask

// APB reset in each cycle of a status transfer after a setpoint
task status_transfer_resets();
  int seen;
  load_state(0, 1'b1, 32'd500, 1'b1, 32'd5);
  wait_load_taken();

  // a measured window first, so that the APB resets have a PEAK to keep
  repeat (3) drive_line(next_image());
  check_counters("before status crossing resets");
  check(last_peak_model != 0, "bench: PEAK is 0 before the status crossing resets");
  clear_status();
  for (int offset = 0; offset < 48; offset++) begin
    seen = setpoints_seen;
    drive_line(next_image(), 4, 40);
    wait_setpoint(seen);
    wait_clk(offset);
    apb_reset();
    wait_ns(STATUS_SETTLE_NS);
    check_status($sformatf("STATUS after APB reset at offset %0d", offset), 7'b0000100);
    status_model = 0;
    clear_status();
    apb_expect(A_LINE_COUNT, line_count_model, $sformatf("LINE_COUNT after APB reset at offset %0d", offset));
    apb_expect(A_SETPOINT, last_setpoint_model, $sformatf("SETPOINT after APB reset at offset %0d", offset));
    apb_expect(A_PEAK, last_peak_model, $sformatf("PEAK after APB reset at offset %0d", offset));
    configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
    wait_config_settled();
  end
  check_counters("after status crossing resets");
endtask

// APB registers

logic [7:0] misaligned [4] = '{8'h01, 8'h02, 8'h07, 8'h4E};

task test_apb();
  logic [31:0] data;
  bit slverr;
  slot_t slot;
  int unmapped_reads;
  int unmapped_writes;
  logic [7:0] rw_address [8] = '{A_CTRL, A_THRESHOLD, A_PLANE_STEP, A_KZ, A_KV, A_MIN_CONTRAST, A_LOAD_Z, A_LOAD_V};
  logic [31:0] rw_mask [8] = '{32'h3, 32'h7FFFF, 32'hFFFF, 32'h1FFFF, 32'h1FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
  logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
  reset_all();

  // reset values of every register
  for (int a = 0; a < 'h60; a += 4) apb_expect(8'(a), (a == A_INFO) ? NUM_SLICES : 0, "reset value");

  // read and write, one register at a time, with the others unchanged
  foreach (patterns[k]) begin
    foreach (rw_address[r]) apb_write(rw_address[r], patterns[k] ^ (32'h01010101 * r));
    foreach (rw_address[r])
      apb_expect(rw_address[r], (patterns[k] ^ (32'h01010101 * r)) & rw_mask[r], "read back");
  end

  // read-only registers ignore writes without an error
  for (int a = A_LINE_COUNT; a < 'h60; a += 4) begin
    logic [31:0] previous;
    apb_read(8'(a), previous);
    apb_write(8'(a), 32'hFFFFFFFF);
    apb_expect(8'(a), previous, "read-only after a write");
  end

  // unmapped and misaligned addresses: an error, read data 0, nothing changes
  unmapped_reads = 0;
  unmapped_writes = 0;
  for (int k = 0; k < 44; k++) begin
    logic [7:0] address;
    address = (k < 40) ? 8'('h60 + 4 * k) : misaligned[k - 40];
    apb_access(1'b0, address, 0, data, slverr);
    if (!(slverr && data === 0)) begin
      if (unmapped_reads == 0) fail($sformatf("read of 0x%02h: pslverr %0d data 0x%08h", address, slverr, data));
      unmapped_reads++;
    end
    apb_access(1'b1, address, 32'hFFFFFFFF, data, slverr);
    if (!slverr) begin
      if (unmapped_writes == 0) fail($sformatf("write of 0x%02h: no pslverr", address));
      unmapped_writes++;
    end
  end
  check(unmapped_reads == 0, $sformatf("%0d reads of unmapped or misaligned addresses without an error", unmapped_reads));
  check(unmapped_writes == 0, $sformatf("%0d writes to unmapped or misaligned addresses without an error", unmapped_writes));
  foreach (rw_address[r]) apb_expect(rw_address[r], 32'h01010101 * r & rw_mask[r], "after unmapped writes");

  // a load issued while the core is in reset stays pending and is cancelled
  configure(1'b0, 1'b0, 64, 1000, 32768, 16384, 0);
  bus.rst_n = 1'b0;
  wait_clk(CORE_RESET_DEPTH + 2);
  load_state(0, 1'b1, 32'd1234, 1'b1, 32'd56);
  wait_ns(LOAD_CAPTURE_NS);
  apb_expect(A_LOAD_CMD, 1, "LOAD_CMD pending while the core is in reset");
  apb_access(1'b1, A_LOAD_Z, 32'd999, data, slverr);
  check(slverr, "LOAD_Z written while PENDING without pslverr");
  apb_access(1'b1, A_LOAD_CMD, 32'd2, data, slverr);
  check(slverr, "LOAD_CMD written while PENDING without pslverr");
  apb_expect(A_LOAD_Z, 1234, "LOAD_Z after a refused write");
  @(negedge bus.clk);
  bus.rst_n = 1'b1;
  wait_config_settled();
    wait_ns(LOAD_CAPTURE_NS);
  apb_expect(A_LOAD_CMD, 0, "LOAD_CMD pending after core reset");
  check_state_registers("load cancelled by core reset");

  // loads of each field and surface
  load_state(0, 1'b1, 32'h12345678, 1'b1, 32'hFFFFFFFB);
  wait_load_taken();
  load_state(1, 1'b1, 32'h87654321, 1'b0, 0);
  wait_load_taken();
  load_state(1, 1'b0, 0, 1'b1, 32'd17);
  wait_load_taken();
  check_state_registers("loads");

  // status events, sticky until written with one
  apb_write(A_CTRL, 1);
  apb_write(A_MIN_CONTRAST, 32'd200000000);
  wait_config_settled();
  sync_line();
  drive_line(next_image(), 8, 40);
  slot = line_slot(next_image(), 8, 480);
  slot.start[4] = 200;
  drive_slot(slot);
  drive_line(next_image(), 8, 40);
  wait_ns(STATUS_SETTLE_NS);
  check((status_model & 7'b0000111) == 7'b0000111, "bench: status events not raised");
  check_status("events");
  for (int b = 0; b < 7; b++) begin
    apb_write(A_STATUS, 32'(1 << b));
    check_status($sformatf("after clearing bit %0d", b));
  end
  status_clear_race();

  // measured windows: no peak with low contrast (three dark rows), then a clamp
  drive_line(dark_image());
  drive_line(dark_image());
  drive_line(dark_image());
  drive_line(focus_image(image_line++, -1.6, 6000.0, 800.0));
  drive_line(focus_image(image_line++, -1.6, 6000.0, 800.0));
  expect_status("dark and clamped windows", 7'b1110000);
  check_counters("after measured windows");
  apb_expect(A_PEAK, last_peak_model, "PEAK");

  // totals read while new windows close: each LO/HI pair belongs to one window
  straddle_reads();
  apb_expect(A_INFO, NUM_SLICES, "INFO");
endtask

// A clear of STATUS in the same edge as a new event of that bit: the event wins. Each trial
// ends a short line (LINE_ERROR) while the bench clears and reads STATUS back to back. Every
// read follows a clear by one edge, so it can only see an event that came with that clear.
task status_clear_race();
  int hits = 0;
  for (int k = 0; k < 24; k++) begin
    int seen;
    fork
      drive_line(next_image(), 8, 40);
      begin
        wait_clk(k % 8);
        status_clear_burst(32'(1 << EV_LINE_ERROR), 10, seen);
      end
    join
    check(seen <= 1, $sformatf("STATUS race trial %0d: %0d reads saw LINE_ERROR after a clear", k, seen));
    hits += seen;
    wait_ns(STATUS_SETTLE_NS);
    clear_status();
  end
  note($sformatf("STATUS race: %0d of 24 events came in the edge of a clear and were kept", hits));
  check(hits > 0, "STATUS race: no event in the edge of a clear was kept");
  check_status("after the clear race");
endtask

// Write and read of STATUS in consecutive transfers, repeated without an idle cycle
task status_clear_burst(input logic [31:0] bits, input int pairs, output int seen);
  seen = 0;
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_paddr = A_STATUS;
  for (int k = 0; k < pairs; k++) begin
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b1;
    bus.apb_pwdata = bits;
    @(negedge bus.apb_clk);
    bus.apb_penable = 1'b1;
    @(negedge bus.apb_clk);
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    @(negedge bus.apb_clk);
    bus.apb_penable = 1'b1;
    #1;
    check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "STATUS burst: read not ready");
    if ((bus.apb_prdata & bits) != 0) seen++;
    @(negedge bus.apb_clk);
  end
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
  status_model &= ~bits[6:0];
endtask

typedef struct {
  longint total [3];
  logic [31:0] line_count;
} totals_t;

totals_t totals_history [$];

function totals_t totals_now();
  totals_t t;
  for (int p = 0; p < 3; p++) t.total[p] = last_totals_model[p];
  t.line_count = line_count_model;
  return t;
endfunction

// LO then HI of each total back to back, while lines end; a pair must never mix two windows.
// LINE_COUNT read after each pair comes from the snapshot before or after a refresh.
task straddle_reads();
  int pairs = 0;
  bit done = 1'b0;
  logic [31:0] count_read = 0;
  totals_history.delete();
  totals_history.push_back(totals_now());
  fork
    begin
      for (int k = 0; k < 3; k++) begin
        int big = 6000 + 1500 * k;
        drive_line(pattern(image_line++, big, big - 400 * k, big - 900));
      end
      done = 1'b1;
    end
    begin
      while (!done) begin
        logic [31:0] low;
        logic [31:0] high;
        int p;
        bit found;
        p = pairs % 3;
        found = 1'b0;
        apb_read_pair(8'(A_TOTAL0_LO + 8 * p), low, high);
        foreach (totals_history[h])
          if ({high[0], low} == totals_history[h].total[p][32:0] && high[31:1] == 0) found = 1'b1;
        check(found, $sformatf("TOTAL%0d read as 0x%0h_%08h, no window had it", p, high, low));
        pairs++;
        begin
          logic [31:0] count;
          apb_read(A_LINE_COUNT, count);
          found = 1'b0;
          foreach (totals_history[h]) if (count == totals_history[h].line_count) found = 1'b1;
          check(found && count >= count_read, $sformatf("LINE_COUNT read as %0d after %0d, no run gave it", count,
                                                        count_read));
          count_read = count;
        end
      end
    end
    begin
      int seen;
      seen = setpoints_seen;
      while (!done) begin
        @(negedge bus.clk);
        if (setpoints_seen != seen) begin
          seen = setpoints_seen;
          totals_history.push_back(totals_now());
        end
      end
    end
  join
  note($sformatf("%0d total reads across %0d windows", pairs, totals_history.size()));
endtask

// LO and HI in consecutive transfers, without an idle cycle between them
task apb_read_pair(input logic [7:0] address, output logic [31:0] low, output logic [31:0] high);
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
  bus.apb_paddr = address;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  #1;
  check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "APB pair: first read not ready");
  low = bus.apb_prdata;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b0;
  bus.apb_paddr = address + 8'd4;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  #1;
  check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "APB pair: second read not ready");
  high = bus.apb_prdata;
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
endtask

// archive bus

task archive_word(logic [255:0] data);
  @(negedge bus.clk);
  bus.arc_in_valid = 1'b1;
  bus.arc_in_data = data;
  @(negedge bus.clk);
  bus.arc_in_valid = 1'b0;
  bus.arc_in_data = ~data;
endtask

function logic [255:0] random_word();
  return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
endfunction

task test_archive();
  int sent = 0;
  reset_all();
  wait_clk(20);

  // a single word, then one after idle
  archive_word(random_word());
  wait_clk(ARCHIVE_LATENCY + 30);
  check(archive_words == 1, "single archive word not seen");
  wait_clk(200);
  archive_word(random_word());
  wait_clk(ARCHIVE_LATENCY + 5);
  check(archive_words == 2, "archive word after idle not seen");

  // back-to-back words, then alternating and random valid
  for (int k = 0; k < 24; k++) begin
    @(negedge bus.clk);
    bus.arc_in_valid = 1'b1;
    bus.arc_in_data = random_word();
  end
  for (int k = 0; k < 40; k++) begin
    @(negedge bus.clk);
    bus.arc_in_valid = k[0];
    bus.arc_in_data = random_word();
  end
  archive_density = 50;
  wait_clk(400);

  // words through a core reset: those in flight are lost, the first after it passes
  archive_density = 100;
  fork
    core_reset();
    wait_clk(40);
  join
  archive_density = 0;
  @(negedge bus.clk);
  bus.arc_in_valid = 1'b0;
  wait_clk(ARCHIVE_LATENCY + 10);
  note($sformatf("%0d archive words", archive_words));
endtask

// test mode

// scan_clk edges since test mode began: shift_ph0 rises on edges 1, 5, 9 and the counter is
// back at 00 after edges 4, 8, 12
task wait_scan_edge(int remainder);
  do begin
    @(posedge bus.scan_clk);
    #0.05;
  end while (bus.scan_edges % 4 != remainder);
endtask

task wait_phase0();
  wait_scan_edge(1);
  #0.15;
endtask

// Capture-mode clocking: four archive words through the phases. shift_ph0 rises on scan_clk
// edges 1, 5, 9 after test entry. The west register is on phase 0, slices 0 to 3 on phases 0 to
// 3 of the next period, slices 4 to 7 in the period after, and the east register on phase 0
// after that: a word presented after edge 1 is captured at edge 5 and comes out at edge 17.
task phase_archive_check(string when);
  logic [255:0] words [$];
  int received = 0;
  int first_edge = -1;
  for (int k = 0; k < 48; k++) begin
    @(posedge bus.scan_clk);
    #0.05;
    if (bus.arc_out_valid === 1'b1 && first_edge < 0) first_edge = bus.scan_edges;
    if (bus.scan_edges % 4 == 1) begin
      if (bus.arc_out_valid === 1'b1) begin
        check(received < words.size() && bus.arc_out_data === words[received],
              $sformatf("test mode %s: archive word %0d wrong or unexpected", when, received));
        received++;
      end
      #0.1;
      bus.arc_in_valid = (words.size() < 4);
      bus.arc_in_data = random_word();
      if (bus.arc_in_valid) words.push_back(bus.arc_in_data);
    end
  end
  bus.arc_in_valid = 1'b0;
  check(received == 4, $sformatf("test mode %s: %0d of 4 archive words came through the phases", when,
                                 received));
  check(first_edge == 17, $sformatf("test mode %s: first archive word out at scan_clk edge %0d, expected 17",
                                    when, first_edge));
endtask

// The phase counter is cleared while test_mode is low. A few scan_clk edges make the clear act
// in every model of it: a two-state simulation may start test_mode low with no edge to trigger
// an asynchronous clear, and a model with synchronous resets clears only at a clock edge.
task clear_phase_counter();
  bus.test_mode = 1'b0;
  bus.scan_run = 1'b1;
  repeat (4) @(posedge bus.scan_clk);
  @(negedge bus.scan_clk);
  bus.scan_run = 1'b0;
endtask

// test_mode only changes with every clock stopped low
task stop_clocks();
  bus.scan_run = 1'b0;
  @(negedge bus.clk);
  bus.clk_run = 1'b0;
  @(negedge bus.apb_clk);
  bus.apb_run = 1'b0;
  #2;
endtask

task test_scan();
  bit chains_seen = 1'b0;
  image_t line_a;
  image_t line_b;
  image_t line_s;
  image_t line_c;

  // The scan_en retiming flops have no reset and hold their power-up state until a shift cycle
  // samples scan_en, so a first shift cycle with scan_en low arms all four groups before the
  // capture checks (the specification leaves shift cycle 0 open after power-up).
  monitors_on = 1'b0;
  stop_clocks();
  bus.test_mode = 1'b1;
  bus.scan_en = 1'b0;
  #2;
  bus.scan_run = 1'b1;
  repeat (4) @(posedge bus.scan_clk);
  @(negedge bus.scan_clk);
  bus.scan_run = 1'b0;
  #2;
  bus.test_mode = 1'b0;
  #2;
  clear_phase_counter();
  bus.rst_n = 1'b0;
  bus.apb_rst_n = 1'b0;
  bus.clk_run = 1'b1;
  bus.apb_run = 1'b1;
  repeat (20) @(negedge bus.clk);
  monitors_resume();

  // two lines into the line buffers
  bring_up(32768, 16384);
  line_a = next_image();
  line_b = next_image();
  drive_line(line_a);
  drive_line(line_b);
  wait_clk(80);

  // enter test mode; the functional clocks run on in it and must not reach any flop
  monitors_on = 1'b0;
  stop_clocks();
  bus.test_mode = 1'b1;
  bus.scan_en = 1'b0;
  #2;
  bus.scan_edges = 0;
  bus.scan_run = 1'b1;
  bus.clk_run = 1'b1;
  bus.apb_run = 1'b1;
  phase_archive_check("entry");

  // leave test mode with the phase counter at 11: entering again must start it from 00
  wait_scan_edge(2);
  #0.25;
  stop_clocks();
  bus.test_mode = 1'b0;
  #2;
  clear_phase_counter();
  #2;
  bus.test_mode = 1'b1;
  #2;
  bus.scan_edges = 0;
  bus.scan_run = 1'b1;
  bus.clk_run = 1'b1;
  bus.apb_run = 1'b1;
  phase_archive_check("second entry");

  // Shift with a full line presented: the SRAMs must not be written, and the SRAM models count
  // any cycle with ce_in or we_in while all four groups are in shift.
  line_s = dark_image();
  wait_phase0();
  bus.scan_en = 1'b1;
  repeat (3) wait_phase0();
  fakeram_watch::shift_accesses = 0;
  fakeram_watch::shift_quiet = 1'b1;
  for (int t = 0; t < COLUMNS + 40; t++) begin
    wait_phase0();
    bus.scan_in = {$urandom, $urandom};
    if (bus.scan_out !== '0) chains_seen = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      bus.pix_valid[s] = (t < COLUMNS);
      bus.pix_last[s] = (t == COLUMNS - 1);
      bus.pix_plane0[16*s +: 16] = image_pixel(line_s, s, 0, t);
      bus.pix_plane1[16*s +: 16] = image_pixel(line_s, s, 1, t);
      bus.pix_plane2[16*s +: 16] = image_pixel(line_s, s, 2, t);
    end
  end
  fakeram_watch::shift_quiet = 1'b0;
  check(fakeram_watch::shift_accesses == 0,
        $sformatf("test mode: %0d SRAM accesses while scan_en was high", fakeram_watch::shift_accesses));
  bus.scan_en = 1'b0;
  repeat (4) wait_phase0();

  // back to functional mode, clocks stopped low
  wait_scan_edge(0);
  #0.25;
  stop_clocks();
  bus.test_mode = 1'b0;
  bus.scan_in = '0;
  #2;
  bus.apb_run = 1'b1;
  bus.clk_run = 1'b1;
  wait_clk(4);

  if (chains_seen) begin
    note("test mode: scan_out moved, so chains are stitched and the shifted state is not checked");
  end else begin
    // the slice state ran on through the shift: the next line is measured against A and B
    scan_model_after_shift();
    line_c = next_image();
    ignore_windows = 1'b1;
    monitors_resume();
    drive_line(line_c);
    wait_clk(FUSE_LATENCY + 4);
    monitors_on = 1'b0;
    ignore_windows = 1'b0;
  end

  // both resets, since a stitched shift leaves every flop random, and the design works again
  fork
    reset_all();
    begin
      wait_clk(CORE_RESET_DEPTH + 1);
      monitors_resume();
    end
  join
  configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
  wait_config_settled();
  sync_line();
  repeat (3) drive_line(next_image());
  for (int k = 0; k < 16; k++) archive_word(random_word());
  wait_clk(ARCHIVE_LATENCY + 4);
  check_counters("after test mode");
endtask

// The shifted line went through the slice logic but not into the SRAMs, so the line after it
// sees rows A (as row n-1) and B (as row n-2). The word-0 read at the shifted line's end was
// blocked too, so the first nine centre columns are not checked.
function void scan_model_after_shift();
  for (int s = 0; s < NUM_SLICES; s++) begin
    int a = row_old[s];
    int b = row_mid[s];
    row_old[s] = b;
    row_mid[s] = a;
    row_new[s] = 3 - a - b;
    synced[s] = 1'b1;
    line_on[s] = 1'b1;
    line_measured[s] = 1'b1;
    line_error[s] = 1'b0;
    fill_left[s] = 0;
    column_count[s] = 0;
    boundary_edge[s] = edge_count - 100;
    line_threshold[s] = int'(reg_threshold[18:0]);
    for (int p = 0; p < 3; p++) totals[s][p] = 0;
    scan_skip_columns[s] = 9;
  end
endfunction

