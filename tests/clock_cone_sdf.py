#!/usr/bin/env python3
# =============================================================================
# clock_cone_sdf.py : SDF of a clock cone and its path delays
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("sdf", type=Path)
parser.add_argument("description", type=Path)
parser.add_argument("arcs", type=Path)
parser.add_argument("--value", choices=["min", "max"], required=True)
parser.add_argument("--sdf-out", type=Path, required=True)
parser.add_argument("--delays-out", type=Path, required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


description = json.loads(arguments.description.read_text())
arcs = json.loads(arguments.arcs.read_text())
instances = description["instances"]
roles = description["roles"]
port_role = {port: role for role, port in roles.items()}
clock_roles = [role for role in roles if role.startswith("clk_")]

# A clock gate that the failure run writes as an AND gate keeps the delays of
# the clock gate in its place, with its pins renamed. The gate has no arc from
# its enable, so the AND gate's enable arc takes the clock arc's delays.
SUBSTITUTES = {("AND2x2", "ICG"): {"CLK": "A", "ENA": "B", "GCLK": "Y"}}
COPIED_ARCS = {("AND2x2", "ICG"): [(("B", "Y"), ("A", "Y"))]}


def base(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def is_tie(name):
    return base(instances[name]["cell"]).startswith(("TIEHI", "TIELO"))


def substitute(netlist_cell, sdf_cell):
    for (netlist_kind, sdf_kind), pins in SUBSTITUTES.items():
        if base(netlist_cell) == netlist_kind and base(sdf_cell).startswith(sdf_kind):
            return pins
    return None


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    """Split 'instance.PIN' at the last unescaped divider."""
    match = re.fullmatch(r"((?:[^\\.]|\\.)*)\.(\w+)", text)
    if not match:
        return None, text
    return unescape(match.group(1)), match.group(2)


def pick(triple):
    triple = triple.strip("()")
    if not triple:
        return None
    parts = triple.split(":")
    values = [float(part) for part in parts if part.strip()]
    if not values:
        return None
    return min(values) if arguments.value == "min" else max(values)


value_pattern = r"\((?:[-\d.]*(?::[-\d.]*){0,2})\)"
iopath = re.compile(rf"^\s*\(IOPATH (\S+) (\S+) ({value_pattern})(?: ({value_pattern}))?\)\s*$")
interconnect = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) ({value_pattern})(?: ({value_pattern}))?\)\s*$")
check = re.compile(rf"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) (\((?:posedge|negedge) \w+\)|\w+)"
                   rf"(?: (\((?:posedge|negedge) \w+\)|\w+))? ({value_pattern})\)\s*$")

cell_type = None
cell_instance = None
condition_depth = 0
wires = {}
paths = {}
checks = {}
found_types = {}
top_seen = False
lines_read = 0
with arguments.sdf.open() as handle:
    for line in handle:
        lines_read += 1
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cell_type = stripped.split('"')[1]
            cell_instance = None
            continue
        if stripped.startswith("(INSTANCE"):
            name = stripped[len("(INSTANCE"):].rstrip(")").strip()
            cell_instance = unescape(name) if name else ""
            if cell_instance == "":
                top_seen = True
            elif cell_instance in instances:
                found_types[cell_instance] = cell_type
            continue
        if cell_instance is None:
            continue
        if cell_instance == "":
            match = interconnect.match(line)
            if match:
                wires[(match.group(1), match.group(2))] = (pick(match.group(3)), pick(match.group(4) or match.group(3)))
            continue
        if cell_instance not in instances:
            continue

        # Conditional arcs and checks are left out. Each cell of the cone has
        # an unconditional arc of its own, which the run compares with them.
        if stripped.startswith("(COND"):
            condition_depth = 1
            if stripped.count("(IOPATH") or stripped.count("(SETUP") or stripped.count("(HOLD"):
                condition_depth = 0
            continue
        if condition_depth:
            condition_depth = 0
            continue
        match = iopath.match(line)
        if match:
            key = (cell_instance, match.group(1), match.group(2))
            rise = pick(match.group(3))
            fall = pick(match.group(4)) if match.group(4) else rise
            old = paths.get(key, (None, None))
            paths[key] = (rise if rise is not None else old[0], fall if fall is not None else old[1])
            continue
        match = check.match(line)
        if match:
            checks.setdefault(cell_instance, []).append((match.group(1), match.group(2), match.group(3), pick(match.group(4))))

if not top_seen:
    fail(f"no top cell in {arguments.sdf} after {lines_read} lines")

# -----------------------------------------------------------------------------
# Every cone cell and wire
# -----------------------------------------------------------------------------

