diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "pbuf",
   "files": [
     "rtl/sync_cell.sv",
+    "rtl/sync_clear_cell.sv",
     "rtl/reset_sync.sv",
     "rtl/clock_mux.sv",
     "rtl/clock_gate.sv",
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -17,6 +17,7 @@
     output logic        hreadyout,
     output logic [31:0] hrdata,
     output logic        hresp,
+    output logic        irq,
     input  logic        core_clk,
     input  logic        c_rst_n,
     input  logic [7:0]  lane_in_reset,
@@ -49,10 +50,12 @@
     logic        open;
     logic        launch;
     logic [3:0]  access_index;
+    logic        access_page;
     logic        access_write;
 
     logic        request_toggle;
     logic [3:0]  request_index;
+    logic        request_page;
     logic        request_write;
     logic [31:0] request_data;
 
@@ -60,6 +63,7 @@
     logic        request_open;
     logic        request_taken;
     logic [3:0]  core_index;
+    logic        core_page;
     logic        core_write;
     logic [31:0] core_data;
     logic        perform;
@@ -78,6 +82,12 @@
     logic [15:0] markers [8];
     logic [15:0] overflows [8];
 
+    logic [10:0] irq_status;
+    logic [10:0] irq_enable;
+    logic [10:0] irq_events;
+    logic [10:0] irq_clear;
+    logic        irq_pending;
+
     logic        cell_in_event;
     logic        cell_dropped_event;
     logic [3:0]  cell_out_event;
@@ -101,7 +111,7 @@
 
     // Decode the address phase
     assign start = hsel && hready && htrans[1];
-    assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[7:6] == 2'b00;
+    assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[7:6] == 2'b00 || haddr[7:3] == 5'b01000);
     assign open = request_toggle != ack_seen;
     assign launch = h_rst_n && state == ST_LAUNCH && core_running && !open;
 
@@ -158,6 +168,7 @@
     always_ff @(posedge hclk) begin
         if (state == ST_IDLE && start) begin
             access_index <= haddr[5:2];
+            access_page <= haddr[6];
             access_write <= hwrite;
         end
     end
@@ -177,6 +188,7 @@
     always_ff @(posedge hclk) begin
         if (launch) begin
             request_index <= access_index;
+            request_page <= access_page;
             request_write <= access_write;
             request_data <= hwdata;
         end
@@ -196,6 +208,7 @@
     always_ff @(posedge core_clk) begin
         if (request_open && !request_taken) begin
             core_index <= request_index;
+            core_page <= request_page;
             core_write <= request_write;
             core_data <= request_data;
         end
@@ -226,7 +239,7 @@
         end else if (perform) begin
             ack_toggle <= request_seen;
             response_error <= 1'b0;
-            response_data <= read_value;
+            response_data <= core_page ? irq_read(core_index[0], irq_status, irq_enable) : read_value;
         end
     end
 
@@ -293,7 +306,7 @@
             cells_out <= 32'd0;
             lock_losses <= 32'd0;
         end else begin
-            if (write_hit && core_index == 4'd1) begin
+            if (write_hit && !core_page && core_index == 4'd1) begin
                 control_rx_enable <= core_data[0];
             end
             if (write_hit && core_index == 4'd3) begin
@@ -337,6 +350,45 @@
         end
     end
 
+    // Interrupt status and enable, bits 0 to 2 and 15:8 of the registers
+    function automatic logic [31:0] irq_read(input logic enable_selected, input logic [10:0] status, input logic [10:0] enable);
+        logic [10:0] bits;
+        bits = enable_selected ? enable : status;
+        return {16'd0, bits[10:3], 5'd0, bits[2:0]};
+    endfunction
+
+    assign irq_events = {overflow_event, 1'b0, lock_loss_event, cell_dropped_event};
+    assign irq_clear = write_hit && core_page && !core_index[0] ? {core_data[15:8], core_data[2:0]} : 11'd0;
+
+    // An event in the cycle of a clearing write keeps its bit set
+    always_ff @(posedge core_clk) begin
+        if (!c_rst_n) begin
+            irq_status <= 11'b000_0000_0100;
+            irq_enable <= 11'b000_0000_0100;
+        end else begin
+            irq_status <= (irq_status & ~irq_clear) | irq_events;
+            if (write_hit && core_page && core_index[0]) begin
+                irq_enable <= {core_data[15:8], core_data[2:0]};
+            end
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (!c_rst_n) begin
+            irq_pending <= 1'b1;
+        end else begin
+            irq_pending <= |(irq_status & irq_enable);
+        end
+    end
+
+    // Interrupt into hclk
+    sync_clear_cell u_irq_sync (
+        .clk     (hclk),
+        .clear_n (h_rst_n),
+        .d       (irq_pending),
+        .q       (irq)
+    );
+
     assign rx_enable = control_rx_enable;
 
 endmodule
diff -ruN a/rtl/pbuf.sv b/rtl/pbuf.sv
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -57,6 +57,7 @@
   output logic         hreadyout,
   output logic [31:0]  hrdata,
   output logic         hresp,
+  output logic         irq,
   input  logic         scan_clk,
   input  logic         scan_mode,
   input  logic         scan_en,
@@ -340,6 +341,7 @@
     .hreadyout      (hreadyout),
     .hrdata         (hrdata),
     .hresp          (hresp),
+    .irq            (irq),
     .core_clk       (core_clock),
     .c_rst_n        (c_rst_n),
     .lane_in_reset  (lane_in_reset),
diff -ruN a/rtl/sync_clear_cell.sv b/rtl/sync_clear_cell.sv
--- a/rtl/sync_clear_cell.sv
+++ b/rtl/sync_clear_cell.sv
@@ -0,0 +1,25 @@
+// Two-flop synchronizer with a cleared output stage
+
+module sync_clear_cell (
+  input  logic clk,
+  input  logic clear_n,
+  input  logic d,
+  output logic q
+);
+
+  logic sync_stage1;
+  logic sync_stage2;
+
+  // Clear only the second stage, so that the first stage takes nothing but the foreign signal
+  always_ff @(posedge clk) begin
+    sync_stage1 <= d;
+    if (!clear_n) begin
+      sync_stage2 <= 1'b0;
+    end else begin
+      sync_stage2 <= sync_stage1;
+    end
+  end
+
+  assign q = sync_stage2;
+
+endmodule
