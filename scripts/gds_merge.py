"""Stream a routed DEF to GDS with the kit's cell layouts: python3 gds_merge.py ..."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout and stay empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    # A macro without a layout keeps its instance, but not the pins and
    # outline that the LEF gave it, which no mask would carry.
    empty = set(args.empty)
    for cell in layout.each_cell():
        if cell.name in empty:
            cell.clear_shapes()

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name not in empty and cell.child_cells() == 0]
    if missing:
        raise SystemExit(f"gds_merge: {len(missing)} cells have no layout, such as {missing[:5]}")

    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"gds_merge: {len(top)} top cells")
    layout.write(args.out)
    print(f"gds_merge: {top[0].name} with {layout.cells()} cells to {args.out}")


if __name__ == "__main__":
    main()
