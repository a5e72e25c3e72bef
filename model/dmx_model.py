import numpy as np

CHANNELS = 42

W6_COS = np.array([1024, 512, -512, -1024, -512, 512], dtype=np.int64)
W6_SIN = np.array([0, 887, 887, 0, -887, -887], dtype=np.int64)
W4_COS = np.array([1, 0, -1, 0], dtype=np.int64)
W4_SIN = np.array([0, 1, 0, -1], dtype=np.int64)

E1_TAPS = 72
E2_TAPS = 24
E3_TAPS = 24


def twiddle(M):
    if M == 6:
        return W6_COS, W6_SIN
    return W4_COS, W4_SIN


def scale_fields(register):
    return register & 0xF, (register >> 4) & 0xF, (register >> 8) & 0xF


def scale_register(f1, f2, f3):
    return (f3 << 8) | (f2 << 4) | f1


# channel map

def channel_source(ch):
    """Stage, context and bin of a channel."""
    if ch < 6:
        return 1, 0, ch
    if ch < 18:
        return 2, (ch - 6) // 2, (ch - 6) % 2
    return 3, (ch - 18) // 2, (ch - 18) % 2


def channel_parent(ch):
    stage, context, _ = channel_source(ch)
    if stage == 1:
        return None
    if stage == 2:
        return context
    return 6 + context


def channel_rate(ch):
    return {1: 4, 2: 2, 3: 1}[channel_source(ch)[0]]


def channel_cost(ch):
    return {1: 4, 2: 2, 3: 1}[channel_source(ch)[0]]


def channel_centre(ch):
    """Centre frequency in Rs, from -18 to +18."""
    stage, context, b = channel_source(ch)
    if stage == 1:
        f = 6 * b
    elif stage == 2:
        f = 6 * context + 3 * b - 1.5
    else:
        k, b2 = context // 2, context % 2
        f = 6 * k + 3 * b2 - 1.5 + 1.5 * b - 0.75
    return (f + 18) % 36 - 18


