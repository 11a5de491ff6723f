#!/usr/bin/env python3
"""GDS check against the layout."""

import argparse
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def say(text):
    print(f"gds check: {text}", flush=True)


def read_layer_map(path):
    text = open(path).read()
    found = re.search(r"<layer-map>layer_map\(('[^)]+)\)</layer-map>", text)
    if not found:
        raise SystemExit(f"gds check: no layer map in {path}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, spec = [part.strip() for part in entry.split(":")]
        layer, datatype = spec.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def read_def_pins(path):
    """Die area, units, component count by master, and pins (name to a list of (layer, box in DEF units))."""
    die = None
    units = None
    components = {}
    pins = {}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "END"):
                section = words[0] if words[0] == "COMPONENTS" else None
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
                components[words[2]] = components.get(words[2], 0) + 1
            elif words[0] == "PINS":
                break
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for record in " ".join(text).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        # Each PORT has its own shapes and placement
        for port in re.split(r"\+ PORT", record) if "+ PORT" in record else [record]:
            boxes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not boxes or not placed:
                continue
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            a, b, c, d = ORIENTATIONS[orientation]
            for layer, *corners in boxes:
                x0, y0, x1, y1 = (int(value) for value in corners)
                xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
                ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
                shapes.append((layer, (origin_x + min(xs), origin_y + min(ys), origin_x + max(xs), origin_y + max(ys))))
        pins[name] = shapes
    return die, units, components, pins


def main():
    parser = argparse.ArgumentParser(description="Check a GDS against the layout's DEF")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    misses = []

    # Read the layout's pins and the GDS
    layer_map = read_layer_map(arguments.layers)
    die, def_units, components, pins = read_def_pins(arguments.def_file)
    say(f"{arguments.def_file.rsplit('/', 1)[-1]}: {len(pins)} pins, {sum(components.values())} components")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    say(f"{arguments.gds.rsplit('/', 1)[-1]}: {layout.cells()} cells, database unit {layout.dbu} um")

    # Compare the top cell and its size
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        misses.append(f"top cells {tops}, expected only {arguments.top}")
        top = layout.cell(arguments.top) if layout.has_cell(arguments.top) else None
    else:
        top = layout.top_cell()
    if top is None:
        for miss in misses:
            say(f"MISS {miss}")
        say(f"FAIL, {len(misses)} misses")
        return 1
    scale = 1.0 / def_units
    die_um = tuple(round(value * scale, 4) for value in die)
    box = top.dbbox()
    box_um = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
    say(f"top cell {top.name}, extent {box_um} um, layout die {die_um} um")
    if box_um != die_um:
        misses.append(f"top cell extent {box_um} um differs from the die {die_um} um")
    boundary = layout.find_layer(*layer_map["DIEAREA"])
    if boundary is None or top.shapes(boundary).is_empty():
        misses.append("no die area shape on the DIEAREA layer")
    else:
        outline = top.shapes(boundary).each().__next__().dbbox()
        outline_um = tuple(round(value, 4) for value in (outline.left, outline.bottom, outline.right, outline.top))
        if outline_um != die_um:
            misses.append(f"die area shape {outline_um} um differs from the die {die_um} um")

    # Compare the placed cells with the layout's components, master by master
    # Vias are cells of the GDS as well, so only the components' masters are counted.
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in components:
            placed[name] = placed.get(name, 0) + instance.size()
    for name, count in sorted(components.items()):
        if placed.get(name, 0) != count:
            misses.append(f"{placed.get(name, 0)} placed {name} in the GDS, {count} in the layout")
    empty = sorted(name for name in components if layout.has_cell(name) and layout.cell(name).is_empty())
    say(f"{sum(placed.values())} placed cells of {len(components)} masters, {sum(components.values())} components in the layout")
    if empty:
        say(f"note: masters without shapes in the GDS: {' '.join(empty)}")

    # Find every pin label
    labels = {}
    label_layers = {name[:-len(".LABEL")]: spec for name, spec in layer_map.items() if name.endswith(".LABEL")}
    for layer_name, spec in label_layers.items():
        index = layout.find_layer(*spec)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer_name, text.x * layout.dbu, text.y * layout.dbu))

    # Check that each pin has a label on its layer, inside one of its shapes and on a pin shape
    pin_layers = {name[:-len(".PIN")]: spec for name, spec in layer_map.items() if name.endswith(".PIN")}
    labelled = 0
    for name, shapes in sorted(pins.items()):
        found = False
        for layer_name, x, y in labels.get(name, []):
            for shape_layer, (x0, y0, x1, y1) in shapes:
                if shape_layer != layer_name:
                    continue
                if not (x0 * scale - 1e-6 <= x <= x1 * scale + 1e-6 and y0 * scale - 1e-6 <= y <= y1 * scale + 1e-6):
                    continue
                index = layout.find_layer(*pin_layers[layer_name])
                point = kdb.Box(round(x / layout.dbu), round(y / layout.dbu), round(x / layout.dbu), round(y / layout.dbu))
                if index is not None and any(True for _ in top.shapes(index).each_touching(point)):
                    found = True
        if found:
            labelled += 1
        elif name not in labels:
            misses.append(f"pin {name} has no label")
        else:
            misses.append(f"pin {name}: no label on a pin shape of its layer inside its shapes {labels[name][:2]}")
    for name in sorted(set(labels) - set(pins)):
        misses.append(f"label {name} names no pin of the layout")
    say(f"{labelled} of {len(pins)} pins labelled on their pin shapes, {len(labels)} label names")

    if misses:
        for miss in misses[:20]:
            say(f"MISS {miss}")
        if len(misses) > 20:
            say(f"... and {len(misses) - 20} more")
        say(f"FAIL, {len(misses)} misses")
        return 1
    say(f"PASS, top cell {top.name}, {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, {labelled} pin labels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
