# Ezhou-LDPC decoder model

import numpy as np

NUM_LAYERS = 3
NUM_COLUMNS = 32
CIRCULANT = 64
NUM_SYMBOLS = NUM_COLUMNS * CIRCULANT
NUM_ROWS = NUM_LAYERS * CIRCULANT
LIST_LENGTH = 5
MESSAGE_MAX = 31
COST_MAX = 63
SENTINEL = 32


# GF(16) with x^4 + x + 1

def gf_mul(a, b):
    product = 0
    for bit in range(4):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in (6, 5, 4):
        if (product >> bit) & 1:
            product ^= 0b10011 << (bit - 4)
    return product


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(16)")
    for b in range(1, 16):
        if gf_mul(a, b) == 1:
            return b
    raise AssertionError("no inverse")


MUL = np.array([[gf_mul(a, b) for b in range(16)] for a in range(16)], dtype=np.int64)
INV = np.array([0] + [gf_inv(a) for a in range(1, 16)], dtype=np.int64)
MUL_LIST = MUL.tolist()
INV_LIST = INV.tolist()


# Word layouts

def pack_word(pairs, edge_decisions=(0, 0, 0)):
    word = 0
    for p, (value, cost) in enumerate(pairs):
        word |= (value & 15) << (10 * p)
        word |= (cost & 63) << (10 * p + 4)
    for layer, decision in enumerate(edge_decisions):
        word |= (decision & 15) << (50 + 4 * layer)
    return word


def unpack_word(word):
    pairs = [((word >> (10 * p)) & 15, (word >> (10 * p + 4)) & 63) for p in range(LIST_LENGTH)]
    edge_decisions = [(word >> (50 + 4 * layer)) & 15 for layer in range(NUM_LAYERS)]
    return pairs, edge_decisions


def pack_check_word(costs, edges_a, edges_b, syndrome):
    """Lists are indexed by delta 0 to 15; entry 0 is not stored."""
    word = 0
    for delta in range(1, 16):
        base = 15 * (delta - 1)
        word |= (costs[delta] & 31) << base
        word |= (edges_a[delta] & 31) << (base + 5)
        word |= (edges_b[delta] & 31) << (base + 10)
    word |= (syndrome & 15) << 225
    return word


def unpack_check_word(word):
    costs = [0] * 16
    edges_a = [0] * 16
    edges_b = [0] * 16
    for delta in range(1, 16):
        base = 15 * (delta - 1)
        costs[delta] = (word >> base) & 31
        edges_a[delta] = (word >> (base + 5)) & 31
        edges_b[delta] = (word >> (base + 10)) & 31
    syndrome = (word >> 225) & 15
    return costs, edges_a, edges_b, syndrome


def full_cost(pairs):
    """Cost P(a) of every value a for one symbol list."""
    outside = pairs[LIST_LENGTH - 1][1] + 1
    costs = [outside] * 16
    seen = [False] * 16
    for value, cost in pairs:
        if not seen[value]:
            seen[value] = True
            costs[value] = cost
    return costs


def check_message(check, edge):
    """Delta-domain message (index eta) that an edge receives from a check word."""
    costs, edges_a, edges_b, syndrome = check
    message = [0] * 16
    for eta in range(16):
        delta = syndrome ^ eta
        if delta == 0:
            message[eta] = 0
        elif edge != edges_a[delta] and edge != edges_b[delta]:
            message[eta] = costs[delta]
        else:
            message[eta] = min(MESSAGE_MAX, costs[delta] + 1)
    return message


# Deviation search

def deviation_search(min1, edge1, min2, edge2):
    """Return Q, edge A, edge B by delta, and the number of deltas won by a
    pair whose two deviations have their first minimum on one edge."""
    costs = [0] * 16
    edges_a = [0] * 16
    edges_b = [0] * 16
    same_edge_wins = 0
    for delta in range(1, 16):
        best = min1[delta] + 1
        best_a = edge1[delta]
        best_b = edge1[delta]
        best_same_edge = False
        for d1 in range(1, 16):
            d2 = d1 ^ delta
            if not d1 < d2:
                continue
            if edge1[d1] != edge1[d2]:
                total = min1[d1] + min1[d2] + 2
                pair_a, pair_b = edge1[d1], edge1[d2]
                same_edge = False
            else:
                first = min1[d1] + min2[d2] + 2
                second = min2[d1] + min1[d2] + 2
                if first <= second:
                    total, pair_a, pair_b = first, edge1[d1], edge2[d2]
                else:
                    total, pair_a, pair_b = second, edge2[d1], edge1[d2]
                same_edge = True
            if total < best:
                best, best_a, best_b, best_same_edge = total, pair_a, pair_b, same_edge
        costs[delta] = min(MESSAGE_MAX, best)
        edges_a[delta] = best_a
        edges_b[delta] = best_b
        same_edge_wins += best_same_edge
    return costs, edges_a, edges_b, same_edge_wins


