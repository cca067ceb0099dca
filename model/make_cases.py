#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import copy
import re
import sys
import time
from pathlib import Path

import numpy as np

from iru_model import (
    BITREV,
    DEFAULT_K_MAX,
    DEFAULT_RELEASE,
    FLAG_RULES,
    MAX_GAPS,
    POINTS,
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
SAMPLES = np.arange(POINTS)


def read_k_max(path):
    if not path.exists():
        print(f"warning: {path.relative_to(ROOT)} not found, using K_MAX = {DEFAULT_K_MAX}")
        return DEFAULT_K_MAX
    match = re.search(r"parameter\s+int\s+K_MAX\s*=\s*(\d+)", path.read_text())
    if match is None:
        sys.exit(f"error: no 'parameter int K_MAX' in {path.relative_to(ROOT)}")
    return int(match.group(1))


# Signals

def beat_signal(rng, tones, noise=20.0):
    """Sum of tones (bin, amplitude, phase) plus Gaussian noise, as float arrays."""
    signal = np.zeros(POINTS, dtype=complex)
    for bin_index, amplitude, phase in tones:
        signal += amplitude * np.exp(1j * (2 * np.pi * bin_index * SAMPLES / POINTS + phase))
    signal += noise * (rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS))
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
    stop = min(start + length, POINTS)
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
    quadrant = (SAMPLES * SAMPLES // 256) % 4
    real = np.where((quadrant == 0) | (quadrant == 3), 32767, -32767)
    imag = np.where(quadrant < 2, 32767, -32767)
    real[list(marks)] = -32768
    imag[list(marks)] = -32768
    return [join_sample(r, i) for r, i in zip(real, imag)]


TAIL = 64


def settling_chirp(rng, weak_amplitude):
    """Tones with two strong bursts, a weak burst that only the lower threshold takes, and a full-scale tail.

    Sample 447 is zero and samples 448 to 511 sit on the corners of the
    Q1.15 square, above either threshold of a race. The tail is a run of 64
    hits, so the detector reloads its average at sample 511 and the next
    chirp starts from the same state whichever settings this one ran with.
    """
    signal = beat_signal(rng, random_tones(rng))
    starts = sorted(rng.choice(np.arange(30, 330, 25), size=3, replace=False))
    for start in starts[:2]:
        length = int(rng.integers(3, 7))
        corners = rng.choice([-1, 1], size=(2, length)) * 32000
        signal[start:start + length] = corners[0] + 1j * corners[1]
    add_burst(signal, int(starts[2]), int(rng.integers(5, 9)), amplitude=weak_amplitude,
              phase=rng.uniform(0, 2 * np.pi))
    signal[POINTS - TAIL - 1] = 0
    corners = rng.choice([-1, 1], size=(2, TAIL)) * 32000
    signal[POINTS - TAIL:] = corners[0] + 1j * corners[1]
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

    def send(self, words, last_at=POINTS - 1):
        """Offer the words up to the one with in_last, or all of them when last_at is None."""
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
            starts = [20 + 60 * g + int(run.rng.integers(-5, 6)) for g in range(8)]
            bursts = [(start, 4) for start in starts]
        else:
            starts = sorted(run.rng.choice(np.arange(20, 480, 40), size=3, replace=False))
            bursts = [(int(start), int(run.rng.integers(4, 14))) for start in starts]
        run.send(run.signal(bursts=bursts))
    run.check("every chirp repaired", lambda chirps: all(c.repaired_samples > 0 for c in chirps))
    run.check("five iterations at K_MAX", lambda chirps: all(c.counts == [k_max] * 5 for c in chirps))
    run.check("eight gaps at guard 15 in every other chirp",
              lambda chirps: all(len(c.gaps) == 8 and c.guard == 15 and not c.flagged for c in chirps[1::2]))
    return run


def backpressure(k_max, release):
    run = Run("backpressure", 202, release)
    run.settings(iterations=2, guard=5, k0=20, k1=24)
    for chirp in range(5):
        bursts = [(int(start), 8) for start in run.rng.choice(np.arange(10, 500, 60), size=chirp + 1, replace=False)]
        run.send(run.signal(bursts=bursts))
    run.check("no chirp flagged", lambda chirps: not any(c.flagged for c in chirps))
    return run


def fast_input(k_max, release):
    run = Run("fast_input", 303, release)
    run.settings(guard=15, iterations=1, k0=20)
    run.send(run.signal(bursts=[(250, 10)]))
    run.send(run.signal(bursts=[(0, 2), (510, 2)]))
    run.send(run.signal(bursts=[(0, 1), (511, 1)]))
    run.send(run.signal(bursts=[(0, 1), (1, 1), (300, 12), (510, 1)]))
    run.send(run.signal(bursts=[(1, 1), (511, 1)]))
    run.send(run.signal(bursts=[(int(start), 3) for start in range(20, 500, 62)]))
    run.check("gaps at both ends",
              lambda chirps: chirps[1].gaps == [(0, 16), (495, 511)] and chirps[2].gaps == [(0, 15), (496, 511)])
    run.check("hits at 1 and 511 after a hit at 510",
              lambda chirps: chirps[4].gaps[0] == (0, 16) and chirps[4].gaps[-1] == (496, 511))
    run.check("eight wide gaps", lambda chirps: len(chirps[5].gaps) == 8 and not chirps[5].flagged)
    return run


def framing(k_max, release):
    run = Run("framing", 404, release)
    run.settings(iterations=1, guard=3)
    run.send(run.signal(bursts=[(100, 6)]))
    run.send(run.signal(bursts=[(30 + 52 * g, 4) for g in range(9)]))
    run.send(run.signal(bursts=[(200, 5)]), last_at=300)
    run.send(run.signal(bursts=[(30 + 60 * g, 4) for g in range(8)]))

    # Late last: sample 511 without it, then extra samples until it comes
    run.send(run.signal(bursts=[(400, 6)]), last_at=None)
    run.send(run.signal()[:5], last_at=4)
    run.send(run.signal(bursts=[(60, 6)]))

    # Missing last: the upstream's next chirp is discarded whole
    run.send(run.signal(), last_at=None)
    run.send(run.signal(bursts=[(300, 6)]))
    run.send(run.signal(bursts=[(450, 6)]))

    run.send(run.signal()[:1], last_at=0)
    run.send(run.signal(bursts=[(256, 8)]))
    run.check("nine gaps flagged", lambda chirps: len(chirps[1].gaps) == 9 and chirps[1].flagged)
    run.check("early last", lambda chirps: chirps[2].length == 301 and chirps[2].flagged)
    run.check("eight gaps kept", lambda chirps: len(chirps[3].gaps) == 8 and not chirps[3].flagged)
    run.check("late and missing last", lambda chirps: chirps[4].flagged and chirps[6].flagged
              and not chirps[5].flagged and not chirps[7].flagged)
    run.check("one-sample chirp", lambda chirps: chirps[8].length == 1 and not chirps[9].flagged)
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
    run.send(run.signal(bursts=[(120, 8)]))

    # Updated back to back before the next chirp
    run.settings(iterations=1, guard=6, k0=4)
    run.settings(iterations=2, guard=9, threshold_multiple=0x30, k0=12, k1=6)
    words = run.signal(bursts=[(200, 8)])
    run.send(words[:150], last_at=None)

    # Updated during arrival, for the next chirp
    run.settings(iterations=1, guard=1, threshold_floor=6000, k0=30)
    run.send(words[150:], last_at=361)
    run.send(run.signal(bursts=[(60, 8), (330, 5)]))

    # Updated during processing
    run.settings(iterations=3, guard=12, threshold_multiple=0x50, k0=2, k1=20, k2=40)
    run.send(run.signal(bursts=[(400, 10)]))
    run.settings(iterations=1, guard=0, k0=24)
    run.send(run.signal(bursts=[(10, 8), (90, 8)]))

    # Updates against a chirp's first sample. The chirp after each must have the new settings.
    for case in range(FIRST_CASES):
        run.settings(**MEETING_OLD)
        run.meet("first", ring_pack(**MEETING_NEW))
        run.send(settling_chirp(run.rng, MEETING_WEAK))
        run.send(run.signal(bursts=[(int(run.rng.integers(40, 450)), 6)]))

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
    run.send(run.signal(bursts=[(80, 8)]))

    # Reset at sample 200, which starts a burst. The upstream carries on,
    # so the block sees the rest as a short chirp whose first sample is the
    # burst and is never a hit.
    words = run.signal(bursts=[(200, 10), (400, 6)])
    run.send(words[:200], last_at=None)
    run.reset_core()
    run.send(words[200:], last_at=311)
    run.send(run.signal(bursts=[(300, 8)]))

    # Reset while the last chirp is processed
    run.reset_core()
    run.send(run.signal(bursts=[(30, 8)]))
    run.send(run.signal(bursts=[(470, 8)]))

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

    run.check("cut chirp flagged", lambda chirps: chirps[1].length == 312 and chirps[1].flagged)
    run.check("settings kept", lambda chirps: all(c.guard == 6 for c in chirps[:5]))
    meeting_checks(run, DURING_CASES + len(RELEASE_PRIOR))
    return run


def reset_ring(k_max, release):
    run = Run("reset_ring", 707, release)
    run.settings(iterations=2, guard=6, k0=12, k1=12)
    run.send(run.signal(bursts=[(100, 8)]))

    # Reset in mid-chirp, the core keeps its settings
    words = run.signal(bursts=[(300, 8)])
    run.send(words[:150], last_at=None)
    run.reset_ring()
    run.send(words[150:], last_at=361)
    run.send(run.signal(bursts=[(200, 8)]))

    # Access right after the release, then a reset during an update that a
    # later one replaces
    run.reset_ring()
    run.settings(iterations=1, guard=10, k0=20)
    run.send(run.signal(bursts=[(50, 8)]))
    run.settings(iterations=1, guard=2, k0=3)
    run.reset_ring()
    run.settings(iterations=2, guard=8, k0=14, k1=9)
    run.send(run.signal(bursts=[(410, 8)]))

    # A core reset then fetches the holding register, which is back at its reset values
    run.reset_ring()
    run.reset_core()
    run.send(run.signal(bursts=[(250, 8)]))

    # Bit 60 alone after a ring reset. The testbench takes it with an update at
    # the fourth edge after the release, right after its first taken shift.
    run.reset_ring()
    run.settings(threshold_multiple=0x80, threshold_floor=0, guard=0, iterations=0,
                 k0=0, k1=0, k2=0, k3=0, k4=0)
    run.send(run.signal(bursts=[(150, 8)]))

    # A core reset and release inside a ring reset of more than 20 cycles. The
    # core then fetches the reset values once the ring is out of reset.
    run.settings(iterations=1, guard=9, threshold_floor=5000, k0=11)
    run.send(run.signal(bursts=[(200, 8)]))
    run.reset_nested()
    run.send(run.signal(bursts=[(330, 8)]))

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
    run.send([0] * POINTS)
    run.send(run.signal(weak, noise=10.0))

    # Worked example: average magnitude near 1,000, two 30-sample bursts of 10,000
    run.settings(guard=4, iterations=1, k0=8)
    signal = beat_signal(run.rng, [(37.0, 800.0, 0.2)], noise=5.0)
    signal[100:130] = 10000
    signal[150:180] = 10000j
    run.send(to_words(signal))

    # Step to a strong tone that lasts, first with a 40-sample burst, then a 70-sample one
    strong = [(52.0, 5000.0, 0.0), (37.0, 600.0, 0.2)]
    signal = beat_signal(run.rng, weak, noise=10.0)
    signal[200:] = beat_signal(run.rng, strong, noise=10.0)[200:]
    run.send(to_words(signal))
    run.send(run.signal(strong, bursts=[(300, 40, 30000.0)], noise=10.0))
    run.send(run.signal(strong, bursts=[(100, 70, 30000.0)], noise=10.0))

    # Threshold extremes: the floor alone at 2048, the largest multiple over a
    # full-scale average, and the largest floor
    run.settings(threshold_multiple=0, threshold_floor=2048, guard=0, iterations=1, k0=8)
    run.send(floor_chirp(run.rng))
    run.settings(threshold_multiple=0xFF, threshold_floor=0, guard=2, iterations=1, k0=8)
    run.send(run.signal(bursts=[(120, 6, 30000.0), (300, 6, 12000.0)]))
    run.send(corner_chirp(marks=[200, 201, 400]))
    run.settings(threshold_multiple=0x10, threshold_floor=65535, guard=1, iterations=1, k0=8)
    run.send(largest_chirp(run.rng))

    run.check("floor 0 start", lambda chirps: chirps[0].gaps == [] and sum(chirps[1].hits) == 64
              and chirps[1].gaps[0][0] == 0 and len(chirps[1].gaps) == 1)
    run.check("bursts are one gap each", lambda chirps: chirps[2].gaps == [(96, 133), (146, 183)])
    run.check("step reloads the average", lambda chirps: sum(chirps[3].hits) == 64 and len(chirps[3].gaps) == 1)
    run.check("long burst", lambda chirps: len(chirps[4].gaps) == 1)
    run.check("reload inside a burst", lambda chirps: sum(chirps[5].hits) == 64)
    run.check("the floor alone at 2048", lambda chirps: floor_hits(chirps[6], 2048))
    run.check("largest multiple", lambda chirps: chirps[7].gaps and chirps[8].hits == [True] * 64 + [False] * 448)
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
    for n, (real, imag) in zip(range(40, 500, 38), marks):
        words[n] = join_sample(real, imag)
    return words


def largest_chirp(rng):
    """Tones with single samples at magnitudes 65534 to 65536, the largest three."""
    words = to_words(beat_signal(rng, random_tones(rng)))
    marks = [(-32768, -32768), (-32768, 32767), (32767, -32768), (-32768, -32768), (-32768, -32767),
             (32767, 32767), (-32768, -32768), (-32767, -32768), (-32768, -32768)]
    for n, (real, imag) in zip(range(50, 500, 50), marks):
        words[n] = join_sample(real, imag)
    return words


TIE_SETTINGS = dict(iterations=1, guard=2, k0=3)


def tie_chirp(chirp):
    """Bins 120, 392 and 38 are the three strongest, and bin 474 ties with bin 38."""
    bins_re, bins_im = forward(*chirp.stored)
    strength = np.abs(bins_re) + np.abs(bins_im)
    order = BITREV[strongest_positions(bins_re, bins_im, 3)].tolist()
    return sorted(order[:2]) == [120, 392] and order[2] == 38 and strength[BITREV == 38] == strength[BITREV == 474]


def tie_signal(k_max):
    """A real chirp of two cosines, at bins 38 and 120, sent first after reset.

    A real signal gives pairs of bins of nearly equal magnitude. We step the
    amplitude until bins 38 and 474 tie exactly in the blanked chirp. Bin 38
    must then win by its natural index, although its storage position is the
    higher of the two.
    """
    for amplitude in range(1500, 1700):
        signal = amplitude * np.cos(2 * np.pi * 38 * SAMPLES / POINTS) + 0j
        signal += 3000 * np.cos(2 * np.pi * 120 * SAMPLES / POINTS)
        signal[240:245] += 30000
        words = to_words(signal)
        model = IruModel(k_max)
        model.ring_update(ring_pack(**TIE_SETTINGS))
        for n, word in enumerate(words):
            _, chirp = model.offer(word, n == POINTS - 1)
        if tie_chirp(chirp):
            return words
    raise RuntimeError("no amplitude gives a tie")


def arithmetic(k_max, release):
    run = Run("arithmetic", 909, release)
    run.settings(**TIE_SETTINGS)
    run.send(tie_signal(k_max))

    run.settings(iterations=1, guard=2, k0=3)
    tones = [(5.0, 2400.0, 0.0), (40.0, 1500.0, 1.0), (300.0, 900.0, 2.0)]
    run.send(run.signal(tones, noise=0.0, bursts=[(200, 6)]))
    run.send(run.signal(tones, noise=0.0, bursts=[(60, 6), (420, 6)]))

    # Full-scale chirp. Its first 64 samples are hits until the average
    # reloads. From then on the detector sees a constant magnitude, and at a
    # multiple of 1.0 only the marked samples exceed it.
    run.settings(threshold_multiple=0x10, iterations=2, guard=1, k0=16, k1=24)
    run.send(corner_chirp())
    run.send(corner_chirp(marks=[100, 101, 350]))

    # Eighteen tones of falling strength, cut between the 13th and the 14th
    bins = run.rng.choice(np.arange(1, POINTS - 1), 18, replace=False)
    phases = run.rng.uniform(0, 2 * np.pi, 18)
    dense = list(zip(bins.astype(float), np.linspace(1500.0, 400.0, 18), phases))
    run.settings(iterations=1, guard=2, k0=13)
    run.send(run.signal(dense, noise=0.0, bursts=[(150, 6)]))
    run.check("tie to the lower bin", lambda chirps: tie_chirp(chirps[0]))
    run.check("tones repaired", lambda chirps: chirps[1].repaired_samples == 10)
    run.check("tones kept", lambda chirps: all(kept_bins(chirps[n], 3) == [5, 40, 300] for n in (1, 2)))
    run.check("average reloaded", lambda chirps: sum(chirps[3].hits) == 64)
    run.check("full-scale chirp repaired", lambda chirps: chirps[4].gaps == [(99, 102), (349, 351)])
    run.check("a forward stage saturates",
              lambda chirps: forward_peak(chirps[3]) > 32767 and forward_peak(chirps[4]) > 32767)
    run.check("the thirteen strongest tones kept", lambda chirps: set(kept_bins(chirps[5], 13)) == set(bins[:13].tolist()))
    return run


def kept_bins(chirp, count):
    return BITREV[strongest_positions(*forward(*chirp.stored), count)].tolist()


def forward_peak(chirp):
    peaks = []
    forward(*chirp.stored, peaks)
    return max(peaks)


def settings(k_max, release):
    run = Run("settings", 1010, release)
    tones = random_tones(run.rng)
    bursts = [(120, 10), (380, 6)]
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
    run.check("K 0 gives zero", lambda chirps: all(chirps[5].output[n][0] == 0 for n in range(116, 134)))
    if FLAG_RULES[release] == "repaired":
        run.check("iterations 0 passes through", lambda chirps: chirps[0].repaired_samples == 0 and chirps[0].gaps)
        return run

    run.check("iterations 0 passes through", lambda chirps: chirps[0].gaps and bypassed(chirps[0]))

    # A bypassed chirp beside a repaired and a flagged one. They come after
    # the five-against-four pair to leave its measurement alone.
    run.settings(iterations=0, guard=3)
    run.send(run.signal(bursts=[(60, 6), (250, 4), (440, 8)]))
    run.settings(iterations=3, guard=4, k0=10, k1=16, k2=k_max)
    run.send(run.signal(bursts=[(90, 8), (300, 6)]))
    run.settings(iterations=2, guard=2, k0=12, k1=12)
    run.send(run.signal(bursts=[(30 + 50 * g, 4) for g in range(10)]))
    run.check("bypassed chirp flags its gaps", lambda chirps: len(chirps[8].gaps) == 3 and bypassed(chirps[8]))
    run.check("repaired chirp flags its gaps",
              lambda chirps: chirps[9].iterations == 3 and len(chirps[9].gaps) == 2 and not chirps[9].flagged
              and flags_on_gaps(chirps[9]))
    run.check("flagged chirp flags nothing",
              lambda chirps: chirps[10].iterations == 2 and len(chirps[10].gaps) > MAX_GAPS and chirps[10].flagged
              and chirps[10].repaired_samples == 0 and all(sample[3] == 1 for sample in chirps[10].output))
    return run


def gap_samples(chirp):
    return [any(first <= n <= final for first, final in chirp.gaps[:MAX_GAPS]) for n in range(POINTS)]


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
    strong = sorted(run.rng.choice(np.arange(20, 480, 30), size=3, replace=False))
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
                _, reset_values = model.offer(word, n == POINTS - 1)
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
# positions 2j and 2j + 1, so bins 255 and 511 reach the sorter last and bins
# 0 and 256 first. Each chirp puts its strongest bin in the last pair and the
# bin at rank K, the strongest one left out, in the first pair. A lookup of
# the kept set made before the sorter has settled then still finds that bin
# among the first K. The tones' phases are quarter turns, so that a bin's
# magnitude is its amplitude, and the floor alone sets the threshold, so that
# only the two bursts at full-scale corners are hits.
EDGE_PLAN = ((4, 255, 0), (4, 511, 256), (None, 511, 0), (None, 255, 256))  # K (None for K_MAX), strongest, rank K
EDGE_TOP = 1200.0
EDGE_SETTINGS = dict(threshold_multiple=0, threshold_floor=32000, guard=0, iterations=1)
PAIR_PARTNER = {0: 256, 256: 0, 255: 511, 511: 255}


def edge_chirp(rng, count, strongest, edge):
    """The strongest tone at bin strongest, count - 1 tones below it, bin edge next, and weaker tones after."""
    free = np.setdiff1d(np.arange(1, POINTS - 1), [255, 256])
    middle = rng.choice(free, count + 2, replace=False)
    levels = [(strongest, 1.0), (edge, 0.5), (PAIR_PARTNER[strongest], 0.2), (PAIR_PARTNER[edge], 0.2)]
    levels += list(zip(middle[:count - 1].tolist(), np.linspace(0.9, 0.55, count - 1)))
    levels += list(zip(middle[count - 1:].tolist(), (0.35, 0.3, 0.25)))
    tones = [(float(bin_index), EDGE_TOP * level, np.pi / 2 * int(rng.integers(4))) for bin_index, level in levels]
    signal = beat_signal(rng, tones, noise=0.0)
    for start in rng.choice(np.arange(20, 490, 10), 2, replace=False):
        signal[start:start + 2] = rng.choice([-1, 1], 2) * 32000 + 1j * rng.choice([-1, 1], 2) * 32000
    return to_words(signal)


def ranked_at_edges(chirp, count, strongest, edge):
    """Bin strongest first and bin edge at rank count, in the last and the first pair of the last forward stage."""
    positions = strongest_positions(*forward(*chirp.stored), count + 1)
    first, cut = int(positions[0]), int(positions[count])
    return first // 2 == 255 and cut // 2 == 0 and (BITREV[first], BITREV[cut]) == (strongest, edge)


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
    bins = rng.choice(POINTS, count + 1, replace=False)
    weak = (MAGNITUDE_PEAK - least / np.sqrt(2)) / count
    tones = [(float(bin_index), weak, np.pi / 2 * int(rng.integers(4))) for bin_index in bins[1:]]
    signal = beat_signal(rng, tones, noise=0.0)
    strong = np.exp(1j * (2 * np.pi * bins[0] * SAMPLES / POINTS + np.pi / 4 + np.pi / 2 * int(rng.integers(4))))
    gap = np.zeros(POINTS, dtype=bool)
    for start in rng.choice(np.arange(20, 490, 10), 2, replace=False):
        gap[start:start + 2] = True
    corners = rng.choice([-1, 1], size=(2, 4)) * 32000
    for amplitude in np.arange(least / np.sqrt(2), least / np.sqrt(2) + 600, 2.0):
        stored = np.where(gap, 0, np.round(signal + amplitude * strong))
        bins_re, bins_im = forward(stored.real.astype(np.int64), stored.imag.astype(np.int64))
        if magnitude(bins_re[BITREV[bins[0]]], bins_im[BITREV[bins[0]]]) >= least:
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
    return np.lexsort((BITREV, -key)), strength


def above_bit_15(chirp, bins, least):
    """The strong bin first, with bit 15 of its magnitude set, and every weaker tone above m - 32768 and below 32768."""
    order, strength = ranked(chirp)
    top = strength[BITREV[bins[0]]]
    weaker = strength[BITREV[bins[1:]]]
    return (BITREV[order[0]] == bins[0] and max(least, KEY_BIT_15) <= top < 2 * KEY_BIT_15
            and np.all((weaker > top - KEY_BIT_15) & (weaker < KEY_BIT_15)))


def left_out_without_bit_15(chirp, count, strong_bin):
    kept = BITREV[ranked(chirp)[0][:count]]
    kept_without = BITREV[ranked(chirp, without_bit_15=True)[0][:count]]
    return strong_bin in kept and strong_bin not in kept_without


def unclamped(chirp):
    """No sample outside the gaps at full scale, and no forward stage past Q1.15."""
    outside = ~blank_mask(np.array(chirp.hits), chirp.guard, chirp.length)
    real, imag = np.array([split_sample(word) for word in chirp.samples]).T
    return np.all(np.maximum(np.abs(real), np.abs(imag))[outside] < 32767) and forward_peak(chirp) <= 32767


def kept_edges(k_max, release):
    run = Run("kept_edges", 1212, release)
    edges = [(k_max if count is None else count, strongest, edge) for count, strongest, edge in EDGE_PLAN]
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

    counts = [count for count, _, _ in edges] + [count for count, _, _ in strong]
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
    run.check("without key bit 15 the strong bin leaves the kept set",
              lambda chirps: all(left_out_without_bit_15(c, count, bins[0])
                                 for c, (count, bins, _) in zip(chirps[len(edges):], strong)))
    return run


RUNS = [workload, backpressure, fast_input, framing, ring, reset_core, reset_ring, detector, arithmetic, settings,
        reset_race]

# Runs written only when named, in a case folder of their own
NAMED_RUNS = [kept_edges]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*",
                        help=f"runs to write (all but {', '.join(build.__name__ for build in NAMED_RUNS)} by default)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--release", choices=sorted(FLAG_RULES), default=DEFAULT_RELEASE,
                        help=f"release whose out_repaired rule the cases follow ({DEFAULT_RELEASE} by default)")
    arguments = parser.parse_args()

    k_max = read_k_max(ROOT / "rtl" / "iru.sv")
    selected = [build for build in RUNS + NAMED_RUNS if build.__name__ in arguments.runs] if arguments.runs else RUNS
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
        header = ["# Generated by model/make_cases.py. Do not edit.", f"# run {run.name}, K_MAX {k_max}"]
        if FLAG_RULES[arguments.release] != FLAG_RULES[DEFAULT_RELEASE]:
            header.append(f"# release {arguments.release}, out_repaired on the gap samples of every chirp not flagged")
        (arguments.out / f"{run.name}.txt").write_text("\n".join(header + records) + "\n")
        print(f"{run.name:13s} chirps {len(chirps):2d}  gaps {sum(len(c.gaps) for c in chirps):3d}  "
              f"flagged {sum(c.flagged for c in chirps):2d}  "
              f"repaired {sum(c.repaired_samples for c in chirps):5d}  records {len(records):6d}  "
              f"{time.perf_counter() - begin:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
