#!/usr/bin/env python3
# =============================================================================
# extract_clock_cone.py : clock mux cone and one leaf from a netlist
# =============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--description", type=Path, required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--kind", choices=["port", "static"], required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

ROLES = {
    "port": ["clk_pf", "clk_ph", "clk_scan", "scan_mode", "rate_sel", "rst_port_n"],
    "static": ["clk_functional", "clk_scan", "scan_mode"],
}
FUNCTIONAL_CLOCKS = ["clk_core", "clk_ring"]
CONSTANTS = {"1'b0": "1'b0", "1'h0": "1'b0", "1'b1": "1'b1", "1'h1": "1'b1"}


def fail(message):
    sys.exit(f"error: {message}")


# -----------------------------------------------------------------------------
# Cell pins from the kit models
# -----------------------------------------------------------------------------

model_dir = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog" / "stdcell"
model_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(model_files) < 5:
    fail(f"ASAP7 cell models not found in {model_dir}")

cell_pins = {}
buffer_cells = set()
model_header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
for path in model_files:
    for match in model_header.finditer(path.read_text()):
        directions = {}
        for kind, names in declaration.findall(match.group(3)):
            for name in names.split(","):
                directions[name.strip()] = kind
        cell_pins[match.group(1)] = directions
        if "_INVBUF_" in path.name:
            buffer_cells.add(match.group(1))
if len(cell_pins) < 150 or not buffer_cells:
    fail(f"only {len(cell_pins)} cell models read from {model_dir}")


def cell_base(kind):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", kind)
    return match.group(1) if match else None


def is_register(kind):
    base = cell_base(kind)
    return base is not None and base.startswith(("SDF", "DFF")) and "CLK" in cell_pins.get(base, {})


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

text = arguments.netlist.read_text()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

# Escaped names hold any character up to the next white space, so they are
# swapped for plain tokens before the statements are split on semicolons.
escaped_names = []


def hide_escaped(match):
    escaped_names.append(match.group(1))
    return f" __escaped_{len(escaped_names) - 1} "


text = re.sub(r"\\(\S+)", hide_escaped, text)


def restore(token):
    match = re.fullmatch(r"__escaped_(\d+)", token)
    return escaped_names[int(match.group(1))] if match else token


modules = re.findall(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S)
chosen = [body for name, body in modules if name == arguments.top]
if len(chosen) != 1:
    fail(f"{len(chosen)} modules named {arguments.top} in the netlist")
body = chosen[0]

net_token = r"(?:\w+|__escaped_\d+)(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][01]"


def net_name(token):
    token = token.strip()
    if token in CONSTANTS:
        return CONSTANTS[token]
    match = re.fullmatch(r"(\w+|__escaped_\d+)(?:\s*\[\s*(\d+)\s*\])?", token)
    if not match:
        fail(f"cannot read the net '{restore(token)}'")
    name = restore(match.group(1))
    return f"{name}[{match.group(2)}]" if match.group(2) is not None else name


def split_connections(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


port_nets = {}
assigns = []
cells = []
for statement in body.split(";"):
    statement = " ".join(statement.split())
    if not statement:
        continue
    word = statement.split()[0]
    if word in ("input", "output", "inout"):
        match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement)
        if not match:
            fail(f"cannot read the declaration '{statement}'")
        for name in match.group(4).split(","):
            name = restore(name.strip())
            if match.group(2) is None:
                port_nets[name] = match.group(1)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    port_nets[f"{name}[{bit}]"] = match.group(1)
        continue
    if word in ("wire", "supply0", "supply1", "tri"):
        continue
    if word == "assign":
        match = re.fullmatch(rf"assign\s+({net_token})\s*=\s*({net_token})", statement)
        if not match:
            fail(f"cannot read the assignment '{restore(statement)}'")
        assigns.append((net_name(match.group(1)), net_name(match.group(2))))
        continue
    match = re.fullmatch(r"(\w+)\s+(\w+|__escaped_\d+)\s*\((.*)\)", statement)
    if not match:
        fail(f"cannot read the statement '{restore(statement)[:120]}'")
    pins = {}
    for connection in split_connections(match.group(3)):
        pin = re.fullmatch(rf"\.(\w+)\s*\(\s*({net_token})?\s*\)", connection)
        if pin:
            if pin.group(2):
                pins[pin.group(1)] = net_name(pin.group(2))
            continue
        # Buses of macros are joined by concatenation. Their bits are kept
        # under numbered pin names, since no macro is part of a cone.
        bus = re.fullmatch(r"\.(\w+)\s*\(\s*\{(.*)\}\s*\)", connection)
        if not bus:
            fail(f"cannot read the connection '{restore(connection)}' of {restore(match.group(2))}")
        for position, token in enumerate(reversed([part for part in bus.group(2).split(",") if part.strip()])):
            pins[f"{bus.group(1)}[{position}]"] = net_name(token)
    cells.append((match.group(1), restore(match.group(2)), pins))


