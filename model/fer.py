#!/usr/bin/env python3
# Frame-error run

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import code_table
import codewords
import ezhou_model as model

RATE = 1.0 - model.NUM_ROWS / model.NUM_SYMBOLS


def run_block(job):
    ebn0, seed, frames, limit = job
    table = code_table.reference_table()
    source = codewords.CodewordSource(table)
    rng = np.random.default_rng(seed)
    errors = 0
    undetected = 0
    iterations = 0
    input_errors = 0
    for _ in range(frames):
        symbols = source.codeword(rng)
        words = channel.transmit(symbols, ebn0, RATE, rng)
        input_errors += sum((w & 15) != s for w, s in zip(words, symbols))
        _, hard, count, converged = model.decode(table, words, limit)
        wrong = hard != symbols
        errors += wrong
        undetected += wrong and converged
        iterations += count
    return errors, undetected, iterations, input_errors


def main():
    parser = argparse.ArgumentParser(description="Frame-error rate of the model with the reference table.")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[5.5, 6.0], help="Eb/N0 points in dB")
    parser.add_argument("--frames", type=int, default=200, help="frames a point")
    parser.add_argument("--limit", type=int, default=16, help="iteration limit")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1000)
    arguments = parser.parse_args()
    processes = min(4, arguments.processes)

    # Prepare the null-space cache once before the workers start
    codewords.CodewordSource(code_table.reference_table())

    blocks = 20
    print("| Eb/N0 (dB) | frames | frame errors | FER | undetected | mean iterations | input symbol errors |")
    with multiprocessing.Pool(processes) as pool:
        for point, ebn0 in enumerate(arguments.ebn0):
            per_block = arguments.frames // blocks
            jobs = [(ebn0, arguments.seed + 1000 * point + b, per_block, arguments.limit) for b in range(blocks)]
            totals = np.zeros(4, dtype=np.int64)
            for done, result in enumerate(pool.imap_unordered(run_block, jobs), 1):
                totals += result
                print("  %.2f dB: %d of %d blocks" % (ebn0, done, blocks), file=sys.stderr, flush=True)
            frames = per_block * blocks
            errors, undetected, iterations, input_errors = totals.tolist()
            print("| %.2f | %d | %d | %.3f | %d | %.2f | %.1f |" % (ebn0, frames, errors, errors / frames,
                  undetected, iterations / frames, input_errors / frames), flush=True)


if __name__ == "__main__":
    main()
