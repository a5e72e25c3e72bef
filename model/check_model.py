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
    # shift 1 gives exact halves: 1.5, 3.5, 0.5, 2.5, -0.5, -1.5, -2.5, 127.5, -127.5
    z = np.array([3, 7, 1, 5, -1, -3, -5, 255, -255, -256, -258, -300])
    half_up = [2, 4, 1, 3, 0, -1, -2, 127, -127, -128, -128, -128]
    half_even = [2, 4, 0, 2, 0, -2, -2, 127, -127, -127, -127, -127]
    saturated = [0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1]
    failures = int(np.any(model.rescale(z, 1, "half_up") != half_up))
    failures += int(np.any(model.rescale(z, 1, "half_even") != half_even))
    failures += int(np.any(model.saturates(z, 1, "half_even") != saturated))

    # the same ties at the shifts of the E1 rescale
    for shift in (10, 21, 25):
        failures += int(np.any(model.rescale(z << (shift - 1), shift, "half_even") != half_even))

    # seven bits below the point: halves, and values beside them
    z = np.array([-384, -320, -256, -192, -64, 64, 192, 320, -321, 321, 33000, -33000])
    half_up = [-3, -2, -2, -1, 0, 1, 2, 3, -3, 3, 127, -128]
    half_even = [-3, -2, -2, -2, 0, 0, 2, 2, -3, 3, 127, -127]
    failures += int(np.any(model.rescale(z, 7, "half_up") != half_up))
    failures += int(np.any(model.rescale(z, 7, "half_even") != half_even))

    # shift 0 only saturates
    z = np.array([-200, -128, -127, 127, 128])
    failures += int(np.any(model.rescale(z, 0, "half_up") != [-128, -128, -127, 127, 127]))
    failures += int(np.any(model.rescale(z, 0, "half_even") != [-127, -127, -127, 127, 127]))
    failures += int(np.any(model.saturates(z, 0, "half_up") != [1, 0, 0, 0, 1]))
    failures += int(np.any(model.saturates(z, 0, "half_even") != [1, 1, 0, 0, 1]))
    print(f"rounding and saturation spot values: {failures} groups differ")
    return failures


def check_shift():
    # on E1 outputs of revision 2 quarter turns are exact, and eighth turns clip from |a -+ b| = 181
    values = np.arange(-127, 128)
    y_re, y_im = [v.ravel() for v in np.meshgrid(values, values)]
    failures = 0
    for q in range(8):
        raw_re, raw_im, u_re, u_im = model.rotate(y_re, y_im, np.full(y_re.shape, q))
        clipped = (raw_re != u_re) | (raw_im != u_im)
        if q % 2 == 0:
            failures += int(np.any(clipped))
            continue
        quarter = q // 2
        a = [y_re, -y_im, -y_re, y_im][quarter]
        b = [y_im, y_re, -y_im, -y_re][quarter]
        expected = (a - b >= 181) | (a - b <= -182) | (a + b >= 181) | (a + b <= -182)
        failures += int(np.any(clipped != expected))
        lowest = ((a - b <= -181) & (u_re == -128)) | ((a + b <= -181) & (u_im == -128))
        failures += int(np.sum(lowest) != np.sum(u_re == -128) + np.sum(u_im == -128))
    print(f"frequency shift on E1 outputs of -127 to 127: {failures} phases differ")
    return failures


def check_flags():
    default = prototypes.default_set()
    n = np.arange(TONE_SAMPLES)
    tags = np.zeros(TONE_SAMPLES, dtype=np.int64)
    tone = 100 * np.exp(2j * np.pi * n / 36 * model.channel_centre(6) + 0.3j)
    cases = [
        (20, (11, 11, 11), [False, False, False]),
        (100, (0, 15, 15), [True, False, False]),
        (100, (15, 0, 15), [False, True, False]),
        (100, (15, 15, 0), [False, False, True]),
    ]
    failures = 0
    for amplitude, fields, expected in cases:
        sets = [dict(default, scale=model.scale_register(*fields))] * 2
        x = tone * amplitude / 100
        out = model.run_tree(np.round(x.real), np.round(x.imag), tags, sets, "half_even")
        flags = model.saturation_flags(out)
        if flags != expected:
            print(f"tone of {amplitude} at fields {fields}: flags {flags}, expected {expected}")
            failures += 1
    print(f"saturation flags of four tone runs: {failures} differ")
    return failures


