#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# C/A first 10 chips in octal for PRN 1 to 32 (IS-GPS-200, Table 3-Ia)
CA_FIRST_CHIPS = [
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
]

# L5 I5 initial XB states, stage 1 first (IS-GPS-705, Table 3-Ia)
L5_I5_XB_INITIAL = {1: "0101011100100", 2: "1100000110101"}

# E5a-I primary code, first 64 chips (Galileo OS SIS ICD, code listing)
E5A_I_FIRST_HEX = {1: "3CEA9DA7B07B13A6", 2: "9D8CF144C4B66734"}


def code_bits(symbols):
    return [1 if symbol < 0 else 0 for symbol in symbols]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# Transform

@check
def twiddle_table():
    for k in range(16):
        angle = 2 * math.pi * k / 32
        expect(m.TWIDDLE_COS[k] == math.floor(1024 * math.cos(angle) + 0.5), "C(%d)" % k)
        expect(m.TWIDDLE_SIN[k] == math.floor(1024 * math.sin(angle) + 0.5), "S(%d)" % k)


@check
def rotation_rounding():

    # 128 x 724 lies exactly half way between two multiples of 1024
    expect(m.rotate(128, 0, 4) == (91, -90), "rot((128, 0), 4) = %s" % (m.rotate(128, 0, 4),))
    expect(m.rotate(0, 128, 4) == (91, 91), "rot((0, 128), 4)")
    expect(m.rotate(-3, 7, 1) == ((-3 * 1004 + 7 * 200 + 512) >> 10, (7 * 1004 + 3 * 200 + 512) >> 10),
           "rot((-3, 7), 1)")


@check
def rotation_exact():
    rng = np.random.default_rng(1)
    for r, j in rng.integers(-(1 << 17), 1 << 17, size=(2000, 2)).tolist():
        expect(m.rotate(r, j, 0) == (r, j), "rot by 0 of (%d, %d)" % (r, j))
        expect(m.rotate(r, j, 8) == (j, -r), "rot by 8 of (%d, %d)" % (r, j))


@check
def transform_scalar_vs_vector():
    rng = np.random.default_rng(2)
    xr = rng.integers(-2304, 2305, size=(300, 32))
    xi = rng.integers(-2304, 2305, size=(300, 32))

    # add full-scale corner cases
    xr[0] = 2304
    xi[0] = -2304
    xr[1] = np.where(np.arange(32) % 2, 2304, -2304)
    xi[1] = 0
    vector_r, vector_i = m.transform(xr, xi)
    for row in range(len(xr)):
        scalar = m.transform_scalar(list(zip(xr[row].tolist(), xi[row].tolist())))
        expect([r for r, _ in scalar] == vector_r[row].tolist(), "real part, vector %d" % row)
        expect([j for _, j in scalar] == vector_i[row].tolist(), "imaginary part, vector %d" % row)

    # check the 18-bit range
    expect(np.abs(vector_r).max() < (1 << 17) and np.abs(vector_i).max() < (1 << 17), "18-bit range")


@check
def transform_tones():

    # constant input lands in bin 0 exactly
    xr, xi = m.transform(np.full(32, 100), np.full(32, -40))
    expect(xr[0] == 3200 and xi[0] == -1280, "bin 0 of a constant")
    expect(not xr[1:].any() and not xi[1:].any(), "other bins of a constant")

    # a tone at bin k0 gives about 32 x its amplitude there
    for k0 in (1, 5, 16, 27):
        s = np.arange(32)
        tone_r = np.round(1000 * np.cos(2 * np.pi * k0 * s / 32)).astype(np.int64)
        tone_i = np.round(1000 * np.sin(2 * np.pi * k0 * s / 32)).astype(np.int64)
        xr, xi = m.transform(tone_r, tone_i)
        magnitude = m.magnitude(xr, xi)
        expect(int(np.argmax(magnitude)) == k0, "tone %d in bin %d" % (k0, int(np.argmax(magnitude))))
        expect(abs(int(magnitude[k0]) - 32000) <= 64, "tone %d magnitude %d" % (k0, magnitude[k0]))
        expect(np.delete(magnitude, k0).max() <= 64, "tone %d leakage" % k0)


