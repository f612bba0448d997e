#!/usr/bin/env python3
# ==============================================================================
# roundtrip.py : hand-off constraints against the session that wrote them
# ==============================================================================

import argparse
import pathlib
import re
import sys

# Slack is printed to a thousandth of a ps and the constraints keep four
# decimals, so a difference above 0.01 ps is no rounding.
TOLERANCE_PS = 0.01
KEYS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def figures(path):
    fields = path.read_text().split()
    values = dict(zip(fields[2::2], fields[3::2]))
    return {key: float(values[key]) for key in KEYS}


def flow_summary(folder, mode):
    """Setup at the slow corner and hold at the fast one, from the flow's two-corner session."""
    text = (folder / f"14_summary_{mode}.txt").read_text().split()
    values = dict(zip(text[1::2], text[2::2]))
    return {"SS": float(values["setup_wns_ps"]), "FF": float(values["hold_wns_ps"])}


def messages(log):
    text = log.read_text()
    match = re.search(r"HANDOFF constraints begin\n(.*?)HANDOFF constraints end", text, re.S)
    if not match:
        return None
    return [line for line in match.group(1).splitlines() if re.search(r"WARNING|ERROR|Error", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--flow-reports", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failed = []
    print(f"Hand-off constraints of {arguments.level} read back, slack in ps")
    print(f"{'Mode':<13}{'Corner':<7}{'Setup flow':>11}{'written':>10}{'fresh':>10}"
          f"{'Hold flow':>11}{'written':>10}{'fresh':>10}{'TNS fresh':>12}  Messages")
    for mode in arguments.modes:
        flow = flow_summary(arguments.flow_reports, mode)
        for corner in arguments.corners:
            try:
                written = figures(arguments.work / "figures" / f"write_{mode}_{corner}.txt")
                fresh = figures(arguments.work / "figures" / f"readback_{mode}_{corner}.txt")
                found = messages(arguments.work / "logs" / f"readback_{mode}_{corner}.log")
            except (OSError, KeyError, ValueError, IndexError) as error:
                failed.append(f"{mode} {corner}: {error}")
                continue
            if found is None:
                failed.append(f"{mode} {corner}: the read-back log has no constraint markers")
                continue
            if found:
                failed.append(f"{mode} {corner}: {found[0]}")
            for key in KEYS:
                if abs(fresh[key] - written[key]) > TOLERANCE_PS:
                    failed.append(f"{mode} {corner}: {key} {fresh[key]:.3f} against {written[key]:.3f}")
            setup_flow = f"{flow['SS']:.1f}" if corner == "SS" else "-"
            hold_flow = f"{flow['FF']:.1f}" if corner == "FF" else "-"
            print(f"{mode:<13}{corner:<7}{setup_flow:>11}{written['setup_wns_ps']:>10.3f}{fresh['setup_wns_ps']:>10.3f}"
                  f"{hold_flow:>11}{written['hold_wns_ps']:>10.3f}{fresh['hold_wns_ps']:>10.3f}"
                  f"{fresh['setup_tns_ps'] + fresh['hold_tns_ps']:>12.3f}  {len(found)}")

    for line in failed:
        print(f"miss: {line}")
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} {arguments.level} constraints round trip, {len(failed)} misses, tolerance {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
