"""Max-log turbo decoder of SCPPM, in floating point or in the block's LLR format."""

import argparse
import sys
import time

import numpy as np

import scppm

LLR_MAX = 31
NEGATIVE = np.float32(-1.0e6)


def bits_msb_first(values, width):
    return (values[:, None] >> np.arange(width - 1, -1, -1)) & 1


# inner trellis: state is the last accumulated bit, symbol v = a0 a1 a2 a3
SYMBOL_BITS = bits_msb_first(np.arange(16), 4)
INNER_LATER_BITS = np.stack(
    [SYMBOL_BITS[:, 0] ^ SYMBOL_BITS[:, 1],
     SYMBOL_BITS[:, 1] ^ SYMBOL_BITS[:, 2],
     SYMBOL_BITS[:, 2] ^ SYMBOL_BITS[:, 3]], axis=1)
INNER_FIRST_BIT = np.stack([SYMBOL_BITS[:, 0], 1 - SYMBOL_BITS[:, 0]])


def outer_branch_bits():
    """Code bits of the radix-4 outer branch from state (d1, d2) to state (ub, ua)."""
    table = np.zeros((4, 4, 4), dtype=np.int64)
    for state in range(4):
        delay1 = state >> 1
        delay2 = state & 1
        for next_state in range(4):
            first = next_state & 1
            second = next_state >> 1
            table[state, next_state] = [first ^ delay2,
                                        first ^ delay1 ^ delay2,
                                        second ^ delay1,
                                        second ^ first ^ delay1]
    return table


OUTER_BITS = outer_branch_bits()


def forward(delta, start):
    """Continuous forward recursion. delta is (steps, states, states, frames)."""
    steps, states, _, frames = delta.shape
    alpha = np.empty((steps + 1, states, frames), dtype=np.float32)
    alpha[0] = start[:, None]
    for m in range(steps):
        value = (alpha[m, :, None, :] + delta[m]).max(axis=0)
        alpha[m + 1] = value - value[0]
    return alpha


