#!/usr/bin/env python3
"""Drawn density of each fill-checked layer of a GDS, over the whole top cell and in square windows."""

import argparse
import sys

import klayout.db as db

# GDS layer and datatype of the kit's drawn shapes and pins
LAYERS = {
    "Activ": [(1, 0)],
    "GatPoly": [(5, 0)],
    "Metal1": [(8, 0), (8, 2)],
    "Metal2": [(10, 0), (10, 2)],
    "Metal3": [(30, 0), (30, 2)],
    "Metal4": [(50, 0), (50, 2)],
    "Metal5": [(67, 0), (67, 2)],
    "TopMetal1": [(126, 0), (126, 2)],
    "TopMetal2": [(134, 0), (134, 2)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", type=float, default=800.0, help="window edge, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    box = top.dbbox()
    chip = db.Region(top.bbox())
    chip_area = box.width() * box.height()
    step = int(args.window / layout.dbu)

    print(f"{'layer':<10} {'global %':>9} {'window min %':>13} {'window max %':>13}")
    for name, pairs in LAYERS.items():
        region = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        region.merge()
        total = region.area() * layout.dbu ** 2

        # Windows from the lower left corner, the last row and column flush with the far edges
        bbox = top.bbox()
        xs = list(range(bbox.left, max(bbox.left + 1, bbox.right - step + 1), step)) or [bbox.left]
        ys = list(range(bbox.bottom, max(bbox.bottom + 1, bbox.top - step + 1), step)) or [bbox.bottom]
        if xs[-1] + step < bbox.right:
            xs.append(bbox.right - step)
        if ys[-1] + step < bbox.top:
            ys.append(bbox.top - step)
        ratios = []
        for x in xs:
            for y in ys:
                window = db.Region(db.Box(x, y, min(x + step, bbox.right), min(y + step, bbox.top))) & chip
                window_area = window.area()
                if window_area:
                    ratios.append((region & window).area() / window_area)
        print(f"{name:<10} {100 * total / chip_area:9.1f} {100 * min(ratios):13.1f} {100 * max(ratios):13.1f}")


if __name__ == "__main__":
    main()
