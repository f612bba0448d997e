#!/usr/bin/env python3
# ==============================================================================
# boundary.py : partition views against flat timing at the partition pins
# ==============================================================================

import argparse
import pathlib
import sys

# A view may be pessimistic against the flat netlist, but never optimistic
# by more than this at a partition pin, because an optimistic view hides
# misses at the top.
OPTIMISM_LIMIT_PS = 1.0

# Asynchronous partition pins are bounded by set_max_delay on each side of
# the boundary, and a timing view carries no arc for the partition's share of
# such a bound, so these pins are listed but not held to the limit. The scan
# ports are bounded so only in the functional modes.
BOUNDED = {"rate_sel", "rst_port_n", "rst_core_n", "win_grant", "cfg_load", "cfg_data", "ring_alive", "stat_event"}
BOUNDED_FUNCTIONAL = {"scan_in", "scan_out"}


def bounded(port, mode):
    return port in BOUNDED or (mode != "scan_shift" and port in BOUNDED_FUNCTIONAL)


def figures(path):
    fields = path.read_text().split()
    values = dict(zip(fields[2::2], fields[3::2]))
    return float(values["setup_wns_ps"]), float(values["hold_wns_ps"])


def pins(path):
    found = {}
    for line in path.read_text().splitlines():
        instance, port, side, slack, endpoint = line.split("\t")
        found[(instance, port, side)] = None if slack == "none" else float(slack)
    if not found:
        raise ValueError(f"{path} lists no partition pin")
    return found


def compare(views, flat, mode, clocked):
    """Largest optimism and pessimism of the views, and the groups timed on one side only."""
    optimism = (float("-inf"), None)
    pessimism = (float("inf"), None)
    one_sided = []
    for key, flat_slack in flat.items():
        if bounded(key[1], mode) == clocked:
            continue
        view_slack = views.get(key)
        if (view_slack is None) != (flat_slack is None):
            one_sided.append(f"{key[0]}/{key[1]} {key[2]} views {view_slack} flat {flat_slack}")
            continue
        if view_slack is None:
            continue
        difference = view_slack - flat_slack
        if difference > optimism[0]:
            optimism = (difference, key)
        if difference < pessimism[0]:
            pessimism = (difference, key)
    return optimism, pessimism, one_sided


def name(key):
    return "-" if key is None else f"{key[0]}/{key[1]} {key[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failed = []
    rows = []
    details = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                flat_figures = figures(arguments.work / f"figures_flat_{mode}_{corner}.txt")
                flat = pins(arguments.work / f"pins_flat_{mode}_{corner}.tsv")
                for timing in ("handoff", "flow"):
                    view_figures = figures(arguments.work / f"figures_{timing}_{mode}_{corner}.txt")
                    views = pins(arguments.work / f"pins_{timing}_{mode}_{corner}.tsv")
                    for kind, clocked in (("clocked", True), ("bounded", False)):
                        optimism, pessimism, one_sided = compare(views, flat, mode, clocked)
                        rows.append((mode, corner, timing, kind, view_figures, flat_figures, optimism, pessimism,
                                     len(one_sided)))
                        details += [f"{timing} {mode} {corner}: timed on one side only: {line}" for line in one_sided]
                        if timing == "handoff" and clocked and optimism[0] > OPTIMISM_LIMIT_PS:
                            failed.append(f"{mode} {corner}: hand-off view {optimism[0]:.1f} ps optimistic "
                                          f"at {name(optimism[1])}")
                        if timing == "handoff" and clocked and one_sided:
                            failed.append(f"{mode} {corner}: {len(one_sided)} clocked pin groups timed on one side only")
            except (OSError, KeyError, ValueError) as error:
                failed.append(f"{mode} {corner}: {error}")

    print("Top timing on partition views against flat timing, slack in ps")
    print(f"{'Mode':<13}{'Corner':<7}{'Views':<8}{'Pins':<8}{'Setup views':>12}{'flat':>9}{'Hold views':>11}{'flat':>9}"
          f"{'Optimism':>10}  {'at':<28}{'Pessimism':>10}  {'at':<28}{'One-sided':>10}")
    for mode, corner, timing, kind, view_figures, flat_figures, optimism, pessimism, one_sided in rows:
        print(f"{mode:<13}{corner:<7}{timing:<8}{kind:<8}{view_figures[0]:>12.1f}{flat_figures[0]:>9.1f}"
              f"{view_figures[1]:>11.1f}{flat_figures[1]:>9.1f}{optimism[0]:>10.1f}  {name(optimism[1]):<28}"
              f"{pessimism[0]:>10.1f}  {name(pessimism[1]):<28}{one_sided:>10}")
    for line in details:
        print(line)
    for line in failed:
        print(f"miss: {line}")
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} partition views against flat timing, {len(failed)} misses, optimism limit {OPTIMISM_LIMIT_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
