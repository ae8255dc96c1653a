diff --git a/model/ezhou_model.py b/model/ezhou_model.py
index 44a21dc..01f1576 100644
--- a/model/ezhou_model.py
+++ b/model/ezhou_model.py
@@ -438,7 +438,9 @@ class DecoderState:
 def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
     """Decode one codeword.
 
-    Returns (posterior_words, hard_decisions, iterations, converged).
+    Returns (posterior_words, hard_decisions, iterations, converged,
+    failed_rows), where failed_rows counts the rows whose parity check failed
+    in the last iteration, each judged on the words as its row read them.
     row_hook, when given, is called for every row as
     row_hook(iteration, layer, row, words_in, coefficients, old_check_word,
     first_iteration, words_out, check_word_out, parity_ok, changed)."""
@@ -450,11 +452,13 @@ def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
     first_same_edge_pairs = 0
     first_same_edge_wins = 0
     first_rows_with_wins = 0
+    failed_by_iteration = []
 
     while True:
         first_iteration = iterations == 0
         all_parity = True
         any_change = False
+        failed_rows = 0
         for layer, geometry in enumerate(geometries):
             if row_hook is not None:
                 before = [[state.word(v) for v in geometry.symbols[i]] for i in range(CIRCULANT)]
@@ -466,6 +470,7 @@ def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
                 first_rows_with_wins += int((same_edge_wins > 0).sum())
             all_parity &= bool(parity_ok.all())
             any_change |= bool(changed.any())
+            failed_rows += int((~parity_ok).sum())
             if row_hook is not None:
                 coefficients = geometry.coefficients.tolist()
                 for i in range(CIRCULANT):
@@ -473,6 +478,7 @@ def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
                     row_hook(iterations, layer, i, before[i], coefficients, old_words[i], first_iteration,
                              after, state.check_word(CIRCULANT * layer + i), bool(parity_ok[i]),
                              changed[i].tolist())
+        failed_by_iteration.append(failed_rows)
         iterations += 1
         if all_parity and not any_change:
             converged = True
@@ -484,9 +490,10 @@ def decode(table, input_words, iteration_limit, statistics=None, row_hook=None):
         statistics["first_iteration_same_edge_pairs"] = first_same_edge_pairs
         statistics["first_iteration_same_edge_wins"] = first_same_edge_wins
         statistics["first_iteration_rows_with_same_edge_wins"] = first_rows_with_wins
+        statistics["failed_rows_by_iteration"] = failed_by_iteration
     words = state.words()
     hard = state.values[:, 0].tolist()
-    return words, hard, iterations, converged
+    return words, hard, iterations, converged, failed_rows
 
 
 def decode_by_rows(table, input_words, iteration_limit):
@@ -498,6 +505,7 @@ def decode_by_rows(table, input_words, iteration_limit):
     while True:
         all_parity = True
         any_change = False
+        failed_rows = 0
         for layer in range(NUM_LAYERS):
             coefficients = row_coefficients(table, layer)
             for i in range(CIRCULANT):
@@ -510,11 +518,12 @@ def decode_by_rows(table, input_words, iteration_limit):
                 check_words[CIRCULANT * layer + i] = check_word
                 all_parity &= parity_ok
                 any_change |= any(changed)
+                failed_rows += not parity_ok
         iterations += 1
         if all_parity and not any_change:
-            return words, [w & 15 for w in words], iterations, True
+            return words, [w & 15 for w in words], iterations, True, failed_rows
         if iterations >= limit:
-            return words, [w & 15 for w in words], iterations, False
+            return words, [w & 15 for w in words], iterations, False, failed_rows
 
 
 def syndrome_ok(table, symbols):
diff --git a/model/fer.py b/model/fer.py
index e3933e8..78081e4 100644
--- a/model/fer.py
+++ b/model/fer.py
@@ -31,7 +31,7 @@ def run_block(job):
         symbols = source.codeword(rng)
         words = channel.transmit(symbols, ebn0, RATE, rng)
         input_errors += sum((w & 15) != s for w, s in zip(words, symbols))
