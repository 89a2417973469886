# Field tests

import unittest

from model import gf

from .support import slow_mul


class FieldTest(unittest.TestCase):
    def test_alpha_is_primitive(self):
        self.assertEqual(gf.alpha_power(1), gf.ALPHA)
        self.assertEqual(gf.alpha_power(8), 0x1D)
        self.assertEqual(gf.alpha_power(255), 1)
        self.assertEqual(sorted(gf.EXP[:255]), list(range(1, 256)))

    def test_products_match_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf.MUL[a][b], slow_mul(a, b))

    def test_inverse_and_division(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inverse(a)), 1)
            self.assertEqual(gf.div(gf.mul(a, 0x53), a), 0x53)
        with self.assertRaises(ZeroDivisionError):
            gf.inverse(0)

    def test_polynomials(self):
        a = [3, 0, 7]
        b = [1, 5]
        self.assertEqual(gf.poly_eval(gf.poly_mul(a, b), 0x9A),
                         gf.mul(gf.poly_eval(a, 0x9A), gf.poly_eval(b, 0x9A)))
        self.assertEqual(gf.poly_derivative([4, 5, 6, 7]), [5, 0, 7])
        self.assertEqual(gf.poly_degree([1, 2, 0, 0]), 1)


if __name__ == "__main__":
    unittest.main()
