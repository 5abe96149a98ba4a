--- a/model/ase_model.py
+++ b/model/ase_model.py
@@ -253,6 +253,18 @@
     return records
 
 
+# STALL COUNTER
+
+STALL_COUNT_ADDRESS = 0x008
+STALL_COUNT_LIMIT = 0xFFFF
+
+
+def stall_count(stalls, clear, read):
+    # stalls[n] is 1 when m_det_valid is 1 and m_det_ready is 0 in clk_core cycle n. A clear in cycle
+    # clear counts that cycle after it, and a read in cycle read misses the cycle just before.
+    return min(sum(stalls[clear:read - 1]), STALL_COUNT_LIMIT)
+
+
 # STIMULUS
 
 def pack_channel(i_part, q_part):
@@ -947,11 +959,35 @@
     return ok
 
 
+# stalls, clear cycle, read cycle, STALL_COUNT
+STALL_CASES = (
+    ([1] * 10 + [0] * 10, 10, 20, 0),
+    ([1] * 11 + [0] * 10, 10, 20, 1),
+    ([0] * 11 + [1] * 8 + [0] * 10, 10, 25, 8),
+    ([0] * 19 + [1] + [0] * 10, 0, 20, 0),
+    ([0] * 19 + [1] + [0] * 10, 0, 21, 1),
+    ([1] * 70000, 0, 70000, STALL_COUNT_LIMIT),
+)
+
+
+def selftest_stall_count():
+    ok = True
+    for stalls, clear, read, expected in STALL_CASES:
+        count = stall_count(stalls, clear, read)
+        if count != expected:
+            print(f"FAIL  STALL_COUNT {count} for a clear in cycle {clear} and a read in cycle {read}, expected {expected}")
+            ok = False
+    if ok:
+        print(f"pass  STALL_COUNT ({STALL_COUNT_ADDRESS:#05x}): clear next to a stall, read lag and saturation")
+    return ok
+
+
 def selftest():
     rng = np.random.default_rng(31)
     ok = selftest_twiddles()
     ok &= selftest_fft(rng)
     ok &= selftest_interpolation(rng)
+    ok &= selftest_stall_count()
     print("SELFTEST PASS" if ok else "SELFTEST FAIL")
     return ok
 
@@ -972,7 +1008,7 @@
     parser.add_argument("--cases", action="store_true", help="write tests/cases")
     parser.add_argument("--prove", action="store_true", help="bank mapping and write-before-read proof")
     parser.add_argument("--analysis", action="store_true", help="dynamic range and noise floor")
-    parser.add_argument("--selftest", action="store_true", help="FFT against numpy and interpolation check")
+    parser.add_argument("--selftest", action="store_true", help="FFT against numpy, interpolation and STALL_COUNT checks")
     parser.add_argument("--records", metavar="DIR", help="print the records of beats.hex, map.hex and case.hex in DIR")
     args = parser.parse_args()
 