@check
def magnitude_estimate():
    expect(m.magnitude(np.array([-7]), np.array([3]))[0] == 7 + 1, "M(-7, 3)")
    expect(m.magnitude(np.array([4]), np.array([-9]))[0] == 9 + 2, "M(4, -9)")
    expect(m.magnitude(np.array([-5]), np.array([-5]))[0] == 5 + 2, "M(-5, -5)")


# Grid and peak

@check
def peak_order():
    grid = np.zeros((32, 32), dtype=np.int64)
    expect(m.find_peak(grid) == (0, 0, 0), "empty grid")

    # bin 16 is written before bin 8 within a delay
    grid[3, 8] = 50
    grid[3, 16] = 50
    grid[9, 0] = 50
    expect(m.find_peak(grid) == (50, 3, 16), "tie within a delay: %s" % (m.find_peak(grid),))

    # a lower delay wins a tie
    grid[2, 31] = 50
    expect(m.find_peak(grid) == (50, 2, 31), "tie across delays")

    # a greater value wins
    grid[30, 4] = 51
    expect(m.find_peak(grid) == (51, 30, 4), "greater value")

    # write order of one delay
    expect(m.write_order(1)[:6] == [(0, 0), (0, 16), (0, 8), (0, 24), (0, 4), (0, 20)], "write order")


@check
def grid_layout():
    grid = np.arange(64, dtype=np.int64).reshape(2, 32) + 1000
    words = m.grid_words(grid)
    expect(len(words) == 32, "word count")
    expect(words[0] == (1016 << 32) | 1000, "word 0")
    expect(words[16 + 5] == (1053 << 32) | 1037, "word 21")


# Samples

@check
def decimation():

    # D = 2: I sums 0, 4, -4, 0, -2 and Q sums 6, -4, 0, 0, 6
    raw = [(2, 1), (0, 1), (0, 3), (1, 2), (3, 0), (2, 2), (0, 2), (2, 0), (2, 1), (2, 1)]
    expected = [0b0001, 0b0111, 0b1100, 0b0000, 0b1001]
    expect(m.decimate(raw, 2) == expected, str(m.decimate(raw, 2)))

    # D = 8 with a partial tail dropped
    raw = [(1, 3)] * 8 + [(3, 0)] * 3 + [(0, 0)] * 5 + [(0, 0)] * 7
    expect(m.decimate(raw, 8) == [0b0111, 0b1000], str(m.decimate(raw, 8)))
    expect(m.DECIMATION == {0: 2, 1: 8, 2: 20, 3: 2}, "decimation codes")


@check
def snapshot_packing():
    rng = np.random.default_rng(3)
    nibbles = rng.integers(0, 16, m.SNAPSHOT_SAMPLES).tolist()
    words = m.pack_snapshot(nibbles)
    expect(len(words) == 2048, "word count")
    expect(words[0] & 0xF == nibbles[0] and words[0] >> 60 == nibbles[15], "nibble order")
    expect(m.unpack_snapshot(words) == nibbles, "round trip")
    expect(m.snapshot_location(1234) == (2, 1234 & 0x1FF), "bank and address")


@check
def snapshot_epoch():

    # the counter holds 0 through the synchronizer's two edges
    expect([m.epoch_count(edge) for edge in range(5)] == [0, 0, 0, 1, 2], "counter start")

    # a pin release puts the decimator's first input at edge 5
    first = m.EPOCH_RESET_EDGES + m.DECIMATOR_HOLD_EDGES
    expect(m.sample_epoch(first, 2, 8) == 19, "D = 2, sample 8")
    expect(m.sample_epoch(first, 20, 3) == 63, "D = 20, sample 3")

    # one clk_fe cycle a count at every decimation
    for D in (2, 8, 20):
        expect(m.sample_epoch(first, D, 101) - m.sample_epoch(first, D, 100) == D, "step at D = %d" % D)

    # wrap modulo 2^32
    expect(m.epoch_count((1 << 32) + m.EPOCH_RESET_EDGES) == 0, "wrap")
    expect(m.epoch_count((1 << 32) + 1) == 0xFFFFFFFF, "last count before the wrap")


# Codes

