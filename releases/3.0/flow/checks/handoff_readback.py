#!/usr/bin/env python3
"""Holds the hand-off views, read back as the SoC reads them, to the block's own timing and floorplan."""

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# Largest difference between a figure of the Liberty and the block's own. It is a tenth of the block's
# smallest sign-off slack (hold, +0.102 ns fast), and far above the rounding of the views and reports.
TOLERANCE_NS = 0.010
PIN_SIDES = [("north", ["in_*", "clk", "rst_n"]), ("south", ["out_*"]), ("east", ["ring_*", "scan_*"])]
SUPPLY_LAYER = "TopMetal1"
SOC_LAYERS = {"TopMetal2", "TopVia2"}
SOC_GDS_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
EDGE_TOLERANCE_UM = 0.001
NUMBER = r"-?\d+\.\d+"


class ReportError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def path_figure(block, where):
    """The figure that one timing path gives: a port's setup or hold need, or its clock-to-output time."""
    head = dict(re.findall(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", block, re.M))
    if "Path Type" not in head or "data arrival time" not in block:
        raise ReportError(f"{where}: path without a type or arrival")
    launch, capture = block.split("data arrival time", 1)
    arrival = float(re.search(rf"^\s*({NUMBER})\s+data arrival time", block, re.M).group(1))
    late = head["Path Type"] == "max"

    origin = re.search(rf"^\s*{NUMBER}\s+({NUMBER}) [\^v] input external delay", launch, re.M)
    if origin:
        clock = re.search(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((?:rise|fall) edge\)", capture, re.M)
        latency = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+clock network delay", capture, re.M)
        margin = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+library (setup|recovery|hold|removal) time", capture, re.M)
        if not (clock and latency and margin):
            raise ReportError(f"{where}: path from {head['Startpoint']} has no clocked check")
        data = arrival - float(origin.group(1))
        if late:
            value = data - float(latency.group(1)) - float(margin.group(1))
        else:
            value = float(latency.group(1)) + float(margin.group(1)) - data
        return ("setup" if late else "hold", head["Startpoint"], clock.group(1)), value

    if re.search(r"output external delay", capture):
        edge = re.search(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock (\S+) \((?:rise|fall) edge\)", launch, re.M)
        if not edge:
            raise ReportError(f"{where}: path to {head['Endpoint']} has no launching clock")
        return ("clock to output max" if late else "clock to output min", head["Endpoint"], edge.group(2)), \
            arrival - float(edge.group(1))

    raise ReportError(f"{where}: path from {head.get('Startpoint')} to {head.get('Endpoint')} is neither kind")


def path_figures(text, where):
    """Worst figure of each kind, port and clock over the paths of a report."""
    figures = {}
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        key, value = path_figure(block, where)
        worse = min if key[0] == "clock to output min" else max
        figures[key] = worse(value, figures.get(key, value))
    return figures


def latency_figures(text, marker, where):
    """Earliest and latest clock latency of each clock and edge, from the report after the marker line."""
    if marker not in text:
        raise ReportError(f"{where}: no section '{marker}'")
    figures = {}
    section = text.split(marker, 1)[1]
    for clock, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", section, re.M | re.S):
        for edge, part in re.findall(r"^(rise|fall) -> \1\n(.*?)(?=^(?:rise|fall) -> |\Z)", body, re.M | re.S):
            total = re.search(rf"^\s*({NUMBER})\s+({NUMBER}) latency$", part, re.M)
            if not total:
                raise ReportError(f"{where}: no latency of {clock} {edge}")
            figures[("latency min", clock, edge)] = float(total.group(1))
            figures[("latency max", clock, edge)] = float(total.group(2))
    if not figures:
        raise ReportError(f"{where}: no clock in section '{marker}'")
    return figures


def compare_timing(corner, liberty, block, results):
    for key in sorted(set(liberty) | set(block)):
        kind, name, clock = key
        label = f"{corner:16} {kind:20} {name:14} {clock:9}"
        if key not in liberty or key not in block:
            side = "Liberty" if key not in liberty else "block"
            results.append((False, f"{label} missing in the {side}"))
            continue
        difference = liberty[key] - block[key]
        results.append((abs(difference) <= TOLERANCE_NS,
                        f"{label} Liberty {liberty[key]:8.4f} block {block[key]:8.4f} difference {difference:+.4f}"))


def compare_constraints(directory, corner, results):
    for mode in ("func", "shift"):
        slacks = {}
        for source in ("project", "handoff"):
            where = directory / f"sdc_{mode}_{source}_{corner}.rpt"
            text = read(where)
            found = dict(re.findall(rf"^worst slack (max|min) ({NUMBER})$", text, re.M))
            if set(found) != {"max", "min"}:
                raise ReportError(f"{where}: no worst slack for setup and hold")
            slacks[source] = {side: float(value) for side, value in found.items()}
        for side, check in (("max", "setup"), ("min", "hold")):
            project, handoff = slacks["project"][side], slacks["handoff"][side]
            results.append((abs(handoff - project) <= TOLERANCE_NS,
                            f"{corner:16} {mode} {check} slack: project constraints {project:.4f}, hand-off {handoff:.4f}"))


def check_pins(text, where, results):
    outline = re.search(rf"^outline ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$", text, re.M)
    pins = re.findall(rf"^pin (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})(.*)$", text, re.M)
    if not outline or not pins:
        raise ReportError(f"{where}: no outline or pins")
    x0, y0, x1, y1 = map(float, outline.groups())
    misplaced, unplanned, supply, soc = [], [], [], []
    for name, kind, *box, layers in pins:
        layers = set(layers.split())
        soc += [f"pin {name} on {layer}" for layer in sorted(layers & SOC_LAYERS)]
        if kind in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                supply.append(f"{name} on {' '.join(sorted(layers))}")
            continue
        px0, py0, px1, py1 = map(float, box)
        edges = [side for side, touches in (("north", abs(py1 - y1) <= EDGE_TOLERANCE_UM),
                                            ("south", abs(py0 - y0) <= EDGE_TOLERANCE_UM),
                                            ("east", abs(px1 - x1) <= EDGE_TOLERANCE_UM),
                                            ("west", abs(px0 - x0) <= EDGE_TOLERANCE_UM)) if touches]
        wanted = [side for side, patterns in PIN_SIDES if any(fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            unplanned.append(name)
        elif edges != wanted[:1]:
            misplaced.append(f"{name} at {px0:.2f} {py0:.2f} on {' and '.join(edges) or 'no edge'}"
                             f" (wanted {wanted[0]})")
    signals = sum(1 for _, kind, *_ in pins if kind not in ("POWER", "GROUND"))
    results.append((not misplaced, f"pins on their edges: {signals - len(misplaced)} of {signals}"
                    + (f", misplaced {', '.join(misplaced[:4])}" if misplaced else "")))
    results.append((not unplanned, "pins of a planned group" + (f", none for {', '.join(unplanned)}" if unplanned else "")))
    results.append((not supply, f"supply pins on {SUPPLY_LAYER}" + (f", {', '.join(supply)}" if supply else "")))

    obstructions = dict(re.findall(r"^obstruction (\S+) (\d+)$", text, re.M))
    if not obstructions:
        raise ReportError(f"{where}: no obstructions")
    soc += [f"{count} obstructions on {layer}" for layer, count in sorted(obstructions.items()) if layer in SOC_LAYERS]
    results.append((not soc, "abstract clear of TopMetal2" + (f", {', '.join(soc)}" if soc else "")))


def check_gds(path, results):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReportError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ReportError(f"{path}: {len(tops)} top cells")
    top = layout.top_cell()
    drawn = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in SOC_GDS_LAYERS:
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                drawn.append(f"{count} shapes on {info.layer}/{info.datatype} ({SOC_GDS_LAYERS[info.layer]})")
    results.append((not drawn, f"GDS of {top.name} clear of TopMetal2" + (f", {', '.join(drawn)}" if drawn else "")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", type=Path, required=True, help="folder of the block's own reports")
    parser.add_argument("--top", type=Path, required=True, help="folder of the read-back top's reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", action="store_true", help="also compare the hand-off SDC's slack")
    parser.add_argument("--gds", type=Path, required=True)
    arguments = parser.parse_args()

    results = []
    try:
        for corner in arguments.corners:
            top_path = arguments.top / f"top_{corner}.rpt"
            block_path = arguments.block / f"block_{corner}.rpt"
            top, block = read(top_path), read(block_path)
            liberty = path_figures(top, top_path)
            liberty.update(latency_figures(top, "latency with the block's tree", top_path))
            own = path_figures(block, block_path)
            # The Liberty's clock tree delays carry no derate, and the timer adds none to them.
            own.update(latency_figures(block, "latency without derates", block_path))
            compare_timing(corner, liberty, own, results)
            if arguments.constraints:
                compare_constraints(arguments.block, corner, results)
        top_path = arguments.top / f"top_{arguments.corners[0]}.rpt"
        check_pins(read(top_path), top_path, results)
        check_gds(arguments.gds, results)
    except ReportError as error:
        print(f"FAIL {error}")
        return 2

    for passed, text in results:
        print(f"{'pass' if passed else 'FAIL':5} {text}")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results)} checks, {failed} failed, tolerance {TOLERANCE_NS * 1000:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
