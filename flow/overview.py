# Usage: openroad -python flow/overview.py build/zfe_top/final.odb runs/zfe_top_overview.png [--width 1600]
"""Overview picture of the routed top: slices, regions and bands, cells as dots and the clock trees."""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# Colours
WHITE = 0xffffff
DIE = 0x000000
REGION = 0xfdf0c8
BAND = 0xe2eef8
SLICE = 0xe8e8e8
SLICE_EDGE = 0x707070
CELL = 0xb4b4b4
CORE_CLOCK = 0xe00000
CORE_LEAF = 0xf2a8a8
TEST_CLOCK = 0x0048ff
TEST_LEAF = 0xa8bcff
LABEL = 0x202020

CORE_ROOTS = ("clk", "apb_clk")
TEST_ROOTS = ("scan_clk",)
TREE_CELL = re.compile(r"(BUF|INV|HB|ICG)")
CLOCK_BUFFER = re.compile(r"(clock|clkbuf|delaybuf|cts)")
CLOCK_MUX = re.compile(r"u_clock\w*\.u_mux$")
SLICE_INDEX = re.compile(r"g_slice\\?\[(\d+)\\?\]")


def is_physical(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
        or master.getName().startswith("TAPCELL")


def output_nets(inst, from_pin):
    """Nets that a clock edge at from_pin of inst reaches, empty where the tree ends."""
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("ICG"):
        # A clock gate holds a latch, so it counts as sequential, but its clock passes
        if from_pin != "CLK":
            return []
    elif master.isBlock() or master.isSequential():
        return []
    elif CLOCK_MUX.search(inst.getName()):
        # Only the functional input passes. The phase trees end at the muxes, so that the nets
        # behind them are drawn once, with the core clock.
        if from_pin != "A1":
            return []
    elif not TREE_CELL.match(name):
        return []
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isOutputSignal():
            nets.append(net)
    return nets


def trace_tree(roots, kind, owner):
    """Marks every net of the trees from roots, as trunk where it feeds further tree cells or a
    slice and as leaf where it ends at registers."""
    pending = [net for net in roots if net is not None]
    while pending:
        net = pending.pop()
        if net.getName() in owner:
            continue
        trunk = False
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            following = output_nets(iterm.getInst(), iterm.getMTerm().getName())
            pending.extend(following)
            trunk = trunk or bool(following) or iterm.getInst().getMaster().isBlock()
        owner[net.getName()] = (kind if trunk else kind + "_leaf", net)


def clock_nets(block):
    owner = {}
    trace_tree([block.findNet(name) for name in CORE_ROOTS], "core", owner)

    # Phase drivers of the ring, by their cell names
    phases = []
    for inst in block.getInsts():
        if re.fullmatch(r"u_phase[./]u_phase\d", inst.getName()):
            phases.extend(iterm.getNet() for iterm in inst.getITerms()
                          if iterm.isOutputSignal() and iterm.getNet() is not None)
    trace_tree([block.findNet(name) for name in TEST_ROOTS] + phases, "test", owner)

    # Clock nets that neither trace reaches, drawn as core leaves
    for net in block.getNets():
        if net.getName() in owner or net.getSigType() in ("POWER", "GROUND"):
            continue
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if net.getSigType() == "CLOCK" or (driver is not None and CLOCK_BUFFER.match(driver.getName())):
            owner[net.getName()] = ("core_leaf", net)
    return owner


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                yield shape.shape.xMin(), shape.shape.yMin(), shape.shape.xMax(), shape.shape.yMax()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        sys.exit(f"overview: missing database {arguments.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        sys.exit(f"overview: cannot read {arguments.database}")
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    layout = kdb.Layout()
    layout.dbu = 1.0 / microns
    top = layout.create_cell(block.getName())
    order = ["region", "band", "slice", "cell", "core_leaf", "test_leaf", "core", "test", "label", "die"]
    layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(order)}

    def box(kind, x0, y0, x1, y1):
        top.shapes(layers[kind]).insert(kdb.Box(x0, y0, x1, y1))

    generator = kdb.TextGenerator.default_generator()

    def label(text, x, y, height_um, align="centre"):
        glyphs = generator.text(text, layout.dbu, height_um / 0.7)
        bounds = glyphs.bbox()
        dx = x - (bounds.center().x if align == "centre" else bounds.left if align == "left" else bounds.right)
        dy = y - bounds.center().y
        top.shapes(layers["label"]).insert(glyphs.moved(dx, dy))
        return bounds.width()

    # Slices, and the top's regions and bands around them
    slices = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() == "zfe_slice":
            match = SLICE_INDEX.search(inst.getName())
            slices.append((int(match.group(1)) if match else len(slices), inst.getBBox()))
    if not slices:
        sys.exit(f"overview: no zfe_slice instance in {arguments.database}")
    slices.sort()
    row_x0 = min(bounds.xMin() for _, bounds in slices)
    row_x1 = max(bounds.xMax() for _, bounds in slices)
    row_y0 = min(bounds.yMin() for _, bounds in slices)
    row_y1 = max(bounds.yMax() for _, bounds in slices)

    box("region", core.xMin(), core.yMin(), row_x0, core.yMax())
    box("region", row_x1, core.yMin(), core.xMax(), core.yMax())
    box("band", row_x0, core.yMin(), row_x1, row_y0)
    box("band", row_x0, row_y1, row_x1, core.yMax())
    for index, bounds in slices:
        box("slice", bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
        label(f"slice {index}", (bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2,
              0.09 * (bounds.yMax() - bounds.yMin()) / microns)
    box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())

    # Standard cells as dots, without fill, taps and end caps
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        x, y = inst.getLocation()
        box("cell", x, y, x + master.getWidth(), y + master.getHeight())
        cells += 1

    # Clock trees as routed
    trees = clock_nets(block)
    segments = 0
    for kind, net in trees.values():
        for x0, y0, x1, y1 in wire_boxes(net):
            box(kind, x0, y0, x1, y1)
            segments += 1

    # Names and legend outside the die, so that they cover no cells
    height = die.yMax() - die.yMin()
    gap = 0.06 * height
    text_um = 0.045 * height / microns
    middle = (row_x0 + row_x1) // 2
    label("north band", middle, die.yMax() + gap, text_um)
    label("south band", middle, die.yMin() - gap, text_um)
    label("west region", die.xMin(), die.yMin() - gap, text_um, "left")
    label("east region", die.xMax(), die.yMin() - gap, text_um, "right")
    key = int(0.03 * height)
    key_y0 = int(die.yMax() + gap) - key // 2
    width = label("core clock trees (clk, apb_clk)", die.xMin(), die.yMax() + gap, text_um, "left")
    box("core", die.xMin() + width + key, key_y0, die.xMin() + width + 4 * key, key_y0 + key)
    width = label("test clock trees (scan_clk, shift phases)", die.xMax(), die.yMax() + gap, text_um, "right")
    box("test", die.xMax() - width - 4 * key, key_y0, die.xMax() - width - key, key_y0 + key)

    # Drawing
    styles = {
        "region": (REGION, 0x909090, 1, True),
        "band": (BAND, 0x909090, 1, True),
        "slice": (SLICE, SLICE_EDGE, 1, True),
        "cell": (CELL, CELL, 0, True),
        "core_leaf": (CORE_LEAF, CORE_LEAF, 1, True),
        "test_leaf": (TEST_LEAF, TEST_LEAF, 1, True),
        "core": (CORE_CLOCK, CORE_CLOCK, 2, True),
        "test": (TEST_CLOCK, TEST_CLOCK, 1, True),
        "label": (LABEL, LABEL, 0, True),
        "die": (WHITE, DIE, 2, False),
    }
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for kind in order:
        fill, frame, width, filled = styles[kind]
        properties = klay.LayerPropertiesNode()
        properties.source = f"{order.index(kind) + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 0.01 * (die.xMax() - die.xMin())
    window = kdb.DBox((die.xMin() - margin) / microns, (die.yMin() - 2.2 * gap) / microns,
                      (die.xMax() + margin) / microns, (die.yMax() + 2.2 * gap) / microns)
    view.zoom_box(window)
    picture_height = round(arguments.width * window.height() / window.width())
    view.save_image(arguments.picture, arguments.width, picture_height)
    print(f"overview: {len(slices)} slices, {cells} cells, {len(trees)} clock nets with {segments} wire "
          f"segments, {arguments.width} x {picture_height} px in {arguments.picture}")


main()
