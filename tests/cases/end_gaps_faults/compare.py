#!/usr/bin/env python3
"""Hold the end-gap check's log to the planted list: every case marked 'named' is named
at its place (within 2 nm), the 'clean' case is not, and nothing else is named."""
import argparse
import re
import sys

NEAR_UM = 0.002


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    cases = [line.split() for line in open(args.list) if line.strip()]
    gaps = [(rule.split(".")[0], float(x), float(y)) for rule, x, y in
            re.findall(r"^GAP \S+ (\S+): .* at \((\S+), (\S+)\) um", open(args.log).read(), re.M)]
    failed = 0
    for layer, x, y, gap, overlap, verdict in cases:
        hits = [g for g in gaps if g[0] == layer and abs(g[1] - float(x)) <= NEAR_UM and abs(g[2] - float(y)) <= NEAR_UM]
        if (verdict == "named") != bool(hits):
            print(f"FAIL {layer} {gap} nm gap, ends overlapping {overlap} nm, at ({x}, {y}): "
                  f"{'not named' if verdict == 'named' else 'named, though legal'}")
            failed += 1
        for hit in hits:
            gaps.remove(hit)
    for layer, x, y in gaps:
        print(f"FAIL a gap named where none was planted: {layer} at ({x}, {y})")
        failed += 1
    print(f"{len(cases)} planted cases, {failed} wrong")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