-        _, hard, count, converged = model.decode(table, words, limit)
+        _, hard, count, converged, _ = model.decode(table, words, limit)
         wrong = hard != symbols
         errors += wrong
         undetected += wrong and converged
diff --git a/model/make_cases.py b/model/make_cases.py
index 17db9bd..d9806bf 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -28,8 +28,11 @@ SHARED_MINIMUM_EBN0 = 8.0
 ADVERSARIAL_EBN0 = 7.0
 QUEUED_EBN0 = 3.5
 DEVIATION_EBN0 = 8.0
+FAILED_ROWS_EBN0 = 5.5
+MEDIUM_EBN0 = 5.0
 FRAME_BEATS = model.NUM_SYMBOLS // 2
 DATA_BEATS = model.NUM_SYMBOLS * 4 // 64
+FAILED_ROWS_DIGITS = 128
 
 
 # Frame and beat formatting
@@ -41,18 +44,19 @@ def input_beats(words):
     return beats
 
 
-def status_word(iterations, converged, frame_error, sequence):
-    return (iterations & 0xFF) | (int(converged) << 8) | (int(frame_error) << 9) | ((sequence & 0xFFFF) << 16)
+def status_word(iterations, converged, frame_error, sequence, failed_rows=0):
+    return ((iterations & 0xFF) | (int(converged) << 8) | (int(frame_error) << 9) | ((sequence & 0xFFFF) << 16)
+            | ((failed_rows & 0xFF) << 32))
 
 
-def output_beats(hard, iterations, converged, sequence):
+def output_beats(hard, iterations, converged, sequence, failed_rows):
     beats = []
     for k in range(DATA_BEATS):
         data = 0
         for m in range(16):
             data |= (hard[16 * k + m] & 15) << (4 * m)
         beats.append((0, data))
-    beats.append((1, status_word(iterations, converged, False, sequence)))
+    beats.append((1, status_word(iterations, converged, False, sequence, failed_rows)))
     return beats
 
 
@@ -66,15 +70,19 @@ class Case:
         self.outputs = []
         self.frames = 0
         self.results = []
+        self.failed_rows = []
 
     def add_codeword(self, words, statistics=None):
-        _, hard, iterations, converged = model.decode(self.table, words, self.iteration_limit, statistics)
+        statistics = {} if statistics is None else statistics
+        _, hard, iterations, converged, failed_rows = model.decode(self.table, words, self.iteration_limit,
+                                                                   statistics)
         for k, beat in enumerate(input_beats(words)):
             self.inputs.append((int(k == FRAME_BEATS - 1), beat))
-        self.outputs.extend(output_beats(hard, iterations, converged, self.frames))
+        self.outputs.extend(output_beats(hard, iterations, converged, self.frames, failed_rows))
         self.results.append((iterations, converged, hard))
+        self.failed_rows.append(statistics["failed_rows_by_iteration"])
         self.frames += 1
-        return hard, iterations, converged
+        return hard, iterations, converged, failed_rows
 
     def add_malformed(self, beats, rng):
         """beats is a list of tlast flags, one per beat."""
@@ -82,6 +90,7 @@ class Case:
             self.inputs.append((last, int(rng.getrandbits(128))))
         self.outputs.append((1, status_word(0, False, True, self.frames)))
         self.results.append((0, False, None))
+        self.failed_rows.append([])
         self.frames += 1
 
     def write(self):
@@ -96,10 +105,18 @@ class Case:
         with open(os.path.join(folder, "case.hex"), "w") as handle:
             for value in (len(self.inputs), len(self.outputs), self.iteration_limit, self.frames):
                 handle.write("%x\n" % value)
