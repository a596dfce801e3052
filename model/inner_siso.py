"""Bit-exact model of one pass of the inner decoder (accumulate-PPM, max-log, sliding window).

We keep each recursion as the difference of the state 1 and state 0 metrics, and split the
16 slots of a symbol into two halves by the first accumulated bit a0, as the hardware does.
Inside a half the slots are indexed by v = 4 l1 + 2 l2 + l3, the last three interleaved
bits of the symbol, so the a priori part of a branch metric depends on v alone.
"""

import numpy as np

SYMBOLS = 3780
CODE_BITS = 4 * SYMBOLS
SLOTS = 16
COUNT_MAX = 3
SCALE_MAX = 15
LLR_MAX = 31

# the accumulator starts at 0, so state 1 before symbol 0 gets this metric difference
ALPHA_START = -512
METRIC_LIMIT = 293


def _lane_bits():
    v = np.arange(8)
    return np.stack([(v >> 2) & 1, (v >> 1) & 1, v & 1])


# LANE_BIT[k - 1, v] is l_k of lane v, for k = 1, 2, 3
LANE_BIT = _lane_bits()
LANE_PARITY = LANE_BIT[0] ^ LANE_BIT[1] ^ LANE_BIT[2]


def _slot_of_lane():
    table = np.zeros((2, 8), dtype=np.int64)
    for h in range(2):
        for v in range(8):
            a1 = h ^ LANE_BIT[0, v]
            a2 = a1 ^ LANE_BIT[1, v]
            a3 = a2 ^ LANE_BIT[2, v]
            table[h, v] = 8 * h + 4 * a1 + 2 * a2 + a3
    return table


# SLOT_OF_LANE[h, v] is the slot chosen by a0 = h and lane v; its last bit is h ^ parity(v)
SLOT_OF_LANE = _slot_of_lane()


def branch_metrics(counts, apriori, scale):
    """Half-symbol branch metrics base (n, 2, 8) and the 2x2 maxima G (n, 2, 2) of each symbol.

    base[h, v] is the channel metric of the slot plus the a priori LLRs of l1..l3 that are 0.
    G[s, t] is the largest branch metric from state s to state t, a0's LLR included.
    """
    la = apriori
    lane_sum = ((1 - LANE_BIT)[None, :, :] * la[:, 1:, None]).sum(axis=1)
    base = scale * counts[:, SLOT_OF_LANE] + lane_sum[:, None, :]

    half_max = np.empty((len(counts), 2, 2), dtype=np.int64)
    for h in range(2):
        for t in range(2):
            lanes = np.flatnonzero((h ^ LANE_PARITY) == t)
            half_max[:, h, t] = base[:, h, lanes].max(axis=1)

    la0 = la[:, 0, None]
    g = np.empty((len(counts), 2, 2), dtype=np.int64)
    g[:, 0, :] = np.maximum(half_max[:, 0, :] + la0, half_max[:, 1, :])
    g[:, 1, :] = np.maximum(half_max[:, 0, :], half_max[:, 1, :] + la0)
    return base, g


def acs(d, x0, y0, x1, y1):
    """Two-way add-compare-select on metric differences: max(x1, d + y1) - max(x0, d + y0)."""
    return max(x1, d + y1) - max(x0, d + y0)


def forward_step(alpha, g):
    return acs(alpha, g[0][0], g[1][0], g[0][1], g[1][1])


def backward_step(beta, g):
    return acs(beta, g[0][0], g[0][1], g[1][0], g[1][1])


def saturate(value):
    return np.clip(value, -LLR_MAX, LLR_MAX)


def extrinsic(base, apriori, alpha, beta):
    """Extrinsic LLRs (n, 4) from alpha before and beta after each symbol."""
    la = apriori
    odd = (np.arange(2)[:, None] ^ LANE_PARITY[None, :]).astype(np.int64)
    c = base + odd[None] * beta[:, None, None]

    weight = np.empty((len(base), 2), dtype=np.int64)
    weight[:, 0] = np.maximum(la[:, 0], alpha)
    weight[:, 1] = np.maximum(0, alpha + la[:, 0])

    result = np.empty((len(base), 4), dtype=np.int64)
    for k in range(1, 4):
        best = []
        for b in range(2):
            lanes = np.flatnonzero(LANE_BIT[k - 1] == b)
            per_half = c[:, :, lanes].max(axis=2) + weight
            best.append(per_half.max(axis=1))
        result[:, k] = saturate(best[0] - best[1] - la[:, k])

    whole = c.max(axis=2)
    zero = np.maximum(whole[:, 0], alpha + whole[:, 1])
    one = np.maximum(whole[:, 1], alpha + whole[:, 0])
    result[:, 0] = saturate(zero - one)
    return result


def _check_metric(value):
    if abs(value) > METRIC_LIMIT:
        raise AssertionError(f"metric difference {value} outside +-{METRIC_LIMIT}")


def inner_pass(counts, apriori, channel_scale, window):
    """One inner pass: counts (3780, 16) of 0..3, a priori LLRs (15120,) in interleaved
    order j, CHANNEL_SCALE 0..15, window W (even). Returns the extrinsic LLRs (15120,),
    in interleaved order. window None or 0 runs a single window over the whole codeword.
    """
    counts = np.asarray(counts, dtype=np.int64)
    apriori = np.asarray(apriori, dtype=np.int64)
    if counts.shape != (SYMBOLS, SLOTS) or apriori.shape != (CODE_BITS,):
        raise ValueError("counts must be (3780, 16) and apriori (15120,)")
    if counts.min() < 0 or counts.max() > COUNT_MAX:
        raise ValueError("slot counts must be 0 to 3")
    if np.abs(apriori).max() > LLR_MAX:
        raise ValueError("a priori LLRs must be within +-31")
    if not 0 <= channel_scale <= SCALE_MAX:
        raise ValueError("channel_scale must be 0 to 15")
    if not window:
        window = SYMBOLS
    if window % 2:
        raise ValueError("the window must be even")

    # zero symbols pad the last window and fill the training run after it
    windows = -(-SYMBOLS // window)
    padded = (windows + 1) * window
    padded_counts = np.zeros((padded, SLOTS), dtype=np.int64)
    padded_counts[:SYMBOLS] = counts
    padded_apriori = np.zeros((padded, 4), dtype=np.int64)
    padded_apriori[:SYMBOLS] = apriori.reshape(SYMBOLS, 4)
    base, g = branch_metrics(padded_counts, padded_apriori, int(channel_scale))
    g = g.tolist()

    alpha = np.empty(SYMBOLS, dtype=np.int64)
    state = ALPHA_START
    for m in range(SYMBOLS):
        alpha[m] = state
        state = forward_step(state, g[m])
        _check_metric(state)

    # beta after each symbol: training from equal metrics over the next window, then the window
    beta = np.empty(SYMBOLS, dtype=np.int64)
    for w in range(windows):
        state = 0
        for m in range((w + 2) * window - 1, (w + 1) * window - 1, -1):
            state = backward_step(state, g[m])
            _check_metric(state)
        for m in range((w + 1) * window - 1, w * window - 1, -1):
            if m < SYMBOLS:
                beta[m] = state
            state = backward_step(state, g[m])
            _check_metric(state)

    result = extrinsic(base[:SYMBOLS], padded_apriori[:SYMBOLS], alpha, beta)
    return result.reshape(CODE_BITS)
