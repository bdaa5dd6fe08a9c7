--- a/model/bmrx_model.py
+++ b/model/bmrx_model.py
@@ -22,7 +22,7 @@
 FIFO_DEPTH = 4
 
 ID_VALUE = 0x424D5258
-REVISION_VALUE = 0x00000101
+REVISION_VALUE = 0x00000102
 
 ADDR_ID = 0x000
 ADDR_REPLAY_DELAY = 0x004
@@ -50,7 +50,7 @@
     ADDR_DET_CFG: 0x0000FF7F,
     ADDR_FLOOR: 0x00FFFFFF,
     ADDR_GAIN_TARGET: 0x000FFFFF,
-    ADDR_LOOP_CFG: 0x0000FF77,
+    ADDR_LOOP_CFG: 0x0000FFF7,
     ADDR_CACHE_ADDR: 0x000000FF,
     ADDR_CACHE_WDATA_LO: 0xFFFFFFFF,
     ADDR_CACHE_WDATA_HI: 0xFFFFFFFF,
@@ -491,10 +491,13 @@
         if current is not None and current.floor_new is not None and t == current.start:
             regs[ADDR_FLOOR] = current.floor_new
         if current is not None and t == max(current.end, current.wake + 1):
+            hold = regs[ADDR_LOOP_CFG] >> 7 & 1
             if current.burst:
-                cache[current.src] = current.entry
+                if not hold:
+                    cache[current.src] = current.entry
             else:
-                cache[current.src] = 0
+                if not hold:
+                    cache[current.src] = 0
                 missed = min(missed + 1, 255)
 
         # apb and descriptor effects
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -154,13 +154,31 @@
     ]
     result = model.run(scenario)
     values = [value for _, value in result.reads]
-    assert values[0] == 0x00000101
+    assert values[0] == 0x00000102
     assert values[1:4] == [1 << 16, 1 << 16, 0]
     # the burst after the clearing read is counted from 0
     assert values[4] == 1
     assert result.counters == {"bursts": 1, "late_drops": 0, "missed": 0}
 
 
+def test_cache_hold():
+    calibrated = 1 << 32 | 900 << 8 | 0x50
+    for hold, kept in ((0, False), (1, True)):
+        scenario, _ = small_scenario()
+        scenario.ops[0:0] = [
+            model.Op(model.OP_WRITE, 300, model.ADDR_CACHE_ADDR, 9),
+            model.Op(model.OP_WRITE, 300, model.ADDR_CACHE_WDATA_LO, calibrated & 0xFFFFFFFF),
+            model.Op(model.OP_WRITE, 300, model.ADDR_CACHE_WDATA_HI, calibrated >> 32),
+            model.Op(model.OP_WRITE, 300, model.ADDR_CACHE_CMD, 2),
+            model.Op(model.OP_WRITE, 300, model.ADDR_LOOP_CFG, 0x6822 | hold << 7),
+            model.Op(model.OP_READ, 300, model.ADDR_LOOP_CFG),
+        ]
+        result = model.run(scenario)
+        assert result.reads[0][1] == 0x6822 | hold << 7
+        assert (result.cache[9] == calibrated) == kept, hold
+        assert result.counters["bursts"] == 1
+
+
 def test_clearing_read_with_event():
     scenario, _ = small_scenario()
     decision = model.run(scenario).slots[0].decision_word
