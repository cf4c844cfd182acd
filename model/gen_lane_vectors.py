#!/usr/bin/env python3
"""Writes the solver lane testbench vectors into tests/cases/lane/.

ops.hex holds one event a line, 89 hex digits:

    kind 4 | category 8 | cycle 24 | addr 8 | lambda 24 | d o p0 p1 p2 p3 48 each

kind 0 is an op with op_valid high at edge `cycle`.  kind 1 holds rst_n low
for edges cycle to cycle + addr - 1.  kind 2 drives test_mode = addr[0] from
edge `cycle` on.  kind 15 ends the list, with `cycle` the number of cycles to
run.

expected.hex holds the lane outputs as a list of changes, 53 hex digits a
line:

    cycle 24 | det_valid 4 | det_m 16 | det_e 8 | recip_valid 4 | recip_q 16 |
    w_valid 4 | w_addr 8 | w0_data 64 | w1_data 64

A line gives the outputs from cycle `cycle` (the interval after that edge)
until the next line; cycle 0xffffff ends the list.  Both lists come from
xpic_model.lane_trace.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xpic_model as xm  # noqa: E402

KIND_OP = 0
KIND_RESET = 1
KIND_TEST_MODE = 2
KIND_END = 15
END_CYCLE = 0xFFFFFF
LAMBDA_MAX = (1 << 23) - 1

CATEGORIES = {
    'random': 1,
    'channel': 2,
    'singular': 3,
    'near_singular': 4,
    'det_negative': 5,
    'mantissa': 6,
    'mantissa_edge': 7,
    'small_det': 8,
    'saturate': 9,
    'raw': 10,
}


def words_of(d, o, p):
    """Six 48-bit words from (R_HH, R_VV), R_HV and four P terms."""
    words = {'d': xm.pack48(d), 'o': xm.pack48(o)}
    for j in range(4):
        words['p%d' % j] = xm.pack48(p[j])
    return words


def rand24(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def pick_lambda(rng):
    return rng.choice([0, 0, 1, 4096, 4096, LAMBDA_MAX, rng.getrandbits(23),
                       rng.getrandbits(rng.randint(1, 23))])


def rand_p(rng, bits):
    return [(rand24(rng, bits), rand24(rng, bits)) for _ in range(4)]


def make_random(rng):
    """Bins shaped like real ones: R from a few snapshots, so R is positive semidefinite."""
    scale = rng.randint(2, 11)
    count = rng.randint(1, 4)
    xs = []
    for _ in range(count):
        xs.append(tuple(rng.randint(-(1 << scale), 1 << scale) for _ in range(4)))
    r_hh = sum(a * a + b * b for a, b, _, _ in xs)
    r_vv = sum(c * c + e * e for _, _, c, e in xs)
    r_hv = (sum(a * c + b * e for a, b, c, e in xs), sum(b * c - a * e for a, b, c, e in xs))
    shift = rng.randint(0, max(0, 23 - max(r_hh, r_vv, 1).bit_length()))
    d = (xm.sat24(r_hh << shift), xm.sat24(r_vv << shift))
    o = (xm.sat24(r_hv[0] << shift), xm.sat24(r_hv[1] << shift))
    return words_of(d, o, rand_p(rng, rng.randint(4, 24))), pick_lambda(rng)


def single_bin_acc(rng, xh_list, xv_list, forget):
    """Accumulator words of one bin after a few blocks, through the model's rules."""
    f = rng.randrange(xm.N)
    acc = None
    e_0 = rng.randint(0, 3)
    for index, (xh, xv) in enumerate(zip(xh_list, xv_list)):
        e_b = e_0 if index == 0 else rng.randint(max(0, e_0 - 2), e_0 + 2)
        terms = xm.block_terms(xh, xv, f)
        d = e_b - e_0
        new = {}
        for key in xm.ACC_KEYS:
            align = xm.align_r if key in ('d', 'o') else xm.align_p
            aligned = tuple(align(x, d) for x in terms[key])
            if acc is None:
                new[key] = aligned
            else:
                old = acc[key]
                new[key] = tuple(xm.sat24(old[j] - xm.rsh(old[j], forget) + aligned[j])
                                 for j in range(2))
        acc = new
    return {key: xm.pack48(acc[key]) for key in xm.ACC_KEYS}


