--- a/model/rxmd_model.py
+++ b/model/rxmd_model.py
@@ -321,3 +321,38 @@
         words.append(symbol_word(chosen))
         word_flags.append(flag)
     return words, word_flags
+
+
+# elastic-buffer peaks of release 1.1, registers of the ECO top
+EB_PEAK_LO = 0x028
+EB_PEAK_HI = 0x02C
+LANES = 8
+
+
+class EbPeaks:
+    """EB_PEAK_LO and EB_PEAK_HI, one core cycle at a time."""
+
+    def __init__(self):
+        self.peaks = [0] * LANES
+
+    def core_reset(self):
+        self.peaks = [0] * LANES
+
+    def read(self, address):
+        first = 0 if address == EB_PEAK_LO else 4
+        return sum((self.peaks[first + k] & 0x1F) << (8 * k) for k in range(4))
+
+    def cycle(self, levels, up, write_address=None):
+        """levels and up are those that the top takes from each lane in this
+        cycle. A write in the same cycle wins over the update of the four
+        lanes of its register, and every other lane updates as usual."""
+        cleared = set()
+        if write_address == EB_PEAK_LO:
+            cleared = set(range(0, 4))
+        elif write_address == EB_PEAK_HI:
+            cleared = set(range(4, 8))
+        for lane in range(LANES):
+            if lane in cleared:
+                self.peaks[lane] = 0
+            elif up[lane] and levels[lane] > self.peaks[lane]:
+                self.peaks[lane] = levels[lane]
