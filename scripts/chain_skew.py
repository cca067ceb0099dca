#!/usr/bin/env python3
"""Skew between two instances of a column that each chained pin pair tolerates, from the hand-off models.

An instance's output (ring_out, scan_out[i]) meets the next instance's input (ring_in, scan_in[i]) by a wire
that this leaves at zero. With the next instance's clock pin s ns later than this one's, hold at the input
needs s <= launch + clock-to-output min - hold, and setup needs s >= launch + clock-to-output max - period +
setup, where launch is 0 for an arc from the rising edge and half the period for one from the falling edge.
The figures are the Liberty's, as the read-back prints them; the edges come from the models themselves."""

import argparse
import re
import sys
from pathlib import Path

PAIRS = [("ring_out", "ring_in")] + [(f"scan_out[{index}]", f"scan_in[{index}]") for index in range(8)]
PERIOD_NS = {"func": {"clk": 6.4, "ring_clk": 40.0}, "shift": {"clk": 40.0, "ring_clk": 40.0}}
FIGURE = re.compile(r"^pass\s+(\S+)\s+(clock to output max|clock to output min|setup|hold)\s+(\S+)\s+(\S+)\s+"
                    r"Liberty\s+(-?\d+\.\d+)")


class Failure(Exception):
    pass


def edges(path):
    """The edge of each output's arcs in one model, as {pin: 'rising' or 'falling'}."""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = text[match.end():match.end() + 20000]
        stop = re.search(r'\n\s*pin\s*\(', body)
        body = body[:stop.start()] if stop else body
        kinds = set(re.findall(r"timing_type\s*:\s*(rising_edge|falling_edge)", body))
        if len(kinds) == 1:
            found[name] = kinds.pop().split("_")[0]
        elif kinds:
            raise Failure(f"{path}: {name} has arcs from both edges")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readback", type=Path, help="the read-back's result, readback.txt")
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    parser.add_argument("--modes", nargs="+", choices=["func", "shift"], default=["func", "shift"])
    parser.add_argument("--ring-only", action="store_true",
                        help="only ring_out to ring_in, for a strip whose scan chains the SoC does not join")
    arguments = parser.parse_args()

    try:
        figures = {}
        for line in arguments.readback.read_text().splitlines():
            match = FIGURE.match(line)
            if match:
                figures[match.group(1), match.group(2), match.group(3)] = (match.group(4), float(match.group(5)))
        rows = []
        pairs = PAIRS[:1] if arguments.ring_only else PAIRS
        for mode in arguments.modes:
            for corner in arguments.corners:
                key = corner if mode == "func" else f"shift_{corner}"
                tag = "" if mode == "func" else "shift_"
                edge_of = edges(arguments.handoff / f"iru_{tag}{corner}.lib")
                for output, data_input in pairs:
                    need = [(key, "clock to output min", output), (key, "clock to output max", output),
                            (key, "hold", data_input), (key, "setup", data_input)]
                    missing = [" ".join(item[1:]) for item in need if item not in figures]
                    if missing or output not in edge_of:
                        raise Failure(f"{key}: no figure for {', '.join(missing) or output + ' edge'}")
                    clock, early = figures[need[0]]
                    late = figures[need[1]][1]
                    hold = figures[need[2]][1]
                    setup = figures[need[3]][1]
                    period = PERIOD_NS[mode][clock]
                    launch = period / 2 if edge_of[output] == "falling" else 0.0
                    rows.append((mode, corner, f"{output} > {data_input}", clock, edge_of[output],
                                 launch + early - hold, launch + late - period + setup))
    except (OSError, Failure) as error:
        print(f"FAIL chain skew: {error}")
        return 1

    print(f"{'mode':6} {'corner':16} {'pair':26} {'clock':9} {'edge':8} {'later by at most':>16} "
          f"{'earlier by at most':>18}")
    for mode, corner, pair, clock, edge, late, early in rows:
        print(f"{mode:6} {corner:16} {pair:26} {clock:9} {edge:8} {late:13.3f} ns {-early:15.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
