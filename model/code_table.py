# Reference code table

import random

NUM_LAYERS = 3
NUM_COLUMNS = 32
CIRCULANT = 64
TABLE_SEED = 3517
ADVERSARIAL_SEED = 9137

# No-stall residues mod 8 by number of check-node units. AHEAD is
# (s(b, k + 20) - s(b, k)) mod 8 for k = 0 to 11, BEHIND is
# (s(b, k) - s(b, k - 12)) mod 8 for k = 12 to 31.
AHEAD_RESIDUES = {2: (0, 1, 2, 3, 4), 3: (0, 1, 2)}
BEHIND_RESIDUES = {2: (6, 7, 0, 1, 2), 3: (1, 2, 3)}

# The reference table must run without a stall for every supported unit count
UNIT_COUNTS = (2, 3)


def allowed_residues(unit_counts=UNIT_COUNTS):
    ahead = set(range(8))
    behind = set(range(8))
    for units in unit_counts:
        ahead &= set(AHEAD_RESIDUES[units])
        behind &= set(BEHIND_RESIDUES[units])
    return tuple(sorted(ahead)), tuple(sorted(behind))


def residue_constraints(unit_counts=UNIT_COUNTS):
    """Pairs (earlier column, later column, allowed residues) of one layer."""
    ahead, behind = allowed_residues(unit_counts)
    constraints = []
    for k in range(12):
        constraints.append((k, k + 20, ahead))
    for k in range(12, 32):
        constraints.append((k - 12, k, behind))
    return constraints


def conflict_free(shifts, unit_counts=UNIT_COUNTS):
    """Check the no-stall shift condition on the 32 shifts of one layer."""
    for earlier, later, allowed in residue_constraints(unit_counts):
        if (shifts[later] - shifts[earlier]) % 8 not in allowed:
            return False
    return True


def layer_differences(table, b1, b2):
    return [(table[32 * b1 + c] - table[32 * b2 + c]) % 64 for c in range(NUM_COLUMNS)]


def four_cycle_count(table):
    """Column pairs that close a 4-cycle, summed over the pairs of layers."""
    count = 0
    for b1 in range(NUM_LAYERS):
        for b2 in range(b1 + 1, NUM_LAYERS):
            differences = layer_differences(table, b1, b2)
            count += sum(differences.count(d) * (differences.count(d) - 1) // 2 for d in set(differences))
    return count


def four_cycle_free(table):
    return four_cycle_count(table) == 0


def _residues(rng):
    """Shift residues mod 8 of one layer, by randomized backtracking."""
    constraints = residue_constraints()
    by_column = {c: [] for c in range(NUM_COLUMNS)}
    for earlier, later, allowed in constraints:
        by_column[later].append((earlier, allowed))
        by_column[earlier].append((later, tuple((-r) % 8 for r in allowed)))
    residues = [None] * NUM_COLUMNS

    # Visit columns breadth first so that every constraint is checked early
    order = []
    for start in range(NUM_COLUMNS):
        if start in order:
            continue
        queue = [start]
        order.append(start)
        while queue:
            column = queue.pop(0)
            for other, _ in by_column[column]:
                if other not in order:
                    order.append(other)
                    queue.append(other)

    def place(position):
        if position == NUM_COLUMNS:
            return True
        column = order[position]
        choices = list(range(8))
        rng.shuffle(choices)
        for r in choices:
            fits = True
            for other, allowed in by_column[column]:
                if residues[other] is not None and (r - residues[other]) % 8 not in allowed:
                    fits = False
                    break
            if fits:
                residues[column] = r
                if place(position + 1):
                    return True
                residues[column] = None
        return False

    assert place(0), "no residue assignment"
    return residues


def _shifts(rng):
    """Shifts of all layers with the given residues and distinct layer differences."""
    residues = [_residues(rng) for _ in range(NUM_LAYERS)]
    shifts = [[None] * NUM_COLUMNS for _ in range(NUM_LAYERS)]
    for c in range(NUM_COLUMNS):
        shifts[0][c] = residues[0][c] + 8 * rng.randrange(8)
    for layer in range(1, NUM_LAYERS):
        used = [set() for _ in range(layer)]
        for c in range(NUM_COLUMNS):
            highs = list(range(8))
            rng.shuffle(highs)
            for high in highs:
                s = residues[layer][c] + 8 * high
                differences = [(shifts[other][c] - s) % 64 for other in range(layer)]
                if all(d not in used[other] for other, d in enumerate(differences)):
                    shifts[layer][c] = s
                    for other, d in enumerate(differences):
                        used[other].add(d)
                    break
            else:
                return None
    return shifts


def reference_table(seed=TABLE_SEED):
    """96 entries, entry 32 b + c = h(b, c) << 6 | s(b, c)."""
    rng = random.Random(seed)
    while True:
        shifts = _shifts(rng)
        if shifts is not None:
            break
    table = []
    for layer in range(NUM_LAYERS):
        for c in range(NUM_COLUMNS):
            coefficient = rng.randrange(1, 16)
            table.append((coefficient << 6) | shifts[layer][c])
    assert all(conflict_free([e & 63 for e in table[32 * b:32 * b + 32]]) for b in range(NUM_LAYERS))
    assert four_cycle_free([e & 63 for e in table])
    return table


def adversarial_table(seed=ADVERSARIAL_SEED):
    """Every shift a multiple of 8, so writes meet reads in one bank."""

    # Balance the layer differences. With shifts in steps of 8 the 32
    # differences of two layers take 8 values, so 4-cycles cannot be avoided.
    # Using each value exactly 4 times gives the fewest.
    rng = random.Random(seed)
    offsets = [(i, (2 * i + t) % 8) for i in range(8) for t in range(4)]
    rng.shuffle(offsets)
    table = []
    bases = [rng.randrange(8) for _ in range(NUM_COLUMNS)]
    for layer in range(NUM_LAYERS):
        for c in range(NUM_COLUMNS):
            step = (0,) + offsets[c]
            coefficient = rng.randrange(1, 16)
            table.append((coefficient << 6) | (8 * ((bases[c] + step[layer]) % 8)))
    return table


if __name__ == "__main__":
    table = reference_table()
    for layer in range(NUM_LAYERS):
        entries = table[32 * layer:32 * layer + 32]
        print("layer %d shifts  %s" % (layer, " ".join("%2d" % (e & 63) for e in entries)))
        print("layer %d coeffs  %s" % (layer, " ".join("%2d" % (e >> 6) for e in entries)))
