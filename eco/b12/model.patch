diff -ru a/model/bfn_model.py b/model/bfn_model.py
--- a/model/bfn_model.py
+++ b/model/bfn_model.py
@@ -741,9 +741,19 @@
 
 # Cases
 
-def case_full_load(out_dir):
+# The 16-tile cases keep their names and seeds. The same kinds at another
+# size are named after it (full_load12) and draw from seeds of their own.
+def case_name(kind, num_tiles):
+    return kind if num_tiles == MAX_TILES else "%s%d" % (kind, num_tiles)
+
+
+def case_seed(seed, num_tiles):
+    return seed if num_tiles == MAX_TILES else seed + 100 * num_tiles
+
+
+def case_full_load(out_dir, num_tiles=16):
     """All beams and groups, a group change at subcarrier 216, two bank switches and a bank rewrite."""
-    case = CaseBuilder("full_load", 16, 1001)
+    case = CaseBuilder(case_name("full_load", num_tiles), num_tiles, case_seed(1001, num_tiles))
     symbol_len = 218
     for bank in range(2):
         for group in range(2):
@@ -778,9 +788,9 @@
 ROUNDING_VALUES = [32, -32, 31, -33, 95, -96, 96, -97, 0, -1, 1, 63, -64, 32767, -32768, -65]
 
 
-def case_arith(out_dir):
+def case_arith(out_dir, num_tiles=16):
     """Rounding at the half-way points, the largest magnitudes and saturation at both rails."""
-    case = CaseBuilder("arith", 16, 1002)
+    case = CaseBuilder(case_name("arith", num_tiles), num_tiles, case_seed(1002, num_tiles))
     symbol_len = 32
     extreme = {3: (-32768, 32767), 4: (-32768, -32768), 5: (32767, 32767), 6: (32767, -32768)}
     rand_weight = random_weights(case)
@@ -820,7 +830,7 @@
             case.subcarrier(samples, sym=number == 0)
 
             values = []
-            for beam in range(16):
+            for beam in range(2 * words_per_subcarrier(num_tiles)):
                 if beam in extreme or number >= 24:
                     values.append((case.random.choice(rails), case.random.choice(rails)))
                 else:
@@ -834,18 +844,20 @@
     return case.finish(out_dir)
 
 
-def case_masks(out_dir):
+def case_masks(out_dir, num_tiles=16):
     """Beam and group mask changes that take effect at symbol starts."""
-    case = CaseBuilder("masks", 16, 1003)
+    case = CaseBuilder(case_name("masks", num_tiles), num_tiles, case_seed(1003, num_tiles))
     symbol_len = 16
     case.weight_set(0, 0, random_weights(case))
     start_config(case, symbol_len, beam_mask=0xA5C3)
+    # the last mask enables the first and the last beam, and bits above the tiles read back as 0
+    ends = 0x8000 | (1 << (num_tiles - 1)) | 1
     schedule = [
         (0xA5C3, 0xFFFF),
         (0x0F0F, 0xFFFF),
         (0xFFFF, 0xFFFE),
         (0x0000, 0xFFFF),
-        (0x8001, 0x0001),
+        (ends, 0x0001),
     ]
     case.restart_symbol(4)
     for symbol, (beam_mask, group_mask) in enumerate(schedule):
@@ -858,13 +870,13 @@
         case.random_subcarriers(symbol_len - 4)
         case.random_upstream(symbol_len, sym=True, index=symbol + 1)
     case.status_check(slip=False, bank=0)
-    case.read(BEAM_MASK, 0x8001, 0xFFFF)
+    case.read(BEAM_MASK, ends & ((1 << num_tiles) - 1), 0xFFFF)
     return case.finish(out_dir)
 
 
-def case_chain_head(out_dir):
+def case_chain_head(out_dir, num_tiles=16):
     """Chain head: the upstream sums are zero and no upstream words are sent."""
-    case = CaseBuilder("chain_head", 16, 1004)
+    case = CaseBuilder(case_name("chain_head", num_tiles), num_tiles, case_seed(1004, num_tiles))
     symbol_len = 16
     case.weight_set(1, 0, random_weights(case))
     start_config(case, symbol_len, chain_head=True, next_bank=1)
@@ -880,9 +892,9 @@
     return case.finish(out_dir)
 
 
-def case_slip(out_dir):
+def case_slip(out_dir, num_tiles=16):
     """Upstream symbols one short, one long, one without up_sym and one missing, all in one slot."""
-    case = CaseBuilder("slip", 16, 1005)
+    case = CaseBuilder(case_name("slip", num_tiles), num_tiles, case_seed(1005, num_tiles))
     symbol_len = 16
     case.weight_set(0, 0, random_weights(case))
     start_config(case, symbol_len)
@@ -935,6 +947,10 @@
         case_odd(out_dir, 13),
         case_odd(out_dir, 14),
     ]
+
+    # the 12-beam derivative
+    for kind in (case_full_load, case_arith, case_masks, case_chain_head, case_slip):
+        index.append(kind(out_dir, 12))
     write_lines(os.path.join(out_dir, "index.txt"), index)
     return index
 
