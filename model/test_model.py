"""Properties of the reference model: python3 model/test_model.py, or pytest."""

import sys

import numpy as np

from zfe_model import (COLUMNS, CTRL, DROPPED, FILL, LOAD_CMD, LOAD_Z, MEASURED, NO_PEAK, ONE,
                       PEAK_CLAMPED, Config, Engine, SliceLine, TopModel, focus_measure, peak,
                       signed32)

STEP = 1000
PEAK_TOTAL = 1_000_000_000
CURVATURE = 100_000_000


def q16(value):
    return round(value * ONE)


def config(**fields):
    values = dict(enable=True, surface=0, threshold=0, plane_step=STEP, kz=q16(0.5), kv=0,
                  min_contrast=1_000_000)
    values.update(fields)
    return Config(**values)


def parabola(error):
    """Totals of a parabolic contrast curve, exact enough that d = error / STEP."""
    return tuple(PEAK_TOTAL - CURVATURE * (error - (p - 1) * STEP) ** 2 // STEP ** 2 for p in range(3))


class Loop:
    """Top model in closed loop with synthetic totals of the window's centre row.

    Row n is imaged under the setpoint in force when it is read. A window sees the surface
    whose height is nearest that setpoint, and a dark row gives zero totals.
    """

    def __init__(self, heights, stage, dark_rows=()):
        self.top = TopModel()
        self.heights = heights
        self.stage = stage
        self.dark_rows = set(dark_rows)
        self.setpoints = {}
        self.errors = {}

    def seen(self, row):
        setpoint = self.setpoints[row]
        return min(self.heights, key=lambda h: abs(h(row) - setpoint))(row)

    def line(self, n, kind, settings):
        self.setpoints[n] = self.stage
        self.errors[n] = self.seen(n) - self.stage
        if kind == "off":
            lines = [SliceLine()]
        elif kind == "fill":
            lines = [SliceLine(sent=True)]
        else:
            centre = n - 1
            totals = (0, 0, 0) if centre in self.dark_rows else parabola(self.seen(centre) - self.setpoints[centre])
            lines = [SliceLine(sent=True, measured=True, totals=totals)]
        run = self.top.window(lines, settings)
        if run is not None:
            self.stage = signed32(run.setpoint)
        return run


def kind_after_start(n, start=1):
    if n < start:
        return "off"
    return "fill" if n < start + 2 else "measured"


def run_loop(loop, count, settings_for=lambda n: config(), kind_for=kind_after_start):
    return [loop.line(n, kind_for(n), settings_for(n)) for n in range(count)]


# peak

def test_peak_inside_kept():
    found, d, events = peak(2050, 2000, 1450)
    assert found and events == 0
    assert d == -39321, d
    found, d, events = peak(1350, 2000, 2150)
    assert found and events == 0
    assert d == 52428, d


def test_peak_outer_clamp():
    assert peak(3000, 2200, 1000) == (True, -ONE, PEAK_CLAMPED)
    assert peak(1000, 2200, 3000) == (True, ONE, PEAK_CLAMPED)
    assert peak(1000, 2000, 3000) == (False, 0, NO_PEAK)


def test_peak_positive_denominator():
    assert peak(900, 500, 400) == (True, -ONE, PEAK_CLAMPED)
    assert peak(400, 500, 900) == (True, ONE, PEAK_CLAMPED)
    assert peak(900, 500, 900) == (False, 0, NO_PEAK)


# slice

def reference_measure(above, centre, below, edge):
    def at(row, column):
        return int(row[min(max(column, 0), edge)])

    result = []
    for c in range(edge + 1):
        twice = 2 * at(centre, c)
        value = abs(twice - at(centre, c - 1) - at(centre, c + 1))
        value += abs(twice - at(above, c) - at(below, c))
        value += (abs(twice - at(above, c - 1) - at(below, c + 1))
                  + abs(twice - at(above, c + 1) - at(below, c - 1))) >> 1
        result.append(value)
    return result


def test_focus_measure_window():
    generator = np.random.default_rng(7)
    rows = generator.integers(0, 65536, size=(3, COLUMNS))
    for edge in (COLUMNS - 1, 99):
        expected = reference_measure(rows[0], rows[1], rows[2], edge)
        assert list(focus_measure(rows[0], rows[1], rows[2], edge, 0)) == expected

    stripes = 1000 + (np.arange(COLUMNS) & 1) * 500
    measure = focus_measure(stripes, stripes, stripes, COLUMNS - 1, 0)
    assert measure[1:-1].tolist() == [2000] * (COLUMNS - 2)
    assert measure[0] == 1000 and measure[-1] == 1000


def stripe_frames(engine, amplitude, count=COLUMNS, line=0):
    row = 1000 + (np.arange(count) & 1) * amplitude
    pixels = np.stack([row, row, row])
    return [(pixels, line * 2200) for _ in engine.slices]


def test_slice_framing():
    engine = Engine(2)
    engine.write(CTRL, 1)
    sequence = []
    for line in range(6):
        count = 1048 if line == 0 else COLUMNS
        result = engine.line(stripe_frames(engine, 500, count, line))
        sequence.append("".join("-" if not s.sent else ("M" if s.measured else "F") for s in result.slices))
    assert sequence == ["--", "FF", "FF", "MM", "MM", "MM"], sequence

    # a short line is an error, emits columns 0..L and starts two fills again
    result = engine.line(stripe_frames(engine, 500, 100, 6))
    line = result.slices[0]
    assert line.error and line.measured and len(line.fused_pixel) == 100
    assert line.totals[0] == 98 * 2000 + 2 * 1000
    assert result.run.events != 0 and not result.run.updated
    kinds = []
    for n in range(7, 10):
        kinds.append(engine.line(stripe_frames(engine, 500, COLUMNS, n)).slices[0].measured)
    assert kinds == [False, False, True], kinds


def test_selector_ties_to_lowest_plane():
    engine = Engine(1)
    engine.write(CTRL, 1)
    column = np.arange(COLUMNS)
    for line, amplitudes in enumerate([(0, 0, 0)] + [(500, 500, 500)] * 3 + [(300, 700, 700)] * 3):
        pixels = np.stack([1000 + (column & 1) * a for a in amplitudes])
        result = engine.line([(pixels, line * 2200)]).slices[0]
    assert set(result.fused_plane.tolist()) == {1}
    assert result.fused_pixel[:2].tolist() == [1000, 1700]
    engine.reset()
    for line in range(4):
        result = engine.line(stripe_frames(engine, 500, COLUMNS, line)).slices[0]
    assert set(result.fused_plane.tolist()) == {0}


def test_slice_blanking():
    engine = Engine(1)
    engine.write(CTRL, 1)
    for line in range(4):
        engine.line(stripe_frames(engine, 500, COLUMNS, line))
    row = 1000 + (np.arange(COLUMNS) & 1) * 500
    pixels = np.stack([row, row, row])
    early = 3 * 2200 + COLUMNS - 1 + 5
    line = engine.line([(pixels, early)]).slices[0]
    assert line.error and line.discarded == 4
    assert len(line.fused_pixel) == COLUMNS - 4


# filter

def test_step_decays_without_overshoot():
    loop = Loop([lambda r: 300 if r >= 10 else 0], stage=0)
    run_loop(loop, 30, lambda n: config(kz=q16(0.5), kv=0))
    errors = [loop.errors[r] for r in range(12, 30)]
    assert all(e >= 0 for e in errors), errors
    for before, after in zip(errors, errors[1:]):
        assert abs(after - before / 2) <= 2, errors
    assert abs(errors[0] - 150) <= 1 and errors[-1] <= 3, errors


def test_tilt_tracked_without_lag():
    loop = Loop([lambda r: 50 * r], stage=0)
    run_loop(loop, 40, lambda n: config(kz=q16(0.75), kv=q16(0.25)))
    assert max(abs(loop.errors[r]) for r in range(25, 40)) <= 2, loop.errors
    assert signed32(loop.top.v[0]) in (49, 50, 51)


def test_surface_switch_keeps_states_apart():
    loop = Loop([lambda r: 20 * r, lambda r: 100_000], stage=0)
    loop.top.load(1, z=100_300, v=0)
    switch = 12

    def settings(n):
        return config(kz=q16(0.75), kv=q16(0.25), surface=int(n >= switch))

    runs = run_loop(loop, 40, settings)
    before = runs[switch - 1]
    for run in runs[switch:]:
        assert (run.z[0], run.v[0]) == (before.z[0], before.v[0])

    held = runs[switch:switch + 3]
    assert not any(run.updated for run in held)
    assert [run.z[1] for run in held] == [100_300] * 3
    assert runs[switch + 3].updated
    assert all(abs(loop.errors[r]) <= 5 for r in range(switch + 20, 40)), loop.errors


def test_dark_lines_keep_velocity():
    loop = Loop([lambda r: 80 * r], stage=0, dark_rows=range(20, 30))
    loop.top.load(0, z=0, v=0)
    runs = run_loop(loop, 45, lambda n: config(kz=q16(0.75), kv=q16(0.25)))
    dark = runs[21:31]
    assert all(run.events & NO_PEAK and not run.updated for run in dark)
    assert {signed32(run.v[0]) for run in dark} == {signed32(runs[20].v[0])}
    for previous, run in zip(runs[20:31], dark):
        assert run.z[0] == (previous.z[0] + previous.v[0]) & 0xFFFFFFFF
    assert max(abs(loop.errors[r]) for r in range(20, 45)) <= 5, loop.errors


def test_first_update_after_reset_uses_issued_setpoints():
    loop = Loop([lambda r: 1_000_200], stage=0)
    loop.top.load(0, z=1_000_000)
    runs = run_loop(loop, 8)
    assert [run.updated for run in runs[1:6]] == [False, False, False, True, True]
    assert runs[3].setpoint == 1_000_000
    assert 1_000_000 < runs[4].z[0] <= 1_000_200
    assert all(abs(loop.errors[r] - 200) <= 200 for r in range(2, 8)), loop.errors


def test_history_cleared_by_disable():
    loop = Loop([lambda r: 1_000_000], stage=0)
    loop.top.load(0, z=1_000_000)

    def kind(n):
        if n < 10:
            return kind_after_start(n)
        return kind_after_start(n, start=13)

    def settings(n):
        return config(enable=not 10 <= n <= 12)

    runs = run_loop(loop, 20, settings, kind)
    assert all(run is None for run in runs[10:13])
    assert [run.updated for run in runs[13:17]] == [False, False, False, True]


# PEAK and LINE_COUNT

def window_lines(kind, totals=(0, 0, 0), slices=2):
    """Slice lines of one window: measured, fill, error or mismatch."""
    if kind == "measured":
        return [SliceLine(sent=True, measured=True, totals=totals) for _ in range(slices)]
    if kind == "fill":
        return [SliceLine(sent=True) for _ in range(slices)]
    if kind == "error":
        return [SliceLine(sent=True, measured=True, error=True, totals=totals) for _ in range(slices)]
    return [SliceLine(sent=True, measured=True, totals=totals)] + [SliceLine(sent=True)] * (slices - 1)


def test_peak_held_over_fill_and_dropped_windows():
    top = TopModel()
    settings = config()
    first = top.window(window_lines("measured", parabola(300)), settings)
    assert first.kind == MEASURED and first.peak == first.d and first.d != 0
    for kind in ("fill", "error", "mismatch"):
        run = top.window(window_lines(kind, parabola(-500)), settings)
        assert run.kind in (FILL, DROPPED) and run.d == 0, (kind, run)
        assert run.peak == first.d, (kind, run.peak, first.d)
    second = top.window(window_lines("measured", parabola(-400)), settings)
    assert second.peak == second.d and second.d not in (0, first.d)
    flat = top.window(window_lines("measured", (500, 500, 500)), settings)
    assert flat.events & NO_PEAK and flat.peak == 0
    top.reset()
    assert top.window(window_lines("fill"), settings).peak == 0


def test_line_count_restarts_on_enable_rise():
    engine = Engine(1)
    engine.write(CTRL, 1)
    lines = window_lines("fill", slices=1)
    counts = [engine.top.window(lines, engine.config).line_count for _ in range(3)]
    assert counts == [1, 2, 3], counts

    # a write of 1 while enabled is no rise; a clear and a set restart the count
    engine.write(CTRL, 3)
    assert engine.top.window(lines, engine.config).line_count == 4
    engine.write(CTRL, 0)
    assert engine.top.line_count == 4 and engine.top.window(lines, engine.config) is None
    engine.write(CTRL, 1)
    assert engine.top.line_count == 0
    assert engine.top.window(lines, engine.config).line_count == 1

    # a core reset clears the count and the peak
    engine.top.window(window_lines("measured", parabola(200), slices=1), engine.config)
    assert engine.top.peak != 0
    engine.reset()
    assert engine.top.line_count == 0 and engine.top.peak == 0 and engine.top.enabled


def test_apb_reset_keeps_count_and_peak():
    engine = Engine(1)
    engine.write(CTRL, 1)
    for _ in range(3):
        run = engine.top.window(window_lines("measured", parabola(250), slices=1), engine.config)
    assert run.line_count == 3 and run.peak == run.d != 0
    engine.apb_reset()
    assert engine.top.line_count == 3 and engine.top.peak == run.d
    assert not engine.config.enable and not any(h.valid for h in engine.top.history)
    engine.write(CTRL, 1)
    assert engine.top.line_count == 0 and engine.top.peak == run.d


def test_load_then_enable():
    engine = Engine(1)
    engine.write(LOAD_Z, 1_000_000)
    engine.write(LOAD_CMD, 1)
    engine.write(CTRL, 1)
    setpoints = []
    for line in range(3):
        run = engine.line(stripe_frames(engine, 500, COLUMNS, line)).run
        setpoints.append(None if run is None else run.setpoint)
    assert setpoints == [None, 1_000_000, 1_000_000], setpoints


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {str(error)[:200]}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