def make_singular(rng, noise):
    """X_V = (1 + j) X_H in every block, with noise added for near-singular bins."""
    blocks = rng.randint(1, 3)
    xh_list = []
    xv_list = []
    for _ in range(blocks):
        mag = 1 << rng.randint(4, 14)
        hr = rng.randint(-mag, mag)
        hi = rng.randint(-mag, mag)
        vr = hr - hi + rng.randint(-noise, noise)
        vi = hr + hi + rng.randint(-noise, noise)
        xh_list.append((hr, hi))
        xv_list.append((xm.sat16(vr), xm.sat16(vi)))
    words = single_bin_acc(rng, xh_list, xv_list, rng.randint(0, 4))
    lam = 0 if noise == 0 or rng.random() < 0.7 else rng.randint(0, 64)
    return words, lam


def make_det_negative(rng):
    while True:
        r_hh = rng.randint(0, 1 << rng.randint(0, 22))
        r_vv = rng.randint(0, 1 << rng.randint(0, 22))
        lam = rng.choice([0, 0, 1, rng.getrandbits(8)])
        limit = (r_hh + lam) * (r_vv + lam)
        br = rand24(rng, 24)
        bi = rand24(rng, 24)
        if br * br + bi * bi > limit:
            return words_of((r_hh, r_vv), (br, bi), rand_p(rng, rng.randint(4, 24))), lam


def make_mantissa(rng, m):
    """A bin whose determinant has mantissa m, with a random exponent and low bits.

    The cross terms are sized so that most weights stay below saturation.
    """
    lam = pick_lambda(rng)
    if rng.random() < 0.3:
        # D = 1 and A = (m << E) + r
        e = rng.randint(0, 8)
        a_term = (m << e) + rng.randrange(1 << e)
        if a_term > (1 << 24) - 2:
            e -= 1
            a_term = (m << e) + rng.randrange(1 << e)
        lam = max(lam, a_term - LAMBDA_MAX)
        r_hh = a_term - lam
        r_vv = 1 - lam
        bits_h = rng.randint(2, e + 17)
        bits_v = 2
    else:
        # A = m << i and D = 1 << j, so det = m << (i + j)
        i = rng.randint(0, 7)
        j = rng.randint(0, 22)
        lam = min(lam, (m << i), (1 << j))
        r_hh = (m << i) - lam
        r_vv = (1 << j) - lam
        bits_h = rng.randint(2, min(24, i + 17))
        bits_v = rng.randint(2, min(24, j + 2))
    p = [(rand24(rng, bits_h), rand24(rng, bits_h)) for _ in range(2)]
    p += [(rand24(rng, bits_v), rand24(rng, bits_v)) for _ in range(2)]
    return words_of((r_hh, r_vv), (0, 0), p), lam


def mantissa_edges():
    values = set()
    for k in range(16):
        values.add((1 << 15) + k)
        values.add((1 << 16) - 1 - k)
        values.add((1 << 15) + (1 << 14) + k - 8)
    for bit in range(15):
        values.add((1 << 15) + (1 << bit))
        values.add((1 << 15) + (1 << bit) - 1)
        values.add((1 << 16) - (1 << bit))
        values.add(((1 << 16) - (1 << bit)) - 1 if bit else (1 << 16) - 1)
    # divisors near 2^31 / q for q at powers of two
    for q in (1 << 15, (1 << 15) + 1, 49152, 65534, 65535):
        for delta in (-1, 0, 1):
            m = (1 << 31) // q + delta
            if (1 << 15) <= m < (1 << 16):
                values.add(m)
    return sorted(v for v in values if (1 << 15) <= v < (1 << 16))


def make_small_det(rng):
    """Determinants below 2^15, so E is negative and N is shifted left."""
    det = rng.choice([1, 2, 3, rng.randint(1, (1 << 15) - 1), rng.randint(1, 255)])
    lam = rng.choice([0, 1, det])
    lam = min(lam, det)
    words = words_of((det - lam, 1 - lam), (0, 0), rand_p(rng, rng.randint(2, 24)))
    return words, lam


