from collections import deque

# FORMAT
SYNC_WORD = 0xE53C960FA17B
CW_SYMBOLS = 126
CW_BITS = 378
DATA_BITS = 360
PARITY_BITS = 18
CW_BYTES = 45
PAYLOAD_FIRST = 2               # first payload byte of a data codeword
PAYLOAD_BYTES = 43
SUPERFRAME_CWS = 50
SUPERFRAME_SYMBOLS = SUPERFRAME_CWS * CW_SYMBOLS
SYNC_SCRAMBLE_FIRST = 7         # byte 7 starts at bit 56
START_LEVEL = 192               # tx_buffer releases a frame at this many bytes or at its end
SCRAMBLER_SEED = 0x7FFF

# RECEIVE TIMING
SYNC_MISSES = 3
SYNC_SYMBOLS = 16               # the sync word fills symbols 0 to 15
DECODER_DELAY = 151             # symbol n leaves the delay line when symbol n + 151 arrives


# GF(2^9), p(x) = x^9 + x^4 + 1
GF_POLY = 0x211
GF_ORDER = 511
GF_EXP = [0] * (2 * GF_ORDER)
GF_LOG = [0] * (GF_ORDER + 1)


def _build_field():
    value = 1
    for power in range(GF_ORDER):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x200:
            value ^= GF_POLY
    for power in range(GF_ORDER, 2 * GF_ORDER):
        GF_EXP[power] = GF_EXP[power - GF_ORDER]


_build_field()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_pow(power):
    return GF_EXP[power % GF_ORDER]


# BCH CODE
def _binary_poly_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def minimal_poly(power):
    """Minimal polynomial of alpha^power as an integer, bit k = coefficient of x^k."""
    conjugates = []
    exponent = power % GF_ORDER
    while exponent not in conjugates:
        conjugates.append(exponent)
        exponent = (exponent * 2) % GF_ORDER
    coefficients = [1]
    for exponent in conjugates:
        root = gf_pow(exponent)
        product = [0] * (len(coefficients) + 1)
        for k, c in enumerate(coefficients):
            product[k] ^= gf_mul(c, root)
            product[k + 1] ^= c
        coefficients = product
    assert all(c in (0, 1) for c in coefficients)
    return sum(c << k for k, c in enumerate(coefficients))


M1 = minimal_poly(1)
M3 = minimal_poly(3)
GENERATOR = _binary_poly_mul(M1, M3)
assert GENERATOR == 0x495C9


def bch_parity(data_bits):
    """Parity bits 360 to 377 for data bits 0 to 359 (bit i is the coefficient of x^(377-i))."""
    remainder = 0
    for bit in data_bits:
        feedback = bit ^ ((remainder >> 17) & 1)
        remainder = (remainder << 1) & 0x3FFFF
        if feedback:
            remainder ^= GENERATOR & 0x3FFFF
    return [(remainder >> (17 - j)) & 1 for j in range(PARITY_BITS)]


def bch_encode(data_bits):
    assert len(data_bits) == DATA_BITS
    return list(data_bits) + bch_parity(data_bits)


def syndromes(bits):
    s1 = 0
    s3 = 0
    for i, bit in enumerate(bits):
        if bit:
            s1 ^= gf_pow(CW_BITS - 1 - i)
            s3 ^= gf_pow(3 * (CW_BITS - 1 - i))
    return s1, s3


class DecodeResult:
    def __init__(self, bits, uncorrectable, roots, degree):
        self.bits = bits
        self.uncorrectable = uncorrectable
        self.roots = roots            # bit indices flipped, or found but not applied
        self.degree = degree

    @property
    def corrected(self):
        return not self.uncorrectable and self.degree > 0


def bch_decode(received):
    """Decode one codeword the way rx_bch_dec does: S1, S3, Lambda, Chien count."""
    assert len(received) == CW_BITS
    s1, s3 = syndromes(received)
    lambda0 = s1
    lambda1 = gf_mul(s1, s1)
    lambda2 = s3 ^ gf_mul(lambda1, s1)
    if s1 == 0:
        degree = 0 if s3 == 0 else 2
    else:
        degree = 2 if lambda2 else 1

    # Chien search, bit i at x = alpha^(i - 377)
    roots = []
    for i in range(CW_BITS):
        x = gf_pow(i - (CW_BITS - 1))
        value = lambda0 ^ gf_mul(lambda1, x) ^ gf_mul(lambda2, gf_mul(x, x))
        if value == 0 and (lambda0 or lambda1 or lambda2):
            roots.append(i)

    uncorrectable = (s1 == 0 and s3 != 0) or len(roots) != degree
    bits = list(received)
    if not uncorrectable:
        for i in roots:
            bits[i] ^= 1
    return DecodeResult(bits, uncorrectable, roots, degree)


