#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_TARGET = 0.62
UTILIZATION_MARGIN = 0.02
PLACED_UTILIZATION_LIMIT = 0.70
SCAN_CHAINS = {"bma_port": 16, "bma_top": 8}
TOP_LAYER = {"bma_port": "M5", "bma_top": "M7"}
HALO = 1.08
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270"}
SOUTH_PORTS = re.compile(r"^(ch\d?_data\[\d+\]|ch\d?_valid|clk_pf\d?|clk_ph\d?|rst_port\d?_n|rate_sel(\[\d\])?)$")
PLAN_NAMES = (
    "partition_width partition_height partition_core_margin south_edge_margin "
    "centre_column_width clock_mux_box_half buffer_width buffer_height buffer_channel "
    "buffer_column_x buffer_column_orient bus_strip_width partition_channel "
    "partition_y staging_band_y buffer_band_y estimator_band_y north_strip_y "
    "die_width die_height top_core_margin"
).split()


# A miss that signoff/pending lists under floorplan/LEVEL/ITEM is open, not
# failed, and a row that covers no miss fails.
class Report:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = {name: False for name in listed}

    def item(self, name, passed, detail):
        if not passed and name in self.listed:
            self.listed[name] = True
            print(f"OPEN {name}: {detail}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def unused_rows(self, level):
        for name, used in self.listed.items():
            if not used:
                self.item("pending", False, f"row floorplan/{level}/{name} covers no miss, so it must be removed")


def read_pending(path, level):
    if not path.is_file():
        raise SystemExit(f"FAIL pending: {path} missing")
    prefix = f"floorplan/{level}/"
    return [line.split()[0][len(prefix):] for line in path.read_text().splitlines()
            if line.startswith(prefix)]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_plan(flow_dir):
    script = f"source {flow_dir}/common/plan.tcl\n"
    for name in PLAN_NAMES:
        script += f'puts "{name}=[set {name}]"\n'
    script += "for {set k 0} {$k < 16} {incr k} {puts \"span$k=[subcarrier_span $k]\"}\n"
    script += "for {set p 0} {$p < 4} {incr p} {puts \"partition_x$p=[partition_x $p]\"}\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    plan = {}
    for line in output.splitlines():
        name, value = line.split("=", 1)
        words = value.split()
        plan[name] = [float(word) if re.match(r"^-?[\d.]+$", word) else word for word in words]
        if len(words) == 1:
            plan[name] = plan[name][0]
    return plan


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "stripes": collections.Counter(),
              "rows": [], "die": None, "regions": {}}
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient, status)
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / units if place else None,
            int(place.group(2)) / units if place else None,
            use.group(1) if use else "SIGNAL")

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        # Vias stand in the same lists with a width of 0.
        for layer, width, shape in re.findall(r"(M\d+) (\d+) \+ SHAPE (\w+)", special.group(1)):
            if int(width) > 0:
                design["stripes"][(layer, shape)] += 1

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for match in re.finditer(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", regions.group(1), re.M):
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            design["regions"][match.group(1)] = [tuple(int(v) / units for v in box) for box in boxes]
    return design


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Checks for both levels
# ------------------------------------------------------------------------------

def cell_area(design, sizes, names=None):
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if names is not None and name not in names:
            continue
        if master in sizes and master.endswith(("_L", "_R", "_SL")):
            width, height = sizes[master]
            area += width * height
    return area


def core_area(design):
    return sum(width * ROW_HEIGHT for _, _, width in design["rows"])


def check_placement_legal(report, design, sizes):
    unplaced = [name for name, entry in design["components"].items() if entry[4] == "UNPLACED"]
    report.item("placed", not unplaced, f"{len(unplaced)} cells unplaced")
    unknown = sorted({entry[0] for entry in design["components"].values() if entry[0] not in sizes})
    report.item("masters", not unknown, f"masters without LEF size: {' '.join(unknown[:5]) or 'none'}")


def check_routing_layers(report, level, design, flow_dir):
    script = pathlib.Path(flow_dir, level, "floorplan.tcl").read_text()
    setting = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", script)
    top = TOP_LAYER[level]
    report.item("routing_layers", bool(setting) and setting.group(2) == top and setting.group(4) == top,
                f"floorplan sets {setting.group(0) if setting else 'no set_routing_layers'}, limit {top}")
    limit = int(top[1:])
    high = sorted({pin[0] for pin in design["pins"].values()
                   if pin[0] and pin[3] not in ("POWER", "GROUND") and int(pin[0][1:]) > limit})
    report.item("pin_layers", not high, f"signal pins above {top}: {' '.join(high) or 'none'}")


def check_scan(report, level, design, build):
    chains_file = build / "reports" / "6_scan_chains.tsv"
    if not chains_file.is_file():
        report.item("scan_chains", False, f"{chains_file} missing")
        return
    chains = collections.defaultdict(list)
    roots = collections.defaultdict(set)
    with open(chains_file) as handle:
        next(handle)
        for line in handle:
            chain, position, instance, root = line.rstrip("\n").split("\t")
            chains[int(chain)].append(instance)
            roots[int(chain)].add(root)
    expected = SCAN_CHAINS[level]
    report.item("scan_chain_count", len(chains) == expected, f"{len(chains)} chains, {expected} required")

    scan_flops = {name for name, entry in design["components"].items() if entry[0].startswith("SDF")}
    chained = [instance for members in chains.values() for instance in members]
    missing = scan_flops - set(chained)
    doubled = len(chained) - len(set(chained))
    report.item("scan_coverage", not missing and doubled == 0,
                f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {doubled} on two")
    plain_on_chain = [name for name in chained if not design["components"].get(name, ("",))[0].startswith("SDF")]
    report.item("scan_cells", not plain_on_chain,
                f"{len(plain_on_chain)} chain members are no scan flop (synchronizer or reset stages stay off)")
    mixed = [chain for chain, found in roots.items() if len(found) != 1]
    report.item("scan_one_tree", not mixed, f"chains over more than one clock tree: {mixed or 'none'}")

    enable_loads = [pin for pin in design["nets"].get("scan_en", []) if pin[0] != "PIN"]
    report.item("scan_enable_tree", 0 < len(enable_loads) <= 16,
                f"scan_en drives {len(enable_loads)} loads from its port, a buffer tree the rest")

    lengths = {chain: len(members) for chain, members in chains.items()}
    print("     chain lengths: " + " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))

    # Every link runs from a flop output to the next flop's SI through
    # buffers or inverters only.
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    loads = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        loads[net] = pins

    def reaches(net, target, depth=12):
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if (instance, pin) == target:
                        return True
                    master = design["components"].get(instance, ("",))[0]
                    if re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                        output = pin_net.get((instance, "Y"))
                        if output:
                            following.append(output)
            frontier = following
        return False

    broken = []
    for chain, members in chains.items():
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if not start or not reaches(start, (members[0], "SI")):
            broken.append(f"{chain}:in")
        for first, second in zip(members, members[1:]):
            net = pin_net.get((first, "QN"))
            if not net or not reaches(net, (second, "SI")):
                broken.append(f"{chain}:{plain(first)}")
                break
        last = pin_net.get((members[-1], "QN"))
        if not last or not reaches(last, ("PIN", f"scan_out[{chain}]")):
            broken.append(f"{chain}:out")
    report.item("scan_links", not broken, f"broken links: {' '.join(broken[:6]) or 'none'}")


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

def check_partition(report, design, sizes, plan, build):
    width, height = plan["partition_width"], plan["partition_height"]
    die = design["die"]
    report.item("outline", abs(die[2] - width) < 1e-3 and abs(die[3] - height) < 1e-3,
                f"die {die[2]:.3f} x {die[3]:.3f} um, plan {width:.3f} x {height:.3f} um")
    ratio = height / width
    report.item("aspect", 1.7 <= ratio <= 1.9, f"height over width {ratio:.3f}, plan about 1.8")

    swap_def = build / "4_scan_swap.def"
    if swap_def.is_file():
        swapped = read_def(swap_def)
        utilization = cell_area(swapped, sizes) / core_area(swapped)
        report.item("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_MARGIN,
                    f"{100 * utilization:.1f}% after scan swap, target {100 * UTILIZATION_TARGET:.0f}% "
                    f"+/- {100 * UTILIZATION_MARGIN:.0f}")
    else:
        report.item("utilization", False, f"{swap_def} missing")
    placed = cell_area(design, sizes) / core_area(design)
    report.item("placed_utilization", placed <= PLACED_UTILIZATION_LIMIT,
                f"{100 * placed:.1f}% after placement, limit {100 * PLACED_UTILIZATION_LIMIT:.0f}%")

    # Pin sides and order
    wrong_side = []
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        expected = 0.0 if SOUTH_PORTS.match(name) else height
        if y is None or abs(y - expected) > 0.5 or layer != "M5":
            wrong_side.append(name)
    report.item("pin_sides", not wrong_side,
                f"{len(wrong_side)} pins off their edge or M5: {' '.join(wrong_side[:5]) or 'none'}")

    out_of_span = []
    for subcarrier in range(16):
        left, right = plan[f"span{subcarrier}"]
        xs = [design["pins"][f"ch_data[{32 * subcarrier + bit}]"][1] for bit in range(32)]
        if any(x < left - 0.1 or x > right + 0.1 for x in xs) or xs != sorted(xs):
            out_of_span.append(subcarrier)
    report.item("channelizer_order", not out_of_span,
                f"subcarriers out of span or order: {out_of_span or 'none'}")

    misplaced = []
    for buffer in range(8):
        left = plan["buffer_column_x"][buffer % 4]
        right = left + plan["buffer_width"]
        for bit in range(64):
            x = design["pins"][f"win_data[{64 * buffer + bit}]"][1]
            if x < left - 0.1 or x > right + 0.1:
                misplaced.append(buffer)
                break
    report.item("window_pins", not misplaced, f"buffers whose pins leave their column: {misplaced or 'none'}")

    supply = [pin for pin in design["pins"].values() if pin[3] in ("POWER", "GROUND")]
    report.item("supply_pins", bool(supply) and all(pin[0] == "M5" for pin in supply),
                f"{len(supply)} supply pins, all on M5: {all(pin[0] == 'M5' for pin in supply)}")
    report.item("partition_stripes", not any(int(layer[1:]) > 5 for layer, _ in design["stripes"]),
                f"grid layers {sorted({layer for layer, _ in design['stripes']})}")

    # Data flow
    groups = collections.defaultdict(list)
    for name, (master, x, y, *_rest) in design["components"].items():
        if x is None:
            continue
        parts = plain(name).split(".")
        key = parts[0]
        if key.startswith("g_subcarrier"):
            key = f"{key}.{parts[1]}"
        groups[key].append((x, y))

    def centre(key):
        points = groups.get(key, [])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    inputs = centre("u_port_input")
    report.item("input_flops_south", inputs is not None and inputs[1] < 0.1 * height,
                f"input flops centred at y = {inputs[1] if inputs else float('nan'):.1f} um")
    fifo = centre("u_window_fifo")
    report.item("window_fifo_north", fifo is not None and fifo[1] > 0.8 * height,
                f"window FIFO centred at y = {fifo[1] if fifo else float('nan'):.1f} um")
    correlators = [centre(f"g_subcarrier[{k}].u_correlator") for k in range(16)]
    ordered = all(c is not None for c in correlators) and all(
        correlators[k][0] < correlators[k + 1][0] for k in range(15))
    middle = all(c is not None and 0.1 * height < c[1] < 0.8 * height for c in correlators)
    report.item("correlator_order", ordered and middle,
                "correlators in subcarrier order from west to east, in the middle band: "
                f"{ordered and middle}")

    box = plan["clock_mux_box_half"] + 0.5
    mux = groups.get("u_port_clock_mux", [])
    outside = [p for p in mux if abs(p[0] - width / 2) > box or abs(p[1] - height / 2) > box]
    report.item("clock_mux_centre", bool(mux) and not outside,
                f"{len(mux)} port clock mux cells, {len(outside)} outside the centre box")


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top(report, design, sizes, plan):
    die = design["die"]
    report.item("outline", abs(die[2] - plan["die_width"]) < 1e-3 and abs(die[3] - plan["die_height"]) < 1e-3,
                f"die {die[2]:.3f} x {die[3]:.3f} um, plan {plan['die_width']:.3f} x {plan['die_height']:.3f} um")

    macros = {name: entry for name, entry in design["components"].items()
              if entry[0] in ("bma_port", "fakeram7_128x64", "fakeram7_64x256")}
    bad_orient = [plain(name) for name, entry in macros.items()
                  if ORIENTATIONS.get(entry[3]) not in (("R0",) if entry[0] == "bma_port" else ("R0", "MY"))]
    report.item("macro_orientation", not bad_orient,
                f"{len(macros)} macros, wrong orientation: {' '.join(bad_orient[:4]) or 'none'}")
    off_grid = [plain(name) for name, entry in macros.items()
                if abs(entry[1] / SITE_WIDTH - round(entry[1] / SITE_WIDTH)) > 1e-6
                or abs(entry[2] / ROW_HEIGHT - round(entry[2] / ROW_HEIGHT)) > 1e-6]
    report.item("macro_grid", not off_grid, f"macros off the placement grid: {' '.join(off_grid[:4]) or 'none'}")
    unfixed = [plain(name) for name, entry in macros.items() if entry[4] != "FIXED"]
    report.item("macro_fixed", not unfixed, f"macros not fixed: {' '.join(unfixed[:4]) or 'none'}")

    counts = collections.Counter(entry[0] for entry in macros.values())
    report.item("macro_count", counts == {"bma_port": 4, "fakeram7_128x64": 32, "fakeram7_64x256": 2},
                f"{dict(counts)}")

    # Partition row and buffer field
    wrong = []
    for port in range(4):
        entry = macros.get(f"u_port{port}")
        if not entry or abs(entry[1] - plan[f"partition_x{port}"]) > 1e-3 or abs(entry[2] - plan["partition_y"]) > 1e-3:
            wrong.append(f"u_port{port}")
    for name, entry in macros.items():
        match = re.search(r"gen_port\\\[(\d)\\\]\.gen_buffer\\\[(\d)\\\]", name)
        if entry[0] != "fakeram7_128x64" or not match:
            continue
        port, index = int(match.group(1)), int(match.group(2))
        column = index % 4
        left = plan[f"partition_x{port}"]
        inside = left <= entry[1] and entry[1] + plan["buffer_width"] <= left + plan["partition_width"]
        in_band = plan["buffer_band_y"] <= entry[2] <= plan["estimator_band_y"] - plan["buffer_height"]
        orient = ORIENTATIONS.get(entry[3]) == plan["buffer_column_orient"][column]
        if not (inside and in_band and orient):
            wrong.append(plain(name))
    for name, entry in macros.items():
        if entry[0] == "fakeram7_64x256" and not (plan["estimator_band_y"] <= entry[2] < plan["north_strip_y"]):
            wrong.append(plain(name))
    report.item("macro_places", not wrong, f"macros off their plan: {' '.join(wrong[:4]) or 'none'}")

    channels = []
    for port in range(3):
        gap = plan[f"partition_x{port + 1}"] - plan[f"partition_x{port}"] - plan["partition_width"]
        channels.append(gap)
    report.item("channels", max(channels) <= 12.0, f"channels {', '.join(f'{c:.3f}' for c in channels)} um, limit 12")

    # Halos keep standard cells off every macro edge.
    boxes = []
    for name, entry in macros.items():
        width, height = sizes[entry[0]]
        boxes.append((entry[1] - HALO, entry[2] - HALO, entry[1] + width + HALO, entry[2] + height + HALO))
    intruders = 0
    for name, (master, x, y, *_rest) in design["components"].items():
        if x is None or master not in sizes or not master.endswith(("_L", "_R", "_SL")):
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        for x1, y1, x2, y2 in boxes:
            if x1 + 1e-3 < cx < x2 - 1e-3 and y1 + 1e-3 < cy < y2 - 1e-3:
                intruders += 1
                break
    report.item("keep_outs", intruders == 0, f"{intruders} cells inside a macro or its {HALO} um halo")

    # Pins
    wrong_side = []
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if name.startswith("bus_in"):
            ok = x is not None and x < 0.5 and layer == "M6"
        elif name.startswith("bus_out"):
            ok = x is not None and x > die[2] - 0.5 and layer == "M6"
        elif SOUTH_PORTS.match(name):
            port = int(re.search(r"(\d)", name.replace("data", "")).group(1)) if not name.startswith("rate_sel") \
                else int(re.search(r"\[(\d)\]", name).group(1))
            left = plan[f"partition_x{port}"]
            ok = y is not None and y < 0.5 and left <= x <= left + plan["partition_width"] and layer == "M5"
        else:
            ok = y is not None and y > die[3] - 0.5 and layer == "M5"
        if not ok:
            wrong_side.append(name)
    report.item("pin_sides", not wrong_side,
                f"{len(wrong_side)} pins off their edge, port or layer: {' '.join(wrong_side[:5]) or 'none'}")

    supply = {pin[0] for pin in design["pins"].values() if pin[3] in ("POWER", "GROUND")}
    report.item("supply_pins", supply == {"M9"}, f"supply pins on {sorted(supply)}, M9 required")

    straps = {layer for (layer, shape) in design["stripes"] if shape == "STRIPE"}
    report.item("strap_layers", "M6" not in straps and "M7" not in straps and {"M8", "M9"} <= straps,
                f"strap layers {sorted(straps)}: M6 and M7 free, M8 and M9 mesh")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SCAN_CHAINS))
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    arguments = parser.parse_args()

    report = Report(read_pending(arguments.pending, arguments.level))
    def_file = arguments.def_file or arguments.build / "7_detail_place.def"
    if not def_file.is_file():
        report.item("placed_design", False, f"{def_file} missing")
        return 1

    platform = pathlib.Path(os.environ["PLATFORM_DIR"]) / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    if arguments.level == "bma_top":
        lefs += [platform / "fakeram7_128x64.lef", platform / "fakeram7_64x256.lef",
                 arguments.build.parent / "bma_port" / "bma_port.lef"]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        report.item("views", False, f"missing {' '.join(missing)}")
        return 1

    sizes = lef_sizes(lefs)
    plan = read_plan(arguments.flow)
    design = read_def(def_file)
    print(f"     {def_file}: {len(design['components'])} components, {len(design['pins'])} pins")

    check_placement_legal(report, design, sizes)
    check_routing_layers(report, arguments.level, design, arguments.flow)
    if arguments.level == "bma_port":
        check_partition(report, design, sizes, plan, arguments.build)
    else:
        check_top(report, design, sizes, plan)
    check_scan(report, arguments.level, design, arguments.build)
    report.unused_rows(arguments.level)

    print(f"check_floorplan {arguments.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
