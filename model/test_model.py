# Model self-test

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import code_table
import codewords
import ezhou_model as model

RATE = 1.0 - model.NUM_ROWS / model.NUM_SYMBOLS
CONFIDENT_ZERO = [(0, 0), (1, 63), (2, 63), (4, 63), (8, 63)]


def quiet_row(special=None):
    """32 words that all hold value 0 with every other value at 63 or more."""
    words = [model.pack_word(CONFIDENT_ZERO) for _ in range(model.NUM_COLUMNS)]
    for edge, pairs in (special or {}).items():
        words[edge] = model.pack_word(pairs)
    return words


def test_gf_arithmetic():
    assert model.gf_mul(2, 8) == 3
    assert model.gf_mul(2, 9) == 1
    assert model.gf_mul(7, 0) == 0
    for a in range(1, 16):
        assert model.gf_mul(a, model.gf_inv(a)) == 1
    for a in range(16):
        for b in range(16):
            assert model.gf_mul(a, b) == model.gf_mul(b, a)
            for c in range(16):
                assert model.gf_mul(a, b ^ c) == model.gf_mul(a, b) ^ model.gf_mul(a, c)


def test_reference_table():
    table = code_table.reference_table()
    assert len(table) == 96 and all(entry >> 6 for entry in table)
    for layer in range(3):
        shifts = [entry & 63 for entry in table[32 * layer:32 * layer + 32]]
        for units in (2, 3):
            assert code_table.conflict_free(shifts, (units,)), "layer %d, %d units" % (layer, units)
    assert code_table.four_cycle_free([entry & 63 for entry in table])
    assert codewords.CodewordSource(table).rank == model.NUM_ROWS


def test_no_stall_residues():
    # Check the residue sets against the general rule for N units
    for units in (2, 3):
        spread = {(u % 8) for u in range(-(units - 1), units)}
        ahead = tuple(d for d in range(8) if (units + d) % 8 not in spread)
        behind = tuple(d for d in range(8) if (2 * units - d) % 8 not in spread)
        assert set(ahead) == set(code_table.AHEAD_RESIDUES[units])
        assert set(behind) == set(code_table.BEHIND_RESIDUES[units])
    assert code_table.allowed_residues() == ((0, 1, 2), (1, 2))


def test_codewords_satisfy_every_row():
    table = code_table.reference_table()
    source = codewords.CodewordSource(table)
    rng = np.random.default_rng(11)
    for _ in range(3):
        assert model.syndrome_ok(table, source.codeword(rng))


def test_noiseless_codeword_stops_after_one_iteration():
    table = code_table.reference_table()
    source = codewords.CodewordSource(table)
    rng = np.random.default_rng(12)
    symbols = source.codeword(rng)
    _, hard, iterations, converged = model.decode(table, channel.transmit(symbols, None, RATE, rng), 16)
    assert hard == symbols and iterations == 1 and converged


def test_layer_model_matches_row_update():
    table = code_table.reference_table()
    source = codewords.CodewordSource(table)
    rng = np.random.default_rng(13)
    for ebn0 in (5.5, 8.0):
        words = channel.transmit(source.codeword(rng), ebn0, RATE, rng)
        assert model.decode(table, words, 3) == model.decode_by_rows(table, words, 3), "%.1f dB" % ebn0


def test_posterior_update_takes_six_bit_extrinsic_cost():
    # Edge 3 has value 1 at 40, which the message cuts to 31. Edge 7 holds the
    # first minimum of deviation 1 at 5, so Q(1) = 6 and edge 3 gets 6 back.
    # The update must give 40 + 6, where the 5-bit cost would give 31 + 6.
    words = quiet_row({3: [(0, 0), (1, 40), (2, 63), (4, 63), (8, 63)],
                       7: [(0, 0), (1, 5), (2, 63), (4, 63), (8, 63)]})
    new_words, check_word, _, _ = model.row_update(words, [1] * 32, 0, 0, True)
    costs, edges_a, edges_b, _ = model.unpack_check_word(check_word)
    assert (costs[1], edges_a[1], edges_b[1]) == (6, 7, 7)
    pairs_3, _ = model.unpack_word(new_words[3])
    assert pairs_3[:2] == [(0, 0), (1, 46)], pairs_3

    # The layer model must agree
    state = model.DecoderState([0] * model.NUM_SYMBOLS)
    geometry = model._LayerGeometry([1 << 6] * 96, 0)
    for edge, word in enumerate(words):
        pairs, _ = model.unpack_word(word)
        state.values[edge * 64] = [value for value, _ in pairs]
        state.costs[edge * 64] = [cost for _, cost in pairs]
    state.update_layer(geometry, 0, True)
    assert state.word(3 * 64) == new_words[3]


def test_high_snr_codeword_converges():
    # At 8 dB this codeword is corrected in the first iteration. With the
    # 5-bit message cost in the posterior update it would run to the limit.
    table = code_table.reference_table()
    source = codewords.CodewordSource(table)
    rng = np.random.default_rng(1)
    symbols = source.codeword(rng)
    _, hard, iterations, converged = model.decode(table, channel.transmit(symbols, 8.0, RATE, rng), 16)
    assert hard == symbols and converged and iterations == 2, (iterations, converged)


