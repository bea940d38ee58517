import cmath
import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

from model.arith import rnd, sat, to_signed, pack16, unpack16
from model.tracker import (
    ATAN_TABLE, RECIPROCAL_SEED, Tracker, TrackerError, cordic_rotate, cordic_vector,
    dmrs_c_init, gold_bits, pack_state, predict, reciprocal, rotation_factors,
    trs_c_init, unpack_state, update,
    REG_ALLOCATION, REG_COMMIT, REG_CONTROL, REG_NOISE_Q, REG_NOISE_Q_B, REG_NOISE_R,
    REG_P_INIT, NOISE_Q_B_SEPARATE, REG_ID, REG_STATUS, REG_DOPPLER_STEP, REG_ESTIMATE_COUNT,
    IDLE_COMMIT_CYCLES, IDLE_COMMIT_MARGIN, TRS_SUM_BASE,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDENTITY = (16384, 0)


# Rounding and saturation

@pytest.mark.parametrize('x, s, expected', [
    (0, 2, 0), (1, 2, 0), (-1, 2, 0), (2, 2, 1), (-2, 2, -1),
    (3, 2, 1), (-3, 2, -1), (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2),
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
    (8192, 14, 1), (-8192, 14, -1), (8191, 14, 0), (-8191, 14, 0),
    (7, 0, 7), (-7, 0, -7),
])
def test_rnd_ties_away_from_zero(x, s, expected):
    assert rnd(x, s) == expected


def test_rnd_against_definition():
    for s in range(0, 20, 3):
        for x in range(-3000, 3000, 7):
            sign = -1 if x < 0 else 1
            assert rnd(x, s) == sign * ((abs(x) + (1 << s >> 1)) // (1 << s))


def test_sat_and_packing():
    assert sat(32767) == 32767 and sat(32768) == 32767
    assert sat(-32768) == -32768 and sat(-32769) == -32768
    assert sat(10 ** 9) == 32767 and sat(-10 ** 9) == -32768
    assert to_signed(0xFFFF, 16) == -1 and to_signed(0x8000, 16) == -32768
    assert to_signed(0x7FFF, 16) == 32767
    assert to_signed(0x1FFFF, 18) == 131071 and to_signed(0x20000, 18) == -131072
    assert pack16(-1, 1) == 0x0001FFFF
    assert unpack16(0x8000_7FFF) == (32767, -32768)
    state = (1, -2, 32767, -32768, 16384, 0, -8193, 77)
    word = pack_state(state)
    assert word & 0xFFFF == 1 and (word >> 16) & 0xFFFF == 0xFFFE
    assert (word >> 112) & 0xFFFF == 77
    assert unpack_state(word) == state


# Update and its guard

# The example needs an exact reciprocal. With the seed and one Newton step,
# S = 32772 gives x1 = 32762 instead of 32764, so K1 = 4095 and the state
# becomes P11 = P22 = 8195, P12 = -8190.
@pytest.mark.xfail(strict=True, reason='specification example disagrees with its own reciprocal')
def test_guard_example_of_the_specification():
    state = predict((0, 0, 0, 0, 16384, 16384, 0, 0), IDENTITY, IDENTITY, IDENTITY, 1)
    x1, p = reciprocal(state[4] + state[5] + 2 * state[6] + 2)
    gain = sat(rnd((state[4] + state[6]) * x1, p + 2))
    state = update(state, (0, 0), True, 2)
    assert (gain, state[4], state[5], state[6]) == (4096, 8192, 8192, -8193)


def test_guard_passes_state_through():
    state = (100, -50, 30, 20, 8193, 8193, -8193, 0)
    assert update(state, (5000, 5000), True, 2) == state
    state = (100, -50, 30, 20, 8193, 8192, -8193, 0)
    assert update(state, (5000, 5000), True, 2) == state


def test_guard_fires_at_low_noise():
    state = (0, 0, 0, 0, 16384, 16384, 0, 0)
    factor = cordic_rotate(0)
    fired = 0
    for _ in range(4):
        state = predict(state, factor, factor, factor, 1)
        for _ in range(12):
            if state[4] + state[5] + 2 * state[6] <= 0:
                fired += 1
                assert update(state, (1000, -500), True, 2) == state
            state = update(state, (1000, -500), True, 2)
    assert fired > 0


def test_empty_slot_passes_state_through():
    state = (1, 2, 3, 4, 5000, 6000, 700, -800)
    assert update(state, (9999, -9999), False, 256) == state


# Reciprocal

def test_seed_table():
    for i, seed in enumerate(RECIPROCAL_SEED):
        assert seed == round(2 ** 15 / (1 + (i + 0.5) / 64))


def test_reciprocal_relative_error():
    worst = 0.0
    for S in list(range(2, 4096)) + list(range(4096, 1 << 18, 37)) + [(1 << 18) - 1]:
        x1, p = reciprocal(S)
        assert x1 <= 32768 and p == S.bit_length() - 1
        exact = 16384.0 / S
        worst = max(worst, abs(x1 * 2.0 ** (-1 - p) - exact) / exact)
    assert worst < 1.5e-4


# CORDIC

def test_atan_table():
    for i, angle in enumerate(ATAN_TABLE):
        assert angle == round(math.atan(2.0 ** -i) * 32768 / math.pi)


def test_cordic_rotate():
    for theta in range(-32768, 32768, 3):
        c, s = cordic_rotate(theta)
        angle = theta * math.pi / 32768
        assert abs(c - 16384 * math.cos(angle)) <= 6
        assert abs(s - 16384 * math.sin(angle)) <= 6


def test_cordic_vector():
    generator = random.Random(3)
    assert cordic_vector(0, 0) is None
    samples = [(32768, 0), (-32768, 0), (0, 32768), (0, -32768), (-50000, 1),
               (-50000, -1), (32767, -32768), (-(1 << 40), (1 << 40) - 1)]
    for _ in range(3000):
        magnitude = 2.0 ** generator.uniform(15, 41)
        angle = generator.uniform(-math.pi, math.pi)
        samples.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    for X, Y in samples:
        step = cordic_vector(X, Y)
        expected = math.atan2(Y, X) * 32768 / math.pi / 4
        error = (step - expected + 8192) % 16384 - 8192
        assert abs(error) <= 1.6, (X, Y, step, expected)


def test_cordic_vector_small_sums():
    # Sums below 2^15 are not scaled up, so they lose accuracy. Only the
    # range is checked here.
    for X in range(-40, 41, 3):
        for Y in range(-40, 41, 7):
            if X or Y:
                assert -8192 <= cordic_vector(X, Y) <= 8192


def test_rotation_factors_wrap():
    fa, fb, fab = rotation_factors(1404, -1404, 280)
    phi = to_signed(1404 * 280, 16)
    assert fa == cordic_rotate(phi)
    assert fb == cordic_rotate(to_signed(-1404 * 280, 16))
    assert fab == cordic_rotate(to_signed(2 * phi, 16))
    assert rotation_factors(5, 7, 0) == (cordic_rotate(0),) * 3


# Gold sequences

def reference_gold(c_init, count):
    """Shift-register form of the same sequence."""
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + count):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


@pytest.mark.parametrize('c_init', [0, 1, 0x7FFFFFFF, 0x12345678,
                                    dmrs_c_init(19, 13, 65535), trs_c_init(7, 4, 1023)])
def test_gold_against_shift_register(c_init):
    assert gold_bits(c_init, 200) == reference_gold(c_init, 200)


def test_c_init():
    assert dmrs_c_init(0, 2, 0) == 3 << 17
    assert dmrs_c_init(1, 0, 1) == ((1 << 17) * 15 * 3 + 2) % (1 << 31)
    assert trs_c_init(0, 4, 1) == (1 << 10) * 5 * 3 + 1


# Convergence against a floating-point Kalman filter

def test_follows_floating_point_filter():
    generator = random.Random(11)
    steps = (1404, -1404)
    gains = [0.2 * cmath.exp(0.7j), 0.15 * cmath.exp(-2.1j)]
    r = 0.02
    q = 0.002
    r_fixed = round(r * 16384)
    q_fixed = round(q * 16384)

    state = (0, 0, 0, 0, 16384, 16384, 0, 0)
    g = [0j, 0j]
    P = [[1.0, 0j], [0j, 1.0]]
    previous = None
    worst = 0.0
    for slot in range(6):
        for symbol in (2, 11):
            time = 14 * slot + symbol
            delta = 0 if previous is None else time - previous
            previous = time
            factors = rotation_factors(steps[0], steps[1], delta)
            state = predict(state, *factors, q_fixed)

            angles = [to_signed(step * delta, 16) * math.pi / 32768 for step in steps]
            rotation = [cmath.exp(1j * angle) for angle in angles]
            g = [g[0] * rotation[0], g[1] * rotation[1]]
            P = [[P[0][0] + q, P[0][1] * rotation[0] * rotation[1].conjugate()],
                 [P[1][0] * rotation[1] * rotation[0].conjugate(), P[1][1] + q]]

            truth = sum(gain * cmath.exp(1j * step * math.pi / 32768 * time)
                        for gain, step in zip(gains, steps))
            for _ in range(12):
                noise = complex(generator.gauss(0, 0.003), generator.gauss(0, 0.003))
                y = (round((truth + noise).real * 8192), round((truth + noise).imag * 8192))
                state = update(state, y, True, r_fixed)

                u = [P[0][0] + P[0][1], P[1][1] + P[1][0]]
                S = (u[0] + u[1]).real + r
                K = [u[0] / S, u[1] / S]
                error = complex(y[0], y[1]) / 8192 - g[0] - g[1]
                g = [g[0] + K[0] * error, g[1] + K[1] * error]
                P = [[P[0][0] - K[0] * u[0].conjugate(), P[0][1] - K[0] * u[1].conjugate()],
                     [P[1][0] - K[1] * u[0].conjugate(), P[1][1] - K[1] * u[1].conjugate()]]

            fixed = [complex(state[0], state[1]) / 8192, complex(state[2], state[3]) / 8192]
            worst = max(worst, abs(fixed[0] - g[0]), abs(fixed[1] - g[1]))
    assert worst < 0.004
    final = [complex(state[0], state[1]) / 8192, complex(state[2], state[3]) / 8192]
    time = 14 * 5 + 11
    for estimate, gain, step in zip(final, gains, steps):
        assert abs(estimate - gain * cmath.exp(1j * step * math.pi / 32768 * time)) < 0.02


# Transaction model

def enabled_tracker(first=0, size=8, noise_r=0x0100, noise_q=0x0010, p_init=0x4000,
                    release='1.1', noise_q_b=None):
    tracker = Tracker(release)
    tracker.write_register(REG_ALLOCATION, (size << 16) | first)
    tracker.write_register(REG_NOISE_R, noise_r)
    tracker.write_register(REG_NOISE_Q, noise_q)
    if noise_q_b is not None:
        tracker.write_register(REG_NOISE_Q_B, noise_q_b)
    tracker.write_register(REG_P_INIT, p_init)
    tracker.write_register(REG_CONTROL, 1)
    tracker.write_register(REG_COMMIT, 1)
    return tracker


def offer_symbol(tracker, slot, symbol, subcarriers, generator, last=True, amplitude=6000):
    subcarriers = list(subcarriers)
    for index, k in enumerate(subcarriers):
        data = 0
        for part in range(8):
            data |= (generator.randint(-amplitude, amplitude) & 0xFFFF) << (16 * part)
        tracker.beat(slot, symbol, k, data, last and index == len(subcarriers) - 1)


def test_write_back_clears_bits():
    """The testbench memories must overwrite, so the cases need words that clear bits."""
    generator = random.Random(5)
    tracker = enabled_tracker()
    offer_symbol(tracker, 0, 2, range(96), generator)
    first = {(e['bundle'], e['antenna'], e['layer']): e['data'] for e in tracker.estimates}
    words = [list(bank[:16]) for bank in tracker.banks]
    offer_symbol(tracker, 0, 11, range(96), generator)
    cleared = 0
    for antenna in range(4):
        for address in range(16):
            old = words[antenna][address]
            new = tracker.banks[antenna][address]
            if old & ~new:
                cleared += 1
                assert old | new != new
    assert cleared > 0
    assert tracker.clearing_writebacks >= cleared
    second = {(e['bundle'], e['antenna'], e['layer']): e['data'] for e in tracker.estimates[16:]}
    assert any(first[key] & ~second[key] for key in first)


def test_symbol_delta():
    tracker = enabled_tracker()
    assert tracker.symbol_delta(0, 2) == 0
    tracker.previous_dmrs = (0, 11)
    assert tracker.symbol_delta(2, 2) == 19
    assert tracker.symbol_delta(1, 2) == 5
    assert tracker.symbol_delta(0, 11) == 280
    assert tracker.symbol_delta(19, 2) == 14 * 19 - 9


def test_missing_pairs_and_core_reset_prefix():
    generator = random.Random(9)
    tracker = enabled_tracker(size=8)
    # beats up to subcarrier 50 settle bundle 0 only
    offer_symbol(tracker, 0, 2, range(0, 51), generator, last=False)
    assert not tracker.estimates
    tracker.core_reset()
    assert len(tracker.estimates) == 9 and tracker.estimates[-1]['marker']
    assert [e['bundle'] for e in tracker.estimates[:8]] == [0] * 8
    assert not tracker.enabled and tracker.step_a == 0

    tracker.write_register(REG_COMMIT, 1)
    tracker.estimates.clear()
    offer_symbol(tracker, 0, 2, range(60, 96), generator)
    # the restarted symbol has no pair of bundle 0
    assert len(tracker.estimates) == 16
    assert all(e['data'] == 0 for e in tracker.estimates[:8])
    assert all(e['data'] != 0 for e in tracker.estimates[8:])


def test_commit_waits_for_slot_boundary():
    generator = random.Random(2)
    tracker = enabled_tracker(size=8)
    offer_symbol(tracker, 0, 2, range(96), generator)
    tracker.write_register(REG_NOISE_Q, 0x0040)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.read_register(REG_COMMIT) == 1
    offer_symbol(tracker, 0, 11, range(96), generator)
    assert tracker.read_register(REG_COMMIT) == 1
    offer_symbol(tracker, 1, 2, range(96), generator)
    assert tracker.read_register(REG_COMMIT) == 0
    assert tracker.sweeps == 1


# Release 1.1: point B's q

def contexts(tracker):
    count = 2 * tracker._allocation()[2]
    return [unpack_state(bank[address]) for bank in tracker.banks for address in range(count)]


def test_predictor_adds_each_point_its_own_q():
    state = (100, -200, 300, -400, 1000, 2000, 50, -60)
    assert predict(state, IDENTITY, IDENTITY, IDENTITY, 7) == \
        predict(state, IDENTITY, IDENTITY, IDENTITY, 7, 7)
    predicted = predict(state, IDENTITY, IDENTITY, IDENTITY, 7, -300)
    assert predicted[4] == 1007 and predicted[5] == 1700
    predicted = predict((0, 0, 0, 0, 30000, 30000, 0, 0), IDENTITY, IDENTITY, IDENTITY,
                        -32768, 32767)
    assert predicted[4] == -2768 and predicted[5] == 32767


def test_release_1_0_ignores_address_0x00e():
    tracker = Tracker('1.0')
    assert tracker.read_register(REG_NOISE_Q_B) == 0
    tracker.write_register(REG_NOISE_Q_B, 0xFFFF_FFFF)
    assert tracker.read_register(REG_NOISE_Q_B) == 0
    assert REG_NOISE_Q_B not in tracker.shadow
    tracker.write_register(REG_COMMIT, 1)
    assert REG_NOISE_Q_B not in tracker.config
    for release in ('1.0', '1.1'):
        tracker = Tracker(release)
        tracker.write_register(0x00D, 0xFFFF_FFFF)
        assert tracker.read_register(0x00D) == 0


def test_unknown_release():
    with pytest.raises(ValueError):
        Tracker('1.2')


def test_noise_q_b_reset_value_and_read_back():
    tracker = Tracker('1.1')
    assert tracker.read_register(REG_NOISE_Q_B) == 0
    for pattern in (0xFFFF_FFFF, 0xA5A5_A5A5, 0x5A5A_5A5A, 0x0001_8000, 0):
        tracker.write_register(REG_NOISE_Q_B, pattern)
        assert tracker.read_register(REG_NOISE_Q_B) == pattern & 0x1_FFFF
        assert tracker.read_register(REG_NOISE_Q) == 0x0010
    tracker.write_register(REG_NOISE_Q_B, 0x0001_1234)
    tracker.core_reset()
    assert tracker.read_register(REG_NOISE_Q_B) == 0x0001_1234
    tracker.cfg_reset()
    assert tracker.read_register(REG_NOISE_Q_B) == 0


def run_traffic(tracker, seed=4):
    generator = random.Random(seed)
    offer_symbol(tracker, 0, 2, range(96), generator)
    offer_symbol(tracker, 0, 11, range(96), generator)
    offer_symbol(tracker, 1, 2, range(96), generator)
    return tracker


def test_separate_low_matches_release_1_0():
    reference = run_traffic(enabled_tracker(noise_q=0x0040, release='1.0',
                                            noise_q_b=NOISE_Q_B_SEPARATE | 0x0100))
    for noise_q_b in (None, 0x0000, 0xFFFF, 0x7000):
        tracker = run_traffic(enabled_tracker(noise_q=0x0040, noise_q_b=noise_q_b))
        assert tracker.estimates == reference.estimates
        assert contexts(tracker) == contexts(reference)


def test_separate_high_splits_p11_and_p22():
    reference = run_traffic(enabled_tracker(noise_q=0x0040))
    tracker = run_traffic(enabled_tracker(noise_q=0x0040, noise_q_b=NOISE_Q_B_SEPARATE | 0xFF00))
    assert all(reference_state[4] == reference_state[5] for reference_state in contexts(reference))
    assert all(state[4] != state[5] for state in contexts(tracker))
    assert tracker.estimates != reference.estimates

    # q_B equal to q_A with separate high is release 1.0 again
    same = run_traffic(enabled_tracker(noise_q=0x0040, noise_q_b=NOISE_Q_B_SEPARATE | 0x0040))
    assert same.estimates == reference.estimates


def test_noise_q_b_follows_the_commit_rules():
    generator = random.Random(6)
    tracker = enabled_tracker(noise_q=0x0040)
    assert tracker._noise_q_b() == 0x0040
    offer_symbol(tracker, 0, 2, range(96), generator)

    # enabled: taken at the slot boundary, and a second commit is ignored
    tracker.write_register(REG_NOISE_Q_B, NOISE_Q_B_SEPARATE | 0x0100)
    tracker.write_register(REG_COMMIT, 1)
    tracker.write_register(REG_NOISE_Q_B, NOISE_Q_B_SEPARATE | 0x0200)
    tracker.write_register(REG_COMMIT, 1)
    offer_symbol(tracker, 0, 11, range(96), generator)
    assert tracker._noise_q_b() == 0x0040
    offer_symbol(tracker, 1, 2, range(96), generator)
    assert tracker._noise_q_b() == 0x0100
    assert tracker.sweeps == 1

    # A configuration reset keeps the committed copy and a core reset clears it.
    tracker.cfg_reset()
    assert tracker._noise_q_b() == 0x0100
    tracker.core_reset()
    assert tracker.config[REG_NOISE_Q_B] == 0 and tracker._noise_q_b() == 0x0010

    # disabled: taken at once
    tracker.write_register(REG_NOISE_Q_B, NOISE_Q_B_SEPARATE | 0xFFF0)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.read_register(REG_COMMIT) == 0
    assert tracker._noise_q_b() == -16


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(REPOSITORY, 'model', 'make_cases.py'),
                    '--out', str(tmp_path)], check=True, capture_output=True)
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    names = sorted(name for name in os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(committed)
                           if os.path.isdir(os.path.join(committed, name)))
    for name in names:
        for file in ('stimulus.hex', 'expected.hex'):
            assert filecmp.cmp(os.path.join(tmp_path, name, file),
                               os.path.join(committed, name, file), shallow=False), (name, file)


