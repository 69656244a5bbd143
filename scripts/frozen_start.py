#!/usr/bin/env python3
"""Check that the rebuilt start layouts of an ECO are the released ones"""

import argparse
import hashlib
import pathlib
import shutil
import sys


def say(text):
    print(f"frozen start: {text}", flush=True)


def check(build, expected):
    """Each level's final DEF against the leading digits of its released SHA-256"""
    failed = 0
    for item in expected:
        level, prefix = item.split(":")
        path = build / level / "final.def"
        if not path.is_file():
            say(f"FAIL {level}: {path} is missing")
            failed += 1
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        passed = digest.startswith(prefix)
        say(f"{'PASS' if passed else 'FAIL'} {level}: {path} SHA-256 {digest[:12]}, released {prefix}")
        failed += 0 if passed else 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--expect", nargs="+", required=True, help="LEVEL:SHA256_PREFIX of each released DEF")
    parser.add_argument("--selftest", type=pathlib.Path, help="folder for a copy with one changed DEF, which must fail")
    args = parser.parse_args()

    if not args.selftest:
        failed = check(args.build, args.expect)
        say("PASS" if not failed else f"FAIL: {failed} of {len(args.expect)} DEFs differ from the release")
        return 1 if failed else 0

    # Change one coordinate of the first level's DEF in a copy, and keep the others
    if args.selftest.exists():
        shutil.rmtree(args.selftest)
    for item in args.expect:
        level = item.split(":")[0]
        (args.selftest / level).mkdir(parents=True)
        source = args.build / level / "final.def"
        target = args.selftest / level / "final.def"
        if item == args.expect[0]:
            text = source.read_text()
            index = text.index("DIEAREA ( ") + len("DIEAREA ( ")
            target.write_text(text[:index] + "1" + text[index:])
        else:
            target.symlink_to(source.resolve())
    failed = check(args.selftest, args.expect)
    if failed == 1:
        say("selftest PASS: the changed DEF fails, the others pass")
        return 0
    say(f"selftest FAIL: {failed} DEFs failed where exactly the changed one should")
    return 1


if __name__ == "__main__":
    sys.exit(main())
