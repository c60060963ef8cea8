#!/usr/bin/env python3
"""Writes the base DEF with the wiring and connections of the changed nets taken from the
scratch routing session's DEF, so that every other line stays as the base's."""
import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(lines, name):
    """Index of the section's header and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """(name, lines) of each entry between a section's header and its END line."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = [match.group(1), [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise SpliceError(f"line outside an entry: {line.rstrip()}")
        if current is not None and line.rstrip().endswith(";"):
            found.append((current[0], current[1]))
            current = None
    if current is not None:
        raise SpliceError(f"entry {current[0]} has no end")
    return found


def connections(text):
    """The pins of a net entry, ahead of its wiring."""
    joined = " ".join(line.strip() for line in text)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", joined)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head)), re.findall(r"\+ USE (\S+)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        raise SpliceError(f"{args.nets} names no net")

    # via definitions: the scratch session may add some, never alter one
    base_vias = entries(base, *sections(base, "VIAS"))
    routed_vias = dict(entries(routed, *sections(routed, "VIAS")))
    for name, text in base_vias:
        if routed_vias.get(name) != text:
            raise SpliceError(f"via {name} differs in {args.routed}")
    added_vias = [(name, text) for name, text in entries(routed, *sections(routed, "VIAS"))
                  if name not in dict(base_vias)]

    base_start, base_end = sections(base, "NETS")
    base_nets = entries(base, base_start, base_end)
    routed_nets = dict(entries(routed, *sections(routed, "NETS")))
    base_names = {name for name, _ in base_nets}
    # DEF escapes brackets in names
    wanted = {}
    for name in changed:
        candidates = [key for key in routed_nets if key.replace("\\", "") == name.replace("\\", "")]
        if len(candidates) != 1:
            raise SpliceError(f"changed net {name} is in {args.routed} {len(candidates)} times")
        wanted[candidates[0]] = routed_nets[candidates[0]]

    # every other net keeps the base's pins; its wiring was held in the scratch session
    base_by_name = dict(base_nets)
    for name, text in routed_nets.items():
        if name in wanted:
            continue
        if name not in base_names:
            raise SpliceError(f"net {name} of {args.routed} is neither changed nor in the base")
        if connections(text) != connections(base_by_name[name]):
            raise SpliceError(f"net {name} is not changed but its pins differ from the base")
    missing = base_names - set(routed_nets)
    if missing:
        raise SpliceError(f"{len(missing)} nets of the base are not in {args.routed}, {sorted(missing)[:3]}")

    nets = []
    for name, text in base_nets:
        nets.append(wanted.pop(name) if name in wanted else text)
    added = len(wanted)
    nets.extend(wanted.values())
    if len(nets) != len(routed_nets):
        raise SpliceError(f"{len(nets)} nets written, {len(routed_nets)} in {args.routed}")

    out = base[:base_start] + [f"NETS {len(nets)} ;\n"] + [line for text in nets for line in text] + base[base_end:]
    if added_vias:
        via_start, via_end = sections(out, "VIAS")
        out = out[:via_start] + [f"VIAS {len(base_vias) + len(added_vias)} ;\n"] + out[via_start + 1:via_end] \
            + [line for _, text in added_vias for line in text] + out[via_end:]
    open(args.out, "w").writelines(out)
    print(f"def_splice: {len(changed)} nets from {args.routed}, {added} of them new, {len(added_vias)} vias added, "
          f"{len(nets)} nets in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        sys.exit(f"FAIL def_splice: {error}")
