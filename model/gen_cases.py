#!/usr/bin/env python3
"""Generates the bench cases in tests/cases from the reference model."""

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import image
from zfe_model import (COLUMNS, CTRL, DROPPED, EVENT_NAMES, FILL, KV, KZ, LOAD_CMD, LOAD_V,
                       LOAD_Z, MEASURED, MIN_CONTRAST, ONE, PLANE_STEP, THRESHOLD, Engine,
                       signed32, wrap32)

NUM_SLICES = 8
WIDTH = NUM_SLICES * COLUMNS
PERIOD = 2200
GENERATOR = "model/gen_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# blur in 1/256 kernel orders: one order in focus, half an order more per plane step squared
BLUR_BASE = 256
BLUR_GAIN = 128

STRIPE_BASE = 1000

REGISTER_NAMES = {
    CTRL: "CTRL", THRESHOLD: "THRESHOLD", PLANE_STEP: "PLANE_STEP", KZ: "KZ", KV: "KV",
    MIN_CONTRAST: "MIN_CONTRAST", LOAD_Z: "LOAD_Z", LOAD_V: "LOAD_V", LOAD_CMD: "LOAD_CMD",
}
KIND_NAMES = {FILL: "fill", MEASURED: "measured", DROPPED: "dropped"}


@dataclass
class Frame:
    """One slice's part of a line as driven: first cycle in the period and pixel count."""
    start: int
    count: int


@dataclass
class LineRecord:
    frames: list
    pixels: np.ndarray          # (3, words, slices)
    result: object
    stage: int
    surface: int = 0
    height: int = 0
    note: str = ""


@dataclass
class Case:
    name: str
    title: str
    description: str
    lines: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    plane_step: int = 1000
    physical: bool = True


def q16(value):
    return round(value * ONE)


def settings(enable=1, surface=0, threshold=1024, plane_step=1000, kz=0.5, kv=0.0,
             min_contrast=40_000_000):
    return [
        (THRESHOLD, threshold),
        (PLANE_STEP, plane_step),
        (KZ, q16(kz)),
        (KV, q16(kv)),
        (MIN_CONTRAST, min_contrast),
        (CTRL, enable | (surface << 1)),
    ]


def load(surface, z=None, v=None):
    writes = []
    command = surface << 2
    if z is not None:
        writes.append((LOAD_Z, wrap32(z)))
        command |= 1
    if v is not None:
        writes.append((LOAD_V, wrap32(v)))
        command |= 2
    writes.append((LOAD_CMD, command))
    return writes


def frame_pixels(rows, frames):
    """Pack full-width plane rows (3, WIDTH) into driven words (3, words, slices)."""
    words = max(f.count for f in frames)
    packed = np.zeros((3, words, NUM_SLICES), np.int64)
    for s, f in enumerate(frames):
        first = s * COLUMNS + (COLUMNS - f.count if f.count < COLUMNS and f.start > 0 else 0)
        columns = (first + np.arange(f.count)) % WIDTH
        packed[:, :f.count, s] = rows[:, columns]
    return packed


def run_line(engine, frames, packed, line_index):
    cycle0 = line_index * PERIOD
    slice_frames = [(packed[:, :f.count, s], cycle0 + f.start) for s, f in enumerate(frames)]
    return engine.line(slice_frames)


def apply_writes(engine, case, line_index, writes):
    for address, data in writes:
        engine.write(address, data)
        case.commands.append((line_index, address, data))


# cluster cases

@dataclass
class Surface:
    seed: int
    height: object          # row -> z units
    dark_rows: tuple = ()


def cluster_case(case, surfaces, line_count, writes, stage, plane_step=1000,
                 sync=Frame(1000, COLUMNS - 1000), frames_for=None):
    """Closed loop: every line is imaged at the setpoint that the model issued before it."""
    engine = Engine(NUM_SLICES)
    scenes = [image.Scene(s.seed, WIDTH, 0, line_count, s.dark_rows) for s in surfaces]
    case.plane_step = plane_step
    for r in range(line_count):
        apply_writes(engine, case, r, writes.get(r, []))
        heights = [s.height(r) for s in surfaces]
        seen = min(range(len(surfaces)), key=lambda k: abs(heights[k] - stage))
        rows = np.stack([
            image.plane_row(scenes[seen], r,
                            BLUR_BASE + image.blur_level(heights[seen] - stage - (p - 1) * plane_step,
                                                         plane_step, BLUR_GAIN),
                            surfaces[seen].seed + 100, p)
            for p in range(3)
        ])
        if r == 0:
            frames = [sync] * NUM_SLICES
        elif frames_for is not None:
            frames = frames_for(r)
        else:
            frames = [Frame(0, COLUMNS)] * NUM_SLICES
        packed = frame_pixels(rows, frames)
        result = run_line(engine, frames, packed, r)
        case.lines.append(LineRecord(frames, packed, result, stage, seen, heights[seen]))
        if result.run is not None:
            stage = signed32(result.run.setpoint)
    return case


