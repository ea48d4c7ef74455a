# Singaraja-ZFE

Singaraja-ZFE is the focus-tracking and z-stack fusion engine of the sequencing imager. It takes
three focal planes of a tilted line sensor, 16-bit pixels at one column per clock, and emits one
fused pixel per column with the index of the sharpest plane. From the contrast of each plane it
finds the focus peak of every line and runs a Kalman filter per flow-cell surface, which gives the
stage controller a new 32-bit z setpoint per line. It is built in ASAP7 at 1.1 GHz as eight
hardened slices (`zfe_slice`, 2,048 columns and six 256x128 SRAMs each) and a top (`zfe_top`) with
the reduction, peak, filter, APB3 registers and test clocking, with full scan in four staggered
shift phases.

![Placed top: eight slices in a row, the shared logic at the east end](runs/zfe_top_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst`, and `doc/integration.rst` has the notes for chip
integration.

## Status

The design is **not signed off**. At this stage the RTL, the reference model, the testbench and the constraints of
every mode are complete, and both levels are placed within the placed-timing target. The
commit that the placed figures below come from is 67594c9 (RTL of 7e6fbbb), and the routed
slice's is a15e3fc.

Closed at this stage:
- the bench passes all ten runs on the RTL through `signoff run --only lock,design,bench`,
  its runs cover 100% of the RTL's lines and branches (`--only coverage`), and the mutants of
  both levels are caught within the bars (`--only mutants`);
- the reference model's own checks, the four-state simulation after reset, the slice flow
  through global placement with its checks, the floorplan and scan check, and
  `signoff run --early` on both levels pass in CI (`make ci`, 8.7 minutes from a clean clone);
- the shift simulations (`scripts/scan/shift_sim.py slice` and `top`) flush every chain and
  check each phase group's capture cycle; they pass on the placed slice of run slice_place_6
  (4 chains, 3,093 flops) and on the placed top of run top_place_14 (38 chains, 29,055 flops).

Open (each with its figure, also in `signoff/pending` for the project's own checks):
- the top's scan chains are 7.1% shorter than the slice chains (limit 5%), and phase 0
  carries 36.1% of the flops (about a third asked), both from `doc/scan_chains.txt`;
- the design places 127,767 cells with eight slices against the planned 160,000; the
  specification records the corrected size;
- the slice is routed (`make slice-final`, run slice_route_5) and passes sign-off's placement,
  macros, grid, routing, slack, clocks and electrical checks; DRC, LVS, power, IR and the other
  checks have not been run on it, and its routed utilization is 55.2% against 54%;
- the top has no clock tree, routing or GDS yet, and the slice views that the top uses still
  come from the placed slice; no full `signoff run` has been made at either level;
- three mutants survive within the bars: a deep carry bit of the filter's carry-save
  multiplier that no bench run reaches, the SRAM chip enable of one RAM ungated by `scan_en`
  (reads in shift change nothing at the ports), and the slice archive stage's data enable
  (not visible at the top's ports, where the east register is gated by slice 7's valid).

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% derates, 3% setup uncertainty and ideal clocks on
placement parasitics for the placed runs, so those are estimates. The routed slice was timed by
sign-off with extracted parasitics at SS, TT and FF. The SRAM has only a typical view, so every
figure that rests on it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed WNS at SS, slice | -45 ps at placement, 0 at sign-off | -1.2 ps | slice_place_6 |
| core clock, placed WNS at SS, top | -45 ps at placement, 0 at sign-off | -12.4 ps | top_place_14 |
| setpoint latency | at most 64 cycles | 52 cycles | bench `test=workload`, CI `build/signoff/ci_bench` |
| fused pixels per line and slice | 2,048 | 2,048 | bench `test=workload` |
| setpoint interval | one per line, 2,200 cycles | 2,200 cycles | bench `test=workload` |
| slice utilization | 54% | 53.87% | slice_place_6 |
| slice outline, height to width | 1.5 | 172.8 / 114.912 = 1.504 | slice_place_6 |
| SLVT share of cells | at most 35% | 8.4% slice, 7.7% top | `scripts/targets/vt_share.tcl` on slice_place_6, top_place_14 |
| placed cells, eight slices and top | about 160,000 | 127,767 | slice_place_6, top_place_14 |
| chain length, top against slice phase-0 chains | within 5% | -7.1% | `doc/scan_chains.txt` |
| flops on one shift phase | at most about a third | 36.1% | `doc/scan_chains.txt` |
| slice after routing, worst setup / hold over modes and corners | 0 / 0 | +25.3 ps / +5.1 ps | slice_route_5, sign-off `slack` |
| clock skew, slice | 100 ps | 55.7 ps (SRAM pins apart: 21 to 42 ps early at FF) | slice_route_5, sign-off `clocks` |
| clock skew through the hierarchy and per shift phase | 100 ps | not run | |
| hold buffers, slice | under 8% of cell area | 5.0% | slice_route_5 |
| static IR drop at 1.25 x peak | 1% slice, 2% top | not run | |
| sign-off | SIGNOFF PASS at every level and mode | not run | |

Runs are listed in `runs/runs.csv`, and the ones that decided something have a record in
`runs/`.

## Building and testing

Required tools, as installed on the build machine: OpenROAD-flow-scripts and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the sign-off
command, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage on RTL, mutants, model checks, the slice flow through global placement with its checks, the floorplan and scan check, `signoff run --early` on both levels |
| `make slice-place`, `make top-place` | each level through synthesis and the own placement stages |
| `make slice-views` | the slice abstract and timing models for the top |
| `make pictures` | layout pictures under `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every result and is rebuilt
from the committed files.
