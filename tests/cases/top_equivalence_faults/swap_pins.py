#!/usr/bin/env python3
"""Copy a structural netlist with two input pins swapped on the gate that drives one register's D."""
import argparse
import re
import sys

INSTANCE = re.compile(r"(?m)^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register name as in the RTL, for example u_unit.data_q[0]")
    parser.add_argument("--pins", nargs=2, required=True, metavar="PIN")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances = list(INSTANCE.finditer(text))

    # the register, named after the RTL with the synthesis suffix after a dollar sign; a
    # tie cell of its set or reset pin can carry the same name with a number appended
    flops = [match for match in instances
             if (match.group(2).lstrip("\\") == arguments.register
                 or match.group(2).lstrip("\\").startswith(arguments.register + "$"))
             and "D" in dict(CONNECTION.findall(match.group(3)))]
    if len(flops) != 1:
        print(f"{len(flops)} registers named {arguments.register} in {arguments.netlist}")
        return 1
    flop_pins = dict(CONNECTION.findall(flops[0].group(3)))
    data = flop_pins.get("D")
    if not data:
        print(f"{flops[0].group(2)} has no D connection")
        return 1

    # the gate that drives it
    drivers = [match for match in instances
               if any(pin in OUTPUT_PINS and net == data for pin, net in CONNECTION.findall(match.group(3)))]
    if len(drivers) != 1:
        print(f"{len(drivers)} drivers of {data}")
        return 1
    driver = drivers[0]
    pins = dict(CONNECTION.findall(driver.group(3)))
    first, second = arguments.pins
    if first not in pins or second not in pins:
        print(f"{driver.group(2)} ({driver.group(1)}) has no pin {first if first not in pins else second}")
        return 1
    if pins[first] == pins[second]:
        print(f"{first} and {second} of {driver.group(2)} are on the same net {pins[first]}")
        return 1

    swapped = {first: pins[second], second: pins[first]}
    body = CONNECTION.sub(lambda match: f".{match.group(1)}({swapped.get(match.group(1), match.group(2))})", driver.group(3))
    start, end = driver.span(3)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"{first} ({pins[first]}) and {second} ({pins[second]}) swapped on {driver.group(2)} ({driver.group(1)}), "
          f"which drives D of {flops[0].group(2)}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
