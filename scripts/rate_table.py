#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# 400 Gb/s over eight clusters at 900 MHz, in hundredths of a byte a cycle
LINE_RATE = 694
FIGURE = re.compile(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)")
NAME = re.compile(r"rate_(.+?)(?:_([0-9]+))?")

PACED = {
    "offered": "paced_offered_bytes_per_cycle",
    "ingress": "paced_ingress_bytes_per_cycle",
    "bytes": "paced_ingress_bytes",
    "cycles": "paced_ingress_cycles",
    "largest_lag": "paced_largest_lag_cycles",
    "end_lag": "paced_end_lag_cycles",
    "scanned": "paced_scanned_bytes_per_cycle",
    "window": "paced_scanned_bytes_per_cycle_window_cycles",
}


def measured(figure):
    return {"scanned": figure, "window": figure + "_window_cycles"}


KINDS = {
    "paced_retry": PACED,
    "paced_large": PACED,
    "full": measured("peak_bytes_per_cycle"),
    "full_retry": measured("retry_bytes_per_cycle"),
    "full_large": measured("large_bytes_per_cycle"),
    "full_large_round_robin": measured("large_bytes_per_cycle"),
}
COLUMNS = ["offered", "ingress", "bytes", "cycles", "largest_lag", "end_lag", "scanned", "window"]
COUNTS = ("bytes", "cycles", "largest_lag", "end_lag", "window")
KNOWN = {name for figures in KINDS.values() for name in figures.values()}


def read_log(path, case, faults):
    figures = {}
    passed = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("FIGURE"):
                continue
            found = FIGURE.fullmatch(line)
            if not found or found.group(1) not in KNOWN:
                faults.append(f"FAIL {case}: unparsed FIGURE line '{line}'")
                continue
            if found.group(1) in figures:
                faults.append(f"FAIL {case}: FIGURE {found.group(1)} given twice")
            value = found.group(2)
            figures[found.group(1)] = float(value) if "." in value else int(value)
    if not passed:
        faults.append(f"FAIL {case}: no BENCH PASS in {path}")
    return figures


def row_of(case, logs, faults):
    named = NAME.fullmatch(case)
    kind = named.group(1) if named else None
    if kind not in KINDS:
        faults.append(f"FAIL {case}: not a line-rate case of a known kind")
        return None
    path = os.path.join(logs, case + ".log")
    if not os.path.isfile(path):
        faults.append(f"FAIL {case}: no log {path}")
        return None
    figures = read_log(path, case, faults)
    row = {"case": case, "kind": kind, "seed": named.group(2) or ""}
    for column in COLUMNS:
        name = KINDS[kind].get(column)
        if name is None:
            row[column] = None
        elif name in figures:
            row[column] = figures[name]
        else:
            faults.append(f"FAIL {case}: no FIGURE {name}")
            return None
    return row


def text(value, column):
    if value is None:
        return "-"
    if column in COUNTS:
        return f"{value:.0f}"
    return f"{value:.3f}" if column == "ingress" else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="every case that the table must hold")
    parser.add_argument("--logs", required=True, help="folder of CASE.log")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    faults = []
    rows = [row for row in (row_of(case, arguments.logs, faults) for case in arguments.cases) if row]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["case", "kind", "seed"] + COLUMNS)
        for row in rows:
            writer.writerow([row["case"], row["kind"], row["seed"]] + ["" if row[c] is None else row[c] for c in COLUMNS])

    heading = ["case"] + COLUMNS
    lines = [[row["case"]] + [text(row[column], column) for column in COLUMNS] for row in rows]
    for kind in KINDS:
        group = [row for row in rows if row["kind"] == kind]
        if len(group) > 1:
            lines.append([f"{kind} min"] + [text(None if group[0][c] is None else min(r[c] for r in group), c)
                                            for c in COLUMNS])
            lines.append([f"{kind} max"] + [text(None if group[0][c] is None else max(r[c] for r in group), c)
                                            for c in COLUMNS])
    widths = [max(len(line[index]) for line in [heading] + lines) for index in range(len(heading))]
    for line in [heading] + lines:
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))

    # the requirement is line rate with a retry on every step; the other paced kind is
    # reported. The verdict compares the counts, since the printed rate is rounded
    below = []
    for row in rows:
        if row["bytes"] is None:
            continue
        if round(100 * row["offered"]) != LINE_RATE:
            faults.append(f"FAIL {row['case']}: offered {row['offered']:.2f} bytes a cycle, not the line rate")
        if row["cycles"] <= 0 or abs(row["bytes"] / row["cycles"] - row["ingress"]) > 0.0006:
            faults.append(f"FAIL {row['case']}: {row['bytes']} bytes in {row['cycles']} cycles disagree with "
                          f"{row['ingress']:.3f} bytes a cycle")
        elif 100 * row["bytes"] < LINE_RATE * row["cycles"]:
            message = (f"{row['case']}: ingress took {row['ingress']:.3f} bytes a cycle, "
                       f"below the line rate {LINE_RATE / 100:.2f}")
            if row["kind"] == "paced_retry":
                below.append(row)
                faults.append("FAIL " + message)
            else:
                print("NOTE " + message)
    for fault in faults:
        print(fault)
    paced = [row for row in rows if row["kind"] == "paced_retry"]
    print(f"rate_table: {len(rows)} of {len(arguments.cases)} cases tabled, {len(below)} of {len(paced)} paced cases "
          f"with a retry on every step below {LINE_RATE / 100:.2f}, {arguments.csv}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
