#!/usr/bin/env python3
# Cell breakdown by unit

import argparse
import collections
import os
import re
import sys

UNITS = [
    ("kes", "Key-equation solver (kes)"),
    ("chien", "Chien search and Forney (chien_forney)"),
    ("lanes", "Syndrome lanes (syndrome_lanes)"),
    ("erasure", "Erasure flags (erasure_gen)"),
    ("writeback", "Write-back (writeback)"),
    ("bis", "BIS stage (bis_decoder)"),
    ("decode", "Decoder control (decode_ctrl)"),
    ("mbist", "Memory self-test (mbist)"),
    ("buffers", "Cluster buffers and memory wrappers"),
    ("input", "Input path (rx_port, async_fifo, deint_writer)"),
    ("output", "Output port (out_port)"),
    ("control", "SPI, registers and reset synchronizers"),
    ("top", "Top level"),
]

# Name prefixes of each unit, the deeper ones first
PREFIXES = [
    ("u_core.u_decode.u_kes.", "kes"),
    ("u_core.u_decode.u_gate_kes.", "kes"),
    ("u_core.u_decode.u_chien.", "chien"),
    ("u_core.u_decode.u_gate_chien.", "chien"),
    ("u_core.u_decode.u_lanes.", "lanes"),
    ("u_core.u_decode.u_gate_lanes.", "lanes"),
    ("u_core.u_decode.u_erasure.", "erasure"),
    ("u_core.u_decode.u_writeback.", "writeback"),
    ("u_core.u_decode.u_bis.", "bis"),
    ("u_core.u_decode.", "decode"),
    ("u_core.u_mbist.", "mbist"),
    ("u_core.u_buffer0.", "buffers"),
    ("u_core.u_buffer1.", "buffers"),
    ("u_core.u_rx_port.", "input"),
    ("u_core.u_fifo.", "input"),
    ("u_core.u_writer.", "input"),
    ("u_core.u_rx_reset.", "input"),
    ("u_core.rx_clear", "input"),
    ("u_core.u_out_port.", "output"),
    ("u_core.u_spi.", "control"),
    ("u_core.u_regfile.", "control"),
    ("u_core.u_core_reset.", "control"),
]

# Output pads count for the unit that drives them
PAD_UNITS = [
    ("pad_out_", "output"),
    ("pad_spi_miso", "control"),
    ("pad_irq", "control"),
    ("pad_mbist_fail", "mbist"),
]

ANONYMOUS = re.compile(r"^_\d+_$")
INSTANCE_LINE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def say(message):
    print(message, file=sys.stderr, flush=True)


def read_liberty(path, cells):
    """Add each cell's area, pin directions and kind from one Liberty file."""
    depth = 0
    cell = None
    group = None
    group_depth = 0
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    group_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{")
    with open(path) as liberty:
        for line in liberty:
            match = cell_pattern.match(line)
            if match and cell is None:
                cell = {"name": match.group(1), "area": None, "pins": {}, "sequential": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = group_pattern.match(line)
                if match and group is None:
                    group = re.sub(r"\[.*", "", match.group(2))
                    group_depth = depth
                area = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)", line)
                if area and group is None and depth == cell_depth + 1:
                    cell["area"] = float(area.group(1))
                direction = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?", line)
                if direction and group is not None:
                    cell["pins"].setdefault(group, direction.group(1))
                if re.match(r"^\s*(ff|latch)\s*\(", line):
                    cell["sequential"] = True
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None


def read_netlist(path):
    """Return the instances and the top-level ports of a flat netlist."""
    instances = []
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE_LINE.match(line)
                if match and match.group(1) != "module":
                    name = match.group(2).lstrip("\\").strip()
                    current = {"cell": match.group(1), "name": name, "pins": []}
                    continue
                match = PORT_LINE.match(line)
                if match:
                    direction, high, low, port = match.groups()
                    if high is None:
                        ports[port] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f"{port}[{bit}]"] = direction
                continue
            if line.strip() == ");":
                instances.append(current)
                current = None
                continue
            match = PIN_LINE.match(line)
            if not match:
                raise SystemExit(f"Cannot read the connection '{line.strip()}' of {current['name']}")
            pin, expression = match.groups()
            for net in expression.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and not CONSTANT.match(net):
                    current["pins"].append((pin, net))
    return instances, ports


