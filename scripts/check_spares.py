#!/usr/bin/env python3
"""Holds the spare cell groups of each final layout, and the top's spare ties beside the
version field's gates, to the plan in the level's settings. With --used, the top's spares that a
metal change has put to use are exempt from the tie and open-output checks, and the rest keep them."""
import argparse
import fnmatch
import math
import re
import sys

CLOCK_PORT = "clk_core"
# distance from a version gate to its spare tie (um), a few sites either way after legalisation
VERSION_REACH_UM = 5.0
# the version gate's own tie, beside the gate in its bit's generate block
ORIGINAL_TIES = ("g_high.u_tie", "g_low.u_tie")
# cells that only fill rows, tap the wells or end them, left out of the standard-cell area
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)", re.M)
GROUP_CELL = re.compile(r"^spare_g(\d{3})_(\w+)$")
VERSION_TIE = re.compile(r"^spare_version_(\d+)$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROTATED = {"E", "W", "FE", "FW"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_standard_cell(self):
        words = self.kind.split()
        return bool(words) and words[0] == "CORE" and not PHYSICAL_CLASSES.intersection(words[1:])

    def signal_pins(self, direction):
        return [name for name, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def is_clock_pin(self, pin):
        return self.pins[pin][1] == "CLOCK" or pin == "CLK"


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = masters[words[1]] = Master(words[1])
                    pin = None
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if macro and pin == words[1]:
                        pin = None
                    elif macro and words[1] == macro.name:
                        macro = None
                    elif site == words[1]:
                        site = None
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro and pin is None:
                        macro.width, macro.height = size
                    elif site:
                        sites[site] = size
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    macro.pins[pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    macro.pins[pin][1] = words[1]
    for master in masters.values():
        if master.width is None:
            raise ValueError(f"LEF macro {master.name} has no SIZE")
    return masters, sites


def read_used(path):
    used = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            name = unescape(line.strip())
            if not name or name.startswith("#"):
                continue
            if len(name.split()) != 1:
                raise ValueError(f"{path} line {number}: more than a cell name")
            if name in used:
                raise ValueError(f"{path} line {number}: {name} twice")
            used.add(name)
    return used


def read_settings(path):
    with open(path) as source:
        text = source.read()
    return {name: value for name, value in SETTING.findall(text)}


def braced(value):
    return value[1:-1].split() if value.startswith("{") else [value]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """The header, rows, components and net connections of a DEF; wiring is skipped."""

    def __init__(self, path):
        self.path = path
        self.unit = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.clock_nets = set()
        self.pin_net = {}
        counts = {}
        section = None
        statement = []
        net = None
        connecting = False
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "NETS") and len(words) >= 3:
                        section = words[0]
                        counts[section] = int(words[1])
                    elif words[0] in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "FILLS",
                                      "NONDEFAULTRULES", "SCANCHAINS", "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS"):
                        section = "skip " + words[0]
                    elif words[0] == "UNITS":
                        self.unit = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "ROW":
                        match = ROW.match(line.strip())
                        if not match:
                            raise ValueError(f"line {number}: unread row")
                        self.rows.append(match.groups())
                    continue
                if line.startswith("END "):
                    if line.split()[1] != section.split()[-1]:
                        raise ValueError(f"line {number}: {line.strip()} inside {section}")
                    if statement or net is not None:
                        raise ValueError(f"line {number}: {section} ends inside a statement")
                    section = None
                    continue
                if section.startswith("skip"):
                    continue
                if section == "COMPONENTS":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_component(" ".join(statement), number)
                        statement = []
                    continue

                # nets: connections run up to the first '+', the wiring after it is skipped
                words = line.split()
                if not words:
                    continue
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise ValueError(f"line {number}: unread net statement")
                    net = unescape(words[1])
                    if net in self.nets:
                        raise ValueError(f"line {number}: net {net} twice")
                    self.nets[net] = []
                    connecting = True
                    words = words[2:]
                if connecting:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            closing = words.index(")", index) if ")" in words[index:] else -1
                            if closing < index + 3:
                                raise ValueError(f"line {number}: unread connection of net {net}")
                            owner, pin = unescape(words[index + 1]), unescape(words[index + 2])
                            self.nets[net].append((owner, pin))
                            if owner != "*":
                                self.pin_net[(owner, pin)] = net
                            index = closing + 1
                        elif word == "+" or word == ";":
                            connecting = False
                            break
                        else:
                            raise ValueError(f"line {number}: unread word {word} in net {net}")
                if not connecting:
                    if "+ USE CLOCK" in line:
                        self.clock_nets.add(net)
                    if line.rstrip().endswith(";"):
                        net = None
        if section is not None:
            raise ValueError(f"the file ends inside {section}")
        if self.unit is None or self.die is None:
            raise ValueError("no UNITS or DIEAREA")
        for name in ("COMPONENTS", "NETS"):
            if name not in counts:
                raise ValueError(f"no {name} section")
        if len(self.components) != counts["COMPONENTS"]:
            raise ValueError(f"{len(self.components)} components read of {counts['COMPONENTS']}")
        if len(self.nets) != counts["NETS"]:
            raise ValueError(f"{len(self.nets)} nets read of {counts['NETS']}")

    def add_component(self, text, number):
        words = text.split()
        if len(words) < 4 or words[0] != "-":
            raise ValueError(f"line {number}: unread component")
        name = unescape(words[1])
        if name in self.components:
            raise ValueError(f"line {number}: component {name} twice")
        placement = PLACEMENT.search(text)
        if placement:
            status, x, y, orient = placement.groups()
            self.components[name] = (words[2], status, int(x), int(y), orient)
        elif "+ UNPLACED" in text or words[3] == ";":
            self.components[name] = (words[2], "UNPLACED", 0, 0, "N")
        else:
            raise ValueError(f"line {number}: unread placement of {name}")

    def microns(self, value):
        return value / self.unit


def grid_points(layout, core, pitch, group_width, sites):
    """The grid points that a row can hold, as the insertion makes them."""
    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise ValueError(f"no LEF site {site}")
        width, height = sites[site]
        if int(count_y or 1) != 1:
            raise ValueError(f"a row of {count_y} sites across at ({x}, {y})")
        count_x = int(count_x or 1)
        step_x = int(step_x or 0)
        x0 = layout.microns(int(x))
        y0 = layout.microns(int(y))
        rows.append((x0, y0, x0 + layout.microns((count_x - 1) * step_x) + width, y0 + height))
    x0, y0, x1, y1 = core
    points = []
    y = y0 + pitch / 2.0
    while y < y1:
        x = x0 + pitch / 2.0
        while x < x1:
            for rx0, ry0, rx1, ry1 in rows:
                if ry0 <= y < ry1 and x - group_width / 2.0 >= rx0 and x + group_width / 2.0 <= rx1:
                    points.append((x, y))
                    break
            x += pitch
        y += pitch
    return points


def check_level(level, layout, settings, masters, sites, faults, figures, used=None):
    def fault(text):
        faults.append(f"{level}: {text}")

    def figure(name, text):
        figures.append(f"{level} {name}: {text}")

    for name in ("spare_group_cells", "spare_pitch", "spare_groups", "spare_reach"):
        if name not in settings:
            raise ValueError(f"no {name} in the settings")
    plan = braced(settings["spare_group_cells"])
    if len(plan) % 2:
        raise ValueError("spare_group_cells is not a list of master and count")
    pitch = float(settings["spare_pitch"])
    planned = int(settings["spare_groups"])
    reach = float(settings["spare_reach"])

    # the group's cells by name, as the insertion names them
    group_masters = {}
    group_width = 0.0
    for master, count in zip(plan[0::2], plan[1::2]):
        if master not in masters:
            raise ValueError(f"no LEF macro {master} of spare_group_cells")
        kind = re.match(r"^([A-Z]+[0-9]*)", master).group(1).lower()
        for index in range(int(count)):
            group_masters[f"{kind}{index}"] = master
            group_width += masters[master].width
    tie_lo = [kind for kind, master in group_masters.items() if masters[master].kind == "CORE TIELOW"]
    if len(tie_lo) != 1:
        raise ValueError(f"spare_group_cells holds {len(tie_lo)} TIELO cells, not one")

    for name, (master, *_) in layout.components.items():
        if master not in masters:
            raise ValueError(f"no LEF macro {master} of {name}")

    def box(name):
        master, status, x, y, orient = layout.components[name]
        width, height = masters[master].width, masters[master].height
        if orient in ROTATED:
            width, height = height, width
        x0, y0 = layout.microns(x), layout.microns(y)
        return x0, y0, x0 + width, y0 + height

    # groups and their cells against the plan
    groups = {}
    version_ties = {}
    for name, (master, status, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = GROUP_CELL.match(name)
        version = VERSION_TIE.match(name)
        if match and int(match.group(1)) < planned and match.group(2) in group_masters:
            groups.setdefault(int(match.group(1)), []).append(name)
            if master != group_masters[match.group(2)]:
                fault(f"{name} is a {master}, not a {group_masters[match.group(2)]}")
        elif version and "version_gates" in settings:
            version_ties[int(version.group(1))] = name
        else:
            fault(f"{name} ({master}) is no cell of the plan")
        if status != "FIXED":
            fault(f"{name} is {status}, not FIXED")
    cells = sum(len(names) for names in groups.values())
    figure("groups", f"{len(groups)}, planned {planned}")
    figure("spare cells", f"{cells + len(version_ties)}, {len(group_masters)} a group"
           + (f" and {len(version_ties)} version ties" if version_ties else ""))

    # spares in use
    used_groups = {}
    if used is not None:
        spares = {name for names in groups.values() for name in names}
        for name in used:
            if name not in layout.components:
                fault(f"{name} of the used list is no cell of the layout")
            elif name in spares:
                number, kind = GROUP_CELL.match(name).groups()
                used_groups.setdefault(int(number), []).append(kind)
            elif name not in version_ties.values():
                fault(f"{name} of the used list is no spare cell")
        used_ties = sorted(name for name in used if name in version_ties.values())
        figure("used", f"{len(used)} cells listed, {sum(len(kinds) for kinds in used_groups.values())} in "
               f"{len(used_groups)} groups and {len(used_ties)} version ties, {len(groups) - len(used_groups)} groups unused")
        figure("used groups", ", ".join(f"spare_g{number:03d} ({' '.join(sorted(kinds))})"
                                        for number, kinds in sorted(used_groups.items())) or "none")
    if len(groups) != planned:
        fault(f"{len(groups)} groups where the plan has {planned}")
    for number, names in sorted(groups.items()):
        missing = [f"spare_g{number:03d}_{kind}" for kind in group_masters if f"spare_g{number:03d}_{kind}" not in names]
        if missing:
            fault(f"group spare_g{number:03d} lacks {', '.join(missing)}")

    # area share of the standard cells, fill, decap and taps left out
    standard_area = 0.0
    spare_area = 0.0
    for name, (master, *_) in layout.components.items():
        cell = masters[master]
        if cell.is_standard_cell():
            standard_area += cell.width * cell.height
            if name.startswith("spare_"):
                spare_area += cell.width * cell.height
    share = spare_area / standard_area if standard_area else 0.0
    figure("spare area", f"{spare_area:.2f} um2, {100 * share:.2f}% of {standard_area:.2f} um2 of standard cells "
           f"(fill, decap and taps left out)")

    # grid points: from the core's corner, which the floorplan insets from the die's by the
    # level's core margin, half a pitch in
    margin = round(float(settings.get("core_margin", "0")) * layout.unit)
    core = tuple(layout.microns(value) for value in (layout.die[0] + margin, layout.die[1] + margin,
                                                     layout.die[2] - margin, layout.die[3] - margin))
    points = grid_points(layout, core, pitch, group_width, sites)
    figure("grid", f"{len(points)} points a row can hold, {pitch:.2f} um apart, groups {group_width:.3f} um wide")
    if len(points) != planned:
        fault(f"the grid holds {len(points)} groups where the plan has {planned}")
    # groups are numbered in the grid's order, so group k belongs at point k
    centres = {}
    taken = {}
    worst_offset = (0.0, "")
    for number, names in sorted(groups.items()):
        group = f"spare_g{number:03d}"
        boxes = [box(name) for name in names]
        x0 = min(entry[0] for entry in boxes)
        y0 = min(entry[1] for entry in boxes)
        x1 = max(entry[2] for entry in boxes)
        y1 = max(entry[3] for entry in boxes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        centres[group] = centre
        TABLE.append((level, group, f"{centre[0]:.3f}", f"{centre[1]:.3f}", len(names)))
        if number >= len(points):
            fault(f"{group} has no grid point")
            continue
        nearest = min(range(len(points)), key=lambda index: math.dist(points[index], centre))
        taken.setdefault(nearest, []).append(group)
        px, py = points[number]
        offsets = sorted((max(abs((cx0 + cx1) / 2 - px), abs((cy0 + cy1) / 2 - py)), name)
                         for name, (cx0, cy0, cx1, cy1) in zip(names, boxes))
        worst_offset = max(worst_offset, offsets[-1])
        far = [name for offset, name in offsets if offset > group_width]
        if far:
            fault(f"{len(far)} cells of {group} are more than a group's width from its grid point at ({px:.3f}, {py:.3f}), "
                  f"{offsets[-1][1]} {offsets[-1][0]:.3f} um")
    for index, (px, py) in enumerate(points):
        if len(taken.get(index, [])) > 1:
            fault(f"{' and '.join(taken[index])} share the grid point at ({px:.3f}, {py:.3f})")
        elif groups and index not in taken:
            fault(f"the grid point at ({px:.3f}, {py:.3f}) has no group (spare_g{index:03d})")
    figure("offset", f"{worst_offset[0]:.3f} um at most from a cell's centre to its group's grid point ({worst_offset[1]})")

    # connections: inputs on the group's TIELO, flops on the clock tree, outputs open
    def driver(net):
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                return owner, pin
            if owner in layout.components:
                cell = masters[layout.components[owner][0]]
                if cell.pins.get(pin, ("",))[0] == "OUTPUT":
                    return owner, pin
        return None, None

    def reaches_clock(net):
        for _ in range(64):
            if ("PIN", CLOCK_PORT) in layout.nets.get(net, []):
                return True, net
            owner, pin = driver(net)
            if owner in (None, "PIN"):
                return False, net
            cell = masters[layout.components[owner][0]]
            inputs = cell.signal_pins("INPUT")
            if len(inputs) != 1 or len(cell.signal_pins("OUTPUT")) != 1:
                return False, owner
            net = layout.pin_net.get((owner, inputs[0]))
        return False, net

    def driven(name, pin):
        net = layout.pin_net.get((name, pin))
        if net is not None and len(layout.nets[net]) > 1:
            return f"output {pin} of {name} drives net {net}"
        return None

    in_use = used if used is not None else set()
    for number, names in sorted(groups.items()):
        group = f"spare_g{number:03d}"
        tie_net = f"{group}_tie_lo"
        wanted = set()
        tie_cell = None
        for name in names:
            cell = masters[layout.components[name][0]]
            if "SE" in cell.pins or "SI" in cell.pins:
                fault(f"{name} is a scan flop ({cell.name})")
            # pins not as a spare's
            changed = []
            for pin in cell.signal_pins("INPUT"):
                net = layout.pin_net.get((name, pin))
                if cell.is_clock_pin(pin):
                    if net is None:
                        fault(f"clock pin {pin} of {name} is on no net")
                        continue
                    reached, where = reaches_clock(net)
                    if net.startswith("spare_") or not reached:
                        fault(f"clock pin {pin} of {name} is on {net}, which does not reach the port {CLOCK_PORT} "
                              f"through the clock tree (stops at {where})")
                    elif net not in layout.clock_nets and net != CLOCK_PORT:
                        fault(f"clock pin {pin} of {name} is on {net}, which is not a clock net")
                    continue
                if name not in in_use:
                    wanted.add((name, pin))
                if net != tie_net:
                    changed.append(f"input {pin} of {name} is on {net or 'no net'}, not {tie_net}")
            for pin in cell.signal_pins("OUTPUT"):
                if cell.kind == "CORE TIELOW":
                    tie_cell = (name, pin)
                    wanted.add((name, pin))
                    if layout.pin_net.get((name, pin)) != tie_net:
                        changed.append(f"output {pin} of {name} is not on {tie_net}")
                elif driven(name, pin):
                    changed.append(driven(name, pin))
            if name not in in_use:
                for text in changed:
                    fault(text)
            elif not changed and cell.kind != "CORE TIELOW":
                fault(f"{name} is listed as used, but its inputs are on {tie_net} and its outputs open")
        if tie_net not in layout.nets:
            fault(f"no net {tie_net}")
            continue
        strangers = [f"{owner}/{pin}" for owner, pin in layout.nets[tie_net] if (owner, pin) not in wanted]
        # a used TIELO serves other logic from the tie net, which must still be its own
        if tie_cell and tie_cell[0] in in_use:
            if tie_cell not in layout.nets[tie_net]:
                fault(f"{tie_net} is not driven by {tie_cell[0]}")
            elif not strangers:
                fault(f"{tie_cell[0]} is listed as used, but {tie_net} reaches only its group's spares")
        elif strangers:
            fault(f"{tie_net} also reaches {', '.join(strangers[:4])}")

    # reach: every standard cell to the centre of its nearest group, or its nearest unused group
    # when spares are in use; a used spare is then logic like any other cell
    farthest = (0.0, None, None)
    used_names = {f"spare_g{number:03d}" for number in used_groups}
    spots = [(group, centre) for group, centre in centres.items() if group not in used_names]
    if spots:
        for name, (master, status, *_) in layout.components.items():
            cell = masters[master]
            if (name.startswith("spare_") and name not in in_use) or not cell.is_standard_cell():
                continue
            if status == "UNPLACED":
                fault(f"{name} is not placed")
                continue
            x0, y0, x1, y1 = box(name)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            distance, group = min((math.hypot(cx - gx, cy - gy), group) for group, (gx, gy) in spots)
            if distance > farthest[0]:
                farthest = (distance, name, group)
        nearest = "nearest unused group" if used is not None else "nearest group"
        figure("largest distance", f"{farthest[0]:.2f} um in a straight line from {farthest[1]} to the centre of "
               f"{farthest[2]}" + (f", the {nearest}" if used is not None else "") + f" (reach {reach:.1f} um)")
        if farthest[0] > reach:
            fault(f"{farthest[1]} is {farthest[0]:.2f} um from the {nearest} {farthest[2]}, beyond the reach of {reach:.1f} um")
    elif centres:
        fault("every group has a used cell")

    if "version_gates" in settings:
        check_version_ties(layout, settings, masters, version_ties, box, driver, driven, fault, figure, used)


def check_version_ties(layout, settings, masters, version_ties, box, driver, driven, fault, figure, used):
    pattern = braced(settings["version_gates"])[0]
    first_bit = int(settings["version_first_bit"])
    gates = sorted(name for name in layout.components if fnmatch.fnmatchcase(name, pattern))
    if len(gates) != 4:
        fault(f"{len(gates)} version gates match {pattern}, not 4")
        return
    bits = range(first_bit, first_bit + len(gates))
    for bit in sorted(set(version_ties) - set(bits)):
        fault(f"{version_ties[bit]} stands beside no version gate")
    in_use = used if used is not None else set()
    polarity = {"CORE TIEHIGH": "TIEHI", "CORE TIELOW": "TIELO"}
    values = {}
    for bit, gate in zip(bits, gates):
        name = f"spare_version_{bit}"
        if bit not in version_ties:
            fault(f"no {name} beside {gate}")
            continue
        net = layout.pin_net.get((gate, "B"))
        owner, pin = driver(net) if net else (None, None)
        if owner in (None, "PIN"):
            fault(f"input B of {gate} has no tie")
            continue
        drivers = [f"{cell}/{pin}" for cell, pin in layout.nets[net] if cell in layout.components
                   and masters[layout.components[cell][0]].pins.get(pin, ("",))[0] == "OUTPUT"]
        if len(drivers) > 1:
            fault(f"input B of {gate} is on {net}, which {' and '.join(drivers)} drive")

        # the gate may sit on its own tie, on its spare tie, or on another bit's own tie after
        # two bits traded ties; the spare beside it is of the polarity opposite to its own tie
        own_ties = [f"{gate.rsplit('.', 1)[0]}.{tie}" for tie in ORIGINAL_TIES]
        own_ties = [tie for tie in own_ties if tie in layout.components]
        if len(own_ties) != 1:
            fault(f"{gate} has {len(own_ties)} own ties, not one")
            continue
        own_tie = own_ties[0]
        version_cells = {f"{other_gate.rsplit('.', 1)[0]}.{tie}" for other_gate in gates for tie in ORIGINAL_TIES}
        version_cells |= {f"spare_version_{other_bit}" for other_bit in bits}
        if owner not in version_cells:
            fault(f"input B of {gate} is driven by {owner}, not a version tie")
            continue
        own = masters[layout.components[owner][0]].kind
        tie_kind = masters[layout.components[own_tie][0]].kind
        spare_kind = masters[layout.components[name][0]].kind
        if own not in polarity:
            fault(f"input B of {gate} is driven by {owner}, not a tie")
            continue
        if spare_kind not in polarity or spare_kind == tie_kind:
            fault(f"{name} is a {layout.components[name][0]}, not of the polarity opposite to {own_tie} "
                  f"({polarity.get(tie_kind, tie_kind)})")
        gx0, gy0, gx1, gy1 = box(gate)
        tx0, ty0, tx1, ty1 = box(name)
        distance = math.hypot((gx0 + gx1 - tx0 - tx1) / 2, (gy0 + gy1 - ty0 - ty1) / 2)
        TABLE.append(("top", unescape(gate), f"{(gx0 + gx1) / 2:.3f}", f"{(gy0 + gy1) / 2:.3f}", 1))
        TABLE.append(("top", name, f"{(tx0 + tx1) / 2:.3f}", f"{(ty0 + ty1) / 2:.3f}", 1))
        values[bit] = 1 if own == "CORE TIEHIGH" else 0
        if used is None:
            figure(f"bit {bit}", f"{gate} fed by {owner} ({polarity[own]}), {name} ({polarity.get(spare_kind, spare_kind)}) "
                   f"{distance:.2f} um away")
        else:
            figure(f"bit {bit}", f"{values[bit]}, {gate} fed by {owner} ({polarity[own]}), own tie {own_tie} "
                   f"({polarity.get(tie_kind, tie_kind)}), {name} ({polarity.get(spare_kind, spare_kind)}) {distance:.2f} um away")
        if distance > VERSION_REACH_UM:
            fault(f"{name} is {distance:.2f} um from {gate}, more than {VERSION_REACH_UM:.1f} um")

        outputs = masters[layout.components[name][0]].signal_pins("OUTPUT")
        if name not in in_use:
            for output in outputs:
                if driven(name, output):
                    fault(driven(name, output))
        elif not any(driven(name, output) for output in outputs):
            fault(f"{name} is listed as used, but its output is open")

        # an own tie drives version gates alone, or nothing once its gate has left it
        for output in masters[layout.components[own_tie][0]].signal_pins("OUTPUT"):
            tie_net = layout.pin_net.get((own_tie, output))
            strangers = [f"{cell}/{pin}" for cell, pin in layout.nets.get(tie_net, [])
                         if (cell, pin) != (own_tie, output) and not (pin == "B" and cell in gates)]
            if strangers:
                fault(f"{own_tie} also drives {', '.join(strangers[:4])}")
    if used is not None and len(values) == len(gates):
        field = "".join(str(values[bit]) for bit in reversed(bits))
        figure("version", f"{int(field, 2)} (bits {bits[-1]} to {bits[0]}: {field})")


# rows of --table: level, group, centre x and y, cells
TABLE = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lane-settings")
    parser.add_argument("--top-settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and lane LEFs")
    parser.add_argument("--table", help="a CSV of every group's centre, written when the check passes")
    parser.add_argument("--used", help="the top's spare cells in use, one a line")
    args = parser.parse_args()
    levels = [(level, path, settings) for level, path, settings in
              (("lane", args.lane_def, args.lane_settings), ("top", args.top_def, args.top_settings)) if path]
    if not levels:
        parser.error("no DEF to check")
    if args.used and not args.top_def:
        parser.error("--used names spares of the top, and there is no top DEF")

    faults = []
    figures = []
    results = []
    try:
        masters, sites = read_lefs(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAULT cannot read the LEFs: {error}")
        print("FAIL spare check")
        sys.exit(1)
    for level, path, settings_path in levels:
        level_faults = []
        try:
            if not settings_path:
                raise ValueError(f"no settings for the {level}")
            settings = read_settings(settings_path)
            used = read_used(args.used) if args.used and level == "top" else None
            layout = Layout(path)
            check_level(level, layout, settings, masters, sites, level_faults, figures, used)
        except (OSError, ValueError, KeyError, IndexError) as error:
            level_faults.append(f"{level}: cannot check {path}: {error}")
        faults.extend(level_faults)
        results.append((level, len(level_faults)))

    for line in figures:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    for level, count in results:
        print(f"FAIL spare check {level}: {count} faults" if count else f"PASS spare check {level}")
    if args.table and not faults:
        with open(args.table, "w") as table:
            table.write("# generated by scripts/check_spares.py from the final layouts\n")
            table.write("level,group,x_um,y_um,cells\n")
            for row in TABLE:
                table.write(",".join(str(value) for value in row) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
