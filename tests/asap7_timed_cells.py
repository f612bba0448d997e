#!/usr/bin/env python3
# =============================================================================
# asap7_timed_cells.py : timed cell models from the kit's Liberty
# =============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output", type=Path)
parser.add_argument("--arcs", type=Path, required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--lib", nargs="+", type=Path, required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


# -----------------------------------------------------------------------------
# Liberty groups
# -----------------------------------------------------------------------------

token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!+*\-\'&|^]+|[{}():;,]')


def parse_group(tokens, position):
    """Parse the body of a group from the token after '{' to its '}'."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            group["attributes"][name] = value.strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        if following != "(":
            fail(f"cannot read Liberty near '{name} {following}'")
        end = tokens.index(")", position)
        values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
        position = end + 1
        if tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            body["kind"] = name
            body["names"] = values
            group["groups"].append(body)
        else:
            group["attributes"].setdefault(name, values)
            if tokens[position] == ";":
                position += 1
    fail("a Liberty group does not end")


def cell_text(text, name):
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    fail(f"cell {name} does not end")


# Each threshold has its own files, so only those of the named cells are read.
THRESHOLDS = {"L": "_LVT_", "R": "_RVT_", "SL": "_SLVT_"}
wanted = {THRESHOLDS.get(name.rsplit("_", 1)[-1], "") for name in arguments.cells}
texts = []
for path in arguments.lib:
    if not path.exists():
        fail(f"no Liberty file {path}")
    if not any(tag in path.name for tag in wanted):
        continue
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        texts.append(handle.read())

cells = {}
for name in sorted(set(arguments.cells)):
    found = [cell_text(text, name) for text in texts]
    found = [body for body in found if body is not None]
    if not found:
        fail(f"no Liberty cell {name}")
    body = found[0].replace("\\\n", " ")
    tokens = token_pattern.findall(body)
    cells[name], _ = parse_group(tokens + ["}"], 0)

# -----------------------------------------------------------------------------
# Functions
# -----------------------------------------------------------------------------


def expression(text, rename=None):
    rename = rename or {}
    words = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", text)
    result = []
    for word in words:
        if word == "!":
            result.append("~")
        elif word == "*" or word == "&":
            result.append(" & ")
        elif word == "+" or word == "|":
            result.append(" | ")
        elif word == "^":
            result.append(" ^ ")
        elif word == "'":
            fail(f"postfix negation in '{text}' is not handled")
        elif word in ("1", "0"):
            result.append(f"1'b{word}")
        else:
            result.append(rename.get(word, word))
    return "".join(result)


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

CHECK_TYPES = {
    "setup_rising": ("$setup", "posedge"),
    "setup_falling": ("$setup", "negedge"),
    "hold_rising": ("$hold", "posedge"),
    "hold_falling": ("$hold", "negedge"),
    "recovery_rising": ("$recovery", "posedge"),
    "recovery_falling": ("$recovery", "negedge"),
    "removal_rising": ("$removal", "posedge"),
    "removal_falling": ("$removal", "negedge"),
}
PATH_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "preset", "clear"}

lines = ["// Generated by tests/asap7_timed_cells.py from the ASAP7 Liberty; never a source file.",
         "`timescale 1ps/1fs"]
arcs = {}
for name, cell in cells.items():
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    directions = {}
    for pin in pins:
        for pin_name in pin["names"]:
            directions[pin_name] = pin["attributes"].get("direction")
    ports = [pin for pin, direction in directions.items() if direction in ("input", "output")]
    inputs = [pin for pin in ports if directions[pin] == "input"]
    outputs = [pin for pin in ports if directions[pin] == "output"]
    storage = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    gating = cell["attributes"].get("clock_gating_integrated_cell")

    body = [f"module {name} ({', '.join(ports)});"]
    for pin in inputs:
        body.append(f"  input {pin};")
    for pin in outputs:
        body.append(f"  output {pin};")

    # State
    # Storage starts unknown, at one with +start_ones, or at random with
    # +start_random, so the bench chooses the power-up state.
    rename = {}
    if gating:
        roles = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attributes"].get(key) == "true":
                    roles[key] = pin["names"][0]
        if gating != "latch_posedge_precontrol" or len(roles) != 4:
            fail(f"{name}: clock gate kind {gating} with pins {roles} is not handled")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles["clock_gate_test_pin"]
        body += ["  reg state;",
                 "  initial state = $test$plusargs(\"start_ones\") ? 1'b1 : $test$plusargs(\"start_random\") ? $urandom : 1'bx;",
                 f"  always @({clock} or {enable} or {test})",
                 f"    if (!{clock}) state = {enable} | {test};",
                 f"    else if ({clock} !== 1'b1) state = 1'bx;"]
        rename = {"IQ": "state"}
        out_pin = roles["clock_gate_out_pin"]
        body.append(f"  assign {out_pin} = {clock} & state;")
        outputs_done = {out_pin}
    elif storage:
        group = storage[0]
        if group["kind"] != "ff" or len(storage) != 1:
            fail(f"{name}: storage {group['kind']} is not handled")
        state, complement = group["names"][:2]
        attributes = group["attributes"]
        clocked_on = attributes["clocked_on"]
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.lstrip("!")
        clear = expression(attributes["clear"]) if "clear" in attributes else None
        preset = expression(attributes["preset"]) if "preset" in attributes else None
        body += ["  reg state;",
                 "  initial state = $test$plusargs(\"start_ones\") ? 1'b1 : $test$plusargs(\"start_random\") ? $urandom : 1'bx;"]
        held = " | ".join(f"({term})" for term in (clear, preset) if term)
        guard = f"if (!({held})) " if held else ""
        body.append(f"  always @({edge} {clock}) {guard}state <= {expression(attributes['next_state'])};")
        if held:
            both = {"L": "1'b0", "H": "1'b1", "N": "state", "T": "~state", "X": "1'bx"}.get(
                attributes.get("clear_preset_var1", "X"), "1'bx")
            controls = sorted({word for term in (attributes.get("clear", ""), attributes.get("preset", ""))
                               for word in re.findall(r"[A-Za-z_]\w*", term)})
            body.append(f"  always @({' or '.join(controls)})")
            if clear and preset:
                body.append(f"    if (({clear}) && ({preset})) state = {both};")
                body.append(f"    else if ({clear}) state = 1'b0;")
                body.append(f"    else if ({preset}) state = 1'b1;")
            elif clear:
                body.append(f"    if ({clear}) state = 1'b0;")
            else:
                body.append(f"    if ({preset}) state = 1'b1;")
        rename = {state: "state", complement: "(~state)"}
        outputs_done = set()
    else:
        outputs_done = set()

    # Outputs
    for pin in pins:
        pin_name = pin["names"][0]
        if directions[pin_name] != "output" or pin_name in outputs_done:
            continue
        function = pin["attributes"].get("function")
        if function is None:
            fail(f"{name}: output {pin_name} has no function")
        body.append(f"  assign {pin_name} = {expression(function, rename)};")

    # Paths and checks
    specify = []
    cell_arcs = {"paths": [], "sequential": bool(storage or gating)}
    checks = set()
    for pin in pins:
        pin_name = pin["names"][0]
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            related = timing["attributes"].get("related_pin")
            kind = timing["attributes"].get("timing_type", "combinational")
            sense = timing["attributes"].get("timing_sense", "non_unate")
            if kind in PATH_TYPES and directions[pin_name] == "output":
                for source in related.split():
                    arc = [source, pin_name, sense, kind]
                    if arc not in cell_arcs["paths"]:
                        cell_arcs["paths"].append(arc)
            elif kind in CHECK_TYPES:
                task, clock_edge = CHECK_TYPES[kind]
                for edge in ("posedge", "negedge"):
                    if task == "$hold":
                        checks.add(f"    {task}({clock_edge} {related}, {edge} {pin_name}, 0);")
                    else:
                        checks.add(f"    {task}({edge} {pin_name}, {clock_edge} {related}, 0);")
            elif kind == "min_pulse_width":
                checks.add(f"    $width(posedge {pin_name}, 0);")
                checks.add(f"    $width(negedge {pin_name}, 0);")
    for source, target in sorted({(arc[0], arc[1]) for arc in cell_arcs["paths"]}):
        specify.append(f"    ({source} => {target}) = (0, 0);")
    specify += sorted(checks)
    if specify:
        body += ["  specify"] + specify + ["  endspecify"]
    body.append("endmodule")
    lines += body
    arcs[name] = cell_arcs

arguments.output.write_text("\n".join(lines) + "\n")
arguments.arcs.write_text(json.dumps(arcs, indent=1, sort_keys=True) + "\n")
print(f"{len(cells)} timed cell models written to {arguments.output}")
