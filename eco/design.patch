--- a/design.json
+++ b/design.json
@@ -55,6 +55,7 @@
       "+test=invalidate +seed=1",
       "+test=reset_mid +seed=1",
       "+test=reset_random +seed=1",
+      "+test=reset_ready +seed=1",
       "+test=faces +seed=1",
       "+test=thrash +seed=1",
       "+test=alias +seed=1",
