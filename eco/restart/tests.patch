--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -248,16 +248,72 @@
         result = self.run_stream([(0, 4, True), (1, 4, True), (2, 4, True), (3, 4, True)], slip=True)
         self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003, 3000, 3001, 3002, 3003])
 
-    def test_words_before_the_restart_are_not_kept(self):
+    def test_words_before_the_restart_are_not_kept_with_short_symbols(self):
         # upstream symbol 0 arrives with the first local beats, before the slot start is admitted
         result = self.run_stream([(0, 4, True), (1, 4, True), (2, 4, True)], local_symbols=3,
                                  up_at=lambda number: 0 if number < 4 else 8)
         self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003])
 
+    def paired(self, symbols, length, first=0):
+        return [1000 * (first + n // length) + n % length for n in range(symbols * length)]
+
+    def test_symbol_0_before_the_restart_pairs(self):
+        # upstream subcarrier n arrives before local subcarrier n - 20
+        length = 128
+        up = [(0, length, True), (1, length, True), (2, length, True)]
+        result = self.run_stream(up, local_symbols=3, length=length, slip=False,
+                                 up_at=lambda number: max(0, 8 * (number - 20)))
+        self.assertEqual(result, self.paired(3, length))
+
+    def test_symbol_0_before_the_restart_then_lagging(self):
+        # Upstream symbol 0 starts 20 subcarriers ahead, and the upstream then
+        # lags, each subcarrier just after local subcarrier n + 2.
+        length = 128
+        up = [(0, length, True), (1, length, True), (2, length, True)]
+        result = self.run_stream(up, local_symbols=3, length=length,
+                                 up_at=lambda number: max(0, 8 * (number - 20)) if number < length
+                                 else 8 * (number + 2) + 1)
+        self.assertEqual(result, self.paired(3, length))
+
+    def test_stale_symbols_before_the_restart_are_discarded(self):
+        # the end of the previous slot, then 20 subcarriers of symbol 0, arrive before the slot start
+        length = 128
+        up = [(13, 10, False), (0, length, True), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length, slip=False,
+                                 up_at=lambda number: max(0, 8 * (number - 30)))
+        self.assertEqual(result, self.paired(2, length))
+
+    def test_synchronized_before_the_restart_with_upstream_lagging(self):
+        # the receiver synchronized on the previous slot's last symbol, and symbol 0 lags
+        length = 128
+        up = [(13, 10, True), (0, length, True), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length,
+                                 up_at=lambda number: 0 if number < 10 else 8 * (number - 8) + 1)
+        self.assertEqual(result, self.paired(2, length))
+
+    def test_stale_heads_discarded_by_the_slot_start_set_no_slip(self):
+        # the previous slot's last subcarriers complete after the slot start waits
+        length = 128
+        up = [(13, 10, True), (0, length, True), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length, slip=False,
+                                 up_at=lambda number: 0 if number == 0 else 1 if number < 10 else 8 * (number - 8) + 1)
+        self.assertEqual(result, self.paired(2, length))
+
+    def test_restart_with_upstream_leading_under_the_limit(self):
+        # upstream subcarrier n arrives before local subcarrier n - 90
+        length = 160
+        up = [(0, length, True), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length, slip=False,
+                                 up_at=lambda number: max(0, 8 * (number - 90)))
+        self.assertEqual(result, self.paired(2, length))
+
+    def test_prestart_limit(self):
+        self.assertEqual([model.prestart_limit(tiles) for tiles in (12, 13, 14, 15, 16)], [128, 80, 80, 96, 96])
+
     def test_reset_near_slot_end_with_upstream_leading(self):
-        # The local core restarts at a slot start that the upstream node, 120
-        # subcarriers ahead, passed before the receiver was up. Upstream
-        # subcarrier n arrives before local subcarrier n - 120.
+        # The local core restarts at a slot start that the upstream node passed
+        # 120 subcarriers earlier, more than the buffer keeps before the first
+        # admission. Upstream subcarrier n arrives before local subcarrier n - 120.
         length = 160
         up = [(0, length, True), (1, length, True), (2, length, True)]
         result = self.run_stream(up, local_symbols=3, length=length, slip=True,
