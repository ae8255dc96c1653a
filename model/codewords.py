# Codeword generation

import hashlib
import os

import numpy as np

import ezhou_model as model

CACHE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")


def parity_check_matrix(table):
    matrix = np.zeros((model.NUM_ROWS, model.NUM_SYMBOLS), dtype=np.int64)
    for layer in range(model.NUM_LAYERS):
        coefficients = model.row_coefficients(table, layer)
        for i in range(model.CIRCULANT):
            for h, v in zip(coefficients, model.row_symbols(table, layer, i)):
                matrix[model.CIRCULANT * layer + i, v] = h
    return matrix


def reduce_matrix(matrix):
    """Reduced row echelon form over GF(16). Returns (rows, pivot columns)."""
    work = matrix.copy()
    pivots = []
    rank = 0
    for column in range(work.shape[1]):
        if rank == work.shape[0]:
            break
        candidates = np.nonzero(work[rank:, column])[0]
        if len(candidates) == 0:
            continue
        pivot_row = rank + candidates[0]
        work[[rank, pivot_row]] = work[[pivot_row, rank]]
        work[rank] = model.MUL[model.INV[work[rank, column]], work[rank]]

        # Clear the column in every other row
        others = np.nonzero(work[:, column])[0]
        others = others[others != rank]
        if len(others):
            work[others] ^= model.MUL[work[others, column][:, None], work[rank][None, :]]
        pivots.append(column)
        rank += 1
    return work[:rank], pivots


class CodewordSource:
    """Random codewords from the null space of a table's parity-check matrix."""

    def __init__(self, table):
        key = hashlib.sha1(bytes(str(list(table)), "ascii")).hexdigest()[:16]
        path = os.path.join(CACHE_DIR, "nullspace_%s.npz" % key)
        if os.path.exists(path):
            cached = np.load(path)
            reduced, pivots = cached["reduced"], cached["pivots"]
        else:
            print("codewords: reducing the parity-check matrix, cache %s" % path, flush=True)
            reduced, pivots = reduce_matrix(parity_check_matrix(table))
            pivots = np.array(pivots, dtype=np.int64)
            os.makedirs(CACHE_DIR, exist_ok=True)
            np.savez(path, reduced=reduced, pivots=pivots)
        self.pivots = pivots
        self.free = np.setdiff1d(np.arange(model.NUM_SYMBOLS), pivots)
        self.pivot_rows = reduced[:, self.free]
        self.rank = len(pivots)

    def codeword(self, rng):
        """rng is a numpy Generator."""
        symbols = np.zeros(model.NUM_SYMBOLS, dtype=np.int64)
        free_values = rng.integers(0, 16, size=len(self.free))
        symbols[self.free] = free_values
        symbols[self.pivots] = np.bitwise_xor.reduce(model.MUL[self.pivot_rows, free_values[None, :]], axis=1)
        return symbols.tolist()

    def rate(self):
        return 1.0 - self.rank / model.NUM_SYMBOLS