# One row, edge by edge

def forward_edge(word, h, layer, old_check, edge):
    """Forward step of one edge. old_check is None in the first iteration,
    else the unpacked old check word. Returns z, dU and dW by deviation."""
    mul_h = MUL_LIST[h]
    pairs, edge_decisions = unpack_word(word)
    posterior = full_cost(pairs)

    # Rebuild the old message in the value domain
    if old_check is None:
        old_value = [0] * 16
    else:
        old_delta = check_message(old_check, edge)
        z_old = edge_decisions[layer]
        old_value = [old_delta[y ^ z_old] for y in range(16)]

    # Subtract and normalize
    difference = [posterior[a] - old_value[mul_h[a]] for a in range(16)]
    lowest = min(difference)
    normalized = [min(MESSAGE_MAX, d - lowest) for d in difference]
    extrinsic = [min(COST_MAX, d - lowest) for d in difference]

    # Permute into the coefficient domain
    permuted = [0] * 16
    permuted_extrinsic = [0] * 16
    for a in range(16):
        permuted[mul_h[a]] = normalized[a]
        permuted_extrinsic[mul_h[a]] = extrinsic[a]
    z = permuted.index(0)
    return z, [permuted[z ^ d] for d in range(16)], [permuted_extrinsic[z ^ d] for d in range(16)]


def row_update(words, coefficients, layer, old_check_word, first_iteration, statistics=None):
    """Update one row of layer `layer` from its 32 posterior words.

    Returns (new_words, new_check_word, parity_ok, changed), where changed is
    a list of 32 booleans."""
    assert len(words) == NUM_COLUMNS and len(coefficients) == NUM_COLUMNS
    old_check = None if first_iteration else unpack_check_word(old_check_word)

    min1 = [SENTINEL] * 16
    edge1 = [0] * 16
    min2 = [SENTINEL] * 16
    edge2 = [0] * 16
    syndrome = 0
    parity = 0
    decisions = []
    deltas = []
    read_lists = []

    # Forward sweep
    for edge in range(NUM_COLUMNS):
        h = coefficients[edge]
        pairs, edge_decisions = unpack_word(words[edge])
        read_lists.append((pairs, edge_decisions))
        z, delta_message, delta_extrinsic = forward_edge(words[edge], h, layer, old_check, edge)

        # Update running minima
        for d in range(1, 16):
            cost = delta_message[d]
            if cost < min1[d]:
                min2[d], edge2[d] = min1[d], edge1[d]
                min1[d], edge1[d] = cost, edge
            elif cost < min2[d]:
                min2[d], edge2[d] = cost, edge

        syndrome ^= z
        parity ^= MUL_LIST[h][pairs[0][0]]
        decisions.append(z)
        deltas.append(delta_extrinsic)

    costs, edges_a, edges_b, same_edge_wins = deviation_search(min1, edge1, min2, edge2)
    new_check = (costs, edges_a, edges_b, syndrome)
    new_check_word = pack_check_word(costs, edges_a, edges_b, syndrome)
    if statistics is not None:
        statistics["same_edge_wins"] = statistics.get("same_edge_wins", 0) + same_edge_wins
        same_edge_pairs = sum(1 for d1 in range(1, 16) for d2 in range(d1 + 1, 16) if edge1[d1] == edge1[d2])
        statistics["same_edge_pairs"] = statistics.get("same_edge_pairs", 0) + same_edge_pairs

    # Backward sweep
    new_words = []
    changed = []
    for edge in range(NUM_COLUMNS):
        h_inv = INV_LIST[coefficients[edge]]
        z = decisions[edge]
        delta_extrinsic = deltas[edge]
        new_message = check_message(new_check, edge)

        value_cost = [0] * 16
        for eta in range(16):
            total = min(COST_MAX, delta_extrinsic[eta] + new_message[eta])
            value_cost[MUL_LIST[h_inv][z ^ eta]] = total
        lowest = min(value_cost)
        ranked = sorted((value_cost[a] - lowest, a) for a in range(16))[:LIST_LENGTH]
        pairs = [(value, cost) for cost, value in ranked]

        read_pairs, edge_decisions = read_lists[edge]
        edge_decisions = list(edge_decisions)
        edge_decisions[layer] = z
        new_words.append(pack_word(pairs, edge_decisions))
        changed.append(pairs[0][0] != read_pairs[0][0])

    return new_words, new_check_word, parity == 0, changed


