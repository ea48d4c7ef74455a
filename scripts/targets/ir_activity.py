#!/usr/bin/env python3
"""Pixel-input toggle rates of the bench cases, for the power of the IR-drop check."""

import sys
from pathlib import Path

import numpy as np

PLANES = 3
PIXEL_BITS = 16
WORD_PIXELS = 8


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def case_rates(cases_dir, name):
    count = [int(word, 16) for word in read_hex(cases_dir / f"{name}.count.hex")]
    words = read_hex(cases_dir / f"{name}.pix.hex")
    slices = len(words[0]) * 4 // (PLANES * PIXEL_BITS) if words else 0
    if len(words) != count[1] or slices == 0:
        raise ValueError(f"{name}: {len(words)} pixel words, the count file says {count[1]}")

    # pixels[word, plane, slice] as 16-bit values
    data = np.frombuffer(b"".join(bytes.fromhex(word) for word in words), dtype=">u2")
    pixels = data.reshape(len(words), PLANES, slices)[:, ::-1, ::-1].astype(np.uint16)

    toggles = 0
    transitions = 0
    ones = 0
    samples = 0
    word_toggles = 0
    word_transitions = 0
    for line in read_hex(cases_dir / f"{name}.lines.hex"):
        value = int(line, 16)
        offset = value >> 192
        for slice_index in range(slices):
            frame = (value >> (24 * slice_index)) & 0xFFFFFF
            pixel_count = frame & 0xFFF
            if pixel_count < 2:
                continue
            run = np.ascontiguousarray(pixels[offset:offset + pixel_count, :, slice_index])
            toggles += int(np.unpackbits((run[1:] ^ run[:-1]).view(np.uint8)).sum())
            transitions += (pixel_count - 1) * PLANES
            ones += int(np.unpackbits(run.view(np.uint8)).sum())
            samples += pixel_count * PLANES
            # A line-buffer word holds eight pixels, so its bits change between pixels eight apart
            if pixel_count > WORD_PIXELS:
                word_toggles += int(np.unpackbits((run[WORD_PIXELS:] ^ run[:-WORD_PIXELS]).view(np.uint8)).sum())
                word_transitions += (pixel_count - WORD_PIXELS) * PLANES
    if transitions == 0:
        raise ValueError(f"{name}: no line with two or more pixels")
    return {
        "toggle": toggles / (transitions * PIXEL_BITS),
        "duty": ones / (samples * PIXEL_BITS),
        "word_toggle": word_toggles / (word_transitions * PIXEL_BITS),
        "pixels": samples // PLANES,
    }


def main():
    cases_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parents[2] / "tests" / "cases"
    names = sorted(path.name[:-len(".pix.hex")] for path in cases_dir.glob("*.pix.hex"))
    if not names:
        print(f"no cases in {cases_dir}", file=sys.stderr)
        return 1
    rates = {name: case_rates(cases_dir, name) for name in names}
    for name in names:
        rate = rates[name]
        print(f"CASE {name} {rate['toggle']:.5f} {rate['duty']:.5f} {rate['word_toggle']:.5f} {rate['pixels']}")
    densest = max(names, key=lambda name: rates[name]["toggle"])
    rate = rates[densest]
    print(f"DENSEST {densest} {rate['toggle']:.5f} {rate['duty']:.5f} {rate['word_toggle']:.5f} {rate['pixels']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
