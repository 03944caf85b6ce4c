from math import isqrt

FRACTION_BITS = 5
ROTATION_BITS = 15
SOLVE_START = 14
BACK_SHIFT = 16
MANTISSA_BITS = 16
EXPONENT_LIMIT = 511
ALIGN_LIMIT = 40


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def table_entry(index):
    guess = (isqrt((1 << 40) // (2 * index + 1)) + 1) >> 1
    square = (guess * guess + (1 << 15)) >> 16
    return guess, square


RSQRT_TABLE = [table_entry(index) if index >= 32 else (0, 0) for index in range(128)]


def forget(value, shift):
    # the decrement is rounded, so small elements decay as well
    return value - ((value + ((1 << shift) >> 1)) >> shift)


def rsqrt(power):
    # power > 0, below 2^32; returns (y1, z) with power^-1/2 = y1 * 2^(z - 31)
    leading = 32 - power.bit_length()
    z = leading >> 1
    normal = power << (2 * z)
    mantissa = normal >> 16
    guess, square = RSQRT_TABLE[normal >> 25]
    t = (mantissa * square) >> 15
    y1 = (guess * (3 << 15) - guess * t + (1 << 15)) >> 16
    return y1, z


def boundary(r, x):
    # coefficients, and the reciprocal of the new diagonal, 1 / max(p, 1)^1/2
    power = r * r + x[0] * x[0] + x[1] * x[1]
    y1, z = rsqrt(max(power, 1))
    if power == 0:
        return 1 << 15, (0, 0), (y1, z)
    c = max(-(1 << 15), min(1 << 15, ((r << z) * y1 + (1 << 15)) >> 16))
    s = tuple(max(-(1 << 15), min(1 << 15, ((v << z) * y1 + (1 << 15)) >> 16)) for v in x)
    return c, s, (y1, z)


def rotate(c, s, r, x):
    half = 1 << (ROTATION_BITS - 1)
    r_i = (c * r[0] + s[0] * x[0] + s[1] * x[1] + half) >> ROTATION_BITS
    r_q = (c * r[1] + s[0] * x[1] - s[1] * x[0] + half) >> ROTATION_BITS
    x_i = (c * x[0] - s[0] * r[0] + s[1] * r[1] + half) >> ROTATION_BITS
    x_q = (c * x[1] - s[0] * r[1] - s[1] * r[0] + half) >> ROTATION_BITS
    return (saturate(r_i, 16), saturate(r_q, 16)), (saturate(x_i, 16), saturate(x_q, 16))


def length(value):
    return (value if value >= 0 else ~value).bit_length()


def normalize(value, exponent):
    # complex value times 2^exponent to an 18-bit mantissa with its top bit at 16
    shift = max(length(value[0]), length(value[1])) - (MANTISSA_BITS - 1)
    if shift >= 0:
        mantissa = (value[0] >> shift, value[1] >> shift)
    else:
        mantissa = (value[0] << -shift, value[1] << -shift)
    if mantissa == (0, 0):
        return mantissa, -EXPONENT_LIMIT - 1
    return mantissa, max(-EXPONENT_LIMIT, min(EXPONENT_LIMIT, exponent + shift))


def product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def combine(terms):
    # terms (sign, a, (mantissa, exponent)), summed at the largest exponent
    top = max(exponent for _, _, (_, exponent) in terms)
    total_i, total_q = 0, 0
    for sign, a, (mantissa, exponent) in terms:
        shift = min(top - exponent, ALIGN_LIMIT)
        p_i, p_q = product(a, mantissa)
        total_i += sign * (p_i >> shift)
        total_q += sign * (p_q >> shift)
    return (total_i, total_q), top


def scale(total, top, inverse):
    y1, z = inverse
    mantissa, exponent = normalize(total, top)
    return normalize(product((y1, 0), mantissa), exponent + z - 31)


class NullSteer:
    def __init__(self, delta):
        delta = saturate(((delta & 0xFFFF) ^ 0x8000) - 0x8000, 16)
        self.r = [[(0, 0)] * 4 for _ in range(4)]
        for k in range(4):
            self.r[k][k] = (delta, 0)
        self.inverse = [rsqrt(max(delta, 1) ** 2)] * 4

    def absorb(self, snapshot, forget_shift):
        x = [(i << FRACTION_BITS, (-q) << FRACTION_BITS) for i, q in snapshot]
        for row in range(4):
            for column in range(row, 4):
                element = self.r[row][column]
                self.r[row][column] = (forget(element[0], forget_shift), forget(element[1], forget_shift))
            c, s, self.inverse[row] = boundary(self.r[row][row][0], x[row])
            for column in range(row, 4):
                self.r[row][column], x[column] = rotate(c, s, self.r[row][column], x[column])
            self.r[row][row] = (self.r[row][row][0], 0)

    def solve(self):
        r = self.r
        u = [((1 << SOLVE_START, 0), 0)]
        for k in range(1, 4):
            terms = [(-1, (r[j][k][0], -r[j][k][1]), u[j]) for j in range(k)]
            u.append(scale(*combine(terms), self.inverse[k]))
        w = [None] * 4
        for k in range(3, -1, -1):
            terms = [(1, (1 << BACK_SHIFT, 0), u[k])]
            terms += [(-1, r[k][j], w[j]) for j in range(k + 1, 4)]
            w[k] = scale(*combine(terms), self.inverse[k])
        (reference, _), reference_exponent = w[0]
        reference = max(reference, 1)
        shift = max(0, reference.bit_length() - 15)
        y1, z = rsqrt((reference >> shift) ** 2)
        weights = [(4096, 0)]
        for a in range(1, 4):
            mantissa, exponent = w[a]
            out_shift = max(0, min(ALIGN_LIMIT, 19 + shift - z + reference_exponent - exponent))
            half = (1 << out_shift) >> 1
            weights.append(tuple(saturate((v * y1 + half) >> out_shift, 16) for v in mantissa))
        return weights
