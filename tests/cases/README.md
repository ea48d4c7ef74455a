# Generated bench cases

Every file in this folder except this one is written by `model/gen_cases.py` from the line-level
reference model (`model/zfe_model.py`) and the cluster image generator (`model/image.py`). The
files are never edited by hand. To rebuild them, or to check that they match the model:

    python3 model/gen_cases.py            # all cases, about 5 s
    python3 model/gen_cases.py workload   # one case
    python3 model/gen_cases.py --check    # exit 1 if a file differs from what the model gives

Each case is a sequence of lines for `zfe_top` with eight slices. The stimulus is the APB writes
and the framed pixels of every line, and the expected values are the fused pixels, the totals
and flags of every slice line, and one record for every setpoint. The cluster cases run closed
loop: line r is imaged with the three planes focused at S - PLANE_STEP, S and S + PLANE_STEP,
where S is the last setpoint that the model issued before line r (or the stated stage position
before the first one). The bench does not need to close the loop itself, because the expected
setpoints are the ones that the pixels were made with.

## Driving a case

Both resets are asserted and released before line 0, and line 0's period starts once the APB
domain accepts transfers. Line k's period starts at cycle `k * period` (period 2,200 `clk`
cycles in every case). For each line k:

1. The APB writes tagged with line k are issued from the start of its period, in file order.
   They are few (at most twelve), so they reach the core long before the line's `pix_last`.
   After a write to LOAD_CMD the bench reads LOAD_CMD until PENDING is 0 before it writes
   LOAD_Z, LOAD_V or LOAD_CMD again, because a second load could otherwise replace the first
   in the same configuration transfer.
   Lines end at cycle 2047 of their period, so the filter run of line k - 1 is over before
   line k's writes start. The only exceptions are two lines of `line_errors`, a case that
   writes during line 0 alone.
2. Slice s gets `count` valid pixels in consecutive cycles from cycle `start` of the period.
   Pixel i of slice s is field s of pixel word `pixel_offset + i` of each plane. The last of
   them carries `pix_last`. Between lines `pix_valid` is low.

Line 0 always starts the slices' framing after reset. Its pixels are discarded by the design
and serve only to deliver the first `pix_last`. In the workload it is the tail of a line that
was in progress when the reset ended (columns 1000 to 2047), in the other cases a single pixel.

## Checking a case

| what | expected |
|---|---|
| fused output of slice s | its j-th `fuse_valid` of line k carries field s of fused word `fuse_offset + j`, for j below `fuse_count` of that slice line. Lines with `fuse_count` 0 give no output. |
| contrast beats of slice s | six beats after every line with `sent` = 1, built from the slice line's totals and flags as the specification gives them, none after the others |
| setpoints | the n-th `sp_valid` pulse carries `setpoint` and `surface` of the n-th run record |
| read-back (optional) | after run n, `LINE_COUNT`, `SETPOINT`, `PEAK`, `TOTALp`, `Z0`, `V0`, `Z1`, `V1` hold that record's values once the status refresh has passed, except that `LINE_COUNT` reads 0 when CTRL.ENABLE rose after run n. The sticky `STATUS` bits are the OR of the events of all runs so far. |

## Files

Each case NAME has the files below. Every hex file starts with a `//` comment line, which
`$readmemh` skips. Words are written most significant digit first, one word per line.

| file | words | word width | content |
|---|---|---|---|
| `NAME.count.hex` | 6 | 32 | number of lines, pixel words, APB writes, fused words, run records, and the line period |
| `NAME.lines.hex` | one per line | 216 | line framing |
| `NAME.pix.hex` | pixel words | 384 | driven pixels |
| `NAME.cmd.hex` | APB writes | 56 | register writes tagged with their line |
| `NAME.fuse.hex` | fused words | 144 | expected `{fuse_plane, fuse_pixel}` |
| `NAME.slice.hex` | lines x 8 | 136 | expected slice line, word `line * 8 + slice` |
| `NAME.runs.hex` | run records | 352 | expected filter run, in setpoint order |
| `NAME.txt` | | | readable summary: settings, one row per line, both surfaces' states |

Line framing word (`NAME.lines.hex`):

| bits | field |
|---|---|
| 215:192 | `pixel_offset`, index of the line's first pixel word |
| 24s+23 : 24s+12 | `start` of slice s, cycle in the period of its first valid pixel |
| 24s+11 : 24s | `count` of slice s, its number of valid pixels, the last with `pix_last` |

Pixel word (`NAME.pix.hex`): bits 383:256 are `pix_plane2`, 255:128 `pix_plane1` and 127:0
`pix_plane0`, each laid out as the top port (slice s at bits 16s+15 : 16s). Fields of slices
whose `count` is smaller than the word's index are 0 and are not driven.

