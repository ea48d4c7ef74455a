# Singaraja-ZFE

Singaraja-ZFE is the focus-tracking and z-stack fusion engine of the sequencing imager. It takes
three focal planes of a tilted line sensor, 16-bit pixels at one column per clock, and emits one
fused pixel per column with the index of the sharpest plane. From the contrast of each plane it
finds the focus peak of every line and runs a Kalman filter per flow-cell surface, which gives the
stage controller a new 32-bit z setpoint per line. It is built in ASAP7 at 1.1 GHz as eight
hardened slices (`zfe_slice`, 2,048 columns and six 256x128 SRAMs each) and a top (`zfe_top`) with
the reduction, peak, filter, APB3 registers and test clocking, with full scan in four staggered
shift phases.

![Routed top of release run 17 (release 1.3, not signed off): slices grey, the top's west and east regions yellow, its bands blue, core clock trees red and test clock trees blue](runs/zfe_top_overview.png)

The picture shows the routed top of release run 17 (release 1.3, not signed off; see Status) as
`flow/overview.py` draws it from the final database. The eight slices stand in a row with channels of about 10 um. The west
region holds the west archive register and the east region the shared logic. The north band
carries the contrast beats east, and the south band carries the configuration and reset broadcast
and the clock trunks, which start at the middle of the south edge and branch to every slice;
risers in the channels take the core clock up to the north band, and a riser buffer at the
centre of the east region feeds its tap and clock gates. One core trunk serves the top's
registers and the slices' muxes. The top's cells are grey dots, with fill and taps left out. The
clock trees are drawn as routed, the core clocks (`clk`, `apb_clk`) in red and the test clocks
(`scan_clk` and the four shift phases) in blue, and the nets behind the clock muxes, which carry
both, in red. A net is drawn thick where it drives further tree cells or a slice and light where
it ends at registers.

## Targets against measured results

Timing figures of the placed runs are at SS (0.63 V, 100 C) with 5% derates, 3% setup
uncertainty and ideal clocks on placement parasitics, so those are estimates. Routed runs were
timed by sign-off with extracted parasitics at SS, TT and FF. The SRAM has only a typical view,
so every figure that rests on it is an estimate. Own scripts at 1.25 times the peak take their
currents at SS and count the drop against that corner's 0.63 V. The slice rows give release 1.2's
slice (run slice_route_10, built again from commit 414fb11 in release runs 5, 12, 15 and 17). The
top rows, the rows through the hierarchy and the chain rows give release run 17, one `make signoff`
of commit 842d92b from a clean checkout, the last finished layout of release 1.3 (record
`runs/release_17.rst`), which is not signed off (see Status). Release 1.2's top figures are in its
record, `runs/release_5.rst`.

| target | specification | measured | run |
|---|---|---|---|
| slice: sign-off | SIGNOFF PASS in every mode | `SIGNOFF PASS` (29 checks and `--release` in release_5, 28 checks in release_12, 29 checks in release_15 and release_17) | slice_route_10 (release_5, release_12, release_15, release_17), `signoff run` |
| slice: worst setup / hold over modes and corners | 0 / 0 | setup +5.5 ps (func SS), +117.4 ps (TT), +175.5 ps (FF), +140.2 ps in shift and capture (SS); hold +17.2 / +12.8 / +2.6 ps (SS / TT / FF) in every mode | slice_route_10, sign-off `slack` |
| slice: clock skew, port skew, clock slew (TT) | 100 ps, 45.45 ps, 60 ps | 56.1 ps, 38.7 ps (SS), 17.7 ps | slice_route_10, sign-off `clocks` |
| slice: utilization | 54% | 53.81% | slice_route_10, `scripts/targets/utilization.tcl` |
| slice: die area (goal) | at most 21,250 um2 | 21,144 um2 | slice_route_10, sign-off `goals` |
| slice: static IR drop, sign-off (workload power) | 0.8% | 0.28% (VDD; VSS 0.20%) at 47.09 mW | slice_route_10, sign-off `ir` |
| slice: static IR drop at 1.25 x peak | 1% | func 0.529% / 0.573%, shift 0.087% / 0.089% (VDD / VSS) | slice_route_10, `scripts/targets/ir_drop.tcl` |
| top: sign-off | SIGNOFF PASS in every mode | `SIGNOFF PASS`, 29 checks (not applicable: frozen, antenna, rebuilt, faults, and `record`, which wrote the figures for the current RTL) | release_17, `signoff run` |
| top: worst setup over modes and corners | 0 | +3.3 ps (func SS); +159.8 ps (func TT), +206.5 ps (func FF); shift and capture +500.3 ps (SS) | release_17, sign-off `slack` |
| top: worst hold over modes and corners | 0 | +4.8 / +10.0 / +3.1 ps (SS / TT / FF) in every mode | release_17, sign-off `slack` |
| top: static IR drop, sign-off (workload power, fed at the bumps) | 1.6% | 1.07% (7.50 mV, VSS; VDD 1.03%) at 385.2 mW | release_17, sign-off `ir` |
| top: static IR drop at 1.25 x peak | 2% | func 1.397% / 1.441%, shift 0.742% / 0.764% (VDD / VSS) | release_17, `scripts/targets/ir_drop.tcl` |
| flat timing across the hierarchy, worst setup / hold | 0 / 0 | missed: setup -20.4 ps (func SS, 27 paths, from the pixel inputs into the input registers of slices 3, 2 and 6); hold +2.6 ps (func FF); shift and capture setup +510.8 ps (SS), hold +2.6 ps (FF) | release_17, `scripts/timing/flat.py timing`, pending row `flat_timing` |
| clock skew through the hierarchy (`clk`) | 100 ps | missed: 138.0 ps SS, 132.8 ps FF, from `u_west_reset_delay.stage[0]` (642.4 ps SS) to `u_peak.numerator[22]` (780.4 ps); the east region's registers alone spread over 130.2 ps at SS and 106.1 ps at FF (reported apart: `cfg_enable`'s register and the registers behind useful-skew delay cells); `apb_clk` 82.2 ps SS, 53.9 ps FF | release_17, `scripts/timing/flat.py skew`, pending row `flat_skew` |
| clock skew per shift phase | 100 ps | 149.3, 57.2, 62.4, 66.1 ps (phases 0 to 3, SS); 141.6, 55.5, 61.9, 64.2 ps (FF); phase 0 missed | release_17, `scripts/timing/flat.py skew`, pending row `flat_skew` |
| top: clock latency, clock slew (TT), port skew | 60 ps slew, 45.45 ps port skew | mean latency of the port registers of `clk` 0.727 ns (SS), 0.557 ns (TT), 0.460 ns (FF); clock slew 50.2 ps (0 of 4,228 pins over); port skew of `clk` 16.3 ps (SS; 17.3 ps TT, 20.3 ps FF) | release_17, sign-off `clocks` |
| SLVT share of cells | at most 35% | 7.8% slice, 16.5% top | release_17, `scripts/targets/vt_share.tcl` |
| hold buffers | under 8% of cell area | 4.53% slice, 5.39% top | release_17, `scripts/targets/hold_area.tcl` |
| chain length, top against the slice phase-0 chains | within 5% | 603 to 604 against 618 to 619 flops (-2.5%), seven top chains | release_17, `scripts/scan/chain_check.py` |
| flops on one shift phase | at most about a third | missed: 35.9% on phase 0 (10,409 of 28,970), over the chain check's 34% (release_12: 37.5%, release 1.2: 36.1%) | release_17, `scripts/scan/chain_check.py`, pending row `phase_share` |
| scan shift simulation | every chain flushed, each phase's capture cycle | passes on the slice (5 chains, 3,093 flops) and on the top (47 chains, 28,966 flops) | release_17, `scripts/scan/shift_sim.py` |
| setpoint latency | at most 64 cycles | 52 cycles | bench `test=workload` |
| fused pixels per line and slice | 2,048 | 2,048 | bench `test=workload` |
| setpoint interval | one per line, 2,200 cycles | 2,200 cycles | bench `test=workload` |
| slice outline, height to width | 1.5 | 174.96 / 116.208 = 1.506 | slice_route_10 |
| placed cells, eight slices and top | about 160,000 (about 128,000 after trial synthesis) | 153,833 (8 x 15,596 + 29,065, as `scripts/targets/vt_share.tcl` counts them) | release_17 |

