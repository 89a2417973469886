#!/usr/bin/env python3
"""Pinout of the final layout"""

import argparse
import csv
import os
import re
import sys
import textwrap

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SIDES = ["west", "south", "east", "north"]
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8, "nine": 9,
           "ten": 10, "eleven": 11, "twelve": 12}
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                "sg13g2_IOPadIOVss": "IOVSS"}
SIGNAL_CELL = re.compile(r"^sg13g2_IOPad(In|Out|TriOut|InOut|Analog)(\d+mA)?$")
DIRECTIONS = {"In": "in", "Out": "out", "TriOut": "out", "InOut": "inout", "Analog": "analog"}
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}
COLUMNS = ["pad", "name", "side", "x_um", "y_um", "cell", "direction", "drive", "instance"]

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_specification(path):
    """Side and direction of each signal from the port table, and the count of each supply"""
    with open(path) as text:
        lines = text.read().splitlines()
    start = next((index for index, line in enumerate(lines[:-1])
                  if line.strip() == "Ports" and re.match(r"^-{3,}$", lines[index + 1])), None)
    if start is None:
        raise ValueError(f"{path} has no Ports section")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index].strip() and re.match(r"^([-=~^])\1{2,}$", lines[index + 1])), len(lines))
    section = lines[start:end]

    # Rows of the first list-table whose header names Port and Side
    rows, row = [], None
    for line in section:
        match = re.match(r"^\s*(\*)?\s+- ?(.*)$", line)
        if match and match.group(1):
            row = [match.group(2).strip()]
            rows.append(row)
        elif match and row is not None:
            row.append(match.group(2).strip())
        elif line.strip() and not line.startswith(" ") and rows:
            break
    if not rows or rows[0][:3] != ["Port", "Side", "Dir"]:
        raise ValueError(f"{path} has no table of ports with their side and direction")
    signals = {}
    for cells in rows[1:]:
        name, side, direction = cells[0].strip("`"), cells[1], cells[2]
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if bus:
            low, high = sorted((int(bus.group(2)), int(bus.group(3))))
            names = [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names = [name]
        for signal in names:
            signals[signal] = (side, direction)

    # Supply counts from the prose, such as "five core VDD and five VSS pads"
    prose = " ".join(line.strip() for line in section)
    supplies = {}
    for word, net in re.findall(r"\b(\w+) (?:core )?(VDD|VSS|IOVDD|IOVSS)\b", prose):
        if word.lower() in NUMBERS or word.isdigit():
            supplies[net] = NUMBERS.get(word.lower()) or int(word)
    if sorted(supplies) != ["IOVDD", "IOVSS", "VDD", "VSS"]:
        raise ValueError(f"{path} gives no count of VDD, VSS, IOVDD and IOVSS pads")
    return signals, supplies


def read_sizes():
    sizes = {}
    for name in ["sg13g2_io.lef", "bondpad_70x70.lef"]:
        master = None
        with open(os.path.join(KIT, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Pads, bond pads and port shapes, up to the end of the PINS section"""
    design = {"components": {}, "pins": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith(("COMPONENTS ", "PINS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                if section == "PINS":
                    break
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            text_of = statement
            statement = ""
            if section == "COMPONENTS" and words[0] == "-":
                if not words[2].startswith(("sg13g2_IOPad", "bondpad")):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text_of)
                design["components"][words[1]] = {
                    "master": words[2],
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                }
            elif section == "PINS" and words[0] == "-":
                net = re.search(r"\+ NET (\S+)", text_of)
                direction = re.search(r"\+ DIRECTION (\w+)", text_of)
                ports = []
                for port in re.split(r"\+ PORT", text_of)[1:] or [text_of]:
                    shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                    if shape and place:
                        ports.append((tuple(int(value) for value in shape.groups()),
                                      (int(place.group(1)), int(place.group(2)), place.group(3))))
                design["pins"].append({
                    "name": words[1],
                    "net": net.group(1) if net else words[1],
                    "direction": direction.group(1).lower() if direction else "",
                    "ports": ports,
                })
    if "die" not in design or "dbu" not in design:
        raise ValueError(f"{path} has no DIEAREA or UNITS")
    return design


def box(part, sizes, dbu):
    x, y, orient = part["place"]
    width, height = sizes[part["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def side_of(box_um, die_um):
    distances = {"west": box_um[0] - die_um[0], "east": die_um[2] - box_um[2],
                 "south": box_um[1] - die_um[1], "north": die_um[3] - box_um[3]}
    return min(distances, key=distances.get)


def port_centre(shape, place, dbu):
    left, bottom, right, top = shape
    x, y, orient = place
    a, b, c, d = ORIENT.get(orient, ORIENT["N"])
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    return ((x + a * middle_x + b * middle_y) / dbu, (y + c * middle_x + d * middle_y) / dbu)


def describe(cell):
    """Direction and drive strength from the pad cell's name"""
    if cell in SUPPLY_CELLS:
        return "supply", ""
    match = SIGNAL_CELL.match(cell)
    if not match:
        return None, None
    drive = match.group(2)[:-2] + " mA" if match.group(2) else ""
    return DIRECTIONS[match.group(1)], drive


def number_pads(pads):
    """Counter-clockwise from the north end of the west side"""
    order = {
        "west": lambda pad: -pad["y_um"],
        "south": lambda pad: pad["x_um"],
        "east": lambda pad: pad["y_um"],
        "north": lambda pad: -pad["x_um"],
    }
    numbered = []
    for side in SIDES:
        numbered += sorted((pad for pad in pads if pad["side"] == side), key=order[side])
    for number, pad in enumerate(numbered, 1):
        pad["pad"] = number
    return numbered


def page_text(pads, die_um, bond_size):
    headings = ["Pad", "Name", "Side", "X (um)", "Y (um)", "Cell", "Direction", "Drive"]
    rows = [[str(pad["pad"]), f"``{pad['name']}``", pad["side"], f"{pad['x_um']:.3f}", f"{pad['y_um']:.3f}",
             f"``{pad['cell']}``", pad["direction"], pad["drive"] or "-"] for pad in pads]
    widths = [max(len(row[index]) for row in rows + [headings]) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(widths[index]) for index, cell in enumerate(cells)).rstrip()

    counts = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDES}
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    paragraphs = [
        "This page is generated from the final layout's DEF by ``make check-pinout``.",
        f"The {width:,.0f} x {height:,.0f} um die holds {len(pads)} pads: {counts['north']} on the north side, "
        f"{counts['west']} on the west, {counts['east']} on the east and {counts['south']} on the south. "
        "They are numbered counter-clockwise, seen from above, from the north end of the west side. "
        f"Each position is the centre of the pad's {bond_size[0]:.0f} x {bond_size[1]:.0f} um bond pad "
        "on TopMetal2, measured from the lower-left corner of the die. "
        "The direction and drive are those of the pad cell, and a supply pad is named by its net.",
    ]
    page = ["Sumo-Topaz pinout", "=================", ""]
    for paragraph in paragraphs:
        page += [textwrap.fill(paragraph, width=79), ""]
    page += [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]
    return "\n".join(page)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--spec", default="doc/interface.rst", help="page with the port table")
    parser.add_argument("--csv", help="pinout table to write")
    parser.add_argument("--page", help="reStructuredText page to write")
    arguments = parser.parse_args()

    try:
        print(f"Reading the port table of {arguments.spec}")
        signals, supplies = read_specification(arguments.spec)
        print(f"  {len(signals)} signals, " + ", ".join(f"{count} {net}" for net, count in supplies.items()))
        print(f"Reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        sizes = read_sizes()
    except (OSError, ValueError) as error:
        print(f"Error: {error}")
        return 1
    dbu = design["dbu"]
    die_um = tuple(value / dbu for value in design["die"])
    components = design["components"]
    print(f"  {sum(1 for part in components.values() if part['master'].startswith('sg13g2_IOPad'))} pad ring cells, "
          f"{len(design['pins'])} ports")

    # Ports by the centre of each of their shapes
    ports_at = {}
    for pin in design["pins"]:
        for shape, place in pin["ports"]:
            x, y = port_centre(shape, place, dbu)
            ports_at[(round(x, 3), round(y, 3))] = pin

    # Pads with their bond pads and ports
    print("Pads")
    pads = []
    for name, part in sorted(components.items()):
        cell = part["master"]
        if not cell.startswith("sg13g2_IOPad"):
            continue
        direction, drive = describe(cell)
        if direction is None:
            check(False, f"{name}: pad cell {cell} is not known")
            continue
        if not part["place"]:
            check(False, f"{name} is placed")
            continue
        bond = components.get(f"IO_BOND_{name}")
        if not bond or not bond["place"]:
            check(False, f"{name} has a placed bond pad IO_BOND_{name}")
            continue
        bond_box = box(bond, sizes, dbu)
        x, y = (bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2
        side = side_of(box(part, sizes, dbu), die_um)
        bond_side = side_of(bond_box, die_um)
        if bond_side != side:
            check(False, f"{name} on the {side} side has its bond pad on the {bond_side} side")
        pin = ports_at.get((round(x, 3), round(y, 3)))
        if cell in SUPPLY_CELLS:
            label = SUPPLY_CELLS[cell]
            if pin and pin["net"] != label:
                check(False, f"{name} ({cell}) carries {pin['net']}, not {label}")
        elif pin:
            label = pin["name"]
        else:
            check(False, f"{name}: no port lies on its bond pad at ({x:.3f}, {y:.3f}) um")
            continue
        pads.append({"name": label, "side": side, "x_um": x - die_um[0], "y_um": y - die_um[1], "cell": cell,
                     "direction": direction, "drive": drive, "instance": name})
    cells = sum(1 for part in components.values() if part["master"].startswith("sg13g2_IOPad"))
    check(len(pads) == cells, f"{len(pads)} of {cells} pad cells with a bond pad and a port")
    pads = number_pads(pads)

    # Pad count and supplies
    print("Counts")
    expected = len(signals) + sum(supplies.values())
    check(len(pads) == expected, f"{len(pads)} of {expected} pads")
    for net, count in supplies.items():
        found = sum(1 for pad in pads if pad["name"] == net)
        check(found == count, f"{found} {net} pads, {count} in the port table")
    for side in SIDES:
        print(f"  {side}: {sum(1 for pad in pads if pad['side'] == side)} pads")

    # Signal pads against the port table
    print("Signals")
    before = len(failures)
    found = {}
    for pad in pads:
        if pad["name"] not in supplies:
            found.setdefault(pad["name"], []).append(pad)
    for signal, (side, direction) in signals.items():
        placed = found.get(signal, [])
        if not placed:
            check(False, f"{signal} has no pad")
            continue
        if len(placed) > 1:
            check(False, f"{signal} has {len(placed)} pads")
        for pad in placed:
            if pad["side"] != side:
                check(False, f"{signal} on the {pad['side']} side, the port table puts it on the {side}")
            if pad["direction"] != direction:
                check(False, f"{signal} is an {pad['direction']} pad ({pad['cell']}), the port table says {direction}")
    for signal, placed in found.items():
        if signal not in signals:
            check(False, f"extra pad {placed[0]['instance']} for {signal}, which the port table lacks")
    if len(failures) == before:
        check(True, f"{len(found)} signal pads for the {len(signals)} signals of the port table, "
                    "each on its side and of its direction")

    if failures:
        print(f"Pinout check: {len(failures)} failed, nothing written")
        return 1

    # Write the table
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            for pad in pads:
                writer.writerow({**pad, "x_um": f"{pad['x_um']:.3f}", "y_um": f"{pad['y_um']:.3f}"})
        print(f"Pinout written to {arguments.csv}")
    if arguments.page:
        bond_sizes = {sizes[components[f"IO_BOND_{pad['instance']}"]["master"]] for pad in pads}
        page = page_text(pads, die_um, sorted(bond_sizes)[0])
        old = open(arguments.page).read() if os.path.isfile(arguments.page) else None
        if page == old:
            print(f"{arguments.page} unchanged")
        else:
            with open(arguments.page, "w") as output:
                output.write(page)
            print(f"{arguments.page} written")
    print("Pinout check: passed")
    for pad in pads[:5]:
        print("  " + ", ".join(str(pad[column]) for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
