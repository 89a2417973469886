#!/usr/bin/env python3
"""Faulty macros for the memory test of the routed netlist."""

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

sys.dont_write_bytecode = True

# Run both algorithms, as MBIST_CTRL.ALG = 0
ALGORITHM = 0
ADDRESSES = 2048
SMALL_WORDS = 256
WORD_MASK = (1 << 64) - 1

Fault = namedtuple("Fault", "kind macro address bit value target_address target_bit")

# Kinds as the model numbers them
STUCK_BIT = 0
COUPLING = 1
STUCK_ADDRESS = 2

# An address of -1 holds the bit in every word of the macro. A coupling fault
# forces the target cell to the value when a write takes the aggressor cell
# from the inverse of the value to the value. A stuck address selects the
# target word in place of its own.
FAULTS = [
    Fault(STUCK_BIT, 5, -1, 37, 0, 0, 0),
    Fault(COUPLING, 2, 200, 12, 1, 100, 50),
    Fault(COUPLING, 11, 17, 3, 0, 40, 9),
    Fault(STUCK_ADDRESS, 9, 241, 0, 0, 240, 0),
]

MACRO_INSTANCE = re.compile(
    r"RM_IHPSG13_1P_(2048|256)x64_c2_bm_bist(\s+)"
    r"(\\u_core\.u_buffer([01])\.(?:g_bank\[([0-4])\]\.u_bank|u_small)\.u_macro )")


def macro_words(macro):
    return SMALL_WORDS if macro % 6 == 5 else ADDRESSES


class FaultyMacro:
    def __init__(self, macro, faults):
        self.macro = macro
        self.words = [0] * macro_words(macro)
        self.faults = [fault for fault in faults if fault.macro == macro]

    def word_of(self, address):
        for fault in self.faults:
            if fault.kind == STUCK_ADDRESS and fault.address == address:
                return fault.target_address
        return address

    def stuck(self, word, value):
        for fault in self.faults:
            if fault.kind == STUCK_BIT and fault.address in (-1, word):
                value = value & ~(1 << fault.bit) | (fault.value << fault.bit)
        return value

    def read(self, address):
        word = self.word_of(address)
        return self.stuck(word, self.words[word])

    def write(self, address, data):
        word = self.word_of(address)
        previous = self.words[word]
        self.words[word] = self.stuck(word, data)
        for fault in self.faults:
            if fault.kind != COUPLING or fault.address != word:
                continue
            before = previous >> fault.bit & 1
            after = self.words[word] >> fault.bit & 1
            if before != fault.value and after == fault.value:
                victim = self.words[fault.target_address]
                victim = victim & ~(1 << fault.target_bit) | (fault.value << fault.target_bit)
                self.words[fault.target_address] = self.stuck(fault.target_address, victim)


def element(step):
    reads = 1 <= step <= 5 or step in (7, 9)
    writes = step <= 4 or step in (6, 8)
    down = step in (3, 4)
    return reads, writes, down


def pattern(step, address, for_read):
    """Data word of an access, as the checkerboard and March C- elements give it."""
    odd = address & 1
    if for_read:
        ones = step in (2, 4)
        first, second = 7, 9
    else:
        ones = step in (1, 3)
        first, second = 6, 8
    if ones:
        return WORD_MASK
    if step == first:
        return 0xAAAAAAAAAAAAAAAA if odd else 0x5555555555555555
    if step == second:
        return 0x5555555555555555 if odd else 0xAAAAAAAAAAAAAAAA
    return 0


def predict(faults, algorithm):
    """Every failing read of a run, in the order of the algorithm."""
    macros = {macro: FaultyMacro(macro, faults) for macro in sorted({fault.macro for fault in faults})}
    first = 6 if algorithm == 2 else 0
    last = 5 if algorithm == 1 else 9
    entries = []
    for step in range(first, last + 1):
        reads, writes, down = element(step)
        order = range(ADDRESSES - 1, -1, -1) if down else range(ADDRESSES)
        for address in order:
            for macro, model in macros.items():
                if address >= macro_words(macro):
                    continue
                if reads:
                    expected = pattern(step, address, True)
                    bits = model.read(address) ^ expected
                    if bits:
                        entries.append((macro, step, address, bits))
                if writes:
                    model.write(address, pattern(step, address, False))
    return entries


