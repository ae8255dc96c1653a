# Bench runs of the failed-row count, after release 1.2's
+test=failed_rows +seed=11
