#!/usr/bin/env python3
# ==============================================================================
# size_table.py : partition cells by unit, from a grouped netlist
# ==============================================================================

import argparse
import collections
import re
import sys

from cell_report import FLOP, THRESHOLD, lef_sizes

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

# Units in the order of the data flow, each with the instance names it owns
UNITS = [
    ("port_input", "Port input register", [r"u_port_input"]),
    ("preamble_correlator", "Preamble correlators (16)", [r"g_subcarrier\[\d+\]\.u_correlator"]),
    ("burst_detector", "Burst detectors (16)", [r"g_subcarrier\[\d+\]\.u_detector"]),
    ("capture_controller", "Capture controller", [r"u_capture_controller"]),
    ("window_fifo", "Window FIFO", [r"u_window_fifo"]),
    ("schedule_fifo", "Schedule FIFO", [r"u_schedule_fifo"]),
    ("port_config", "Configuration receiver", [r"u_port_config"]),
    ("roots", "Clock roots, resets and grant", [r"u_port_clock_mux", r"u_core_clock_mux",
                                                r"u_partition_reset", r"u_grant_receiver"]),
]


def unit_of(name):
    name = name.lstrip("\\")
    for key, _, patterns in UNITS:
        for pattern in patterns:
            if re.match(pattern + r"(\.|$)", name):
                return key
    return None


def read_modules(path):
    """Cells of every module, each as (type, name, {pin: [nets]})."""
    modules = collections.defaultdict(list)
    current = None
    statement = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            if statement is not None:
                statement[2].append(line)
                if line.strip().endswith(");"):
                    modules[current].append(finish(statement))
                    statement = None
                continue
            match = INSTANCE.match(line)
            if match and current and match.group(1) not in KEYWORDS:
                statement = [match.group(1), match.group(2), [line[match.end():]]]
                if line.strip().endswith(");"):
                    modules[current].append(finish(statement))
                    statement = None
    return modules


def finish(statement):
    cell, name, lines = statement
    pins = {}
    for pin, nets in PIN.findall(" ".join(lines)):
        pins[pin] = NET.findall(nets)
    return cell, name, pins


def leaf_counts(modules, module, sizes, cache):
    """Cells, flops and area of one module with all below it."""
    if module in cache:
        return cache[module]
    cells = flops = 0
    area = 0.0
    for cell, _, _ in modules[module]:
        if cell in modules:
            below = leaf_counts(modules, cell, sizes, cache)
            cells += below[0]
            flops += below[1]
            area += below[2]
        elif THRESHOLD.search(cell):
            if cell not in sizes:
                raise KeyError(f"no LEF size for {cell}")
            cells += 1
            flops += 1 if FLOP.match(cell) else 0
            area += sizes[cell]
    cache[module] = (cells, flops, area)
    return cache[module]


def assign_unnamed(instances):
    """Gives each top-level cell without a unit name the unit of its nearest named load."""
    loads = collections.defaultdict(list)
    outputs = {}
    for index, (cell, name, pins) in enumerate(instances):
        outputs[index] = []
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and THRESHOLD.search(cell):
                    outputs[index].append(net)
                else:
                    loads[net].append(index)
    units = {}
    for index, (_, name, _) in enumerate(instances):
        unit = unit_of(name)
        if unit:
            units[index] = unit
    for index in range(len(instances)):
        if index in units:
            continue
        seen = {index}
        frontier = [index]
        found = None
        while frontier and found is None:
            votes = collections.Counter()
            following = []
            for node in frontier:
                for net in outputs[node]:
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(instances[load][1]):
                            votes[unit_of(instances[load][1])] += 1
                        else:
                            following.append(load)
            if votes:
                found = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        units[index] = found or "roots"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        print(f"size_table: no module {arguments.top} in {arguments.netlist}", file=sys.stderr)
        return 1
    kept = [cell for cell, _, _ in modules[arguments.top] if cell in modules]
    if not kept:
        print("size_table: the netlist keeps no module, so no unit can be counted", file=sys.stderr)
        return 1

    instances = modules[arguments.top]
    units = assign_unnamed(instances)
    cache = {}
    totals = {key: [0, 0, 0, 0.0] for key, _, _ in UNITS}
    for index, (cell, name, _) in enumerate(instances):
        if cell in modules:
            cells, flops, area = leaf_counts(modules, cell, sizes, cache)
            key = unit_of(name)
            if key is None:
                print(f"size_table: kept instance {name} belongs to no unit", file=sys.stderr)
                return 1
            totals[key][0] += 1
        elif THRESHOLD.search(cell):
            if cell not in sizes:
                print(f"size_table: no LEF size for {cell}", file=sys.stderr)
                return 1
            cells, flops, area = 1, 1 if FLOP.match(cell) else 0, sizes[cell]
            key = units[index]
        else:
            continue
        totals[key][1] += cells
        totals[key][2] += flops
        totals[key][3] += area

    all_cells = sum(entry[1] for entry in totals.values())
    all_flops = sum(entry[2] for entry in totals.values())
    all_area = sum(entry[3] for entry in totals.values())
    rule = f"{'=' * 30}  {'=' * 7}  {'=' * 6}  {'=' * 6}  {'=' * 10}"
    print(rule)
    print(f"{'Unit':<30}  {'Cells':>7}  {'Share':>6}  {'Flops':>6}  {'Area (um2)':>10}")
    print(rule)
    for key, label, _ in UNITS:
        _, cells, flops, area = totals[key]
        print(f"{label:<30}  {cells:>7,}  {100.0 * cells / all_cells:>5.1f}%  {flops:>6,}  {area:>10,.1f}")
    print(f"{'Partition':<30}  {all_cells:>7,}  {100.0:>5.1f}%  {all_flops:>6,}  {all_area:>10,.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
