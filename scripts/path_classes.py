#!/usr/bin/env python3
"""Setup endpoints by path class, failing and near ones counted, from flow/endpoint_report.tcl's table."""

import argparse
import re
import sys
from pathlib import Path

# Path classes, first match wins. Each is (name, start pattern, end pattern).
CLASSES = [
    ("resets", r"_reset_sync\.stages", r""),
    ("SRAM read data", r"\.u_macro/A_DOUT", r""),
    ("SRAM inputs", r"", r"\.u_macro/A_"),
    ("clock gate enables", r"", r"(u_gate|_gate\.u_gate|clock_gate).*/GATE$"),
    ("sorter decision loop", r"", r"u_sorter\.g_element\[\d+\]\.u_element\.(held_bin|held_valid|out_bin|out_valid)"),
    ("sorter entry", r"", r"u_sorter\.entry_"),
    ("sorter read-out", r"u_sorter\.", r"u_sorter\.(kept_|read_|rank_)"),
    ("butterfly stages", r"", r"u_butterfly\."),
    ("twiddle ROM", r"", r"u_twiddle_rom\."),
    ("engine addresses and work bank write data", r"", r"(u_engine\.|u_work_bank\d\.)"),
    ("burst detector", r"", r"u_detector\."),
    ("chirp writer and buffers", r"", r"(u_writer\.|u_chirp_buffer\d\.)"),
    ("output", r"", r"u_output\."),
    ("ring and its synchronizers", r"", r"(u_ring\.|_sync\.)"),
    ("sequencer and sorter control", r"", r"(u_sequencer\.|u_sorter\.)"),
]
PORTS = "ports"
OTHER = "other"


def classify(start, end):
    if "/" not in start or "/" not in end:
        return PORTS
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return OTHER


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack", "startpoint", "endpoint"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path)
    parser.add_argument("--near", type=float, required=True, help="upper slack bound of a near endpoint, ns")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"FAIL path classes: {error}")
        return 1
    if not rows:
        print(f"FAIL path classes: {args.table} lists no endpoint")
        return 1
    classes = {}
    for slack, start, end in rows:
        classes.setdefault(classify(start, end), []).append((slack, start, end))
    order = [name for name, _, _ in CLASSES] + [PORTS, OTHER]

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"{len(rows)} endpoints in {args.table.name}, worst {min(rows)[0]:+.3f} ns, "
          f"{sum(1 for slack, _, _ in rows if slack < args.near)} below {args.near:.2f} ns.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    print("     - endpoints")
    print("     - failing")
    print(f"     - near (0 to {args.near:.2f} ns)")
    print("     - worst slack (ns)")
    print("     - worst path")
    for name in order:
        found = classes.get(name, [])
        failing = sum(1 for slack, _, _ in found if slack < 0)
        near = sum(1 for slack, _, _ in found if 0 <= slack < args.near)
        print(f"   * - {name}")
        print(f"     - {len(found)}")
        print(f"     - {failing}")
        print(f"     - {near}")
        if found:
            slack, start, end = min(found)
            print(f"     - {slack:+.3f}")
            print(f"     - ``{short(start)}`` to ``{short(end)}``")
        else:
            print("     - none")
            print("     - none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