# stripe cases

def stripe_rows(amplitudes):
    column = np.arange(WIDTH)
    return np.stack([STRIPE_BASE + (column & 1) * a for a in amplitudes])


def stripe_case(case, amplitude_rows, writes, notes):
    engine = Engine(NUM_SLICES)
    case.physical = False
    sync = Frame(COLUMNS - 1, 1)
    for r, amplitudes in enumerate(amplitude_rows):
        apply_writes(engine, case, r, writes.get(r, []))
        frames = [sync if r == 0 else Frame(0, COLUMNS)] * NUM_SLICES
        packed = frame_pixels(stripe_rows(amplitudes), frames)
        stage = 0
        if case.lines and case.lines[-1].result.run is not None:
            stage = signed32(case.lines[-1].result.run.setpoint)
        result = run_line(engine, frames, packed, r)
        case.lines.append(LineRecord(frames, packed, result, stage, 0, 0, notes.get(r, "")))
    case.plane_step = dict(writes[0]).get(PLANE_STEP, 0)
    return case


# the cases

def workload_case():
    case = Case(
        "workload",
        "Cluster image at the full line rate",
        "A dense, high-contrast cluster image on one tilted surface (40 z units per line, "
        "300 above the loaded position at line 0). The core reset ends while the receiver sends "
        "column 1000 of line 0, so line 0 is discarded. Lines 1 and 2 fill the line buffers, "
        "line 3 is measured without a valid history and the filter updates from line 4 on.",
    )
    writes = {0: load(0, z=1_000_000) + settings(kz=0.75, kv=0.25)}
    surface = Surface(11, lambda r: 1_000_300 + 40 * r)
    return cluster_case(case, [surface], 12, writes, stage=1_000_000)


def step_case():
    case = Case(
        "step",
        "Height step, KV = 0",
        "The surface is flat at the loaded position and rises by 400 z units (0.4 plane steps) "
        "from row 7. With KZ = 0.5 and KV = 0 the setpoint error must shrink by about half on "
        "each line from line 9 (the first window imaged wholly after the step) without overshoot. "
        "The ratio per line is close to 1 - KZ and not equal to it, because the contrast curve "
        "of the blurred image is not a parabola.",
    )
    writes = {0: load(0, z=1_000_000) + settings(kz=0.5, kv=0.0)}
    surface = Surface(21, lambda r: 1_000_000 + (400 if r >= 7 else 0))
    return cluster_case(case, [surface], 16, writes, stage=1_000_000, sync=Frame(COLUMNS - 1, 1))


def tilt_case():
    case = Case(
        "tilt",
        "Constant tilt learned from v = 0",
        "The surface rises by 80 z units per line. The filter starts from the right position "
        "with v = 0 and KZ = 0.75, KV = 0.25 (critically damped). The setpoint error must "
        "settle to within a few z units with no lasting lag.",
    )
    writes = {0: load(0, z=1_000_000, v=0) + settings(kz=0.75, kv=0.25)}
    surface = Surface(31, lambda r: 1_000_000 + 80 * r)
    return cluster_case(case, [surface], 20, writes, stage=1_000_000, sync=Frame(COLUMNS - 1, 1))


def switch_case():
    case = Case(
        "switch",
        "Surface switch",
        "Surface 0 tilts by 30 z units per line near 1,000,000, surface 1 is flat at 1,100,000 "
        "and its state is loaded 250 too high. CTRL.SURFACE is set to 1 during line 8, so the "
        "run after line 8 issues surface 1's prediction. Surface 0's z and v must stay "
        "unchanged from then on, and surface 1 gets no update before the run after line 11, "
        "the first whose three window rows were all imaged under surface 1's setpoints.",
    )
    writes = {
        0: load(0, z=1_000_000, v=30) + load(1, z=1_100_250, v=0) + settings(kz=0.75, kv=0.25),
        8: [(CTRL, 0b11)],
    }
    surfaces = [Surface(41, lambda r: 1_000_000 + 30 * r), Surface(43, lambda r: 1_100_000)]
    return cluster_case(case, surfaces, 18, writes, stage=1_000_000, sync=Frame(COLUMNS - 1, 1))


