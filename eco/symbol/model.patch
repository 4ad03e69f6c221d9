diff -ru a/model/bfn_model.py b/model/bfn_model.py
--- a/model/bfn_model.py
+++ b/model/bfn_model.py
@@ -15,6 +15,7 @@
 LINK_ROUND_TRIP = 192
 LINK_LATENCY = 64
 PRESTART_SYMBOL_LEN = 128
+LAST_SYMBOL = 13
 INDEX_MODULO = 16
 
 # Register map
@@ -174,6 +175,13 @@
     return "skip"
 
 
+def length_in_force(symbol_len):
+    """Subcarriers per symbol for a SYMBOL_LEN register value."""
+    if symbol_len == 0 or symbol_len > MAX_SYMBOL_LEN:
+        return MAX_SYMBOL_LEN
+    return symbol_len
+
+
 def prestart_limit(num_tiles):
     """Complete subcarriers that the buffer holds before the first admission."""
     words = words_per_subcarrier(num_tiles)
@@ -185,7 +193,7 @@
     return 896 if num_tiles in (13, 14) else 1024
 
 
-def upstream_subcarriers(words, num_tiles, kept=None):
+def upstream_subcarriers(words, num_tiles, kept=None, length_at=None):
     """Group received words into tagged subcarriers, as the receiver stores them.
 
     kept tells for each word whether the receiver could keep it. Words are
@@ -193,13 +201,20 @@
     marker on a word that does not start a subcarrier is ignored and sets
     slip. Each subcarrier records the position of its first word in the
     received stream.
+
+    length_at gives for a word's position the length in force when it
+    arrives. A first word without up_sym after that many subcarriers of a
+    symbol is a lost start, which sets slip and starts the count again.
     """
+    if length_at is None:
+        length_at = lambda position: MAX_SYMBOL_LEN
     per_subcarrier = words_per_subcarrier(num_tiles)
     subcarriers = []
     synced = False
     held_index = 0
     current = None
     slip = False
+    remaining = 0
     for position, (flags, index, data) in enumerate(words):
         sym = bool(flags & FLAG_SYM)
         if not synced:
@@ -211,9 +226,16 @@
             slip = True
             sym = False
         if starts:
+            lost = not sym and remaining == 0
+            if sym or lost:
+                remaining = length_at(position) - 1
+            else:
+                remaining -= 1
             if sym:
                 held_index = index
-            current = {"sym": sym, "index": held_index, "words": [], "first_word": position}
+            if lost:
+                slip = True
+            current = {"sym": sym or lost, "lost": lost, "index": held_index, "words": [], "first_word": position}
         current["words"].append(data)
         if len(current["words"]) == per_subcarrier:
             subcarriers.append(current)
@@ -347,7 +369,7 @@
                     "chain_head": bool(self.ctrl & CTRL_CHAIN_HEAD),
                     "beam_mask": self.beam_mask,
                     "group_mask": self.group_mask,
-                    "symbol_len": self.symbol_len,
+                    "symbol_len": length_in_force(self.symbol_len),
                 }
             else:
                 self.subcarrier += 1
@@ -415,26 +437,57 @@
     for op, beat, addr, data, _ in ahb_ops:
         if op == OP_WRITE and addr == SYMBOL_LEN and beat <= restart:
             symbol_len = data & 0xFFF
-    early = symbol_len >= PRESTART_SYMBOL_LEN
+    early = length_in_force(symbol_len) >= PRESTART_SYMBOL_LEN
     kept = None if early else [at > restart for at in up_at]
-    upstream, marker_slip = upstream_subcarriers(up_words, num_tiles, kept)
+
+    # The receiver counts each upstream symbol with the length in force when
+    # its first word arrives: a write at beat n holds for words from beat n on.
+    length_writes = sorted((beat, data & 0xFFF) for op, beat, addr, data, _ in ahb_ops
+                           if op == OP_WRITE and addr == SYMBOL_LEN)
+
+    def length_at(position):
+        value = MAX_SYMBOL_LEN
+        for beat, data in length_writes:
+            if beat <= up_at[position]:
+                value = data
+        return length_in_force(value)
+
+    upstream, marker_slip = upstream_subcarriers(up_words, num_tiles, kept, length_at)
     sync_beat = up_at[upstream[0]["first_word"]] if upstream else None
 
     # Before the slot start is admitted, the buffer is trimmed from its head:
     # a complete head of another index than 0, or the oldest one while the
     # buffer is at prestart_limit, is discarded.
+    # A lost start is discarded with the rest of its symbol, as skip does,
+    # and the next local symbol start then adds zero at once unless a start
+    # of known index is at the head. Taking a local start, or consuming a
+    # known upstream start, ends that. Before the first admission only a
+    # lost start after symbol 13 does this, since only it can be symbol 0.
     head = 0
     held = 0
     admitted = False
+    skip = False
+    lost_pending = False
     limit = prestart_limit(num_tiles)
     for number, subcarrier in enumerate(upstream if early else []):
         if up_at[subcarrier["first_word"] + per_subcarrier - 1] > restart:
             break
         held += 1
-        while held and (upstream[head]["index"] != 0 or held >= limit):
+        while held:
+            oldest = upstream[head]
+            if oldest["lost"]:
+                skip = True
+                lost_pending = oldest["index"] == LAST_SYMBOL
+            elif skip and not oldest["sym"]:
+                pass
+            elif oldest["index"] != 0 or held >= limit:
+                if oldest["sym"]:
+                    skip = False
+                    lost_pending = False
+            else:
+                break
             head += 1
             held -= 1
-    skip = False
     downstream = []
     problems = []
 
@@ -478,9 +531,20 @@
         synced = sync_beat is not None and sync_beat <= local["start_beat"]
         if not local["cfg"]["chain_head"] and synced:
             while True:
+                if head < len(upstream) and upstream[head]["lost"]:
+                    skip = True
+                    lost_pending = admitted or upstream[head]["index"] == LAST_SYMBOL
+                    head += 1
+                    continue
                 if head < len(upstream) and skip and not upstream[head]["sym"]:
                     head += 1
                     continue
+                # a start that arrives after this subcarrier's first beat is not yet known
+                known_start = (head < len(upstream) and upstream[head]["sym"] and
+                               up_at[upstream[head]["first_word"]] <= local["start_beat"])
+                if local["sym"] and lost_pending and not known_start:
+                    node.slip = True
+                    break
                 if head >= len(upstream):
                     if skip and not local["sym"]:
                         break
@@ -489,6 +553,7 @@
                 if decision in ("discard", "skip"):
                     if upstream[head]["sym"]:
                         skip = False
+                        lost_pending = False
                     if decision == "skip":
                         skip = True
                     head += 1
@@ -502,8 +567,11 @@
                     partner = upstream[head]["words"]
                     if upstream[head]["sym"]:
                         skip = False
+                        lost_pending = False
                     head += 1
                 break
+        if local["sym"]:
+            lost_pending = False
 
         admitted = True
 
