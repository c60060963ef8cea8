#!/usr/bin/env python3
import argparse
import re
import sys

LINE_RATE = 694


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", help="a figure whose line is left out")
    parser.add_argument("--value", nargs=2, metavar=("FIGURE", "TEXT"), help="a figure given another value")
    parser.add_argument("--margin", type=int,
                        help="paced bytes this many bytes from the least count that meets the line rate")
    arguments = parser.parse_args()

    with open(arguments.log) as source:
        lines = source.read().splitlines()
    figures = {match.group(1): (index, match.group(2)) for index, line in enumerate(lines)
               for match in [re.fullmatch(r"FIGURE (\w+) (\S+)", line)] if match}
    wanted = [arguments.drop] + ([arguments.value[0]] if arguments.value else [])
    if arguments.margin is not None:
        wanted += ["paced_ingress_bytes", "paced_ingress_cycles", "paced_ingress_bytes_per_cycle"]
    missing = [name for name in wanted if name and name not in figures]
    if missing:
        print(f"{arguments.log} has no FIGURE {' '.join(missing)}")
        return 1

    if arguments.value:
        name, value = arguments.value
        lines[figures[name][0]] = f"FIGURE {name} {value}"
    if arguments.margin is not None:
        cycles = int(figures["paced_ingress_cycles"][1])
        count = (LINE_RATE * cycles + 99) // 100 + arguments.margin
        lines[figures["paced_ingress_bytes"][0]] = f"FIGURE paced_ingress_bytes {count}"
        lines[figures["paced_ingress_bytes_per_cycle"][0]] = f"FIGURE paced_ingress_bytes_per_cycle {count / cycles:.3f}"
    if arguments.drop:
        del lines[figures[arguments.drop][0]]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: copy of {arguments.log}"
          + (f" without {arguments.drop}" if arguments.drop else "")
          + (f" with {arguments.value[0]} {arguments.value[1]}" if arguments.value else "")
          + (f" with paced bytes {arguments.margin:+d} from the line rate" if arguments.margin is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
