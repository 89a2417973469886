# Cluster images for the decoder test, and their decoded result

import argparse
import random

import golden as g

LDC_CODEWORDS = 304
BIS_CODEWORDS = 24
ROWS = 496


def ldc_place(c, p):
    # Row and run of symbol p of LDC codeword c
    j = (c - 3 * p) % 304
    row = 2 * p + (1 if j >= 152 else 0)
    return row, (j % 152) // 38


def bis_place(b, s):
    # Row and column of symbol s of BIS codeword b
    j = (b - 5 * s) % 24
    return 8 * s + j // 3, j % 3


def build(seed, scenario):
    rng = random.Random(seed)
    ldc = [g.random_codeword(248, rng) for _ in range(LDC_CODEWORDS)]
    bis = [g.random_codeword(62, rng) for _ in range(BIS_CODEWORDS)]
    rx_ldc = [list(word) for word in ldc]
    rx_bis = [list(word) for word in bis]

    # Bursts: rows whose BIS bytes are hit, and the share of their LDC bytes that are hit
    bursts = []
    if scenario == "mixed":
        bursts = [(40, 52, 0.9), (200, 206, 0.5), (300, 380, 0.05)]
    elif scenario == "erasures":
        bursts = [(100, 124, 0.8)]
    for first, last, share in bursts:
        for c in range(LDC_CODEWORDS):
            for p in range(248):
                row, _ = ldc_place(c, p)
                if first <= row <= last and rng.random() < share:
                    rx_ldc[c][p] ^= rng.randrange(1, 256)
        for b in range(BIS_CODEWORDS):
            for s in range(62):
                row, _ = bis_place(b, s)
                if first <= row <= last:
                    rx_bis[b][s] ^= rng.randrange(1, 256)

    if scenario == "erasures":
        # Errors beside the erased runs, some codewords beyond 2e + rho <= 32
        for c in range(LDC_CODEWORDS):
            errors = rng.choice([0, 1, 2, 3])
            if c % 29 == 3:
                errors = 12
            for p in rng.sample(range(248), errors):
                rx_ldc[c][p] ^= rng.randrange(1, 256)
    if scenario == "mixed":
        # Random errors, some codewords beyond capability
        for c in range(LDC_CODEWORDS):
            errors = rng.choice([0, 0, 1, 3, 8])
            if c % 37 == 5:
                errors = rng.randrange(17, 25)
            for p in rng.sample(range(248), errors):
                rx_ldc[c][p] ^= rng.randrange(1, 256)
        # One BIS codeword beyond capability
        for s in rng.sample(range(62), 20):
            rx_bis[7][s] ^= rng.randrange(1, 256)

    # BIS decode and failed bytes by stream index f = 3r + col
    failed_bytes = set()
    failure_words = []
    bis_failed = 0
    for b in range(BIS_CODEWORDS):
        _, uncorrectable, roots, _ = g.decode(rx_bis[b], [])
        word = 0
        if uncorrectable:
            bis_failed += 1
            word = (1 << 62) - 1
        else:
            for index, value in roots:
                if value != 0:
                    word |= 1 << index
        failure_words.append(word)
        for s in range(62):
            if word >> s & 1:
                row, col = bis_place(b, s)
                failed_bytes.add(3 * row + col)

    # Run-erasure map
    erased_run = {}
    for row in range(ROWS):
        for q in range(4):
            erased_run[(row, q)] = (3 * row + q - 1) in failed_bytes and (3 * row + q) in failed_bytes
    map_words = []
    for k in range(31):
        word = 0
        for m in range(16):
            for q in range(4):
                if erased_run[(16 * k + m, q)]:
                    word |= 1 << (4 * m + q)
        map_words.append(word)

    # LDC decode
    corrected_ldc = []
    verdicts = []
    stages = {"lanes": [], "writeback": [], "bis": []}
    for b in range(BIS_CODEWORDS):
        _, uncorrectable, roots, _ = g.decode(rx_bis[b], [])
        mask = 0
        for index, value in roots:
            if value != 0:
                mask |= 1 << (index + 2)
        stages["bis"].append(format(mask, "016x") + format(int(uncorrectable), "02x"))
        stages["lanes"].append(lanes_line(rx_bis[b], []))
    counters = {"ldc_corrected": 0, "ldc_failed": 0, "bis_failed": bis_failed,
                "symbols_corrected": 0, "erasures": 0}
    for c in range(LDC_CODEWORDS):
        erased = [p for p in range(248) if erased_run[ldc_place(c, p)]]
        counters["erasures"] += len(erased)
        corrected, uncorrectable, roots, _ = g.decode(rx_ldc[c], erased)
        verdicts.append(uncorrectable)
        stages["lanes"].append(lanes_line(rx_ldc[c], erased))
        stages["writeback"].append(writeback_line(roots, uncorrectable))
        if uncorrectable:
            counters["ldc_failed"] += 1
        else:
            fixes = sum(1 for _, value in roots if value != 0)
            counters["symbols_corrected"] += fixes
            if fixes:
                counters["ldc_corrected"] += 1
        corrected_ldc.append(corrected)
    counters["erasures"] = min(counters["erasures"], 65535)
    good = sum(1 for c in range(LDC_CODEWORDS) if corrected_ldc[c] == ldc[c])
    print(f"cluster {scenario}: {counters}, {good} LDC codewords equal the sent ones", flush=True)
    return rx_ldc, rx_bis, corrected_ldc, failure_words, map_words, verdicts, counters, rng, stages


