#!/usr/bin/env python3
# ==============================================================================
# overview_picture.py : placement of the routed top by module
# ==============================================================================

import argparse
import collections
import os
import re
import sys

import numpy
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import write_png  # noqa: E402

# ------------------------------------------------------------------------------
# Classes and colours
# ------------------------------------------------------------------------------

WHITE = numpy.array([255, 255, 255], numpy.float64)
BLACK = numpy.array([0, 0, 0], numpy.float64)

CELL_CLASSES = [
    ("bus", "bus stages (u_bus)", (230, 120, 20)),
    ("estimator", "estimator", (40, 150, 60)),
    ("writer", "window writers", (40, 90, 200)),
    ("ring", "ring node", (200, 30, 140)),
    ("rest", "other top logic", (120, 120, 120)),
]
CLASS_ORDER = {key: index for index, (key, _text, _colour) in enumerate(CELL_CLASSES)}
PARTITION_COLOUR = (205, 218, 235)
BUFFER_COLOUR = (90, 60, 40)
BANK_COLOUR = (120, 40, 160)
OUTLINE_COLOUR = (30, 30, 30)

CELL_RULES = [
    (re.compile(r"u_bus\."), "bus"),
    (re.compile(r"u_estimator\."), "estimator"),
    (re.compile(r"gen_port\\?\[\d+\\?\]\.(u_writer|gen_buffer)"), "writer"),
    (re.compile(r"u_ring\."), "ring"),
    (re.compile(r"(u_streamer|u_router|u_reset)\.|clkbuf_"), "rest"),
]

# Clock, scan and very wide nets would join every module, so the walk over
# the nets leaves them out.
SKIPPED_PINS = {"CLK", "SI", "SE", "GCLK", "ENA"}
WIDEST_NET = 24
PHYSICAL_CELL = re.compile(r"^(FILLER|TAP|DECAP)")


def fail(message):
    sys.exit(f"overview_picture: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty input {path}")


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        need_file(path)
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if line.startswith("MACRO "):
                    macro = fields[1]
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "END" and fields[1:] == [macro]:
                    macro = None
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


