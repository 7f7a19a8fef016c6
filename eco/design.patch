--- a/design.json
+++ b/design.json
@@ -55,6 +55,8 @@
       "+test=invalidate +seed=1",
       "+test=reset_mid +seed=1",
       "+test=reset_random +seed=1",
+      "+test=reset_ready +seed=1",
+      "+test=reset_ready_test +seed=1",
       "+test=faces +seed=1",
       "+test=thrash +seed=1",
       "+test=alias +seed=1",
