#!/usr/bin/env python3
"""Put the wiring of the touched nets, routed in the ECO's scratch session, into the patched DEF.

The patched DEF holds every net as the patch left it, the touched ones without wiring. The scratch DEF
holds the same nets, the touched ones routed and all others made special. Each touched net's statement
in NETS is taken from the scratch DEF whole, after a check that its connections are those of the
patched DEF, and via definitions that the router added are carried over. Anything else that differs in
the touched nets, a touched net without wiring or a via of the same name defined otherwise stops the
script.
"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"error: no {name} section")
    return match


def statements(body):
    """Statements of a DEF section by name, each with its text up to and including ';'."""
    result = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        result[match.group(1)] = match.group(0)
    return result


def connections(statement):
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", statement)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True, help="the first step's list of touched nets")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    touched = []
    for number, line in enumerate(arguments.nets.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "layers":
            continue
        if fields[0] != "net" or len(fields) != 2:
            raise SystemExit(f"error: {arguments.nets}:{number}: cannot read '{line}'")
        touched.append(fields[1])
    if not touched:
        raise SystemExit(f"error: {arguments.nets} names no net")

    patched = arguments.patched.read_text()
    scratch = arguments.scratch.read_text()
    patched_nets = section(patched, "NETS")
    patched_statements = statements(patched_nets.group(2))
    scratch_statements = statements(section(scratch, "NETS").group(2))

    body = patched_nets.group(2)
    for name in touched:
        old, new = patched_statements.get(name), scratch_statements.get(name)
        if old is None or new is None:
            raise SystemExit(f"error: net {name} is missing from the {'patched' if old is None else 'scratch'} DEF")
        if "+ ROUTED" in old:
            raise SystemExit(f"error: net {name} is routed in the patched DEF")
        if "+ ROUTED" not in new:
            raise SystemExit(f"error: net {name} has no wiring in the scratch DEF")
        if connections(old) != connections(new):
            raise SystemExit(f"error: net {name} has other connections in the scratch DEF")
        if body.count(old) != 1:
            raise SystemExit(f"error: net {name} is not found once in the patched DEF")
        body = body.replace(old, new)

    # Via definitions: the scratch DEF's come first from the patched DEF, and the router may add its own
    patched_vias = section(patched, "VIAS")
    old_vias = statements(patched_vias.group(2))
    new_vias = statements(section(scratch, "VIAS").group(2))
    added = []
    for name, statement in new_vias.items():
        if name not in old_vias:
            added.append(statement)
        elif " ".join(old_vias[name].split()) != " ".join(statement.split()):
            raise SystemExit(f"error: via {name} is defined otherwise in the scratch DEF")
    via_count = len(old_vias) + len(added)
    vias = f"VIAS {via_count} ;\n{patched_vias.group(2)}{''.join(line + chr(10) for line in added)}END VIAS\n"

    out = patched[:patched_vias.start()] + vias + patched[patched_vias.end():patched_nets.start()]
    out += f"NETS {patched_nets.group(1)} ;\n{body}END NETS\n" + patched[patched_nets.end():]
    arguments.out.write_text(out)
    print(f"spliced {len(touched)} nets from {arguments.scratch} into {arguments.out}, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
