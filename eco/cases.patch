diff -ruN eco_a/tests/cases/README.rst eco_b/tests/cases/README.rst
--- eco_a/tests/cases/README.rst	2026-12-28 09:41:20.054457531 +0000
+++ eco_b/tests/cases/README.rst	2026-12-28 14:35:08.524109108 +0000
@@ -39,8 +39,10 @@
 workload   10       back-to-back clean and attacked windows, f = 192 then 32 and 32 then 192, one full-scale
                     random window
 attack     9        attacks at bins 0, 1, 7, 15, 16, 24, 30 and 31, each flagged, and one clean window
-threshold  9        the same window at a ratio one unit either side of its flagging margin (twice), a bin
-                    energy exactly equal to the threshold, ratio 0 on a clean window, ratio 255
+threshold  9        the same window at a ratio one unit either side of its flagging margin (twice, attacks
+                    at bins 5 and 20), a bin 31 energy exactly equal to the threshold and the same window one
+                    ratio unit lower, ratio 0 on a clean window, ratio 255. Each flagged window at a margin
+                    exceeds the threshold at its attack bin alone.
 edges      8        f = 32, 33, 191 and 192 on a dense channel, worst bin 31 and 30, so that every residual
                     from r[f-32] on reaches a reported energy
 arith      9        replica at +2^20 and -2^20, residual saturation at both ends, the largest Efp, rounding
@@ -51,6 +53,9 @@
                     position, each followed by a clean window
 =========  =======  ==========================================================================================
 
+Word 0 of every result carries the verdict in bits 7:5, 3'b011 for a clean window and 3'b100 for a flagged or
+forced one.
+
 Attacked windows carry an extra path ahead of the first path, at sample f - 1 - d for bin d, so that it appears in
 bin d of the correlation. Clean windows hold the channel, its replica error and noise only, and stay far below
 their threshold.
diff -ruN eco_a/tests/cases/arith_results.hex eco_b/tests/cases/arith_results.hex
--- eco_a/tests/cases/arith_results.hex	2026-12-28 09:41:20.054599442 +0000
+++ eco_b/tests/cases/arith_results.hex	2026-12-28 14:34:48.794101546 +0000
@@ -3,11 +3,11 @@
 0000001f8
 008000000
 180000000
-00001001e
+00001007e
 0000001d2
 01dc81900
 17fff0001
-00002001e
+00002007e
 0000001f8
 00a7b0100
 17ffe0002
@@ -19,7 +19,7 @@
 000000000
 00f135ba2
 10001c280
-00005000a
+00005006a
 000000000
 005fbfd10
 10001f400
@@ -27,11 +27,11 @@
 000000000
 0087afa40
 10001c200
-000070000
+000070060
 000000000
 000000000
 100000000
-00008000c
+00008006c
 000000001
 0221a4d02
 103085d14
diff -ruN eco_a/tests/cases/attack_results.hex eco_b/tests/cases/attack_results.hex
--- eco_a/tests/cases/attack_results.hex	2026-12-28 09:41:20.054599442 +0000
+++ eco_b/tests/cases/attack_results.hex	2026-12-28 14:34:48.436338169 +0000
@@ -15,7 +15,7 @@
 000000000
 0121dd3e8
 100016132
-00004001e
+00004007e
 000000000
 00002f0d2
 100024ec2
diff -ruN eco_a/tests/cases/clean_results.hex eco_b/tests/cases/clean_results.hex
--- eco_a/tests/cases/clean_results.hex	2026-12-28 09:41:20.054599442 +0000
+++ eco_b/tests/cases/clean_results.hex	2026-12-28 14:34:48.095350797 +0000
@@ -1,5 +1,5 @@
 000000004
-000000010
+000000070
 000000000
 00001eb71
 1000184a9
diff -ruN eco_a/tests/cases/frame_results.hex eco_b/tests/cases/frame_results.hex
--- eco_a/tests/cases/frame_results.hex	2026-12-28 09:41:20.054599442 +0000
+++ eco_b/tests/cases/frame_results.hex	2026-12-28 14:34:49.188505385 +0000
@@ -1,5 +1,5 @@
 00000002c
-00000001d
+00000007d
 000000000
 00004b1c1
 10001bde1
@@ -15,7 +15,7 @@
 000000000
 000000000
 100000000
-000040001
+000040061
 000000000
 000037af9
 100014240
@@ -31,7 +31,7 @@
 000000000
 000000000
 100000000
-000080014
+000080074
 000000000
 00002e2f2
 100017ee2
@@ -39,7 +39,7 @@
 000000000
 000000000
 100000000
-0000a0002
+0000a0062
 000000000
 00001de7a
 1000204ca
diff -ruN eco_a/tests/cases/packet_results.hex eco_b/tests/cases/packet_results.hex
--- eco_a/tests/cases/packet_results.hex	2026-12-28 09:41:20.057420692 +0000
+++ eco_b/tests/cases/packet_results.hex	2026-12-28 14:34:48.993660207 +0000
@@ -3,7 +3,7 @@
 000000000
 000000000
 100000000
-000010015
+000010075
 000000000
 00002b8dd
 100022192
@@ -19,7 +19,7 @@
 000000000
 000000000
 100000000
-00005001d
+00005007d
 000000000
 00001fef5
 10001e08d
@@ -35,7 +35,7 @@
 000000000
 000000000
 100000000
-00009001e
+00009007e
 000000000
 000025562
 100012b72
@@ -43,7 +43,7 @@
 000000000
 000000000
 100000000
-0000b0016
+0000b0076
 000000000
 0000295fd
 10001db9d
diff -ruN eco_a/tests/cases/threshold_results.hex eco_b/tests/cases/threshold_results.hex
--- eco_a/tests/cases/threshold_results.hex	2026-12-28 09:41:20.057420692 +0000
+++ eco_b/tests/cases/threshold_results.hex	2026-12-28 14:34:48.562706691 +0000
@@ -3,7 +3,7 @@
 000000000
 00edd3195
 100024951
-000010005
+000010065
 000000000
 00edd3195
 100024951
@@ -11,11 +11,11 @@
 000000000
 017b6cea4
 10001eb3d
-000030014
+000030074
 000000000
 017b6cea4
 10001eb3d
-00004001f
+00004007f
 000000000
 006400000
 100004000
@@ -31,7 +31,7 @@
 000000002
 07e1fcf90
 10002a532
-000080009
+000080069
 000000000
 00002a9e2
 10001b0d9
diff -ruN eco_a/tests/cases/workload_results.hex eco_b/tests/cases/workload_results.hex
--- eco_a/tests/cases/workload_results.hex	2026-12-28 09:41:20.057420692 +0000
+++ eco_b/tests/cases/workload_results.hex	2026-12-28 14:34:48.270754268 +0000
@@ -1,5 +1,5 @@
 000000028
-00000001e
+00000007e
 000000000
 00002a562
 100017504
@@ -7,11 +7,11 @@
 000000000
 01e3ebd81
 10001b4e5
-000020011
+000020071
 000000000
 000017a11
 10001357d
-00003000d
+00003006d
 000000000
 0000150c8
 100016919
@@ -19,7 +19,7 @@
 000000000
 020e2ca91
 10001f5f4
-000050019
+000050079
 000000000
 0000216dd
 1000214a5
@@ -31,11 +31,11 @@
 000000000
 01d7c528a
 100026252
-00008001a
+00008007a
 000000000
 0cd81f092
 12528d621
-000090000
+000090060
 000000000
 000014cd1
 10001a911
