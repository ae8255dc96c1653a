# Soft-list channel

import numpy as np

import ezhou_model as model

# Cost units per unit of bit log-likelihood ratio
COST_SCALE = 1.0
_BITS = (np.arange(16)[:, None] >> np.arange(4)[None, :]) & 1


def noise_sigma(ebn0_db, rate):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def symbol_costs(received, sigma, scale=COST_SCALE):
    """Costs of the 16 values from the received BPSK samples (symbols x 4)."""
    llr = 2.0 * received / sigma ** 2
    hard = (llr < 0).astype(np.int64)
    flips = _BITS[None, :, :] != hard[:, None, :]
    cost = (flips * np.abs(llr)[:, None, :]).sum(axis=2)
    return np.minimum(model.COST_MAX, np.rint(cost * scale)).astype(np.int64)


def best_lists(costs):
    """Five best (value, cost) pairs of every symbol, by cost, then value."""
    keys = np.sort(costs * 16 + np.arange(16)[None, :], axis=1)[:, :model.LIST_LENGTH]
    return keys & 15, keys >> 4


def transmit(symbols, ebn0_db, rate, rng, scale=COST_SCALE):
    """Input words for a codeword sent bit by bit as BPSK over AWGN.
    With ebn0_db None the channel is noiseless."""
    symbols = np.asarray(symbols, dtype=np.int64)
    bits = (symbols[:, None] >> np.arange(4)[None, :]) & 1
    sent = 1.0 - 2.0 * bits
    if ebn0_db is None:
        sigma = noise_sigma(6.0, rate)
        received = sent
    else:
        sigma = noise_sigma(ebn0_db, rate)
        received = sent + sigma * rng.standard_normal(sent.shape)
    values, costs = best_lists(symbol_costs(received, sigma, scale))
    return [model.pack_word(list(zip(v, c))) for v, c in zip(values.tolist(), costs.tolist())]