# -----------------------------------------------------------------------------
# Drivers and readers
# -----------------------------------------------------------------------------

drivers = {}
readers = {}
for index, (kind, name, pins) in enumerate(cells):
    base = cell_base(kind)
    if base not in cell_pins:
        continue
    for pin, net in pins.items():
        direction = cell_pins[base].get(pin)
        if direction is None:
            fail(f"cell {name} ({kind}) has no pin {pin}")
        if direction == "output":
            drivers[net] = index
        else:
            readers.setdefault(net, []).append((index, pin))
for net, direction in port_nets.items():
    if direction == "input":
        drivers[net] = f"port {net}"


def outputs(index):
    kind, name, pins = cells[index]
    return [(pin, net) for pin, net in pins.items() if cell_pins[cell_base(kind)][pin] == "output"]


def inputs(index):
    kind, name, pins = cells[index]
    return [(pin, net) for pin, net in pins.items() if cell_pins[cell_base(kind)][pin] == "input"]


# -----------------------------------------------------------------------------
# Mux cells and their inputs back to the ports
# -----------------------------------------------------------------------------

prefix = arguments.instance + "."
mux_cells = [index for index, cell in enumerate(cells) if cell[1].startswith(prefix)]
minimum = {"port": 10, "static": 2}[arguments.kind]
if len(mux_cells) < minimum:
    fail(f"only {len(mux_cells)} cells under {prefix}")

taken = {index: "mux" for index in mux_cells}
ports_reached = set()
work = list(mux_cells)
while work:
    index = work.pop()
    for pin, net in inputs(index):
        if net in ("1'b0", "1'b1"):
            continue
        driver = drivers.get(net)
        if isinstance(driver, str):
            ports_reached.add(net)
            continue
        if driver is None:
            fail(f"net {net} into {cells[index][1]}.{pin} has no driver")
        if driver in taken:
            continue
        base = cell_base(cells[driver][0])
        if base in buffer_cells or base.startswith(("TIEHI", "TIELO")):
            taken[driver] = "tie" if base.startswith("TIE") else "path"
            work.append(driver)
            continue
        fail(f"net {net} into {cells[index][1]}.{pin} is driven by {cells[driver][1]}, "
             "not by a port through buffers")

# Role of each port
if arguments.kind == "port":
    roles = {role: role for role in ROLES["port"]}
else:
    functional = sorted(ports_reached & set(FUNCTIONAL_CLOCKS))
    if len(functional) != 1:
        fail(f"the static mux reads the ports {sorted(ports_reached)}, not one of {FUNCTIONAL_CLOCKS}")
    roles = {"clk_functional": functional[0], "clk_scan": "clk_scan", "scan_mode": "scan_mode"}
missing = set(roles.values()) - ports_reached
extra = ports_reached - set(roles.values())
if missing or extra:
    fail(f"the mux reads the ports {sorted(ports_reached)}, expected {sorted(roles.values())}")
role_of_port = {port: role for role, port in roles.items()}

# -----------------------------------------------------------------------------
# Mux output and the deepest leaf register behind buffers
# -----------------------------------------------------------------------------

mux_driven = {net for index in mux_cells for pin, net in outputs(index)}
leaving = sorted(net for net in mux_driven
                 if any(reader not in taken for reader, pin in readers.get(net, [])))
if len(leaving) != 1:
    fail(f"expected one mux output net, found {leaving}")
mux_output = leaving[0]
output_driver = drivers[mux_output]