def dark_case():
    case = Case(
        "dark",
        "Dark lines on a tilted surface",
        "The surface rises by 100 z units per line and the filter starts with the right v. "
        "Rows 9 to 16 hold no clusters. Windows with too little contrast only predict "
        "(z = z + v, v kept) with NO_PEAK or LOW_CONTRAST, so the setpoints keep following "
        "the tilt and tracking resumes without a clamp after the dark rows.",
    )
    writes = {0: load(0, z=1_000_150, v=100) + settings(kz=0.75, kv=0.25)}
    surface = Surface(51, lambda r: 1_000_000 + 100 * r, dark_rows=tuple(range(9, 17)))
    return cluster_case(case, [surface], 22, writes, stage=1_000_150, sync=Frame(COLUMNS - 1, 1))


def load_enable_case():
    case = Case(
        "load_enable",
        "Load then enable from reset, then disable and enable again",
        "After both resets z = v = 0. During line 0 z of surface 0 is loaded with 1,000,000 and "
        "then CTRL.ENABLE is set. The first setpoint (after fill line 1) must be the loaded "
        "position, and the first update (after line 4) must measure against setpoints that were "
        "issued. The surface is at 1,000,150. ENABLE is cleared during line 8, which discards "
        "line 8's beats and skips line 9, and set again during line 10. The history is invalid "
        "after the new start, so lines 11 and 12 fill, line 13 only predicts and line 14 updates.",
    )
    writes = {
        0: load(0, z=1_000_000) + settings(kz=0.5, kv=0.0),
        8: [(CTRL, 0)],
        10: [(CTRL, 1)],
    }
    surface = Surface(61, lambda r: 1_000_150)
    return cluster_case(case, [surface], 16, writes, stage=0, sync=Frame(COLUMNS - 1, 1))


def line_error_frames(r):
    frames = [Frame(0, COLUMNS)] * NUM_SLICES
    if r == 4:
        frames = frames[:3] + [Frame(0, 1500)] + frames[4:]
    elif r == 7:
        frames = frames[:5] + [Frame(0, COLUMNS + 8)] + frames[6:]
    elif r == 10:
        frames = [Frame(150, COLUMNS)] * NUM_SLICES
    return frames


def line_error_case():
    case = Case(
        "line_errors",
        "Short, long and early lines",
        "Slice 3 gets a short line of 1500 pixels in line 4 and slice 5 a long line of 2056 pixels "
        "in line 7. Both windows are dropped with LINE_ERROR, and the two lines after each are "
        "fill lines in that slice only, so their windows are dropped with SLICE_MISMATCH. Line 10 "
        "starts 150 cycles late in every slice and ends at cycle 2197, so the first six pixels of "
        "line 11 fall within the minimum blanking and are discarded. Line 11 is then an error "
        "line of 2042 columns in every slice, lines 12 and 13 fill and line 14 is measured again. "
        "Because line 10 ends late, its filter run falls in line 11's period, and this case "
        "writes registers during line 0 only.",
    )
    writes = {0: load(0, z=1_000_000) + settings(kz=0.75, kv=0.25)}
    surface = Surface(71, lambda r: 1_000_100 + 20 * r)
    return cluster_case(case, [surface], 15, writes, stage=1_000_000, sync=Frame(COLUMNS - 1, 1),
                        frames_for=line_error_frames)


PEAK_SETS = [
    ("d = -0.6", (2050, 2000, 1450)),
    ("d = +0.8", (1350, 2000, 2150)),
    ("outer clamp, |N| > 2|D|", (3000, 2200, 1000)),
    ("zero denominator", (1000, 2000, 3000)),
    ("D > 0 and C0 > C2", (1800, 1000, 800)),
    ("D > 0 and C2 > C0", (800, 1000, 1800)),
    ("D > 0 and C0 = C2", (1800, 1000, 1800)),
    ("low contrast", (300, 400, 300)),
]


