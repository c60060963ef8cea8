#!/usr/bin/env python3
"""Holds the static drop of each level to its share of the specification's limit, draws
a drop map of each rail, and holds the bump table to the lane outlines."""
import argparse
import collections
import csv
import pathlib
import re
import sys
import tomllib

from check_targets import read_def, read_lef_sizes

# the specification's limit is 3% of each rail at 1.25 times peak power, and the sign-off
# runs are at peak, so each level's drop is scaled before it is held to its share
PEAK_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
GROUND_NETS = {"VSS"}
LEVEL_NETS = {"lane": ["VDD_LANE", "VSS"], "top": ["VDD", "VDD_LANE", "VSS"]}
# bins across a map, and pixels a bin
MAP_BINS = 150
MAP_BLOCK = 6


def read_level(folder, net):
    """Supply voltage and every pin's voltage of one net from a sign-off ir folder."""
    log = folder / "ir" / f"{net}.log"
    table = folder / "ir" / f"{net}.voltage.csv"
    text = log.read_text()
    if "SCRIPT FINISHED" not in text or "IR report" not in text:
        raise ValueError(f"{log} has no finished IR report")
    # a ground net's report gives 0 V, so the rail's voltage comes from the run's script
    supply = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', (folder / "ir" / f"{net}.tcl").read_text(), re.M)
    if not supply or float(supply.group(1)) <= 0:
        raise ValueError(f"{folder / 'ir' / net}.tcl gives no supply voltage")
    points = []
    with open(table) as source:
        for row in csv.DictReader(source):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise ValueError(f"{table} holds no voltage")
    return float(supply.group(1)), points


def drops(net, supply, points):
    nominal = 0.0 if net in GROUND_NETS else supply
    return [(x, y, abs(voltage - nominal)) for x, y, voltage in points]


