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

The design is **not signed off**. Both levels are placed; clock trees, routing, GDS and the
sign-off run are the next pass. STATUS_PLACEHOLDER

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% derates, 3% setup uncertainty and ideal clocks on
placement parasitics, so they are estimates; the SRAM has only a typical view. TARGETS_PLACEHOLDER

## Building and testing

Required tools, as installed on the build machine: OpenROAD-flow-scripts and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the sign-off
command, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench on RTL, mutants, model checks, the slice flow through global placement with its checks, the floorplan and scan check, `signoff run --early` on both levels |
| `make slice-place`, `make top-place` | each level through synthesis and the own placement stages |
| `make slice-views` | the slice abstract and timing models for the top |
| `make pictures` | layout pictures under `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what is missing and calls `make ci`. `build/` holds every result and is rebuilt
from the committed files.
