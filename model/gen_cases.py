#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Bench cases from the HCCC reference model
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

import hccc_model as model

# ============================================================================
# Cases
# ============================================================================

# name        KBLOCKS  ITERATIONS  PI1        PI2        Eb/N0 (dB)  seed
CASES = [
    ("workload_a", 16,     8,        (31, 64),  (31, 64),  3.0,        1),
    ("workload_b", 16,     8,        (31, 64),  (31, 64),  3.0,        2),
    ("r9_a",       16,     8,        (33, 64),  (31, 64),  3.0,        3),
    ("r9_b",       16,     8,        (33, 64),  (31, 64),  3.0,        5),
    ("k256_i1",     4,     1,        (15, 32),  (31, 64),  4.0,        6),
    ("k256_i16",    4,    16,        (15, 32),  (31, 64),  3.0,        2),
    ("k960",       15,     4,        (29, 60),  (37, 90),  3.0,        8),
    ("k448",        7,     4,        (27, 56),  (11, 42),  3.0,        9),
    ("k1024_i1",   16,     1,        (31, 64),  (31, 64),  4.0,        4),
    ("noisy",       8,     8,        (31, 64),  (31, 64),  1.5,        1),
]

# The channel draws its noise from seed + CHANNEL_SEED_OFFSET, so the bits and
# the noise come from separate streams.
CHANNEL_SEED_OFFSET = 1000


# ============================================================================
# Files
# ============================================================================

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def to_bytes(bits):
    return [sum(bits[8 * m + b] << b for b in range(8)) for m in range(len(bits) // 8)]


def llr_word(lsys, lpa, y0, y1):
    word = 0
    for position, value in enumerate((lsys, lpa, y0, y1)):
        word |= (value & 0x3F) << (6 * position)
    return word


def write_case(directory, name, kblocks, iterations, pi1, pi2, lsys, lpa, ly, bits, decoded):
    prefix = os.path.join(directory, name)
    k = 64 * kblocks
    write_lines(prefix + ".cfg.hex",
                [f"{value:03x}" for value in (kblocks, iterations, pi1[0], pi1[1], pi2[0], pi2[1])])
    write_lines(prefix + ".llr.hex",
                [f"{llr_word(lsys[x], lpa[x], ly[2 * x], ly[2 * x + 1]):06x}" for x in range(k)])
    write_lines(prefix + ".dec.hex", [f"{byte:02x}" for byte in to_bytes(decoded)])
    write_lines(prefix + ".bits.hex", [f"{byte:02x}" for byte in to_bytes(bits)])


# ============================================================================
# Main
# ============================================================================

def main():
    default_output = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the bench cases")
    parser.add_argument("--window", type=int, default=12, help="SISO window length W (12 to 24)")
    parser.add_argument("--output", default=default_output, help="case directory")
    args = parser.parse_args()
    if not 12 <= args.window <= 24:
        parser.error("window must be 12 to 24")
    os.makedirs(args.output, exist_ok=True)

    print(f"window {args.window}, LLR scale {model.LLR_SCALE}")
    print(f"{'case':11} {'K':>5} {'I':>3} {'Eb/N0':>6} {'channel':>8}  decoded errors by iteration")
    for name, kblocks, iterations, pi1, pi2, ebno, seed in CASES:
        k = 64 * kblocks
        assert model.qpp_is_permutation(k, *pi1), (name, pi1)
        assert model.qpp_is_permutation(2 * k, *pi2), (name, pi2)

        bits = np.random.default_rng(seed).integers(0, 2, k).tolist()
        pa, y = model.encode(bits, model.qpp(k, *pi1), model.qpp(2 * k, *pi2))
        lsys, lpa, ly = model.channel(bits, pa, y, ebno, seed + CHANNEL_SEED_OFFSET)
        channel_errors = sum((llr < 0) != bit for llr, bit in zip(lsys, bits))

        start = time.time()
        decisions = model.decode_iterations(lsys, lpa, ly, k, iterations, pi1, pi2, args.window)
        elapsed = time.time() - start
        errors = [sum(d != b for d, b in zip(hard, bits)) for hard in decisions]

        write_case(args.output, name, kblocks, iterations, pi1, pi2, lsys, lpa, ly, bits, decisions[-1])
        print(f"{name:11} {k:5} {iterations:3} {ebno:6.1f} {channel_errors:8}  "
              f"{' '.join(str(e) for e in errors)}  ({elapsed:.2f} s)")

    print("metric bounds over all cases:")
    for siso, entry in model.stats.items():
        compare = max(entry["forward_compare"], entry["backward_compare"], entry["training_compare"])
        print(f"  {siso:6} compare {compare:4}  alpha {entry['alpha_spread']:4}  "
              f"beta {entry['beta_spread']:4}  output {entry['output_magnitude']:5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
