#!/usr/bin/env python3
# ==============================================================================
# layout_figures.py : threshold mix, utilization and partition channels
# ==============================================================================

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

SLVT_SHARE_LIMIT = 0.35
CHANNEL_LIMIT_UM = 12.0
ROW_HEIGHT = 0.27
PARTITIONS = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_components(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        x = int(place.group(1)) / units if place else None
        y = int(place.group(2)) / units if place else None
        components[name] = (master, x, y)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def row_length(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    length = 0.0
    for row in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, count_x, count_y, step_x, _ = row.groups()
        length += int(count_x) * int(count_y) * int(step_x) / units
    return length


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def threshold_mix(report, components):
    counts = collections.Counter()
    for master, _, _ in components.values():
        if PHYSICAL.match(master):
            continue
        match = THRESHOLD.search(master)
        if match:
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        report.item("slvt_share", False, "no standard cell found")
        return
    share = counts["SL"] / cells
    report.item("slvt_share", share <= SLVT_SHARE_LIMIT,
                f"{100 * share:.1f}% SLVT of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, "
                f"SLVT {counts['SL']}), limit {100 * SLVT_SHARE_LIMIT:.0f}%")


def channels(report, components, partition_lef):
    widths = {name: size[0] for name, size in lef_sizes(partition_lef).items()}
    if "bma_port" not in widths:
        report.item("channels", False, f"no bma_port size in {partition_lef}")
        return
    placed = sorted((x, name) for name, (master, x, _) in components.items() if master == "bma_port")
    if len(placed) != PARTITIONS or any(x is None for x, _ in placed):
        report.item("channels", False, f"{len(placed)} placed partitions, {PARTITIONS} expected")
        return
    gaps = [right[0] - (left[0] + widths["bma_port"]) for left, right in zip(placed, placed[1:])]
    report.item("channels", all(0.0 <= gap <= CHANNEL_LIMIT_UM for gap in gaps),
                f"{', '.join(f'{gap:.3f}' for gap in gaps)} um between "
                f"{', '.join(name for _, name in placed)}, limit {CHANNEL_LIMIT_UM}")


# The floorplan check already judges the partition's utilization after scan
# swap against its target, so that line is taken over rather than measured
# again. Its placed figure counts filler cells on a final database and is
# left out.
def floorplan_utilization(report, level, build, def_file):
    command = [sys.executable, "flow/check_floorplan.py", level, "--build", str(build), "--def", str(def_file)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|OPEN) (\w+): (.*)$", line)
        if match:
            lines[match.group(2)] = (match.group(1), match.group(3))
    for name in ("utilization",):
        if name not in lines:
            report.item(name, False, f"no {name} line from {' '.join(command)} (exit {result.returncode})")
            continue
        verdict, detail = lines[name]
        if verdict == "OPEN":
            print(f"OPEN {name}: {detail} (check_floorplan.py, listed in signoff/pending)")
            continue
        report.item(name, verdict == "PASS", f"{detail} (check_floorplan.py)")


# The logic's share of the rows, fillers and decaps left out, is given for
# the database itself.
def logic_utilization(def_file, components):
    platform = pathlib.Path(os.environ["PLATFORM_DIR"]) / "lef"
    sizes = {}
    for tag in ("L", "R", "SL"):
        sizes.update(lef_sizes(platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    area = 0.0
    for master, _, _ in components.values():
        if THRESHOLD.search(master) and not re.match(r"^(FILLER|DECAP)", master):
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            area += sizes[master][0] * sizes[master][1]
    rows = row_length(def_file) * ROW_HEIGHT
    print(f"INFO logic_utilization: {100 * area / rows:.1f}% of the rows, fillers and decaps left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("bma_port", "bma_top"))
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--partition-lef", type=pathlib.Path)
    arguments = parser.parse_args()

    report = Report()
    if not arguments.def_file.is_file():
        report.item("database", False, f"{arguments.def_file} missing")
        return 1
    try:
        components = read_components(arguments.def_file)
    except (ValueError, AttributeError) as error:
        report.item("database", False, str(error))
        return 1
    print(f"     {arguments.def_file}: {len(components)} components")

    threshold_mix(report, components)
    if arguments.level == "bma_port":
        floorplan_utilization(report, arguments.level, arguments.build, arguments.def_file)
        try:
            logic_utilization(arguments.def_file, components)
        except (ValueError, OSError, AttributeError) as error:
            report.item("logic_utilization", False, str(error))
    else:
        if not arguments.partition_lef or not arguments.partition_lef.is_file():
            report.item("channels", False, f"partition LEF {arguments.partition_lef} missing")
        else:
            channels(report, components, arguments.partition_lef)

    print(f"layout_figures {arguments.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
