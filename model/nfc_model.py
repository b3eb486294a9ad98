import gen_constants

WA = gen_constants.analysis_window()
WS = gen_constants.synthesis_window()
C64 = gen_constants.cos64()
S64 = gen_constants.sin64()
C128 = gen_constants.cos128()
S128 = gen_constants.sin128()
ATAN = gen_constants.cordic_angles()
KINV = gen_constants.KINV

STREAMS = 16
FRAME = 128
BINS = 64
HOP = 8
ITERATIONS = 10
ACCUMULATOR_MAX = (1 << 20) - 1

# Floor rule (release 1.1): a source bin whose magnitude is below FLOOR adds nothing to the
# remap, and target bin 0 is rotated by the sign of source bin 0. Release 1.0 has neither.
FLOOR = 3

# Pair rule (release 1.2): a locked pair follows its stronger bin, the one whose accumulator M
# holds more at the end of the stream frame's accumulation; on a tie the lower bin leads.

# Arithmetic of each release: (floor rule, pair rule)
RELEASES = {"1.0": (False, False), "1.1": (True, False), "1.2": (True, True)}

BIT_REVERSE = [int(format(i, "06b")[::-1], 2) for i in range(64)]


# ARITHMETIC

def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def satu16(value):
    return 0 if value < 0 else 65535 if value > 65535 else value


def round15(value):
    return (value + 16384) >> 15


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def wrap20(value):
    return ((value + (1 << 19)) & 0xFFFFF) - (1 << 19)


# ANALYSIS

def window_pack(x128):
    y = [round15(x128[n] * WA[n]) for n in range(FRAME)]
    return [(y[2 * m], y[2 * m + 1]) for m in range(BINS)]


def _fft_core(z, inverse):
    words = [z[BIT_REVERSE[i]] for i in range(64)]
    for stage in range(6):
        half = 1 << stage
        for group in range(0, 64, 2 * half):
            for position in range(half):
                t = position << (5 - stage)
                c = C64[t]
                s = S64[t]
                upper = group + position
                lower = upper + half
                a_re, a_im = words[upper]
                b_re, b_im = words[lower]
                if inverse:
                    p_re = round15(b_re * c - b_im * s)
                    p_im = round15(b_im * c + b_re * s)
                    words[upper] = (sat16(a_re + p_re), sat16(a_im + p_im))
                    words[lower] = (sat16(a_re - p_re), sat16(a_im - p_im))
                else:
                    p_re = round15(b_re * c + b_im * s)
                    p_im = round15(b_im * c - b_re * s)
                    words[upper] = (sat16((a_re + p_re) >> 1), sat16((a_im + p_im) >> 1))
                    words[lower] = (sat16((a_re - p_re) >> 1), sat16((a_im - p_im) >> 1))
    return words


def fft64(z):
    return _fft_core(z, False)


def split(Z):
    X = []
    for k in range(BINS):
        m = (64 - k) % 64
        e_re = (Z[k][0] + Z[m][0]) >> 1
        e_im = (Z[k][1] - Z[m][1]) >> 1
        o_re = (Z[k][1] + Z[m][1]) >> 1
        o_im = (Z[m][0] - Z[k][0]) >> 1
        t_re = round15(o_re * C128[k] + o_im * S128[k])
        t_im = round15(o_im * C128[k] - o_re * S128[k])
        X.append((sat16((e_re + t_re) >> 1), sat16((e_im + t_im) >> 1)))
    return X


def cordic_vector(re, im, iterations=ITERATIONS):
    # Two guard bits keep the floor of each shift from growing a magnitude out of -1 LSB of noise.
    re = re * 4
    im = im * 4
    if re < 0:
        x, y, z = -re, -im, 0x8000
    else:
        x, y, z = re, im, 0
    for i in range(iterations):
        if y >= 0:
            x, y, z = wrap20(x + (y >> i)), wrap20(y - (x >> i)), z + ATAN[i]
        else:
            x, y, z = wrap20(x - (y >> i)), wrap20(y + (x >> i)), z - ATAN[i]
    return satu16((x * KINV + (1 << 17)) >> 18), z % 65536


# FLOOR RULE

def floor_magnitude(magnitude):
    """A source bin below FLOOR is taken as silent: its magnitude is 0 from the remap on."""
    return 0 if magnitude < FLOOR else magnitude


def bin0_sign(phase):
    """1 where the vectoring phase of source bin 0 lies in the left half-plane (a negative real part)."""
    return ((phase >> 15) ^ (phase >> 14)) & 1


