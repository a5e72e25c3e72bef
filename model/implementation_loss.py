import sys

import numpy as np

import dmx_model as model
import histograms
import prototypes

RULES = {"round half up, -128 to 127": "half_up", "round half to even, -127 to 127": "half_even"}


def rotate_exact(y_re, y_im, index):
    # the same 181/256 as the hardware, without its rounding and saturation
    q = np.asarray(index) % 8
    quarter = q // 2
    a = np.select([quarter == 0, quarter == 1, quarter == 2], [y_re, -y_im, -y_re], y_im)
    b = np.select([quarter == 0, quarter == 1, quarter == 2], [y_im, y_re, -y_im], -y_re)
    odd = q % 2 == 1
    return np.where(odd, (a - b) * 181 / 256, a), np.where(odd, (a + b) * 181 / 256, b)


def run_unrounded(x_re, x_im, taps):
    """The tree of run_tree on one set, with no rounding or saturation anywhere."""
    f1, f2, f3 = model.scale_fields(taps["scale"])
    out_re = [None] * model.CHANNELS
    out_im = [None] * model.CHANNELS

    count = len(x_re) // 3
    h1 = np.tile(taps["h1"], (count, 1))
    z_re, z_im = model.channelize(x_re, x_im, h1, 6, 3, 2, count, dtype=np.float64)
    for k in range(6):
        out_re[k] = z_re[:, k] / 2.0 ** (10 + f1)
        out_im[k] = z_im[:, k] / 2.0 ** (10 + f1)

    stage_input = [(taps["h2"], f2, k, k, 6 + 2 * k) for k in range(6)]
    stage_input += [(taps["h3"], f3, c, 6 + c, 18 + 2 * c) for c in range(12)]
    for h, field, context, parent, first in stage_input:
        y_re, y_im = out_re[parent], out_im[parent]
        u_re, u_im = rotate_exact(y_re, y_im, np.arange(len(y_re)))
        p0 = context % 2
        count = (len(y_re) - p0 + 1) // 2
        z_re, z_im = model.channelize(u_re, u_im, np.tile(h, (count, 1)), 4, 2, p0, count, dtype=np.float64)
        for b in range(2):
            out_re[first + b] = z_re[:, b] / 2.0 ** field
            out_im[first + b] = z_im[:, b] / 2.0 ** field
    return out_re, out_im


def main():
    rng = np.random.default_rng(1996)
    default = prototypes.default_set()
    samples = histograms.SAMPLES
    settle = histograms.SETTLE
    tags = np.zeros(samples, dtype=np.int64)
    print(f"{samples} input samples, input rms {histograms.INPUT_RMS} LSB on I and Q, scale 0x{default['scale']:03X},"
          f" first {settle} outputs of each channel left out")
    print("  mean error I and Q and error rms in LSB, error power over signal power in dB,"
          " saturated carrier samples, saturated samples of all channels in E1, E2 and E3")

    for title, carriers in histograms.SCENARIOS.items():
        x_re, x_im = model.carrier_input(rng, samples, carriers, histograms.INPUT_RMS)
        exact_re, exact_im = run_unrounded(x_re, x_im, default)
        reference = np.concatenate([exact_re[ch][settle:] + 1j * exact_im[ch][settle:] for ch in carriers])
        signal = np.mean(np.abs(reference) ** 2)
        print(f"scenario {title}: {len(reference)} carrier samples, signal rms {np.sqrt(signal / 2):.1f} LSB on I and Q")

        for name, rounding in RULES.items():
            out = model.run_tree(x_re, x_im, tags, [default, default], rounding)
            rounded = np.concatenate([out.re[ch][settle:] + 1j * out.im[ch][settle:] for ch in carriers])
            error = rounded - reference
            power = np.mean(np.abs(error) ** 2)
            hit = sum(int(np.sum(out.saturated[ch][settle:])) for ch in carriers)
            stages = [sum(int(np.sum(out.saturated[ch])) for ch in channels) for channels in model.STAGE_CHANNELS]
            print(f"  {name:32} {error.real.mean():+.4f} {error.imag.mean():+.4f} {np.sqrt(power):.4f}"
                  f"  {10 * np.log10(power / signal):7.2f} dB  {hit:4}  {stages}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
