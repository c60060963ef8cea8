#!/usr/bin/env python3
"""Copy a LEF abstract with the first shape of one pin moved along its edge."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, default=1.0, help="distance along the edge (um)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as lef:
        text = lef.read()
    section = re.search(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", text, re.M | re.S)
    if section is None:
        print(f"no pin {arguments.pin} in {arguments.lef}")
        return 1
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", section.group(0))
    if rect is None:
        print(f"pin {arguments.pin} has no shape")
        return 1
    x0, y0, x1, y1 = (float(value) for value in rect.groups())

    # a pin on the west or east edge is narrow in y, one on the north or south edge in x
    if x1 - x0 > y1 - y0:
        y0, y1 = y0 + arguments.step, y1 + arguments.step
    else:
        x0, x1 = x0 + arguments.step, x1 + arguments.step
    moved = section.group(0).replace(rect.group(0), f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", 1)
    with open(arguments.out, "w") as out:
        out.write(text.replace(section.group(0), moved, 1))
    print(f"pin {arguments.pin} moved from {rect.group(0)} to {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
