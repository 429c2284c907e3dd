# Acquisition reference model

import numpy as np

SNAPSHOT_SAMPLES = 32768
SNAPSHOT_WORDS = 2048
SEGMENT_SAMPLES = 256
BLOCKS = 4
BINS = 32

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# Decimation factor for each CONTROL.decimation code
DECIMATION = {0: 2, 1: 8, 2: 20, 3: 2}


# Samples

def component_value(code):
    """Value (-3, -1, +1, +3) of a 2-bit {sign, magnitude} code."""
    magnitude = 3 if code & 1 else 1
    return -magnitude if code & 2 else magnitude


# Value of each 2-bit code, and of each nibble's I and Q halves
CODE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)
NIBBLE_I = CODE_VALUES[np.arange(16) >> 2]
NIBBLE_Q = CODE_VALUES[np.arange(16) & 3]


def decimate(raw, D):
    """Decimate raw (i2, q2) codes by D from raw sample 0; returns nibbles."""
    codes = np.asarray(raw, dtype=np.int64).reshape(-1, 2)
    count = len(codes) // D
    values = CODE_VALUES[codes[:count * D]]

    # sum D inputs of each component
    sums = values.reshape(count, D, 2).sum(axis=1)

    # requantize to sign and magnitude
    sign = (sums < 0).astype(np.int64)
    magnitude = (np.abs(sums) >= 2 * D).astype(np.int64)
    codes_out = (sign << 1) | magnitude
    nibbles = (codes_out[:, 0] << 2) | codes_out[:, 1]
    return nibbles.tolist()


def pack_snapshot(nibbles):
    """Pack 32,768 nibbles into 2,048 snapshot words, first sample lowest."""
    if len(nibbles) != SNAPSHOT_SAMPLES:
        raise ValueError("a snapshot holds %d samples" % SNAPSHOT_SAMPLES)
    words = []
    for w in range(SNAPSHOT_WORDS):
        word = 0
        for position in range(16):
            word |= (int(nibbles[16 * w + position]) & 0xF) << (4 * position)
        words.append(word)
    return words


def unpack_snapshot(words):
    """Split snapshot words back into nibbles."""
    return [(int(word) >> (4 * position)) & 0xF
            for word in words for position in range(16)]


def snapshot_location(w):
    """Bank and address of snapshot word w."""
    return (w >> 9) & 3, w & 0x1FF


# Snapshot epoch

# Edges of clk_fe from the rise of rst_n to the release of the epoch counter
EPOCH_RESET_EDGES = 2

# Edges from the release of the front-end reset to the decimator's first input
DECIMATOR_HOLD_EDGES = 3


def epoch_count(edge):
    """Epoch counter after clk_fe edge `edge`, counting the first edge after rst_n rises as 1."""
    return max(edge - EPOCH_RESET_EDGES, 0) & MASK32


def sample_epoch(first_edge, D, index):
    """EPOCH of a snapshot that starts at decimated sample `index`.

    first_edge is the edge at which the decimator took its first input
    sample, and D stays the same from there on.
    """
    return epoch_count(first_edge + D * index)


# Code generator

CODE_CA = 0
CODE_L2C = 1
CODE_L5 = 2
CODE_E5A = 3

# Register A and B of each code: (stages, taps); None where unused
CODE_REGISTERS = {
    CODE_CA: ((10, (3, 10)), (10, (2, 3, 6, 8, 9, 10))),
    CODE_L2C: ((27, (3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24, 27)), None),
    CODE_L5: ((13, (9, 10, 12, 13)), (13, (1, 3, 4, 6, 7, 8, 12, 13))),
    CODE_E5A: ((14, (1, 6, 8, 14)), (14, (4, 5, 7, 8, 12, 14))),
}

CODE_LENGTH = {CODE_CA: 1023, CODE_L2C: 20460, CODE_L5: 10230, CODE_E5A: 10230}

# Chip at which the L5 XA register is reloaded with all ones
L5_XA_RESET_CHIP = 8190
L5_XA_ONES = 0x1FFF


def register_mask(register):

    # L2C leaves register B unused at its 14-bit register width
    stages = register[0] if register else 14
    return (1 << stages) - 1


