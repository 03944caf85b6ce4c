CHIPS = 127
SAMPLES = 508
SPACING = 4


def code_chips(code):
    if isinstance(code, int):
        chips = []
        for chip in range(CHIPS):
            field = (code >> (2 * chip)) & 3
            chips.append({0: 0, 1: 1, 3: -1, 2: 0}[field])
        return chips
    chips = [int(chip) for chip in code]
    if len(chips) != CHIPS or any(chip not in (-1, 0, 1) for chip in chips):
        raise ValueError("code must hold 127 chips of -1, 0 or +1")
    return chips


def correlation(y, chips, lag):
    total_i = 0
    total_q = 0
    for chip_index, chip in enumerate(chips):
        if chip == 0:
            continue
        sample_i, sample_q = y[(SPACING * chip_index + lag) % SAMPLES]
        total_i += chip * sample_i
        total_q += chip * sample_q
    return total_i, total_q


def magnitude(value):
    return abs(value[0]) + abs(value[1])


def correlate(y, code):
    if len(y) != SAMPLES:
        raise ValueError("y must hold 508 samples")
    chips = code_chips(code)
    magnitudes = [magnitude(correlation(y, chips, lag)) for lag in range(SAMPLES)]

    # lowest lag wins a tie
    peak_lag = 0
    for lag in range(1, SAMPLES):
        if magnitudes[lag] > magnitudes[peak_lag]:
            peak_lag = lag
    return peak_lag, magnitudes[peak_lag], magnitudes


def pack_code(chips):
    fields = {0: 0, 1: 1, -1: 3}
    code = 0
    for chip_index, chip in enumerate(chips):
        code |= fields[chip] << (2 * chip_index)
    return code


def report_word(window_number, peak_lag, peak_mag):
    return ((window_number & 0xFF) << 24) | ((peak_lag & 0x1FF) << 15) | (peak_mag & 0x7FFF)
