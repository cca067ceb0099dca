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
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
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


def read_places(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return text, places


def spares_near(places, def_path, instance, radius_um):
    if instance not in places:
        sys.exit(f"spare_cone: {instance} is not placed in {def_path}")
    _, x0, y0 = places[instance]
    near = collections.Counter()
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and abs(x - x0) + abs(y - y0) <= radius_um:
            near[master] += 1
    return near


def net_members(text):
    """Instances on each net of the DEF's NETS section, pins of the block left out."""
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    members = {}
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            body = match.group(2).split("+ ROUTED")[0]
            members[match.group(1).replace("\\", "")] = {
                inst.replace("\\", "") for inst, _ in re.findall(r"\( (\S+) (\S+) \)", body) if inst != "PIN"}
    return members


def eco_spares(eco_path, text, places, radius_um):
    """Each spare cell that the change file uses, with its distance to every cell that it joins."""
    uses, moves = {}, []
    for number, line in enumerate(open(eco_path), 1):
        words = line.split("#")[0].split()
        if words[:1] == ["use"] and len(words) == 3:
            uses[words[1]] = words[2]
        elif words[:1] == ["pin"] and len(words) == 6:
            moves.append(words[1:])
        elif words and words[0] not in ("use", "pin", "net", "layers"):
            print(f"FAIL  {eco_path}:{number}: cannot read '{line.strip()}'")
            return False
    members = net_members(text)
    for inst, _, _, old, new in moves:
        if old != "-" and old in members:
            members[old].discard(inst)
    for inst, _, _, _, new in moves:
        members.setdefault(new, set()).add(inst)
    ok = True
    for spare, master in uses.items():
        placed = places.get(spare)
        if not spare.startswith("spare_") or placed is None or placed[0] != master:
            print(f"FAIL  {spare} is not a placed spare cell of {master}")
            ok = False
            continue
        _, x0, y0 = placed
        nets = [new for inst, _, _, _, new in moves if inst == spare]
        joined = sorted({inst for net in nets for inst in members.get(net, ()) if inst != spare and inst in places})
        far = []
        for inst in joined:
            _, x, y = places[inst]
            distance = abs(x - x0) + abs(y - y0)
            print(f"      {spare} ({master}, group {spare.split('_')[1]}) to {inst} ({places[inst][0]}): {distance:.1f} um")
            if distance > radius_um:
                far.append(inst)
        if not joined:
            print(f"FAIL  {spare} joins no placed cell")
            ok = False
        elif far:
            print(f"FAIL  {spare} lies beyond {radius_um:g} um of {', '.join(far)}")
            ok = False
    if ok:
        print(f"PASS  the change file's {len(uses)} spare cells are placed spares, each within {radius_um:g} um of the cells that it joins")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN at the end of the cone")
    parser.add_argument("--spares", nargs="+", required=True, help="the spare cell types")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout of the released RTL")
    parser.add_argument("--near", required=True, help="an instance of the layout beside the cone")
    parser.add_argument("--radius", type=float, default=200.0, help="reach in um, as x plus y distance")
    parser.add_argument("--added", action="store_true",
                        help="the change needs only the cells that the changed cone holds beyond the released one")
    parser.add_argument("--eco", help="a change file whose spare cells are checked against the layout")
    args = parser.parse_args()

    instance, pin = args.pin.rsplit("/", 1)
    before = cone(*read_netlist(args.before), instance, pin)
    after = cone(*read_netlist(args.after), instance, pin)
    text, places = read_places(args.def_path)
    near = spares_near(places, args.def_path, args.near, args.radius)
    needed = after - before if args.added else after
    rows = [("before", before), ("after", after)]
    if args.added:
        rows.append(("added", needed))
    for label, counts in rows + [(f"spares within {args.radius:g} um", near)]:
        listed = ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"
        print(f"{label}: {sum(counts.values())} cells, {listed}")

    failed = False
    foreign = sorted(master for master in needed if master not in args.spares)
    if foreign:
        print(f"FAIL  the cone holds cells that no spare group has: {', '.join(foreign)}")
        failed = True
    short = needed - near
    if short:
        print(f"FAIL  the cone needs more spare cells than lie within reach: {dict(short)}")
        failed = True
    if not failed:
        print(f"PASS  the cone of {args.pin} {'adds' if args.added else 'maps onto'} {sum(needed.values())} spare cells,"
              " all within reach")
    if args.eco and not eco_spares(args.eco, text, places, args.radius):
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
