#!/usr/bin/env python3
# ==============================================================================
# cell_report.py : cell, flop, area and threshold counts
# ==============================================================================

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    modules = collections.defaultdict(collections.Counter)
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and current and match.group(1) not in KEYWORDS:
                modules[current][match.group(1)] += 1
    return modules


def flatten(modules, top, counts, factor=1):
    for cell, number in modules[top].items():
        if cell in modules:
            flatten(modules, cell, counts, factor * number)
        else:
            counts[cell] += factor * number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        print(f"cell_report: no module {arguments.top} in {arguments.netlist}", file=sys.stderr)
        return 1
    counts = collections.Counter()
    flatten(modules, arguments.top, counts)

    unknown = sorted(cell for cell in counts if cell not in sizes)
    cells = flops = 0
    area = macro_area = 0.0
    by_threshold = collections.Counter()
    macros = collections.Counter()
    for cell, number in counts.items():
        match = THRESHOLD.search(cell)
        if not match:
            macros[cell] += number
            macro_area += number * sizes.get(cell, 0.0)
            continue
        cells += number
        area += number * sizes[cell]
        by_threshold[match.group(1)] += number
        if FLOP.match(cell):
            flops += number

    print(f"{'cells':<14} {cells:>10}")
    print(f"{'flops':<14} {flops:>10}")
    print(f"{'area_um2':<14} {area:>10.1f}")
    for threshold in ("L", "R", "SL"):
        share = 100.0 * by_threshold[threshold] / cells if cells else 0.0
        print(f"{'vt_' + threshold:<14} {by_threshold[threshold]:>10}  {share:5.1f} %")
    for macro, number in sorted(macros.items()):
        print(f"{'macro':<14} {number:>10}  {macro}")
    print(f"{'macro_area_um2':<14} {macro_area:>10.1f}")
    if [cell for cell in unknown if THRESHOLD.search(cell)]:
        print(f"cell_report: no LEF size for {' '.join(unknown)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
