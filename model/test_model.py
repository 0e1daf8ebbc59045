import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fhgw_model as fm
from fhgw_model import (Lane, Top, Table, user_word, slot_word, lane_word, dif, dit, BITREV_11,
                        BITREV_12, COS_QUARTER, SIN_QUARTER, COS, SIN)
from signals import UserSignal, Channel, dmrs_grid, data_grid, time_symbol

SCALE_FFT = 0xAAA
SCALE_CIR = 0x7FC | 0x400 << 11


def shifts(scale, stages):
    return bin(scale & ((1 << stages) - 1)).count("1")


def random_points(seed, count, amplitude):
    rng = np.random.default_rng(seed)
    re = np.round(rng.standard_normal(count) * amplitude).astype(np.int64)
    im = np.round(rng.standard_normal(count) * amplitude).astype(np.int64)
    return re, im


# TWIDDLES

def test_cordic_within_bound():
    r = np.arange(1024)
    ideal_c = 32767 * np.cos(2 * np.pi * r / 4096)
    ideal_s = 32767 * np.sin(2 * np.pi * r / 4096)
    assert np.abs(COS_QUARTER - ideal_c).max() <= 1.71
    assert np.abs(SIN_QUARTER - ideal_s).max() <= 1.71
    assert COS_QUARTER.min() >= 0 and COS_QUARTER.max() <= 32767
    assert SIN_QUARTER.min() >= 0 and SIN_QUARTER.max() <= 32767


def test_folded_circle():
    e = np.arange(4096)
    assert np.abs(COS - 32767 * np.cos(2 * np.pi * e / 4096)).max() <= 1.71
    assert np.abs(SIN - 32767 * np.sin(2 * np.pi * e / 4096)).max() <= 1.71


# TRANSFORMS

def test_forward_4096_matches_numpy():
    re, im = random_points(1, 4096, 1200)
    xr, xi = dif(re, im, False, SCALE_FFT)
    out = (xr + 1j * xi)[BITREV_12]
    ref = np.fft.fft(re + 1j * im) / 2 ** shifts(SCALE_FFT, 12)
    error = np.abs(out - ref)
    # Round-half-up bias of the shifted stages gathers in the lowest bins.
    assert error[16:].max() < 8
    assert error.max() < 40
    assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_inverse_2048_matches_numpy():
    re, im = random_points(2, 2048, 1500)
    yr, yi = dif(re, im, True, SCALE_CIR & 0x7FF)
    out = (yr + 1j * yi)[BITREV_11]
    ref = np.fft.ifft(re + 1j * im) * 2048 / 2 ** shifts(SCALE_CIR, 11)
    error = np.abs(out - ref)
    assert error[16:].max() < 8
    assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_back_2048_matches_numpy():
    rng = np.random.default_rng(3)
    taps = rng.choice(2048, 40, replace=False)
    re = np.zeros(2048, dtype=np.int64)
    im = np.zeros(2048, dtype=np.int64)
    re[taps] = np.round(rng.standard_normal(40) * 1500)
    im[taps] = np.round(rng.standard_normal(40) * 1500)
    scale = SCALE_CIR >> 11
    zr, zi = dit(re[BITREV_11], im[BITREV_11], scale)
    ref = np.fft.fft(re + 1j * im) / 2 ** shifts(scale, 11)
    error = np.abs(zr + 1j * zi - ref)
    assert error.max() < 8
    assert np.sqrt(np.mean(error ** 2)) < 3


def test_saturation_instead_of_wrap():
    re = np.full(4096, 16383, dtype=np.int64)
    im = np.zeros(4096, dtype=np.int64)
    xr, xi = dif(re, im, False, 0)
    assert xr.max() == 32767


# GOLD SEQUENCE

def test_c_init_per_symbol():
    assert fm.dmrs_c_init(0, 0, 0, 2) == 393216
    assert fm.dmrs_c_init(0, 0, 0, 7) == 1048576
    assert fm.dmrs_c_init(0, 0, 0, 11) == 1572864


def test_gold_zero_seed_is_x1():
    c = fm.gold(0, 40)
    x1 = [1] + [0] * 30
    for k in range(1600 + 40):
        x1.append(x1[k + 3] ^ x1[k])
    assert list(c) == x1[1600:1640]


# ROTATION BY THE SIGNED DELAY

def single_path_lane(delays, gains, rotation=True):
    rng = np.random.default_rng(7)
    users = [UserSignal(0, 10, 100, Channel([(delays[0], gains[0])]), "qpsk"),
             UserSignal(1, 150, 100, Channel([(delays[1], gains[1])]), "qam16")]
    words = [slot_word(77, 0, 1, [2]),
             user_word(10, 100, pre=3, post=8),
             user_word(150, 100, pre=3, post=8),
             SCALE_FFT, SCALE_CIR, lane_word(rotation=rotation)]
    lane = Lane()
    lane.set_lock(1)
    lane.set_ready()
    for addr, word in enumerate(words):
        lane.cfg(addr, word)
    lane.cfg(6, 0x20)
    table = Table(words)
    feed(lane, time_symbol(dmrs_grid(users, table.n_id, 0, table.comb, 4, 2), rng, snr_db=40),
         (2, 4, 0, False))
    grid, sent = data_grid(users, rng)
    feed(lane, time_symbol(grid, rng, snr_db=40), (3, 4, 0, False))
    return lane, sent


