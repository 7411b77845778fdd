--- a/model/exu_reference_model.sv
+++ b/model/exu_reference_model.sv
@@ -57,6 +57,11 @@
   int unsigned ecc_corrected;
   int unsigned ecc_uncorrectable;
 
+  // totals at the last clear of the AXI counters, which show the totals less these
+  int unsigned retired_cleared [THREADS];
+  int unsigned ecc_corrected_cleared;
+  int unsigned ecc_uncorrectable_cleared;
+
   // data memory, words filled from a hash of their address until written
   logic [31:0] memory [logic [31:0]];
 
@@ -178,6 +183,7 @@
     runaway[t] = 1'b0;
     retired[t] = 0;
     retired_at_stop[t] = 0;
+    retired_cleared[t] = 0;
   endfunction
 
   function automatic void reset_all();
@@ -186,6 +192,8 @@
     end
     ecc_corrected = 0;
     ecc_uncorrectable = 0;
+    ecc_corrected_cleared = 0;
+    ecc_uncorrectable_cleared = 0;
   endfunction
 
   function automatic void clear_program();
@@ -690,6 +698,32 @@
     return result;
   endfunction
 
+  // a clear restarts each counter from the increment of its own cycle, so a counter keeps what was counted in
+  // the cycle of the clear and after it. the caller gives both, up to the position that the model has reached
+  function automatic void clear_retired(int t, int unsigned in_clear_cycle, int unsigned after_clear_cycle);
+    retired_cleared[t] = retired[t] - in_clear_cycle - after_clear_cycle;
+  endfunction
+
+  function automatic void clear_ecc(int unsigned corrected_in_clear_cycle, int unsigned corrected_after_clear_cycle,
+                                    int unsigned uncorrectable_in_clear_cycle,
+                                    int unsigned uncorrectable_after_clear_cycle);
+    ecc_corrected_cleared = ecc_corrected - corrected_in_clear_cycle - corrected_after_clear_cycle;
+    ecc_uncorrectable_cleared = ecc_uncorrectable - uncorrectable_in_clear_cycle - uncorrectable_after_clear_cycle;
+  endfunction
+
+  // counter values as read over AXI
+  function automatic int unsigned retired_counter(int t);
+    return retired[t] - retired_cleared[t];
+  endfunction
+
+  function automatic int unsigned corrected_counter();
+    return ecc_corrected - ecc_corrected_cleared;
+  endfunction
+
+  function automatic int unsigned uncorrectable_counter();
+    return ecc_uncorrectable - ecc_uncorrectable_cleared;
+  endfunction
+
   // highest retired count that a thread stopped by a load error can show
   function automatic int unsigned shadow_retired_limit(int t);
     event_t result;