def count_instances(path):
    """Count the statements that instantiate a cell, apart from the parser above."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    count = 0
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] not in DECLARATIONS and "(" in statement:
            count += 1
    return count


def named_unit(name):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells and area of each unit of the synthesized netlist.")
    parser.add_argument("netlist", nargs="?", default="build/synth/sumo_topaz.v")
    parser.add_argument("--kit", help="platform folder with lib/ (default $FLOW_HOME/platforms/ihp-sg13g2)")
    arguments = parser.parse_args()
    kit = arguments.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            say("FAIL: set FLOW_HOME or give --kit")
            return 1
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")

    # Read the cell libraries
    library_names = [
        "sg13g2_stdcell_slow_1p08V_125C.lib",
        "sg13g2_io_slow_1p08V_3p0V_125C.lib",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib",
        "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    cells = {}
    for library in library_names:
        read_liberty(os.path.join(kit, "lib", library), cells)
    say(f"Read {len(cells)} cells from {len(library_names)} Liberty files")

    # Read the netlist
    instances, ports = read_netlist(arguments.netlist)
    say(f"Read {len(instances)} instances and {len(ports)} port bits from {arguments.netlist}")
    unknown = sorted({instance["cell"] for instance in instances
                      if instance["cell"] not in cells or cells[instance["cell"]]["area"] is None})
    if unknown:
        say(f"FAIL: no area for {len(unknown)} cells: {', '.join(unknown[:10])}")
        return 1

    # Find the driver and the loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for index, instance in enumerate(instances):
        pins = cells[instance["cell"]]["pins"]
        for pin, net in instance["pins"]:
            direction = pins.get(pin)
            if direction is None:
                say(f"FAIL: {instance['cell']} has no pin {pin} in its Liberty file")
                return 1
            if direction == "output":
                drivers[net] = index
            else:
                loads[net].append(index)
    say(f"Connected {len(drivers)} driven nets")

    # Place every named instance by its name
    unit_of = [None] * len(instances)
    for index, instance in enumerate(instances):
        name = instance["name"]
        if name.startswith("pad_"):
            unit_of[index] = "pads"
        elif not ANONYMOUS.match(name):
            unit_of[index] = named_unit(name) or "top"
    named = sum(unit is not None for unit in unit_of)
    say(f"Placed {named} named instances (registers, clock gates, macros, pads) by their names")

    def vote_unit(index):
        """A pad counts for the unit that drives it, other loads for their own."""
        unit = unit_of[index]
        if unit == "pads":
            name = instances[index]["name"]
            for prefix, pad_unit in PAD_UNITS:
                if name.startswith(prefix):
                    return pad_unit
            return None
        return unit

    # Give each unnamed cell the unit of most of its loads, from the registers back
    fanout = [[] for _ in instances]
    fanin = [set() for _ in instances]
    for index, instance in enumerate(instances):
        for pin, net in instance["pins"]:
            if cells[instance["cell"]]["pins"][pin] != "output":
                driver = drivers.get(net)
                if driver is not None:
                    fanin[index].add(driver)
            else:
                fanout[index].extend(loads.get(net, []))
    pending = [0] * len(instances)
    for index in range(len(instances)):
        if unit_of[index] is None:
            pending[index] = sum(1 for load in set(fanout[index]) if unit_of[load] is None)
    ready = [index for index in range(len(instances)) if unit_of[index] is None and pending[index] == 0]
    orphans = []
    while ready:
        index = ready.pop()
        votes = collections.Counter(vote_unit(load) for load in fanout[index])
        votes.pop(None, None)
        if votes:
            unit_of[index] = max(sorted(votes), key=lambda unit: votes[unit])
        else:
            unit_of[index] = "orphan"
            orphans.append(index)
        for driver in fanin[index]:
            if unit_of[driver] is None:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    looped = [index for index in range(len(instances)) if unit_of[index] is None]
    if looped:
        say(f"FAIL: {len(looped)} unnamed cells sit on combinational loops, such as {instances[looped[0]]['name']}")
        return 1
    say(f"Placed {len(instances) - named} unnamed cells by their loads")

    # Place cells without loads by most of their drivers
    for index in orphans:
        votes = collections.Counter(unit_of[driver] for driver in fanin[index]
                                    if unit_of[driver] not in ("orphan", "pads"))
        unit_of[index] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else "top"
    say(f"Placed {len(orphans)} cells without loads by their drivers")

    # Count each unit
    totals = collections.defaultdict(lambda: collections.Counter())
    for index, instance in enumerate(instances):
        cell = cells[instance["cell"]]
        unit = unit_of[index]
        if instance["cell"].startswith("RM_IHPSG13"):
            unit = "macros"
        counts = totals[unit]
        counts["all"] += 1
        counts["area"] += cell["area"]
        if unit in ("macros", "pads"):
            continue
        if cell["sequential"]:
            counts["registers"] += 1
        if re.match(r"sg13g2_(buf|tie)", instance["cell"]):
            counts["buffers"] += 1
        else:
            counts["logic"] += 1

    # Check the sum against the netlist
    counted = sum(counts["all"] for counts in totals.values())
    expected = count_instances(arguments.netlist)
    say(f"Counted {counted} cells in {len(totals)} groups; the netlist holds {expected} instances")
    if counted != expected:
        say("FAIL: the units do not add up to the netlist's cell count")
        return 1

    # Print the table
    standard = [unit for unit, _ in UNITS if unit in totals]
    extra = sorted(set(totals) - set(standard) - {"pads", "macros"})
    if extra:
        say(f"FAIL: cells fell outside every unit: {', '.join(extra)}")
        return 1
    labels = dict(UNITS)
    logic_total = sum(totals[unit]["logic"] for unit in standard)
    rows = []
    for unit in standard:
        counts = totals[unit]
        rows.append([labels[unit], f"{counts['logic']:,}", f"{100.0 * counts['logic'] / logic_total:.1f}",
                     f"{counts['registers']:,}", f"{counts['buffers']:,}", f"{counts['area']:,.0f}"])
    rows.append(["Total", f"{logic_total:,}", "100.0",
                 f"{sum(totals[unit]['registers'] for unit in standard):,}",
                 f"{sum(totals[unit]['buffers'] for unit in standard):,}",
                 f"{sum(totals[unit]['area'] for unit in standard):,.0f}"])
    rows.append([f"Pads ({totals['pads']['all']})", "", "", "", "", f"{totals['pads']['area']:,.0f}"])
    rows.append([f"SRAM macros ({totals['macros']['all']})", "", "", "", "", f"{totals['macros']['area']:,.0f}"])

    header = ["Unit", "Logic cells", "Share (%)", "Registers", "Buffers and ties", "Cell area (um2)"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}" if value else "     -")
    say(f"Logic cells {logic_total}, all cells {counted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
