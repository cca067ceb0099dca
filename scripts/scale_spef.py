#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled."""

import argparse
import sys


def scale(source, target, factor):
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            elif section == "*CAP" and len(words) in (3, 4):
                line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("factor", type=float)
    parser.add_argument("target")
    args = parser.parse_args()
    scale(args.source, args.target, args.factor)
    return 0


if __name__ == "__main__":
    sys.exit(main())