+
+        # Write each frame's failed-row count of every iteration, iteration 1 in the low byte
+        with open(os.path.join(folder, "failed_rows.hex"), "w") as handle:
+            for counts in self.failed_rows:
+                line = sum(count << (8 * iteration) for iteration, count in enumerate(counts))
+                handle.write("%0*x\n" % (FAILED_ROWS_DIGITS, line))
         with open(os.path.join(folder, "ORIGIN.txt"), "w") as handle:
             handle.write("Generated by `%s` from fixed seeds. Do not edit.\n\n%s\n" % (COMMAND, self.note))
         summary = ", ".join("%d%s" % (iterations, "c" if converged else "") for iterations, converged, _ in self.results)
-        print("case %-12s frames %d, iterations %s" % (self.name, self.frames, summary), flush=True)
+        failed = ", ".join(str(counts[-1]) if counts else "-" for counts in self.failed_rows)
+        print("case %-12s frames %d, iterations %s, failed rows %s" % (self.name, self.frames, summary, failed),
+              flush=True)
 
 
 # Cases
@@ -112,7 +129,7 @@ def draw_codewords(source, seed, ebn0, count, accept, case, scale=channel.COST_S
     for _ in range(attempts):
         symbols = source.codeword(rng)
         words = channel.transmit(symbols, ebn0, RATE, rng, scale)
-        _, hard, iterations, converged = model.decode(case.table, words, case.iteration_limit)
+        _, hard, iterations, converged, _ = model.decode(case.table, words, case.iteration_limit)
         if accept(hard == symbols, iterations, converged):
             case.add_codeword(words)
             kept += 1
@@ -138,7 +155,7 @@ def workload_case(table, source):
             raise RuntimeError("workload: no codeword for every iteration count")
         symbols = source.codeword(rng)
         words = channel.transmit(symbols, WORKLOAD_EBN0, RATE, rng)
-        _, hard, iterations, converged = model.decode(table, words, case.iteration_limit)
+        _, hard, iterations, converged, _ = model.decode(table, words, case.iteration_limit)
         if not (converged and hard == symbols):
             continue
         for position, target in enumerate(targets):
@@ -164,7 +181,7 @@ def early_case(table, source):
                 "It stops after one iteration.")
     rng = np.random.default_rng(303)
     symbols = source.codeword(rng)
-    hard, iterations, converged = case.add_codeword(channel.transmit(symbols, None, RATE, rng))
+    hard, iterations, converged, _ = case.add_codeword(channel.transmit(symbols, None, RATE, rng))
     assert hard == symbols and iterations == 1 and converged
     return case
 
@@ -178,7 +195,7 @@ def limit_case(table, source):
         symbols = source.codeword(rng)
         words = channel.transmit(symbols, HEAVY_EBN0, RATE, rng)
         words = [w | (int(junk) << 50) for w, junk in zip(words, rng.integers(0, 1 << 14, size=len(words)))]
-        _, iterations, converged = case.add_codeword(words)
+        _, iterations, converged, _ = case.add_codeword(words)
         assert iterations == 3 and not converged
     return case
 
@@ -237,7 +254,7 @@ def sharedmin_case(table, source):
     symbols = source.codeword(rng)
     words = shared_minimum_words(table, symbols, channel.transmit(symbols, SHARED_MINIMUM_EBN0, RATE, rng), rng)
     statistics = {}