def newest_vector(ch, i):
    """E1 vector V whose newest sample x[3V + 2] completes output i."""
    stage, context, _ = channel_source(ch)
    if stage == 1:
        return i
    if stage == 2:
        return 2 * i + context % 2
    j = 2 * i + context % 2
    return 2 * j + (context // 2) % 2


def output_count(ch, n):
    count = 0
    while 3 * newest_vector(ch, count) + 2 < n:
        count += 1
    return count


def ancestors(ch):
    result = []
    parent = channel_parent(ch)
    while parent is not None:
        result.append(parent)
        parent = channel_parent(parent)
    return result


def plan_density(marked):
    return sum(channel_cost(ch) for ch in marked)


def plan_is_legal(marked):
    marked = set(marked)
    if plan_density(marked) > 18:
        return False
    return not any(a in marked for ch in marked for a in ancestors(ch))


# arithmetic

# base revision: round half up, -128 to 127. revision 2: round half to even, -127 to 127
LIMITS = {"half_up": (-128, 127), "half_even": (-127, 127)}


def saturate(value, low=-128, high=127):
    return np.clip(value, low, high)


def channelize(u_re, u_im, taps, M, D, p0, count, dtype=np.int64):
    """Plain downconverting channelizer.

    Z_k[m] = sum_n h[n] u'[mD - n] W(k (n - mD)) with u'[i] = u[i + p0].
    taps has one row of coefficients per vector. Returns the real and
    imaginary parts, each of shape (count, M). A float dtype gives the
    same sums on unrounded inputs.
    """
    taps = np.asarray(taps, dtype=np.int64)
    length = taps.shape[1]
    cos, sin = twiddle(M)
    m = np.arange(count)[:, None]
    n = np.arange(length)[None, :]
    index = m * D + p0 - n
    valid = index >= 0
    index = np.where(valid, index, 0)
    x_re = np.where(valid, np.asarray(u_re, dtype=dtype)[index], 0)
    x_im = np.where(valid, np.asarray(u_im, dtype=dtype)[index], 0)
    z_re = np.zeros((count, M), dtype=dtype)
    z_im = np.zeros((count, M), dtype=dtype)
    for k in range(M):
        q = (k * (n - m * D)) % M
        c = cos[q]
        s = sin[q]
        z_re[:, k] = np.sum(taps * (x_re * c - x_im * s), axis=1)
        z_im[:, k] = np.sum(taps * (x_re * s + x_im * c), axis=1)
    return z_re, z_im


def round_shift(z, shift, rounding="half_up"):
    """z / 2^shift rounded by the rule, before saturation."""
    z = np.asarray(z, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    if z.ndim == 2 and shift.ndim == 1:
        shift = shift[:, None]
    half = np.left_shift(1, shift) >> 1
    if rounding == "half_up":
        return (z + half) >> shift
    if rounding != "half_even":
        raise ValueError(f"unknown rounding {rounding}")

    # the floor quotient and a remainder in 0 to 2^shift - 1 make negative ties go to the even side too
    quotient = z >> shift
    remainder = z - (quotient << shift)
    above = (remainder > half) & (shift > 0)
    tie = (remainder == half) & (shift > 0)
    return quotient + above + (tie & ((quotient & 1) == 1))


def rescale(z, shift, rounding="half_up"):
    return saturate(round_shift(z, shift, rounding), *LIMITS[rounding])


def saturates(z, shift, rounding="half_up"):
    low, high = LIMITS[rounding]
    rounded = round_shift(z, shift, rounding)
    return (rounded < low) | (rounded > high)


def rotate(y_re, y_im, index):
    """Frequency shift by exp(j pi q / 4), q = index mod 8."""
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    q = np.asarray(index) % 8
    quarter = q // 2
    a = np.select([quarter == 0, quarter == 1, quarter == 2], [y_re, -y_im, -y_re], y_im)
    b = np.select([quarter == 0, quarter == 1, quarter == 2], [y_im, y_re, -y_im], -y_re)
    odd_re = ((a - b) * 181 + 128) >> 8
    odd_im = ((a + b) * 181 + 128) >> 8
    odd = q % 2 == 1
    u_re = np.where(odd, odd_re, a)
    u_im = np.where(odd, odd_im, b)
    return u_re, u_im, saturate(u_re), saturate(u_im)


# whole tree

class Outputs:
    def __init__(self):
        self.re = [None] * CHANNELS
        self.im = [None] * CHANNELS
        self.tag = [None] * CHANNELS
        self.saturated = [None] * CHANNELS
        self.shift_clipped = [None] * CHANNELS

    def count(self, ch):
        return len(self.re[ch])


def run_tree(x_re, x_im, tags, sets, rounding="half_up", probe=None):
    """Outputs and set tags of all 42 channels for an input stream.

    A missing sample is given as zero. Each of the two sets holds h1, h2, h3
    and the SCALE register value. saturated[ch][i] is true where output i of
    channel ch saturated at its rescale, I or Q, under the given rule.
    shift_clipped[ch][i] is true where the shift ahead of the next engine
    clipped output i of E1 or E2 channel ch, I or Q (None for E3 channels). A
    probe dict collects the values ahead of saturation at each rescale and
    shift.
    """
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    tags = np.asarray(tags, dtype=np.int64)
    fields = [scale_fields(s["scale"]) for s in sets]
    out = Outputs()

    # E1
    count = len(x_re) // 3
    vector_set = tags[3 * np.arange(count) + 2]
    taps = np.array([sets[t]["h1"] for t in vector_set]).reshape(count, E1_TAPS)
    shift = np.array([10 + fields[t][0] for t in vector_set], dtype=np.int64)
    z_re, z_im = channelize(x_re, x_im, taps, 6, 3, 2, count)
    y_re = rescale(z_re, shift, rounding)
    y_im = rescale(z_im, shift, rounding)
    clipped = saturates(z_re, shift, rounding) | saturates(z_im, shift, rounding)
    for k in range(6):
        out.re[k], out.im[k], out.tag[k] = y_re[:, k], y_im[:, k], vector_set
        out.saturated[k] = clipped[:, k]
        if probe is not None:
            probe[("rescale", k)] = (round_shift(z_re[:, k], shift, rounding),
                                     round_shift(z_im[:, k], shift, rounding))

    # E2 and E3 on the shifted parent channels
    stage_input = [(2, E2_TAPS, "h2", 1, k, k) for k in range(6)]
    stage_input += [(3, E3_TAPS, "h3", 2, c, 6 + c) for c in range(12)]
    for stage, length, name, field, context, parent in stage_input:
        y_re, y_im, parent_set = out.re[parent], out.im[parent], out.tag[parent]
        index = np.arange(len(y_re))
        raw_re, raw_im, u_re, u_im = rotate(y_re, y_im, index)
        out.shift_clipped[parent] = (raw_re != u_re) | (raw_im != u_im)
        if probe is not None:
            probe[("shift", parent)] = (raw_re, raw_im)
        p0 = context % 2
        count = (len(y_re) - p0 + 1) // 2
        vector_set = parent_set[2 * np.arange(count) + p0]
        taps = np.array([sets[t][name] for t in vector_set]).reshape(count, length)
        shift = np.array([fields[t][field] for t in vector_set], dtype=np.int64)
        z_re, z_im = channelize(u_re, u_im, taps, 4, 2, p0, count)
        first = 6 + 2 * context if stage == 2 else 18 + 2 * context
        for b in range(2):
            ch = first + b
            out.re[ch] = rescale(z_re[:, b], shift, rounding)
            out.im[ch] = rescale(z_im[:, b], shift, rounding)
            out.tag[ch] = vector_set
            out.saturated[ch] = saturates(z_re[:, b], shift, rounding) | saturates(z_im[:, b], shift, rounding)
            if probe is not None:
                probe[("rescale", ch)] = (round_shift(z_re[:, b], shift, rounding),
                                          round_shift(z_im[:, b], shift, rounding))
    return out


STAGE_CHANNELS = (range(0, 6), range(6, 18), range(18, 42))

# channels whose outputs the shift ahead of E2 and E3 takes, by the flag bit that a clip sets in revision 4
SHIFT_CHANNELS = (range(0, 0), range(0, 6), range(6, 18))


def _any_in(values, ch, first, last):
    start = None if first is None else first[ch]
    stop = None if last is None else last[ch]
    return bool(np.any(values[ch][start:stop]))


def saturation_flags(out, first=None, last=None, revision=2, written_first=None, written_last=None):
    """SATURATION bits 0 to 2 of revision 2, 3 or 4 for a run with rounding="half_even".

    Every channel counts, carrier or not. first[ch] and last[ch], if given,
    bound the outputs of channel ch that the rescale loaded in a window (from
    a clear to a read, say), as in a Python slice. In revisions 2 and 3 the
    shift sets no flag. In revision 4 a shift clip of an E1 output sets bit 1
    and one of an E2 output bit 2. written_first[ch] and written_last[ch]
    then bound the outputs of E1 or E2 channel ch that the next engine wrote
    to its history in the window, three cycles after their rescale loaded
    them.
    """
    if revision not in (2, 3, 4):
        raise ValueError(f"no SATURATION register in revision {revision}")
    flags = []
    for channels, shifted in zip(STAGE_CHANNELS, SHIFT_CHANNELS):
        hit = any(_any_in(out.saturated, ch, first, last) for ch in channels)
        if revision == 4:
            hit = hit or any(_any_in(out.shift_clipped, ch, written_first, written_last) for ch in shifted)
        flags.append(hit)
    return flags


# stimulus

def rrc_pulse(sps, rolloff=0.35, span=10):
    t = np.arange(-span * sps // 2, span * sps // 2 + 1) / sps
    pulse = np.empty_like(t)
    for i, tt in enumerate(t):
        if abs(tt) < 1e-12:
            pulse[i] = 1 + rolloff * (4 / np.pi - 1)
        elif abs(abs(tt) - 1 / (4 * rolloff)) < 1e-9:
            pulse[i] = rolloff / np.sqrt(2) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            pulse[i] = (np.sin(np.pi * tt * (1 - rolloff))
                        + 4 * rolloff * tt * np.cos(np.pi * tt * (1 + rolloff))) / (
                np.pi * tt * (1 - (4 * rolloff * tt) ** 2))
    return pulse / np.sqrt(np.sum(pulse ** 2))


def qpsk_carrier(rng, n, rate, centre):
    """Unit-power QPSK carrier with roll-off 0.35, sampled at 36 Rs."""
    sps = 36 // rate
    pulse = rrc_pulse(sps)
    symbols = n // sps + len(pulse) // sps + 2
    data = ((rng.integers(0, 2, symbols) * 2 - 1) + 1j * (rng.integers(0, 2, symbols) * 2 - 1))
    upsampled = np.zeros(symbols * sps, dtype=complex)
    upsampled[::sps] = data
    wave = np.convolve(upsampled, pulse)[len(pulse):len(pulse) + n]
    wave /= np.sqrt(np.mean(np.abs(wave) ** 2))
    phase = rng.uniform(0, 2 * np.pi)
    return wave * np.exp(1j * (2 * np.pi * centre * np.arange(n) / 36 + phase))


def carrier_input(rng, n, channels, rms):
    """Carriers of equal power density at channel centres, rms in LSB on I and Q."""
    total = np.zeros(n, dtype=complex)
    for ch in channels:
        rate = channel_rate(ch)
        total += np.sqrt(rate) * qpsk_carrier(rng, n, rate, channel_centre(ch))
    total *= rms * np.sqrt(2) / np.sqrt(np.mean(np.abs(total) ** 2))
    x_re = saturate(np.round(total.real)).astype(np.int64)
    x_im = saturate(np.round(total.imag)).astype(np.int64)
    return x_re, x_im
