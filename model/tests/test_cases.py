# Case file tests

import tempfile
import unittest
from pathlib import Path

from model import casefile, gen_cases
from model.decoder import decode_cluster

from .support import random_cluster

CASES = gen_cases.CASES_DIRECTORY


class FormatTest(unittest.TestCase):
    def test_layout(self):
        _, _, _, stream = random_cluster(9)
        result = decode_cluster(stream)
        result.codeword_errors[3] = True
        with tempfile.TemporaryDirectory() as scratch:
            casefile.write_case(scratch, "layout", stream, result)
            lines = {suffix: (Path(scratch) / f"layout{suffix}").read_text().splitlines()
                     for suffix in casefile.SUFFIXES}

        self.assertEqual(len(lines[".in.hex"]), 9610)
        self.assertEqual(len(lines[".out.hex"]), 8208)
        self.assertEqual(len(lines[".err.hex"]), 304)
        self.assertEqual(len(lines[".stat.hex"]), 5)
        self.assertTrue(all(len(line) == 16 for line in lines[".in.hex"] + lines[".out.hex"]))
        self.assertEqual(lines[".err.hex"][3], "1")
        self.assertEqual(lines[".stat.hex"], ["0000"] * 5)

        # First byte in bits 7:0, first word in bits 63:48
        first = int(lines[".in.hex"][0], 16)
        self.assertEqual(first & 0xFF, stream[0])
        self.assertEqual(first >> 56, stream[7])
        self.assertEqual(int(lines[".out.hex"][0], 16) >> 48, result.words[0])
        self.assertEqual(int(lines[".out.hex"][-1], 16) & 0xFFFF, result.words[-1])


class CommittedCaseTest(unittest.TestCase):
    def check_case(self, name):
        stream = casefile.read_input(CASES / f"{name}.in.hex")
        result = decode_cluster(stream)
        self.assertEqual(casefile.read_output(CASES / f"{name}.out.hex"), result.words)
        self.assertEqual(casefile.read_errors(CASES / f"{name}.err.hex"), result.codeword_errors)
        self.assertEqual(casefile.read_counters(CASES / f"{name}.stat.hex"), result.counters)

    def test_ldc_fail_matches_the_model(self):
        self.check_case("ldc_fail")

    def test_maxerase_matches_the_model(self):
        self.check_case("maxerase_0")

    def test_clean_regenerates_identically(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch, ["clean"])
            self.assertEqual(gen_cases.compare(scratch, CASES, ["clean"]), [])


if __name__ == "__main__":
    unittest.main()