problems = []
renames = {}
for name, instance in instances.items():
    sdf_type = found_types.get(name)
    if is_tie(name):
        continue
    if sdf_type is None:
        problems.append(f"no SDF cell for {name}")
        continue
    if sdf_type != instance["cell"]:
        pins = substitute(instance["cell"], sdf_type)
        if pins is None:
            problems.append(f"{name} is {instance['cell']} in the netlist and {sdf_type} in the SDF")
            continue
        renames[name] = pins
        print(f"note: {name} is {instance['cell']} in the netlist, {sdf_type} in the SDF; "
              f"its arcs are taken with pins {', '.join(f'{old} as {new}' for old, new in pins.items())}")

# Arcs of each cell by its netlist pins
cell_paths = {}
for (name, source, target), value in paths.items():
    pins = renames.get(name, {})
    cell_paths[(name, pins.get(source, source), pins.get(target, target))] = value
for name, pins in renames.items():
    for key, copied in COPIED_ARCS.items():
        if substitute(instances[name]["cell"], found_types[name]) is pins and base(instances[name]["cell"]) == key[0]:
            for (source, target), (from_source, from_target) in copied:
                if (name, from_source, from_target) in cell_paths:
                    cell_paths[(name, source, target)] = cell_paths[(name, from_source, from_target)]
                    print(f"note: {name} {source} to {target} takes the delays of {from_source} to {from_target}")
for name, instance in instances.items():
    if is_tie(name):
        continue
    model = arcs.get(instance["cell"])
    if model is None:
        fail(f"no model arcs for {instance['cell']}")
    connected = instance["pins"]
    for source, target, sense, kind in model["paths"]:
        if source not in connected or target not in connected:
            continue
        if (name, source, target) not in cell_paths:
            problems.append(f"no IOPATH {source} to {target} for {name}")

# Wires between cone pins
drivers = {}
loads = {}
for name, instance in instances.items():
    model = None if is_tie(name) else arcs[instance["cell"]]
    outputs = {arc[1] for arc in model["paths"]} if model else set(instance["pins"])
    for pin, net in instance["pins"].items():
        if net in ("1'b0", "1'b1"):
            continue
        if pin in outputs:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
for port, role in port_role.items():
    drivers[port] = ("", port)

wire_delays = {}
for (source, target), value in wires.items():
    source_instance, source_pin = split_pin(source)
    target_instance, target_pin = split_pin(target)
    if source_instance is None:
        source_instance, source_pin = "", source
    if source_instance in renames:
        source_pin = renames[source_instance].get(source_pin, source_pin)
    if target_instance in renames:
        target_pin = renames[target_instance].get(target_pin, target_pin)
    wire_delays[((source_instance, source_pin), (target_instance, target_pin))] = (value, source, target)

kept_wires = []
for net, sinks in loads.items():
    driver = drivers.get(net)
    if driver is None:
        problems.append(f"net {net} of the cone has no driver in it")
        continue
    for sink in sinks:
        entry = wire_delays.get((driver, sink))
        if entry is None:
            if driver[0] and is_tie(driver[0]):
                continue
            problems.append(f"no INTERCONNECT from {driver[0] or 'port'}.{driver[1]} to {sink[0]}.{sink[1]}")
            continue
        kept_wires.append((driver, sink, entry))

if problems:
    for problem in problems[:20]:
        print(f"error: {problem}")
    fail(f"{len(problems)} parts of the cone have no delay in {arguments.sdf}")

# -----------------------------------------------------------------------------
# Path delays of each clock to the mux output and the leaf
# -----------------------------------------------------------------------------

# A rising or falling source edge is carried pin by pin. Inverting arcs swap
# the edge, and register arcs are not followed, so only clock paths count.
TRANSITIONS = ("rise", "fall")


def later(first, second):
    """Latest arrival of each source edge, for paths that meet."""
    merged = {}
    for edge in first:
        if first[edge][0] != second[edge][0]:
            fail("paths of both polarities meet")
        merged[edge] = max(first[edge], second[edge], key=lambda item: item[1])
    return merged


def arrivals(port, kinds=("combinational",), merge=False):
    reached = {("", port): {"rise": ("rise", 0.0), "fall": ("fall", 0.0)}}
    work = [("", port)]
    while work:
        node = work.pop()
        name, pin = node
        net = instances[name]["pins"][pin] if name else port
        for sink in loads.get(net, []):
            entry = wire_delays.get((node, sink))
            (rise, fall), _, _ = entry
            values = {"rise": rise, "fall": fall}
            here = {edge: (state, time + values[state]) for edge, (state, time) in reached[node].items()}
            if sink in reached:
                if not merge:
                    fail(f"two clock paths meet at {sink[0]}.{sink[1]}")
                here = later(reached[sink], here)
            reached[sink] = here
            instance = instances[sink[0]]
            model = arcs[instance["cell"]]
            followed = set()
            for source, target, sense, kind in model["paths"]:
                if source != sink[1] or not kind.startswith(kinds) or target not in instance["pins"]:
                    continue
                if target in followed:
                    continue
                followed.add(target)
                delay = cell_paths[(sink[0], source, target)]
                after = {}
                for edge, (state, time) in here.items():
                    if sense == "negative_unate":
                        state = "fall" if state == "rise" else "rise"
                    elif sense != "positive_unate":
                        fail(f"{instance['cell']} {source} to {target} is {sense} on a clock path")
                    after[edge] = (state, time + delay[TRANSITIONS.index(state)])
                out = (sink[0], target)
                if out in reached:
                    if not merge:
                        fail(f"two clock paths meet at {out[0]}.{out[1]}")
                    after = later(reached[out], after)
                    if after == reached[out]:
                        continue
                reached[out] = after
                work.append(out)
    return reached


