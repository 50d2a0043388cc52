#!/usr/bin/env python3
# Block current in sign-off's grid solve

import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir_block_entry: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unreadable number {text!r} in {where}")


parser = argparse.ArgumentParser(
    description="Quote the lines of sign-off's grid solve that feed each hardened block."
)
parser.add_argument("ir_folder", type=Path, help="sign-off's ir folder, with NET.tcl, NET.current.csv and NET.voltage.csv")
parser.add_argument("layout", type=Path, help="the DEF that sign-off read, for the blocks' places")
parser.add_argument("abstract", type=Path, help="the block's LEF, for its supply pins")
parser.add_argument("--net", default="VDD")
parser.add_argument("--blocks", nargs="+", default=["u_antenna0", "u_antenna1", "u_antenna2", "u_antenna3"])
parser.add_argument("--margin", type=float, default=5.0, help="reach beyond the block for its worst neighbour, in um")
parser.add_argument("--rows", type=int, default=4, help="lines quoted of each kind")
arguments = parser.parse_args()

script = arguments.ir_folder / f"{arguments.net}.tcl"
currents = arguments.ir_folder / f"{arguments.net}.current.csv"
voltages = arguments.ir_folder / f"{arguments.net}.voltage.csv"
for path in (script, currents, voltages, arguments.layout, arguments.abstract):
    if not path.is_file():
        fail(f"no {path}")

# read the supply, the block powers and the lines that attach them
print(f"ir_block_entry: reading {script}")
supply = None
powers = {}
quotes = []
with open(script) as channel:
    for line_number, line in enumerate(channel, start=1):
        if line.startswith("set ::so::volts "):
            supply = number(line.split('"')[1], f"{script}:{line_number}")
            quotes.append((line_number, line.rstrip()))
        elif line.startswith("set ::so::ohms "):
            quotes.append((line_number, line.rstrip()))
        elif line.startswith("set ::so::watts "):
            for block in arguments.blocks:
                match = re.search(rf'"{re.escape(block)}" "([^"]+)"', line)
                if match is None:
                    fail(f"{script}:{line_number} sets no power of {block}")
                powers[block] = number(match.group(1), f"{script}:{line_number}")
                quotes.append((line_number, f"... {match.group(0)} ...  (from column {match.start() + 1})"))
        elif "set_inst_power" in line or "analyze_power_grid" in line:
            quotes.append((line_number, line.rstrip()))
if supply is None or len(powers) != len(arguments.blocks):
    fail(f"{script} gives no supply or not every block power")
print(f"== {script.name}")
for line_number, text in quotes:
    print(f"{line_number}: {text}")

# read the block's size and its pin shapes on their layer
print(f"ir_block_entry: reading {arguments.abstract}")
size = None
pin_rects = []
pin_layer = None
with open(arguments.abstract) as channel:
    in_pin = False
    layer = None
    for line in channel:
        words = line.split()
        if words[:1] == ["SIZE"] and size is None:
            size = (number(words[1], arguments.abstract), number(words[3], arguments.abstract))
        elif words[:2] == ["PIN", arguments.net]:
            in_pin = True
        elif in_pin and words[:2] == ["END", arguments.net]:
            break
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            pin_rects.append([number(value, arguments.abstract) for value in words[1:5]])
            if pin_layer not in (None, layer):
                fail(f"{arguments.net} has pins on {pin_layer} and {layer} in {arguments.abstract}")
            pin_layer = layer
if size is None or not pin_rects:
    fail(f"{arguments.abstract} gives no size or no {arguments.net} pins")


def place(rect, origin, orient):
    width, height = size
    left, bottom, right, top = rect
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (origin[0] + left, origin[1] + bottom, origin[0] + right, origin[1] + top)


# place each block and its pins from the layout's components
print(f"ir_block_entry: reading {arguments.layout}")
boxes = {}
terminals = {}
units = None
with open(arguments.layout) as channel:
    for line in channel:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = number(line.split()[3], arguments.layout)
        match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(1) in arguments.blocks and units:
            block = match.group(1)
            origin = (int(match.group(2)) / units, int(match.group(3)) / units)
            boxes[block] = place((0.0, 0.0, size[0], size[1]), origin, match.group(4))
            terminals[block] = [place(rect, origin, match.group(4)) for rect in pin_rects]
            if len(boxes) == len(arguments.blocks):
                break
missing = [block for block in arguments.blocks if block not in boxes]
if missing:
    fail(f"{arguments.layout} places no {' '.join(missing)}")

# find each block's own node, and the worst pins
print(f"ir_block_entry: reading {voltages}")
ground = arguments.net.upper().startswith("VSS")
nodes = {}
pins = []
with open(voltages) as channel:
    reader = csv.reader(channel)
    next(reader)
    for line_number, row in enumerate(reader, start=2):
        if len(row) != 6:
            fail(f"unreadable line {voltages}:{line_number}")
        x, y, volts = (number(value, f"{voltages}:{line_number}") for value in row[3:6])
        drop = volts if ground else supply - volts
        pins.append((drop, line_number, row, x, y))
        if row[0] in arguments.blocks:
            nodes[row[0]] = (line_number, row, drop)
missing = [block for block in arguments.blocks if block not in nodes]
if missing:
    fail(f"{voltages} holds no node of {' '.join(missing)}")
