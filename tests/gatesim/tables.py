#!/usr/bin/env python3
"""Testbench tables from the routed netlist and its scan chain list."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, escaped, plain_name  # noqa: E402

# Shift timing of the scan testbench, in ps
SHIFT_PERIOD = 40000
FALL = 20000
INPUT_CHANGE = 10000
STROBE = 35000
# Registers and latches change just after the edge that moves them
OUTPUT_STEP = 1

CHAIN_COUNT = 4

# Control registers watched after reset, by block, as base names without bit indices
CONTROL_REGISTERS = {
    "decode_ctrl": r"u_core\.u_decode\.(state|running|decoding|bis_phase|ldc_phase|output_active|dec_buffer|out_buffer|slot|slot_cycle|timer)",
    "out_port": r"u_core\.u_out_port\.(state|phase|loaded|rd_en|out_done|issued_first|issued_last)",
    "mbist": r"u_core\.u_mbist\.(mode_state|seq_phase|done|fail|run_end)",
    "deint_writer": r"u_core\.u_writer\.(state|fill_buffer|wr_en)",
    "regfile": r"u_core\.u_regfile\.(rx_srst|dec_srst|mbist_mode|irq_status|irq_enable)",
    "reset_sync": r"u_core\.u_(core|rx)_reset\.(meta|held)",
    "spi_slave": r"u_core\.u_spi\.(bit_count|write_frame)",
}

MACRO_DEPTH = {
    "RM_IHPSG13_1P_2048x64_c2_bm_bist": 2048,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 256,
}


def next_edge(time, offset):
    """First clock edge at the given offset in the period strictly after time."""
    edge = (time - offset) // SHIFT_PERIOD * SHIFT_PERIOD + offset
    while edge <= time:
        edge += SHIFT_PERIOD
    return edge


def shift_delay(elements):
    """Cycles from a bit on scan_in to the strobe that sees it on scan_out."""
    time = INPUT_CHANGE
    for _, kind, edge in elements:
        if kind == "flop" and edge == "rise":
            time = next_edge(time, 0) + OUTPUT_STEP
        elif kind == "flop" and edge == "fall":
            time = next_edge(time, FALL) + OUTPUT_STEP
        elif kind == "lockup":
            # The latch is open while its clock is low
            if time % SHIFT_PERIOD < FALL:
                time = next_edge(time, FALL) + OUTPUT_STEP
            else:
                time += OUTPUT_STEP
        else:
            raise SystemExit(f"unknown chain element {kind} {edge}")
    strobe = next_edge(time - 1, STROBE)
    return (strobe - STROBE) // SHIFT_PERIOD


def read_chains(path, netlist):
    chains = [[] for _ in range(CHAIN_COUNT)]
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 6:
            raise SystemExit(f"{path}:{number}: expected 6 fields")
        chain, position, name, kind, clock, edge = fields
        chain, position = int(chain), int(position)
        if not 0 <= chain < CHAIN_COUNT:
            raise SystemExit(f"{path}:{number}: chain {chain} beyond the {CHAIN_COUNT} scan ports")
        name = plain_name(name)
        if position != len(chains[chain]):
            raise SystemExit(f"{path}:{number}: position {position} out of order")
        cell = netlist.cells.get(name)
        expected = "sg13g2_sdf" if kind == "flop" else "sg13g2_dll"
        if cell is None or not cell.startswith(expected):
            raise SystemExit(f"{path}:{number}: {name} is not a {kind} in the netlist ({cell})")
        chains[chain].append((name, kind, edge))
    for chain, elements in enumerate(chains):
        if not elements:
            raise SystemExit(f"{path}: chain {chain} is empty")
    return chains


def string_list(names):
    quoted = ['"' + name.replace("\\", "\\\\") + '"' for name in names]
    return "'{\n    " + ",\n    ".join(quoted) + "\n  }"


def write_scan(args):
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains, netlist)
    lines = ["// Scan chain tables", ""]
    lines.append(f"localparam int CHAINS = {CHAIN_COUNT};")
    lines.append(f"localparam int SHIFT_PERIOD = {SHIFT_PERIOD};")
    lines.append(f"localparam int FALL = {FALL};")
    lines.append(f"localparam int INPUT_CHANGE = {INPUT_CHANGE};")
    lines.append(f"localparam int STROBE = {STROBE};")

    lengths, flops, lockups, delays = [], [], [], []
    unload = []
    for chain, elements in enumerate(chains):
        rising = [name for name, kind, edge in elements if kind == "flop" and edge == "rise"]
        delay = shift_delay(elements)
        # After a capture every rising-edge flop shows its own bit, last flop first
        if delay != len(rising):
            raise SystemExit(f"chain {chain}: delay {delay} differs from its {len(rising)} rising-edge flops")
        lengths.append(len(elements))
        flops.append(sum(kind == "flop" for _, kind, _ in elements))
        lockups.append(sum(kind == "lockup" for _, kind, _ in elements))
        delays.append(delay)
        unload.append(list(reversed(rising)))
        print(f"chain {chain}: {lengths[-1]} elements, {flops[-1]} flops "
              f"({flops[-1] - len(rising)} on the falling edge), {lockups[-1]} lockup latches, "
              f"shift delay {delay} cycles")

    for label, values in (("CHAIN_LENGTH", lengths), ("CHAIN_FLOPS", flops),
                          ("CHAIN_LOCKUPS", lockups), ("CHAIN_DELAY", delays)):
        lines.append(f"localparam int {label} [CHAINS] = '{{{', '.join(map(str, values))}}};")
    lines.append(f"localparam int LONGEST_DELAY = {max(delays)};")
    lines.append("")
    for chain, names in enumerate(unload):
        lines.append(f"localparam string UNLOAD_{chain} [{len(names)}] = {string_list(names)};")
    lines.append("")
    # Predict each captured bit from the flop's D and reset pins before the capture edge
    for chain, names in enumerate(unload):
        lines.append(f"wire [{len(names) - 1}:0] capture_next_{chain};")
        for index, name in enumerate(names):
            flop = f"dut.{escaped(name)}"
            reset = f" & {flop}.RESET_B" if "RESET_B" in netlist.pins[name] else ""
            lines.append(f"assign capture_next_{chain}[{index}] = {flop}.D{reset};")
    lines.append("wire [LONGEST_DELAY-1:0] capture_next [CHAINS];")
    for chain in range(CHAIN_COUNT):
        lines.append(f"assign capture_next[{chain}] = LONGEST_DELAY'(capture_next_{chain});")
    lines.append("")
    lines.append("function automatic string unload_name(int chain, int index);")
    lines.append("  case (chain)")
    for chain in range(CHAIN_COUNT):
        lines.append(f"    {chain}: return UNLOAD_{chain}[index];")
    lines.append("    default: return \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # Give the macros known contents, so that an unknown value after capture
    # points at the logic and not at words never written. The testbench calls
    # this task once the chains are loaded, since the macros write the unknown
    # values of the flops that drive them while the chains load
    macros = [name for name, cell in sorted(netlist.cells.items()) if cell in MACRO_DEPTH]
    if not macros:
        raise SystemExit(f"{args.netlist}: no SRAM macros found")
    lines.append("task automatic fill_macros();")
    for index, name in enumerate(macros):
        depth = MACRO_DEPTH[netlist.cells[name]]
        core = f"dut.{escaped(name)}.i_SRAM_1P_behavioral_bm_bist"
        lines.append(f"  for (int word = 0; word < {depth}; word++)")
        lines.append(f"    {core}.memory[word] = {{2{{32'h{0x9e3779b9 * (index + 1) & 0xffffffff:08x} ^ word}}}};")
        lines.append(f"  {core}.dr_r = '0;")
    lines.append("endtask")
    lines.append(f"localparam int MACROS = {len(macros)};")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(macros)} macros, tables written to {args.output}")


def register_base(name):
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def write_reset(args):
    netlist = Netlist(args.netlist)
    flops = [name for name in netlist.instances("sg13g2_sdf")] + netlist.instances("sg13g2_df")
    probes = []
    for block, pattern in CONTROL_REGISTERS.items():
        found = sorted(name for name in flops if re.fullmatch(pattern, register_base(name)))
        if not found:
            raise SystemExit(f"no control register of {block} matches {pattern}")
        print(f"{block}: {len(found)} flops")
        probes += found
    lines = ["// Control register probes", ""]
    lines.append(f"localparam int PROBES = {len(probes)};")
    lines.append(f"localparam string PROBE_NAME [PROBES] = {string_list(probes)};")
    lines.append("logic [PROBES-1:0] probe;")
    for index, name in enumerate(probes):
        lines.append(f"assign probe[{index}] = dut.{escaped(name)}.Q;")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(probes)} probes written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("netlist")
    scan.add_argument("chains")
    scan.add_argument("output")
    reset = commands.add_parser("reset")
    reset.add_argument("netlist")
    reset.add_argument("output")
    args = parser.parse_args()
    for path in [args.netlist] + ([args.chains] if args.command == "scan" else []):
        if not Path(path).is_file():
            raise SystemExit(f"{path} is missing")
    if args.command == "scan":
        write_scan(args)
    else:
        write_reset(args)


if __name__ == "__main__":
    main()
