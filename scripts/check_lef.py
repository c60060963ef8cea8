"""Holds a block's LEF abstract, read back into a fresh database, to its routed layout: signal
and supply pins, and the obstructions. Runs as openroad -python -exit scripts/check_lef.py -- ARGUMENTS."""
import argparse
import fnmatch
import json
import re
import sys

import numpy
import odb

TOLERANCE = 0.0015


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layout", required=True, help="pins and supply wiring of the routed database (JSON)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--edge", action="append", default=[],
                        help="EDGE=PATTERN[,PATTERN]; the first edge whose pattern matches a port holds it")
    parser.add_argument("--cover", nargs="+", required=True, help="layers that the obstructions must cover")
    parser.add_argument("--pin-reach", type=float, default=1.0,
                        help="open area allowed within this distance of a signal pin on its layer (um)")
    parser.add_argument("--edge-detail", type=float, default=0.0,
                        help="open area allowed within this distance of the outline, where shapes are exact (um)")
    parser.add_argument("--open-bands", nargs="*", default=[],
                        help="layers whose layout obstructions are bands that the abstract must leave open")
    parser.add_argument("--table", help="CSV of the figures and fault counts")
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(arguments)


def netlist_ports(path, design):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                if ports:
                    break
    return ports


def same_box(first, second):
    return first[0] == second[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(first[1:], second[1:]))


def inside(box, outer):
    return (box[0] == outer[0] and box[1] >= outer[1] - TOLERANCE and box[2] >= outer[2] - TOLERANCE
            and box[3] <= outer[3] + TOLERANCE and box[4] <= outer[4] + TOLERANCE)


# a box of the layout is covered by the union of the abstract's shapes on its layer,
# since the abstract may give one strap as several pieces
def covered(box, shapes):
    left = [box[1:]]
    for shape in shapes:
        if shape[0] != box[0]:
            continue
        sx0, sy0, sx1, sy1 = shape[1:]
        pieces = []
        for x0, y0, x1, y1 in left:
            if sx1 <= x0 + TOLERANCE or sx0 >= x1 - TOLERANCE or sy1 <= y0 + TOLERANCE or sy0 >= y1 - TOLERANCE:
                pieces.append((x0, y0, x1, y1))
                continue
            if sx0 > x0 + TOLERANCE:
                pieces.append((x0, y0, sx0, y1))
            if sx1 < x1 - TOLERANCE:
                pieces.append((sx1, y0, x1, y1))
            middle_x0, middle_x1 = max(x0, sx0), min(x1, sx1)
            if sy0 > y0 + TOLERANCE:
                pieces.append((middle_x0, y0, middle_x1, sy0))
            if sy1 < y1 - TOLERANCE:
                pieces.append((middle_x0, sy1, middle_x1, y1))
        left = pieces
        if not left:
            return True
    return False


def on_edge(box, edge, width, height):
    _, x0, y0, x1, y1 = box
    return {"west": abs(x0) <= TOLERANCE, "east": abs(x1 - width) <= TOLERANCE,
            "south": abs(y0) <= TOLERANCE, "north": abs(y1 - height) <= TOLERANCE}[edge]


def assigned_edge(name, rules):
    for edge, patterns in rules:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def open_area(rects, width, height, allowed):
    """Area of the outline that no rectangle covers, in total and outside the allowed ones."""
    xs = sorted({0.0, width} | {min(max(x, 0.0), width) for rect in rects + allowed for x in (rect[0], rect[2])})
    ys = sorted({0.0, height} | {min(max(y, 0.0), height) for rect in rects + allowed for y in (rect[1], rect[3])})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: i for i, y in enumerate(ys)}
    widths = numpy.diff(numpy.array(xs))
    heights = numpy.diff(numpy.array(ys))

    def paint(boxes):
        grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
        for x0, y0, x1, y1 in boxes:
            x0, x1 = min(max(x0, 0.0), width), min(max(x1, 0.0), width)
            y0, y1 = min(max(y0, 0.0), height), min(max(y1, 0.0), height)
            grid[x_index[x0]:x_index[x1], y_index[y0]:y_index[y1]] = True
        return grid

    covered = paint(rects)
    permitted = paint(allowed)
    areas = numpy.outer(widths, heights)
    total = float(areas[~covered].sum())
    beyond = ~covered & ~permitted
    worst = None
    if beyond.any():
        # the largest open cell beyond the allowance, to find it in the layout
        cells = numpy.argwhere(beyond)
        sizes = areas[beyond]
        i, j = cells[int(sizes.argmax())]
        worst = (xs[i], ys[j], xs[i + 1], ys[j + 1])
    return total, float(areas[beyond].sum()), worst


