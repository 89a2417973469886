# GF(2^8) arithmetic

FIELD_POLY = 0x11D
ALPHA = 0x02
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

# Fill the power and log tables
value = 1
for power in range(ORDER):
    EXP[power] = value
    EXP[power + ORDER] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLY
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(256)")
    return EXP[ORDER - LOG[a]]


def div(a, b):
    return mul(a, inverse(b))


def alpha_power(exponent):
    return EXP[exponent % ORDER]


# Multiplication rows, MUL[a][b] = a * b
MUL = [bytes(mul(a, b) for b in range(256)) for a in range(256)]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    row = MUL[x]
    result = 0
    for coefficient in reversed(coefficients):
        result = row[result] ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        row = MUL[ai]
        for j, bj in enumerate(b):
            product[i + j] ^= row[bj]
    return product


def poly_scale(coefficients, factor):
    row = MUL[factor]
    return [row[c] for c in coefficients]


def poly_add(a, b):
    if len(a) < len(b):
        a, b = b, a
    total = list(a)
    for i, bi in enumerate(b):
        total[i] ^= bi
    return total


def poly_degree(coefficients):
    for degree in range(len(coefficients) - 1, -1, -1):
        if coefficients[degree]:
            return degree
    return -1


def poly_derivative(coefficients):
    # Even powers vanish in characteristic 2.
    return [coefficients[k] if k % 2 else 0 for k in range(1, len(coefficients))]
