diff -ru a/model/bfn_model.py b/model/bfn_model.py
--- a/model/bfn_model.py
+++ b/model/bfn_model.py
@@ -12,6 +12,9 @@
 GROUP_SUBCARRIERS = 216
 MAX_SYMBOL_LEN = GROUPS * GROUP_SUBCARRIERS
 MAX_TILES = 16
+LINK_ROUND_TRIP = 192
+LINK_LATENCY = 64
+PRESTART_SYMBOL_LEN = 128
 INDEX_MODULO = 16
 
 # Register map
@@ -171,14 +174,25 @@
     return "skip"
 
 
+def prestart_limit(num_tiles):
+    """Complete subcarriers that the buffer holds before the first admission."""
+    words = words_per_subcarrier(num_tiles)
+    step = words + words % 2
+    return (receiver_depth(num_tiles) - LINK_ROUND_TRIP - LINK_LATENCY) // step
+
+
+def receiver_depth(num_tiles):
+    return 896 if num_tiles in (13, 14) else 1024
+
+
 def upstream_subcarriers(words, num_tiles, kept=None):
     """Group received words into tagged subcarriers, as the receiver stores them.
 
-    kept tells for each word whether the receiver could keep it (the local input
-    had admitted its first subcarrier when the word arrived). Words are dropped
-    until the first kept one that carries up_sym, of any index. A marker on a
-    word that does not start a subcarrier is ignored and sets slip. Each
-    subcarrier records the position of its first word in the received stream.
+    kept tells for each word whether the receiver could keep it. Words are
+    dropped until the first kept one that carries up_sym, of any index. A
+    marker on a word that does not start a subcarrier is ignored and sets
+    slip. Each subcarrier records the position of its first word in the
+    received stream.
     """
     per_subcarrier = words_per_subcarrier(num_tiles)
     subcarriers = []
@@ -389,17 +403,37 @@
     node = Node(num_tiles)
     per_subcarrier = words_per_subcarrier(num_tiles)
 
-    # The receiver keeps nothing before the restart's slot start is admitted.
     restart = next((number for number, beat in enumerate(ant_beats) if beat[0] & FLAG_SLOT), len(ant_beats))
     if up_at is None:
         up_at = [restart + BEATS] * len(up_words)
     if len(up_at) != len(up_words):
         raise CaseError("up_at needs one beat number per upstream word")
-    kept = [at > restart for at in up_at]
+
+    # With symbols of PRESTART_SYMBOL_LEN or more the receiver keeps words
+    # before the restart's slot start is admitted, and otherwise none.
+    symbol_len = MAX_SYMBOL_LEN
+    for op, beat, addr, data, _ in ahb_ops:
+        if op == OP_WRITE and addr == SYMBOL_LEN and beat <= restart:
+            symbol_len = data & 0xFFF
+    early = symbol_len >= PRESTART_SYMBOL_LEN
+    kept = None if early else [at > restart for at in up_at]
     upstream, marker_slip = upstream_subcarriers(up_words, num_tiles, kept)
     sync_beat = up_at[upstream[0]["first_word"]] if upstream else None
 
+    # Before the slot start is admitted, the buffer is trimmed from its head:
+    # a complete head of another index than 0, or the oldest one while the
+    # buffer is at prestart_limit, is discarded.
     head = 0
+    held = 0
+    admitted = False
+    limit = prestart_limit(num_tiles)
+    for number, subcarrier in enumerate(upstream if early else []):
+        if up_at[subcarrier["first_word"] + per_subcarrier - 1] > restart:
+            break
+        held += 1
+        while held and (upstream[head]["index"] != 0 or held >= limit):
+            head += 1
+            held -= 1
     skip = False
     downstream = []
     problems = []
@@ -458,7 +492,9 @@
                     if decision == "skip":
                         skip = True
                     head += 1
-                    node.slip = True
+                    # stale heads that the restart's slot start discards are no slip
+                    if admitted:
+                        node.slip = True
                     continue
                 if decision == "zero":
                     node.slip = True
@@ -469,6 +505,8 @@
                     head += 1
                 break
 
+        admitted = True
+
         # The sender stops at once when its link goes down, and nothing is
         # admitted while it is down, so only the subcarrier being taken in is lost.
         if any(local["start_beat"] < first <= number for first, _ in dn_down):
@@ -582,8 +620,9 @@
     def restart_symbol(self, count):
         """Play the slot start after the reset, which adds zero and sets slip.
 
-        The receiver keeps nothing before this symbol is admitted, so the
-        upstream stream of a case starts at symbol 1, the upstream node leading.
+        The cases play every upstream word after this symbol is admitted, so
+        the upstream stream of a case starts at symbol 1, the upstream node
+        leading.
         """
         self.random_subcarriers(count, slot=True)
 
