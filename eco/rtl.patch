diff -ruN a/rtl/adc/dsk_adc.sv b/rtl/adc/dsk_adc.sv
--- a/rtl/adc/dsk_adc.sv
+++ b/rtl/adc/dsk_adc.sv
@@ -103,6 +103,7 @@
   logic [23:0] fifo_data;
   logic        fifo_valid;
   logic        fifo_running;
+  logic        fifo_draining;
   logic        fifo_error;
 
   dsk_link_fifo u_link_fifo (
@@ -116,6 +117,7 @@
     .read_data  (fifo_data),
     .read_valid (fifo_valid),
     .running    (fifo_running),
+    .draining   (fifo_draining),
     .error      (fifo_error)
   );
 
@@ -162,6 +164,7 @@
     .reg_status   (reg_status),
     .fifo_error   (fifo_error),
     .fifo_running (fifo_running),
+    .fifo_draining (fifo_draining),
     .delay0       (delay[0]),
     .delay1       (delay[1]),
     .threshold0   (threshold[0]),
diff -ruN a/rtl/adc/dsk_adc_regs.sv b/rtl/adc/dsk_adc_regs.sv
--- a/rtl/adc/dsk_adc_regs.sv
+++ b/rtl/adc/dsk_adc_regs.sv
@@ -14,6 +14,7 @@
 
   input  logic        fifo_error,
   input  logic        fifo_running,
+  input  logic        fifo_draining,
   input  logic [7:0]  delay0,
   input  logic [7:0]  delay1,
   output logic [11:0] threshold0,
@@ -39,7 +40,7 @@
   logic [3:0] revision;
 
   revision_cells #(
-    .VALUE (4'h0)
+    .VALUE (4'h1)
   ) u_revision (
     .value (revision)
   );
@@ -91,6 +92,21 @@
     end
   end
 
+  // Sticky FIFO overflow. The FIFO's error and draining are both high in
+  // the cycle after an overflow, and draining is low after an underflow, so
+  // this flag sets with FIFO_ERROR on an overflow only and clears with it.
+  logic fifo_overflow_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fifo_overflow_flag <= 1'b0;
+    end else if (fifo_error && fifo_draining) begin
+      fifo_overflow_flag <= 1'b1;
+    end else if (register_write && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
+      fifo_overflow_flag <= 1'b0;
+    end
+  end
+
   // Answer in the cycle of the access
   assign reg_done = reg_valid;
 
@@ -99,7 +115,7 @@
     reg_status = STATUS_DONE;
     case (reg_addr)
       ADDR_ID:      reg_rdata = {PARTITION_ID, revision};
-      ADDR_STATUS:  reg_rdata = {14'd0, fifo_running, fifo_error_flag};
+      ADDR_STATUS:  reg_rdata = {13'd0, fifo_overflow_flag, fifo_running, fifo_error_flag};
       ADDR_THRESH0: reg_rdata = {4'd0, threshold0};
       ADDR_THRESH1: reg_rdata = {4'd0, threshold1};
       ADDR_DELAY:   reg_rdata = {delay1, delay0};
diff -ruN a/rtl/adc/dsk_link_fifo.sv b/rtl/adc/dsk_link_fifo.sv
--- a/rtl/adc/dsk_link_fifo.sv
+++ b/rtl/adc/dsk_link_fifo.sv
@@ -19,6 +19,7 @@
   output logic [23:0] read_data,
   output logic        read_valid,
   output logic        running,
+  output logic        draining,
   output logic        error
 );
 
@@ -123,7 +124,6 @@
   logic       overflow_seen;
   logic       overflow_seen_q;
   logic       overflow;
-  logic       draining;
   logic       read_enable;
   logic       underflow;
 
diff -ruN a/rtl/top/angara_dsk.sv b/rtl/top/angara_dsk.sv
--- a/rtl/top/angara_dsk.sv
+++ b/rtl/top/angara_dsk.sv
@@ -39,7 +39,7 @@
 );
 
   // Revision of the ID register and the TAP's IDCODE, which always match
-  localparam logic [3:0] REVISION = 4'h2;
+  localparam logic [3:0] REVISION = 4'h3;
 
   // Clocks seen by the top's own logic
   logic ring_clock;
