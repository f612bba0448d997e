#!/usr/bin/env python3
# =============================================================================
# extract_clock_mux.py : port clock mux cells from a flat netlist
# =============================================================================
"""Write the cells of the port clock mux in a flat bma_port netlist as a
module port_clock_mux, so that the clock-mux testbench can run on them."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--instance", default="u_port_clock_mux")
arguments = parser.parse_args()

MUX_PORTS = ["clk_pf", "clk_ph", "clk_scan", "scan_mode", "rate_sel", "rst_port_n"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

text = arguments.netlist.read_text()
text = re.sub(r"//[^\n]*", "", text)

module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    sys.exit("error: no module in the netlist")
body = module.group(3)

# Cells
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}

cells = []
for match in instance_pattern.finditer(body):
    if match.group(1) in keywords:
        continue
    pins = {pin: net for pin, net in pin_pattern.findall(match.group(3))}
    name = match.group(2).lstrip("\\")
    cells.append((match.group(1), name, pins))

if not cells:
    sys.exit("error: no cell instances found")
if re.search(r"^\s*assign\b", body, re.M):
    sys.exit("error: the netlist has assign statements, which this extraction does not follow")

prefix = arguments.instance + "."
mux_cells = [cell for cell in cells if cell[1].startswith(prefix)]
if len(mux_cells) < 10:
    sys.exit(f"error: only {len(mux_cells)} cells under {prefix}")

drivers = {}
readers = {}
for kind, name, pins in cells:
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUT_PINS:
            drivers[net] = (kind, name, pins)
        else:
            readers.setdefault(net, []).append(name)

mux_names = {cell[1] for cell in mux_cells}
mux_driven = {net for kind, name, pins in mux_cells for pin, net in pins.items() if pin in OUTPUT_PINS}
mux_read = {net for kind, name, pins in mux_cells for pin, net in pins.items() if pin not in OUTPUT_PINS and net}

# Inputs from outside the mux: ports, tie cells, or 1'b0 and 1'b1
extra_cells = []
for net in sorted(mux_read - mux_driven):
    if net in MUX_PORTS or re.fullmatch(r"1'b[01]", net):
        continue
    driver = drivers.get(net)
    if driver and driver[0].startswith(("TIEHI", "TIELO")):
        extra_cells.append(driver)
        continue
    sys.exit(f"error: mux input net {net} is driven by {driver[1] if driver else 'nothing'}, not a port or tie cell")

# Output: the one mux net that is read outside the mux
leaving = [net for net in sorted(mux_driven) if any(reader not in mux_names for reader in readers.get(net, []))]
if len(leaving) != 1:
    sys.exit(f"error: expected one mux output net, found {leaving}")
clock_out = leaving[0]

# Module
lines = [
    "module port_clock_mux (clk_pf, clk_ph, clk_scan, scan_mode, rate_sel, rst_port_n, clk_out);",
    "  input clk_pf, clk_ph, clk_scan, scan_mode, rate_sel, rst_port_n;",
    "  output clk_out;",
]
nets = sorted({net for kind, name, pins in mux_cells + extra_cells for net in pins.values()
               if net and net not in MUX_PORTS and not re.fullmatch(r"1'b[01]", net)})
for net in nets:
    if net != clock_out:
        lines.append(f"  wire {net} ;")
for kind, name, pins in mux_cells + extra_cells:
    connections = ", ".join(f".{pin}({'clk_out' if net == clock_out else net})" for pin, net in pins.items())
    lines.append(f"  {kind} \\{name} ({connections});")
lines.append("endmodule")
arguments.output.write_text("\n".join(lines) + "\n")
print(f"{len(mux_cells)} mux cells and {len(extra_cells)} tie cells written, output net {clock_out}")
