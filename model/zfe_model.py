"""Line-level reference model of the Singaraja-ZFE slices and top."""

from dataclasses import dataclass, field

import numpy as np

COLUMNS = 2048
MIN_BLANK = 8
FILL_LINES = 2
FRACTION_BITS = 16
ONE = 1 << FRACTION_BITS
MASK32 = (1 << 32) - 1

# register addresses
CTRL = 0x00
THRESHOLD = 0x04
PLANE_STEP = 0x08
KZ = 0x0C
KV = 0x10
MIN_CONTRAST = 0x14
LOAD_Z = 0x18
LOAD_V = 0x1C
LOAD_CMD = 0x20

# status bits
BEAT_TIMEOUT = 1 << 0
BEAT_DISCARDED = 1 << 1
LINE_ERROR = 1 << 2
SLICE_MISMATCH = 1 << 3
PEAK_CLAMPED = 1 << 4
NO_PEAK = 1 << 5
LOW_CONTRAST = 1 << 6

EVENT_NAMES = {
    LINE_ERROR: "LINE_ERROR",
    SLICE_MISMATCH: "SLICE_MISMATCH",
    PEAK_CLAMPED: "PEAK_CLAMPED",
    NO_PEAK: "NO_PEAK",
    LOW_CONTRAST: "LOW_CONTRAST",
}

# window kinds
FILL = 0
MEASURED = 1
DROPPED = 2


def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


@dataclass
class Config:
    enable: bool = False
    surface: int = 0
    threshold: int = 0
    plane_step: int = 0
    kz: int = 0
    kv: int = 0
    min_contrast: int = 0

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers.get(CTRL, 0)
        return cls(
            enable=bool(ctrl & 1),
            surface=(ctrl >> 1) & 1,
            threshold=registers.get(THRESHOLD, 0) & 0x7FFFF,
            plane_step=registers.get(PLANE_STEP, 0) & 0xFFFF,
            kz=registers.get(KZ, 0) & 0x1FFFF,
            kv=registers.get(KV, 0) & 0x1FFFF,
            min_contrast=registers.get(MIN_CONTRAST, 0) & MASK32,
        )


# slice

def focus_measure(above, centre, below, edge, threshold):
    """Thresholded focus measure of centre columns 0..edge of one plane."""
    column = np.arange(edge + 1)
    left = np.maximum(column - 1, 0)
    right = np.minimum(column + 1, edge)
    a = above.astype(np.int64)
    b = centre.astype(np.int64)
    c = below.astype(np.int64)
    twice = 2 * b[column]
    horizontal = np.abs(twice - b[left] - b[right])
    vertical = np.abs(twice - a[column] - c[column])
    diagonal = (np.abs(twice - a[left] - c[right]) + np.abs(twice - a[right] - c[left])) >> 1
    measure = horizontal + vertical + diagonal
    measure[measure < threshold] = 0
    return measure


@dataclass
class SliceLine:
    sent: bool = False
    measured: bool = False
    error: bool = False
    totals: tuple = (0, 0, 0)
    fused_pixel: np.ndarray = field(default_factory=lambda: np.zeros(0, np.uint16))
    fused_plane: np.ndarray = field(default_factory=lambda: np.zeros(0, np.uint8))
    discarded: int = 0


class SliceModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = False
        self.enabled = False
        self.threshold = 0
        self.fill = FILL_LINES
        self.rows = [None, None]
        self.last_cycle = None

    def line(self, pixels, first_cycle, config):
        """Process one framed line; config is the one sampled at its pix_last.

        pixels has shape (3, count), the last pixel carrying pix_last.
        Returns a SliceLine, with sent = False for a discarded or disabled line.
        """
        pixels = np.asarray(pixels, dtype=np.int64)
        count = pixels.shape[1]
        assert count >= 1
        last_cycle = first_cycle + count - 1
        result = SliceLine()

        if not self.synced:
            result.discarded = count
        elif not self.enabled:
            self.fill = FILL_LINES
            self.rows = [None, None]
        else:
            result = self._enabled_line(pixels, first_cycle)

        self.synced = True
        self.last_cycle = last_cycle
        self.enabled = config.enable
        self.threshold = config.threshold
        return result

    def _enabled_line(self, pixels, first_cycle):
        count = pixels.shape[1]
        early = 0
        if self.last_cycle is not None:
            cycles = first_cycle + np.arange(count)
            early = int(np.count_nonzero(cycles <= self.last_cycle + MIN_BLANK))
        assert early < count, "pix_last inside the blanking window"

        kept = pixels[:, early:]
        length = kept.shape[1]
        width = min(length, COLUMNS)
        edge = width - 1
        error = early > 0 or length != COLUMNS

        current = np.zeros((3, COLUMNS), np.int64)
        if self.rows[0] is not None:
            current[:] = self.rows[0]
        current[:, :width] = kept[:, :width]

        result = SliceLine(sent=True, error=error, discarded=early + length - width)
        if self.fill > 0:
            self.fill -= 1
        else:
            above, centre = self.rows
            measures = np.stack([
                focus_measure(above[p], centre[p], current[p], edge, self.threshold)
                for p in range(3)
            ])
            plane = np.argmax(measures, axis=0)
            result.measured = True
            result.totals = tuple(int(m.sum()) for m in measures)
            result.fused_plane = plane.astype(np.uint8)
            result.fused_pixel = centre[plane, np.arange(width)].astype(np.uint16)

        self.rows = [self.rows[1], current]
        if error:
            self.fill = FILL_LINES
        return result


