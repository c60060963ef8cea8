#!/usr/bin/env python3
"""Copy of the top's final netlist with the IDCODE's version field changed in metal alone:
each bit that must change has its AND gate's B input moved to its own tie or to the tie of
the other polarity placed beside it (spare_version_<bit>), whichever holds the new value.
A bit may start on another bit's tie, as after two bits traded ties."""
import argparse
import os
import re
import sys
from collections import Counter

import netlist

FIRST_BIT = 28
GATE = "u_tap.g_version[{}].u_bit.u_gate"
TIES = ("u_tap.g_version[{}].u_bit.g_high.u_tie", "u_tap.g_version[{}].u_bit.g_low.u_tie")
SPARE = "spare_version_{}"
TIE_PINS = {1: "H", 0: "L"}


class RewireError(Exception):
    pass


def tie_value(master):
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return 0
    return None


def single_net(bits, where):
    if len(bits) != 1 or bits[0] in ("0", "1", "x"):
        raise RewireError(f"{where} is {bits or 'open'}, not one net")
    return bits[0]


def index_instances(module):
    cells = {}
    for master, name, pins in module.instances:
        if name in cells:
            raise RewireError(f"instance {name} appears twice")
        cells[name] = (master, pins)
    return cells


def version_cells(cells):
    """Gate, tie and spare of each bit, with the bit's present value."""
    found = []
    for index in range(4):
        bit = FIRST_BIT + index
        gate = GATE.format(index)
        if gate not in cells:
            raise RewireError(f"bit {bit}: no gate {gate}")
        if not cells[gate][0].startswith("AND2"):
            raise RewireError(f"bit {bit}: {gate} is {cells[gate][0]}, not an AND2")
        ties = [name.format(index) for name in TIES if name.format(index) in cells]
        if len(ties) != 1:
            raise RewireError(f"bit {bit}: {len(ties)} ties named {' or '.join(n.format(index) for n in TIES)}")
        tie = ties[0]
        spare = SPARE.format(bit)
        if spare not in cells:
            raise RewireError(f"bit {bit}: no spare tie {spare}")

        tie_level = tie_value(cells[tie][0])
        if tie_level is None or tie_level != (".g_high." in tie):
            raise RewireError(f"bit {bit}: {tie} is {cells[tie][0]}")
        spare_level = tie_value(cells[spare][0])
        if spare_level is None:
            raise RewireError(f"bit {bit}: {spare} is {cells[spare][0]}, not a tie")

        tie_net = single_net(cells[tie][1].get(TIE_PINS[tie_level], []), f"{tie}/{TIE_PINS[tie_level]}")
        spare_bits = cells[spare][1].get(TIE_PINS[spare_level], [])
        spare_net = single_net(spare_bits, f"{spare}/{TIE_PINS[spare_level]}") if spare_bits else None
        input_net = single_net(cells[gate][1].get("B", []), f"{gate}/B")
        found.append({"bit": bit, "gate": gate, "input": input_net,
                      "tie": (tie, tie_level, tie_net), "spare": (spare, spare_level, spare_net)})

    # a bit's input may also sit on another bit's tie, as after two bits traded ties
    drivers = {}
    for entry in found:
        for name, level, net in (entry["tie"], entry["spare"]):
            if net is not None:
                drivers[net] = (name, level, net)
    for entry in found:
        if entry["input"] not in drivers:
            raise RewireError(f"bit {entry['bit']}: {entry['gate']}/B is on {entry['input']}, which no version tie drives")
        entry["driver"] = drivers[entry["input"]]
        entry["value"] = entry["driver"][1]
    return found


def read_version(cells):
    return sum(entry["value"] << index for index, entry in enumerate(version_cells(cells)))


def statement(text, name):
    """Span of one instance statement, found by its instance name."""
    pattern = re.compile(rf"(?m)^[ \t]*[A-Za-z_][\w$]*\s+\\?{re.escape(name)}(?=[\s(])[^;]*;")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise RewireError(f"{len(matches)} statements instantiate {name}")
    return matches[0].start(), matches[0].end()


