"""Checks of the reference model."""

import numpy as np
import pytest

import make_cases
import twiddle
from make_cases import corner_chirp
from iru_model import (
    BITREV,
    POINTS,
    IruModel,
    forward,
    inverse,
    join_sample,
    keep_strongest,
    magnitude,
    repair,
    ring_pack,
    rne_sat,
    split_sample,
)

SAMPLES = np.arange(POINTS)


def tone(bin_index, amplitude, phase=0.0):
    angle = 2 * np.pi * bin_index * SAMPLES / POINTS + phase
    return (np.round(amplitude * np.cos(angle)).astype(np.int64),
            np.round(amplitude * np.sin(angle)).astype(np.int64))


def natural(real, imag):
    spectrum = np.zeros(POINTS, dtype=complex)
    spectrum[BITREV] = real + 1j * imag
    return spectrum


def run_chirps(model, chirps):
    closed = []
    for words in chirps:
        for n, word in enumerate(words):
            _, chirp = model.offer(int(word), n == len(words) - 1)
            if chirp is not None:
                closed.append(chirp)
    return closed


def words_of(real, imag):
    return [join_sample(r, i) for r, i in zip(real, imag)]


# Twiddle table

def test_twiddle_spot_values():
    assert (twiddle.COS[0], twiddle.SIN[0]) == (32768, 0)
    assert (twiddle.COS[128], twiddle.SIN[128]) == (0, 32768)
    assert twiddle.COS[64] == twiddle.SIN[64] == 23170
    assert len(twiddle.COS) == len(twiddle.SIN) == 256


def test_twiddle_symmetry():
    for k in range(1, 256):
        assert twiddle.COS[k] == -twiddle.COS[256 - k]
    for k in range(129):
        assert twiddle.SIN[k] == twiddle.COS[128 - k]


# Rounding

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0),
    (3, 1, 2),
    (5, 1, 2),
    (-1, 1, 0),
    (-3, 1, -2),
    (-5, 1, -2),
    (0x18000, 16, 2),
    (0x28000, 16, 2),
    (-0x18000, 16, -2),
    (0x18001, 16, 2),
    (0x17FFF, 16, 1),
    (3 << 14, 15, 2),
    (65535, 1, 32767),
    (65537, 1, 32767),
    (-65537, 1, -32768),
    (-65538, 1, -32768),
    (1 << 40, 15, 32767),
    (-(1 << 40), 15, -32768),
])
def test_rne_sat(value, shift, expected):
    assert int(rne_sat(value, shift)) == expected


# Transforms

@pytest.mark.parametrize("bin_index", [0, 1, 5, 37, 128, 200, 255, 256, 300, 449, 511])
def test_forward_single_tone(bin_index):
    real, imag = tone(bin_index, 16000, phase=0.3)
    out_re, out_im = forward(real, imag)
    exact = np.fft.fft(real + 1j * imag) / POINTS
    spectrum = natural(out_re, out_im)
    assert np.argmax(np.abs(spectrum)) == bin_index
    assert np.max(np.abs(spectrum - exact)) < 2.0


def test_forward_two_tones_and_noise():
    rng = np.random.default_rng(7)
    real_a, imag_a = tone(20, 9000)
    real_b, imag_b = tone(301, 4000, phase=1.0)
    real = real_a + real_b + rng.integers(-200, 201, POINTS)
    imag = imag_a + imag_b + rng.integers(-200, 201, POINTS)
    spectrum = natural(*forward(real, imag))
    exact = np.fft.fft(real + 1j * imag) / POINTS
    assert np.max(np.abs(spectrum - exact)) < 2.0


def test_inverse_of_forward():
    rng = np.random.default_rng(11)
    real_a, imag_a = tone(33, 12000)
    real = real_a + rng.integers(-100, 101, POINTS)
    imag = imag_a + rng.integers(-100, 101, POINTS)
    back_re, back_im = inverse(*forward(real, imag))
    # Every bin carries up to half an LSB of rounding after the 1/512 scaling,
    # and the unscaled inverse sums 512 of them.
    assert np.sqrt(np.mean((back_re - real) ** 2 + (back_im - imag) ** 2)) < 16
    assert np.max(np.abs(back_re - real)) < 64


