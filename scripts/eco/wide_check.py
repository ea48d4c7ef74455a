#!/usr/bin/env python3
"""Spacing to the wide-wire rule's drawn wires, read from a DEF as the GDS is made from it.

Usage: wide_check.py DEF TECH_LEF [--rule wide_wire] [--nets FILE]

Each routed segment of a net of the non-default rule is drawn at the rule's width (DEF
NONDEFAULTRULES), a TAPER path and every other net's segment at the layer's width, a point without
extension extends its segment by half the width, vias take the technology LEF's shapes, and RECT
patches their own. A shape of another signal net on the same layer that overlaps a wide segment's
extent in x or in y and lies closer to it in the other than the layer's minimum spacing (overlap
included) is a fault. Corner spacing is left to the router's checker.

The router models a wire of the rule at the layer's own width, since no width of the rule is in the
layers' width tables, while the DEF and the GDS draw it at the rule's width (flow/eco_wide.tcl).

With --nets, the faults' other nets are written to FILE, one a line, and their offending shapes to
FILE's .boxes twin as 'LAYER X0 Y0 X1 Y1 WX0 WY0 WX1 WY1' (the other shape, then the wide one), in
database units, for a route of their own. Exit 1 on any fault, and on any line of the DEF's routing
or a via that is not understood; exit 2 on a missing file or section.
"""
import argparse
import re
import sys

GRID = 2000


def fail(message, code=1):
    print(f"wide_check: {message}")
    sys.exit(code)


def read_lef(path):
    """Layer widths and spacings, and each via's metal shapes, in database units (1000 per um)."""
    layers, vias = {}, {}
    layer = via = None
    via_layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    for line in lines:
        text = line.split("#")[0].strip()
        m = re.match(r"LAYER (\S+)$", text)
        if m and via is None:
            layer = m.group(1)
            layers.setdefault(layer, {})
            continue
        m = re.match(r"VIA (\S+)", text)
        if m and layer is None:
            via = m.group(1)
            vias[via] = []
            continue
        if layer is not None:
            if text == f"END {layer}":
                layer = None
                continue
            m = re.match(r"(WIDTH|SPACING) ([\d.]+) ;$", text)
            if m and m.group(1).lower() not in layers[layer]:
                layers[layer][m.group(1).lower()] = round(float(m.group(2)) * 1000)
            m = re.match(r"TYPE (\S+) ;", text)
            if m:
                layers[layer]["type"] = m.group(1)
            if text.startswith("SPACINGTABLE"):
                layers[layer]["table"] = []
            m = re.match(r"WIDTH ([\d.]+) ([\d.]+)( ;)?$", text)
            if m and "table" in layers[layer]:
                layers[layer]["table"].append((round(float(m.group(1)) * 1000),
                                               round(float(m.group(2)) * 1000)))
        elif via is not None:
            if text == f"END {via}":
                via = None
                continue
            m = re.match(r"LAYER (\S+) ;", text)
            if m:
                via_layer = m.group(1)
                continue
            m = re.match(r"RECT (\S+) (\S+) (\S+) (\S+) ;", text)
            if m:
                vias[via].append((via_layer,) + tuple(round(float(v) * 1000) for v in m.groups()))
    metals = {name: data for name, data in layers.items()
              if data.get("type") == "ROUTING" and "width" in data and "spacing" in data}
    if not metals:
        fail(f"no routing layer with width and spacing in {path}", 2)
    for name in vias:
        vias[name] = [shape for shape in vias[name] if shape[0] in metals]
    return metals, vias


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)")


