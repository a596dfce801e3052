"""Writes the outer decoder bench's passes, with the model's results, to build/outer/vectors/."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import outer_siso  # noqa: E402
import scppm  # noqa: E402

OUT = os.path.join(ROOT, "build", "outer", "vectors")


def codeword_llrs(rng, scale, sigma):
    info = rng.integers(0, 2, (1, scppm.INFO_BITS), dtype=np.uint8)
    outer_in = np.concatenate([info, scppm.crc32(info), np.zeros((1, 2), np.uint8)], axis=1)
    code = scppm.outer_encode(outer_in)[0]
    noisy = scale * ((1.0 - 2.0 * code) + rng.normal(0.0, sigma, code.shape))
    return np.clip(np.round(noisy), -32, 31).astype(np.int64)


def main():
    window = int(sys.argv[1]) if len(sys.argv) > 1 else 32
    rng = np.random.default_rng(142)

    # random LLRs over the whole 6-bit range, a noisy codeword, and full-scale LLRs of a clean one
    passes = [
        (rng.integers(-32, 32, scppm.CODE_BITS), False),
        (codeword_llrs(rng, 8.0, 0.9), True),
        (codeword_llrs(rng, 40.0, 0.0), False),
        (codeword_llrs(rng, 6.0, 1.1), True),
    ]

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "channel.hex"), "w") as channel, \
         open(os.path.join(OUT, "extrinsic.hex"), "w") as extrinsic, \
         open(os.path.join(OUT, "decisions.hex"), "w") as decisions, \
         open(os.path.join(OUT, "last.hex"), "w") as last_file:
        for llr, last in passes:
            ext, dec = outer_siso.outer_pass(llr, window, last)
            channel.writelines(f"{v & 63:02x}\n" for v in llr)
            extrinsic.writelines(f"{v & 63:02x}\n" for v in ext)
            decisions.writelines(f"{v:x}\n" for v in dec)
            last_file.write(f"{int(last)}\n")
    print(f"{len(passes)} passes with a window of {window} steps written to {OUT}")


if __name__ == "__main__":
    main()
