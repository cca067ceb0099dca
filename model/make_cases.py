#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import copy
import re
import sys
import time
from pathlib import Path

import numpy as np

import iru_model
from iru_model import (
    CHIRP_LENGTHS,
    DEFAULT_K_MAX,
    DEFAULT_RELEASE,
    FLAG_RULES,
    MAX_GAPS,
    RING_FIELDS,
    RING_RESET,
    IruModel,
    blank_mask,
    forward,
    join_sample,
    magnitude,
    ring_pack,
    ring_unpack,
    split_sample,
    strongest_positions,
)

ROOT = Path(__file__).resolve().parent.parent

# Top level whose K_MAX the cases follow, and the value taken while it is missing
K_MAX_SOURCES = {512: (ROOT / "rtl" / "iru.sv", DEFAULT_K_MAX), 1024: (ROOT / "rtl_3_0" / "iru.sv", 17)}


def read_k_max(path, default=DEFAULT_K_MAX):
    if not path.exists():
        print(f"warning: {path.relative_to(ROOT)} not found, using K_MAX = {default}")
        return default
    match = re.search(r"parameter\s+int\s+K_MAX\s*=\s*(\d+)", path.read_text())
    if match is None:
        sys.exit(f"error: no 'parameter int K_MAX' in {path.relative_to(ROOT)}")
    return int(match.group(1))


# Chirp length

def samples():
    return np.arange(iru_model.POINTS)


def at(position):
    """A sample position chosen for 512-sample chirps, scaled to the chirp length in force."""
    return position * iru_model.POINTS // 512


def long_chirps():
    return iru_model.POINTS > 512


# Signals

def beat_signal(rng, tones, noise=20.0):
    """Sum of tones (bin, amplitude, phase) plus Gaussian noise, as float arrays."""
    points = iru_model.POINTS
    signal = np.zeros(points, dtype=complex)
    for bin_index, amplitude, phase in tones:
        signal += amplitude * np.exp(1j * (2 * np.pi * bin_index * samples() / points + phase))
    signal += noise * (rng.standard_normal(points) + 1j * rng.standard_normal(points))
    return signal


def random_tones(rng, count=3, total=2500.0):
    amplitudes = rng.uniform(0.3, 1.0, count)
    amplitudes *= total / amplitudes.sum()
    bins = rng.uniform(4, 200, count)
    phases = rng.uniform(0, 2 * np.pi, count)
    return list(zip(bins, amplitudes, phases))


def add_burst(signal, start, length, amplitude=22000.0, sweep=0.35, phase=0.0):
    """An interferer sweeping through the band: a short stretch of quadratic phase."""
    offset = np.arange(length)
    stop = min(start + length, iru_model.POINTS)
    burst = amplitude * np.exp(1j * (phase + np.pi * sweep * offset * offset / 8))
    signal[start:stop] += burst[:stop - start]
    return signal


