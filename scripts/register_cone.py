#!/usr/bin/env python3
"""Print the fan-in cone of a flip-flop's D input in a flat gate-level netlist.

Usage: register_cone.py NETLIST DEPTH INSTANCE [INSTANCE ...]

The cone is followed through combinational cells up to DEPTH levels and stops at
flip-flops, whose names are printed, so that an instance which synthesis left without a
register name can be matched to the RTL register whose next value it holds. Nets that no
cell drives are printed as ports. An instance that is not in the netlist is an error.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H"}


def read(path):
    text = open(path).read()
    cells, drivers = {}, {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for cell_type, name, body in pattern.findall(text):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


def is_register(cell_type):
    return "DFF" in cell_type or cell_type.startswith("SDF")


def show(cells, drivers, net, depth, limit, seen):
    driver = drivers.get(net)
    if driver is None:
        print("  " * depth + net + " <- port")
        return
    cell_type, pins = cells[driver]
    register = is_register(cell_type)
    print("  " * depth + "%s <- %s %s%s" % (net, driver, cell_type, " [register]" if register else ""))
    if register or depth >= limit or driver in seen:
        return
    seen.add(driver)
    for pin, source in pins.items():
        if pin not in OUTPUT_PINS and pin != "CLK":
            show(cells, drivers, source, depth + 1, limit, seen)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    cells, drivers = read(sys.argv[1])
    limit = int(sys.argv[2])
    for name in sys.argv[3:]:
        if name not in cells:
            sys.exit("register_cone: no instance %s in %s" % (name, sys.argv[1]))
        cell_type, pins = cells[name]
        if "D" not in pins:
            sys.exit("register_cone: %s (%s) has no D input" % (name, cell_type))
        print("== %s %s" % (name, cell_type))
        show(cells, drivers, pins["D"], 0, limit, set())


if __name__ == "__main__":
    main()
