#!/usr/bin/env python3
"""Placed spread of the sorter's elements in a DEF, against the macro rows."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ELEMENT = re.compile(r"^u_sequencer\.u_sorter\.g_element\\?\[(\d+)\\?\]\.u_element\.")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
DEFAULT_LEF_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"


class SpreadError(Exception):
    pass


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise SpreadError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SpreadError(f"{path}: no COMPONENTS section")
    line_of_section = text.count("\n", 0, section.start(2)) + 1

    # Statements end at ';' and may span lines
    components = []
    offset = 0
    body = section.group(2)
    for raw in body.split(";")[:-1]:
        line = line_of_section + body.count("\n", 0, offset + len(raw) - len(raw.lstrip()))
        offset += len(raw) + 1
        statement = " ".join(raw.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise SpreadError(f"{path}:{line}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = LOCATION.search(rest)
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        elif "UNPLACED" in rest:
            location = None
        else:
            raise SpreadError(f"{path}:{line}: cannot read the placement of {name}")
        components.append((name, master, location))
    if len(components) != int(section.group(1)):
        raise SpreadError(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")
    return components


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def macro_rows(components, sizes):
    boxes = []
    for name, master, location in components:
        if not SRAM_MASTER.match(master):
            continue
        if master not in sizes:
            raise SpreadError(f"no LEF size for SRAM master {master} of {name}")
        if location is None:
            raise SpreadError(f"SRAM {name} is not placed")
        x, y, orientation = location
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", type=Path, help="SRAM LEFs (default: every LEF of the kit's SRAMs)")
    parser.add_argument("--toward", default="u_sequencer.u_engine.",
                        help="name prefix of a group whose centroid each element is measured to")
    args = parser.parse_args()

    try:
        lefs = args.lef or sorted(DEFAULT_LEF_DIR.glob("*.lef"))
        if not lefs:
            raise SpreadError(f"no SRAM LEF given and none in {DEFAULT_LEF_DIR}")
        sizes = read_macro_sizes(lefs)
        components = read_components(args.def_file)

        elements = {}
        toward = []
        for name, master, location in components:
            match = ELEMENT.match(name)
            if match:
                if location is None:
                    raise SpreadError(f"{args.def_file}: sorter cell {name} is not placed")
                elements.setdefault(int(match.group(1)), []).append(location[:2])
            elif name.startswith(args.toward) and location is not None:
                toward.append(location[:2])
        if not elements:
            raise SpreadError(f"{args.def_file}: no sorter element cell (u_sequencer.u_sorter.g_element[k])")
        missing = sorted(set(range(max(elements) + 1)) - set(elements))
        if missing:
            raise SpreadError(f"{args.def_file}: elements {missing} have no cell")
        boxes = macro_rows(components, sizes)
        if not boxes:
            raise SpreadError(f"{args.def_file}: no SRAM component, so the macro rows are unknown")
    except (OSError, ValueError, SpreadError) as error:
        print(f"FAIL sorter spread: {error}")
        return 1

    # Macro rows
    east_end = max(box[3] for box in boxes)
    middle = sum((box[2] + box[4]) / 2 for box in boxes) / len(boxes)
    south_top = max((box[4] for box in boxes if box[4] <= middle), default=None)
    north_bottom = min((box[2] for box in boxes if box[2] >= middle), default=None)
    target = centroid(toward) if toward else None

    print(f"{args.def_file}")
    print(f"macro rows end at x = {east_end:.1f} um; band between rows y = "
          f"{south_top if south_top is not None else float('nan'):.1f} to "
          f"{north_bottom if north_bottom is not None else float('nan'):.1f} um")
    if target:
        print(f"{args.toward}* centroid ({target[0]:.1f}, {target[1]:.1f}) um, {len(toward)} cells")
    print()

    header = (f"{'element':>7} {'cells':>5} {'x0':>7} {'y0':>6} {'x1':>7} {'y1':>6} {'cx':>7} {'cy':>6} "
              f"{'spread':>6} {'step':>6} {'east':>5}" + (f" {'to group':>8}" if target else ""))
    print(header)
    print("-" * len(header))

    path_length = 0.0
    spreads = []
    previous = None
    all_cells = 0
    east_cells = 0
    for index in sorted(elements):
        points = elements[index]
        cx, cy = centroid(points)
        spread = sum(math.hypot(x - cx, y - cy) for x, y in points) / len(points)
        spreads.append(spread)
        step = abs(cx - previous[0]) + abs(cy - previous[1]) if previous else 0.0
        path_length += step
        previous = (cx, cy)
        east = sum(1 for x, _ in points if x >= east_end)
        all_cells += len(points)
        east_cells += east
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        line = (f"{index:>7} {len(points):>5} {min(xs):>7.1f} {min(ys):>6.1f} {max(xs):>7.1f} {max(ys):>6.1f} "
                f"{cx:>7.1f} {cy:>6.1f} {spread:>6.1f} {step:>6.1f} {east:>5}")
        if target:
            line += f" {abs(cx - target[0]) + abs(cy - target[1]):>8.1f}"
        print(line)

    # Steps are Manhattan, like the wires that join neighbours; spread is the mean Euclidean distance to the
    # element's own centroid.
    mean_spread = sum(spreads) / len(spreads)
    print()
    print(f"sorter spread: {len(elements)} elements, {all_cells} cells, mean spread {mean_spread:.1f} um, "
          f"worst {max(spreads):.1f} um, chain path {path_length:.1f} um, "
          f"{east_cells} cells ({100.0 * east_cells / all_cells:.1f}%) east of the macro rows at x = {east_end:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