def hex_bytes(values, count):
    word = 0
    for index, value in enumerate(values[:count]):
        word |= value << (8 * index)
    return format(word, f"0{2 * count}x")


def lanes_line(received, erased):
    # Syndromes, the first 32 erasure locators in stream order, rho and the erasure count
    n = len(received)
    locators = [g.alpha(n - 1 - index) for index in erased]
    rho = len(erased) if len(erased) <= 32 else 0
    return (format(len(erased), "02x") + format(rho, "02x")
            + hex_bytes(locators, 32) + hex_bytes(g.syndromes(received), 32))


def writeback_line(roots, uncorrectable):
    fixes = [(index, value) for index, value in roots if value != 0][:32]
    words = 0
    for index, _ in fixes:
        words |= 1 << (index >> 3)
    return (format(words, "08x") + hex_bytes([v for _, v in fixes], 32)
            + hex_bytes([i for i, _ in fixes], 32) + format(len(fixes), "02x")
            + format(int(uncorrectable), "02x"))


def ldc_image(codewords):
    banks = [[0] * 2048 for _ in range(5)]
    for c, symbols in enumerate(codewords):
        for i in range(31):
            word = 0
            for t in range(8):
                word |= symbols[8 * i + t] << (8 * t)
            w = 31 * c + i
            banks[w % 5][w // 5] = word
    return banks


def write_image(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(format(word, "016x") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    rx_ldc, rx_bis, corrected_ldc, failure_words, map_words, verdicts, counters, rng, stages = build(
        args.seed, args.scenario)

    # Small macro as received: unused bytes and the result words hold noise
    small = [rng.getrandbits(64) for _ in range(256)]
    for b in range(BIS_CODEWORDS):
        for w in range(8):
            word = small[8 * b] & 0xFFFF if w == 0 else 0
            for byte in range(8):
                u = 8 * w + byte
                if u >= 2:
                    word |= rx_bis[b][u - 2] << (8 * byte)
            small[8 * b + w] = word
    expected_small = list(small)
    for b in range(BIS_CODEWORDS):
        expected_small[192 + b] = failure_words[b]
    for k in range(31):
        expected_small[216 + k] = map_words[k]
    for c in range(LDC_CODEWORDS):
        word = 248 + c // 64
        bit = c % 64
        expected_small[word] = (expected_small[word] & ~(1 << bit)) | (int(verdicts[c]) << bit)

    if args.corrupt:
        corrected_ldc[3][10] ^= 1
        expected_small[200] ^= 1 << 5

    for bank, words in enumerate(ldc_image(rx_ldc)):
        write_image(f"{args.prefix}_bank{bank}.hex", words)
    for bank, words in enumerate(ldc_image(corrected_ldc)):
        write_image(f"{args.prefix}_expect_bank{bank}.hex", words)
    write_image(f"{args.prefix}_small.hex", small)
    write_image(f"{args.prefix}_expect_small.hex", expected_small)
    if args.corrupt:
        stages["lanes"][30] = format(int(stages["lanes"][30], 16) ^ 1, f"0{len(stages['lanes'][30])}x")
    for stage, lines in stages.items():
        with open(f"{args.prefix}_{stage}.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(f"{args.prefix}_counters.hex", "w") as handle:
        for name in ["ldc_corrected", "ldc_failed", "bis_failed", "symbols_corrected", "erasures"]:
            handle.write(format(counters[name], "04x") + "\n")


if __name__ == "__main__":
    main()
