import sys

import numpy as np

import dmx_model as model
import prototypes

TONE_AMPLITUDE = 20
TONE_SAMPLES = 1200
TONE_TOLERANCE = 3
LEVEL_TOLERANCE = 0.05


def twiddle(M, q):
    w = np.exp(2j * np.pi * q / M)
    if M == 6:
        return complex(round(1024 * w.real), round(1024 * w.imag))
    return complex(round(w.real), round(w.imag))


def polyphase(u, taps, M, D, p0, count):
    # complex floats are exact here, because every value stays below 2^53
    result = np.zeros((count, M), dtype=complex)
    for m in range(count):
        branch = []
        for p in range(M):
            total = 0
            for r in range(len(taps[m]) // M):
                i = m * D + p0 - p - r * M
                if i >= 0:
                    total += int(taps[m][p + r * M]) * u[i]
            branch.append(total)
        rotation = M // 2 if m % 2 else 0
        for k in range(M):
            result[m, k] = sum(branch[p] * twiddle(M, k * ((p + rotation) % M)) for p in range(M))
    return result


def compare_engines(rng):
    failures = 0
    cases = [("E1", 6, 3, 2, 72), ("E2, E3 p0 0", 4, 2, 0, 24), ("E2, E3 p0 1", 4, 2, 1, 24)]
    for name, M, D, p0, length in cases:
        count = 60
        samples = count * D + p0 + 1
        u_re = rng.integers(-128, 128, samples)
        u_im = rng.integers(-128, 128, samples)
        sets = rng.integers(-2048, 2048, (2, length))
        taps = sets[rng.integers(0, 2, count)]
        z_re, z_im = model.channelize(u_re, u_im, taps, M, D, p0, count)
        reference = polyphase(u_re + 1j * u_im, taps, M, D, p0, count)
        wrong = np.sum((z_re != reference.real) | (z_im != reference.imag))
        print(f"{name:11} plain against polyphase, {count} vectors x {M} bins: {wrong} differ")
        failures += wrong > 0
    return failures


def check_tones():
    failures = 0
    default = prototypes.default_set()
    tags = np.zeros(TONE_SAMPLES, dtype=np.int64)
    n = np.arange(TONE_SAMPLES)
    f1, f2, f3 = model.scale_fields(default["scale"])
    gains = [np.sum(default["h1"]) / 2 ** f1, np.sum(default["h2"]) / 2 ** f2,
             np.sum(default["h3"]) / 2 ** f3]
    worst = 0
    worst_level = 0
    for ch in range(model.CHANNELS):
        tone = TONE_AMPLITUDE * np.exp(2j * np.pi * model.channel_centre(ch) * n / 36 + 0.3j)
        out = model.run_tree(np.round(tone.real), np.round(tone.imag), tags, [default, default])
        y = out.re[ch] + 1j * out.im[ch]
        y = y[len(y) // 2:]
        centre = np.median(y.real) + 1j * np.median(y.imag)
        deviation = max(np.max(np.abs(y.real - centre.real)), np.max(np.abs(y.imag - centre.imag)))
        worst = max(worst, deviation)
        stage = model.channel_source(ch)[0]
        level = abs(centre) / (TONE_AMPLITUDE * np.prod(gains[:stage]))
        worst_level = max(worst_level, abs(level - 1))
        if deviation > TONE_TOLERANCE or abs(level - 1) > LEVEL_TOLERANCE:
            print(f"channel {ch}: tone output {centre:.0f} at {level:.3f} of the passband gain,"
                  f" varies by {deviation:.0f} LSB")
            failures += 1
    print(f"tones at the 42 channel centres: {failures} channels fail, worst deviation"
          f" {worst:.0f} LSB, level within {100 * worst_level:.1f} % of the passband gain")
    return failures


def check_rounding():
    z = np.array([-384, -320, -256, -192, -64, 64, 192, 320, 33000, -33000])
    half_up = [-3, -2, -2, -1, 0, 1, 2, 3, 127, -128]
    half_even = [-3, -2, -2, -2, 0, 0, 2, 2, 127, -127]
    failures = int(np.any(model.rescale(z, 7, "half_up") != half_up))
    failures += int(np.any(model.rescale(z, 7, "half_even") != half_even))
    failures += int(np.any(model.rescale(np.array([-200, 200]), 0) != [-128, 127]))
    print(f"rounding and saturation spot values: {failures} differ")
    return failures


def main():
    rng = np.random.default_rng(7)
    failures = compare_engines(rng) + check_tones() + check_rounding()
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
