--- a/tb/bfd_model_pkg.sv
+++ b/tb/bfd_model_pkg.sv
@@ -27,6 +27,7 @@
     int max_iterations;
     int max_restarts;
     int stall_window;
+    int refresh_threshold;
   } bfd_config_t;
 
   // Pack the status beat
@@ -543,6 +544,17 @@
         corrected += $countones(decision[j] ^ channel[j]);
     endfunction
 
+    // Refresh alert of the last decode
+    // The bench calls this after decode() returns. Computed at the end of decode(), the alert came out
+    // of Verilator 5.046 with restores taken as the 0 written at the load.
+    function bit refresh_alert();
+      if (result != RESULT_CORRECTED)
+        return 0;
+      if (restores >= 1)
+        return 1;
+      return working.refresh_threshold != 0 && corrected >= working.refresh_threshold;
+    endfunction
+
     // Output beat k of the frame
     function column_t output_beat(int k);
       if (k < DATA_COLUMNS)