Runs are listed in `runs/runs.csv`, and the ones that decided something have a record in
`runs/`.

## Status

Release 1.3 is not signed off. In release run 17 both levels give `SIGNOFF PASS`, but three of the
project's own scripts fail: flat timing, flat clock skew and the phase share. The last release
signed off at both levels and by those scripts is release 1.2 (commit 414fb11).

Release run 17 (`runs/release_17.rst`) ran one `SIGNOFF_RECORD=1 make signoff` of commit 842d92b
from a clean checkout with an empty `build/`, at 8 threads, from 11:59 to 16:49 UTC. The top's
recorded figures (`runs/signoff.csv`) are those of that run. It ended with `signoff: 19 passed, 3
failed`, the three being own scripts. Its verdicts:

| level | `signoff run` | what fails |
|---|---|---|
| zfe_slice | `SIGNOFF PASS`, 29 checks | nothing |
| zfe_top | `SIGNOFF PASS`, 29 checks | nothing |

On the top, the worst setup is +3.3 ps (func SS) and the worst hold +3.1 ps (FF, every mode);
`clocks` (clock slew 50.2 ps at TT, limit 60 ps), `electrical`, LVS (no short, no open),
routing and DRC (no violation), `levels`, power and IR drop pass. Commit 8e9c369 (a register that
the clock trim raises keeps 25 ps of setup on its outgoing paths) mended release run 15's setup
miss, and commit 842d92b the hold miss into `u_reduce.sum[90]` that 8e9c369 left in a partial
rebuild (release run 16): the hold ECO had placed its launch-side hold cell one cell too far.