def lfsr_step(state, register):
    """One step of a register given as (stages, taps)."""
    stages, taps = register
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) | feedback) & ((1 << stages) - 1)


def lfsr_output(state, register):
    """Output bit (stage n) of a register."""
    return (state >> (register[0] - 1)) & 1


def generator_step(mode, chip, state_a, state_b, zero_a, zero_b):
    """One generator step; returns the new (chip, A, B)."""
    register_a, register_b = CODE_REGISTERS[mode]
    length = CODE_LENGTH[mode]

    # wrap to chip 0
    if chip == length - 1:
        return 0, zero_a & register_mask(register_a), zero_b & register_mask(register_b)

    chip += 1

    # L2C steps A on even slots only
    if mode == CODE_L2C:
        if chip % 2 == 0:
            state_a = lfsr_step(state_a, register_a)
        return chip, state_a, state_b

    # L5 reloads XA at chip 8190
    if mode == CODE_L5 and chip == L5_XA_RESET_CHIP:
        state_a = L5_XA_ONES
    else:
        state_a = lfsr_step(state_a, register_a)
    state_b = lfsr_step(state_b, register_b)
    return chip, state_a, state_b


def generator_symbol(mode, chip, state_a, state_b):
    """Code symbol (+1, -1, or 0 in an L2C odd slot) of a generator state."""
    register_a, register_b = CODE_REGISTERS[mode]
    if mode == CODE_L2C:
        if chip % 2:
            return 0
        bit = lfsr_output(state_a, register_a)
    else:
        bit = lfsr_output(state_a, register_a) ^ lfsr_output(state_b, register_b)
    return -1 if bit else 1


def register_states(mode, zero_a, zero_b, chip):
    """Register contents (A, B) at a chip index, from the chip-0 states."""
    if not 0 <= chip < CODE_LENGTH[mode]:
        raise ValueError("chip %d is outside the code" % chip)
    register_a, register_b = CODE_REGISTERS[mode]
    state_a = zero_a & register_mask(register_a)
    state_b = zero_b & register_mask(register_b)
    current = 0
    while current != chip:
        current, state_a, state_b = generator_step(mode, current, state_a, state_b, zero_a, zero_b)
    return state_a, state_b


def code_chips(mode, start_chip, start_a, start_b, zero_a, zero_b, count):
    """Symbols of count consecutive generator steps from the start state."""

    # Refuse a start chip past the end because the counter's behaviour there is not specified
    if not 0 <= start_chip < CODE_LENGTH[mode]:
        raise ValueError("start chip %d is outside the code" % start_chip)
    register_a, register_b = CODE_REGISTERS[mode]
    chip = start_chip
    state_a = start_a & register_mask(register_a)
    state_b = start_b & register_mask(register_b)
    symbols = []
    for _ in range(count):
        symbols.append(generator_symbol(mode, chip, state_a, state_b))
        chip, state_a, state_b = generator_step(mode, chip, state_a, state_b, zero_a, zero_b)
    return symbols


def code_steps(rate, n):
    """Generator steps taken before each of n samples at a code rate word."""
    index = np.arange(n, dtype=np.int64)
    return (index * int(rate & MASK32)) >> 32


def code_symbols(mode, rate, start_chip, start_a, start_b, zero_a, zero_b, n):
    """Code symbol of each of n samples, with the code phase accumulator."""
    steps = code_steps(rate, n)
    chips = code_chips(mode, start_chip, start_a, start_b, zero_a, zero_b, int(steps[-1]) + 1)
    return np.asarray(chips, dtype=np.int64)[steps].tolist()


# PRN chip-0 states

# C/A G2 delays in chips for PRN 1 to 32 (IS-GPS-200, Table 3-Ia)
CA_G2_DELAY = [
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251,
    252, 254, 255, 256, 257, 258, 469, 470, 471, 472,
    473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862,
]


def ca_states(prn):
    """Chip-0 (G1, G2) states of a C/A PRN."""
    register_b = CODE_REGISTERS[CODE_CA][1]

    # Delaying G2 by d chips equals advancing it by 1023 - d from all ones
    state_b = 0x3FF
    for _ in range(1023 - CA_G2_DELAY[prn - 1]):
        state_b = lfsr_step(state_b, register_b)
    return 0x3FF, state_b