-    hard, iterations, converged = case.add_codeword(words, statistics)
+    hard, iterations, converged, _ = case.add_codeword(words, statistics)
     print("sharedmin: first iteration, %d deviation pairs with their first minima on one edge, "
           "%d check-sum paths that use a second minimum, in %d of %d rows"
           % (statistics["first_iteration_same_edge_pairs"], statistics["first_iteration_same_edge_wins"],
@@ -314,11 +331,11 @@ def confident_case(table, source):
                 if not parity_ok:
                     first["failures"].append(row)
 
-        _, hard, iterations, converged = model.decode(table, words, 1, row_hook=count)
+        _, hard, iterations, converged, _ = model.decode(table, words, 1, row_hook=count)
         if first["changes"] or not first["failures"] or hard != symbols or iterations != 1 or converged:
             continue
         assert all(row % 2 == 0 for row in first["failures"])
-        _, iterations, converged = case.add_codeword(words)
+        _, iterations, converged, _ = case.add_codeword(words)
         assert iterations == limit and not converged
         print("confident: rows %s fail their parity in the first iteration"
               % ", ".join(str(row) for row in first["failures"]))
@@ -453,7 +470,7 @@ def deviations_case(table, source):
         symbols = source.codeword(rng)
         words = deviation_words(table, symbols, channel.transmit(symbols, DEVIATION_EBN0, RATE, rng), rng)
         statistics = {}
-        _, iterations, converged = case.add_codeword(words, statistics)
+        _, iterations, converged, _ = case.add_codeword(words, statistics)
         assert not converged
         print("deviations: first iteration, %d paths that use a second minimum in %d rows, %d iterations"
               % (statistics["first_iteration_same_edge_wins"],
@@ -461,6 +478,141 @@ def deviations_case(table, source):
     return case
 
 
+# Failed-row count
+
+def confident_words(symbols, rng):
+    """Each symbol given as its value at cost 0 and four other values at cost 63."""
+    words = []
+    for value in symbols:
+        others = [int(a) for a in rng.permutation([a for a in range(16) if a != value])[:4]]
+        words.append(model.pack_word([(value, 0)] + [(a, 63) for a in others]))
+    return words
+
+
+def every_row_failing(table, rng):
+    """Random symbols changed until the parity check of every row fails. A change is chosen so that
+    no row that already fails is satisfied by it, so the loop ends. Given as confident words, no
+    decision moves before the last layer of the first iteration, so all 192 rows fail in it."""
+    symbols = [int(x) for x in rng.integers(0, 16, size=model.NUM_SYMBOLS)]
+    parity = [0] * model.NUM_ROWS
+    for layer in range(model.NUM_LAYERS):
+        coefficients = model.row_coefficients(table, layer)
+        for i in range(model.CIRCULANT):
+            for h, v in zip(coefficients, model.row_symbols(table, layer, i)):
+                parity[model.CIRCULANT * layer + i] ^= model.MUL_LIST[h][symbols[v]]
+
+    def rows_of(v):
+        column, position = divmod(v, model.CIRCULANT)
+        rows = []
+        for layer in range(model.NUM_LAYERS):
+            i = (position - model.table_shift(table, layer, column)) % model.CIRCULANT
+            rows.append((model.CIRCULANT * layer + i, model.table_coefficient(table, layer, column)))
+        return rows
+
+    # Mend each passing row through one of its symbols
+    for row in range(model.NUM_ROWS):
+        if parity[row]:
+            continue
+        layer, i = divmod(row, model.CIRCULANT)
+        for v in (int(v) for v in rng.permutation(model.row_symbols(table, layer, i))):
+            others = [(r, h) for r, h in rows_of(v) if r != row]
+            changes = [e for e in range(1, 16) if all(parity[r] ^ model.MUL_LIST[h][e] for r, h in others)]
+            if changes:
+                change = changes[int(rng.integers(len(changes)))]
+                symbols[v] ^= change
+                for r, h in rows_of(v):
+                    parity[r] ^= model.MUL_LIST[h][change]
+                break
+    assert all(parity)
+    return symbols
+
+
+def draw_by_rows(source, rng, ebn0, limit, table, accept, attempts=400):
+    """Next noisy codeword whose decode under the limit gives counts that accept() takes."""
+    for _ in range(attempts):
+        symbols = source.codeword(rng)
+        words = channel.transmit(symbols, ebn0, RATE, rng)
+        statistics = {}
+        _, _, iterations, converged, _ = model.decode(table, words, limit, statistics)
+        if accept(statistics["failed_rows_by_iteration"], iterations, converged):
+            return words
+    raise RuntimeError("no codeword at %.1f dB with the failed-row counts sought" % ebn0)
+
+
+def failed_rows_case(table, source):
+    limit = 3
+    case = Case("failedrows", table, limit, "Five codewords of the reference table under an iteration limit of "
+                "%d (seed 1515), each with a failed-row count of its own kind: one at Eb/N0 = %.1f dB that "
+                "stops at the limit with 128 or more rows failing; one at %.1f dB that stops with 16 to 127; "
+                "one at %.1f dB that converges; one at %.1f dB whose last iteration meets every parity check "
+                "while decisions still change, so it reports 0 failed rows without converging; and one at "
+                "%.1f dB that stops with 1 to 15 rows failing."
+                % (limit, HEAVY_EBN0, MEDIUM_EBN0, FAILED_ROWS_EBN0, FAILED_ROWS_EBN0, FAILED_ROWS_EBN0))
+    rng = np.random.default_rng(1515)
+
+    # Most rows failing at the limit
+    symbols = source.codeword(rng)
+    _, iterations, converged, failed = case.add_codeword(channel.transmit(symbols, HEAVY_EBN0, RATE, rng))
+    assert iterations == limit and not converged and failed >= 128
+
+    # Some rows failing
+    words = draw_by_rows(source, rng, MEDIUM_EBN0, limit, table,
+                         lambda counts, it, conv: not conv and 16 <= counts[-1] <= 127)
+    case.add_codeword(words)
+
+    # Converged
+    words = draw_by_rows(source, rng, FAILED_ROWS_EBN0, limit, table, lambda counts, it, conv: conv)
+    _, _, converged, failed = case.add_codeword(words)
+    assert converged and failed == 0
+
+    # Parity met at the limit with decisions still changing
+    words = draw_by_rows(source, rng, FAILED_ROWS_EBN0, limit, table,
+                         lambda counts, it, conv: not conv and counts[-1] == 0)
+    _, iterations, converged, failed = case.add_codeword(words)
+    assert iterations == limit and not converged and failed == 0
+
+    # Few rows failing
+    words = draw_by_rows(source, rng, FAILED_ROWS_EBN0, limit, table,
+                         lambda counts, it, conv: not conv and 1 <= counts[-1] <= 15)
+    case.add_codeword(words)
+    return case
+
+
+def limit_one_case(table, source):
+    case = Case("limitone", table, 1, "Three words of the reference table under an iteration limit of 1 "
+                "(seed 1616): a codeword at Eb/N0 = %.1f dB with rows failing in the first iteration, a "
+                "noiseless codeword that converges in it, and a word that fails every one of the 192 rows. "
+                "The last is random symbols, changed until every row fails, each given at cost 0 with four "
+                "other values at 63. A limit of 0 gives the same output." % FAILED_ROWS_EBN0)
+    rng = np.random.default_rng(1616)
+    for ebn0 in (FAILED_ROWS_EBN0, None):
+        symbols = source.codeword(rng)
+        _, iterations, converged, failed = case.add_codeword(channel.transmit(symbols, ebn0, RATE, rng))
+        assert iterations == 1 and converged == (ebn0 is None) and (failed == 0) == converged
+    _, iterations, converged, failed = case.add_codeword(confident_words(every_row_failing(table, rng), rng))
+    assert iterations == 1 and not converged and failed == model.NUM_ROWS
+    return case
+
+
+def malformed_rows_case(table, source):
+    limit = 3
+    case = Case("malformedrows", table, limit, "Malformed frames right after codewords that stop at the "
+                "iteration limit of %d with rows failing (seed 1717): a codeword at Eb/N0 = %.1f dB, a frame "
+                "of one beat with s_axis_tlast, a codeword at %.1f dB, a frame of 1,025 beats with "
+                "s_axis_tlast on its last beat only, and a codeword at %.1f dB. Each malformed frame gives "
+                "the status beat alone, with the frame error bit set and 0 failed rows."
+                % (limit, MEDIUM_EBN0, HEAVY_EBN0, FAILED_ROWS_EBN0))
+    rng = np.random.default_rng(1717)
+    beat_rng = random.Random(1717)
+    for ebn0, malformed in ((MEDIUM_EBN0, [1]), (HEAVY_EBN0, [0] * 1024 + [1]), (FAILED_ROWS_EBN0, None)):
+        symbols = source.codeword(rng)
+        _, _, converged, failed = case.add_codeword(channel.transmit(symbols, ebn0, RATE, rng))
+        assert not converged and failed
+        if malformed:
+            case.add_malformed(malformed, beat_rng)
+    return case
+
+
 # Row-level vectors
 
 def random_list(rng):
@@ -575,6 +727,9 @@ def main():
         "deepqueue": deep_queue_case,
         "stallgaps": stall_gap_case,
         "deviations": lambda: deviations_case(table, source),
+        "failedrows": lambda: failed_rows_case(table, source),
+        "limitone": lambda: limit_one_case(table, source),
+        "malformedrows": lambda: malformed_rows_case(table, source),
     }
     names = arguments.names or list(builders) + ["rows"]
     for name in names:
diff --git a/model/test_model.py b/model/test_model.py
index 9dd46e9..4ddb680 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -72,8 +72,8 @@ def test_noiseless_codeword_stops_after_one_iteration():
     source = codewords.CodewordSource(table)
     rng = np.random.default_rng(12)
     symbols = source.codeword(rng)
-    _, hard, iterations, converged = model.decode(table, channel.transmit(symbols, None, RATE, rng), 16)
-    assert hard == symbols and iterations == 1 and converged
+    _, hard, iterations, converged, failed_rows = model.decode(table, channel.transmit(symbols, None, RATE, rng), 16)
+    assert hard == symbols and iterations == 1 and converged and failed_rows == 0
 
 
 def test_layer_model_matches_row_update():
@@ -85,6 +85,29 @@ def test_layer_model_matches_row_update():
         assert model.decode(table, words, 3) == model.decode_by_rows(table, words, 3), "%.1f dB" % ebn0
 
 
+def test_failed_rows_of_the_last_iteration():
+    # Count the failing rows of each iteration through the row hook
+    table = code_table.reference_table()
+    source = codewords.CodewordSource(table)
+    rng = np.random.default_rng(14)
+    words = channel.transmit(source.codeword(rng), 4.5, RATE, rng)
+    failing = {}
+
+    def count(iteration, layer, row, words_in, coefficients, old_word, first_iteration, words_out,
+              check_out, parity_ok, changed):
+        failing[iteration] = failing.get(iteration, 0) + (not parity_ok)
+
+    statistics = {}
+    _, _, iterations, converged, failed_rows = model.decode(table, words, 3, statistics, row_hook=count)
+    assert iterations == 3 and not converged
+    assert statistics["failed_rows_by_iteration"] == [failing[i] for i in range(3)]
+    assert 0 < failed_rows == failing[2] <= model.NUM_ROWS
+
+    # A lower limit stops on the same counts
+    for limit in (1, 2):
+        assert model.decode(table, words, limit)[4] == failing[limit - 1]
+
+
 def test_posterior_update_takes_six_bit_extrinsic_cost():
     # Edge 3 has value 1 at 40, which the message cuts to 31. Edge 7 holds the
     # first minimum of deviation 1 at 5, so Q(1) = 6 and edge 3 gets 6 back.
@@ -115,8 +138,9 @@ def test_high_snr_codeword_converges():
     source = codewords.CodewordSource(table)
     rng = np.random.default_rng(1)
     symbols = source.codeword(rng)
-    _, hard, iterations, converged = model.decode(table, channel.transmit(symbols, 8.0, RATE, rng), 16)
+    _, hard, iterations, converged, failed_rows = model.decode(table, channel.transmit(symbols, 8.0, RATE, rng), 16)
     assert hard == symbols and converged and iterations == 2, (iterations, converged)
+    assert failed_rows == 0
 
 
 def test_adversarial_table():
