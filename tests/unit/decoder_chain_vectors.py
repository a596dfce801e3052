"""Writes three codewords and the words that the bit-exact decoder models deliver for them to build/outer/chain/."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import inner_siso  # noqa: E402
import outer_siso  # noqa: E402
import scppm  # noqa: E402

OUT = os.path.join(ROOT, "build", "outer", "chain")
ITERATIONS = 8
CHANNEL_SCALE = 4
WINDOW = 32


def decode(counts):
    apriori = np.zeros(scppm.CODE_BITS, dtype=np.int64)
    for iteration in range(ITERATIONS):
        inner_extrinsic = inner_siso.inner_pass(counts, apriori, CHANNEL_SCALE, WINDOW)
        channel = np.empty_like(inner_extrinsic)
        channel[scppm.PI] = inner_extrinsic
        extrinsic, decisions = outer_siso.outer_pass(channel, WINDOW, iteration == ITERATIONS - 1)
        apriori = extrinsic[scppm.PI]
    return decisions


def main():
    rng = np.random.default_rng(77)
    os.makedirs(OUT, exist_ok=True)
    weights = np.uint64(1) << (np.uint64(2) * np.arange(32, dtype=np.uint64))

    # two codewords that decode, then one too weak to pass its CRC
    with open(os.path.join(OUT, "counts.hex"), "w") as counts_file, \
         open(os.path.join(OUT, "words.hex"), "w") as words_file, \
         open(os.path.join(OUT, "crc_fail.hex"), "w") as fail_file:
        for signal in (2.6, 2.6, 1.6):
            info = rng.integers(0, 2, (1, scppm.INFO_BITS), dtype=np.uint8)
            counts = scppm.slot_counts(scppm.encode(info), signal, 0.2, rng)[0]
            pairs = counts.reshape(scppm.SYMBOLS // 2, 32).astype(np.uint64)
            counts_file.writelines(f"{int(w):016x}\n" for w in (pairs * weights).sum(axis=1))

            decisions = decode(counts).astype(np.uint8)
            decoded = decisions[:scppm.INFO_BITS]
            crc_fail = not np.array_equal(scppm.crc32(decoded[None])[0],
                                          decisions[scppm.INFO_BITS:scppm.INFO_BITS + scppm.CRC_BITS])
            words_file.writelines(f"{int(w):08x}\n" for w in scppm.info_words(decoded))
            fail_file.write(f"{int(crc_fail)}\n")
            print(f"Ks {signal}: {int((decoded != info[0]).sum())} information bits wrong, CRC {'fails' if crc_fail else 'passes'}")


if __name__ == "__main__":
    main()
