#!/usr/bin/env python3
"""Write the channel test's input and expected files into a cache folder."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import acq_model as model  # noqa: E402

LIMIT = 2304


def bitrev5(value):
    return int("{:05b}".format(value)[::-1], 2)


def write_hex(path, values, width):
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("{:0{}x}\n".format(int(value) & mask, digits))


def fft_vectors(directory, sequences, seed):
    rng = np.random.default_rng(seed)
    xr = rng.integers(-LIMIT, LIMIT + 1, size=(sequences, 32))
    xi = rng.integers(-LIMIT, LIMIT + 1, size=(sequences, 32))

    # corner cases: full-scale tones, constants and alternating signs
    n = np.arange(32)
    corners = [
        (np.full(32, LIMIT), np.full(32, LIMIT)),
        (np.full(32, -LIMIT), np.full(32, -LIMIT)),
        (np.where(n % 2, -LIMIT, LIMIT), np.where(n % 2, LIMIT, -LIMIT)),
        (np.round(LIMIT * np.cos(2 * np.pi * 5 * n / 32)), np.round(LIMIT * np.sin(2 * np.pi * 5 * n / 32))),
        (np.round(LIMIT * np.cos(-2 * np.pi * 11 * n / 32)), np.round(LIMIT * np.sin(-2 * np.pi * 11 * n / 32))),
        (np.zeros(32), np.zeros(32)),
    ]
    for index, (real, imag) in enumerate(corners[:sequences]):
        xr[index] = real
        xi[index] = imag

    yr, yi = model.transform(xr, xi)
    stimulus = [((int(i) & 0xFFFF) << 16) | (int(r) & 0xFFFF) for r, i in zip(xr.ravel(), xi.ravel())]
    expected = []
    for s in range(sequences):
        for p in range(32):
            k = bitrev5(p)
            expected.append(((int(yi[s, k]) & 0x3FFFF) << 18) | (int(yr[s, k]) & 0x3FFFF))
    write_hex(os.path.join(directory, "fft_in.hex"), stimulus, 32)
    write_hex(os.path.join(directory, "fft_out.hex"), expected, 36)
    print("wrote %d FFT sequences to %s" % (sequences, directory))


# Start chips put the L2C and L5 wraps and the L5 XA reload inside a pass
START_CHIP = {0: 100, 1: 18000, 2: 8000, 3: 9500}
SIGNAL_DELAY = 10
BIN_STEP = 1 << 19


def code_setup(mode, prn, rate):
    cfg = model.code_config(mode, prn=prn, start_chip=START_CHIP[mode], rate=rate)
    length = model.CODE_LENGTH[mode]

    # signal delay, in samples, that lines the code up with delay SIGNAL_DELAY
    delay = (SIGNAL_DELAY - 2 * START_CHIP[mode]) % (2 * length)
    return cfg, delay


def channel_vectors(directory, num_delays, modes, seed):
    D = 2
    mode_a, mode_b = modes
    prn = 3

    # B runs at a code Doppler near 7 km/s
    rate_b = (1 << 31) + 50000
    cfg_a, delay_a = code_setup(mode_a, prn, 1 << 31)
    cfg_b, delay_b = code_setup(mode_b, prn, rate_b)
    carrier_a = 5 * BIN_STEP + 12345
    carrier_b = (-7 * BIN_STEP - 777) & model.MASK32
    signals = [
        (mode_a, prn, delay_a, carrier_a, 0.8),
        (mode_b, prn, delay_b, carrier_b, 0.8, rate_b),
    ]
    raw = model.make_raw_samples(model.SNAPSHOT_SAMPLES * D, signals, noise_sigma=1.0, D=D, seed=seed)
    samples = model.decimate(raw, D)

    # pass 1 on A near its carrier, passes 2 and 3 on B one bias step apart
    passes = [
        (cfg_a, (carrier_a - 2 * BIN_STEP) & model.MASK32),
        (cfg_b, (carrier_b + 9 * BIN_STEP + 4321) & model.MASK32),
        (cfg_b, (carrier_b - 3 * BIN_STEP) & model.MASK32),
    ]

    write_hex(os.path.join(directory, "snapshot.hex"), samples, 4)
    write_hex(os.path.join(directory, "config_a.hex"), model.config_registers(cfg_a), 32)
    write_hex(os.path.join(directory, "config_b.hex"), model.config_registers(cfg_b), 32)
    write_hex(os.path.join(directory, "frequency.hex"), [F for _, F in passes], 32)
    peaks = []
    for index, (cfg, F) in enumerate(passes):
        grid, value, delay, doppler_bin = model.channel_pass(samples, F, cfg, num_delays)
        write_hex(os.path.join(directory, "grid%d.hex" % (index + 1)), np.asarray(grid).ravel(), 32)
        peaks += [value, delay, doppler_bin]
        print("pass %d: mode %d, F 0x%08x, peak %d at delay %d, bin %d"
              % (index + 1, cfg["mode"], F, value, delay, doppler_bin))
    write_hex(os.path.join(directory, "peak.hex"), peaks, 32)
    print("wrote the channel case for %d delays to %s" % (num_delays, directory))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["fft", "channel"])
    parser.add_argument("directory")
    parser.add_argument("--sequences", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delays", type=int, default=32)
    parser.add_argument("--modes", type=int, nargs=2, default=[0, 2])
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    if args.what == "fft":
        fft_vectors(args.directory, args.sequences, args.seed)
    else:
        channel_vectors(args.directory, args.delays, args.modes, args.seed)


if __name__ == "__main__":
    main()
