#!/usr/bin/env python3
"""Cluster byte locations in the buffer, one line per stream byte."""

import sys

ROWS = 496
ROW_BYTES = 155
BIS_COLUMNS = (38, 77, 116)


def locate(index):
    """Return (small, bank, address, lane) of stream byte index."""
    row, column = divmod(index, ROW_BYTES)
    if column in BIS_COLUMNS:
        symbol = row // 8
        group_index = 3 * (row % 8) + BIS_COLUMNS.index(column)
        codeword = (group_index + 5 * symbol) % 24
        return 1, 0, 8 * codeword + (symbol + 2) // 8, (symbol + 2) % 8
    ldc_index = column - column // 39
    pair = row // 2
    pair_index = 152 * (row % 2) + ldc_index
    codeword = (pair_index + 3 * pair) % 304
    word = 31 * codeword + pair // 8
    return 0, word % 5, word // 5, pair % 8


def check_coverage():
    """Every LDC word byte and BIS symbol byte must be written exactly once."""
    seen = set()
    for index in range(ROWS * ROW_BYTES):
        location = locate(index)
        if location in seen:
            raise SystemExit(f"byte {index} lands on a location already written: {location}")
        seen.add(location)
    ldc = sum(1 for small, _, _, _ in seen if not small)
    if ldc != 9424 * 8:
        raise SystemExit(f"{ldc} LDC bytes, expected {9424 * 8}")
    print(f"map: {len(seen)} distinct locations, {ldc} LDC bytes")


def main():
    check_coverage()
    with open(sys.argv[1], "w") as out:
        for index in range(ROWS * ROW_BYTES):
            small, bank, address, lane = locate(index)
            out.write(f"{(small << 17) | (bank << 14) | (address << 3) | lane:05x}\n")
    print(f"map: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
