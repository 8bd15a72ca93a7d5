import numpy as np

LINE_PIXELS = 2048
LAGS = range(-4, 5)
LAMBDA_MIN = 64
SHIFT_LIMIT = 1024
WINDOW = 16

SOF_IN_FRAME = 1 << 0
PIVOT_CLAMP = 1 << 4


# CORRELATOR

def correlate(p, q):
    p = np.asarray(p, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    centre = p[4:2044]
    return [int(np.abs(centre - q[4 + k:2044 + k]).sum()) for k in LAGS]


# SUB-PIXEL FIT

def fit(sums, valid, weight_shift):
    if not valid:
        return 0, 0

    best = 0
    for index in range(1, 9):
        if sums[index] < sums[best]:
            best = index
    lag = best - 4
    if lag in (-4, 4):
        return 256 * lag, 0

    minus = sums[best - 1]
    centre = sums[best]
    plus = sums[best + 1]
    curvature = minus + plus - 2 * centre
    if curvature == 0:
        return 256 * lag, 0

    difference = minus - plus
    fraction = (128 * abs(difference)) // curvature
    if difference < 0:
        fraction = -fraction
    weight = min(255, curvature >> weight_shift)
    return 256 * lag + fraction, weight


# SOLVER

class Saturation:
    def __init__(self):
        self.reached = False

    def __call__(self, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high or value < low:
            self.reached = True
        return max(low, min(high, value))


def reciprocal(pivot):
    size = pivot.bit_length()
    if size <= 16:
        mantissa = pivot << (16 - size)
    else:
        mantissa = pivot >> (size - 16)
    return (1 << 31) // mantissa, size


def mulrecip(value, pivot):
    quotient, size = reciprocal(pivot)
    return (value * quotient) >> (size - 1)


def divrecip(value, pivot):
    quotient, size = reciprocal(pivot)
    return (value * quotient) >> (size + 15)


def normal_equations(entries, lam):
    count = len(entries)
    wr = [entry[0] for entry in entries]
    w1 = [entry[1] for entry in entries]
    w2 = [entry[2] for entry in entries]
    dr = [entry[3] for entry in entries]
    d1 = [entry[4] for entry in entries]
    d2 = [entry[5] for entry in entries]

    # pairs reaching outside the window
    w1[0] = 0
    w2[0] = 0
    if count > 1:
        w2[1] = 0

    def term(values, j):
        return values[j] if j < count else 0

    diagonal = []
    band1 = []
    band2 = []
    right = []
    for j in range(count):
        diagonal.append(lam + 256 * (wr[j] + w1[j] + w2[j] + term(w1, j + 1) + term(w2, j + 2)))
        band1.append(-256 * w1[j])
        band2.append(-256 * w2[j])
        right.append(256 * (-wr[j] * dr[j] - w1[j] * d1[j] - w2[j] * d2[j]
                            + term(w1, j + 1) * term(d1, j + 1)
                            + term(w2, j + 2) * term(d2, j + 2)))
    return diagonal, band1, band2, right


def solve_steps(entries, lam):
    count = len(entries)
    saturate = Saturation()
    diagonal, band1, band2, right = normal_equations(entries, lam)

    # factorization
    pivots = [0] * count
    raw_pivots = [0] * count
    lower1 = [0] * (count + 2)
    lower2 = [0] * (count + 2)
    eliminated = [0] * count
    clamped = False
    for j in range(count):
        if j >= 2:
            lower2[j] = saturate(mulrecip(band2[j], pivots[j - 2]), 18)
        if j >= 1:
            eliminated[j] = band1[j] - ((lower2[j] * eliminated[j - 1]) >> 16)
            lower1[j] = saturate(mulrecip(eliminated[j], pivots[j - 1]), 18)
        pivot = diagonal[j] - ((eliminated[j] * lower1[j]) >> 16) - ((band2[j] * lower2[j]) >> 16)
        raw_pivots[j] = pivot
        if pivot < lam:
            pivot = lam
            clamped = True
        pivots[j] = pivot

    # forward and diagonal
    forward = [0] * count
    scaled = [0] * count
    for j in range(count):
        value = right[j]
        if j >= 1:
            value -= (lower1[j] * forward[j - 1]) >> 16
        if j >= 2:
            value -= (lower2[j] * forward[j - 2]) >> 16
        forward[j] = saturate(value, 36)
        scaled[j] = saturate(divrecip(forward[j], pivots[j]), 24)

    # back substitution
    low = max(0, count - 8)
    shifts = [0] * (count + 2)
    for j in range(count - 1, low - 1, -1):
        if j == count - 1:
            shifts[j] = scaled[j]
        else:
            value = scaled[j] - ((lower1[j + 1] * shifts[j + 1]) >> 16) - ((lower2[j + 2] * shifts[j + 2]) >> 16)
            shifts[j] = saturate(value, 24)

    return {
        "diagonal": diagonal,
        "band1": band1,
        "band2": band2,
        "right": right,
        "raw_pivots": raw_pivots,
        "pivots": pivots,
        "lower1": lower1[:count],
        "lower2": lower2[:count],
        "forward": forward,
        "scaled": scaled,
        "shifts": {j: shifts[j] for j in range(low, count)},
        "clamped": clamped,
        "saturated": saturate.reached,
    }


def solve(entries, lam):
    steps = solve_steps(entries, lam)
    result = {j: max(-SHIFT_LIMIT, min(SHIFT_LIMIT, x)) for j, x in steps["shifts"].items()}
    return result, steps["clamped"]


# RESAMPLER

def coefficients(f):
    f2 = f * f
    f3 = f2 * f
    cm1 = -f3 + 512 * f2 - 65536 * f
    c1 = -3 * f3 + 1024 * f2 + 65536 * f
    c2 = f3 - 256 * f2
    hm1 = (cm1 + (1 << 14)) >> 15
    h1 = (c1 + (1 << 14)) >> 15
    h2 = (c2 + (1 << 14)) >> 15
    h0 = 1024 - hm1 - h1 - h2
    return hm1, h0, h1, h2


def resample(line, shift):
    pixels = np.asarray(line, dtype=np.int64)
    whole = shift >> 8
    taps = coefficients(shift & 255)
    index = np.arange(LINE_PIXELS) + whole
    total = np.zeros(LINE_PIXELS, dtype=np.int64)
    for offset, tap in zip((-1, 0, 1, 2), taps):
        total += tap * pixels[np.clip(index + offset, 0, LINE_PIXELS - 1)]
    out = np.clip((total + 512) >> 10, 0, 255)
    return [int(value) for value in out]


# WHOLE BLOCK

class Frame:
    def __init__(self, line):
        self.lam = max(LAMBDA_MIN, line["lambda"] & 0xFFFF)
        self.weight_shift = line["weight_shift"] & 15
        self.bypass = bool(line["bypass"])
        self.pixels = []
        self.entries = []
        self.emitted = 0
        self.last_shifts = {}


def simulate(lines, window=WINDOW, trace=None):
    outputs = []
    status = 0
    frame = None

    def emit(frame, number, shift, last):
        applied = 0 if frame.bypass else shift
        pixels = resample(frame.pixels[number], applied)
        outputs.append((pixels, applied, number == 0, last))
        frame.emitted = number + 1

    def drain(frame):
        total = len(frame.pixels)
        first = total - len(frame.entries)
        for number in range(frame.emitted, total):
            emit(frame, number, frame.last_shifts[number - first], number == total - 1)

    for line in lines:
        if line["sof"]:
            if frame is not None:
                status |= SOF_IN_FRAME
                drain(frame)
            frame = Frame(line)
        elif frame is None:
            continue

        # measurement
        pixels = list(line["pixels"])
        number = len(frame.pixels)
        previous = [frame.pixels[number - back] if number >= back else None for back in (1, 2)]
        referenced = line.get("referenced", True)
        sums = [correlate(pixels, line["reference"]) if referenced else None]
        sums += [correlate(pixels, other) if other is not None else None for other in previous]
        measured = [fit(curve, curve is not None, frame.weight_shift) for curve in sums]
        entry = (measured[0][1], measured[1][1], measured[2][1],
                 measured[0][0], measured[1][0], measured[2][0])
        frame.pixels.append(pixels)
        frame.entries = (frame.entries + [entry])[-window:]

        # solve
        shifts, clamped = solve(frame.entries, frame.lam)
        if clamped:
            status |= PIVOT_CLAMP
        frame.last_shifts = shifts
        if trace is not None:
            trace.append({"line": number, "sums": sums, "entry": entry, "shifts": shifts, "clamped": clamped})

        count = len(frame.entries)
        first = len(frame.pixels) - count
        if count >= 8:
            emit(frame, first + count - 8, shifts[count - 8], False)
        if line["eof"]:
            drain(frame)
            frame = None

    return outputs, status


def run(lines, window=WINDOW):
    return simulate(lines, window)[0]
