#!/usr/bin/env python3
"""Copy a structural netlist without one instance."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True, help="instance name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    pattern = re.compile(rf"(?m)^[ \t]*[A-Za-z_][\w$]*\s+\\?{re.escape(arguments.cell)}(?=[\s(])[^;]*;[ \t]*\n?")
    text, count = pattern.subn("", text)
    if count != 1:
        print(f"{count} instances named {arguments.cell} in {arguments.netlist}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"{arguments.cell} removed from {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
