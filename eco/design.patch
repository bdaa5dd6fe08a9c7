--- a/design.json
+++ b/design.json
@@ -89,7 +89,9 @@
       "+test=resets_side +seed=2",
       "+test=resets_side +seed=5",
       "+test=cache_race +seed=3",
-      "+test=detector"
+      "+test=detector",
+      "+test=counters_rc +seed=6",
+      "+test=counters_rc_resets +seed=7"
     ]
   },
   "spec": "doc/plan.rst",
