deliberate test bug: the read clock gate of each partial-sum macro has its enable stuck high, so the read clock runs in every cycle
(a power rule only; the outputs stay bit-exact)

--- a/rtl/dce_sram_psum.sv
+++ b/rtl/dce_sram_psum.sv
@@ -23,7 +23,7 @@
 
   dce_clock_gate #(.DRIVE(5)) read_gate (
     .clock       (clock),
-    .enable      (read_enable | ~reset_n),
+    .enable      (1'b1),
     .scan_en     (scan_en),
     .gated_clock (read_clock)
   );
