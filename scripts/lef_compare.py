#!/usr/bin/env python3
"""Compares two abstracts of one macro by content: the macro's header lines, each pin's
direction, use and shapes by layer, and the obstructions by layer, whatever their order
in the file. Prints each difference and exits 1 if there is any."""
import argparse
import re
import sys


def read(path):
    """Header lines, pins as {name: (attributes, {layer: shapes})}, obstructions {layer: shapes}."""
    header = []
    pins = {}
    obstructions = {}
    shapes = None
    layer = None
    pin = None
    in_macro = False
    for raw in open(path):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(" ;").split()
        if words[0] == "MACRO":
            in_macro = True
            header.append(line)
        elif not in_macro:
            header.append(line)
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ([], {})
            shapes = pins[pin][1]
        elif words[0] == "OBS":
            pin = None
            shapes = obstructions
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
            shapes.setdefault(layer, set())
        elif words[0] in ("RECT", "POLYGON") and shapes is not None:
            shapes[layer].add(" ".join(words))
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin = None
            shapes = None
        elif words[0] in ("PORT",) or (words[0] == "END" and len(words) == 1):
            continue
        elif pin is not None:
            pins[pin][0].append(line)
        else:
            header.append(line)
    if not in_macro:
        raise ValueError(f"{path}: no MACRO")
    return header, pins, obstructions


def compare_shapes(where, first, second, out):
    for layer in sorted(set(first) | set(second)):
        only_first = first.get(layer, set()) - second.get(layer, set())
        only_second = second.get(layer, set()) - first.get(layer, set())
        if only_first or only_second:
            out.append(f"{where} {layer}: {len(only_first)} shapes only in the first, {len(only_second)} only in the second")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        header_a, pins_a, obs_a = read(args.first)
        header_b, pins_b, obs_b = read(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL lef_compare: {error}")
        sys.exit(2)

    differences = []
    if sorted(header_a) != sorted(header_b):
        differences.append(f"header lines differ: {sorted(set(header_a) ^ set(header_b))[:4]}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b or name not in pins_a:
            differences.append(f"pin {name} only in the {'first' if name in pins_a else 'second'}")
            continue
        if sorted(pins_a[name][0]) != sorted(pins_b[name][0]):
            differences.append(f"pin {name}: attributes differ")
        compare_shapes(f"pin {name}", pins_a[name][1], pins_b[name][1], differences)
    compare_shapes("obstructions", obs_a, obs_b, differences)

    count = sum(len(shapes) for _, layers in pins_a.values() for shapes in layers.values())
    for line in differences:
        print(f"DIFFERENCE {line}")
    if differences:
        print(f"lef_compare: {len(differences)} differences")
        sys.exit(1)
    print(f"lef_compare: equal in content, {len(pins_a)} pins with {count} shapes and "
          f"{sum(len(shapes) for shapes in obs_a.values())} obstruction shapes")


if __name__ == "__main__":
    main()