# ------------------------------------------------------------------------------
# DEF components and nets
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    need_file(path)
    units = None
    die = None
    components = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                net = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components[name] = (cell, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                elif net is None or not stripped.startswith("("):
                    net = None
                    continue
                head = stripped.split("+", 1)[0]
                net.extend(CONNECTION.findall(head))
                if "+" in stripped or ";" in stripped:
                    net = None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not components:
        fail(f"{path}: no placed components")
    if not nets:
        fail(f"{path}: no nets")
    return units, die, components, nets


# ------------------------------------------------------------------------------
# Module of each standard cell
# ------------------------------------------------------------------------------

def classify(components, sizes, macros):
    labels = {}
    for name, (cell, *_rest) in components.items():
        if name in macros or PHYSICAL_CELL.match(cell) or PHYSICAL_CELL.match(name):
            continue
        if cell not in sizes:
            fail(f"cell {cell} of {name} has no LEF size")
        labels[name] = None
        for pattern, label in CELL_RULES:
            if pattern.match(name):
                labels[name] = label
                break
    return labels


# A cell without a module name (a gate of the flattened netlist, a repair or
# hold buffer) takes the most common module among its labelled neighbours,
# one ring of neighbours a round, a tie going to the first class. Cells that
# no walk reaches count as other logic.
def spread_labels(labels, nets):
    neighbours = collections.defaultdict(set)
    for net in nets:
        cells = [name for name, pin in net if name in labels and pin not in SKIPPED_PINS]
        if len(cells) < 2 or len(cells) > WIDEST_NET:
            continue
        for name in cells:
            neighbours[name].update(cells)
    frontier = [name for name, label in labels.items() if label is None]
    while frontier:
        updates = {}
        for name in frontier:
            votes = collections.Counter(labels[other] for other in neighbours[name] if labels[other])
            if votes:
                updates[name] = max(votes, key=lambda label: (votes[label], -CLASS_ORDER[label]))
        if not updates:
            break
        labels.update(updates)
        frontier = [name for name in frontier if name not in updates]
    for name in frontier:
        labels[name] = "rest"
    return len(frontier)


# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------

def component_box(component, sizes, units):
    cell, x, y, orient = component
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def coverage(region, origin, pixel, columns, rows):
    area = numpy.array(region.rasterize(origin, db.Vector(pixel, pixel), columns, rows), numpy.float64)
    return numpy.clip(area / float(pixel * pixel), 0.0, 1.0)[::-1]


def paint(image, fraction, colour):
    weight = fraction[..., None]
    image[:] = image * (1.0 - weight) + numpy.array(colour, numpy.float64) * weight


def text_region(string, height_pixels, pixel, units, x, y):
    generator = db.TextGenerator.default_generator()
    scale = height_pixels * pixel / units / generator.dheight()
    return generator.text(string, 1.0 / units, scale).moved(x, y)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top's placement by module.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, components, nets = read_def(arguments.def_file)

    partitions = sorted(name for name, item in components.items() if item[0] == "bma_port")
    buffers = sorted(name for name, item in components.items() if item[0] == "fakeram7_128x64")
    banks = sorted(name for name, item in components.items() if item[0] == "fakeram7_64x256")
    if not partitions or not buffers or not banks:
        fail(f"found {len(partitions)} partitions, {len(buffers)} burst buffers and {len(banks)} estimate banks")
    for name in partitions + buffers + banks:
        if components[name][0] not in sizes:
            fail(f"macro {components[name][0]} has no LEF size")

    labels = classify(components, sizes, set(partitions + buffers + banks))
    unreached = spread_labels(labels, nets)
    counts = collections.Counter(labels.values())

    # Die raster
    margin = 6
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    pixel = -(-die_width // (arguments.width - 2 * margin))
    columns = -(-die_width // pixel)
    rows = -(-die_height // pixel)
    origin = db.Point(die[0], die[1])

    layout = numpy.empty((rows, columns, 3))
    layout[:] = WHITE

    blocks = db.Region([component_box(components[name], sizes, units) for name in partitions])
    paint(layout, coverage(blocks, origin, pixel, columns, rows), PARTITION_COLOUR)

    # The top's logic is sparse between the macros, so the cell shade is the
    # square root of the covered fraction of each pixel, to keep it visible.
    for key, _text, colour in CELL_CLASSES:
        region = db.Region([component_box(components[name], sizes, units)
                            for name, label in labels.items() if label == key])
        paint(layout, numpy.sqrt(coverage(region, origin, pixel, columns, rows)), colour)

    for names, colour in ((buffers, BUFFER_COLOUR), (banks, BANK_COLOUR)):
        region = db.Region([component_box(components[name], sizes, units) for name in names])
        paint(layout, coverage(region, origin, pixel, columns, rows), colour)

    # Outlines of the die and partitions
    frame = db.Region(db.Box(die[0], die[1], die[2], die[3])) - db.Region(
        db.Box(die[0], die[1], die[2], die[3]).enlarged(-pixel, -pixel))
    edges = blocks - blocks.sized(-pixel // 2 - 1)
    paint(layout, coverage(frame + edges, origin, pixel, columns, rows), OUTLINE_COLOUR)

    labels_region = db.Region()
    for name in partitions:
        box = component_box(components[name], sizes, units)
        labels_region += text_region(name, 11, pixel, units, box.left + 3 * pixel, box.bottom + 4 * pixel)
    paint(layout, coverage(labels_region, origin, pixel, columns, rows), BLACK)

    # Legend
    entries = [(text, colour) for _key, text, colour in CELL_CLASSES]
    entries += [("partition bma_port", PARTITION_COLOUR), ("burst buffer 128x64", BUFFER_COLOUR),
                ("estimate bank 64x256", BANK_COLOUR)]
    line_height = 16
    per_row = 3
    legend_rows = -(-len(entries) // per_row)
    legend = numpy.empty((legend_rows * line_height + margin, columns, 3))
    legend[:] = WHITE
    column_width = columns // per_row
    swatches = db.Region()
    texts = db.Region()
    for index, (text, colour) in enumerate(entries):
        row, column = divmod(index, per_row)
        x = column * column_width * pixel
        y = (legend_rows - 1 - row) * line_height * pixel + 3 * pixel
        swatch = db.Region(db.Box(x, y, x + 10 * pixel, y + 10 * pixel))
        paint(legend, coverage(swatch, db.Point(0, 0), pixel, columns, legend.shape[0]), colour)
        swatches += swatch - swatch.sized(-pixel)
        texts += text_region(text, 10, pixel, units, x + 14 * pixel, y)
    paint(legend, coverage(swatches + texts, db.Point(0, 0), pixel, columns, legend.shape[0]), BLACK)

    image = numpy.empty((rows + legend.shape[0] + 2 * margin, columns + 2 * margin, 3))
    image[:] = WHITE
    image[margin:margin + rows, margin:margin + columns] = layout
    image[margin + rows + margin // 2:margin + rows + margin // 2 + legend.shape[0], margin:margin + columns] = legend
    write_png(arguments.png, numpy.round(image).clip(0, 255).astype(numpy.uint8))

    print(f"{arguments.png}: {image.shape[1]} x {image.shape[0]} px, {pixel / units:.3f} um a pixel")
    print("cells by module: " + ", ".join(f"{key} {counts[key]}" for key, _text, _colour in CELL_CLASSES)
          + f" ({unreached} reached by no walk)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
