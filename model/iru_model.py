"""Bit-exact chirp-level model of the interference repair unit."""

import numpy as np

import twiddle

MAX_GAPS = 8
MAX_ITERATIONS = 5
HIT_RUN_RELOAD = 64
DEFAULT_K_MAX = 24

# Chirps whose gap samples carry out_repaired, by release. Up to 1.3 only a
# repaired chirp flags them. From 1.4 on every chirp that is not flagged does,
# bypassed ones included, so a blanked zero can be told from an input zero.
FLAG_RULES = {"1.0": "repaired", "1.1": "repaired", "1.2": "repaired", "1.3": "repaired", "1.4": "gap"}
DEFAULT_RELEASE = "1.3"

CHIRP_LENGTHS = twiddle.CHIRP_LENGTHS


def configure(points=512):
    """Rebind the tables that depend on the chirp length.

    Other modules must read POINTS, STAGES, CHIRP_LENGTH, BITREV and the
    twiddles through this module, not import them by value, or they keep the
    length that was in force at their import.
    """
    global POINTS, STAGES, CHIRP_LENGTH, BITREV, TWIDDLE_COS, TWIDDLE_SIN
    if points not in CHIRP_LENGTHS:
        raise ValueError(f"no chirp length {points}")
    POINTS = points
    STAGES = points.bit_length() - 1
    CHIRP_LENGTH = points
    BITREV = np.array([int(f"{p:0{STAGES}b}"[::-1], 2) for p in range(points)], dtype=np.int64)
    cosines, sines = twiddle.table(points)
    TWIDDLE_COS = np.array(cosines, dtype=np.int64)
    TWIDDLE_SIN = np.array(sines, dtype=np.int64)


configure()

# Register ring fields, most significant first
RING_FIELDS = (
    ("threshold_multiple", 60, 53),
    ("threshold_floor", 52, 37),
    ("guard", 36, 33),
    ("iterations", 32, 30),
    ("k0", 29, 24),
    ("k1", 23, 18),
    ("k2", 17, 12),
    ("k3", 11, 6),
    ("k4", 5, 0),
)
RING_DEFAULTS = {
    "threshold_multiple": 0x40,
    "threshold_floor": 2048,
    "guard": 4,
    "iterations": 4,
    "k0": 16,
    "k1": 16,
    "k2": 16,
    "k3": 16,
    "k4": 16,
}


def ring_pack(**fields):
    values = dict(RING_DEFAULTS, **fields)
    word = 0
    for name, msb, lsb in RING_FIELDS:
        value = values[name]
        if not 0 <= value < 1 << (msb - lsb + 1):
            raise ValueError(f"{name} = {value} does not fit")
        word |= value << lsb
    return word


def ring_unpack(word):
    return {name: (word >> lsb) & ((1 << (msb - lsb + 1)) - 1) for name, msb, lsb in RING_FIELDS}


RING_RESET = ring_pack()


# Samples

def split_sample(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    return signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)


def join_sample(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def magnitude(real, imag):
    return abs(real) + abs(imag)


# Rounding and saturation

def rne_sat(value, shift, peaks=None):
    """Divide by 2**shift, round half to even, clamp to Q1.15.

    When peaks is a list, the largest magnitude before the clamp is appended.
    """
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    quotient = quotient + ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))
    if peaks is not None:
        peaks.append(int(np.max(np.abs(quotient))))
    return np.clip(quotient, -32768, 32767)


# Transforms

def forward(real, imag, peaks=None):
    """FFT(x) / POINTS, natural order in, bit-reversed order out."""
    real = np.array(real, dtype=np.int64).reshape(POINTS)
    imag = np.array(imag, dtype=np.int64).reshape(POINTS)
    for stage in range(STAGES):
        span = (POINTS >> 1) >> stage
        k = np.arange(span) << stage
        cos = TWIDDLE_COS[k]
        sin = TWIDDLE_SIN[k]
        blocks_re = real.reshape(-1, 2, span)
        blocks_im = imag.reshape(-1, 2, span)
        a_re, b_re = blocks_re[:, 0, :], blocks_re[:, 1, :]
        a_im, b_im = blocks_im[:, 0, :], blocks_im[:, 1, :]
        v_re = a_re - b_re
        v_im = a_im - b_im
        x_re = rne_sat(a_re + b_re, 1, peaks)
        x_im = rne_sat(a_im + b_im, 1, peaks)
        y_re = rne_sat(v_re * cos + v_im * sin, 16, peaks)
        y_im = rne_sat(v_im * cos - v_re * sin, 16, peaks)
        real = np.stack([x_re, y_re], axis=1).reshape(POINTS)
        imag = np.stack([x_im, y_im], axis=1).reshape(POINTS)
    return real, imag


