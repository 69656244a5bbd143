"""Standard table files."""

import argparse
from pathlib import Path

from . import cases
from . import rossano_pkg as pkg


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Write the standard tables as hex files.")
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    # coefficient table, shared by every partition
    path = arguments.directory / "coefficients.hex"
    cases.write_hex(path, cases.coefficient_table(), 64)
    print(f"wrote {path}")

    # direction grid of each partition
    for p in range(pkg.PARTITIONS):
        path = arguments.directory / f"grid_{p}.hex"
        cases.write_hex(path, cases.direction_grid(p), 64)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
