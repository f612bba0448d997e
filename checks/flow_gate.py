#!/usr/bin/env python3
# ==============================================================================
# flow_gate.py : routed flow reports held to the CI gate
# ==============================================================================

import argparse
import pathlib
import re
import sys

PREFIX = "flow-gate"
ITEMS = ("macro", "supply", "unrouted", "route-drc", "sdc", "unconstrained", "setup", "hold")

DIE = re.compile(r"\[INFO IFP-0100\] Die BBox: *\( *([\d.]+) +([\d.]+) *\) *\( *([\d.]+) +([\d.]+) *\) um")
MACRO = re.compile(r"\[INFO MPL-0035\] Macro (\S+) placed\. Bounding box "
                   r"\(([\d.]+)um, ([\d.]+)um\), \(([\d.]+)um, ([\d.]+)um\)")
GRID = re.compile(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected\.")
NAME_MISS = re.compile(r"^\[WARNING STA-\d+\] (\w+) '(.*)' not found\.$")
# Exceptions whose -from, -through or -to list came out empty
EMPTY_LIST = re.compile(r"^\[WARNING (STA-047[123])\] ")
ERROR = re.compile(r"^(\[ERROR |Error)")
SUMMARY = re.compile(r"^(\S+) +setup_wns_ps +(\S+) +setup_tns_ps +(\S+) +hold_wns_ps +(\S+) +hold_tns_ps +(\S+)$")
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------------------

# Only * is a wildcard, because endpoint names hold brackets. It stops at a
# slash, a dot or a bracket, so that a row never reaches past the part of a
# name that it was written for.
def key_pattern(key):
    return re.compile("^" + r"[^/.\[\]]*".join(re.escape(part) for part in key.split("*")) + "$")


def read_pending(path, levels):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if not fields or not fields[0].startswith(PREFIX + "/"):
            continue
        parts = fields[0].split("/")
        if len(parts) < 3 or parts[2] not in ITEMS:
            raise Unreadable(f"{path}:{number}: key {fields[0]} names no item of the gate")
        if parts[1] in levels:
            rows.append({"key": fields[0], "level": parts[1], "item": parts[2],
                         "pattern": key_pattern(fields[0]), "used": False})
    return rows


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

class Gate:
    def __init__(self, rows):
        self.rows = rows
        self.judged = set()
        self.unjudged = set()
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def line(self, verdict, level, item, text):
        self.counts[verdict] += 1
        print(f"{verdict} {level} {item}: {text}")

    # Each miss is a key below flow-gate/LEVEL/ITEM. The item is open when
    # every miss has a pending row.
    def judge(self, level, item, label, misses, text):
        self.judged.add((level, item))
        open_keys = set()
        for miss in misses:
            key = f"{PREFIX}/{level}/{item}/{miss}".rstrip("/")
            for row in self.rows:
                if row["pattern"].match(key):
                    row["used"] = True
                    open_keys.add(miss)
        verdict = "PASS" if not misses else "OPEN" if len(open_keys) == len(set(misses)) else "FAIL"
        self.line(verdict, level, f"{item} {label}".strip(), text)

    def unreadable(self, level, item, label, error):
        self.unjudged.add((level, item))
        self.line("FAIL", level, f"{item} {label}".strip(), f"cannot judge: {error}")

    # Rows of an item that could not be read everywhere are left for the next run.
    def unused_rows(self):
        for row in self.rows:
            item = (row["level"], row["item"])
            if not row["used"] and item in self.judged and item not in self.unjudged:
                self.line("FAIL", row["level"], "pending", f"row {row['key']} covers no miss, so it must be removed")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path} missing")
    return path.read_text(errors="replace").splitlines()


def values(path, names):
    found = {}
    for line in read_lines(path):
        name, _, value = line.strip().partition(" ")
        if name in names:
            found[name] = value.strip()
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)} line")
    wrong = [f"{name} '{found[name]}'" for name in names if not found[name].isdigit()]
    if wrong:
        raise Unreadable(f"{path}: {', '.join(wrong)} is not a count")
    return {name: int(found[name]) for name in names}


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------

# A report must be newer than its stage's stamp. An older one is left from an
# earlier run, after the stage failed or was never made.
def check_current(gate, build, level, stage, files):
    stamp = build / "stamps" / f"{stage}.sum"
    if not stamp.is_file():
        gate.unreadable(level, "current", stage, f"no stamp {stamp}, so the stage was not made by the flow")
        return
    stale = [str(path.relative_to(build)) for path in files
             if not path.is_file() or path.stat().st_mtime < stamp.stat().st_mtime]
    if stale:
        gate.unreadable(level, "current", stage, f"missing or older than the stamp: {' '.join(stale[:4])}")
    else:
        gate.judge(level, "current", stage, [], f"{len(files)} files newer than the stamp")


def check_macros(gate, build, level):
    lines = read_lines(build / "logs" / "2_floorplan.log")
    dies = [DIE.search(line) for line in lines if DIE.search(line)]
    if len(dies) != 1:
        raise Unreadable(f"2_floorplan.log gives {len(dies)} die boxes")
    die = [float(value) for value in dies[0].groups()]
    boxes = {}
    for line in lines:
        match = MACRO.search(line)
        if match:
            boxes[match.group(1).replace("\\", "")] = [float(value) for value in match.groups()[1:]]
        elif "MPL-0035" in line:
            raise Unreadable(f"unread macro line: {line.strip()}")
    misses = []
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            misses.append(name)
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                misses.append(f"{first}+{second}")
    gate.judge(level, "macro", "", misses,
               f"{len(boxes)} macros, {len(misses)} outside the die or overlapping: {' '.join(misses[:3]) or 'none'}")