def rotation_phases(R_new, sign0, owner0, L):
    """Target bin 0 is real. Where source bin 0 last won it and bin 1 is not locked to it, it is
    rotated by 0 or half a turn after the sign of source bin 0; otherwise by its advanced phase.
    Its stored synthesis phase R_new[0] is kept as it was advanced."""
    if owner0 == 0 and not L[1]:
        return [sign0 << 15] + list(R_new[1:])
    return list(R_new)


# FREQUENCY ESTIMATE AND REMAP

def freq_estimate(k, phase, prev_phase):
    d = wrap16(phase - prev_phase - 4096 * k)
    fq = 1024 * k + (d >> 2)
    idx = fq >> 8
    res = fq & 255
    if k == 0 or fq < 0:
        idx, res = 0, 0
    elif idx >= 255:
        idx, res = 255, 0
    return idx, res, fq


def interpolate(table256, idx, res):
    low = table256[idx]
    high = table256[idx + 1] if idx < 255 else low
    return low + (((high - low) * res + 128) >> 8)


def remap_frame(A, idx, res, table256, pair_rule=True):
    """Accumulate the 64 source bins of one stream frame in increasing k.

    Returns the accumulator M, the target frequencies TF and the flags V, L and
    U, each a list of 64 target bins, and the source bin that last won target
    bin 0 (None if none did). Without the pair rule U stays 0.
    """
    M = [0] * BINS
    TF = [0] * BINS
    V = [0] * BINS
    L = [0] * BINS
    U = [0] * BINS
    owner0 = None
    for k in range(BINS):
        tgt = interpolate(table256, idx[k], res[k])
        b0 = tgt >> 10
        b1 = b0 + 1
        fr = tgt & 1023
        u0 = (A[k] * (1024 - fr)) >> 10
        u1 = (A[k] * fr) >> 10

        # both flags compare against the sums before this bin's add
        w0 = u0 > M[b0]
        w1 = b1 < BINS and u1 > M[b1]
        M[b0] = min(M[b0] + u0, ACCUMULATOR_MAX)
        if b1 < BINS:
            M[b1] = min(M[b1] + u1, ACCUMULATOR_MAX)

        if w0:
            TF[b0], V[b0], L[b0] = tgt, 1, 0
            if b0 == 0:
                owner0 = k
        if w1:
            TF[b1], V[b1], L[b1] = tgt, 1, int(w0)

    # the lower bin of a locked pair, written as a lower bin, whose upper bin holds more
    if pair_rule:
        for b in range(BINS - 1):
            U[b] = int(L[b + 1] and V[b] and TF[b] >> 10 == b and M[b + 1] > M[b])
    return M, TF, V, L, U, owner0


# SYNTHESIS

def synth_phases(M, TF, V, L, U, R_prev):
    R_new = [0] * BINS
    for b in range(BINS):
        g = TF[b] if V[b] else 1024 * b
        if L[b]:
            R_new[b] = (R_new[b - 1] + 0x8000) % 65536
        elif U[b]:
            R_new[b] = (R_prev[b + 1] + 4 * g + 0x8000) % 65536
        else:
            R_new[b] = (R_prev[b] + 4 * g) % 65536
    return R_new, [satu16(m) for m in M]


def cordic_rotate(mag, phase, iterations=ITERATIONS):
    phase %= 65536
    if 0x4000 <= phase <= 0xBFFF:
        z, negate = phase - 0x8000, True
    else:
        z, negate = wrap16(phase), False
    x = (mag * KINV + 32768) >> 16
    y = 0
    for i in range(iterations):
        if z >= 0:
            x, y, z = wrap20(x - (y >> i)), wrap20(y + (x >> i)), z - ATAN[i]
        else:
            x, y, z = wrap20(x + (y >> i)), wrap20(y - (x >> i)), z + ATAN[i]

    # negation comes before saturation, so a full-scale negative output is -32768
    if negate:
        x, y = -x, -y
    return sat16(x), sat16(y)


def merge(Y):
    # bin 0 is real for a real signal; its imaginary part would land on the Nyquist frequency
    Y = [(Y[0][0], 0)] + list(Y[1:]) + [(0, 0)]
    Zp = []
    for k in range(BINS):
        m = 64 - k
        e_re = (Y[k][0] + Y[m][0]) >> 1
        e_im = (Y[k][1] - Y[m][1]) >> 1
        d_re = (Y[k][0] - Y[m][0]) >> 1
        d_im = (Y[k][1] + Y[m][1]) >> 1
        o_re = round15(d_re * C128[k] - d_im * S128[k])
        o_im = round15(d_re * S128[k] + d_im * C128[k])
        Zp.append((sat16(e_re - o_im), sat16(e_im + o_re)))
    return Zp