def main():
    arguments = parse_arguments()
    faults = []
    counts = {}
    current = ["pins"]

    def fault(message):
        faults.append(message)
        counts[current[0]] = counts.get(current[0], 0) + 1
        print(f"FAULT {message}")

    with open(arguments.layout) as layout_file:
        layout = json.load(layout_file)
    ports = netlist_ports(arguments.netlist, arguments.design)
    if not ports:
        print(f"LEF FAIL: no ports of {arguments.design} in {arguments.netlist}")
        return 1
    edge_rules = []
    for rule in arguments.edge:
        edge, patterns = rule.split("=", 1)
        edge_rules.append((edge, patterns.split(",")))

    # the abstract in a database of its own
    database = odb.dbDatabase.create()
    odb.read_lef(database, arguments.tech_lef)
    odb.read_lef(database, arguments.lef)
    master = database.findMaster(arguments.design)
    if master is None:
        print(f"LEF FAIL: {arguments.lef} has no macro {arguments.design}")
        return 1
    scale = float(master.getLib().getDbUnitsPerMicron())

    def microns(box):
        return (box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
                box.xMax() / scale, box.yMax() / scale)

    lef_pins = {}
    for term in master.getMTerms():
        shapes = [microns(box) for pin in term.getMPins() for box in pin.getGeometry() if box.getTechLayer()]
        lef_pins[term.getName()] = (term.getIoType(), term.getSigType(), shapes)

    # outline
    _, die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    if abs(master.getWidth() / scale - width) > TOLERANCE or abs(master.getHeight() / scale - height) > TOLERANCE:
        fault(f"size {master.getWidth() / scale} x {master.getHeight() / scale} um, the layout is {width} x {height} um")

    def to_origin(box):
        return (box[0], box[1] - die_x0, box[2] - die_y0, box[3] - die_x0, box[4] - die_y0)

    # signal pins: name, direction, layer, place and edge
    layout_pins = layout["pins"]
    signal_pins = 0
    for name, direction in sorted(ports.items()):
        if name not in lef_pins:
            fault(f"port {name} has no pin in the abstract")
            continue
        io_type, _, shapes = lef_pins[name]
        if io_type.lower() != direction:
            fault(f"pin {name} is {io_type} in the abstract, {direction} in the netlist")
        if name not in layout_pins:
            fault(f"port {name} has no pin in the layout")
            continue
        placed = [to_origin(box) for box in layout_pins[name]["boxes"]]
        if layout_pins[name]["direction"].lower() != direction:
            fault(f"pin {name} is {layout_pins[name]['direction']} in the layout, {direction} in the netlist")
        if {box[0] for box in shapes} != {box[0] for box in placed}:
            fault(f"pin {name} is on {sorted({box[0] for box in shapes})} in the abstract, "
                  f"on {sorted({box[0] for box in placed})} in the layout")
        for box in placed:
            if not any(same_box(box, shape) for shape in shapes):
                fault(f"pin {name} of the layout at {box} is not in the abstract, whose shapes are {shapes[:2]}")
        edge = assigned_edge(name, edge_rules)
        if edge is None:
            fault(f"pin {name} belongs to no edge rule")
        elif not any(on_edge(box, edge, width, height) for box in placed):
            fault(f"pin {name} is not on the {edge} edge in the layout")
        elif not any(on_edge(shape, edge, width, height) for shape in shapes):
            fault(f"pin {name} is not on the {edge} edge in the abstract")
        signal_pins += 1

    # supply pins: name, use, layers, and every shape on the net's own grid
    current[0] = "supply pins"
    supplies = layout["supplies"]
    supply_pins = [name for name, (_, use, _) in lef_pins.items() if use in ("POWER", "GROUND")]
    for name in sorted(set(lef_pins) - set(ports) - set(supply_pins)):
        fault(f"pin {name} of the abstract is no port of the netlist")
    supply_names = sorted(name for name, pin in layout_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not supply_names:
        fault("the layout has no supply pins")
    for name in sorted(set(supply_pins) - set(supply_names)):
        fault(f"supply pin {name} of the abstract is no supply pin of the layout")
    supply_layers = {}
    for name in supply_names:
        if name not in lef_pins:
            fault(f"supply {name} has no pin in the abstract")
            continue
        _, use, shapes = lef_pins[name]
        if use != layout_pins[name]["use"]:
            fault(f"supply pin {name} is {use} in the abstract, {layout_pins[name]['use']} in the layout")
        placed = [to_origin(box) for box in layout_pins[name]["boxes"]]
        grid = [to_origin(box) for box in supplies.get(name, {"boxes": []})["boxes"]]
        if not grid:
            fault(f"supply {name} has no wiring in the layout")
        layers = sorted({box[0] for box in shapes})
        supply_layers[name] = layers
        if set(layers) != {box[0] for box in placed}:
            fault(f"supply pin {name} is on {layers} in the abstract, on {sorted({box[0] for box in placed})} in the layout")
        off_grid = [shape for shape in shapes if not any(inside(shape, wire) for wire in grid)]
        if off_grid:
            fault(f"{len(off_grid)} of {len(shapes)} shapes of supply pin {name} lie on no wire of {name}, "
                  f"the first {off_grid[0]}")
        missing = [box for box in placed if not covered(box, shapes)]
        if missing:
            fault(f"{len(missing)} of {len(placed)} shapes of supply pin {name} in the layout are not in the abstract")
        top = max(layers, key=lambda layer: database.getTech().findLayer(layer).getRoutingLevel()) if layers else None
        wiring_top = max({box[0] for box in grid}, key=lambda layer: database.getTech().findLayer(layer).getRoutingLevel()) if grid else None
        if top != wiring_top:
            fault(f"supply pin {name} reaches {top}, its wiring {wiring_top}")

    # obstructions: every covered layer closed, except at the signal pins, near the outline
    # where the abstract is exact, and in the bands left open to the level above
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        obstructions.setdefault(layer.getName(), []).append(microns(box)[1:])
    bands = {}
    for box in layout["obstructions"]:
        if box[0] in arguments.open_bands:
            bands.setdefault(box[0], []).append(to_origin(box)[1:])
    for layer in arguments.open_bands:
        if layer not in bands:
            fault(f"the layout has no obstructions on {layer}, which the abstract must leave open")
    coverage = []
    reach = arguments.pin_reach
    detail = arguments.edge_detail
    for layer in arguments.cover:
        current[0] = layer
        pin_shapes = [shape[1:] for _, _, shapes in lef_pins.values() for shape in shapes if shape[0] == layer]
        allowed = [(x0 - reach, y0 - reach, x1 + reach, y1 + reach)
                   for (_, use, shapes) in lef_pins.values() if use not in ("POWER", "GROUND")
                   for (shape_layer, x0, y0, x1, y1) in shapes if shape_layer == layer]
        if detail > 0:
            allowed += [(0, 0, detail, height), (width - detail, 0, width, height),
                        (0, 0, width, detail), (0, height - detail, width, height)]
        allowed += bands.get(layer, [])
        total, beyond, worst = open_area(obstructions.get(layer, []) + pin_shapes, width, height, allowed)
        share = 100.0 * total / (width * height)
        coverage.append((layer, share, beyond))
        print(f"LEF {arguments.design} {layer}: {len(obstructions.get(layer, []))} obstructions, "
              f"{share:.2f}% of the outline open, {beyond:.3f} um2 of it beyond the rule")
        if beyond > 0.0:
            fault(f"{layer} is open over {beyond:.3f} um2 beyond the pins, the exact edge and the bands, "
                  f"the largest piece at {tuple(round(value, 3) for value in worst)}")
        blocks = numpy.array(obstructions.get(layer, []), dtype=float).reshape(-1, 4)
        for name, (_, use, shapes) in sorted(lef_pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            for shape_layer, x0, y0, x1, y1 in shapes:
                if shape_layer != layer or len(blocks) == 0:
                    continue
                under = ((blocks[:, 0] < x1 - TOLERANCE) & (x0 < blocks[:, 2] - TOLERANCE)
                         & (blocks[:, 1] < y1 - TOLERANCE) & (y0 < blocks[:, 3] - TOLERANCE))
                if under.any():
                    fault(f"pin {name} on {layer} lies under an obstruction at {tuple(round(float(value), 3) for value in blocks[under][0])}")
                    break
        for band in bands.get(layer, []):
            blocked = [rect for rect in obstructions.get(layer, []) + pin_shapes
                       if rect[0] < band[2] - TOLERANCE and band[0] < rect[2] - TOLERANCE
                       and rect[1] < band[3] - TOLERANCE and band[1] < rect[3] - TOLERANCE]
            if blocked:
                fault(f"{len(blocked)} shapes of the abstract on {layer} lie in the band {band}, the first {blocked[0]}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("level,item,figure,faults\n")
            table.write(f"{arguments.design},signal pins,{signal_pins} of {len(ports)} ports,{counts.get('pins', 0)}\n")
            layers_text = " ".join(f"{name} {'/'.join(layers)}" for name, layers in supply_layers.items())
            table.write(f"{arguments.design},supply pins,{layers_text},{counts.get('supply pins', 0)}\n")
            for layer, share, beyond in coverage:
                table.write(f"{arguments.design},{layer} obstructions,{share:.2f}% open; {beyond:.1f} um2 beyond the rule,"
                            f"{counts.get(layer, 0)}\n")

    print(f"LEF {arguments.design}: {signal_pins} signal pins of {len(ports)} ports, supply pins "
          + ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in supply_layers.items())
          + f", {len(faults)} faults")
    if faults:
        print(f"LEF FAIL {arguments.design}: {len(faults)} faults")
        return 1
    print(f"LEF PASS {arguments.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
