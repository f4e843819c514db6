diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
       "+test=config_switch",
       "+test=textured",
       "+test=malformed",
-      "+test=chroma"
+      "+test=chroma",
+      "+test=clear_error"
     ]
   },
   "spec": "doc/specification.rst",
