deliberate test bug: INPUT_SOF is taken when the start of frame leaves the input slice instead of
at the handshake of s_axis, so a start of frame that waits in the slice for a stopped, stopping or
stalled sink has not set it; the input_sof run must catch it

--- a/build/eco-b1/src/rtl/topaz_cluster.sv
+++ b/build/eco-b1/src/rtl/topaz_cluster.sv
@@ -234,7 +234,7 @@
     if (!core_rst_n) begin
       input_sof <= 1'b0;
     end else begin
-      input_sof <= s_axis_tvalid && s_axis_tready && s_axis_tuser;
+      input_sof <= u_switch.source_pop[0] && u_switch.source_sof[0];
     end
   end
 
