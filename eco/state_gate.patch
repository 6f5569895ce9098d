Release 1.3: hold the state unit's clock gate open for the edge after a memory access

Design review, finding 27: the gate closed on the edge that loaded the state clear's last write into the
unit-state memory's port registers, so the memory repeated that write at every edge until the next load
word or frame. The memory's own enable register, ORed into the gate's enable, passes exactly the edge at
which the port registers clear it. Applied by make to a copy of rtl/ (eco.mk).

--- a/rtl/state_unit.sv
+++ b/rtl/state_unit.sv
@@ -24,11 +24,13 @@
 );
 
   logic unit_clk;
+  logic memory_enable;
 
-  // Clock the unit for a frame or for its own bias writes
+  // Clock the unit for a frame or for its own bias writes, and for the edge after a memory access, at which
+  // the port registers clear the memory's enable (design review, finding 27)
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (clock_enable),
+    .enable      (clock_enable | memory_enable),
     .test_enable (scan_en),
     .gated_clk   (unit_clk)
   );
@@ -55,7 +57,6 @@
   end
 
   logic        writeback;
-  logic        memory_enable;
   logic        memory_write;
   logic        write_biases;
   logic [7:0]  memory_address;
