--- a/model/bmrx_model.py
+++ b/model/bmrx_model.py
@@ -22,6 +22,7 @@
 FIFO_DEPTH = 4
 
 ID_VALUE = 0x424D5258
+REVISION_VALUE = 0x00000101
 
 ADDR_ID = 0x000
 ADDR_REPLAY_DELAY = 0x004
@@ -30,9 +31,11 @@
 ADDR_FLOOR = 0x010
 ADDR_GAIN_TARGET = 0x014
 ADDR_LOOP_CFG = 0x018
+ADDR_REVISION = 0x01C
 ADDR_STATUS = 0x020
 ADDR_TIMER = 0x024
 ADDR_COUNTERS = 0x028
+ADDR_COUNTERS_RC = 0x02C
 ADDR_CACHE_ADDR = 0x030
 ADDR_CACHE_WDATA_LO = 0x034
 ADDR_CACHE_WDATA_HI = 0x038
@@ -53,8 +56,8 @@
     ADDR_CACHE_WDATA_HI: 0xFFFFFFFF,
     ADDR_CACHE_CMD: 0x00000003,
 }
-READ_ONLY = {ADDR_ID, ADDR_STATUS, ADDR_TIMER, ADDR_COUNTERS,
-             ADDR_CACHE_RDATA_LO, ADDR_CACHE_RDATA_HI}
+READ_ONLY = {ADDR_ID, ADDR_REVISION, ADDR_STATUS, ADDR_TIMER, ADDR_COUNTERS,
+             ADDR_COUNTERS_RC, ADDR_CACHE_RDATA_LO, ADDR_CACHE_RDATA_HI}
 
 RESET_VALUES = {
     ADDR_REPLAY_DELAY: 128,
@@ -467,11 +470,13 @@
     def read_register(addr):
         if addr == ADDR_ID:
             return ID_VALUE
+        if addr == ADDR_REVISION:
+            return REVISION_VALUE
         if addr == ADDR_REPLAY_DELAY:
             return regs[addr] | (delay_active << 16)
         if addr in (ADDR_STATUS, ADDR_TIMER):
             return None
-        if addr == ADDR_COUNTERS:
+        if addr in (ADDR_COUNTERS, ADDR_COUNTERS_RC):
             return bursts | (late << 16) | (missed << 24)
         if addr == ADDR_CACHE_CMD:
             return 0
@@ -504,6 +509,10 @@
                 if apb_error(op):
                     raise ModelError(f"read of 0x{addr:03x} at cycle {t} ends with PSLVERR")
                 reads.append((index, read_register(addr)))
+                # a MISSED of this cycle is already in the returned value; a BURSTS or
+                # LATE_DROPS of this cycle is counted below, after the clear
+                if addr == ADDR_COUNTERS_RC:
+                    bursts = late = missed = 0
             elif op.kind == OP_WRITE_ERROR:
                 if not apb_error(op):
                     raise ModelError(f"write of 0x{addr:03x} at cycle {t} is accepted")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -141,6 +141,38 @@
     assert model.compare_expect(expected, expected[:-1])
 
 
+def test_revision_and_clearing_read():
+    scenario, _ = small_scenario()
+    scenario.ops[0:0] = [model.Op(model.OP_PUSH, 260, data=(0 << 24) | (900 << 8) | 3)]
+    scenario.ops[2:2] = [
+        model.Op(model.OP_READ, 300, model.ADDR_REVISION),
+        model.Op(model.OP_WRITE_ERROR, 300, model.ADDR_REVISION, 0x5A5A5A5A),
+        model.Op(model.OP_WRITE_ERROR, 300, model.ADDR_COUNTERS_RC, 0xFFFFFFFF),
+        model.Op(model.OP_READ, 400, model.ADDR_COUNTERS),
+        model.Op(model.OP_READ, 400, model.ADDR_COUNTERS_RC),
+        model.Op(model.OP_READ, 400, model.ADDR_COUNTERS),
+    ]
+    result = model.run(scenario)
+    values = [value for _, value in result.reads]
+    assert values[0] == 0x00000101
+    assert values[1:4] == [1 << 16, 1 << 16, 0]
+    # the burst after the clearing read is counted from 0
+    assert values[4] == 1
+    assert result.counters == {"bursts": 1, "late_drops": 0, "missed": 0}
+
+
+def test_clearing_read_with_event():
+    scenario, _ = small_scenario()
+    decision = model.run(scenario).slots[0].decision_word
+    for offset, returned, left in ((-1, 0, 1), (0, 0, 1), (1, 1, 0)):
+        scenario, _ = small_scenario()
+        cycle = decision + offset - model.FAST.apb_effect
+        scenario.ops[1:1] = [model.Op(model.OP_READ, cycle, model.ADDR_COUNTERS_RC)]
+        result = model.run(scenario)
+        assert result.reads[0][1] == returned, offset
+        assert result.reads[1][1] == left, offset
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     failed = 0