def test_case_file_format():
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    for name in os.listdir(committed):
        folder = os.path.join(committed, name)
        if not os.path.isdir(folder):
            continue
        for file, digits in (('stimulus.hex', 40), ('expected.hex', 24)):
            with open(os.path.join(folder, file)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith('// generated by model/make_cases.py')
            assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:])
        with open(os.path.join(folder, 'stimulus.hex')) as handle:
            assert handle.read().splitlines()[-1][0] == 'f'


# Release 1.5: ID, STATUS.core_was_reset write-1-to-clear and STATUS.busy

def test_release_1_5_id():
    assert Tracker('1.5').read_register(REG_ID) == 0x4354_0002
    assert Tracker('1.1').read_register(REG_ID) == 0x4354_0001


def test_core_was_reset_write_one_to_clear():
    tracker = Tracker('1.5')
    for _ in range(3):
        assert tracker.read_register(REG_STATUS) == 0x2
    for data in (0, 0xFFFF_FFFD, 0x1, 0x10):
        tracker.write_register(REG_STATUS, data)
        assert tracker.read_register(REG_STATUS) == 0x2
    tracker.write_register(REG_STATUS, 0x2)
    assert tracker.read_register(REG_STATUS) == 0

    # the synchronized reset wins over a clearing write
    tracker.core_reset()
    tracker.hold_core_reset(True)
    tracker.write_register(REG_STATUS, 0xFFFF_FFFF)
    assert tracker.read_register(REG_STATUS) == 0x3
    tracker.hold_core_reset(False)
    assert tracker.read_register(REG_STATUS) == 0x2
    tracker.cfg_reset()
    assert tracker.read_register(REG_STATUS) == 0

    # release 1.1 clears on read and ignores the write
    tracker = Tracker('1.1')
    tracker.write_register(REG_STATUS, 0x2)
    assert tracker.read_register(REG_STATUS) == 0x2
    assert tracker.read_register(REG_STATUS) == 0


