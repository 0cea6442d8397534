#!/usr/bin/env python3
"""Check the 8-bit softmax against 255 x softmax(score / 256) in floating point."""

import argparse
import glob
import os
import sys

import numpy as np

import lss_model as lss

TOLERANCE = 1.0


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_beats(path, beats):
    """Bytes of each item of `beats` 256-bit lines, byte 0 first."""
    lines = read_hex(path)
    data = np.array([list(bytes.fromhex(line)[::-1]) for line in lines], dtype=np.uint8)
    return data.reshape(len(lines) // beats, beats * 32)


def load_case(directory):
    registers = [int(word, 16) for word in read_hex(os.path.join(directory, "regs.hex"))]
    info = [int(word, 16) for word in read_hex(os.path.join(directory, "info.hex"))]
    count = info[0]
    prev_image = read_beats(os.path.join(directory, "prev.hex"), 1).view(np.int8)
    prev_image = prev_image.reshape(-1, lss.WIDTH, lss.CHANNELS)
    stream = read_beats(os.path.join(directory, "feat.hex"), 5).view(np.int8)
    probabilities = read_beats(os.path.join(directory, "prob.hex"), 4)[:, :lss.BINS]
    if len(stream) != count or len(probabilities) != count:
        raise ValueError(f"{directory}: {len(stream)} feature and {len(probabilities)} probability "
                         f"pixels, info says {count}")
    return registers, prev_image, stream[:, :32], stream[:, 32:32 + lss.BINS], probabilities


def float_softmax(score):
    value = np.asarray(score, dtype=np.float64) / 256.0
    value = np.exp(value - value.max(axis=1, keepdims=True))
    return 255.0 * value / value.sum(axis=1, keepdims=True)


def compare(name, score, stored=None):
    model = lss.softmax(score)
    error = model.astype(np.float64) - float_softmax(score)
    misses = int((np.abs(error) > TOLERANCE).sum())
    mismatch = 0 if stored is None else int((stored != model).sum())
    print(f"{name:10} {len(score):6d} pixels  max error {np.abs(error).max():.3f} LSB  "
          f"mean {error.mean():+.3f}  misses {misses}  file mismatches {mismatch}")
    return misses + mismatch


def sweep_scores(count, seed):
    """Score vectors from flat to peaked, with saturated values."""
    rng = np.random.default_rng(seed)
    spread = rng.choice([64, 256, 1024, 4096, 16384, 65536], count)[:, None]
    centre = rng.integers(-32768, 32768, count)[:, None]
    score = centre + rng.normal(0.0, 1.0, (count, lss.BINS)) * spread
    peaks = rng.random((count, lss.BINS)) < 0.02
    score = np.where(peaks, score + rng.integers(0, 4096, (count, lss.BINS)), score)
    return lss.sat16(np.rint(score).astype(np.int64))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    parser.add_argument("--sweep", type=int, default=100000, help="extra random score vectors")
    args = parser.parse_args()

    directories = sorted(glob.glob(os.path.join(args.cases, "*", "prob.hex")))
    if not directories:
        print(f"no cases under {args.cases}")
        return 1

    failures = 0
    total = 0
    for path in directories:
        directory = os.path.dirname(path)
        registers, prev_image, features, logits, stored = load_case(directory)
        pose, off, groups = lss.decode_registers(registers)
        count = len(features)
        index = np.arange(count)
        score, _ = lss.scores(pose, off, groups, prev_image, index % lss.WIDTH, index // lss.WIDTH,
                              features, logits)
        failures += compare(os.path.basename(directory), score, stored)
        total += count
    if args.sweep:
        failures += compare("sweep", sweep_scores(args.sweep, 7))
        total += args.sweep

    print(f"{total} pixels, {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
