diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -189,20 +189,23 @@
         self.assertEqual(model.pairing_decision(True, 0, False, 13), "discard")
         self.assertEqual(model.pairing_decision(False, 13, True, 0), "zero")
 
-    def run_stream(self, upstream_symbols, local_symbols=4, length=4, up_at=None, dn_down=(), slip=None):
-        """Local symbol 0 is the slot start after the reset. Return the upstream
-        value added to each local subcarrier, None for one that never came out."""
+    def run_stream(self, upstream_symbols, local_symbols=4, length=4, up_at=None, dn_down=(), slip=None,
+                   register=None, slot_symbols=None, extra_ops=()):
+        """Local symbol 0 is the slot start after the reset, and a slot has
+        slot_symbols symbols. Return the upstream value added to each local
+        subcarrier, None for one that never came out."""
         ant = []
         for symbol in range(local_symbols):
+            slot_start = symbol == 0 or (slot_symbols is not None and symbol % slot_symbols == 0)
             for number in range(length):
-                ant += one_subcarrier([(64 * (symbol + 1), 0)] * 16, sym=number == 0, slot=number == 0 and symbol == 0)
+                ant += one_subcarrier([(64 * (symbol + 1), 0)] * 16, sym=number == 0, slot=number == 0 and slot_start)
         up = []
         for symbol, count, sym in upstream_symbols:
             for number in range(count):
                 up += upstream_words([(1000 * symbol + number, 0)] * 16, sym=sym and number == 0, index=symbol)
         if callable(up_at):
             up_at = [up_at(word // 8) for word in range(len(up))]
-        ops = weight_ops() + config_ops(symbol_len=length)
+        ops = weight_ops() + config_ops(symbol_len=length if register is None else register) + list(extra_ops)
         if slip is not None:
             ops.append((model.OP_READ, len(ant), model.STATUS, model.STATUS_SLIP if slip else 0, model.STATUS_SLIP))
         words, problems = model.run_case(16, ops, ant, up, up_at=up_at, dn_down=dn_down)
@@ -239,6 +242,103 @@
         result = self.run_stream([(1, 4, True), (2, 2, True), (2, 4, True), (3, 4, True)])
         self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 2000, 2001, 0, 0, 3000, 3001, 3002, 3003])
 