def test_busy_follows_the_order_of_operations():
    generator = random.Random(7)
    tracker = enabled_tracker(size=4, release='1.5')
    tracker.write_register(REG_STATUS, 0x2)
    assert tracker.status_busy is False

    # an open DMRS symbol with unsettled pairs
    offer_symbol(tracker, 0, 2, range(0, 10), generator, last=False)
    assert tracker.status_busy is True
    assert tracker.read_register(REG_STATUS) == 0x14
    offer_symbol(tracker, 0, 2, range(10, 48), generator)
    assert tracker.status_busy is None
    tracker.estimates_taken()
    assert tracker.read_register(REG_STATUS) == 0x4

    # Held estimates are not sent, so busy stays 1 and the count waits.
    tracker.hold_estimates(True)
    offer_symbol(tracker, 0, 11, range(48), generator)
    assert tracker.status_busy is True
    assert tracker.read_register(REG_ESTIMATE_COUNT) == 8
    with pytest.raises(TrackerError):
        tracker.estimates_taken()
    tracker.hold_estimates(False)
    assert tracker.status_busy is None
    assert tracker.read_register(REG_ESTIMATE_COUNT) == 16

    # a TRS beat leaves busy open, and a core reset clears it
    offer_symbol(tracker, 1, 4, range(2), generator, last=False)
    assert tracker.status_busy is None
    tracker.core_reset()
    assert tracker.status_busy is False


