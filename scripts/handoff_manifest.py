#!/usr/bin/env python3
"""Manifest of a level's hand-off folder."""

import argparse
import csv
import hashlib
import pathlib
import sys


def makers(level, source):
    # what made each file of the folder, by name
    found = {
        f"{level}.odb": f"copy of {source}/9_eco.odb, the ECO stage's database (flow/stages/eco.tcl)",
        f"{level}.def": f"copy of {source}/9_eco.def, written by the ECO stage",
        f"{level}.gds": f"copy of {source}/9_eco.gds, merged with the cells' GDS by scripts/merge_gds.py",
        f"{level}.v": f"copy of {source}/9_eco.v, the final gate netlist written by the ECO stage",
        f"{level}.lef": "flow/stages/abstract.tcl at SS on the routed database",
        f"{level}_pins.csv": f"scripts/pin_order.py from {level}.def",
        f"{level}_pins.rst": f"scripts/pin_order.py from {level}.def",
        f"{level}_shift_plan.rst": "scripts/shift_plan.py from the final netlists, the shift and capture "
                                   "constraints, and the skew and shift IR checks",
        f"{level}_scan_chains.csv": "scripts/shift_plan.py from the final netlists",
    }
    for corner in ("SS", "TT", "FF"):
        found[f"{level}_{corner}.lib"] = (f"flow/stages/abstract.tcl at {corner} on the routed database, in a session "
                                          f"of its own, from {level}_func.sdc without its driving cells")
    for corner in ("SS", "FF"):
        found[f"{level}_{corner}.spef"] = f"scripts/write_spef.tcl on {source}/9_eco.odb, {corner} extraction rules"
    for mode in ("func", "shift", "capture"):
        found[f"{level}_{mode}.sdc"] = (f"write_sdc in scripts/handoff_sdc.tcl after constraints/{level}/{mode}.sdc "
                                        "on the final netlist and its SPEF")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--source", required=True, help="folder of the level's routed results")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    out = pathlib.Path(args.out)
    expected = makers(args.level, args.source)
    present = {path.name for path in folder.iterdir() if path.is_file() and path != out}
    missing = sorted(set(expected) - present)
    strange = sorted(present - set(expected))
    if missing or strange:
        sys.exit(f"handoff_manifest: FAIL {args.level}: missing {missing or 'none'}, unknown {strange or 'none'}")

    rows = []
    for name in sorted(expected):
        digest = hashlib.sha256()
        with open(folder / name, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        rows.append([name, (folder / name).stat().st_size, digest.hexdigest(), expected[name], args.commit, args.label])
        print(f"handoff_manifest: {name} {rows[-1][1]} bytes", flush=True)
    with open(out, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "made by", "commit", "layout"])
        writer.writerows(rows)
    print(f"handoff_manifest: {args.level}: {len(rows)} files in {out}")


if __name__ == "__main__":
    main()
