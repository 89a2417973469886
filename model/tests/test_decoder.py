# Cluster decoder tests

import random
import unittest

from model import cluster, inject, schedule
from model.decoder import (OUTPUT_WORDS, decode_cluster, erased_runs,
                           erasures_from_failures)

from .support import random_cluster


def erased_list(failed_indices):
    flags = [False] * cluster.BIS_BYTES
    for f in failed_indices:
        flags[f] = True
    erased = erased_runs(flags)
    return [(row, run) for row in range(cluster.ROWS) for run in range(4) if erased[row][run]]


class RunErasureTest(unittest.TestCase):
    def test_both_neighbours_must_fail(self):
        self.assertEqual(erased_list([]), [])
        self.assertEqual(erased_list([30]), [])
        self.assertEqual(erased_list([30, 32]), [])
        self.assertEqual(erased_list([30, 31]), [(10, 1)])
        self.assertEqual(erased_list([31, 32]), [(10, 2)])

    def test_row_boundary_joins_two_runs(self):
        self.assertEqual(erased_list([32, 33]), [(10, 3), (11, 0)])

    def test_cluster_edges_are_never_erased(self):
        self.assertEqual(erased_list([0]), [])
        self.assertEqual(erased_list([cluster.BIS_BYTES - 1]), [])
        every = erased_list(range(cluster.BIS_BYTES))
        self.assertEqual(len(every), 4 * cluster.ROWS - 2)
        self.assertNotIn((0, 0), every)
        self.assertNotIn((cluster.ROWS - 1, 3), every)

    def test_erased_symbols(self):
        erasures = erasures_from_failures([30, 31])
        for c, i in cluster.run_symbols(10, 1):
            self.assertEqual(erasures[c], [i])
        self.assertEqual(sum(len(e) for e in erasures), cluster.RUN_BYTES)

    def test_random_cluster_gives_exact_counts(self):
        rng = random.Random(4)
        targets = {0: 32, 40: 17, 80: 0}
        failed = inject.plan_erasures(targets, rng)
        erasures = erasures_from_failures(failed)
        for c, count in targets.items():
            self.assertEqual(len(erasures[c]), count)
        self.assertLessEqual(max(inject.bis_load(failed)), 16)

    def test_max_erasure_failures(self):
        for first_pair in (0, 40, 216):
            erasures = erasures_from_failures(inject.max_erasure_failures(first_pair))
            self.assertEqual({len(e) for e in erasures}, {32})
        with self.assertRaises(ValueError):
            inject.max_erasure_failures(217)


class ClusterTest(unittest.TestCase):
    def test_clean_cluster(self):
        _, user, _, stream = random_cluster(5)
        result = decode_cluster(stream)
        self.assertEqual(result.user_data, user)
        self.assertEqual(len(result.words), OUTPUT_WORDS)
        self.assertEqual(result.words[0], (user[0] << 8) | user[1])
        self.assertEqual(result.words[-1], (user[-2] << 8) | user[-1])
        self.assertFalse(any(result.word_errors))
        self.assertEqual(set(result.counters.values()), {0})

    def test_counters_and_out_err(self):
        rng, user, _, stream = random_cluster(6)

        # Three errors in codeword 1, twenty in codeword 5
        inject.add_ldc_errors(stream, rng, 1, 3)
        inject.add_ldc_errors(stream, rng, 5, 20)

        # Two errors in BIS codeword 2, which fail two bytes
        failed = inject.add_bis_errors(stream, rng, 2, 2)

        # Run 1 of row 100, received right, and run 2 of row 200, received wrong
        for row, run in ((100, 1), (200, 2)):
            new = inject.run_failures(row, run) - failed
            inject.fail_bis_bytes(stream, rng, new)
            failed |= new
        for c, i in cluster.run_symbols(200, 2):
            inject.corrupt_ldc(stream, c, i, 0x5A)

        # Eighteen errors in BIS codeword 9, which fail all its bytes
        inject.add_bis_errors(stream, rng, 9, 18)
        failed |= set(cluster.BIS_INDEX[9])

        result = decode_cluster(stream)
        flagged = {f for f, flag in enumerate(result.failed) if flag}
        self.assertEqual(flagged, failed)
        runs = erased_list(failed)
        self.assertIn((100, 1), runs)
        self.assertIn((200, 2), runs)
        corrected_codewords = {1} | {c for c, _ in cluster.run_symbols(200, 2)}
        self.assertEqual(result.counters, {
            "LDC_CORRECTED": len(corrected_codewords),
            "LDC_FAILED": 1,
            "BIS_FAILED": 1,
            "SYMBOLS_CORRECTED": 3 + cluster.RUN_BYTES,
            "ERASURES": cluster.RUN_BYTES * len(runs),
        })
        flagged_words = [w for w, flag in enumerate(result.word_errors) if flag]
        self.assertEqual(flagged_words, list(range(5 * 108, 6 * 108)))
        data = result.user_data
        self.assertEqual(data[:5 * 216], user[:5 * 216])
        self.assertEqual(data[6 * 216:], user[6 * 216:])

    def test_erasures_saturate(self):
        rng, user, _, stream = random_cluster(7)
        for b in range(cluster.BIS_CODEWORDS):
            inject.add_bis_errors(stream, rng, b, 20)
        inject.add_ldc_errors(stream, rng, 9, 16)
        result = decode_cluster(stream)
        self.assertEqual(result.counters["BIS_FAILED"], 24)
        self.assertEqual(result.counters["ERASURES"], 0xFFFF)
        self.assertEqual(result.counters["SYMBOLS_CORRECTED"], 16)
        self.assertTrue(all(r.rho == 0 for r in result.ldc))
        self.assertEqual(result.user_data, user)

    def test_max_erasure_cluster(self):
        rng, user, _, stream = random_cluster(8)
        failed = inject.max_erasure_failures(70)
        inject.fail_bis_bytes(stream, rng, failed)
        for c, erased in enumerate(erasures_from_failures(failed)):
            inject.corrupt_symbols(stream, rng, c, erased)
        result = decode_cluster(stream)
        self.assertEqual(result.user_data, user)
        self.assertEqual(result.counters["SYMBOLS_CORRECTED"], 304 * 32)
        self.assertEqual(result.counters["LDC_CORRECTED"], 304)
        self.assertTrue(all(r.rho == 32 for r in result.ldc))


class ScheduleTest(unittest.TestCase):
    def test_schedule_fits(self):
        self.assertGreaterEqual(schedule.SLOT, schedule.KES_CYCLES)
        self.assertGreaterEqual(schedule.SLOT, 248 // schedule.LANES)
        bis_end = schedule.BIS_START + schedule.BIS_SLOTS * schedule.SLOT
        self.assertLessEqual(bis_end, schedule.MAP_START)
        map_end = schedule.MAP_START + schedule.MAP_WORDS * schedule.MAP_WORD_CYCLES
        self.assertLessEqual(map_end, schedule.LDC_START)
        self.assertEqual(schedule.LDC_START + schedule.LDC_SLOTS * schedule.SLOT,
                         schedule.DECODE_END)
        self.assertLess(schedule.DECODE_END, schedule.N)

    def test_latency(self):
        self.assertEqual(schedule.N, 45000)
        self.assertEqual(schedule.LATENCY_CYCLES, 45006)
        self.assertLessEqual(schedule.LATENCY_CYCLES, schedule.LATENCY_LIMIT)
        self.assertEqual(schedule.OUTPUT_WORDS, OUTPUT_WORDS)


if __name__ == "__main__":
    unittest.main()
