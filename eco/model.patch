diff -ruN eco_a/model/gen_cases.py eco_b/model/gen_cases.py
--- eco_a/model/gen_cases.py	2026-12-28 09:41:20.046799220 +0000
+++ eco_b/model/gen_cases.py	2026-12-28 14:30:12.948650302 +0000
@@ -30,10 +30,11 @@
     fault: str = "none"
     expect_flag: int = None
     expect_bin: int = None
+    expect_over: tuple = None
 
 
 def with_fault(window, fault, **changes):
-    return dataclasses.replace(window, fault=fault, expect_flag=None, expect_bin=None, **changes)
+    return dataclasses.replace(window, fault=fault, expect_flag=None, expect_bin=None, expect_over=None, **changes)
 
 
 # signal parts
@@ -172,8 +173,8 @@
 
 def threshold_pair(window):
     ratio = margin_ratio(window)
-    above = dataclasses.replace(window, ratio=ratio, expect_flag=1)
-    below = dataclasses.replace(window, ratio=ratio + 1, expect_flag=0)
+    above = dataclasses.replace(window, ratio=ratio, expect_flag=1, expect_over=(window.expect_bin,))
+    below = dataclasses.replace(window, ratio=ratio + 1, expect_flag=0, expect_over=())
     return [above, below]
 
 
@@ -212,8 +213,8 @@
     windows = threshold_pair(channel_window(rng, 88, attack=(5, (6, -5))))
     windows += threshold_pair(channel_window(rng, 170, attack=(20, (-4, 9))))
     equal = exact_window(rng, 32, (8, 0), [(31, (5, 0))], 100, "exact path 8, attack 5 at bin 31, E equals threshold")
-    windows += [dataclasses.replace(equal, expect_flag=0, expect_bin=31),
-                dataclasses.replace(equal, ratio=99, expect_flag=1, expect_bin=31)]
+    windows += [dataclasses.replace(equal, expect_flag=0, expect_bin=31, expect_over=()),
+                dataclasses.replace(equal, ratio=99, expect_flag=1, expect_bin=31, expect_over=(31,))]
     windows.append(dataclasses.replace(channel_window(rng, 64, 0), expect_flag=1))
     windows.append(channel_window(rng, 128, 255, attack=(9, (48, 20))))
     windows.append(channel_window(rng, 150, 255))
@@ -321,6 +322,10 @@
             assert result.flag == window.expect_flag, f"{where}: flag {result.flag}"
         if window.expect_bin is not None:
             assert result.worst_bin == window.expect_bin, f"{where}: bin {result.worst_bin}"
+        if window.expect_over is not None:
+            threshold = window.ratio * model.RATIO_SCALE * result.efp
+            over = tuple(delay for delay, energy in enumerate(result.energies) if energy > threshold)
+            assert over == window.expect_over, f"{where}: over the threshold at bins {over}"
 
 
 def window_table(windows, results):
diff -ruN eco_a/model/red_model.py eco_b/model/red_model.py
--- eco_a/model/red_model.py	2026-12-28 09:41:20.047020130 +0000
+++ eco_b/model/red_model.py	2026-12-28 14:53:33.483211138 +0000
@@ -42,6 +42,10 @@
 
 WORD_MASK = 0xFFFFFFFF
 
+# verdict codes in word 0 bits 7:5
+VERDICT_CLEAN = 0b011
+VERDICT_FLAGGED = 0b100
+
 
 def signed_range(bits):
     return -(1 << (bits - 1)), (1 << (bits - 1)) - 1
@@ -143,10 +147,18 @@
     energies: list = field(default_factory=list, repr=False)
 
     def words(self):
-        header = (self.number << 16) | (self.status << 8) | (self.flag << 7) | self.worst_bin
+        header = (self.number << 16) | (self.status << 8) | (verdict_code(self.flag) << 5) | self.worst_bin
         return [header, (self.energy >> 32) & 0xFFF, self.energy & WORD_MASK, self.efp]
 
 
+def verdict_code(flag):
+    return VERDICT_FLAGGED if flag else VERDICT_CLEAN
+
+
+def reads_flagged(header):
+    return (header >> 5) & 0b111 != VERDICT_CLEAN
+
+
 def forced_result(number, status):
     return WindowResult(number, status, 1, 0, 0, 0)
 
diff -ruN eco_a/model/test_model.py eco_b/model/test_model.py
--- eco_a/model/test_model.py	2026-12-28 09:41:20.047020130 +0000
+++ eco_b/model/test_model.py	2026-12-28 14:30:07.104316075 +0000
@@ -29,7 +29,17 @@
     assert result.energies[:4] == [0, 19960020, 0, 19960020]
     assert (result.flag, result.worst_bin, result.energy, result.efp) == (1, 1, 19960020, 1280)
     assert result.words() == [0x00050081, 0, 19960020, 1280]
-    assert model.evaluate_window(constant(0), polarity, taps, 100, 244).flag == 0
+    clean = model.evaluate_window(constant(0), polarity, taps, 100, 244)
+    assert clean.flag == 0
+    assert clean.words() == [0x00000061, 0, 19960020, 1280]
+
+
+def test_verdict_code():
+    assert (model.verdict_code(0), model.verdict_code(1)) == (0b011, 0b100)
+    assert bin(model.VERDICT_CLEAN ^ model.VERDICT_FLAGGED).count("1") == 3
+    readings = [model.reads_flagged(code << 5) for code in range(8)]
+    assert readings == [True, True, True, False, True, True, True, True]
+    assert not model.reads_flagged(0xFFFF1F7F)
 
 
 def test_replica_definition():
