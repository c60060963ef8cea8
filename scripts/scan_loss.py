#!/usr/bin/env python3
"""Gates that scan test cannot observe because their only way out is through a flop on no
chain: the input cone of each such flop, less every gate that also reaches a scan flop,
a port or a macro pin by another path."""
import argparse
import sys

import netlist

OBSERVED_PINS = {"D", "SI", "SE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", nargs="+", required=True, help="flops on no chain")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the macros and the lane")
    parser.add_argument("--top", default="pme_cluster")
    args = parser.parse_args()

    directions = netlist.cell_directions(args.models, args.macros)
    top = netlist.read(args.netlist)[args.top]
    masters = {}
    drivers = {}
    loads = {}
    for master, name, pins in top.instances:
        if master not in directions:
            raise SystemExit(f"FAIL scan-loss: no model of {master} ({name})")
        masters[name] = (master, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if directions[master].get(pin) == "output":
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, []).append((name, pin))

    def is_register(name):
        return masters[name][0].startswith(("DFF", "SDF", "ASYNC", "ICG")) or not masters[name][0].endswith(("_R", "_L", "_SL"))

    def outputs(name):
        master, pins = masters[name]
        return [bit for pin, bits in pins.items() if directions[master].get(pin) == "output" for bit in bits]

    for flop in args.flops:
        if flop not in masters:
            raise SystemExit(f"FAIL scan-loss: no flop {flop}")
        if "SI" in masters[flop][1]:
            raise SystemExit(f"FAIL scan-loss: {flop} is a scan flop")

    # the cones: gates behind each flop's inputs, up to registers, macros and ports
    cone = set()
    for flop in args.flops:
        stack = [bit for pin, bits in masters[flop][1].items() if pin != "CLK" for bit in bits]
        while stack:
            name = drivers.get(stack.pop())
            if name is None or name in cone or is_register(name):
                continue
            cone.add(name)
            stack.extend(bit for pin, bits in masters[name][1].items()
                         if directions[masters[name][0]].get(pin) != "output" for bit in bits)

    # a gate is observed if any path from it ends at a scan flop, a port or a macro pin
    ports = set(top.port_bits("output"))
    observed = {}

    def seen(name, trail):
        if name in observed:
            return observed[name]
        if name in trail:
            return False
        trail.add(name)
        result = False
        for bit in outputs(name):
            if bit in ports:
                result = True
            for load, pin in loads.get(bit, []):
                if load in args.flops:
                    continue
                if is_register(load):
                    result = result or pin in OBSERVED_PINS or not masters[load][0].startswith(("DFF", "SDF"))
                elif seen(load, trail):
                    result = True
                if result:
                    break
            if result:
                break
        trail.discard(name)
        observed[name] = result
        return result

    lost = sorted(name for name in cone if not seen(name, set()))
    pins = sum(len(masters[name][1]) for name in lost)
    for name in lost:
        print(f"unobserved {name} {masters[name][0]}")
    print(f"scan-loss: {len(cone)} gates in the input cone of {', '.join(args.flops)}, {len(lost)} of them "
          f"observed by no scan flop, port or macro pin ({pins} pins)")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError) as error:
        sys.exit(f"FAIL scan-loss: {error}")
