#!/usr/bin/env python3
"""Cell area of a synthesized netlist by unit, with each flip-flop also at the area of its scan twin.

The units are those of scripts/power_breakdown.py. Registers, clock gates and macros take the unit of their
instance name; every other cell takes the unit of the nearest registers, clock gates or macros that it feeds,
and a cell that feeds none of them the unit of the nearest that feed it. Cells whose inputs are all constant
(the tie cells, and the buffers that carry a tie to a port, such as the RTL's tied-low scan_out) serve every
unit and have a row of their own. Any other cell left without a unit fails the report.

Areas are the Liberty's, as synthesis counts them, so the totals must give 1_synth_counts.txt's figures. The
area with scan counts each flip-flop at its scan twin's Liberty area (flow/settings.tcl's scan_twin, which the
flow puts in after the floorplan). The floorplan itself takes each master's LEF size instead; with --lef the
report also gives that figure, and the masters whose Liberty area and LEF size differ. Macros are listed apart
and are in no cell total. Inside the sorter, the cells are split the same way by sorting element against the
rest of the sorter (magnitude stage, rank counter and read-out or lookup).

The table goes to --out as reStructuredText, a summary to standard output; with --compare, a second netlist is
read too and set against the first, unit by unit."""

import argparse
import collections
import dataclasses
import re
import sys
from pathlib import Path

from power_breakdown import UNITS, read_liberty, unit_of_name

CONSTANTS = "constants"
NO_UNIT = "no unit"
SORTER = "sorter and chain"
SORTER_PREFIX = dict(UNITS)[SORTER][0]
ELEMENT = re.compile(re.escape(SORTER_PREFIX) + r"g_element\[(\d+)\]\.")
REST_OF_SORTER = "rest of the sorter"
# flow/settings.tcl, proc scan_twin: each flip-flop with reset has a scan twin of the same drive
SCAN_TWIN = re.compile(r"^sg13g2_(dfrbpq?_\d)$")
SEED_KINDS = ("flop", "latch", "clock gate", "sram")
COUNT_FIGURES = ["cells", "cells without buffers", "buffers", "inverters", "registers", "macros", "cell area um2",
                 "cell area without buffers", "macro area um2"]
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>/\*.*?\*/|//[^\n]*)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][\w$]*)"
                   r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<symbol>[()\[\]{}:;,.=#])|(?P<other>.)",
                   re.S)


class Failure(Exception):
    pass


def scan_twin(master):
    match = SCAN_TWIN.match(master)
    return f"sg13g2_s{match.group(1)}" if match else None


def read_library(liberty_paths, lef_paths):
    """Each master's pins, kind (from power_breakdown.read_liberty) and Liberty area; LEF sizes if given."""
    cells = read_liberty(liberty_paths)
    for path in liberty_paths:
        text = Path(path).read_text()
        headers = list(LIBERTY_CELL.finditer(text))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            area = LIBERTY_AREA.search(text, header.end(), end)
            if area and "area" not in cells[header.group(1)]:
                cells[header.group(1)]["area"] = float(area.group(1))
    sizes = {}
    for path in lef_paths or []:
        for macro in LEF_MACRO.finditer(Path(path).read_text()):
            size = LEF_SIZE.search(macro.group(2))
            if size:
                sizes.setdefault(macro.group(1), float(size.group(1)) * float(size.group(2)))
    return cells, sizes


class Tokens:
    """The netlist as tokens, each with its line, comments and white space left out."""

    def __init__(self, path):
        self.path = path
        self.items = []
        line = 1
        for match in TOKEN.finditer(Path(path).read_text()):
            kind, text = match.lastgroup, match.group()
            if kind == "other":
                raise Failure(f"{path} line {line}: unparsed character {text!r}")
            if kind not in ("space", "comment"):
                self.items.append((kind, text, line))
            line += text.count("\n")
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "end of file", 0)

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, *texts, kinds=()):
        kind, text, line = self.take()
        if text not in texts and kind not in kinds:
            wanted = " or ".join([repr(item) for item in texts] + list(kinds))
            raise Failure(f"{self.path} line {line}: unparsed netlist, {wanted} expected where {text!r} stands")
        return text

    def name(self):
        return self.expect(kinds=("name", "escaped")).removeprefix("\\")


