#!/usr/bin/env python3
"""Functional ECO plan: the cones of the new netlist that differ from the start netlist.

Registers, clock gates, macros and ports bound the cones. A net's signature is its driver cell
type and the signatures of that cell's inputs, so equal signatures mean equal logic. An endpoint
(an input of a register, clock gate or macro, or an output port) whose signature changed gets the
new cone; inside that cone every net whose signature exists in the start netlist is taken from
the start's cell, which must still be in the routed database, and the rest is copied.
"""

import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"cone_diff: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: output pins and storage of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            outputs = set()
            inputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
                elif direction and direction.group(1) in ("input", "inout"):
                    inputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                width = None
                if direction and direction.group(1) == "output":
                    outputs.add(bus.group(1) + "[*]")
            storage = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            cells[name] = {"outputs": outputs, "inputs": inputs, "storage": storage}
    return cells


# Structural Verilog as written by Yosys and OpenROAD
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    instances = {}
    aliases = {}
    statement_pattern = re.compile(r"\s*(.*?);", re.S)
    position = 0
    while True:
        match = statement_pattern.match(body, position)
        if not match or not match.group(1).strip():
            if match and match.end() > position:
                position = match.end()
                continue
            break
        position = match.end()
        statement = match.group(1).strip()
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in width.group(3).split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{clean_name(name)}[{bit}]")
            else:
                names = [clean_name(name) for name in rest.split(",")]
            if keyword == "input":
                inputs.update(names)
            elif keyword == "output":
                outputs.update(names)
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[clean_name(left)] = clean_name(right)
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", cell.group(3), re.S):
            if connection.group(2):
                pins[connection.group(1)] = clean_name(connection.group(2))
        instances[clean_name(cell.group(2))] = {"type": cell.group(1), "pins": pins}
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


def cell_function(type_name):
    """Cell type without drive strength and threshold flavor, so that sizes and flavors compare equal."""
    match = re.match(r"(.*?)x\d+(?:p\d+)?(?:_ASAP7_75t_\w+)$", type_name)
    return match.group(1) if match else type_name


