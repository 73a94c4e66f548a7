diff --git a/model/test_model.py b/model/test_model.py
index 34baa1b..f9c1ba2 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -195,6 +195,33 @@ class OutputTest(unittest.TestCase):
         self.assertEqual(model.vertex_result(entries, Config()), (3, 4 * 100 + 2 - 2048, 1500))
 
 
+class EmptyTest(unittest.TestCase):
+
+    def test_no_peak_is_empty(self):
+        # Class 0 offset 1 at weight 8 peaks at 125, under PEAK_THRESHOLD 300
+        result = model.run_event([Track(z0=1, weight=8, resolution=0)], Config())
+        self.assertEqual((result.count, result.z0, result.weight), (0, 0, 0))
+        self.assertTrue(result.empty)
+
+    def test_vertex_under_threshold_is_empty(self):
+        # Weight 63 gives 555 984 378 on bins 511 to 513, a peak of weight 1917
+        tracks = [Track(z0=1, weight=63, resolution=0)]
+        result = model.run_event(tracks, Config(vertex_threshold=2000))
+        self.assertEqual(result.count, 0)
+        self.assertTrue(result.empty)
+        result = model.run_event(tracks, Config(vertex_threshold=1916))
+        self.assertEqual((result.count, result.z0, result.weight), (1, 2, 1917))
+        self.assertFalse(result.empty)
+
+    def test_empty_leaves_the_other_flags(self):
+        # 67 tracks clamp bin 512, and no vertex passes the largest threshold
+        tracks = [Track(z0=1, weight=63, resolution=0)] * 67
+        result = model.run_event(tracks, Config(vertex_threshold=model.WEIGHT_LIMIT))
+        self.assertTrue(result.saturated)
+        self.assertTrue(result.empty)
+        self.assertFalse(model.run_event(tracks, Config()).empty)
+
+
 class CaseFileTest(unittest.TestCase):
 
     def test_event_word_fields(self):
diff --git a/model/vtx_model.py b/model/vtx_model.py
index ae05f9c..9d5dd11 100644
--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -47,6 +47,11 @@ class Result:
     overflow: bool
     saturated: bool
 
+    # STATUS EMPTY, raised when the result loads
+    @property
+    def empty(self):
+        return self.count == 0
+
 
 # KERNEL
 
