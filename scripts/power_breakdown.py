#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, with the clock gates' enable duty."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

UNITS = [
    ("burst detector", ["u_writer.u_detector."]),
    ("chirp writer and buffers", ["u_writer.", "u_chirp_buffer0.", "u_chirp_buffer1."]),
    ("FFT engine", ["u_sequencer.u_engine."]),
    ("work banks", ["u_work_bank0.", "u_work_bank1.", "u_work_bank2.", "u_work_bank3."]),
    ("sorter and chain", ["u_sequencer.u_sorter."]),
    ("output", ["u_sequencer.u_output."]),
    ("sequencer", ["u_sequencer.", "u_core_reset_sync."]),
    ("ring", ["u_ring.", "u_ring_reset_sync."]),
]
EXTRA_UNITS = ["clock tree", "hold delay cells", "spares", "scan lock-up latches", "antenna diodes"]
KINDS = ["clock tree", "clock gates", "flip-flops", "logic", "SRAMs"]
CLOCK_PORTS = ["clk", "ring_clk"]
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")
# Release 2.0: the lock-up latch ahead of each scan output, with its mux and tie cell
LOCKUP_NAME = re.compile(r"^scan_lockup_")
# A diode that antenna repair put on a net drives nothing, so it takes no unit from the cells around it
ANTENNA_CELL = re.compile(r"^sg13g2_antennanp")


class Failure(Exception):
    pass


