# Case generator

import argparse
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

from . import cluster, inject
from .casefile import SUFFIXES, write_case
from .cluster import (BIS_CODEWORDS, BIS_INDEX, LDC_CODEWORDS, ROWS,
                      RUNS_PER_ROW)
from .decoder import COUNTER_MAX, decode_cluster, erasures_from_failures
from .gf import alpha_power, mul, poly_degree
from .rs import (BIS, CAPABILITY, LDC, PARITY, decode, encode, position,
                 solve_key_equation)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


@dataclass
class Target:
    codeword: int
    erasures: int
    errors: int
    wrong_erased: int
    correctable: bool


def random_cluster(rng):
    user = rng.randbytes(cluster.USER_BYTES)
    bis = [rng.randbytes(BIS.k) for _ in range(BIS_CODEWORDS)]
    return cluster.build(user, bis), user


def sent_codewords(user):
    return [list(user[c * LDC.k:(c + 1) * LDC.k]) for c in range(LDC_CODEWORDS)]


def check_cluster(result, user, failing_ldc=(), failing_bis=(), failed_bytes=None):
    """Hold a decoded cluster to what the case was built to show."""
    sent = sent_codewords(user)
    failing_ldc = set(failing_ldc)

    # BIS verdicts and failed bytes
    bis_failing = {b for b, r in enumerate(result.bis) if not r.correctable}
    require(bis_failing == set(failing_bis),
            f"uncorrectable BIS codewords {sorted(bis_failing)}, expected {sorted(failing_bis)}")
    if failed_bytes is not None:
        flagged = {f for f, flag in enumerate(result.failed) if flag}
        require(flagged == set(failed_bytes), "BIS failure flags differ from the injected bytes")

    # LDC verdicts and data
    ldc_failing = {c for c, flag in enumerate(result.codeword_errors) if flag}
    require(ldc_failing == failing_ldc,
            f"uncorrectable LDC codewords {sorted(ldc_failing)}, expected {sorted(failing_ldc)}")
    for c, r in enumerate(result.ldc):
        if c in failing_ldc:
            require(r.output == r.received, f"LDC codeword {c} was changed although uncorrectable")
        else:
            require(r.output[:LDC.k] == sent[c], f"LDC codeword {c} was miscorrected")


