"""Layout GDS from the routed DEF and the cells' GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that have no GDS, by pattern")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with every macro as a placeholder for its GDS
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}")

    # fill the placeholders from the cells' GDS
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # Cells without a GDS stay empty, as the kit ships no layout for its SRAM
    # models. Any other cell left without a layout is a fault.
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            cell.ghost_cell = False
            print(f"merge_gds: {cell.name} has no GDS and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    # drop cells that nothing places, then write
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(unused)
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