def feed(lane, samples, start):
    for k, iq in enumerate(samples):
        lane.sample(int(iq), start if k == 0 else None)


def phase_spread(section, sent, gain):
    n, values = sent
    received = section.re + 1j * section.im
    residual = received / values / gain
    return np.std(np.angle(residual))


@pytest.mark.parametrize("rotation", [True, False])
def test_signed_delay_recovers_phase(rotation):
    gains = [0.8 * np.exp(0.4j), 0.7 * np.exp(-1.1j)]
    lane, sent = single_path_lane([-2, 5], gains, rotation)
    assert lane.held_valid == [True, True]
    assert lane.held_delay == [-2, 5]
    data = [s for s in lane.sections if not s.dmrs]
    assert [s.user for s in data] == [0, 1]
    for section in data:
        spread = phase_spread(section, sent[section.user], gains[section.user])
        if rotation:
            assert (section.desc >> 19) & 1 == 1
            assert section.delay == [-2, 5][section.user]
            assert spread < 0.05
        else:
            assert (section.desc >> 19) & 1 == 0
            assert section.delay == 0
            assert spread > 0.5
    response = [s for s in lane.sections if s.dmrs][0]
    assert response.delay == 0


def test_peak_offset_rotation_would_fail():
    gains = [0.8, 0.7]
    lane, sent = single_path_lane([-2, 5], gains)
    section = [s for s in lane.sections if not s.dmrs and s.user == 1][0]
    first = 12 * section.start
    x_re, x_im = lane.symbols[-1]["fft"]
    wrong_re, wrong_im = fm.data_res(x_re, x_im, first, 12 * section.count, 1029)
    wrong = fm.Section(section.desc, wrong_re, wrong_im)
    assert phase_spread(section, sent[1], gains[1]) < 0.05
    assert phase_spread(wrong, sent[1], gains[1]) > 0.5


def test_rotation_factor_recursion():
    f_re, f_im = fm.rotation_factors(0, 3276, 37)
    n = np.arange(3276)
    ideal = 32767 * np.exp(2j * np.pi * (n - 1638) * 37 / 4096)
    assert np.abs(f_re + 1j * f_im - ideal).max() < 4


# WINDOWS

def test_window_mask_per_user_widths():
    words = [slot_word(1, 0, 0, [1]), user_word(0, 10, pre=1, post=3),
             user_word(20, 10, pre=30, post=50), SCALE_FFT, SCALE_CIR, lane_word()]
    keep = fm.window_mask(Table(words), [2046, 600])
    assert sorted(np.flatnonzero(keep[:100])) == [0, 1]
    assert keep[2045:].all() and not keep[2044]
    assert keep[570:651].all() and not keep[569] and not keep[651]
    assert np.count_nonzero(keep) == 5 + 81


def test_window_mask_skips_invalid_user():
    words = [slot_word(1, 0, 0, [1]), user_word(0, 10, valid=False, pre=4, post=12),
             user_word(20, 10, pre=2, post=2), SCALE_FFT, SCALE_CIR, lane_word()]
    keep = fm.window_mask(Table(words), [0, 1000])
    assert list(np.flatnonzero(keep)) == [998, 999, 1000, 1001, 1002]


# NOISE THRESHOLD (ECO)

def eco_table(pre0, post0, pre1, post1, multiple, valid=(True, True)):
    return Table([slot_word(1, 0, 0, [1]), user_word(0, 10, valid=valid[0], pre=pre0, post=post0),
                  user_word(20, 10, valid=valid[1], pre=pre1, post=post1), SCALE_FFT, SCALE_CIR,
                  lane_word() | multiple << 24])


def flat_profile(keep, outside, inside):
    # Every point outside the windows gets the value outside, every window point inside.
    re = np.where(keep, inside[0], outside[0]).astype(np.int64)
    im = np.where(keep, inside[1], outside[1]).astype(np.int64)
    return re, im


def test_threshold_field_is_bits_31_to_24():
    assert eco_table(4, 12, 4, 12, 0xA5).threshold == 0xA5
    assert Table([0] * 5 + [0x00FFFFFF]).threshold == 0
    assert Table([0] * 5 + [0xFF000000]).threshold == 255


def test_threshold_at_and_around_the_floor():
    table = eco_table(4, 12, 4, 12, 17)
    keep = fm.window_mask(table, [10, 1030])
    re, im = flat_profile(keep, (4, 0), (0, 0))
    # powers 16, 17 and 18 at three window points, every outside point at 16
    re[8], im[8] = 4, 0
    re[9], im[9] = 4, 1
    re[10], im[10] = 3, 3
    gated, floor = fm.noise_gate(re, im, keep, 17)
    assert floor.count == 2048 - 34
    assert floor.total == 16 * floor.count
    assert floor.threshold == 17
    assert not gated[8] and gated[9] and gated[10]
    assert not gated[~keep].any()
    # one outside point a little louder raises the threshold to 18
    outside = np.flatnonzero(~keep)[0]
    im[outside] = 1
    gated, floor = fm.noise_gate(re, im, keep, 17)
    assert floor.threshold == 18
    assert not gated[9] and gated[10]


