#!/usr/bin/env python3
# ==============================================================================
# manifest.py : hand-off file list with sizes and commits
# ==============================================================================

import argparse
import hashlib
import pathlib
import subprocess
import sys

RECORD = "work/built_from.tsv"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+local-changes" if changes else "")


def read_record(folder):
    path = folder / RECORD
    if not path.exists():
        return {}
    entries = {}
    for line in path.read_text().splitlines():
        name, built_from = line.split("\t")
        entries[name] = built_from
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def record(arguments):
    folder = arguments.folder.resolve()
    entries = read_record(folder)
    built_from = commit()
    for name in arguments.files:
        path = pathlib.Path(name).resolve()
        if not path.is_file():
            print(f"manifest: no file {name}", file=sys.stderr)
            return 1
        entries[str(path.relative_to(folder))] = built_from
    (folder / RECORD).parent.mkdir(parents=True, exist_ok=True)
    (folder / RECORD).write_text("".join(f"{name}\t{value}\n" for name, value in sorted(entries.items())))
    return 0


def write(arguments):
    folder = arguments.folder.resolve()
    entries = read_record(folder)
    files = sorted(path for level in arguments.levels for path in (folder / level).iterdir() if path.is_file())
    if not files:
        print("manifest: no hand-off files", file=sys.stderr)
        return 1
    unrecorded = [str(path.relative_to(folder)) for path in files if str(path.relative_to(folder)) not in entries]
    if unrecorded:
        print(f"manifest: no commit recorded for {' '.join(unrecorded)}", file=sys.stderr)
        return 1
    width = max(len(str(path.relative_to(folder))) for path in files)
    print(f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Commit")
    for path in files:
        name = str(path.relative_to(folder))
        print(f"{name:<{width}}  {path.stat().st_size:>11}  {sha256(path)}  {entries[name]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("folder", type=pathlib.Path)
    record_parser.add_argument("files", nargs="+")
    write_parser = commands.add_parser("write")
    write_parser.add_argument("folder", type=pathlib.Path)
    write_parser.add_argument("--levels", nargs="+", required=True)
    arguments = parser.parse_args()
    return record(arguments) if arguments.command == "record" else write(arguments)


if __name__ == "__main__":
    sys.exit(main())
