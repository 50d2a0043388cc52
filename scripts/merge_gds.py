"""Layout GDS from the routed DEF and the cells' GDS."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_blocks(paths):
    """The SIZE of every block MACRO in the LEF files, by name."""
    sizes = {}
    for path in paths:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, block = words[1], False
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    block = words[1].rstrip(";") == "BLOCK"
                elif name and block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_places(path, masters, dbu):
    """The DEF locations of the components of the given masters, in um."""
    places = {master: set() for master in masters}
    scale = 1000.0
    with open(path) as lines:
        text = lines.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        scale = float(units.group(1))
    section = text[text.find("COMPONENTS"):text.find("END COMPONENTS")]
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        if master in places:
            places[master].add((round(int(x) / scale, 3), round(int(y) / scale, 3)))
    return places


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

    # The reader puts a mirrored block's origin at the DEF location, as if
    # the block had no size, which drops a flipped partition (FS) one height
    # below its place. Move each such instance so that its LEF box starts at
    # its DEF location again.
    sizes = lef_blocks(args.lef)
    places = def_places(args.def_file, sizes, layout.dbu)
    moved = 0
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in sizes:
            continue
        trans = inst.dcplx_trans
        width, height = sizes[name]
        box = trans * db.DBox(0, 0, width, height)
        corner = (round(box.left, 3), round(box.bottom, 3))
        origin = (round(trans.disp.x, 3), round(trans.disp.y, 3))
        if corner in places[name] or origin not in places[name]:
            continue
        inst.dcplx_trans = db.DCplxTrans(db.DVector(trans.disp.x - box.left, trans.disp.y - box.bottom)) * trans
        moved += 1
    print(f"merge_gds: {moved} mirrored blocks moved onto their DEF places")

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

    # Write no time stamps, so that the same layout gives the same file: sign-off judges a level's partition by the
    # file's contents.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
