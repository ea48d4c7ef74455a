// Read-only registers against status snapshots: line ends and core resets

// read-only registers that one snapshot brings, LINE_COUNT aside
localparam int SNAPSHOT_FIELDS = 9;

logic [7:0] snapshot_addresses [SNAPSHOT_FIELDS] = '{A_TOTAL0_LO, A_TOTAL1_LO, A_TOTAL2_LO, A_PEAK, A_Z0, A_V0,
                                                     A_Z1, A_V1, A_SETPOINT};

typedef struct {
  logic [31:0] value [SNAPSHOT_FIELDS];
} snapshot_t;

function snapshot_t snapshot_now();
  snapshot_t snapshot;
  snapshot.value[0] = last_totals_model[0][31:0];
  snapshot.value[1] = last_totals_model[1][31:0];
  snapshot.value[2] = last_totals_model[2][31:0];
  snapshot.value[3] = 32'(last_peak_model);
  snapshot.value[4] = filter_z[0];
  snapshot.value[5] = filter_v[0];
  snapshot.value[6] = filter_z[1];
  snapshot.value[7] = filter_v[1];
  snapshot.value[8] = last_setpoint_model;
  return snapshot;
endfunction

function int snapshot_field(logic [7:0] address);
  foreach (snapshot_addresses[k]) if (snapshot_addresses[k] == address) return k;
  return -1;
endfunction

function string register_name(logic [7:0] address);
  case (address)
    A_LINE_COUNT: return "LINE_COUNT";
    A_TOTAL0_LO: return "TOTAL0_LO";
    A_TOTAL1_LO: return "TOTAL1_LO";
    A_TOTAL2_LO: return "TOTAL2_LO";
    A_PEAK: return "PEAK";
    A_Z0: return "Z0";
    A_V0: return "V0";
    A_Z1: return "Z1";
    A_V1: return "V1";
    A_SETPOINT: return "SETPOINT";
    default: return $sformatf("0x%02h", address);
  endcase
endfunction

// Reads in consecutive transfers, one every two apb_clk cycles. Returns each read's data and
// the clk edge count at the apb_clk edge that ended its setup phase.
task apb_read_burst(input logic [7:0] addresses [$], output logic [31:0] data [$],
                    output longint setup_edges [$]);
  data.delete();
  setup_edges.delete();
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  bus.apb_pwrite = 1'b0;
  foreach (addresses[k]) begin
    bus.apb_penable = 1'b0;
    bus.apb_paddr = addresses[k];
    @(posedge bus.apb_clk);
    setup_edges.push_back(edge_count);
    @(negedge bus.apb_clk);
    bus.apb_penable = 1'b1;
    #1;
    check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0,
          $sformatf("read burst: %s not ready", register_name(addresses[k])));
    data.push_back(bus.apb_prdata);
    @(negedge bus.apb_clk);
  end
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
endtask

// status_set

// Software that needs a consistent set reads LINE_COUNT before and after the other registers.
// After each line a burst of back-to-back reads puts one other register between every two
// LINE_COUNT reads, so each of those reads is the middle of a LINE_COUNT, register,
// LINE_COUNT triple, and they fall on every fourth apb_clk edge.
localparam int SET_LEAD_LINES = 3;
localparam int SET_LINES = 24;
localparam int SET_MIDDLES = 3;
localparam int APB_EDGES = 11;

snapshot_t run_snapshots [int];
longint run_edges [int];
int set_checked [SNAPSHOT_FIELDS];
int set_exposed [SNAPSHOT_FIELDS];

