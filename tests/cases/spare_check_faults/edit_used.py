#!/usr/bin/env python3
"""Copy a list of used spare cells with cells taken out of it or added to it."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True)
    parser.add_argument("--drop", action="append", default=[], help="a listed cell to leave out")
    parser.add_argument("--add", action="append", default=[], help="a cell to list as well")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.used) as source:
        cells = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    for cell in arguments.drop:
        if cell not in cells:
            print(f"{cell} is not in {arguments.used}")
            return 1
        cells.remove(cell)
    for cell in arguments.add:
        if cell in cells:
            print(f"{cell} is already in {arguments.used}")
            return 1
        cells.append(cell)

    with open(arguments.out, "w") as out:
        out.write("".join(f"{cell}\n" for cell in cells))
    changes = [f"without {cell}" for cell in arguments.drop] + [f"with {cell}" for cell in arguments.add]
    print(f"{arguments.out}: {len(cells)} cells, {', '.join(changes) or 'unchanged'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
