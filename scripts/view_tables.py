#!/usr/bin/env python3
"""Tables of the hand-off views against sign-off's figures, written as .rst and .csv, with
the faults beyond each margin."""
import argparse
import csv
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ["s_axis_inputs", "s_axis_tready", "m_axis_outputs", "m_axis_tready", "pwr", "jtag", "rst_n"]


class Missing(Exception):
    pass


def read_results(path):
    if not os.path.exists(path):
        raise Missing(f"{path} does not exist")
    values = {}
    with open(path) as results:
        rows = list(csv.DictReader(results))
    if not rows:
        raise Missing(f"{path} holds no figures")
    for row in rows:
        value = row["value"]
        values[(row["item"], row["check"])] = None if value == "none" else float(value)
    return values


def signoff_figure(report, mode, corner, check):
    with open(report) as report_file:
        figures = json.load(report_file).get("figures", {})
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    if key not in figures:
        raise Missing(f"{report} has no figure {key}")
    return 1000.0 * figures[key]


def text(value):
    return "none" if value is None else f"{value:.1f}"


def write_table(out, name, title, header, rows):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, name + ".csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(rows)
    with open(os.path.join(out, name + ".rst"), "w") as table:
        table.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            table.write("\n".join(("   * - " if i == 0 else "     - ") + str(cell) for i, cell in enumerate(row)) + "\n")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def liberty(arguments):
    faults = []
    rows = []
    insertion_rows = []
    for corner in arguments.corners:
        model = read_results(os.path.join(arguments.results, f"model.pme_cluster.func.{corner}.csv"))
        flat = read_results(os.path.join(arguments.results, f"flat.pme_cluster.func.{corner}.csv"))

        # the netlist session must give sign-off's own worst slack before its port figures count
        for check in ("setup", "hold"):
            own = flat.get(("all", check))
            recorded = signoff_figure(arguments.report, "func", corner, check)
            if own is None or abs(own - recorded) > arguments.reproduce:
                faults.append(f"the netlist session gives {text(own)} ps of {check} slack at {CORNERS[corner]}, "
                              f"sign-off recorded {recorded:.1f} ps")

        for group in GROUPS:
            for check in ("setup", "hold"):
                if (group, check) not in model or (group, check) not in flat:
                    raise Missing(f"no {check} figure of {group} at {corner}")
                ours, theirs = model[(group, check)], flat[(group, check)]
                if ours is None and theirs is None:
                    rows.append([group, check, CORNERS[corner], "none", "none", "", "no check"])
                    continue
                if ours is None or theirs is None:
                    faults.append(f"{group} {check} at {CORNERS[corner]}: a check on one side only")
                    rows.append([group, check, CORNERS[corner], text(ours), text(theirs), "", "one side only"])
                    continue
                difference = ours - theirs
                state = "optimistic" if difference > arguments.margin else "ok"
                if state != "ok":
                    faults.append(f"{group} {check} at {CORNERS[corner]}: the model is optimistic by {difference:.1f} ps")
                rows.append([group, check, CORNERS[corner], text(ours), text(theirs), f"{difference:+.1f}", state])

        for clock in ("clk_core", "tck"):
            key = f"insertion_{clock}"
            if (key, "mean") not in model or (key, "mean") not in flat:
                raise Missing(f"no insertion delay of {clock} at {corner}")
            insertion_rows.append([clock, CORNERS[corner], text(model.get((key, "min"))), text(model.get((key, "max"))),
                                   text(model[(key, "mean")]), text(flat[(key, "mean")]),
                                   f"{model[(key, 'mean')] - flat[(key, 'mean')]:+.1f}"])

    write_table(arguments.out, "liberty_check", "Timing view against sign-off, worst slack (ps) of each port group",
                ["ports", "check", "corner", "model", "sign-off", "difference", "state"], rows)
    write_table(arguments.out, "liberty_insertion", "Clock insertion delay (ps)",
                ["clock", "corner", "model min", "model max", "model mean", "sign-off mean", "difference"], insertion_rows)
    return faults


def sdc(arguments):
    faults = []
    rows = []
    for entry in arguments.levels:
        level, modes, report = entry.split(":")
        for mode in modes.split(","):
            for corner in arguments.corners:
                written = read_results(os.path.join(arguments.results, f"sdc.{level}.{mode}.{corner}.csv"))
                row = [level, mode, CORNERS[corner]]
                for check in ("setup", "hold"):
                    ours = written.get(("all", check))
                    theirs = signoff_figure(report, mode, corner, check)
                    if ours is None:
                        raise Missing(f"no {check} figure for {level} {mode} {corner}")
                    difference = ours - theirs
                    margin = arguments.margin if corner == "slow" else arguments.other_margin
                    if abs(difference) > margin:
                        faults.append(f"{level}_{mode}.sdc at {CORNERS[corner]}: {check} slack {ours:.1f} ps, "
                                      f"sign-off {theirs:.1f} ps")
                    row += [text(ours), f"{theirs:.1f}", f"{difference:+.1f}"]
                rows.append(row)
    write_table(arguments.out, "sdc_check", "Written constraints on the final netlist with sign-off's parasitics, worst slack (ps)",
                ["level", "mode", "corner", "setup", "sign-off setup", "difference", "hold", "sign-off hold", "difference"], rows)
    return faults


def lef(arguments):
    rows = []
    for path in arguments.tables:
        if not os.path.exists(path):
            raise Missing(f"{path} does not exist")
        with open(path) as table:
            rows += [row for row in csv.reader(table)][1:]
    if not rows:
        raise Missing("no rows from the abstract checks")
    write_table(arguments.out, "lef_check", "Abstracts read back against the routed layouts",
                ["level", "item", "figure", "faults"], rows)
    return [f"{row[0]} {row[1]}: {row[3]}" for row in rows if row[3] not in ("", "0")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["liberty", "sdc", "lef"])
    parser.add_argument("--results", help="folder of the timing sessions' figures")
    parser.add_argument("--report", help="sign-off's report.json of the top")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=["slow", "fast"])
    parser.add_argument("--levels", nargs="*", default=[], help="LEVEL:MODE,MODE:REPORT")
    parser.add_argument("--tables", nargs="*", default=[])
    parser.add_argument("--margin", type=float, default=5.0, help="difference allowed (ps)")
    parser.add_argument("--other-margin", type=float, default=5.0,
                        help="difference allowed for a written constraint file at FF, whose references were chosen at SS (ps)")
    parser.add_argument("--reproduce", type=float, default=0.5,
                        help="difference allowed between the netlist session and sign-off's own figure (ps)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        faults = {"liberty": liberty, "sdc": sdc, "lef": lef}[arguments.kind](arguments)
    except (Missing, KeyError, ValueError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL {arguments.kind}: {error}")
        return 1
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{arguments.kind}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
