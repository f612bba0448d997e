#!/usr/bin/env python3
# ==============================================================================
# flat_constraints.py : one mode's constraints for the flat hierarchy
# ==============================================================================

import argparse
import pathlib
import re
import sys

PARTITIONS = 4

# Partition lines that the top's own constraints replace: clocks, budgets,
# environment and case analysis come from the top ports, and exceptions on the
# partition's ports are taken by the top's exceptions on the same paths.
DROPPED = re.compile(
    r"^(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_driving_cell|"
    r"set_load|set_input_delay|set_output_delay|source /opt/signoff/)"
)
KEPT = re.compile(r"^(set_max_delay|set_false_path|set_disable_timing|set_multicycle_path)\b")
VARIABLE = re.compile(r"^set (\w+)\s+(.*)$")

# The top reaches its partition registers through the partition views. Flat,
# the session supplies that arrival itself (flat_register_arrival), so the
# file that measures it on views is not read.
REGISTERS_FILE = "constraints/bma_top/partition_registers.sdc"
REGISTER_CALL = re.compile(r"\[partition_register_arrival\s+\w+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\]")


class Unread(Exception):
    pass


def expand(path, seen=()):
    """Lines of a constraint file with its own sourced files in place."""
    if path in seen:
        raise Unread(f"{path} sources itself")
    lines = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.endswith("\\"):
            raise Unread(f"{path}:{number}: continued line")
        match = re.match(r"^source\s+(constraints/\S+)$", text)
        if match and match.group(1) == REGISTERS_FILE:
            continue
        if match:
            lines += expand(match.group(1), seen + (path,))
            continue
        lines.append((f"{path}:{number}", text))
    return lines


# ------------------------------------------------------------------------------
# Partition lines under one instance
# ------------------------------------------------------------------------------

def prefixed(patterns, instance):
    return " ".join(f"{instance}/{pattern}" for pattern in patterns.split())


def clocks_of(names, port):
    renamed = []
    for name in names.split():
        if name in ("clk_pf", "clk_ph"):
            renamed.append(f"{name}{port}")
        elif name in ("clk_core", "clk_scan"):
            renamed.append(name)
        else:
            raise Unread(f"unknown partition clock {name}")
    return " ".join(renamed)


def rewrite_partition(text, instance, port, where):
    if "get_ports" in text or "all_inputs" in text or "all_outputs" in text or "at_mean_arrival" in text:
        return None
    text = re.sub(r"\[get_pins \{([^}]*)\}\]", lambda m: f"[get_pins {{{prefixed(m.group(1), instance)}}}]", text)
    text = re.sub(r"\[get_pins ([^\s{}\]]+)\]", lambda m: f"[get_pins {{{prefixed(m.group(1), instance)}}}]", text)
    text = re.sub(r"\[get_cells \{([^}]*)\}\]", lambda m: f"[get_cells {{{prefixed(m.group(1), instance)}}}]", text)
    text = re.sub(r"\[get_cells ([^\s{}\]]+)\]", lambda m: f"[get_cells {{{prefixed(m.group(1), instance)}}}]", text)
    text = re.sub(r"\[get_clocks \{([^}]*)\}\]", lambda m: f"[get_clocks {{{clocks_of(m.group(1), port)}}}]", text)
    text = re.sub(r"\[get_clocks (\w+)\]", lambda m: f"[get_clocks {{{clocks_of(m.group(1), port)}}}]", text)
    if re.search(r"\[(get_\w+|all_\w+)", text.replace("[get_pins {u_port", "").replace("[get_cells {u_port", "")
                 .replace("[get_clocks {", "")):
        raise Unread(f"{where}: object query left unmapped: {text}")
    return text


def partition_lines(mode_file, instance, port):
    out = [f"# {instance}"]
    for where, text in expand(mode_file):
        if DROPPED.match(text):
            continue
        variable = VARIABLE.match(text)
        if variable and not KEPT.match(text):
            value = variable.group(2)
            if re.fullmatch(r"-?[\d.]+", value):
                out.append(text)
                continue
            if "at_mean_arrival" in value:
                continue
            rewritten = rewrite_partition(text, instance, port, where)
            if rewritten is None:
                raise Unread(f"{where}: variable of partition ports: {text}")
            out.append(rewritten)
            continue
        if KEPT.match(text):
            rewritten = rewrite_partition(text, instance, port, where)
            if rewritten is not None:
                out.append(rewritten)
            continue
        raise Unread(f"{where}: cannot place in the flat constraints: {text}")
    return out


# ------------------------------------------------------------------------------
# Top lines
# ------------------------------------------------------------------------------

def top_lines(mode_file):
    out = []
    partition_pin_variables = set()
    for where, text in expand(mode_file):
        # Disabled arcs of the partition timing views stand for the
        # partition's own mode lines, which follow.
        if re.match(r"^set_disable_timing -from \w+\s+\[get_cells \{(u_port\d\s*)+\}\]$", text):
            continue
        variable = VARIABLE.match(text)
        if variable and re.search(r"get_pins \{u_port\*/", variable.group(2)):
            partition_pin_variables.add(variable.group(1))
        # A partition pin is no path end in the flat netlist, so exceptions
        # that end at one pass through it instead.
        text = re.sub(r"-to (\[get_pins \{u_port\*/[^}]*\}\])", r"-through \1", text)
        for name in partition_pin_variables:
            text = re.sub(rf"-to \${name}\b", f"-through ${name}", text)
        text = REGISTER_CALL.sub(r"[flat_register_arrival \1 \2 \3 \4]", text)
        if re.search(r"\bu_port\d?\b(?!\*/)", re.sub(r"\[flat_register_arrival [^\]]*\]", "", text)) \
                and not text.startswith("set "):
            raise Unread(f"{where}: partition named as a cell: {text}")
        out.append(text)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--constraints", default="constraints")
    arguments = parser.parse_args()

    top_file = f"{arguments.constraints}/bma_top/{arguments.mode}.sdc"
    partition_file = f"{arguments.constraints}/bma_port/{arguments.mode}.sdc"
    try:
        lines = top_lines(top_file)
        for port in range(PARTITIONS):
            lines += partition_lines(partition_file, f"u_port{port}", port)
    except (Unread, OSError) as error:
        print(f"flat_constraints: {error}", file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
