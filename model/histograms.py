import numpy as np

import dmx_model as model
import prototypes

SAMPLES = 144000
INPUT_RMS = 32
SETTLE = 64
EDGES = np.array([-np.inf, -128.5, -96, -64, -32, 0, 32, 64, 96, 127.5, np.inf])

# the densest plan of Rs carriers leaves one E3 channel free under each E1 channel
NARROW = [18 + 4 * k + j for k in range(6) for j in range(4) if j != k % 4]
WIDE = [1, 4, 26]
SCENARIOS = {
    "a, 18 carriers at Rs": NARROW,
    "b, two carriers at 4Rs and one at Rs": WIDE,
}


def node_values(probe, kind, channels):
    values = []
    for ch in channels:
        re, im = probe[(kind, ch)]
        values.append(re[SETTLE:])
        values.append(im[SETTLE:])
    return np.concatenate(values)


def report(name, values, clipping=True):
    counts, _ = np.histogram(values, EDGES)
    share = " ".join(f"{100 * c / len(values):6.2f}" for c in counts)
    line = f"  {name:10} {share}  {np.std(values):6.1f} {np.max(np.abs(values)):5}"
    if clipping:
        clipped = np.sum((values < -128) | (values > 127))
        line += f"  {clipped:4} of {len(values):7}  {clipped / len(values):.1e}"
    print(line)


def main():
    rng = np.random.default_rng(1996)
    default = prototypes.default_set()
    tags = np.zeros(SAMPLES, dtype=np.int64)
    print(f"input rms {INPUT_RMS} LSB on I and Q, scale 0x{default['scale']:03X}")
    print("  share in percent of the values in 32 LSB bins from below -128 to above 127,"
          " then rms, peak, clipped values")

    for title, carriers in SCENARIOS.items():
        assert model.plan_is_legal(carriers)
        x_re, x_im = model.carrier_input(rng, SAMPLES, carriers, INPUT_RMS)
        probe = {}
        model.run_tree(x_re, x_im, tags, [default, default], probe=probe)
        used = set(carriers)
        for ch in carriers:
            used.update(model.ancestors(ch))

        print(f"scenario {title}")
        report("input", np.concatenate([x_re, x_im]), clipping=False)
        for stage, first, last in ((1, 0, 6), (2, 6, 18), (3, 18, 42)):
            channels = [ch for ch in range(first, last) if ch in used]
            if stage > 1:
                parents = sorted({model.channel_parent(ch) for ch in channels})
                report(f"shift E{stage}", node_values(probe, "shift", parents))
            report(f"rescale E{stage}", node_values(probe, "rescale", channels))


if __name__ == "__main__":
    main()