def connect(text, name, pin, net, old=None):
    """The statement of instance name with pin on net; old is the net it must leave."""
    start, end = statement(text, name)
    body = text[start:end]
    pins = list(re.finditer(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", body))
    if len(pins) > 1:
        raise RewireError(f"{name}/{pin} is connected twice")
    if pins:
        present = netlist.name_of(pins[0].group(1)) if pins[0].group(1) else None
        if present != old:
            raise RewireError(f"{name}/{pin} is on {present}, not {old}")
        body = body[:pins[0].start(1)] + net + body[pins[0].end(1):]
    else:
        if old is not None:
            raise RewireError(f"{name} has no pin {pin}")
        opening = body.index("(")
        rest = body[opening + 1:body.rindex(")")].strip()
        body = body[:opening + 1] + f".{pin}({net})" + (", " if rest else "") + body[opening + 1:]
    return text[:start] + body + text[end:]


def rewire(text, top, cells, version):
    bits = version_cells(cells)
    moves = []
    new_nets = []
    for index, entry in enumerate(bits):
        wanted = version >> index & 1
        if entry["value"] == wanted:
            continue
        source = entry["driver"]
        target = entry["tie"] if entry["tie"][1] == wanted else entry["spare"]
        name, level, net = target
        if level != wanted:
            raise RewireError(f"bit {entry['bit']}: {name} is {cells[name][0]}, the same polarity as "
                              f"{entry['tie'][0]}, so the bit cannot be moved to {wanted}")
        if net is None:
            net = f"{name}_{TIE_PINS[level].lower()}"
            if re.search(rf"(?<![\w$]){re.escape(net)}(?![\w$])", text):
                raise RewireError(f"the new net {net} is a name in the netlist already")
            text = connect(text, name, TIE_PINS[level], net)
            new_nets.append(net)
        text = connect(text, entry["gate"], "B", net, entry["input"])
        moves.append((entry, source, (name, level, net)))

    if new_nets:
        header = re.search(rf"(?m)^[ \t]*module\s+\\?{re.escape(top)}(?=[\s(;])[^;]*;", text)
        if header is None:
            raise RewireError(f"no module header of {top}")
        indent = re.search(r"(?m)^([ \t]*)wire\b", text[header.end():])
        indent = indent.group(1) if indent else " "
        declarations = "".join(f"\n{indent}wire {net};" for net in new_nets)
        text = text[:header.end()] + declarations + text[header.end():]
    return text, moves


def compare(before, after, moves):
    """Fails unless the two netlists hold the same cells and differ in the moved pins alone."""
    if sorted(before) != sorted(after):
        raise RewireError(f"the modules differ: {sorted(before)} against {sorted(after)}")
    expected = {}
    for entry, source, target in moves:
        expected[(entry["gate"], "B")] = target[2]
        if target[0] != source[0]:
            expected[(target[0], TIE_PINS[target[1]])] = target[2]
    for name in before:
        old, new = before[name], after[name]
        cells_before = Counter((master, instance) for master, instance, _ in old.instances)
        cells_after = Counter((master, instance) for master, instance, _ in new.instances)
        if cells_before != cells_after:
            added = sorted(f"{i} ({m})" for m, i in cells_after - cells_before)
            removed = sorted(f"{i} ({m})" for m, i in cells_before - cells_after)
            raise RewireError(f"module {name}: instances differ, added {added[:5]}, removed {removed[:5]}")
        if (old.ports, old.directions, old.ranges, old.assigns) != (new.ports, new.directions, new.ranges, new.assigns):
            raise RewireError(f"module {name}: ports, buses or assignments differ")
        pins_after = {instance: pins for _, instance, pins in new.instances}
        for _, instance, pins in old.instances:
            changed = dict(pins)
            for (cell, pin), net in expected.items():
                if cell == instance:
                    changed[pin] = [net]
            if pins_after[instance] != changed:
                raise RewireError(f"module {name}: {instance} is connected otherwise than the change requires")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--version", required=True, type=lambda value: int(value, 0), help="the new version, 0 to 15")
    parser.add_argument("--out", required=True, help="the rewired copy")
    parser.add_argument("--top", default="pme_cluster")
    arguments = parser.parse_args()
    if not 0 <= arguments.version <= 15:
        sys.exit(f"version_metal: version {arguments.version} does not fit the 4-bit field")
    if os.path.abspath(arguments.out) == os.path.abspath(arguments.netlist):
        sys.exit("version_metal: the copy must not overwrite the netlist")

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        before = netlist.parse(text)
        if arguments.top not in before:
            raise RewireError(f"no module {arguments.top} in {arguments.netlist}")
        cells = index_instances(before[arguments.top])
        present = read_version(cells)
        changed, moves = rewire(text, arguments.top, cells, arguments.version)
        with open(arguments.out, "w") as out:
            out.write(changed)

        # the copy read back as written
        with open(arguments.out) as source:
            after = netlist.parse(source.read())
        compare(before, after, moves)
        result = read_version(index_instances(after[arguments.top]))
        if result != arguments.version:
            raise RewireError(f"the copy reads version {result}, not {arguments.version}")
    except (OSError, ValueError, netlist.NetlistError, RewireError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"version_metal: FAIL {error}")

    for entry, source, target in moves:
        print(f"version_metal: bit {entry['bit']} {entry['gate']}/B moved from {entry['input']} "
              f"({source[0]}/{TIE_PINS[source[1]]}, {source[1]}) to {target[2]} "
              f"({target[0]}/{TIE_PINS[target[1]]}, {target[1]})")
    print(f"version_metal: version {present} to {result}, {len(moves)} pins moved, "
          f"{len(cells)} instances of {arguments.top} unchanged in name and master, written to {arguments.out}")


if __name__ == "__main__":
    main()
