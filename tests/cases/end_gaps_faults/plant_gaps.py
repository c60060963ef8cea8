#!/usr/bin/env python3
"""Copy a layout with short line-end gaps planted beside real wire ends, and list them.

Each planted shape is a short wire on the layer's track grid, placed beyond the free
end of a real wire with nothing else of that layer within 0.2 um. The cases: on M4
an 11 nm gap with the ends overlapping 18 nm, one overlapping 6 nm, one whose ends
only touch, and a legal one 40 nm away; on M5 an 11 nm gap overlapping 6 nm. The
list gives each case's gap centre in um and whether the check must name it.
Run with a Python that has KLayout's module.
"""
import argparse
import sys

import klayout.db as db

# (layer, GDS layer, horizontal, gap nm, span offset nm, must be named)
CASES = [
    ("M4", 40, True, 11, 6, True),
    ("M4", 40, True, 11, 18, True),
    ("M4", 40, True, 11, 24, True),
    ("M4", 40, True, 40, 0, False),
    ("M5", 50, False, 11, 18, True),
]
WIDTH_NM, LENGTH_NM, CLEAR_NM = 24, 84, 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    nm = lambda value: round(value / (layout.dbu * 1000))
    used, lines = [], []
    for name, gds_layer, horizontal, gap, offset, named in CASES:
        index = layout.find_layer(gds_layer, 0)
        metal = db.Region(top.begin_shapes_rec(index)).merged()
        for polygon in metal.each():
            if not polygon.is_box():
                continue
            box = polygon.bbox()
            across, along = (box.height(), box.width()) if horizontal else (box.width(), box.height())
            if across != nm(WIDTH_NM) or along < nm(200):
                continue
            if horizontal:
                planted = db.Box(box.right + nm(gap), box.bottom + nm(offset),
                                 box.right + nm(gap + LENGTH_NM), box.top + nm(offset))
                centre = db.Point(box.right + nm(gap) // 2, (max(box.bottom, planted.bottom) + min(box.top, planted.top)) // 2)
            else:
                planted = db.Box(box.left + nm(offset), box.top + nm(gap),
                                 box.right + nm(offset), box.top + nm(gap + LENGTH_NM))
                centre = db.Point((max(box.left, planted.left) + min(box.right, planted.right)) // 2, box.top + nm(gap) // 2)
            zone = db.Region(planted.enlarged(nm(CLEAR_NM), nm(CLEAR_NM)))
            others = metal.interacting(zone) - db.Region(box)
            if not others.is_empty() or any(planted.enlarged(nm(1000), nm(1000)).overlaps(done) for done in used):
                continue
            top.shapes(index).insert(planted)
            used.append(planted)
            where = centre.to_dtype(layout.dbu)
            lines.append(f"{name} {where.x:.3f} {where.y:.3f} {gap} {WIDTH_NM - offset} {'named' if named else 'clean'}")
            break
        else:
            print(f"no free {name} wire end for a {gap} nm case in {args.gds}")
            return 1
    layout.write(args.out)
    with open(args.list, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print("".join(line + "\n" for line in lines), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