def test_inverse_single_bin():
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    position = int(np.flatnonzero(BITREV == 10)[0])
    real[position] = 1000
    out_re, out_im = inverse(real, imag)
    exact = 1000 * np.exp(2j * np.pi * 10 * SAMPLES / POINTS)
    assert np.max(np.abs(out_re + 1j * out_im - exact)) < 3.0


def test_full_scale_chirp_saturates():
    real, imag = (np.array(part) for part in zip(*map(split_sample, corner_chirp())))
    assert len(set(magnitude(r, i) for r, i in zip(real, imag))) == 1
    peaks = []
    out_re, out_im = forward(real, imag, peaks)
    assert max(peaks) > 32767
    assert out_re.min() >= -32768 and out_re.max() <= 32767
    assert out_im.min() >= -32768 and out_im.max() <= 32767

    # Without the clamp a 16-bit word would wrap to the wrong sign, so check
    # that the strongest bin keeps the sign of the exact DFT.
    exact = np.fft.fft(real + 1j * imag) / POINTS
    spectrum = natural(out_re, out_im)
    strongest = np.argmax(np.abs(exact))
    assert np.sign(spectrum[strongest].real) == np.sign(exact[strongest].real)
    assert np.sign(spectrum[strongest].imag) == np.sign(exact[strongest].imag)


def test_keep_ties_go_to_lower_bin():
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    for natural_bin, (r, i) in {7: (300, 0), 3: (0, -300), 400: (100, 200), 9: (500, 0)}.items():
        position = int(np.flatnonzero(BITREV == natural_bin)[0])
        real[position], imag[position] = r, i
    kept_re, kept_im = keep_strongest(real, imag, 2)
    kept_bins = sorted(BITREV[np.flatnonzero((kept_re != 0) | (kept_im != 0))].tolist())
    assert kept_bins == [3, 9]
    kept_re, kept_im = keep_strongest(real, imag, 3)
    kept_bins = sorted(BITREV[np.flatnonzero((kept_re != 0) | (kept_im != 0))].tolist())
    assert kept_bins == [3, 7, 9]


# Gaps and flags

