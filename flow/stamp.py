#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ==============================================================================
"""Write a digest of the files and settings that a stage reads.

The stamp file is rewritten only when the digest changes, so make redoes a
stage only when the content of one of its inputs has changed, whatever the
file dates say.
"""

import argparse
import hashlib
import pathlib
import sys


def file_digest(path, digest):
    digest.update(str(path).encode())
    digest.update(b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    missing = [name for name in arguments.files if not pathlib.Path(name).is_file()]
    if missing:
        print(f"stamp: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    for name in arguments.files:
        file_digest(pathlib.Path(name), digest)
    for value in arguments.values:
        digest.update(value.encode())
        digest.update(b"\0")

    text = digest.hexdigest() + "\n"
    stamp = arguments.stamp
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
