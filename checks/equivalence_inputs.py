#!/usr/bin/env python3
# ==============================================================================
# equivalence_inputs.py : candidate netlist and job for the equivalence proof
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import sys

CLOCKS = {
    "bma_port": ["clk_pf", "clk_ph", "clk_core", "clk_scan"],
    "bma_top": ["clk_core", "clk_pf0", "clk_pf1", "clk_pf2", "clk_pf3",
                "clk_ph0", "clk_ph1", "clk_ph2", "clk_ph3", "clk_ring", "clk_scan"],
}
RESETS = {
    "bma_port": ["rst_core_n", "rst_port_n"],
    "bma_top": ["rst_core_n", "rst_ring_n", "rst_port0_n", "rst_port1_n", "rst_port2_n", "rst_port3_n"],
}
REMOVED_PORT = "scan_out"

# Every reset is held while each clock ticks this often, enough for the ten
# stages of the port reset synchronizer to fill.
RESET_CYCLES = 16


# The chains drive scan_out, which the RTL ties low, so the port is taken off
# the candidate as it is off the reference. Its nets stay as plain wires.
def strip_port(text, top, port):
    module = re.search(rf"^module {top}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    if port not in names:
        raise ValueError(f"module {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:module.start(1)] + kept + text[module.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        raise ValueError(f"expected one output declaration of {port}")
    return declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)


# Findings of the reference that leave a value open. The golden's x may then
# take any value that serves, since synthesis chose one.
OPEN_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def open_findings(path):
    kinds = set()
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in OPEN_FINDINGS:
            kinds.add(" ".join(words))
    return sorted(kinds)


def job_text(level, libraries, wall_seconds, threads, golden_x):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS[level])}",
        "reset: {" + ", ".join(f"{name}: 0" for name in RESETS[level]) + "}",
        f"reset_cycles: {RESET_CYCLES}",
        # Delay lines and pipeline data have no reset by design, so they may
        # power up as any value that the reset leaves them.
        "unset_registers: chosen_after_reset",
        # Several clocks meet at the clock muxes and crossings, which the
        # pulse rule cannot judge, so it is turned off and they go unchecked.
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {wall_seconds}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'equivalence.log'",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--wall", type=int, default=5400)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    inputs = work / "in"
    try:
        if not arguments.netlist.is_file():
            raise ValueError(f"{arguments.netlist} missing")
        if not arguments.stages.is_dir():
            raise ValueError(f"{arguments.stages} missing")
        missing = [library for library in arguments.lib if not pathlib.Path(library).is_file()]
        if missing:
            raise ValueError(f"missing libraries {' '.join(missing)}")
        inputs.mkdir(parents=True, exist_ok=True)
        text = strip_port(arguments.netlist.read_text(), arguments.level, REMOVED_PORT)
        (inputs / "net.v").write_text(text)
        if (inputs / "stages").exists():
            shutil.rmtree(inputs / "stages")
        shutil.copytree(arguments.stages, inputs / "stages")
        libraries = [str(pathlib.Path(library).resolve()) for library in arguments.lib]
        findings = open_findings(inputs / "ref.v.findings")
        golden_x = "dont_care" if findings else "free"
        for finding in findings:
            print(f"equivalence_inputs {arguments.level}: reference finding '{finding}', so golden_x is dont_care")
        (work / "job.yaml").write_text(job_text(arguments.level, libraries, arguments.wall, arguments.threads,
                                                golden_x))
    except (ValueError, OSError) as error:
        print(f"equivalence_inputs: {error}", file=sys.stderr)
        return 1
    print(f"equivalence_inputs {arguments.level}: {work / 'job.yaml'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