def test_threshold_zero_keeps_the_window():
    rng = np.random.default_rng(41)
    for multiple in (0,):
        for _ in range(20):
            pre0, post0, pre1, post1 = (int(v) for v in rng.integers(0, 64, 4))
            table = eco_table(pre0, post0, pre1, post1, multiple)
            peaks = [int(rng.integers(0, 2048)), int(rng.integers(512, 1536))]
            keep = fm.window_mask(table, peaks)
            re, im = random_points(int(rng.integers(1 << 30)), 2048, 300)
            gated, floor = fm.noise_gate(re, im, keep, multiple)
            assert floor.threshold == 0
            assert (gated == keep).all()


def test_threshold_zero_gives_the_frozen_response():
    re, im = random_points(42, 4096, 900)
    xr, xi = dif(re, im, False, SCALE_FFT)
    table = eco_table(4, 12, 30, 50, 0)
    frozen = fm.dmrs_path(xr[BITREV_12], xi[BITREV_12], table, 3, 2)
    eco = fm.dmrs_path(xr[BITREV_12], xi[BITREV_12], table, 3, 2, eco=True)
    assert eco.floor is None
    assert (frozen.response[0] == eco.response[0]).all() and (frozen.response[1] == eco.response[1]).all()
    gated = fm.dmrs_path(xr[BITREV_12], xi[BITREV_12], eco_table(4, 12, 30, 50, 64), 3, 2, eco=True)
    assert gated.floor.threshold > 0
    assert np.count_nonzero(gated.keep) < np.count_nonzero(gated.window)


def test_widest_and_overlapping_windows():
    table = eco_table(63, 63, 63, 63, 255)
    keep = fm.window_mask(table, [0, 1024])
    assert np.count_nonzero(keep) == 254
    re, im = random_points(43, 2048, 200)
    _, floor = fm.noise_gate(re, im, keep, 255)
    assert floor.count == 1794
    # peaks 20 points apart: the windows share 107 points, which count once
    keep = fm.window_mask(table, [500, 520])
    assert np.count_nonzero(keep) == 147
    _, floor = fm.noise_gate(re, im, keep, 255)
    assert floor.count == 2048 - 147


def test_largest_values_fit_the_registers():
    # every point at full power and the largest multiple: S in 43 bits, M S in 51, T in 37
    table = eco_table(63, 63, 63, 63, 255)
    keep = fm.window_mask(table, [0, 1024])
    re, im = flat_profile(keep, (-32768, -32768), (0, 0))
    _, floor = fm.noise_gate(re, im, keep, 255)
    assert floor.total < 1 << 43
    assert 255 * floor.total < 1 << 51
    assert floor.threshold < 1 << 37
    assert floor.threshold > 1 << 31


def gate_schedule(re, im, table, peaks, multiple):
    # The two passes as the noise unit runs them: residues of each valid user's window, user 1's
    # residues inside user 0's range skipped, the total less the window powers, a shift-and-add
    # product and a restoring division.
    power = re * re + im * im
    keep = fm.window_mask(table, peaks)
    ranges = [((peaks[u] - user.pre) % 512, user.pre + user.post + 1)
              for u, user in enumerate(table.users) if user.valid]
    scan = []
    for index, (first, length) in enumerate(ranges):
        for k in range(length):
            residue = (first + k) % 512
            skip = index == 1 and (residue - ranges[0][0]) % 512 < ranges[0][1]
            if not skip:
                scan.append(residue)
    total = int(power.sum())
    inside = 0
    for residue in scan:
        for n in (residue, residue + 512, residue + 1024, residue + 1536):
            if keep[n]:
                total -= int(power[n])
                inside += 1
    count = 2048 - inside
    product = 0
    for bit in range(7, -1, -1):
        product = 2 * product + (total if (multiple >> bit) & 1 else 0)
    divisor = 16 * count
    remainder = product >> 37
    quotient = 0
    for bit in range(36, -1, -1):
        remainder = (remainder << 1) | ((product >> bit) & 1)
        assert remainder < 2 * divisor
        taken = remainder >= divisor
        if taken:
            remainder -= divisor
        quotient = (quotient << 1) | int(taken)
    threshold = quotient + int(remainder != 0)
    gated_re = re.copy()
    gated_im = im.copy()
    for residue in scan:
        for n in (residue, residue + 512, residue + 1024, residue + 1536):
            if power[n] < threshold:
                gated_re[n] = 0
                gated_im[n] = 0
    return threshold, np.where(keep, gated_re, 0), np.where(keep, gated_im, 0)


def test_two_passes_follow_the_rule():
    rng = np.random.default_rng(44)
    for trial in range(40):
        pre0, post0, pre1, post1 = (int(v) for v in rng.integers(0, 64, 4))
        valid = [(True, True), (True, False), (False, True)][trial % 3]
        multiple = int(rng.integers(1, 256)) if trial % 5 else 255
        table = eco_table(pre0, post0, pre1, post1, multiple, valid)
        if trial % 4 == 0:
            peaks = [int(rng.integers(480, 512)), int(rng.integers(512, 544))]
        else:
            peaks = [int(rng.integers(0, 2048)), int(rng.integers(512, 1536))]
        re, im = random_points(int(rng.integers(1 << 30)), 2048, int(rng.integers(20, 3000)))
        keep = fm.window_mask(table, peaks)
        gated, floor = fm.noise_gate(re, im, keep, multiple)
        threshold, gated_re, gated_im = gate_schedule(re, im, table, peaks, multiple)
        assert threshold == floor.threshold
        assert (gated_re == np.where(gated, re, 0)).all()
        assert (gated_im == np.where(gated, im, 0)).all()


