#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys

import numpy

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
BANK = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pad sides from the pin table
SIDES = {
    "north": ["core_clk", "rst_n", "spi_sck", "spi_csn", "spi_mosi", "spi_miso", "irq",
              "vdd_n", "vss_n"],
    "west": ["rx_clk"] + [f"rx_data{bit}" for bit in range(8)]
            + ["rx_valid", "rx_sync", "iovdd_w", "iovss_w", "vdd_w", "vss_w"],
    "east": ["out_clk"] + [f"out_data{bit}" for bit in range(16)]
            + ["out_valid", "out_sof", "out_err", "iovdd_e0", "iovss_e0", "iovdd_e1", "iovss_e1",
               "vdd_e", "vss_e"],
    "south": ["test_mode", "scan_en"] + [f"scan_in{bit}" for bit in range(4)]
             + [f"scan_out{bit}" for bit in range(4)]
             + ["mbist_fail", "vdd_s0", "vss_s0", "vdd_s1", "vss_s1"],
}

UTILIZATION_TARGET = 52.0
UTILIZATION_WINDOW = 1.0
BANK_GAP = 40.0
LEAST_SIDE_MARGIN = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
SCAN_CHAINS = 4
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")
LOCKUP = "sg13g2_dllrq_1"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK"}
FIRST_STAGE = re.compile(r"(sync|reset)[^.]*\.meta(\\?\[\d+\\?\])?(\$|$)")
SPARE_REACH = 250.0
DECAP_SHARE = 3.0
SAMPLE_STEP = 20.0
NOT_LOGIC = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill_", "sg13g2_decap_")

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_sizes():
    sizes = {}
    for name in ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", f"{BANK}.lef", f"{SMALL}.lef"]:
        master = None
        with open(os.path.join(KIT, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def nearest_distance(points, centers):
    """Manhattan distance from each point to its nearest center"""
    best = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        spread = numpy.abs(chunk[:, None, :] - centers[None, :, :]).sum(axis=2)
        best[start:start + 4096] = spread.min(axis=1)
    return best


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "rows": [], "blockages": [], "special": set(), "nets": {}, "signal_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                           float(words[11]), float(words[12])))
                for name in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", " ".join(words))
                design["components"][words[1]] = {
                    "master": words[2],
                    "place": (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None,
                    "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                }
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
                design["blockages"].append(("SOFT" in words, tuple(numbers[:4])))
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED") and index + 2 < len(words) and words[index + 2] != "0":
                        design["special"].add(words[index + 1])
            elif section == "NETS" and words[0] == "-":
                net = words[1]
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0])
                design["nets"][net] = pins
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW") and index + 1 < len(words):
                        design["signal_layers"].add(words[index + 1])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings")
    arguments = parser.parse_args()

    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    sizes = read_sizes()
    settings = read_settings(arguments.config)
    dbu = design["dbu"]
    components = design["components"]
    die = tuple(value / dbu for value in design["die"])
    rows = design["rows"]
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[4] for row in rows) / dbu,
            max(row[1] + row[3] * row[5] for row in rows) / dbu + sizes["sg13g2_inv_1"][1])

    def area_of(master):
        return sizes[master][0] * sizes[master][1]

    def box(name):
        x, y, orient = components[name]["place"]
        width, height = sizes[components[name]["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    # Utilization: logic, spares and macros in the core. Decap is left out
    # with the fill cells, since it fills every free gap that takes one (for
    # the kit's density rules) once routing starts.
    print("Utilization")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    inside = [name for name, part in components.items()
              if part["place"] and not part["master"].startswith(NOT_LOGIC)]
    area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in inside)
    utilization = 100.0 * area / core_area
    print(f"  core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, die {die[2]:.1f} x {die[3]:.1f} um")
    check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW,
          f"utilization {utilization:.1f}% within {UTILIZATION_WINDOW} points of {UTILIZATION_TARGET}%")

    # Macros, rows and orientation
    print("Macros")
    macros = {}
    for name, part in components.items():
        if part["master"] in (BANK, SMALL):
            buffer = re.search(r"u_buffer(\d)", name)
            bank = re.search(r"(?:u_bank|g_bank\\?\[)(\d)", name)
            unit = f"bank{bank.group(1)}" if part["master"] == BANK and bank else "small"
            macros[(int(buffer.group(1)), unit)] = name
    check(len(macros) == 12, f"{len(macros)} of 12 macros found by buffer and bank")
    for buffer, orient, edge in ((0, "N", core[3]), (1, "FS", core[1])):
        banks = [macros.get((buffer, f"bank{bank}")) for bank in range(5)]
        if None in banks:
            check(False, f"buffer {buffer} has all five banks")
            continue
        boxes = [box(name) for name in banks]
        check(all(components[name]["place"][2] == orient for name in banks),
              f"buffer {buffer} banks in {'R0' if orient == 'N' else 'MX'}")
        flush = boxes[0][3] if buffer == 0 else boxes[0][1]
        check(all(abs((item[3] if buffer == 0 else item[1]) - edge) < 1.0 for item in boxes),
              f"buffer {buffer} banks along the {'north' if buffer == 0 else 'south'} core edge ({flush:.2f} um)")
        gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(4)]
        check(all(abs(gap - BANK_GAP) < 1.0 for gap in gaps),
              f"buffer {buffer} banks in order {BANK_GAP:.0f} um apart ({', '.join(f'{gap:.2f}' for gap in gaps)})")
        margins = (boxes[0][0] - core[0], core[2] - boxes[4][2])
        check(min(margins) >= LEAST_SIDE_MARGIN,
              f"buffer {buffer} row {margins[0]:.2f} and {margins[1]:.2f} um from the core sides")
    upper, lower = macros.get((0, "small")), macros.get((1, "small"))
    if upper and lower:
        check(components[upper]["place"][2] == "N" and components[lower]["place"][2] == "FS",
              "small macros face each other (buffer 0 R0 above, buffer 1 MX below)")
        check(box(upper)[1] > box(lower)[3], "buffer 0 small macro above the channel, buffer 1 below")
        check(box(upper)[2] < (core[0] + core[2]) / 2, "small macros in the west half of the spine")
    names = list(macros.values())
    for index, first in enumerate(names):
        first_box = box(first)
        check(core[0] <= first_box[0] and first_box[2] <= core[2] + 0.01 and core[1] <= first_box[1]
              and first_box[3] <= core[3] + 0.01, f"{first} inside the core")
        for second in names[index + 1:]:
            second_box = box(second)
            overlap = min(first_box[2], second_box[2]) > max(first_box[0], second_box[0]) and \
                min(first_box[3], second_box[3]) > max(first_box[1], second_box[1])
            if overlap:
                check(False, f"{first} overlaps {second}")

    # Keep-outs
    print("Keep-outs")
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    check(all(components[name]["halo"] and min(components[name]["halo"]) / dbu >= halo for name in names),
          f"every macro has a halo of at least {halo:.0f} um")
    halos = [(item[0] - halo, item[1] - halo, item[2] + halo, item[3] + halo) for item in map(box, names)]
    row_boxes = [(row[0] / dbu, row[1] / dbu, (row[0] + row[2] * row[4]) / dbu, row[1] / dbu + sizes["sg13g2_inv_1"][1])
                 for row in rows]
    covered = [item for item in row_boxes for keepout in halos
               if min(item[2], keepout[2]) > max(item[0], keepout[0]) + 0.01 and
               min(item[3], keepout[3]) > max(item[1], keepout[1]) + 0.01]
    check(not covered, f"no placement row inside a macro keep-out ({len(covered)} found)")
    row_heights = {row[1] for row in rows}
    cells = [name for name, part in components.items()
             if part["place"] and part["master"].startswith("sg13g2_")
             and not part["master"].startswith(NOT_LOGIC[:3] + ("sg13g2_fill_",))]
    if all(components[name]["place"][1] in row_heights for name in cells):
        intruders = []
        for name in cells:
            cell = box(name)
            for keepout in halos:
                if min(cell[2], keepout[2]) > max(cell[0], keepout[0]) + 0.01 and \
                        min(cell[3], keepout[3]) > max(cell[1], keepout[1]) + 0.01:
                    intruders.append(name)
                    break
        check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{', such as ' + intruders[0] if intruders else ''})")
    else:
        print("  note  cells are not legalized yet, so only the rows are held to the keep-outs")
    soft = sum(1 for is_soft, _ in design["blockages"] if is_soft)
    hard = len(design["blockages"]) - soft
    check(soft >= 8, f"{soft} soft blockages in the channels between banks")
    check(hard >= 4, f"{hard} hard blockages beside the bank rows")

    # Pad sides
    print("Pad sides")
    for side, ports in SIDES.items():
        for port in ports:
            name = f"pad_{port}"
            if name not in components or not components[name]["place"]:
                check(False, f"{name} is placed")
                continue
            left, bottom, right, top = box(name)
            distances = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
            found = min(distances, key=distances.get)
            if found != side:
                check(False, f"{name} on the {side} side (found {found})")
        check(all(f"pad_{port}" in components for port in ports), f"{len(ports)} pads on the {side} side")
    pads = [name for name, part in components.items() if part["master"].startswith("sg13g2_IOPad")]
    check(len(pads) == 65, f"{len(pads)} of 65 pads")

    # Scan flops and chains
    print("Scan")
    plain = [name for name, part in components.items() if PLAIN_FLOPS.match(part["master"])]
    scan = [name for name, part in components.items() if part["master"].startswith("sg13g2_sdf")]
    check(not plain, f"every flop is a scan flop ({len(scan)} scan, {len(plain)} plain)")
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    pins_of = {}
    for (instance, pin), net in net_of.items():
        pins_of.setdefault(net, []).append((instance, pin))
    chain_inputs = [net_of.get((f"pad_scan_in{chain}", "p2c")) for chain in range(SCAN_CHAINS)]
    chain_outputs = [net_of.get((f"pad_scan_out{chain}", "c2p")) for chain in range(SCAN_CHAINS)]
    # Spares, decap and the chains are in before detailed routing, so a routed
    # layout that lacks them fails instead of skipping their checks
    routed = bool(design["signal_layers"])
    tied = [net for net in chain_outputs if any(pin == "L_LO" for _, pin in pins_of.get(net, []))]
    if tied and not routed:
        print("  note  the scan chains are not stitched yet, so the chain check is skipped")
    else:
        drivers = {}
        for (instance, pin), net in net_of.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)

        def previous(net):
            """Element that drives a scan net, through buffers and inverters, with the inversions met"""
            inversions = 0
            while net in drivers:
                instance, pin = drivers[net]
                master = components.get(instance, {}).get("master", "")
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                    inversions += master.startswith("sg13g2_inv")
                    net = net_of.get((instance, "A"))
                    continue
                return instance, inversions
            return None, inversions

        lengths = []
        lockups = 0
        test_mode = net_of.get(("pad_test_mode", "p2c"))
        for chain in range(SCAN_CHAINS):
            element, inversions = previous(net_of.get((f"pad_scan_out{chain}", "c2p")))

            # Pass the test_mode gate that holds the output low in functional mode
            held = element is not None and components.get(element, {}).get("master", "").startswith("sg13g2_and2")
            if held:
                inputs = [previous(net_of.get((element, pin))) for pin in ("A", "B")]
                gated_by = [index for index, (source, flips) in enumerate(inputs)
                            if source == "pad_test_mode" and flips % 2 == 0]
                held = len(gated_by) == 1
            check(held, f"chain {chain} reaches scan_out{chain} through an AND gate with test_mode")
            if held:
                element, flipped = inputs[1 - gated_by[0]]
                inversions += flipped
            last = element
            length = 0
            seen = set()
            while element is not None and element not in seen and not element.startswith("pad_"):
                seen.add(element)
                master = components[element]["master"]
                if master.startswith("sg13g2_sdf"):
                    length += 1
                    element, flipped = previous(net_of.get((element, "SCD")))
                elif master == LOCKUP:
                    lockups += 1
                    element, flipped = previous(net_of.get((element, "D")))
                else:
                    break
                inversions += flipped
            check(element == f"pad_scan_in{chain}", f"chain {chain} runs from scan_in{chain} to scan_out{chain}")
            check(inversions % 2 == 0, f"chain {chain} passes {inversions} inverters, an even count")
            check(last is not None and not FIRST_STAGE.search(last),
                  f"chain {chain} ends on {last}, no synchronizer's first stage")
            lengths.append(length)
        check(sum(lengths) == len(scan), f"chains hold {sum(lengths)} of {len(scan)} scan flops, with {lockups} lockup latches")
        check(max(lengths) - min(lengths) <= 1, f"chains balanced ({', '.join(map(str, lengths))})")

    # Scan enable tree: every scan flop's SCE must follow scan_en through
    # buffers and an even number of inverters, so that SCE is 1 on every flop
    # while scan_en is 1 (the shift mode's hold exception on the D pins rests
    # on this)
    enable = net_of.get(("pad_scan_en", "p2c"))
    reached, inverted, buffers, widest, level, depth = 0, 0, 0, 0, [(enable, 0)], 0
    while level:
        following = []
        for net, parity in level:
            loads = [(instance, pin) for instance, pin in pins_of.get(net, []) if pin not in OUTPUT_PINS]
            widest = max(widest, len(loads))
            for instance, pin in loads:
                master = components.get(instance, {}).get("master", "")
                if pin == "SCE" and master.startswith("sg13g2_sdf"):
                    reached += 1
                    inverted += parity
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                    buffers += 1
                    flips = master.startswith("sg13g2_inv")
                    following.append((net_of.get((instance, "Y" if flips else "X")), parity ^ flips))
        level = [(net, parity) for net, parity in following if net]
        depth += bool(level)
    check(reached == len(scan) and widest <= 8,
          f"scan_en reaches {reached} of {len(scan)} scan enables through {buffers} buffers and inverters "
          f"in {depth} levels, at most {widest} loads a net")
    check(reached > 0 and inverted == 0,
          f"scan_en reaches every scan enable uninverted ({inverted} of {reached} inverted)")

    # Spare cells
    print("Spare cells")
    groups = {}
    for name, part in components.items():
        match = re.match(r"^spare_(\d+)_", name)
        if match and part["place"]:
            groups.setdefault(int(match.group(1)), []).append(box(name))
    if not groups and not routed:
        print("  note  no spare cells are placed yet, so the distance check is skipped")
    elif not groups:
        check(False, "spare groups placed in the routed layout")
    else:
        centers = numpy.array([((sum(item[0] + item[2] for item in members) / 2 / len(members)),
                                (sum(item[1] + item[3] for item in members) / 2 / len(members)))
                               for members in groups.values()])
        logic = [name for name, part in components.items()
                 if part["place"] and part["master"].startswith("sg13g2_")
                 and not part["master"].startswith(NOT_LOGIC) and not name.startswith("spare_")]
        points = numpy.array([((item[0] + item[2]) / 2, (item[1] + item[3]) / 2) for item in map(box, logic)])
        distances = nearest_distance(points, centers)
        worst = int(distances.argmax())
        check(distances[worst] <= SPARE_REACH,
              f"every cell within {SPARE_REACH:.0f} um of a spare group by Manhattan distance "
              f"({len(groups)} groups; largest {distances[worst]:.1f} um, at {logic[worst]})")
        hard = [area for is_soft, area in design["blockages"] if not is_soft]
        free = []
        for left, bottom, right, top in row_boxes:
            middle = (bottom + top) / 2
            for x in numpy.arange(left + SAMPLE_STEP / 2, right, SAMPLE_STEP):
                if not any(area[0] / dbu <= x <= area[2] / dbu and area[1] / dbu <= middle <= area[3] / dbu for area in hard):
                    free.append((x, middle))
        distances = nearest_distance(numpy.array(free), centers)
        worst = int(distances.argmax())
        check(distances[worst] <= SPARE_REACH,
              f"every free row place within {SPARE_REACH:.0f} um of a spare group "
              f"(largest {distances[worst]:.1f} um, at {free[worst][0]:.0f}, {free[worst][1]:.0f})")

    # Decap share
    print("Decap")
    decap = sum(area_of(part["master"]) for part in components.values() if part["master"].startswith("sg13g2_decap_"))
    standard = sum(area_of(part["master"]) for part in components.values()
                   if part["master"].startswith("sg13g2_") and not part["master"].startswith(NOT_LOGIC))
    if not decap and not routed:
        print("  note  no decap cells are placed yet, so the share check is skipped")
    else:
        check(100.0 * decap / standard >= DECAP_SHARE,
              f"decap {decap:.0f} um2 is {100.0 * decap / standard:.2f}% of {standard:.0f} um2 of standard cells, "
              f"at least {DECAP_SHARE:.0f}%")

    # Routing layers
    print("Routing layers")
    lowest, highest = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check(lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS
          and SIGNAL_LAYERS.index(lowest) <= SIGNAL_LAYERS.index(highest),
          f"signal routing on {lowest} to {highest}, within Metal1 to Metal5")
    check(design["signal_layers"] <= set(SIGNAL_LAYERS),
          f"signal wires only on Metal1 to Metal5 ({', '.join(sorted(design['signal_layers'])) or 'none routed yet'})")
    grid = {layer for layer in design["special"] if not layer.startswith(("Via", "TopVia", "via"))}
    check({"TopMetal1", "TopMetal2"} <= grid and grid <= GRID_LAYERS,
          f"grid on {', '.join(sorted(grid))}")

    if failures:
        print(f"Floorplan check: {len(failures)} failed")
        return 1
    print("Floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