def make_saturate(rng):
    """Small determinants against large cross terms: N' and W clamp, both signs."""
    kind = rng.randrange(3)
    if kind == 0:
        small, lam = make_small_det(rng)
        p = [(rng.choice([-1, 1]) * rng.randint(1 << 20, (1 << 23) - 1),
              rng.choice([-1, 1]) * rng.randint(1 << 20, (1 << 23) - 1)) for _ in range(4)]
        words = words_of((0, 0), (0, 0), p)
        words['d'] = small['d']
        words['o'] = small['o']
        return words, lam
    if kind == 1:
        d = (rng.randint(1, 1 << 10), rng.randint(1, 1 << 10))
        o = (rng.randint(-8, 8), rng.randint(-8, 8))
        p = [(rng.choice([-(1 << 23), (1 << 23) - 1, rand24(rng, 24)]),
              rng.choice([-(1 << 23), (1 << 23) - 1, rand24(rng, 24)])) for _ in range(4)]
        return words_of(d, o, p), rng.choice([0, 1, 3])
    d = (rng.randint(1 << 20, (1 << 23) - 1), rng.randint(1 << 20, (1 << 23) - 1))
    o = (rand24(rng, 24), rand24(rng, 24))
    p = [(rand24(rng, 24), rand24(rng, 24)) for _ in range(4)]
    return words_of(d, o, p), rng.choice([0, LAMBDA_MAX])


def make_raw(rng):
    return {key: rng.getrandbits(48) for key in xm.ACC_KEYS}, pick_lambda(rng)


def channel_bins(rng):
    """All bins of two short runs of the model chain."""
    bins = []
    hmat = [[1.0 + 0.05j, 0.35 - 0.2j], [-0.3 + 0.1j, 0.95 + 0.1j]]
    blocks = xm.channel_blocks(3, hmat, 25.0, seed=rng.randrange(1 << 30))
    result = xm.run(blocks, 3, 2, 4096)
    for a in range(xm.N):
        bins.append(({key: xm.pack48(result['acc'][key][a]) for key in xm.ACC_KEYS}, 4096))

    def rank_one(f):
        g = 0.8 + 0.2j if f % 2 else 0.7 - 0.3j
        return [[1.0, g], [0.9j, 0.9j * g]]
    blocks = xm.channel_blocks(2, rank_one, 40.0, seed=rng.randrange(1 << 30))
    result = xm.run(blocks, 2, 0, 0)
    for a in range(0, xm.N, 2):
        bins.append(({key: xm.pack48(result['acc'][key][a]) for key in xm.ACC_KEYS},
                     rng.choice([0, 0, 16, LAMBDA_MAX])))
    return bins


def build_bins(rng):
    bins = []

    def add(category, item):
        bins.append((CATEGORIES[category], item[0], item[1]))

    for _ in range(500):
        add('random', make_random(rng))
    for item in channel_bins(rng):
        add('channel', item)
    for _ in range(150):
        add('singular', make_singular(rng, 0))
    for _ in range(150):
        add('near_singular', make_singular(rng, rng.choice([1, 2, 4, 16])))
    for _ in range(100):
        add('det_negative', make_det_negative(rng))
    for _ in range(800):
        add('mantissa', make_mantissa(rng, rng.randrange(1 << 15, 1 << 16)))
    for m in mantissa_edges():
        add('mantissa_edge', make_mantissa(rng, m))
    for _ in range(60):
        add('small_det', make_small_det(rng))
    for _ in range(150):
        add('saturate', make_saturate(rng))
    for _ in range(150):
        add('raw', make_raw(rng))
    rng.shuffle(bins)
    return bins


