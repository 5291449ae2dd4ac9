#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdu_model as model  # noqa: E402

DETECTIONS = 64
GENERATOR = "model/gen_cases.py"
EXTREMES = (-32768, 32767)


# CHANNEL PATTERNS

def zero_channels():
    return [(0, 0)] * model.CHANNELS


def random_channels(rng, scale=32768):
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(model.CHANNELS)]


def clamp16(value):
    return max(-32768, min(32767, value))


def plane_wave(step, angle_bin, amplitude, rng=None, noise=0, channels=range(model.CHANNELS)):
    """Channels whose rotation by step lines them up at angle_bin (may be fractional)."""
    out = zero_channels()
    start = rng.uniform(0, 2 * math.pi) if rng else 0.0
    for c in channels:
        theta = start + 2 * math.pi * (model.channel_phase(c, step) / 1024 + c * angle_bin / model.POINTS)
        value = amplitude * cmath.exp(1j * theta)
        i = round(value.real) + (rng.randint(-noise, noise) if noise else 0)
        q = round(value.imag) + (rng.randint(-noise, noise) if noise else 0)
        out[c] = (clamp16(i), clamp16(q))
    return out


def hit_half(value, phase, component, limit):
    """Move one part of value so that the chosen output of cmul(value, phase) rounds an exact half."""
    c, s = model.cos_sin(phase)
    # output = value[0] * weights[0] + value[1] * weights[1] before rounding
    weights = (c, s) if component == 0 else (-s, c)
    for part in (0, 1):
        if weights[part] % 2:
            break
    else:
        return value
    total = value[0] * weights[0] + value[1] * weights[1]
    delta = ((8192 - total) * pow(weights[part], -1, 16384)) % 16384
    moved = value[part] + delta
    if moved >= limit:
        moved -= 16384
    return (moved, value[1]) if part == 0 else (value[0], moved)


