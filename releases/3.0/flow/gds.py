"""GDS of the routed block: the DEF's wires and vias with the kit's cell and SRAM layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map from LEF and DEF to GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells come in empty from the DEF and take their shapes from the GDS files
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_fills = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for path in args.gds:
        layout.read(path)

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = [name for name in missing if name in used]
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # Cells that only the GDS files brought, and that the design does not use, are dropped
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep and cell.is_top():
            cell.prune_cell()

    top.name = args.top
    layout.write(args.out)
    print(f"wrote {args.out}: top cell {args.top}, {len(keep) - 1} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
