#!/usr/bin/env python3
"""Bit-exact reference model of the XPIC initializer.

The numeric rules of the Design plan, section Numbers, in plain integers, and
the solver lane cycle by cycle.  Standard library only.  Complex values are
(re, im) tuples.  RAM contents are lists of 256 words in address order.
Accumulator words are pairs of signed 24-bit fields (47:24, 23:0), or 48-bit
integers where a RAM word is meant, and weight words are 64-bit integers laid
out as in the weight RAMs.  Run it to get the self-test.
"""

import cmath
import math
import random

N = 256
LOG_N = 8
ACC_KEYS = ('d', 'o', 'p0', 'p1', 'p2', 'p3')


# integer helpers

def rsh(x, n):
    return x >> n


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def sat16(x):
    return sat(x, 16)


def sat24(x):
    return sat(x, 24)


def sat25(x):
    return sat(x, 25)


def signed(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


def bitrev(a):
    r = 0
    for bit in range(LOG_N):
        if (a >> bit) & 1:
            r |= 1 << (LOG_N - 1 - bit)
    return r


def pack48(word):
    high, low = word
    return (unsigned(high, 24) << 24) | unsigned(low, 24)


def unpack48(value):
    return (signed(value >> 24, 24), signed(value, 24))


def pack32(word):
    return (unsigned(word[0], 16) << 16) | unsigned(word[1], 16)


def unpack32(value):
    return (signed(value >> 16, 16), signed(value, 16))


def pack64(first, second):
    return ((unsigned(first[0], 16) << 48) | (unsigned(first[1], 16) << 32)
            | (unsigned(second[0], 16) << 16) | unsigned(second[1], 16))


def unpack64(value):
    return ((signed(value >> 48, 16), signed(value >> 32, 16)),
            (signed(value >> 16, 16), signed(value, 16)))


# twiddles and preamble

_TWIDDLE = None
_PREAMBLE = None


def twiddle_table():
    global _TWIDDLE
    if _TWIDDLE is None:
        # round half away from zero; no entry sits exactly on a half
        _TWIDDLE = [int(math.floor(32767 * math.sin(2 * math.pi * m / 256) + 0.5))
                    for m in range(65)]
    return list(_TWIDDLE)


def twiddle(k, inverse):
    """(C(k), Wi(k)) for k = 0 to 127; Wi is -S(k) forward, +S(k) inverse."""
    table = twiddle_table()
    if not 0 <= k < 128:
        raise ValueError('twiddle index out of range')
    s = table[k] if k <= 64 else table[128 - k]
    c = table[64 - k] if k <= 64 else -table[k - 64]
    return (c, s if inverse else -s)


def prbs_bits(count):
    state = 0x1FF
    bits = []
    for _ in range(count):
        bit8 = (state >> 8) & 1
        bit4 = (state >> 4) & 1
        bits.append(bit8)
        state = ((state << 1) & 0x1FF) | (bit8 ^ bit4)
    return bits


def preamble():
    """(sHI, sHQ, sVI, sVQ) per bin f, each +1 or -1."""
    global _PREAMBLE
    if _PREAMBLE is None:
        bits = prbs_bits(4 * N)
        _PREAMBLE = [tuple(-1 if bits[4 * f + j] else 1 for j in range(4))
                     for f in range(N)]
    return list(_PREAMBLE)


# transform

def scale_bit(words):
    for re, im in words:
        if not (-8192 <= re <= 8191 and -8192 <= im <= 8191):
            return 1
    return 0


def fft_stage(x, s, g, inverse):
    h = 128 >> s
    out = list(x)
    for i in range(N):
        if (i >> (7 - s)) & 1:
            continue
        a = x[i]
        b = x[i + h]
        k = (i % h) << s
        c, wi = twiddle(k, inverse)
        ur = a[0] + b[0]
        ui = a[1] + b[1]
        vr = a[0] - b[0]
        vi = a[1] - b[1]
        tr = vr * c - vi * wi
        ti = vr * wi + vi * c
        out[i] = (sat16(rnd(ur, g)), sat16(rnd(ui, g)))
        out[i + h] = (sat16(rnd(tr, 15 + g)), sat16(rnd(ti, 15 + g)))
    return out


def fft(h, v, inverse=False, linked=True, flag0_h=None, flag0_v=None):
    """In-place transform of one RAM pair.

    h, v: 256 (re, im) words in address order.  Returns (out_h, out_v, e_h,
    e_v), the RAM contents after the transform (address a holds index
    bitrev(a)) and the exponents.  Stage-0 scale bits are taken from the words
    when flag0_h / flag0_v are None.
    """
    x_h = [tuple(w) for w in h]
    x_v = [tuple(w) for w in v]
    if len(x_h) != N or len(x_v) != N:
        raise ValueError('a RAM holds 256 words')
    e_h = 0
    e_v = 0
    for s in range(LOG_N):
        if s == 0:
            g_h = scale_bit(x_h) if flag0_h is None else int(bool(flag0_h))
            g_v = scale_bit(x_v) if flag0_v is None else int(bool(flag0_v))
        else:
            g_h = scale_bit(x_h)
            g_v = scale_bit(x_v)
        if linked:
            g_h = g_h | g_v
            g_v = g_h
        x_h = fft_stage(x_h, s, g_h, inverse)
        x_v = fft_stage(x_v, s, g_v, inverse)
        e_h += g_h
        e_v += g_v
    return x_h, x_v, e_h, e_v


# accumulate

def align_r(x, d):
    sh = 2 * d - 10
    if sh >= 0:
        return sat24(x << sh)
    return sat24(rsh(x, -sh))


def align_p(x, d):
    if d >= 0:
        return sat24(x << d)
    return sat24(rsh(x, -d))


def block_terms(xh, xv, f):
    """Exact products of one bin: dict of six (high, low) pairs."""
    s_hi, s_hq, s_vi, s_vq = preamble()[f]
    hr, hi = xh
    vr, vi = xv
    terms = {
        'd': (hr * hr + hi * hi, vr * vr + vi * vi),
        'o': (hr * vr + hi * vi, hi * vr - hr * vi),
    }
    pairs = (('p0', xh, s_hi, s_hq), ('p1', xh, s_vi, s_vq),
             ('p2', xv, s_hi, s_hq), ('p3', xv, s_vi, s_vq))
    for key, (xr, xi), si, sq in pairs:
        terms[key] = (xr * si + xi * sq, xi * si - xr * sq)
    return terms


def empty_acc():
    return {key: [(0, 0)] * N for key in ACC_KEYS}


def accumulate(acc, xh, xv, e_b, e_0, first, forget):
    """One block into the accumulator RAMs; returns the new contents.

    acc: dict of six lists of 256 (high, low) signed 24-bit pairs (None or
    anything when first is set, since block 0 writes without reading).
    xh, xv: transform outputs in RAM order.
    """
    d = e_b - e_0
    new = {key: [None] * N for key in ACC_KEYS}
    for a in range(N):
        terms = block_terms(xh[a], xv[a], bitrev(a))
        for key in ACC_KEYS:
            if key in ('d', 'o'):
                aligned = tuple(align_r(x, d) for x in terms[key])
            else:
                aligned = tuple(align_p(x, d) for x in terms[key])
            if first:
                new[key][a] = aligned
            else:
                old = acc[key][a]
                new[key][a] = tuple(sat24(old[j] - rsh(old[j], forget) + aligned[j])
                                    for j in range(2))
    return new


# solve

def normalize(det):
    """(m, E) of a determinant."""
    if det <= 0:
        return (1 << 15), -15
    e = det.bit_length() - 16
    m = rsh(det, e) if e >= 0 else det << -e
    return m, e


def reciprocal(m):
    return min((1 << 31) // m, 65535)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(x, k):
    return (x * k[0], x * k[1])


def solve_bin(words, lam):
    """Regularized 2x2 solve of one bin.

    words: dict of the six 48-bit accumulator words ('d', 'o', 'p0' to 'p3').
    lam: the 23-bit lambda.  Returns dict(m, e, q, w0, w1, w), with w0 and w1
    the 64-bit weight RAM words and w the four weights (HH, HV, VH, VV).
    """
    r_hh, r_vv = unpack48(words['d'])
    b = unpack48(words['o'])
    p = [unpack48(words['p%d' % j]) for j in range(4)]
    p_h = (p[0], p[1])
    p_v = (p[2], p[3])

    a_term = r_hh + lam
    d_term = r_vv + lam
    det = a_term * d_term - (b[0] * b[0] + b[1] * b[1])
    m, e = normalize(det)
    q = reciprocal(m)

    numerators = []
    for j in range(2):
        numerators.append(csub(cscale(d_term, p_h[j]), cmul(b, p_v[j])))
    for j in range(2):
        numerators.append(csub(cscale(a_term, p_v[j]), cmul(conj(b), p_h[j])))

    weights = []
    for num in numerators:
        w = []
        for x in num:
            n_norm = sat25(rsh(x, e) if e >= 0 else x << -e)
            w.append(sat16(rsh(n_norm * q, 17)))
        weights.append(tuple(w))
    return dict(m=m, e=e, q=q, det=det,
                w0=pack64(weights[0], weights[1]),
                w1=pack64(weights[2], weights[3]),
                w=weights)


# convert

def tap_scale(raw, e):
    return rnd(raw, 8 - e)


def convert_taps(cap_after_ifft, exps):
    """64 tap_data words in transfer order from the four RAM-order sets."""
    taps = []
    for t in range(64):
        s = t // 16
        n0 = -16 + 2 * (t % 16)
        pair = []
        for n in (n0, n0 + 1):
            re, im = cap_after_ifft[s][bitrev(n % N)]
            pair.append((tap_scale(re, exps[s]), tap_scale(im, exps[s])))
        taps.append(pack64(pair[0], pair[1]))
    return taps


def copy_weights(weights0, weights1):
    """Weight RAM words into the four capture RAMs (HH, HV, VH, VV), address bitrev(a)."""
    sets = [[(0, 0)] * N for _ in range(4)]
    for a in range(N):
        first0, second0 = unpack64(weights0[a])
        first1, second1 = unpack64(weights1[a])
        f = bitrev(a)
        sets[0][f] = first0
        sets[1][f] = second0
        sets[2][f] = first1
        sets[3][f] = second1
    return sets


# whole chain

def capture_words(samples):
    words = []
    for i, q in samples:
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            raise ValueError('samples are 12-bit')
        words.append((i, q))
    return words


def run(blocks, n_blocks, forget, lam):
    """The whole chain from a list of (h_samples, v_samples) blocks.

    n_blocks follows RUN_CONFIG.BLOCKS (0 counts as 1); the first n_blocks
    blocks of the list are used.
    """
    count = max(1, n_blocks)
    if len(blocks) < count:
        raise ValueError('not enough blocks')
    acc = empty_acc()
    e_0 = 0
    block_exps = []
    for index in range(count):
        h_samples, v_samples = blocks[index]
        xh, xv, e_h, e_v = fft(capture_words(h_samples), capture_words(v_samples),
                               inverse=False, linked=True)
        if index == 0:
            e_0 = e_h
        block_exps.append(e_h)
        acc = accumulate(acc, xh, xv, e_h, e_0, index == 0, forget)

    weights0 = []
    weights1 = []
    solves = []
    for a in range(N):
        words = {key: pack48(acc[key][a]) for key in ACC_KEYS}
        result = solve_bin(words, lam)
        solves.append(result)
        weights0.append(result['w0'])
        weights1.append(result['w1'])

    sets = copy_weights(weights0, weights1)
    out_hh, out_hv, e_hh, e_hv = fft(sets[0], sets[1], inverse=True, linked=False)
    out_vh, out_vv, e_vh, e_vv = fft(sets[2], sets[3], inverse=True, linked=False)
    after = [out_hh, out_hv, out_vh, out_vv]
    exps = [e_hh, e_hv, e_vh, e_vv]
    taps = convert_taps(after, exps)
    return dict(taps=taps, block_exp=e_0, set_exp=exps, weights0=weights0,
                weights1=weights1, acc=acc, block_exps=block_exps,
                copied=sets, after_ifft=after, solves=solves)


# lane cycle model

LANE_OUTPUTS = ('det_valid', 'det_m', 'det_e', 'recip_valid', 'recip_q',
                'w_valid', 'w_addr', 'w0_data', 'w1_data')
LANE_DET_EDGE = 6
LANE_RECIP_EDGE = 13
LANE_W_EDGE = 18
LANE_INTERVAL = 16


def lane_trace(ops, lam, n_cycles):
    """Output registers of one solver lane, cycle by cycle.

    Cycle c is the interval after rising edge c; edge 0 is the first edge
    after reset release, so every register is zero in cycle -1.  An op
    (edge_t0, addr, words) has op_valid high at edge edge_t0, so the bench
    drives it during cycle edge_t0 - 1.  words is the dict of six 48-bit
    accumulator words; an op may carry a fourth element, its own lambda,
    else lam is used.  det_m, det_e and recip_q load at edges t0 + 6 and
    t0 + 13, w_addr and both data words at t0 + 18; each valid is high in the
    cycle after its load edge alone.  det_e is returned as a signed integer.

    Returns a list of n_cycles dicts keyed by LANE_OUTPUTS.
    """
    loads = {}
    last_t0 = None
    for op in sorted(ops, key=lambda item: item[0]):
        t0, addr, words = op[0], op[1], op[2]
        op_lam = op[3] if len(op) > 3 else lam
        if t0 < 0:
            raise ValueError('op before reset release')
        if last_t0 is not None and t0 - last_t0 < LANE_INTERVAL:
            raise ValueError('ops closer than 16 cycles')
        last_t0 = t0
        result = solve_bin(words, op_lam)
        loads.setdefault(t0 + LANE_DET_EDGE, {}).update(
            det_m=result['m'], det_e=result['e'], det_valid=1)
        loads.setdefault(t0 + LANE_RECIP_EDGE, {}).update(
            recip_q=result['q'], recip_valid=1)
        loads.setdefault(t0 + LANE_W_EDGE, {}).update(
            w_addr=addr & 0xFF, w0_data=result['w0'], w1_data=result['w1'], w_valid=1)

    state = {name: 0 for name in LANE_OUTPUTS}
    trace = []
    for c in range(n_cycles):
        state['det_valid'] = 0
        state['recip_valid'] = 0
        state['w_valid'] = 0
        state.update(loads.get(c, {}))
        trace.append(dict(state))
    return trace


# channel helper

def float_fft(x, inverse=False):
    """Plain radix-2 complex DFT, no scaling."""
    n = len(x)
    if n == 1:
        return list(x)
    even = float_fft(x[0::2], inverse)
    odd = float_fft(x[1::2], inverse)
    sign = 1 if inverse else -1
    out = [0j] * n
    for k in range(n // 2):
        t = cmath.exp(sign * 2j * math.pi * k / n) * odd[k]
        out[k] = even[k] + t
        out[k + n // 2] = even[k] - t
    return out


def channel_blocks(n, channel, snr_db, seed, amplitude=6400.0):
    """n received preamble blocks through a 2x2 channel.

    Per bin f, X(f) = H(f) S(f) amplitude + noise, with S the preamble pair
    (H then V); the noise is complex Gaussian with its power snr_db below
    that of one preamble symbol.  channel is a 2x2 complex matrix or a
    callable f -> matrix.  The time signal is the inverse DFT with 1/256,
    rounded and saturated to 12 bits.  The default amplitude gives an RMS of
    about 400 a component for a unit channel.
    """
    rng = random.Random(seed)
    pre = preamble()
    sigma = amplitude * 10 ** (-snr_db / 20.0)
    blocks = []
    for _ in range(n):
        spec_h = []
        spec_v = []
        for f in range(N):
            hmat = channel(f) if callable(channel) else channel
            s_h = complex(pre[f][0], pre[f][1])
            s_v = complex(pre[f][2], pre[f][3])
            x_h = (hmat[0][0] * s_h + hmat[0][1] * s_v) * amplitude
            x_v = (hmat[1][0] * s_h + hmat[1][1] * s_v) * amplitude
            x_h += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            x_v += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            spec_h.append(x_h)
            spec_v.append(x_v)
        block = []
        for spec in (spec_h, spec_v):
            time = float_fft(spec, inverse=True)
            samples = []
            for value in time:
                value /= N
                samples.append((sat(int(math.floor(value.real + 0.5)), 12),
                                sat(int(math.floor(value.imag + 0.5)), 12)))
            block.append(samples)
        blocks.append((block[0], block[1]))
    return blocks


# self-test

def _check(name, ok, detail=''):
    print('%-44s %s %s' % (name, 'ok' if ok else 'FAIL', detail))
    if not ok:
        raise SystemExit(1)


def _test_helpers():
    from fractions import Fraction
    ok = True
    for x in range(-70000, 70000, 37):
        for n in range(0, 20):
            exact = Fraction(x, 1 << n)
            ok &= rsh(x, n) == math.floor(exact)
            if n:
                ok &= rnd(x, n) == math.floor(exact + Fraction(1, 2))
            else:
                ok &= rnd(x, n) == x
    ok &= sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(5) == 5
    ok &= sat24(1 << 23) == (1 << 23) - 1 and sat25(-(1 << 30)) == -(1 << 24)
    ok &= all(bitrev(bitrev(a)) == a for a in range(N)) and bitrev(1) == 128
    _check('rsh, rnd, sat, bitrev against floor division', ok)

    table = twiddle_table()
    ok = table[0] == 0 and table[64] == 32767 and len(table) == 65
    for k in range(128):
        c, wi = twiddle(k, False)
        ok &= abs(c - 32767 * math.cos(2 * math.pi * k / 256)) <= 0.5
        ok &= abs(wi + 32767 * math.sin(2 * math.pi * k / 256)) <= 0.5
        ok &= twiddle(k, True) == (c, -wi)
    _check('twiddle table and W(k)', ok)

    pre = preamble()
    bits = prbs_bits(1024)
    ok = len(pre) == N and bits[:9] == [1] * 9 and bits[9] == 0
    ok &= sum(bits[:511]) == 256 and bits[511:1022] == bits[:511]
    ok &= pre[0] == (-1, -1, -1, -1)
    _check('preamble prbs (period 511, 256 ones)', ok)


def _test_fft():
    rng = random.Random(5)
    for tone in (0, 1, 37, 128, 200):
        amp = 1500
        h = []
        for n in range(N):
            z = amp * cmath.exp(2j * math.pi * tone * n / N)
            h.append((int(round(z.real)), int(round(z.imag))))
        v = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(N)]
        out_h, out_v, e_h, e_v = fft(h, v)
        ref_h = float_fft([complex(*w) for w in h])
        ref_v = float_fft([complex(*w) for w in v])
        worst = 0.0
        for a in range(N):
            f = bitrev(a)
            for out, ref in ((out_h, ref_h), (out_v, ref_v)):
                got = complex(*out[a]) * (1 << e_h)
                worst = max(worst, abs(got - ref[f]))
        peak = abs(ref_h[tone])
        _check('forward fft of tone %d against float dft' % tone,
               e_h == e_v and worst < 4 * (1 << e_h) + 1e-6 * peak,
               'e=%d peak=%.0f worst=%.1f' % (e_h, peak, worst))

    h = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(N)]
    v = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(N)]
    out_h, out_v, e_h, e_v = fft(h, v)
    nat_h = [out_h[bitrev(f)] for f in range(N)]
    nat_v = [out_v[bitrev(f)] for f in range(N)]
    back_h, back_v, b_h, b_v = fft(nat_h, nat_v, inverse=True, linked=False)
    errors = []
    for a in range(N):
        n = bitrev(a)
        for back, exp_b, orig in ((back_h, b_h, h), (back_v, b_v, v)):
            got = complex(*back[a]) * (1 << (e_h + exp_b)) / N
            errors.append(abs(got - complex(*orig[n])))
    rms = math.sqrt(sum(x * x for x in errors) / len(errors))
    _check('inverse of forward is identity', rms < 1.5 and max(errors) < 8,
           'e=%d+%d rms=%.2f worst=%.2f' % (e_h, b_h, rms, max(errors)))

    # butterfly in the spec's own words for one stage with scaling
    x = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(N)]
    for s in range(LOG_N):
        got = fft_stage(x, s, 1, False)
        h_span = 128 >> s
        ok = True
        for i in range(N):
            if i & h_span:
                continue
            k = (i % h_span) << s
            w = complex(*twiddle(k, False))
            a = complex(*x[i])
            b = complex(*x[i + h_span])
            u = a + b
            t = (a - b) * w
            ok &= got[i] == (sat16(math.floor(u.real / 2 + 0.5)),
                             sat16(math.floor(u.imag / 2 + 0.5)))
            ok &= got[i + h_span] == (sat16(math.floor(t.real / 65536 + 0.5)),
                                      sat16(math.floor(t.imag / 65536 + 0.5)))
        _check('stage %d butterfly against the formula' % s, ok)


