#!/usr/bin/env python3
# ==============================================================================
# layout_check.py : partition abstract and GDS against the routed layout
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
        pins[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    block = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, set()).add(tuple(round(float(value) * 1000) for value in words[1:5]))
    width, height = (round(float(value) * 1000) for value in size.groups())
    return (width, height), pins, obstructions


def def_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place.group(3) != "N":
            raise ValueError(f"pin {name.group(1)} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        pins[name.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    return tuple(int(value) for value in die.groups()), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--instances", type=int, required=True)
    arguments = parser.parse_args()

    misses = []
    (width, height), lef_pins, obstructions = lef_macro(arguments.lef)
    die, layout_pins = def_pins(arguments.def_file)

    # Outline and pins
    if (die[2] - die[0], die[3] - die[1]) != (width, height):
        misses.append(f"abstract size {width}x{height} nm, layout die {die}")
    for name in sorted(set(layout_pins) - set(lef_pins)):
        misses.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef_pins) - set(layout_pins)):
        misses.append(f"pin {name} of the abstract is not in the layout")
    for name in sorted(set(lef_pins) & set(layout_pins)):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        layout_direction, layout_use, layout_shapes = layout_pins[name]
        if lef_direction != layout_direction or lef_use != layout_use:
            misses.append(f"pin {name}: {lef_direction} {lef_use} in the abstract, {layout_direction} {layout_use} in the layout")
        if lef_shapes != layout_shapes:
            misses.append(f"pin {name}: shapes differ ({len(lef_shapes)} in the abstract, {len(layout_shapes)} in the layout)")
    supplies = {name: use for name, (_, use, _) in lef_pins.items() if use in ("POWER", "GROUND")}
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        misses.append(f"supply pins of the abstract: {supplies}")

    # Obstructions
    whole = (die[0], die[1], die[2], die[3])
    for layer in ROUTING_LAYERS:
        if whole not in obstructions.get(layer, set()):
            misses.append(f"no obstruction over the whole outline on {layer}")

    # GDS of the partition and of the top
    partition = db.Layout()
    partition.read(arguments.gds)
    top_cells = partition.top_cells()
    if len(top_cells) != 1 or top_cells[0].name != "bma_port":
        misses.append(f"partition GDS top cells: {[cell.name for cell in top_cells]}")
    else:
        box = top_cells[0].dbbox()
        if round(box.width() * 1000) > width or round(box.height() * 1000) > height:
            misses.append(f"partition GDS extent {box} beyond the outline")
        if top_cells[0].child_instances() == 0:
            misses.append("partition GDS places no cell")
    top = db.Layout()
    top.read(arguments.top_gds)
    cell = top.cell("bma_port")
    if cell is None:
        misses.append("top GDS has no bma_port cell")
    else:
        placed = sum(1 for instance in top.top_cells()[0].each_inst() if instance.cell_index == cell.cell_index())
        if placed != arguments.instances:
            misses.append(f"top GDS places bma_port {placed} times, {arguments.instances} expected")
        if cell.is_empty() or cell.child_instances() == 0:
            misses.append("bma_port in the top GDS is empty")
        elif top_cells and cell.child_instances() != top_cells[0].child_instances():
            misses.append(f"bma_port in the top GDS holds {cell.child_instances()} instances, "
                          f"the partition GDS {top_cells[0].child_instances()}")

    print(f"abstract {width / 1000:.3f} x {height / 1000:.3f} um, {len(lef_pins)} pins "
          f"({len(supplies)} supply), layout {len(layout_pins)} pins")
    print(f"obstructions on {' '.join(sorted(obstructions))}")
    if cell is not None:
        print(f"top GDS: bma_port placed {placed} times, {cell.child_instances()} instances inside")
    for line in misses:
        print(f"miss: {line}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{verdict} partition abstract and GDS against the layout, {len(misses)} misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
