# Singaraja-ZFE

Singaraja-ZFE is the focus-tracking and z-stack fusion engine of the sequencing imager. It takes
three focal planes of a tilted line sensor, 16-bit pixels at one column per clock, and emits one
fused pixel per column with the index of the sharpest plane. From the contrast of each plane it
finds the focus peak of every line and runs a Kalman filter per flow-cell surface, which gives the
stage controller a new 32-bit z setpoint per line. It is built in ASAP7 at 1.1 GHz as eight
hardened slices (`zfe_slice`, 2,048 columns and six 256x128 SRAMs each) and a top (`zfe_top`) with
the reduction, peak, filter, APB3 registers and test clocking, with full scan in four staggered
shift phases.

![Routed top of run top_route_1: slices grey, the top's west and east regions yellow, its bands blue, core clock trees red and test clock trees blue](runs/zfe_top_overview.png)

The picture shows the routed top of run top_route_1 as `flow/overview.py` draws it from the final
database. The eight slices stand in a row with channels of about 10 um. The west region holds
the west archive register and the east region the shared logic. The north band carries the
contrast beats east, and the south band carries the configuration and reset broadcast and the
clock trunks, whose branches rise through the channels to the north band. The top's cells are grey
dots, with fill and taps left out. The clock trees are drawn as routed, the core clocks (`clk`,
`apb_clk`) in red and the test clocks (`scan_clk` and the four shift phases) in blue, and the
nets behind the clock muxes, which carry both, in red. A net is
drawn thick where it drives further tree cells or a slice and light where it ends at registers.

## Targets against measured results

Timing figures of the placed runs are at SS (0.63 V, 100 C) with 5% derates, 3% setup
uncertainty and ideal clocks on placement parasitics, so those are estimates. Routed runs were
timed by sign-off with extracted parasitics at SS, TT and FF. The SRAM has only a typical view,
so every figure that rests on it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| slice: sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 28 checks | slice_route_6, full sign-off run |
| slice: worst setup / hold over modes and corners | 0 / 0 | +26.3 ps (func SS) / +4.9 ps (FF) | slice_route_6, sign-off `slack` |
| slice: clock skew, port skew, clock slew (TT) | 100 ps, 45.45 ps, 60 ps | 55.7 ps, 24.4 ps (SS), 17.7 ps | slice_route_6, sign-off `clocks` |
| slice: SRAM clock offset ahead of the registers | sized at FF | 26 to 52 ps at FF, 43 to 82 ps at SS | slice_route_6, `scripts/timing/flat.py skew` |
| slice: utilization | 54% | 53.78% | slice_route_6, `scripts/targets/utilization.tcl` |
| slice: static IR drop, sign-off (workload power) | 0.8% | 0.39% | slice_route_6, sign-off `ir` |
| slice: static IR drop at 1.25 x peak | 1% | func 1.78%, shift 0.22% | slice_route_6, `scripts/targets/ir_drop.tcl` |
| top: sign-off | SIGNOFF PASS in every mode | not signed off: 25 checks pass; `slack`, `clocks`, `electrical`, `ir` miss | top_route_1, full sign-off run |
| top: worst setup over modes and corners | 0 | -322.2 ps (func SS), -92.8 ps (func TT), +41.0 ps (func FF) | top_route_1, sign-off `slack` |
| top: worst hold over modes and corners | 0 | -349.5 ps (func SS), -447.9 ps (capture SS), -325.7 ps (FF) | top_route_1, sign-off `slack` |
| top: DRC, LVS, router violations | clean | pass, pass, 0 | top_route_1, sign-off `drc`, `lvs`, `routing` |
| top: static IR drop, sign-off (workload power, 393.3 mW) | 1.6% | 3.13% VDD, 3.94% VSS | top_route_1, sign-off `ir` |
| flat timing across the hierarchy, worst setup / hold | 0 / 0 | -322.2 / -337.1 ps (func SS), inside the slices +26.3 / +18.0 ps | top_route_1, `scripts/timing/flat.py timing` |
| clock skew through the hierarchy (`clk`) | 100 ps | 291.7 ps SS, 254.3 ps FF | top_route_1, `scripts/timing/flat.py skew` |
| clock skew per shift phase | 100 ps | 339.3, 115.8, 84.5, 59.2 ps (phases 0 to 3, SS) | top_route_1, `scripts/timing/flat.py skew` |
| static IR drop at 1.25 x peak, top | 2% | func 7.16% | top_route_1, `scripts/targets/ir_drop.tcl` |
| SLVT share of cells | at most 35% | 7.9% slice, 8.7% top | slice_route_6, top_route_1, `scripts/targets/vt_share.tcl` |
| hold buffers | under 8% of cell area | 4.29% slice, 0% top (hold repair left out) | slice_route_6, top_route_1, `scripts/targets/hold_area.tcl` |
| chain length, top against the slice phase-0 chains | within 5% | -7.1% | `doc/scan_chains.txt` (routed databases) |
| flops on one shift phase | at most about a third | 36.1% | `doc/scan_chains.txt` |
| scan shift simulation | every chain flushed, each phase's capture cycle | passes on the slice (4 chains, 3,093 flops) and on the top (38 chains, 29,055 flops) | slice_route_6, top_route_1, `scripts/scan/shift_sim.py` |
| setpoint latency | at most 64 cycles | 52 cycles | bench `test=workload` |
| fused pixels per line and slice | 2,048 | 2,048 | bench `test=workload` |
| setpoint interval | one per line, 2,200 cycles | 2,200 cycles | bench `test=workload` |
| slice outline, height to width | 1.5 | 174.96 / 116.208 = 1.506 | slice_route_6 |
| placed cells, eight slices and top | about 160,000 (about 128,000 after trial synthesis) | 147,764 (8 x 15,500 + 23,764, without taps and fill) | slice_route_6, top_route_1 |

Runs are listed in `runs/runs.csv`, and the ones that decided something have a record in
`runs/`.

## Status

The design is **not signed off**. Both levels are taken from RTL through scan, clock trees,
routing, fill and GDS, and `signoff run` has been made in full on each, every check in every mode
and corner. The slice is signed off (`SIGNOFF PASS`); the top is not.

Closed at this stage:
- the slice: `signoff run signoff/zfe_slice.toml` gives `SIGNOFF PASS` with 28 checks passed
  (DRC, LVS, equivalence, crossings, gate-level simulation of both netlists, power, IR drop,
  slack in every mode and corner, clocks, electrical and the rest) on run slice_route_6, whose
  layout the flow of commit 00bb4d1 builds; its gate-level runs were repeated with the bench of
  a5baaa3 and pass 20 of 20;
- the slice's own targets pass on the same run: utilization 53.78%, SLVT 7.9%, hold buffers
  4.29% of cell area; the shift simulations flush every chain and check each phase's capture
  cycle on the routed slice (4 chains, 3,093 flops) and on the routed top (38 chains, 29,055
  flops);
- the bench passes all ten runs on the RTL, covers 100% of its lines and branches, and the
  mutants of both levels are caught within the bars; CI (`make ci`) also runs the model checks,
  the four-state simulation, the slice flow through global placement with its checks, the
  floorplan and scan check and `signoff run --early` on both levels.

Open, each with its figure (the project's own checks also stand in `signoff/pending`):
- the top (run top_route_1) is routed with no overflow and no router violations, and its GDS
  holds the eight slices; its full sign-off run (`signoff run signoff/zfe_top.toml --record`,
  bench of a5baaa3) passes 25 checks, among them DRC, LVS, equivalence, crossings, gate-level
  simulation of both netlists, power, grid, routing and mutants, and misses `slack`, `clocks`,
  `electrical` and `ir`, each in `signoff/pending`;
- the top's own clock tree is the cause of its timing misses: the tree builder leaves the east
  region's clock gates about 450 ps ahead of the die-wide ungated tree, which itself spreads over
  some 240 ps; after our balance stage the top still sees about 400 ps of skew inside its core
  domain (worst setup -322.2 ps at SS, worst hold -447.9 ps), and hold repair was left out because
  it made no progress on thousands of endpoints (`runs/top_cts_1.rst`, `runs/top_route_1.rst`);
- clock skew through the hierarchy is 291.7 ps (limit 100 ps), and phase 0 spreads over 339.3 ps;
  the slices themselves are balanced within 43 ps of each other;
- the top's electrical misses are long clock wires ahead of the balance's delay buffers (slew up
  to 1.7 ns) and the phase 0 driver, which drives both halves of a tree that the tree builder had
  split (174 fF against 92 fF);
- static IR drop: the top's grid drops 3.13% on VDD and 3.94% on VSS at the workload's 393 mW
  in sign-off (limit 1.6%); at 1.25 times the peak (own script) the slice reads 1.78% in func
  (limit 1%; shift 0.22%) and the top 7.16% (limit 2%); the slice passes sign-off's own IR
  check at 0.39%;
- the top's six scan chains are 7.1% shorter than the slice chains (limit 5%), and phase 0 carries
  36.1% of the flops (about a third asked); commit 226ba27 moves to five chains per slice and
  seven at the top, which the design specification puts at -0.5%, and no layout has been built
  with it yet;
- three mutants survive within the bars: a deep carry bit of the filter's carry-save multiplier
  that no bench run reaches, the SRAM chip enable of one RAM ungated by `scan_en` (reads in shift
  change nothing at the ports), and the slice archive stage's data enable (not visible at the
  top's ports, where the east register is gated by slice 7's valid).

The figures above come from commit 6a8a391. Its flow builds the layouts of runs slice_route_6 and
top_route_1 (the slice flow is unchanged since 00bb4d1 and the top flow since d718eb9), and its
sign-off runs use the bench of a5baaa3.

## Hand-off

`make views` builds every view from the checkout under `build/`, and no view is committed. The
integration notes (`doc/integration.rst`) list each view of both levels with its file, the step
that writes it and the check that covers it, and they give the test procedure beside the
chain-and-phase description (`doc/scan_chains.txt`). Two views are not what a chip team might
expect: the SPEF comes from one extraction that serves every corner, and the SDC per sign-off
mode is the constraint file in `constraints/` read with `ZFE_MODE` set, not a file that `make`
writes. The SRAM has no layout and stays an empty cell in the GDS.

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
| `make slice-final`, `make top-final` | each level through clock tree, routing, fill and GDS |
| `make slice-views`, `make top-views`, `make views` | LEF abstract and one Liberty model per corner of each level; `views` first takes both levels to GDS, which also writes each level's netlist, SPEF and the flow's SDC (see the integration notes for what each view is and which check covers it) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own scripts (utilization, SLVT share, hold-buffer area, static IR drop at 1.25 times peak, flat timing and skew, chain description and check, shift simulations, four-state simulation); the last line counts passes and failures |
| `make pictures` | layout pictures of the run records under `runs/` |
| `openroad -python flow/overview.py build/zfe_top/final.odb runs/zfe_top_overview.png` | the overview picture at the top of this file |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every result and is rebuilt
from the committed files.
