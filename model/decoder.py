# Cluster decoder

from dataclasses import dataclass

from . import cluster
from .cluster import (BIS_BYTES, BIS_OF_INDEX, LDC_CODEWORDS, ROWS,
                      RUNS_PER_ROW, run_neighbours, run_symbols)
from .rs import BIS, LDC, decode

COUNTER_NAMES = ("LDC_CORRECTED", "LDC_FAILED", "BIS_FAILED",
                 "SYMBOLS_CORRECTED", "ERASURES")
COUNTER_MAX = 0xFFFF
WORDS_PER_CODEWORD = LDC.k // 2
OUTPUT_WORDS = LDC_CODEWORDS * WORDS_PER_CODEWORD


def bis_failures(bis_results):
    """Failure flag of every BIS byte, indexed by stream order f."""
    failed = [False] * BIS_BYTES
    for f, (b, s) in enumerate(BIS_OF_INDEX):
        result = bis_results[b]
        failed[f] = not result.correctable or s in result.corrections
    return failed


def erased_runs(failed):
    """erased[row][q] for every LDC run, from the BIS failure flags."""
    def has_failed(f):
        return 0 <= f < BIS_BYTES and failed[f]

    erased = []
    for row in range(ROWS):
        flags = []
        for run in range(RUNS_PER_ROW):
            before, after = run_neighbours(row, run)
            flags.append(has_failed(before) and has_failed(after))
        erased.append(flags)
    return erased


def ldc_erasures(erased):
    """Erased symbol indices of every LDC codeword."""
    erasures = [[] for _ in range(LDC_CODEWORDS)]
    for row in range(ROWS):
        for run in range(RUNS_PER_ROW):
            if erased[row][run]:
                for c, i in run_symbols(row, run):
                    erasures[c].append(i)
    return erasures


def erasures_from_failures(failed_indices):
    """Erased symbol indices of every LDC codeword, given the failed BIS bytes f."""
    failed = [False] * BIS_BYTES
    for f in failed_indices:
        failed[f] = True
    return ldc_erasures(erased_runs(failed))


@dataclass
class ClusterResult:
    bis: list
    failed: list
    erased: list
    erasures: list
    ldc: list
    codewords: list
    words: list
    word_errors: list
    codeword_errors: list
    counters: dict

    @property
    def user_data(self):
        return cluster.user_order(self.codewords)


def decode_cluster(stream, length_rule=True):
    # Decode BIS and mark failed bytes
    bis_results = [decode(word, BIS) for word in cluster.bis_codewords(stream)]
    failed = bis_failures(bis_results)

    # Map erased runs onto LDC symbols
    erased = erased_runs(failed)
    erasures = ldc_erasures(erased)

    # Decode LDC
    ldc_results = [decode(word, LDC, erasures[c], length_rule=length_rule)
                   for c, word in enumerate(cluster.ldc_codewords(stream))]
    codewords = [result.output for result in ldc_results]
    codeword_errors = [not result.correctable for result in ldc_results]

    # Form output words, earlier byte high
    data = cluster.user_order(codewords)
    words = [(data[2 * w] << 8) | data[2 * w + 1] for w in range(OUTPUT_WORDS)]
    word_errors = [codeword_errors[w // WORDS_PER_CODEWORD] for w in range(OUTPUT_WORDS)]

    # Count
    counters = {
        "LDC_CORRECTED": sum(1 for r in ldc_results if r.correctable and r.corrections),
        "LDC_FAILED": sum(codeword_errors),
        "BIS_FAILED": sum(1 for r in bis_results if not r.correctable),
        "SYMBOLS_CORRECTED": sum(r.corrected_symbols for r in ldc_results),
        "ERASURES": min(COUNTER_MAX, sum(len(e) for e in erasures)),
    }
    return ClusterResult(bis_results, failed, erased, erasures, ldc_results,
                         codewords, words, word_errors, codeword_errors, counters)
