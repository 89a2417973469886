# Reed-Solomon code

from dataclasses import dataclass, field

from .gf import (EXP, MUL, ORDER, alpha_power, div, mul, poly_add,
                 poly_degree, poly_derivative, poly_eval, poly_mul,
                 poly_scale)

PARITY = 32
CAPABILITY = PARITY // 2


@dataclass(frozen=True)
class Code:
    name: str
    n: int
    k: int


LDC = Code("LDC", 248, 216)
BIS = Code("BIS", 62, 30)


def generator_poly():
    """g(x) = (x - alpha^0) ... (x - alpha^31), lowest power first."""
    generator = [1]
    for root in range(PARITY):
        generator = poly_mul(generator, [alpha_power(root), 1])
    return generator


GENERATOR = generator_poly()

# Each feedback value times g(x) - x^32, as 32 bytes with the highest power first
_PARITY_MASK = (1 << (8 * PARITY)) - 1
_FEEDBACK = [int.from_bytes(bytes(MUL[value][g] for g in GENERATOR[PARITY - 1::-1]), "big")
             for value in range(256)]


def encode(data, code):
    """Return the n symbols of the systematic codeword, symbol 0 first."""
    if len(data) != code.k:
        raise ValueError(f"{code.name} data must be {code.k} symbols")
    parity = 0
    for symbol in data:
        feedback = symbol ^ (parity >> (8 * (PARITY - 1)))
        parity = ((parity << 8) & _PARITY_MASK) ^ _FEEDBACK[feedback]
    return list(data) + list(parity.to_bytes(PARITY, "big"))


def position(code, index):
    """Locator power of symbol index (symbol i is the coefficient of x^(n-1-i))."""
    return code.n - 1 - index


def syndromes(received):
    """S_i = r(alpha^i) for i = 0 to 31, with symbol 0 the highest power."""
    result = []
    for i in range(PARITY):
        row = MUL[alpha_power(i)]
        s = 0
        for symbol in received:
            s = row[s] ^ symbol
        result.append(s)
    return result


def solve_key_equation(syndrome, erasure_positions):
    """Inversionless Berlekamp-Massey with erasure initialization.

    Returns the locator Lambda (lowest power first) and its length L after
    exactly 32 iterations.
    """
    rho = len(erasure_positions)
    if rho > PARITY:
        raise ValueError("more than 32 erasures reach the solver")

    # Multiply in one erasure a iteration
    locator = [1]
    for erasure in erasure_positions:
        locator = poly_mul(locator, [1, alpha_power(erasure)])
    auxiliary = list(locator)
    length = rho
    gamma = 1

    # Discrepancy iterations
    for r in range(rho + 1, PARITY + 1):
        delta = 0
        for j in range(min(len(locator), r)):
            delta ^= mul(locator[j], syndrome[r - 1 - j])
        shifted = [0] + auxiliary
        updated = poly_add(poly_scale(locator, gamma), poly_scale(shifted, delta))
        if delta != 0 and 2 * length <= r - 1 + rho:
            auxiliary = locator
            length = r + rho - length
            gamma = delta
        else:
            auxiliary = shifted
        locator = updated

    return trim(locator), length


def trim(coefficients):
    degree = poly_degree(coefficients)
    return coefficients[:degree + 1]


def evaluator(syndrome, locator):
    """Omega(x) = S(x) Lambda(x) mod x^32."""
    return poly_mul(syndrome, locator)[:PARITY]


def chien_roots(locator, n):
    """Positions P in 0 to n-1 with Lambda(alpha^-P) = 0."""
    if len(locator) <= 1:
        return []
    return [p for p in range(n) if poly_eval(locator, EXP[(ORDER - p) % ORDER]) == 0]


def forney(omega, locator, root_position):
    """Error value X Omega(1/X) / Lambda'(1/X) at X = alpha^P."""
    x = alpha_power(root_position)
    x_inverse = alpha_power(-root_position)
    denominator = poly_eval(poly_derivative(locator), x_inverse)
    # A correctable locator has simple roots only, so this cannot be zero.
    assert denominator != 0, "Forney denominator is zero at a simple root"
    return mul(x, div(poly_eval(omega, x_inverse), denominator))


@dataclass
class Decoded:
    code: Code
    received: list
    erasures: list
    rho: int
    locator: list
    length: int
    roots: list
    reasons: list
    corrections: dict = field(default_factory=dict)
    output: list = None

    @property
    def correctable(self):
        return not self.reasons

    @property
    def corrected_symbols(self):
        return len(self.corrections)


def decode(received, code, erasures=(), length_rule=True, syndrome=None):
    """Decode one codeword.

    erasures holds symbol indices. Above 32 erasures they are ignored and
    the codeword is decoded for errors only. length_rule=False drops the
    2L - rho check, which only serves to show what that check prevents.
    A caller that already knows the syndromes can pass them in.
    """
    erasures = sorted(set(erasures))
    used = erasures if len(erasures) <= PARITY else []
    rho = len(used)
    if syndrome is None:
        syndrome = syndromes(received)
    locator, length = solve_key_equation(syndrome, [position(code, i) for i in used])
    roots = chien_roots(locator, code.n)

    # Verdict
    reasons = []
    if length_rule and 2 * length - rho > PARITY:
        reasons.append("length")
    if poly_degree(locator) != length:
        reasons.append("degree")
    if len(roots) != length:
        reasons.append("roots")

    result = Decoded(code, list(received), erasures, rho, locator, length, roots, reasons)
    result.output = list(received)

    # Correct only a correctable codeword
    if result.correctable:
        omega = evaluator(syndrome, locator)
        for root in roots:
            value = forney(omega, locator, root)
            if value:
                result.corrections[position(code, root)] = value
        for i, value in result.corrections.items():
            result.output[i] ^= value
    return result