def test_release_1_5_predicts_as_release_1_1():
    for noise_q_b in (None, NOISE_Q_B_SEPARATE | 0xFF00):
        reference = run_traffic(enabled_tracker(noise_q=0x0040, noise_q_b=noise_q_b))
        tracker = run_traffic(enabled_tracker(noise_q=0x0040, noise_q_b=noise_q_b, release='1.5'))
        assert tracker.estimates == reference.estimates
        assert tracker.read_register(REG_DOPPLER_STEP) == reference.read_register(REG_DOPPLER_STEP)


def test_builder_refuses_undecided_busy():
    from model.make_cases import CaseBuilder
    case = CaseBuilder('undecided', 1, release='1.5')
    case.enable(0, 4)
    case.emit(0, 4, case.trs(0, 4, range(48)))
    with pytest.raises(AssertionError):
        case.read(REG_STATUS)

    # est_ready held over a second symbol would stop the stream
    case = CaseBuilder('held', 1, release='1.5')
    case.enable(0, 4)
    case.hold_estimates(True)
    case.emit(0, 2, case.dmrs(0, 2, range(48)))
    with pytest.raises(AssertionError):
        case.emit(0, 11, case.dmrs(0, 11, range(48)))

    # the release 1.1 testbench has neither operation
    case = CaseBuilder('old', 1, release='1.1')
    with pytest.raises(AssertionError):
        case.hold_estimates(True)
    with pytest.raises(AssertionError):
        case.core_reset(10, during=True)


