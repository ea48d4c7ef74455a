# Singaraja-ZFE

Singaraja-ZFE is the focus-tracking and z-stack fusion engine of the sequencing imager. It takes
three focal planes of a tilted line sensor, 16-bit pixels at one column per clock, and emits one
fused pixel per column with the index of the sharpest plane. From the contrast of each plane it
finds the focus peak of every line and runs a Kalman filter per flow-cell surface, which gives the
stage controller a new 32-bit z setpoint per line. It is built in ASAP7 at 1.1 GHz as eight
hardened slices (`zfe_slice`, 2,048 columns and six 256x128 SRAMs each) and a top (`zfe_top`) with
the reduction, peak, filter, APB3 registers and test clocking, with full scan in four staggered
shift phases.

![Routed top of run top_route_14: slices grey, the top's west and east regions yellow, its bands blue, core clock trees red and test clock trees blue](runs/zfe_top_overview.png)

The picture shows the routed top of run top_route_14 as `flow/overview.py` draws it from the final
database. The eight slices stand in a row with channels of about 10 um. The west region holds the
west archive register and the east region the shared logic. The north band carries the contrast
beats east, and the south band carries the configuration and reset broadcast and the clock
trunks, which start at the middle of the south edge and branch to every slice; risers in the
channels take the core clock up to the north band. One core trunk serves the top's registers and the slices' muxes. The top's cells are grey dots, with fill and
taps left out. The clock trees are drawn as routed, the core clocks (`clk`, `apb_clk`) in red and
the test clocks (`scan_clk` and the four shift phases) in blue, and the nets behind the clock
muxes, which carry both, in red. A net is drawn thick where it drives further tree cells or a
slice and light where it ends at registers.

## Targets against measured results

Timing figures of the placed runs are at SS (0.63 V, 100 C) with 5% derates, 3% setup
uncertainty and ideal clocks on placement parasitics, so those are estimates. Routed runs were
timed by sign-off with extracted parasitics at SS, TT and FF. The SRAM has only a typical view,
so every figure that rests on it is an estimate. Own scripts at 1.25 times the peak take their
currents at SS and count the drop against that corner's 0.63 V.

| target | specification | measured | run |
|---|---|---|---|
| slice: sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 28 checks | slice_route_8, full sign-off run with `--record` |
| slice: worst setup / hold over modes and corners | 0 / 0 | +5.9 ps (func SS) / +6.7 ps (FF) | slice_route_8, sign-off `slack` |
| slice: clock skew, port skew, clock slew (TT) | 100 ps, 45.45 ps, 60 ps | 47.9 ps, 32.1 ps, 54.9 ps | slice_route_8, sign-off `clocks` |
| slice: utilization | 54% | 53.78% | slice_route_8, `scripts/targets/utilization.tcl` |
| slice: die area (goal) | at most 21,250 um2 | 21,144 um2 | slice_route_8, sign-off `goals` |
| slice: static IR drop, sign-off (workload power) | 0.8% | 0.22% | slice_route_8, sign-off `ir` |
| slice: static IR drop at 1.25 x peak | 1% | func 0.586% / 0.572%, shift 0.087% / 0.089% (VDD / VSS) | slice_route_8, `scripts/targets/ir_drop.tcl` |
| top: sign-off | SIGNOFF PASS in every mode | `SIGNOFF PASS`, 29 checks (DRC, LVS, `slack`, `clocks`, `electrical`, IR, equivalence, gate-level runs and the rest) | top_route_14, full sign-off run with `--record` |
| top: worst setup over modes and corners | 0 | +10.6 ps (func SS), +169.8 ps (func TT), +214.9 ps (func FF); shift and capture +512.4 ps (SS) | top_route_14, sign-off `slack` |
| top: worst hold over modes and corners | 0 | func +9.3 / +7.8 / +3.1 ps (SS / TT / FF); shift and capture +8.7 / +7.8 / +3.1 ps | top_route_14, sign-off `slack` |
| top: static IR drop, sign-off (workload power, fed at the bumps) | 1.6% | 1.07% (7.49 mV, VSS; VDD 1.03%) at 383.9 mW | top_route_14, sign-off `ir` |
| top: static IR drop at 1.25 x peak | 2% | func 1.396% / 1.438%, shift 0.742% / 0.840% (VDD / VSS) | top_route_14, `scripts/targets/ir_drop.tcl` |
| flat timing across the hierarchy, worst setup / hold | 0 / 0 | setup +10.6 ps (func SS); hold +8.3 ps (func SS), -11.4 ps (func FF, 195 endpoints), +8.7 / -7.6 ps (shift and capture SS / FF, 15 endpoints) | top_route_14, `scripts/timing/flat.py timing` |
| clock skew through the hierarchy (`clk`) | 100 ps | 77.4 ps SS, 73.4 ps FF (reported apart: `cfg_enable`'s register, a designed early clock, 119.7 ps before the mean at SS, and the registers behind useful-skew delay cells) | top_route_14, `scripts/timing/flat.py skew` |
| clock skew per shift phase | 100 ps | 84.7, 49.2, 51.7, 58.3 ps (phases 0 to 3, SS); 78.2, 51.2, 54.3, 58.7 ps (FF) | top_route_14, `scripts/timing/flat.py skew` |
| top: clock latency, clock skew, clock slew (TT), port skew | 60 ps slew, 45.45 ps port skew | mean latency of the port registers 0.714 ns (SS), clock slew 45.8 ps, port skew 30.3 ps (SS; 22.5 ps TT, 20.0 ps FF; the east archive's registers, clocked earlier by the trim of their gate's feed, set it) | top_route_14, sign-off `clocks` |
| SLVT share of cells | at most 35% | 7.9% slice, 9.3% top | slice_route_8, top_route_14, `scripts/targets/vt_share.tcl` |
| hold buffers | under 8% of cell area | 4.30% slice, 7.90% top | slice_route_8, top_route_14, `scripts/targets/hold_area.tcl` |
| chain length, top against the slice phase-0 chains | within 5% | 615 to 616 against 618 to 619 flops (-0.5%) | `doc/scan_chains.txt` (slice_route_8, top_route_14; unchanged since top_route_3) |
| flops on one shift phase | at most about a third | 36.1% | `doc/scan_chains.txt` |
| scan shift simulation | every chain flushed, each phase's capture cycle | passes on the slice (5 chains, 3,093 flops) and on the top (47 chains, 29,055 flops) | slice_route_8 (release run 3), top_route_14, `scripts/scan/shift_sim.py` |
| setpoint latency | at most 64 cycles | 52 cycles | bench `test=workload` |
| fused pixels per line and slice | 2,048 | 2,048 | bench `test=workload` |
| setpoint interval | one per line, 2,200 cycles | 2,200 cycles | bench `test=workload` |
| slice outline, height to width | 1.5 | 174.96 / 116.208 = 1.506 | slice_route_8 |
| placed cells, eight slices and top | about 160,000 (about 128,000 after trial synthesis) | 149,952 (8 x 15,498 + 25,968, without taps and fill) | slice_route_8, top_route_14 |

Runs are listed in `runs/runs.csv`, and the ones that decided something have a record in
`runs/`.

## Status

Both levels are signed off: `signoff run` gives `SIGNOFF PASS` on the slice of run slice_route_8
and on the top of run top_route_14 (29 checks each in full runs with `--record`; the release run
below, at run top_route_12, passed the release bars on both levels). DRC, LVS, `slack` in every
mode at SS, TT and FF, `clocks`, `electrical`, IR drop, equivalence and the gate-level runs are
among them. Three targets that sign-off does not judge are still missed, each in
`signoff/pending` with its figure: the flat timing through the hierarchy, the slice's port
budgets and the phase share (see Open below). See `runs/top_route_13.rst` for runs top_route_13
and top_route_14, `runs/top_route_11.rst` for runs top_route_11 and top_route_12, and
`runs/top_route_7.rst` for runs top_route_7 to top_route_10.

Closed at this stage:
- the slice (run slice_route_8, five scan chains, M5 straps at 2.7 um per rail) passes every check
  of `signoff run signoff/zfe_slice.toml` and its own targets: utilization, SLVT share, hold
  buffers and static IR drop at 1.25 times the peak in func and shift;
- the top (run top_route_14) passes every check of `signoff run signoff/zfe_top.toml`: setup
  +10.6 ps and hold +3.1 ps over every mode and corner, on slice timing models that carry the
  clock slew the top delivers and, at TT and FF, the earliest clock-to-output arcs
  (specification, Slice timing views);
- the top's clocks: one core trunk serves the top's registers and the slices' muxes, so that a
  path between a slice and the top shares the trunk down to their split, and the APB's registers
  take phase 0 from the same trunk in test. The balance aims at the slices' insertion as their
  timing models see it, corrects for what routing changes against its estimate, and moves delay
  shared by all branches of a buffer ahead of it. On the extracted routed top, the hold ECO first
  trims the clock (delay buffers out ahead of the slices that routing made late, in func at their
  core inputs and in test at their phase inputs, delay buffers in at the top's earliest registers,
  and out on the feed of a gate whose registers capture from a slice) and mends the last setup
  misses by useful skew at a register's clock (specification, Core clock tree); the flat skew
  script then reads `clk` at 77.4 ps at SS (73.4 ps at FF) and every shift phase within 84.7 ps at
  SS (phase 0; 78.2 ps at FF) (limit 100 ps);
- top hold and electrical: hold cells are the platform's HB cells, put in after the tree (capped)
  and by the ECO on the extracted top (`flow/top_hold_eco.tcl`, timed at SS, TT and FF) at 7.90%
  of the cell area; a last stage swaps cells of the paths still short to another threshold flavor
  without moving a wire (`flow/top_trim_eco.tcl`, 9 swaps); the flow times the ports' test budgets too; nets across a
  slice's height and long local-tree nets are routed wide (three times the minimum width on M4 to
  M7, whose rules forbid even multiples);
- the power grids are derived from the current they carry (specification, Power and IR drop), the
  top is fed at its bumps in sign-off and in the own script, and the own script agrees with
  sign-off at equal powers and feed (record `runs/power_grid_1.rst`); both levels pass IR in
  sign-off and in the own script at 1.25 times the peak;
- scan: five chains per slice and seven at the top put every phase-0 chain within 0.5% of the
  others;
- the bench passes all ten runs on the RTL and covers 100% of its lines (746) and branches (275);
  the places where two requests can meet at the ports and registers are listed, each with its
  outcome and the run that checks it, under Requests that meet in the interface specification;
- the mutants of both levels are all caught: 30 of 30 and 20 of 20 at the top, and 30 of 30 and
  20 of 20 in the slice, where the slice testbench `tb/zfe_slice_tb.sv` catches one of them (see
  Mutants below).

Open, each with its figure (and in `signoff/pending`):
- flat timing through the hierarchy (run top_route_14): setup +10.6 ps and hold +8.3 / +8.7 ps at
  SS (func / shift and capture) pass; hold misses at FF by 11.4 ps in func (195 endpoints, 170 of
  them the east archive's data registers behind slice 7 and 24 beat delay registers) and by 7.6 ps
  in shift and capture (15), at the slices' edges, which sign-off passes on the slices' models.
  The models still read hold there about 15 ps better than flat timing, and the ECO's second pass,
  which adds 20 ps at a slice's edge, would need about 600 hold cells beyond the 8% budget, over
  70% of which scan-in pins take (record `runs/top_route_13.rst`). The flat session now counts
  the port budgets from the same reference as sign-off, the top's own registers; before, it took a
  register inside a slice some 25 ps away;
- the slice's port budgets, measured on the routed top, are up to 42 ps tight for `pix_*`,
  `scan_in` and `arc_*`, and new budgets wait for a slice run (specification, Timing budgets);
- phase 0 carries 36.1% of the flops, because the top's 4,311 chain flops join two slices there
  and every top unit holds the state its function needs (specification, Phase assignment).

The figures above come from the layouts of runs slice_route_8 and top_route_14, built by the flow
of this commit (the slice's layout flow is unchanged since commit bb4075e; its timing views changed
here). Run top_route_14 was built in a clone from run top_route_13's routed database; a build from
an empty `build/` has not been run on this commit.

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

Runs top_route_13 and top_route_14 came after release 1.1, and the targets table above gives the
figures of run top_route_14 (its own `signoff run --record`, `SIGNOFF PASS`). On the committed
`runs/signoff.csv`, `signoff run` without `--record` then gave `SIGNOFF PASS` with 30 checks on the
top (`record` among them; its last check, DRC, ended 3,108 s into the run at 8 jobs) and 29 on the
slice, on the same build. No `make signoff` from an empty `build/` and no `--release` run has been
made of this commit yet.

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
it. Commit 226ba27 is such a change: it gives each slice five scan chains and the top seven, for
the chain balance row of `signoff/pending`.

## Building and testing

Required tools, as installed on the build machine: OpenROAD-flow-scripts and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the sign-off
command, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage on RTL, mutants, model checks, the slice flow through global placement with its checks, the floorplan and scan check, `signoff run --early` on both levels |
| `make slice-place`, `make top-place` | each level through synthesis and the own placement stages |
| `make slice-final`, `make top-final` | each level through clock tree, routing, fill and GDS; the top through its trunks and local trees, balance, repair, routing, the hold ECO on the extracted top with its clock trim and useful skew (`flow/top_hold_eco.tcl`, `flow/clock_trim.tcl`, `flow/useful_skew.tcl`) and the threshold-flavor trim (`flow/top_trim_eco.tcl`) |
| `make slice-views`, `make top-views`, `make views` | LEF abstract and one Liberty model per corner of each level; `views` first takes both levels to GDS, which also writes each level's netlist, SPEF and the flow's SDC, and adds the constraints of each mode (see the integration notes for what each view is and which check covers it) |
| `make mode-sdcs` | each level's constraints of `func`, `shift` and `capture`, resolved on the routed layout |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own scripts (utilization, SLVT share, hold-buffer area, static IR drop at 1.25 times peak, flat timing and skew, chain description and check, shift simulations, four-state simulation); the last line counts passes and failures |
| `scripts/timing/port_budgets.tcl` | the top's side of each slice port class, measured on the routed top (usage in the file) |
| `LEVEL=zfe_top DB=build/zfe_top/macros.odb openroad -exit -no_init scripts/power/bump_sources.tcl` | writes the top's supply feed points at the bumps into its sign-off configuration, after a change of the top's grid or outline |
| `make pictures` | layout pictures of the run records under `runs/` |
| `openroad -python flow/overview.py build/zfe_top/final.odb runs/zfe_top_overview.png` | the overview picture at the top of this file |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every result and is rebuilt
from the committed files.
