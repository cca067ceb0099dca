#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one block, with the layers that each one uses in both.

Prints one line a net that was added, removed or routed otherwise, and a last line with the counts. Exits
1 when a DEF cannot be read, and 0 otherwise, since a difference is a finding and not a failure.
"""
import argparse
import re
import sys


def routed_nets(path):
    text = open(path).read()
    for section in ("NETS", "SPECIALNETS"):
        if f"\nEND {section}" not in text:
            sys.exit(f"def_net_diff: {path} has no {section} section")
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for entry in body.split(";")[:-1]:
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match is None:
            if entry.strip() and not entry.strip().startswith("NETS"):
                sys.exit(f"def_net_diff: {path}: cannot read net entry '{entry.strip()[:60]}'")
            continue
        name, rest = match.groups()
        wiring = rest.split("+ ROUTED", 1)[1] if "+ ROUTED" in rest else ""
        shapes = " ".join(wiring.split())
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", "ROUTED " + wiring))
        nets[name.replace("\\", "")] = (shapes, layers)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = routed_nets(args.before), routed_nets(args.after)
    changed = 0
    used = set()
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old is not None and new is not None and old[0] == new[0]:
            continue
        changed += 1
        old_layers = ",".join(sorted(old[1])) if old else "(no net)"
        new_layers = ",".join(sorted(new[1])) if new else "(no net)"
        if new:
            used |= new[1]
        print(f"{name}: before {old_layers or '(no wires)'}; after {new_layers or '(no wires)'}")
    print(f"nets with other wiring: {changed} of {len(after)}; layers of their new wiring: "
          f"{', '.join(sorted(used)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