Own scripts that fail on that layout, each listed in `signoff/pending` with its figure and cause:

- flat timing across the hierarchy: setup -20.4 ps at func SS on 27 paths from the pixel inputs
  into the input registers of slices 3, 2 and 6; hold passes in every mode (+2.6 ps at FF);
- flat clock skew: `clk` 138.0 ps at SS and 132.8 ps at FF, phase 0 149.3 and 141.6 ps (limit
  100 ps), set by the top's own trees: its east region alone spreads over 130.2 ps at SS;
- the phase share: phase 0 carries 35.9% of the flops (10,409 of 28,970), under release 1.2's
  36.1% but over the chain check's limit of 34%, the project's reading of "about a third".

Two commits after 842d92b address the first two and have run in no layout, so the flow of the
current commit has not been laid out; release run 17's layout of commit 842d92b is the last
finished one.

- d8e1163: in the hold ECO's clock trim, a tree that routing left late gives up delay buffers of
  the balance, and a register may take six trim buffers. On a truncated hold ECO of release run
  16's routed top it took the spread of the top's core-clock registers after the clock trim from
  164.4 to 131.7 ps at SS and from 130.2 to 99.3 ps at FF (latest arrival at SS, earliest at FF).
  The `u_reduce.sum` registers stay some 50 ps after the top's mean, since the paths into them
  have 12.2 ps of setup.
- b0ed49b: the timing models' setup and hold constraints carry the derates that the level above
  does not apply. Release run 16's routed top, timed with such models of release 1.2's slice, read
  the pixel-input setup misses that flat timing reads (27 endpoints under 30 ps, worst +2.1 ps,
  against 4 and +25.1 ps with the models that the flow uses). The top's flow still takes the
  slice's models from release 1.2's build.

The chain-and-phase description `doc/scan_chains.txt` is that of release run 17's layout (seven
top chains, 47 scan port bits), unchanged from release run 15.

## Release 1.3

Release 1.3 changes the top only: LINE_COUNT counts from the core's last rise of CTRL.ENABLE and
PEAK keeps the last measured window's `d` (interface specification, Registers); a status snapshot
never mixes two runs, and a core reset alone changes no handshake toggle or held bundle that the
APB side may still be acting on (interface specification, Resets). Its collector adds the slices'
beats into plane sums as they arrive (design specification, Collector and reduction), and the top
has seven scan chains (47 scan port bits). It is not signed off (see Status).

## Release 1.2

Release 1.2 is commit 414fb11, the flow of run top_route_18; the commits after it change no input
of the layouts (records, documents and the recorded figures in `runs/signoff.csv`). `make signoff`
ran in a fresh clone of it with an empty `build/` from 18:18 to 20:59 UTC (2 h 40 min wall time,
record `runs/release_5.rst`), and the clone took the top's recorded figures (commit e55828d) before
its top's sign-off step. Then `signoff run --release` was run on each level in the same clone:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| zfe_slice | `SIGNOFF PASS`, 29 checks (the layout of run slice_route_10) | `SIGNOFF PASS`, 29 checks; mutants at the release bar with the one survivor explained under Mutants |
| zfe_top | `SIGNOFF PASS`, 30 checks (`record` among them) | `SIGNOFF PASS`, 30 checks, DRC (4,187 s at 4 jobs), LVS, the gate-level runs (20 of 20) and mutants (30 of 30, control 20 of 20) among them |