def test_release_1_5_cases_against_release_1_1():
    from model import make_cases
    case = make_cases.case_status_clear()
    case.check_release_1_1()

    # a read outside ID and STATUS that differs stops the generator
    for index, line in enumerate(case.lines):
        word = int(line, 16)
        if word >> 156 == make_cases.OP_READ and (word >> 32) & 0x3FF == 0x011:
            case.lines[index] = '%040x' % (word ^ 1)
            break
    else:
        raise AssertionError('status_clear has no read of SYMBOL_COUNT')
    with pytest.raises(AssertionError):
        case.check_release_1_1()


LOCKED_CHANGES = [
    ('core_reset', 2046, 0x003, 0x0000_0000, 0x0000_0002),
    ('core_reset', 2057, 0x003, 0x0000_0004, 0x0000_0016),
    ('cfg_reset', 157, 0x000, 0x4354_0001, 0x4354_0002),
    ('registers', 5, 0x003, 0x0000_0000, 0x0000_0002),
    ('registers', 6, 0x000, 0x4354_0001, 0x4354_0002),
    ('registers', 111, 0x000, 0x4354_0001, 0x4354_0002),
    ('registers', 133, 0x003, 0x0000_0004, 0x0000_0014),
    ('split_registers', 5, 0x003, 0x0000_0000, 0x0000_0002),
    ('split_registers', 53, 0x003, 0x0000_0004, 0x0000_0014),
]


def test_release_1_5_versions_of_the_committed_cases(tmp_path):
    from model import make_cases
    result = subprocess.run([sys.executable, os.path.join(REPOSITORY, 'model', 'make_cases.py'),
                             '--release-1.5-locked', str(tmp_path)],
                            check=True, capture_output=True, text=True)
    assert '9 reads of the committed cases change on release 1.5' in result.stdout
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    names = sorted(name for name in os.listdir(committed)
                   if os.path.isdir(os.path.join(committed, name)) and not name.startswith('status_')
                   and name not in RELEASE_1_6_NAMES + RELEASE_1_7_NAMES)
    assert sorted(make_cases.compare_locked(committed, str(tmp_path), names)) == sorted(LOCKED_CHANGES)

    # any other change stops the comparison
    path = tmp_path / 'stalls' / 'stimulus.hex'
    lines = path.read_text().splitlines()
    lines[5] = lines[5][:-1] + ('0' if lines[5][-1] != '0' else '1')
    path.write_text('\n'.join(lines) + '\n')
    with pytest.raises(SystemExit):
        make_cases.compare_locked(committed, str(tmp_path), names)


# Release 1.6: the idle commit

def quiet_tracker(release='1.6'):
    generator = random.Random(11)
    tracker = enabled_tracker(size=4, release=release)
    offer_symbol(tracker, 0, 2, range(48), generator)
    tracker.estimates_taken()
    tracker.elapse(1500, 1508)
    return tracker, generator


def test_release_1_6_id_and_status():
    tracker = Tracker('1.6')
    assert tracker.read_register(REG_ID) == 0x4354_0002
    assert tracker.read_register(REG_STATUS) == 0x2
    tracker.write_register(REG_STATUS, 0x2)
    assert tracker.read_register(REG_STATUS) == 0


def test_idle_commit_taken_during_the_idle():
    for release, pending in (('1.5', 1), ('1.6', 0)):
        tracker, _ = quiet_tracker(release)
        tracker.write_register(REG_CONTROL, 0)
        tracker.write_register(REG_COMMIT, 1)
        assert tracker.read_register(REG_COMMIT) == 1
        tracker.elapse(IDLE_COMMIT_CYCLES - IDLE_COMMIT_MARGIN - 1600,
                       IDLE_COMMIT_CYCLES - IDLE_COMMIT_MARGIN - 1600)
        assert tracker.read_register(REG_COMMIT) == 1
        tracker.elapse(4 * IDLE_COMMIT_MARGIN, 4 * IDLE_COMMIT_MARGIN)
        assert tracker.read_register(REG_COMMIT) == pending
        assert tracker.enabled == bool(pending)


