# GF(2^8) golden for the decoder unit tests

import random

POLY = 0x11D
EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLY
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    # coefficients[k] multiplies x^k
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def generator():
    g = [1]
    for i in range(32):
        root = alpha(i)
        shifted = [0] + g
        scaled = [mul(c, root) for c in g] + [0]
        g = [s ^ t for s, t in zip(shifted, scaled)]
    return g


GENERATOR = generator()


def encode(data):
    # data holds symbols 0..k-1 in stream order; returns n symbols
    remainder = [0] * 32
    for symbol in data:
        feedback = symbol ^ remainder[31]
        for k in range(31, 0, -1):
            remainder[k] = remainder[k - 1] ^ mul(feedback, GENERATOR[k])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(data) + [remainder[k] for k in range(31, -1, -1)]


def syndromes(received):
    n = len(received)
    result = []
    for i in range(32):
        s = 0
        for index, symbol in enumerate(received):
            s ^= mul(symbol, alpha(i * (n - 1 - index)))
        result.append(s)
    return result


def solve(syndrome, erasure_positions):
    # Inversionless Berlekamp-Massey with erasure initialization, 32 iterations
    rho = len(erasure_positions)
    lam = [1] + [0] * 32
    b = [1] + [0] * 32
    gamma = 1
    length = 0
    for r in range(1, 33):
        if r <= rho:
            x = alpha(erasure_positions[r - 1])
            lam = [lam[j] ^ (mul(x, lam[j - 1]) if j > 0 else 0) for j in range(33)]
            b = list(lam)
            length = r
            continue
        delta = 0
        for j in range(0, length + 1):
            if r - 1 - j >= 0:
                delta ^= mul(lam[j], syndrome[r - 1 - j])
        full = 0
        for j in range(33):
            if r - 1 - j >= 0:
                full ^= mul(lam[j], syndrome[r - 1 - j])
        assert full == delta, "locator degree above its length"
        new = [mul(gamma, lam[j]) ^ (mul(delta, b[j - 1]) if j > 0 else 0) for j in range(33)]
        if delta != 0 and 2 * length <= r - 1 + rho:
            b = list(lam)
            length = r + rho - length
            gamma = delta
        else:
            b = [0] + b[:32]
        lam = new
    omega = []
    for k in range(32):
        o = 0
        for j in range(k + 1):
            o ^= mul(lam[j], syndrome[k - j])
        omega.append(o)
    degree = max([j for j in range(33) if lam[j] != 0], default=0)
    return {
        "lambda": lam,
        "omega": omega,
        "length": length,
        "rho": rho,
        "length_fail": 2 * length - rho > 32,
        "degree_fail": degree != length,
    }


def chien(solution, n):
    # Roots over positions 0..n-1 with their Forney values, in stream order
    lam = solution["lambda"]
    omega = solution["omega"]
    roots = []
    for index in range(n):
        position = n - 1 - index
        x_inv = alpha(-position)
        if poly_eval(lam, x_inv) == 0:
            odd = 0
            for j in range(1, 33, 2):
                odd ^= mul(lam[j], alpha(-position * j))
            value = mul(poly_eval(omega, x_inv), inv(odd))
            roots.append((index, value))
    uncorrectable = (solution["length_fail"] or solution["degree_fail"]
                     or len(roots) != solution["length"])
    return roots, uncorrectable


def decode(received, erased_indices):
    # erased_indices: stream indices flagged as erased
    n = len(received)
    positions = [n - 1 - index for index in erased_indices]
    if len(positions) > 32:
        positions = []
    solution = solve(syndromes(received), positions)
    roots, uncorrectable = chien(solution, n)
    corrected = list(received)
    if not uncorrectable:
        for index, value in roots:
            corrected[index] ^= value
    return corrected, uncorrectable, roots, solution


def corrupt(codeword, errors, erasures, rng):
    # Returns the received word and the erased stream indices
    n = len(codeword)
    indices = rng.sample(range(n), errors + erasures)
    received = list(codeword)
    for index in indices[:errors]:
        received[index] ^= rng.randrange(1, 256)
    for index in indices[errors:]:
        if rng.random() < 0.7:
            received[index] ^= rng.randrange(1, 256)
    return received, sorted(indices[errors:])


def random_codeword(n, rng):
    return encode([rng.randrange(256) for _ in range(n - 32)])


def self_check(rng, trials):
    for trial in range(trials):
        n = rng.choice([248, 62])
        codeword = random_codeword(n, rng)
        erasures = rng.randrange(0, 33)
        errors = rng.randrange(0, (32 - erasures) // 2 + 1)
        received, erased = corrupt(codeword, errors, erasures, rng)
        corrected, uncorrectable, _, _ = decode(received, erased)
        assert not uncorrectable and corrected == codeword, (n, errors, erasures)
        print(f"self check {trial}: n={n} errors={errors} erasures={erasures} corrected", flush=True)


if __name__ == "__main__":
    assert all(s == 0 for s in syndromes(random_codeword(248, random.Random(1))))
    self_check(random.Random(2), 20)
