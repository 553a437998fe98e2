deliberate test bug: WAITING is built from STOPPED and the units' idle state instead of the tile's
enable, so a tile whose ENABLE is cleared reads WAITING while its units are idle before STOPPED
rises, and through an ABORT flush; the waiting run must catch it

--- a/build/eco-b1/src/rtl/topaz_tile_regs.sv
+++ b/build/eco-b1/src/rtl/topaz_tile_regs.sv
@@ -187,7 +187,7 @@
   // waiting for input: running, with every unit idle
   logic waiting;
 
-  assign waiting = enable && units_idle;
+  assign waiting = !stopped && units_idle;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
