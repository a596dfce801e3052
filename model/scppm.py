"""SCPPM transmitter, Poisson slot channel and photon time tags of the PPM receiver."""

import numpy as np

INFO_BITS = 7526
CRC_BITS = 32
TAIL_BITS = 2
OUTER_IN_BITS = INFO_BITS + CRC_BITS + TAIL_BITS
CODE_BITS = 2 * OUTER_IN_BITS
SYMBOLS = CODE_BITS // 4
DATA_SLOTS = 16
GUARD_SLOTS = 4
SYMBOL_SLOTS = DATA_SLOTS + GUARD_SLOTS
OUT_WORDS = (INFO_BITS + 31) // 32
COUNT_MAX = 3

CRC_POLY = 0x20044009
QPP_F1 = 11
QPP_F2 = 210

# reset value of MARKER0 and MARKER1, not the pattern of the standard
MARKER = np.array([3, 12, 6, 15, 0, 9, 5, 10, 14, 1, 11, 4, 8, 13, 7, 2])
MARKER_SYMBOLS = len(MARKER)
CODEWORD_SLOTS = (MARKER_SYMBOLS + SYMBOLS) * SYMBOL_SLOTS

TDC_PER_CYCLE = 64


def permutation():
    j = np.arange(CODE_BITS, dtype=np.int64)
    return (QPP_F1 * j + QPP_F2 * j * j) % CODE_BITS


PI = permutation()


def crc32(bits):
    """CRC of each row of bits (frames x n), bit 0 fed first, register bit 31 first out."""
    frames = bits.shape[0]
    register = np.full(frames, 0xFFFFFFFF, dtype=np.uint64)
    for k in range(bits.shape[1]):
        feedback = ((register >> np.uint64(31)) & np.uint64(1)) ^ bits[:, k].astype(np.uint64)
        register = (register << np.uint64(1)) & np.uint64(0xFFFFFFFF)
        register ^= feedback * np.uint64(CRC_POLY)
    shifts = np.arange(31, -1, -1, dtype=np.uint64)
    return ((register[:, None] >> shifts) & np.uint64(1)).astype(np.uint8)


def outer_encode(bits):
    """Rate 1/2 outputs of the (5, 7) pair: code bit 2k from 1 + D^2, 2k+1 from 1 + D + D^2."""
    frames, length = bits.shape
    padded = np.zeros((frames, length + 2), dtype=np.uint8)
    padded[:, 2:] = bits
    current = padded[:, 2:]
    delay1 = padded[:, 1:-1]
    delay2 = padded[:, :-2]
    code = np.empty((frames, 2 * length), dtype=np.uint8)
    code[:, 0::2] = current ^ delay2
    code[:, 1::2] = current ^ delay1 ^ delay2
    return code


def encode(info):
    """Information bits (frames x 7526) to PPM symbol values (frames x 3780)."""
    frames = info.shape[0]
    crc = crc32(info)
    tail = np.zeros((frames, TAIL_BITS), dtype=np.uint8)
    outer_in = np.concatenate([info.astype(np.uint8), crc, tail], axis=1)
    code = outer_encode(outer_in)
    interleaved = code[:, PI]
    accumulated = np.bitwise_xor.accumulate(interleaved, axis=1)
    groups = accumulated.reshape(frames, SYMBOLS, 4).astype(np.int64)
    return groups[:, :, 0] * 8 + groups[:, :, 1] * 4 + groups[:, :, 2] * 2 + groups[:, :, 3]


def slot_counts(symbols, signal, background, rng):
    """Saturated Poisson counts of the 16 data slots of each symbol, (frames x symbols x 16)."""
    mean = np.full(symbols.shape + (DATA_SLOTS,), background)
    np.put_along_axis(mean, symbols[..., None], background + signal, axis=-1)
    return np.minimum(rng.poisson(mean), COUNT_MAX).astype(np.int32)


def info_words(info):
    """Output words of one codeword, info bit 32w+b in bit 31-b of word w."""
    padded = np.zeros(OUT_WORDS * 32, dtype=np.uint64)
    padded[:INFO_BITS] = info
    weights = np.uint64(1) << np.arange(31, -1, -1, dtype=np.uint64)
    return (padded.reshape(OUT_WORDS, 32) * weights).sum(axis=1).astype(np.uint64)


def photon_times(slot_starts, slot_widths, slot_means, jitter, rng):
    """Arrival times in converter units, uniform in the slot plus Gaussian jitter, sorted."""
    photons = rng.poisson(slot_means)
    slot_of_photon = np.repeat(np.arange(len(slot_means)), photons)
    offset = rng.random(len(slot_of_photon)) * slot_widths[slot_of_photon]
    times = slot_starts[slot_of_photon] + offset + rng.normal(0.0, jitter, len(slot_of_photon))
    return np.sort(times)


def time_tags(times, lanes_scattered, rng):
    """Converter output: up to four tags a cycle, later photons of a full cycle lost.

    Returns the cycle, lane mask and the four fine times of every cycle with a tag, and the
    integer times of the photons that were delivered.
    """
    units = np.floor(times).astype(np.int64)
    units = units[units >= 0]
    cycle = units // TDC_PER_CYCLE
    fine = units % TDC_PER_CYCLE

    # rank within the cycle, keep the first four
    first_of_cycle = np.r_[True, cycle[1:] != cycle[:-1]]
    start_index = np.maximum.accumulate(np.where(first_of_cycle, np.arange(len(cycle)), 0))
    rank = np.arange(len(cycle)) - start_index
    kept = rank < 4
    cycle = cycle[kept]
    fine = fine[kept]
    rank = rank[kept]
    delivered = units[kept]

    cycles, line_of_tag, tags_per_line = np.unique(cycle, return_inverse=True, return_counts=True)
    lines = len(cycles)
    lane_of_tag = rank.copy()

    # spread the tags of a cycle over a random ordered subset of the lanes
    if lanes_scattered:
        for count in (1, 2, 3):
            chosen = np.flatnonzero(tags_per_line == count)
            if len(chosen) == 0:
                continue
            keys = rng.random((len(chosen), 4))
            subsets = np.sort(np.argsort(keys, axis=1)[:, :count], axis=1)
            line_lane = np.zeros((lines, 4), dtype=np.int64)
            line_lane[chosen, :count] = subsets
            selected = np.isin(line_of_tag, chosen)
            lane_of_tag[selected] = line_lane[line_of_tag[selected], rank[selected]]

    mask = np.zeros(lines, dtype=np.int64)
    fines = np.zeros((lines, 4), dtype=np.int64)
    np.bitwise_or.at(mask, line_of_tag, 1 << lane_of_tag)
    fines[line_of_tag, lane_of_tag] = fine
    return cycles, mask, fines, delivered
