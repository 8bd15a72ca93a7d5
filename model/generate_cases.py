import argparse
import math
import os

import numpy as np

import lugworm_model as model

OVERSAMPLE = 16
MARGIN = 16
DEFAULT_LAMBDA = 0x100
DEFAULT_WEIGHT_SHIFT = 9


# IMAGES

def smooth(values, sigma, axis):
    spectrum = np.fft.rfft(values, axis=axis)
    frequency = np.fft.rfftfreq(values.shape[axis])
    gain = np.exp(-2.0 * (math.pi * sigma * frequency) ** 2)
    shape = [1] * values.ndim
    shape[axis] = -1
    return np.fft.irfft(spectrum * gain.reshape(shape), n=values.shape[axis], axis=axis)


def texture(rng, rows, spread=36.0):
    columns = (model.LINE_PIXELS + 2 * MARGIN) * OVERSAMPLE
    field = rng.standard_normal((rows, columns))
    field = smooth(field, 1.2 * OVERSAMPLE, 1)
    field = smooth(field, 1.5, 0)
    field /= field.std()

    # vertical edges
    position = (np.arange(columns) / OVERSAMPLE) - MARGIN
    for _ in range(6):
        column = rng.uniform(64, model.LINE_PIXELS - 64)
        height = rng.choice([-1.0, 1.0]) * rng.uniform(1.0, 2.0)
        field += height * 0.5 * (1.0 + np.tanh((position - column) / 0.6))[None, :]

    return 128.0 + spread * (field - field.mean())


def sample(row, offset):
    # Linear interpolation on the 16-times finer grid of a texture smoothed over
    # about 20 fine samples, so the interpolation error is far below one grey level.
    position = (np.arange(model.LINE_PIXELS) + MARGIN - offset) * OVERSAMPLE
    return np.interp(position, np.arange(row.size), row)


def to_pixels(values):
    return [int(v) for v in np.clip(np.rint(values), 0, 255)]


def random_walk(rng, count, limit):
    velocity = 0.0
    position = 0.0
    walk = []
    for _ in range(count):
        velocity = 0.8 * velocity + rng.normal(0.0, 0.35)
        position += velocity
        walk.append(position)
    walk = np.array(walk)
    walk -= walk.mean()
    largest = np.abs(walk).max()
    return walk * (limit / largest) if largest > 0 else walk


# LINES AND FRAMES

def frame_lines(image, jitter, rng, flat_reference=None, noise=1.5, **config):
    lines = []
    for m, shift in enumerate(jitter):
        pixels = sample(image[m], shift) + rng.normal(0.0, noise, model.LINE_PIXELS)
        if flat_reference is None:
            reference = sample(image[m], 0.0)
        else:
            reference = np.full(model.LINE_PIXELS, float(flat_reference))
        lines.append({
            "pixels": to_pixels(pixels),
            "reference": to_pixels(reference),
            "sof": m == 0,
            "eof": m == len(jitter) - 1,
            "lambda": config.get("lam", DEFAULT_LAMBDA),
            "weight_shift": config.get("weight_shift", DEFAULT_WEIGHT_SHIFT),
            "bypass": config.get("bypass", False),
            "jitter": float(shift),
        })
    return lines


def textured_frame(rng, count, limit, jitter=None, spread=36.0, **config):
    image = texture(rng, count, spread)
    if jitter is None:
        jitter = random_walk(rng, count, limit)
    return frame_lines(image, jitter, rng, **config)


def flat_frame(count, value):
    lines = []
    for m in range(count):
        lines.append({
            "pixels": [value] * model.LINE_PIXELS,
            "reference": [value] * model.LINE_PIXELS,
            "sof": m == 0,
            "eof": m == count - 1,
            "lambda": DEFAULT_LAMBDA,
            "weight_shift": DEFAULT_WEIGHT_SHIFT,
            "bypass": False,
            "jitter": 0.0,
        })
    return lines


# CASES

def case_smoke():
    rng = np.random.default_rng(1001)
    return textured_frame(rng, 10, 3.0)


def case_workload():
    rng = np.random.default_rng(1002)
    return textured_frame(rng, 40, 3.0)


def case_frames():
    rng = np.random.default_rng(1003)
    layout = [
        (12, True, {}),
        (5, True, {}),
        (3, False, {}),
        (9, True, {"lam": 0x0800, "weight_shift": 11}),
        (1, True, {}),
        (10, True, {"bypass": True}),
        (8, True, {}),
    ]
    jitter = random_walk(rng, sum(count for count, _, _ in layout), 3.0)
    lines = []
    for count, closed, config in layout:
        frame = textured_frame(rng, count, 3.0, jitter[len(lines):len(lines) + count], **config)
        frame[-1]["eof"] = closed
        lines += frame
    return lines


def case_limits():
    rng = np.random.default_rng(1004)
    lines = flat_frame(10, 90)

    # lag limit
    jitter = [0.0, 2.0, 4.0, 4.6, 4.0, 0.5, -4.0, -4.6, -4.0, -2.0]
    lines += frame_lines(texture(rng, len(jitter)), jitter, rng)

    # degenerate pivots
    lines += textured_frame(rng, 20, 3.0, flat_reference=128, lam=model.LAMBDA_MIN, weight_shift=0)
    return lines


