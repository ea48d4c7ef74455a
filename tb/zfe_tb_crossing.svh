// Both clock crossings against core resets alone

// one APB transfer of a burst
typedef struct {
  bit write;
  logic [7:0] address;
  logic [31:0] data;
} access_t;

// Transfers back to back, one every two apb_clk cycles, so that the setup phase of each ends at
// the edge after the one that completed the transfer before it. Returns each transfer's read data
// and pslverr.
task apb_burst(input access_t accesses [$], output logic [31:0] data [$], output bit refused [$]);
  data.delete();
  refused.delete();
  @(negedge bus.apb_clk);
  bus.apb_psel = 1'b1;
  foreach (accesses[k]) begin
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = accesses[k].write;
    bus.apb_paddr = accesses[k].address;
    bus.apb_pwdata = accesses[k].data;
    @(negedge bus.apb_clk);
    bus.apb_penable = 1'b1;
    #1;
    check(bus.apb_pready === 1'b1 && (bus.apb_pslverr === 1'b0 || bus.apb_pslverr === 1'b1),
          $sformatf("burst: %s 0x%02h not ready (pready %b pslverr %b)", accesses[k].write ? "write" : "read",
                    accesses[k].address, bus.apb_pready, bus.apb_pslverr));
    data.push_back(bus.apb_prdata);
    refused.push_back(bus.apb_pslverr === 1'b1);
    @(posedge bus.apb_clk);
    if (accesses[k].write && !refused[k]) register_written(accesses[k].address, accesses[k].data);
    @(negedge bus.apb_clk);
  end
  bus.apb_psel = 1'b0;
  bus.apb_penable = 1'b0;
  bus.apb_pwrite = 1'b0;
endtask

function access_t access(bit write, logic [7:0] address, logic [31:0] data = 0);
  access_t item;
  item.write = write;
  item.address = address;
  item.data = data;
  return item;
endfunction

// reset_pending

// Core resets stepped one clk cycle at a time over 72 cycles, more than the two configuration
// transfers (6 apb_clk cycles) of one request toggle and back. After each reset two load commands
// are written, and LOAD_CMD is read or LOAD_Z written back to back behind them. Edge 0 completes
// the LOAD_CMD write and the transfers behind it have their setup phases end at edges 1, 3, 5
// and 7. PENDING clears at edge 4, 5 or 6, so it reads 1 at edges 1 and 3, either at edge 5,
// and 0 at edge 7.
localparam int PENDING_TRIALS = 72;
localparam int PENDING_LEAD = 8;
localparam int PENDING_GAP = 30;

// An APB reset first puts the configuration transfers in a known phase, so that the sweep covers
// every clk cycle of two transfers even where an earlier core reset has moved them. rst_n then
// falls `offset` clk cycles after a fixed apb_clk edge and stays low for the minimum length.
task pending_reset(int offset);
  apb_reset();
  repeat (PENDING_LEAD) @(negedge bus.apb_clk);
  repeat (offset + 1) @(negedge bus.clk);
  bus.rst_n = 1'b0;
  repeat (CORE_RESET_MIN) @(negedge bus.clk);
  bus.rst_n = 1'b1;
endtask

task test_reset_pending();
  int failed_trials = 0;
  reset_all();
  for (int trial = 0; trial < PENDING_TRIALS; trial++) begin
    int errors_before = errors;
    pending_reset(trial);
    repeat (PENDING_GAP) @(negedge bus.apb_clk);
    pending_sequence(trial, 1'b0);
    pending_sequence(trial, 1'b1);
    if (errors != errors_before) begin
      if (failed_trials == 0) note($sformatf("reset pending: first failure after the reset at offset %0d", trial));
      failed_trials++;
    end
  end
  note($sformatf("reset pending: %0d of %0d core resets were followed by a failed load sequence", failed_trials,
                 PENDING_TRIALS));
  check_state_registers("after the reset pending trials");
endtask

// sequence A reads LOAD_CMD at edge 3, sequence B writes LOAD_Z there
task pending_sequence(int trial, bit write_at_3);
  string name = $sformatf("reset pending trial %0d %s", trial, write_at_3 ? "B" : "A");
  logic [31:0] load_z = 32'(100000 * (1 + write_at_3) + trial);
  logic [31:0] load_v = 32'(-(1000 * (1 + write_at_3) + trial));
  access_t accesses [$];
  logic [31:0] data [$];
  bit refused [$];
  logic [31:0] z_read;
  int tries = 0;

  apb_write(A_LOAD_Z, load_z);
  apb_write(A_LOAD_V, load_v);
  accesses.push_back(access(1'b1, A_LOAD_CMD, 32'h3));
  accesses.push_back(access(1'b0, A_LOAD_CMD));
  accesses.push_back(write_at_3 ? access(1'b1, A_LOAD_Z, ~load_z) : access(1'b0, A_LOAD_CMD));
  accesses.push_back(access(1'b0, A_LOAD_CMD));
  accesses.push_back(access(1'b0, A_LOAD_CMD));
  apb_burst(accesses, data, refused);
  if (trace) note($sformatf("%s: LOAD_CMD %0d, then %0d %0d/%0d %0d %0d", name, refused[0], data[1][0], data[2][0],
                            refused[2], data[3][0], data[4][0]));

  check(!refused[0], {name, ": LOAD_CMD write refused"});
  check(!refused[1] && data[1] === 32'd1, $sformatf("%s: LOAD_CMD read 0x%08h at edge 1, expected PENDING", name, data[1]));
  if (write_at_3)
    check(refused[2], $sformatf("%s: LOAD_Z write at edge 3 accepted while the load is pending", name));
  else
    check(!refused[2] && data[2] === 32'd1,
          $sformatf("%s: LOAD_CMD read 0x%08h at edge 3, expected PENDING", name, data[2]));
  check(!refused[3] && data[3][31:1] === '0, $sformatf("%s: LOAD_CMD read 0x%08h at edge 5", name, data[3]));
  check(!refused[4] && data[4] === 32'd0,
        $sformatf("%s: LOAD_CMD read 0x%08h at edge 7, expected PENDING clear", name, data[4]));

  // the load as the core applied it, through the status crossing; Z0 and V0 come in one snapshot
  if (load_pending) begin
    set_state(loaded(current_state()));
    load_pending = 1'b0;
  end
  do begin
    apb_read(A_Z0, z_read);
    tries++;
  end while (z_read !== filter_z[0] && tries < 8);
  check(z_read === filter_z[0], $sformatf("%s: Z0 0x%08h after the load of 0x%08h", name, z_read, filter_z[0]));
  apb_expect(A_V0, filter_v[0], {name, " V0"});
  if (write_at_3) apb_expect(A_LOAD_Z, reg_load_z, {name, " LOAD_Z after the refused write"});
endtask

// reset_copy

// Core resets stepped one clk cycle at a time over 72 cycles, more than the two status transfers
// of one request toggle and back, each after an APB reset that puts the transfers in a known
// phase. Z0 is loaded before each reset and read back to back from the fall of rst_n. It must
// hold the loaded value while the core is in reset and until the first snapshot after the reset
// is copied, and then read 0, the core's reset value. That snapshot is taken at the core's first
// edge out of reset at the earliest, and its request toggle then passes the APB side's two
// synchronizer flops, so the copy is at the 3rd apb_clk edge after that edge at the earliest and
// a read returns 0 from the 4th on. A 0 read sooner is a copy of a bundle clocked after the
// toggle that the APB side acted on.
localparam int COPY_TRIALS = 72;
localparam int COPY_LEAD = 12;
localparam int COPY_READS = 12;
localparam int COPY_EDGES = 3;

int copy_early = 0;
real copy_first_zero = 1.0e9;

task test_reset_copy();
  int failed_trials = 0;
  reset_all();
  copy_early = 0;
  copy_first_zero = 1.0e9;
  for (int trial = 0; trial < COPY_TRIALS; trial++) begin
    int errors_before = errors;
    reset_copy_trial(trial);
    if (errors != errors_before) begin
      if (failed_trials == 0) note($sformatf("reset copy: first failure after the reset at offset %0d", trial));
      failed_trials++;
    end
  end
  note($sformatf("reset copy: %0d of %0d core resets failed, %0d of them with 0 in Z0 sooner than a new snapshot can be copied; the earliest 0 read was %0.3f ns after the core's first edge out of reset",
                 failed_trials, COPY_TRIALS, copy_early, copy_first_zero));
  check_state_registers("after the reset copy trials");
endtask

task reset_copy_trial(int trial);
  logic [31:0] loaded_z = 32'(1000 + trial);
  logic [31:0] data;
  int tries = 0;
  int reads = 0;
  int zero_reads = 0;
  longint fall_edge;
  real release_time = -1.0;
  bit early = 1'b0;

  // the loaded position in Z0
  load_state(0, 1'b1, loaded_z, 1'b0, 0);
  wait_load_clear();
  do begin
    apb_read(A_Z0, data);
    tries++;
  end while (data !== loaded_z && tries < 8);
  check(data === loaded_z, $sformatf("reset copy trial %0d: Z0 0x%08h after the load of %0d", trial, data, loaded_z));

  // rst_n falls `trial` clk cycles after a fixed apb_clk edge behind the APB reset
  apb_reset();
  repeat (COPY_LEAD) @(negedge bus.apb_clk);
  repeat (trial + 1) @(negedge bus.clk);
  bus.rst_n = 1'b0;
  fall_edge = edge_count;
  fork
    begin
      repeat (CORE_RESET_MIN) @(negedge bus.clk);
      bus.rst_n = 1'b1;
    end

    // the time of the core's first edge out of reset
    begin
      real edge_time;
      do begin
        @(posedge bus.clk);
        edge_time = $realtime;
        @(negedge bus.clk);
      end while (reset_release_edge <= fall_edge);
      release_time = edge_time;
    end

    begin
      @(negedge bus.apb_clk);
      bus.apb_psel = 1'b1;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = A_Z0;
      while (reads < COPY_READS && zero_reads < 2) begin
        bit held;
        real setup_time;
        real apb_period;
        bus.apb_penable = 1'b0;
        @(posedge bus.apb_clk);
        setup_time = $realtime;
        held = (bus.rst_n !== 1'b1) || core_in_reset;
        @(negedge bus.apb_clk);
        apb_period = 2.0 * ($realtime - setup_time);
        bus.apb_penable = 1'b1;
        #1;
        check(bus.apb_pready === 1'b1 && bus.apb_pslverr === 1'b0, "reset copy: Z0 read not ready");
        reads++;
        if (bus.apb_prdata === 32'd0 && !held) begin
          zero_reads++;
          if (setup_time - release_time < copy_first_zero) copy_first_zero = setup_time - release_time;
          if (setup_time - release_time <= COPY_EDGES * apb_period) begin
            early = 1'b1;
            fail($sformatf("reset copy trial %0d: Z0 read 0 at the apb_clk edge %0.3f ns after the core's first edge out of reset, before a snapshot taken there can be copied",
                           trial, setup_time - release_time));
          end
        end else if (bus.apb_prdata !== loaded_z || zero_reads > 0) begin
          fail($sformatf("reset copy trial %0d: Z0 0x%08h in read %0d after rst_n fell%s; expected %0d until the first snapshot after the reset, then 0",
                         trial, bus.apb_prdata, reads, held ? ", while the core is in reset" : "", loaded_z));
        end
        @(negedge bus.apb_clk);
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    end
  join
  copy_early += early;
  check(zero_reads > 0, $sformatf("reset copy trial %0d: Z0 still 0x%08h %0d reads after rst_n fell", trial,
                                  bus.apb_prdata, reads));
endtask
