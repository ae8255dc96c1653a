# Bench run of the ring framing through a ring reset, after release 1.3's
+test=ring_reset_framing +seed=12