def single_tap_set(h1_tap, h2_tap, fields):
    """Coefficients that make each engine a plain gain of 1 / 2^f on one tap."""
    taps = {"h1": np.zeros(model.E1_TAPS, dtype=np.int64), "h2": np.zeros(model.E2_TAPS, dtype=np.int64),
            "h3": np.zeros(model.E3_TAPS, dtype=np.int64), "scale": model.scale_register(*fields)}
    taps["h1"][h1_tap], taps["h2"][h2_tap], taps["h3"][0] = 1, 1, 1
    return taps


def check_shift_flags():
    # One input sample of (100, 100) reaches every E1 bin unrotated as output m, since h1 tap 3 is in phase
    # with vector m = 1 and m = 8. At m = 1 the shift ahead of E2 turns it into (0, 141) and clips it to
    # (0, 127), which is the 4Rs case of a carrier at E1 channel 1. At m = 8 it passes unclipped, E2's tap 2
    # brings it out of E2 contexts 0, 2 and 4 as output 5, and the shift ahead of E3 clips it to (0, -128). E3
    # halves that, so that no rescale saturates anywhere.
    cases = [
        ("E1 output 1 at an odd phase", 2, 0, (0, 0, 1), ("shift", 1), 1, (0, 141),
         [False, False, False], [False, True, False]),
        ("E2 output 5 at an odd phase", 23, 2, (0, 0, 1), ("shift", 6), 5, (0, -141),
         [False, False, False], [False, False, True]),
        ("no input", None, 0, (0, 0, 1), ("shift", 1), 1, (0, 0),
         [False, False, False], [False, False, False]),
    ]
    samples = 240
    tags = np.zeros(samples, dtype=np.int64)
    failures = 0
    for name, at, h2_tap, fields, node, index, raw, expected2, expected4 in cases:
        x_re = np.zeros(samples, dtype=np.int64)
        x_im = np.zeros(samples, dtype=np.int64)
        if at is not None:
            x_re[at], x_im[at] = 100, 100
        taps = single_tap_set(3, h2_tap, fields)
        probe = {}
        out = model.run_tree(x_re, x_im, tags, [taps, taps], "half_even", probe)
        seen = (int(probe[node][0][index]), int(probe[node][1][index]))
        flags2 = model.saturation_flags(out)
        flags4 = model.saturation_flags(out, revision=4)
        if seen != raw or flags2 != expected2 or flags4 != expected4:
            print(f"{name}: shift gives {seen}, expected {raw}; revision 2 flags {flags2}, expected {expected2};"
                  f" revision 4 flags {flags4}, expected {expected4}")
            failures += 1

    # a window that leaves out the clipped output leaves its flag clear
    x_re = np.zeros(samples, dtype=np.int64)
    x_im = np.zeros(samples, dtype=np.int64)
    x_re[2], x_im[2] = 100, 100
    taps = single_tap_set(3, 0, (0, 0, 1))
    out = model.run_tree(x_re, x_im, tags, [taps, taps], "half_even")
    after = [2] * model.CHANNELS
    if model.saturation_flags(out, revision=4, written_first=after) != [False, False, False]:
        print("a window after the clipped output still sets a flag")
        failures += 1
    print(f"shift clips in the flags of revision 4: {failures} of {len(cases) + 1} cases differ")
    return failures


def main():
    rng = np.random.default_rng(7)
    failures = compare_engines(rng) + check_tones() + check_rounding() + check_shift() + check_flags()
    failures += check_shift_flags()
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