def test_idle_commit_taken_at_once_after_the_idle():
    tracker, generator = quiet_tracker()
    tracker.elapse(IDLE_COMMIT_CYCLES + IDLE_COMMIT_MARGIN, IDLE_COMMIT_CYCLES + IDLE_COMMIT_MARGIN)
    tracker.write_register(REG_NOISE_Q, 0x0100)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.read_register(REG_COMMIT) == 0
    assert tracker._noise_q() == 0x0100 and tracker.sweeps == 1

    # an allocation change sweeps, as at a slot boundary
    tracker.write_register(REG_ALLOCATION, (8 << 16) | 4)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.read_register(REG_COMMIT) == 0 and tracker.sweeps == 2

    # the next slot runs with the new configuration
    offer_symbol(tracker, 1, 2, range(48, 144), generator)
    assert tracker.read_register(REG_ESTIMATE_COUNT) == 8 + 16


def test_idle_count_is_cleared():
    # by a beat
    tracker, generator = quiet_tracker()
    almost = IDLE_COMMIT_CYCLES - 4 * IDLE_COMMIT_MARGIN
    tracker.elapse(almost, almost)
    offer_symbol(tracker, 1, 2, range(2), generator, last=False)
    offer_symbol(tracker, 1, 2, range(2, 48), generator)
    tracker.estimates_taken()
    tracker.write_register(REG_COMMIT, 1)
    tracker.elapse(4 * IDLE_COMMIT_MARGIN, 4 * IDLE_COMMIT_MARGIN)
    assert tracker.read_register(REG_COMMIT) == 1

    # by a disable and by a core reset
    for clear in ('disable', 'core reset'):
        tracker, _ = quiet_tracker()
        tracker.elapse(IDLE_COMMIT_CYCLES, IDLE_COMMIT_CYCLES)
        if clear == 'disable':
            tracker.write_register(REG_CONTROL, 0)
            tracker.write_register(REG_COMMIT, 1)
            assert not tracker.enabled
            tracker.write_register(REG_CONTROL, 1)
        else:
            tracker.core_reset()
        tracker.write_register(REG_COMMIT, 1)
        assert tracker.enabled
        tracker.write_register(REG_NOISE_Q, 0x0100)
        tracker.write_register(REG_COMMIT, 1)
        assert tracker.read_register(REG_COMMIT) == 1


def test_undecided_idle_commit_raises():
    # close to the threshold
    tracker, _ = quiet_tracker()
    tracker.write_register(REG_COMMIT, 1)
    with pytest.raises(TrackerError):
        tracker.elapse(IDLE_COMMIT_CYCLES - 1500, IDLE_COMMIT_CYCLES - 1500)

    # no drain since the last beat, so the block may still be working
    tracker, generator = quiet_tracker()
    offer_symbol(tracker, 1, 2, range(48), generator)
    tracker.write_register(REG_COMMIT, 1)
    with pytest.raises(TrackerError):
        tracker.elapse(IDLE_COMMIT_CYCLES * 2, IDLE_COMMIT_CYCLES * 2)

    # a symbol left open
    tracker, generator = quiet_tracker()
    offer_symbol(tracker, 1, 4, range(10), generator, last=False)
    tracker.estimates_taken()
    tracker.write_register(REG_COMMIT, 1)
    with pytest.raises(TrackerError):
        tracker.elapse(IDLE_COMMIT_CYCLES * 2, IDLE_COMMIT_CYCLES * 2)

    # a commit written once the count may have completed
    tracker, _ = quiet_tracker()
    tracker.elapse(IDLE_COMMIT_CYCLES - 2000, IDLE_COMMIT_CYCLES)
    with pytest.raises(TrackerError):
        tracker.write_register(REG_COMMIT, 1)


def test_beat_of_the_same_slot_after_an_idle_commit_raises():
    tracker, generator = quiet_tracker()
    tracker.write_register(REG_COMMIT, 1)
    tracker.elapse(IDLE_COMMIT_CYCLES * 2, IDLE_COMMIT_CYCLES * 2)
    assert tracker.read_register(REG_COMMIT) == 0
    with pytest.raises(TrackerError):
        offer_symbol(tracker, 0, 11, range(48), generator)
    offer_symbol(tracker, 1, 2, range(48), generator)


def test_builder_tracks_the_idle_count():
    from model.make_cases import CaseBuilder, IDLE_COMMIT_WAIT
    case = CaseBuilder('idle', 1, release='1.6')
    case.enable(0, 4)
    case.emit(0, 2, case.dmrs(0, 2, range(48)))
    case.drain()
    case.write(REG_CONTROL, 0)
    case.write(REG_COMMIT, 1)
    with pytest.raises(AssertionError):
        case.idle(IDLE_COMMIT_CYCLES - 2000)

    case = CaseBuilder('idle', 1, release='1.6')
    case.enable(0, 4)
    case.emit(0, 2, case.dmrs(0, 2, range(48)))
    case.drain()
    case.idle(IDLE_COMMIT_WAIT)
    case.write(REG_NOISE_Q, 0x0100)
    case.write(REG_COMMIT, 1)
    assert case.read(REG_COMMIT) == 0
    assert case.replay('1.6')[1][-1] == (REG_COMMIT, 0)
    assert case.replay('1.5')[1][-1] == (REG_COMMIT, 1)


def test_release_1_6_may_offer_dmrs_behind_new_steps():
    from model.make_cases import CaseBuilder, allocation_subcarriers
    for release, refused in (('1.5', True), ('1.6', False)):
        case = CaseBuilder('steps', 3, release=release)
        case.enable(0, 8, dmrs_symbols=0x1004)
        band = allocation_subcarriers(0, 8)
        case.emit(0, 4, case.trs(0, 4, band))
        case.emit(0, 8, case.trs(0, 8, band))
        if refused:
            with pytest.raises(AssertionError):
                case.emit(0, 12, case.dmrs(0, 12, band))
        else:
            case.emit(0, 12, case.dmrs(0, 12, band))


