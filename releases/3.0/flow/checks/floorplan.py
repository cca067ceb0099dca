#!/usr/bin/env python3
"""Holds a placed iru database of release 3.0, as DEF, and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# Targets of the specification and of release 3.0's plan
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
DIE_AREA_GOAL = 2250000.0
HALO = 20.0
CHANNEL = 30.0
ORIENTATION = {"north": "N", "south": "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAINS = 8
SCAN_FLOP = "sg13g2_sdf"
SPARE = "spare_"
TIE_CELL = "sg13g2_tie"
RING_CLOCK = "ring_clk"
PIN_SIDES = [("north", ["in_*", "clk", "rst_n"]), ("south", ["out_*"]), ("east", ["ring_*", "scan_*"])]


def read_pin_plan(path):
    """Each edge's pins in the plan's order, as {edge: [names]}."""
    plan = {}
    for edge, body in re.findall(r"^set pin_plan_(\w+) \{(.*)\}$", path.read_text(), re.M):
        plan[edge] = re.findall(r"\{(\S+) [-\d.]+\}", body)
    return plan


def read_settings(path):
    settings = {}
    for line in path.read_text().split("\n"):
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes of macros and sites, in um."""
    sizes, sites = {}, {}
    for path in paths:
        text = path.read_text(errors="replace")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = path.read_text()
    design = {"text": text}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count) * float(step) / scale, site)
                      for site, x, y, count, step in
                      re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    design["tracks"] = re.findall(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M)

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orientation": place.group(4) if place else None,
        }

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            routed = match.group(2).split("+ ROUTED", 1)
            pins = re.findall(r"\( (\S+) (\S+) \)", routed[0])
            layers = re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2))
            design["nets"][match.group(1)] = {"pins": pins, "layers": layers}
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_of(design, settings):
    x0, y0, x1, y1 = design["die"]
    mx, my = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    return (x0 + mx, y0 + my, x1 - mx, y1 - my)