pins.sort(key=lambda pin: -pin[0])
print(f"== {voltages.name}, worst pins")
for drop, line_number, row, x, y in pins[: arguments.rows + len(arguments.blocks)]:
    print(f"{line_number}: {','.join(row)}  ({drop * 1e3:.3f} mV)")

# gather every segment at a pin-layer node over a block, and the wires and vias of the layer above
print(f"ir_block_entry: reading {currents}")
at_node = collections.defaultdict(list)
upper_wires = collections.defaultdict(list)
upper_vias = collections.defaultdict(list)
pin_vias = {block: collections.defaultdict(float) for block in boxes}
if not re.fullmatch(r"M\d+", pin_layer):
    fail(f"pin layer {pin_layer} is not a metal")
stub_layer = f"M{int(pin_layer[1:]) + 1}"
with open(currents) as channel:
    reader = csv.reader(channel)
    next(reader)
    for line_number, row in enumerate(reader, start=2):
        if len(row) != 7:
            fail(f"unreadable line {currents}:{line_number}")
        if pin_layer not in (row[0], row[3]) and stub_layer not in (row[0], row[3]):
            continue
        x0, y0, x1, y1, amperes = (number(row[index], f"{currents}:{line_number}") for index in (1, 2, 4, 5, 6))
        for block, (left, bottom, right, top) in boxes.items():
            if not (left <= x0 <= right and bottom <= y0 <= top):
                continue
            entry = (line_number, row, amperes)
            if row[0] == pin_layer:
                at_node[(block, x0, y0)].append(entry)
            if row[3] == pin_layer:
                at_node[(block, x1, y1)].append(entry)
            if row[0] == pin_layer and row[3] == stub_layer:
                pin_vias[block][x0] += amperes
            elif row[0] == stub_layer and row[3] == stub_layer and x0 == x1:
                upper_wires[(block, x0)].append(entry)
            elif row[0] == stub_layer and row[3] != pin_layer:
                upper_vias[(block, x0)].append(entry)
for block in boxes:
    if not pin_vias[block]:
        fail(f"{currents} has no vias from {pin_layer} to {stub_layer} over {block}")

# report each block: the solver joins the block to one node at the middle of each pin shape
for block in arguments.blocks:
    line_number, row, drop = nodes[block]
    block_amperes = powers[block] / supply
    print(f"== {block}: {powers[block]:.6f} W at {supply} V is {block_amperes * 1e3:.2f} mA")
    print(f"{voltages.name}:{line_number}: {','.join(row)}  ({drop * 1e3:.3f} mV)")

    entries = []
    for left, bottom, right, top in terminals[block]:
        centre = ((left + right) / 2, (bottom + top) / 2)
        on_shape = [
            key for key in at_node
            if key[0] == block and left <= key[1] <= right and bottom <= key[2] <= top
        ]
        if not on_shape:
            fail(f"no {pin_layer} node on the {arguments.net} pin of {block} at {centre}")
        key = min(on_shape, key=lambda key: (key[1] - centre[0]) ** 2 + (key[2] - centre[1]) ** 2)
        entries.append((sum(entry[2] for entry in at_node[key]), key, centre))
    entered = sum(entry[0] for entry in entries)
    print(
        f"{len(entries)} pin shapes, each joined at the node nearest its middle, "
        f"take {entered * 1e3:.2f} mA in all (the block's {block_amperes * 1e3:.2f} mA)"
    )
    for amperes, key, centre in sorted(entries, key=lambda entry: -entry[0])[: arguments.rows]:
        print(f"  pin middle ({centre[0]:.3f}, {centre[1]:.3f}) joins node ({key[1]}, {key[2]}): {amperes * 1e3:.3f} mA")
        for line_number, row, amperes in at_node[key]:
            print(f"    {currents.name}:{line_number}: {','.join(row)}")

    columns = pin_vias[block]
    column = max(columns, key=columns.get)
    print(
        f"the {stub_layer} stub at x = {column} takes {columns[column] * 1e3:.2f} mA from the pins, "
        f"{100 * columns[column] / block_amperes:.1f}% of the block's current; the next take "
        + ", ".join(f"{columns[key] * 1e3:.2f} mA (x = {key})" for key in sorted(columns, key=columns.get, reverse=True)[1:4])
    )
    wires = sorted(upper_wires[(block, column)], key=lambda entry: -entry[2])
    for line_number, row, amperes in wires[: arguments.rows]:
        print(f"  {currents.name}:{line_number}: {','.join(row)}")
    vias = upper_vias[(block, column)]
    if vias:
        above = vias[0][1][3]
        print(f"  its {len(vias)} {stub_layer}-{above} vias carry {sum(entry[2] for entry in vias) * 1e3:.2f} mA up")

    left, bottom, right, top = boxes[block]
    margin = arguments.margin
    near = [
        pin for pin in pins
        if pin[2][0] != block and left - margin <= pin[3] <= right + margin and bottom - margin <= pin[4] <= top + margin
    ]
    if near:
        drop_near, near_line, near_row = near[0][0], near[0][1], near[0][2]
        print(
            f"worst other pin within {margin} um of the block: {voltages.name}:{near_line}: "
            f"{','.join(near_row)}  ({drop_near * 1e3:.3f} mV)"
        )
print("ir_block_entry: done")
