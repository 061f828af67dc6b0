#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import dsp
import dsp_channel
import dsp_line

NOISE_LSB = 1.0
PHASES = 16
MU_BINS = 8
MU_STEPS = 64
OFFSETS_PPM = [0.0, 100.0, -100.0, 200.0, -200.0]
SETTLE = 3000
DECISION = 8                # decision distance in 1/8 level
CLEAN_GAIN = 12.5           # clean line, LSB per level
CLEAN_SETTLE = 4000
CLEAN_SEEDS = 6
RAISED_ROLLOFF = 0.6
RAISED_GAIN_LSB = 14.0      # at the peak, so the 1 + D pair matches the channel's two samples
RAISED_CENTRE = 3.0         # symbol periods from the start of the symbol to its peak


class SincInterpolator:
    """Kaiser-windowed sinc in floating point, result in 1/2 LSB like the cubic."""

    def __init__(self, half=32, beta=8.0):
        self.first = 1 - half
        self.last = half
        self.half = half
        self.beta = beta
        self.cache = {}

    def taps(self, mu):
        if mu not in self.cache:
            x = np.arange(self.first, self.last + 1) - mu / 256.0
            edge = np.sqrt(np.clip(1.0 - (x / self.half) ** 2, 0.0, 1.0))
            self.cache[mu] = np.sinc(x) * np.i0(self.beta * edge) / np.i0(self.beta)
        return self.cache[mu]

    def __call__(self, window, mu):
        value = 2.0 * np.dot(self.taps(mu), window)
        return int(max(-512, min(511, np.floor(value + 0.5))))


