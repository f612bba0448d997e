#!/usr/bin/env python3
# =============================================================================
# extract_clock_mux.py : port clock mux cells from a flat netlist
# =============================================================================
"""Write the port clock mux of a flat bma_port netlist, with the cells
between it and the partition ports, as a module port_clock_mux."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--instance", default="u_port_clock_mux")
parser.add_argument("--top", default="bma_port")
parser.add_argument("--scan-low", action="store_true", help="tie the scan pins of a scan flop in the mux low")
arguments = parser.parse_args()

MUX_PORTS = ["clk_pf", "clk_ph", "clk_scan", "scan_mode", "rate_sel", "rst_port_n"]
CONSTANTS = {"1'b0": "1'b0", "1'h0": "1'b0", "1'b1": "1'b1", "1'h1": "1'b1"}


def fail(message):
    sys.exit(f"error: {message}")


# -----------------------------------------------------------------------------
# Cell pins from the kit models
# -----------------------------------------------------------------------------

model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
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
if not modules:
    fail("no module in the netlist")
chosen = [body for name, body in modules if name == arguments.top]
if len(chosen) != 1:
    if len(modules) != 1:
        fail(f"{len(modules)} modules and none named {arguments.top}")
    chosen = [modules[0][1]]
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


port_nets = {}
assigns = []
cells = []
keywords = {"wire", "supply0", "supply1", "tri"}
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
    if word in keywords:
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
    for connection in re.split(r"\s*,\s*", match.group(3).strip()) if match.group(3).strip() else []:
        pin = re.fullmatch(rf"\.(\w+)\s*\(\s*({net_token})?\s*\)", connection)
        if not pin:
            fail(f"cannot read the connection '{restore(connection)}' of {restore(match.group(2))}")
        if pin.group(2):
            pins[pin.group(1)] = net_name(pin.group(2))
    cells.append((match.group(1), restore(match.group(2)), pins))

if not cells:
    fail("no cell instances found")

# -----------------------------------------------------------------------------
# Nets joined by assignments
# -----------------------------------------------------------------------------

parent = {}


def find(net):
    parent.setdefault(net, net)
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


def rank(net):
    # Constants name their group, then ports, then plain nets
    if net in ("1'b0", "1'b1"):
        return 0
    if net in port_nets:
        return 1
    return 2


for left, right in assigns:
    left_root = find(left)
    right_root = find(right)
    if left_root == right_root:
        continue
    if {left_root, right_root} == {"1'b0", "1'b1"}:
        fail(f"assign {left} = {right} joins both constants")
    if rank(left_root) < rank(right_root) or (rank(left_root) == rank(right_root) and left_root < right_root):
        parent[right_root] = left_root
    else:
        parent[left_root] = right_root

# -----------------------------------------------------------------------------
# Drivers and readers
# -----------------------------------------------------------------------------

drivers = {}
readers = {}
for index, (kind, name, pins) in enumerate(cells):
    base = cell_base(kind)
    if base not in cell_pins and not pins:
        continue
    if base not in cell_pins:
        fail(f"cell {name} is a {kind}, which has no kit model")
    for pin, net in pins.items():
        direction = cell_pins[base].get(pin)
        if direction is None:
            fail(f"cell {name} ({kind}) has no pin {pin}")
        group = find(net)
        if direction == "output":
            if group in drivers:
                fail(f"net {group} has two drivers")
            drivers[group] = index
        else:
            readers.setdefault(group, []).append(index)

for net, direction in port_nets.items():
    if direction == "input":
        group = find(net)
        if group in drivers or group in ("1'b0", "1'b1"):
            fail(f"input port {net} is also driven")
        drivers[group] = f"port {net}"

missing_ports = [port for port in MUX_PORTS if port_nets.get(port) != "input"]
if missing_ports:
    fail(f"the netlist has no input ports {missing_ports}")
port_groups = {find(port): port for port in MUX_PORTS}

# -----------------------------------------------------------------------------
# Mux cells and everything between them and the ports
# -----------------------------------------------------------------------------

prefix = arguments.instance + "."
mux_cells = [index for index, cell in enumerate(cells) if cell[1].startswith(prefix)]
if len(mux_cells) < 10:
    fail(f"only {len(mux_cells)} cells under {prefix}")

taken = {index: "mux" for index in mux_cells}
scan_ties = []


def outputs(index):
    kind, name, pins = cells[index]
    return [find(net) for pin, net in pins.items() if cell_pins[cell_base(kind)][pin] == "output"]


def inputs(index):
    kind, name, pins = cells[index]
    return [(pin, find(net)) for pin, net in pins.items() if cell_pins[cell_base(kind)][pin] == "input"]


def describe(driver):
    if driver is None:
        return "nothing"
    if isinstance(driver, str):
        return driver
    return f"{cells[driver][1]} ({cells[driver][0]})"


# A scan flop inside the mux would shift its chain in place of the enable
# while scan_en is high, and the bench does not drive scan_en. Such a flop
# stops the extraction unless --scan-low ties its scan pins low.
tied_pins = {}
work = list(mux_cells)
while work:
    index = work.pop()
    kind, name, pins = cells[index]
    for pin, group in inputs(index):
        if group in ("1'b0", "1'b1") or group in port_groups:
            continue
        driver = drivers.get(group)
        if isinstance(driver, int):
            if driver in taken:
                continue
            base = cell_base(cells[driver][0])
            if base in buffer_cells or base.startswith(("TIEHI", "TIELO")):
                taken[driver] = "tie" if base.startswith("TIE") else "path"
                work.append(driver)
                continue
        if taken[index] == "mux" and pin in ("SE", "SI") and cell_base(kind).startswith("SDF"):
            if not arguments.scan_low:
                fail(f"{name} is a scan flop on a chain, and the mux flops must stay off the scan chains")
            tied_pins[(index, pin)] = "1'b0"
            scan_ties.append(f"{name}.{pin}")
            continue
        fail(f"net {group} into {name}.{pin} is driven by {describe(driver)}, not by a mux port through buffers")

unreached = [port for group, port in port_groups.items()
             if not any(group == net for index in taken for pin, net in inputs(index))]
if unreached:
    fail(f"the mux does not reach the ports {unreached}")

# -----------------------------------------------------------------------------
# Output at the root of the port tree
# -----------------------------------------------------------------------------

mux_driven = {net for index in mux_cells for net in outputs(index)}
leaving = sorted(net for net in mux_driven
                 if any(reader not in taken for reader in readers.get(net, []))
                 or port_nets.get(net) == "output")
if len(leaving) != 1:
    fail(f"expected one mux output net, found {leaving}")
mux_output = leaving[0]

# The clock is judged at the first branch of the port tree, the last net that
# every port-domain register shares. An inverter pair may be split by that
# branch, so the root is the last net of the chain with the mux polarity.
chain = [(mux_output, 0, [])]
while port_nets.get(chain[-1][0]) != "output" and len(readers.get(chain[-1][0], [])) == 1:
    reader = readers[chain[-1][0]][0]
    base = cell_base(cells[reader][0])
    if base not in buffer_cells:
        break
    inversions = chain[-1][1] + base.startswith(("INV", "CKINV"))
    chain.append((outputs(reader)[0], inversions, chain[-1][2] + [reader]))
clock_out, inversions, root_cells = [step for step in chain if step[1] % 2 == 0][-1]
for index in root_cells:
    taken[index] = "root"

# -----------------------------------------------------------------------------
# Module
# -----------------------------------------------------------------------------


def verilog_name(net):
    if net in ("1'b0", "1'b1"):
        return net
    if net == clock_out:
        return "clk_out"
    if net in port_groups:
        return port_groups[net]
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


lines = [
    "module port_clock_mux (clk_pf, clk_ph, clk_scan, scan_mode, rate_sel, rst_port_n, clk_out);",
    "  input clk_pf, clk_ph, clk_scan, scan_mode, rate_sel, rst_port_n;",
    "  output clk_out;",
]
order = sorted(taken)
nets = sorted({find(net) for index in order for net in cells[index][2].values()})
for net in nets:
    if net not in ("1'b0", "1'b1") and net != clock_out and net not in port_groups:
        lines.append(f"  wire {verilog_name(net)};")
for index in order:
    kind, name, pins = cells[index]
    connections = ", ".join(f".{pin}({tied_pins.get((index, pin)) or verilog_name(find(net))})"
                            for pin, net in pins.items())
    lines.append(f"  {kind} \\{name} ({connections});")
lines.append("endmodule")
arguments.output.write_text("\n".join(lines) + "\n")

# Summary
counts = {role: sum(1 for value in taken.values() if value == role) for role in ("mux", "path", "tie", "root")}
print(f"{counts['mux']} mux cells, {counts['path']} buffers and inverters on their inputs, {counts['tie']} tie cells "
      f"outside the mux, {len(assigns)} assignments in the netlist")
print(f"mux output {mux_output}, port tree root {clock_out}"
      + (f" through {', '.join(cells[index][1] for index in root_cells)}" if root_cells else ""))
for group, port in sorted(port_groups.items(), key=lambda item: MUX_PORTS.index(item[1])):
    chain = []
    nets = [group]
    while nets:
        stage = [index for index, role in taken.items() if role == "path"
                 and any(net in nets for pin, net in inputs(index)) and cells[index][1] not in chain]
        chain += sorted(cells[index][1] for index in stage)
        nets = [net for index in stage for net in outputs(index)]
    print(f"  {port:10s} to the mux through {', '.join(chain) if chain else 'no cell'}")
if scan_ties:
    print(f"scan pins tied low: {', '.join(scan_ties)}")
