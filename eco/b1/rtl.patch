--- a/rtl/topaz_cluster.sv
+++ b/rtl/topaz_cluster.sv
@@ -80,6 +80,7 @@
   logic [7:0]       status_addr;
   logic [23:0]      status_wdata;
   logic             status_valid;
+  logic             input_sof;
   logic [31:0]      status_rdata;
 
   logic [35:0]      output_data;
@@ -228,6 +229,15 @@
     .tile_busy     (sts_busy)
   );
 
+  // start of frame at the stream input's handshake, a port register beside the input slice
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      input_sof <= 1'b0;
+    end else begin
+      input_sof <= s_axis_tvalid && s_axis_tready && s_axis_tuser;
+    end
+  end
+
   topaz_status u_status (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -238,10 +248,11 @@
     .sts_frame     (sts_frame),
     .sts_error     (sts_error),
     .sts_busy      (sts_busy),
+    .input_sof     (input_sof),
     .access        (status_access),
     .write         (status_write),
     .addr          (status_addr),
-    .wdata         (status_wdata),
+    .wdata         ({cfg_wdata[24], status_wdata}),
     .valid         (status_valid),
     .rdata         (status_rdata),
     .hclk          (hclk),
--- a/rtl/topaz_status.sv
+++ b/rtl/topaz_status.sv
@@ -9,11 +9,12 @@
   input  logic [5:0]  sts_frame,
   input  logic [5:0]  sts_error,
   input  logic [5:0]  sts_busy,
+  input  logic        input_sof,
 
   input  logic        access,
   input  logic        write,
   input  logic [7:0]  addr,
-  input  logic [23:0] wdata,
+  input  logic [24:0] wdata,
   output logic        valid,
   output logic [31:0] rdata,
 
@@ -38,9 +39,9 @@
   logic [5:0]       stopped_event;
   logic             status_write;
   logic             mask_write;
-  logic [23:0]      irq_status;
-  logic [23:0]      irq_mask;
-  logic [23:0]      irq_event;
+  logic [24:0]      irq_status;
+  logic [24:0]      irq_mask;
+  logic [24:0]      irq_event;
   logic             irq_level;
   logic             irq_seen;
   logic [5:0][31:0] tile_read;
@@ -93,9 +94,9 @@
     end
   end
 
-  // interrupt status, bits t, 8 + t and 16 + t
+  // interrupt status, bits t, 8 + t, 16 + t and the input's start of frame
   assign stopped_event = busy_q & ~busy_now;
-  assign irq_event = {2'b0, stopped_event, 2'b0, error_event, 2'b0, frame_event};
+  assign irq_event = {input_sof, 2'b0, stopped_event, 2'b0, error_event, 2'b0, frame_event};
   assign status_write = access && write && addr == 8'h50;
   assign mask_write = access && write && addr == 8'h51;
 
@@ -113,7 +114,7 @@
         irq_status <= irq_status | irq_event;
       end
       if (mask_write) begin
-        irq_mask <= wdata & 24'h3F3F3F;
+        irq_mask <= wdata & 25'h13F3F3F;
       end
       irq_level <= |(irq_status & irq_mask);
     end
@@ -145,10 +146,14 @@
           end
         end
       end
-      irq_read <= addr[0] ? {8'b0, irq_mask} : {8'b0, irq_status};
+      irq_read[23:0] <= addr[0] ? irq_mask[23:0] : irq_status[23:0];
+      irq_read[31:25] <= '0;
       read_counter <= addr[7];
       read_tile <= addr[5:3];
     end
+
+    // bit 24 loads in every cycle, and only its value after an access is read
+    irq_read[24] <= addr[0] ? irq_mask[24] : irq_status[24];
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/topaz_tile_regs.sv
+++ b/rtl/topaz_tile_regs.sv
@@ -184,6 +184,11 @@
 
   assign units_idle = nbr_idle && seq_idle && ser_idle && pe_busy == '0;
 
+  // waiting for input: running, with every unit idle
+  logic waiting;
+
+  assign waiting = enable && units_idle;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
@@ -345,7 +350,7 @@
   always_comb begin
     case (register_index)
       REG_CTRL: register_value = {31'd0, ctrl_enable};
-      REG_STATUS: register_value = {31'd0, stopped};
+      REG_STATUS: register_value = {30'd0, waiting, stopped};
       REG_ERROR: register_value = {24'd0, error_flags};
       REG_MODE: register_value = {31'd0, window5};
       REG_WIDTH: register_value = 32'(width);