def inverse(real, imag, peaks=None):
    """IFFT without scaling, bit-reversed order in, natural order out."""
    real = np.array(real, dtype=np.int64).reshape(POINTS)
    imag = np.array(imag, dtype=np.int64).reshape(POINTS)
    for stage in range(STAGES):
        span = 1 << stage
        k = np.arange(span) << (STAGES - 1 - stage)
        cos = TWIDDLE_COS[k]
        sin = TWIDDLE_SIN[k]
        blocks_re = real.reshape(-1, 2, span)
        blocks_im = imag.reshape(-1, 2, span)
        a_re, b_re = blocks_re[:, 0, :] << 15, blocks_re[:, 1, :]
        a_im, b_im = blocks_im[:, 0, :] << 15, blocks_im[:, 1, :]
        t_re = b_re * cos - b_im * sin
        t_im = b_im * cos + b_re * sin
        x_re = rne_sat(a_re + t_re, 15, peaks)
        x_im = rne_sat(a_im + t_im, 15, peaks)
        y_re = rne_sat(a_re - t_re, 15, peaks)
        y_im = rne_sat(a_im - t_im, 15, peaks)
        real = np.stack([x_re, y_re], axis=1).reshape(POINTS)
        imag = np.stack([x_im, y_im], axis=1).reshape(POINTS)
    return real, imag


def strongest_positions(real, imag, count):
    """Storage positions of the count strongest bins, strongest first.

    Equal magnitudes go to the lower natural bin index.
    """
    strength = np.abs(real) + np.abs(imag)
    order = np.lexsort((BITREV, -strength))
    return order[:count]


def keep_strongest(real, imag, count):
    kept = strongest_positions(real, imag, count)
    kept_re = np.zeros(POINTS, dtype=np.int64)
    kept_im = np.zeros(POINTS, dtype=np.int64)
    kept_re[kept] = real[kept]
    kept_im[kept] = imag[kept]
    return kept_re, kept_im


def repair(stored_re, stored_im, gap, counts):
    """Run one iteration per entry of counts and return the last inverse result."""
    merged_re, merged_im = stored_re, stored_im
    result_re = result_im = None
    for count in counts:
        if result_re is not None:
            merged_re = np.where(gap, result_re, stored_re)
            merged_im = np.where(gap, result_im, stored_im)
        bins_re, bins_im = forward(merged_re, merged_im)
        bins_re, bins_im = keep_strongest(bins_re, bins_im, count)
        result_re, result_im = inverse(bins_re, bins_im)
    return result_re, result_im


# Work banks

def bank_address(index):
    """Bank within a pair (the parity of the index bits) and word address of a sample index."""
    index = np.asarray(index, dtype=np.int64)
    parity = np.zeros_like(index)
    for bit in range(STAGES):
        parity ^= (index >> bit) & 1
    return parity, index >> 1


# Gaps

def blank_mask(hits, guard, length):
    """Samples within guard of a hit, clipped to the chirp."""
    mask = np.zeros(POINTS, dtype=bool)
    for n in np.flatnonzero(hits):
        mask[max(0, n - guard):min(length, n + guard + 1)] = True
    return mask


def gap_runs(mask):
    """First and last sample of every maximal run of True."""
    edges = np.diff(np.concatenate(([0], mask.astype(np.int8), [0])))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1) - 1
    return list(zip(starts.tolist(), ends.tolist()))


# Burst detector

class Detector:
    def __init__(self):
        self.started = False
        self.average = 0
        self.run = 0

    def threshold(self, multiple, floor):
        return max(floor, (multiple * self.average) >> 8)

    def classify(self, level, multiple, floor):
        if not self.started:
            self.started = True
            self.average = level << 4
            self.run = 0
            return False

        if level > self.threshold(multiple, floor):
            self.run += 1
            if self.run == HIT_RUN_RELOAD:
                self.average = level << 4
                self.run = 0
            return True

        self.average = self.average - (self.average >> 4) + level
        self.run = 0
        return False


