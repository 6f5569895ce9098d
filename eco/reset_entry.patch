Release 1.5: no transfer at the edge at which the logic behind a port resets

weight_ready, feature_ready and frame_done came from registers with a synchronous reset, whose value in the
cycle before edge a + 2 was computed at edge a + 1 with the synchronized reset still high, so a weight beat,
a feature word or a frame_start offered then was taken at edge a + 2 by logic that reset at that edge. Each
register is now ANDed with the reset synchronizer's output inside its module, so that the port and the
internal accept agree and the port still changes only at clk edges. Applied by make after
eco/state_gate.patch to a copy of rtl/ (entry.mk).

diff -ru a/rtl/feature_input.sv b/rtl/feature_input.sv
--- a/rtl/feature_input.sv
+++ b/rtl/feature_input.sv
@@ -14,18 +14,23 @@
 
   localparam int WORDS = VLEN / 4;
 
+  // The ready register is held low while the synchronized reset is low, so
+  // that no word is taken at the edge at which this logic resets
+  logic feature_open;
+
+  assign feature_ready = feature_open & rst_sync_n;
   assign feature_write = feature_valid & feature_ready;
 
   // Take exactly one vector of words per frame
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      feature_ready <= 1'b0;
+      feature_open <= 1'b0;
       feature_word <= '0;
     end else if (frame_taken) begin
-      feature_ready <= 1'b1;
+      feature_open <= 1'b1;
       feature_word <= '0;
     end else if (feature_write) begin
-      feature_ready <= feature_word != 5'(WORDS - 1);
+      feature_open <= feature_word != 5'(WORDS - 1);
       feature_word <= feature_word + 5'd1;
     end
   end
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -141,14 +141,20 @@
   end
 
   // Raise frame_done while idle, configured and with no weight record open or opening
+  // The register is held low while the synchronized reset is low, so that no
+  // frame_start is taken at the edge at which the sequencer resets.
+  logic done_level;
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      frame_done <= 1'b0;
+      done_level <= 1'b0;
     end else begin
-      frame_done <= config_valid & ~record_open & ~header_arriving & (phase_next == IDLE);
+      done_level <= config_valid & ~record_open & ~header_arriving & (phase_next == IDLE);
     end
   end
 
+  assign frame_done = done_level & rst_sync_n;
+
   // Count finished frames for the status
   always_ff @(posedge datapath_clk) begin
     if (!rst_sync_n) begin
diff -ru a/rtl/weight_loader.sv b/rtl/weight_loader.sv
--- a/rtl/weight_loader.sv
+++ b/rtl/weight_loader.sv
@@ -48,7 +48,9 @@
   endfunction
 
   // Accept beats only between frames. Because weight_ready is registered,
-  // frame_running must give the frame state of the next cycle.
+  // frame_running must give the frame state of the next cycle. The register
+  // is held low while the synchronized reset is low, so that no beat is taken
+  // at the edge at which the loader resets.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       between_frames <= 1'b0;
@@ -57,7 +59,7 @@
     end
   end
 
-  assign weight_ready = between_frames;
+  assign weight_ready = between_frames & rst_n;
 
   // Classify the beat. Only a beat marked first can open a record, so weight
   // data that carries the code can never pass as a header.