def utilization(design, settings, sizes):
    core = core_of(design, settings)
    area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in design["components"].values()
               if not part["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def pin_matches(name, patterns):
    bare = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*"), bare) for pattern in patterns)


class Netlist:
    """Connectivity of a DEF, traced through the single-input cells that repair and clock tree synthesis put in."""

    # Master prefix, input, output and whether the cell inverts
    PASS_THROUGH = [("sg13g2_buf_", "A", "X", False), ("sg13g2_dlygate", "A", "X", False),
                    ("sg13g2_inv_", "A", "Y", True)]
    CLOCK_GATE = [("sg13g2_lgcp_", "CLK", "GCLK", False), ("sg13g2_slgcp_", "CLK", "GCLK", False)]

    def __init__(self, design):
        self.parts = design["components"]
        self.ports = design["pins"]
        self.pins_of = {net: entry["pins"] for net, entry in design["nets"].items()}
        self.net_of = {(instance, pin): net for net, pins in self.pins_of.items() for instance, pin in pins}
        scan_flops = {name for name, part in self.parts.items() if part["master"].startswith(SCAN_FLOP)}
        self.spare_flops = {name for name in scan_flops if name.startswith(SPARE)}
        self.flops = scan_flops - self.spare_flops

    def reach(self, net, cells):
        """Pins behind a net and its buffers, each as (instance, pin, inverted)."""
        found, queue, seen = [], [(net, False)], {net}
        while queue:
            net, inverted = queue.pop()
            for instance, pin in self.pins_of.get(net, []):
                master = self.parts.get(instance, {}).get("master", "")
                step = next(((output_pin, inverts) for prefix, input_pin, output_pin, inverts in cells
                             if master.startswith(prefix) and pin == input_pin), None)
                if step is None:
                    found.append((instance, pin, inverted))
                    continue
                after = self.net_of.get((instance, step[0]))
                if after and after not in seen:
                    seen.add(after)
                    queue.append((after, inverted != step[1]))
        return found

    def scan_targets(self, net):
        """SCD pins and scan_out ports behind a net, as (name, inverted)."""
        return [(pin if instance == "PIN" else instance, inverted)
                for instance, pin, inverted in self.reach(net, self.PASS_THROUGH)
                if (instance == "PIN" and pin.startswith("scan_out")) or (pin == "SCD" and instance in self.flops)]

    def tied(self, instance, pin):
        """Whether a tie cell drives the pin."""
        return any(self.parts.get(driver, {}).get("master", "").startswith(TIE_CELL)
                   for driver, _ in self.pins_of.get(self.net_of.get((instance, pin)), []))

    def port_net(self, name):
        return self.net_of.get(("PIN", name))

    def chains(self):
        """Flops from each scan_in port onwards, and where and why the walk stopped."""
        heads = sorted((name for name in self.ports if name.startswith("scan_in")), key=port_index)
        taken, found = set(), []
        for head in heads:
            flops, end, problem = [], None, None
            targets = self.scan_targets(self.port_net(head))
            while True:
                here = flops[-1] if flops else head
                if not targets:
                    problem = f"{here} drives no SCD pin and no scan_out port"
                elif len(targets) > 1:
                    problem = f"{here} forks to " + ", ".join(name for name, _ in targets[:3])
                elif targets[0][1]:
                    problem = f"{here} reaches {targets[0][0]} inverted"
                elif targets[0][0] in taken:
                    problem = f"{here} leads back to {targets[0][0]}"
                elif targets[0][0] not in self.flops:
                    end = targets[0][0]
                if problem or end:
                    break
                flops.append(targets[0][0])
                taken.add(flops[-1])
                targets = self.scan_targets(self.net_of.get((flops[-1], "Q")))
            found.append({"head": head, "flops": flops, "end": end, "problem": problem})
        return found

    def holding(self):
        """Flops whose SCD takes their own Q, as before stitching."""
        return {name for name in self.flops if (name, False) in self.scan_targets(self.net_of.get((name, "Q")))}

    def clocked_by(self, port):
        net = self.port_net(port)
        if net is None:
            return set()
        return {instance for instance, pin, _ in self.reach(net, self.PASS_THROUGH + self.CLOCK_GATE)
                if pin == "CLK" and instance in self.flops}

    def first_stages(self):
        """First flop of each synchronizer, the one its own stages do not feed."""
        groups = {}
        for name in self.flops:
            match = re.fullmatch(r"(.*_sync)\.[^.]+", name.replace("\\", ""))
            if match:
                groups.setdefault(match.group(1), set()).add(name)
        firsts, unclear = {}, []
        for group, members in sorted(groups.items()):
            fed = {instance for member in members
                   for instance, pin, _ in self.reach(self.net_of.get((member, "Q")), self.PASS_THROUGH)
                   if pin == "D" and instance in members and instance != member}
            heads = members - fed
            if len(heads) == 1:
                firsts[heads.pop()] = group
            else:
                unclear.append(group)
        return firsts, unclear


def port_index(name):
    match = re.search(r"(\d+)\\?\]$", name)
    return (int(match.group(1)) if match else -1, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="DEF right after the scan flops came in")
    parser.add_argument("--placed", type=Path, required=True, help="DEF of the placed design")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells count too")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        sizes, sites = read_lef(arguments.lef)
        start, placed = read_def(arguments.start), read_def(arguments.placed)
    except (OSError, AttributeError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2

    failures = []
    results = []

    def check(passed, what, detail):
        results.append(("pass" if passed else "FAIL", what, detail))
        if not passed:
            failures.append(what)

    # Settings of the flow
    check(abs(float(settings.get("core_utilization", 0)) * 100 - UTILIZATION) < 1e-6, "setting core_utilization",
          settings.get("core_utilization"))
    check(abs(float(settings.get("core_aspect", 0)) - ASPECT) < 1e-6, "setting core_aspect", settings.get("core_aspect"))
    check(settings.get("signal_layers") == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}", "setting signal_layers",
          settings.get("signal_layers"))
    check(abs(float(settings.get("macro_halo", 0)) - HALO) <= 2.0, "setting macro_halo", settings.get("macro_halo"))
    check(float(settings.get("macro_channel", 0)) >= CHANNEL, "setting macro_channel", settings.get("macro_channel"))
    check(0 < float(settings.get("die_area_goal", 0)) <= DIE_AREA_GOAL, "setting die_area_goal",
          settings.get("die_area_goal"))
    try:
        plan = read_pin_plan(arguments.settings.parent / settings.get("pin_plan", "pin_plan.tcl"))
    except OSError as error:
        plan = {}
        print(f"note: no pin plan: {error}")
    check(set(plan) == {"north", "south", "east"} and all(plan.values()), "setting pin_plan",
          ", ".join(f"{edge} {len(names)}" for edge, names in plan.items()) or "none")

    # Outline and start utilization
    missing = sorted({part["master"] for design in (start, placed) for part in design["components"].values()} - sizes.keys())
    if missing:
        print(f"FAIL no LEF size for {', '.join(missing[:5])}")
        return 2
    value = utilization(start, settings, sizes)
    check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "start utilization", f"{value:.2f}% (target {UTILIZATION:g}%)")
    x0, y0, x1, y1 = placed["die"]
    ratio = (x1 - x0) / (y1 - y0)
    check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline", f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1")
    area = (x1 - x0) * (y1 - y0)
    check(area <= DIE_AREA_GOAL, "die area", f"{area:,.0f} um2 (goal at most {DIE_AREA_GOAL:,.0f})")

    # Macros: rows along the north and south edges from the west end, facing the core
    core = core_of(placed, settings)
    rows = {"north": settings.get("north_row_master"), "south": settings.get("south_row_master")}
    macros = {name: part for name, part in placed["components"].items() if part["master"] in rows.values()}
    check(bool(macros), "macros found", f"{len(macros)} of {', '.join(filter(None, rows.values()))}")
    keep_outs = []
    for side, master in rows.items():
        members = sorted((part["origin"][0] if part["origin"] else 0.0, name)
                         for name, part in macros.items() if part["master"] == master)
        for index, (_, name) in enumerate(members):
            part = macros[name]
            if part["origin"] is None:
                check(False, f"{name} placed", part["status"])
                continue
            box = box_of(part, sizes)
            check(part["orientation"] == ORIENTATION[side], f"{name} orientation",
                  f"{part['orientation']} (wanted {ORIENTATION[side]})")
            edge = box[3] if side == "north" else box[1]
            wanted = core[3] if side == "north" else core[1]
            check(abs(edge - wanted) < 0.01, f"{name} on the {side} edge", f"{edge:.2f} um (core edge {wanted:.2f})")
            if index == 0:
                check(abs(box[0] - core[0]) < 0.01, f"{name} at the west end", f"x {box[0]:.2f} um")
            # The pin edge faces the core: bottom for the north row, top for the south row.
            bottom = CHANNEL if side == "north" else HALO
            top = HALO if side == "north" else CHANNEL
            keep_outs.append((name, (box[0] - HALO, box[1] - bottom, box[2] + HALO, box[3] + top), box))

    # Keep-outs: no row within a macro's halo or pin channel, and after legalization no cell either
    row_height = {site: size[1] for site, size in sites.items()}
    for name, keep_out, _ in keep_outs:
        intruders = [row for row in placed["rows"]
                     if overlaps(keep_out, (row[0], row[1], row[0] + row[2], row[1] + row_height.get(row[3], 0.0)))]
        cells = [cell for cell, part in placed["components"].items() if arguments.legal and part["origin"]
                 and part["master"] not in rows.values() and overlaps(keep_out, box_of(part, sizes))]
        check(not intruders and not cells, f"{name} keep-out", f"{len(intruders)} rows and {len(cells)} cells inside")

    # Pins: each group on its edge, beyond the macro rows, and none above a macro
    ends = {side: max((box_of(part, sizes)[2] for part in macros.values() if part["master"] == master), default=0.0)
            for side, master in rows.items()}
    for side, patterns in PIN_SIDES:
        names = [name for name, pin in placed["pins"].items() if pin["use"] == "SIGNAL" and pin_matches(name, patterns)]
        wrong = []
        for name in names:
            at = placed["pins"][name]["at"]
            if at is None:
                wrong.append(f"{name} unplaced")
            elif side == "north" and not (abs(at[1] - y1) < 2.0 and at[0] > ends["north"]):
                wrong.append(f"{name} at {at[0]:.1f} {at[1]:.1f}")
            elif side == "south" and not (abs(at[1] - y0) < 2.0 and at[0] > ends["south"]):
                wrong.append(f"{name} at {at[0]:.1f} {at[1]:.1f}")
            elif side == "east" and abs(at[0] - x1) >= 2.0:
                wrong.append(f"{name} at {at[0]:.1f} {at[1]:.1f}")
        check(names and not wrong, f"{side} pins", f"{len(names)} pins" + (f", misplaced: {', '.join(wrong[:4])}" if wrong else ""))

    # Pin order: each edge's pins in the plan's order, west to east on the north and south edges, south to north
    # on the east edge
    for edge, names in plan.items():
        axis = 1 if edge == "east" else 0
        placed_names = [name for _, name in sorted((pin["at"][axis], name) for name, pin in placed["pins"].items()
                                                  if pin["at"] and name in names)]
        first = next((f"{placed_name} where the plan has {name}" for placed_name, name in zip(placed_names, names)
                      if placed_name != name), None)
        if len(placed_names) != len(names) and not first:
            first = f"{len(placed_names)} of {len(names)} pins placed"
        check(first is None, f"{edge} pin order", f"{len(names)} pins as planned" if first is None else first)

    above = []
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL" or not pin["at"]:
            continue
        for _, _, box in keep_outs:
            facing = (abs(pin["at"][1] - y1) < 2.0 and abs(box[3] - core[3]) < 0.01) or \
                     (abs(pin["at"][1] - y0) < 2.0 and abs(box[1] - core[1]) < 0.01)
            if facing and box[0] <= pin["at"][0] <= box[2]:
                above.append(name)
    check(not above, "no pin above a macro", ", ".join(above[:4]))

    # Layers: signals on Metal1 to Metal5, supplies on TopMetal1, nothing on TopMetal2
    signal_pins = {pin["layer"] for pin in placed["pins"].values() if pin["use"] == "SIGNAL"}
    supply_pins = {pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    wired = {layer for net in placed["nets"].values() for layer in net["layers"]}
    check(signal_pins <= set(SIGNAL_LAYERS) and wired <= set(SIGNAL_LAYERS) and set(placed["tracks"]) <= set(SIGNAL_LAYERS),
          "signal layers", f"pins {sorted(signal_pins)}, wires {sorted(wired)}, tracks {sorted(set(placed['tracks']))}")
    check(supply_pins == {SUPPLY_LAYER}, "supply pins", f"{sorted(supply_pins)}")
    check(not re.search(r"\bTop(Metal|Via)2\b", placed["text"]), "TopMetal2 unused", "")

    # Scan chains, once stitched
    netlist = Netlist(placed)
    chains = netlist.chains()
    if not any(chain["flops"] for chain in chains):
        held = netlist.holding()
        check(netlist.flops and held == netlist.flops, "scan flops unstitched",
              f"{len(held)} of {len(netlist.flops)} hold their own Q")
        results.append(("note", "scan chains", "not stitched yet, so the chains are not checked"))
    else:
        problems = [f"{chain['head']} stops where {chain['problem']}" for chain in chains if chain["problem"]]
        problems += [f"{chain['head']} ends on {chain['end']}" for chain in chains
                     if chain["end"] and port_index(chain["end"])[0] != port_index(chain["head"])[0]]
        check(len(chains) == CHAINS and not problems, "scan chains",
              f"{len(chains)} chains: " + ", ".join(f"{chain['head']} {len(chain['flops'])}" for chain in chains)
              + "".join(f"; {problem}" for problem in problems))

        on_chains = [flop for chain in chains for flop in chain["flops"]]
        missing = sorted(netlist.flops - set(on_chains))
        check(not missing and len(on_chains) == len(netlist.flops), "scan flops on one chain each",
              f"{len(on_chains)} of {len(netlist.flops)}"
              + (f", missing {len(missing)}: {', '.join(missing[:3])}" if missing else ""))

        # Spare flops stay off the chains, their scan data tied like their other inputs
        loose = sorted(name for name in netlist.spare_flops if not netlist.tied(name, "SCD"))
        check(not loose, "spare flops off the chains",
              f"{len(netlist.spare_flops) - len(loose)} of {len(netlist.spare_flops)} with SCD on a tie cell"
              + (f", not: {', '.join(loose[:3])}" if loose else ""))

        ring = netlist.clocked_by(RING_CLOCK)
        holders = [(chain["head"], len(ring & set(chain["flops"]))) for chain in chains if ring & set(chain["flops"])]
        alone = [chain["head"] for chain in chains if ring and set(chain["flops"]) == ring]
        spread = ", ".join(f"{head} {count}" for head, count in holders) or "no chain"
        check(len(alone) == 1, f"{RING_CLOCK} chain",
              f"{len(ring)} {RING_CLOCK} flops on {spread}" + ("" if alone else ", not a chain of their own"))

        # A synchronizer's first stage can go metastable, so it must not end a chain.
        firsts, unclear = netlist.first_stages()
        ends = [(chain["head"], chain["flops"][-1]) for chain in chains if chain["flops"]]
        wrong = [f"{head} on {flop}" for head, flop in ends if flop in firsts]
        check(firsts and not unclear and not wrong, "scan chain ends",
              f"{len(ends)} ends, {len(firsts)} synchronizer first stages"
              + (f", ends {', '.join(wrong)}" if wrong else "")
              + (f", no single first stage in {', '.join(unclear)}" if unclear else ""))

    for state, what, detail in results:
        print(f"{state:5} {what:40} {detail}")
    print(f"{len(results)} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