APB write (`NAME.cmd.hex`): bits 55:40 line, 39:32 byte address, 31:0 write data.

Fused word (`NAME.fuse.hex`): bits 143:128 are `fuse_plane` and 127:0 `fuse_pixel`, laid out
as the top ports (slice s at bits 2s+1 : 2s and 16s+15 : 16s).

Slice line (`NAME.slice.hex`):

| bits | field |
|---|---|
| 135:132 | flags: bit 132 `sent` (the slice sends beats for this line), 133 `measured`, 134 `error` |
| 131:120 | `fuse_count`, fused pixels that the slice emits for this line |
| 119:96 | `fuse_offset`, index of the line's first fused word (the same for every slice of a line) |
| 95:64 | total of plane 2 (30 bits used) |
| 63:32 | total of plane 1 |
| 31:0 | total of plane 0 |

Run record (`NAME.runs.hex`), all values as the registers hold them:

| bits | field |
|---|---|
| 351:336 | line whose end closed the window |
| 335:304 | `LINE_COUNT` after the run |
| 303:288 | flags: bits 288 to 294 the events in `STATUS` bit order (bit 290 LINE_ERROR, 291 SLICE_MISMATCH, 292 PEAK_CLAMPED, 293 NO_PEAK, 294 LOW_CONTRAST), 296 updated, 297 surface, 301:300 window kind (0 fill, 1 measured, 2 dropped) |
| 287:268 | `PEAK` after the run, Q1.16 plane steps, sign-extended to 20 bits |
| 267:236 | setpoint (`sp_z`) |
| 235:204 | `Z0` |
| 203:172 | `V0` |
| 171:140 | `Z1` |
| 139:108 | `V1` |
| 107:72 | total of plane 2 over all slices (33 bits used) |
| 71:36 | total of plane 1 |
| 35:0 | total of plane 0 |

`PEAK` is the d of the last measured window. A fill or dropped window leaves it unchanged, and a
measured window without a peak sets it to 0. The totals are those of the window
that closed, so they are 0 for a fill line.

## Cases

| case | lines | what it shows | KZ, KV |
|---|---|---|---|
| `workload` | 12 | cluster image on a surface rising 40 z units per line, reset released in mid-line, load then enable | 0.75, 0.25 |
| `peak` | 25 | stripe rows with d = -0.6 (line 3), d = +0.8 (line 6), an outer-plane clamp (9), a zero denominator (12), a positive denominator with C0 > C2 (15), C2 > C0 (18) and C0 = C2 (21), and low contrast (24) | 0.5, 0.0625 |
| `step` | 16 | height step of 0.4 plane steps at row 7, KV = 0 | 0.5, 0 |
| `tilt` | 20 | tilt of 80 z units per line learned from v = 0 | 0.75, 0.25 |
| `switch` | 18 | switch from surface 0 to surface 1 during line 8 | 0.75, 0.25 |
| `dark` | 22 | rows 9 to 16 without clusters on a surface rising 100 z units per line | 0.75, 0.25 |
| `load_enable` | 16 | load of z then enable from reset, disable during line 8 and enable during line 10 | 0.5, 0 |
| `line_errors` | 15 | a short line in slice 3 (line 4), a long line in slice 5 (line 7), the fill lines that follow in that slice alone, and a line whose first six pixels fall within the minimum blanking (line 11) | 0.75, 0.25 |

Every case writes THRESHOLD, PLANE_STEP, KZ, KV, MIN_CONTRAST, the loads and CTRL during line 0.
The cluster cases use THRESHOLD 1024, PLANE_STEP 1000 and MIN_CONTRAST 40,000,000. The `peak`
case uses THRESHOLD 256 and MIN_CONTRAST 100,000,000. The `.txt` file of each case lists its
writes and the outcome of every line.

## Cluster image

The scene of a surface is a dense cluster image, 16,384 columns wide (all eight slices). It has
a background of 600 to 663 and one cluster in about 80% of the cells of a 4 x 4 pixel grid, each
a 3 x 3 spot with a peak of 9,000 to 41,000, saturating at 65,535. A plane's row is the scene
blurred by a binomial kernel whose order grows with the square of the plane's defocus (order 1
in focus, 1.5 at one plane step), plus up to 15 of sensor noise. Everything is integer
arithmetic on a counter-based hash, so the files do not depend on the platform or the numpy
version. With PLANE_STEP 1000 the parabolic peak of this image reads a defocus of 0.2, 0.4, 0.6
and 0.8 plane steps as about 0.20, 0.40, 0.62 and 0.93, and it clamps from one step on.
