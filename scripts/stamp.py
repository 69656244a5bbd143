#!/usr/bin/env python3
"""Stage stamps by content"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    args = parser.parse_args()

    # Hash file contents and settings
    digest = hashlib.sha256()
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for value in args.values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Touch the stamp only on a change
    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if old != text:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(text)
        print(f"stamp: {args.stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
