#!/usr/bin/env python3
"""Compare two port traces of iru (tests/iru_port_trace.sv) edge by edge and print the first difference."""

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

PORTS = ("in_ready", "out_valid", "out_data", "out_last", "out_repaired", "out_overflow", "ring_out", "scan_out")
CLOCKS = ("clk", "ring_clk")
BIT = "[01xz]"
CHANGE = re.compile(rf"(clk|ring_clk) (\d+) (rise|fall) (\d+) ({BIT}) ({BIT}) ([0-9a-fxz]{{8}}) ({BIT}) ({BIT}) "
                    rf"({BIT}) ({BIT}) ([0-9a-fxz]{{2}})", re.IGNORECASE)
END = re.compile(r"end (\d+) (\d+) (\d+)")

Change = namedtuple("Change", "edge kind time_ps ports")


class Unreadable(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        self.changes = {clock: [] for clock in CLOCKS}
        self.edges = None
        self.end_ps = None
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")

        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            if self.edges is not None:
                raise Unreadable(f"{path}:{number}: a line after the end line")
            match = CHANGE.fullmatch(line)
            if match:
                clock = match.group(1)
                change = Change(int(match.group(2)), match.group(3), int(match.group(4)), match.groups()[4:])
                changes = self.changes[clock]
                if change.edge <= (changes[-1].edge if changes else 0) or not changes and change.edge != 1:
                    raise Unreadable(f"{path}:{number}: {clock} edge {change.edge} out of order")
                changes.append(change)
                continue
            match = END.fullmatch(line)
            if match is None:
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
            self.edges = {"clk": int(match.group(1)), "ring_clk": int(match.group(2))}
            self.end_ps = int(match.group(3))

        if self.edges is None:
            raise Unreadable(f"{path}: no end line, so the run did not finish")
        if not self.changes["clk"] or not self.changes["ring_clk"]:
            raise Unreadable(f"{path}: a clock with no edge traced")


def first_difference(clock, before, after):
    """The first edge of this clock at which the two traces differ, as (time_ps, text), or None."""
    ours, theirs = before.changes[clock], after.changes[clock]
    last_common = min(before.edges[clock], after.edges[clock])
    for index in range(max(len(ours), len(theirs))):
        mine = ours[index] if index < len(ours) else None
        other = theirs[index] if index < len(theirs) else None
        if mine == other:
            continue

        # The trace whose change comes later still holds the ports of the change before, which both share.
        edge = min(change.edge for change in (mine, other) if change is not None)
        if edge > last_common:
            return None
        if mine is not None and other is not None and mine.edge == other.edge and mine[1:3] != other[1:3]:
            return mine.time_ps, (f"{clock} edge {edge} is a {mine.kind} at {mine.time_ps / 1000:.3f} ns against a "
                                  f"{other.kind} at {other.time_ps / 1000:.3f} ns")
        held = ours[index - 1].ports
        ports_before = mine.ports if mine is not None and mine.edge == edge else held
        ports_after = other.ports if other is not None and other.edge == edge else held
        at = mine if mine is not None and mine.edge == edge else other
        differing = [f"{name} {old} against {new}" for name, old, new in zip(PORTS, ports_before, ports_after)
                     if old != new]
        return at.time_ps, f"{clock} edge {edge} ({at.kind} at {at.time_ps / 1000:.3f} ns): " + ", ".join(differing)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="trace of the reference run")
    parser.add_argument("after", type=Path, help="trace of the run held to it")
    arguments = parser.parse_args()

    try:
        before = Trace(arguments.before)
        after = Trace(arguments.after)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    found = [difference for difference in (first_difference(clock, before, after) for clock in CLOCKS) if difference]
    if found:
        print(f"FAIL first difference, {arguments.before} against {arguments.after}: {min(found)[1]}")
        return 1

    if before.edges != after.edges or before.end_ps != after.end_ps:
        print(f"FAIL the runs end apart: {before.edges['clk']} clk and {before.edges['ring_clk']} ring_clk edges to "
              f"{before.end_ps / 1000:.3f} ns in {arguments.before}, {after.edges['clk']} and "
              f"{after.edges['ring_clk']} to {after.end_ps / 1000:.3f} ns in {arguments.after}")
        return 1

    changes = sum(len(before.changes[clock]) for clock in CLOCKS)
    print(f"PASS {before.edges['clk']} clk and {before.edges['ring_clk']} ring_clk edges to "
          f"{before.end_ps / 1000:.3f} ns, {changes} changes, equal at every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