# Code table

def table_shift(table, layer, column):
    return table[32 * layer + column] & 63


def table_coefficient(table, layer, column):
    return (table[32 * layer + column] >> 6) & 15


def row_symbols(table, layer, row):
    return [64 * c + ((row + table_shift(table, layer, c)) % 64) for c in range(NUM_COLUMNS)]


def row_coefficients(table, layer):
    return [table_coefficient(table, layer, c) for c in range(NUM_COLUMNS)]


# Vectorized layer update

class _LayerGeometry:
    def __init__(self, table, layer):
        shifts = np.array([table_shift(table, layer, c) for c in range(NUM_COLUMNS)])
        self.coefficients = np.array(row_coefficients(table, layer), dtype=np.int64)
        assert np.all(self.coefficients != 0), "code table holds a zero coefficient"
        rows = np.arange(CIRCULANT)[:, None]
        columns = np.arange(NUM_COLUMNS)[None, :]
        self.symbols = 64 * columns + (rows + shifts[None, :]) % 64
        self.mul_h = MUL[self.coefficients][None, :, :]
        self.mul_h_inv = MUL[INV[self.coefficients]][None, :, :]


_VALUES = np.arange(16, dtype=np.int64)
_EDGES = np.arange(NUM_COLUMNS, dtype=np.int64)[None, :, None]
_PAIRS = [[(d1, d1 ^ delta) for d1 in range(1, 16) if d1 < (d1 ^ delta)] for delta in range(16)]


def _messages(check_costs, check_a, check_b, syndrome, index):
    """Check messages for every row and edge at the deltas syndrome ^ index.
    index has shape (64, 32, 16)."""
    delta = syndrome[:, None, None] ^ index
    rows = np.arange(CIRCULANT)[:, None, None]
    cost = check_costs[rows, delta]
    own = (check_a[rows, delta] == _EDGES) | (check_b[rows, delta] == _EDGES)
    cost = np.minimum(MESSAGE_MAX, cost + own)
    return np.where(delta == 0, 0, cost)


def _deviation_search_rows(min1, edge1, min2, edge2):
    count = min1.shape[0]
    costs = np.zeros((count, 16), dtype=np.int64)
    edges_a = np.zeros((count, 16), dtype=np.int64)
    edges_b = np.zeros((count, 16), dtype=np.int64)
    same_edge_wins = np.zeros(count, dtype=np.int64)
    for delta in range(1, 16):
        best = min1[:, delta] + 1
        best_a = edge1[:, delta].copy()
        best_b = edge1[:, delta].copy()
        best_same_edge = np.zeros(count, dtype=bool)
        for d1, d2 in _PAIRS[delta]:
            apart = edge1[:, d1] != edge1[:, d2]
            first = min1[:, d1] + min2[:, d2] + 2
            second = min2[:, d1] + min1[:, d2] + 2
            take_first = first <= second
            same_edge_total = np.where(take_first, first, second)
            same_edge_a = np.where(take_first, edge1[:, d1], edge2[:, d1])
            same_edge_b = np.where(take_first, edge2[:, d2], edge1[:, d2])
            total = np.where(apart, min1[:, d1] + min1[:, d2] + 2, same_edge_total)
            pair_a = np.where(apart, edge1[:, d1], same_edge_a)
            pair_b = np.where(apart, edge1[:, d2], same_edge_b)
            better = total < best
            best = np.where(better, total, best)
            best_a = np.where(better, pair_a, best_a)
            best_b = np.where(better, pair_b, best_b)
            best_same_edge = np.where(better, ~apart, best_same_edge)
        costs[:, delta] = np.minimum(MESSAGE_MAX, best)
        edges_a[:, delta] = best_a
        edges_b[:, delta] = best_b
        same_edge_wins += best_same_edge
    return costs, edges_a, edges_b, same_edge_wins


