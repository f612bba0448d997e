#!/usr/bin/env python3
# =============================================================================
# clock_mux_timing_checks.py : timing check violations of a timed run
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("log", type=Path)
parser.add_argument("report", type=Path)
parser.add_argument("--kind", choices=["port", "static"], required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"TIMING CHECKS FAIL: {message}")
    sys.exit(1)


if not arguments.log.exists():
    fail(f"no log {arguments.log}")
if not arguments.report.exists():
    fail(f"no timing check report {arguments.report}")

# Times in the log are in picoseconds, and in the report in its own unit.
log = arguments.log.read_text()
checks_from = [float(value) for value in re.findall(r"^CHECKS FROM ([\d.]+)$", log, re.M)]
asserts = [(float(start), float(end)) for start, end in re.findall(r"^RESET ASSERT ([\d.]+) ([\d.]+)$", log, re.M)]
windows = [(float(start), float(end)) for start, end in re.findall(r"^RESET WINDOW ([\d.]+) ([\d.]+)$", log, re.M)]
if arguments.kind == "port" and len(checks_from) != 1:
    fail("the log gives no start time for the checks")
if arguments.kind == "static" and not windows:
    fail("the log gives no reset windows")
start_ps = checks_from[0] if checks_from else 0.0

# The simulator names the unit and the count in its log, and writes one row
# for each violation under a header.
summary = re.search(r"^\[tchk\] timing checks \(report-only, unit 1(fs|ps)\): (\d+) violation", log, re.M)
if not summary:
    fail("the log has no timing check summary")
unit = {"fs": 1e-3, "ps": 1.0}[summary.group(1)]
lines = arguments.report.read_text().splitlines()
if not lines or not lines[0].startswith("t\tinstance"):
    fail("the report has no header")
rows = []
for line in lines[1:]:
    if not line.strip():
        continue
    fields = line.split("\t")
    if len(fields) != 8:
        fail(f"cannot read the report line '{line}'")
    rows.append(fields)
if len(rows) != int(summary.group(2)):
    fail(f"the report has {len(rows)} rows and the log counts {summary.group(2)}")


def in_any(stamp, spans):
    return any(start <= stamp <= end for start, end in spans)


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# First stages sample a request that no clock of theirs times, and both stages
# see the reset released at any time. A clear that reaches a gate enable, or
# the first stage's preset that reaches a second stage while that stage is
# being cleared, just before their clock rises is listed apart, because it is
# seen only as the port reset is asserted.
counts = {}
failures = []
for stamp, instance, cell, check, reference, event, limit, short in rows:
    time_ps = float(stamp) * unit
    event_ps = float(event) * unit
    name = instance.split(".dut.", 1)[-1]
    kind = None
    if time_ps < start_ps:
        kind = "before the first reset acts"
    elif check in ("$recovery", "$removal") and re.search(r"_sync\.gen_bit\[\d+\]\.u_(sync|hold)$", name):
        kind = "reset release at an enable flop"
    elif check in ("$setup", "$hold") and re.search(r"_sync\.gen_bit\[\d+\]\.u_sync$", name):
        kind = "request at a first stage"
    elif check in ("$setup", "$hold") and cell.startswith("ICG") and in_any(event_ps, asserts):
        kind = "reset assertion at a gate enable"
    elif check in ("$setup", "$hold") and re.search(r"_sync\.gen_bit\[\d+\]\.u_hold$", name) and in_any(event_ps, asserts):
        kind = "reset assertion at a second stage"
    elif arguments.kind == "static" and in_any(time_ps, windows):
        kind = "inside a reset window"
    if kind is None:
        failures.append(f"{check} at {name} ({cell}) at {time_ps:.3f} ps, short by {float(short) * unit:.3f} ps")
        continue
    counts[kind] = counts.get(kind, 0) + 1

for kind, count in sorted(counts.items()):
    print(f"timing checks: {count} {kind}")
for failure in failures[:20]:
    print(f"timing check violated: {failure}")
if failures:
    fail(f"{len(failures)} violations outside the listed classes")
print(f"TIMING CHECKS PASS ({len(rows)} violations, all in listed classes)")
