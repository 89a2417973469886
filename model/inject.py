# Error injection

from .cluster import (BIS_BYTES, BIS_CODEWORDS, BIS_INDEX, BIS_OF_INDEX,
                      BIS_OFFSET, BIS_PER_ROW, BIS_STREAM_OFFSET, LDC_OFFSET,
                      ROW_PAIRS, ROWS, RUNS_PER_ROW, run_neighbours,
                      run_of_symbol, run_symbols)
from .decoder import erased_runs
from .rs import BIS, CAPABILITY, LDC

MAX_ERASURE_ROWS = 64
INNER_RUNS = (1, 2)


def nonzero(rng):
    return rng.randrange(1, 256)


def corrupt_ldc(stream, codeword, index, value):
    stream[LDC_OFFSET[codeword][index]] ^= value


def corrupt_bis(stream, codeword, index, value):
    stream[BIS_OFFSET[codeword][index]] ^= value


def corrupt_symbols(stream, rng, codeword, indices):
    """XOR a random nonzero value into each listed LDC symbol."""
    for i in sorted(indices):
        corrupt_ldc(stream, codeword, i, nonzero(rng))


def add_ldc_errors(stream, rng, codeword, count, avoid=()):
    """Put count errors at random symbols of an LDC codeword outside avoid."""
    avoid = set(avoid)
    indices = sorted(rng.sample([i for i in range(LDC.n) if i not in avoid], count))
    corrupt_symbols(stream, rng, codeword, indices)
    return indices


def add_bis_errors(stream, rng, codeword, count):
    """Put count errors at random symbols of a BIS codeword, and return their indices f."""
    indices = sorted(rng.sample(range(BIS.n), count))
    for s in indices:
        corrupt_bis(stream, codeword, s, nonzero(rng))
    return {BIS_INDEX[codeword][s] for s in indices}


def fail_bis_bytes(stream, rng, indices):
    """Corrupt the BIS bytes f, so that the BIS decoder corrects and fails them."""
    for f in sorted(indices):
        stream[BIS_STREAM_OFFSET[f]] ^= nonzero(rng)


def run_failures(row, run):
    """BIS bytes f that must fail to erase run q of a row."""
    before, after = run_neighbours(row, run)
    if before < 0 or after >= BIS_BYTES:
        raise ValueError(f"run {run} of row {row} is never erased")
    return {before, after}


def bis_load(failed):
    """Failed bytes in each BIS codeword."""
    load = [0] * BIS_CODEWORDS
    for f in failed:
        load[BIS_OF_INDEX[f][0]] += 1
    return load


def failure_flags(failed):
    flags = [False] * BIS_BYTES
    for f in failed:
        flags[f] = True
    return flags


def erased_symbols(failed, codeword):
    """Erased symbol indices of an LDC codeword when the BIS bytes f in failed fail."""
    erased = erased_runs(failure_flags(failed))
    symbols = []
    for p in range(ROW_PAIRS):
        row, run = run_of_symbol(codeword, p)
        if erased[row][run]:
            symbols.append(p)
    return symbols


def erasure_counts(failed, codewords):
    erased = erased_runs(failure_flags(failed))
    counts = {}
    for c in codewords:
        counts[c] = 0
        for p in range(ROW_PAIRS):
            row, run = run_of_symbol(c, p)
            counts[c] += erased[row][run]
    return counts


def plan_erasures(targets, rng, failed=(), limit=CAPABILITY):
    """Choose BIS failures that give each target codeword exactly its erasure count.

    targets maps a codeword to its erasure count, and a count of zero keeps
    a codeword free of erasures. Only inner runs (q = 1 or 2) are erased, and
    a run is accepted only when it leaves every other target unchanged and
    no BIS codeword gets more than limit failed bytes. Runs that share a
    failed byte with earlier ones are tried first, to save BIS errors.
    """
    failed = set(failed)
    counts = erasure_counts(failed, targets)
    for codeword, wanted in targets.items():
        while counts[codeword] < wanted:
            erased = set(erased_symbols(failed, codeword))
            candidates = []
            for p in range(ROW_PAIRS):
                row, run = run_of_symbol(codeword, p)
                if p in erased or run not in INNER_RUNS:
                    continue
                added = run_failures(row, run) - failed
                candidates.append((len(added), rng.random(), added))
            candidates.sort(key=lambda item: item[:2])

            for _, _, added in candidates:
                trial = failed | added
                if max(bis_load(trial)) > limit:
                    continue
                expected = dict(counts)
                expected[codeword] += 1
                trial_counts = erasure_counts(trial, targets)
                if trial_counts == expected:
                    failed, counts = trial, trial_counts
                    break
            else:
                raise RuntimeError(f"no run gives codeword {codeword} another erasure")
        if counts[codeword] != wanted:
            raise RuntimeError(f"codeword {codeword} has {counts[codeword]} erasures, not {wanted}")
    return failed


def max_erasure_failures(first_pair):
    """BIS bytes whose failure gives every LDC codeword exactly 32 erasures.

    Failing every BIS byte of the 64 rows from row pair first_pair erases
    those rows except run 0 of the first row and run 3 of the last, so 76
    codewords are one erasure short. Each of the two runs is made up by an
    inner run elsewhere that holds bytes of exactly the same 38 codewords.
    Failing the two outer neighbours instead is not an option, because it
    also erases run 3 of the row before and run 0 of the row after, which
    gives 76 codewords a 33rd erasure.
    """
    first_row = 2 * first_pair
    last_row = first_row + MAX_ERASURE_ROWS - 1
    if first_pair < 0 or last_row >= ROWS:
        raise ValueError(f"64 rows from row pair {first_pair} do not fit the cluster")
    failed = set(range(BIS_PER_ROW * first_row, BIS_PER_ROW * (last_row + 1)))

    # Make up the two short runs
    for row, run in ((first_row, 0), (last_row, RUNS_PER_ROW - 1)):
        wanted = {c for c, _ in run_symbols(row, run)}
        for other_row in range(ROWS):
            # Rows next to the block would join it through a shared failed byte.
            if first_row - 1 <= other_row <= last_row + 1:
                continue
            matches = [q for q in INNER_RUNS
                       if {c for c, _ in run_symbols(other_row, q)} == wanted]
            if matches:
                failed |= run_failures(other_row, matches[0])
                break
        else:
            raise ValueError(f"no inner run makes up run {run} of row {row}")
    return failed