def constant(net):
    match = re.fullmatch(r"1'[hb]([01])", net)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path, library):
        data = read_netlist(path)
        self.path = path
        self.inputs = data["inputs"]
        self.outputs = data["outputs"]
        self.instances = data["instances"]
        self.aliases = data["aliases"]
        self.library = library
        self.driver = {}
        for name, instance in self.instances.items():
            cell = self.cell(instance["type"])
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def rename(self, names):
        for old_name, new_name in names.items():
            self.instances[new_name] = self.instances.pop(old_name)
        for net, (name, pin) in list(self.driver.items()):
            if name in names:
                self.driver[net] = (names[name], pin)
        self.memo = {}

    def cell(self, type_name):
        if type_name not in self.library:
            fail(f"{self.path}: no Liberty for cell {type_name}")
        return self.library[type_name]

    def is_boundary(self, name):
        cell = self.cell(self.instances[name]["type"])
        return cell["storage"] or type_is_macro(self.instances[name]["type"])

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = constant(current)
            if value is not None:
                self.memo[current] = ("const", value)
                stack.pop()
                continue
            if current in self.inputs and current not in self.driver:
                self.memo[current] = ("port", current)
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            if self.is_boundary(name):
                self.memo[current] = ("pin", name, pin)
                stack.pop()
                continue
            cell = self.cell(instance["type"])
            pending = [self.resolve(n) for p, n in instance["pins"].items()
                       if p not in cell["outputs"] and self.resolve(n) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = cell_function(instance["type"])
            if function == "BUF":
                self.memo[current] = self.memo[self.resolve(instance["pins"]["A"])]
            elif function == "INV":
                inner = self.memo[self.resolve(instance["pins"]["A"])]
                self.memo[current] = inner[1] if inner[0] == "inv" else ("inv", inner)
            else:
                inputs = tuple(sorted((p, self.memo[self.resolve(n)]) for p, n in instance["pins"].items()
                                      if p not in cell["outputs"]))
                self.memo[current] = ("gate", function, pin, hash(inputs))
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if not self.is_boundary(name):
                continue
            cell = self.cell(instance["type"])
            for pin, net in instance["pins"].items():
                if pin not in cell["outputs"]:
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


MACRO_PATTERNS = []


def type_is_macro(type_name):
    return any(re.fullmatch(pattern, type_name) for pattern in MACRO_PATTERNS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist that the start database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro cell names")
    parser.add_argument("--endpoints", nargs="*", default=None,
                        help="patterns of the endpoints that the change reaches; others must compare equal")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    MACRO_PATTERNS.extend(re.escape(name) for name in arguments.macros)
    library = read_liberty(arguments.liberty)
    for name in arguments.macros:
        if name not in library:
            fail(f"no Liberty for macro {name}")
    start = Netlist(arguments.start, library)
    new = Netlist(arguments.new, library)
    routed = read_netlist(arguments.routed)
    routed_instances = routed["instances"]

    # Yosys names a register after its signal and the kind of flop it inferred, so a register whose
    # reset or enable the change turned into logic, or the reverse, comes back under a new suffix.
    # It is the same register: it keeps its start name.
    def base_name(name):
        return name.split("$", 1)[0]

    start_registers = {}
    for name in start.instances:
        if start.is_boundary(name):
            start_registers.setdefault(base_name(name), []).append(name)
    renamed = {}
    for name in list(new.instances):
        if name in start.instances or not new.is_boundary(name):
            continue
        candidates = [other for other in start_registers.get(base_name(name), [])
                      if other not in new.instances
                      and start.instances[other]["type"] == new.instances[name]["type"]]
        if len(candidates) == 1:
            renamed[name] = candidates[0]
    new.rename(renamed)

    # Start nets by signature, driven by a gate that the routed database still holds
    start_by_signature = {}
    for net, (name, pin) in start.driver.items():
        if start.is_boundary(name) or name not in routed_instances:
            continue
        if cell_function(start.instances[name]["type"]) == "BUF":
            continue
        start_by_signature.setdefault(start.signature(net), (name, pin))

    # Registers and macros that appear or disappear
    new_boundary = {name for name in new.instances if new.is_boundary(name)}
    start_boundary = {name for name in start.instances if start.is_boundary(name)}
    added = sorted(new_boundary - start_boundary)
    removed = sorted(start_boundary - new_boundary)
    for name in new_boundary & start_boundary:
        if new.instances[name]["type"] != start.instances[name]["type"]:
            fail(f"{name} changes from {start.instances[name]['type']} to {new.instances[name]['type']}")
    for name in new_boundary & start_boundary:
        if name not in routed_instances:
            fail(f"register {name} is not in the routed database")

    # Changed endpoints
    start_points = start.endpoints()
    changed = []
    restructured = []
    for key, net in sorted(new.endpoints().items()):
        if key[0] in added:
            continue
        if key not in start_points:
            fail(f"endpoint {key} is new on an existing cell")
        if new.signature(net) != start.signature(start_points[key]):
            if arguments.endpoints is None or any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern)
                                                  for pattern in arguments.endpoints):
                changed.append(key)
            else:
                restructured.append(key)

    # Copy the changed cones, taking unchanged logic from the start
    cells = {}
    counter = [0]

    def reference(net):
        net = new.resolve(net)
        value = constant(net)
        if value is not None:
            return {"kind": "const", "value": int(value)}
        signature = new.signature(net)
        if signature[0] == "port":
            return {"kind": "port", "name": net}
        if signature[0] == "undriven":
            fail(f"net {net} of the new netlist has no driver")
        if signature[0] == "pin":
            return {"kind": "pin", "inst": signature[1], "pin": signature[2]}
        if signature in start_by_signature:
            name, pin = start_by_signature[signature]
            return {"kind": "pin", "inst": name, "pin": pin}
        name, pin = new.driver[net]
        if cell_function(new.instances[name]["type"]) == "BUF":
            return reference(new.instances[name]["pins"]["A"])
        if name not in cells:
            counter[0] += 1
            cells[name] = {"name": f"{arguments.prefix}_cell_{counter[0]}", "master": new.instances[name]["type"],
                           "source": name, "inputs": {}, "outputs": {}}
            cell = new.cell(new.instances[name]["type"])
            for cell_pin, cell_net in new.instances[name]["pins"].items():
                if cell_pin in cell["outputs"]:
                    cells[name]["outputs"][cell_pin] = f"{arguments.prefix}_net_{counter[0]}_{cell_pin}"
            for cell_pin, cell_net in new.instances[name]["pins"].items():
                if cell_pin not in cell["outputs"]:
                    cells[name]["inputs"][cell_pin] = reference(cell_net)
        return {"kind": "new", "net": cells[name]["outputs"][pin]}

    sys.setrecursionlimit(100000)
    endpoints = []
    for key in changed:
        if key[0] == "port":
            fail(f"output port {key[1]} changes; the patch reconnects only cell pins")
        endpoints.append({"inst": key[0], "pin": key[1], "driver": reference(new.instances[key[0]]["pins"][key[1]])})

    registers = []
    for name in added:
        instance = new.instances[name]
        cell = new.cell(instance["type"])
        pins = {}
        for pin, net in instance["pins"].items():
            if pin in cell["outputs"]:
                net_name = re.sub(r"[^\w]", "_", f"{arguments.prefix}_{name}_{pin}")
                pins[pin] = {"kind": "output", "net": net_name}
            else:
                pins[pin] = reference(net)
        # Existing registers on the same clock, for the clock leaf beside the new one
        clock_net = instance["pins"].get("CLK")
        peers = []
        if clock_net is not None:
            clock_signature = new.signature(clock_net)
            for other in sorted(start_boundary):
                other_clock = start.instances[other]["pins"].get("CLK")
                if other_clock is not None and start.instances[other]["type"] == instance["type"] \
                        and start.signature(other_clock) == clock_signature:
                    peers.append(other)
        registers.append({"name": name, "master": instance["type"], "pins": pins, "clock_peers": peers})

    # A new register's output feeds new or changed logic only
    new_outputs = {}
    for register in registers:
        for pin, value in register["pins"].items():
            if value.get("kind") == "output":
                new_outputs[(register["name"], pin)] = value["net"]

    def rewrite(value):
        if value.get("kind") == "pin" and (value["inst"], value["pin"]) in new_outputs:
            return {"kind": "new", "net": new_outputs[(value["inst"], value["pin"])]}
        return value

    for cell in cells.values():
        cell["inputs"] = {pin: rewrite(value) for pin, value in cell["inputs"].items()}
    for endpoint in endpoints:
        endpoint["driver"] = rewrite(endpoint["driver"])
    for register in registers:
        register["pins"] = {pin: rewrite(value) if value.get("kind") != "output" else value
                            for pin, value in register["pins"].items()}

    plan = {
        "prefix": arguments.prefix,
        "start": arguments.start,
        "new": arguments.new,
        "registers_added": registers,
        "registers_removed": removed,
        "registers_renamed": renamed,
        "endpoints": endpoints,
        "restructured": [f"{name}/{pin}" for name, pin in restructured],
        "cells": sorted(cells.values(), key=lambda cell: cell["name"]),
    }
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"cone_diff: {len(endpoints)} changed endpoints, {len(registers)} registers added, "
          f"{len(removed)} removed, {len(cells)} cells to copy, {len(restructured)} endpoints restructured only")
    for old_name, new_name in sorted(renamed.items()):
        print(f"  register {old_name} is the start's {new_name}")
    for endpoint in endpoints:
        print(f"  endpoint {endpoint['inst']}/{endpoint['pin']}")
    for register in registers:
        print(f"  register {register['name']} ({register['master']}), {len(register['clock_peers'])} on its clock")
    if removed:
        fail("registers removed: " + " ".join(removed))


if __name__ == "__main__":
    main()