def colour(value, limit):
    """Blue through green and yellow to red up to the limit, magenta above it."""
    if value > limit:
        return 0xffff00ff
    fraction = value / limit if limit > 0 else 1.0
    stops = [(0.0, (0, 0, 255)), (0.33, (0, 200, 0)), (0.66, (255, 230, 0)), (1.0, (255, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(first, second))
            return 0xff000000 | red << 16 | green << 8 | blue
    return 0xffff0000


def write_map(path, values, limit_volts, marks):
    """A picture of the worst drop in each bin, with a scale bar below and the feed points marked."""
    import klayout.lay

    x_max = max(x for x, y, value in values)
    y_max = max(y for x, y, value in values)
    size = x_max / MAP_BINS
    columns = MAP_BINS + 1
    rows = int(y_max / size) + 1
    grid = {}
    for x, y, value in values:
        key = (int(x / size), rows - 1 - int(y / size))
        grid[key] = max(grid.get(key, 0.0), value)
    width = columns * MAP_BLOCK
    height = rows * MAP_BLOCK
    bar = 24
    picture = klayout.lay.PixelBuffer(width, height + bar)
    picture.fill(0xff202020)
    for (column, row), value in grid.items():
        shade = colour(value, limit_volts)
        for dx in range(MAP_BLOCK):
            for dy in range(MAP_BLOCK):
                picture.set_pixel(column * MAP_BLOCK + dx, row * MAP_BLOCK + dy, shade)
    for column in range(width):
        for row in range(height + 6, height + bar - 4):
            picture.set_pixel(column, row, colour(limit_volts * column / (width - 1), limit_volts))
    for x, y in marks:
        column = int(x / size * MAP_BLOCK)
        row = height - 1 - int(y / size * MAP_BLOCK)
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                if 0 <= column + dx < width and 0 <= row + dy < height and (abs(dx) == 3 or abs(dy) == 3):
                    picture.set_pixel(column + dx, row + dy, 0xffffffff)
    picture.write_png(str(path))


def lane_boxes(def_path, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    if "pme_lane" not in sizes:
        raise ValueError("no LEF size for pme_lane")
    width, height = sizes["pme_lane"]
    die, rows, components = read_def(def_path)
    boxes = {}
    for name, master, x, y, orient in components:
        if master == "pme_lane":
            if x is None:
                raise ValueError(f"lane {name} is not placed")
            boxes[name] = (x, y, x + width, y + height)
    if len(boxes) != 4:
        raise ValueError(f"{def_path} has {len(boxes)} lane instances, not 4")
    return boxes


def check_bumps(table, boxes, faults, figures):
    bumps = collections.defaultdict(list)
    with open(table) as source:
        for row in csv.DictReader(source):
            bumps[(row["net"], float(row["bump_x"]), float(row["bump_y"]))].append((float(row["feed_x"]), float(row["feed_y"])))
    if not bumps:
        faults.append(f"{table} holds no bump")
        return {}

    def inside(x, y):
        return [name for name, (x0, y0, x1, y1) in boxes.items() if x0 <= x <= x1 and y0 <= y <= y1]

    per_lane = collections.Counter()
    count = collections.Counter()
    for (net, x, y), feeds in sorted(bumps.items()):
        count[net] += 1
        if net != "VDD_LANE":
            continue
        over = inside(x, y)
        if not over:
            faults.append(f"VDD_LANE bump at {x:.3f} {y:.3f} lies over no lane")
            continue
        per_lane[over[0]] += 1
        for feed_x, feed_y in feeds:
            if over[0] not in inside(feed_x, feed_y):
                faults.append(f"VDD_LANE feed point {feed_x:.3f} {feed_y:.3f} of the bump at {x:.3f} {y:.3f} lies outside {over[0]}")
    for name in sorted(boxes):
        if per_lane[name] == 0:
            faults.append(f"lane {name} has no VDD_LANE bump")
    figures["bumps"] = ", ".join(f"{net} {number}" for net, number in sorted(count.items()))
    figures["VDD_LANE bumps by lane"] = ", ".join(f"{name} {per_lane[name]}" for name in sorted(boxes))
    feeds = collections.defaultdict(list)
    for (net, x, y), points in bumps.items():
        feeds[net].extend(points)
    return feeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, type=pathlib.Path, help="sign-off folder of the lane")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="sign-off folder of the top")
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF that holds the lane's outline")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the maps")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    faults = []
    figures = {}
    limits = {}
    for level, path in (("lane", args.lane_limits), ("top", args.top_limits)):
        with open(path, "rb") as source:
            limits[level] = float(tomllib.load(source)["limits"]["ir_drop_pct"])

    # the bump table against the lane outlines
    feeds = {}
    try:
        feeds = check_bumps(args.bumps, lane_boxes(args.top_def, args.lef), faults, figures)
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"bump table: {error}")

    # each level's drop at peak, its share at 1.25 times peak, and a map of each net
    scaled = collections.defaultdict(dict)
    for level, folder in (("lane", args.lane), ("top", args.top)):
        for net in LEVEL_NETS[level]:
            try:
                supply, points = read_level(folder, net)
            except (OSError, ValueError, KeyError) as error:
                faults.append(f"{level} {net}: cannot read the drop: {error}")
                continue
            values = drops(net, supply, points)
            worst = max(value for x, y, value in values)
            peak_pct = 100 * worst / supply
            share_pct = PEAK_SCALE * peak_pct
            scaled[net][level] = share_pct
            allowed = PEAK_SCALE * limits[level]
            figures[f"{level} {net}"] = (f"{1000 * worst:.2f} mV, {peak_pct:.3f}% at peak, {share_pct:.3f}% at {PEAK_SCALE} times "
                                         f"peak (share {allowed:.2f}%), {len(points)} pins")
            if share_pct > allowed + 1e-9:
                faults.append(f"{level} {net} drops {share_pct:.3f}% at {PEAK_SCALE} times peak, over its share of {allowed:.2f}%")
            # no drop at all means that the run fed the rail no current, as when the
            # lanes' power was left out of the top's
            if worst <= 0:
                faults.append(f"{level} {net} shows no drop, so its run drew no current on it")
            picture = args.out / f"ir_{level}_{net}.png"
            marks = feeds.get(net, []) if level == "top" else []
            write_map(picture, values, supply * limits[level] / 100, marks)
            figures[f"map {level} {net}"] = f"{picture}, scale 0 to {1000 * supply * limits[level] / 100:.2f} mV"

    for net in ("VDD", "VDD_LANE", "VSS"):
        levels = [level for level in ("lane", "top") if net in LEVEL_NETS[level]]
        if all(level in scaled[net] for level in levels):
            total = sum(scaled[net][level] for level in levels)
            figures[f"{net} total"] = f"{total:.3f}% at {PEAK_SCALE} times peak (limit {TOTAL_LIMIT_PCT:.1f}%)"
            if total > TOTAL_LIMIT_PCT + 1e-9:
                faults.append(f"{net} drops {total:.3f}% in all at {PEAK_SCALE} times peak, over {TOTAL_LIMIT_PCT:.1f}%")
        else:
            faults.append(f"{net}: no total, since a level's drop is missing")

    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"ir check: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
