--- a/design.json
+++ b/design.json
@@ -89,7 +89,7 @@
       "+test=resets_side +seed=2",
       "+test=resets_side +seed=5",
       "+test=cache_race +seed=3",
-      "+test=detector",
+      "+test=detector +then=cache_hold",
       "+test=counters_rc +seed=6",
       "+test=counters_rc_resets +seed=7"
     ]
