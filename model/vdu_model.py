#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

CHANNELS = 12
POINTS = 32
TRANSMITTERS = 4
FOLDS = 4
CHANNEL_BEATS = 6
COUNTER_MAX = 0xFFFF
BLANK_FIELD = (1 << CHANNELS) - 1

# word widths, signed, after each step
ROTATOR_WIDTH = 17
STAGE_WIDTHS = (17, 18, 19, 20, 21)
POWER_WIDTH = 39
MANTISSA_WIDTH = 17


# BIT HELPERS

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def nd_points(nd_code):
    return 32 << nd_code


# SINE TABLE AND COMPLEX MULTIPLY

def sine_table():
    return [math.floor(16384 * math.sin(2 * math.pi * j / 1024) + 0.5) for j in range(257)]


SINE = sine_table()


def cos_sin(phase):
    quadrant = (phase >> 8) & 3
    index = phase & 255
    if quadrant == 0:
        return SINE[256 - index], SINE[index]
    if quadrant == 1:
        return -SINE[index], SINE[256 - index]
    if quadrant == 2:
        return -SINE[256 - index], -SINE[index]
    return SINE[index], -SINE[256 - index]


def cmul(re, im, phase):
    """Multiply (re, im) by exp(-j*2*pi*phase/1024) with round-half-up."""
    c, s = cos_sin(phase)
    return (re * c + im * s + 8192) >> 14, (im * c - re * s + 8192) >> 14


# FOLDS AND ROTATOR

def fold_u_raw(k, nd_code, fold):
    n_d = nd_points(nd_code)
    return (k % n_d) + fold * n_d


def fold_u(k, nd_code, fold):
    n_d = nd_points(nd_code)
    u_raw = fold_u_raw(k, nd_code, fold)
    return u_raw if u_raw < 2 * n_d else u_raw - 4 * n_d


def fold_step(k, nd_code, fold):
    return fold_u_raw(k, nd_code, fold) << (3 - nd_code)