`make signoff` ended `signoff: 20 passed, 1 failed`: the chain check's phase share (phase 0 at 36.1%) is the one
miss, listed in `signoff/pending`. Both levels are signed off. The top's detailed routing is not
repeatable run to run: the release's top came out with setup +2.5 ps at SS where run top_route_18,
built from the same flow in a copy of release run 4's `build/`, had +10.7 ps; the targets table
gives the release's figures. Release run 4 (`runs/release_4.rst`), of commit 25a58d6 from an empty
`build/` on the new machine, had missed the flat clock skew by 2.1 ps, which run top_route_18
mended.

State at release 1.2 (release run 5):

Both levels are signed off, and every own script passes but the phase share. In release run 5
(release 1.2), `signoff run` gives `SIGNOFF PASS` on the slice (29 checks) and on the top (30
checks, `record` among them), and `signoff run --release` gives `SIGNOFF PASS` on both. DRC, LVS,
`slack` in every mode at SS, TT and FF, `clocks`, `electrical`, IR drop, equivalence, the
gate-level runs and mutants are among sign-off's checks. The flat timing and flat clock skew
through the hierarchy pass in every mode at SS and FF, and so do the own targets of utilization,
SLVT share, hold-cell area, static IR drop at 1.25 times the peak, the chain lengths and the shift
simulations. One target that sign-off does not judge is missed and stays in `signoff/pending`:
the phase share (Open below), on which the chain check fails.

Closed at this stage:
- the slice (run slice_route_10: the port budgets measured on the routed top, the contrast outputs
  held 60 ps past the slice's mean register arrival, tree leaves split where sinks stood far from
  their buffer) passes every check of `signoff run signoff/zfe_slice.toml` and its own targets
  (record `runs/slice_route_9.rst`);
- the top (release run 5) passes every check of `signoff run signoff/zfe_top.toml`: setup
  +2.5 ps and hold +3.4 ps over every mode and corner, on the slice timing models of run
  slice_route_10;
- flat timing through both netlists passes setup and hold in func, shift and capture at SS and FF
  (setup +2.5 ps, hold +2.6 ps); the top's scan chains keep the flops of one clock group
  together, which took the hold cells from 7.90% to 5.12% of the top's cell area and left room for
  the hold margin at the slices' edges (record `runs/top_route_15.rst`);
- the slice's port budgets are the ones measured on the routed top (specification, Timing
  budgets), and the slice was signed off on them;
- the top's clocks: one core trunk serves the top's registers and the slices' muxes; below the
  taps the local trees are balanced to the slices' insertion, sinks far from their tree buffer get
  a buffer of their own, and the trim ECO gives leaves that routing left late the faster flavor
  (record `runs/top_route_18.rst`); the flat skew script reads `clk` at 93.7 ps at SS (88.8 ps at
  FF) and every shift phase within 93.7 ps (limit 100 ps);
- top hold and electrical: hold cells are the platform's HB cells, put in after the tree (capped)
  and by the ECO on the extracted top (`flow/top_hold_eco.tcl`, timed at SS, TT and FF) at 5.12%
  of the cell area; the last stage swaps cells to another threshold flavor without moving a wire
  (`flow/top_trim_eco.tcl`: 5 swaps on late clock leaves, 8 on data paths); nets across a slice's
  height and long local-tree nets are routed wide (three times the minimum width on M4 to M7,
  whose rules forbid even multiples);
- the power grids are derived from the current they carry (specification, Power and IR drop), the
  top is fed at its bumps in sign-off and in the own script, and the own script agrees with
  sign-off at equal powers and feed (record `runs/power_grid_1.rst`); both levels pass IR in
  sign-off and in the own script at 1.25 times the peak;
- scan: five chains per slice and seven at the top put every phase-0 chain within 0.5% of the
  others;
- the bench passes on release 1.2's RTL (`signoff run` of the top in release run 5), and the
  places where two requests can meet at the ports and registers are listed, each with its
  outcome and the run that checks it, under Requests that meet in the interface specification;
- the mutants of both levels are all caught: 30 of 30 and 20 of 20 at the top, and 30 of 30 and
  20 of 20 in the slice, where the slice testbench `tb/zfe_slice_tb.sv` catches one of them (see
  Mutants below).

