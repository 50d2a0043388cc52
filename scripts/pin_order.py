#!/usr/bin/env python3
"""Pin order of a routed level."""

import argparse
import csv
import re
import sys

EDGES = ("west", "east", "north", "south")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


def read_pins(path):
    # Die area, units and every pin of the DEF, with its shapes in die
    # coordinates. Only the header and the PINS section are read.
    die = None
    units = None
    pins = []
    section = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: the die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            section.append(line)
    if die is None or units is None or not inside:
        raise PinError(f"{path}: no DIEAREA, UNITS or PINS section")
    for statement in " ".join(section).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise PinError(f"{path}: unread pin statement: {statement.strip()[:80]}")
        pins.append(read_pin(tokens, path))
    return die, units, pins


def read_pin(tokens, path):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": []}
    rects = []
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1].lower()
            position += 2
        elif token == "USE":
            pin["use"] = tokens[position + 1]
            position += 2
        elif token == "LAYER":
            layer = tokens[position + 1]
            numbers = []
            position += 2
            while len(numbers) < 4:
                if re.match(r"^-?\d+$", tokens[position]):
                    numbers.append(int(tokens[position]))
                elif tokens[position] not in ("(", ")"):
                    raise PinError(f"{path}: {pin['name']}: unread shape near {tokens[position]}")
                position += 1
            rects.append((layer, numbers))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
            pin["shapes"].extend((layer, place(rect, x, y, orient, pin["name"])) for layer, rect in rects)
            rects = []
            position += 6
        else:
            position += 1
    if pin["use"] not in ("POWER", "GROUND") and not pin["shapes"]:
        raise PinError(f"{path}: signal pin {pin['name']} is not placed")
    return pin


def place(rect, x, y, orient, name):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    if orient not in turns:
        raise PinError(f"pin {name} has orientation {orient}")
    corners = [turns[orient](u, v) for u, v in ((x0, y0), (x1, y1))]
    xs = sorted(u + x for u, _ in corners)
    ys = sorted(v + y for _, v in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def edge_of(pin, die):
    # the edge that the pin's shapes touch, with the layer and the shape there
    x0, y0, x1, y1 = die
    found = {}
    for layer, (left, bottom, right, top) in pin["shapes"]:
        for edge, touches in (("west", left <= x0), ("east", right >= x1), ("south", bottom <= y0), ("north", top >= y1)):
            if touches:
                found.setdefault(edge, (layer, (left, bottom, right, top)))
    if len(found) != 1:
        raise PinError(f"pin {pin['name']} touches {len(found)} edges of the die")
    edge, (layer, (left, bottom, right, top)) = next(iter(found.items()))
    offset = (bottom + top) / 2 - y0 if edge in ("west", "east") else (left + right) / 2 - x0
    return edge, layer, offset


def widths(names):
    found = {}
    for name in names:
        match = BIT.match(name)
        if match:
            found[match.group(1)] = max(found.get(match.group(1), 0), int(match.group(2)) + 1)
    return found


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def top_interface(name, width):
    # Antenna a owns the a-th quarter of every fft_ bus, and stream s of
    # aligned_ is antenna s / NUM_TRP, TRP s % NUM_TRP.
    base, bit = split_bit(name)
    antennas = width["fft_valid"]
    trps = width["aligned_valid"] // antennas
    if base.startswith("fft_"):
        return f"FFT, antenna {bit // (width[base] // antennas)}"
    if base.startswith("window_"):
        return "window offset"
    if base.startswith("aligned_"):
        stream = bit // 32 if base == "aligned_data" else bit
        return f"stream {stream}, antenna {stream // trps}, TRP {stream % trps}"
    if base == "hclk":
        return "hclk"
    if base.startswith("h"):
        return "AHB-Lite"
    if base.startswith("scan_") or base == "test_mode":
        return "scan and test"
    if base in ("clk", "rst_n"):
        return "clk and rst_n"
    return None


def partition_interface(name, width):
    base, bit = split_bit(name)
    if base.startswith("fft_"):
        return "FFT"
    if base.startswith("aligned_"):
        trp = bit // 32 if base == "aligned_data" else bit
        return f"stream, TRP {trp}"
    prefixes = (("ramp_", "ramp broadcast"), ("profile_", "delay profile"), ("doppler_", "Doppler sums"),
                ("config_", "configuration"), ("scan_", "scan and test"))
    for prefix, interface in prefixes:
        if base.startswith(prefix):
            return interface
    named = {"burst_done": "burst and read-out control", "readout_hold": "burst and read-out control",
             "symbol_release": "symbol release and discard", "symbol_discard": "symbol release and discard",
             "test_mode": "scan and test", "clk": "clk and rst_n", "rst_n": "clk and rst_n"}
    return named.get(base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, choices=("rta_top", "rta_antenna"))
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--label", required=True, help="the build that the DEF comes from")
    args = parser.parse_args()

    print(f"pin_order: reading {args.def_file}", flush=True)
    try:
        die, units, pins = read_pins(args.def_file)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        width = widths(pin["name"] for pin in signals)
        classify = top_interface if args.level == "rta_top" else partition_interface
        rows = []
        for pin in signals:
            edge, layer, offset = edge_of(pin, die)
            interface = classify(pin["name"], width)
            if interface is None:
                raise PinError(f"pin {pin['name']} belongs to no interface of {args.level}")
            rows.append({"pin": pin["name"], "direction": pin["direction"], "interface": interface,
                         "edge": edge, "layer": layer, "offset": offset / units})
    except (PinError, KeyError) as error:
        sys.exit(f"pin_order: FAIL: {error}")

    # order along each edge from its lower-left end
    for edge in EDGES:
        ranked = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["offset"], row["pin"]))
        for order, row in enumerate(ranked, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    with open(args.csv, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "offset_um", "order", "interface"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"], f"{row['offset']:.3f}",
                             row["order"], row["interface"]])

    # one line an interface, in the order of its first pin on its edge
    groups = {}
    for row in rows:
        groups.setdefault(row["interface"], []).append(row)
    lines = [f".. Generated by scripts/pin_order.py from the routed DEF of {args.level} ({args.label}).", "",
             ".. list-table::", "   :header-rows: 1", ""]
    lines += [f"   * - {heading}" if index == 0 else f"     - {heading}" for index, heading in
              enumerate(("interface", "edge", "layer", "pins", "offset from the lower-left corner (um)",
                         "order on the edge", "pins of other interfaces among them"))]
    for interface, members in groups.items():
        edges = sorted({row["edge"] for row in members})
        layers = sorted({row["layer"] for row in members})
        first = min(row["order"] for row in members)
        last = max(row["order"] for row in members)
        foreign = (last - first + 1 - len(members)) if len(edges) == 1 else "spans edges"
        offsets = [row["offset"] for row in members]
        cells = (interface, ", ".join(edges), ", ".join(layers), len(members),
                 f"{min(offsets):.3f} to {max(offsets):.3f}", f"{first} to {last}", foreign)
        lines += [f"   * - {cell}" if index == 0 else f"     - {cell}" for index, cell in enumerate(cells)]
    with open(args.rst, "w") as table:
        table.write("\n".join(lines) + "\n")

    edges = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin_order: {args.level}: {len(rows)} signal pins ({edges}) in {len(groups)} interfaces")


if __name__ == "__main__":
    main()