# L2C CM initial states for PRN 1 to 8 (IS-GPS-200, Table 3-IIa, octal)
L2C_CM_INITIAL = [0o742417664, 0o756014035, 0o002747144, 0o066265724,
                  0o601403471, 0o703232733, 0o124510070, 0o617316361]

# Feedback mask of the IS-GPS-200 CM generator, whose stage 27 is bit 0
L2C_CM_FEEDBACK = 0o445112474

# L5 I5 XB code advance in chips for PRN 1 to 10 (IS-GPS-705, Table 3-Ia)
L5_I5_XB_ADVANCE = [266, 365, 804, 1138, 1509, 1559, 1756, 2084, 2170, 2303]

# E5a-I register 2 start values for PRN 1 to 10 (Galileo OS SIS ICD, octal)
E5A_I_START = [0o30305, 0o14234, 0o27213, 0o20577, 0o23312,
               0o33463, 0o15614, 0o12537, 0o01527, 0o30236]


def l2c_states(prn):
    """Chip-0 (A, B) states of an L2C CM PRN."""

    # The published states are for the modular generator, so run it for
    # 27 chips and load them as the contents of the simple register A.
    state = L2C_CM_INITIAL[prn - 1]
    state_a = 0
    for chip in range(27):
        state_a |= (state & 1) << (26 - chip)
        state = (state >> 1) ^ ((state & 1) * L2C_CM_FEEDBACK)
    return state_a, 0


def l5_states(prn):
    """Chip-0 (XA, XB) states of an L5 I5 PRN."""
    register_b = CODE_REGISTERS[CODE_L5][1]
    state_b = L5_XA_ONES
    for _ in range(L5_I5_XB_ADVANCE[prn - 1]):
        state_b = lfsr_step(state_b, register_b)
    return L5_XA_ONES, state_b


def e5a_states(prn):
    """Chip-0 states of an E5a-I PRN."""

    # The least significant bit of the published octal value is stage 1,
    # which reproduces the ICD's hexadecimal code listing.
    return 0x3FFF, E5A_I_START[prn - 1]


def prn_states(mode, prn):
    """Chip-0 states (ZERO_STATE_A, ZERO_STATE_B) of a PRN."""
    table = {CODE_CA: ca_states, CODE_L2C: l2c_states, CODE_L5: l5_states, CODE_E5A: e5a_states}
    return table[mode](prn)


def code_config(mode, prn=None, zero_a=None, zero_b=None, start_chip=0, rate=1 << 31):
    """Channel code registers for a PRN (or given chip-0 states) at a start chip."""
    if prn is not None:
        zero_a, zero_b = prn_states(mode, prn)
    start_a, start_b = register_states(mode, zero_a, zero_b, start_chip)
    return {
        "mode": mode,
        "rate": rate & MASK32,
        "start_chip": start_chip,
        "start_a": start_a,
        "start_b": start_b,
        "zero_a": zero_a,
        "zero_b": zero_b,
    }


def config_registers(code_cfg):
    """Values of cfg_addr 0 to 6 for a code configuration."""
    return [
        code_cfg["mode"] & 3,
        code_cfg["rate"] & MASK32,
        code_cfg["start_chip"] & 0x7FFF,
        code_cfg["start_a"] & 0x7FFFFFF,
        code_cfg["start_b"] & 0x3FFF,
        code_cfg["zero_a"] & 0x7FFFFFF,
        code_cfg["zero_b"] & 0x3FFF,
    ]


def config_symbols(code_cfg, n=SNAPSHOT_SAMPLES):
    """Code symbols of a code configuration."""
    return code_symbols(code_cfg["mode"], code_cfg["rate"], code_cfg["start_chip"],
                        code_cfg["start_a"], code_cfg["start_b"],
                        code_cfg["zero_a"], code_cfg["zero_b"], n)


# Carrier and correlation

CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def carrier_phase_index(F, n):
    """3-bit carrier phase index of samples 0 to n-1."""
    index = np.arange(n, dtype=np.int64)
    phase = (index * int(F & MASK32)) & MASK32
    return phase >> 29


def wipe_off(samples, F):
    """Wiped samples (WI, WQ) of a nibble list at frequency word F."""
    nibbles = np.asarray(samples, dtype=np.int64)
    i = NIBBLE_I[nibbles]
    q = NIBBLE_Q[nibbles]
    p = carrier_phase_index(F, len(nibbles))
    cos = CARRIER_COS[p]
    sin = CARRIER_SIN[p]
    return i * cos + q * sin, q * cos - i * sin


def correlate(wi, wq, symbols, num_delays=32):
    """Correlator sums SI, SQ with shape (num_delays, 128)."""
    symbols = np.asarray(symbols, dtype=np.int64)
    n = len(symbols)
    si = np.zeros((num_delays, n // SEGMENT_SAMPLES), dtype=np.int64)
    sq = np.zeros_like(si)
    for d in range(num_delays):
        delayed = np.zeros(n, dtype=np.int64)
        delayed[d:] = symbols[:n - d]
        si[d] = (wi * delayed).reshape(-1, SEGMENT_SAMPLES).sum(axis=1)
        sq[d] = (wq * delayed).reshape(-1, SEGMENT_SAMPLES).sum(axis=1)
    return si, sq


# Doppler transform

# floor(1024 cos(2 pi k / 32) + 0.5) and the same for sin, k = 0 to 15
TWIDDLE_COS = [1024, 1004, 946, 851, 724, 569, 392, 200,
               0, -200, -392, -569, -724, -851, -946, -1004]
TWIDDLE_SIN = [0, 200, 392, 569, 724, 851, 946, 1004,
               1024, 1004, 946, 851, 724, 569, 392, 200]
ROUNDING = 512


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def rotate(r, j, k):
    """Rotation of (r, j) by k/32 of a turn with the transform rounding."""
    c = TWIDDLE_COS[k]
    s = TWIDDLE_SIN[k]
    return (r * c + j * s + ROUNDING) >> 10, (j * c - r * s + ROUNDING) >> 10


def transform_scalar(x):
    """Slow reference transform of 32 (r, j) pairs; returns bins X[0..31]."""
    x = [(int(r), int(j)) for r, j in x]
    for m in range(1, 6):
        h = 32 >> m
        out = list(x)
        for g0 in range(0, 32, 2 * h):
            for i in range(h):
                ar, aj = x[g0 + i]
                br, bj = x[g0 + i + h]
                out[g0 + i] = (ar + br, aj + bj)
                out[g0 + i + h] = rotate(ar - br, aj - bj, i << (m - 1))
        x = out
    return [x[bitrev(k, 5)] for k in range(32)]


def transform_stages():
    """Index arrays (top, bottom, twiddle) of each transform stage."""
    stages = []
    for m in range(1, 6):
        h = 32 >> m
        top = []
        twiddle = []
        for g0 in range(0, 32, 2 * h):
            for i in range(h):
                top.append(g0 + i)
                twiddle.append(i << (m - 1))
        top = np.array(top)
        stages.append((top, top + h, np.array(twiddle)))
    return stages


TRANSFORM_STAGES = transform_stages()
BIN_ORDER = np.array([bitrev(k, 5) for k in range(32)])
COS_TABLE = np.array(TWIDDLE_COS, dtype=np.int64)
SIN_TABLE = np.array(TWIDDLE_SIN, dtype=np.int64)


def transform(xr, xi):
    """Transform over the last axis (32) of integer arrays; returns (Xr, Xi)."""
    xr = np.array(xr, dtype=np.int64)
    xi = np.array(xi, dtype=np.int64)
    for top, bottom, twiddle in TRANSFORM_STAGES:
        ar, ai = xr[..., top], xi[..., top]
        br, bi = xr[..., bottom], xi[..., bottom]
        dr, di = ar - br, ai - bi
        c = COS_TABLE[twiddle]
        s = SIN_TABLE[twiddle]
        xr[..., top] = ar + br
        xi[..., top] = ai + bi
        xr[..., bottom] = (dr * c + di * s + ROUNDING) >> 10
        xi[..., bottom] = (di * c - dr * s + ROUNDING) >> 10
    return xr[..., BIN_ORDER], xi[..., BIN_ORDER]


def magnitude(xr, xi):
    """Magnitude estimate max + min/2."""
    ar = np.abs(xr)
    ai = np.abs(xi)
    return np.maximum(ar, ai) + (np.minimum(ar, ai) >> 1)


# Grid and peak

def write_order(num_delays=32):
    """(delay, bin) pairs in grid write order."""
    order = []
    for d in range(num_delays):
        for m in range(16):
            k = bitrev(m, 4)
            order.append((d, k))
            order.append((d, k + 16))
    return order


def find_peak(grid):
    """Peak (value, delay, bin) of a grid, taken in write order."""
    grid = np.asarray(grid)
    order = np.array(write_order(grid.shape[0]))
    values = grid[order[:, 0], order[:, 1]]
    best = int(np.argmax(values))
    if values[best] <= 0:
        return 0, 0, 0
    return int(values[best]), int(order[best, 0]), int(order[best, 1])


def grid_words(grid):
    """Grid SRAM words: word 16 d + (k mod 16), bin k < 16 in the low half."""
    grid = np.asarray(grid)
    words = []
    for d in range(grid.shape[0]):
        for k in range(16):
            words.append((int(grid[d, k + 16]) << 32) | int(grid[d, k]))
    return words


def channel_grid(samples, F, code_cfg, num_delays=32):
    """Grid (num_delays x 32) of one pass."""
    wi, wq = wipe_off(samples, F)
    symbols = config_symbols(code_cfg, len(wi))
    si, sq = correlate(wi, wq, symbols, num_delays)

    # split segments into blocks of 32 and transform each
    xr, xi = transform(si.reshape(num_delays, BLOCKS, BINS), sq.reshape(num_delays, BLOCKS, BINS))
    return magnitude(xr, xi).sum(axis=1)


def channel_pass(samples, F, code_cfg, num_delays=32):
    """One pass: returns (grid, peak_value, peak_delay, peak_bin)."""
    if len(samples) != SNAPSHOT_SAMPLES:
        raise ValueError("a pass takes %d samples" % SNAPSHOT_SAMPLES)
    grid = channel_grid(samples, F, code_cfg, num_delays)
    peak_value, peak_delay, peak_bin = find_peak(grid)
    return grid, peak_value, peak_delay, peak_bin


# Bias search

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def interpolate(profile, channel, epoch, profile_start, profile_shift):
    """Excess Doppler word E of a channel's profile at the snapshot epoch."""
    s = min(profile_shift & 0x1F, 24)
    delta = (epoch - profile_start) & MASK32
    j = delta >> s
    f = delta - (j << s)

    # clamp past the last segment
    if j > 15:
        j = 15
        f = (1 << s) - 1

    entry = int(profile[16 * channel + j]) & MASK64
    value = signed32(entry)
    slope = signed32(entry >> 32)
    return (value + ((slope * f) >> s)) & MASK32


def bias_offset(i):
    """Bias offset o(i): 0, +1, -1, +2, -2 and so on."""
    return (i + 1) // 2 if i % 2 else -(i // 2)


def model_freq(bias_regs, profile, channel, epoch):
    """Model frequency word Fm = BASE_FREQ + E."""
    excess = interpolate(profile, channel, epoch,
                         bias_regs["profile_start"], bias_regs["profile_shift"])
    return (bias_regs["base_freq"] + excess) & MASK32


def pass_freq(fm, bias_step, i):
    """Carrier word of the pass of bias index i."""
    return (fm + bias_offset(i) * bias_step) & MASK32


def handoff_word(prn, channel, delay, doppler_bin, index, epoch):
    """64-bit handoff word of a detection."""
    return (((prn & 0x3F) << 58) | ((channel & 3) << 56) | ((delay & 0x1F) << 51)
            | ((doppler_bin & 0x1F) << 46) | ((index & 0x3F) << 40) | (epoch & MASK32))


def best_info(index, delay, doppler_bin):
    """BEST_INFO register value."""
    return ((index & 0x3F) << 16) | ((delay & 0x1F) << 8) | (doppler_bin & 0x1F)


def sweep(samples, code_cfg, bias_regs, profile, epoch, channel=0, num_delays=32, keep_grids=False):
    """Bias sweep of one channel; returns (passes, outcome).

    bias_regs holds base_freq, bias_step, bias_count, threshold, prn,
    profile_start and profile_shift. Each pass is a dict with index, F,
    peak_value, peak_delay, peak_bin (and grid with keep_grids).
    """
    fm = model_freq(bias_regs, profile, channel, epoch)
    count = (bias_regs["bias_count"] & 0x3F) or 1
    threshold = bias_regs["threshold"] & MASK32
    best_peak = 0
    best = 0
    passes = []
    outcome = {"model_freq": fm, "detected": False, "handoff": None}

    for i in range(count):
        F = pass_freq(fm, bias_regs["bias_step"], i)
        grid, peak_value, peak_delay, peak_bin = channel_pass(samples, F, code_cfg, num_delays)
        record = {"index": i, "F": F, "peak_value": peak_value,
                  "peak_delay": peak_delay, "peak_bin": peak_bin}
        if keep_grids:
            record["grid"] = grid
        passes.append(record)

        # detection ends the sweep
        if peak_value >= threshold:
            outcome["detected"] = True
            outcome["handoff"] = handoff_word(bias_regs["prn"], channel, peak_delay,
                                              peak_bin, i, epoch)
            break

        # keep the best peak
        if peak_value > best_peak:
            best_peak = peak_value
            best = best_info(i, peak_delay, peak_bin)

    index = passes[-1]["index"]
    outcome["best_peak"] = best_peak
    outcome["best_info"] = best
    outcome["last_index"] = index
    outcome["sweep_status"] = ((index & 0x3F) << 8) | (2 if outcome["detected"] else 4)
    return passes, outcome


# Signal synthesis

def code_period(mode, zero_a, zero_b):
    """Symbols of one full code period from chip 0."""
    length = CODE_LENGTH[mode]
    return np.asarray(code_chips(mode, 0, zero_a, zero_b, zero_a, zero_b, length), dtype=np.int64)


def make_raw_samples(n, signals, noise_sigma=1.0, D=2, seed=0, threshold=None):
    """Front-end (i2, q2) codes at the undecimated rate.

    Each signal is (mode, prn, delay, F, amplitude) or (..., amplitude, rate):
    prn is a PRN number or a (zero_a, zero_b) pair, delay the code delay in
    decimated samples (half chips), F the carrier word and rate the code rate
    word, both at the decimated rate. Codes are quantized at threshold
    (default noise_sigma, or 0.5 without noise).
    """
    rng = np.random.default_rng(seed)
    time = np.arange(n, dtype=np.float64) / D
    i = np.zeros(n)
    q = np.zeros(n)

    # sum the signals
    for signal in signals:
        mode, prn, delay, F, amplitude = signal[:5]
        rate = signal[5] if len(signal) > 5 else 1 << 31
        zero_a, zero_b = prn_states(mode, prn) if np.isscalar(prn) else prn
        period = code_period(mode, zero_a, zero_b)
        chip = np.floor((time - delay) * (rate / 2.0 ** 32)).astype(np.int64) % len(period)
        symbol = period[chip]
        phase = 2 * np.pi * (signed32(F) / 2.0 ** 32) * time
        i += amplitude * symbol * np.cos(phase)
        q += amplitude * symbol * np.sin(phase)

    # add noise
    if noise_sigma > 0:
        i += rng.normal(0.0, noise_sigma, n)
        q += rng.normal(0.0, noise_sigma, n)

    # quantize to 2 bits
    if threshold is None:
        threshold = noise_sigma if noise_sigma > 0 else 0.5
    i_code = ((i < 0).astype(np.int64) << 1) | (np.abs(i) >= threshold)
    q_code = ((q < 0).astype(np.int64) << 1) | (np.abs(q) >= threshold)
    return list(zip(i_code.tolist(), q_code.tolist()))
