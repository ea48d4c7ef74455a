// LINE_COUNT and PEAK against CTRL.ENABLE, dropped windows and resets

// The design specification's Latency table puts beat 0 of a line in the collector 12 cycles
// after its pix_last is in the slice input register, and sp_valid 52 cycles after it.
localparam int BEAT0_LATENCY = 12;

// line B of the rise sweep ends this long after line A, 40 cycles
localparam int PAIR_OFFSET = SETPOINT_LATENCY - BEAT0_LATENCY;

// CTRL.ENABLE = 0 for `cycles` apb_clk cycles: the write of 0 completes at an apb_clk edge and
// the write of 1 completes `cycles` edges later. Starts at the next falling edge.
task enable_pulse(int cycles);
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b1;
  bus.apb_paddr = A_CTRL;
  bus.apb_pwdata = 32'd0;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  @(posedge bus.apb_clk);
  check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "ENABLE pulse: write of 0 not ready");
  register_written(A_CTRL, 0);
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b0;
  if (cycles > 2) begin
    bus.apb_psel = 1'b0;
    repeat (cycles - 2) @(negedge bus.apb_clk);
    bus.apb_psel = 1'b1;
  end
  bus.apb_pwdata = 32'd1;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  @(posedge bus.apb_clk);
  check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "ENABLE pulse: write of 1 not ready");
  register_written(A_CTRL, 1);
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
endtask

// Configuration transfers follow each other without pause. While one takes 3 apb_clk cycles,
// trials that start at the same apb_clk edge count modulo 3 meet them at the same phase, so a
// sweep of the pixels in clk steps moves a rise across a setpoint one cycle at a time. The
// outcomes are checked whatever the phase.
task refresh_align(int phase);
  do @(posedge bus.apb_clk); while ((bus.apb_edges - phase) % 3 != 0);
endtask

// drive_slot that also returns the edge at which pixel `mark` is in the input register
task drive_slot_marked(input slot_t slot, input int mark, output longint mark_edge);
  bit any = 1'b0;
  for (int t = 0; t < slot.length; t++) begin
    @(negedge bus.clk);
    any |= drive_cycle(slot, t);
    if (t == mark) mark_edge = edge_count + 1;
  end
  if (any) begin
    @(negedge bus.clk);
    bus.pix_valid = '0;
    bus.pix_last = '0;
  end
endtask

// setpoint pulses seen at `at_edge` since the trial began
function int pulses_at(longint at_edge);
  int count = 0;
  foreach (sp_pulse_edges[k]) if (sp_pulse_edges[k] == at_edge) count++;
  return count;
endfunction

task test_line_count();
  bring_up(32768, 16384);
  rise_in_traffic();
  rise_sweep();
  enable_pulses();
  count_resets();
endtask

// CTRL.ENABLE cleared and set again in the middle of lines while pixels flow, and a write of
// ENABLE = 1 over a 1, which is no rise
task rise_in_traffic();
  repeat (3) drive_line(next_image());
  check_counters("measured lines");
  check(line_count_model == 3 && last_peak_model != 0, "bench: no count and peak before the clear");
  fork
    drive_line(next_image());
    begin
      wait_clk(1000);
      apb_write(A_CTRL, 1);
    end
  join
  check_counters("ENABLE written 1 over 1");
  fork
    drive_line(next_image());
    begin
      wait_clk(1000);
      apb_write(A_CTRL, 0);
    end
  join
  check_counters("ENABLE cleared in a line");
  fork
    drive_line(next_image());
    begin
      wait_clk(1000);
      apb_write(A_CTRL, 1);
      wait_ns(CONFIG_SETTLE_NS + STATUS_SETTLE_NS);
      check(line_count_model == 0, "bench: the model did not restart the count");
      apb_expect(A_LINE_COUNT, 0, "LINE_COUNT after ENABLE rose in a line");
      apb_expect(A_PEAK, last_peak_model, "PEAK after ENABLE rose in a line");
    end
  join
  for (int k = 1; k <= 3; k++) begin
    drive_line(next_image());
    check_counters($sformatf("line %0d after ENABLE rose", k));
    check(line_count_model == k, $sformatf("bench: count %0d after %0d lines", line_count_model, k));
  end