def case_pivots():
    # A 24-level texture puts the pair curvature around 2^14, so WEIGHT_SHIFT 14 gives pair
    # weights of 0 and 1. With the flat reference and LAMBDA 64, the last line of each run of
    # unit pair weights then has a pivot of about 116, where the scaled product keeps its low bits.
    rng = np.random.default_rng(1005)
    return textured_frame(rng, 40, 3.0, spread=24.0, flat_reference=128, lam=model.LAMBDA_MIN, weight_shift=14)


def case_realign():
    rng = np.random.default_rng(1006)
    lines = []
    for _ in range(6):
        lines += textured_frame(rng, 6, 3.0)
    return lines


def case_realign_no_reference():
    # The same lines for a frame that runs without its reference lines, because its marked
    # reference line was lost in a core reset or a BIST run.
    lines = case_realign()
    for line in lines:
        line["referenced"] = False
    return lines


def case_single_line_frames():
    # A random walk of one step has no jitter, so each frame takes a shift of 1 to 3 px instead.
    rng = np.random.default_rng(1007)
    lines = []
    for _ in range(16):
        lines += textured_frame(rng, 1, 3.0, [rng.choice([-1.0, 1.0]) * rng.uniform(1.0, 3.0)])
    return lines


def case_single_line_frames_no_reference():
    lines = case_single_line_frames()
    for line in lines:
        line["referenced"] = False
    return lines


def case_two_line_frames():
    rng = np.random.default_rng(1008)
    lines = []
    for _ in range(8):
        lines += textured_frame(rng, 2, 3.0)
    return lines


def case_two_line_frames_no_reference():
    lines = case_two_line_frames()
    for line in lines:
        line["referenced"] = False
    return lines


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "frames": case_frames,
    "limits": case_limits,
    "pivots": case_pivots,
    "realign": case_realign,
    "realign_no_reference": case_realign_no_reference,
    "single_line_frames": case_single_line_frames,
    "single_line_frames_no_reference": case_single_line_frames_no_reference,
    "two_line_frames": case_two_line_frames,
    "two_line_frames_no_reference": case_two_line_frames_no_reference,
}


# FILES

def words_of(pixels):
    return [pixels[4 * j] | pixels[4 * j + 1] << 8 | pixels[4 * j + 2] << 16 | pixels[4 * j + 3] << 24
            for j in range(model.LINE_PIXELS // 4)]


def write_hex(path, words):
    with open(path, "w") as handle:
        handle.write("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def write_case(folder, lines, outputs, status):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "counts.hex"), [len(lines), len(outputs)])

    control = []
    for line in lines:
        control.append((line["lambda"] & 0xFFFF) | (line["weight_shift"] & 15) << 16
                       | int(line["bypass"]) << 20 | int(line["sof"]) << 21 | int(line["eof"]) << 22)
    write_hex(os.path.join(folder, "input_lines.hex"), control)
    write_hex(os.path.join(folder, "pixel_beats.hex"), [w for line in lines for w in words_of(line["pixels"])])
    write_hex(os.path.join(folder, "reference_beats.hex"), [w for line in lines for w in words_of(line["reference"])])

    marks = [(shift & 0xFFFF) | int(sof) << 16 | int(eof) << 17 for _, shift, sof, eof in outputs]
    write_hex(os.path.join(folder, "output_lines.hex"), marks)
    write_hex(os.path.join(folder, "output_beats.hex"), [w for pixels, *_ in outputs for w in words_of(pixels)])
    write_hex(os.path.join(folder, "status.hex"), [status])


# SUMMARY

def shift_error(lines, outputs):
    errors = [shift / 256.0 - line["jitter"] for line, (_, shift, _, _) in zip(lines, outputs)]
    return math.sqrt(sum(e * e for e in errors) / len(errors)), max(abs(e) for e in errors)


def summary(name, lines, outputs, status):
    clamp = "yes" if status & model.PIVOT_CLAMP else "no"
    print(f"{name}: {len(lines)} lines in, {len(outputs)} lines out, status 0x{status:02x}, pivot clamp {clamp}")

    # Output lines follow input lines one to one in every case, so a frame's
    # outputs are the slice at the same place.
    start = 0
    for number, line in enumerate(lines):
        if not (line["eof"] or number == len(lines) - 1 or lines[number + 1]["sof"]):
            continue
        frame = lines[start:number + 1]
        rms, worst = shift_error(frame, outputs[start:number + 1])
        config = f"lambda {frame[0]['lambda']}, weight shift {frame[0]['weight_shift']}"
        if frame[0]["bypass"]:
            config += ", bypass"
        print(f"  lines {start:2d} to {number:2d} ({config}): true jitter {max(abs(l['jitter']) for l in frame):.2f} px peak, "
              f"shift error rms {rms:.3f} px, worst {worst:.3f} px")
        start = number + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, default=model.WINDOW)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        lines = CASES[name]()
        outputs, status = model.simulate(lines, arguments.window)
        write_case(os.path.join(arguments.output, name), lines, outputs, status)
        summary(name, lines, outputs, status)


if __name__ == "__main__":
    main()