def backward(delta, end, window, short_first=False):
    """Backward recursion by windows with training, beta is (steps+1, states, frames).

    The windows run side by side, each from equal metrics at the far end of the next window.
    """
    steps, states, _, frames = delta.shape
    if window is None or window >= steps:
        window = steps

    # the outer decoder takes the short window first, so pad in front and drop it again
    lead = -steps % window if short_first else 0
    if lead:
        filler = np.zeros((lead,) + delta.shape[1:], dtype=np.float32)
        return backward(np.concatenate([filler, delta]), end, window)[lead:]

    windows = -(-steps // window)
    padded = (windows + 1) * window
    beta = np.empty((padded + 1, states, frames), dtype=np.float32)
    beta[steps:] = end[:, None]

    first_step = (np.arange(windows) + 2) * window - 1
    current = np.where((first_step + 1 >= steps)[:, None, None], end[None, :, None], np.float32(0.0))
    current = np.broadcast_to(current, (windows, states, frames)).astype(np.float32)
    for r in range(max(0, 2 * window - steps), 2 * window):
        position = first_step - r
        live = position < steps
        value = (delta[np.minimum(position, steps - 1)] + current[:, None, :, :]).max(axis=2)
        value -= value[:, :1]
        current = np.where(live[:, None, None], value, current)
        if window - 1 <= r < 2 * window - 1:
            inside = position <= steps
            beta[position[inside]] = current[inside]
    return beta[:steps + 1]


def saturate(llr, fixed):
    if fixed:
        return np.clip(llr, -LLR_MAX, LLR_MAX)
    return llr


def branch_max(total, selected):
    result = total[selected[0]].copy()
    for index in selected[1:]:
        np.maximum(result, total[index], out=result)
    return result


def llr_of(total, bit):
    """Max-log LLR, positive for 0, of a bit given per branch (branch axis first)."""
    return branch_max(total, np.flatnonzero(bit == 0)) - branch_max(total, np.flatnonzero(bit == 1))


def inner_siso(counts, apriori, scale, window, fixed):
    """Extrinsic LLRs of the interleaved bits from slot counts and a priori LLRs (bit order j)."""
    # a whole batch of frames at once, frames on the last axis
    frames, steps, _ = counts.shape
    apriori = np.ascontiguousarray(apriori.reshape(frames, steps, 4).transpose(2, 1, 0), dtype=np.float32)
    channel = counts.transpose(2, 1, 0).astype(np.float32) * np.float32(scale)

    # branch metrics, 0 for a bit 0 and -LLR for a bit 1, as (state, symbol, step, frame)
    later = (INNER_LATER_BITS.astype(np.float32) @ apriori[1:].reshape(3, -1)).reshape(16, steps, frames)
    common = channel - later
    gamma = common[None] - INNER_FIRST_BIT.astype(np.float32)[:, :, None, None] * apriori[0]
    delta = gamma.reshape(2, 8, 2, steps, frames).max(axis=1)
    delta = np.ascontiguousarray(delta.transpose(2, 0, 1, 3))

    start = np.array([0.0, NEGATIVE], dtype=np.float32)
    end = np.zeros(2, dtype=np.float32)
    alpha = forward(delta, start)[:-1].transpose(1, 0, 2)
    beta = backward(delta, end, window)[1:].transpose(1, 0, 2)

    total = alpha[:, None] + gamma + beta[np.arange(16) & 1][None]
    total = total.reshape(32, steps, frames)
    extrinsic = np.empty((4, steps, frames), dtype=np.float32)
    extrinsic[0] = llr_of(total, INNER_FIRST_BIT.reshape(32))
    for k in range(3):
        extrinsic[k + 1] = llr_of(total, np.tile(INNER_LATER_BITS[:, k], 2))
    extrinsic -= apriori
    return saturate(extrinsic.transpose(2, 1, 0).reshape(frames, 4 * steps), fixed)


def outer_siso(channel, window, fixed):
    """Extrinsic LLRs of the code bits and a posteriori LLRs of the outer input bits."""
    frames = channel.shape[0]
    steps = channel.shape[1] // 4
    channel = np.ascontiguousarray(channel.reshape(frames, steps, 4).transpose(2, 1, 0), dtype=np.float32)
    gamma = -(OUTER_BITS.reshape(16, 4).astype(np.float32) @ channel.reshape(4, -1)).reshape(16, steps, frames)
    delta = np.ascontiguousarray(gamma.reshape(4, 4, steps, frames).transpose(2, 0, 1, 3))

    start = np.array([0.0, NEGATIVE, NEGATIVE, NEGATIVE], dtype=np.float32)
    alpha = forward(delta, start)[:-1].transpose(1, 0, 2)
    beta = backward(delta, start, window, short_first=True)[1:].transpose(1, 0, 2)

    next_state = np.tile(np.arange(4), 4)
    total = alpha[np.arange(16) >> 2] + gamma + beta[next_state]
    extrinsic = np.empty((4, steps, frames), dtype=np.float32)
    for k in range(4):
        extrinsic[k] = llr_of(total, OUTER_BITS[:, :, k].reshape(16))
    extrinsic -= channel

    posterior = np.empty((2, steps, frames), dtype=np.float32)
    for k in range(2):
        posterior[k] = llr_of(total, (next_state >> k) & 1)
    extrinsic = extrinsic.transpose(2, 1, 0).reshape(frames, 4 * steps)
    return saturate(extrinsic, fixed), posterior.transpose(2, 1, 0).reshape(frames, 2 * steps)


def decode(counts, scale, iterations=8, window=None, fixed=True, sent=None):
    """Turbo decoding of a batch. Returns the outer input decisions of the last iteration
    and, when the sent bits are given, which frames were right after each iteration."""
    frames = counts.shape[0]
    apriori = np.zeros((frames, scppm.CODE_BITS), dtype=np.float32)
    right = np.zeros((iterations, frames), dtype=bool)
    decisions = None
    for iteration in range(iterations):
        inner_extrinsic = inner_siso(counts, apriori, scale, window, fixed)
        outer_channel = np.empty_like(inner_extrinsic)
        outer_channel[:, scppm.PI] = inner_extrinsic
        outer_extrinsic, posterior = outer_siso(outer_channel, window, fixed)
        apriori = outer_extrinsic[:, scppm.PI]
        decisions = (posterior < 0).astype(np.uint8)
        if sent is not None:
            right[iteration] = (decisions[:, :sent.shape[1]] == sent).all(axis=1)
    return decisions, right


def hardware_decode(counts, channel_scale, iterations, window, sent):
    """Same loop on the bit-exact models of the hardware SISOs, one frame at a time."""
    import inner_siso as inner_model
    import outer_siso as outer_model

    frames = counts.shape[0]
    right = np.zeros((iterations, frames), dtype=bool)
    for frame in range(frames):
        apriori = np.zeros(scppm.CODE_BITS, dtype=np.int64)
        for iteration in range(iterations):
            last = iteration == iterations - 1
            inner_extrinsic = inner_model.inner_pass(counts[frame], apriori, channel_scale, window)
            outer_channel = np.empty_like(inner_extrinsic)
            outer_channel[scppm.PI] = inner_extrinsic
            outer_extrinsic, decisions = outer_model.outer_pass(outer_channel, window, last)
            apriori = outer_extrinsic[scppm.PI]
            right[iteration, frame] = (decisions[:sent.shape[1]] == sent[frame]).all()
    return right


def simulate(args, window, rng):
    sent_bits = scppm.INFO_BITS + scppm.CRC_BITS
    right_all = []
    done = 0
    while done < args.frames:
        batch = min(args.batch, args.frames - done)
        info = rng.integers(0, 2, (batch, scppm.INFO_BITS), dtype=np.uint8)
        symbols = scppm.encode(info)
        counts = scppm.slot_counts(symbols, args.ks, args.kb, rng)
        crc = scppm.crc32(info)
        sent = np.concatenate([info, crc], axis=1)
        if args.hardware:
            right = hardware_decode(counts, args.scale, args.iterations, window, sent)
        elif args.fixed:
            _, right = decode(counts, args.scale, args.iterations, window, True, sent)
        else:
            scale = np.log1p(args.ks / args.kb)
            _, right = decode(counts, scale, args.iterations, window, False, sent)
        right_all.append(right)
        done += batch
    return np.concatenate(right_all, axis=1)


def main():
    parser = argparse.ArgumentParser(description="Frame error rate of the turbo decoder against the window.")
    parser.add_argument("--ks", type=float, required=True, help="signal photons in the pulsed slot")
    parser.add_argument("--kb", type=float, required=True, help="background photons per slot")
    parser.add_argument("--frames", type=int, default=200)
    parser.add_argument("--batch", type=int, default=50)
    parser.add_argument("--iterations", type=int, default=8)
    parser.add_argument("--windows", default="0", help="comma list, 0 for the full block")
    parser.add_argument("--fixed", action="store_true", help="6-bit LLRs, channel LLR count x scale")
    parser.add_argument("--hardware", action="store_true", help="use model/inner_siso.py and model/outer_siso.py")
    parser.add_argument("--scale", type=int, default=4, help="CHANNEL_SCALE for --fixed and --hardware")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    mode = "hardware" if args.hardware else ("fixed" if args.fixed else "float")
    print(f"# mode {mode} ks {args.ks} kb {args.kb} scale {args.scale} frames {args.frames} "
          f"iterations {args.iterations} seed {args.seed}")
    print("# window  errors  fer     errors after each iteration  seconds")
    for text in args.windows.split(","):
        window = int(text) or None
        rng = np.random.default_rng(args.seed)
        begin = time.time()
        right = simulate(args, window, rng)
        errors = (~right).sum(axis=1)
        label = text if window else "full"
        print(f"{label:>8}  {errors[-1]:6d}  {errors[-1] / args.frames:.4f}  "
              f"{' '.join(str(e) for e in errors)}  {time.time() - begin:.0f}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