def peak_case():
    case = Case(
        "peak",
        "Directed peak cases from vertical stripes",
        "Every row is a vertical stripe pattern, base 1000 plus a_p on odd columns, with one "
        "amplitude a_p per plane. With three equal rows the focus measure is 4*a_p inside a "
        "slice and 2*a_p at its two edge columns, so a slice total is 8188*a_p and the top "
        "total 65504*a_p. Each set of amplitudes fills three rows, and its clean window ends on "
        "the third (the note in the table). Windows that span two sets are measured too and are checked like any other.",
    )
    rows = [(0, 0, 0)]
    notes = {}
    for label, amplitudes in PEAK_SETS:
        rows += [amplitudes] * 3
        notes[len(rows) - 1] = f"{label}, a = {amplitudes[0]} {amplitudes[1]} {amplitudes[2]}"
    writes = {0: load(0, z=1_000_000) + settings(threshold=256, kz=0.5, kv=0.0625,
                                                 min_contrast=100_000_000)}
    return stripe_case(case, rows, writes, notes)


CASES = {
    "workload": workload_case,
    "peak": peak_case,
    "step": step_case,
    "tilt": tilt_case,
    "switch": switch_case,
    "dark": dark_case,
    "load_enable": load_enable_case,
    "line_errors": line_error_case,
}


# writers

