SAMPLES = 508
ANTENNAS = 4
OUTPUT_MIN = -64
OUTPUT_MAX = 63


def saturate(value):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def scale(total, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return saturate((total + rounding) >> shift)


def combine(acc, weights, sample):
    # conj(w) * x summed over the antennas
    total_i = 0
    total_q = 0
    for antenna in range(ANTENNAS):
        weight_i, weight_q = weights[antenna]
        acc_i, acc_q = acc[antenna][sample]
        total_i += weight_i * acc_i + weight_q * acc_q
        total_q += weight_i * acc_q - weight_q * acc_i
    return total_i, total_q


def beamform(acc, weights, shift):
    y = []
    for sample in range(SAMPLES):
        total_i, total_q = combine(acc, weights, sample)
        y.append((scale(total_i, shift), scale(total_q, shift)))
    return y
