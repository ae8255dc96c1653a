#!/usr/bin/env python3
"""Write the code tables of the core test as hex files."""

import os
import random
import sys

# No-stall residues that hold for both N = 2 and N = 3
AHEAD = (0, 1, 2)
BEHIND = (1, 2)


def residues(rng):
    """Shift residues mod 8 of one layer that meet the no-stall condition."""
    base = rng.randrange(8)
    values = [(base + (0 if k < 8 else 1 if k < 20 else 2)) % 8 for k in range(32)]
    assert all((values[k + 20] - values[k]) % 8 in AHEAD for k in range(12))
    assert all((values[k] - values[k - 12]) % 8 in BEHIND for k in range(12, 32))
    return values


def conflict_free_table(rng):
    table = []
    for _ in range(3):
        for value in residues(rng):
            table.append((rng.randrange(1, 16) << 6) | (value + 8 * rng.randrange(8)))
    return table


def adversarial_two_unit_table(rng):
    table = []
    for _ in range(3):
        values = [rng.randrange(8) for _ in range(12)]
        for k in range(12, 32):
            values.append((values[k - 12] + 4) % 8)
        for value in values:
            table.append((rng.randrange(1, 16) << 6) | (value + 8 * rng.randrange(8)))
    return table


def write_table(path, entries):
    with open(path, "w") as handle:
        for entry in entries:
            handle.write("%03x\n" % entry)
    print("wrote %s" % path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(11)
    write_table(os.path.join(folder, "conflict_free_table.hex"), conflict_free_table(rng))
    # Every shift a multiple of 8 puts N = 3 writes in the bank that group
    # g + 2 reads; for N = 2 a step of 4 from column k - 12 to k does
    write_table(os.path.join(folder, "adversarial_table_n3.hex"),
                [(rng.randrange(1, 16) << 6) | (8 * rng.randrange(8)) for _ in range(96)])
    write_table(os.path.join(folder, "adversarial_table_n2.hex"), adversarial_two_unit_table(rng))
    write_table(os.path.join(folder, "random_table.hex"),
                [(rng.randrange(1, 16) << 6) | rng.randrange(64) for _ in range(96)])


if __name__ == "__main__":
    main()
