--- a/tb/omr_tb.sv
+++ b/tb/omr_tb.sv
@@ -79,8 +79,8 @@
   localparam int COMMIT_WINDOW = 128;
   localparam int COMMIT_PAIRS  = 13;
 
-  // The bench runs from the project root, and the ECO copy holds its cases
-  localparam string CASES_FOLDER = "build/eco/occlusion_off/src/tests/cases";
+  // The bench runs from the project root, and the patched copy holds its cases
+  localparam string CASES_FOLDER = "build/bench/src/tests/cases";
 
   // ==========================================================================
   // Design under test