+    def test_length_in_force(self):
+        self.assertEqual([model.length_in_force(value) for value in (0, 1, 127, 3456, 3457, 4095)],
+                         [3456, 1, 127, 3456, 3456, 3456])
+
+    def test_symbol_len_0_and_4095_act_as_3456(self):
+        for register in (0, 4095):
+            node = model.Node()
+            node.write(model.SYMBOL_LEN, register)
+            self.assertEqual(node.read(model.SYMBOL_LEN), register)
+            up = [(0, 3456, True), (1, 3456, True)]
+            weights = [(model.OP_WRITE, 0, model.weight_address(0, group, tile, antenna), model.pack_sample((1, 0)), 0)
+                       for group in range(1, 16) for tile in range(16) for antenna in range(16)]
+            result = self.run_stream(up, local_symbols=2, length=3456, register=register, slip=False,
+                                     extra_ops=weights, up_at=lambda number: max(0, 8 * (number - 20)))
+            self.assertEqual(result, self.paired(2, 3456))
+
+    def test_subcarrier_3456_is_dropped_at_symbol_len_0(self):
+        ant = []
+        for number in range(3457):
+            ant += one_subcarrier([(64, 0)] * 16, sym=number == 0, slot=number == 0)
+        ops = weight_ops() + config_ops(symbol_len=0, ctrl=model.CTRL_RUN | model.CTRL_CHAIN_HEAD, group_mask=1)
+        ops.append((model.OP_READ, len(ant), model.STATUS, model.STATUS_FRAMING, model.STATUS_FRAMING))
+        words, problems = model.run_case(16, ops, ant, [])
+        self.assertEqual(len(words), 8 * 3456)
+        self.assertEqual(problems, [])
+
+    def test_lost_marker_is_found_at_the_count(self):
+        # the receiver's count finds symbol 2's start, and the local input takes zero at once
+        result = self.run_stream([(1, 4, True), (2, 4, False), (3, 4, True)], slip=True)
+        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 0, 0, 0, 0, 3000, 3001, 3002, 3003])
+
+    def test_two_lost_markers_in_a_row(self):
+        up = [(1, 4, True), (2, 4, False), (3, 4, False), (4, 4, True)]
+        result = self.run_stream(up, local_symbols=5, slip=True)
+        self.assertEqual(result[4:], [1000, 1001, 1002, 1003] + [0] * 8 + [4000, 4001, 4002, 4003])
+
+    def test_lost_marker_at_symbol_length_1(self):
+        up = [(1, 1, True), (2, 1, False), (3, 1, True), (4, 1, False), (5, 1, False), (6, 1, True)]
+        result = self.run_stream(up, local_symbols=7, length=1, slip=True)
+        self.assertEqual(result[1:], [1000, 0, 3000, 0, 0, 6000])
+
+    def test_lost_marker_of_the_slot_start_and_of_the_last_symbol(self):
+        # slots of 14 symbols: the markers of symbol 13 and of the next slot's symbol 0 are lost
+        up = [(symbol % 14, 4, symbol not in (13, 14)) for symbol in range(1, 17)]
+        result = self.run_stream(up, local_symbols=17, slot_symbols=14, slip=True)
+        expected = []
+        for symbol in range(17):
+            lost = symbol in (0, 13, 14)
+            expected += [0] * 4 if lost else [1000 * (symbol % 14) + n for n in range(4)]
+        self.assertEqual(result, expected)
+
+    def test_early_marker_starts_a_shorter_symbol(self):
+        result = self.run_stream([(1, 4, True), (2, 2, True), (3, 4, True), (4, 4, True)], local_symbols=5)
+        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 2000, 2001, 0, 0,
+                                      3000, 3001, 3002, 3003, 4000, 4001, 4002, 4003])
+
+    def test_lost_marker_with_the_upstream_lagging(self):
+        # upstream subcarrier n arrives just after local subcarrier n + 100 was admitted
+        length = 128
+        up = [(0, length, True), (1, length, True), (2, length, False), (3, length, True)]
+        result = self.run_stream(up, local_symbols=4, length=length, slip=True,
+                                 up_at=lambda number: 8 * (number + 100) + 1)
+        self.assertEqual(result[length:], self.paired(1, length, first=1) + [0] * length +
+                         self.paired(1, length, first=3))
+
+    def test_lost_marker_before_the_restart(self):
+        # Upstream symbol 0 comes without its marker, 30 subcarriers ahead of the
+        # slot start. The lost start is trimmed, and the slot start adds zero.
+        length = 128
+        up = [(13, length, True), (0, length, False), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length, slip=True,
+                                 up_at=lambda number: max(0, 8 * (number - length - 30)))
+        self.assertEqual(result, [0] * length + self.paired(1, length, first=1))
+
+    def test_lost_marker_of_symbol_13_before_the_restart(self):
+        # Synchronized on upstream symbol 12, whose successor comes without its
+        # marker, and upstream symbol 0 lags by 20: symbol 0 still pairs.
+        length = 128
+        up = [(12, length, True), (13, length, False), (0, length, True), (1, length, True)]
+        result = self.run_stream(up, local_symbols=2, length=length,
+                                 up_at=lambda number: 0 if number < 2 * length else 8 * (number - 2 * length + 20) + 1)
+        self.assertEqual(result, self.paired(2, length))
+
+    def test_count_takes_the_length_in_force_at_each_upstream_start(self):
+        # The length goes from 4 to 6 while upstream symbol 2 is received, so
+        # symbol 2 is counted with 4 and its fifth subcarrier is a lost start,
+        # and symbol 3 is counted with 6.
+        words = []
+        for symbol, count, sym in [(1, 4, True), (2, 6, True), (3, 6, True), (4, 6, False), (5, 1, True)]:
+            for number in range(count):
+                words += upstream_words([(0, 0)] * 16, sym=sym and number == 0, index=symbol)
+        change = 8 * 6
+        subcarriers, slip = model.upstream_subcarriers(words, 16, None, lambda position: 4 if position < change else 6)
+        lost = [number for number, subcarrier in enumerate(subcarriers) if subcarrier["lost"]]
+        self.assertEqual(lost, [8, 16])
+        self.assertTrue(slip)
+
     def test_receiver_starts_at_any_symbol_index(self):
         # the stream begins inside upstream symbol 1, so the receiver starts at symbol 2
         result = self.run_stream([(1, 2, False), (2, 4, True), (3, 4, True)], slip=True)
