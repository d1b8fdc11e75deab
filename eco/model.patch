--- a/model/test_model.py
+++ b/model/test_model.py
@@ -256,6 +256,22 @@
     assert (fields["grade"], fields["second_pass"], fields["unsat_first"], fields["unsat_final"]) == (2, 1, 5, 1)
 
 
+def test_second_pass_marginal():
+    plain = Settings()
+    marked = Settings(second_pass_marginal=1)
+    clean = np.full(BITS, 127)
+    assert grade(Decoded([3, 0], True, clean), plain)["grade"] == 0
+    assert grade(Decoded([3, 0], True, clean), marked)["grade"] == 1
+    assert grade(Decoded([0], False, clean), marked)["grade"] == 0
+    assert grade(Decoded([5, 1], True, clean), marked)["grade"] == 2
+    posterior = np.full(BITS, 127)
+    posterior[:257] = 7
+    assert grade(Decoded([3, 0], True, posterior), marked)["grade"] == 2
+    posterior[256] = 100
+    assert grade(Decoded([3, 0], True, posterior), plain)["grade"] == 1
+    assert grade(Decoded([3, 0], True, posterior), marked)["grade"] == 1
+
+
 def test_record_packing_round_trip():
     rng = np.random.default_rng(18)
     for _ in range(100):
@@ -275,6 +291,9 @@
     assert Settings().registers() == [0x3E060E08, 0x1, 0x00301808, 0x01000040]
     settings = Settings((-32, 31, 0, -1), 7, (0, 127, 64), 4095, 0)
     assert Settings.from_registers(settings.registers()) == settings
+    settings = Settings(marginal=96, rewrite=32, second_pass_marginal=1)
+    assert settings.registers()[3] == 0x80200060
+    assert Settings.from_registers(settings.registers()) == settings
 
 
 def test_beat_packing_round_trip():
--- a/model/vmg_model.py
+++ b/model/vmg_model.py
@@ -29,6 +29,7 @@
     edges: tuple = (8, 24, 48)
     marginal: int = 64
     rewrite: int = 256
+    second_pass_marginal: int = 0
 
     def registers(self):
         """Register words in the order TAPS, OFFSET, BINS, THRESH."""
@@ -38,14 +39,14 @@
         bins = 0
         for i, edge in enumerate(self.edges):
             bins |= (edge & 127) << (8 * i)
-        thresh = (self.marginal & 0xFFF) | ((self.rewrite & 0xFFF) << 16)
+        thresh = (self.marginal & 0xFFF) | ((self.rewrite & 0xFFF) << 16) | ((self.second_pass_marginal & 1) << 31)
         return [taps, self.offset & 7, bins, thresh]
 
     @staticmethod
     def from_registers(words):
         taps = tuple(signed((words[0] >> (8 * i)) & 63, 6) for i in range(4))
         edges = tuple((words[2] >> (8 * i)) & 127 for i in range(3))
-        return Settings(taps, words[1] & 7, edges, words[3] & 0xFFF, (words[3] >> 16) & 0xFFF)
+        return Settings(taps, words[1] & 7, edges, words[3] & 0xFFF, (words[3] >> 16) & 0xFFF, (words[3] >> 31) & 1)
 
 
 def signed(value, width):
@@ -305,7 +306,7 @@
     unsat_final = decoded.unsat[-1]
     if unsat_final != 0 or bins[0] > settings.rewrite:
         value = REWRITE
-    elif bins[0] + bins[1] > settings.marginal:
+    elif bins[0] + bins[1] > settings.marginal or (settings.second_pass_marginal and decoded.second_pass):
         value = MARGINAL
     else:
         value = GOOD
