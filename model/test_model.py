import random
import sys

import numpy as np

import lugworm_model as model


def random_line(seed):
    rng = random.Random(seed)
    return [rng.randint(0, 255) for _ in range(model.LINE_PIXELS)]


def flat_line(value, sof=False, eof=False):
    return {
        "pixels": [value] * model.LINE_PIXELS,
        "reference": [value] * model.LINE_PIXELS,
        "sof": sof,
        "eof": eof,
        "lambda": 0x100,
        "weight_shift": 9,
        "bypass": False,
    }


def float_solve(entries, lam):
    count = len(entries)
    matrix = np.zeros((count, count))
    right = np.zeros(count)
    for j, (wr, w1, w2, dr, d1, d2) in enumerate(entries):
        matrix[j, j] += lam + 256.0 * wr
        right[j] -= 256.0 * wr * dr
        for back, weight, offset in ((1, w1, d1), (2, w2, d2)):
            if j - back < 0:
                continue
            older = j - back
            matrix[j, j] += 256.0 * weight
            matrix[older, older] += 256.0 * weight
            matrix[j, older] -= 256.0 * weight
            matrix[older, j] -= 256.0 * weight
            right[j] -= 256.0 * weight * offset
            right[older] += 256.0 * weight * offset
    return np.linalg.solve(matrix, right)


# RESAMPLER

def test_resampler_whole_pixel_shift():
    assert model.coefficients(0) == (0, 1024, 0, 0)
    line = random_line(1)
    for whole in range(-4, 5):
        expected = [line[min(max(i + whole, 0), model.LINE_PIXELS - 1)] for i in range(model.LINE_PIXELS)]
        assert model.resample(line, 256 * whole) == expected


# FLAT FRAME

def test_flat_frame_shift_zero():
    lines = [flat_line(90, sof=(m == 0), eof=(m == 9)) for m in range(10)]
    outputs, status = model.simulate(lines)
    assert len(outputs) == 10
    assert status == 0
    for line, (pixels, shift, sof, eof) in zip(lines, outputs):
        assert shift == 0
        assert pixels == line["pixels"]
    assert [sof for _, _, sof, _ in outputs] == [True] + [False] * 9
    assert [eof for _, _, _, eof in outputs] == [False] * 9 + [True]


# SOLVER

HAND_WINDOW = [
    (120, 0, 0, -300, 0, 0),
    (100, 60, 0, -340, -40, 0),
    (90, 55, 20, -420, -75, -110),
    (0, 50, 25, -1024, -60, -140),
    (110, 45, 22, -500, 20, -45),
    (80, 0, 18, -430, -512, 60),
    (130, 52, 0, -380, 50, -512),
    (95, 58, 24, -260, 115, 170),
    (105, 50, 21, -150, 110, 225),
    (115, 54, 23, -120, 30, 140),
]


def test_solver_matches_float_solve():
    for lam in (64, 256, 4096):
        steps = model.solve_steps(HAND_WINDOW, lam)
        assert not steps["clamped"]
        assert not steps["saturated"]
        exact = float_solve(HAND_WINDOW, lam)
        for j, shift in steps["shifts"].items():
            assert abs(shift - exact[j]) <= 3, (lam, j, shift, exact[j])


def test_solver_emits_last_eight():
    shifts, clamped = model.solve(HAND_WINDOW, 256)
    assert sorted(shifts) == list(range(2, 10))
    shifts, clamped = model.solve(HAND_WINDOW[:5], 256)
    assert sorted(shifts) == list(range(5))


def test_degenerate_window():
    # Reference weights all 0 and pair weights at full scale leave a common
    # shift of the window held only by LAMBDA, the case that can cancel pivots.
    rng = random.Random(7)
    for size in (12, 16, 20):
        entries = [(0, 255, 255, 0, rng.randint(-300, 300), rng.randint(-600, 600)) for _ in range(size)]
        steps = model.solve_steps(entries, model.LAMBDA_MIN)
        assert not steps["saturated"]
        assert min(steps["raw_pivots"]) > 0
        assert not steps["clamped"]
        print(f"window {size}: smallest pivot {min(steps['raw_pivots'])}, pivot clamp reached {steps['clamped']}")


# FRAMES

def test_frame_marks():
    sizes = [3, 2, 1, 4]
    closed = [True, False, True, True]
    lines = []
    for size, end in zip(sizes, closed):
        for m in range(size):
            line = flat_line(60 + 10 * len(lines), sof=(m == 0), eof=(end and m == size - 1))
            line["bypass"] = size == 1
            lines.append(line)
    outputs, status = model.simulate(lines)
    assert len(outputs) == len(lines)
    assert status == model.SOF_IN_FRAME
    assert [sof for _, _, sof, _ in outputs] == [line["sof"] for line in lines]
    assert [eof for _, _, _, eof in outputs] == [False, False, True, False, True, True, False, False, False, True]
    assert [pixels[0] for pixels, _, _, _ in outputs] == [line["pixels"][0] for line in lines]



def test_frame_without_reference():
    lines = []
    for m in range(3):
        line = flat_line(0, sof=(m == 0), eof=(m == 2))
        line["pixels"] = random_line(40 + m)
        line["reference"] = random_line(50 + m)
        line["referenced"] = False
        lines.append(line)
    trace = []
    outputs, _ = model.simulate(lines, trace=trace)
    assert all(step["sums"][0] is None and step["entry"][0] == 0 and step["entry"][3] == 0 for step in trace)
    other = [dict(line, reference=random_line(60 + number)) for number, line in enumerate(lines)]
    assert model.run(other) == outputs


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
