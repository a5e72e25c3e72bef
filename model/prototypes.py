import numpy as np

from dmx_model import scale_register

# edges in Rs: input rate, passband edge, stopband edge
EDGES = {
    "h1": (36, 3, 6),
    "h2": (12, 1.5, 3),
    "h3": (6, 0.75, 1.5),
}
LENGTHS = {"h1": 72, "h2": 24, "h3": 24}


# kaiser's estimates for the length and transition width
def kaiser_beta(name):
    rate, passband, stopband = EDGES[name]
    width = 2 * np.pi * (stopband - passband) / rate
    attenuation = 2.285 * (LENGTHS[name] - 1) * width + 7.95
    if attenuation > 50:
        return 0.1102 * (attenuation - 8.7)
    return 0.5842 * (attenuation - 21) ** 0.4 + 0.07886 * (attenuation - 21)


# default shift fields (f1, f2, f3) and passband gains. at f1 = 11 the E1
# gain must exceed 2.05 to lift the largest tap of h1 above 1024, so that the
# coefficients use all 12 bits.
DEFAULT_FIELDS = (11, 11, 11)
DEFAULT_GAINS = (2.1, 1.5, 1.5)


def design(name, beta, gain, field, cutoff=None):
    rate, passband, stopband = EDGES[name]
    length = LENGTHS[name]
    if cutoff is None:
        cutoff = (passband + stopband) / 2
    fc = cutoff / rate
    n = np.arange(length) - (length - 1) / 2
    ideal = 2 * fc * np.sinc(2 * fc * n)
    shaped = ideal * np.kaiser(length, beta)
    shaped *= gain * 2 ** field / np.sum(shaped)
    taps = np.round(shaped).astype(np.int64)
    assert np.max(np.abs(taps)) <= 2047, f"{name} does not fit 12 bits"
    return taps


def default_set():
    taps = {}
    for name, field, gain in zip(("h1", "h2", "h3"), DEFAULT_FIELDS, DEFAULT_GAINS):
        taps[name] = design(name, kaiser_beta(name), gain, field)
    taps["scale"] = scale_register(*DEFAULT_FIELDS)
    return taps


def response(taps, rate, points=8192):
    f = np.linspace(0, rate / 2, points)
    n = np.arange(len(taps))
    h = np.abs(np.exp(-2j * np.pi * np.outer(f / rate, n)) @ taps)
    return f, h


def figures(name, taps):
    rate, passband, stopband = EDGES[name]
    f, h = response(taps, rate)
    dc = np.sum(taps)
    band = h[f <= passband] / dc
    ripple = 20 * np.log10(np.max(band) / np.min(band))
    attenuation = -20 * np.log10(np.max(h[f >= stopband]) / dc)
    return ripple, attenuation


def main():
    taps = default_set()
    print("prototype  taps  beta  peak  dc sum  gain  ripple dB  stopband dB")
    for index, name in enumerate(("h1", "h2", "h3")):
        h = taps[name]
        ripple, attenuation = figures(name, h)
        gain = np.sum(h) / 2 ** DEFAULT_FIELDS[index]
        print(f"{name:9}  {len(h):4}  {kaiser_beta(name):4.1f}  {np.max(np.abs(h)):4}  "
              f"{np.sum(h):6}  {gain:4.2f}  {ripple:9.3f}  {attenuation:11.1f}")
    print(f"default SCALE 0x{taps['scale']:03X}")


if __name__ == "__main__":
    main()