def hexword(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def header(case, what):
    return f"// generated by {GENERATOR} from the reference model: case {case.name}, {what}\n"


def pixel_file(case):
    out = [header(case, "driven pixels {plane2, plane1, plane0}, slice k at bits 16k+15:16k")]
    for record in case.lines:
        packed = record.pixels
        for i in range(packed.shape[1]):
            word = 0
            for p in (2, 1, 0):
                for s in range(NUM_SLICES - 1, -1, -1):
                    word = (word << 16) | int(packed[p, i, s])
            out.append(hexword(word, 96) + "\n")
    return "".join(out)


def line_file(case):
    out = [header(case, "line framing {pixel_offset[23:0], slice 7..0 {start[11:0], count[11:0]}}")]
    offset = 0
    for record in case.lines:
        word = offset
        for f in reversed(record.frames):
            word = (word << 24) | (f.start << 12) | f.count
        out.append(hexword(word, 54) + "\n")
        offset += record.pixels.shape[1]
    return "".join(out)


def command_file(case):
    out = [header(case, "APB writes {line[15:0], addr[7:0], data[31:0]}")]
    for line_index, address, data in case.commands:
        out.append(hexword((line_index << 40) | (address << 32) | data, 14) + "\n")
    return "".join(out)


def fused_words(case):
    offsets = []
    words = []
    for record in case.lines:
        offsets.append(len(words))
        lines = record.result.slices
        count = max(len(line.fused_pixel) for line in lines)
        for i in range(count):
            pixel = 0
            plane = 0
            for s in range(NUM_SLICES - 1, -1, -1):
                line = lines[s]
                value = int(line.fused_pixel[i]) if i < len(line.fused_pixel) else 0
                index = int(line.fused_plane[i]) if i < len(line.fused_plane) else 0
                pixel = (pixel << 16) | value
                plane = (plane << 2) | index
            words.append((plane << 128) | pixel)
    return offsets, words


def fused_file(case):
    out = [header(case, "expected fused output {fuse_plane[15:0], fuse_pixel[127:0]}")]
    _, words = fused_words(case)
    out.extend(hexword(w, 36) + "\n" for w in words)
    return "".join(out)


def slice_file(case):
    out = [header(case, "expected slice lines {flags[3:0], fuse_count[11:0], fuse_offset[23:0], "
                        "total2[31:0], total1[31:0], total0[31:0]}, word line*8+slice")]
    offsets, _ = fused_words(case)
    for record, offset in zip(case.lines, offsets):
        for line in record.result.slices:
            flags = int(line.sent) | (int(line.measured) << 1) | (int(line.error) << 2)
            word = (flags << 132) | (len(line.fused_pixel) << 120) | (offset << 96)
            word |= (line.totals[2] << 64) | (line.totals[1] << 32) | line.totals[0]
            out.append(hexword(word, 34) + "\n")
    return "".join(out)


def run_words(case):
    words = []
    for index, record in enumerate(case.lines):
        run = record.result.run
        if run is None:
            continue
        flags = run.events | (int(run.updated) << 8) | (run.surface << 9) | (run.kind << 12)
        word = index
        for value, bits in ((run.line_count, 32), (flags, 16), (run.peak, 20), (run.setpoint, 32),
                            (run.z[0], 32), (run.v[0], 32), (run.z[1], 32), (run.v[1], 32),
                            (run.totals[2], 36), (run.totals[1], 36), (run.totals[0], 36)):
            word = (word << bits) | (value & ((1 << bits) - 1))
        words.append(word)
    return words


def run_file(case):
    out = [header(case, "expected filter runs {line[15:0], line_count[31:0], flags[15:0], peak[19:0], "
                        "setpoint, z0, v0, z1, v1 [31:0], total2, total1, total0 [35:0]}")]
    out.extend(hexword(w, 88) + "\n" for w in run_words(case))
    return "".join(out)


def count_file(case):
    counts = [
        len(case.lines),
        sum(r.pixels.shape[1] for r in case.lines),
        len(case.commands),
        len(fused_words(case)[1]),
        len(run_words(case)),
        PERIOD,
    ]
    out = [header(case, "sizes: lines, pixel words, commands, fused words, runs, line period")]
    out.extend(hexword(c, 8) + "\n" for c in counts)
    return "".join(out)


def steps(value, plane_step):
    return value / plane_step if plane_step else 0.0


def summary_file(case):
    out = [f"Generated by {GENERATOR} from the reference model. Do not edit.\n\n"]
    out.append(f"{case.name}: {case.title}\n\n")
    out.append(wrap_text(case.description) + "\n\n")

    out.append("APB writes (performed during the line given, in this order)\n\n")
    out.append("  line  register        data\n")
    for line_index, address, data in case.commands:
        out.append(f"  {line_index:4d}  {REGISTER_NAMES[address]:<14s}  0x{data:08x} ({data})\n")
    out.append("\n")

    out.append("Per line (stage = setpoint in force while the line was imaged; error = height - stage "
               "in plane steps;\nslices: F fill, M measured, E error, - discarded or disabled; "
               "d in plane steps; z, v of the active surface)\n\n")
    out.append("  line  stage       surf  height      error   slices    C0          C1          C2"
               "          d        events                  upd  setpoint    z           v\n")
    for index, record in enumerate(case.lines):
        slices = "".join(
            "-" if not line.sent else ("E" if line.error else ("M" if line.measured else "F"))
            for line in record.result.slices)
        run = record.result.run
        if case.physical:
            position = (f"{record.stage:10d}  {record.surface:4d}  {record.height:10d}  "
                        f"{steps(record.height - record.stage, case.plane_step):+6.3f}")
        else:
            position = f"{record.stage:10d}  {'':4s}  {'':10s}  {'':6s}"
        if run is None:
            out.append(f"  {index:4d}  {position}  {slices}  (no run)  {record.note}".rstrip() + "\n")
            continue
        names = ",".join(name for bit, name in EVENT_NAMES.items() if run.events & bit)
        if run.kind != MEASURED:
            names = KIND_NAMES[run.kind] + ("," + names if names else "")
        s = run.surface
        out.append(
            f"  {index:4d}  {position}  {slices}  {run.totals[0]:10d}  {run.totals[1]:10d}  "
            f"{run.totals[2]:10d}  {run.d / ONE:+.4f}  {names:<22s}  {'yes' if run.updated else 'no ':3s}  "
            f"{signed32(run.setpoint):10d}  {signed32(run.z[s]):10d}  {signed32(run.v[s]):6d}"
            f"{'  ' + record.note if record.note else ''}\n")
    out.append("\n")
    out.append("Both surfaces after each run\n\n  line  z0          v0      z1          v1\n")
    for index, record in enumerate(case.lines):
        run = record.result.run
        if run is not None:
            out.append(f"  {index:4d}  {signed32(run.z[0]):10d}  {signed32(run.v[0]):6d}  "
                       f"{signed32(run.z[1]):10d}  {signed32(run.v[1]):6d}\n")
    return "".join(out)


def wrap_text(text, width=92):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines)


WRITERS = {
    "pix.hex": pixel_file,
    "lines.hex": line_file,
    "cmd.hex": command_file,
    "fuse.hex": fused_file,
    "slice.hex": slice_file,
    "runs.hex": run_file,
    "count.hex": count_file,
    "txt": summary_file,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    stale = []
    for name in names:
        started = time.time()
        case = CASES[name]()
        for suffix, writer in WRITERS.items():
            path = args.out / f"{name}.{suffix}"
            text = writer(case)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                args.out.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{name}: {len(case.lines)} lines, {time.time() - started:.1f} s")
    if stale:
        print("out of date:", *stale, sep="\n  ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
