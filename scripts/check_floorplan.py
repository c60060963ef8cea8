#!/usr/bin/env python3
"""Holds a placed DEF of the lane to its floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys

from settings import read_settings

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENTS = {"R0", "MY"}
SCAN_CELL = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
UTILIZATION_TOLERANCE = 0.02
BAND_TOLERANCE = 0.01


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


class Design:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ValueError("no UNITS or DIEAREA")
        self.unit = float(units.group(1))
        self.die = [int(value) / self.unit for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count_x * step_x) / self.unit))
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)] = [(int(start) + i * int(step)) / self.unit for i in range(int(count))]
        parts = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in parts:
                raise ValueError(f"no {name} section")
        self.components = {}
        for statement in statements(parts["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.unit, int(y) / self.unit, ORIENTS[orient])
            elif statement.startswith("- "):
                self.components[statement.split()[1]] = (statement.split()[2], "UNPLACED", 0.0, 0.0, "R0")
        self.pins = {}
        for statement in statements(parts["PINS"]):
            name = statement.split()[1]
            special = "+ SPECIAL" in statement
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            top = None
            if layer and place:
                top = (int(place.group(3)) + int(layer.group(5))) / self.unit
            self.pins[name] = {
                "special": special,
                "layer": layer.group(1) if layer else None,
                "top": top,
            }
        self.nets = {}
        for statement in statements(parts["NETS"]):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.blockages = []
        for statement in statements(parts.get("BLOCKAGES", "")):
            match = re.match(r"- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.blockages.append((match.group(1), *(int(value) / self.unit for value in match.groups()[1:])))
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", parts.get("SPECIALNETS", "") + parts["NETS"]))


def unescape(name):
    return name.replace("\\", "")


def trace_chains(design, count, in_port, out_port):
    """Each chain from its input port through SI and QN pins to its output port, across buffers."""
    def master(owner):
        return design.components.get(owner, ("",))[0]

    driver = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if (owner == "PIN" and pin.startswith(in_port + "[")) or (pin == "QN" and SCAN_CELL.match(master(owner))) \
                    or (pin == "Y" and PASS_THROUGH.match(master(owner))):
                driver[net] = (owner, pin)

    def source(net):
        """The scan flop or input port that drives a net, behind buffers."""
        for _ in range(64):
            owner, pin = driver.get(net, (None, None))
            if owner is None:
                return None
            if pin != "Y":
                return owner if owner != "PIN" else ("PIN", pin)
            net = next((name for name, members in design.nets.items() if (owner, "A") in members), None)
        return None

    following = {}
    ends = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if pin == "SI" and SCAN_CELL.match(master(owner)):
                following.setdefault(source(net), []).append(owner)
            if owner == "PIN" and pin.startswith(out_port + "["):
                ends[pin] = source(net)

    chains = []
    faults = []
    for chain in range(count):
        flops = []
        at = ("PIN", f"{in_port}[{chain}]")
        end = ends.get(f"{out_port}[{chain}]")
        while at != end or not flops:
            successors = following.get(at, [])
            if len(successors) != 1:
                faults.append(f"chain {chain}: {len(successors)} scan inputs follow {at if isinstance(at, tuple) else unescape(at)} "
                              f"after {len(flops)} flops")
                break
            at = successors[0]
            if at in flops:
                faults.append(f"chain {chain}: loops at {unescape(at)}")
                break
            flops.append(at)
        chains.append(flops)
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    try:
        design = Design(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read {args.def_file}: {error}")
    faults = []
    figures = {}

    # utilization of cells, taps and macros over the core, the core being the rows' extent
    if not design.rows:
        sys.exit("check_floorplan: the DEF has no rows")
    row_height = min(y2 - y1 for y1, y2 in zip(sorted({row[1] for row in design.rows}), sorted({row[1] for row in design.rows})[1:]))
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, status, x, y, orient) in design.components.items():
        if master not in sizes:
            faults.append(f"component {name}: no LEF size for {master}")
            continue
        if status == "UNPLACED":
            faults.append(f"component {name} is not placed")
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = float(settings["utilization"])
    figures["utilization"] = f"{100 * utilization:.2f}% (target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f})"
    figures["core"] = f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.2f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # macros: orientation, and no cell within the halo
    halo = float(settings["macro_halo"])
    macros = {name: entry for name, entry in design.components.items() if entry[0].startswith("fakeram")}
    figures["macros"] = str(len(macros))
    if len(macros) != 5:
        faults.append(f"{len(macros)} macros, not 5")
    boxes = []
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        if orient not in ALLOWED_ORIENTS:
            faults.append(f"macro {unescape(name)} is {orient}, not R0 or MY")
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"macro {unescape(name)} is {status}")
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    crowded = 0
    for name, (master, status, x, y, orient) in design.components.items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, x1, y1, x2, y2 in boxes:
            if x < x2 - 1e-6 and x + width > x1 + 1e-6 and y < y2 - 1e-6 and y + height > y1 + 1e-6:
                crowded += 1
                if crowded <= 5:
                    faults.append(f"cell {unescape(name)} lies within the halo of {unescape(macro)}")
    if crowded > 5:
        faults.append(f"{crowded} cells in all lie within macro halos")

    # signal pins on the north edge, on the pin layer
    die_top = design.die[3]
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    figures["signal pins"] = str(len(signal_pins))
    off_edge = [name for name, pin in signal_pins.items()
                if pin["top"] is None or abs(pin["top"] - die_top) > 1e-3 or pin["layer"] != settings["pin_layer"]]
    for name in off_edge[:5]:
        faults.append(f"pin {name} is not on the north edge on {settings['pin_layer']}")
    if len(off_edge) > 5:
        faults.append(f"{len(off_edge)} pins in all are off the north edge")

    # routing layers
    top = int(settings["max_routing_layer"].lstrip("M"))
    high = sorted(layer for layer in design.routed_layers | {pin["layer"] for pin in design.pins.values() if pin["layer"]}
                  if int(layer.lstrip("M")) > top)
    if int(settings["max_routing_layer"].lstrip("M")) > 6:
        faults.append(f"the flow routes up to {settings['max_routing_layer']}, above M6")
    if high:
        faults.append(f"wires or pins on {', '.join(high)}, above {settings['max_routing_layer']}")

    # M6 bands: a third of the M6 tracks, across the whole die
    tracks = design.tracks.get(("M6", "Y"), [])
    bands = [box for box in design.blockages if box[0] == "M6"]
    if not tracks:
        faults.append("no M6 tracks")
    else:
        blocked = [y for y in tracks if any(y1 <= y <= y2 for _, x1, y1, x2, y2 in bands)]
        share = len(blocked) / len(tracks)
        wanted = float(settings["m6_band_share"])
        figures["M6 tracks in bands"] = f"{len(blocked)} of {len(tracks)} ({100 * share:.1f}%)"
        if abs(share - wanted) > BAND_TOLERANCE:
            faults.append(f"M6 bands cover {100 * share:.1f}% of the M6 tracks, not {100 * wanted:.1f}%")
        for _, x1, y1, x2, y2 in bands:
            if x1 > design.die[0] or x2 < design.die[2]:
                faults.append(f"M6 band at {y1:.3f} does not cross the whole lane")
    if len(bands) != int(settings["m6_band_count"]):
        faults.append(f"{len(bands)} M6 bands, not {settings['m6_band_count']}")

    # scan chains
    count = int(settings["scan_chain_count"])
    chains, chain_faults = trace_chains(design, count, "scan_in", "scan_out")
    faults.extend(chain_faults)
    # spare cells (spare_*) stay off the chains, whatever their kind
    flops = {name for name, entry in design.components.items()
             if SCAN_CELL.match(entry[0]) and not unescape(name).startswith("spare_")}
    stitched = [flop for chain in chains for flop in chain]
    spares_on_chains = [flop for flop in stitched if unescape(flop).startswith("spare_")]
    if spares_on_chains:
        faults.append(f"{len(spares_on_chains)} spare cells are on a chain, the first {unescape(spares_on_chains[0])}")
    figures["scan chains"] = ", ".join(str(len(chain)) for chain in chains)
    if len(stitched) != len(set(stitched)):
        faults.append("a flop is on more than one chain")
    if set(stitched) != flops:
        faults.append(f"{len(flops - set(stitched))} scan flops are on no chain")
    patterns = settings.get("sync_first_stages", "").strip("{}").split()
    for index, chain in enumerate(chains):
        if chain and any(fnmatch.fnmatchcase(unescape(chain[-1]), pattern) for pattern in patterns):
            faults.append(f"chain {index} ends on a synchronizer's first stage {unescape(chain[-1])}")

    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
