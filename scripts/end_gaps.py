#!/usr/bin/env python3
"""Line-end gaps of the upper routing layers over a whole layout.

The kit's rules M4.S.2 to M7.S.2 (the flow's KLayout deck for ASAP7) ask 40 nm
between two shapes of a layer along its routing direction: between facing ends
of M4 and M6 wires in x, of M5 and M7 wires in y. Sign-off runs the deck on a
sample of a large die's windows, with a metric that passes over ends whose
spans only touch. This check measures every pair of facing ends on the whole
layout, drawn and pin shapes merged, and counts a pair whose spans overlap by
zero or more.

Run with a Python that has KLayout's module. Prints one GAP line a place, a
summary line a layer, and PASS or FAIL; exits 1 on any gap, on a layer with no
shapes, or on a file that can't be read.
"""
import argparse
import sys
import time

import klayout.db as db

# layer: (GDS layer, routing direction, rule, least gap in nm)
RULES = {
    "M4": (40, "horizontal", "M4.S.2", 40),
    "M5": (50, "vertical", "M5.S.2", 40),
    "M6": (60, "horizontal", "M6.S.2", 40),
    "M7": (70, "vertical", "M7.S.2", 40),
}
DRAWN, PIN = 0, 251


def span(edge, axis):
    """The edge's extent along x (axis 0) or y (axis 1)."""
    values = (edge.p1.x, edge.p2.x) if axis == 0 else (edge.p1.y, edge.p2.y)
    return min(values), max(values)


def end_gaps(layout, top, layer, store):
    """[(gap nm, overlap nm, box um)] for one layer, and the number of pairs read."""
    gds_layer, direction, _, least_nm = RULES[layer]
    region = db.Region()
    shapes = 0
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(gds_layer, datatype)
        if index is not None:
            part = db.Region(top.begin_shapes_rec(index), store)
            shapes += part.count()
            region += part
    if shapes == 0:
        raise ValueError(f"{layer} (GDS layer {gds_layer}) has no shapes")
    nm = layout.dbu * 1000
    least = round(least_nm / nm)
    pairs = region.space_check(least, False, db.Metrics.Euclidian)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        # an end of a horizontal wire is a vertical edge, and the other way round
        if direction == "horizontal":
            if first.dx() != 0 or second.dx() != 0:
                continue
            gap, along = abs(first.p1.x - second.p1.x), 1
        else:
            if first.dy() != 0 or second.dy() != 0:
                continue
            gap, along = abs(first.p1.y - second.p1.y), 0
        (a0, a1), (b0, b1) = span(first, along), span(second, along)
        overlap = min(a1, b1) - max(a0, b0)
        if overlap >= 0 and gap < least:
            found.append((gap * nm, overlap * nm, pair.bbox().to_dtype(layout.dbu)))
    return found, pairs.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds", nargs="+", help="layouts to measure")
    parser.add_argument("--layers", default=",".join(RULES), help="comma-separated, of " + " ".join(RULES))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.layers = args.layers.split(",")
    if not args.layers or set(args.layers) - set(RULES):
        parser.error(f"--layers {','.join(args.layers)}: each must be one of {' '.join(RULES)}")
    failed = False
    for path in args.gds:
        start = time.time()
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL {path}: {len(tops)} top cells")
            failed = True
            continue
        store = db.DeepShapeStore()
        store.threads = args.threads
        total = 0
        for layer in args.layers:
            try:
                found, read = end_gaps(layout, tops[0], layer, store)
            except ValueError as error:
                print(f"FAIL {path}: {error}")
                failed = True
                continue
            for gap, overlap, box in found:
                print(f"GAP {path} {RULES[layer][2]}: {gap:.1f} nm, ends overlapping {overlap:.1f} nm, "
                      f"at ({box.center().x:.3f}, {box.center().y:.3f}) um, box {box}")
            print(f"{path} {layer}: {read} close pairs read, {len(found)} line-end gaps under {RULES[layer][3]} nm")
            total += len(found)
        print(f"{path}: {total} gaps on {' '.join(args.layers)} in {time.time() - start:.0f} s")
        failed |= total > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