@check
def ca_first_chips():
    for prn in range(1, 33):
        cfg = m.code_config(m.CODE_CA, prn=prn)
        chips = m.code_chips(m.CODE_CA, 0, cfg["zero_a"], cfg["zero_b"], cfg["zero_a"], cfg["zero_b"], 10)
        value = bits_value(code_bits(chips))
        expect(value == CA_FIRST_CHIPS[prn - 1], "PRN %d first chips %04o" % (prn, value))


@check
def l5_initial_states():
    for prn, expected in L5_I5_XB_INITIAL.items():
        zero_a, zero_b = m.prn_states(m.CODE_L5, prn)
        stages = "".join(str((zero_b >> k) & 1) for k in range(13))
        expect(zero_a == 0x1FFF and stages == expected, "PRN %d XB state %s" % (prn, stages))


@check
def e5a_first_chips():
    for prn, listing in E5A_I_FIRST_HEX.items():
        zero_a, zero_b = m.prn_states(m.CODE_E5A, prn)
        chips = code_bits(m.code_chips(m.CODE_E5A, 0, zero_a, zero_b, zero_a, zero_b, 64))
        expect(bits_value(chips) == int(listing, 16), "PRN %d first 64 chips" % prn)


@check
def l2c_full_code():

    # run the IS-GPS-200 modular generator alongside register A
    for prn in (1, 2):
        state = m.L2C_CM_INITIAL[prn - 1]
        expected = []
        for _ in range(10230):
            expected.append(state & 1)
            state = (state >> 1) ^ ((state & 1) * m.L2C_CM_FEEDBACK)
        zero_a, zero_b = m.prn_states(m.CODE_L2C, prn)
        slots = m.code_chips(m.CODE_L2C, 0, zero_a, zero_b, zero_a, zero_b, 20460)
        expect(not any(slots[1::2]), "PRN %d odd slots" % prn)
        expect(code_bits(slots[0::2]) == expected, "PRN %d CM chips" % prn)


@check
def code_lengths_and_wrap():
    prns = {m.CODE_CA: 7, m.CODE_L2C: 2, m.CODE_L5: 1, m.CODE_E5A: 2}
    expect(m.CODE_LENGTH == {0: 1023, 1: 20460, 2: 10230, 3: 10230}, "code lengths")
    for mode, prn in prns.items():
        length = m.CODE_LENGTH[mode]
        zero_a, zero_b = m.prn_states(mode, prn)
        period = m.code_chips(mode, 0, zero_a, zero_b, zero_a, zero_b, 2 * length)
        expect(period[:length] == period[length:], "mode %d period" % mode)

        # start 5 chips before the end
        start_a, start_b = m.register_states(mode, zero_a, zero_b, length - 5)
        tail = m.code_chips(mode, length - 5, start_a, start_b, zero_a, zero_b, 12)
        expect(tail == period[length - 5:length + 7], "mode %d wrap from L-5" % mode)

        # the wrap reloads the chip-0 states even after a bad start state
        chip, state_a, state_b = length - 5, start_a ^ 1, start_b ^ 2
        for _ in range(5):
            chip, state_a, state_b = m.generator_step(mode, chip, state_a, state_b, zero_a, zero_b)
        expect((chip, state_a, state_b) == (0, zero_a, zero_b), "mode %d reload" % mode)


@check
def l5_xa_reload():
    zero_a, zero_b = m.prn_states(m.CODE_L5, 1)
    state_a, _ = m.register_states(m.CODE_L5, zero_a, zero_b, 8190)
    expect(state_a == 0x1FFF, "XA at chip 8190")
    state_a, _ = m.register_states(m.CODE_L5, zero_a, zero_b, 8189)
    expect(state_a != 0x1FFF, "XA at chip 8189")