Open, with its figure (and in `signoff/pending`):
- phase 0 carries 36.1% of the flops (10,498 of 29,059), because the top's 4,311 chain flops join
  two slices there and every top unit holds the state its function needs (specification, Phase
  assignment). Phase 0's shift IR drop at 1.25 times the peak is 0.742% / 0.800% (VDD / VSS) at the top
  (limit 2%) and 0.087% / 0.089% in a slice (limit 1%), run release_5.

The figures of the targets table come from the layouts of release run 5, built from an empty `build/` by the
flow of commit 414fb11. Every later commit builds release 1.2's layouts by the
files of that commit (`make release-1.2`). See `runs/release_5.rst`, `runs/top_route_18.rst`, `runs/release_4.rst`,
`runs/top_route_15.rst` and `runs/slice_route_9.rst` for the runs of this stage.

## Release 1.1

Release 1.1 is the flow of run top_route_12 (commits from e3bd32c on; the layouts' inputs are the
same in commit ed26018 and later). Its build started from an empty `build/` in a fresh clone, which
`make` took from the RTL through both levels while the top's flow commits came in, and
`make signoff` then ran there at commit ed26018 (record `runs/release_3.rst`, which gives each
step and how the build was made). Then `signoff run --release` was run on each level:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| zfe_slice | `SIGNOFF PASS`, 29 checks (run slice_route_8) | `SIGNOFF PASS`, 29 checks; mutants at the release bar with the one survivor explained under Mutants |
| zfe_top | `SIGNOFF PASS`, 30 checks (run top_route_12) | `SIGNOFF PASS`, 30 checks, DRC, LVS, the gate-level runs (20 of 20) and mutants among them |

`make signoff` ended `signoff: 19 passed, 2 failed`. Not met in release 1.1, each in `signoff/pending`: the flat timing
through the hierarchy (hold at the slices' ports, figures above), the slice's port budgets and
the phase share (phase 0 at 36.1%). Both levels are signed off.

Runs top_route_13 and top_route_14 came after release 1.1; each had its own full `signoff run`
(`SIGNOFF PASS` on run top_route_14, record `runs/top_route_13.rst`), but no release run.

## Release 1.0

Release 1.0 is commit a7efe23, the flow of run top_route_6. `make signoff` ran on a fresh clone of
it with an empty `build/` in 2 h 36 min wall time (record `runs/release_2.rst`) and ended
`signoff: 18 passed, 3 failed`; its layouts equal those of runs slice_route_8 and top_route_6
figure for figure. Then `signoff run --release` was run on each level of the same checkout:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| zfe_slice | `SIGNOFF PASS`, 29 checks (run slice_route_8) | `SIGNOFF PASS`, 29 checks; mutants at the release bar with the one survivor explained under Mutants |
| zfe_top | `SIGNOFF OPEN`, 28 checks pass; `slack` and `electrical` on the pending list (run top_route_6) | `SIGNOFF FAIL`: at a release nothing may be open, so `slack` and `electrical` fail; 28 pass, DRC, LVS, the gate-level runs (20 of 20) and mutants among them |

Not signed off in release 1.0: the top's timing (setup -45.8 ps at func SS; hold -17.3 ps at func
FF and down to -45.2 ps in shift and capture) and slew (0.337 ns on four pins against 0.32 ns);
the own scripts' flat timing (setup -45.8 ps, hold down to -53.8 ps), flat skew (`clk` 108.5 ps
and shift phase 0 116.6 ps at SS, against 100 ps) and the chain balance and phase share (phase 0
at 36.1%). The slice is signed off. An earlier release run, of commit f6faee1, is recorded in
`runs/release_1.rst`.

The later runs top_route_7 to top_route_12 are not part of release 1.0; release 1.1 above takes the
flow of run top_route_12.

## Mutants

Each level draws 30 mutants over all modules and 20 in control logic. The table gives the share
caught before and after the three former survivors were answered with better tests. Nothing in
`rtl/` or in the draw was changed for them.