endtask

// The rise of the core's ENABLE copy against a setpoint, to the clk cycle. Each trial ends a
// short line A and writes ENABLE = 0 and, 3 apb_clk cycles later, ENABLE = 1, so that the copy
// after the one that takes the 0 brings the 1. A second short line B ends 40 cycles after A,
// and its beat 0 reaches the collector in the cycle of A's setpoint (52 cycles after A), so the
// collector takes B only when the copy is already 1 in that cycle. From trial to trial A moves
// against the writes, and the outcome shows where the rise fell.
//
//   A's setpoint  B's setpoint  LINE_COUNT  rise of the copy
//   yes           yes           2           before A's setpoint
//   yes           yes           1           in the cycle of A's setpoint
//   yes           no            0           after A's setpoint
//   no            yes           1           before A's window closed, which discards A
//   no            no            0           0 taken before A's beats, 1 after B's beat 0
//   yes           yes           count + 2   no copy took the 0
localparam int SWEEP_BEFORE = 0;
localparam int SWEEP_SAME = 1;
localparam int SWEEP_AFTER = 2;
localparam int SWEEP_EARLY = 3;
localparam int SWEEP_UNTAKEN = 4;

int sweep_outcomes [5];

task rise_sweep();
  string names [5] = '{"before", "in the same cycle", "after", "before A's window closed", "not taken"};
  foreach (sweep_outcomes[k]) sweep_outcomes[k] = 0;
  monitors_on = 1'b0;

  // Two passes at different phases of the refresh. Each steps A by 4 cycles while the rise
  // still comes after A's setpoint, then goes back and steps by one cycle.
  for (int phase = 0; phase < 2; phase++) begin
    int delta = 0;
    int step = 4;
    int early = 0;
    int trials = 0;
    while (delta < 80 && early < 2 && trials < 40) begin
      int outcome;
      rise_trial(phase, delta, outcome);
      trials++;
      if (step > 1 && outcome != SWEEP_AFTER && outcome >= 0) begin
        step = 1;
        delta = (delta > 3) ? delta - 3 : 0;
      end else begin
        if (outcome == SWEEP_EARLY) early++;
        delta += step;
      end
    end
  end
  note($sformatf("rise sweep: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", names[0], sweep_outcomes[0], names[1],
                 sweep_outcomes[1], names[2], sweep_outcomes[2], names[3], sweep_outcomes[3], names[4],
                 sweep_outcomes[4]));
  for (int k = 0; k < 3; k++)
    check(sweep_outcomes[k] > 0, $sformatf("rise sweep: no rise of ENABLE %s the setpoint", names[k]));
endtask

