#!/usr/bin/env python3
# Registers and ports behind a net

import argparse
import json
import sys

REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
             "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


def net_bits(module, name):
    net = module["netnames"].get(name)
    if net is None:
        sys.exit(f"net_readers: FAIL: no net {name}")
    return [bit for bit in net["bits"] if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("net", help="net whose readers are listed")
    parser.add_argument("--clock", help="the only clock allowed at a reading register")
    parser.add_argument("--port", action="append", default=[], help="an output port allowed to read the net")
    args = parser.parse_args()

    with open(args.netlist) as file:
        modules = json.load(file)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("net_readers: FAIL: the netlist has no single top")
    top = tops[0]

    # Index the cells by the bits they read
    readers = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port))

    # Follow the net through logic up to registers, boxes and ports
    # The register that drives the net is left out, since its own hold path reads it.
    start = net_bits(top, args.net)
    drivers = {name for name, cell in top["cells"].items()
               if cell["type"] in REGISTERS and set(start) & set(cell["connections"].get("Q", []))}
    seen = set(start)
    queue = list(start)
    registers = {}
    boxes = {}
    while queue:
        bit = queue.pop()
        for name, port in readers.get(bit, []):
            cell = top["cells"][name]
            if name in drivers:
                continue
            if cell["type"] in REGISTERS:
                registers.setdefault(name, set()).add(port)
                continue
            if not cell["type"].startswith("$"):
                boxes.setdefault(name, set()).add(port)
                continue
            directions = cell.get("port_directions", {})
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        queue.append(out_bit)

    ports = sorted(name for name, port in top["ports"].items()
                   if port["direction"] == "output" and seen.intersection(port["bits"]))

    # Judge the readers
    clock_bits = set(net_bits(top, args.clock)) if args.clock else set()
    failures = 0
    for name in sorted(registers):
        cell = top["cells"][name]
        clock = cell["connections"].get("CLK", cell["connections"].get("EN", []))
        allowed = bool(clock_bits) and set(clock) <= clock_bits
        failures += not allowed
        print(f"net_readers: {args.net}: register {name} ({cell['type']}, pins "
              f"{', '.join(sorted(registers[name]))}) {'on ' + args.clock if allowed else 'on another clock'}")
    for name in sorted(boxes):
        failures += 1
        print(f"net_readers: {args.net}: cell {name} ({top['cells'][name]['type']}) reads it")
    for name in ports:
        allowed = name in args.port
        failures += not allowed
        print(f"net_readers: {args.net}: output port {name}{'' if allowed else ' not allowed'}")

    if not registers and not ports:
        print(f"net_readers: {args.net}: FAIL: nothing reads it")
        return 1
    print(f"net_readers: {args.net}: {'PASS' if failures == 0 else 'FAIL'}, {len(registers)} registers, "
          f"{len(boxes)} cells, {len(ports)} ports")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
