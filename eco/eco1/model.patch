--- a/model/clu_model.py
+++ b/model/clu_model.py
@@ -8,6 +8,9 @@
 LATENCY_MIN = 29 + 12 * SEED_DEPTH + P
 LATENCY_MAX = 448
 
+# ID bits 31:28
+REVISION = 1
+
 
 def set_seed_depth(depth):
     """Builds the model for another seed-list depth."""
@@ -122,6 +125,10 @@
     clipped: int
     truncated: int
 
+    @property
+    def boundary(self):
+        return int(self.column in (0, COLUMNS - 1))
+
     def pack(self):
         assert self.energy < 1 << 22 and self.rz_sum < 1 << 30 and self.phi_sum < 1 << 30
         assert self.layer_sum < 1 << 28 and self.count <= 36
@@ -133,7 +140,8 @@
                 | self.column << 114
                 | self.count << 118
                 | self.clipped << 124
-                | self.truncated << 125)
+                | self.truncated << 125
+                | self.boundary << 126)
 
 
 # Inputs of one sector
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -79,7 +79,7 @@
 
 
 def id_value(sector):
-    return model.SEED_DEPTH | model.LATENCY_MIN << 8 | sector << 24
+    return model.SEED_DEPTH | model.LATENCY_MIN << 8 | sector << 24 | model.REVISION << 28
 
 
 @dataclass
@@ -1909,8 +1909,9 @@
     Path(args.folder).mkdir(parents=True, exist_ok=True)
     for name in names:
         scenario = SCENARIOS[name]()
-        scenario.command = f"python3 {GENERATOR} {args.folder}"
-        scenario.notes.insert(0, f"SEED_DEPTH {depth}, LATENCY_MIN {model.LATENCY_MIN}")
+        scenario.command = (f"python3 {GENERATOR} {args.folder} with eco/eco1/model.patch applied, "
+                            "run by make eco1-vectors")
+        scenario.notes.insert(0, f"SEED_DEPTH {depth}, LATENCY_MIN {model.LATENCY_MIN}, revision {model.REVISION}")
         scenario.run()
         scenario.emit(args.folder)
 
--- a/model/test_clu_model.py
+++ b/model/test_clu_model.py
@@ -110,6 +110,21 @@
         self.assertEqual([(c.row, c.column) for _, c, _ in ring.records(1)], [(5, 15)])
 
 
+class BoundaryFlag(unittest.TestCase):
+    def test_flag_follows_seed_column(self):
+        # One seed in every column, rows 0 and 2 in turn so that no two touch
+        cells = [Cell(200 + column, (column % 2) * 32 + 8, column * 16 + 8, 1) for column in range(16)]
+        ring = run({2: cells})
+        records = ring.records(2)
+        self.assertEqual(sorted(cluster.column for _, cluster, _ in records), list(range(16)))
+        for _, cluster, _ in records:
+            with self.subTest(column=cluster.column):
+                self.assertEqual(cluster.pack() >> 126, 1 if cluster.column in (0, 15) else 0)
+
+    def test_id_revision(self):
+        self.assertEqual(gen_vectors.id_value(3), 1 << 28 | 3 << 24 | model.LATENCY_MIN << 8 | model.SEED_DEPTH)
+
+
 def at(row, column, energy, layer=0):
     """A cell in the middle of bin (row, column)."""
     return Cell(energy, row * 16 + 8, column * 16 + 8, layer)