def test_adversarial_table():
    table = code_table.adversarial_table()
    shifts = [entry & 63 for entry in table]
    assert len(table) == 96 and all(entry >> 6 for entry in table)
    assert all(shift % 8 == 0 for shift in shifts)
    assert code_table.four_cycle_count(shifts) == 3 * 8 * 6


def test_earlier_edge_wins_a_tie():
    # Deviation 1 costs 5 on edges 3 and 7, so edge 3 holds the first minimum
    words = quiet_row({3: [(0, 0), (1, 5), (2, 63), (4, 63), (8, 63)],
                       7: [(0, 0), (1, 5), (2, 63), (4, 63), (8, 63)]})
    _, check_word, parity_ok, changed = model.row_update(words, [1] * 32, 0, 0, True)
    costs, edges_a, edges_b, syndrome = model.unpack_check_word(check_word)
    assert (costs[1], edges_a[1], edges_b[1], syndrome) == (6, 3, 3, 0)
    assert parity_ok and not any(changed)


def test_same_edge_pair_takes_second_minimum():
    # Deviations 1 and 2 are cheapest on edge 5 and next cheapest on edge 9.
    # Both orders of delta 3 cost 4 + 6 + 2, and the first order wins the tie.
    pairs = {5: [(0, 0), (1, 4), (2, 4), (4, 63), (8, 63)],
             9: [(0, 0), (1, 6), (2, 6), (4, 63), (8, 63)]}
    _, check_word, _, _ = model.row_update(quiet_row(pairs), [1] * 32, 1, 0, True)
    costs, edges_a, edges_b, _ = model.unpack_check_word(check_word)
    assert (costs[3], edges_a[3], edges_b[3]) == (12, 5, 9)
    assert (costs[1], edges_a[1], edges_b[1]) == (5, 5, 5)


def test_single_deviation_wins_a_tie_with_a_pair():
    # Delta 3 costs 9 alone on edge 2, and 3 + 4 + 2 as deviations 1 and 2 on edges 4 and 6
    pairs = {2: [(0, 0), (3, 8), (1, 63), (2, 63), (4, 63)],
             4: [(0, 0), (1, 3), (2, 63), (4, 63), (8, 63)],
             6: [(0, 0), (2, 4), (1, 63), (4, 63), (8, 63)]}
    _, check_word, _, _ = model.row_update(quiet_row(pairs), [1] * 32, 0, 0, True)
    costs, edges_a, edges_b, _ = model.unpack_check_word(check_word)
    assert (costs[3], edges_a[3], edges_b[3]) == (9, 2, 2)


def test_edge_on_its_own_path():
    # Edge 3 is edge A of delta 1 and gets Q + 1; edge 7 is not on the path and gets Q
    words = quiet_row({3: [(0, 0), (1, 5), (2, 63), (4, 63), (8, 63)],
                       7: [(0, 0), (1, 5), (2, 63), (4, 63), (8, 63)]})
    new_words, _, _, _ = model.row_update(words, [1] * 32, 0, 0, True)
    pairs_3, decisions_3 = model.unpack_word(new_words[3])
    pairs_7, _ = model.unpack_word(new_words[7])
    assert dict(pairs_3)[1] == 5 + 7
    assert dict(pairs_7)[1] == 5 + 6
    assert decisions_3 == [0, 0, 0]

    # A saturated cost stays at 31 on its own path
    check = model.unpack_check_word(model.pack_check_word([0] + [31] * 15, [0] + [3] * 15, [0] + [3] * 15, 0))
    assert model.check_message(check, 3) == [0] + [31] * 15


def test_subtraction_with_fifth_cost_63():
    # Value 3 at 0 and four values at 63, so the other eleven values cost 64.
    # The old check word puts cost 0 on value 5 and 31 on value 3, which gives
    # D(3) = -31 and D(5) = 64. A 7-bit signed difference would wrap 64 to -64
    # and turn the hard decision to 5.
    word = model.pack_word([(3, 0), (9, 63), (1, 63), (14, 63), (6, 63)], (3, 0, 0))
    check = model.unpack_check_word(model.pack_check_word([0] + [31] * 15, [0] + [20] * 15, [0] + [20] * 15, 3 ^ 5))
    z, delta_message, _ = model.forward_edge(word, 1, 0, check, 0)
    assert z == 3
    assert delta_message == [0] + [31] * 15


def test_duplicate_values_take_the_first_entry():
    assert model.full_cost([(4, 0), (6, 10), (4, 2), (6, 3), (9, 20)])[4] == 0
    assert model.full_cost([(4, 0), (6, 10), (4, 2), (6, 3), (9, 20)])[6] == 10
    assert model.full_cost([(4, 0), (6, 10), (4, 2), (6, 3), (9, 20)])[0] == 21


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name, flush=True)
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (name, error), flush=True)
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
