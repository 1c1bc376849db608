diff --git a/tb/ofdr_tb.sv b/tb/ofdr_tb.sv
index 3964dac..e75a5ed 100644
--- a/tb/ofdr_tb.sv
+++ b/tb/ofdr_tb.sv
@@ -159,7 +159,7 @@ module ofdr_tb;
   // Load one run
   task automatic load_vectors();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {"build/rev2/tests/cases/", test_name};
     for (int i = 0; i < MAX_EVENTS; i++) events[i] = '0;
     for (int i = 0; i < MAX_PAIRS; i++) pairs[i] = '0;
     for (int i = 0; i < MAX_SAMPLES; i++) samples[i] = '0;
