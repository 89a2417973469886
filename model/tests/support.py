# Test support

import random

from model import cluster

FIELD_POLY = 0x11D


def slow_mul(a, b):
    """Shift-and-add product in GF(2^8), kept apart from the model's tables."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
    return product


def slow_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = slow_mul(result, a)
    return result


def slow_codeword_value(symbols, x):
    """Sum of symbol i times x^(n-1-i), by Horner's rule."""
    total = 0
    for symbol in symbols:
        total = slow_mul(total, x) ^ symbol
    return total


def random_cluster(seed):
    rng = random.Random(seed)
    user = rng.randbytes(cluster.USER_BYTES)
    bis = [rng.randbytes(30) for _ in range(cluster.BIS_CODEWORDS)]
    return rng, user, bis, cluster.build(user, bis)
