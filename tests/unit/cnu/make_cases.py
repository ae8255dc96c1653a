#!/usr/bin/env python3
"""Check-node unit cases: cycle stimulus and expected results from the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import ezhou_model as model  # noqa: E402

EDGES = model.NUM_COLUMNS

# Cut cycle of a row that no reset interrupts
NO_CUT = 0x7FFFFFFF


def random_list(rng, flat_share):
    kind = rng.random()
    pairs = []
    if kind < flat_share:
        # Flat list, so one edge holds the minimum of many deviations
        cost = rng.choice([0, 0, 1, 2])
        values = rng.sample(range(16), 5)
        pairs = [(value, cost) for value in values]
    elif kind < flat_share + 0.15:
        # Duplicate values
        for _ in range(5):
            pairs.append((rng.randrange(4), rng.randrange(64)))
    elif kind < flat_share + 0.3:
        # Costs at the top of the range, out-of-list cost 64
        for _ in range(5):
            pairs.append((rng.randrange(16), rng.choice([63, 63, rng.randrange(64)])))
        pairs[4] = (pairs[4][0], 63)
    else:
        values = rng.sample(range(16), 5)
        costs = sorted(rng.randrange(64) for _ in range(5))
        costs[0] = 0
        pairs = list(zip(values, costs))
    return pairs


def random_row(rng):
    # Rows with many flat lists put the minima of several deviations on one edge
    flat_share = rng.choice([0.05, 0.15, 0.5])
    words = []
    for _ in range(EDGES):
        decisions = [rng.randrange(16) for _ in range(3)]
        words.append(model.pack_word(random_list(rng, flat_share), decisions))
    coefficients = [rng.randrange(1, 16) for _ in range(EDGES)]
    return words, coefficients


def random_check_word(rng):
    costs = [0] + [rng.choice([31, rng.randrange(32)]) for _ in range(15)]
    edges_a = [0] + [rng.randrange(32) for _ in range(15)]
    edges_b = [0] + [rng.choice([edges_a[d + 1], rng.randrange(32)]) for d in range(15)]
    return model.pack_check_word(costs, edges_a, edges_b, rng.randrange(16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=60)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # One stimulus line a cycle: reset, valid, start, active, first, layer, coefficient, word, old word
    stimulus = []
    expected_rows = []
    expected_writes = []
    statistics = {}
    resets = {"count": 0, "cut": 0, "aborted": 0, "at": None, "planned": False}
    planned_offset = arguments.seed * 15

    def junk_line(start):
        return (1, rng.randrange(2), start, rng.randrange(2), rng.randrange(2),
                rng.randrange(4), rng.randrange(16), rng.getrandbits(64), rng.getrandbits(256))

    # Cut every row still in flight, then reset with junk on the inputs, which the unit must not take.
    # A planned reset lasts one cycle, the minimum, and presents the pending line instead of junk.
    # Return whether the line went out outside reset.
    def put(line):
        if resets["at"] is None or len(stimulus) < resets["at"]:
            stimulus.append(line)
            return True
        begin = len(stimulus)
        for expected in expected_rows:
            if expected[0] + 47 >= begin and expected[3] > begin + 1:
                expected[3] = begin + 1
                resets["cut"] += 1
        resets["count"] += 1
        resets["at"] = None
        if resets["planned"]:
            stimulus.append((1,) + line[1:])
            return False
        for _ in range(rng.choice([1, 2, 3, 8])):
            stimulus.append(junk_line(rng.randrange(2)))
        stimulus.append(line)
        return True

    def idle(count):
        for _ in range(count):
            put((0, 0, 0, 0, 0, 0, 0, 0, 0))

    for _ in range(4):
        stimulus.append((1, 0, 0, 0, 0, 0, 0, 0, 0))
    idle(2)
    previous_check = {}
    for row in range(arguments.rows):
        layer = rng.randrange(3)
        active = rng.random() > 0.15
        first = rng.random() < 0.3
        words, coefficients = random_row(rng)
        if first:
            old_word = rng.getrandbits(256) if rng.random() < 0.5 else 0
        elif previous_check and rng.random() < 0.5:
            old_word = rng.choice(list(previous_check.values()))
        else:
            old_word = random_check_word(rng)

        # Plan a reset on one edge of this row, often the last, or draw one that will most likely
        # fall among its edges
        reset_edge = None
        if resets["at"] is None and row % 25 == 5:
            reset_edge = rng.choice([31, rng.randrange(1, 31)])
        elif resets["at"] is None and rng.random() < 0.02:
            resets["at"] = len(stimulus) + rng.randrange(1, 40)
            resets["planned"] = False

        # Gap before the row: mostly back to back
        gap_roll = rng.random()
        if gap_roll < 0.6:
            idle(0)
        elif gap_roll < 0.9:
            idle(rng.randrange(1, 6))
        else:
            idle(rng.randrange(6, 60))

        # Send the edges. The rest of a row cut by a drawn reset is either dropped or sent on
        # without a row start, and the rest of a row cut by a planned reset is always sent on.
        resets_before = None
        for edge in range(EDGES):
            if edge > 0:
                roll = rng.random()
                if roll < 0.2:
                    idle(rng.randrange(1, 4))
                elif roll < 0.23:
                    idle(rng.randrange(4, 40))
            if edge == reset_edge:
                resets["at"] = len(stimulus)
                resets["planned"] = True
            start = 1 if edge == 0 else 0
            resets_now = resets["count"]
            sent = put((0, 1, start, int(active) if start else rng.randrange(2),
                        int(first) if start else rng.randrange(2),
                        layer if start else rng.randrange(4),
                        coefficients[edge], words[edge],
                        old_word if start else rng.getrandbits(256)))
            if edge == 0:
                resets_before = resets["count"] if sent else resets_now
            elif resets["count"] != resets_before and not resets["planned"] and rng.random() < 0.5:
                break
        last_cycle = len(stimulus) - 1

        if resets["count"] != resets_before:
            resets["aborted"] += 1
            continue
        if active:
            new_words, new_check, parity_ok, changed = model.row_update(
                words, coefficients, layer, old_word, first, statistics)
            previous_check[row % 4] = new_check
            expected_rows.append([last_cycle, int(parity_ok), new_check, NO_CUT])
            for edge in range(EDGES):
                expected_writes.append((int(changed[edge]) << 64) | new_words[edge])

        # Plan a one-cycle reset at a stepped distance after the last edge, so that the seeds
        # together put one in every cycle of the search and the backward sweep
        if resets["at"] is None and row % 10 == 7:
            resets["at"] = last_cycle + 1 + planned_offset % 47
            resets["planned"] = True
            planned_offset += 1
        elif resets["at"] is None and rng.random() < 0.02:
            resets["at"] = last_cycle + rng.randrange(1, 48)
            resets["planned"] = False
    idle(120)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        for reset, valid, start, active, first, layer, coefficient, word, old_word in stimulus:
            value = reset
            value = (value << 1) | valid
            value = (value << 1) | start
            value = (value << 1) | active
            value = (value << 1) | first
            value = (value << 2) | (layer & 3)
            value = (value << 4) | coefficient
            value = (value << 64) | word
            value = (value << 256) | old_word
            handle.write(f"{value:083x}\n")
    with open(os.path.join(arguments.out, "rows.hex"), "w") as handle:
        for last_cycle, parity_ok, check_word, cut in expected_rows:
            handle.write(f"{(cut << 288) | (last_cycle << 257) | (parity_ok << 256) | check_word:080x}\n")
    with open(os.path.join(arguments.out, "writes.hex"), "w") as handle:
        for value in expected_writes:
            handle.write(f"{value:017x}\n")
    with open(os.path.join(arguments.out, "sizes.txt"), "w") as handle:
        handle.write(f"{len(stimulus)} {len(expected_rows)}\n")
    print(f"make_cases: {len(stimulus)} cycles, {arguments.rows} rows, {len(expected_rows)} active, "
          f"shared-edge wins {statistics.get('same_edge_wins', 0)}, {resets['count']} resets, "
          f"{resets['cut']} rows cut in flight, {resets['aborted']} rows cut while arriving")


if __name__ == "__main__":
    main()