def ifft64(Zp):
    return _fft_core(Zp, True)


def unpack(zp):
    v = []
    for re, im in zp:
        v.append(re)
        v.append(im)
    return v


def synth_window(v):
    return [round15(v[n] * WS[n]) for n in range(FRAME)]


# ONE STREAM FRAME

def stream_frame(x128, table256, Q, R, iterations=ITERATIONS, release="1.2"):
    """Run one stream frame from the 128 history samples to the windowed output.

    Q and R are the analysis and synthesis phases stored by the stream's
    previous frame. The result holds every intermediate value by name, with the
    new phases in "Q" and "R" and the overlap-add addends in "w". release
    names the arithmetic, a key of RELEASES or a pair (floor rule, pair rule).
    """
    floor_rule, pair_rule = RELEASES[release] if release in RELEASES else release
    z = window_pack(x128)
    Z = fft64(z)
    X = split(Z)

    A, A_vec, P, idx, res, fq = [], [], [], [], [], []
    for k in range(BINS):
        magnitude, phase = cordic_vector(X[k][0], X[k][1], iterations)
        index, residual, frequency = freq_estimate(k, phase, Q[k])
        A_vec.append(magnitude)
        if floor_rule:
            magnitude = floor_magnitude(magnitude)
        A.append(magnitude)
        P.append(phase)
        idx.append(index)
        res.append(residual)
        fq.append(frequency)

    M, TF, V, L, U, owner0 = remap_frame(A, idx, res, table256, pair_rule)
    R_new, mags = synth_phases(M, TF, V, L, U, R)
    rot = rotation_phases(R_new, bin0_sign(P[0]), owner0, L) if floor_rule else R_new
    Y = [cordic_rotate(mags[b], rot[b], iterations) for b in range(BINS)]
    Zp = merge(Y)
    zp = ifft64(Zp)
    v = unpack(zp)
    w = synth_window(v)
    return {
        "z": z, "Z": Z, "X": X, "A_vec": A_vec, "A": A, "P": P, "idx": idx, "res": res,
        "fq": fq, "rot": rot, "M": M, "TF": TF, "V": V, "L": L, "U": U, "mags": mags, "Y": Y,
        "Zp": Zp, "zp": zp, "v": v, "w": w, "Q": P, "R": R_new,
    }


# CHIP

class Chip:
    def __init__(self, iterations=ITERATIONS, release="1.2"):
        self.iterations = iterations
        self.release = release
        self.enables = 0
        self.tables = [[0] * 256 for _ in range(STREAMS)]
        self.frame = 0
        self.last = {}
        self.clear()

    def clear(self):
        """Memory clear after a core reset. The tables are kept."""
        self.history = [[0] * FRAME for _ in range(STREAMS)]
        self.analysis_phases = [[0] * BINS for _ in range(STREAMS)]
        self.synthesis_phases = [[0] * BINS for _ in range(STREAMS)]
        self.overlap_add = [[0] * FRAME for _ in range(STREAMS)]
        self.frame = 0

    def write_table(self, stream, entry, value):
        self.tables[stream][entry] = value & 0xFFFF

    def segment_fill(self, stream, entry, start, step, count):
        for i in range(count):
            if entry + i > 255:
                break
            self.tables[stream][entry + i] = satu16(start + i * step)

    def frame_event(self, samples16):
        F = self.frame
        position = F % FRAME

        # read and clear
        out16 = []
        for s in range(STREAMS):
            out16.append(sat16(self.overlap_add[s][position]))
            self.overlap_add[s][position] = 0

        # history write
        for s in range(STREAMS):
            self.history[s][position] = samples16[s]

        # two streams per event
        f = F % HOP
        for s in (2 * f, 2 * f + 1):
            if (self.enables >> s) & 1:
                self._process(s, F)

        self.frame += 1
        return out16

    def _process(self, s, F):
        history = self.history[s]
        x128 = [history[(F + 1 + n) % FRAME] for n in range(FRAME)]
        result = stream_frame(x128, self.tables[s], self.analysis_phases[s],
                              self.synthesis_phases[s], self.iterations, self.release)
        self.analysis_phases[s] = result["Q"]
        self.synthesis_phases[s] = result["R"]
        sums = self.overlap_add[s]
        for n, value in enumerate(result["w"]):
            p = (F + 1 + n) % FRAME
            sums[p] = ((sums[p] + value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)
        self.last[s] = result

    def run(self, frames):
        return [self.frame_event(samples) for samples in frames]
