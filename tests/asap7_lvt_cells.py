#!/usr/bin/env python3
# =============================================================================
# asap7_lvt_cells.py : LVT and SLVT cell names for simulation
# =============================================================================
"""Write a Verilog file that gives every ASAP7 LVT and SLVT cell a simulation
model. The kit ships behavioural models under RVT names only, while the design
instantiates LVT cells, so each generated module passes its pins through to
the RVT model of the same cell, read from where the kit installs it.

With --verilator the flip-flops and latches are built from the kit's Liberty
by Yosys instead, because Verilator lets a kit flip-flop model take the value
that another one loads on the same edge. Clock gates and combinational cells
keep the kit models.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output", type=Path)
parser.add_argument("--verilator", action="store_true")
arguments = parser.parse_args()

flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
platform = flow_home / "platforms" / "asap7"
model_dir = platform / "verilog" / "stdcell"

# Kit models
model_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if not model_files:
    sys.exit(f"error: no RVT cell models in {model_dir}")

header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
direction = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

cells = {}
for path in model_files:
    text = path.read_text()
    starts = list(header.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        ports = [name.strip() for name in match.group(2).split(",") if name.strip()]
        kinds = {}
        for declaration in direction.finditer(text, match.end(), end):
            for name in declaration.group(2).split(","):
                kinds[name.strip()] = declaration.group(1)
        missing = [name for name in ports if name not in kinds]
        if missing:
            sys.exit(f"error: {match.group(1)} in {path.name}: no direction for {missing}")
        cells[match.group(1)] = (ports, kinds)

if len(cells) < 150:
    sys.exit(f"error: only {len(cells)} cell models found")

# Storage cells from Liberty
liberty_text = ""
liberty_cells = set()
if arguments.verilator:
    libraries = [platform / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib" for vt in ("LVT", "SLVT")]
    with tempfile.TemporaryDirectory() as folder:
        generated = Path(folder) / "storage.v"
        reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
        subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {generated}"], check=True)
        liberty_text = generated.read_text()
    liberty_cells = set(re.findall(r"^module\s+(\w+)\(", liberty_text, re.M))
    if len(liberty_cells) < 40:
        sys.exit(f"error: Yosys built only {len(liberty_cells)} storage cells from Liberty")

# Alias modules
lines = ["// Generated for simulation from the ASAP7 kit models; never a source file.", "`timescale 1ns/1ps"]
for suffix in ("L", "SL"):
    for cell, (ports, kinds) in sorted(cells.items()):
        name = f"{cell}_ASAP7_75t_{suffix}"
        if name in liberty_cells:
            continue
        lines.append(f"module {name} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {kinds[port]} {port};")
        connections = [f".{port}({port})" for port in ports]
        lines.append(f"  {cell}_ASAP7_75t_R u_kit ({', '.join(connections)});")
        lines.append("endmodule")

arguments.output.write_text("\n".join(lines) + "\n" + liberty_text)
print(f"{len(cells)} cells, {len(liberty_cells)} from Liberty, written to {arguments.output}")