mux_pin = (description["mux_output"]["instance"], description["mux_output"]["pin"])
leaf_pin = (description["leaf"]["instance"], "CLK")
table = {}
for role in clock_roles:
    reached = arrivals(roles[role])
    for point, node in (("mux_out", mux_pin), ("leaf", leaf_pin)):
        if node not in reached:
            fail(f"{role} does not reach {node[0]}.{node[1]} through clock arcs")
        result = reached[node]
        if result["rise"][0] != "rise":
            fail(f"{role} arrives inverted at {node[0]}.{node[1]}")
        table[(role, point)] = (result["rise"][1], result["fall"][1])

# The port reset reaches each gate enable through the clear and preset arcs
# of the enable flops. A source edge that comes sooner still finds its gate
# open, so the bench allows that one pulse after the reset is asserted.
reset_to_gate = 0.0
reset_settle = 0.0
if "rst_port_n" in roles:
    reached = arrivals(roles["rst_port_n"], ("combinational", "preset", "clear"), merge=True)
    gates = [(name, "ENA") for name, instance in instances.items()
             if base(instance["cell"]).startswith("ICG") and (name, "ENA") in reached]
    if not gates:
        fail("rst_port_n reaches no clock gate enable through clear and preset arcs")
    reset_to_gate = max(reached[gate]["fall"][1] for gate in gates)
    reset_settle = max(time for arrival in reached.values() for state, time in arrival.values())

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def sdf_value(value):
    return "()" if value is None else f"({value:.3f})"


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def port_text(node):
    name, pin = node
    if not name:
        return port_role[pin]
    return f"{escape(name)}.{pin}"


lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{description["module"]}")',
         " (DIVIDER .)", " (TIMESCALE 1ps)",
         f' (CELL (CELLTYPE "{description["module"]}") (INSTANCE)', "  (DELAY (ABSOLUTE"]
for driver, sink, ((rise, fall), _, _) in sorted(kept_wires):
    lines.append(f"   (INTERCONNECT {port_text(driver)} {port_text(sink)} {sdf_value(rise)} {sdf_value(fall)})")
lines.append("  )))")
for name, instance in sorted(instances.items()):
    if is_tie(name):
        continue
    lines.append(f' (CELL (CELLTYPE "{instance["cell"]}") (INSTANCE {escape(name)})')
    lines.append("  (DELAY (ABSOLUTE")
    for (cell, source, target), (rise, fall) in sorted(cell_paths.items()):
        if cell == name:
            lines.append(f"   (IOPATH {source} {target} {sdf_value(rise)} {sdf_value(fall)})")
    lines.append("  ))")
    if name in checks and name not in renames:
        lines.append("  (TIMINGCHECK")
        for kind, first, second, value in checks[name]:
            lines.append(f"   ({kind} {first}{' ' + second if second else ''} {sdf_value(value)})")
        lines.append("  )")
    lines.append(" )")
lines.append(")")
arguments.sdf_out.write_text("\n".join(lines) + "\n")

points = ["mux_out", "leaf"]
svh = [f"// Generated by tests/clock_cone_sdf.py from {arguments.sdf.name} ({arguments.value}); never a source file.",
       f"localparam int PATH_SOURCES = {len(clock_roles)};"]
for index, transition in enumerate(TRANSITIONS):
    rows = ", ".join("'{" + ", ".join(f"{table[(role, point)][index]:.3f}" for role in clock_roles) + "}"
                     for point in points)
    svh.append(f"localparam real PATH_{transition.upper()} [2][{len(clock_roles)}] = '{{{rows}}};")
svh.append(f"localparam real RESET_TO_GATE = {reset_to_gate:.3f};")
svh.append(f"localparam real RESET_SETTLE = {reset_settle:.3f};")
arguments.delays_out.write_text("\n".join(svh) + "\n")

print(f"{len(kept_wires)} wires and {sum(1 for name in instances if not is_tie(name))} cells "
      f"of the cone annotated from {arguments.sdf.name} ({arguments.value} values)")
for role in clock_roles:
    for point in points:
        rise, fall = table[(role, point)]
        print(f"path {role:14s} to {point:8s} rise {rise:8.3f} ps  fall {fall:8.3f} ps  "
              f"high pulse {fall - rise:+7.3f} ps")
if "rst_port_n" in roles:
    print(f"path rst_port_n     to the gate enables, falling, at most {reset_to_gate:.3f} ps, "
          f"to every pin it reaches at most {reset_settle:.3f} ps")
