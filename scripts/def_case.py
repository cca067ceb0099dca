#!/usr/bin/env python3
"""Writes a bad input for a floorplan or read-back check: a copy of a DEF or LEF with one thing changed."""

import argparse
import re
import sys
from pathlib import Path


def scale_die(text, factor):
    """DEF: the die's east edge moved out by the factor."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    width = round((x0 + (x1 - x0) * factor) / units * 1000) * units / 1000
    return text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {int(width)} {y1} )" + text[match.end():]


def move_def_pin(text, name, dx, dy):
    """DEF: one pin's placement shifted by dx, dy um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no placed pin {name}")
    x, y = int(match.group(2)) + round(dx * units), int(match.group(3)) + round(dy * units)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def orient(text, name, orientation):
    """DEF: one component turned to the orientation."""
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\S+)")
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no placed component {name}")
    return text[:match.start()] + match.group(1) + orientation + text[match.end():]


def move_lef_pin(text, name, dx, dy):
    """LEF: every rectangle of one pin shifted by dx, dy um."""
    pattern = re.compile(r"(^\s*PIN " + re.escape(name) + r"\s*$.*?^\s*END " + re.escape(name) + r"\s*$)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no LEF pin {name}")

    def shift(rect):
        values = [float(value) for value in rect.group(1).split()]
        moved = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
        return "RECT " + " ".join(f"{value:.3f}" for value in moved) + " ;"

    body = re.sub(r"RECT\s+((?:-?[\d.]+\s+){4});", shift, match.group(1))
    if body == match.group(1):
        raise ValueError(f"LEF pin {name} has no rectangle")
    return text[:match.start()] + body + text[match.end():]


def add_obstruction(text, layer):
    """LEF: one obstruction rectangle on the layer, in the corner of the first macro's OBS section."""
    match = re.search(r"^(\s*)OBS\s*$", text, re.M)
    if not match:
        raise ValueError("no OBS section")
    indent = match.group(1) + "  "
    return text[:match.end()] + f"\n{indent}LAYER {layer} ;\n{indent}  RECT 0.000 0.000 1.000 1.000 ;" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scale-die", type=float, help="DEF: widen the die by this factor")
    parser.add_argument("--move-pin", nargs=3, metavar=("NAME", "DX", "DY"), help="DEF: shift a pin, in um")
    parser.add_argument("--orient", nargs=2, metavar=("INSTANCE", "ORIENTATION"), help="DEF: turn a component")
    parser.add_argument("--move-lef-pin", nargs=3, action="append", metavar=("NAME", "DX", "DY"),
                        help="LEF: shift a pin, in um")
    parser.add_argument("--add-obstruction", metavar="LAYER", help="LEF: an obstruction on this layer")
    args = parser.parse_args()

    try:
        text = args.source.read_text()
        before = text
        if args.scale_die:
            text = scale_die(text, args.scale_die)
        if args.move_pin:
            text = move_def_pin(text, args.move_pin[0], float(args.move_pin[1]), float(args.move_pin[2]))
        if args.orient:
            text = orient(text, *args.orient)
        for name, dx, dy in args.move_lef_pin or []:
            text = move_lef_pin(text, name, float(dx), float(dy))
        if args.add_obstruction:
            text = add_obstruction(text, args.add_obstruction)
    except (OSError, ValueError, AttributeError) as error:
        print(f"error: {error}")
        return 2
    if text == before:
        print("error: nothing changed")
        return 2
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
