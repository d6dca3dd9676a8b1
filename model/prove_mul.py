#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_mul.py  Exhaustive proof of the rounded 16-bit multiply
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from weidenbach_model import mul

OPERANDS     = 1 << 16
BLOCK        = 256
MAX_WORKERS  = 4


def mul_uncorrected(x, y):
    return (x * y + 32768) >> 16


def check_block(first_x, bad):
    y = np.arange(OPERANDS, dtype=np.uint64)
    normalise = mul_uncorrected if bad else mul
    mismatches = 0
    first = None

    # Exact reference: round(x*y/65535) = floor((2xy + 65535) / 131070). The
    # divisor is odd, so x*y/65535 never ends in exactly one half and the
    # rounding direction of ties does not matter.
    for x in range(first_x, min(first_x + BLOCK, OPERANDS)):
        xs = np.uint64(x)
        got = normalise(xs, y)
        expected = (2 * xs * y + 65535) // 131070
        wrong = np.flatnonzero(got != expected)
        if wrong.size:
            mismatches += int(wrong.size)
            if first is None:
                k = int(wrong[0])
                first = (x, k, int(got[k]), int(expected[k]))
    return mismatches, first


def main():
    parser = argparse.ArgumentParser(description="Check mul against round(x*y/65535) for every operand pair.")
    parser.add_argument("--processes", type=int, default=MAX_WORKERS, choices=range(1, MAX_WORKERS + 1))
    parser.add_argument("--self-test-bad", action="store_true",
                        help="check (x*y + 32768) >> 16 instead, which must fail")
    args = parser.parse_args()

    start = time.monotonic()
    mismatches = 0
    first = None
    blocks = range(0, OPERANDS, BLOCK)
    with ProcessPoolExecutor(max_workers=args.processes) as pool:
        for count, block_first in pool.map(check_block, blocks, [args.self_test_bad] * len(blocks)):
            mismatches += count
            if first is None and block_first is not None:
                first = block_first
    elapsed = time.monotonic() - start

    pairs = OPERANDS * OPERANDS
    name = "uncorrected (t >> 16)" if args.self_test_bad else "mul"
    if mismatches:
        x, y, got, expected = first
        print(f"FAIL {name}: {mismatches} of {pairs} pairs differ from round(x*y/65535), "
              f"first x={x} y={y} got {got} expected {expected}, {elapsed:.1f} s")
        return 1
    workers = "1 process" if args.processes == 1 else f"{args.processes} processes"
    print(f"PASS {name}: {pairs} of {pairs} pairs equal round(x*y/65535), {workers}, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