class FittedInterpolator:
    """Least-squares filter per mu / 64 from the samples to those at one timing of the noise-free channel."""

    def __init__(self, half, timing, noise):
        self.first = 1 - half
        self.last = half
        rng = np.random.default_rng(11)
        mapper = dsp.Pam8Map()
        count = 3000
        levels = np.array([mapper.step(int(u)) for u in rng.integers(0, 8, count)])
        pulse = dsp_channel.pulse_table()
        wanted = dsp_channel.Channel(pulse, 0.0, 0.0, timing, 5).samples(levels, count - 80).astype(float)
        bases = np.arange(64, count - 144)
        self.table = []
        for step in range(MU_STEPS):
            start = timing - (step + 0.5) / MU_STEPS
            shift = 1 if start < 0 else 0
            taken = dsp_channel.Channel(pulse, noise, 0.0, start + shift, 5).samples(levels, count - 80).astype(float)
            rows = np.stack([taken[bases + j] for j in range(self.first, self.last + 1)], 1)
            self.table.append(np.linalg.lstsq(rows, wanted[bases + shift], rcond=None)[0])

    def __call__(self, window, mu):
        value = 2.0 * np.dot(self.table[mu * MU_STEPS // 256], window)
        return int(max(-512, min(511, np.floor(value + 0.5))))


def interpolator_for(name, half, timing=0.0, fit_noise=0.0):
    if name == "fitted":
        return FittedInterpolator(half, timing, fit_noise)
    return SincInterpolator(half) if name == "sinc" else dsp.CubicInterpolator()


def interpolator_name(name, half):
    if name in ("sinc", "fitted"):
        return "%s of %d samples" % (name, 2 * half)
    return name


def levels_for(count, start=0):
    symbols = dsp_line.idle_superframe_symbols(1 + (start + count) // 6300)
    mapper = dsp.Pam8Map()
    return [mapper.step(u) for u in symbols[start:start + count]], symbols[start:start + count]


def symbol_errors(bits, sent, window=64):
    """Errors per received symbol, aligned window by window to follow sample slips."""
    bits = np.asarray(bits)
    sent = np.asarray(sent)
    errors = np.ones(len(bits), dtype=bool)
    offset = None
    for start in range(0, len(bits), window):
        window = min(window, len(bits) - start)
        candidates = range(-8, 9) if offset is None else range(offset - 3, offset + 4)
        best = None
        for candidate in candidates:
            index = np.arange(start, start + window) + candidate
            if index[0] < 0 or index[-1] >= len(sent):
                continue
            wrong = bits[start:start + window] != sent[index]
            if best is None or wrong.sum() < best[0]:
                best = (wrong.sum(), candidate, wrong)
        if best is not None:
            offset = best[1]
            errors[start:start + window] = best[2]
    return errors


def run(ppm, phase, symbols, taps, seed):
    levels, sent = levels_for(symbols + 16, start=seed % 3000)
    channel = dsp_channel.Channel(dsp_channel.pulse_table(), NOISE_LSB, ppm, phase, seed)
    trace = make_receiver(taps).run(channel.samples(levels, symbols))
    errors = symbol_errors([r["bits"] for r in trace], sent)
    mu = np.array([r["mu"] for r in trace])
    return trace, errors, mu


def acquisition(ppm, symbols, taps, noise_seed):
    print("offset %+d ppm, %d taps, noise seed %d: last symbol error and error rate after symbol 1500" % (
        ppm, taps, noise_seed))
    print("phase  last_error  ser_after_1500")
    for k in range(PHASES):
        _, errors, _ = run(ppm, k / PHASES, symbols, taps, seed=100 + k + 1000 * noise_seed)
        wrong = np.nonzero(errors)[0]
        last = wrong[-1] if len(wrong) else -1
        print("%5.3f  %10d  %14.4f" % (k / PHASES, last, errors[1500:].mean()))


def by_mu(ppm, symbols, taps):
    print("offset %+d ppm, %d taps: symbol error rate after symbol 1500 by mu / 32" % (ppm, taps))
    print("phase  " + "  ".join("mu%d" % b for b in range(MU_BINS)))
    total = np.zeros(MU_BINS)
    count = np.zeros(MU_BINS)
    for k in range(0, PHASES, 4):
        _, errors, mu = run(ppm, k / PHASES, symbols, taps, seed=200 + k)
        errors = errors[1500:]
        bins = mu[1500:len(errors) + 1500] // (256 // MU_BINS)
        row = []
        for b in range(MU_BINS):
            chosen = errors[bins == b]
            total[b] += chosen.sum()
            count[b] += len(chosen)
            row.append("%.3f" % chosen.mean() if len(chosen) else "  -  ")
        print("%5.3f  %s" % (k / PHASES, "  ".join(row)))
    print("all    " + "  ".join("%.3f" % (t / c) if c else "  -  " for t, c in zip(total, count)))


def equalizer_bound(taps):
    """Noise-free error of the best causal equalizer for each interpolator phase, best timing."""
    rng = np.random.default_rng(1)
    count = 2000
    mapper = dsp.Pam8Map()
    levels = np.array([mapper.step(int(u)) for u in rng.integers(0, 8, count)])
    pulse = dsp_channel.pulse_table()
    print("%d taps: rms error in levels of the best causal equalizer, no noise" % taps)
    print("mu/256  best_over_timing")
    table = np.zeros((PHASES, PHASES))
    for i in range(PHASES):
        samples = dsp_channel.Channel(pulse, 0.0, 0.0, i / PHASES, 5).samples(levels, count - 20)
        for j in range(PHASES):
            mu = j * 256 // PHASES
            taken = [dsp.interpolate([int(v) for v in samples[b - 1:b + 3]], mu)
                     for b in range(1, len(samples) - 3)]
            best = None
            for delay in range(-3, 4):
                rows = np.array([[taken[n - k] for k in range(taps)] for n in range(20, len(taken) - 20)], float)
                target = np.array([levels[n + delay] + levels[n + delay - 1] for n in range(20, len(taken) - 20)], float)
                _, residual, _, _ = np.linalg.lstsq(rows, target, rcond=None)
                value = np.sqrt(residual[0] / len(target))
                best = value if best is None else min(best, value)
            table[i, j] = best
    for j in range(PHASES):
        print("%6d  %16.3f" % (j * 256 // PHASES, table[:, j].min()))


def sent_error(equalized, levels, guess, window=64):
    """Error of each equalized sample against the sent 1 + D level, aligned window by window."""
    equalized = np.asarray(equalized)
    error = np.full(len(equalized), 10 ** 6)
    offset = None
    for start in range(0, len(equalized), window):
        stop = min(start + window, len(equalized))
        candidates = range(guess - 16, guess + 17) if offset is None else range(offset - 3, offset + 4)
        best = None
        for candidate in candidates:
            index = np.arange(start, stop) + candidate
            if index[0] < 1 or index[-1] >= len(levels):
                continue
            wrong = np.abs(equalized[start:stop] - 8 * (levels[index] + levels[index - 1]))
            if best is None or wrong.max() < best[0].max():
                best = (wrong, candidate)
        if best is not None:
            error[start:stop] = best[0]
            offset = best[1]
    return error


def sweep(name, half, taps, timing, fit_noise):
    """Closed loop at each far-end offset: worst error by mu / 64 over the locked symbols."""
    print("%s, %d taps: worst error against the sent level in 1/8 level, by mu / 64, locked symbols after %d" % (
        interpolator_name(name, half), taps, SETTLE))
    if name == "fitted":
        print("fitted to the channel at timing %.4f with %.1f LSB of noise" % (timing, fit_noise))
    interpolator = interpolator_for(name, half, timing, fit_noise)
    for ppm in OFFSETS_PPM:
        if ppm == 0.0:
            runs = [(k / MU_STEPS, 4000) for k in range(0, MU_STEPS, 4)]
        else:
            runs = [(k / 4.0, SETTLE + int(1.05e6 / abs(ppm))) for k in range(4)]
        worst = np.zeros(MU_STEPS, dtype=int)
        count = np.zeros(MU_STEPS, dtype=int)
        symbols = 0
        locked = 0
        for number, (phase, length) in enumerate(runs):
            seed = 300 + number
            levels, _ = levels_for(length + 2 * half + 72, start=seed % 3000)
            channel = dsp_channel.Channel(dsp_channel.pulse_table(), NOISE_LSB, ppm, phase, seed)
            receiver = make_receiver(taps, interpolator)
            guess = receiver.base
            trace = receiver.run(channel.samples(levels, length + 2 * half + 8), length)
            error = sent_error([r["y"] for r in trace], np.array(levels), guess)
            for record, value in zip(trace[SETTLE:], error[SETTLE:]):
                symbols += 1
                if not record["locked"]:
                    continue
                locked += 1
                step = record["mu"] * MU_STEPS // 256
                worst[step] = max(worst[step], value)
                count[step] += 1
        held = count > 0
        print("%+4d ppm: locked %.2f of symbols, in %d of %d mu steps; worst %d, %d steps at %d or more" % (
            ppm, locked / symbols, held.sum(), MU_STEPS, worst[held].max() if held.any() else -1,
            (worst[held] >= DECISION).sum(), DECISION))
        print("    " + " ".join("%d" % w if c else "-" for w, c in zip(worst, count)))


def raised_cosine_table(rolloff=RAISED_ROLLOFF, gain=RAISED_GAIN_LSB, centre=RAISED_CENTRE):
    """Raised-cosine pulse peaking centre symbols after the symbol starts."""
    t = np.arange(dsp_channel.PULSE_STEPS * dsp_channel.PULSE_SPAN) / dsp_channel.PULSE_STEPS - centre
    edge = np.isclose(np.abs(2.0 * rolloff * t), 1.0)
    with np.errstate(divide="ignore", invalid="ignore"):
        shape = np.sinc(t) * np.cos(np.pi * rolloff * t) / (1.0 - (2.0 * rolloff * t) ** 2)
    shape[edge] = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return np.round(shape * gain * dsp_channel.PULSE_SCALE).astype(int)


def pulse_for(name):
    if name == "duobinary":
        return duobinary_table()
    if name == "raised":
        return raised_cosine_table()
    return dsp_channel.pulse_table()


def duobinary_table(centre=3.0):
    """Pulse band-limited to 20 MHz, sinc(t) + sinc(t - 1), at the gain of the channel."""
    t = np.arange(dsp_channel.PULSE_STEPS * dsp_channel.PULSE_SPAN) / dsp_channel.PULSE_STEPS
    shape = np.sinc(t - centre) + np.sinc(t - centre - 1.0)
    return np.round(shape * dsp_channel.LEVEL_GAIN_LSB * dsp_channel.PULSE_SCALE).astype(int)


def fitted_samples(pulse, levels, count, timing, step, length, noise):
    """Samples at the timing, estimated from samples taken step / 64 earlier by a filter fitted without noise."""
    start = timing - step / MU_STEPS
    shift = 1 if start < 0 else 0
    start += shift
    clean = dsp_channel.Channel(pulse, 0.0, 0.0, start, 5).samples(levels, count - 80).astype(float)
    wanted = dsp_channel.Channel(pulse, 0.0, 0.0, timing, 5).samples(levels, count - 80).astype(float)
    noisy = dsp_channel.Channel(pulse, noise, 0.0, start, 5).samples(levels, count - 80).astype(float)
    reach = range(1 - length // 2, length // 2 + 1)
    bases = np.arange(64, len(clean) - 64)
    fit = np.linalg.lstsq(np.stack([clean[bases + j] for j in reach], 1), wanted[bases + shift], rcond=None)[0]
    return 2.0 * np.stack([noisy[bases + j] for j in reach], 1) @ fit


def eye(name, half, taps, noise, pulse_name):
    """Best least-squares equalizer at each mu / 64 at one timing, the best common one."""
    rng = np.random.default_rng(1)
    count = 3000
    mapper = dsp.Pam8Map()
    levels = np.array([mapper.step(int(u)) for u in rng.integers(0, 8, count)])
    pulse = pulse_for(pulse_name)
    interpolator = dsp.CubicInterpolator() if name in ("direct", "fitted") else interpolator_for(name, half)
    reach = (interpolator.first, interpolator.last)
    table = np.zeros((PHASES, MU_STEPS, 2))
    for t in range(PHASES):
        for m in range(MU_STEPS):
            mu = m * 256 // MU_STEPS
            # direct sampling at the timing stands for a front end that follows the far end
            start = t / PHASES if name == "direct" else (t / PHASES - m / MU_STEPS) % 1.0
            samples = dsp_channel.Channel(pulse, noise, 0.0, start, 5).samples(levels, count - 80)
            bases = range(64, len(samples) - 64)
            if name == "direct":
                taken = np.array([2 * int(samples[b]) for b in bases], float)
            elif name == "fitted":
                taken = fitted_samples(pulse, levels, count, t / PHASES, m, 2 * half, noise)
            else:
                taken = np.array([interpolator([int(v) for v in samples[b + reach[0]:b + reach[1] + 1]], mu)
                                  for b in bases], float)
            n = np.arange(20, len(taken) - 20)
            rows = np.stack([taken[n - k] for k in range(taps)], 1)
            best = None
            for delay in range(58, 70):
                target = 8.0 * (levels[n + delay] + levels[n + delay - 1])
                weights = np.linalg.lstsq(rows, target, rcond=None)[0]
                error = rows @ weights - target
                value = (np.abs(error).max(), np.sqrt(np.mean(error ** 2)))
                if best is None or value[1] < best[1]:
                    best = value
            table[t, m] = best
    chosen = np.argmin(table[:, :, 0].max(1))
    print("%s pulse, %s, %d taps, noise %.1f LSB: best common timing %.3f, worst peak %.1f and rms %.2f in 1/8 level" % (
        pulse_name, interpolator_name(name, half), taps, noise, chosen / PHASES, table[chosen, :, 0].max(), table[chosen, :, 1].max()))
    print("peak by mu / 64: " + " ".join("%.0f" % v for v in table[chosen, :, 0]))
    print("worst peak by timing / 16: " + " ".join("%.0f" % v for v in table[:, :, 0].max(1)))


def alias():
    """Pulse spectrum against the symbol rate, and the share folded by one sample a symbol."""
    shape = dsp_channel.analog_pulse(16)
    step_s = dsp_channel.SYMBOL_PERIOD_S / (dsp_channel.PULSE_STEPS * 16)
    spectrum = np.abs(np.fft.rfft(shape, 1 << 18))
    frequency = np.fft.rfftfreq(1 << 18, step_s)
    print("MHz   gain_db")
    for mhz in (5, 10, 15, 20, 25, 30, 35):
        gain = np.interp(mhz * 1e6, frequency, spectrum) / spectrum[0]
        print("%3d  %7.1f" % (mhz, 20 * np.log10(gain)))
    power = spectrum ** 2
    print("pulse energy above 20 MHz: %.1f%%" % (100 * power[frequency > 20e6].sum() / power.sum()))

    # folded response of the sampled channel at 18 MHz, by sampling timing
    table = dsp_channel.pulse_table() / dsp_channel.PULSE_SCALE
    rotation = np.exp(-0.9j * np.pi * np.arange(dsp_channel.PULSE_SPAN))
    folded = []
    for t in range(PHASES):
        index = [int(np.floor(dsp_channel.PULSE_STEPS * (k + t / PHASES))) for k in range(dsp_channel.PULSE_SPAN)]
        taps = np.array([table[i] if i < len(table) else 0.0 for i in index])
        folded.append(abs(np.dot(rotation, taps)))
    print("sampled response at 18 MHz by timing / 16, LSB per level: " + " ".join("%.1f" % v for v in folded))


def reach(pulse_name, taps, noise):
    """Worst error of the best linear equalizer by sampling phase, interpolator phase and look-ahead."""
    rng = np.random.default_rng(1)
    count = 3000
    mapper = dsp.Pam8Map()
    levels = np.array([mapper.step(int(u)) for u in rng.integers(0, 8, count)])
    pulse = pulse_for(pulse_name)
    peak = np.argmax(pulse) / dsp_channel.PULSE_STEPS
    interpolator = dsp.CubicInterpolator()

    def taken_at(timing, m):
        # samples start timing - m / 64 after a pulse peak, interpolated by m / 64 (m = None: no interpolator)
        mu = 0 if m is None else m / MU_STEPS
        start = (peak + timing - mu) % 1.0
        samples = dsp_channel.Channel(pulse, noise, 0.0, start, 5).samples(levels, count - 80)
        if m is None:
            taken = np.array([2 * int(v) for v in samples[64:len(samples) - 64]], float)
        else:
            taken = np.array([interpolator([int(v) for v in samples[b - 1:b + 3]], m * 256 // MU_STEPS)
                              for b in range(64, len(samples) - 64)], float)
        # the cursor is the symbol whose peak lies nearest the equalizer's newest input
        cursor = np.arange(64, len(taken) + 64) + int(np.floor(start + mu - peak + 0.5))
        return taken, cursor

    def worst(taken, cursor, lead):
        # look-ahead L: the output decides the symbol L before the cursor and the one before it
        n = np.arange(20, len(taken) - 20)
        rows = np.stack([taken[n - k] for k in range(taps)], 1)
        newer = cursor[n] - lead
        target = 8.0 * (levels[newer] + levels[newer - 1])
        weights = np.linalg.lstsq(rows, target, rcond=None)[0]
        return np.abs(rows @ weights - target).max()

    ahead = (0, 1, 2, 4)
    print("%s pulse, %d taps, noise %.1f LSB: worst error of the best equalizer in 1/8 level (decision distance %d)" % (
        pulse_name, taps, noise, DECISION))
    print("direct samples t/16 sample after the pulse peak, look-ahead " + ", ".join("%d" % lead for lead in ahead))
    for t in range(PHASES):
        taken, cursor = taken_at(t / PHASES, None)
        print("t %2d  " % t + "  ".join("%5.1f" % worst(taken, cursor, lead) for lead in ahead))
    print("cubic interpolator by mu / 64, timing at the pulse peak, look-ahead " + ", ".join("%d" % lead for lead in ahead))
    for m in range(0, MU_STEPS, 4):
        taken, cursor = taken_at(0.0, m)
        print("mu %2d  " % m + "  ".join("%5.1f" % worst(taken, cursor, lead) for lead in ahead))

    # one receiver: a single timing and look-ahead for every mu
    steps = range(0, MU_STEPS, 4)
    table = {}
    for t in range(PHASES):
        inputs = [taken_at(t / PHASES, m) for m in steps]
        for lead in range(-1, 5):
            table[(t, lead)] = [worst(taken, cursor, lead) for taken, cursor in inputs]
    for name, leads in (("look-ahead 0", [0]), ("look-ahead -1 to 4", range(-1, 5))):
        t, lead = min(((t, lead) for t in range(PHASES) for lead in leads), key=lambda key: max(table[key]))
        print("cubic interpolator, best common timing, %s: worst %.1f at timing %d/16 after the peak, look-ahead %d" % (
            name, max(table[(t, lead)]), t, lead))
        print("    by mu / 64: " + " ".join("%d:%.1f" % (m, e) for m, e in zip(steps, table[(t, lead)])))

    # no offset: the loop may settle at any timing, and the samples fix mu
    row = []
    for phase in range(PHASES):
        choices = [(table[(t, 0)][(t - phase) % PHASES], t) for t in range(PHASES)]
        row.append("%d:%.1f" % (phase, min(choices)[0]))
    print("no offset, best timing for samples p/16 after the peak, look-ahead 0: " + " ".join(row))


def clean_levels(count, seed):
    """Random levels with runs of 4 to 23 equal symbols at -7 or +7 in about one place in twenty."""
    rng = np.random.default_rng(seed)
    levels = []
    while len(levels) < count:
        if rng.random() < 0.05:
            levels += [int(rng.choice((-7, 7)))] * int(rng.integers(4, 24))
        else:
            levels.append(2 * int(rng.integers(0, 8)) - 7)
    return np.array(levels[:count])


def clean(symbols, taps_list):
    """Far end on our clock, peaks at the samples, no noise: decision errors after the settling symbols."""
    print("clean line, %.1f LSB per level, %d runs of %d symbols, quiet error %d" % (
        CLEAN_GAIN, CLEAN_SEEDS, symbols, dsp.QUIET_ERROR))
    if symbols < 2 * CLEAN_SETTLE:
        print("CLEAN FAIL: at least %d symbols are needed" % (2 * CLEAN_SETTLE))
        return 1
    print("taps  decision_errors  worst  errors_4_or_more  last_unlocked  longest_run")
    failed = False
    for taps in taps_list:
        wrong = 0
        worst = 0
        large = 0
        unlocked = 0
        longest = 0
        for seed in range(CLEAN_SEEDS):
            levels = clean_levels(symbols + 16, 500 + seed)
            samples = np.floor(CLEAN_GAIN * levels + 0.5).astype(int)
            receiver = dsp.Receiver(taps, True)
            trace = receiver.run(samples, symbols)
            error = sent_error([r["y"] for r in trace], levels, 1)[CLEAN_SETTLE:]
            wrong += int((error >= DECISION).sum())
            worst = max(worst, int(error.max()))
            large += int((error >= DECISION // 2).sum())
            unlocked = max([unlocked] + [r["n"] for r in trace if not r["locked"]])
            edges = np.flatnonzero(np.diff(levels) != 0)
            longest = max(longest, int(np.diff(edges).max()))
            if len(trace) < symbols or not trace[-1]["locked"]:
                failed = True
        failed = failed or wrong > 0 or unlocked >= CLEAN_SETTLE
        print("%4d  %15d  %5d  %16d  %13d  %11d" % (taps, wrong, worst, large, unlocked, longest))
    print("CLEAN FAIL" if failed else "CLEAN PASS")
    return 1 if failed else 0

class Recorder:
    """Passes the interpolated sample through and keeps it for a candidate detector."""

    def __init__(self, inner):
        self.inner = inner
        self.first = inner.first
        self.last = inner.last
        self.value = 0

    def __call__(self, window, mu):
        self.value = self.inner(window, mu)
        return self.value


class CandidateTed:
    """(a z_y + b z_r + round) >> shift, z_r = r[n-1] q[n-2] - r[n-2] q[n] on the interpolated samples."""

    WEIGHTS = {"symmetric": (0, 1, 2), "mixed": (16, 1, 5)}

    def __init__(self, source, weights):
        self.source = source
        self.weights = weights
        self.samples = [0, 0]
        self.indices = [0, 0]
        self.level = 0

    def step(self, level, index):
        equalized = level * self.indices[0] - self.level * index
        interpolated = self.samples[0] * self.indices[1] - self.samples[1] * index
        self.level = level
        self.samples = [self.source.value, self.samples[0]]
        self.indices = [index, self.indices[0]]
        a, b, shift = self.weights
        return (a * equalized + b * interpolated + (1 << (shift - 1))) >> shift


DETECTOR = "mm"
LEAD = 0                    # look-ahead of the equalizer in the closed loop


def make_receiver(taps, interpolator=None):
    interpolator = interpolator or dsp.CubicInterpolator()
    if DETECTOR == "mm":
        receiver = dsp.Receiver(taps, True, interpolator)
        if LEAD > 0:
            receiver.ffe = LeadFfe(taps, LEAD)
        return receiver
    recorder = Recorder(interpolator)
    receiver = dsp.Receiver(taps, True, recorder)
    receiver.ted = CandidateTed(recorder, CandidateTed.WEIGHTS[DETECTOR])
    return receiver


def effective_peak(pulse, peak):
    """The channel floors the pulse index, so the far end's start phase moves onto the 1/64 grid."""
    centre = np.argmax(pulse) / dsp_channel.PULSE_STEPS
    start = (centre - peak) % 1.0
    return start, (centre - np.floor(dsp_channel.PULSE_STEPS * start) / dsp_channel.PULSE_STEPS) % 1.0


def peak_run(pulse, peak, taps, noise, symbols, seed):
    """Closed loop with the far-end symbols peaking peak sample after our samples, no offset."""
    start, _ = effective_peak(pulse, peak)
    levels, _ = levels_for(symbols + 16, start=seed % 3000)
    channel = dsp_channel.Channel(pulse, noise, 0.0, start, seed)
    return make_receiver(taps).run(channel.samples(levels, symbols))


def phase_error(trace, pulse, peak):
    """mu less the far-end peak, in 1/64 sample, wrapped to +/-32."""
    mu = np.array([r["mu"] for r in trace]) / 4.0
    return (mu - 64.0 * effective_peak(pulse, peak)[1] + 32.0) % 64.0 - 32.0


def lock_points(pulse_name, taps, noise, symbols):
    """Settled phase against the far-end peak at every phase in steps of 1/64."""
    pulse = pulse_for(pulse_name)
    print("%s pulse, %d taps, noise %.1f LSB, %s detector, %d symbols: mu - peak over the last 2000 symbols, in 1/64 sample" % (
        pulse_name, taps, noise, DETECTOR, symbols))
    print("peak  first_lock  at_mu  mean   low   high  locked  worst_e  tap0   tap1")
    for k in range(64):
        trace = peak_run(pulse, k / 64.0, taps, noise, symbols, 400 + k)
        locked = [r["locked"] for r in trace]
        first = locked.index(True) if True in locked else -1
        error = phase_error(trace, pulse, k / 64.0)[-2000:]
        worst = max(abs(r["e"]) for r in trace[-2000:])
        tap = np.array(trace[-1]["coef"][:2]) / float(1 << (dsp.COEF_EXTRA + 8))
        print("%4d  %10d  %5.1f  %5.1f  %5.1f  %5.1f  %6.2f  %7d  %5.2f  %5.2f" % (
            k, first, trace[first]["mu"] / 4.0 if first >= 0 else -1, error.mean(), error.min(), error.max(),
            np.mean(locked[-2000:]), worst, tap[0], tap[1]))


def lock_track(pulse_name, peak, taps, noise, symbols, every=256):
    """Phase, eye check and taps over time for one far-end phase."""
    pulse = pulse_for(pulse_name)
    trace = peak_run(pulse, peak, taps, noise, symbols, 400)
    error = phase_error(trace, pulse, peak)
    print("%s pulse, peak %.3f sample after the samples (%.3f on the pulse grid), %d taps, noise %.1f LSB, %s detector" % (
        pulse_name, peak, effective_peak(pulse, peak)[1], taps, noise, DETECTOR))
    print("symbol  mu-peak low high  bad_windows  worst_e  rms_e  locked  loop_freq  tap0   tap1   tap2")
    for start in range(0, len(trace), every):
        part = trace[start:start + every]
        e = np.array([r["e"] for r in part])
        bad = np.abs(e) >= dsp.HUNT_ERROR
        windows = [bad[i:i + dsp.HUNT_WINDOW].sum() > dsp.HUNT_LIMIT for i in range(0, len(part), dsp.HUNT_WINDOW)]
        tap = np.array(part[-1]["coef"][:3]) / float(1 << (dsp.COEF_EXTRA + 8))
        print("%6d  %6.1f %5.1f %5.1f  %4d of %-4d  %7d  %5.2f  %6.2f  %9d  %5.2f  %5.2f  %5.2f" % (
            start, error[start:start + every].mean(), error[start:start + every].min(), error[start:start + every].max(),
            sum(windows), len(windows), np.abs(e).max(), np.sqrt(np.mean(e ** 2.0)),
            np.mean([r["locked"] for r in part]), part[-1]["freq"], tap[0], tap[1], tap[2]))


class LeadFfe(dsp.Ffe):
    """The design's equalizer with its 1 + D start taps moved lead taps back, so it decides lead symbols late."""

    def __init__(self, taps, lead):
        self.lead = lead
        super().__init__(taps)

    def initial(self):
        return [dsp.CURSOR_INIT if k in (self.lead, self.lead + 1) else 0 for k in range(self.taps)]

    def width(self, k):
        return dsp.TAP_BITS + dsp.COEF_EXTRA


# taps, look-ahead and the common timing of the reach study (sixteenths of a sample after the pulse peak)
ADAPTATION_CASES = [(6, 0, 0), (6, 2, 2), (8, 0, 15), (8, 3, 1)]
EXACT_STEP = 2e-6


def held_run(case, mu, ppm, symbols, train, seed=11):
    """Timing held on the far end's symbols at the common timing: sign-error LMS of the design from its start taps
    (train = 0), or exact LMS on the sent symbols for train symbols and on the decisions after them."""
    taps, lead, sixteenths = case
    pulse = pulse_for("channel")
    peak = np.argmax(pulse) / dsp_channel.PULSE_STEPS
    levels, _ = levels_for(symbols + 16, start=seed)
    phase = (peak + sixteenths / 16.0 - mu / 256.0) % 1.0
    channel = dsp_channel.Channel(pulse, NOISE_LSB, ppm, phase, seed)
    samples = channel.samples(levels, int(symbols * channel.period) + 16)
    sign_lms = LeadFfe(taps, lead)
    weights = np.array(sign_lms.initial(), float) / (1 << (dsp.COEF_EXTRA + 8))
    history = np.zeros(taps)
    right = np.zeros(symbols, bool)
    taken = np.zeros(symbols, int)
    for n in range(symbols):
        # the point lies the timing after the peak of symbol n + 1, which is the nearest peak below half a sample
        point = (n + 1 + peak + sixteenths / 16.0) * channel.period - phase
        base = int(np.floor(point))
        taken[n] = int((point - base) * 256) & 255
        r = dsp.interpolate([int(v) for v in samples[base - 1:base + 3]], taken[n])
        newer = n + 1 + (sixteenths >= 8) - lead
        want = (levels[newer] + levels[newer - 1]) // 2 if newer >= 1 else 0
        if train == 0:
            level, index, error, _ = dsp.slice_symbol(sign_lms.equalize(r))
            sign_lms.adapt(error, True, False)
        else:
            history = np.concatenate(([r], history[:-1]))
            level = weights @ history
            index = max(-7, min(7, int(np.floor((level + 8) / 16))))
            weights -= EXACT_STEP * (level - 16 * (want if n < train else index)) * history
        right[n] = index == want
    return right, taken


def adaptation_worker(job):
    kind, case, mu, ppm, symbols, train = job
    right, taken = held_run(case, mu, ppm, symbols, train)
    return job, right, taken


def adaptation(symbols, workers):
    """Error rates of real adaptation with the timing held on the far end's symbols."""
    import multiprocessing
    steps = range(0, 256, 16)
    jobs = [("start", case, mu, 0.0, symbols, 0) for case in ADAPTATION_CASES for mu in steps]
    jobs += [("known", case, mu, 0.0, symbols, symbols) for case in ADAPTATION_CASES for mu in steps]
    jobs += [("offset", case, 0, ppm, 5 * symbols, symbols) for case in ADAPTATION_CASES if case[1] > 0
             for ppm in (100.0, -100.0, 200.0, -200.0)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(adaptation_worker, jobs)
    settle = symbols // 2
    print("channel, %.1f LSB of noise, timing held at the common timing of the reach study, symbols %d to %d" % (
        NOISE_LSB, settle, symbols))
    for kind, title in (("start", "symbol error rate, sign-error LMS of the design from its start taps"),
                        ("known", "symbol error rate, exact LMS (step %g) on the sent symbols" % EXACT_STEP)):
        print(title + ", by mu / 256")
        print("taps look-ahead timing  " + " ".join("%6d" % mu for mu in steps))
        for case in ADAPTATION_CASES:
            rates = [1.0 - right[settle:].mean() for job, right, _ in results if job[0] == kind and job[1] == case]
            print("%4d %10d %4d/16  " % case + " ".join("%6.4f" % rate for rate in rates))
    print("symbol error rate at an offset, timing following the far end, exact LMS on the sent symbols for %d symbols "
          "and on its decisions after them, by mu / 256 in eighths" % symbols)
    for job, right, taken in results:
        if job[0] != "offset":
            continue
        after = np.arange(len(right)) >= symbols
        rates = ["%6.4f" % (1.0 - right[after & (taken // 32 == b)].mean()) for b in range(8)]
        print("%4d taps, look-ahead %d, %+4d ppm: " % (job[1][0], job[1][1], job[3]) + " ".join(rates))


def detector_zero(phase, timings, symbols=8000, seed=3):
    """Mean of (r[n] - r[n-1]) q[n] at each held timing, with the design's equalizer adapting from its start taps."""
    pulse = pulse_for("channel")
    levels, _ = levels_for(symbols + 16, start=seed)
    channel = dsp_channel.Channel(pulse, NOISE_LSB, 0.0, phase, seed)
    samples = channel.samples(levels, symbols + 16)
    means = []
    for timing in timings:
        # timing is the interpolated point's position within the symbol period
        mu = int(round(((timing - phase) % 1.0) * 256)) % 256
        ffe = dsp.Ffe(4)
        previous = 0
        total = []
        bad = 0
        for n in range(symbols):
            r = dsp.interpolate([int(v) for v in samples[n + 1:n + 5]], mu)
            level, index, error, _ = dsp.slice_symbol(ffe.equalize(r))
            ffe.adapt(error, True, False)
            if n >= symbols // 2:
                total.append((r - previous) * index)
                bad += abs(error) >= dsp.HUNT_ERROR
            previous = r
        # open as the loop's eye check sees it: at most HUNT_LIMIT large errors in a window
        means.append((np.mean(total), bad <= dsp.HUNT_LIMIT * len(total) / dsp.HUNT_WINDOW, np.std(total)))
    return means


def detector(workers):
    """Where a detector on the interpolated samples alone settles, over the far-end phases that lock."""
    import multiprocessing
    phases = [0.5, 0.5625, 0.625, 0.6875, 0.75]
    timings = np.arange(0.5, 0.8, 1 / 64.0)
    with multiprocessing.Pool(workers) as pool:
        results = pool.starmap(detector_zero, [(phase, timings) for phase in phases])
    print("channel, %.1f LSB of noise, 4 taps from their start values, timing held: zero of the mean of "
          "(r[n] - r[n-1]) q[n]" % NOISE_LSB)
    print("phase  zero (position in the symbol period, eye open on one side at least)  mu there  "
          "symbols to average to 1/256 sample")
    zeros = []
    for phase, means in zip(phases, results):
        # the zero with the longest run of open timings around it
        found = None
        for k in range(len(timings) - 1):
            (a, open_a, spread), (b, open_b, _) = means[k], means[k + 1]
            if a > 0 >= b and (open_a or open_b):
                found = timings[k] + (timings[k + 1] - timings[k]) * a / (a - b)
                # symbols whose mean holds the zero to a quarter of a 1/64 step, one sigma
                averaging = (spread / ((a - b) / 4.0)) ** 2
        zeros.append(found)
        if found is None:
            print("%.4f  none" % phase)
        else:
            print("%.4f  %.4f  %.1f/64  %.0f" % (phase, found, ((found - phase) % 1.0) * 64, averaging))
    found = [z for z in zeros if z is not None]
    print("spread of the zeros: %.1f/64 sample" % (64 * (max(found) - min(found))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=["acquisition", "mu", "bound", "sweep", "eye", "alias", "clean", "lock", "track", "reach",
                                          "adaptation", "detector"])
    parser.add_argument("--ppm", type=float, default=0.0)
    parser.add_argument("--symbols", type=int, default=6000)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--interp", choices=["cubic", "sinc", "direct", "fitted"], default="cubic")
    parser.add_argument("--half", type=int, default=32)
    parser.add_argument("--noise", type=float, default=NOISE_LSB)
    parser.add_argument("--pulse", choices=["channel", "duobinary", "raised"], default="channel")
    parser.add_argument("--peak", type=float, default=0.85)
    parser.add_argument("--detector", choices=["mm", "symmetric", "mixed"], default="mm")
    parser.add_argument("--timing", type=float, default=0.5625)
    parser.add_argument("--fit-noise", type=float, default=0.0)
    parser.add_argument("--quiet-error", type=int, default=dsp.QUIET_ERROR)
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--lead", type=int, default=0)
    args = parser.parse_args()
    dsp.QUIET_ERROR = args.quiet_error
    global DETECTOR, LEAD
    DETECTOR = args.detector
    LEAD = args.lead
    if DETECTOR != "mm":
        print("%s detector" % DETECTOR)
    if args.study == "acquisition":
        acquisition(args.ppm, args.symbols, args.taps, args.seed)
    elif args.study == "mu":
        by_mu(args.ppm, args.symbols, args.taps)
    elif args.study == "sweep":
        sweep(args.interp, args.half, args.taps, args.timing, args.fit_noise)
    elif args.study == "eye":
        eye(args.interp, args.half, args.taps, args.noise, args.pulse)
    elif args.study == "alias":
        alias()
    elif args.study == "clean":
        sys.exit(clean(args.symbols, [4, 6, 8]))
    elif args.study == "lock":
        lock_points(args.pulse, args.taps, args.noise, args.symbols)
    elif args.study == "track":
        lock_track(args.pulse, args.peak, args.taps, args.noise, args.symbols)
    elif args.study == "reach":
        reach(args.pulse, args.taps, args.noise)
    elif args.study == "adaptation":
        adaptation(args.symbols, args.workers)
    elif args.study == "detector":
        detector(args.workers)
    else:
        equalizer_bound(args.taps)


if __name__ == "__main__":
    main()
