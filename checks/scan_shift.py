#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : inputs of the scan shift simulation
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

CHAINS = {"bma_port": 16, "bma_top": 8}
ROOT = pathlib.Path(__file__).resolve().parent.parent


def chain_lengths(report, level):
    lengths = {}
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"^chain\s+(\d+)\s+flops\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    expected = CHAINS[level]
    if sorted(lengths) != list(range(expected)):
        raise ValueError(f"{report}: chains {sorted(lengths)}, {expected} expected")
    return [lengths[chain] for chain in range(expected)]


# The top's netlist holds the partitions as instances of a hard macro. For
# its own chains they are stood in for by a module with the partition's
# ports and every output low.
def partition_stub(netlist, output):
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"^module bma_port\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ValueError(f"{netlist}: no module bma_port")
    lines = [f"module bma_port ({header.group(1).strip()});"]
    outputs = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
        direction, width, name = match.groups()
        lines.append(f" {direction} {width or ''}{name};")
        if direction == "output":
            outputs.append(name)
    if "scan_out" not in outputs:
        raise ValueError(f"{netlist}: bma_port has no scan_out output")
    lines += [f" assign {name} = '0;" for name in outputs]
    lines.append("endmodule")
    pathlib.Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--stitch-report", required=True, type=pathlib.Path)
    parser.add_argument("--partition-netlist", type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        for path in (arguments.netlist, arguments.stitch_report):
            if not path.is_file():
                raise ValueError(f"{path} missing")
        lengths = chain_lengths(arguments.stitch_report, arguments.level)
        (build / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))
        design = [arguments.netlist.resolve()]
        defines = []
        if arguments.level == "bma_top":
            if not arguments.partition_netlist or not arguments.partition_netlist.is_file():
                raise ValueError("the top needs --partition-netlist for the partition's ports")
            partition_stub(arguments.partition_netlist, build / "bma_port_stub.v")
            design.append(build / "bma_port_stub.v")
            design += [ROOT / "macros/fakeram7_128x64.sv", ROOT / "macros/fakeram7_64x256.sv"]
            defines.append("-DSCAN_TOP")
    except (ValueError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    # The simulator's file list, with the kit's models under the RVT names
    # and an alias module for every LVT and SLVT cell.
    subprocess.run([sys.executable, str(ROOT / "tests/asap7_lvt_cells.py"), str(build / "cells.v")],
                   check=True, stdout=subprocess.DEVNULL)
    kit = sorted((pathlib.Path(os.environ["PLATFORM_DIR"]) / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(kit) < 5:
        print("SCAN FAIL ASAP7 cell models not found")
        return 1
    lines = [f"-v {path}" for path in kit]
    lines += defines + [str(build / "cells.v"), *map(str, design), str(ROOT / "checks/scan_shift_tb.sv")]
    lines.append(f"+lengths={build / 'lengths.hex'}")
    (build / "files.f").write_text("\n".join(lines) + "\n")
    print(f"scan_shift {arguments.level}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"netlist {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
