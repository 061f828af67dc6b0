# INTERPOLATOR
MU_BITS = 8                 # interpolator phase, fraction of a sample

# EQUALIZER
TAP_BITS = 10               # multiplier operand of taps 0 and 1, 1/256
POST_TAP_BITS = 7           # multiplier operand of taps 2 and up
COEF_EXTRA = 9              # register bits below the multiplier operand
REPORT_SHIFT = 3            # ffe_coef shows the register less its 3 lowest bits
PRODUCT_DROP = 4            # low product bits dropped before the adder tree
SUM_DROP = 4                # further bits dropped at the tree output
EQ_BITS = 10                # equalized sample after saturation, 1/8 level
LMS_DELAY = 3               # symbols between an error and its tap update
QUIET_ERROR = 1             # no tap update for an error of this size or less
CURSOR_INIT = 82 << COEF_EXTRA

# TIMING LOOP
PHASE_FRACTION = 24
LOOP_DELAY = 4              # a correction from symbol n steers symbol n + 4
KP_SHIFT = 11
KI_SHIFT = 1
FREQ_BITS = 16              # integrator, 2^-22 sample a symbol
FREQ_SHIFT = 2
CORRECTION_BITS = 24        # loop filter output, below half a sample
HUNT_WINDOW = 32
HUNT_LIMIT = 2
HUNT_MISSES = 3
HUNT_TRIAL = 4              # windows spent at each hunt position
RESTART_SLOT = 5            # window count at which the equalizer takes a restart
HUNT_ERROR = 6
HUNT_STEP = 1 << (PHASE_FRACTION - 3)
PHASE_INIT = 1 << (PHASE_FRACTION - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# TRANSMIT
class Pam8Map:
    def __init__(self):
        self.precoded = 0

    def step(self, bits):
        u2 = (bits >> 2) & 1
        u1 = (bits >> 1) & 1
        u0 = bits & 1
        index = (u2 << 2) | ((u2 ^ u1) << 1) | (u2 ^ u1 ^ u0)
        self.precoded = (index - self.precoded) & 7
        return 2 * self.precoded - 7


class Preemph:
    def __init__(self):
        self.previous = 0

    def step(self, level, coefficient):
        code = 3 * level - ((coefficient * self.previous) >> 3)
        self.previous = level
        return code


# RECEIVE
def interpolate(window, mu):
    """Catmull-Rom cubic between window[1] and window[2], result in 1/2 LSB."""
    before, s0, s1, after = window
    c0 = 2 * s0
    c1 = s1 - before
    c2 = 2 * before - 5 * s0 + 4 * s1 - after
    c3 = -before + 3 * s0 - 3 * s1 + after

    # one fractional bit between the multiply-adds, rounding folded into the constants
    h1 = (c3 * mu + (c2 << 8) + (1 << 6)) >> 7
    h2 = (h1 * mu + (c1 << 9) + (1 << 7)) >> 8
    h3 = (h2 * mu + (c0 << 9) + (1 << 8)) >> 9
    assert abs(h1) < 4096 and abs(h2) < 4096 and -512 <= h3 < 512
    return h3


class CubicInterpolator:
    first = -1                  # window reach around the base sample
    last = 2

    def __call__(self, window, mu):
        return interpolate(window, mu)


class Ffe:
    def __init__(self, taps):
        self.taps = taps
        self.coef = self.initial()
        self.history = [0] * (taps + LMS_DELAY)
        self.errors = [0] * LMS_DELAY           # newest first
        self.count = 0

    def initial(self):
        return [CURSOR_INIT if k < 2 else 0 for k in range(self.taps)]

    def width(self, k):
        return (TAP_BITS if k < 2 else POST_TAP_BITS) + COEF_EXTRA

    def multiplier_taps(self):
        return [c >> COEF_EXTRA for c in self.coef]

    def equalize(self, sample):
        self.history = [sample] + self.history[:-1]
        total = 0
        for k, tap in enumerate(self.multiplier_taps()):
            total += (tap * self.history[k]) >> PRODUCT_DROP
        return (total + (1 << (SUM_DROP - 1))) >> SUM_DROP

    def adapt(self, error, enable, restart):
        """Tap update after each symbol, with the error LMS_DELAY symbols old."""
        oldest = self.errors[-1]
        self.errors = [error] + self.errors[:-1]
        restart_now = restart and self.count == RESTART_SLOT
        self.count = (self.count + 1) % HUNT_WINDOW
        if restart_now:
            self.coef = self.initial()
            return

        # Skip the update for an error within one LSB, the rounding of a clean decision. Every tap steps
        # by a whole sample, and over the update delay the taps together swing the output past the margin.
        if not enable or abs(oldest) <= QUIET_ERROR:
            return
        for k in range(self.taps):
            sample = self.history[LMS_DELAY + k]
            step = sample if oldest < 0 else -sample
            self.coef[k] = saturate(self.coef[k] + step, self.width(k))


def symbol_time(base, mu):
    """Sample index and phase in 1/64 sample of a symbol, the phase rounded to the nearest step."""
    rounded = (mu + (1 << (MU_BITS - 7))) >> (MU_BITS - 6)
    return base + (rounded >> 6), rounded & 63


def slice_symbol(equalized):
    level = saturate(equalized, EQ_BITS)
    index = (level + 8) >> 4
    index = max(-7, min(7, index))
    error = level - 16 * index
    a = (index + 7) & 7
    bits = a ^ (a >> 1)
    return level, index, error, bits


class Ted:
    def __init__(self):
        self.level = 0
        self.index = 0

    def step(self, level, index):
        detector = level * self.index - self.level * index
        self.level = level
        self.index = index
        return detector


class LoopFilter:
    def __init__(self):
        self.integral = 0
        self.count = 0
        self.bad = 0
        self.locked = False
        self.misses = 0
        self.trial = 0
        self.restart = False
        self.hunted = False

    def step(self, detector, bad):
        output = (detector << KP_SHIFT) + (self.integral << FREQ_SHIFT)
        if self.locked:
            self.integral = saturate(self.integral + (detector << KI_SHIFT), FREQ_BITS)

        # eye check once a window, hunt while the eye stays closed
        self.hunted = False
        bad_total = self.bad + bad
        self.bad = bad_total
        self.count = (self.count + 1) % HUNT_WINDOW
        if self.count == 0:
            self.bad = 0
            self.restart = False
            if bad_total <= HUNT_LIMIT:
                self.locked = True
                self.misses = 0
                self.trial = 0
            elif self.locked and self.misses < HUNT_MISSES:
                self.misses += 1
            else:
                self.locked = False
                self.trial = (self.trial + 1) % HUNT_TRIAL
                if self.trial == 0:
                    output += HUNT_STEP
                    self.integral = 0
                    self.hunted = True
                    self.restart = True
        return saturate(output, CORRECTION_BITS)


class Receiver:
    """Symbol-by-symbol receiver fed from a sample list."""

    def __init__(self, taps=6, adapt=True, interpolator=None):
        self.interpolator = interpolator or CubicInterpolator()
        self.ffe = Ffe(taps)
        self.ted = Ted()
        self.loop = LoopFilter()
        self.adapt_enable = adapt
        self.corrections = [0] * (LOOP_DELAY - 1)
        self.phase = PHASE_INIT               # of the next symbol
        self.base = -self.interpolator.first

    def run(self, samples, symbols=None):
        trace = []
        n = 0
        first = self.interpolator.first
        last = self.interpolator.last
        while self.base + last < len(samples):
            if symbols is not None and n >= symbols:
                break
            mu = self.phase >> (PHASE_FRACTION - MU_BITS)
            window = [int(v) for v in samples[self.base + first:self.base + last + 1]]
            interpolated = self.interpolator(window, mu)
            equalized = self.ffe.equalize(interpolated)
            level, index, error, bits = slice_symbol(equalized)
            self.ffe.adapt(error, self.adapt_enable, self.loop.restart)
            detector = self.ted.step(level, index)
            correction = self.loop.step(detector, abs(error) >= HUNT_ERROR)

            trace.append(dict(n=n, base=self.base, mu=mu, r=interpolated, y=level,
                              q=index, e=error, bits=bits, z=detector,
                              v=correction, freq=self.loop.integral,
                              hunt=self.loop.hunted, locked=self.loop.locked,
                              coef=list(self.ffe.coef)))

            # the correction of symbol n steers symbol n + LOOP_DELAY
            step = (1 << PHASE_FRACTION) + self.corrections[-1]
            self.corrections = [correction] + self.corrections[:-1]
            total = self.phase + step
            self.base += total >> PHASE_FRACTION
            self.phase = total & ((1 << PHASE_FRACTION) - 1)
            n += 1
        return trace