class DecoderState:
    """Posteriors of one codeword and the check-sum memory."""

    def __init__(self, input_words):
        assert len(input_words) == NUM_SYMBOLS
        words = [int(w) for w in input_words]
        self.values = np.array([[(w >> (10 * p)) & 15 for p in range(LIST_LENGTH)] for w in words], dtype=np.int64)
        self.costs = np.array([[(w >> (10 * p + 4)) & 63 for p in range(LIST_LENGTH)] for w in words], dtype=np.int64)
        # The loader clears bits 63:50, so every edge hard decision starts at zero.
        self.decisions = np.zeros((NUM_SYMBOLS, NUM_LAYERS), dtype=np.int64)
        self.check_costs = np.zeros((NUM_ROWS, 16), dtype=np.int64)
        self.check_a = np.zeros((NUM_ROWS, 16), dtype=np.int64)
        self.check_b = np.zeros((NUM_ROWS, 16), dtype=np.int64)
        self.check_syndrome = np.zeros(NUM_ROWS, dtype=np.int64)

    def word(self, symbol):
        pairs = list(zip(self.values[symbol].tolist(), self.costs[symbol].tolist()))
        return pack_word(pairs, self.decisions[symbol].tolist())

    def words(self):
        return [self.word(v) for v in range(NUM_SYMBOLS)]

    def check_word(self, row):
        return pack_check_word(self.check_costs[row].tolist(), self.check_a[row].tolist(),
                               self.check_b[row].tolist(), int(self.check_syndrome[row]))

    def update_layer(self, geometry, layer, first_iteration):
        symbols = geometry.symbols
        values = self.values[symbols]
        costs = self.costs[symbols]
        z_old = self.decisions[symbols, layer]
        base = CIRCULANT * layer
        rows = slice(base, base + CIRCULANT)

        # Full costs, first entry of a value wins
        posterior = np.broadcast_to(costs[:, :, LIST_LENGTH - 1:] + 1, (CIRCULANT, NUM_COLUMNS, 16)).copy()
        for p in range(LIST_LENGTH - 1, -1, -1):
            posterior = np.where(values[:, :, p:p + 1] == _VALUES, costs[:, :, p:p + 1], posterior)

        # Old message at h x a, subtraction, normalization
        if first_iteration:
            difference = posterior
        else:
            index = geometry.mul_h ^ z_old[:, :, None]
            old = _messages(self.check_costs[rows], self.check_a[rows], self.check_b[rows],
                            self.check_syndrome[rows], index)
            difference = posterior - old
        offset = difference - difference.min(axis=2, keepdims=True)
        normalized = np.minimum(MESSAGE_MAX, offset)
        extrinsic = np.minimum(COST_MAX, offset)

        # Coefficient domain and delta domain
        permuted = np.take_along_axis(normalized, np.broadcast_to(geometry.mul_h_inv, normalized.shape), axis=2)
        z = np.argmax(permuted == 0, axis=2)
        delta_message = np.take_along_axis(permuted, z[:, :, None] ^ _VALUES, axis=2)
        permuted_extrinsic = np.take_along_axis(extrinsic, np.broadcast_to(geometry.mul_h_inv, extrinsic.shape), axis=2)
        delta_extrinsic = np.take_along_axis(permuted_extrinsic, z[:, :, None] ^ _VALUES, axis=2)

        # Running minima; argmin takes the earliest edge on a tie, as the strict compares do
        min1 = delta_message.min(axis=1)
        edge1 = delta_message.argmin(axis=1)
        masked = delta_message.copy()
        np.put_along_axis(masked, edge1[:, None, :], SENTINEL + 1, axis=1)
        min2 = masked.min(axis=1)
        edge2 = masked.argmin(axis=1)

        syndrome = np.bitwise_xor.reduce(z, axis=1)
        coefficients = np.broadcast_to(geometry.coefficients, (CIRCULANT, NUM_COLUMNS))
        parity = np.bitwise_xor.reduce(MUL[coefficients, values[:, :, 0]], axis=1)

        check_costs, check_a, check_b, same_edge_wins = _deviation_search_rows(min1, edge1, min2, edge2)
        same_edge_pairs = sum((edge1[:, d1] == edge1[:, d2]).astype(np.int64)
                           for d1 in range(1, 16) for d2 in range(d1 + 1, 16))

        # Backward sweep
        index = np.broadcast_to(_VALUES, (CIRCULANT, NUM_COLUMNS, 16))
        new_message = _messages(check_costs, check_a, check_b, syndrome, index)
        total = np.minimum(COST_MAX, delta_extrinsic + new_message)
        value_cost = np.take_along_axis(total, geometry.mul_h ^ z[:, :, None], axis=2)
        value_cost -= value_cost.min(axis=2, keepdims=True)
        keys = np.sort(value_cost * 16 + _VALUES, axis=2)[:, :, :LIST_LENGTH]
        new_values = keys & 15
        new_costs = keys >> 4

        changed = new_values[:, :, 0] != values[:, :, 0]

        # Write back
        self.values[symbols] = new_values
        self.costs[symbols] = new_costs
        self.decisions[symbols, layer] = z
        self.check_costs[rows] = check_costs
        self.check_a[rows] = check_a
        self.check_b[rows] = check_b
        self.check_syndrome[rows] = syndrome
        return parity == 0, changed, same_edge_wins, same_edge_pairs


