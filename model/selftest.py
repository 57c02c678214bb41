"""Reference model self-test"""

import argparse
import math
import random
import sys

import numpy as np

from model import cpr_model as cm

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def quantize(value):
    return cm.clamp(int(round(value)), -128, 127)


def random_block(rng, amplitude, noise, phase):
    samples = []
    for _ in range(cm.BLOCK_SYMBOLS + 1):
        phase += rng.randrange(4) * math.pi / 2
        xi = amplitude * math.cos(phase) + rng.gauss(0.0, noise)
        xq = amplitude * math.sin(phase) + rng.gauss(0.0, noise)
        samples.append((quantize(xi), quantize(xq)))
    return samples[0], samples[1:], phase


def corner_blocks():
    """Constant and rotating blocks at the corners of the sample range."""
    corners = [(-128, -128), (127, 127), (-128, 127), (127, -128)]
    blocks = []
    for corner in corners:
        blocks.append((corner, [corner] * cm.BLOCK_SYMBOLS))
    rotating = []
    x = (127, 127)
    for _ in range(cm.BLOCK_SYMBOLS):
        rotating.append(x)
        x = (-x[1], x[0])
    blocks.append((rotating[0], rotating))
    blocks.append(((-128, -128), [(-128, -128), (127, -128)] * 32))
    return blocks


def trace_block(samples, seed, forget, shift):
    """Largest |u|, |v| and unclamped reference of one block."""
    largest_product = 0
    low = high = 0
    reference = seed
    for x in samples:
        u, v = cm.products(x, reference)
        largest_product = max(largest_product, abs(u), abs(v))
        raw = cm.next_reference_raw(x, reference, forget, u, v)
        low = min(low, *raw)
        high = max(high, *raw)
        reference = (cm.clamp(raw[0], cm.REFERENCE_MIN, cm.REFERENCE_MAX),
                     cm.clamp(raw[1], cm.REFERENCE_MIN, cm.REFERENCE_MAX))
    return largest_product, low, high


# gain table

def check_gain():
    print("gain table G(n, F)")
    expect(all(cm.gain(n, 0) == 256 for n in range(64)), "G(n, 0) is not 256")
    expect(cm.gain(63, 31) == 9, f"G(63, 31) is {cm.gain(63, 31)}, not 9")
    widest = max(cm.gain(n, f) for n in range(64) for f in range(32))
    expect(widest < 512, f"G reaches {widest}, over 9 bits")
    for forget in (0, 8, 16, 24, 28, 31):
        row = [cm.gain(n, forget) for n in (0, 1, 7, 31, 63)]
        print(f"  F={forget:2d}  G(0,1,7,31,63) = {row}")


# widths over every forgetting factor

def check_widths(product_width, reference_width, trials):
    print(f"widths: u, v in {product_width} bits, reference in {reference_width} bits")
    product_low, product_high = signed_range(product_width)
    reference_low, reference_high = signed_range(reference_width)
    rng = random.Random(2)
    amplitudes = (8, 32, 64, 90, 127, 160, 181)
    worst_product = 0
    worst_low = worst_high = 0
    for forget in range(32):
        blocks = corner_blocks()
        phase = 0.0
        for amplitude in amplitudes:
            for _ in range(trials):
                seed, samples, phase = random_block(rng, amplitude, amplitude / 8, phase)
                blocks.append((seed, samples))
        for seed, samples in blocks:
            product, low, high = trace_block(samples, seed, forget, 0)
            worst_product = max(worst_product, product)
            worst_low = min(worst_low, low)
            worst_high = max(worst_high, high)
    print(f"  largest |u|, |v| = {worst_product} (limit {product_high})")
    print(f"  reference before clamp = {worst_low} to {worst_high} "
          f"(limit {reference_low} to {reference_high})")
    expect(worst_product <= product_high, "u or v overflows")
    expect(reference_low <= worst_low and worst_high <= reference_high,
           "reference overflows")


# soft-bit scale along the block

def check_soft_scale():
    print("soft-bit scale of a noise-free constant-phase block at full scale, S = 0")
    print("  mean |soft| at n = 0, 31, 63, then the unrounded scale (u1 * G / 2^11)")
    amplitude = 181.0
    worst_step = 0.0
    worst_spread = 0.0
    for forget in range(32):
        means = np.zeros(3)
        scales = np.zeros(3)
        count = 0
        for step in range(16):
            phase = 2 * math.pi * (step + 0.5) / 16
            x = (quantize(amplitude * math.cos(phase)), quantize(amplitude * math.sin(phase)))
            result = cm.detect_block([x] * 64, x, forget, 0)
            for column, n in enumerate((0, 31, 63)):
                soft0, soft1, u, v, _ = result[n]
                means[column] += abs(soft0) + abs(soft1)
                for product in (u, v):
                    scaled = cm.clamp(product >> 10, -16384, 16383)
                    scales[column] += abs(scaled * cm.gain(n, forget)) / 2048
            count += 2
        means /= count
        scales /= count
        worst_step = max(worst_step, means.max() - means.min())
        worst_spread = max(worst_spread, (scales.max() - scales.min()) / scales.mean())
        print(f"  F={forget:2d}  {means[0]:5.2f} {means[1]:5.2f} {means[2]:5.2f}"
              f"   {scales[0]:5.2f} {scales[1]:5.2f} {scales[2]:5.2f}")
    print(f"  largest change of mean |soft| along the block {worst_step:.2f} LSB, "
          f"of the unrounded scale {100 * worst_spread:.1f}%")
    expect(worst_step <= 1.0, "mean |soft| moves by more than 1 LSB along the block")
    expect(worst_spread <= 0.12, "soft-bit scale drifts along the block")

    # Check the largest soft value that the clamp of u1 still lets
    # through, because G(n, F) shrinks it along the block at high F.
    for forget in range(32):
        ceiling = min(16383 * cm.gain(n, forget) / 2048 for n in range(64))
        if ceiling < 7:
            print(f"  F={forget:2d}  the u1 clamp caps |soft| at {ceiling:.2f} by n = 63")
            expect(False, f"u1 clamp caps the soft bits below 7 at F = {forget}")