def to_words(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return [join_sample(r, i) for r, i in zip(real, imag)]


def corner_chirp(marks=()):
    """Full-scale chirp of constant magnitude, every sample on a corner of the Q1.15 square.

    The quadrant follows a quadratic phase. Samples listed in marks are set
    to -32768 - 32768j, the only value of larger magnitude.
    """
    quadrant = (samples() * samples() // 256) % 4
    real = np.where((quadrant == 0) | (quadrant == 3), 32767, -32767)
    imag = np.where(quadrant < 2, 32767, -32767)
    real[list(marks)] = -32768
    imag[list(marks)] = -32768
    return [join_sample(r, i) for r, i in zip(real, imag)]


TAIL = 64


def settling_chirp(rng, weak_amplitude):
    """Tones with two strong bursts, a weak burst that only the lower threshold takes, and a full-scale tail.

    The sample before the tail is zero and the last 64 sit on the corners of
    the Q1.15 square, above either threshold of a race. The tail is a run of
    64 hits, so the detector reloads its average at the last sample and the
    next chirp starts from the same state whichever settings this one ran with.
    """
    signal = beat_signal(rng, random_tones(rng))
    starts = sorted(rng.choice(np.arange(at(30), at(330), at(25)), size=3, replace=False))
    for start in starts[:2]:
        length = int(rng.integers(3, 7))
        corners = rng.choice([-1, 1], size=(2, length)) * 32000
        signal[start:start + length] = corners[0] + 1j * corners[1]
    add_burst(signal, int(starts[2]), int(rng.integers(5, 9)), amplitude=weak_amplitude,
              phase=rng.uniform(0, 2 * np.pi))
    signal[-TAIL - 1] = 0
    corners = rng.choice([-1, 1], size=(2, TAIL)) * 32000
    signal[-TAIL:] = corners[0] + 1j * corners[1]
    return to_words(signal)


def shifted_value(value, bit):
    """The shift register after one more shift of bit into a register holding value."""
    return (value >> 1) | (bit << 60)


# Record stream of one run

class Run:
    def __init__(self, name, seed, release):
        self.name = name
        self.release = release
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.checks = []

    def settings(self, **fields):
        self.events.append(("S", ring_pack(**fields)))

    def reset_core(self):
        self.events.append(("X", "core"))

    def reset_ring(self):
        self.events.append(("X", "ring"))

    def race(self, reset, **fields):
        """A taken update with these settings, cut by a reset of the ring or the core."""
        self.events.append(("U", ring_pack(**fields), reset))

    def meet(self, request, value):
        """An update of this ring value that meets another request, placed by the testbench."""
        self.events.append(("U", value, request))

    def reset_nested(self):
        """A core reset and release inside a long ring reset."""
        self.events.append(("X", "nested"))

    def send(self, words, last_at=-1):
        """Offer the words up to the one with in_last, or all of them when last_at is None.

        The default puts in_last on the last sample of a whole chirp.
        """
        if last_at == -1:
            last_at = iru_model.POINTS - 1
        if last_at is not None:
            words = words[:last_at + 1]
        for n, word in enumerate(words):
            self.events.append(("I", word, n == last_at))

    def signal(self, tones=None, bursts=(), **options):
        signal = beat_signal(self.rng, tones if tones is not None else random_tones(self.rng), **options)
        for burst in bursts:
            add_burst(signal, *burst, phase=self.rng.uniform(0, 2 * np.pi))
        return to_words(signal)

    def check(self, description, test):
        self.checks.append((description, test))


def play(run, k_max):
    """Feed the run through the model and return its records and closed chirps.

    A race keeps a second model in which the core has not taken the update,
    or the ring has ignored it.
    It runs beside the first until the next chirp closes, and that chirp's
    output goes into an A block after its E block.
    """
    model = IruModel(k_max, run.release)
    records = []
    closed = []
    run.alternatives = []
    alternative = None
    diverged = False
    for event in run.events:
        kind = event[0]
        if kind == "S":
            model.ring_update(event[1])
            records.append(f"S {event[1]:016x}")
        elif kind == "X":
            if event[1] in ("ring", "nested"):
                model.ring_reset()
            if event[1] in ("core", "nested"):
                model.core_reset()
                diverged = False
            records.append(f"X {event[1]}")
        elif kind == "U":
            _, value, reset = event
            if alternative is not None or model.chirp is not None:
                raise ValueError(f"{run.name}: a race needs the previous race chirp closed and no chirp open")
            alternative = copy.deepcopy(model)
            model.ring_update(value)
            if reset == "core":
                kept = alternative.staging
                model.core_reset()
                alternative.ring_update(value)
                alternative.core_reset()
                alternative.staging = kept
                diverged = False
            elif reset == "ring":
                model.ring_reset()
                alternative.ring_reset()
            elif reset in CORE_MEETINGS:
                model.core_reset()
                alternative.core_reset()
                diverged = False
            elif reset not in RING_MEETINGS:
                raise ValueError(f"{run.name}: no update race of kind {reset}")
            records.append(f"U {value:016x} {reset}")
        else:
            _, word, last = event
            if diverged and model.chirp is None:
                raise ValueError(f"{run.name}: a chirp after a race needs a core reset first")
            started, chirp = model.offer(word, last)
            if started is not None:
                records.append(f"C {started}")
            records.append(f"I {word:08x} {int(last)}")
            other = alternative.offer(word, last)[1] if alternative is not None else None
            if chirp is not None:
                closed.append(chirp)
                records.append(f"E {chirp.number}")
                records.extend(output_records(chirp))
            if other is not None:
                run.alternatives.append((chirp, other))
                records.append(f"A {other.number}")
                records.extend(output_records(other))
                diverged = detector_state(model) != detector_state(alternative)
                alternative = None
    return records, closed


# Updates that meet a chirp's first sample or another update, and updates
# around a core reset. The alternative is always the update ignored.
RING_MEETINGS = ("first", "spacing")
CORE_MEETINGS = ("during", "release")


def detector_state(model):
    return model.detector.started, model.detector.average, model.detector.run


def output_records(chirp):
    return [f"O {data:08x} {end} {repaired} {overflow}" for data, end, repaired, overflow in chirp.output]


# Runs

def workload(k_max, release):
    run = Run("workload", 101, release)
    for chirp in range(8):
        dense = chirp % 2 == 1
        count = 63 if chirp % 4 < 2 else k_max
        run.settings(iterations=5, guard=15 if dense else 4, **{f"k{t}": count for t in range(5)})
        if dense:
            starts = [at(20) + at(60) * g + int(run.rng.integers(-5, 6)) for g in range(8)]
            bursts = [(start, 4) for start in starts]
        else:
            starts = sorted(run.rng.choice(np.arange(at(20), at(480), at(40)), size=3, replace=False))
            bursts = [(int(start), int(run.rng.integers(4, 14))) for start in starts]
        run.send(run.signal(bursts=bursts))
    run.check("every chirp repaired", lambda chirps: all(c.repaired_samples > 0 for c in chirps))
    run.check("five iterations at K_MAX", lambda chirps: all(c.counts == [k_max] * 5 for c in chirps))
    run.check("eight gaps at guard 15 in every other chirp",
              lambda chirps: all(len(c.gaps) == 8 and c.guard == 15 and not c.flagged for c in chirps[1::2]))
    run.check("eight chirps, gaps in every one", lambda chirps: len(chirps) == 8 and all(c.gaps for c in chirps))
    run.check("gaps in both halves of the chirp",
              lambda chirps: all(c.gaps[0][0] < iru_model.POINTS // 2 <= c.gaps[-1][1] for c in chirps))
    return run


def backpressure(k_max, release):
    run = Run("backpressure", 202, release)
    run.settings(iterations=2, guard=5, k0=20, k1=24)
    for chirp in range(5):
        starts = run.rng.choice(np.arange(at(10), at(500), at(60)), size=chirp + 1, replace=False)
        bursts = [(int(start), 8) for start in starts]
        run.send(run.signal(bursts=bursts))
    run.check("no chirp flagged", lambda chirps: not any(c.flagged for c in chirps))
    return run


def fast_input(k_max, release):
    run = Run("fast_input", 303, release)
    run.settings(guard=15, iterations=1, k0=20)
    last = iru_model.POINTS - 1
    run.send(run.signal(bursts=[(at(250), 10)]))
    run.send(run.signal(bursts=[(0, 2), (last - 1, 2)]))
    run.send(run.signal(bursts=[(0, 1), (last, 1)]))
    run.send(run.signal(bursts=[(0, 1), (1, 1), (at(300), 12), (last - 1, 1)]))
    run.send(run.signal(bursts=[(1, 1), (last, 1)]))
    run.send(run.signal(bursts=[(int(start), 3) for start in range(at(20), at(500), at(62))]))
    run.check("gaps at both ends", lambda chirps: chirps[1].gaps == [(0, 16), (last - 16, last)]
              and chirps[2].gaps == [(0, 15), (last - 15, last)])
    run.check("hits at 1 and the last sample after a hit at the one before",
              lambda chirps: chirps[4].gaps[0] == (0, 16) and chirps[4].gaps[-1] == (last - 15, last))
    run.check("eight wide gaps", lambda chirps: len(chirps[5].gaps) == 8 and not chirps[5].flagged)
    if not long_chirps():
        return run

    # Gaps across the middle of a long chirp, where the first forward stage's
    # two chirp-buffer halves meet (samples 511 and 512, words 255 and 256).
    # A lone hit on either side blanks across it, forward or backward.
    middle = iru_model.POINTS // 2
    run.send(run.signal(bursts=[(middle - 1, 1)]))
    run.send(run.signal(bursts=[(middle, 1)]))
    run.send(run.signal(bursts=[(middle - 2, 4), (0, 1), (last, 1)]))
    run.check("gaps across the middle",
              lambda chirps: chirps[6].gaps == [(middle - 16, middle + 14)]
              and chirps[7].gaps == [(middle - 15, middle + 15)]
              and chirps[8].gaps == [(0, 15), (middle - 17, middle + 16), (last - 15, last)]
              and all(c.repaired_samples > 0 and not c.flagged for c in chirps[6:9]))
    return run


def framing(k_max, release):
    run = Run("framing", 404, release)
    run.settings(iterations=1, guard=3)
    run.send(run.signal(bursts=[(at(100), 6)]))
    run.send(run.signal(bursts=[(at(30) + at(52) * g, 4) for g in range(9)]))
    run.send(run.signal(bursts=[(at(200), 5)]), last_at=at(300))
    run.send(run.signal(bursts=[(at(30) + at(60) * g, 4) for g in range(8)]))

    # Late last: the last sample of a chirp without it, then extra samples until it comes
    run.send(run.signal(bursts=[(at(400), 6)]), last_at=None)
    run.send(run.signal()[:5], last_at=4)
    run.send(run.signal(bursts=[(at(60), 6)]))

    # Missing last: the upstream's next chirp is discarded whole
    run.send(run.signal(), last_at=None)
    run.send(run.signal(bursts=[(at(300), 6)]))
    run.send(run.signal(bursts=[(at(450), 6)]))

    run.send(run.signal()[:1], last_at=0)
    run.send(run.signal(bursts=[(at(256), 8)]))
    run.check("nine gaps flagged", lambda chirps: len(chirps[1].gaps) == 9 and chirps[1].flagged)
    run.check("early last", lambda chirps: chirps[2].length == at(300) + 1 and chirps[2].flagged)
    run.check("eight gaps kept", lambda chirps: len(chirps[3].gaps) == 8 and not chirps[3].flagged)
    run.check("late and missing last", lambda chirps: chirps[4].flagged and chirps[6].flagged
              and not chirps[5].flagged and not chirps[7].flagged)
    run.check("one-sample chirp", lambda chirps: chirps[8].length == 1 and not chirps[9].flagged)
    run.check("eight and nine gaps reach the second half",
              lambda chirps: all(c.gaps[-1][0] >= iru_model.POINTS // 2 for c in chirps[1:4:2]))
    if not long_chirps():
        return run

    # A chirp of 512 samples, which a long-chirp block must flag, a chirp
    # that ends one sample early, and a whole chirp after each
    middle = iru_model.POINTS // 2
    last = iru_model.POINTS - 1
    run.send(run.signal(bursts=[(at(100), 6)]), last_at=middle - 1)
    run.send(run.signal(bursts=[(at(350), 6)]))
    run.send(run.signal(bursts=[(at(150), 6), (last - 3, 4)]), last_at=last - 1)
    run.send(run.signal(bursts=[(at(200), 6)]))
    run.check("early last at samples 511 and 1022",
              lambda chirps: [(c.length, c.flagged) for c in chirps[10:14]]
              == [(middle, True), (last + 1, False), (last, True), (last + 1, False)])
    return run


# Update races outside reset_race. Every field of the new value differs from
# the old one, and the weak burst of a settling chirp is a hit under the old
# settings alone.
MEETING_OLD = dict(threshold_multiple=0x30, threshold_floor=0x1F00, guard=3, iterations=2,
                   k0=10, k1=6, k2=20, k3=30, k4=40)
MEETING_NEW = dict(threshold_multiple=0x58, threshold_floor=0x3A00, guard=9, iterations=1,
                   k0=14, k1=12, k2=8, k3=5, k4=2)
MEETING_WEAK = 9000.0

# An update a few cycles after a taken one can differ from it only in the
# bits shifted in between, one bit here. The weak burst is then a hit under
# the shifted value alone.
SPACING_OLD = dict(threshold_multiple=0x30, threshold_floor=0x2A00, guard=6, iterations=2,
                   k0=9, k1=7, k2=11, k3=13, k4=17)
SPACING_NEW = shifted_value(ring_pack(**SPACING_OLD), 0)
SPACING_WEAK = 6500.0

# Counts of the testbench's points (FIRST_POINTS, SPACING_POINTS,
# DURING_POINTS and RELEASE_POINTS), which it takes in case file order. From
# the seventh release point on, the release follows a taken update.
FIRST_CASES = 41
SPACING_CASES = 5
DURING_CASES = 2
RELEASE_PRIOR = [False] * 6 + [True] * 11


def fields_differ(old, new):
    old, new = ring_unpack(old), ring_unpack(new)
    return all(old[name] != new[name] for name, _, _ in RING_FIELDS)


def meeting_checks(run, cases):
    run.check("old and new differ in every field",
              lambda chirps: fields_differ(ring_pack(**MEETING_OLD), ring_pack(**MEETING_NEW))
              and fields_differ(ring_pack(**SPACING_OLD), SPACING_NEW))
    run.check("old and new give different outputs",
              lambda chirps: all(new.output != old.output for new, old in run.alternatives))
    run.check("old and new give different hits", lambda chirps: all(new.hits != old.hits for new, old in run.alternatives))
    run.check("one alternative a case", lambda chirps: len(run.alternatives) == cases)


def ring(k_max, release):
    run = Run("ring", 505, release)
    run.settings(iterations=1, guard=2, k0=10)
    run.send(run.signal(bursts=[(at(120), 8)]))

    # Updated back to back before the next chirp
    run.settings(iterations=1, guard=6, k0=4)
    run.settings(iterations=2, guard=9, threshold_multiple=0x30, k0=12, k1=6)
    words = run.signal(bursts=[(at(200), 8)])
    run.send(words[:at(150)], last_at=None)

    # Updated during arrival, for the next chirp
    run.settings(iterations=1, guard=1, threshold_floor=6000, k0=30)
    run.send(words[at(150):], last_at=len(words) - at(150) - 1)
    run.send(run.signal(bursts=[(at(60), 8), (at(330), 5)]))

    # Updated during processing
    run.settings(iterations=3, guard=12, threshold_multiple=0x50, k0=2, k1=20, k2=40)
    run.send(run.signal(bursts=[(at(400), 10)]))
    run.settings(iterations=1, guard=0, k0=24)
    run.send(run.signal(bursts=[(at(10), 8), (at(90), 8)]))

    # Updates against a chirp's first sample. The chirp after each must have the new settings.
    for case in range(FIRST_CASES):
        run.settings(**MEETING_OLD)
        run.meet("first", ring_pack(**MEETING_NEW))
        run.send(settling_chirp(run.rng, MEETING_WEAK))
        run.send(run.signal(bursts=[(int(run.rng.integers(at(40), at(450))), 6)]))

    # Second updates where the spacing table changes
    for case in range(SPACING_CASES):
        run.settings(**SPACING_OLD)
        run.meet("spacing", SPACING_NEW)
        run.send(settling_chirp(run.rng, SPACING_WEAK))

    run.check("settings follow the updates",
              lambda chirps: [c.guard for c in chirps[:5]] == [2, 9, 1, 12, 0])
    meeting_checks(run, FIRST_CASES + SPACING_CASES)
    return run


def reset_core(k_max, release):
    run = Run("reset_core", 606, release)
    run.settings(iterations=2, guard=6, k0=18, k1=18)
    run.send(run.signal(bursts=[(at(80), 8)]))

    # Reset at the start of a burst (sample 200 of 512). The upstream carries
    # on, so the block sees the rest as a short chirp whose first sample is
    # the burst and is never a hit.
    cut = at(200)
    words = run.signal(bursts=[(cut, 10), (at(400), 6)])
    run.send(words[:cut], last_at=None)
    run.reset_core()
    run.send(words[cut:], last_at=len(words) - cut - 1)
    run.send(run.signal(bursts=[(at(300), 8)]))

    # Reset while the last chirp is processed
    run.reset_core()
    run.send(run.signal(bursts=[(at(30), 8)]))
    run.send(run.signal(bursts=[(at(470), 8)]))

    # Updates while the core is in reset, and updates at edges after its release
    for case in range(DURING_CASES):
        run.settings(**MEETING_OLD)
        run.meet("during", ring_pack(**MEETING_NEW))
        run.send(settling_chirp(run.rng, MEETING_WEAK))
    for prior in RELEASE_PRIOR:
        if prior:
            run.settings(**SPACING_OLD)
            run.meet("release", SPACING_NEW)
            run.send(settling_chirp(run.rng, SPACING_WEAK))
        else:
            run.settings(**MEETING_OLD)
            run.meet("release", ring_pack(**MEETING_NEW))
            run.send(settling_chirp(run.rng, MEETING_WEAK))

    run.check("cut chirp flagged", lambda chirps: chirps[1].length == iru_model.POINTS - cut and chirps[1].flagged)
    run.check("settings kept", lambda chirps: all(c.guard == 6 for c in chirps[:5]))
    meeting_checks(run, DURING_CASES + len(RELEASE_PRIOR))
    return run


def reset_ring(k_max, release):
    run = Run("reset_ring", 707, release)
    run.settings(iterations=2, guard=6, k0=12, k1=12)
    run.send(run.signal(bursts=[(at(100), 8)]))

    # Reset in mid-chirp, the core keeps its settings
    words = run.signal(bursts=[(at(300), 8)])
    run.send(words[:at(150)], last_at=None)
    run.reset_ring()
    run.send(words[at(150):], last_at=len(words) - at(150) - 1)
    run.send(run.signal(bursts=[(at(200), 8)]))

    # Access right after the release, then a reset during an update that a
    # later one replaces
    run.reset_ring()
    run.settings(iterations=1, guard=10, k0=20)
    run.send(run.signal(bursts=[(at(50), 8)]))
    run.settings(iterations=1, guard=2, k0=3)
    run.reset_ring()
    run.settings(iterations=2, guard=8, k0=14, k1=9)
    run.send(run.signal(bursts=[(at(410), 8)]))

    # A core reset then fetches the holding register, which is back at its reset values
    run.reset_ring()
    run.reset_core()
    run.send(run.signal(bursts=[(at(250), 8)]))

    # Bit 60 alone after a ring reset. The testbench takes it with an update at
    # the fourth edge after the release, right after its first taken shift.
    run.reset_ring()
    run.settings(threshold_multiple=0x80, threshold_floor=0, guard=0, iterations=0,
                 k0=0, k1=0, k2=0, k3=0, k4=0)
    run.send(run.signal(bursts=[(at(150), 8)]))

    # A core reset and release inside a ring reset of more than 20 cycles. The
    # core then fetches the reset values once the ring is out of reset.
    run.settings(iterations=1, guard=9, threshold_floor=5000, k0=11)
    run.send(run.signal(bursts=[(at(200), 8)]))
    run.reset_nested()
    run.send(run.signal(bursts=[(at(330), 8)]))

    run.check("settings after the resets",
              lambda chirps: [c.guard for c in chirps[:7]] == [6, 6, 6, 10, 8, 4, 0]
              and chirps[5].iterations == 4 and chirps[6].iterations == 0 and chirps[6].gaps)
    run.check("reset values after the nested reset",
              lambda chirps: chirps[7].guard == 9 and chirps[8].ring_value == RING_RESET and chirps[8].gaps)
    return run


def detector(k_max, release):
    run = Run("detector", 808, release)
    weak = [(37.0, 600.0, 0.2), (91.4, 300.0, 1.1)]
    run.settings(threshold_floor=0, guard=4, iterations=1, k0=8)
    run.send([0] * iru_model.POINTS)
    run.send(run.signal(weak, noise=10.0))

    # Worked example: average magnitude near 1,000, two 30-sample bursts of 10,000, the second 20 samples after the first
    run.settings(guard=4, iterations=1, k0=8)
    signal = beat_signal(run.rng, [(37.0, 800.0, 0.2)], noise=5.0)
    first = at(100)
    signal[first:first + 30] = 10000
    signal[first + 50:first + 80] = 10000j
    run.send(to_words(signal))

    # Step to a strong tone that lasts, first with a 40-sample burst, then a 70-sample one
    strong = [(52.0, 5000.0, 0.0), (37.0, 600.0, 0.2)]
    signal = beat_signal(run.rng, weak, noise=10.0)
    signal[at(200):] = beat_signal(run.rng, strong, noise=10.0)[at(200):]
    run.send(to_words(signal))
    run.send(run.signal(strong, bursts=[(at(300), 40, 30000.0)], noise=10.0))
    run.send(run.signal(strong, bursts=[(at(100), 70, 30000.0)], noise=10.0))

    # Threshold extremes: the floor alone at 2048, the largest multiple over a
    # full-scale average, and the largest floor
    run.settings(threshold_multiple=0, threshold_floor=2048, guard=0, iterations=1, k0=8)
    run.send(floor_chirp(run.rng))
    run.settings(threshold_multiple=0xFF, threshold_floor=0, guard=2, iterations=1, k0=8)
    run.send(run.signal(bursts=[(at(120), 6, 30000.0), (at(300), 6, 12000.0)]))
    run.send(corner_chirp(marks=[at(200), at(200) + 1, at(400)]))
    run.settings(threshold_multiple=0x10, threshold_floor=65535, guard=1, iterations=1, k0=8)
    run.send(largest_chirp(run.rng))

    run.check("floor 0 start", lambda chirps: chirps[0].gaps == [] and sum(chirps[1].hits) == 64
              and chirps[1].gaps[0][0] == 0 and len(chirps[1].gaps) == 1)
    run.check("bursts are one gap each",
              lambda chirps: chirps[2].gaps == [(first - 4, first + 33), (first + 46, first + 83)])
    run.check("step reloads the average", lambda chirps: sum(chirps[3].hits) == 64 and len(chirps[3].gaps) == 1)
    run.check("long burst", lambda chirps: len(chirps[4].gaps) == 1)
    run.check("reload inside a burst", lambda chirps: sum(chirps[5].hits) == 64)
    run.check("the floor alone at 2048", lambda chirps: floor_hits(chirps[6], 2048))
    run.check("largest multiple",
              lambda chirps: chirps[7].gaps and chirps[8].hits == [True] * 64 + [False] * (iru_model.POINTS - 64))
    run.check("largest floor", lambda chirps: floor_hits(chirps[9], 65535) and sum(chirps[9].hits) == 4)
    return run


def floor_hits(chirp, floor):
    """Hits exactly where the magnitude exceeds the floor, and every hit sample repaired."""
    levels = [magnitude(*split_sample(word)) for word in chirp.samples]
    hits = [level > floor for level in levels]
    edge = sum(level == floor for level in levels) >= 3
    repaired = all(chirp.output[n][2] for n, hit in enumerate(hits) if hit)
    return chirp.hits == hits and edge and any(hits) and repaired and not chirp.flagged


def floor_chirp(rng):
    """Weak tones with single samples at magnitudes 2047 to 2050 and above."""
    words = to_words(beat_signal(rng, random_tones(rng, total=1000.0), noise=10.0))
    marks = [(2048, 0), (0, -2048), (1024, -1024), (-2000, 48), (2047, 0), (-1000, 1047),
             (2049, 0), (-1024, -1025), (1025, 1025), (3000, 0), (0, -32768), (-32768, -32768)]
    for n, (real, imag) in zip(range(at(40), at(500), at(38)), marks):
        words[n] = join_sample(real, imag)
    return words


def largest_chirp(rng):
    """Tones with single samples at magnitudes 65534 to 65536, the largest three."""
    words = to_words(beat_signal(rng, random_tones(rng)))
    marks = [(-32768, -32768), (-32768, 32767), (32767, -32768), (-32768, -32768), (-32768, -32767),
             (32767, 32767), (-32768, -32768), (-32767, -32768), (-32768, -32768)]
    for n, (real, imag) in zip(range(at(50), at(500), at(50)), marks):
        words[n] = join_sample(real, imag)
    return words


TIE_SETTINGS = dict(iterations=1, guard=2, k0=3)
TIE_STRONG = 120

# The weaker cosine's bin by chirp length. Its mirror bin ties with it and
# must lose by its natural index, although the mirror's storage position is
# the lower of the two. At 1,024 the pair differs in index bit 9, and the
# mirror's lower nine bits are below the bin's, so a tie broken on nine bits
# goes the wrong way.
TIE_BINS = {512: 38, 1024: 300}


def tie_bins():
    """The weaker cosine's bin and its mirror."""
    tie = TIE_BINS[iru_model.POINTS]
    return tie, iru_model.POINTS - tie


def tie_chirp(chirp):
    """The strong cosine's two bins are the strongest and the weaker one's bin third, tied with its mirror."""
    bitrev = iru_model.BITREV
    tie, mirror = tie_bins()
    bins_re, bins_im = forward(*chirp.stored)
    strength = np.abs(bins_re) + np.abs(bins_im)
    order = bitrev[strongest_positions(bins_re, bins_im, 3)].tolist()
    return (sorted(order[:2]) == [TIE_STRONG, iru_model.POINTS - TIE_STRONG] and order[2] == tie
            and strength[bitrev == tie] == strength[bitrev == mirror])


def tie_signal(k_max):
    """A real chirp of two cosines, sent first after reset.

    A real signal gives pairs of bins of nearly equal magnitude. We step the
    weaker cosine's amplitude until its bin and the mirror tie exactly in the
    blanked chirp.
    """
    tie, _ = tie_bins()
    points = iru_model.POINTS
    for amplitude in range(1500, 2500):
        signal = amplitude * np.cos(2 * np.pi * tie * samples() / points) + 0j
        signal += 3000 * np.cos(2 * np.pi * TIE_STRONG * samples() / points)
        signal[at(240):at(240) + 5] += 30000
        words = to_words(signal)
        model = IruModel(k_max)
        model.ring_update(ring_pack(**TIE_SETTINGS))
        for n, word in enumerate(words):
            _, chirp = model.offer(word, n == points - 1)
        if tie_chirp(chirp):
            return words
    raise RuntimeError("no amplitude gives a tie")


def tie_across_bit_9():
    """The tied pair differs in index bit 9, and nine bits or the storage position would pick the mirror."""
    tie, mirror = tie_bins()
    position = {bin_index: int(np.flatnonzero(iru_model.BITREV == bin_index)[0]) for bin_index in (tie, mirror)}
    return (tie ^ mirror) & 512 != 0 and mirror & 511 < tie and position[mirror] < position[tie]


def arithmetic(k_max, release):
    run = Run("arithmetic", 909, release)
    run.settings(**TIE_SETTINGS)
    run.send(tie_signal(k_max))

    run.settings(iterations=1, guard=2, k0=3)
    tone_bins = [at(5), at(40), at(300)]
    tones = list(zip(map(float, tone_bins), (2400.0, 1500.0, 900.0), (0.0, 1.0, 2.0)))
    run.send(run.signal(tones, noise=0.0, bursts=[(at(200), 6)]))
    run.send(run.signal(tones, noise=0.0, bursts=[(at(60), 6), (at(420), 6)]))

    # Full-scale chirp. Its first 64 samples are hits until the average
    # reloads. From then on the detector sees a constant magnitude, and at a
    # multiple of 1.0 only the marked samples exceed it.
    run.settings(threshold_multiple=0x10, iterations=2, guard=1, k0=16, k1=24)
    run.send(corner_chirp())
    marks = [at(100), at(100) + 1, at(350)]
    run.send(corner_chirp(marks=marks))

    # Eighteen tones of falling strength, cut between the 13th and the 14th
    bins = run.rng.choice(np.arange(1, iru_model.POINTS - 1), 18, replace=False)
    phases = run.rng.uniform(0, 2 * np.pi, 18)
    dense = list(zip(bins.astype(float), np.linspace(1500.0, 400.0, 18), phases))
    run.settings(iterations=1, guard=2, k0=13)
    run.send(run.signal(dense, noise=0.0, bursts=[(at(150), 6)]))
    run.check("tie to the lower bin", lambda chirps: tie_chirp(chirps[0]))
    run.check("tones repaired", lambda chirps: chirps[1].repaired_samples == 10)
    run.check("tones kept", lambda chirps: all(kept_bins(chirps[n], 3) == tone_bins for n in (1, 2)))
    run.check("average reloaded", lambda chirps: sum(chirps[3].hits) == 64)
    run.check("full-scale chirp repaired",
              lambda chirps: chirps[4].gaps == [(marks[0] - 1, marks[1] + 1), (marks[2] - 1, marks[2] + 1)])
    run.check("a forward stage saturates",
              lambda chirps: forward_peak(chirps[3]) > 32767 and forward_peak(chirps[4]) > 32767)
    run.check("the thirteen strongest tones kept", lambda chirps: set(kept_bins(chirps[5], 13)) == set(bins[:13].tolist()))
    if long_chirps():
        run.check("tie across index bit 9", lambda chirps: tie_across_bit_9())
    return run


def kept_bins(chirp, count):
    return iru_model.BITREV[strongest_positions(*forward(*chirp.stored), count)].tolist()


def forward_peak(chirp):
    peaks = []
    forward(*chirp.stored, peaks)
    return max(peaks)


def settings(k_max, release):
    run = Run("settings", 1010, release)
    tones = random_tones(run.rng)
    bursts = [(at(120), 10), (at(380), 6)]
    run.settings(iterations=0, guard=4)
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=5, k0=4, k1=8, k2=12, k3=16, k4=20)
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=6, k0=4, k1=8, k2=12, k3=16, k4=20)
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=7, k0=63, k1=63, k2=k_max + 1, k3=k_max, k4=63)
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=2, k0=0, k1=k_max + 1)
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=1, k0=0)
    run.send(run.signal(tones, bursts=bursts))

    # Five against four iterations at K 63 give the time of one iteration
    run.settings(iterations=5, **{f"k{t}": 63 for t in range(5)})
    run.send(run.signal(tones, bursts=bursts))
    run.settings(iterations=4, **{f"k{t}": 63 for t in range(5)})
    run.send(run.signal(tones, bursts=bursts))
    run.check("iterations clamp", lambda chirps: [c.iterations for c in chirps[:8]] == [0, 5, 5, 5, 2, 1, 5, 4])
    run.check("five against four at K_MAX", lambda chirps: chirps[6].counts == [k_max] * 5
              and chirps[7].counts == [k_max] * 4 and not chirps[6].flagged and not chirps[7].flagged)
    run.check("K 0 gives zero", lambda chirps: all(chirps[5].output[n][0] == 0 for n in range(at(120) - 4, at(120) + 14)))
    run.check("K of 0 and K_MAX", lambda chirps: chirps[4].counts == [0, k_max] and chirps[5].counts == [0]
              and chirps[3].counts == [k_max] * 5)
    if long_chirps():
        run.check("K_MAX is 17", lambda chirps: k_max == 17)
    if FLAG_RULES[release] == "repaired":
        run.check("iterations 0 passes through", lambda chirps: chirps[0].repaired_samples == 0 and chirps[0].gaps)
        return run

    run.check("iterations 0 passes through", lambda chirps: chirps[0].gaps and bypassed(chirps[0]))

    # A bypassed chirp beside a repaired and a flagged one. They come after
    # the five-against-four pair to leave its measurement alone.
    run.settings(iterations=0, guard=3)
    run.send(run.signal(bursts=[(at(60), 6), (at(250), 4), (at(440), 8)]))
    run.settings(iterations=3, guard=4, k0=10, k1=16, k2=k_max)
    run.send(run.signal(bursts=[(at(90), 8), (at(300), 6)]))
    run.settings(iterations=2, guard=2, k0=12, k1=12)
    run.send(run.signal(bursts=[(at(30) + at(50) * g, 4) for g in range(10)]))
    run.check("bypassed chirp flags its gaps", lambda chirps: len(chirps[8].gaps) == 3 and bypassed(chirps[8]))
    run.check("repaired chirp flags its gaps",
              lambda chirps: chirps[9].iterations == 3 and len(chirps[9].gaps) == 2 and not chirps[9].flagged
              and flags_on_gaps(chirps[9]))
    run.check("flagged chirp flags nothing",
              lambda chirps: chirps[10].iterations == 2 and len(chirps[10].gaps) > MAX_GAPS and chirps[10].flagged
              and chirps[10].repaired_samples == 0 and all(sample[3] == 1 for sample in chirps[10].output))
    return run


def gap_samples(chirp):
    return [any(first <= n <= final for first, final in chirp.gaps[:MAX_GAPS]) for n in range(iru_model.POINTS)]


def flags_on_gaps(chirp):
    return [bool(sample[2]) for sample in chirp.output] == gap_samples(chirp)


def bypassed(chirp):
    """Not flagged, out_repaired exactly on the gap samples, and those samples zero."""
    zero = all(chirp.output[n][0] == 0 for n, inside in enumerate(gap_samples(chirp)) if inside)
    return chirp.iterations == 0 and not chirp.flagged and flags_on_gaps(chirp) and zero


# Race settings. Every bit of the new value is the complement of the old one,
# so a mix of the two differs from both in some field.
RACE_OLD = dict(threshold_multiple=0x38, threshold_floor=0x1F1F, guard=5, iterations=4,
                k0=12, k1=5, k2=9, k3=14, k4=3)
RACE_NEW = {name: RACE_OLD[name] ^ ((1 << (msb - lsb + 1)) - 1) for name, msb, lsb in RING_FIELDS}
RACE_CASES = 40


def race_chirp(run):
    """Tones with two bursts that both settings take as hits and one that only the old ones do.

    The strong bursts sit at the corners of the Q1.15 square, above the new
    floor. The weak one is above the old threshold and below the new floor.
    """
    signal = beat_signal(run.rng, random_tones(run.rng))
    strong = sorted(run.rng.choice(np.arange(at(20), at(480), at(30)), size=3, replace=False))
    for start in strong[:2]:
        length = int(run.rng.integers(3, 7))
        corners = run.rng.choice([-1, 1], size=(2, length)) * 32000
        signal[start:start + length] = corners[0] + 1j * corners[1]
    add_burst(signal, int(strong[2]), int(run.rng.integers(4, 9)), amplitude=16000.0,
              phase=run.rng.uniform(0, 2 * np.pi))
    return to_words(signal)


def reset_race(k_max, release):
    """A ring reset, then a core reset, at each point of a transfer that the testbench picks."""
    run = Run("reset_race", 1111, release)
    for reset in ("ring", "core"):
        for case in range(RACE_CASES):
            if reset == "ring":
                run.reset_core()
            run.settings(**RACE_OLD)
            run.race(reset, **RACE_NEW)
            run.send(race_chirp(run))

    def third_outcome(pairs):
        model = IruModel(k_max, release)
        for new, old in pairs:
            model.core_reset()
            for n, word in enumerate(new.samples):
                _, reset_values = model.offer(word, n == iru_model.POINTS - 1)
            if reset_values.output in (new.output, old.output):
                return False
        return True

    run.check("the values differ in every bit", lambda chirps: ring_pack(**RACE_OLD) ^ ring_pack(**RACE_NEW)
              == (1 << 61) - 1)
    run.check("old and new give different outputs",
              lambda chirps: all(new.output != old.output for new, old in run.alternatives))
    run.check("old and new give different hits", lambda chirps: all(new.hits != old.hits for new, old in run.alternatives))
    run.check("the reset values give a third output", lambda chirps: third_outcome(run.alternatives))
    run.check("one alternative a case", lambda chirps: len(run.alternatives) == len(chirps) == 2 * RACE_CASES)
    return run


# Edges of the kept set. The last forward stage writes butterfly j to storage
# positions 2j and 2j + 1, so the last pair (bins 255 and 511 of 512, 511 and
# 1,023 of 1,024) reaches the sorter last and the first pair (bins 0 and 256,
# or 0 and 512) first. Each chirp puts its strongest bin in the last pair and
# the bin at rank K, the strongest one left out, in the first pair. A lookup of
# the kept set made before the sorter has settled then still finds that bin
# among the first K. The tones' phases are quarter turns, so that a bin's
# magnitude is its amplitude, and the floor alone sets the threshold, so that
# only the two bursts at full-scale corners are hits.
EDGE_TOP = 1200.0
EDGE_SETTINGS = dict(threshold_multiple=0, threshold_floor=32000, guard=0, iterations=1)


def edge_plan():
    """K (None for K_MAX), the strongest bin and the bin at rank K of each edge chirp."""
    middle = iru_model.POINTS // 2
    last = iru_model.POINTS - 1
    return (4, middle - 1, 0), (4, last, middle), (None, last, 0), (None, middle - 1, middle)


def pair_partner(bin_index):
    """The other bin of the same pair of the last forward stage."""
    return bin_index ^ (iru_model.POINTS // 2)


def edge_tones(rng, levels, count):
    """Tones at the given bins and levels, with the rest of the plan on bins chosen off the two edge pairs."""
    half = iru_model.POINTS // 2
    free = np.setdiff1d(np.arange(1, iru_model.POINTS - 1), [half - 1, half])
    between = rng.choice(free, count + 2, replace=False)
    levels = levels + list(zip(between[:count - 1].tolist(), np.linspace(0.9, 0.55, count - 1)))
    levels += list(zip(between[count - 1:].tolist(), (0.35, 0.3, 0.25)))
    return [(float(bin_index), EDGE_TOP * level, np.pi / 2 * int(rng.integers(4))) for bin_index, level in levels]


def edge_bursts(rng, signal):
    for start in rng.choice(np.arange(at(20), at(490), at(10)), 2, replace=False):
        signal[start:start + 2] = rng.choice([-1, 1], 2) * 32000 + 1j * rng.choice([-1, 1], 2) * 32000
    return to_words(signal)


def edge_chirp(rng, count, strongest, edge):
    """The strongest tone at bin strongest, count - 1 tones below it, bin edge next, and weaker tones after."""
    levels = [(strongest, 1.0), (edge, 0.5), (pair_partner(strongest), 0.2), (pair_partner(edge), 0.2)]
    return edge_bursts(rng, beat_signal(rng, edge_tones(rng, levels, count), noise=0.0))


def ranked_at_edges(chirp, count, strongest, edge):
    """Bin strongest first and bin edge at rank count, in the last and the first pair of the last forward stage."""
    positions = strongest_positions(*forward(*chirp.stored), count + 1)
    first, cut = int(positions[0]), int(positions[count])
    return (first // 2 == iru_model.POINTS // 2 - 1 and cut // 2 == 0
            and (iru_model.BITREV[first], iru_model.BITREV[cut]) == (strongest, edge))


# Bins 0, 512 and 1,023 inside the kept set of a long chirp. The last bin is
# the strongest, bin 512 the second, bin 0 the weakest kept one at rank K - 1,
# and bin 511, the last bin's partner in the last pair, the strongest one left
# out. The tones in between stay off both edge pairs.
KEPT_PLAN = (4, None)  # K (None for K_MAX)


def kept_chirp(rng, count):
    middle = iru_model.POINTS // 2
    last = iru_model.POINTS - 1
    levels = [(last, 1.0), (middle, 0.95), (0, 0.45), (middle - 1, 0.4)]
    return edge_bursts(rng, beat_signal(rng, edge_tones(rng, levels, count - 2), noise=0.0))


def kept_at_ends(chirp, count):
    """The last bin first, the middle bin among the first K, bin 0 at rank K - 1 and the last bin's partner at rank K."""
    middle = iru_model.POINTS // 2
    last = iru_model.POINTS - 1
    ranks = iru_model.BITREV[strongest_positions(*forward(*chirp.stored), count + 1)].tolist()
    return ranks[0] == last and middle in ranks[1:count - 1] and ranks[count - 1:] == [0, middle - 1]


# Magnitude bit 15 of the sort key. A bin of magnitude m at or above 32768
# ranks as m - 32768 if that bit is lost, so K weaker tones between m - 32768
# and 32768 push it out of the kept set. The strong tone sits on an odd
# eighth turn, where |re| + |im| is largest for its amplitude, and its
# amplitude is stepped until its bin in the blanked chirp reaches the
# planned magnitude. The weaker tones share what the strong tone leaves of
# MAGNITUDE_PEAK, which keeps every sample below full scale, so neither the
# input nor a forward stage clamps. The floor is above every tone sample and
# below the two bursts.
MAGNITUDE_PLAN = ((4, 34000), (None, 32768))  # K (None for K_MAX), least magnitude of the strong bin
MAGNITUDE_PEAK = 32400.0
MAGNITUDE_SETTINGS = dict(threshold_multiple=0, threshold_floor=60000, guard=0, iterations=1)
KEY_BIT_15 = 1 << 15


def magnitude_chirp(rng, count, least):
    """A strong tone whose bin reaches magnitude least and count weaker tones, with two bursts.

    Returns the words and the tones' bins, the strong one first.
    """
    points = iru_model.POINTS
    bins = rng.choice(points, count + 1, replace=False)
    weak = (MAGNITUDE_PEAK - least / np.sqrt(2)) / count
    tones = [(float(bin_index), weak, np.pi / 2 * int(rng.integers(4))) for bin_index in bins[1:]]
    signal = beat_signal(rng, tones, noise=0.0)
    strong = np.exp(1j * (2 * np.pi * bins[0] * samples() / points + np.pi / 4 + np.pi / 2 * int(rng.integers(4))))
    gap = np.zeros(points, dtype=bool)
    for start in rng.choice(np.arange(at(20), at(490), at(10)), 2, replace=False):
        gap[start:start + 2] = True
    corners = rng.choice([-1, 1], size=(2, 4)) * 32000
    for amplitude in np.arange(least / np.sqrt(2), least / np.sqrt(2) + 600, 2.0):
        stored = np.where(gap, 0, np.round(signal + amplitude * strong))
        bins_re, bins_im = forward(stored.real.astype(np.int64), stored.imag.astype(np.int64))
        position = iru_model.BITREV[bins[0]]
        if magnitude(bins_re[position], bins_im[position]) >= least:
            signal += amplitude * strong
            signal[gap] = corners[0] + 1j * corners[1]
            return to_words(signal), bins.tolist()
    raise RuntimeError(f"no amplitude takes bin {bins[0]} to {least}")


def ranked(chirp, without_bit_15=False):
    """Storage positions of the forward result, strongest first, and their magnitudes.

    With without_bit_15, the order is that of a key whose magnitude bit 15 is stuck at zero.
    """
    bins_re, bins_im = forward(*chirp.stored)
    strength = np.abs(bins_re) + np.abs(bins_im)
    key = strength & ~KEY_BIT_15 if without_bit_15 else strength
    return np.lexsort((iru_model.BITREV, -key)), strength


def above_bit_15(chirp, bins, least):
    """The strong bin first, with bit 15 of its magnitude set, and every weaker tone above m - 32768 and below 32768."""
    bitrev = iru_model.BITREV
    order, strength = ranked(chirp)
    top = strength[bitrev[bins[0]]]
    weaker = strength[bitrev[bins[1:]]]
    return (bitrev[order[0]] == bins[0] and max(least, KEY_BIT_15) <= top < 2 * KEY_BIT_15
            and np.all((weaker > top - KEY_BIT_15) & (weaker < KEY_BIT_15)))


def left_out_without_bit_15(chirp, count, strong_bin):
    kept = iru_model.BITREV[ranked(chirp)[0][:count]]
    kept_without = iru_model.BITREV[ranked(chirp, without_bit_15=True)[0][:count]]
    return strong_bin in kept and strong_bin not in kept_without


def unclamped(chirp):
    """No sample outside the gaps at full scale, and no forward stage past Q1.15."""
    outside = ~blank_mask(np.array(chirp.hits), chirp.guard, chirp.length)
    real, imag = np.array([split_sample(word) for word in chirp.samples]).T
    return np.all(np.maximum(np.abs(real), np.abs(imag))[outside] < 32767) and forward_peak(chirp) <= 32767


def kept_edges(k_max, release):
    run = Run("kept_edges", 1212, release)
    edges = [(k_max if count is None else count, strongest, edge) for count, strongest, edge in edge_plan()]
    for count, strongest, edge in edges:
        run.settings(**EDGE_SETTINGS, k0=count)
        run.send(edge_chirp(run.rng, count, strongest, edge))

    # Strong bins against magnitude bit 15 of the key. They follow the edge
    # chirps so that those chirps' records, and the findings pinned on them,
    # stay as they are.
    strong = []
    for count, least in MAGNITUDE_PLAN:
        count = k_max if count is None else count
        run.settings(**MAGNITUDE_SETTINGS, k0=count)
        words, bins = magnitude_chirp(run.rng, count, least)
        run.send(words)
        strong.append((count, bins, least))

    # Kept bins at both ends of a long chirp, after the chirps above
    kept = [k_max if count is None else count for count in KEPT_PLAN] if long_chirps() else []
    for count in kept:
        run.settings(**EDGE_SETTINGS, k0=count)
        run.send(kept_chirp(run.rng, count))

    counts = [count for count, _, _ in edges] + [count for count, _, _ in strong] + kept
    run.check("K of 4 and K_MAX", lambda chirps: [c.counts for c in chirps] == [[count] for count in counts])
    run.check("two gaps of two samples, repaired",
              lambda chirps: all(len(c.gaps) == 2 and all(final - first == 1 for first, final in c.gaps)
                                 and c.repaired_samples == 4 and not c.flagged for c in chirps))
    run.check("strongest bin in the last pair, rank K in the first",
              lambda chirps: all(ranked_at_edges(c, *entry) for c, entry in zip(chirps[:len(edges)], edges)))
    run.check("no clamp in the input or a forward stage of the strong chirps",
              lambda chirps: all(unclamped(c) for c in chirps[len(edges):]))
    run.check("strong bin at or above 32768, K weaker tones between m - 32768 and 32768",
              lambda chirps: all(above_bit_15(c, bins, least)
                                 for c, (_, bins, least) in zip(chirps[len(edges):], strong)))
    if kept:
        run.check("bins 0, 512 and 1,023 kept, the last bin strongest",
                  lambda chirps: all(kept_at_ends(c, count) for c, count in zip(chirps[-len(kept):], kept)))
    run.check("without key bit 15 the strong bin leaves the kept set",
              lambda chirps: all(left_out_without_bit_15(c, count, bins[0])
                                 for c, (count, bins, _) in zip(chirps[len(edges):], strong)))
    return run


RUNS = [workload, backpressure, fast_input, framing, ring, reset_core, reset_ring, detector, arithmetic, settings,
        reset_race]

# Runs written only when named, in a case folder of their own
NAMED_RUNS = [kept_edges]


def case_text(run, records, k_max):
    header = ["# Generated by model/make_cases.py. Do not edit.", f"# run {run.name}, K_MAX {k_max}"]
    if long_chirps():
        header.append(f"# chirps of {iru_model.POINTS} samples")
    if FLAG_RULES[run.release] != FLAG_RULES[DEFAULT_RELEASE]:
        header.append(f"# release {run.release}, out_repaired on the gap samples of every chirp not flagged")
    return "\n".join(header + records) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    named = ", ".join(build.__name__ for build in NAMED_RUNS)
    parser.add_argument("runs", nargs="*",
                        help=f"runs to write (all but {named} by default, and all of them for long chirps)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--release", choices=sorted(FLAG_RULES), default=DEFAULT_RELEASE,
                        help=f"release whose out_repaired rule the cases follow ({DEFAULT_RELEASE} by default)")
    parser.add_argument("--points", type=int, choices=CHIRP_LENGTHS, default=512,
                        help="samples per chirp (512 by default)")
    arguments = parser.parse_args()

    iru_model.configure(arguments.points)
    k_max = read_k_max(*K_MAX_SOURCES[arguments.points])
    default = RUNS + NAMED_RUNS if long_chirps() else RUNS
    selected = [build for build in RUNS + NAMED_RUNS if build.__name__ in arguments.runs] if arguments.runs else default
    unknown = set(arguments.runs) - {build.__name__ for build in RUNS + NAMED_RUNS}
    if unknown:
        sys.exit(f"error: unknown runs {', '.join(sorted(unknown))}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for build in selected:
        begin = time.perf_counter()
        run = build(k_max, arguments.release)
        records, chirps = play(run, k_max)
        for description, test in run.checks:
            if not test(chirps):
                print(f"error: {run.name}: {description} does not hold")
                failures += 1
        (arguments.out / f"{run.name}.txt").write_text(case_text(run, records, k_max))
        print(f"{run.name:13s} chirps {len(chirps):2d}  gaps {sum(len(c.gaps) for c in chirps):3d}  "
              f"flagged {sum(c.flagged for c in chirps):2d}  "
              f"repaired {sum(c.repaired_samples for c in chirps):5d}  records {len(records):6d}  "
              f"{time.perf_counter() - begin:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