| level | draw | before | after |
|---|---|---|---|
| top | all | 29 of 30 | 30 of 30 |
| top | control | 19 of 20 | 20 of 20 |
| slice | all | 29 of 30 | 30 of 30 (29 by the top's bench alone) |
| slice | control | 20 of 20 | 20 of 20 |

Sign-off's `mutants` check passes on release 1.3's RTL at the top (release runs 10 and 11).

The deep carry of the filter's KZ product (bit 40 of `b & c` in the fifth level of the carry-save
tree, stuck at 0) needs a gain with several bits set and a negative residual. The generated cases
use gains with one or two bits set, so no run reached it. `test=filter` now ends with a directed
case at KZ = 0.4 (0x6666) and KV = 0.1, whose first two updates see residuals of -500 and -249 z
units. With KZ = 0x6666 every residual from -5,000 to -1 sets that carry, and losing it moves `z`
by 2^25.

The SRAM chip enable while `scan_en` is high (`ce & ~scan_en` with `~scan_en` stuck at 1) only
adds reads in shift, and those change nothing at the ports. The SRAM model now counts every cycle
in which `ce_in` or `we_in` is high while the bench holds all four scan enable groups in shift,
and `test=scan` fails on any such cycle.

The slice archive stage's data enable stuck at 1 loads `arc_in_data` in every cycle outside
reset. At the top's ports this mutant is equivalent. A stage downstream (the next slice or the
east register) loads its data only in a cycle after the upstream `arc_out_valid` was 1, and that
valid was 1 only if the upstream stage had `arc_in_valid` = 1 outside reset in the cycle before,
when both versions loaded the same word. So every word that moves on is the same, and only the
slice's own `arc_out_data` differs, while its `arc_out_valid` is 0. In shift the gate is held
open by `scan_en` in both versions. The slice testbench `tb/zfe_slice_tb.sv` drives one slice
with new archive data in every cycle, valid or not, and with short resets, and fails when
`arc_out_data` changes while `arc_out_valid` is 0. It is an extra bench of the slice's sign-off,
which counts for coverage and mutants but not at a release, so the release bar still sees 29 of
30 for the slice.

The RTL change of release 1.3 redrew the top's mutants (run in `build/signoff/mutants_top` at
commit d9a3a41: 29 of 30 caught over all modules and 20 of 20 in control logic, both above the
release bar).
The survivor holds `~owed[k]` at 1 in the collector's `duplicate` term (`rtl/zfe_top_collector.sv`,
line 65). That term only differs when a slice is owed while its delivery is taken, and this never
happens after reset. At a timeout `got` is cleared and `owed` takes `~got_next`, and while a slice
is owed `take` is blocked, so `got` stays 0 until `owed` clears. `make formal` proves the
invariant with SymbiYosys in prove mode, at the parameters that the top gives the collector and
with every input free after reset (`tests/formal/collector_owed.sv`). Induction closes after one
step in 1.5 s, so the mutant is equivalent and no test can kill it. `make formal-bad` shows that
the proof fails on a collector that takes a late start and keeps the slice owed, where a bounded
run finds the failure about 130 cycles after reset.

## Hand-off