def test_user_one_alone_inside_user_zero_residues():
    # User 0 not valid, its fields at 63 and 63 and its search peak at 3, so all 17 residues of user 1 (peak
    # 1,029, 4 and 12 taps) lie in user 0's residues. They are counted and gated all the same.
    table = eco_table(63, 63, 4, 12, 64, valid=(False, True))
    peaks = [3, 1029]
    keep = fm.window_mask(table, peaks)
    assert list(np.flatnonzero(keep)) == list(range(1025, 1042))
    assert all((n % 512 - (3 - 63)) % 512 <= 126 for n in np.flatnonzero(keep))
    re, im = random_points(46, 2048, 100)
    re[1029], im[1029] = 3000, 0
    gated, floor = fm.noise_gate(re, im, keep, 64)
    power = re * re + im * im
    assert floor.count == 2031
    assert floor.total == int(power.sum()) - int(power[keep].sum())
    assert 0 < np.count_nonzero(gated) < 17
    threshold, gated_re, gated_im = gate_schedule(re, im, table, peaks, 64)
    assert threshold == floor.threshold
    assert (gated_re == np.where(gated, re, 0)).all() and (gated_im == np.where(gated, im, 0)).all()
    # with user 0 valid the same residues are skipped in user 1's turn and counted in user 0's
    both = eco_table(63, 63, 4, 12, 64)
    _, floor_both = fm.noise_gate(re, im, fm.window_mask(both, peaks), 64)
    threshold_both, _, _ = gate_schedule(re, im, both, peaks, 64)
    assert floor_both.count == 2048 - 127 - 17 and threshold_both == floor_both.threshold


def test_user_one_not_valid_marks_nothing():
    # User 0 valid with peak 0 and 4 and 12 taps, user 1 not valid with its fields at 63 and 63 and its search peak at
    # 1,024. Its window would take 17 points of the words read for user 0, which must stay outside.
    table = eco_table(4, 12, 63, 63, 64, valid=(True, False))
    peaks = [0, 1024]
    keep = fm.window_mask(table, peaks)
    assert list(np.flatnonzero(keep)) == list(range(0, 13)) + list(range(2044, 2048))
    re, im = random_points(47, 2048, 100)
    re[1024], im[1024] = 2000, 0
    gated, floor = fm.noise_gate(re, im, keep, 64)
    assert floor.count == 2031
    threshold, gated_re, gated_im = gate_schedule(re, im, table, peaks, 64)
    assert threshold == floor.threshold
    assert (gated_re == np.where(gated, re, 0)).all() and (gated_im == np.where(gated, im, 0)).all()
    # marks that followed user 1's fields in user 0's words would count 17 points fewer outside
    n = np.arange(2048)
    marked = keep | ((((n - 1024 + 63) % 2048) <= 126) & np.isin(n % 512, n[keep] % 512))
    _, wrong = fm.noise_gate(re, im, marked, 64)
    assert wrong.count == 2014 and wrong.threshold != floor.threshold


