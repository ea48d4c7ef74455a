#!/usr/bin/env python3
"""Writes the exceptions of the top's [frozen] section from the ECO's change list.

Usage: frozen_except.py CHANGES TOML

CHANGES is build/zfe_top/eco_changes.txt of the patch (flow/eco_patch.tcl). The lines between the
markers in TOML's except list are replaced: the added registers, the removed gates of the old cones,
the removed repair buffers and the removed hold cells of release 1.2, each by its name in the start
database that the patch ran on. A rebuild of release 1.2 names its hold cells in another order, so
the list fits only that start, and the patch must write it again after each rebuild. Fails when a
marker is missing, a line of CHANGES is not understood, or the list would be empty.
"""
import re
import sys

BEGIN = "  # begin: written by scripts/eco/frozen_except.py from the patch's change list"
END = "  # end: written by scripts/eco/frozen_except.py"
KINDS = ("added register", "removed", "clock", "scan", "load", "added by repair", "placed", "summary")


def fail(message):
    print(f"frozen_except: {message}")
    sys.exit(1)


def quoted(names):
    lines = []
    line = "  "
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > 100 and line.strip():
            lines.append(line.rstrip())
            line = "  "
        line += item
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: frozen_except.py CHANGES TOML")
    registers, gates, buffers, hold_cells = [], [], [], []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = next((kind for kind in KINDS if line.startswith(kind + " ")), None)
            if kind is None:
                fail(f"{sys.argv[1]}:{number}: not understood: {line.strip()[:80]}")
            if kind == "added register":
                registers.append(words[2])
            elif kind == "removed":
                name = words[1]
                if name.startswith("hold_eco_"):
                    hold_cells.append(name)
                elif re.fullmatch(r"_\d+_", name):
                    gates.append(name)
                else:
                    buffers.append(name)
    if not (registers or gates or buffers or hold_cells):
        fail(f"{sys.argv[1]}: no change")
    block = [BEGIN]
    if registers:
        block.append("  # Added registers, on the clock leaf of the nearest register of their clock and in its scan")
        block.append("  # chain: the restart flag and the low half's carry flag of LINE_COUNT, and the measured flags of a")
        block.append("  # window beside its peak")
        block += quoted(sorted(registers))
    if gates:
        block.append("  # Gates of the old cones of LINE_COUNT's counter, the status copy of LINE_COUNT and the enable")
        block.append("  # of PEAK's clock gate, which drive nothing once the new cones are in")
        block += quoted(sorted(gates, key=lambda name: int(name.strip("_"))))
    if buffers:
        block.append("  # Release 1.2's repair buffers on those cones")
        block += quoted(sorted(buffers))
    if hold_cells:
        block.append("  # Release 1.2's hold cells on the old data nets of those registers, by their names in the")
        block.append("  # start database of the patch that wrote this list")
        block += quoted(sorted(hold_cells, key=lambda name: (len(name), name)))
    block.append(END)
    with open(sys.argv[2]) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        fail(f"{sys.argv[2]}: markers missing")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(sys.argv[2], "w") as handle:
        handle.write(head + "\n".join(block) + tail)
    print(f"frozen_except: {len(registers)} registers, {len(gates)} gates, {len(buffers)} buffers, "
          f"{len(hold_cells)} hold cells")


if __name__ == "__main__":
    main()
