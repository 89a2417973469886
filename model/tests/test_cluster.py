# Cluster format tests

import unittest

from model import cluster, rs
from model.cluster import LDC_OFFSET, BIS_OFFSET

from .support import random_cluster


def expected_place(row, m):
    """The cluster format written out once more, kept apart from the model."""
    if m in (38, 77, 116):
        column = (38, 77, 116).index(m)
        s = row // 8
        return "BIS", (3 * (row % 8) + column + 5 * s) % 24, s
    x = m - m // 39
    p = row // 2
    return "LDC", (152 * (row % 2) + x + 3 * p) % 304, p


class FormatTest(unittest.TestCase):
    def test_every_byte_lands_once(self):
        offsets = [o for row in LDC_OFFSET for o in row] + [o for row in BIS_OFFSET for o in row]
        self.assertEqual(len(offsets), cluster.CLUSTER_BYTES)
        self.assertEqual(sorted(offsets), list(range(cluster.CLUSTER_BYTES)))

    def test_permutations(self):
        for c in range(cluster.LDC_CODEWORDS):
            for i, offset in enumerate(LDC_OFFSET[c]):
                self.assertEqual(expected_place(*cluster.row_column(offset)), ("LDC", c, i))
        for b in range(cluster.BIS_CODEWORDS):
            for s, offset in enumerate(BIS_OFFSET[b]):
                self.assertEqual(expected_place(*cluster.row_column(offset)), ("BIS", b, s))

    def test_known_places(self):
        self.assertEqual(cluster.ldc_place(0, 0), (0, 0))
        self.assertEqual(cluster.ldc_place(1, 0), (152, 0))
        self.assertEqual(cluster.ldc_place(2, 0), (3, 1))
        self.assertEqual(cluster.ldc_place(495, 151), (132, 247))
        self.assertEqual(cluster.bis_place(7, 2), (23, 0))
        self.assertEqual(cluster.bis_place(8, 0), (5, 1))
        self.assertEqual(cluster.bis_place(495, 2), (16, 61))
        self.assertEqual(LDC_OFFSET[38][0], 39)
        self.assertEqual(BIS_OFFSET[0][0], 38)

    def test_one_symbol_a_row_pair(self):
        for c in range(cluster.LDC_CODEWORDS):
            rows = sorted(cluster.row_column(o)[0] // 2 for o in LDC_OFFSET[c])
            self.assertEqual(rows, list(range(cluster.ROW_PAIRS)))
        for b in range(cluster.BIS_CODEWORDS):
            groups = sorted(cluster.row_column(o)[0] // 8 for o in BIS_OFFSET[b])
            self.assertEqual(groups, list(range(rs.BIS.n)))

    def test_runs(self):
        for row in (0, 1, 2, 495):
            for run in range(cluster.RUNS_PER_ROW):
                symbols = cluster.run_symbols(row, run)
                offsets = [LDC_OFFSET[c][i] for c, i in symbols]
                self.assertEqual(offsets, list(cluster.run_offsets(row, run)))
                for c, i in symbols:
                    self.assertEqual(cluster.run_of_symbol(c, i), (row, run))
        self.assertEqual(cluster.run_neighbours(0, 0), (-1, 0))
        self.assertEqual(cluster.run_neighbours(4, 3), (14, 15))
        self.assertEqual(cluster.run_neighbours(5, 0), (14, 15))

    def test_build_places_codewords(self):
        _, user, bis, stream = random_cluster(3)
        self.assertEqual(len(stream), cluster.CLUSTER_BYTES)
        ldc = cluster.ldc_codewords(stream)
        self.assertEqual(cluster.user_order(ldc), user)
        self.assertEqual(ldc[7], rs.encode(user[7 * 216:8 * 216], rs.LDC))
        self.assertEqual(cluster.bis_codewords(stream)[11], rs.encode(bis[11], rs.BIS))
        self.assertEqual(stream[0], user[0])
        self.assertEqual(stream[38], bis[0][0])


if __name__ == "__main__":
    unittest.main()
