#!/usr/bin/env python3
"""Fan-in cone of one pin in netlists mapped onto the spare cell types, for a metal-only change."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATE_CELLS = re.compile(r"sg13g2_(s?df|dl|lgcp|slgcp)")


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    cells = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()})
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


def cone(cells, drivers, instance, pin):
    if instance not in cells or pin not in cells[instance][1]:
        sys.exit(f"spare_cone: no pin {instance}/{pin}")
    seen = set()
    stack = [cells[instance][1][pin]]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or driver in seen or STATE_CELLS.match(cells[driver][0]):
            continue
        seen.add(driver)
        master, pins = cells[driver]
        stack.extend(net for name, net in pins.items() if name not in OUTPUT_PINS)
    return collections.Counter(cells[name][0] for name in seen)


def spares_near(def_path, instance, radius_um):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if instance not in places:
        sys.exit(f"spare_cone: {instance} is not placed in {def_path}")
    _, x0, y0 = places[instance]
    near = collections.Counter()
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and abs(x - x0) + abs(y - y0) <= radius_um:
            near[master] += 1
    return near


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN at the end of the cone")
    parser.add_argument("--spares", nargs="+", required=True, help="the spare cell types")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout of the released RTL")
    parser.add_argument("--near", required=True, help="an instance of the layout beside the cone")
    parser.add_argument("--radius", type=float, default=200.0, help="reach in um, as x plus y distance")
    args = parser.parse_args()

    instance, pin = args.pin.rsplit("/", 1)
    before = cone(*read_netlist(args.before), instance, pin)
    after = cone(*read_netlist(args.after), instance, pin)
    near = spares_near(args.def_path, args.near, args.radius)
    for label, counts in (("before", before), ("after", after), (f"spares within {args.radius:g} um", near)):
        listed = ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"
        print(f"{label}: {sum(counts.values())} cells, {listed}")

    failed = False
    foreign = sorted(master for master in after if master not in args.spares)
    if foreign:
        print(f"FAIL  the cone holds cells that no spare group has: {', '.join(foreign)}")
        failed = True
    short = after - near
    if short:
        print(f"FAIL  the cone needs more spare cells than lie within reach: {dict(short)}")
        failed = True
    if not failed:
        print(f"PASS  the cone of {args.pin} maps onto {sum(after.values())} spare cells, all within reach")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
