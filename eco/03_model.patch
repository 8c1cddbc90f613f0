Reference model: static way entries never expire after the ECO.

The table of the learning model now ignores the lease of static entries by
default, and static_expires=True gives the frozen compare stage. A new unit
test keeps static bindings across the lease limit and the epoch wrap while
the aging pass deletes the dynamic ones beside them.

diff -ruN a/model/sbl_learn.py b/model/sbl_learn.py
--- a/model/sbl_learn.py
+++ b/model/sbl_learn.py
@@ -50,13 +50,14 @@
 # Way table
 # ----------------------------------------------------------------------------
 class Table:
-    def __init__(self, seeds, banks, static_expires=True):
+    def __init__(self, seeds, banks, static_expires=False):
         self.banks = banks
         self.hashes = [m.WayHash(seed, banks) for seed in seeds]
         self.words = [[0] * (banks * m.ROWS) for _ in range(m.WAYS)]
         self.epoch = 0
         self.limit = 127
-        # The frozen design ages static entries as well; the ECO clears this.
+        # Static entries never expire. static_expires=True models the frozen
+        # compare stage, which aged them as well.
         self.static_expires = static_expires
 
     def read(self, way, bank, row, key=None):
@@ -92,7 +93,7 @@
 # Learning engine
 # ----------------------------------------------------------------------------
 class LearnEngine:
-    def __init__(self, seeds, banks, static_expires=True, aging=True):
+    def __init__(self, seeds, banks, static_expires=False, aging=True):
         self.table = Table(seeds, banks, static_expires)
         self.stash = [None] * m.STASH_ENTRIES
         self.order = []
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -294,6 +294,40 @@
             self.assertEqual(engine.lookup(static)[0],
                              m.LOOKUP_MISS if static_expires else m.LOOKUP_HIT)
 
+    def test_static_kept_across_the_wrap(self):
+        engine = learn.LearnEngine(SEEDS, BANKS)
+        engine.set_limit(8)
+        engine.set_epoch(250)
+        rng = random.Random(6)
+        static = [rng.getrandbits(m.KEY_BITS) for _ in range(8)]
+        dynamic = [rng.getrandbits(m.KEY_BITS) for _ in range(8)]
+        for key in static:
+            self.assertEqual(engine.command(learn.OP_ADD, key, static=True)[0], learn.ADDED)
+        for key in dynamic:
+            self.assertEqual(engine.command(learn.OP_ADD, key)[0], learn.ADDED)
+        aged = 0
+        for epoch in range(251, 250 + 256 + 12):
+            engine.set_epoch(epoch)
+            age = (epoch - 250) & 0xFF
+            if epoch == 250 + 256:
+                for key in dynamic:
+                    self.assertEqual(engine.command(learn.OP_ADD, key)[0], learn.ADDED)
+            for key in static:
+                self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)
+                slot = next(s for s in engine.table.probe(key) if s.match)
+                self.assertTrue(slot.static and not slot.expired)
+            if age == 9:
+                for key in dynamic:
+                    self.assertEqual(engine.lookup(key)[0], m.LOOKUP_EXPIRED)
+                engine.idle(m.ROWS * BANKS)
+                aged += len(dynamic)
+                self.assertEqual(engine.aged, aged)
+                for key in dynamic:
+                    self.assertEqual(engine.lookup(key)[0], m.LOOKUP_MISS)
+        self.assertEqual(engine.aged, 2 * len(dynamic))
+        for key in static:
+            self.assertEqual(engine.command(learn.OP_DELETE, key)[0], learn.DELETED)
+
     def test_stash_expiry_dynamic_only(self):
         engine = learn.LearnEngine(SEEDS, BANKS, aging=False)
         engine.set_limit(5)
