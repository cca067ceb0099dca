#!/usr/bin/env python3
"""Routed nets of a DEF with a point where four wire segments and a via meet on one layer.

OpenROAD reads each path of a routed net as a wire of its own and extraction joins them by their end
points. At a point where four segments and a via meet on one layer, sign-off's extraction has left
one segment and the pin behind it off the net, although the layout is connected. The flow routes such
nets again, and this lists them (with --fail, any one fails).
"""

import argparse
import re
import sys
from collections import Counter

PATH = re.compile(r"^\s*(?:\+ ROUTED|NEW) (?P<layer>\S+) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<rest>.*?)(?P<end> ;)?\s*$")
SEGMENT = re.compile(r"^\( (?P<x>-?\d+|\*) (?P<y>-?\d+|\*) \)$")


def via_layers(layer, name):
    match = re.match(r"Via(\d)", name)
    if match:
        lower = int(match.group(1))
        return [f"Metal{lower}", f"Metal{lower + 1}"]
    match = re.match(r"TopVia(\d)", name)
    if match:
        return ["Metal5", "TopMetal1"] if match.group(1) == "1" else ["TopMetal1", "TopMetal2"]
    return [layer]


def junction_nets(lines):
    found = []
    in_nets = False
    name = None
    segments = vias = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            continue
        if stripped.startswith("+ ROUTED"):
            segments, vias = Counter(), Counter()
        elif segments is None or not stripped.startswith("NEW "):
            continue
        match = PATH.match(line.rstrip("\n"))
        if not match:
            raise ValueError(f"line {number}: cannot read '{stripped}'")
        point = (int(match["x"]), int(match["y"]))
        rest = match["rest"].strip()
        segment = SEGMENT.match(rest)
        if segment:
            end = (point[0] if segment["x"] == "*" else int(segment["x"]),
                   point[1] if segment["y"] == "*" else int(segment["y"]))
            segments[point, match["layer"]] += 1
            segments[end, match["layer"]] += 1
        elif not rest.startswith("RECT "):
            for layer in via_layers(match["layer"], rest):
                vias[point, layer] += 1
        if match["end"]:
            if any(count >= 4 and vias[key] for key, count in segments.items()):
                found.append(name)
            segments = vias = None
    if not in_nets:
        raise ValueError("no NETS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--fail", action="store_true", help="fail when any net has such a point")
    args = parser.parse_args()

    try:
        with open(args.def_file) as stream:
            nets = junction_nets(stream.readlines())
    except (OSError, ValueError) as error:
        print(f"FAIL wire junctions: {args.def_file}: {error}")
        return 1
    if args.fail:
        if nets:
            print(f"FAIL wire junctions: {len(nets)} nets with four segments and a via at one point, first {nets[0]}")
            return 1
        print(f"PASS wire junctions: no net of {args.def_file} has four segments and a via at one point")
        return 0
    print(" ".join(nets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