task rise_trial(input int phase, input int delta, output int outcome);
  slot_t lead = line_slot(next_image(), 8, 60);
  slot_t pair = line_slot(next_image(), PAIR_OFFSET, 120);
  logic [31:0] count_old;
  logic [31:0] count_new;
  longint a_last;
  int a_pulses;
  int b_pulses;

  // A is 8 pixels, and B starts 9 cycles after A's pix_last
  for (int s = 0; s < NUM_SLICES; s++) begin
    pair.last_also[s] = 7;
    pair.last_at[s] = PAIR_OFFSET - 1;
    pair.gap_at[s] = 8;
    pair.gap_len[s] = MIN_BLANK;
  end

  // two lines so that A starts enabled whatever the slices took at the last trial's B
  drive_slot(lead);
  drive_slot(lead);
  wait_clk(SETPOINT_LATENCY_MAX);
  wait_ns(STATUS_SETTLE_NS);
  apb_read(A_LINE_COUNT, count_old);
  check(count_old != 0, "rise sweep: no setpoint before the trial");
  clear_status();

  refresh_align(phase);
  sp_pulse_edges.delete();
  fork
    enable_pulse(3);
    begin
      wait_clk(delta);
      drive_slot_marked(pair, 7, a_last);
    end
  join
  while (edge_count < a_last + PAIR_OFFSET + SETPOINT_LATENCY_MAX + 8) @(negedge bus.clk);
  wait_ns(STATUS_SETTLE_NS);
  apb_read(A_LINE_COUNT, count_new);
  a_pulses = pulses_at(a_last + SETPOINT_LATENCY);
  b_pulses = pulses_at(a_last + PAIR_OFFSET + SETPOINT_LATENCY);
  check(sp_pulse_edges.size() == a_pulses + b_pulses,
        $sformatf("rise sweep delay %0d: %0d setpoints, %0d of them at the edges of A and B", delta,
                  sp_pulse_edges.size(), a_pulses + b_pulses));
  if (a_pulses == 1 && b_pulses == 1 && count_new == count_old + 2) outcome = SWEEP_UNTAKEN;
  else if (a_pulses == 1 && b_pulses == 1 && count_new == 2) outcome = SWEEP_BEFORE;
  else if (a_pulses == 1 && b_pulses == 1 && count_new == 1) outcome = SWEEP_SAME;
  else if (a_pulses == 1 && b_pulses == 0 && count_new == 0) outcome = SWEEP_AFTER;
  else if (a_pulses == 0 && b_pulses == 1 && count_new == 1) outcome = SWEEP_EARLY;
  else if (a_pulses == 0 && b_pulses == 0 && count_new == 0) outcome = SWEEP_EARLY;
  else begin
    fail($sformatf("rise sweep delay %0d: setpoints of A %0d and B %0d, LINE_COUNT %0d after %0d", delta, a_pulses,
                   b_pulses, count_new, count_old));
    outcome = -1;
  end
  if (outcome >= 0) sweep_outcomes[outcome]++;
  if (trace) note($sformatf("rise sweep phase %0d delay %0d: A %0d B %0d, LINE_COUNT %0d after %0d, outcome %0d", phase,
                            delta, a_pulses, b_pulses, count_new, count_old, outcome));
endtask

// ENABLE = 0 for 2 to 8 apb_clk cycles while a window waits for a slice that never delivers.
// A copy that takes the 0 disables the core, which forgets the window: no setpoint and no
// BEAT_TIMEOUT. Its 1 is then a rise, so the setpoint of the next line counts 1. Without such a
// copy the window times out and the count goes on. Pulses of 4 cycles or more must be taken.
task enable_pulses();
  int taken [2];
  taken[0] = 0;
  taken[1] = 0;
  monitors_on = 1'b0;
  for (int cycles = 2; cycles <= 8; cycles++)
    for (int phase = 0; phase < 3; phase++) pulse_trial(cycles, phase, taken);
  note($sformatf("ENABLE pulses: %0d taken, %0d not taken", taken[1], taken[0]));
  check(taken[0] > 0, "ENABLE pulses: every pulse was taken, so the case without a copy was not checked");
endtask

