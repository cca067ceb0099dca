#!/usr/bin/env python3
"""Compare the testbench cases of two releases whose out_repaired rules differ.

Up to release 1.3 out_repaired marks the gap samples of a repaired chirp only;
from release 1.4 on it marks the gap samples of every chirp that is not
flagged, a bypassed chirp's included. The cases of the later release may
therefore differ from the earlier ones in two ways and no other:

* an output record whose out_repaired goes from 0 to 1, whose data is zero
  (a blanked gap sample), whose out_overflow is 0, inside an output block (E or
  A) that in the earlier cases carries out_repaired and out_overflow on no
  sample, which is the output of a bypassed chirp or of one without gaps;
* records added at the end of a run that is named with --extended, made of
  whole chirps (each C record's chirp closed by an E block of 512 outputs).

A line of either file that does not parse, a comment line other than one
added line that starts with '# release ', and any other difference are
failures. The table goes to standard output, one row a run.
"""

import argparse
import re
import sys
from pathlib import Path

POINTS = 512
RECORD = {
    "S": re.compile(r"S [0-9a-f]{16}"),
    "X": re.compile(r"X (ring|core|nested)"),
    "U": re.compile(r"U [0-9a-f]{16} [a-z]+"),
    "C": re.compile(r"C \d+"),
    "I": re.compile(r"I [0-9a-f]{8} [01]"),
    "E": re.compile(r"E \d+"),
    "A": re.compile(r"A \d+"),
    "O": re.compile(r"O [0-9a-f]{8} [01] [01] [01]"),
}


class Unparsed(Exception):
    pass


def read(path):
    comments, records = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line)
            continue
        pattern = RECORD.get(line[:1])
        if pattern is None or not pattern.fullmatch(line):
            raise Unparsed(f"{path}:{number}: cannot parse '{line}'")
        records.append(line)
    return comments, records


def blocks(records):
    """Index of the output block (E or A record) that each O record belongs to."""
    owner, current = [], None
    for index, record in enumerate(records):
        if record[0] in "EA":
            current = index
        elif record[0] != "O":
            current = None
        owner.append(current if record[0] == "O" else None)
    return owner


def quiet_blocks(records, owner):
    """Output blocks that carry neither out_repaired nor out_overflow."""
    loud = set()
    for index, record in enumerate(records):
        if record[0] == "O":
            _, _, _, repaired, overflow = record.split()
            if repaired == "1" or overflow == "1":
                loud.add(owner[index])
    return {index for index, record in enumerate(records) if record[0] in "EA"} - loud


def whole_chirps(added):
    """Number of whole chirps in added records, or an error."""
    chirps, open_chirp, outputs = 0, False, None
    for record in added:
        kind = record[0]
        if kind == "C":
            if open_chirp:
                return None, f"chirp opened twice: '{record}'"
            open_chirp = True
        elif kind == "E":
            if not open_chirp or outputs is not None:
                return None, f"E record without an open chirp: '{record}'"
            outputs = 0
        elif kind == "O":
            if outputs is None:
                return None, f"output outside a block: '{record}'"
            outputs += 1
            if outputs == POINTS:
                chirps, open_chirp, outputs = chirps + 1, False, None
        elif kind not in "SI":
            return None, f"record of kind {kind} in added chirps: '{record}'"
    if open_chirp or outputs is not None:
        return None, "the added records end inside a chirp"
    return chirps, None


def compare(before_path, after_path, extended):
    errors = []
    before_comments, before = read(before_path)
    after_comments, after = read(after_path)

    added_comments = [line for line in after_comments if line not in before_comments]
    lost_comments = [line for line in before_comments if line not in after_comments]
    if lost_comments:
        errors.append(f"comment lines lost: {lost_comments}")
    if len(added_comments) > 1 or any(not line.startswith("# release ") for line in added_comments):
        errors.append(f"comment lines added beyond one release line: {added_comments}")

    if len(after) < len(before):
        errors.append(f"{len(before) - len(after)} records fewer")
    common = min(len(before), len(after))
    owner = blocks(before)
    quiet = quiet_blocks(before, owner)
    flags, changed_blocks, others = 0, set(), 0
    for index in range(common):
        old, new = before[index], after[index]
        if old == new:
            continue
        if old[0] == "O" and new[0] == "O":
            _, old_data, old_end, old_repaired, old_overflow = old.split()
            _, new_data, new_end, new_repaired, new_overflow = new.split()
            if (old_data == new_data == "00000000" and old_end == new_end and old_overflow == new_overflow == "0"
                    and old_repaired == "0" and new_repaired == "1" and owner[index] in quiet):
                flags += 1
                changed_blocks.add(owner[index])
                continue
        others += 1
        if others <= 5:
            errors.append(f"record {index + 1}: '{old}' became '{new}'")
    if others > 5:
        errors.append(f"{others - 5} more records differ beyond the rule")

    added = after[len(before):]
    added_chirps = 0
    if added:
        if before_path.stem not in extended:
            errors.append(f"{len(added)} records added to a run not named as extended")
        else:
            added_chirps, problem = whole_chirps(added)
            if problem:
                errors.append(problem)
                added_chirps = 0
    elif before_path.stem in extended:
        errors.append("named as extended, but no records added")
    return dict(records=len(before), flags=flags, chirps=len(changed_blocks), added=len(added),
                added_chirps=added_chirps), errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", type=Path, required=True, help="cases of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="cases of the later release")
    parser.add_argument("--extended", action="append", default=[], help="a run that gains chirps at its end")
    arguments = parser.parse_args()

    before_runs = sorted(path.stem for path in arguments.before.glob("*.txt"))
    after_runs = sorted(path.stem for path in arguments.after.glob("*.txt"))
    failures = 0
    if not before_runs:
        print(f"error: no cases in {arguments.before}")
        failures += 1
    if before_runs != after_runs:
        print(f"error: runs differ: {sorted(set(before_runs) ^ set(after_runs))}")
        failures += 1
    for name in arguments.extended:
        if name not in before_runs:
            print(f"error: extended run {name} is not among the cases")
            failures += 1

    print(f"{'run':13s} {'records':>8s} {'flags 0 to 1':>13s} {'in chirps':>10s} {'added records':>14s} "
          f"{'added chirps':>13s}  result")
    for name in sorted(set(before_runs) & set(after_runs)):
        try:
            row, errors = compare(arguments.before / f"{name}.txt", arguments.after / f"{name}.txt",
                                  arguments.extended)
        except Unparsed as problem:
            print(f"{name:13s} error: {problem}")
            failures += 1
            continue
        print(f"{name:13s} {row['records']:8d} {row['flags']:13d} {row['chirps']:10d} {row['added']:14d} "
              f"{row['added_chirps']:13d}  {'as ruled' if not errors else 'FAIL'}")
        for error in errors:
            print(f"    error: {name}: {error}")
        failures += len(errors)

    if failures:
        print(f"CASES FAIL: {failures} differences beyond the out_repaired rule")
        return 1
    print("CASES PASS: the later cases differ only in out_repaired on blanked samples of quiet chirps "
          "and in whole chirps added to the extended runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