def schedule(rng, bins):
    """Places the bins in segments separated by resets; returns events and the cycle count."""
    events = [(0, KIND_RESET, 0, 4, 0, None)]
    segments = []
    start = 4
    local = 2
    ops = []
    reset_points = {len(bins) // 3: 'idle', (2 * len(bins)) // 3: 'busy'}
    test_mode_span = (len(bins) // 2, len(bins) // 2 + 40)

    for index, (category, words, lam) in enumerate(bins):
        if index in reset_points:
            last_t0 = ops[-1][0]
            if reset_points[index] == 'idle':
                cut = last_t0 + 30
            else:
                # reset while the last bin is inside the lane
                cut = last_t0 + 10
            segments.append((start, cut, ops))
            length = rng.randint(2, 5)
            events.append((start + cut, KIND_RESET, 0, length, 0, None))
            start = start + cut + length
            local = rng.randint(1, 3)
            ops = []
        if index == test_mode_span[0]:
            events.append((start + local, KIND_TEST_MODE, 0, 1, 0, None))
        if index == test_mode_span[1]:
            events.append((start + local, KIND_TEST_MODE, 0, 0, 0, None))

        addr = rng.randrange(256)
        ops.append((local, addr, words, lam))
        events.append((start + local, KIND_OP, category, addr, lam, words))
        roll = rng.random()
        if roll < 0.80:
            local += 16
        elif roll < 0.97:
            local += rng.randint(17, 40)
        else:
            local += rng.randint(41, 120)
    end_local = ops[-1][0] + 30
    segments.append((start, end_local, ops))
    total = start + end_local
    events.sort(key=lambda item: (item[0], item[1]))
    events.append((total, KIND_END, 0, 0, 0, None))
    return events, segments, total


def expected_changes(segments, total):
    """Per-cycle outputs over the whole run, as a list of changes."""
    zero = {name: 0 for name in xm.LANE_OUTPUTS}
    per_cycle = [dict(zero) for _ in range(total)]
    for start, length, ops in segments:
        trace = xm.lane_trace(ops, 0, length)
        for c in range(length):
            per_cycle[start + c] = trace[c]
    changes = []
    previous = None
    for c, outputs in enumerate(per_cycle):
        if outputs != previous:
            changes.append((c, outputs))
            previous = outputs
    return changes


def op_line(event):
    cycle, kind, category, addr, lam, words = event
    fields = [kind & 0xF, category & 0xFF, cycle & 0xFFFFFF, addr & 0xFF, lam & 0xFFFFFF]
    widths = [1, 2, 6, 2, 6]
    text = ''.join('%0*x' % (w, v) for v, w in zip(fields, widths))
    for key in xm.ACC_KEYS:
        text += '%012x' % (words[key] if words else 0)
    return text


def change_line(cycle, out):
    text = '%06x' % cycle
    text += '%01x%04x%02x' % (out['det_valid'], out['det_m'], xm.unsigned(out['det_e'], 7))
    text += '%01x%04x' % (out['recip_valid'], out['recip_q'])
    text += '%01x%02x%016x%016x' % (out['w_valid'], out['w_addr'], out['w0_data'], out['w1_data'])
    return text


def summary(bins):
    names = {v: k for k, v in CATEGORIES.items()}
    counts = {}
    mantissas = set()
    stats = dict(det_le_zero=0, e_negative=0, w_saturated=0)
    for category, words, lam in bins:
        counts[names[category]] = counts.get(names[category], 0) + 1
        result = xm.solve_bin(words, lam)
        mantissas.add(result['m'])
        stats['det_le_zero'] += result['det'] <= 0
        stats['e_negative'] += result['e'] < 0
        flat = [x for w in result['w'] for x in w]
        stats['w_saturated'] += any(x in (32767, -32768) for x in flat)
    return counts, len(mantissas), stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--out', default=os.path.join(root, 'tests', 'cases', 'lane'))
    parser.add_argument('--seed', type=int, default=2026)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bins = build_bins(rng)
    events, segments, total = schedule(rng, bins)
    changes = expected_changes(segments, total)

    os.makedirs(args.out, exist_ok=True)
    header = '// generated by model/gen_lane_vectors.py, do not edit\n'
    with open(os.path.join(args.out, 'ops.hex'), 'w') as handle:
        handle.write(header)
        for event in events:
            handle.write(op_line(event) + '\n')
    with open(os.path.join(args.out, 'expected.hex'), 'w') as handle:
        handle.write(header)
        for cycle, outputs in changes:
            handle.write(change_line(cycle, outputs) + '\n')
        handle.write('%06x' % END_CYCLE + '0' * 47 + '\n')

    counts, distinct, stats = summary(bins)
    print('ops %d, cycles %d, output changes %d' % (len(bins), total, len(changes)))
    print('distinct mantissas %d' % distinct)
    print(' '.join('%s=%d' % item for item in sorted(counts.items())))
    print(' '.join('%s=%d' % item for item in sorted(stats.items())))


if __name__ == '__main__':
    main()
