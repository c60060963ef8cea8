#!/usr/bin/env python3
"""Copy of a scratch routing DEF with one pin taken off the first multi-pin net that is not
a changed net, which the splice must refuse."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    lines = open(args.path).readlines()
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^(\s*- (\S+) )(\( \S+ \S+ \) )(\( \S+ \S+ \).*)$", line) if inside else None
        if match and match.group(2).replace("\\", "") not in changed:
            lines[index] = match.group(1) + match.group(4) + "\n"
            open(args.out, "w").writelines(lines)
            print(f"drop_pin: {match.group(3).strip()} taken off net {match.group(2)}")
            return
    sys.exit(f"drop_pin: no unchanged net with two pins on its first line in {args.path}")


if __name__ == "__main__":
    main()
