#!/usr/bin/env python3
"""Compares two builds of one level stage by stage and names the first stage whose output differs.

Usage: compare_builds.py LEVEL BUILD_A BUILD_B [--work DIR]

BUILD_A and BUILD_B are build folders (each holding LEVEL/). Each stage's netlist is compared as
text, and each stage's database through its DEF (written by write_def.tcl): components (master,
place and orientation), pins, special nets and nets (connections and wires), counted item by item.
Netlists are compared without their source attributes, which name the build's folder. The script stops at the first stage that differs, after counting its differences, and exits 1;
it exits 0 when every stage that both builds hold is equal, and 2 when a stage is missing in one
build or a DEF can't be written or read.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys

# Stages in build order, as the flow of release 1.2 writes them
STAGES = {
    "zfe_slice": ["synth.v", "floorplan.odb", "macros.odb", "taps.odb", "scan.odb", "global_place.odb",
                  "stitched.odb", "placed.odb", "cts.odb", "routed.odb", "final.odb"],
    "zfe_top": ["synth.v", "floorplan.odb", "macros.odb", "taps.odb", "scan.odb", "global_place.odb",
                "stitched.odb", "placed.odb", "tree.odb", "local.odb", "balanced.odb", "cts.odb",
                "routed.odb", "routed_eco.odb", "trim_swaps.txt", "final.odb"],
}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS")


def fail(message):
    print(f"compare_builds: {message}")
    sys.exit(2)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def netlist_text(path):
    """A netlist without its source attributes, which name the build's own folder."""
    with open(path) as handle:
        return re.sub(r"\(\* src = \"[^\"]*\" \*\)", "", handle.read())


def write_def(db, out):
    if os.path.exists(out) and os.path.getmtime(out) >= os.path.getmtime(db):
        return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_def.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            env=dict(os.environ, DB=db, DEF=out + ".new"),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out + ".new"):
        fail(f"write_def failed on {db}:\n{result.stdout[-2000:]}")
    os.replace(out + ".new", out)


def read_def(path):
    """Items of each section by name, and the lines outside sections."""
    sections = {}
    header = []
    current = None
    item = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if current is None:
                words = text.split()
                if words and words[0] in SECTIONS and len(words) >= 2:
                    current = words[0]
                    sections.setdefault(current, {})
                    continue
                if words and words[0] in ("ROW", "TRACKS"):
                    sections.setdefault(words[0], {})[text] = text
                    continue
                header.append(text)
                continue
            if text == f"END {current}":
                if item is not None:
                    fail(f"{path}: item {item[0]} of {current} has no end")
                current = None
                continue
            if item is None:
                if not text.startswith("- "):
                    fail(f"{path}: unparsed line in {current}: {text[:80]}")
                item = [text.split()[1], [text]]
            else:
                item[1].append(text)
            if text.endswith(";"):
                name, lines = item
                sections[current][name] = "\n".join(lines)
                item = None
    if current is not None:
        fail(f"{path}: section {current} has no end")
    return header, sections


def compare_defs(path_a, path_b):
    header_a, sections_a = read_def(path_a)
    header_b, sections_b = read_def(path_b)
    lines = []
    if header_a != header_b:
        lines.append("  header differs")
    for section in sorted(set(sections_a) | set(sections_b)):
        items_a = sections_a.get(section, {})
        items_b = sections_b.get(section, {})
        only_a = set(items_a) - set(items_b)
        only_b = set(items_b) - set(items_a)
        changed = sorted(name for name in set(items_a) & set(items_b) if items_a[name] != items_b[name])
        if only_a or only_b or changed:
            lines.append(f"  {section}: {len(items_a)} and {len(items_b)} items, {len(only_a)} only in A, "
                         f"{len(only_b)} only in B, {len(changed)} differ")
            for name in changed[:5]:
                lines.append(f"    differs: {name}")
            for name in sorted(only_a)[:3]:
                lines.append(f"    only in A: {name}")
            for name in sorted(only_b)[:3]:
                lines.append(f"    only in B: {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--work", default="build/repeat")
    parser.add_argument("--stages", help="comma-separated stages, default all of the level")
    arguments = parser.parse_args()
    stages = arguments.stages.split(",") if arguments.stages else STAGES[arguments.level]
    for stage in stages:
        path_a = os.path.join(arguments.build_a, arguments.level, stage)
        path_b = os.path.join(arguments.build_b, arguments.level, stage)
        for path in (path_a, path_b):
            if not os.path.exists(path):
                fail(f"{path} is missing")
        if digest(path_a) == digest(path_b):
            print(f"{arguments.level} {stage}: equal (same bytes)")
            continue
        if not stage.endswith(".odb"):
            if stage.endswith(".v") and netlist_text(path_a) == netlist_text(path_b):
                print(f"{arguments.level} {stage}: equal (text without source attributes)")
                continue
            print(f"{arguments.level} {stage}: DIFFERS (text)")
            sys.exit(1)
        defs = []
        for tag, path in (("A", path_a), ("B", path_b)):
            folder = os.path.join(arguments.work, tag, arguments.level)
            os.makedirs(folder, exist_ok=True)
            out = os.path.join(folder, stage.replace(".odb", ".def"))
            write_def(path, out)
            defs.append(out)
        lines = compare_defs(*defs)
        if not lines:
            print(f"{arguments.level} {stage}: equal (DEF, the databases differ only in bytes)")
            continue
        print(f"{arguments.level} {stage}: DIFFERS, the first stage that does")
        print("\n".join(lines))
        sys.exit(1)
    print(f"{arguments.level}: every stage equal")


if __name__ == "__main__":
    main()