def read_liberty(paths):
    """Pin directions and the cell's class (flop, latch, clock gate, buffer) from Liberty."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                base = re.sub(r"\[.*", "", pin.group(1))
                if direction:
                    pins[base] = direction.group(1)
                if function:
                    functions[base] = function.group(1).strip()
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            kind = "logic"
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "clock gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif re.search(r"\bmemory\s*\(|memory_write", body):
                kind = "sram"
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if kind == "logic" and len(inputs) == 1 and len(outputs) == 1:
                function = functions.get(outputs[0], "")
                if function in (inputs[0], f"({inputs[0]})"):
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
                    kind = "inverter"
            cells.setdefault(name, {"pins": pins, "kind": kind})
    return cells


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat structural netlist."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
    escaped = re.compile(r"\\(\S+)\s")
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                # A bus pin: each bit's net, most significant first
                bits = [bit.strip() for bit in escaped.sub(r"\1", net[1:-1] + " ").split(",")]
                for index, bit in enumerate(bits):
                    if bit and not bit.startswith(("1'b", "0'b")):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = net.strip().lstrip("\\").strip()
            if net:
                connections[pin] = net
        instances[name] = {"cell": cell, "pins": connections}
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of_name(name):
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return None


def breakdown(arguments):
    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)
    with open(arguments.instances) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise Failure(f"{arguments.instances}: no power table")

    power = {}
    for row in rows:
        if row["instance"] in power:
            raise Failure(f"{arguments.instances}: {row['instance']} listed twice")
        power[row["instance"]] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    unknown_cells = sorted({instance["cell"] for instance in instances.values() if instance["cell"] not in cells})
    if unknown_cells:
        raise Failure(f"cells without Liberty: {' '.join(unknown_cells[:5])}")
    missing = [name for name in instances if name not in power]
    # Fill and other cells without logic are missing from the netlist, and must draw nothing
    extra = [name for name in power if name not in instances and any(power[name])]
    physical = [name for name in power if name not in instances]
    for name in physical:
        del power[name]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power row, first {missing[0]}")
    if extra:
        raise Failure(f"{len(extra)} power rows with power name no instance of the netlist, first {extra[0]}")

    # Net connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        pins = cells[instance["cell"]]["pins"]
        for pin, net in instance["pins"].items():
            direction = pins.get(re.sub(r"\[.*", "", pin))
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def kind_of(name):
        return cells[instances[name]["cell"]]["kind"]

    # Clock network: buffers, inverters and gates reached from the clock ports through clock pins
    clock_tree = set()
    clock_gates = set()
    gate_of_flop = {}
    frontier = [(port, None) for port in CLOCK_PORTS]
    seen_nets = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            kind = kind_of(name)
            if kind in ("buffer", "inverter"):
                clock_tree.add(name)
                for out_pin, out_net in instances[name]["pins"].items():
                    if cells[instances[name]["cell"]]["pins"].get(out_pin) == "output":
                        frontier.append((out_net, gate))
            elif kind == "clock gate" and pin == "CLK":
                clock_gates.add(name)
                frontier.append((instances[name]["pins"]["GCLK"], name))
            elif kind in ("flop", "latch") and pin in ("CLK", "GATE_N"):
                gate_of_flop[name] = gate

    # Units: registers and named cells by name, the rest by the registers they feed, then by those that feed them
    unit = {}
    special = {}
    for name, instance in instances.items():
        kind = kind_of(name)
        if name in clock_tree:
            special[name] = "clock tree"
        elif HOLD_CELL.match(instance["cell"]) or HOLD_NAME.match(name):
            special[name] = "hold delay cells"
        elif SPARE_NAME.match(name):
            special[name] = "spares"
        elif LOCKUP_NAME.match(name):
            special[name] = "scan lock-up latches"
        elif ANTENNA_CELL.match(instance["cell"]):
            special[name] = "antenna diodes"
        if name in special:
            continue
        if kind in ("flop", "latch", "clock gate", "sram") or name.startswith("u_"):
            unit[name] = unit_of_name(name)
            if unit[name] is None:
                raise Failure(f"{name}: a register or macro outside every unit")

    def spread(forward):
        """Label the remaining cells with the unit of the nearest labelled register, macro or port."""
        wave = [name for name in instances if name in unit]
        while wave:
            votes = collections.defaultdict(collections.Counter)
            for name in wave:
                pins = cells[instances[name]["cell"]]["pins"]
                for pin, net in instances[name]["pins"].items():
                    direction = pins.get(re.sub(r"\[.*", "", pin))
                    if forward and direction == "output":
                        for load, _ in loads.get(net, []):
                            if load not in unit:
                                votes[load][unit[name]] += 1
                    elif not forward and direction == "input" and net in drivers:
                        driver = drivers[net][0]
                        if driver not in unit:
                            votes[driver][unit[name]] += 1
            wave = []
            for name, counter in votes.items():
                unit[name] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                wave.append(name)

    spread(forward=False)
    spread(forward=True)
    unit.update(special)
    for name in instances:
        unit.setdefault(name, None)
    unattributed = [name for name in instances if unit[name] is None and power[name][3] > 0]
    if unattributed:
        raise Failure(f"{len(unattributed)} cells with power reach no register, macro or port, first {unattributed[0]}")

    def kind_group(name):
        kind = kind_of(name)
        if name in clock_tree:
            return "clock tree"
        if kind == "clock gate":
            return "clock gates"
        if kind in ("flop", "latch"):
            return "flip-flops"
        if kind == "sram":
            return "SRAMs"
        return "logic"

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    cross = collections.defaultdict(float)
    for name, values in power.items():
        owner = unit[name] or "no power"
        group = kind_group(name)
        for index in range(4):
            table[owner][index] += values[index]
            kinds[group][index] += values[index]
        table[owner][4] += 1
        kinds[group][4] += 1
        cross[owner, group] += values[3]

    total = sum(values[3] for values in power.values())
    if arguments.report:
        report = json.loads(Path(arguments.report).read_text())
        signed = report["figures"]["power_mw"] * 1e-3
        if abs(total - signed) > 1e-4 * signed:
            raise Failure(f"the table sums to {total * 1e3:.3f} mW, sign-off gives power_mw {signed * 1e3:.3f}")

    # Clock gates: enable duty and the flops behind each
    gates = []
    flops = [name for name in instances if kind_of(name) in ("flop", "latch") and unit[name] != "spares"]
    behind = collections.Counter(gate for gate in gate_of_flop.values() if gate)
    for gate in sorted(clock_gates):
        enable = activity.get(f"{gate}.GATE")
        if enable is None:
            raise Failure(f"no activity for {gate}.GATE")
        gates.append((gate, unit[gate], enable[1], behind[gate], power[gate][3]))
    unclocked = [name for name in flops if name not in gate_of_flop]
    if unclocked:
        raise Failure(f"{len(unclocked)} flops reached by no clock port, first {unclocked[0]}")
    gated = sum(1 for name in flops if gate_of_flop[name])
    flop_units = collections.defaultdict(lambda: [0, 0])
    for name in flops:
        flop_units[unit[name]][0] += 1
        flop_units[unit[name]][1] += 1 if gate_of_flop[name] else 0

    return table, kinds, cross, gates, len(flops), gated, total, flop_units


def write(arguments, result):
    table, kinds, cross, gates, flop_count, gated, total, flop_units = result
    lines = []
    title = arguments.title
    lines += [title, "=" * len(title), ""]
    lines += [f"Generated by scripts/power_breakdown.py from {arguments.source}; do not edit.", ""]
    lines += [f"Total {total * 1e3:.3f} mW over {sum(row[4] for row in table.values())} instances.", ""]

    def grid(header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
        for row in rows:
            out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        out.append(rule)
        return out + [""]

    order = [unit for unit, _ in UNITS] + EXTRA_UNITS
    rows = []
    for owner in order + sorted(set(table) - set(order)):
        if owner not in table:
            continue
        values = table[owner]
        rows.append([owner, values[4], f"{values[3] * 1e3:.3f}", f"{values[0] * 1e3:.3f}", f"{values[1] * 1e3:.3f}",
                     f"{values[2] * 1e6:.2f}", f"{100 * values[3] / total:.1f}"])
    lines += ["By unit", "-------", ""]
    lines += grid(["unit", "instances", "total mW", "internal mW", "switching mW", "leakage uW", "share %"], rows)

    rows = []
    for kind in KINDS:
        values = kinds[kind]
        rows.append([kind, values[4], f"{values[3] * 1e3:.3f}", f"{values[0] * 1e3:.3f}", f"{values[1] * 1e3:.3f}",
                     f"{values[2] * 1e6:.2f}", f"{100 * values[3] / total:.1f}"])
    lines += ["By kind", "-------", ""]
    lines += grid(["kind", "instances", "total mW", "internal mW", "switching mW", "leakage uW", "share %"], rows)

    rows = []
    for owner in order:
        if owner in table:
            rows.append([owner] + [f"{cross[owner, kind] * 1e3:.3f}" for kind in KINDS])
    lines += ["By unit and kind (mW)", "---------------------", ""]
    lines += grid(["unit"] + KINDS, rows)

    rows = [[gate, owner, f"{duty:.3f}", count, f"{watts * 1e6:.1f}"] for gate, owner, duty, count, watts in gates]
    lines += ["Clock gates", "-----------", ""]
    lines += grid(["gate", "unit", "enable duty", "flops behind", "own uW"], rows)
    lines += [f"{gated} of {flop_count} flip-flop clock pins ({100 * gated / flop_count:.1f}%) lie behind a clock gate.",
              ""]
    rows = [[owner, flop_units[owner][0], flop_units[owner][1], f"{100 * flop_units[owner][1] / flop_units[owner][0]:.1f}"]
            for owner in order if flop_units[owner][0]]
    lines += grid(["unit", "flip-flops", "behind a gate", "share %"], rows)
    text = "\n".join(lines)
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run read")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--report", help="report.json of the run, whose power_mw the table must sum to")
    parser.add_argument("--title", default="Power by unit and kind")
    parser.add_argument("--source", default="a sign-off run")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        write(arguments, breakdown(arguments))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
