#!/usr/bin/env python3
# ==============================================================================
# publish.py : hand-off constraints of one level from the timer's drafts
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import sys

# An integrator has none of this machine's files, so a hand-off file may
# neither source a file nor name one.
FORBIDDEN = [
    (re.compile(r"(^|[;\[{]\s*)source\b"), "sources a file"),
    (re.compile(r"(^|[\s{\"\[])(/|~/)[\w.-]"), "names an absolute path"),
    (re.compile(r"\$(::)?env\b"), "reads the environment"),
    (re.compile(r"[\w/.-]+\.(sdc|tcl|lib|lef|def|spef|v|gz)\b(?![\w-])"), "names a file"),
]


def findings(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(line):
                found.append(f"{path.name}:{number}: {what}: {line.strip()[:120]}")
    return found


def constraint_lines(path):
    return [line for line in path.read_text().splitlines() if not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--drafts", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--list", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    failed = []
    published = []
    for mode in arguments.modes:
        drafts = {corner: arguments.drafts / f"{mode}_{corner}.sdc" for corner in arguments.corners}
        missing = [str(path) for path in drafts.values() if not path.is_file()]
        if missing:
            failed.append(f"no draft {' '.join(missing)}")
            continue
        for path in drafts.values():
            failed += findings(path)

        # Comments name the libraries of the session, so only the constraints
        # themselves are compared between corners.
        first = arguments.corners[0]
        reference = constraint_lines(drafts[first])
        differing = [corner for corner in arguments.corners[1:] if constraint_lines(drafts[corner]) != reference]
        if not differing:
            target = arguments.out / f"{arguments.level}_{mode}.sdc"
            shutil.copyfile(drafts[first], target)
            published += [(mode, corner, target) for corner in arguments.corners]
            print(f"{mode}: one file for {' '.join(arguments.corners)}")
            continue
        for corner in arguments.corners:
            target = arguments.out / f"{arguments.level}_{mode}_{corner}.sdc"
            shutil.copyfile(drafts[corner], target)
            published.append((mode, corner, target))
        for corner in differing:
            other = constraint_lines(drafts[corner])
            changed = [line for line in other if line not in set(reference)]
            example = changed[0][:140] if changed else "(order only)"
            print(f"{mode}: {corner} differs from {first} in {len(changed)} lines, such as: {example}")

    if failed:
        for line in failed:
            print(f"publish: {line}", file=sys.stderr)
        return 1

    # Files of an earlier split that this one no longer makes are removed.
    kept = {path.name for _, _, path in published}
    for path in arguments.out.glob(f"{arguments.level}_*.sdc"):
        if path.name not in kept:
            path.unlink()
    arguments.list.write_text("".join(f"{mode}\t{corner}\t{path}\n" for mode, corner, path in published))
    return 0


if __name__ == "__main__":
    sys.exit(main())
