--- a/design.json	2026-12-25 09:26:03.166024278 +0000
+++ b/design.json	2026-12-25 09:26:03.350263606 +0000
@@ -101,8 +101,8 @@
       "+test=workload",
       "+test=still",
       "+test=pan +seed=2",
-      "+test=large +seed=3",
-      "+test=noise +seed=4",
+      "+test=large +seed=3 +cases=tests/cases/release_1_4",
+      "+test=noise +seed=4 +cases=tests/cases/release_1_4",
       "+test=temporal +seed=5",
       "+test=edges +seed=6",
       "+test=refill",