def _test_recip():
    ok = True
    for m in range(1 << 15, 1 << 16):
        q = reciprocal(m)
        ok &= q == min(65535, (1 << 31) // m)
        ok &= q * m <= (1 << 31) and (m == 1 << 15 or (q + 1) * m > (1 << 31))
    _check('reciprocal of all 32768 mantissas', ok)

    ok = True
    for det in list(range(-5, 70000, 7)) + [1 << 47, (1 << 47) + 12345, 3 << 40]:
        m, e = normalize(det)
        if det <= 0:
            ok &= (m, e) == (1 << 15, -15)
        else:
            ok &= (1 << 15) <= m < (1 << 16)
            ok &= m == (det * (1 << 15 - e) >> 15 if e < 0 else det >> e)
            ok &= -15 <= e <= 33
    _check('determinant normalization', ok)


def _solve_reference(words, lam):
    """The Solve rules with Fractions, as a cross-check of solve_bin."""
    from fractions import Fraction
    r_hh, r_vv = unpack48(words['d'])
    br, bi = unpack48(words['o'])
    p_int = [unpack48(words['p%d' % j]) for j in range(4)]
    a_term = r_hh + lam
    d_term = r_vv + lam
    det = a_term * d_term - br * br - bi * bi
    if det <= 0:
        m, e = 1 << 15, -15
    else:
        e = len(bin(det)) - 2 - 16
        m = math.floor(Fraction(det, 1) / Fraction(2) ** e)
    q = min(65535, math.floor(Fraction(1 << 31, m)))
    out = []
    for j in range(2):
        pr, pi = p_int[j]
        vr, vi = p_int[2 + j]
        out.append((d_term * pr - (br * vr - bi * vi), d_term * pi - (br * vi + bi * vr)))
    for j in range(2):
        pr, pi = p_int[j]
        vr, vi = p_int[2 + j]
        out.append((a_term * vr - (br * pr + bi * pi), a_term * vi - (br * pi - bi * pr)))
    weights = []
    for num in out:
        w = []
        for x in num:
            n_norm = sat25(math.floor(Fraction(x) / Fraction(2) ** e))
            w.append(sat16(math.floor(Fraction(n_norm * q, 1 << 17))))
        weights.append(tuple(w))
    return m, e, q, weights


def _random_words(rng):
    return {key: rng.getrandbits(48) for key in ACC_KEYS}


def _test_solve():
    rng = random.Random(11)
    ok = True
    for _ in range(2000):
        words = _random_words(rng)
        lam = rng.choice([0, (1 << 23) - 1, rng.getrandbits(23)])
        result = solve_bin(words, lam)
        ref = _solve_reference(words, lam)
        ok &= (result['m'], result['e'], result['q'], result['w']) == ref
        ok &= result['w0'] == pack64(ref[3][0], ref[3][1])
        ok &= result['w1'] == pack64(ref[3][2], ref[3][3])
    _check('solve_bin against the formulas (2000 bins)', ok)

    # a known channel through the real chain: W ~ (R + lambda I)^-1 P
    hmat = [[1.0 + 0.1j, 0.3 - 0.2j], [-0.25 + 0.15j, 0.9 - 0.05j]]
    blocks = channel_blocks(2, hmat, 30.0, seed=3)
    lam = 1 << 12
    result = run(blocks, 2, 1, lam)
    worst = 0.0
    for a in (0, 5, 77, 130, 255):
        acc = {key: result['acc'][key][a] for key in ACC_KEYS}
        r_hh, r_vv = acc['d']
        b = complex(*acc['o'])
        p = [complex(*acc['p%d' % j]) for j in range(4)]
        ra = r_hh + lam
        rd = r_vv + lam
        det = ra * rd - abs(b) ** 2
        w_float = [(rd * p[0] - b * p[2]) / det, (rd * p[1] - b * p[3]) / det,
                   (ra * p[2] - b.conjugate() * p[0]) / det,
                   (ra * p[3] - b.conjugate() * p[1]) / det]
        got = unpack64(result['weights0'][a]) + unpack64(result['weights1'][a])
        for w_int, w_ref in zip(got, w_float):
            err = abs(complex(*w_int) / 16384.0 - w_ref)
            worst = max(worst, err / max(abs(w_ref), 1e-3))
    _check('solve of a known channel against float', worst < 2e-3,
           'worst relative error %.2e' % worst)

    taps = result['taps']
    _check('run gives 64 taps', len(taps) == 64 and all(0 <= t < (1 << 64) for t in taps),
           'block_exp=%d set_exp=%s' % (result['block_exp'], result['set_exp']))


def _test_lane():
    rng = random.Random(2)
    ops = []
    t0 = 3
    for a in range(6):
        ops.append((t0, a, _random_words(rng)))
        t0 += 16 + rng.choice([0, 0, 5])
    trace = lane_trace(ops, 4096, t0 + 30)
    ok = True
    for t0, a, words in ops:
        result = solve_bin(words, 4096)
        ok &= trace[t0 + 6]['det_valid'] == 1 and trace[t0 + 6]['det_m'] == result['m']
        ok &= trace[t0 + 13]['recip_valid'] == 1 and trace[t0 + 13]['recip_q'] == result['q']
        ok &= trace[t0 + 18]['w_valid'] == 1 and trace[t0 + 18]['w0_data'] == result['w0']
        ok &= trace[t0 + 19]['w_valid'] == 0 and trace[t0 + 19]['w_addr'] == a
    ok &= sum(c['w_valid'] for c in trace) == len(ops)
    ok &= all(v == 0 for v in trace[0].values())
    _check('lane trace load edges', ok)


def self_test():
    _test_helpers()
    _test_fft()
    _test_recip()
    _test_solve()
    _test_lane()
    print('model self-test passed')


if __name__ == '__main__':
    self_test()