def test_threshold_follows_the_symbol_table():
    from gen_cases import table_words, symbol_samples
    rng = np.random.default_rng(45)
    users = [UserSignal(0, 10, 60, Channel([(3, 0.8), (9, 0.1)]), "qpsk"),
             UserSignal(1, 50, 60, Channel([(-4, 0.7)]), "qpsk")]
    words = [table_words(5, 0, [0, 13], [user_word(10, 60, pre=8, post=8), user_word(50, 60, pre=8, post=8)],
                         lane=lane_word() | multiple << 24) for multiple in (40, 160)]
    lane = Lane(eco=True)
    lane.set_ready()
    lane.set_lock(1)
    for addr, word in enumerate(words[0]):
        lane.cfg(addr, word)
    lane.cfg(6, 0x20)
    samples = symbol_samples(rng, "dmrs", users, words[0], 1, 13)
    for k, iq in enumerate(samples):
        lane.sample(int(iq), (13, 1, 0, False) if k == 0 else None)
        if k == 100:
            for addr, word in enumerate(words[1]):
                lane.cfg(addr, word)
            lane.cfg(6, 2)
    samples = symbol_samples(rng, "dmrs", users, words[1], 2, 0)
    for k, iq in enumerate(samples):
        lane.sample(int(iq), (0, 2, 0, True) if k == 0 else None)
    results = [record["dmrs_result"] for record in lane.symbols]
    assert len(results) == 2
    floors = [result.floor for result in results]
    assert floors[1].threshold == -(-(160 * floors[1].total) // (16 * floors[1].count))
    assert floors[0].threshold == -(-(40 * floors[0].total) // (16 * floors[0].count))


def test_reset_clears_the_lane_for_the_threshold():
    lane = Lane(eco=True)
    lane.cfg(5, 0xFF000003)
    lane.reset()
    assert lane.next_words[5] == 0 and lane.active.threshold == 0


def replay_lane_case(name, eco):
    lane = Lane(eco=eco)
    start = None
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name, "lane_in.txt")
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("c", "i"):
            lane.cfg(int(words[1], 16), int(words[2], 16))
        elif words[0] == "k":
            lane.set_lock(int(words[1]))
        elif words[0] == "w":
            lane.set_ready()
        elif words[0] == "r":
            lane.reset()
        elif words[0] == "s":
            start = (int(words[1], 16), int(words[2], 16), int(words[3], 16), bool(int(words[4])))
        elif words[0] == "x":
            lane.sample(int(words[1], 16), start)
            start = None
    return lane


def same_sections(first, second):
    return len(first) == len(second) and all(
        a.desc == b.desc and (a.re == b.re).all() and (a.im == b.im).all() for a, b in zip(first, second))


@pytest.mark.parametrize("name", ["lane_dmrs_basic", "lane_wide_windows", "lane_user_change", "lane_abandon"])
def test_frozen_cases_unchanged_on_the_eco_lane(name):
    assert same_sections(replay_lane_case(name, True).sections, replay_lane_case(name, False).sections)


def test_eco_cases_gate_only_where_the_field_is_set():
    lane = replay_lane_case("lane_noise_threshold", True)
    frozen = replay_lane_case("lane_noise_threshold", False)
    gated = [(s.slot, s.symbol) for s, f in zip(lane.sections, frozen.sections) if not same_sections([s], [f])]
    assert gated == [(6, 13), (7, 0)]
    floors = {r["symbol"]: r["dmrs_result"].floor for r in lane.symbols if r["dmrs"]}
    assert floors[2] is None
    assert floors[3].total == 0 and floors[3].threshold == 0


@pytest.mark.parametrize("name", ["top_workload", "top_commit", "top_relock", "top_overrun", "top_core_reset"])
def test_top_cases_on_eco_lanes(name, monkeypatch):
    # Only the workload's lane 3 has M other than 0 at a DMRS symbol, and its 171 zeroes no tap of that draw, so
    # every frozen top case keeps its packets on ECO lanes.
    import gen_cases
    monkeypatch.setattr(gen_cases.TopCase, "write", lambda case: case.play()[0])
    packets = {}
    for eco in (False, True):
        monkeypatch.setattr(gen_cases, "Top", lambda eco_lanes=eco, **_: Top(eco=eco_lanes))
        packets[eco] = getattr(gen_cases, name)().packets
    changed = [lane for (lane, data), (_, frozen) in zip(packets[True], packets[False]) if data != frozen]
    assert len(packets[True]) == len(packets[False])
    assert changed == []


# CUT SYMBOL

def cut_case():
    from gen_cases import LaneCase, table_words, symbol_samples
    rng = np.random.default_rng(11)
    users = [UserSignal(0, 10, 30, Channel([(3, 0.8)]), "qpsk"),
             UserSignal(1, 50, 30, Channel([(-4, 0.7)]), "qpsk")]
    words = table_words(5, 0, [2], [user_word(10, 30, pre=3, post=8),
                                     user_word(50, 30, pre=3, post=8)])
    case = LaneCase("unwritten", "")
    case.lock(1)
    case.wait_ready()
    case.table(words)
    case.symbol(symbol_samples(rng, "dmrs", users, words, 1, 2), 2, 1, 0)
    case.symbol(symbol_samples(rng, "data", users, words, 1, 3), 3, 1, 0, count=1500)
    case.symbol(symbol_samples(rng, "data", users, words, 1, 4), 4, 1, 0)
    return case.lane


def test_cut_symbol_sends_nothing():
    lane = cut_case()
    assert [(s.symbol, s.dmrs, s.user) for s in lane.sections] == [(2, 1, 0), (4, 0, 0), (4, 0, 1)]
    assert lane.held_delay == [3, -4]
    assert all((s.desc >> 19) & 1 for s in lane.sections if not s.dmrs)


# ABANDONED SYMBOLS

def promoted_then_abandoned(cause, count):
    from gen_cases import LaneCase, table_words, symbol_samples
    rng = np.random.default_rng(12)
    users = [UserSignal(0, 10, 30, Channel([(3, 0.8)]), "qpsk"),
             UserSignal(1, 50, 30, Channel([(-4, 0.7)]), "qpsk")]
    continuing = table_words(5, 0, [2], [user_word(10, 30, continuing=True, pre=3, post=8),
                                          user_word(50, 30, continuing=True, pre=3, post=8)])
    replaced = table_words(5, 0, [2], [user_word(10, 30, continuing=True, pre=3, post=8),
                                        user_word(50, 30, pre=3, post=8)])
    case = LaneCase("unwritten", "")
    case.lock(1)
    case.wait_ready()
    case.table(continuing)
    case.symbol(symbol_samples(rng, "dmrs", users, continuing, 1, 2), 2, 1, 0)
    case.table(replaced)
    case.symbol(symbol_samples(rng, "data", users, replaced, 1, 3), 3, 1, 0, count=count)
    if cause == "lock":
        case.lock(0)
        case.lock(1)
    case.symbol(symbol_samples(rng, "data", users, replaced, 1, 4), 4, 1, 0, count=1)
    return case.lane


# The symbol is abandoned inside its CP (100 samples) or after its first kept sample (1,000).
@pytest.mark.parametrize("cause,count", [("start", 1000), ("lock", 100), ("lock", 1000)])
def test_abandoned_symbol_passes_the_promotion_mark(cause, count):
    lane = promoted_then_abandoned(cause, count)
    assert lane.receiving.symbol == 4 and lane.receiving.first_after_promotion
    assert not lane.promoted


def test_abandon_case():
    lane = replay_lane_case("lane_abandon", False)
    rotation = [(s.slot, s.symbol, s.user, s.dmrs, s.rotated) for s in lane.sections]
    assert rotation == [(19, 2, 0, 1, 0), (19, 3, 0, 0, 1), (19, 3, 1, 0, 1), (19, 5, 0, 0, 0), (19, 5, 1, 0, 0),
                        (0, 2, 0, 1, 0), (0, 3, 0, 0, 1), (0, 3, 1, 0, 1), (0, 5, 0, 0, 1), (0, 5, 1, 0, 0),
                        (1, 2, 0, 1, 0), (1, 4, 0, 0, 1), (1, 4, 1, 0, 1)]
    assert all(s.delay == 0 for s in lane.sections if not s.rotated)
    assert lane.held_delay[1] != 0


# SECTIONS AND PACKETS

def test_prb_cut_and_empty_user():
    assert fm.User(user_word(200, 100)).prbs() == (200, 73)
    assert fm.User(user_word(273, 5)).prbs() is None
    assert fm.User(user_word(10, 0)).prbs() is None


def test_packet_layout():
    re = np.arange(36, dtype=np.int64) * 100 - 1800
    im = -re
    desc = fm.descriptor(0xA5, 7, 3, 1, True, False, 200, 3)
    data = fm.packet_bytes(fm.Section(desc, re, im), 5, 9)
    assert len(data) == 16 + 28 * 3
    assert data[:12] == bytes([0x10, 0, 0, 12 + 84, 0, 5, 9, 0x80, 0x10, 0xA5, 0x30, 0x43])
    assert data[12:16] == bytes([0x00, 0x30, 200, 3])
    beats = fm.packet_beats(data)
    assert beats[-1][0] == 0x0F
    assert all(keep == 0xFF for keep, _ in beats[:-1])


@pytest.mark.parametrize("delay, high, low", [(-2, 0xFF, 0x9), (5, 0x01, 0x5), (-512, 0x80, 0x1),
                                              (511, 0x7F, 0xD), (0, 0x00, 0x1)])
def test_section_id_carries_delay(delay, high, low):
    re = np.zeros(12, dtype=np.int64)
    desc = fm.descriptor(0, 0, 3, 1, False, delay != 0, 256, 1, delay)
    section = fm.Section(desc, re, re)
    assert section.delay == delay
    assert desc >> 48 == 0
    data = fm.packet_bytes(section, 0, 0)
    assert data[12] == high
    assert data[13] == low << 4 | 1


def test_block_exponent():
    values = np.array([255, -256] + [0] * 22)
    assert fm.prb_exponent(values) == 0
    values[0] = 256
    assert fm.prb_exponent(values) == 1
    values[0] = 32767
    assert fm.prb_exponent(values) == 7


# TOP

def hyperframe_words(hfn, bfn=0):
    words = []
    for k in range(fm.HYPERFRAME_WORDS):
        data = (hfn | bfn << 8) if k == 0 else 0
        words.append((int(k == 0), data))
    return words


def test_lock_and_alarm():
    top = Top()
    for hfs, data in hyperframe_words(3)[:100]:
        top.word(0, hfs, data)
    assert top.links[0].locked and not top.links[0].alarm
    top.word(0, 1, 4)
    assert not top.links[0].locked and top.links[0].alarm
    top.word(0, 1, 4)
    assert top.links[0].locked and not top.links[0].alarm


def test_commit_rules():
    top = Top()
    assert top.commit_refused(20) == "target"
    assert top.commit_refused(0) is None
    words = hyperframe_words(7)
    for hfs, data in words[:3 * 3000]:
        top.word(0, hfs, data)
    assert top.links[0].current_slot() == 0
    assert top.commit_refused(0) == "distance"
    assert top.commit_refused(11) == "distance"
    assert top.commit_refused(1) is None
    for hfs, data in words[3 * 3000:3 * 3700]:
        top.word(0, hfs, data)
    assert top.commit_refused(1) == "margin"
    assert top.commit_refused(2) is None
    assert top.commit(2)
    assert top.pending()
    assert top.commit_refused(3) == "pending"


def test_deframer_delivers_samples():
    from gen_cases import LinkStream
    rng = np.random.default_rng(9)
    carriers = [rng.integers(0, 1 << 30, 3 * 32) for _ in range(4)]
    stream = LinkStream(rng)
    stream.junk(5)
    stream.hyperframes(0, 0x1A5, carriers, 3)
    top = Top()
    received = [[] for _ in range(8)]
    for n, lane in enumerate(top.lanes):
        lane.sample = lambda iq, start=None, n=n: received[n].append((iq, start))
    for entry in stream.slots:
        top.word(0, *entry)
    for a in range(4):
        assert [iq for iq, _ in received[a]] == list(carriers[a])
        assert received[a][0][1] == (0, 0, 0xA5, True)
        assert all(start is None for _, start in received[a][1:])
    assert all(not received[n] for n in range(4, 8))


def test_symbol_timing():
    assert fm.symbol_at(0) == 0
    assert fm.symbol_at(4448) == 1
    assert fm.symbol_at(4448 + 4384 * 12) == 13
    assert fm.symbol_at(4449) is None
    assert fm.symbol_offset(13) + 4384 == 61440


def load_shadow(top, words):
    for addr, word in zip((0x100, 0x104, 0x108, 0x10C, 0x110), words):
        assert not top.apb_write(addr, word)
    for n in range(8):
        assert not top.apb_write(0x120 + 4 * n, words[5])


def play(top, words, links=(0, 1)):
    for hfs, data in words:
        for k in links:
            top.word(k, hfs, data)


def small_table(n_id, start, dmrs_symbols, continuing=False):
    return [slot_word(n_id, 0, 0, dmrs_symbols), user_word(start, 10, continuing=continuing),
            user_word(start + 20, 10, continuing=continuing), SCALE_FFT, SCALE_CIR, lane_word()]


def test_dead_link_never_blocks_commits():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    third = small_table(30, 80, [1])
    words = hyperframe_words(7)

    # link 0 alone locked
    play(top, words[:1500], links=(0,))
    load_shadow(top, first)
    assert not top.apb_write(0x008, 1)
    assert top.lanes[0].target == 1 and top.lanes[0].active.words == [0] * 6
    assert top.lanes[4].target is None and top.lanes[4].active.words == [0] * 6
    assert top.lanes[4].next_words == [0] * 6
    assert top.apb_write(0x008, 2)
    assert top.status() == 0x1FF1

    # promotion on link 0 clears the pending commit
    play(top, words[1500:12600], links=(0,))
    assert top.lanes[0].active.words == first
    assert not top.pending()
    load_shadow(top, second)
    assert not top.apb_write(0x008, 3)
    assert top.links[0].pending == 3 and top.links[1].pending is None
    load_shadow(top, third)
    assert top.apb_write(0x008, 4)

    # link 1 locks in slot 1 and takes the active table at once and the pending one for slot 3
    play(top, hyperframe_words(8)[:100], links=(1,))
    assert top.links[1].locked and top.links[1].pending == 3
    for n in range(4, 8):
        assert top.lanes[n].active.words == first and top.lanes[n].target == 3
        assert top.lanes[n].next_words == second
    assert top.lanes[0].target == 3 and top.lanes[0].active.words == first
    assert top.apb_read(0x008) == (0x103, False)
    assert top.apb_read(0x00C) == (2, False)


def test_relock_reloads_latest_table_and_clears_delays():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(10, 0, [0], continuing=True)
    load_shadow(top, first)
    assert not top.apb_write(0x008, 0)
    words = hyperframe_words(0)
    play(top, words[:3000])
    load_shadow(top, second)
    assert not top.apb_write(0x008, 1)
    play(top, words[3000:23040])
    assert all(lane.held_valid == [True, True] for lane in top.lanes)

    # stray hfs on link 0
    top.word(0, 1, 0)
    top.word(1, *words[23040])
    assert top.status() == 0x1FF6
    assert top.links[0].pending is None and top.links[1].pending == 1
    assert all(top.lanes[n].held_valid == [False, False] for n in range(4))
    assert all(top.lanes[n].held_valid == [True, True] for n in range(4, 8))
    assert top.lanes[0].active.words == first

    # relock at the next hyperframe, still in slot 0, with the commit for slot 1 pending again
    play(top, words[23041:])
    play(top, hyperframe_words(1)[:1000])
    assert top.status() == 0x1FF3
    assert top.links[0].pending == 1
    for n in range(8):
        assert top.lanes[n].active.words == first and top.lanes[n].target == 1
        assert top.lanes[n].next_words == second
    for n in range(4):
        assert top.lanes[n].held_valid == [False, False]
        assert top.lanes[n].receiving is None

    # symbol 2 starts 640 samples after the relock
    play(top, hyperframe_words(1)[1000:2000])
    assert top.lanes[0].receiving is not None and top.lanes[0].receiving.symbol == 2


def test_relock_after_the_target_was_reached():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    load_shadow(top, first)
    assert not top.apb_write(0x008, 0)
    play(top, hyperframe_words(14)[:3001])
    load_shadow(top, second)
    assert not top.apb_write(0x008, 2)
    assert top.pending_table is not None

    # link 1 drops lock, link 0 promotes at slot 2, and link 1 comes back in slot 2
    top.word(1, 1, 0)
    play(top, hyperframe_words(14)[3001:], links=(0,))
    play(top, hyperframe_words(15)[:2000], links=(0,))
    assert top.lanes[0].active.words == second
    assert top.pending_table is None and top.active_table is not None
    play(top, hyperframe_words(16)[:2000], links=(1,))
    for n in range(4, 8):
        assert top.lanes[n].active.words == second and top.lanes[n].target is None
    assert not top.pending()


def test_commit_while_no_link_is_locked():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    third = small_table(30, 80, [1])
    load_shadow(top, first)
    assert not top.apb_write(0x008, 5)
    assert all(lane.next_words == [0] * 6 and lane.target is None for lane in top.lanes)

    # a second commit replaces the first, which never runs
    load_shadow(top, second)
    assert not top.apb_write(0x008, 4)
    assert not top.pending()

    # link 0 locks in slot 1, three slots ahead of the target
    play(top, hyperframe_words(8)[:100], links=(0,))
    assert top.links[0].pending == 4
    for n in range(4):
        assert top.lanes[n].active.words == [0] * 6 and top.lanes[n].target == 4
        assert top.lanes[n].next_words == second

    # link 1 locks in slot 5, past the target, and runs the pending table at once
    play(top, hyperframe_words(38)[:100], links=(1,))
    assert top.active_table is not None and top.pending_table is None
    for n in range(4, 8):
        assert top.lanes[n].active.words == second and top.lanes[n].target is None
    load_shadow(top, third)
    assert top.apb_write(0x008, 6)


def test_wait_ends_at_the_last_lane_of_the_link():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    words = hyperframe_words(7)
    play(top, words[:100], links=(0,))
    load_shadow(top, first)
    assert not top.apb_write(0x008, 1)

    # slot 1 symbol 0 has reached antenna-carrier 0 but not yet antenna-carrier 3
    play(top, words[100:12295], links=(0,))
    assert top.lanes[0].active.words == first
    assert top.lanes[3].target == 1 and top.lanes[3].active.words == [0] * 6
    load_shadow(top, second)
    assert top.commit_refused(3) == "pending"
    assert top.apb_write(0x008, 3)
    assert top.lanes[3].next_words == first

    play(top, words[12295:12340], links=(0,))
    assert top.lanes[3].active.words == first and top.lanes[3].target is None
    assert not top.pending()
    assert not top.apb_write(0x008, 3)


def test_relock_in_the_target_slot_while_the_other_link_waits():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    load_shadow(top, first)
    assert not top.apb_write(0x008, 0)
    words = hyperframe_words(7)
    play(top, words[:100])
    assert all(lane.active.words == first for lane in top.lanes)
    load_shadow(top, second)
    assert not top.apb_write(0x008, 1)

    # link 1 drops lock and relocks in slot 1 while link 0 still waits for it
    play(top, words[100:5000])
    top.word(1, 1, 0)
    play(top, words[5000:12300], links=(0,))
    play(top, hyperframe_words(8)[:10], links=(1,))
    assert top.active_table == dict(top.shadow) and top.pending_table is None
    for n in range(4, 8):
        assert top.lanes[n].active.words == second and top.lanes[n].target is None
    assert top.links[0].pending == 1 and top.links[1].pending is None
    assert top.commit_refused(3) == "pending"

    # link 0 promotes, which leaves the second table active
    play(top, words[12300:12340], links=(0,))
    assert all(top.lanes[n].active.words == second for n in range(4))
    assert not top.pending()

    # a later relock of link 1 gets the second table too
    top.word(1, 1, 0)
    play(top, hyperframe_words(9)[:10], links=(1,))
    for n in range(4, 8):
        assert top.lanes[n].active.words == second and top.lanes[n].target is None


def test_commit_just_after_a_relock_uses_the_new_slot():
    top = Top()
    first = small_table(10, 0, [0])
    second = small_table(20, 40, [1])
    load_shadow(top, first)
    assert not top.apb_write(0x008, 0)
    play(top, hyperframe_words(7)[:100], links=(0,))
    top.word(0, 1, 0)

    # HFN 60 starts slot 8, so target 13 is 5 slots ahead, and 13 ahead of the slot before
    play(top, hyperframe_words(60)[:1], links=(0,))
    assert top.links[0].current_slot() == 8
    load_shadow(top, second)
    assert not top.apb_write(0x008, 13)
    for n in range(4):
        assert top.lanes[n].active.words == first
        assert top.lanes[n].next_words == second and top.lanes[n].target == 13


def test_lane_target_against_commit_words_and_lock():
    lane = Lane()
    first = small_table(10, 0, [0])
    for addr, word in enumerate(first):
        lane.cfg(addr, word)
    lane.cfg(6, 8)
    lane.set_lock(0)
    lane.set_lock(1)
    assert lane.target == 8

    # a word with bit 5 promotes at once, whatever bits 4:0 hold, and leaves no target
    lane.cfg(6, 0x20 | 8)
    assert lane.active.words == first and lane.target is None


def test_top_eco_workload_runs_the_threshold(monkeypatch):
    # The ECO top case gives lane 3 M 255, and only lane 3's response changes.
    import gen_cases
    monkeypatch.setattr(gen_cases.TopCase, "write", lambda case: case.play()[0])
    packets = {}
    for eco in (False, True):
        monkeypatch.setattr(gen_cases, "Top", lambda eco_lanes=eco, **_: Top(eco=eco_lanes))
        packets[eco] = gen_cases.top_eco_workload().packets
    changed = [lane for (lane, data), (_, frozen) in zip(packets[True], packets[False]) if data != frozen]
    assert changed == [3]
