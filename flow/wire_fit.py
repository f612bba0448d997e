#!/usr/bin/env python3
# ==============================================================================
# wire_fit.py : clock wire values fitted to an extraction
# ==============================================================================

import argparse
import sys


def read_spef(path, names):
    """Total resistance and capacitance of each named net, in ohm and fF."""
    units = {"R": 1.0, "C": 1.0}
    scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
    alias = {}
    totals = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*R_UNIT", "*C_UNIT"):
                units[key[1]] = float(words[1]) * scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                alias[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = alias.get(words[1], words[1].replace("\\", ""))
                net = [0.0, 0.0] if name in names else None
                if net is not None:
                    totals[name] = net
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*END"):
                section = None if key == "*END" else "conn"
            elif net is not None and section == "cap" and key.isdigit():
                net[1] += float(words[-1]) * units["C"]
            elif net is not None and section == "res" and key.isdigit():
                net[0] += float(words[-1]) * units["R"]
    return totals


def main():
    parser = argparse.ArgumentParser(description="Fit clock wire resistance and capacitance per length")
    parser.add_argument("nets", help="clock net names, one a line")
    parser.add_argument("estimate", help="SPEF of the placement estimates")
    parser.add_argument("extracted", help="SPEF of the extraction")
    parser.add_argument("--rc-file", required=True, help="the kit's layer values (set_layer_rc lines)")
    parser.add_argument("--layer", default="M5", help="layer whose values the estimates took")
    args = parser.parse_args()

    base = None
    with open(args.rc_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["set_layer_rc", "-layer", args.layer]:
                base = (float(words[words.index("-resistance") + 1]), float(words[words.index("-capacitance") + 1]))
    if base is None:
        print("FAIL  no values for %s in %s" % (args.layer, args.rc_file))
        return 1

    kinds = {}
    with open(args.nets) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2 or words[1] not in ("leaf", "trunk"):
                print("FAIL  unparsed net line: %r" % line)
                return 1
            kinds[words[0]] = words[1]
    names = set(kinds)
    estimate = read_spef(args.estimate, names)
    extracted = read_spef(args.extracted, names)
    shared = sorted(set(estimate) & set(extracted))
    missing = len(names) - len(shared)
    if not shared:
        print("FAIL  no clock net found in both files")
        return 1
    if missing > len(names) // 20:
        print("FAIL  %d of %d clock nets are missing from a file" % (missing, len(names)))
        return 1

    # Fit on the leaves, with the trunks for comparison
    print("nets              %d clock nets, %d missing from a file" % (len(names), missing))
    ratios = {}
    for kind in ("leaf", "trunk"):
        wired = [name for name in shared if kinds[name] == kind and estimate[name][0] > 0 and estimate[name][1] > 0]
        if not wired:
            print("FAIL  no %s net with estimated wire" % kind)
            return 1
        resistance = [sum(table[name][0] for name in wired) for table in (estimate, extracted)]
        capacitance = [sum(table[name][1] for name in wired) for table in (estimate, extracted)]
        ratios[kind] = (resistance[1] / resistance[0], capacitance[1] / capacitance[0])
        print("%-6s %4d nets   resistance %9.0f to %9.0f ohm (%.3f)   capacitance %7.1f to %7.1f fF (%.3f)"
              % (kind, len(wired), resistance[0], resistance[1], ratios[kind][0],
                 capacitance[0], capacitance[1], ratios[kind][1]))
    print("fit               set_wire_rc -clock -resistance %.4e -capacitance %.4e"
          % (base[0] * ratios["leaf"][0], base[1] * ratios["leaf"][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