def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
    """Decode one codeword.

    Returns (posterior_words, hard_decisions, iterations, converged).
    row_hook, when given, is called for every row as
    row_hook(iteration, layer, row, words_in, coefficients, old_check_word,
    first_iteration, words_out, check_word_out, parity_ok, changed)."""
    limit = max(1, int(iteration_limit))
    state = DecoderState(input_words)
    geometries = [_LayerGeometry(table, layer) for layer in range(NUM_LAYERS)]
    iterations = 0
    converged = False
    first_same_edge_pairs = 0
    first_same_edge_wins = 0
    first_rows_with_wins = 0

    while True:
        first_iteration = iterations == 0
        all_parity = True
        any_change = False
        for layer, geometry in enumerate(geometries):
            if row_hook is not None:
                before = [[state.word(v) for v in geometry.symbols[i]] for i in range(CIRCULANT)]
                old_words = [0 if first_iteration else state.check_word(CIRCULANT * layer + i) for i in range(CIRCULANT)]
            parity_ok, changed, same_edge_wins, same_edge_pairs = state.update_layer(geometry, layer, first_iteration)
            if first_iteration:
                first_same_edge_pairs += int(same_edge_pairs.sum())
                first_same_edge_wins += int(same_edge_wins.sum())
                first_rows_with_wins += int((same_edge_wins > 0).sum())
            all_parity &= bool(parity_ok.all())
            any_change |= bool(changed.any())
            if row_hook is not None:
                coefficients = geometry.coefficients.tolist()
                for i in range(CIRCULANT):
                    after = [state.word(v) for v in geometry.symbols[i]]
                    row_hook(iterations, layer, i, before[i], coefficients, old_words[i], first_iteration,
                             after, state.check_word(CIRCULANT * layer + i), bool(parity_ok[i]),
                             changed[i].tolist())
        iterations += 1
        if all_parity and not any_change:
            converged = True
            break
        if iterations >= limit:
            break

    if statistics is not None:
        statistics["first_iteration_same_edge_pairs"] = first_same_edge_pairs
        statistics["first_iteration_same_edge_wins"] = first_same_edge_wins
        statistics["first_iteration_rows_with_same_edge_wins"] = first_rows_with_wins
    words = state.words()
    hard = state.values[:, 0].tolist()
    return words, hard, iterations, converged


def decode_by_rows(table, input_words, iteration_limit):
    """Slow decode that calls row_update for every row, for cross-checks."""
    limit = max(1, int(iteration_limit))
    words = [int(w) & ((1 << 50) - 1) for w in input_words]
    check_words = [0] * NUM_ROWS
    iterations = 0
    while True:
        all_parity = True
        any_change = False
        for layer in range(NUM_LAYERS):
            coefficients = row_coefficients(table, layer)
            for i in range(CIRCULANT):
                symbols = row_symbols(table, layer, i)
                new_words, check_word, parity_ok, changed = row_update(
                    [words[v] for v in symbols], coefficients, layer,
                    check_words[CIRCULANT * layer + i], iterations == 0)
                for v, w in zip(symbols, new_words):
                    words[v] = w
                check_words[CIRCULANT * layer + i] = check_word
                all_parity &= parity_ok
                any_change |= any(changed)
        iterations += 1
        if all_parity and not any_change:
            return words, [w & 15 for w in words], iterations, True
        if iterations >= limit:
            return words, [w & 15 for w in words], iterations, False


def syndrome_ok(table, symbols):
    """True when every row of the code is satisfied by the symbol values."""
    for layer in range(NUM_LAYERS):
        coefficients = row_coefficients(table, layer)
        for i in range(CIRCULANT):
            total = 0
            for h, v in zip(coefficients, row_symbols(table, layer, i)):
                total ^= MUL_LIST[h][symbols[v]]
            if total:
                return False
    return True