def check_supply(gate, build, level):
    nets = set()
    for line in read_lines(build / "logs" / "3_pdn.log"):
        match = GRID.search(line)
        if match:
            nets.add(match.group(1))
    if not {"VDD", "VSS"} <= nets:
        raise Unreadable(f"3_pdn.log does not show VDD and VSS connected (seen: {' '.join(sorted(nets)) or 'none'})")
    count = values(build / "reports" / "13_final.txt", ["unconnected_supply_pins"])["unconnected_supply_pins"]
    gate.judge(level, "supply", "", [""] if count else [],
               f"grid of VDD and VSS in one piece, {count} supply pins off a supply net")


def check_route(gate, build, level):
    report = build / "reports" / "12_detail_route.txt"
    try:
        counts = values(report, ["unrouted_nets", "wiring_faults"])
        misses = [""] if counts["unrouted_nets"] or counts["wiring_faults"] else []
        gate.judge(level, "unrouted", "", misses,
                   f"{counts['unrouted_nets']} unrouted nets, {counts['wiring_faults']} opens and dead ends")
    except Unreadable as error:
        gate.unreadable(level, "unrouted", "", error)
    violations = values(report, ["route_drc_violations"])["route_drc_violations"]
    gate.judge(level, "route-drc", "", [""] if violations else [], f"{violations} router DRC violations")


def check_constraints(gate, build, level, mode):
    log = build / "logs" / f"14_timing_{mode}.log"
    misses = []
    for line in read_lines(log):
        name = NAME_MISS.match(line)
        empty = EMPTY_LIST.match(line)
        if name:
            misses.append(f"{name.group(1)} {name.group(2)}")
        elif empty:
            misses.append(f"empty {empty.group(1)}")
        elif ERROR.match(line):
            raise Unreadable(f"{log.name}: {line.strip()}")
    gate.judge(level, "sdc", mode, [f"{mode}/{miss.replace(' ', '/')}" for miss in misses],
               f"{len(misses)} names or lists that match nothing: {'; '.join(misses[:3]) or 'none'}")


def check_endpoints(gate, build, level, mode):
    report = build / "reports" / f"14_unconstrained_{mode}.txt"
    endpoints = []
    stated = 0
    for line in read_lines(report):
        header = UNCONSTRAINED.match(line)
        if header:
            stated += int(header.group(1))
        elif line.startswith("  ") and line.strip():
            endpoints.append(line.strip())
        elif line.strip():
            raise Unreadable(f"{report.name}: unread line {line.strip()}")
    if stated != len(endpoints):
        raise Unreadable(f"{report.name} states {stated} endpoints and lists {len(endpoints)}")
    gate.judge(level, "unconstrained", mode, [f"{mode}/{name}" for name in endpoints],
               f"{len(endpoints)} unconstrained endpoints: {' '.join(endpoints[:3]) or 'none'}")


def check_slack(gate, build, level, mode):
    report = build / "reports" / f"14_summary_{mode}.txt"
    rows = [SUMMARY.match(line) for line in read_lines(report) if line.strip()]
    if len(rows) != 1 or not rows[0] or rows[0].group(1) != mode:
        raise Unreadable(f"{report.name} is not one summary line of {mode}")
    try:
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in rows[0].groups()[1:])
    except ValueError:
        raise Unreadable(f"{report.name}: a slack is not a number")
    gate.judge(level, "setup", mode, [mode] if setup_wns < 0 else [],
               f"WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps at the slow corner")
    gate.judge(level, "hold", mode, [mode] if hold_wns < 0 else [],
               f"WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps at the fast corner")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# The last file that the finish stage writes, and the timing summary that make
# joins only after every mode has run, show that those stages ended.
def gate_level(gate, build, level, modes):
    stages = {
        "2_floorplan": [build / "logs" / "2_floorplan.log"],
        "3_pdn": [build / "logs" / "3_pdn.log"],
        "12_detail_route": [build / "reports" / "12_detail_route.txt"],
        "13_final": [build / "reports" / "13_final.txt", build / "13_final.def"],
        "14_timing": [build / "reports" / "14_timing.txt"] +
                     [build / folder / f"{name}_{mode}.{suffix}" for mode in modes
                      for folder, name, suffix in (("reports", "14_summary", "txt"),
                                                   ("reports", "14_unconstrained", "txt"),
                                                   ("logs", "14_timing", "log"))],
    }
    for stage, files in stages.items():
        check_current(gate, build, level, stage, files)

    steps = [("macro", "", check_macros, ()), ("supply", "", check_supply, ()), ("route-drc", "", check_route, ())]
    for mode in modes:
        steps += [("sdc", mode, check_constraints, (mode,)), ("unconstrained", mode, check_endpoints, (mode,)),
                  ("setup", mode, check_slack, (mode,))]
    for item, label, step, arguments in steps:
        try:
            step(gate, build, level, *arguments)
        except Unreadable as error:
            gate.unreadable(level, item, label, error)
            if step is check_slack:
                gate.unreadable(level, "hold", label, error)


def main():
    parser = argparse.ArgumentParser(description="Hold the routed flow reports of each level to the CI gate.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--modes", nargs="+", default=["func_full", "func_reduced", "scan_shift"])
    arguments = parser.parse_args()

    try:
        rows = read_pending(arguments.pending, arguments.levels)
    except (OSError, Unreadable) as error:
        print(f"FAIL pending: {error}")
        return 1

    gate = Gate(rows)
    for level in arguments.levels:
        gate_level(gate, arguments.build / level, level, arguments.modes)
    gate.unused_rows()

    counts = gate.counts
    print(f"flow gate: {counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
