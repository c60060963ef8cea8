"""Which of sign-off's DRC windows hold the wires of a change's nets, and which draws checked
them (needs the klayout module). The die is cut into as many equal windows as a 10 um pitch
needs in each direction, which must give the count that sign-off's report names."""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

from drc_draws import read_run
import def_splice

# the die's boundary layer spans every clip
BOUNDARY = (235, 0)


def window_centre(path, largest):
    """Centre of the shapes that a clip cut to its window: the layers whose extent is within
    a window and its halo, which leaves out rails and straps that span the die."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if (info.layer, info.datatype) == BOUNDARY or box.empty() or box.width() > largest or box.height() > largest:
            continue
        extent += box
    if extent.empty():
        raise ValueError(f"{path}: no shapes cut to a window")
    return extent.center().x, extent.center().y


def wire_boxes(def_path, nets):
    """Boxes of every path segment and via point of the named nets, in microns."""
    lines = open(def_path).readlines()
    units = next(int(match.group(1)) for line in lines[:200]
                 if (match := re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)))
    die = next(tuple(int(value) for value in re.findall(r"-?\d+", line)) for line in lines[:400] if line.startswith("DIEAREA"))
    entries = dict(def_splice.entries(lines, *def_splice.sections(lines, "NETS")))
    by_name = {name.replace("\\", ""): text for name, text in entries.items()}
    boxes = {}
    for net in nets:
        text = by_name.get(net.replace("\\", ""))
        if text is None:
            raise ValueError(f"no net {net} in {def_path}")
        found = []
        for path in re.split(r"\+ ROUTED|\bNEW\b", " ".join(line.strip() for line in text))[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                last = points[-1] if points else (None, None)
                points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            for start, end in zip(points, points[1:] or points):
                found.append(tuple(value / units for value in (min(start[0], end[0]), min(start[1], end[1]),
                                                              max(start[0], end[0]), max(start[1], end[1]))))
        boxes[net] = found
    return boxes, tuple(value / units for value in die[:4])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off out folders with drc/ and report.json")
    parser.add_argument("--pitch", type=float, default=10.0)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip()]
    boxes, die = wire_boxes(args.def_path, nets)
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / args.pitch), math.ceil(height / args.pitch)
    step_x, step_y = width / columns, height / rows

    def index(x, y):
        return min(columns - 1, int((x - die[0]) / step_x)), min(rows - 1, int((y - die[1]) / step_y))

    holding = {}
    for net, found in boxes.items():
        for x0, y0, x1, y1 in found:
            i0, j0 = index(x0, y0)
            i1, j1 = index(x1, y1)
            for i in range(i0, i1 + 1):
                for j in range(j0, j1 + 1):
                    holding.setdefault((i, j), set()).add(net)
    nets_without = [net for net, found in boxes.items() if not found]

    checked = {}
    for folder in args.runs:
        status, markers, windows, notes = read_run(folder)
        total = [int(match.group(1)) for note in notes if (match := re.search(r"of the die's (\d+) windows", note))]
        if total and total[0] != columns * rows:
            raise ValueError(f"{folder}: the report names {total[0]} windows, the pitch gives {columns} x {rows}")
        clips = sorted((pathlib.Path(folder) / "drc").glob("window*.gds"))
        placed = {index(*window_centre(clip, 1.5 * max(step_x, step_y))) for clip in clips}
        if len(placed) != len(windows) or len(clips) != len(windows):
            raise ValueError(f"{folder}: {len(clips)} clips of {len(windows)} windows fall on {len(placed)} places of the grid")
        for key in placed:
            checked.setdefault(key, []).append(pathlib.Path(folder).name)
        print(f"{folder}: drc {status}, {markers} markers, {len(windows)} windows")

    print(f"die {width:.3f} x {height:.3f} um in {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um")
    print(f"{len(holding)} windows hold wires of {len(nets) - len(nets_without)} changed nets"
          + (f"; without wires: {' '.join(nets_without)}" if nets_without else ""))
    unchecked = 0
    for key in sorted(holding, key=lambda key: (key[1], key[0])):
        i, j = key
        draws = checked.get(key, [])
        unchecked += not draws
        print(f"window x {die[0] + i * step_x:.1f} to {die[0] + (i + 1) * step_x:.1f}, y {die[1] + j * step_y:.1f} to "
              f"{die[1] + (j + 1) * step_y:.1f}: {len(holding[key])} nets, checked by {', '.join(draws) or 'no draw'}")
    print(f"{len(holding) - unchecked} of {len(holding)} windows with changed wires checked, {unchecked} unchecked")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"FAIL drc_change_windows: {error}")
