"""Counts the windows of sampled DRC runs that no earlier draw checked (needs the klayout module)."""

import json
import pathlib
import sys

import klayout.db as db

# the die's boundary layer spans every clip
BOUNDARY = (235, 0)


# a window is known by its layers' bounding boxes, which are the same in every draw that
# checks it, and placed by the smallest box on a layer with ten shapes or more
def window_key(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        count = top.shapes(index).size()
        boxes.append(((info.layer, info.datatype), round(box.left, 3), round(box.bottom, 3), round(box.right, 3),
                      round(box.top, 3), count))
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    boxes.sort()
    placed = [entry for entry in boxes if entry[5] >= 10] or boxes
    smallest = min(placed, key=lambda entry: (entry[3] - entry[1]) * (entry[4] - entry[2]))
    centre = ((smallest[1] + smallest[3]) / 2, (smallest[2] + smallest[4]) / 2)
    return tuple(entry[:5] for entry in boxes), centre


def read_run(folder):
    folder = pathlib.Path(folder)
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    drc = next(check for check in checks if check.get("name") == "drc") if isinstance(checks, list) else checks["drc"]
    clips = sorted((folder / "drc").glob("window*.gds"))
    if not clips:
        raise ValueError(f"{folder}: no window clips in drc/")
    windows = {}
    for clip in clips:
        key, centre = window_key(clip)
        windows[key] = centre
    markers = drc["figures"]["drc_violations"]["value"]
    return drc["status"], markers, windows, drc.get("notes", [])


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_draws.py RUN_DIR [RUN_DIR ...]")
    seen = set()
    for folder in sys.argv[1:]:
        try:
            status, markers, windows, notes = read_run(folder)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            print(f"FAIL {folder}: {error}")
            sys.exit(1)
        new = [key for key in windows if key not in seen]
        print(f"{folder}: drc {status}, {markers} markers, {len(windows)} windows, {len(new)} not in an earlier draw")
        for note in notes:
            if "windows" in note:
                print(f"  note: {note}")
        seen.update(windows)
    print(f"{len(seen)} windows checked in all")


if __name__ == "__main__":
    main()