@check
def code_phase():
    cfg = m.code_config(m.CODE_CA, prn=3, start_chip=1000)
    chips = m.code_chips(m.CODE_CA, 1000, cfg["start_a"], cfg["start_b"], cfg["zero_a"], cfg["zero_b"], 40)

    # nominal rate: two samples a chip
    symbols = m.config_symbols(cfg, 64)
    expect(symbols == [chips[n // 2] for n in range(64)], "nominal rate")

    # off-nominal rate: steps follow the carries of the accumulator
    rate = (1 << 31) + 12345678
    symbols = m.code_symbols(m.CODE_CA, rate, 1000, cfg["start_a"], cfg["start_b"],
                             cfg["zero_a"], cfg["zero_b"], 64)
    accumulator = 0
    steps = 0
    for n in range(64):
        expect(symbols[n] == chips[steps], "off-nominal rate, sample %d" % n)
        accumulator += rate
        steps += accumulator >> 32
        accumulator &= 0xFFFFFFFF


# Channel pass

@check
def channel_pass_detects():
    cases = [
        (m.CODE_CA, 1, 8, 7, 0x00180000, 0),
        (m.CODE_L5, 2, 2, 30, 0x00C80000, 3),
        (m.CODE_E5A, 1, 2, 0, 0xFFF40000, 31),
        (m.CODE_L2C, 2, 8, 13, 0x01000000, 0),
    ]
    for mode, prn, D, delay, F, doppler_bin in cases:
        offset = doppler_bin - 32 if doppler_bin >= 16 else doppler_bin
        signal_word = (F + offset * (1 << 19)) & 0xFFFFFFFF
        raw = m.make_raw_samples(m.SNAPSHOT_SAMPLES * D, [(mode, prn, delay, signal_word, 0.3)],
                                 noise_sigma=1.0, D=D, seed=prn + mode)
        samples = m.decimate(raw, D)
        start = time.time()
        grid, peak_value, peak_delay, peak_bin = m.channel_pass(samples, F, m.code_config(mode, prn=prn))
        elapsed = time.time() - start
        expect(grid.shape == (32, 32), "grid shape")
        expect((peak_delay, peak_bin) == (delay, doppler_bin),
               "mode %d peak at %d, %d" % (mode, peak_delay, peak_bin))
        expect(peak_value > 4 * np.median(grid), "mode %d peak %d against %d" % (mode, peak_value, np.median(grid)))
        expect(elapsed < 1.0, "pass took %.2f s" % elapsed)


@check
def channel_pass_vs_scalar():

    # recompute one pass by the letter for a few delays
    cfg = m.code_config(m.CODE_L5, prn=1, start_chip=10000, rate=(1 << 31) - 9000)
    raw = m.make_raw_samples(m.SNAPSHOT_SAMPLES * 2, [(m.CODE_L5, 1, 5, 0x12345678, 0.4)], D=2, seed=9)
    samples = m.decimate(raw, 2)
    F = 0x12345678
    grid, _, _, _ = m.channel_pass(samples, F, cfg, num_delays=20)
    expect(grid.shape == (20, 32), "grid shape with 20 delays")
    symbols = m.config_symbols(cfg)
    wiped = []
    for n, nibble in enumerate(samples):
        p = ((n * F) & 0xFFFFFFFF) >> 29
        i = m.component_value(nibble >> 2)
        q = m.component_value(nibble & 3)
        cos, sin = int(m.CARRIER_COS[p]), int(m.CARRIER_SIN[p])
        wiped.append((i * cos + q * sin, q * cos - i * sin))
    for d in (0, 5, 19):
        entries = [0] * 32
        for block in range(4):
            sums = []
            for segment in range(32 * block, 32 * block + 32):
                si = sq = 0
                for n in range(256 * segment, 256 * segment + 256):
                    symbol = symbols[n - d] if n >= d else 0
                    si += wiped[n][0] * symbol
                    sq += wiped[n][1] * symbol
                sums.append((si, sq))
            for k, (xr, xi) in enumerate(m.transform_scalar(sums)):
                entries[k] += max(abs(xr), abs(xi)) + (min(abs(xr), abs(xi)) >> 1)
        expect(entries == grid[d].tolist(), "delay %d" % d)


# Bias search

@check
def bias_order():
    expect([m.bias_offset(i) for i in range(7)] == [0, 1, -1, 2, -2, 3, -3], "offsets")
    expect(m.pass_freq(5, 1000, 2) == (5 - 1000) & 0xFFFFFFFF, "negative offset wraps")


@check
def interpolation():
    profile = [0] * 64

    # channel 1, segments 0 and 15
    profile[16] = ((-1000 & 0xFFFFFFFF) << 32) | 500000
    profile[31] = (64 << 32) | (-200 & 0xFFFFFFFF)
    start = 0xFFFFFF00

    # inside segment 0: 500000 + floor(-1000 x 100 / 256)
    expect(m.interpolate(profile, 1, start + 100, start, 8) == 500000 - 391, "segment 0")

    # past segment 15 the last entry is clamped at f = 2^s - 1
    expect(m.interpolate(profile, 1, start + 16 * 256 + 77, start, 8) == (-200 + 63) & 0xFFFFFFFF, "clamp")
    expect(m.interpolate(profile, 1, start - 1, start, 8) == (-200 + 63) & 0xFFFFFFFF, "clamp on wrap")

    # At shift 24 the 16 segments span 2^28 counts, and the last count
    # before the clamp meets the clamped value.
    profile[16] = 123
    last = m.interpolate(profile, 1, start + (1 << 28) - 1, start, 24)
    expect(last == (-200 + ((64 * ((1 << 24) - 1)) >> 24)) & 0xFFFFFFFF, "last count of segment 15")
    expect(m.interpolate(profile, 1, start + (1 << 28), start, 24) == last, "clamp at 2^28")
    expect(m.interpolate(profile, 1, start + (1 << 24) - 1, start, 24) == 123, "end of segment 0")

    # shifts above 24 act as 24
    expect(m.interpolate(profile, 1, start + 5, start, 31) == m.interpolate(profile, 1, start + 5, start, 24),
           "shift limit")


@check
def sweep_outcome():
    D = 2
    fm = 0x00300000

    # a step of one grid width puts the other passes on a null
    step = 32 << 19
    raw = m.make_raw_samples(m.SNAPSHOT_SAMPLES * D, [(m.CODE_E5A, 2, 11, (fm - 2 * step) & 0xFFFFFFFF, 0.3)],
                             D=D, seed=5)
    samples = m.decimate(raw, D)
    cfg = m.code_config(m.CODE_E5A, prn=2)
    profile = [0] * 64
    regs = {"base_freq": fm, "bias_step": step, "bias_count": 9, "threshold": 30000,
            "prn": 36, "profile_start": 0, "profile_shift": 10}

    # index 4 (o = -2) carries the signal
    passes, outcome = m.sweep(samples, cfg, regs, profile, epoch=0x89ABCDEF, channel=2)
    expect(outcome["detected"] and len(passes) == 5, "detected at pass %d" % len(passes))
    expect(outcome["handoff"] == m.handoff_word(36, 2, 11, 0, 4, 0x89ABCDEF), "%016x" % (outcome["handoff"] or 0))
    expect(outcome["handoff"] >> 58 == 36 and (outcome["handoff"] >> 40) & 0x3F == 4, "handoff fields")
    expect([p["F"] for p in passes] == [m.pass_freq(fm, step, i) for i in range(5)], "pass words")

    # an unreachable threshold keeps the best peak
    regs["threshold"] = 0xFFFFFFFF
    regs["bias_count"] = 6
    passes, outcome = m.sweep(samples, cfg, regs, profile, epoch=0, channel=2)
    best = max(passes, key=lambda p: p["peak_value"])
    expect(not outcome["detected"] and len(passes) == 6, "no detection")
    expect(outcome["best_peak"] == best["peak_value"] and outcome["best_info"] == (4 << 16) | (11 << 8),
           "best %d info %06x" % (outcome["best_peak"], outcome["best_info"]))
    expect(outcome["sweep_status"] == (5 << 8) | 4, "sweep status")

    # a count of 0 runs one pass
    regs["bias_count"] = 0
    passes, _ = m.sweep(samples, cfg, regs, profile, epoch=0, channel=2)
    expect(len(passes) == 1, "count 0")


def main():
    global m, np
    failures = 0
    try:
        import numpy as np
        import acq_model as m
    except Exception:
        traceback.print_exc()
        print("MODEL FAIL")
        return 1

    print("model checks: %s" % m.__file__)
    for function in CHECKS:
        start = time.time()
        try:
            function()
            print("  %-28s ok    %.2f s" % (function.__name__, time.time() - start))
        except Exception as error:
            failures += 1
            print("  %-28s FAIL  %s: %s" % (function.__name__, type(error).__name__, error))

    print("%d checks, %d failed" % (len(CHECKS), failures))
    if failures or not CHECKS:
        print("MODEL FAIL")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