def channel_phase(channel, step):
    return ((channel // 3) * step) % 1024


def rotate(channels, step):
    """Twelve (I, Q) pairs -> 32 rotator outputs, zero padded."""
    samples = [cmul(i, q, channel_phase(c, step)) for c, (i, q) in enumerate(channels)]
    return samples + [(0, 0)] * (POINTS - CHANNELS)


# FFT

def fft_stage(samples, stage):
    half = 16 >> (stage - 1)
    out = list(samples)
    for base in range(0, POINTS, 2 * half):
        for n in range(half):
            are, aim = samples[base + n]
            if stage == 1:
                # pruned: the lower half of the input is always zero
                bre, bim = 0, 0
            else:
                bre, bim = samples[base + n + half]
            out[base + n] = (are + bre, aim + bim)
            out[base + n + half] = cmul(are - bre, aim - bim, n * (512 // half))
    return out


def fft32_stages(samples):
    """Outputs of stages 1..5; the last one is X[bitrev5(p)] at position p."""
    if len(samples) != POINTS:
        raise ValueError("FFT input must have 32 samples")
    if any(s != (0, 0) for s in samples[CHANNELS:]):
        raise ValueError("FFT inputs 12..31 must be zero")
    stages = []
    current = list(samples)
    for stage in range(1, 6):
        current = fft_stage(current, stage)
        stages.append(current)
    return stages


def fft32(samples):
    return fft32_stages(samples)[-1]


def natural_order(output):
    return [output[bitrev5(b)] for b in range(POINTS)]


# POWER, PEAK, FOLD SELECTION

def power(sample):
    re, im = sample
    return re * re + im * im


def lane_peak(output):
    """Peak over natural bin order; the smallest bin wins a tie."""
    best_power, best_bin = -1, 0
    for b, sample in enumerate(natural_order(output)):
        p = power(sample)
        if p > best_power:
            best_power, best_bin = p, b
    return best_power, best_bin


def fold_select(peaks):
    """peaks: (power, bin) per fold. Returns (fold, second power)."""
    best = 0
    for m in range(1, len(peaks)):
        if peaks[m][0] > peaks[best][0]:
            best = m
    second = max(peaks[m][0] for m in range(len(peaks)) if m != best)
    return best, second


def lane(channels, k, nd_code, fold):
    return lane_peak(fft32(rotate(channels, fold_step(k, nd_code, fold))))


# RESULT WORD

def exponent(peak):
    return max(0, peak.bit_length() - MANTISSA_WIDTH)


def pack_result(range_bin, u, angle_bin, peak, margin):
    e = exponent(peak)
    word = range_bin & 0x3FF
    word |= to_unsigned(u, 10) << 10
    word |= (angle_bin & 0x1F) << 20
    word |= (peak >> e) << 25
    word |= (margin >> e) << 42
    word |= e << 59
    return word


def unpack_result(word):
    return {
        "range": word & 0x3FF,
        "u": to_signed(word >> 10, 10),
        "bin": (word >> 20) & 0x1F,
        "peak_mantissa": (word >> 25) & 0x1FFFF,
        "margin_mantissa": (word >> 42) & 0x1FFFF,
        "exponent": (word >> 59) & 0x1F,
    }


# BEAT FORMATS

def pack_header(range_bin, k, snr=0, reserved=0):
    """reserved: bits to place in [15:10], [31:24] and [63:48] (ignored by the unit)."""
    word = (range_bin & 0x3FF) | ((k & 0xFF) << 16) | ((snr & 0xFFFF) << 32)
    return word | (reserved & 0xFFFF_0000_FF00_FC00)


def unpack_header(word):
    return {"range": word & 0x3FF, "k": (word >> 16) & 0xFF, "snr": (word >> 32) & 0xFFFF}


def pack_channel(i, q):
    return (to_unsigned(q, 16) << 16) | to_unsigned(i, 16)


def unpack_channel(value):
    return to_signed(value, 16), to_signed(value >> 16, 16)


def pack_channel_beat(even, odd):
    return (pack_channel(*odd) << 32) | pack_channel(*even)


def unpack_channel_beat(word):
    return unpack_channel(word & 0xFFFF_FFFF), unpack_channel(word >> 32)


def pack_detection(range_bin, k, channels, snr=0, reserved=0):
    beats = [pack_header(range_bin, k, snr, reserved)]
    for b in range(CHANNEL_BEATS):
        beats.append(pack_channel_beat(channels[2 * b], channels[2 * b + 1]))
    return beats


def unpack_channels(channel_beats):
    channels = []
    for word in channel_beats:
        channels.extend(unpack_channel_beat(word))
    return channels


# CHANNEL BLANKING (ECO REVISION)

def blank_channels(channels, blank_mask):
    """Zero I and Q of every channel whose bit is set; bit c is virtual channel c."""
    if not 0 <= blank_mask <= BLANK_FIELD:
        raise ValueError(f"blank mask {blank_mask:#x} is wider than {CHANNELS} bits")
    return [(0, 0) if (blank_mask >> c) & 1 else value for c, value in enumerate(channels)]


def slot_masks(writes, starts, resets=()):
    """Blank mask of each detection from the served CHANNEL_BLANK writes and the main resets.

    writes: (edge, data) in the order served; starts: edge of each detection's first pass;
    resets: edges at which a main reset clears the field.
    A first pass that starts at the edge serving a write still takes the value before it. A
    reset clears the field at its edge, so a write served at that same edge is lost, and a
    detection that starts at or after it takes 0 until the next write. Detections started
    before a reset are lost with it, and their entries are the masks they started with.
    """
    # writes before resets at one edge, so the reset wins
    events = sorted([(edge, 0, data & BLANK_FIELD) for edge, data in writes]
                    + [(edge, 1, 0) for edge in resets], key=lambda event: (event[0], event[1]))
    masks = []
    for start in starts:
        value = 0
        for edge, kind, data in events:
            if edge > start:
                break
            if kind == 1 or edge < start:
                value = data
        masks.append(value)
    return masks


# DETECTION

def process(range_bin, k, channels, nd_code, blank_mask=0):
    """Full detection -> dict with the per-fold peaks and the result word."""
    channels = blank_channels(channels, blank_mask)
    peaks = [lane(channels, k, nd_code, m) for m in range(FOLDS)]
    best, second = fold_select(peaks)
    peak, angle_bin = peaks[best]
    u = fold_u(k, nd_code, best)
    word = pack_result(range_bin, u, angle_bin, peak, peak - second)
    return {"peaks": peaks, "fold": best, "second": second, "u": u, "word": word}


def process_beats(beats, nd_code, blank_mask=0):
    header = unpack_header(beats[0])
    return process(header["range"], header["k"], unpack_channels(beats[1:]), nd_code, blank_mask)["word"]


# INGRESS FRAMING

def frame(beats):
    """beats: (first, data) in transfer order -> (detections, dropped, early)."""
    detections = []
    dropped = 0
    early = 0
    open_detection = None
    for first, data in beats:
        if first:
            if open_detection is not None:
                early = min(early + 1, COUNTER_MAX)
            open_detection = [data]
        elif open_detection is None:
            dropped = min(dropped + 1, COUNTER_MAX)
        else:
            open_detection.append(data)
            if len(open_detection) == 1 + CHANNEL_BEATS:
                detections.append(open_detection)
                open_detection = None
    return detections, dropped, early


# SELF-TEST

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL", message)


def dft(samples):
    return [sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * n * b / POINTS)
                for n in range(POINTS)) for b in range(POINTS)]


ROUNDING = 0.5 * math.sqrt(2)
TWIDDLE_ERROR = ROUNDING / 16384


def fft_error_bound(samples):
    """Error of fft32 against the exact DFT of its own input."""
    magnitude = max(abs(complex(*s)) for s in samples)
    bound = 0.0
    # stages 1..3 round, stage 4 and 5 twiddles are exact
    for stage in (1, 2, 3):
        stage_magnitude = magnitude * (2 ** (stage - 1) if stage > 1 else 1) * 1.001
        bound += (2 ** (5 - stage)) * (ROUNDING + stage_magnitude * TWIDDLE_ERROR)
    return bound


def exact_phase(value):
    return value % 4 == 0 and value % 1024 in (0, 256, 512, 768)


def twiddle_magnitude(phase):
    c, s = cos_sin(phase)
    return math.hypot(c, s) / 16384


def width_bounds():
    """Propagate magnitude bounds through rotator and stages for any 16-bit input."""
    corners = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]
    rotator_component = 0
    rotator_magnitude = 0.0
    for phase in range(1024):
        for i, q in corners:
            re, im = cmul(i, q, phase)
            rotator_component = max(rotator_component, abs(re), abs(im))
            rotator_magnitude = max(rotator_magnitude, math.hypot(re, im))
    bounds = [rotator_magnitude] * CHANNELS + [0.0] * (POINTS - CHANNELS)
    stage_bounds = []
    for stage in range(1, 6):
        half = 16 >> (stage - 1)
        out = list(bounds)
        for base in range(0, POINTS, 2 * half):
            for n in range(half):
                a = bounds[base + n]
                b = 0.0 if stage == 1 else bounds[base + n + half]
                phase = n * (512 // half)
                out[base + n] = a + b
                if exact_phase(phase):
                    out[base + n + half] = a + b
                else:
                    out[base + n + half] = (a + b) * twiddle_magnitude(phase) + ROUNDING
        bounds = out
        stage_bounds.append(max(bounds))
    return rotator_component, stage_bounds


def worst_case_channels(rng):
    """Inputs that push the word widths: extremes and matched plane waves."""
    cases = [[(-32768, -32768)] * CHANNELS, [(32767, 32767)] * CHANNELS,
             [(-32768, 32767)] * CHANNELS, [(32767, -32768)] * CHANNELS]
    for _ in range(8):
        cases.append([(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                      for _ in range(CHANNELS)])
    return cases


def matched_channels(step, angle_bin, rotation):
    """Square-corner samples whose rotated phases line up at angle_bin."""
    channels = []
    for c in range(CHANNELS):
        theta = 2 * math.pi * (channel_phase(c, step) / 1024 + c * angle_bin / POINTS) + rotation
        i = -32768 if math.cos(theta) < 0 else 32767
        q = -32768 if math.sin(theta) < 0 else 32767
        channels.append((i, q))
    return channels


def check_widths(checker, samples, label):
    for value in samples:
        checker.check(fits_signed(value[0], ROTATOR_WIDTH) and fits_signed(value[1], ROTATOR_WIDTH),
                      f"{label}: rotator output {value} exceeds {ROTATOR_WIDTH} bits")
    stages = fft32_stages(samples)
    for stage, (width, out) in enumerate(zip(STAGE_WIDTHS, stages), start=1):
        worst = max(max(abs(re), abs(im)) for re, im in out)
        checker.check(all(fits_signed(re, width) and fits_signed(im, width) for re, im in out),
                      f"{label}: stage {stage} value {worst} exceeds {width} bits")
    peak = max(power(s) for s in stages[-1])
    checker.check(peak < (1 << POWER_WIDTH), f"{label}: power {peak} exceeds {POWER_WIDTH} bits")
    checker.check(exponent(peak) <= 22, f"{label}: exponent {exponent(peak)} above 22")
    return peak


def selftest(seed):
    rng = random.Random(seed)
    checker = Checker()

    # sine table
    checker.check(SINE[0] == 0 and SINE[256] == 16384, "sine table end points")
    checker.check(all(SINE[j] <= SINE[j + 1] for j in range(256)), "sine table decreases")
    for j in range(257):
        exact = 16384 * math.sin(2 * math.pi * j / 1024)
        checker.check(abs(exact - SINE[j]) <= 0.5 and abs(abs(exact - SINE[j]) - 0.5) > 1e-6,
                      f"sine table entry {j} rounds too close to a half")
    for phase in range(1024):
        c, s = cos_sin(phase)
        checker.check(abs(c - 16384 * math.cos(2 * math.pi * phase / 1024)) <= 0.5
                      and abs(s - 16384 * math.sin(2 * math.pi * phase / 1024)) <= 0.5
                      and fits_signed(c, 16) and fits_signed(s, 16),
                      f"cos/sin at phase {phase}")

    # known answers, halves round up
    checker.check(SINE[1] == 101 and SINE[85] == 8163 and SINE[128] == 11585, "sine table known entries")
    checker.check(cmul(8192, 0, 128) == (5793, -5792), "rounding of a half")
    checker.check(cmul(-8192, 0, 128) == (-5792, 5793), "rounding of a negative half")
    checker.check(cmul(1000, 0, 1) == (1000, -6), "phase 1 known answer")

    # exact twiddles
    values = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767), (0, 0), (1, -1)]
    values += [(rng.randint(-(1 << 20), (1 << 20) - 1), rng.randint(-(1 << 20), (1 << 20) - 1))
               for _ in range(2000)]
    for re, im in values:
        checker.check(cmul(re, im, 0) == (re, im), f"twiddle 0 not exact for {(re, im)}")
        checker.check(cmul(re, im, 256) == (im, -re), f"W4^1 not exact for {(re, im)}")
        checker.check(cmul(re, im, 512) == (-re, -im), f"phase 512 not exact for {(re, im)}")
        checker.check(cmul(re, im, 768) == (-im, re), f"phase 768 not exact for {(re, im)}")

    # rotator and FFT against a floating-point DFT
    for trial in range(300):
        step = rng.randrange(1024)
        if trial % 3 == 0:
            channels = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(CHANNELS)]
        else:
            channels = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(CHANNELS)]
        samples = rotate(channels, step)
        for c in range(CHANNELS):
            ideal = complex(*channels[c]) * cmath.exp(-2j * math.pi * channel_phase(c, step) / 1024)
            error = abs(complex(*samples[c]) - ideal)
            checker.check(error <= ROUNDING + abs(ideal) * TWIDDLE_ERROR * 1.001,
                          f"rotator error {error:.3f} at step {step} channel {c}")
        bound = fft_error_bound(samples)
        exact = dft(samples)
        output = natural_order(fft32(samples))
        error = max(abs(complex(*output[b]) - exact[b]) for b in range(POINTS))
        checker.check(error <= bound, f"FFT error {error:.3f} above bound {bound:.3f}")

    # single channel: flat spectrum, exact for channel 0
    for c in range(CHANNELS):
        value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        samples = [(0, 0)] * POINTS
        samples[c] = value
        powers = [power(s) for s in fft32(samples)]
        if c == 0:
            checker.check(all(s == value for s in fft32(samples)), "channel 0 spectrum not exact")
        bound = fft_error_bound(samples)
        magnitude = abs(complex(*value))
        checker.check(all(abs(math.sqrt(p) - magnitude) <= bound for p in powers),
                      f"channel {c} spectrum not flat")

    # word widths: bound propagation for every 16-bit input
    rotator_component, stage_bounds = width_bounds()
    checker.check(fits_signed(rotator_component, ROTATOR_WIDTH), "rotator bound exceeds its width")
    for stage, (width, bound) in enumerate(zip(STAGE_WIDTHS, stage_bounds), start=1):
        checker.check(bound < (1 << (width - 1)), f"stage {stage} bound {bound:.1f} exceeds {width} bits")
    checker.check(stage_bounds[-1] ** 2 < (1 << POWER_WIDTH), "power bound exceeds 39 bits")

    # word widths: worst-case inputs at every step
    largest = 0
    worst = worst_case_channels(rng)
    for step in range(1024):
        for channels in worst:
            largest = max(largest, check_widths(checker, rotate(channels, step), f"step {step}"))
    for step in range(0, 1024, 8):
        for angle_bin in range(POINTS):
            channels = matched_channels(step, angle_bin, math.pi / 4)
            largest = max(largest, check_widths(checker, rotate(channels, step), f"matched {step}/{angle_bin}"))
    print(f"largest power seen {largest} ({largest.bit_length()} bits), bound {stage_bounds[-1] ** 2:.4g}")

    # folds
    for nd_code in range(4):
        n_d = nd_points(nd_code)
        for k in range(256):
            for m in range(FOLDS):
                u = fold_u(k, nd_code, m)
                step = fold_step(k, nd_code, m)
                checker.check(-2 * n_d <= u < 2 * n_d and fits_signed(u, 10), f"u {u} out of range")
                checker.check(0 <= step < 1024, f"step {step} out of range")
                checker.check(fold_step(k % n_d, nd_code, m) == step, "k above N_d not ignored")

    # fold selection and ties
    checker.check(fold_select([(5, 1), (5, 2), (5, 3), (5, 4)]) == (0, 5), "four-way tie")
    checker.check(fold_select([(3, 1), (7, 2), (7, 3), (1, 4)]) == (1, 7), "two-way tie")
    checker.check(fold_select([(9, 1), (2, 2), (4, 3), (1, 4)]) == (0, 4), "second largest")
    zero = process(0, 0, [(0, 0)] * CHANNELS, 0)
    checker.check(zero["word"] == 0, "all-zero detection must give a zero word")
    flat = [(0, 0)] * CHANNELS
    flat[0] = (1000, -2000)
    result = process(5, 3, flat, 1)
    checker.check(result["fold"] == 0 and result["second"] == result["peaks"][0][0]
                  and result["peaks"][0][1] == 0, "bin and fold tie on channel 0 only")

    # channel blanking
    for _ in range(300):
        range_bin = rng.randrange(1024)
        k = rng.randrange(256)
        nd_code = rng.randrange(4)
        channels = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(CHANNELS)]
        blank_mask = rng.randrange(1 << CHANNELS)
        word = process(range_bin, k, channels, nd_code, blank_mask)["word"]
        zeroed = [(0, 0) if (blank_mask >> c) & 1 else channels[c] for c in range(CHANNELS)]
        checker.check(word == process(range_bin, k, zeroed, nd_code)["word"], "blanking differs from zeroed channels")
        other = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) if (blank_mask >> c) & 1
                 else channels[c] for c in range(CHANNELS)]
        checker.check(word == process(range_bin, k, other, nd_code, blank_mask)["word"],
                      "a blanked channel still reaches the result")
        checker.check(process(range_bin, k, channels, nd_code, 0) == process(range_bin, k, channels, nd_code),
                      "mask 0 differs from the base revision")
        beats = pack_detection(range_bin, k, channels)
        checker.check(process_beats(beats, nd_code, blank_mask) == word, "blanking from beats")
    for c in range(CHANNELS):
        single = blank_channels([(rng.randint(-32768, 32767), rng.randint(-32768, 32767))] * CHANNELS,
                                BLANK_FIELD & ~(1 << c))
        checker.check(all(single[n] == (0, 0) for n in range(CHANNELS) if n != c) and single[c] != (0, 0),
                      f"only channel {c} left unblanked")
    everything = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(CHANNELS)]
    checker.check(unpack_result(process(7, 9, everything, 2, BLANK_FIELD)["word"])
                  == {"range": 7, "u": 9, "bin": 0, "peak_mantissa": 0, "margin_mantissa": 0, "exponent": 0},
                  "every channel blanked")
    result = process(5, 3, everything, 1, BLANK_FIELD & ~1)
    checker.check(result["fold"] == 0 and result["second"] == result["peaks"][0][0]
                  and result["peaks"][0][1] == 0, "bin and fold tie with channel 0 alone unblanked")
    try:
        blank_channels(everything, 1 << CHANNELS)
        wide_taken = True
    except ValueError:
        wide_taken = False
    checker.check(not wide_taken, "a mask wider than the field was taken")
    writes = [(10, 0x005), (20, 0xFFFF_F00A), (30, 0x800)]
    checker.check(slot_masks(writes, [5, 10, 11, 20, 21, 30, 31]) == [0, 0, 0x005, 0x005, 0x00A, 0x00A, 0x800],
                  "slot masks around writes")
    checker.check(slot_masks(writes, [5, 20, 31], resets=[]) == [0, 0x005, 0x800], "slot masks without a reset")
    checker.check(slot_masks(writes, [19, 24, 25, 26, 30, 31], resets=[25])
                  == [0x005, 0x00A, 0, 0, 0, 0x800], "slot masks around a main reset")
    checker.check(slot_masks([(10, 0x005), (20, 0x00A)], [15, 20, 21, 40], resets=[20])
                  == [0x005, 0, 0, 0], "write lost at the edge of a main reset")
    checker.check(slot_masks([(10, 0x005), (20, 0x00A), (21, 0x030)], [21, 22, 40], resets=[12, 20])
                  == [0, 0x030, 0x030], "write after two main resets")
    checker.check(slot_masks([], [3, 50], resets=[10]) == [0, 0], "main reset without a write")

    # result and beat formats
    for _ in range(2000):
        range_bin = rng.randrange(1024)
        nd_code = rng.randrange(4)
        n_d = nd_points(nd_code)
        u = rng.randrange(-2 * n_d, 2 * n_d)
        angle_bin = rng.randrange(POINTS)
        peak = rng.randrange(1 << rng.randrange(1, 40))
        margin = rng.randrange(peak + 1)
        fields = unpack_result(pack_result(range_bin, u, angle_bin, peak, margin))
        e = exponent(peak)
        checker.check(fields == {"range": range_bin, "u": u, "bin": angle_bin, "peak_mantissa": peak >> e,
                                 "margin_mantissa": margin >> e, "exponent": e}, "result round trip")
        checker.check(peak >> e < (1 << MANTISSA_WIDTH) and e <= 22, "mantissa or exponent range")
        channels = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(CHANNELS)]
        k = rng.randrange(256)
        beats = pack_detection(range_bin, k, channels, rng.randrange(1 << 16), rng.getrandbits(64))
        header = unpack_header(beats[0])
        checker.check(header["range"] == range_bin and header["k"] == k, "header round trip")
        checker.check(unpack_channels(beats[1:]) == channels, "channel beat round trip")
    checker.check(pack_channel_beat((1, 2), (3, 4)) == 0x0004_0003_0002_0001, "channel beat layout")
    checker.check(pack_channel_beat((-1, -32768), (0, 0)) == 0x8000_FFFF, "channel sign layout")
    checker.check(exponent(0) == 0 and exponent((1 << 17) - 1) == 0 and exponent(1 << 17) == 1
                  and exponent((1 << 39) - 1) == 22, "exponent edges")

    # ingress framing
    detection = [(1, 0x100)] + [(0, 0x200 + b) for b in range(CHANNEL_BEATS)]
    found, dropped, early = frame([(0, 1), (0, 2)] + detection)
    checker.check(len(found) == 1 and dropped == 2 and early == 0, "beats before the first header")
    found, dropped, early = frame(detection[:4] + detection + [(0, 9)])
    checker.check(len(found) == 1 and found[0][0] == 0x100 and dropped == 1 and early == 1, "early header")
    found, dropped, early = frame(detection[:1] + detection[:1] + detection + detection)
    checker.check(len(found) == 2 and early == 2 and dropped == 0, "header after header")
    found, dropped, early = frame([(0, 0)] * 70000 + [(1, 0)] * 70000)
    checker.check(not found and dropped == COUNTER_MAX and early == COUNTER_MAX, "counters saturate")
    stream = []
    expected = []
    for _ in range(200):
        beats = [(1, rng.getrandbits(64))] + [(0, rng.getrandbits(64)) for _ in range(CHANNEL_BEATS)]
        cut = rng.choice((7, 7, 7, rng.randrange(1, 7)))
        stream.extend(beats[:cut])
        if cut == 7:
            expected.append([data for _, data in beats])
    found, dropped, early = frame(stream)
    checker.check(found == expected and dropped == 0, "random framing")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.seed) else 1)
    parser.print_usage()
    sys.exit(2)


if __name__ == "__main__":
    main()
