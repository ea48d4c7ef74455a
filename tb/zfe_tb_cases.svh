// Generated cases from tests/cases: stimulus and expected values of the reference model

localparam int CASE_PIXELS_MAX = 65536;
localparam int CASE_LINES_MAX = 64;

logic [383:0] case_pix [CASE_PIXELS_MAX];
logic [215:0] case_lines [CASE_LINES_MAX];
logic [55:0] case_cmds [256];
logic [143:0] case_fuse [CASE_PIXELS_MAX];
logic [135:0] case_slice [CASE_LINES_MAX * NUM_SLICES];
logic [351:0] case_runs [CASE_LINES_MAX];
logic [31:0] case_count [6];
bit case_active = 1'b0;
string case_name;
int case_setpoint_base = 0;
int case_fused_count [NUM_SLICES][CASE_LINES_MAX];
logic [6:0] case_events = '0;

function logic [15:0] case_pixel(int line, int s, int p, int i);
  int offset = int'(case_lines[line][215:192]);
  return case_pix[offset + i][128*p + 16*s +: 16];
endfunction

function logic [135:0] case_slice_word(int line, int s);
  return case_slice[line * NUM_SLICES + s];
endfunction

// fused output of a slice against the generated file
function void case_fused(int s, int line, logic [15:0] pixel, logic [1:0] plane);
  logic [135:0] word;
  int j;
  int offset;
  if (!case_active || line < 0 || line >= int'(case_count[0])) return;
  word = case_slice_word(line, s);
  j = case_fused_count[s][line];
  case_fused_count[s][line]++;
  if (j >= int'(word[131:120])) begin
    fail($sformatf("case %s slice %0d line %0d: fused pixel %0d beyond the file's %0d", case_name, s, line, j,
                   word[131:120]));
    return;
  end
  offset = int'(word[119:96]) + j;
  if (pixel !== case_fuse[offset][16*s +: 16] || plane !== case_fuse[offset][128 + 2*s +: 2])
    fail($sformatf("case %s slice %0d line %0d column %0d: fused 0x%04h plane %0d, file 0x%04h plane %0d",
                   case_name, s, line, j, pixel, plane, case_fuse[offset][16*s +: 16],
                   case_fuse[offset][128 + 2*s +: 2]));
endfunction

// setpoint against the generated run record
function void case_setpoint(int index, logic [31:0] value, bit surface, bit updated);
  logic [351:0] run;
  if (!case_active) return;
  if (index >= int'(case_count[4])) begin
    fail($sformatf("case %s: setpoint %0d beyond the file's %0d runs", case_name, index, case_count[4]));
    return;
  end
  run = case_runs[index];
  check(value === run[267:236] && surface === run[297],
        $sformatf("case %s run %0d (line %0d): sp_z %0d surface %0d, file %0d surface %0d", case_name, index,
                  run[351:336], $signed(value), surface, $signed(run[267:236]), run[297]));
  check(updated === run[296], $sformatf("case %s run %0d: bench model update %0d, file %0d", case_name, index,
                                        updated, run[296]));
  case_events |= run[294:288];
endfunction

task load_case(string name);
  string base = {"tests/cases/", name};
  case_name = name;
  for (int k = 0; k < 6; k++) case_count[k] = 0;
  $readmemh({base, ".count.hex"}, case_count);
  if (case_count[0] == 0 || case_count[0] > CASE_LINES_MAX || case_count[1] > CASE_PIXELS_MAX ||
      case_count[3] > CASE_PIXELS_MAX || case_count[2] > 256) begin
    fail($sformatf("case %s: missing or oversized files (%0d lines, %0d pixel words)", name, case_count[0],
                   case_count[1]));
    return;
  end
  $readmemh({base, ".lines.hex"}, case_lines, 0, case_count[0] - 1);
  $readmemh({base, ".pix.hex"}, case_pix, 0, case_count[1] - 1);
  if (case_count[2] > 0) $readmemh({base, ".cmd.hex"}, case_cmds, 0, case_count[2] - 1);
  $readmemh({base, ".fuse.hex"}, case_fuse, 0, case_count[3] - 1);
  $readmemh({base, ".slice.hex"}, case_slice, 0, case_count[0] * NUM_SLICES - 1);
  $readmemh({base, ".runs.hex"}, case_runs, 0, case_count[4] - 1);
  if (case_count[5] != LINE_PERIOD) fail($sformatf("case %s: line period %0d", name, case_count[5]));
endtask

function slot_t case_slot(int line);
  slot_t slot;
  image_t image;
  image.kind = IMAGE_CASE;
  image.line = line;
  for (int s = 0; s < NUM_SLICES; s++) begin
    slot.start[s] = int'(case_lines[line][24*s + 12 +: 12]);
    slot.count[s] = int'(case_lines[line][24*s +: 12]);
    slot.last_at[s] = slot.count[s] - 1;
    slot.last_also[s] = -1;
    slot.gap_at[s] = 1 << 30;
    slot.gap_len[s] = 0;
    slot.image[s] = image;
  end
  slot.length = LINE_PERIOD;
  return slot;
endfunction

// register read-back after a run, from the run record
task case_readback(int index);
  logic [351:0] run = case_runs[index];
  string what = $sformatf("case %s run %0d", case_name, index);
  logic [31:0] peak = {{12{run[287]}}, run[287:268]};
  logic [31:0] count = count_restarted ? 32'd0 : run[335:304];
  check(line_count_model === count, $sformatf("%s: bench model LINE_COUNT %0d, expected %0d (file %0d)", what,
                                              line_count_model, count, run[335:304]));
  check(last_peak_model === int'($signed(run[287:268])), $sformatf("%s: bench model PEAK %0d, file %0d", what,
                                                                   last_peak_model, $signed(run[287:268])));
  apb_expect(A_LINE_COUNT, count, {what, " LINE_COUNT"});
  apb_expect(A_SETPOINT, run[267:236], {what, " SETPOINT"});
  apb_expect(A_PEAK, peak, {what, " PEAK"});
  apb_expect(A_TOTAL0_LO, run[31:0], {what, " TOTAL0_LO"});
  apb_expect(A_TOTAL0_HI, {31'd0, run[32]}, {what, " TOTAL0_HI"});
  apb_expect(A_TOTAL1_LO, run[67:36], {what, " TOTAL1_LO"});
  apb_expect(A_TOTAL1_HI, {31'd0, run[68]}, {what, " TOTAL1_HI"});
  apb_expect(A_TOTAL2_LO, run[103:72], {what, " TOTAL2_LO"});
  apb_expect(A_TOTAL2_HI, {31'd0, run[104]}, {what, " TOTAL2_HI"});
  apb_expect(A_Z0, run[235:204], {what, " Z0"});
  apb_expect(A_V0, run[203:172], {what, " V0"});
  apb_expect(A_Z1, run[171:140], {what, " Z1"});
  apb_expect(A_V1, run[139:108], {what, " V1"});
  apb_expect(A_STATUS, {25'd0, case_events}, {what, " STATUS"});
endtask

// APB side of one line period: read back the previous run, then this line's writes
task case_apb(int line, bit readback, ref int command);
  int runs_before = 0;
  for (int n = 0; n < int'(case_count[4]); n++)
    if (int'(case_runs[n][351:336]) < line) runs_before = n + 1;
  if (readback && runs_before > 0) begin
    int cycles = 0;
    while (setpoints_seen - case_setpoint_base < runs_before && cycles < 400) begin
      @(negedge bus.clk);
      cycles++;
    end
    wait_ns(STATUS_SETTLE_NS);
    case_readback(runs_before - 1);
  end
  while (command < int'(case_count[2]) && int'(case_cmds[command][55:40]) == line) begin
    // software waits for PENDING to clear before touching the load registers again
    if (load_pending && case_cmds[command][39:32] inside {A_LOAD_Z, A_LOAD_V, A_LOAD_CMD}) wait_load_clear();
    apb_write(case_cmds[command][39:32], case_cmds[command][31:0]);
    command++;
  end
endtask

task run_case(string name, bit readback);
  int command = 0;
  load_case(name);
  if (case_count[0] == 0) return;
  note($sformatf("case %s: %0d lines", name, case_count[0]));
  reset_all();
  for (int s = 0; s < NUM_SLICES; s++) begin
    slice_line[s] = 0;
    for (int k = 0; k < CASE_LINES_MAX; k++) case_fused_count[s][k] = 0;
  end
  case_setpoint_base = setpoints_seen;
  case_events = '0;
  case_active = 1'b1;
  for (int line = 0; line < int'(case_count[0]); line++) begin
    fork
      drive_slot(case_slot(line));
      case_apb(line, readback, command);
    join
  end
  wait_clk(SETPOINT_LATENCY_MAX + 8);
  check(setpoints_seen - case_setpoint_base == int'(case_count[4]),
        $sformatf("case %s: %0d setpoints, file has %0d runs", name, setpoints_seen - case_setpoint_base,
                  case_count[4]));
  if (readback && case_count[4] > 0) begin
    wait_ns(STATUS_SETTLE_NS);
    case_readback(int'(case_count[4]) - 1);
  end
  for (int line = 0; line < int'(case_count[0]); line++)
    for (int s = 0; s < NUM_SLICES; s++)
      check(case_fused_count[s][line] == int'(case_slice_word(line, s)[131:120]),
            $sformatf("case %s slice %0d line %0d: %0d fused pixels, file %0d", name, s, line,
                      case_fused_count[s][line], case_slice_word(line, s)[131:120]));
  case_active = 1'b0;
endtask