def rounded_halves(samples):
    """Number of rounding multiplies in the FFT that meet an exact half."""
    count = 0
    current = list(samples)
    for stage in (1, 2, 3):
        half = 16 >> (stage - 1)
        for base in range(0, model.POINTS, 2 * half):
            for n in range(half):
                are, aim = current[base + n]
                bre, bim = (0, 0) if stage == 1 else current[base + n + half]
                c, s = model.cos_sin(n * (512 // half))
                dre, dim = are - bre, aim - bim
                count += (dre * c + dim * s) % 16384 == 8192
                count += (dim * c - dre * s) % 16384 == 8192
        current = model.fft_stage(current, stage)
    return count


def high_bits(rng, k, nd_code):
    """Set random bits at and above log2(N_d) in k."""
    n_d = model.nd_points(nd_code)
    if n_d == 256:
        return k
    return (k % n_d) | (rng.randrange(1, 256 // n_d) * n_d)


# DETECTION LIST

def detections(nd_code):
    rng = random.Random(0x5644 + nd_code)
    n_d = model.nd_points(nd_code)
    cases = []

    def add(range_bin, k, channels, snr=None, reserved=0):
        snr = rng.randrange(1 << 16) if snr is None else snr
        cases.append((range_bin, k, channels, snr, reserved))

    add(0, 0, zero_channels(), 0)
    add(1023, rng.randrange(256), [(-32768, -32768)] * model.CHANNELS)

    # single channel, each position
    for c in range(model.CHANNELS):
        channels = zero_channels()
        if c % 4 == 0:
            channels[c] = (rng.choice(EXTREMES), rng.choice(EXTREMES))
        else:
            channels[c] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        add(rng.randrange(1024), rng.randrange(256), channels)

    # plane wave won by each fold, one with k above N_d
    for fold in range(model.FOLDS):
        for variant in range(2):
            k = rng.randrange(n_d)
            step = model.fold_step(k, nd_code, fold)
            if variant:
                k = high_bits(rng, k, nd_code)
            channels = plane_wave(step, rng.randrange(model.POINTS), rng.randint(2000, 30000), rng, noise=50)
            add(rng.randrange(1024), k, channels)

    # exact fold ties: transmitter 0 only, then transmitters 0 and 2 with fold 1 winning
    add(rng.randrange(1024), rng.randrange(256), random_channels(rng)[:3] + [(0, 0)] * 9)
    k = rng.randrange(n_d)
    add(rng.randrange(1024), k, plane_wave(model.fold_step(k, nd_code, 1), 5.0, 20000, rng,
                                           channels=(0, 1, 2, 6, 7, 8)))

    # exact bin and fold ties: channels 0 and 8 only, k' = 0
    value = (rng.randint(-30000, 30000), rng.randint(-30000, 30000))
    channels = zero_channels()
    channels[0] = value
    add(rng.randrange(1024), 0, channels)
    channels = zero_channels()
    channels[0] = value
    channels[8] = (-value[0], -value[1])
    add(rng.randrange(1024), high_bits(rng, 0, nd_code), channels)
    channels = zero_channels()
    channels[0] = value
    channels[8] = (-value[1], value[0])
    add(rng.randrange(1024), 0, channels)

    # worst-case magnitudes
    add(0, rng.randrange(256), [(32767, -32768)] * model.CHANNELS)
    k = rng.randrange(n_d)
    add(1023, k, plane_wave(model.fold_step(k, nd_code, 3), 0, 46000, rng))

    # exact halves in the rotator of the winning fold
    for component in (0, 1):
        k = rng.randrange(n_d)
        step = model.fold_step(k, nd_code, 2)
        channels = plane_wave(step, rng.randrange(model.POINTS), 20000, rng)
        channels = [hit_half(value, model.channel_phase(c, step), component, 32767)
                    for c, value in enumerate(channels)]
        add(rng.randrange(1024), k, channels)

    # range edges with random data, k above N_d
    for range_bin in (0, 1023, 0, 1023):
        add(range_bin, high_bits(rng, rng.randrange(256), nd_code), random_channels(rng),
            reserved=rng.getrandbits(64))

    # random, over the dynamic range
    while len(cases) < DETECTIONS:
        kind = len(cases) % 4
        k = rng.randrange(256)
        if kind == 0:
            channels = random_channels(rng)
        elif kind == 1:
            channels = random_channels(rng, 1 << rng.randrange(1, 15))
        else:
            fold = rng.randrange(model.FOLDS)
            step = model.fold_step(k, nd_code, fold)
            channels = plane_wave(step, rng.uniform(0, model.POINTS), 2 ** rng.uniform(2, 14.5), rng,
                                  noise=rng.choice((0, 3, 200)))
        add(rng.randrange(1024), k, channels, reserved=rng.getrandbits(64) if kind == 3 else 0)
    return cases


def check_coverage(nd_code, results):
    folds = {r["fold"] for r in results}
    assert folds == set(range(model.FOLDS)), f"ND_CODE {nd_code}: folds won {sorted(folds)}"
    assert any(r["second"] == r["peaks"][r["fold"]][0] > 0 and r["fold"] == 0 for r in results)
    assert any(r["second"] == r["peaks"][r["fold"]][0] > 0 and r["fold"] == 1 for r in results)
    assert any(r["bin_ties"] > 1 and r["bin"] != 0 for r in results)
    assert any(r["bin_ties"] > 1 and r["bin"] == 0 for r in results)


# FILE WRITERS

def write(path, comments, lines):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for comment in comments:
            handle.write(f"// {comment}\n")
        for line in lines:
            handle.write(line + "\n")


def write_detections(directory, nd_code):
    beats = []
    words = []
    results = []
    for range_bin, k, channels, snr, reserved in detections(nd_code):
        detection = model.pack_detection(range_bin, k, channels, snr, reserved)
        beats.extend(f"{word:016x}" for word in detection)
        result = model.process(range_bin, k, channels, nd_code)
        assert model.process_beats(detection, nd_code) == result["word"]
        peak, angle_bin = result["peaks"][result["fold"]]
        output = model.fft32(model.rotate(channels, model.fold_step(k, nd_code, result["fold"])))
        result["bin"] = angle_bin
        result["bin_ties"] = sum(model.power(s) == peak for s in output)
        results.append(result)
        words.append(f"{result['word']:016x}")
    check_coverage(nd_code, results)
    # readers fill their memories with ones to find the end of a file
    assert "f" * 16 not in beats + words
    write(os.path.join(directory, f"det_nd{nd_code}.hex"),
          [f"{DETECTIONS} detections for ND_CODE {nd_code}, 7 det_data beats each: header, channel beats 0 to 5",
           "one 64-bit beat per line, 16 hex digits"], beats)
    write(os.path.join(directory, f"res_nd{nd_code}.hex"),
          [f"expected res_data for each detection of det_nd{nd_code}.hex, in order",
           "one 64-bit word per line, 16 hex digits"], words)


def fft_frames():
    rng = random.Random(0x4646)
    frames = []

    for c in range(model.CHANNELS):
        channels = zero_channels()
        if c in (0, 11):
            channels[c] = (-32768, -32768)
        else:
            channels[c] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        frames.append(model.rotate(channels, rng.randrange(1024)))

    for _ in range(20):
        frames.append(model.rotate(random_channels(rng), rng.randrange(1024)))

    for step in (0, 128, 384, 640):
        frames.append(model.rotate([(-32768, -32768)] * model.CHANNELS, step))
    for angle_bin in (0, 7, 16, 31):
        step = rng.randrange(1024)
        corners = []
        for c in range(model.CHANNELS):
            theta = math.pi / 4 + 2 * math.pi * (model.channel_phase(c, step) / 1024 + c * angle_bin / 32)
            corners.append((-32768 if math.cos(theta) < 0 else 32767, -32768 if math.sin(theta) < 0 else 32767))
        frames.append(model.rotate(corners, step))

    for _ in range(4):
        step = rng.randrange(1024)
        frames.append(model.rotate(plane_wave(step, rng.uniform(0, 32), rng.randint(100, 30000), rng), step))

    # exact halves at the rounding multiplies of stages 1 to 3
    for stage, positions in ((1, range(1, 12)), (2, range(1, 8)), (3, range(1, 4))):
        for component in (0, 1):
            for sign in (1, -1):
                samples = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(12)]
                samples += [(0, 0)] * (model.POINTS - model.CHANNELS)
                for n in positions:
                    # the input of the stage's multiply at n is x[n] minus samples that x[n] does not touch
                    other = samples[n + 8] if stage == 2 and n + 8 < 12 else (0, 0)
                    if stage == 3:
                        other = (samples[n + 4][0] - samples[n + 8][0], samples[n + 4][1] - samples[n + 8][1])
                    start = (sign * rng.randint(0, 20000), sign * rng.randint(0, 20000))
                    target = (start[0] - other[0], start[1] - other[1])
                    moved = hit_half(target, n * (32 << (stage - 1)), component, 40000)
                    samples[n] = (moved[0] + other[0], moved[1] + other[1])
                assert all(model.fits_signed(v, 17) for sample in samples for v in sample)
                assert rounded_halves(samples) >= len(positions) // 2, rounded_halves(samples)
                frames.append(samples)

    frames.append([(0, 0)] * model.POINTS)
    frames.append([(0, 0)] * model.POINTS)
    frames.append(model.rotate([(rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))) for _ in range(12)], 0))
    frames.append(model.rotate(random_channels(rng, 4), rng.randrange(1024)))
    return frames


def write_fft(directory):
    frames = fft_frames()
    inputs = []
    outputs = []
    for samples in frames:
        for re, im in samples[:model.CHANNELS]:
            # no larger than a rotator output can be
            assert math.hypot(re, im) <= 32768 * math.sqrt(2) + 1
            inputs.append(f"{(model.to_unsigned(im, 17) << 17) | model.to_unsigned(re, 17):09x}")
        for re, im in model.fft32(samples):
            outputs.append(f"{(model.to_unsigned(im, 21) << 21) | model.to_unsigned(re, 21):011x}")
    write(os.path.join(directory, "fft_in.hex"),
          [f"{len(frames)} frames of vdu_fft32 input, 12 lines per frame for in_pos 0 to 11",
           "(inputs at in_pos 12 to 31 are zero), each {im[16:0], re[16:0]} in bits 33:0, 9 hex digits"],
          inputs)
    write(os.path.join(directory, "fft_out.hex"),
          [f"{len(frames)} frames of vdu_fft32 output, 32 lines per frame for out_pos 0 to 31",
           "(line p holds X[bitrev5(p)]), each {im[20:0], re[20:0]} in bits 41:0, 11 hex digits"],
          outputs)


def main():
    parser = argparse.ArgumentParser()
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for nd_code in range(4):
        write_detections(args.out, nd_code)
    write_fft(args.out)


if __name__ == "__main__":
    main()