# SCRAMBLER
class Scrambler:
    def __init__(self):
        self.state = SCRAMBLER_SEED

    def load(self):
        self.state = SCRAMBLER_SEED

    def bit(self):
        out = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | out) & 0x7FFF
        return out

    def byte(self):
        return sum(self.bit() << k for k in range(8))


# BITS, BYTES AND SYMBOLS
def bytes_to_bits(values):
    return [(value >> k) & 1 for value in values for k in range(8)]


def bits_to_symbols(bits):
    return [bits[3 * k] | (bits[3 * k + 1] << 1) | (bits[3 * k + 2] << 2) for k in range(len(bits) // 3)]


def symbols_to_bits(symbols):
    return [(u >> lane) & 1 for u in symbols for lane in range(3)]


def first_bit_symbol(byte_index):
    """Symbol that carries bit 0 of a byte: the frame delimiter when the byte opens a frame."""
    return (8 * byte_index) // 3


def sync_field(locked, up, scrambler):
    values = [(SYNC_WORD >> (8 * j)) & 0xFF for j in range(6)]
    values.append((up << 1) | locked)
    scrambler.load()
    values += [scrambler.byte() for _ in range(SYNC_SCRAMBLE_FIRST, CW_BYTES)]
    return values


def header_byte(present, flag, offset):
    return (present << 7) | (flag << 6) | offset


# FRAMER
class Frame:
    def __init__(self, data, bad=False):
        self.data = list(data)
        self.bad = bad


class Codeword:
    def __init__(self, field, sync, sof_symbol=None):
        self.field = field                  # 45 data bytes, scrambled
        self.sync = sync
        self.sof_symbol = sof_symbol        # delimiter position, if a frame starts here
        self.bits = bch_encode(bytes_to_bits(field))
        self.symbols = bits_to_symbols(self.bits)


class Framer:
    """tx_framer fed by tx_buffer, with one decision at the start of each data codeword.

    The frames reach the buffer as one stream of bytes. arrivals[i] bytes of it are stored
    while codeword i of the superframes is sent, and the headers of codeword i see only the
    bytes stored before it. Without arrivals every frame is stored from the start.
    """

    def __init__(self, frames, arrivals=None):
        self.frames = list(frames)
        self.bounds = []                    # first byte and end of each frame in the stream
        total = 0
        for frame in self.frames:
            self.bounds.append((total, total + len(frame.data)))
            total += len(frame.data)
        self.stream = [value for frame in self.frames for value in frame.data]
        self.arrivals = arrivals
        self.stored = total if arrivals is None else 0
        self.head = 0                       # frame at the head of the buffer
        self.taken = 0                      # bytes taken from the buffer
        self.open = False                   # the head frame is on the line and goes on
        self.draining = False               # the head frame ended with an underrun
        self.count = 0                      # codewords of the superframes sent
        self.underruns = []                 # (codeword, bytes of the frame sent in it)
        self.scrambler = Scrambler()

    # BUFFER
    def _level(self):
        """Bytes of the head frame stored and not taken, and whether its end is stored."""
        end = self.bounds[self.head][1]
        return max(0, min(self.stored, end) - self.taken), self.stored >= end

    def _available(self):
        if self.head >= len(self.frames):
            return False
        first, end = self.bounds[self.head]
        return self.stored >= end or self.stored - first >= START_LEVEL

    def _follows(self):
        """A second frame is stored whole and is long enough to start behind an end."""
        second = self.head + 1
        return (second < len(self.frames) and self.stored >= self.bounds[second][1]
                and len(self.frames[second].data) >= PAYLOAD_BYTES)

    def _arrive(self):
        if self.arrivals is not None and self.count < len(self.arrivals):
            self.stored += self.arrivals[self.count]
        self.count += 1
        if self.draining:
            end = self.bounds[self.head][1]
            self.taken = min(self.stored, end)
            if self.taken == end:
                self.head += 1
                self.draining = False

    # CODEWORDS
    def sync_codeword(self, locked, up):
        return Codeword(sync_field(locked, up, self.scrambler), True)

    def data_codeword(self, frames_allowed=True):
        end = (0, 0, 0)
        start = None
        count = 0                           # frame bytes in this payload
        underrun = False
        if self.open:
            level, complete = self._level()
            bad = int(self.frames[self.head].bad)
            if complete and level <= PAYLOAD_BYTES:
                end = (1, bad, PAYLOAD_FIRST + level - 1)
                count = level
                if level < PAYLOAD_BYTES and frames_allowed and self._follows():
                    start = PAYLOAD_FIRST + level
                    count = PAYLOAD_BYTES
            elif not complete and level < PAYLOAD_BYTES:
                # the abort falls on the last byte sent, or on fill at offset 2
                end = (1, 1, PAYLOAD_FIRST + max(level, 1) - 1)
                count = level
                underrun = True
            else:
                count = PAYLOAD_BYTES
        elif frames_allowed and not self.draining and self._available():
            start = PAYLOAD_FIRST
            level, complete = self._level()
            count = PAYLOAD_BYTES
            if complete and level <= PAYLOAD_BYTES:
                end = (1, int(self.frames[self.head].bad), PAYLOAD_FIRST + level - 1)
                count = level

        payload = []
        sof_symbol = None
        for offset in range(PAYLOAD_FIRST, CW_BYTES):
            if offset == start:
                self.open = True
                sof_symbol = first_bit_symbol(offset)
            if offset < PAYLOAD_FIRST + count:
                payload.append(self.stream[self.taken])
                self.taken += 1
                if self.taken == self.bounds[self.head][1]:
                    self.head += 1
                    self.open = False
            else:
                payload.append(0)
        if underrun:
            self.open = False
            self.draining = True
            self.underruns.append((self.count, count))

        field = [header_byte(*end), header_byte(int(start is not None), 0, start or 0)]
        field += [value ^ self.scrambler.byte() for value in payload]
        return Codeword(field, False, sof_symbol)

    def superframes(self, count, controls=((1, 1),), frames_from=1):
        """Codewords of `count` superframes; frames may start from codeword `frames_from` on.

        Superframe k sends the control bits controls[k], or the last entry.
        """
        codewords = []
        for index in range(count * SUPERFRAME_CWS):
            if index % SUPERFRAME_CWS == 0:
                number = min(index // SUPERFRAME_CWS, len(controls) - 1)
                codewords.append(self.sync_codeword(*controls[number]))
            else:
                codewords.append(self.data_codeword(index >= frames_from))
            self._arrive()
        return codewords


# RECEIVE: DEFRAMER
def _sync_distance(window):
    return bin(window ^ SYNC_WORD).count("1")


class Deframer:
    """rx_deframer, one call per input symbol.

    The match of the window that ends at symbol t acts when symbol t + 1 arrives, which
    is position 16 of the sync codeword. A symbol is passed only if lock holds both
    before and after it, so a lost and regained lock always leaves a gap in the positions.
    """

    def __init__(self):
        self.history = 0               # bits of the last 15 symbols
        self.window_match = False      # the window ending at the previous symbol
        self.lock = False
        self.misses = 0
        self.codeword = 0
        self.position = 0              # position of the next symbol while locked
        self.out_codeword = 0

    def step(self, symbol):
        lock_before = self.lock
        position = self.position
        codeword = self.codeword
        if not self.lock:
            if self.window_match:
                self.lock = True
                self.misses = 0
                codeword = 0
                position = SYNC_SYMBOLS
        elif position == SYNC_SYMBOLS and (codeword == 0 or self.window_match):
            # A sync word on a codeword boundary restarts the superframe count
            if self.window_match:
                codeword = 0
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == SYNC_MISSES:
                    self.lock = False
        passed = lock_before and self.lock
        self.out_codeword = codeword

        self.position = position + 1
        self.codeword = codeword
        if self.position == CW_SYMBOLS:
            self.position = 0
            self.codeword = (codeword + 1) % SUPERFRAME_CWS

        window = (symbol << 45) | self.history
        self.window_match = _sync_distance(window) <= 2
        self.history = window >> 3
        return passed, position, codeword == 0, self.lock


# RECEIVE: DECODER
class _Result:
    def __init__(self, complete, sync, decoded=None):
        self.complete = complete
        self.sync = sync
        self.decoded = decoded


class Decoder:
    """rx_bch_dec, one call per passed symbol; the events carry the arrival that released them.

    A codeword is decoded when its last symbol arrives. It is applied while it leaves
    the delay line, DECODER_DELAY arrivals later. A break in the positions drops every
    codeword in flight.
    """

    def __init__(self):
        self.line = deque([0] * DECODER_DELAY)
        self.expected = None
        self.collected = []
        self.complete = False
        self.pending = None
        self.active = _Result(False, False)
        self.active_valid = False
        self.out_bits = []
        self.scrambler = Scrambler()
        self.in_frame = False
        self.drop = True
        self.end = (0, 0, 0)
        self.start = (0, 0)
        self.remote = (0, 0)
        self.events = []

    def step(self, symbol, position, sync, arrival):
        gap = position != self.expected
        self.expected = (position + 1) % CW_SYMBOLS

        # INPUT
        if position == 0:
            self.collected = []
            self.complete = True
        elif gap:
            self.complete = False
        self.collected.append(symbol)

        leaving = self.line.popleft()
        self.line.append(symbol)
        out_position = (position - DECODER_DELAY) % CW_SYMBOLS

        if gap:
            self.pending = None
            self.active = _Result(False, False)
        elif out_position == 0:
            self.active = self.pending or _Result(False, False)
            self.pending = None
            if self.active.complete:
                kind = "uncorrectable" if self.active.decoded.uncorrectable else (
                    "corrected" if self.active.decoded.corrected else "clean")
                self.events.append(("cw", kind, arrival))

        if position == CW_SYMBOLS - 1:
            if self.complete:
                decoded = bch_decode(symbols_to_bits(self.collected))
                self.pending = _Result(True, sync, decoded)
            else:
                self.pending = _Result(False, sync)

        self._leave(leaving, out_position, arrival)

    # OUTPUT
    def _leave(self, symbol, position, arrival):
        active = self.active
        good = active.complete and not active.decoded.uncorrectable
        bits = [(symbol >> lane) & 1 for lane in range(3)]
        if good:
            for i in active.decoded.roots:
                if i // 3 == position:
                    bits[i % 3] ^= 1
        if position == 0:
            self.out_bits = []
        if position >= DATA_BITS // 3:
            return
        self.out_bits += bits
        if len(self.out_bits) % 8 < 3 and len(self.out_bits) >= 8:
            index = len(self.out_bits) // 8 - 1
            value = sum(self.out_bits[8 * index + k] << k for k in range(8))
            self._byte(index, value, active, good, arrival)

    def _emit(self, value, first, last, abort, arrival):
        self.events.append(("rxb", value, first, last, abort, arrival))

    def _byte(self, index, value, active, good, arrival):
        sync = active.sync
        if sync and index >= SYNC_SCRAMBLE_FIRST:
            if index == SYNC_SCRAMBLE_FIRST:
                self.scrambler.load()
            value ^= self.scrambler.byte()
        elif not sync and index >= PAYLOAD_FIRST:
            value ^= self.scrambler.byte()

        if sync and active.complete:
            if index == 6 and good:
                remote = (value & 1, (value >> 1) & 1)
                if remote != self.remote:
                    self.remote = remote
                    self.events.append(("remote", remote[0], remote[1], arrival))
            return

        if index == 0:
            self.end = ((value >> 7) & 1, (value >> 6) & 1, value & 0x3F)
        elif index == 1:
            self.start = ((value >> 7) & 1, value & 0x3F)
            if not good:
                self.drop = True
                if self.in_frame:
                    self._emit(0, 0, 1, 1, arrival)
                    self.in_frame = False
                return
            self.drop = False
            header = (value << 8) | header_byte(*self.end)
            self.events.append(("hdr", header, arrival))
            end_first = self.end[0] and self.end[2] < self.start[1]
            if self.in_frame and self.start[0] and not end_first:
                self._emit(0, 0, 1, 1, arrival)
                self.in_frame = False
        elif not self.drop:
            if self.in_frame:
                last = self.end[0] and index == self.end[2]
                self._emit(value, 0, last, last and self.end[1], arrival)
                if last:
                    self.in_frame = False
            elif self.start[0] and index == self.start[1]:
                self._emit(value, 1, 0, 0, arrival)
                self.in_frame = True


def frames_from_events(events):
    """Frames from rxb events as (bytes, aborted); an aborted frame loses its last word."""
    frames = []
    current = None
    for event in events:
        if event[0] != "rxb":
            continue
        _, value, first, last, abort, _ = event
        if first:
            current = []
        if current is None:
            continue
        current.append(value)
        if last:
            # an aborted frame's last word may carry no byte
            frames.append((current[:-1] if abort else current, bool(abort)))
            current = None
    return frames

