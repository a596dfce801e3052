"""Bit-exact model of one pass of the outer decoder (outer_decoder.sv)."""

import numpy as np

STEPS = 3780
CODE_BITS = 4 * STEPS
LLR_MAX = 31

# state metrics wrap at 9 bits, and a state known to be impossible starts 128 below state 0
METRIC_BITS = 9
METRIC_HALF = 1 << (METRIC_BITS - 1)
IMPOSSIBLE = -128
START = (0, IMPOSSIBLE, IMPOSSIBLE, IMPOSSIBLE)
EQUAL = (0, 0, 0, 0)


def wrap(value):
    return ((value + METRIC_HALF) % (2 * METRIC_HALF)) - METRIC_HALF


def branch_bits():
    """Code bits c0..c3 of the branch from state s = (u[2t-1], u[2t-2]) with inputs x = u[2t], y = u[2t+1].

    The branch ends in state (y, x), so branch index 4 s + 2 y + x names both ends.
    """
    table = np.zeros((16, 4), dtype=np.int64)
    for state in range(4):
        older = state & 1
        newer = state >> 1
        for target in range(4):
            x = target & 1
            y = target >> 1
            table[4 * state + target] = [x ^ older, x ^ newer ^ older, y ^ newer, y ^ x ^ newer]
    return table


BRANCH_BITS = branch_bits()
BRANCH_SOURCE = np.arange(16) >> 2
BRANCH_TARGET = np.arange(16) & 3
BRANCH_X = BRANCH_TARGET & 1
BRANCH_Y = BRANCH_TARGET >> 1


def gammas(llr):
    """Branch metrics, minus the sum of the LLRs of the code bits that are 1, (steps, 16)."""
    return -(llr @ BRANCH_BITS.T)


def max_wrapped(values):
    """Largest of metrics that lie within half the wrap range of each other."""
    best = values[0]
    for value in values[1:]:
        if wrap(value - best) > 0:
            best = value
    return best


def step_forward(alpha, gamma):
    return tuple(wrap(max_wrapped([alpha[s] + int(gamma[4 * s + n]) for s in range(4)])) for n in range(4))


def step_backward(beta, gamma):
    return tuple(wrap(max_wrapped([beta[n] + int(gamma[4 * s + n]) for n in range(4)])) for s in range(4))


def relative(metrics):
    """Metrics less the metric of state 0, exact within 8 bits."""
    values = [wrap(m - metrics[0]) for m in metrics]
    assert all(-128 <= v <= 127 for v in values)
    return values


def window_bounds(steps, window):
    """Windows of `window` steps with the short one first, as the hardware reads them."""
    if window is None or window >= steps:
        return [(0, steps)]
    count = -(-steps // window)
    first = steps - (count - 1) * window
    return [(0, first)] + [(first + (k - 1) * window, first + k * window) for k in range(1, count)]


def outer_pass(channel_llr, window, last):
    """One outer pass over the inner extrinsic LLRs in code order.

    Returns the extrinsic LLRs of the 15,120 code bits and the hard decisions of the 7,560
    outer input bits. `last` chooses which of the two the hardware writes, and changes no
    arithmetic, so both are returned either way. `window` is the window length in steps
    (power of two in the hardware), or None for the whole block.
    """
    llr = np.asarray(channel_llr, dtype=np.int64).reshape(STEPS, 4)
    assert llr.min() >= -LLR_MAX - 1 and llr.max() <= LLR_MAX
    llr = np.maximum(llr, -LLR_MAX)
    gamma = gammas(llr)

    # forward, continuous from the start state
    alpha_rel = np.empty((STEPS, 4), dtype=np.int64)
    alpha = START
    for t in range(STEPS):
        alpha_rel[t] = relative(alpha)
        alpha = step_forward(alpha, gamma[t])

    # backward by windows, each after a training run over the next window
    bounds = window_bounds(STEPS, window)
    beta_rel = np.empty((STEPS, 4), dtype=np.int64)
    for k, (low, high) in enumerate(bounds):
        if k == len(bounds) - 1:
            beta = START
        else:
            next_low, next_high = bounds[k + 1]
            beta = START if k + 1 == len(bounds) - 1 else EQUAL
            for t in range(next_high - 1, next_low - 1, -1):
                beta = step_backward(beta, gamma[t])
        for t in range(high - 1, low - 1, -1):
            beta_rel[t] = relative(beta)
            beta = step_backward(beta, gamma[t])

    # a posteriori from the 16 branch sums of every step
    total = alpha_rel[:, BRANCH_SOURCE] + gamma + beta_rel[:, BRANCH_TARGET]

    def posterior(bit):
        return total[:, bit == 0].max(axis=1) - total[:, bit == 1].max(axis=1)

    extrinsic = np.empty((STEPS, 4), dtype=np.int64)
    for i in range(4):
        extrinsic[:, i] = np.clip(posterior(BRANCH_BITS[:, i]) - llr[:, i], -LLR_MAX, LLR_MAX)

    decisions = np.empty((STEPS, 2), dtype=np.int64)
    decisions[:, 0] = posterior(BRANCH_X) < 0
    decisions[:, 1] = posterior(BRANCH_Y) < 0
    return extrinsic.reshape(CODE_BITS), decisions.reshape(2 * STEPS)