task pulse_trial(int cycles, int phase, ref int taken [2]);
  slot_t lead = line_slot(next_image(), 8, 60);
  slot_t waiting = line_slot(next_image(), 8, 60);
  slot_t next = line_slot(next_image(), 8, 60);
  logic [31:0] count_old;
  logic [31:0] count_new;
  logic [31:0] status;
  longint a_last;
  bit copied;
  bit timed_out;

  // slice 6 sends nothing, so the window of the others waits for the time-out
  waiting.count[6] = 0;

  drive_slot(lead);
  wait_clk(SETPOINT_LATENCY_MAX);
  wait_ns(STATUS_SETTLE_NS);
  apb_read(A_LINE_COUNT, count_old);
  clear_status();

  refresh_align(phase);
  sp_pulse_edges.delete();
  fork
    drive_slot_marked(waiting, 7, a_last);
    begin
      repeat (2) @(negedge bus.apb_clk);
      enable_pulse(cycles);
    end
  join

  // the window times out 128 cycles after it opened, and the slice is owed for 128 more
  while (edge_count < a_last + BEAT0_LATENCY + 2 * BEAT_WAIT + 20) @(negedge bus.clk);
  timed_out = sp_pulse_edges.size() > 0;
  check(sp_pulse_edges.size() <= 1, $sformatf("ENABLE pulse of %0d cycles: %0d setpoints from one window", cycles,
                                              sp_pulse_edges.size()));
  drive_slot(next);
  wait_clk(SETPOINT_LATENCY_MAX);
  wait_ns(STATUS_SETTLE_NS);
  apb_read(A_STATUS, status);
  apb_read(A_LINE_COUNT, count_new);
  copied = !timed_out;
  check(status[EV_TIMEOUT] == timed_out,
        $sformatf("ENABLE pulse of %0d cycles at phase %0d: setpoint of the waiting window %0d, BEAT_TIMEOUT %0d",
                  cycles, phase, timed_out, status[EV_TIMEOUT]));
  check(count_new == (copied ? 1 : count_old + 2),
        $sformatf("ENABLE pulse of %0d cycles at phase %0d: window %s, LINE_COUNT %0d after %0d", cycles, phase,
                  copied ? "forgotten" : "timed out", count_new, count_old));
  check(copied || cycles < 4, $sformatf("ENABLE pulse of %0d cycles at phase %0d was not taken", cycles, phase));
  taken[copied]++;
  if (trace) note($sformatf("ENABLE pulse of %0d cycles at phase %0d: taken %0d, LINE_COUNT %0d after %0d", cycles,
                            phase, copied, count_new, count_old));
  clear_status();
endtask

// Called as a reset port rises: a read whose setup phase ends at the 3rd apb_clk edge after the
// rise, the first one that can complete after an APB reset. It must complete without a wait state.
task read_third_edge(input logic [7:0] address, output logic [31:0] data);
  repeat (2) @(posedge bus.apb_clk);
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
  bus.apb_paddr = address;
  @(negedge bus.apb_clk);
  bus.apb_penable = 1'b1;
  #1;
  check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0,
        $sformatf("first read of 0x%02h after a reset: pready %b pslverr %b", address, bus.apb_pready,
                  bus.apb_pslverr));
  data = bus.apb_prdata;
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
endtask

// A core reset or an APB reset at a random cycle of a measured imaging run. LINE_COUNT or PEAK
// is read in the first cycle in which a transfer can complete after the reset, then both are
// read once the next snapshot has arrived and again after more lines.
task count_resets();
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
  for (int k = 0; k < 4; k++) count_reset_trial(k < 2, k[0] ? A_PEAK : A_LINE_COUNT);
endtask