// each run's registers as the model has them once its setpoint is out, by LINE_COUNT
task record_runs(ref bit done);
  int seen = setpoints_seen;
  run_snapshots.delete();
  run_edges.delete();
  run_snapshots[int'(line_count_model)] = snapshot_now();
  run_edges[int'(line_count_model)] = edge_count;
  while (!done) begin
    @(negedge bus.clk);
    if (setpoints_seen != seen) begin
      seen = setpoints_seen;
      run_snapshots[int'(line_count_model)] = snapshot_now();
      run_edges[int'(line_count_model)] = edge_count;
    end
  end
endtask

task test_status_set();
  longint last_edges [$];
  bit done = 1'b0;
  int exposed = 0;
  string counts = "";
  bring_up(32768, 16384);
  foreach (set_checked[k]) begin
    set_checked[k] = 0;
    set_exposed[k] = 0;
  end

  // two fill lines and a measured one, then lines that each end with a burst
  fork
    record_runs(done);
    begin
      for (int k = 0; k < SET_LEAD_LINES + SET_LINES; k++) begin
        slot_t slot = line_slot(next_image(), COLUMNS, LINE_PERIOD - 1);
        if (k >= SET_LEAD_LINES) last_edges.push_back(slot_pixel_edge(COLUMNS - 1));
        drive_slot(slot);
      end
    end
    begin
      for (int k = 0; k < SET_LINES; k++) begin
        longint last_edge;
        wait (last_edges.size() > 0);
        last_edge = last_edges.pop_front();
        set_burst(k, last_edge);
      end
      done = 1'b1;
    end
  join
  foreach (set_checked[k]) begin
    if (set_checked[k] > 0)
      counts = {counts, $sformatf(" %s %0d/%0d", register_name(snapshot_addresses[k]), set_checked[k], set_exposed[k])};
    exposed += set_exposed[k];
  end
  note({"status set: triples with equal LINE_COUNT reads, and those read after the next setpoint:", counts});
  check(exposed > 0, "status set: no triple was read between the next setpoint and its snapshot");
  check_counters("after the status set reads");
endtask

// The burst starts two apb_clk cycles before the line's last pixel, plus `phase` cycles. The
// first twelve lines put the second middle read at about 90 cycles after the last pixel, where
// totals, PEAK and the filter state of the new run can reach the registers just ahead of its
// LINE_COUNT. The next twelve step the phase back by one cycle every four lines, so that the
// middle reads cover every apb_clk edge from about 12 to 140 cycles after the last pixel.
task set_burst(int line, longint last_edge);
  logic [7:0] key_registers [4] = '{A_TOTAL0_LO, A_PEAK, A_TOTAL0_LO, A_Z0};
  logic [7:0] other_registers [4] = '{A_SETPOINT, A_V0, A_TOTAL1_LO, A_TOTAL2_LO};
  logic [7:0] addresses [$];
  logic [31:0] data [$];
  longint setup_edges [$];
  int phase = (line < 12) ? 3 : 2 - (line - 12) / 4;
  longint start = last_edge + APB_EDGES * (phase - 2);
  for (int m = 0; m < SET_MIDDLES; m++) begin
    addresses.push_back(A_LINE_COUNT);
    addresses.push_back(m == 1 ? key_registers[line % 4] : other_registers[(line + m) % 4]);
  end
  addresses.push_back(A_LINE_COUNT);
  while (edge_count < start) @(negedge bus.clk);
  apb_read_burst(addresses, data, setup_edges);

  for (int m = 1; m < addresses.size(); m += 2) begin
    int count_before = int'(data[m - 1]);
    int count_after = int'(data[m + 1]);
    int field = snapshot_field(addresses[m]);
    int offset = int'(setup_edges[m] - last_edge);
    logic [31:0] expected;
    if (trace) note($sformatf("status set line %0d: LINE_COUNT %0d, %s 0x%08h, LINE_COUNT %0d, %0d cycles after the last pixel",
                              line, count_before, register_name(addresses[m]), data[m], count_after, offset));
    check(count_after >= count_before && run_snapshots.exists(count_before) && run_snapshots.exists(count_after),
          $sformatf("status set: LINE_COUNT read %0d then %0d, no run gave it", count_before, count_after));
    if (count_before != count_after || !run_snapshots.exists(count_before)) continue;
    expected = run_snapshots[count_before].value[field];
    set_checked[field]++;

    // the next run had issued its setpoint and changed this register before the read
    if (run_edges.exists(count_before + 1) && run_edges[count_before + 1] < setup_edges[m] &&
        run_snapshots[count_before + 1].value[field] !== expected)
      set_exposed[field]++;
    if (data[m] !== expected)
      fail($sformatf("LINE_COUNT %0d before and after, %s 0x%08h read %0d cycles after the last pixel; run %0d left 0x%08h%s",
                     count_before, register_name(addresses[m]), data[m], offset, count_before, expected,
                     run_snapshots.exists(count_before + 1) && data[m] === run_snapshots[count_before + 1].value[field] ?
                       $sformatf(", the value of run %0d", count_before + 1) : ""));
  end
endtask

// reset_hold

// A core reset alone keeps the read-only registers until the core's first snapshot after it.
// Z0 is loaded with a new value before each reset and read back to back while rst_n is low and
// the core is in reset. Both crossings restart when the core leaves reset, so each reset falls
// a fixed time after the end of the one before plus one clk cycle per trial. Over the 90 trials
// the fall moves across eight apb_clk cycles, and so across every phase of a status transfer.
localparam int HOLD_TRIALS = 90;
localparam int HOLD_RESET_CYCLES = 60;
localparam int HOLD_SPACING = 400;

// a load completed within the configuration refresh bound after a core reset may be cancelled
localparam int HOLD_LOAD_GAP = 8;

int hold_reads = 0;
int hold_lost = 0;

task test_reset_hold();
  reset_all();
  hold_reads = 0;
  hold_lost = 0;
  for (int trial = 0; trial < HOLD_TRIALS; trial++) reset_hold_trial(trial);
  note($sformatf("reset hold: %0d reads of Z0 in %0d core resets, %0d resets lost the loaded value", hold_reads,
                 HOLD_TRIALS, hold_lost));
  check_state_registers("after the reset hold trials");
endtask

task reset_hold_trial(int trial);
  logic [31:0] loaded_z = 32'(1000 + trial);
  logic [31:0] data;
  int tries = 0;
  bit held = 1'b1;
  bit lost = 1'b0;
  longint fall_edge;

  // the loaded position in Z0
  repeat (HOLD_LOAD_GAP) @(negedge bus.apb_clk);
  load_state(0, 1'b1, loaded_z, 1'b0, 0);
  wait_load_clear();
  do begin
    apb_read(A_Z0, data);
    tries++;
  end while (data !== loaded_z && tries < 8);
  check(data === loaded_z, $sformatf("reset hold trial %0d: Z0 0x%08h after the load of %0d", trial, data, loaded_z));

  // rst_n falls HOLD_SPACING + `trial` clk cycles after the last reset ended
  check(edge_count < reset_release_edge + HOLD_SPACING,
        $sformatf("bench sequencing: reset hold trial %0d took %0d cycles to load Z0", trial,
                  edge_count - reset_release_edge));
  while (edge_count < reset_release_edge + HOLD_SPACING + trial) @(negedge bus.clk);
  bus.rst_n = 1'b0;
  fall_edge = edge_count;
  fork
    begin
      wait_clk(HOLD_RESET_CYCLES);
      bus.rst_n = 1'b1;
    end
    begin
      @(negedge bus.apb_clk);
      bus.apb_psel = 1'b1;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = A_Z0;
      while (held) begin
        bus.apb_penable = 1'b0;
        @(posedge bus.apb_clk);
        held = (bus.rst_n !== 1'b1) || core_in_reset;
        @(negedge bus.apb_clk);
        bus.apb_penable = 1'b1;
        #1;
        check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "reset hold: Z0 read not ready");
        if (held) begin
          hold_reads++;
          if (bus.apb_prdata !== loaded_z && !lost)
            fail($sformatf("reset hold trial %0d: Z0 0x%08h %0d cycles after rst_n fell, while the core is in reset; expected %0d until its first snapshot after the reset",
                           trial, bus.apb_prdata, edge_count - fall_edge, loaded_z));
          lost |= (bus.apb_prdata !== loaded_z);
        end
        @(negedge bus.apb_clk);
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    end
  join
  hold_lost += lost;
  if (trace) note($sformatf("reset hold trial %0d: loaded value %s", trial, lost ? "lost" : "kept"));
endtask
