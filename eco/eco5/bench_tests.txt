# No run is added, since the bench takes at most 12 runs: the ring_reset run ends with the framing
# steps, which +test=ring_reset_framing runs alone
