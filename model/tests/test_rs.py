# Encoder and codeword decoding tests

import random
import unittest

from model import gf, rs
from model.gen_cases import find_pattern
from model.rs import BIS, LDC, PARITY

from .support import slow_codeword_value, slow_power


def poly_mod_generator(exponent):
    """Coefficients of x^exponent mod g(x), lowest power first."""
    remainder = [0] * exponent + [1]
    generator = rs.GENERATOR
    for top in range(exponent, PARITY - 1, -1):
        factor = remainder[top]
        if factor:
            for k, g in enumerate(generator):
                remainder[top - PARITY + k] ^= gf.mul(factor, g)
    return remainder[:PARITY]


def word_with_single_locator(code, codeword, locator_position):
    """Add to a codeword a pattern on the check symbols whose syndromes equal
    those of one error at locator_position, which may lie outside the code."""
    word = list(codeword)
    for power, coefficient in enumerate(poly_mod_generator(locator_position)):
        word[code.n - 1 - power] ^= coefficient
    return word


def corrupt(rng, word, indices):
    for i in indices:
        word[i] ^= rng.randrange(1, 256)


class EncoderTest(unittest.TestCase):
    def test_generator(self):
        self.assertEqual(len(rs.GENERATOR), PARITY + 1)
        self.assertEqual(rs.GENERATOR[-1], 1)
        for i in range(PARITY):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, slow_power(2, i)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, slow_power(2, PARITY)), 0)

    def test_codewords_have_the_roots(self):
        rng = random.Random(1)
        for code in (LDC, BIS):
            data = [rng.randrange(256) for _ in range(code.k)]
            word = rs.encode(data, code)
            self.assertEqual(len(word), code.n)
            self.assertEqual(word[:code.k], data)
            for i in range(PARITY):
                self.assertEqual(slow_codeword_value(word, slow_power(2, i)), 0)

    def test_last_data_symbol_gives_the_generator(self):
        # Data 1 in the last data symbol is x^32, whose remainder is g(x) - x^32.
        for code in (LDC, BIS):
            word = rs.encode([0] * (code.k - 1) + [1], code)
            self.assertEqual(word[code.k:], rs.GENERATOR[PARITY - 1::-1])

    def test_single_error_syndromes(self):
        word = rs.encode([0x11] * LDC.k, LDC)
        word[5] ^= 0x80
        position = LDC.n - 1 - 5
        expected = [gf.mul(0x80, gf.alpha_power(i * position)) for i in range(PARITY)]
        self.assertEqual(rs.syndromes(word), expected)


class DecoderTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(2)
        self.words = {code: rs.encode([self.rng.randrange(256) for _ in range(code.k)], code)
                      for code in (LDC, BIS)}

    def decode(self, code, indices_wrong, erasures=(), **options):
        word = list(self.words[code])
        corrupt(self.rng, word, indices_wrong)
        return rs.decode(word, code, erasures, **options)

    def test_clean_codeword(self):
        for code in (LDC, BIS):
            result = rs.decode(self.words[code], code)
            self.assertTrue(result.correctable)
            self.assertEqual(result.length, 0)
            self.assertEqual(result.corrections, {})

    def test_up_to_16_errors(self):
        for code in (LDC, BIS):
            for count in range(1, 17):
                indices = self.rng.sample(range(code.n), count)
                result = self.decode(code, indices)
                self.assertTrue(result.correctable, (code.name, count, result.reasons))
                self.assertEqual(result.output, self.words[code])
                self.assertEqual(result.corrected_symbols, count)

    def test_32_erasures(self):
        for code in (LDC, BIS):
            erased = self.rng.sample(range(code.n), 32)
            result = self.decode(code, erased, erased)
            self.assertTrue(result.correctable)
            self.assertEqual(result.rho, 32)
            self.assertEqual(result.output, self.words[code])
            self.assertEqual(result.corrected_symbols, 32)

    def test_erasures_received_right_are_not_counted(self):
        erased = self.rng.sample(range(LDC.n), 32)
        result = self.decode(LDC, erased[:10], erased)
        self.assertTrue(result.correctable)
        self.assertEqual(result.output, self.words[LDC])
        self.assertEqual(set(result.corrections), set(erased[:10]))
        self.assertEqual(len(result.roots), 32)

    def test_errors_and_erasures_at_the_limit(self):
        for code in (LDC, BIS):
            for rho in range(0, 33, 2):
                errors = (PARITY - rho) // 2
                indices = self.rng.sample(range(code.n), rho + errors)
                erased = indices[:rho]
                result = self.decode(code, indices, erased)
                self.assertTrue(result.correctable, (code.name, rho, result.reasons))
                self.assertEqual(result.output, self.words[code])

    def test_30_erasures_and_1_error(self):
        indices = self.rng.sample(range(LDC.n), 31)
        result = self.decode(LDC, indices, indices[:30])
        self.assertTrue(result.correctable)
        self.assertEqual(result.output, self.words[LDC])

    def test_more_than_32_erasures_decode_errors_only(self):
        erased = self.rng.sample(range(LDC.n), 40)
        result = self.decode(LDC, erased[:16], erased)
        self.assertEqual(result.rho, 0)
        self.assertTrue(result.correctable)
        self.assertEqual(result.output, self.words[LDC])
        result = self.decode(LDC, erased[:17], erased)
        self.assertFalse(result.correctable)

    def test_beyond_capability_is_left_as_received(self):
        for count in range(17, 25):
            indices = self.rng.sample(range(LDC.n), count)
            result = self.decode(LDC, indices)
            self.assertFalse(result.correctable, count)
            self.assertEqual(result.output, result.received)
            self.assertEqual(result.corrections, {})

    def test_9_errors_and_16_erasures(self):
        indices = self.rng.sample(range(LDC.n), 25)
        result = self.decode(LDC, indices, indices[:16])
        self.assertFalse(result.correctable)
        self.assertEqual(result.output, result.received)

    def test_29_erasures_and_2_errors(self):
        for _ in range(20):
            indices = self.rng.sample(range(LDC.n), 31)
            result = self.decode(LDC, indices, indices[:29])
            self.assertFalse(result.correctable, result.reasons)

    def test_length_rule(self):
        indices = self.rng.sample(range(LDC.n), 32)
        erased = indices[:31]
        word = list(self.words[LDC])
        corrupt(self.rng, word, erased)
        miscorrected = 0
        for value in range(1, 256):
            received = list(word)
            received[indices[31]] ^= value
            strict = rs.decode(received, LDC, erased)
            self.assertIn("length", strict.reasons)
            self.assertEqual(strict.length, 32)
            loose = rs.decode(received, LDC, erased, length_rule=False)
            if loose.correctable and loose.output != self.words[LDC]:
                miscorrected += 1
        print(f"  31 erasures and 1 error: {miscorrected} of 255 values miscorrected "
              f"without the 2L - rho rule")
        self.assertGreater(miscorrected, 127)

    def test_degree_rule(self):
        pattern = find_pattern(self.rng, 17, lambda lam, length: gf.poly_degree(lam) != length
                               and 2 * length <= PARITY)
        word = list(self.words[LDC])
        for i, value in pattern.items():
            word[i] ^= value
        result = rs.decode(word, LDC)
        self.assertIn("degree", result.reasons)
        self.assertNotIn("length", result.reasons)
        # A locator of lower degree than L always has fewer than L roots.
        self.assertIn("roots", result.reasons)
        self.assertEqual(result.output, word)

    def test_roots_outside_the_code(self):
        # One locator root at position 100 is outside BIS but inside LDC.
        result = rs.decode(word_with_single_locator(BIS, self.words[BIS], 100), BIS)
        self.assertEqual(result.length, 1)
        self.assertEqual(result.roots, [])
        self.assertEqual(result.reasons, ["roots"])

        result = rs.decode(word_with_single_locator(LDC, self.words[LDC], 250), LDC)
        self.assertEqual(result.reasons, ["roots"])

        result = rs.decode(word_with_single_locator(LDC, self.words[LDC], 100), LDC)
        self.assertTrue(result.correctable)
        self.assertEqual(list(result.corrections), [LDC.n - 1 - 100])


if __name__ == "__main__":
    unittest.main()
