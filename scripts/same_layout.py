#!/usr/bin/env python3
"""Sign-off run's layout against the final layout"""

import argparse
import pathlib
import re
import sys


def parts(path):
    # Split off the GROUPS section, whose members a DEF writer may list in any order
    text = pathlib.Path(path).read_text(errors="replace")
    found = re.search(r"^GROUPS\s.*?^END GROUPS\s*$", text, re.S | re.M)
    if not found:
        return text.splitlines(), []
    rest = text[:found.start()] + text[found.end():]
    return rest.splitlines(), sorted(found.group().split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="the final layout's DEF")
    parser.add_argument("--signoff", required=True, help="the DEF that the sign-off run wrote of its layout")
    args = parser.parse_args()
    print(f"same_layout: {args.signoff} against {args.final}")
    if not pathlib.Path(args.signoff).is_file():
        sys.exit(f"same_layout: {args.signoff} is missing")

    # Every line the same, and every group with the same members
    final_lines, final_groups = parts(args.final)
    signoff_lines, signoff_groups = parts(args.signoff)
    for number, (first, second) in enumerate(zip(final_lines, signoff_lines), 1):
        if first != second:
            sys.exit(f"same_layout: line {number} outside GROUPS differs: {first.strip()[:80]!r} "
                     f"against {second.strip()[:80]!r}")
    if len(final_lines) != len(signoff_lines):
        sys.exit(f"same_layout: {len(final_lines)} lines outside GROUPS against {len(signoff_lines)}")
    if final_groups != signoff_groups:
        sys.exit("same_layout: the GROUPS sections differ in their members")
    print(f"same_layout: same layout, {len(final_lines)} lines and {len(final_groups)} group words")


if __name__ == "__main__":
    main()
