--- a/model/ctg_model.py
+++ b/model/ctg_model.py
@@ -315,10 +315,10 @@
             edge=edge,
         )
         result.candidates.append((row, column, record))
-        result.edge += edge
 
     records, result.merged = merge_records([record for _, _, record in result.candidates], thresholds, trace)
     result.templates = records
+    result.edge = sum(record.edge for record in records)
     return result
 
 
@@ -700,6 +700,15 @@
     checker.equal("edge counts", result.counts(),
                   {"rows": 3, "candidates": 7, "rejected": 0, "merged": 0, "edge": 4, "templates": 7})
 
+    # Two edge candidates 31/16 px apart in column 0 merge, and EDGE counts their record once
+    strip = empty_strip(4)
+    for row, level in ((0, 6), (1, 20), (2, 6), (3, 21)):
+        put_level(strip, row, 0, level)
+    result = run_strip(strip, Thresholds(50, 0, 32, 5))
+    checker.equal("merged edge record", [fields(record) for record in result.templates], [(0, 47, 105, 228, 127, 1, 1)])
+    checker.equal("merged edge counts", result.counts(),
+                  {"rows": 4, "candidates": 2, "rejected": 0, "merged": 1, "edge": 1, "templates": 1})
+
     result = run_strip(empty_strip(2), Thresholds())
     checker.equal("empty strip", result.counts(),
                   {"rows": 2, "candidates": 0, "rejected": 0, "merged": 0, "edge": 0, "templates": 0})