RELEASE_1_6_NAMES = ['pair_alias', 'pair_alias_high', 'late_first_pair', 'reset_high_pair',
                     'commit_seed', 'commit_seed_map', 'steps_pending', 'boundary_doppler',
                     'boundary_dmrs', 'first_symbol', 'idle_commit', 'reset_ports']


def test_release_1_6_cases_are_current(tmp_path):
    from model import make_cases
    assert [make.__name__[5:] for make in make_cases.RELEASE_1_6_CASES] == RELEASE_1_6_NAMES
    result = subprocess.run([sys.executable, os.path.join(REPOSITORY, 'model', 'make_cases.py'),
                             '--out', str(tmp_path)] + RELEASE_1_6_NAMES,
                            check=True, capture_output=True, text=True)
    assert 'idle_commit: release 1.5 stops' in result.stdout
    assert result.stdout.count('the same estimates and reads as release 1.5') == 11
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    for name in RELEASE_1_6_NAMES:
        for file in ('stimulus.hex', 'expected.hex'):
            assert filecmp.cmp(os.path.join(tmp_path, name, file),
                               os.path.join(committed, name, file), shallow=False), (name, file)


def test_release_1_6_keeps_the_release_1_5_cases(tmp_path):
    from model import make_cases
    script = os.path.join(REPOSITORY, 'model', 'make_cases.py')
    subprocess.run([sys.executable, script, '--release-1.5-locked', str(tmp_path / 'locked')],
                   check=True, capture_output=True)
    subprocess.run([sys.executable, script, '--release-1.6', str(tmp_path / 'new')],
                   check=True, capture_output=True)
    names = sorted(os.listdir(tmp_path / 'locked'))
    assert len(names) == 22 and not set(names) & set(RELEASE_1_6_NAMES)
    assert make_cases.compare_files(str(tmp_path / 'locked'), str(tmp_path / 'new'), names) == []

    # a changed file is listed
    path = tmp_path / 'new' / 'stalls' / 'expected.hex'
    path.write_text(path.read_text().replace('0', '1', 1))
    assert make_cases.compare_files(str(tmp_path / 'locked'), str(tmp_path / 'new'),
                                    names) == [('stalls', 'expected.hex')]


# Release 1.7: the idle commit ends an open TRS symbol

IDLE_WAIT = IDLE_COMMIT_CYCLES + 4 * IDLE_COMMIT_MARGIN


def trs_pair_tracker(release, last, second=True):
    """TRS 4 and, with second, TRS 8 over two bundles, the last symbol ended by pilot_last or not."""
    generator = random.Random(21)
    tracker = enabled_tracker(size=8, release=release)
    offer_symbol(tracker, 0, 4, range(96), generator, last=last or second, amplitude=20000)
    if second:
        offer_symbol(tracker, 0, 8, range(96), generator, last=last, amplitude=20000)
    tracker.estimates_taken()
    tracker.elapse(1500, 1508)
    return tracker


def test_release_1_7_id_and_status():
    tracker = Tracker('1.7')
    assert tracker.read_register(REG_ID) == 0x4354_0002
    assert tracker.read_register(REG_STATUS) == 0x2
    tracker.write_register(REG_STATUS, 0x2)
    assert tracker.read_register(REG_STATUS) == 0


def test_idle_commit_ends_an_open_trs_symbol():
    steps = trs_pair_tracker('1.7', last=True).read_register(REG_DOPPLER_STEP)
    assert steps & 0xFFFF and steps >> 16

    # The steps are made before the sweep of the new allocation.
    tracker = trs_pair_tracker('1.7', last=False)
    assert tracker.read_register(REG_DOPPLER_STEP) == 0
    tracker.write_register(REG_ALLOCATION, (4 << 16) | 20)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.read_register(REG_COMMIT) == 1
    tracker.elapse(IDLE_WAIT, IDLE_WAIT)
    assert tracker.read_register(REG_COMMIT) == 0
    assert tracker.current is None and tracker.sweeps == 2
    assert tracker.read_register(REG_DOPPLER_STEP) == steps

    # Release 1.6 cannot tell whether its count runs with the symbol open.
    tracker = trs_pair_tracker('1.6', last=False)
    tracker.write_register(REG_ALLOCATION, (4 << 16) | 20)
    tracker.write_register(REG_COMMIT, 1)
    with pytest.raises(TrackerError):
        tracker.elapse(IDLE_WAIT, IDLE_WAIT)


def test_idle_commit_that_disables_keeps_the_steps():
    steps = trs_pair_tracker('1.7', last=True).read_register(REG_DOPPLER_STEP)
    tracker = trs_pair_tracker('1.7', last=False)
    tracker.write_register(REG_CONTROL, 0)
    tracker.write_register(REG_COMMIT, 1)
    tracker.elapse(IDLE_WAIT, IDLE_WAIT)
    assert not tracker.enabled and tracker.read_register(REG_DOPPLER_STEP) == steps

    # the enabling commit sweeps and keeps them
    tracker.write_register(REG_CONTROL, 1)
    tracker.write_register(REG_COMMIT, 1)
    assert tracker.enabled and tracker.sweeps == 2
    assert tracker.read_register(REG_DOPPLER_STEP) == steps
    offer_symbol(tracker, 1, 2, range(96), random.Random(22))
    assert tracker.read_register(REG_ESTIMATE_COUNT) == 16


