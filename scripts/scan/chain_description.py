#!/usr/bin/env python3
"""Writes the scan chain and shift phase description of zfe_top from the slice and top databases."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

TRACE_SCRIPT = "scripts/scan/chain_trace.tcl"
TEST_CONTROL = re.compile(r"u_phase[./]")


class Trace:
    def __init__(self, path):
        self.database = None
        self.design = None
        self.flops = {}
        self.blocks = {}
        self.chains = {}
        self.elements = defaultdict(list)
        self.off_chain = []
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                kind = fields[0]
                if kind == "database":
                    self.database = fields[1]
                elif kind == "design":
                    self.design = fields[1]
                elif kind == "flop":
                    self.flops[fields[1]] = (fields[2], fields[3], int(fields[4]))
                elif kind == "block":
                    self.blocks[fields[1]] = (fields[2], fields[3], int(fields[4]))
                elif kind == "chain":
                    bit = int(fields[1])
                    self.chains[bit] = {"in": fields[2], "out": fields[3],
                                        "length": int(fields[4]), "tail": int(fields[5])}
                elif kind == "element":
                    bit = int(fields[1])
                    if fields[2] == "flop":
                        self.elements[bit].append(("flop", fields[3], int(fields[4])))
                    else:
                        self.elements[bit].append(("block", (fields[3], int(fields[4])), int(fields[5])))
                elif kind == "off_chain":
                    self.off_chain.append(fields[1])


def trace(database, output, threads):
    if not os.path.isfile(database):
        sys.exit(f"chain description: FAIL (missing database {database})")
    environment = dict(os.environ, DATABASE=database, TRACE=output)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), TRACE_SCRIPT],
                            env=environment, capture_output=True, text=True)
    with open(output + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(output):
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line]
        print("\n".join(errors[:20]))
        sys.exit(f"chain description: FAIL (tracing {database}, see {output}.log)")
    return Trace(output)


def phase_of(source, parity):
    match = re.fullmatch(r"phase(\d)", source)
    if not match:
        return None
    return (int(match.group(1)) + 2 * parity) % 4


def plain(name):
    return name.replace("\\", "")


def slice_index(name):
    match = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-db", default="build/zfe_slice/placed.odb")
    parser.add_argument("--top-db", default="build/zfe_top/placed.odb")
    parser.add_argument("--output", default="doc/scan_chains.txt")
    parser.add_argument("--work", default="build/scan/chains")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    slice_trace = trace(arguments.slice_db, os.path.join(arguments.work, "trace_slice.txt"), arguments.threads)
    top_trace = trace(arguments.top_db, os.path.join(arguments.work, "trace_top.txt"), arguments.threads)
    problems = []

    # Slice: every flop on its clock port's rising edge and on one of its chains
    slice_clocks = Counter((source, parity) for _, source, parity in slice_trace.flops.values())
    for (source, parity), count in slice_clocks.items():
        if source != "port:clk" or parity != 0:
            problems.append(f"{count} slice flops clocked from {source} {'falling' if parity else 'rising'}")
    slice_flops = len(slice_trace.flops)
    for name in slice_trace.off_chain:
        problems.append(f"slice flop {name} is on no chain")
    slice_chain_count = len(slice_trace.chains)
    if sorted(slice_trace.chains) != list(range(slice_chain_count)) or slice_chain_count == 0:
        problems.append(f"the slice has chains {sorted(slice_trace.chains)}, not 0 to {slice_chain_count - 1}")
    for bit, chain in sorted(slice_trace.chains.items()):
        if chain["out"] != f"scan_out[{bit}]":
            problems.append(f"slice chain {bit} ends at {chain['out']}")

    # Top: slices and their phases, own flops and their phases
    slices = {name: value for name, value in top_trace.blocks.items() if value[0] == "zfe_slice"}
    num_slices = len(slices)
    top_chain_bits = sorted(bit for bit in top_trace.chains if bit >= slice_chain_count * num_slices)
    slice_phase = {}
    for name, (master, source, parity) in sorted(slices.items()):
        index = slice_index(name)
        phase = phase_of(source, parity)
        expected = (index + 8 - num_slices) % 4 if index is not None else None
        if phase is None or phase != expected:
            problems.append(f"{name} is clocked from {source} (parity {parity}) in test, expected phase {expected}")
        slice_phase[name] = phase

    flops_per_phase = Counter()
    for name, phase in slice_phase.items():
        if phase is not None:
            flops_per_phase[phase] += slice_flops
    top_phase = {}
    for name, (master, source, parity) in top_trace.flops.items():
        phase = phase_of(source, parity)
        top_phase[name] = phase
        if phase is not None:
            flops_per_phase[phase] += 1
        elif not TEST_CONTROL.search(name):
            problems.append(f"top flop {name} is clocked from {source} in test, not from a phase")
    for name in top_trace.off_chain:
        if not TEST_CONTROL.search(name):
            problems.append(f"top flop {name} is on no chain")
    phase_total = sum(flops_per_phase.values())

    # Chains seen from the top ports
    rows = []
    for bit, chain in sorted(top_trace.chains.items()):
        elements = top_trace.elements[bit]
        if chain["out"] != f"scan_out[{bit}]":
            problems.append(f"chain from scan_in[{bit}] ends at {chain['out']}")
        if bit < slice_chain_count * num_slices:
            blocks = [element for element in elements if element[0] == "block"]
            if len(elements) != 1 or len(blocks) != 1:
                problems.append(f"scan_in[{bit}] does not pass exactly one slice chain and nothing else")
                continue
            (instance, slice_bit), entry_parity = blocks[0][1], blocks[0][2]
            if slice_index(instance) != bit // slice_chain_count or slice_bit != bit % slice_chain_count:
                problems.append(f"scan_in[{bit}] reaches {instance} chain {slice_bit}")
            inner = slice_trace.chains[slice_bit]
            inverting = (entry_parity + inner["tail"] + chain["tail"]) % 2
            rows.append((bit, slice_phase.get(instance), instance, slice_bit, inner["length"], inverting, entry_parity))
        else:
            if any(element[0] != "flop" for element in elements):
                problems.append(f"top chain scan_in[{bit}] passes a slice")
            for element in elements:
                if element[0] == "flop" and TEST_CONTROL.search(element[1]):
                    problems.append(f"test control flop {element[1]} is on chain scan_in[{bit}]")
            phases = {top_phase.get(element[1]) for element in elements if element[0] == "flop"}
            if phases != {0}:
                problems.append(f"top chain scan_in[{bit}] holds flops on phases {sorted(phases, key=str)}")
            inverting = chain["tail"]
            rows.append((bit, 0, "top", bit - slice_chain_count * num_slices, len(elements), inverting, 0))
        if elements and elements[-1][0] == "flop" and re.search(r"sync.*meta", elements[-1][1]):
            problems.append(f"chain scan_in[{bit}] ends on synchronizer first stage {elements[-1][1]}")
    for bit, chain in slice_trace.chains.items():
        last = slice_trace.elements[bit][-1][1] if slice_trace.elements[bit] else ""
        if re.search(r"sync.*meta", last):
            problems.append(f"slice chain {bit} ends on synchronizer first stage {last}")

    # Description
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by scripts/scan/chain_description.py from {arguments.slice_db} and "
                  f"{arguments.top_db}; do not edit\n")
        out.write(f"design zfe_top num_slices {num_slices} slice_chains {slice_chain_count} top_chains {len(top_chain_bits)}\n")
        out.write(f"slice_flops {slice_flops} top_flops {len(top_trace.flops)}\n")
        out.write("# Shift: test_mode 1, scan_en 1, scan_clk 1.25 ns. The phase ring is cleared while test_mode\n"
                  "# is low, so scan_clk rising edges 1, 2, 3 and 4 after test_mode rises are the first edges of\n"
                  "# shift_ph0, ph1, ph2 and ph3, and every fourth edge after them is the same phase again.\n"
                  "# scan_en is sampled on shift_ph0 and retimed, so it changes one shift cycle ahead, and the\n"
                  "# first shift cycle after test_mode rises only loads the retiming flops.\n"
                  "# A scan flop stores the bit at its SI pin and shows its complement on QN. The bit stored in a\n"
                  "# flop is the bit at the chain's scan_in pin XOR the flop's inversion column, and a chain is\n"
                  "# inverting when scan_out shows the complement of the bit shifted in length cycles earlier.\n")
        out.write("\nphases\n# Flops clocked by each phase edge in test; the two ring flops run on scan_clk itself\n"
                  "# phase flops share owners\n")
        for phase in range(4):
            owners = [name for name, value in sorted(slice_phase.items(), key=lambda item: slice_index(item[0]))
                      if value == phase]
            if phase == 0:
                owners.append("top")
            share = 100.0 * flops_per_phase[phase] / phase_total if phase_total else 0.0
            out.write(f"phase {phase} {flops_per_phase[phase]} {share:.1f}% {' '.join(plain(owner) for owner in owners)}\n")
        out.write("\nchains\n# scan_in scan_out phase owner owner_chain length inverting entry_inversion\n")
        for bit, phase, owner, owner_chain, length, inverting, entry in rows:
            out.write(f"chain scan_in[{bit}] scan_out[{bit}] {phase} {plain(owner)} {owner_chain} {length} "
                      f"{'yes' if inverting else 'no'} {entry}\n")
        out.write("\n# Slice chains, shift-in order, instance names inside zfe_slice (same in every slice);\n"
                  "# inversion counted from the slice's scan_in pin\n")
        for bit in sorted(slice_trace.chains):
            out.write(f"\nslice_chain {bit} length {slice_trace.chains[bit]['length']}\n")
            for position, (_, name, parity) in enumerate(slice_trace.elements[bit], 1):
                out.write(f"{position} {plain(name)} {parity}\n")
        out.write("\n# Top chains, shift-in order, instance names in zfe_top\n")
        for bit in top_chain_bits:
            elements = top_trace.elements[bit]
            out.write(f"\ntop_chain {bit - slice_chain_count * num_slices} scan_in[{bit}] length {len(elements)}\n")
            for position, (_, name, parity) in enumerate(elements, 1):
                out.write(f"{position} {plain(name)} {parity}\n")
        out.write("\nproblems\n")
        for problem in problems:
            out.write(f"problem {plain(problem)}\n")
        out.write("end\n")

    for problem in problems[:20]:
        print(f"problem: {problem}")
    print(f"chain description: written to {arguments.output} ({len(rows)} chains, {len(problems)} problems)")


if __name__ == "__main__":
    main()