def read_def(path):
    """Units, non-default rules {rule: {layer: width}}, and nets {name: (rule, [statements])}."""
    units = None
    rules, nets = {}, {}
    section = None
    rule = net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    seen = set()
    with handle:
        for line in handle:
            text = line.strip()
            m = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if m:
                units = int(m.group(1))
            if re.match(r"NONDEFAULTRULES \d+ ;", text):
                section = "rules"
                seen.add(section)
                continue
            if re.match(r"NETS \d+ ;", text):
                section = "nets"
                seen.add(section)
                continue
            if text.startswith("END NONDEFAULTRULES") or text.startswith("END NETS"):
                section = None
                continue
            if section == "rules":
                m = re.match(r"- (\S+)", text)
                if m:
                    rule = m.group(1)
                    rules[rule] = {}
                m = re.match(r"\+ LAYER (\S+) WIDTH (\d+)", text)
                if m:
                    rules[rule][m.group(1)] = int(m.group(2))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = [None, [], False]
                if net is None:
                    continue
                m = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                if m:
                    nets[net][0] = m.group(1)
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    nets[net][2] = True
                body = re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", text) if re.match(r"(\+ ROUTED|NEW) ", text) else None
                if body is not None:
                    nets[net][1].append(body.rstrip(" ;"))
    if units is None or "nets" not in seen:
        fail(f"{path}: no UNITS or NETS section", 2)
    if units != 1000:
        fail(f"{path}: {units} database units per micron, the checker reads 1000", 2)
    return rules, nets