def add_errors_within_capability(stream, rng, codeword, erased):
    """Add random errors that a decoder must correct, given the erased symbols."""
    if len(erased) > PARITY:
        inject.add_ldc_errors(stream, rng, codeword, rng.randrange(0, CAPABILITY + 1))
        return
    wrong = [i for i in erased if rng.random() < 0.5]
    errors = rng.randrange(0, (PARITY - len(erased)) // 2 + 1)
    inject.corrupt_symbols(stream, rng, codeword, wrong)
    inject.add_ldc_errors(stream, rng, codeword, errors, avoid=erased)


def apply_targets(stream, rng, targets, protected=()):
    """Erase and corrupt each target codeword as designed, and return the failed BIS bytes."""
    wanted = {t.codeword: t.erasures for t in targets}
    wanted.update({c: 0 for c in protected})
    failed = inject.plan_erasures(wanted, rng)
    inject.fail_bis_bytes(stream, rng, failed)
    for t in targets:
        erased = inject.erased_symbols(failed, t.codeword)
        require(len(erased) == t.erasures, f"codeword {t.codeword} has {len(erased)} erasures")
        inject.corrupt_symbols(stream, rng, t.codeword, rng.sample(erased, t.wrong_erased))
        inject.add_ldc_errors(stream, rng, t.codeword, t.errors, avoid=erased)
    return failed


def check_targets(result, targets):
    for t in targets:
        r = result.ldc[t.codeword]
        require(len(result.erasures[t.codeword]) == t.erasures,
                f"codeword {t.codeword}: {len(result.erasures[t.codeword])} erasures")
        require(r.correctable == t.correctable,
                f"codeword {t.codeword}: correctable is {r.correctable}, reasons {r.reasons}")
        if t.correctable:
            require(r.corrected_symbols == t.errors + t.wrong_erased,
                    f"codeword {t.codeword}: {r.corrected_symbols} symbols corrected")


def error_pattern(rng, count):
    indices = rng.sample(range(LDC.n), count)
    return {i: inject.nonzero(rng) for i in indices}


def pattern_syndromes(pattern):
    syndrome = []
    for k in range(PARITY):
        s = 0
        for i, value in pattern.items():
            s ^= mul(value, alpha_power(k * position(LDC, i)))
        syndrome.append(s)
    return syndrome


def find_pattern(rng, count, accept):
    """Search random error patterns until the solver's result passes accept."""
    for _ in range(100000):
        pattern = error_pattern(rng, count)
        locator, length = solve_key_equation(pattern_syndromes(pattern), [])
        if accept(locator, length):
            return pattern
    raise CaseError("no error pattern found")


def miscorrections_without_length_rule(received, erasures, index, sent):
    """Try every value of the one error beyond the erasures.

    Returns the values that the decoder would miscorrect without the
    2L - rho rule, and how many values it reports uncorrectable with it.
    """
    miscorrected = []
    rejected = 0
    for value in range(1, 256):
        word = list(received)
        word[index] ^= value
        loose = decode(word, LDC, erasures, length_rule=False)
        if loose.correctable and loose.output[:LDC.k] != sent:
            miscorrected.append(value)
        if not decode(word, LDC, erasures).correctable:
            rejected += 1
    return miscorrected, rejected


# Cases

def case_clean(rng):
    stream, user = random_cluster(rng)
    result = decode_cluster(stream)
    check_cluster(result, user, failed_bytes=())
    require(not any(result.counters.values()), "a clean cluster has nonzero counters")
    return stream, result


def case_random(rng):
    stream, user = random_cluster(rng)

    # Correct BIS errors, then whole runs
    failed = set()
    for b in range(BIS_CODEWORDS):
        failed |= inject.add_bis_errors(stream, rng, b, rng.randrange(0, 9))
    runs = 0
    while runs < 40:
        row = rng.randrange(ROWS)
        run = rng.randrange(RUNS_PER_ROW)
        if (row, run) in ((0, 0), (ROWS - 1, RUNS_PER_ROW - 1)):
            continue
        trial = failed | inject.run_failures(row, run)
        if max(inject.bis_load(trial)) > CAPABILITY:
            continue
        inject.fail_bis_bytes(stream, rng, trial - failed)
        failed = trial
        runs += 1

    # LDC errors within capability
    erasures = erasures_from_failures(failed)
    for c in range(LDC_CODEWORDS):
        add_errors_within_capability(stream, rng, c, erasures[c])

    result = decode_cluster(stream)
    check_cluster(result, user, failed_bytes=failed)
    require(result.counters["ERASURES"] > 0, "no run was erased")
    return stream, result


ERASURE_TARGETS = [
    Target(0, 32, 0, 32, True),
    Target(38, 30, 1, 30, True),
    Target(76, 2, 15, 2, True),
    Target(114, 12, 10, 12, True),
    Target(152, 22, 5, 22, True),
    Target(190, 28, 2, 28, True),
    Target(228, 32, 0, 16, True),
]


def case_erasure(rng):
    stream, user = random_cluster(rng)
    failed = apply_targets(stream, rng, ERASURE_TARGETS)
    result = decode_cluster(stream)
    check_cluster(result, user, failed_bytes=failed)
    check_targets(result, ERASURE_TARGETS)
    return stream, result


ERRORS_ONLY_TARGETS = [
    Target(20, 33, 16, 0, True),
    Target(70, 40, 8, 8, True),
    Target(120, 34, 0, 34, False),
    Target(170, 33, 0, 0, True),
]


def case_errors_only(rng):
    stream, user = random_cluster(rng)
    failed = apply_targets(stream, rng, ERRORS_ONLY_TARGETS)
    result = decode_cluster(stream)
    check_cluster(result, user, failing_ldc={120}, failed_bytes=failed)
    check_targets(result, ERRORS_ONLY_TARGETS)
    for t in ERRORS_ONLY_TARGETS:
        require(result.ldc[t.codeword].rho == 0, f"codeword {t.codeword} used its erasures")
    return stream, result


LDC_FAIL_TARGETS = [
    Target(10, 16, 9, 16, False),
    Target(60, 31, 1, 31, False),
    Target(110, 29, 2, 29, False),
] + [Target(160 + k, 0, 17 + k, 0, False) for k in range(8)]
LENGTH_ONLY_CODEWORD = 60
DEGREE_CODEWORD = 200
LENGTH_CODEWORD = 240


def case_ldc_fail(rng):
    stream, user = random_cluster(rng)
    failed = apply_targets(stream, rng, LDC_FAIL_TARGETS,
                           protected=(DEGREE_CODEWORD, LENGTH_CODEWORD))

    # Patterns for the degree rule and, without erasures, the length rule
    degree = find_pattern(rng, 17, lambda lam, length: poly_degree(lam) != length
                          and 2 * length <= PARITY)
    length = find_pattern(rng, 17, lambda lam, length: 2 * length > PARITY)
    for codeword, pattern in ((DEGREE_CODEWORD, degree), (LENGTH_CODEWORD, length)):
        for i, value in pattern.items():
            inject.corrupt_ldc(stream, codeword, i, value)

    # Show what the 2L - rho rule prevents with 31 erasures and 1 error
    sent = sent_codewords(user)[LENGTH_ONLY_CODEWORD]
    encoded = encode(sent, LDC)
    received = cluster.ldc_codewords(stream)[LENGTH_ONLY_CODEWORD]
    erased = inject.erased_symbols(failed, LENGTH_ONLY_CODEWORD)
    error_index = next(i for i in range(LDC.n) if i not in erased and received[i] != encoded[i])
    base = list(received)
    base[error_index] = encoded[error_index]
    miscorrected, rejected = miscorrections_without_length_rule(base, erased, error_index, sent)
    print(f"  31 erasures and 1 error: {len(miscorrected)} of 255 error values miscorrected "
          f"without the 2L - rho rule, {rejected} of 255 uncorrectable with it")
    require(len(miscorrected) > 127, "the 2L - rho rule did not matter for most error values")
    require(rejected == 255, "an error value passed the 2L - rho rule")

    # Keep an error value that only the 2L - rho rule catches
    value = rng.choice(miscorrected)
    inject.corrupt_ldc(stream, LENGTH_ONLY_CODEWORD, error_index,
                       received[error_index] ^ base[error_index] ^ value)

    result = decode_cluster(stream)
    failing = {t.codeword for t in LDC_FAIL_TARGETS} | {DEGREE_CODEWORD, LENGTH_CODEWORD}
    check_cluster(result, user, failing_ldc=failing, failed_bytes=failed)
    check_targets(result, LDC_FAIL_TARGETS)
    require("degree" in result.ldc[DEGREE_CODEWORD].reasons, "degree rule not shown")
    require("length" in result.ldc[LENGTH_CODEWORD].reasons, "length rule not shown")
    require(result.ldc[LENGTH_ONLY_CODEWORD].reasons == ["length"],
            f"31 erasures and 1 error: reasons {result.ldc[LENGTH_ONLY_CODEWORD].reasons}")
    return stream, result


BIS_FAIL_ERRORS = {3: 17, 9: 24, 20: 17, 21: 30}
BIS_EDGE_ERRORS = {0: 16}


def case_bis_fail(rng):
    stream, user = random_cluster(rng)

    # Uncorrectable BIS codewords fail every byte
    failed = set()
    for b, count in BIS_EDGE_ERRORS.items():
        failed |= inject.add_bis_errors(stream, rng, b, count)
    for b, count in BIS_FAIL_ERRORS.items():
        inject.add_bis_errors(stream, rng, b, count)
        failed |= set(BIS_INDEX[b])

    erasures = erasures_from_failures(failed)
    for c in range(LDC_CODEWORDS):
        add_errors_within_capability(stream, rng, c, erasures[c])

    result = decode_cluster(stream)
    check_cluster(result, user, failing_bis=BIS_FAIL_ERRORS, failed_bytes=failed)
    require(result.counters["BIS_FAILED"] == len(BIS_FAIL_ERRORS), "BIS_FAILED")
    require(result.counters["ERASURES"] > 0, "no run was erased")
    return stream, result


def case_bis_all_fail(rng):
    stream, user = random_cluster(rng)
    for b in range(BIS_CODEWORDS):
        inject.add_bis_errors(stream, rng, b, rng.randrange(17, 41))

    erasures = erasures_from_failures(range(cluster.BIS_BYTES))
    for c in range(LDC_CODEWORDS):
        if c % 16 == 0:
            inject.add_ldc_errors(stream, rng, c, CAPABILITY)
        else:
            add_errors_within_capability(stream, rng, c, erasures[c])

    result = decode_cluster(stream)
    check_cluster(result, user, failing_bis=range(BIS_CODEWORDS),
                  failed_bytes=range(cluster.BIS_BYTES))
    require(result.counters["ERASURES"] == COUNTER_MAX, "ERASURES did not saturate")
    require(all(r.rho == 0 for r in result.ldc), "a codeword used its erasures")
    return stream, result


def max_erasure_case(first_pair):
    def generate(rng):
        stream, user = random_cluster(rng)
        failed = inject.max_erasure_failures(first_pair)
        inject.fail_bis_bytes(stream, rng, failed)
        erasures = erasures_from_failures(failed)
        for c in range(LDC_CODEWORDS):
            require(len(erasures[c]) == PARITY, f"codeword {c} has {len(erasures[c])} erasures")
            inject.corrupt_symbols(stream, rng, c, erasures[c])

        result = decode_cluster(stream)
        check_cluster(result, user, failed_bytes=failed)
        all_erased = LDC_CODEWORDS * PARITY
        expected = {"LDC_CORRECTED": LDC_CODEWORDS, "LDC_FAILED": 0, "BIS_FAILED": 0,
                    "SYMBOLS_CORRECTED": all_erased, "ERASURES": all_erased}
        require(result.counters == expected, f"counters {result.counters}")
        return stream, result
    return generate


CASES = {
    "clean": (101, case_clean),
    "random": (202, case_random),
    "erasure": (303, case_erasure),
    "errors_only": (404, case_errors_only),
    "ldc_fail": (505, case_ldc_fail),
    "bis_fail": (606, case_bis_fail),
    "bis_all_fail": (707, case_bis_all_fail),
    "maxerase_0": (808, max_erasure_case(40)),
    "maxerase_1": (909, max_erasure_case(100)),
    "maxerase_2": (1010, max_erasure_case(160)),
}


def generate(directory, names):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name in names:
        seed, function = CASES[name]
        print(f"case {name}: generating (seed {seed})", flush=True)
        stream, result = function(random.Random(seed))
        write_case(directory, name, stream, result)
        counters = " ".join(f"{k}={v}" for k, v in result.counters.items())
        print(f"case {name}: written, {counters}", flush=True)


def compare(generated, committed, names):
    mismatches = []
    for name in names:
        for suffix in SUFFIXES:
            new = Path(generated) / f"{name}{suffix}"
            old = Path(committed) / f"{name}{suffix}"
            if not old.exists():
                mismatches.append(f"{old} is missing")
            elif new.read_bytes() != old.read_bytes():
                mismatches.append(f"{old} differs from a fresh generation")
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases",
                                     description="Generate the decoder's case files.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--output", default=CASES_DIRECTORY, help="folder for the case files")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with --output")
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    try:
        if not args.check:
            generate(args.output, names)
            return 0
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch, names)
            mismatches = compare(scratch, args.output, names)
    except CaseError as error:
        print(f"FAIL: {error}")
        return 1

    for line in mismatches:
        print(f"FAIL: {line}")
    if mismatches:
        return 1
    print(f"PASS: {len(names)} cases regenerate identically")
    return 0


if __name__ == "__main__":
    sys.exit(main())