# Chirps

class Chirp:
    def __init__(self, number, ring_value, k_max, flag_rule=FLAG_RULES[DEFAULT_RELEASE]):
        if flag_rule not in ("repaired", "gap"):
            raise ValueError(f"no flag rule {flag_rule}")
        self.number = number
        self.flag_rule = flag_rule
        self.ring_value = ring_value
        fields = ring_unpack(ring_value)
        self.threshold_multiple = fields["threshold_multiple"]
        self.threshold_floor = fields["threshold_floor"]
        self.guard = fields["guard"]
        self.iterations = min(fields["iterations"], MAX_ITERATIONS)
        self.counts = [min(fields[f"k{t}"], k_max) for t in range(self.iterations)]
        self.samples = []
        self.hits = []
        self.length = 0
        self.framing_error = False
        self.gaps = []
        self.flagged = False
        self.stored = None
        self.output = []

    def close(self, with_last):
        self.length = len(self.samples)
        self.framing_error = self.length != CHIRP_LENGTH or not with_last

        real = np.zeros(POINTS, dtype=np.int64)
        imag = np.zeros(POINTS, dtype=np.int64)
        for n, word in enumerate(self.samples):
            real[n], imag[n] = split_sample(word)
        hits = np.zeros(POINTS, dtype=bool)
        hits[:self.length] = self.hits
        blanked = blank_mask(hits, self.guard, self.length)
        real[blanked] = 0
        imag[blanked] = 0

        self.gaps = gap_runs(blanked)
        self.flagged = self.framing_error or len(self.gaps) > MAX_GAPS
        self.stored = (real, imag)

        gap = np.zeros(POINTS, dtype=bool)
        for first, final in self.gaps[:MAX_GAPS]:
            gap[first:final + 1] = True
        replace = gap if not self.flagged and self.iterations > 0 else np.zeros(POINTS, dtype=bool)
        if self.flag_rule == "gap":
            marked = gap if not self.flagged else np.zeros(POINTS, dtype=bool)
        else:
            marked = replace
        out_re, out_im = real.copy(), imag.copy()
        if replace.any():
            result_re, result_im = repair(real, imag, gap, self.counts)
            out_re[replace] = result_re[replace]
            out_im[replace] = result_im[replace]

        self.output = [
            (join_sample(out_re[n], out_im[n]), int(n == POINTS - 1), int(marked[n]), int(self.flagged))
            for n in range(POINTS)
        ]
        return self

    @property
    def repaired_samples(self):
        return sum(sample[2] for sample in self.output)


class IruModel:
    """The block as seen at its ports, one accepted sample at a time."""

    def __init__(self, k_max=DEFAULT_K_MAX, release=DEFAULT_RELEASE):
        if release not in FLAG_RULES:
            raise ValueError(f"no release {release}")
        self.k_max = k_max
        self.release = release
        self.flag_rule = FLAG_RULES[release]
        self.holding = RING_RESET
        self.staging = RING_RESET
        self.detector = Detector()
        self.chirp = None
        self.discarding = False
        self.next_number = 0

    def ring_update(self, value):
        """The value is in the holding register and has reached the core."""
        self.holding = value
        self.staging = value

    def ring_reset(self):
        self.holding = RING_RESET

    def core_reset(self):
        """Drop the chirp in flight and return its number, or None."""
        dropped = self.chirp.number if self.chirp is not None else None
        self.chirp = None
        self.discarding = False
        self.detector = Detector()
        self.staging = self.holding
        return dropped

    def offer(self, word, last):
        """Accept one sample.

        Returns (started, closed): the number of a chirp that this sample
        starts, and a closed Chirp, each None when it does not apply.
        """
        if self.discarding:
            if last:
                self.discarding = False
            return None, None

        started = None
        if self.chirp is None:
            self.chirp = Chirp(self.next_number, self.staging, self.k_max, self.flag_rule)
            started = self.next_number
            self.next_number += 1

        chirp = self.chirp
        real, imag = split_sample(word)
        hit = self.detector.classify(magnitude(real, imag), chirp.threshold_multiple, chirp.threshold_floor)
        chirp.samples.append(word)
        chirp.hits.append(hit)

        if last or len(chirp.samples) == CHIRP_LENGTH:
            self.discarding = not last
            self.chirp = None
            return started, chirp.close(last)
        return started, None