def statements_of(name, statements):
    """Each routing statement as (layer, taper, points, tail), with '*' resolved."""
    result = []
    for body in statements:
        taper = " TAPER" in body
        body = body.replace(" TAPER", "")
        m = re.match(r"(\S+)\s+(.*)$", body)
        if not m:
            fail(f"{name}: routing statement not understood: {body}")
        layer, rest = m.groups()
        points = []
        x = y = None
        position = 0
        for p in POINT.finditer(rest):
            if rest[position:p.start()].strip():
                break
            px, py, ext = p.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                fail(f"{name}: '*' without a previous point: {body}")
            points.append((x, y, None if ext is None else int(ext)))
            position = p.end()
        if not points:
            fail(f"{name}: routing statement without a point: {body}")
        tail = rest[position:].strip()
        if tail:
            m = re.match(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", tail)
            if m:
                tail = ("RECT",) + tuple(int(v) for v in m.groups())
            elif re.match(r"\S+$", tail):
                tail = ("VIA", tail)
            else:
                fail(f"{name}: routing statement not understood: {body}")
        else:
            tail = None
        result.append((layer, taper, tuple(points), tail))
    return result


def shapes_of(name, rule, statements, metals, vias, rule_widths):
    """The drawn shapes: (layer, x0, y0, x1, y1, wide)."""
    shapes = []
    for layer, taper, points, tail in statements:
        if layer not in metals:
            fail(f"{name}: routing statement on {layer}, not a routing layer")
        wide = rule is not None and not taper and layer in rule_widths
        width = rule_widths[layer] if wide else metals[layer]["width"]
        half = width // 2
        points = [(x, y, half if e is None else e) for x, y, e in points]
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                (xa, ea), (xb, eb) = sorted([(x0, e0), (x1, e1)])
                shapes.append((layer, xa - ea, y0 - half, xb + eb, y0 + half, wide))
            elif x0 == x1:
                (ya, ea), (yb, eb) = sorted([(y0, e0), (y1, e1)])
                shapes.append((layer, x0 - half, ya - ea, x0 + half, yb + eb, wide))
            else:
                fail(f"{name}: diagonal segment on {layer}")
        x, y, _ = points[-1]
        if tail is None:
            continue
        if tail[0] == "RECT":
            a, b, c, d = tail[1:]
            shapes.append((layer, x + a, y + b, x + c, y + d, False))
        elif tail[1] in vias:
            for via_layer, a, b, c, d in vias[tail[1]]:
                shapes.append((via_layer, x + a, y + b, x + c, y + d, False))
        else:
            fail(f"{name}: via {tail[1]} not in the technology LEF")
    return shapes


def required_spacing(metal, width):
    """The layer's spacing for a shape of this width (its spacing table at parallel run 0)."""
    spacing = metal["spacing"]
    for row_width, row_spacing in metal.get("table", []):
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def write_statement(out, layer, taper, points, tail):
    text = f"{layer} {int(taper)} " + " ".join(
        f"{x} {y} {'-' if e is None else e}" for x, y, e in points)
    if tail is not None:
        text += " " + " ".join(str(v) for v in tail)
    out.write(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--rule", default="wide_wire")
    parser.add_argument("--start", help="the start's DEF, whose tapered paths are given back")
    parser.add_argument("--out", help="prefix of the repair's lists (.tapers, .nets, .strips)")
    args = parser.parse_args()
    metals, vias = read_lef(args.tech_lef)
    rules, nets = read_def(args.def_file)
    if args.rule not in rules:
        fail(f"{args.def_file}: no non-default rule {args.rule}", 2)
    rule_widths = rules[args.rule]
    wide_nets = [name for name, (rule, _, _) in nets.items() if rule == args.rule]
    if not wide_nets:
        fail(f"{args.def_file}: no net of the rule {args.rule}", 2)
    parsed = {name: statements_of(name, body) for name, (rule, body, supply) in nets.items()
              if not supply}

    # Paths of the rule's nets that the start drew tapered and this layout draws at the rule's width
    retaper = {}
    if args.start:
        _, start_nets = read_def(args.start)
        for name in wide_nets:
            if name not in start_nets:
                continue
            tapered = {(layer, points, tail)
                       for layer, taper, points, tail in statements_of(name, start_nets[name][1])
                       if taper}
            fixed = []
            changed = 0
            for layer, taper, points, tail in parsed[name]:
                if not taper and (layer, points, tail) in tapered:
                    taper = True
                    changed += 1
                fixed.append((layer, taper, points, tail))
            if changed:
                retaper[name] = (changed, fixed)
                parsed[name] = fixed
        for name, (changed, _) in sorted(retaper.items()):
            print(f"wide_check: {name}: {changed} paths tapered in the start are drawn at the rule's width")

    shapes = {name: shapes_of(name, nets[name][0], statements, metals, vias, rule_widths)
              for name, statements in parsed.items()}
    index = {}
    wide_shapes = []
    for name in wide_nets:
        for shape in shapes[name]:
            layer, x0, y0, x1, y1, wide = shape
            if not wide:
                continue
            wide_shapes.append((name, shape))
            s = required_spacing(metals[layer], min(x1 - x0, y1 - y0))
            for gx in range((x0 - s) // GRID, (x1 + s) // GRID + 1):
                for gy in range((y0 - s) // GRID, (y1 + s) // GRID + 1):
                    index.setdefault((layer, gx, gy), []).append((name, shape))
    faults = {}
    for name, items in shapes.items():
        for shape in items:
            layer, x0, y0, x1, y1, _ = shape
            cells = set()
            for gx in range(x0 // GRID, x1 // GRID + 1):
                for gy in range(y0 // GRID, y1 // GRID + 1):
                    cells.add((layer, gx, gy))
            for cell in cells:
                for wide_name, wide in index.get(cell, ()):
                    if wide_name == name:
                        continue
                    s = required_spacing(metals[layer], max(min(x1 - x0, y1 - y0),
                                                            min(wide[3] - wide[1], wide[4] - wide[2])))
                    dx = max(wide[1] - x1, x0 - wide[3], 0)
                    dy = max(wide[2] - y1, y0 - wide[4], 0)
                    if (dx == 0 or dy == 0) and max(dx, dy) < s:
                        faults[(wide_name, name, shape[:5], wide[:5])] = (max(dx, dy), s)
    for (wide_name, name, shape, wide), (gap, s) in sorted(faults.items()):
        print(f"wide_check: {shape[0]}: {name} at {gap} nm from {wide_name}, {s} nm needed "
              f"(shape {shape[1:]}, wide shape {wide[1:]})")
    others = sorted({f[1] for f in faults})
    # The nets routed again: both sides of each fault. The router models a wire of the rule at its
    # drawn width only when it routes that wire itself (release 1.2's full route keeps the table's
    # spacing everywhere), so a wide net with a fault is routed again too.
    to_route = sorted({f[1] for f in faults} | {f[0] for f in faults})

    if args.out:
        # The rule's nets to be written again with their tapers
        with open(args.out + ".tapers", "w") as out:
            for name, (_, fixed) in sorted(retaper.items()):
                out.write(f"NET {name} {len(fixed)}\n")
                for statement in fixed:
                    write_statement(out, *statement)
        with open(args.out + ".nets", "w") as out:
            out.write("".join(f"{name}\n" for name in to_route))
        # Strips beside the wide segments for the route of those nets: the router models a wide
        # segment at the layer's width, so it is told where the drawn wire's spacing ends by a thin
        # obstruction (20 nm, under the spacing table's width) whose outer edge lies the spacing
        # needed less the layer's minimum spacing from the drawn edge, and whose inner edge lies at
        # least the minimum spacing from the router's view of the wire. M3 needs none: the route
        # keeps the rule's double spacing there, which leaves 27 nm to the drawn edge. On M2, where
        # the route takes the layer's spacing, strips go only beside the segments with a fault.
        kept = [(name, shape) for name, items in shapes.items() if name not in to_route
                for shape in items]
        kept_index = {}
        for name, shape in kept:
            for gx in range(shape[1] // GRID, shape[3] // GRID + 1):
                for gy in range(shape[2] // GRID, shape[4] // GRID + 1):
                    kept_index.setdefault((shape[0], gx, gy), []).append(shape)
        faulted = {wide for (_, _, _, wide) in faults}
        strips = []
        for name, shape in wide_shapes:
            layer, x0, y0, x1, y1, _ = shape
            if name in to_route or layer == "M3" or layer not in metals:
                continue
            if layer == "M2" and shape[:5] not in faulted:
                continue
            metal = metals[layer]
            width = min(x1 - x0, y1 - y0)
            inset = (width - metal["width"]) // 2
            if layer == "M2":
                inner = metal["spacing"] - inset
                outer = inner + metal["width"]
            else:
                outer = required_spacing(metal, width) - metal["spacing"]
                inner = outer - 20
            if inner + inset < metal["spacing"]:
                fail(f"strip beside {name} on {layer} too close to the router's view of the wire")
            if x1 - x0 >= y1 - y0:
                sides = [(x0, y1 + inner, x1, y1 + outer), (x0, y0 - outer, x1, y0 - inner)]
            else:
                sides = [(x1 + inner, y0, x1 + outer, y1), (x0 - outer, y0, x0 - inner, y1)]
            for box in sides:
                strip = (layer,) + box
                hit = False
                for gx in range(box[0] // GRID, box[2] // GRID + 1):
                    for gy in range(box[1] // GRID, box[3] // GRID + 1):
                        if any(overlaps(strip, other) for other in kept_index.get((layer, gx, gy), ())):
                            hit = True
                if not hit:
                    strips.append(strip)
        with open(args.out + ".strips", "w") as out:
            out.write("".join(" ".join(str(v) for v in strip) + "\n" for strip in sorted(set(strips))))
        print(f"wide_check: {len(retaper)} nets of the rule to taper again, {len(to_route)} nets to "
              f"route again, {len(set(strips))} strips for their route")
    print(f"wide_check: {len(wide_nets)} nets of {args.rule}, {len(wide_shapes)} wide segments, "
          f"{len(shapes)} signal nets; {len(faults)} shapes closer to a wide segment than the "
          f"spacing needed, on {len(others)} nets; {len(retaper)} nets with tapers drawn wide")
    sys.exit(1 if faults or retaper else 0)


if __name__ == "__main__":
    main()