# Breadth first through buffers and inverters; the leaf is a register of the
# same clock polarity at the greatest depth, the first by name among equals.
paths = {mux_output: []}
frontier = [mux_output]
leaves = []
while frontier:
    following = []
    for net in frontier:
        for reader, pin in readers.get(net, []):
            kind = cells[reader][0]
            base = cell_base(kind)
            if is_register(kind) and pin == "CLK":
                inversions = sum(cell_base(cells[step][0]).startswith(("INV", "CKINV")) for step in paths[net])
                if inversions % 2 == 0:
                    leaves.append((len(paths[net]), cells[reader][1], reader, net))
            elif base in buffer_cells:
                for out_pin, out_net in outputs(reader):
                    if out_net not in paths:
                        paths[out_net] = paths[net] + [reader]
                        following.append(out_net)
    frontier = following
if not leaves:
    fail(f"no register is clocked from {mux_output} through buffers alone")
depth, leaf_name, leaf, leaf_net = sorted(leaves, key=lambda item: (-item[0], item[1]))[0]
for index in paths[leaf_net]:
    taken[index] = "tree"
taken[leaf] = "leaf"

# -----------------------------------------------------------------------------
# Module
# -----------------------------------------------------------------------------

# The SDF gives delays between cell pins and ports, so a cone net that an
# assignment joins to another could not be timed.
cone_nets = {net for index in taken for net in cells[index][2].values()}
joined = sorted({net for pair in assigns for net in pair} & cone_nets)
if joined:
    fail(f"assignments join the cone nets {joined}")


def verilog_name(net):
    if net in ("1'b0", "1'b1"):
        return net
    if net in role_of_port:
        return role_of_port[net]
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


ports = ROLES[arguments.kind] + ["mux_out", "leaf_clock"]
lines = [f"// Generated by tests/extract_clock_cone.py from {arguments.netlist.name}; never a source file.",
         "`timescale 1ps/1fs",
         f"module {arguments.module} ({', '.join(ports)});",
         f"  input {', '.join(ROLES[arguments.kind])};",
         "  output mux_out, leaf_clock;"]
order = sorted(taken, key=lambda index: cells[index][1])
nets = sorted({net for index in order for net in cells[index][2].values()})
for net in nets:
    if net not in ("1'b0", "1'b1") and net not in role_of_port:
        lines.append(f"  wire {verilog_name(net)};")
instances = {}
for index in order:
    kind, name, pins = cells[index]
    connections = dict(pins)
    if taken[index] == "leaf":
        # Only the clock of the leaf is driven. Its data and scan inputs are
        # tied low and its output is left open.
        connections = {pin: ("1'b0" if cell_pins[cell_base(kind)][pin] == "input" else None)
                       for pin in pins}
        connections["CLK"] = pins["CLK"]
    text = ", ".join(f".{pin}({verilog_name(net) if net else ''})" for pin, net in connections.items())
    lines.append(f"  {kind} \\{name} ({text});")
    instances[name] = {"cell": kind, "role": taken[index],
                       "pins": {pin: net for pin, net in connections.items() if net}}
lines.append(f"  assign mux_out = {verilog_name(mux_output)};")
lines.append(f"  assign leaf_clock = \\{leaf_name} .CLK;")
lines.append("endmodule")
arguments.output.write_text("\n".join(lines) + "\n")

description = {
    "netlist": str(arguments.netlist),
    "instance": arguments.instance,
    "kind": arguments.kind,
    "module": arguments.module,
    "roles": roles,
    "mux_output": {"net": mux_output, "instance": cells[output_driver][1],
                   "pin": [pin for pin, net in outputs(output_driver) if net == mux_output][0]},
    "leaf": {"instance": leaf_name, "cell": cells[leaf][0], "net": leaf_net,
             "tree": [cells[index][1] for index in paths[leaf_net]]},
    "instances": instances,
}
arguments.description.write_text(json.dumps(description, indent=1) + "\n")

# Summary
counts = {}
for role in taken.values():
    counts[role] = counts.get(role, 0) + 1
print(f"{arguments.instance}: {counts.get('mux', 0)} mux cells, {counts.get('path', 0)} buffers on its inputs, "
      f"{counts.get('tie', 0)} tie cells outside it, {counts.get('tree', 0)} tree buffers to the leaf")
print(f"mux output {cells[output_driver][1]} ({mux_output}), leaf {leaf_name} ({cells[leaf][0]}) "
      f"{depth} buffers down, through {', '.join(cells[index][1] for index in paths[leaf_net])}")
print("ports " + ", ".join(f"{role}={port}" for role, port in roles.items()))