`make views` builds every view from the checkout under `build/`, and no view is committed. The
integration notes (`doc/integration.rst`) list each view of both levels with its file, the step
that writes it and the check that covers it, and they give the test procedure beside the
chain-and-phase description (`doc/scan_chains.txt`). The SPEF comes from one extraction that
serves every corner, since the kit has one set of RC rules. Each level's constraints of `func`,
`shift` and `capture` are written by `make mode-sdcs` with the clock arrivals resolved, so they
can be read without the sign-off command's helper file. The SRAM has no layout and stays an empty
cell in the GDS.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review table is `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit 7e6fbbb, the last change to `rtl/` in the first full pass. A later
change to `rtl/` names in its commit message the report, review or failing test that calls for
it. The changes since then:

| commit | change | reason |
|---|---|---|
| 226ba27 | five scan chains per slice, seven at the top | chain balance (`signoff/pending`) |
| 885daf3 | LINE_COUNT counts from the last rise of ENABLE, PEAK keeps the last measured `d` | change of the interface specification (Registers) |
| d9a3a41 | LINE_COUNT's next value from the counter's own incrementer | setup at SS on LINE_COUNT |
| 6fa5a0e | LINE_COUNT in two 16-bit halves with a registered carry | setup at SS at `line_count[31]`; `make formal` proves the count unchanged |
| 337cbac | plane totals queued until their run issues; no snapshot mid-run; no held bundle clocked by a reset | failing tests `test=status_set` and `test=reset_hold` |
| 6e04f49 | the issued totals read 0 through one reset flag | setup at SS on the reset register's tree after the clock tree |
| 4af3584 | the reduce registers its adder tree's two outputs | setup at SS from the collector's heads to the tree (release run 9) |
| ae1bbab | the core side's handshake toggles and held events take the APB reset only | failing tests `test=reset_pending` and `test=reset_copy` |

Each commit message gives the report line or the test output. The queue's depth rests on windows
at least six cycles apart, which `make formal` proves on the collector
(`tests/formal/window_spacing.sv`).

## Building and testing

Required tools, as installed on the build machine: OpenROAD-flow-scripts and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the sign-off
command, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage on RTL, mutants, model checks, the slice flow through global placement with its checks, the floorplan and scan check, `signoff run --early` on both levels |
| `make slice-place`, `make top-place` | each level through synthesis and the own placement stages |
| `make release-1.2` | release 1.2's layouts under `build/release_1.2`, built by the files of its own commit (414fb11, taken by `git archive`): the slice to GDS with its views and mode constraints, and the top to GDS through its trunks and local trees, balance, repair, routing, the hold ECO (`flow/top_hold_eco.tcl`) and the threshold-flavor trim (`flow/top_trim_eco.tcl`) |
| `make release-1.2-slice`, `make slice-link` | release 1.2's slice alone, built as above; `slice-link` then makes `build/zfe_slice` that slice, which every later step reads: the slice has not changed since release 1.2 |
| `make top-final` | the top of release 1.3 from its RTL: synthesis, floorplan, placement with scan, trunks and local trees balanced to the slices, repair, routing, the hold ECO (`flow/top_hold_eco.tcl`), the threshold-flavor trim (`flow/top_trim_eco.tcl`) and the finish (`flow/top_finish.tcl`: wire ends by `flow/wire_ends.tcl`, fill, GDS) |
| `make formal`, `make formal-bad` | the proofs of the collector's owed marks and of LINE_COUNT's split counter with SymbiYosys, and the same proofs on broken copies, which must not pass |
| `make top-views`, `make views` | LEF abstract and one Liberty model per corner of the top; `views` also takes both levels to GDS, which writes each level's netlist, SPEF and the flow's SDC, and adds the constraints of each mode (see the integration notes for what each view is and which check covers it) |
| `make mode-sdcs` | the top's constraints of `func`, `shift` and `capture`, resolved on the routed layout (the slice's come with `release-1.2`) |
| `make signoff` | both levels from a clean checkout to GDS (release 1.2's slice, then the top), `signoff run` on each (the slice's beside the top's layout, the top's after the slice's, since its check `levels` reads the slice's verdict), the worst paths of each level (`scripts/timing/path_excerpts.py`), and the own scripts (utilization, SLVT share, hold-buffer area, static IR drop at 1.25 times peak, flat timing and skew, chain description and check, shift simulations, four-state simulation); the last line counts passes and failures |
| `scripts/timing/port_budgets.tcl` | the top's side of each slice port class, measured on the routed top (usage in the file) |
| `LEVEL=zfe_top DB=build/zfe_top/macros.odb openroad -exit -no_init scripts/power/bump_sources.tcl` | writes the top's supply feed points at the bumps into its sign-off configuration, after a change of the top's grid or outline |
| `make pictures` | layout pictures of the run records under `runs/` |
| `openroad -python flow/overview.py build/zfe_top/final.odb runs/zfe_top_overview.png` | the overview picture at the top of this file |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every result and is rebuilt
from the committed files.

Each release is built by `make signoff` in a clone of its commit with an empty `build/`. Releases
1.0 (a7efe23), 1.1 (ed26018) and 1.2 (414fb11) build both levels from the RTL through their own
flow. Release 1.3 builds release 1.2's slice from commit 414fb11 first, as
`make release-1.2-slice` does, and lays out the top from its own RTL; `git archive` needs the
clone's history, so a shallow clone does not build it.

The functional ECO of LINE_COUNT and PEAK on release 1.2's routed top (release runs 7 and 8, records
`runs/eco_route_1.rst` to `runs/eco_route_3.rst`) is no longer part of the build. Its scripts stay
in the tree (`flow/eco_*.tcl`, `scripts/eco/`, `tests/eco/route_bad.tcl`) and run by the Makefile
of commit 06ed5eb (`make top-final` there, and `make eco-route-bad`), on that commit's RTL.
`scripts/eco/frozen_except.py` now names each removed hold cell of release 1.2 by its name in the
patch's start database instead of the prefix `hold_eco_*`, which matched all 1,458 of release
run 5's hold cells; it has not run on a patch since that change.
