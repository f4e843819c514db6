diff --git a/rtl/dnr_config.sv b/rtl/dnr_config.sv
--- a/rtl/dnr_config.sv
+++ b/rtl/dnr_config.sv
@@ -8,7 +8,7 @@
   input  logic             rst,
   input  logic             beat_valid,
   output logic             beat_ready,
-  input  logic [31:0]      beat_data,
+  input  logic [32:0]      beat_data,
   input  logic             beat_last,
   input  logic             snapshot,
   input  logic             snapshot_slot,
@@ -17,6 +17,7 @@
   output logic [1:0]       slot_bypass,
   output logic [1:0][31:0] slot_weights,
   output logic             error,
+  output logic             clear_error,
   output logic             idle
 );
 
@@ -65,6 +66,9 @@
   // short, long and zero-size packets leave the set in force
   assign error = beat_valid & ((state == HEAD) ? beat_last : ((state == WEIGHTS) & ~commit));
 
+  // clear_error, bit 32 of the second beat, acts only with a packet that takes effect (release 1.2)
+  assign clear_error = commit & beat_data[32];
+
   // ------------------------------------------------------------
   // Set in force
   // ------------------------------------------------------------
@@ -79,7 +83,7 @@
       width <= head_width;
       height <= head_height;
       bypass <= head_bypass;
-      weights <= beat_data;
+      weights <= beat_data[31:0];
     end
   end
 
diff --git a/rtl/saltarello_dnr.sv b/rtl/saltarello_dnr.sv
--- a/rtl/saltarello_dnr.sv
+++ b/rtl/saltarello_dnr.sv
@@ -124,6 +124,7 @@
   // status
   logic in_port_error;
   logic config_error;
+  logic config_clear;
   logic vectors_error;
   logic window_error;
   logic in_port_idle;
@@ -168,7 +169,7 @@
     .rst           (rst),
     .beat_valid    (config_valid),
     .beat_ready    (config_ready),
-    .beat_data     (beat_data[31:0]),
+    .beat_data     (beat_data[32:0]),
     .beat_last     (beat_last),
     .snapshot      (snapshot),
     .snapshot_slot (snapshot_slot),
@@ -177,6 +178,7 @@
     .slot_bypass   (slot_bypass),
     .slot_weights  (slot_weights),
     .error         (config_error),
+    .clear_error   (config_clear),
     .idle          (config_idle)
   );
 
@@ -474,7 +476,8 @@
       status_error <= 1'b0;
       status_idle <= 1'b0;
     end else begin
-      status_error <= status_error | in_port_error | config_error | vectors_error | window_error;
+      // a configuration that takes effect with clear_error clears the flag, unless an error is raised with it
+      status_error <= (status_error & ~config_clear) | in_port_error | config_error | vectors_error | window_error;
       status_idle <= in_port_idle & config_idle & vectors_idle & window_idle & sequencer_idle & dct_row_idle
                      & dct_col_idle & idct_idle & temporal_idle & blend_idle & drain_idle;
     end