# top

def peak(c0, c1, c2):
    """Peak offset in Q1.16 plane steps and its events, from three totals.

    Returns (found, d, events).
    """
    numerator = c0 - c2
    denominator = c0 - 2 * c1 + c2
    if denominator == 0:
        return False, 0, NO_PEAK
    if denominator > 0:
        # convex tail: the sharpest outer plane gives the direction
        if c0 > c2:
            return True, -ONE, PEAK_CLAMPED
        if c2 > c0:
            return True, ONE, PEAK_CLAMPED
        return False, 0, NO_PEAK
    magnitude = abs(numerator)
    twice = 2 * abs(denominator)
    if magnitude > twice:
        return True, (-ONE if numerator > 0 else ONE), PEAK_CLAMPED
    quotient = (magnitude << FRACTION_BITS) // twice
    return True, (-quotient if numerator > 0 else quotient), 0


@dataclass
class History:
    value: int = 0
    surface: int = 0
    valid: bool = False


@dataclass
class Run:
    kind: int
    events: int
    updated: bool
    surface: int
    d: int
    setpoint: int
    z: tuple
    v: tuple
    totals: tuple
    line_count: int
    peak: int


class TopModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.z = [0, 0]
        self.v = [0, 0]
        self.history = [History() for _ in range(3)]
        self.line_count = 0
        self.peak = 0
        self.enabled = False

    def invalidate(self):
        self.history = [History() for _ in range(3)]

    def set_enable(self, enable):
        """The core takes a configuration copy; a rise of its ENABLE restarts the line count."""
        if enable and not self.enabled:
            self.line_count = 0
        if not enable:
            self.invalidate()
        self.enabled = enable

    def load(self, surface, z=None, v=None):
        if z is not None:
            self.z[surface] = wrap32(z)
        if v is not None:
            self.v[surface] = wrap32(v)

    def window(self, lines, config):
        """Close one window from every slice's line; returns a Run or None."""
        if not config.enable:
            self.invalidate()
            return None
        if not any(line.sent for line in lines):
            return None
        assert all(line.sent for line in lines), "slices disagree on enable"

        totals = tuple(sum(line.totals[p] for line in lines) for p in range(3))
        events = 0
        if any(line.error for line in lines):
            kind = DROPPED
            events |= LINE_ERROR
        elif len({line.measured for line in lines}) > 1:
            kind = DROPPED
            events |= SLICE_MISMATCH
        elif lines[0].measured:
            kind = MEASURED
        else:
            kind = FILL

        found = False
        d = 0
        contrast_ok = False
        if kind == MEASURED:
            found, d, peak_events = peak(*totals)
            events |= peak_events
            contrast_ok = sum(totals) >= config.min_contrast
            if not contrast_ok:
                events |= LOW_CONTRAST
            self.peak = d

        s = config.surface
        history_ok = all(h.valid and h.surface == s for h in self.history)
        updated = kind == MEASURED and found and contrast_ok and history_ok
        if updated:
            predicted = wrap32(self.z[s] + self.v[s])
            offset = (d * config.plane_step) >> FRACTION_BITS
            measured = wrap32(self.history[1].value + offset)
            residual = signed32(measured - predicted)
            self.z[s] = wrap32(predicted + ((config.kz * residual) >> FRACTION_BITS))
            self.v[s] = wrap32(self.v[s] + ((config.kv * residual) >> FRACTION_BITS))
        else:
            self.z[s] = wrap32(self.z[s] + self.v[s])

        setpoint = wrap32(self.z[s] + 2 * self.v[s])
        self.history = [History(setpoint, s, True)] + self.history[:2]
        self.line_count = wrap32(self.line_count + 1)
        return Run(kind, events, updated, s, d, setpoint, tuple(self.z), tuple(self.v),
                   totals, self.line_count, self.peak)


# whole engine

@dataclass
class LineResult:
    slices: list
    run: Run


class Engine:
    """Slices, top and the register file, driven line by line."""

    def __init__(self, num_slices=8):
        self.num_slices = num_slices
        self.registers = {}
        self.slices = [SliceModel() for _ in range(num_slices)]
        self.top = TopModel()

    def reset(self):
        """Core reset: the registers stay, and the first copy after it brings their ENABLE."""
        for piece in self.slices:
            piece.reset()
        self.top.reset()
        self.top.set_enable(self.config.enable)

    def apb_reset(self):
        """APB reset: registers to 0, and the core's copy of ENABLE with them."""
        self.registers = {}
        self.top.set_enable(False)

    def write(self, address, data):
        data &= MASK32
        if address == LOAD_CMD:
            surface = (data >> 2) & 1
            z = self.registers.get(LOAD_Z, 0) if data & 1 else None
            v = self.registers.get(LOAD_V, 0) if data & 2 else None
            self.top.load(surface, z, v)
        else:
            self.registers[address] = data
            if address == CTRL:
                self.top.set_enable(bool(data & 1))

    @property
    def config(self):
        return Config.from_registers(self.registers)

    def line(self, frames):
        """frames: per slice (pixels of shape (3, count), cycle of the first pixel)."""
        config = self.config
        lines = [piece.line(pixels, cycle, config)
                 for piece, (pixels, cycle) in zip(self.slices, frames)]
        run = self.top.window(lines, config)
        return LineResult(lines, run)
