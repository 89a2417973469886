# Test vectors for the decoder units

import argparse
import random

import golden as g


def hex_field(values, width_bytes):
    # values[0] in the lowest byte
    word = 0
    for index, value in enumerate(values):
        word |= value << (8 * index)
    return format(word, f"0{2 * width_bytes}x")


def pad(values, count):
    return list(values) + [0] * (count - len(values))


def kes_cases(rng):
    # (name, n, errors, erasures, force errors-only)
    cases = [("zero", 248, 0, 0, False)]
    cases += [("32 erasures", 248, 0, 32, False)] * 4
    cases += [("30 erasures 1 error", 248, 1, 30, False)] * 4
    cases += [("31 erasures 1 error", 248, 1, 31, False)] * 4
    for errors in range(17, 25):
        cases.append(("errors beyond capability", 248, errors, 0, False))
    cases.append(("9 errors 16 erasures", 248, 9, 16, False))
    cases.append(("33 erasures, errors only", 248, 0, 33, True))
    for _ in range(60):
        n = rng.choice([248, 62])
        erasures = rng.randrange(0, 33)
        errors = rng.randrange(0, (32 - erasures) // 2 + 1)
        cases.append(("within capability", n, errors, erasures, False))
    return cases


def kes_vectors(rng, corrupt):
    lines = []
    for name, n, errors, erasures, errors_only in kes_cases(rng):
        codeword = g.random_codeword(n, rng)
        received, erased = g.corrupt(codeword, errors, erasures, rng)
        positions = [n - 1 - index for index in erased]
        if len(positions) > 32 or errors_only:
            positions = []
        syndrome = g.syndromes(received)
        solution = g.solve(syndrome, positions)
        _, uncorrectable = g.chien(solution, n)
        if name == "31 erasures 1 error":
            assert solution["length_fail"] and uncorrectable
        locators = [g.alpha(p) for p in positions]
        flags = int(solution["length_fail"]) | (int(solution["degree_fail"]) << 1)
        expected_length = solution["length"]
        if corrupt and len(lines) == 5:
            expected_length ^= 1
        line = (format(flags, "02x")
                + format(expected_length, "02x")
                + hex_field(solution["omega"], 32)
                + hex_field(solution["lambda"], 33)
                + format(len(positions), "02x")
                + hex_field(pad(locators, 32), 32)
                + hex_field(syndrome, 32))
        lines.append(line)
    return lines


def decode_cases(rng):
    cases = kes_cases(rng)
    for errors in range(17, 22):
        cases.append(("BIS errors beyond capability", 62, errors, 0, False))
    cases.append(("BIS 32 erasures", 62, 0, 32, False))
    return cases


def chien_vectors(rng, corrupt):
    lines = []
    for name, n, errors, erasures, errors_only in decode_cases(rng):
        codeword = g.random_codeword(n, rng)
        received, erased = g.corrupt(codeword, errors, erasures, rng)
        positions = [n - 1 - index for index in erased]
        if len(positions) > 32 or errors_only:
            positions = []
        solution = g.solve(g.syndromes(received), positions)
        roots, uncorrectable = g.chien(solution, n)
        bis = n == 62
        # Stream indices of a BIS codeword count in its padded form
        offset = 2 if bis else 0
        fixes = [(index + offset, value) for index, value in roots if value != 0][:32]
        words = 0
        symbols = 0
        for index, value in fixes:
            words |= 1 << (index >> 3)
            if bis:
                symbols |= 1 << index
        if not uncorrectable:
            corrected = list(received)
            for index, value in roots:
                corrected[index] ^= value
            assert corrected == codeword or errors + erasures > 16, name
        count = len(fixes)
        if corrupt and len(lines) == 7:
            count ^= 1
        flags = (int(solution["length_fail"]) | (int(solution["degree_fail"]) << 1)
                 | (int(bis) << 2))
        line = (format(symbols, "016x")
                + format(words, "08x")
                + hex_field(pad([v for _, v in fixes], 32), 32)
                + hex_field(pad([i for i, _ in fixes], 32), 32)
                + format(count, "02x")
                + format(int(uncorrectable), "02x")
                + format(flags, "02x")
                + format(solution["length"], "02x")
                + hex_field(solution["omega"], 32)
                + hex_field(solution["lambda"], 33))
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.unit == "kes":
        lines = kes_vectors(rng, args.corrupt)
    elif args.unit == "chien_forney":
        lines = chien_vectors(rng, args.corrupt)
    else:
        raise SystemExit(f"no vectors for {args.unit}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} {args.unit} vectors to {args.output}", flush=True)


if __name__ == "__main__":
    main()