task count_reset_trial(bit core, logic [7:0] address);
  string what;
  int offset = 200 + int'($urandom % 1500);
  logic [31:0] count_before;
  logic [31:0] peak_before;
  logic [31:0] first;
  logic [31:0] expected;
  if (core) what = "core reset";
  else what = "APB reset";
  if (address == A_PEAK) what = {what, ", first read of PEAK"};
  else what = {what, ", first read of LINE_COUNT"};

  // fills, then measured lines
  repeat (3 + $urandom % 2) drive_line(next_image());
  check_counters({what, ", before"});
  count_before = line_count_model;
  peak_before = last_peak_model;
  check(count_before != 0 && peak_before != 0, $sformatf("%s: bench: LINE_COUNT %0d and PEAK %0d before the reset",
                                                         what, count_before, $signed(peak_before)));

  fork
    drive_line(next_image());
    begin
      wait_clk(offset);
      if (core) begin
        @(negedge bus.clk);
        bus.rst_n = 1'b0;
        repeat (CORE_RESET_MIN + $urandom % 4) @(negedge bus.clk);
        bus.rst_n = 1'b1;
      end else begin
        apb_reset(APB_RESET_MIN + $urandom % 4);
      end
      read_third_edge(address, first);
      // after a core reset alone the snapshot in flight may already bring the core's zeros
      expected = core ? (address == A_PEAK ? peak_before : count_before) : 32'd0;
      check(first === expected || (core && first === 32'd0),
            $sformatf("%s %0d cycles into a line: 0x%08h, expected 0x%08h%s", what, offset, first, expected,
                      core ? " or 0" : ""));
    end
  join

  // the kept values once the next snapshot is in, then a new imaging run
  wait_ns(STATUS_SETTLE_NS);
  apb_expect(A_LINE_COUNT, core ? 32'd0 : count_before, {what, ", LINE_COUNT after the snapshot"});
  apb_expect(A_PEAK, core ? 32'd0 : peak_before, {what, ", PEAK after the snapshot"});
  check(line_count_model == (core ? 0 : count_before) && last_peak_model == (core ? 0 : peak_before),
        $sformatf("%s: bench model LINE_COUNT %0d and PEAK %0d", what, line_count_model, last_peak_model));
  if (!core) begin
    configure(1'b1, 1'b0, 64, 1000, 32768, 16384, 1000000);
    wait_config_settled();
    check_counters({what, ", after ENABLE"});
  end
  drive_line(next_image());
  check_counters({what, ", after a line"});
endtask

// peak hold

// PEAK after the last window, against the model and against the d of the last measured window
// in the bench's own log of runs
task check_peak(string what, int expected);
  wait_clk(SETPOINT_LATENCY_MAX);
  wait_ns(STATUS_SETTLE_NS);
  check(last_peak_model == expected, $sformatf("bench: %s: model PEAK %0d, expected %0d", what, last_peak_model,
                                               expected));
  apb_expect(A_PEAK, expected, {what, " PEAK"});
endtask

// d of the last measured window in the log, and the kind of the last window
function int last_measured_peak();
  for (int k = kind_log.size() - 1; k >= 0; k--) if (kind_log[k] == KIND_MEASURED) return peak_log[k];
  return 0;
endfunction

// the number of runs once every window that the model holds has issued its setpoint
task mark_runs(output int runs);
  int cycles = 0;
  while ((window_open || setpoint_expect.size() > 0) && cycles < 600) begin
    @(negedge bus.clk);
    cycles++;
  end
  runs = kind_log.size();
endtask

// waits until the bench has seen `count` runs in all
task wait_runs(int count);
  int cycles = 0;
  while (kind_log.size() < count && cycles < 600) begin
    @(negedge bus.clk);
    cycles++;
  end
endtask

// a measured window whose d differs from `previous`, with PEAK checked after it
task measured_window(string what, inout int previous);
  int runs;
  mark_runs(runs);
  drive_line(next_image());
  wait_runs(runs + 1);
  check_peak(what, last_measured_peak());
  check(kind_log.size() == runs + 1 && kind_log[runs] == KIND_MEASURED,
        $sformatf("bench: %s is not a measured window", what));
  check(peak_log[runs] != previous && peak_log[runs] != 0,
        $sformatf("bench: %s has d %0d, the same as the window before or 0", what, peak_log[runs]));
  previous = peak_log[runs];
endtask

// the window after run `runs` is a dropped or fill window of `kind` between measured windows:
// PEAK keeps the last d
task held_window(string what, int runs, int kind, logic [6:0] events, int held);
  wait_runs(runs + 1);
  check(kind_log.size() == runs + 1 && kind_log[runs] == kind,
        $sformatf("bench: %s gave %0d windows, the last of kind %0d", what, kind_log.size() - runs,
                  kind_log.size() > runs ? kind_log[kind_log.size() - 1] : -1));
  check((status_model & events) == events, $sformatf("bench: %s did not raise 0x%02h", what, events));
  check_peak(what, held);
endtask

task test_peak_hold();
  slot_t slot;
  int peak = 0;
  int runs;
  bring_up(32768, 16384);
  drive_line(next_image());
  drive_line(next_image());
  measured_window("first measured window", peak);

  // time-out: slice 6 starts beyond the wait, and is owed when its beats come
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 216);
  slot.start[6] = 200;
  mark_runs(runs);
  drive_slot(slot);
  held_window("time-out", runs, KIND_DROPPED, 7'b0000001, peak);
  clear_status();
  measured_window("measured window after the time-out", peak);

  // discarded delivery: slice 0 ends a second line 29 cycles after the first, before the other
  // slices, which start 40 cycles later, have delivered
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 60);
  for (int s = 1; s < NUM_SLICES; s++) slot.start[s] = 40;
  slot.count[0] = COLUMNS + 20;
  slot.last_also[0] = COLUMNS - 1;
  slot.last_at[0] = COLUMNS + 19;
  slot.gap_at[0] = COLUMNS;
  slot.gap_len[0] = MIN_BLANK + 1;
  mark_runs(runs);
  drive_slot(slot);
  held_window("discarded delivery", runs, KIND_DROPPED, 7'b0000010, peak);
  clear_status();

  // slice 0 fills twice after its short second line, so the other slices' measured lines
  // disagree with it
  mark_runs(runs);
  drive_line(next_image());
  held_window("first mismatch", runs, KIND_DROPPED, 7'b0001000, peak);
  mark_runs(runs);
  drive_line(next_image());
  held_window("second mismatch", runs, KIND_DROPPED, 7'b0001000, peak);
  clear_status();
  measured_window("measured window after the mismatches", peak);

  // line error: a short line in slice 3, then two more mismatches while it fills
  slot = line_slot(next_image(), COLUMNS, COLUMNS + 16);
  slot.start[3] = COLUMNS - 1500;
  slot.count[3] = 1500;
  slot.last_at[3] = 1499;
  mark_runs(runs);
  drive_slot(slot);
  held_window("line error", runs, KIND_DROPPED, 7'b0000100, peak);
  mark_runs(runs);
  drive_line(next_image());
  held_window("mismatch after the line error", runs, KIND_DROPPED, 7'b0001000, peak);
  mark_runs(runs);
  drive_line(next_image());
  held_window("second mismatch after the line error", runs, KIND_DROPPED, 7'b0001000, peak);
  clear_status();
  measured_window("measured window after the line error", peak);

  // disable in one line, enable in the next: the line after that and the next one fill
  fork
    drive_line(next_image());
    begin
      wait_clk(1000);
      apb_write(A_CTRL, 0);
    end
  join
  check_peak("line disabled in the collector", peak);
  fork
    drive_line(next_image());
    begin
      wait_clk(1000);
      apb_write(A_CTRL, 1);
    end
  join
  check_peak("line ignored by the slices", peak);
  mark_runs(runs);
  drive_line(next_image());
  held_window("first fill after enable", runs, KIND_FILL, 7'b0000000, peak);
  mark_runs(runs);
  drive_line(next_image());
  held_window("second fill after enable", runs, KIND_FILL, 7'b0000000, peak);
  measured_window("measured window after enable", peak);

  // three dark rows: the window of the third has no contrast and no peak
  drive_line(dark_image());
  drive_line(dark_image());
  mark_runs(runs);
  check_peak("windows with dark rows", last_measured_peak());
  check(last_peak_model != 0, "bench: PEAK is 0 before the window without a peak");
  drive_line(dark_image());
  mark_runs(runs);
  check_peak("window without a peak", 0);
  check(found_log[found_log.size() - 1] == 1'b0 && kind_log[kind_log.size() - 1] == KIND_MEASURED,
        "bench: the dark window is not a measured window without a peak");
  check_counters("end of the peak hold run");
endtask
