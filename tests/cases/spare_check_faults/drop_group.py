#!/usr/bin/env python3
"""Copy a DEF with one spare group taken out: its cells, its tie net and its pins on other nets."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--group", required=True, help="group name, such as spare_g007")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.layout) as source:
        text = source.read()
    prefix = re.escape(arguments.group + "_")

    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if components is None or nets is None:
        print(f"no COMPONENTS or NETS section in {arguments.layout}")
        return 1

    cell = re.compile(rf"^\s*- {prefix}\w+ \S+ [^;]*;\n", re.M)
    removed = len(cell.findall(components.group(2)))
    if removed == 0:
        print(f"no cells of {arguments.group} in {arguments.layout}")
        return 1
    kept_components = cell.sub("", components.group(2))

    # the group's own tie net goes, and its cells' pins leave every other net
    tie = re.compile(rf"^\s*- {prefix}tie_lo [^;]*;\n", re.M)
    if len(tie.findall(nets.group(2))) != 1:
        print(f"no net {arguments.group}_tie_lo in {arguments.layout}")
        return 1
    kept_nets = tie.sub("", nets.group(2))
    kept_nets, pins = re.subn(rf" \( {prefix}\w+ \S+ \)", "", kept_nets)

    text = "".join((
        text[:components.start()],
        f"COMPONENTS {int(components.group(1)) - removed} ;\n", kept_components, "END COMPONENTS\n",
        text[components.end():nets.start()],
        f"NETS {int(nets.group(1)) - 1} ;\n", kept_nets, "END NETS\n",
        text[nets.end():],
    ))
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"{arguments.group}: {removed} cells, its tie net and {pins} pins on other nets taken out of {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