def write_expected(path, entries):
    failmap = 0
    for macro, _, _, _ in entries:
        failmap |= 1 << macro
    lines = ["// Predicted failure log", ""]
    lines.append(f"localparam int ALGORITHM = {ALGORITHM};")
    lines.append(f"localparam int EXPECTED = {len(entries)};")
    lines.append(f"localparam logic [11:0] EXPECTED_FAILMAP = 12'h{failmap:03x};")
    # A zero-sized array is illegal, so an empty prediction keeps one unused slot
    slots = [f"{{4'd{macro}, 4'd{step}, 11'd{address}, 64'h{bits:016x}}}"
             for macro, step, address, bits in entries] or ["'0"]
    lines.append(f"localparam logic [82:0] EXPECTED_ENTRY [{len(slots)}] = '{{")
    lines.append(",\n".join("  " + slot for slot in slots))
    lines.append("};")
    Path(path).write_text("\n".join(lines) + "\n")


def write_fault_table(path, faults):
    lines = ["// Fault table of the faulty macros", ""]
    lines.append(f"localparam int FAULTS = {len(faults)};")
    rows = [f"'{{{fault.kind}, {fault.macro}, {fault.address}, {fault.bit}, {fault.value}, "
            f"{fault.target_address}, {fault.target_bit}}}" for fault in faults]
    lines.append("localparam fault_t FAULT_TABLE [FAULTS] = '{")
    lines.append(",\n".join("  " + row for row in rows))
    lines.append("};")
    Path(path).write_text("\n".join(lines) + "\n")


def swap_macros(netlist_path, output, faults):
    """Put the faulty model in place of the kit's for every macro with a fault."""
    faulty = {fault.macro for fault in faults}
    found = set()

    def replace(match):
        size, space, instance, buffer, bank = match.groups()
        macro = 6 * int(buffer) + (int(bank) if bank is not None else 5)
        found.add(macro)
        if macro not in faulty:
            return match.group(0)
        print(f"  macro {macro}: {instance.strip()[1:]} takes the faulty model")
        return f"faulty_sram_{size}x64 #(.MACRO({macro})){space}{instance}"

    text = MACRO_INSTANCE.sub(replace, Path(netlist_path).read_text())
    if found != set(range(12)):
        raise SystemExit(f"{netlist_path}: found macros {sorted(found)}, expected 0 to 11")
    Path(output).write_text(text)


def summary(entries):
    for macro in sorted({entry[0] for entry in entries}):
        own = [entry for entry in entries if entry[0] == macro]
        cells = {(address, bit) for _, _, address, bits in own for bit in range(64) if bits >> bit & 1}
        print(f"  macro {macro}: {len(own)} failing reads, {len(cells)} failing cells, "
              f"{len({address for _, _, address, _ in own})} addresses")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    good = commands.add_parser("good", help="empty prediction for the kit's macros")
    good.add_argument("folder")
    faulty = commands.add_parser("faulty", help="faulty netlist, fault table and prediction")
    faulty.add_argument("netlist")
    faulty.add_argument("folder")
    faulty.add_argument("--drop", type=int, help="leave this predicted entry out, to see the check fail")
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    if args.command == "good":
        write_expected(folder / "memory_expected.svh", [])
        print(f"No faults, empty prediction written to {folder}")
        return

    if not Path(args.netlist).is_file():
        raise SystemExit(f"{args.netlist} is missing")
    print(f"{len(FAULTS)} faults on macros {sorted({fault.macro for fault in FAULTS})}")
    swap_macros(args.netlist, folder / "faulty_netlist.v", FAULTS)
    write_fault_table(folder / "memory_faults.svh", FAULTS)
    entries = predict(FAULTS, ALGORITHM)
    print(f"Prediction for algorithm {ALGORITHM}: {len(entries)} failing reads")
    summary(entries)
    if args.drop is not None:
        if not 0 <= args.drop < len(entries):
            raise SystemExit(f"entry {args.drop} is beyond the {len(entries)} predicted")
        macro, step, address, bits = entries.pop(args.drop)
        print(f"Dropped entry {args.drop}: macro {macro} step {step} address {address} bits {bits:016x}")
    write_expected(folder / "memory_expected.svh", entries)
    print(f"Netlist, fault table and prediction written to {folder}")


if __name__ == "__main__":
    main()