# noise averaging at F = 31

def check_noise_averaging(trials):
    print(f"noise averaging, F = 31, {trials} trials")
    alpha = 31 / 32
    rng = np.random.default_rng(7)
    sigma = 0.1
    symbols = 23
    figures = {}
    for rule, seed_gain in (("unscaled", 1.0), ("scaled", 32.0)):
        noise = (rng.normal(0.0, sigma, (trials, symbols))
                 + 1j * rng.normal(0.0, sigma, (trials, symbols)))
        x = 1.0 + noise
        reference = seed_gain * x[:, 0]
        power = {}
        for n in range(1, symbols):
            sample = x[:, n]
            p = sample * np.conj(reference)
            u = p.real + p.imag
            v = p.imag - p.real
            turn = np.where(u >= 0, np.where(v < 0, 1, 1j), np.where(v >= 0, -1, -1j))
            reference = sample + alpha * turn * reference
            if n in (8, 22):
                mean = reference.mean()
                power[n] = np.mean(np.abs(reference - mean) ** 2) / abs(mean) ** 2 / (2 * sigma ** 2)
        figures[rule] = power
        print(f"  {rule:8s} seed: relative noise power {power[8]:.3f} after 8 symbols, "
              f"{power[22]:.3f} after 22")
    for rule, targets in (("unscaled", (0.11, 0.045)), ("scaled", (0.61, 0.26))):
        for n, target in zip((8, 22), targets):
            value = figures[rule][n]
            expect(abs(value - target) <= 0.08 * target,
                   f"{rule} seed after {n} symbols gives {value:.3f}, expected about {target}")


# partition timing at the pins

def check_tributary_timing():
    print("partition timing: continuous input, latency of the first symbol")
    tributary = cm.Tributary(8)
    rng = random.Random(3)
    first_output = None
    for edge in range(1100):
        data = rng.getrandbits(128)
        valid, _, overflow = tributary.step(1, 1, data, 24, 0, 0)
        if valid and first_output is None:
            first_output = edge
        expect(overflow == 0, "overflow at eight lanes")
    print(f"  first output beat at edge {first_output}")
    expect(first_output == 520, f"first output at edge {first_output}, not 520")


# fec_disable at the top

def check_fec_disable():
    print("fec_disable: continuous input on every tributary, tributary 3 turned off and on")
    top = cm.Top(8)
    rng = random.Random(5)
    load_edge = 700
    reset_edge = 900
    first_off = None
    first_on = None
    for edge in range(1100):
        data = [rng.getrandbits(128) for _ in range(8)]
        disable = 0x08 if edge == load_edge else None
        if edge == reset_edge:
            top.fabric_reset()
        valid, words = top.step(0xFF, data, 24, 0, 7, disable)
        expect(valid & 0xF7 == 0 or valid & 0xF7 == 0xF7, f"edge {edge}: other tributaries out of step")
        if not valid & 0x08:
            expect(words[3] == 0, f"edge {edge}: tributary 3 data while its valid is low")
        if edge > load_edge and valid == 0xF7 and first_off is None:
            first_off = edge
        if first_off is not None and valid == 0xFF and first_on is None:
            first_on = edge
    print(f"  loaded at edge {load_edge}, first beat off at {first_off}; "
          f"fabric reset at {reset_edge}, first beat on again at {first_on}")
    expect(first_off == load_edge + 3, f"first beat off at {first_off}, not {load_edge + 3}")
    expect(first_on == reset_edge + 5, f"first beat on again at {first_on}, not {reset_edge + 5}")
    counts = top.counters
    expect(counts[3] < counts[2], f"counter of tributary 3 ({counts[3]}) did not stop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--product-width", type=int, default=23)
    parser.add_argument("--reference-width", type=int, default=13)
    parser.add_argument("--trials", type=int, default=6)
    parser.add_argument("--noise-trials", type=int, default=200000)
    arguments = parser.parse_args()

    check_gain()
    check_widths(arguments.product_width, arguments.reference_width, arguments.trials)
    check_soft_scale()
    check_noise_averaging(arguments.noise_trials)
    check_tributary_timing()
    check_fec_disable()

    if failures:
        print(f"SELFTEST FAIL {len(failures)} expectation(s)")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