def test_idle_commit_ends_an_open_first_trs_symbol():
    reference = trs_pair_tracker('1.7', last=True, second=False)
    tracker = trs_pair_tracker('1.7', last=False, second=False)
    assert tracker.current is not None and tracker.current.kind == 'trs_first'

    # a commit without a sweep, so the sums stay in the banks
    tracker.write_register(REG_NOISE_Q, 0x0100)
    tracker.write_register(REG_COMMIT, 1)
    tracker.elapse(IDLE_WAIT, IDLE_WAIT)
    assert tracker.read_register(REG_COMMIT) == 0 and tracker.sweeps == 1
    sums = [bank[TRS_SUM_BASE:TRS_SUM_BASE + 2] for bank in tracker.banks]
    assert sums == [bank[TRS_SUM_BASE:TRS_SUM_BASE + 2] for bank in reference.banks]
    assert any(word for bank in sums for word in bank)


def test_idle_commit_ends_an_open_other_symbol():
    for release, taken in (('1.6', False), ('1.7', True)):
        tracker, generator = quiet_tracker(release)
        offer_symbol(tracker, 1, 6, range(10), generator, last=False)
        tracker.estimates_taken()
        tracker.write_register(REG_COMMIT, 1)
        if taken:
            tracker.elapse(IDLE_WAIT, IDLE_WAIT)
            assert tracker.read_register(REG_COMMIT) == 0 and tracker.current is None
        else:
            with pytest.raises(TrackerError):
                tracker.elapse(IDLE_WAIT, IDLE_WAIT)


def test_open_dmrs_symbol_still_stops_the_idle_count():
    tracker, generator = quiet_tracker('1.7')
    offer_symbol(tracker, 1, 2, range(10), generator, last=False)
    tracker.estimates_taken()
    tracker.write_register(REG_COMMIT, 1)
    with pytest.raises(TrackerError):
        tracker.elapse(IDLE_WAIT, IDLE_WAIT)


def test_open_trs_symbol_without_a_commit_stays_open():
    generator = random.Random(23)
    beats = []
    for k in range(96):
        data = 0
        for part in range(8):
            data |= (generator.randint(-20000, 20000) & 0xFFFF) << (16 * part)
        beats.append((k, data))

    steps = []
    for pause in (False, True):
        tracker = enabled_tracker(size=8, release='1.7')
        for k, data in beats:
            tracker.beat(0, 4, k, data, k == 95)
        for k, data in beats[:50]:
            tracker.beat(0, 8, k, data, False)
        if pause:
            tracker.estimates_taken()
            tracker.elapse(IDLE_WAIT, IDLE_WAIT)
            assert tracker.current is not None and tracker.current.kind == 'trs_second'
        for k, data in beats[50:]:
            tracker.beat(0, 8, k, data, k == 95)
        steps.append(tracker.read_register(REG_DOPPLER_STEP))
    assert steps[0] == steps[1] != 0


def test_builder_takes_an_idle_commit_with_trs_open():
    from model.make_cases import CaseBuilder, allocation_subcarriers
    for release in ('1.6', '1.7'):
        case = CaseBuilder('open', 5, release=release)
        case.enable(0, 8)
        band = allocation_subcarriers(0, 8)
        case.emit(0, 4, case.trs(0, 4, band))
        case.emit(0, 8, case.trs(0, 8, band), last=False)
        case.drain()
        case.write(REG_ALLOCATION, (4 << 16) | 8)
        case.write(REG_COMMIT, 1)
        if release == '1.6':
            with pytest.raises(AssertionError):
                case.idle(IDLE_WAIT)
            continue
        case.idle(IDLE_WAIT)
        assert case.read(REG_COMMIT) == 0
        steps = case.read(REG_DOPPLER_STEP)
        assert steps and case.replay('1.7')[1][-1] == (REG_DOPPLER_STEP, steps)
        with pytest.raises(TrackerError):
            case.replay('1.6')


RELEASE_1_7_NAMES = ['idle_open_trs', 'idle_open_trs_disable']


def test_release_1_7_cases_are_current(tmp_path):
    from model import make_cases
    assert [make.__name__[5:] for make in make_cases.RELEASE_1_7_CASES] == RELEASE_1_7_NAMES
    result = subprocess.run([sys.executable, os.path.join(REPOSITORY, 'model', 'make_cases.py'),
                             '--out', str(tmp_path)] + RELEASE_1_7_NAMES,
                            check=True, capture_output=True, text=True)
    assert result.stdout.count('release 1.6 stops') == 2
    assert result.stdout.count('without bundle 10') == 2
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    for name in RELEASE_1_7_NAMES:
        for file in ('stimulus.hex', 'expected.hex'):
            assert filecmp.cmp(os.path.join(tmp_path, name, file),
                               os.path.join(committed, name, file), shallow=False), (name, file)


def test_release_1_7_keeps_the_release_1_6_cases(tmp_path):
    from model import make_cases
    script = os.path.join(REPOSITORY, 'model', 'make_cases.py')
    subprocess.run([sys.executable, script, '--release-1.6', str(tmp_path / 'old')],
                   check=True, capture_output=True)
    result = subprocess.run([sys.executable, script, '--release-1.7', str(tmp_path / 'new')],
                            check=True, capture_output=True, text=True)
    names = sorted(os.listdir(tmp_path / 'old'))
    committed = os.path.join(REPOSITORY, 'tests', 'cases')
    assert names == sorted(name for name in os.listdir(committed)
                           if os.path.isdir(os.path.join(committed, name))
                           and name not in RELEASE_1_7_NAMES)
    assert sorted(os.listdir(tmp_path / 'new')) == sorted(names + RELEASE_1_7_NAMES)
    assert make_cases.compare_files(str(tmp_path / 'old'), str(tmp_path / 'new'), names) == []
    # the release 1.7 cases themselves are the committed ones
    assert make_cases.compare_files(committed, str(tmp_path / 'new'), RELEASE_1_7_NAMES) == []
    assert 'idle_open_trs' in result.stdout

    # a changed file is listed
    path = tmp_path / 'new' / 'workload' / 'expected.hex'
    path.write_text(path.read_text().replace('0', '1', 1))
    assert make_cases.compare_files(str(tmp_path / 'old'), str(tmp_path / 'new'),
                                    names) == [('workload', 'expected.hex')]