def burst_chirp(starts, length=4, level=20000, background=1000):
    real = np.full(POINTS, background, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    for start in starts:
        real[start:start + length] = level
    return words_of(real, imag)


def test_gap_merge():
    model = IruModel(24)
    model.ring_update(ring_pack(guard=4, iterations=1))
    quiet = burst_chirp([])
    # With guard 4, hits 7 apart overlap, 9 apart touch and 10 apart stay apart
    chirp = burst_chirp([100, 107, 200, 209, 300, 310], length=1)
    _, closed = run_chirps(model, [quiet, chirp])
    assert closed.gaps == [(96, 111), (196, 213), (296, 304), (306, 314)]
    assert not closed.flagged
    assert closed.repaired_samples == 16 + 18 + 9 + 9


def test_eight_gaps_pass_and_nine_flag():
    model = IruModel(24)
    model.ring_update(ring_pack(guard=2))
    quiet = burst_chirp([])
    eight = burst_chirp([40 * g + 20 for g in range(8)])
    nine = burst_chirp([40 * g + 20 for g in range(9)])
    _, chirp_eight, chirp_nine = run_chirps(model, [quiet, eight, nine])
    assert len(chirp_eight.gaps) == 8 and not chirp_eight.flagged
    assert chirp_eight.repaired_samples == 8 * 8
    assert len(chirp_nine.gaps) == 9 and chirp_nine.flagged
    assert all(sample[3] == 1 and sample[2] == 0 for sample in chirp_nine.output)
    for first, last in chirp_nine.gaps:
        assert all(chirp_nine.output[n][0] == 0 for n in range(first, last + 1))


def test_repair_restores_tones():
    model = IruModel(24)
    model.ring_update(ring_pack(guard=3, iterations=5, k0=8, k1=8, k2=8, k3=8, k4=8))
    real_a, imag_a = tone(21, 6000)
    real_b, imag_b = tone(70, 3000, phase=0.5)
    real = real_a + real_b
    imag = imag_a + imag_b
    hit_re = real.copy()
    hit_im = imag.copy()
    hit_re[200:210] = hit_im[200:210] = 30000
    hit_re[400:406] = hit_im[400:406] = -30000
    _, chirp = run_chirps(model, [words_of(real, imag), words_of(hit_re, hit_im)])
    assert chirp.gaps == [(197, 212), (397, 408)]
    for first, last in chirp.gaps:
        for n in range(first, last + 1):
            out_re, out_im = split_sample(chirp.output[n][0])
            assert abs(out_re - real[n]) < 64 and abs(out_im - imag[n]) < 64


# Detector

def test_detector_worked_example():
    model = IruModel(24)
    model.ring_update(ring_pack(threshold_multiple=0x40, threshold_floor=2048, guard=4))
    real = np.full(POINTS, 1000, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    run_chirps(model, [words_of(real, imag)])
    assert model.detector.average == 16000
    assert model.detector.threshold(0x40, 2048) == 4000

    real[100:130] = 10000
    real[150:180] = 10000
    chirp, = run_chirps(model, [words_of(real, imag)])
    assert chirp.gaps == [(96, 133), (146, 183)]
    assert sum(chirp.hits) == 60
    assert model.detector.average == 16000


def test_detector_floor_zero_lock_up():
    model = IruModel(24)
    model.ring_update(ring_pack(threshold_floor=0, guard=1, iterations=0))
    silent = [0] * POINTS
    real, imag = tone(40, 3000)
    chirps = run_chirps(model, [silent, words_of(real, imag), words_of(real, imag)])
    assert chirps[0].gaps == []
    assert sum(chirps[1].hits) == 64
    assert chirps[1].gaps == [(0, 64)]
    assert chirps[2].gaps == []
    assert [sample[0] for sample in chirps[2].output] == words_of(real, imag)


def test_first_sample_after_core_reset():
    real = np.full(POINTS, 1000, dtype=np.int64)
    real[0] = 30000
    imag = np.zeros(POINTS, dtype=np.int64)
    for reset, first_is_hit in ((True, False), (False, True)):
        model = IruModel(24)
        run_chirps(model, [burst_chirp([])])
        if reset:
            model.core_reset()
        chirp, = run_chirps(model, [words_of(real, imag)])
        assert chirp.hits[0] == first_is_hit


# Framing

def offer_all(model, samples):
    started = []
    closed = []
    for word, last in samples:
        number, chirp = model.offer(word, last)
        if number is not None:
            started.append(number)
        if chirp is not None:
            closed.append(chirp)
    return started, closed


def test_early_last():
    model = IruModel(24)
    words = words_of(*tone(12, 5000))
    started, closed = offer_all(model, [(words[n], n == 299) for n in range(300)])
    assert started == [0]
    chirp, = closed
    assert chirp.length == 300 and chirp.flagged
    assert all(sample[0] == 0 for sample in chirp.output[300:])
    assert all(sample[3] == 1 and sample[2] == 0 for sample in chirp.output)
    assert [sample[1] for sample in chirp.output].index(1) == 511


def test_late_and_missing_last():
    model = IruModel(24)
    words = words_of(*tone(12, 5000))
    started, closed = offer_all(model, [(word, False) for word in words])
    assert started == [0] and closed[0].length == 512 and closed[0].flagged

    started, closed = offer_all(model, [(words[n], n == 2) for n in range(3)])
    assert started == [] and closed == []

    started, closed = offer_all(model, [(word, False) for word in words])
    assert started == [1] and closed[0].flagged

    started, closed = offer_all(model, [(word, n == 511) for n, word in enumerate(words)])
    assert started == [] and closed == []

    started, closed = offer_all(model, [(word, n == 511) for n, word in enumerate(words)])
    assert started == [2] and not closed[0].flagged


def test_ring_reset_keeps_core_settings():
    model = IruModel(24)
    model.ring_update(ring_pack(guard=7))
    model.ring_reset()
    words = words_of(*tone(12, 5000))
    _, closed = offer_all(model, [(word, n == 511) for n, word in enumerate(words)])
    assert closed[0].guard == 7


def test_core_reset_drops_chirp():
    model = IruModel(24)
    model.ring_update(ring_pack(guard=7))
    model.ring_reset()
    words = words_of(*tone(12, 5000))
    offer_all(model, [(word, False) for word in words[:200]])
    assert model.core_reset() == 0

    # The rest of the interrupted chirp arrives as a short chirp, with the
    # settings that the ring reset put back into the holding register
    started, closed = offer_all(model, [(word, n == 511) for n, word in enumerate(words) if n >= 200])
    assert started == [1]
    assert closed[0].length == 312 and closed[0].flagged
    assert closed[0].guard == 4


def test_settings_clamp():
    model = IruModel(20)
    model.ring_update(ring_pack(iterations=7, k0=63, k1=0, k2=21, k3=20, k4=5))
    real, imag = tone(3, 1000)
    chirp, = run_chirps(model, [words_of(real, imag)])
    assert chirp.iterations == 5
    assert chirp.counts == [20, 0, 20, 20, 5]


def test_sample_split():
    assert split_sample(0x80007FFF) == (-32768, 32767)
    assert join_sample(-32768, 32767) == 0x80007FFF


# Cases

@pytest.mark.parametrize("release", ["1.3", "1.4"])
@pytest.mark.parametrize("build", make_cases.RUNS + make_cases.NAMED_RUNS, ids=lambda build: build.__name__)
def test_case_runs_cover_their_rows(build, release):
    run = build(24, release)
    _, chirps = make_cases.play(run, 24)
    failed = [description for description, test in run.checks if not test(chirps)]
    assert failed == []


@pytest.mark.parametrize("k_max", [4, 17, 24])
def test_kept_edges_one_bin_too_many(k_max):
    """Keeping the bin at rank K as well, as a lookup before the sorter has settled does, changes every chirp."""
    run = make_cases.kept_edges(k_max, "1.4")
    _, chirps = make_cases.play(run, k_max)
    assert [description for description, test in run.checks if not test(chirps)] == []
    for chirp in chirps:
        gap = np.array([sample[2] == 1 for sample in chirp.output])
        kept = np.stack(repair(*chirp.stored, gap, chirp.counts))
        wider = np.stack(repair(*chirp.stored, gap, [count + 1 for count in chirp.counts]))
        assert np.any(kept[:, gap] != wider[:, gap])


@pytest.mark.parametrize("k_max", [4, 17, 24])
def test_kept_edges_key_bit_15(k_max):
    """A sort key without magnitude bit 15 repairs the strong chirps differently and the edge chirps alike."""
    run = make_cases.kept_edges(k_max, "1.4")
    _, chirps = make_cases.play(run, k_max)
    changed = []
    for chirp in chirps:
        assert len(chirp.counts) == 1
        gap = np.array([sample[2] == 1 for sample in chirp.output])
        bins_re, bins_im = forward(*chirp.stored)
        kept = make_cases.ranked(chirp, without_bit_15=True)[0][:chirp.counts[0]]
        kept_re = np.zeros(POINTS, dtype=np.int64)
        kept_im = np.zeros(POINTS, dtype=np.int64)
        kept_re[kept] = bins_re[kept]
        kept_im[kept] = bins_im[kept]
        result = np.stack(inverse(kept_re, kept_im))
        output = np.array([split_sample(sample[0]) for sample in chirp.output]).T
        changed.append(bool(np.any(result[:, gap] != output[:, gap])))
    assert changed == [False] * len(make_cases.EDGE_PLAN) + [True] * len(make_cases.MAGNITUDE_PLAN)


@pytest.mark.parametrize("release, flagged", [("1.3", 0), ("1.4", 6)])
def test_flag_rule_in_bypassed_chirp(release, flagged):
    """Release 1.4 flags a bypassed chirp's gap samples, which leave as zero; release 1.3 flags none."""
    run = make_cases.Run("rule", 7, release)
    run.settings(iterations=0, guard=0)
    run.send(run.signal(bursts=[(200, 6)]))
    _, chirps = make_cases.play(run, 24)
    (chirp,) = chirps
    assert chirp.gaps and chirp.iterations == 0 and not chirp.flagged
    assert sum(sample[2] for sample in chirp.output) == flagged
    assert all(sample[0] == 0 for sample in chirp.output if sample[2])


def test_flag_rule_unknown_release():
    with pytest.raises(ValueError):
        IruModel(24, "0.9")