def read_netlist(path):
    """Instances of a flat structural netlist: {name: {"cell", "pins": {pin or pin[bit]: net or None}, "line"}}.

    None stands for a constant bit. Anything but a module header, port and wire declarations, cell instances
    with named connections and endmodule is a failure, assign statements and parameters included."""
    tokens = Tokens(path)
    buses = {}
    instances = {}
    modules = 0

    def bits():
        """The nets of one connection, most significant bit first."""
        kind, text, line = tokens.peek()
        if text == "{":
            tokens.take()
            nets = bits()
            while tokens.peek()[1] == ",":
                tokens.take()
                nets += bits()
            tokens.expect("}")
            return nets
        if kind == "number":
            tokens.take()
            width = int(text.split("'")[0] or 32) if "'" in text else 1
            return [None] * width
        net = tokens.name()
        if tokens.peek()[1] != "[":
            if net in buses:
                high, low = buses[net]
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            return [net]
        tokens.take()
        high = low = int(tokens.expect(kinds=("number",)))
        if tokens.peek()[1] == ":":
            tokens.take()
            low = int(tokens.expect(kinds=("number",)))
        tokens.expect("]")
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]

    while tokens.peek()[0] != "end":
        kind, word, line = tokens.take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path} line {line}: a second module, where a flat netlist has one")
            tokens.name()
            tokens.expect("(")
            while tokens.peek()[1] != ")":
                tokens.name()
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.expect(")")
            tokens.expect(";")
        elif word in ("input", "output", "inout", "wire"):
            bus = None
            if tokens.peek()[1] == "[":
                tokens.take()
                high = int(tokens.expect(kinds=("number",)))
                tokens.expect(":")
                bus = (high, int(tokens.expect(kinds=("number",))))
                tokens.expect("]")
            while True:
                net = tokens.name()
                if bus:
                    buses[net] = bus
                if tokens.expect(",", ";") == ";":
                    break
        elif word == "endmodule":
            pass
        elif kind in ("name", "escaped") and word not in ("assign", "parameter", "reg", "always", "initial"):
            cell = word.removeprefix("\\")
            name = tokens.name()
            if name in instances:
                raise Failure(f"{path} line {line}: instance {name} a second time")
            tokens.expect("(")
            pins = {}
            while tokens.peek()[1] == ".":
                tokens.take()
                pin = tokens.name()
                tokens.expect("(")
                nets = bits() if tokens.peek()[1] != ")" else []
                tokens.expect(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                for index, net in enumerate(nets if len(nets) > 1 else []):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.expect(")")
            tokens.expect(";")
            instances[name] = {"cell": cell, "pins": pins, "line": line}
        else:
            raise Failure(f"{path} line {line}: unparsed netlist statement starting {word!r}")
    if modules != 1:
        raise Failure(f"{path}: no module")
    return instances


@dataclasses.dataclass
class Tally:
    cells: int = 0
    flops: int = 0
    flop_area: float = 0.0
    logic_area: float = 0.0
    gate_area: float = 0.0
    scan_area: float = 0.0
    lef_scan_area: float = 0.0

    @property
    def area(self):
        return self.flop_area + self.logic_area + self.gate_area

    def add(self, kind, area, scan_area, lef_scan_area):
        self.cells += 1
        if kind in ("flop", "latch"):
            self.flops += 1
            self.flop_area += area
        elif kind == "clock gate":
            self.gate_area += area
        else:
            self.logic_area += area
        self.scan_area += scan_area
        self.lef_scan_area += lef_scan_area


@dataclasses.dataclass
class Result:
    netlist: str
    units: dict
    sorter: dict
    macros: list
    figures: dict
    unowned: list
    unowned_seeds: int
    lef_mismatches: list
    untwinned: int


def spread(labels, candidates, instances, drivers, loads, forward):
    """Give each candidate the label of the nearest labelled cells that it feeds (forward: that feed it).

    Wave by wave out from the labelled cells, a cell takes the label that most of its labelled neighbours of
    the last wave carry, the first by name on a tie (as power_breakdown.py does)."""
    wave = list(labels)
    while wave:
        votes = collections.defaultdict(collections.Counter)
        for name in wave:
            instance = instances[name]
            if forward:
                neighbours = [load for net in instance["outputs"] for load in loads.get(net, [])]
            else:
                neighbours = [drivers[net] for net in instance["inputs"] if net in drivers]
            for neighbour in neighbours:
                if neighbour in candidates and neighbour not in labels:
                    votes[neighbour][labels[name]] += 1
        wave = []
        for name, counter in votes.items():
            labels[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            wave.append(name)


def analyse(netlist, cells, sizes):
    instances = read_netlist(netlist)

    # Masters and pins
    unknown = collections.Counter(instance["cell"] for instance in instances.values() if instance["cell"] not in cells)
    if unknown:
        first = next(name for name, instance in instances.items() if instance["cell"] in unknown)
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(3))
        raise Failure(f"unknown cell master {listed}, first instance {first}")
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        if cell.get("area") is None:
            raise Failure(f"{instance['cell']}: no area in the Liberty")
        twin = scan_twin(instance["cell"])
        if twin and cells.get(twin, {}).get("area") is None:
            raise Failure(f"{instance['cell']}: its scan twin {twin} has no area in the Liberty")
        if sizes and cell["kind"] != "sram" and (instance["cell"] not in sizes or (twin and twin not in sizes)):
            raise Failure(f"{instance['cell']}: no size in the LEF for it or its scan twin")
        instance["inputs"], instance["outputs"] = [], []
        for pin, net in instance["pins"].items():
            direction = cell["pins"].get(re.sub(r"\[.*", "", pin))
            if direction is None:
                raise Failure(f"{netlist} line {instance['line']}: {name} connects {pin}, no pin of {instance['cell']}")
            if direction == "input":
                instance["inputs"].append(net)
            elif direction == "output" and net is not None:
                instance["outputs"].append(net)

    # Net connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        for net in instance["outputs"]:
            if net in drivers:
                raise Failure(f"net {net} driven by both {drivers[net]} and {name}")
            drivers[net] = name
        for net in instance["inputs"]:
            if net is not None:
                loads[net].append(name)

    def kind_of(name):
        return cells[instances[name]["cell"]]["kind"]

    # Registers, clock gates and macros by name; constants; the rest by the registers they feed, or that feed them
    seeds = {name for name in instances if kind_of(name) in SEED_KINDS}
    unit = {name: unit_of_name(name) for name in seeds}
    unowned_seeds = [name for name in seeds if unit[name] is None]
    for name in unowned_seeds:
        del unit[name]
    constants = set()
    constant_nets = set()
    growing = True
    while growing:
        growing = False
        for name, instance in instances.items():
            if name in seeds or name in constants:
                continue
            if all(net is None or net in constant_nets for net in instance["inputs"]):
                constants.add(name)
                constant_nets.update(instance["outputs"])
                growing = True
    candidates = set(instances) - seeds - constants
    spread(unit, candidates, instances, drivers, loads, forward=False)
    spread(unit, candidates, instances, drivers, loads, forward=True)
    unit.update((name, CONSTANTS) for name in constants)
    unowned = sorted(unowned_seeds) + sorted(name for name in instances if name not in unit and name not in seeds)
    for name in unowned:
        unit[name] = NO_UNIT

    # The sorter by sorting element, the same way within the cells of the sorter
    def sorter_group(name):
        match = ELEMENT.match(name)
        return f"g_element[{match.group(1)}]" if match else REST_OF_SORTER

    group = {name: sorter_group(name) for name in seeds if unit[name] == SORTER}
    inside = {name for name in candidates if unit[name] == SORTER}
    spread(group, inside, instances, drivers, loads, forward=False)
    spread(group, inside, instances, drivers, loads, forward=True)
    stray = [name for name in inside if name not in group]
    if stray:
        raise Failure(f"{len(stray)} cells of the sorter reach no register of it, first {sorted(stray)[0]}")

    # Tallies
    units = collections.defaultdict(Tally)
    sorter = collections.defaultdict(Tally)
    macros = []
    figures = collections.Counter()
    untwinned = 0
    lef_used = collections.Counter()
    for name, instance in instances.items():
        master = instance["cell"]
        kind = kind_of(name)
        area = cells[master]["area"]
        if kind == "sram":
            macros.append((name, master, unit[name], area))
            figures["macros"] += 1
            figures["macro area um2"] += area
            continue
        twin = scan_twin(master) if kind in ("flop", "latch") else None
        untwinned += kind in ("flop", "latch") and twin is None
        scan_master = twin or master
        scan_area = cells[scan_master]["area"]
        lef_scan_area = sizes.get(scan_master, 0.0)
        lef_used[scan_master] += 1
        units[unit[name]].add(kind, area, scan_area, lef_scan_area)
        if unit[name] == SORTER:
            sorter[group[name]].add(kind, area, scan_area, lef_scan_area)
        figures["cells"] += 1
        figures["cell area um2"] += area
        if kind == "buffer":
            figures["buffers"] += 1
        else:
            figures["cells without buffers"] += 1
            figures["cell area without buffers"] += area
        figures["inverters"] += kind == "inverter"
        figures["registers"] += kind in ("flop", "latch")
    lef_mismatches = [(master, cells[master]["area"], sizes[master], count)
                      for master, count in sorted(lef_used.items())
                      if sizes and abs(cells[master]["area"] - sizes[master]) > 1e-4]
    return Result(str(netlist), dict(units), dict(sorter), sorted(macros), dict(figures), unowned,
                  len(unowned_seeds), lef_mismatches, untwinned)


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines()[1:]:
        match = re.match(r"^(.*?)\s+(-?[0-9.]+)$", line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line {line!r}")
        counts[match.group(1)] = float(match.group(2))
    missing = [figure for figure in ("cells", "registers", "cell area um2") if figure not in counts]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return counts


def check_counts(result, path):
    """Each figure of the synthesis counts that the netlist gives, areas to 0.1 um2."""
    counts = read_counts(path)
    differences = []
    for figure in COUNT_FIGURES:
        if figure not in counts:
            continue
        ours = result.figures.get(figure, 0)
        if "area" in figure:
            if abs(ours - counts[figure]) > 0.05 + 1e-6:
                differences.append(f"{figure} ({ours:.1f}, counts {counts[figure]:.1f}, {ours - counts[figure]:+.1f})")
        elif ours != counts[figure]:
            differences.append(f"{figure} ({ours}, counts {counts[figure]:.0f}, {ours - counts[figure]:+.0f})")
    if differences:
        raise Failure(f"the netlist differs from {path} in {', '.join(differences)}")


def unit_order(result):
    order = [name for name, _ in UNITS] + [CONSTANTS, NO_UNIT]
    return [name for name in order if name in result.units] + sorted(set(result.units) - set(order))


def element_order(result):
    elements = [name for name in result.sorter if name != REST_OF_SORTER]
    elements.sort(key=lambda name: int(re.search(r"\d+", name).group()))
    return elements + ([REST_OF_SORTER] if REST_OF_SORTER in result.sorter else [])


def total(tallies):
    whole = Tally()
    for tally in tallies:
        for field in dataclasses.fields(Tally):
            setattr(whole, field.name, getattr(whole, field.name) + getattr(tally, field.name))
    return whole


def grid(header, rows, rst=True):
    """A simple table: text columns to the left, figures to the right."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[0-9.,]+%?|new|", str(row[index])) for row in rows) and index > 0
               for index in range(len(header))]

    def line(row):
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths) if rst else "  ".join("-" * width for width in widths)
    out = ([rule] if rst else []) + [line(header), rule] + [line(row) for row in rows]
    return out + ([rule] if rst else []) + [""]


def share(tally, everything):
    return f"{100 * tally.scan_area / everything.scan_area:.1f}" if everything.scan_area else "0.0"


def unit_rows(result, lef):
    everything = total(result.units.values())
    rows = []
    for name in unit_order(result) + ["total"]:
        tally = everything if name == "total" else result.units[name]
        row = [name, tally.cells, tally.flops, f"{tally.flop_area:.1f}", f"{tally.logic_area:.1f}",
               f"{tally.gate_area:.1f}", f"{tally.area:.1f}", f"{tally.scan_area:.1f}"]
        if lef:
            row.append(f"{tally.lef_scan_area:.1f}")
        rows.append(row + [share(tally, everything)])
    header = ["unit", "cells", "flip-flops", "flip-flop um2", "logic um2", "clock-gate um2", "cell um2",
              "with scan um2"] + (["with scan LEF um2"] if lef else []) + ["share %"]
    return header, rows


def sorter_rows(result):
    everything = total(result.sorter.values())
    rows = []
    for name in element_order(result) + ["sorter total"]:
        tally = everything if name == "sorter total" else result.sorter[name]
        rows.append([name, tally.cells, tally.flops, f"{tally.flop_area:.1f}", f"{tally.logic_area:.1f}",
                     f"{tally.gate_area:.1f}", f"{tally.area:.1f}", f"{tally.scan_area:.1f}",
                     share(tally, everything)])
    header = ["part of the sorter", "cells", "flip-flops", "flip-flop um2", "logic um2", "clock-gate um2", "cell um2",
              "with scan um2", "share %"]
    return header, rows


def element_summary(result):
    elements = [result.sorter[name] for name in element_order(result) if name != REST_OF_SORTER]
    if not elements:
        return "The sorter has no sorting elements."
    areas = [tally.scan_area for tally in elements]
    return (f"The {len(elements)} sorting elements take {sum(areas):.1f} um2 with scan, {sum(areas) / len(areas):.1f} "
            f"um2 each on average ({min(areas):.1f} to {max(areas):.1f}); the rest of the sorter "
            f"{result.sorter.get(REST_OF_SORTER, Tally()).scan_area:.1f} um2.")


def change(before, after):
    percent = f"{100 * (after - before) / before:+.1f}%" if before else "new"
    return [f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}", percent]


def compare_rows(before, after, labels):
    names = [name for name in unit_order(before) + unit_order(after) if name]
    names = list(dict.fromkeys(names))
    rows = []
    for name in names + ["total"]:
        old = total(before.units.values()) if name == "total" else before.units.get(name, Tally())
        new = total(after.units.values()) if name == "total" else after.units.get(name, Tally())
        rows.append([name, old.flops, new.flops] + change(old.area, new.area) + change(old.scan_area, new.scan_area))
    for title, pick in [("sorting elements", lambda result: [result.sorter[name] for name in element_order(result)
                                                               if name != REST_OF_SORTER]),
                        (REST_OF_SORTER, lambda result: [result.sorter.get(REST_OF_SORTER, Tally())])]:
        old, new = total(pick(before)), total(pick(after))
        rows.append([f"({title})", old.flops, new.flops] + change(old.area, new.area)
                    + change(old.scan_area, new.scan_area))
    first, second = labels
    header = ["unit", f"flip-flops {first}", f"flip-flops {second}", f"cell um2 {first}", f"cell um2 {second}",
              "change um2", "change %", f"with scan {first}", f"with scan {second}", "change um2", "change %"]
    return header, rows


def totals_text(result, lef):
    everything = total(result.units.values())
    macro_area = sum(area for _, _, _, area in result.macros)
    lines = [f"{everything.cells} cells of {everything.area:.1f} um2, {everything.flops} flip-flops; "
             f"{everything.scan_area:.1f} um2 with each flip-flop at its scan twin's Liberty area "
             f"(+{everything.scan_area - everything.area:.1f} um2). {len(result.macros)} macros of {macro_area:.1f} "
             f"um2 apart."]
    if result.untwinned:
        lines.append(f"{result.untwinned} flip-flops have no scan twin and keep their own area.")
    if lef:
        lines.append(f"At the LEF sizes, as flow/2_floorplan.tcl counts the cells, {everything.lef_scan_area:.1f} um2 "
                     f"with scan ({everything.lef_scan_area - everything.scan_area:+.1f} um2).")
        for master, liberty, size, count in result.lef_mismatches:
            lines.append(f"  {master}: Liberty {liberty:.4f} um2, LEF {size:.4f} um2, {count} instances with scan, "
                         f"{count * (size - liberty):+.1f} um2")
    return lines


def write(arguments, result, other):
    lef = bool(arguments.lef)
    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines += [f"Generated by scripts/area_report.py from {arguments.source or result.netlist}; do not edit.", ""]
    lines += [f"Read from the netlist ``{result.netlist}``."]
    lines += [" ".join(totals_text(result, lef)[:2]), ""]
    if lef and result.lef_mismatches:
        lines += ["Masters whose Liberty area and LEF size differ:", ""]
        lines += [f"* ``{master}``: Liberty {liberty:.4f} um2, LEF {size:.4f} um2, {count} instances in the "
                  f"design with scan ({count * (size - liberty):+.1f} um2)"
                  for master, liberty, size, count in result.lef_mismatches]
        lines += [""]
    lines += ["By unit", "-------", ""]
    lines += ["Registers, clock gates and macros by instance name, other cells by the nearest registers, clock "
              "gates or macros that they feed (else that feed them). *constants* are the tie cells and the cells "
              "fed by ties alone, which serve every unit. *with scan* counts each flip-flop at its scan twin's "
              "Liberty area" + (", *with scan LEF* at the LEF sizes as the floorplan does" if lef else "")
              + "; *share* is of the total with scan.", ""]
    lines += grid(*unit_rows(result, lef))
    lines += ["Sorter by element", "-----------------", ""]
    lines += [element_summary(result), ""]
    lines += grid(*sorter_rows(result))
    lines += ["Macros", "------", ""]
    lines += grid(["macro", "master", "unit", "um2"], [[name, master, owner, f"{area:.1f}"]
                                                      for name, master, owner, area in result.macros])
    if other:
        labels = (arguments.compare_label, arguments.label)
        heading = f"{labels[0]} against {labels[1]}"
        lines += [heading, "-" * len(heading), ""]
        lines += [f"Before: ``{other.netlist}``; after: ``{result.netlist}``. The last two rows split the sorter.", ""]
        lines += grid(*compare_rows(other, result, labels))
    Path(arguments.out).write_text("\n".join(lines))


def summary(arguments, result, other):
    lef = bool(arguments.lef)
    print(f"{arguments.label}: {result.netlist}" if other else f"netlist: {result.netlist}")
    print(*grid(*unit_rows(result, lef), rst=False), sep="\n")
    if result.sorter:
        print(*grid(*sorter_rows(result), rst=False), sep="\n")
        print(element_summary(result))
    print(*totals_text(result, lef), sep="\n")
    if other:
        print()
        print(f"{arguments.compare_label}: {other.netlist}")
        print(*totals_text(other, lef), sep="\n")
        print()
        print(*grid(*compare_rows(other, result, (arguments.compare_label, arguments.label)), rst=False), sep="\n")


def check_owned(result):
    if result.unowned:
        raise Failure(f"{result.netlist}: {len(result.unowned)} cells in no unit, first {result.unowned[0]}; "
                      f"{result.unowned_seeds} of them registers, clock gates or macros outside every unit's names, "
                      f"the others reaching no register, clock gate or macro of a unit")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, 1_synth.v")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--lef", nargs="+", help="cell LEF, for the area with scan at LEF sizes as the floorplan")
    parser.add_argument("--counts", help="1_synth_counts.txt of the netlist, whose figures the tables must give")
    parser.add_argument("--compare", help="a second netlist, the one before, set against --netlist unit by unit")
    parser.add_argument("--compare-counts", help="1_synth_counts.txt of the --compare netlist")
    parser.add_argument("--label", default="after", help="name of --netlist in the comparison")
    parser.add_argument("--compare-label", default="before", help="name of --compare in the comparison")
    parser.add_argument("--title", default="Cell area by unit")
    parser.add_argument("--source", help="where the netlist comes from, for the generator line (default its path)")
    parser.add_argument("--out", help="reStructuredText file of the tables")
    arguments = parser.parse_args()
    result = other = None
    try:
        cells, sizes = read_library(arguments.liberty, arguments.lef)
        result = analyse(arguments.netlist, cells, sizes)
        if arguments.compare:
            other = analyse(arguments.compare, cells, sizes)
        if arguments.counts:
            check_counts(result, arguments.counts)
        if arguments.compare_counts:
            if not other:
                raise Failure("--compare-counts without --compare")
            check_counts(other, arguments.compare_counts)
        check_owned(result)
        if other:
            check_owned(other)
        summary(arguments, result, other)
        if arguments.out:
            write(arguments, result, other)
    except (Failure, OSError, KeyError, ValueError) as error:
        if result and not isinstance(error, OSError):
            summary(arguments, result, other)
        print(f"FAIL area report: {error}")
        return 1
    everything = total(result.units.values())
    checked = f", the counts of {arguments.counts} met" if arguments.counts else ""
    print(f"AREA PASS: {everything.cells} cells in {len(result.units)} rows, {everything.area:.1f} um2, "
          f"{everything.scan_area:.1f} um2 with scan{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
