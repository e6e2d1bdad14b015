diff -ru a/model/gaeta_ser_model.py b/model/gaeta_ser_model.py
--- a/model/gaeta_ser_model.py
+++ b/model/gaeta_ser_model.py
@@ -40,6 +40,9 @@
 WIRE_TYPE_NAMES = {"VARINT": VARINT, "I64": I64, "LEN": LEN, "I32": I32}
 
 CAUSES = ("level", "wire_type", "depth", "size", "ring_overflow", "slot_overflow")
+OVERRUN = 6
+CAUSE_MASK = (1 << len(CAUSES)) - 1
+REVISION = 1
 LEVEL, WIRE_TYPE, DEPTH, SIZE, RING_OVERFLOW, SLOT_OVERFLOW = range(6)
 
 MAX_DEPTH = 16
@@ -177,6 +180,12 @@
         self.dropping = False
         self._start_record()
 
+    def clear_status(self, value):
+        self.status &= ~value & ((1 << (OVERRUN + 1)) - 1)
+
+    def read_state(self, clk_in_reset=False):
+        return (REVISION << 4) | int(clk_in_reset)
+
     def write_descriptor(self, index, value):
         self.table[index] = Descriptor.from_register(value)
 
@@ -375,6 +384,8 @@
         if end is None:
             end = self.stack[0].position if self.stack else self.write_position
         end -= self.record_start
+        if self.status & CAUSE_MASK:
+            self.status |= 1 << OVERRUN
         self.status |= 1 << cause
         self._end_record(end, cut=True, cause=CAUSES[cause])
 
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -42,6 +42,8 @@
 
     causes = {want["cut"] for want in expected if "cut" in want}
     status = sum(1 << model.CAUSES.index(cause) for cause in causes)
+    if len([want for want in expected if "cut" in want]) > 1:
+        status |= 1 << model.OVERRUN
     assert serializer.status == status
 
     counters = serializer.counters
@@ -116,3 +118,39 @@
     second = serializer.push(model.Beat(lanes=[lane], last=True))
     assert first[0].cut and first[0].cause == "wire_type"
     assert second[0].data.hex() == "4805"
+
+
+# Revision B: OVERRUN and the revision field
+def test_overrun_needs_an_earlier_error():
+    serializer = model.Serializer()
+    serializer._cut(model.CAUSES.index("size"), end=0)
+    assert serializer.status == 1 << model.CAUSES.index("size")
+    serializer._cut(model.CAUSES.index("size"), end=0)
+    assert serializer.status == (1 << model.CAUSES.index("size")) | (1 << model.OVERRUN)
+
+
+def test_overrun_clear():
+    serializer = model.Serializer()
+    serializer._cut(model.CAUSES.index("level"), end=0)
+    serializer._cut(model.CAUSES.index("depth"), end=0)
+    serializer.clear_status(1 << model.OVERRUN)
+    assert serializer.status == (1 << model.CAUSES.index("level")) | (1 << model.CAUSES.index("depth"))
+    serializer.clear_status(0x3F)
+    assert serializer.status == 0
+    serializer._cut(model.CAUSES.index("depth"), end=0)
+    assert serializer.status == 1 << model.CAUSES.index("depth")
+
+
+def test_overrun_alone_does_not_set_again():
+    serializer = model.Serializer()
+    serializer._cut(model.CAUSES.index("level"), end=0)
+    serializer._cut(model.CAUSES.index("level"), end=0)
+    serializer.clear_status(0x3F)
+    assert serializer.status == 1 << model.OVERRUN
+    serializer._cut(model.CAUSES.index("level"), end=0)
+    assert serializer.status == (1 << model.OVERRUN) | 1
+
+
+def test_revision_field():
+    assert model.Serializer().read_state() == 0x10
+    assert model.Serializer().read_state(clk_in_reset=True) == 0x11
